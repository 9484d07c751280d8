# ==============================================================================
# cts_divider.tcl
# Hold delay on the divider's data loads
# ==============================================================================

# The divider is clocked at the lclk root, so its paths into lclk registers
# see the whole tree's insertion as skew. Its output reaches the dclk buffer
# through an inverter, and the repair never buffers a net that carries a
# clock. Left alone, it puts the hold delay behind the gates where the
# divider meets lclk registers, and those registers' own paths then miss
# setup (23 hold buffers behind u_clock_reset/_46_, -51.6 ps at
# u_align/align_lclk, slow corner). So every data load of each net from the divider to
# the dclk buffer gets a chain of its own here, sized for the worst hold miss
# through it at the slow corner, and the repair finishes the rest. The chain
# on the divider's own net also delays its feedback to its D pin, which is
# captured at the root a cycle later (-19.8 ps there at the slow corner).
set delay_cell $::env(TOP_CTS_DELAY_CELL)
set delay_step $::env(TOP_CTS_DELAY_STEP)

# Nets from the divider to the dclk buffer
set clock_pins [get_pins -of_objects [get_cells -hierarchical *u_dclk_buf] -filter "direction == input"]
set chain_nets {}
for {set level 0} {$level < 4} {incr level} {
  set net [get_nets -of_objects [lindex $clock_pins end]]
  lappend chain_nets $net
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[string match *divider* [get_full_name $driver]]} { break }
  lappend clock_pins [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
}
set clock_names [lmap pin $clock_pins {get_full_name $pin}]

set index 0
foreach net $chain_nets {
  set data_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] ni $clock_names} { lappend data_loads $pin }
  }
  if {![llength $data_loads]} { continue }

  set worst 0.0
  foreach path [find_timing_paths -through $data_loads -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set count [expr {max(0, int(ceil((-$worst + 10.0) / $delay_step)))}]
  set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $data_loads 0]]] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $data_loads \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name divider_delay_$index -net_name divider_delay_net_$index
    incr index
  }
  utl::info FLW 955 [format "Divider net %s: %d data loads, hold %.1f ps before, %d delay buffers" \
    [get_full_name $net] [llength $data_loads] $worst $count]
}
