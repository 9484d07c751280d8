# ============================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops
# ============================================================================

# Settings
set block          [ord::get_db_block]
set db             [ord::get_db]
set enable_port    [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set exclude        [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*sync_stage1*"}]
set flop_pattern   {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set other_patterns {
  {^SDFH}          "scan flop already"
  {^ICG}           "clock gate"
  {^(DFF|SDF)}     "flop without scan twin"
  {^(DHL|DLL)}     "latch"
}

set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
  utl::error FLW 960 "Scan enable port $enable_port is missing or unconnected."
}
set enable_net [$enable_bterm getNet]

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set swap_list {}
set kept {}
set matched {}
foreach pattern $exclude { dict set matched $pattern 0 }

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $flop_pattern $master_name -> drive flavour]} {
    set reason ""
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        dict incr matched $pattern
        set reason "excluded by $pattern"
        break
      }
    }
    if {$reason eq ""} {
      lappend swap_list [list $inst SDFH${drive}_$flavour]
    } else {
      dict lappend kept $reason [$inst getName]
    }
    continue
  }
  foreach {pattern reason} $other_patterns {
    if {[regexp $pattern $master_name]} {
      dict lappend kept "$reason ($master_name)" [$inst getName]
      break
    }
  }
}

# Every exception pattern must name real flops, so that a renamed
# synchronizer or divider is never scanned unnoticed.
dict for {pattern count} $matched {
  if {$count == 0} {
    utl::error FLW 961 "Scan exception pattern $pattern matches no flop."
  }
}
dict for {reason names} $kept {
  if {[string match "flop without scan twin*" $reason]} {
    utl::error FLW 962 "Flops without a scan twin: [llength $names], [lindex $names 0] among them."
  }
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# dbInst swapMaster needs identical pins, so each flop is rebuilt under its
# own name with the old one's nets, placement, group and region.
set swapped 0
foreach item $swap_list {
  lassign $item old master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "Scan flop $master_name is not in the loaded libraries."
  }

  set name [$old getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  set location [$old getLocation]
  set orient   [$old getOrient]
  set status   [$old getPlacementStatus]
  set group    [$old getGroup]
  set region   [$old getRegion]
  set fixed    [$old isDoNotTouch]
  $old setDoNotTouch 0

  $old rename "${name}__unscanned"
  set new [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$old findITerm $pin] disconnect
    if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $old

  # SI waits on the enable net until the chains are stitched after placement
  [$new findITerm SE] connect $enable_net
  [$new findITerm SI] connect $enable_net
  $new setOrient $orient
  $new setLocation {*}$location
  if {$status ne "NONE"} { $new setPlacementStatus $status }
  if {$group ne "NULL"} { $group addInst $new }
  if {$region ne "NULL"} { $region addInst $new }
  if {$fixed} { $new setDoNotTouch 1 }
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set kept_count 0
dict for {reason names} $kept { incr kept_count [llength $names] }
utl::info FLW 964 [format "Scan swap: %d flops swapped, %d sequential cells kept" $swapped $kept_count]
dict for {reason names} $kept {
  utl::info FLW 965 [format "  kept %5d  %s" [llength $names] $reason]
  if {[string match "excluded*" $reason]} {
    foreach name $names { utl::info FLW 966 "    $name" }
  }
}
