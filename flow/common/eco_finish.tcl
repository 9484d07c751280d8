# ============================================================================
# eco_finish.tcl
# Net names and flavour swaps on the routed ECO database
# ============================================================================

read_db $::env(ECO_FINISH_INPUT)
set block [ord::get_db_block]

# Cell flavours that the level's flow never loaded, such as SLVT at the top
if {[info exists ::env(ECO_FINISH_LEFS)]} {
  foreach lef $::env(ECO_FINISH_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef $lef
    }
  }
}

proc finish_fail {message} {
  puts "ECO FINISH FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Net names at the ports
# ----------------------------------------------------------------------------

# A port buffer leaves the port on its new net and the cells on the net that
# carries the port's name. Netlists written from the database join a net to
# a port by name, so the two names are swapped.
set renamed 0
foreach buffer [$block getInsts] {
  set name [$buffer getName]
  if {![string match eco_port_buffer_* $name]} continue
  set port_net [$block findNet "${name}_port"]
  if {$port_net eq "NULL"} continue
  set a_net [[$buffer findITerm A] getNet]
  set y_net [[$buffer findITerm Y] getNet]
  set cell_net [expr {$a_net eq $port_net ? $y_net : $a_net}]
  if {[llength [$port_net getBTerms]] != 1} { finish_fail "$name: [$port_net getName] holds no port" }
  set port_name [$cell_net getName]
  $cell_net rename "${name}_swap"
  $port_net rename $port_name
  $cell_net rename "${name}_net"
  incr renamed
}
puts "ECO FINISH port nets renamed: $renamed"

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# A cell of the same size and pins replaces the old one in place, so its
# wires stay as they are.
set eco_swaps {}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
foreach {name master_name} $eco_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { finish_fail "no cell $name" }
  set old_master [$inst getMaster]
  set new_master [[ord::get_db] findMaster $master_name]
  if {$new_master eq "NULL"} { finish_fail "no master $master_name" }
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
    finish_fail "$master_name is not the size of [$old_master getName]"
  }
  if {[$old_master getName] ne $master_name} {
    $inst swapMaster $new_master
    puts "ECO FINISH $name from [$old_master getName] to $master_name"
  }
}

write_db $::env(ECO_FINISH_OUTPUT)
puts "ECO FINISH PASS"
