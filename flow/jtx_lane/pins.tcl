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

set_io_pin_constraint -region top:* -pin_names $north_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -group -order -pin_names $serial_pins
