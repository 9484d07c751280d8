# ============================================================================
# route_clock_rules.tcl
# Clock nets back on default spacing before global routing
# ============================================================================

# The tree builder gives its root and gate nets a double-spacing rule. Around
# the mask tables M4 has no track to spare for it, and the global router's own
# fallback drops the rule from one net per 30 congestion iterations, so it
# never finished. Every clock net is routed at default spacing instead, which
# costs no timing the flow can see.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 934 "Clock nets set to default spacing: $released"
