# ==============================================================================
# cts_divider.tcl
# Hold delay on the divider's data loads
# ==============================================================================

# The divider is clocked at the lclk port, so its paths into lclk registers
# see the whole tree's insertion as skew. Its output reaches the dclk buffer
# through an inverter, and the repair never buffers a net that carries a
# clock. Left alone, it puts the hold delay behind the gates where the
# divider meets lclk registers, and those registers' own paths then miss
# setup (23 hold buffers behind u_clock_reset/_46_, -51.6 ps at
# u_align/align_lclk, slow corner). So the data loads of the divider's nets
# get chains of their own here, sized for the worst hold miss through them,
# and the repair finishes the rest. A load that leads back to the divider's
# own D pin is passed over and the chain goes on its cell's other loads,
# because the feedback is captured at the port a cycle later and a chain
# there costs setup (-19.8 ps at the slow corner).
set delay_cell $::env(TOP_CTS_DELAY_CELL)
set delay_step $::env(TOP_CTS_DELAY_STEP)

# Nets from the divider to the dclk buffer
set clock_pins [get_pins -of_objects [get_cells -hierarchical *u_dclk_buf] -filter "direction == input"]
set nets {}
for {set level 0} {$level < 4} {incr level} {
  set net [get_nets -of_objects [lindex $clock_pins end]]
  lappend nets $net
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[string match *divider* [get_full_name $driver]]} { break }
  lappend clock_pins [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
}

set divider [get_cells -of_objects [get_pins -of_objects [lindex $nets end] -filter "direction == output"]]
set feedback [get_full_name [get_pins -of_objects $divider -filter "lib_pin_name == D"]]
set clock_names [lmap pin $clock_pins {get_full_name $pin}]
set clock_path_nets $nets

proc clocked {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "is_clock==1"]] > 0}]
}

# Whether a cell's output reaches the divider's D pin within a few gates
proc reaches_feedback {cell depth} {
  if {$depth > 4} { return 0 }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_full_name $load] eq $::feedback} { return 1 }
      set next [get_cells -of_objects $load]
      if {[clocked $next]} { continue }
      if {[reaches_feedback $next [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
set ::feedback $feedback

set index 0
for {set n 0} {$n < [llength $nets]} {incr n} {
  set net [lindex $nets $n]
  set data_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {$name in $clock_names || $name eq $feedback} { continue }
    set cell [get_cells -of_objects $pin]
    if {![clocked $cell] && [reaches_feedback $cell 0]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend data_loads $pin
    }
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

# The hold repair would otherwise buffer the nets between the divider and its
# inverter, which delays dclk itself (two hold buffers, 60 ps)
set_dont_touch $clock_path_nets
