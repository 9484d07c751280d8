# ============================================================================
# layer_rc.tcl
# Wire parasitics for placement and tree estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, which is no layer's value.
# Clock trunks run on M5 (19 ohm/um), so the tree is estimated there.
set_wire_rc -clock -layer M5
