# ==============================================================================
# cts_pclk.tcl
# pclk root delayed to the other trees' insertion
# ==============================================================================

# In shift each root mux passes tclk, so a register's tclk arrival is its
# own tree's insertion. The pclk tree is short, and its registers got tclk
# about 400 ps ahead of the top's mean register arrival, on which the shift
# budgets of the APB outputs are set (output hold -199.4 ps at SS, run T11).
# A chain behind the pclk root mux brings the pclk registers to the mean
# insertion of the top's lclk and dclk registers. pclk loses nothing by it,
# since its own paths see the delay at both ends and the APB budgets leave
# over 4 ns.
set pclk_mux   u_clock_reset/u_pclk_mux/u_mux
set delay_cell $::env(TOP_CTS_DELAY_CELL)
set step       $::env(TOP_CTS_DELAY_STEP)

set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean insertion of a clock's registers behind its root mux
proc root_insertion {clock mux} {
  set root [get_property [get_pins $mux/Y] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {jtx_lane fakeram_256x64} || [string match *divider* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise] - $root}]
    incr count
  }
  return [list $total $count]
}

lassign [root_insertion lclk u_clock_reset/u_lclk_mux/u_mux] lclk_total lclk_count
lassign [root_insertion dclk u_clock_reset/u_dclk_mux/u_mux] dclk_total dclk_count
set target [expr {($lclk_total + $dclk_total) / ($lclk_count + $dclk_count)}]
lassign [root_insertion pclk $pclk_mux] pclk_total pclk_count
set before [expr {$pclk_total / $pclk_count}]

set count [expr {int(round(($target - $before) / $step))}]
lassign [[[ord::get_db_block] findInst $pclk_mux] getLocation] mux_x mux_y
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_pins $pclk_mux/Y]] \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
    -buffer_name clock_delay_pclk_root_$index -net_name clock_delay_net_pclk_root_$index
}
estimate_parasitics -placement
lassign [root_insertion pclk $pclk_mux] pclk_total pclk_count
utl::info FLW 962 [format "pclk insertion %.1f ps, now %.1f ps with %d delay buffers, for %.1f ps of the lclk and dclk registers" \
  $before [expr {$pclk_total / $pclk_count}] $count $target]
unset_case_analysis [get_ports test_mode]
