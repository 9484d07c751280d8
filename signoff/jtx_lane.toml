# ============================================================================
# jtx_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/jtx_lane.limits.toml"
design  = "designs/jtx_lane.json"

[files]
synth = "build/flow/jtx_lane/results/asap7/jtx_lane/base/1_2_yosys.v"
odb   = "build/flow/jtx_lane/results/asap7/jtx_lane/base/6_final.odb"
gds   = "build/flow/jtx_lane/results/asap7/jtx_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jtx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jtx_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"
