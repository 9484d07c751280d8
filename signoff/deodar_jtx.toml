# ============================================================================
# deodar_jtx.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/deodar_jtx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/deodar_jtx/results/asap7/deodar_jtx/base/1_2_yosys.v"
odb   = "build/flow/deodar_jtx/results/asap7/deodar_jtx/base/6_final.odb"
gds   = "build/flow/deodar_jtx/results/asap7/deodar_jtx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/deodar_jtx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/deodar_jtx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "jtx_lane"
lef  = "build/flow/lane_abstract/jtx_lane.lef"
gds  = "build/flow/jtx_lane/results/asap7/jtx_lane/base/6_final.gds"
lib  = { slow = "build/flow/lane_abstract/jtx_lane_slow.lib", fast = "build/flow/lane_abstract/jtx_lane_fast.lib", typical = "build/flow/lane_abstract/jtx_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties the top's scan_out bits low"
