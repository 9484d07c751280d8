# ==============================================================================
# grt_layers.tcl
# Routing layers of signal and clock nets
# ==============================================================================

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
