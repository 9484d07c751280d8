# ============================================================================
# pins.tcl
# Lane pin sides
# ============================================================================

# North faces the crossbar, the configuration bus and the scan ports, south
# faces the serializer.
set north_patterns {in_data* in_valid in_ready cfg_* align_* trigger_* lclk dclk tclk
                    lrst_n drst_n test_mode scan_en scan_in* scan_out*}
set south_patterns {txclk txrst_n ser_data*}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 911 "No lane port matches $pattern."
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

set north_pins [port_names $north_patterns]
set south_pins [port_names $south_patterns]

# Every signal port gets a side
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name ni $north_pins && $name ni $south_pins} {
    utl::error FLW 912 "Lane port $name has no side."
  }
}

# Serializer bits in order along the south edge, under the output registers
set serial_pins {}
for {set bit 0} {$bit < [llength [get_ports ser_data*]]} {incr bit} {
  lappend serial_pins "ser_data\[$bit\]"
}

# lclk and dclk in the middle third of the north edge, above the roots of
# their trees (run L7 lost 41 to 62 ps on wire from the north-east corner)
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set clock_pins {lclk dclk}
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}]] \
  -pin_names $clock_pins
set other_pins {}
foreach pin $north_pins {
  if {$pin ni $clock_pins} { lappend other_pins $pin }
}
set_io_pin_constraint -region top:* -pin_names $other_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -group -order -pin_names $serial_pins
