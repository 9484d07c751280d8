# ============================================================================
# jtx_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/jtx_lane.limits.toml"
design  = "designs/jtx_lane.json"

# dclk is the top's divide-by-2 of lclk, so the two ports keep a fixed phase
# and every path between them is timed. In shift the test clock at the dclk
# pin (tclk_dclk) is the top's tclk through its dclk tree.
related_clocks = [["dclk", "lclk"], ["tclk", "tclk_dclk"]]

# The flow's results; -D lane_results=FOLDER judges another run of the lane
[vars]
lane_results = "build/flow/jtx_lane/results/asap7/jtx_lane/base"

[files]
synth = "$lane_results/1_2_yosys.v"
odb   = "$lane_results/6_final.odb"
gds   = "$lane_results/6_final.gds"

# In function the tclk pin carries the top's lclk, so it is a clock of the
# lclk period there, which the txclk root mux blocks
[[timing.clock]]
name = ["tclk"]
modes = ["func"]
period_ns = 0.8951
uncertainty_ns = [0.008, 0.0269]

# The test clock at the dclk pin, a clock of its own in the shift constraints
# for its arrival window, with the test clock's limits
[[timing.clock]]
name = ["tclk_dclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The lane's share of each top-level path, as the lane SDC derives it. The
# locked limits give the top's pins; these follow the top's floorplan.
[[timing.port]]
name     = ["in_data*", "in_valid", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "align_dclk", "trigger_dclk", "drst_n"]
modes    = ["func"]
input_ns = [0.0, 1.074]

[[timing.port]]
name      = ["in_ready", "cfg_ack", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 1.253]

[[timing.port]]
name     = ["align_lclk", "trigger_lclk", "lrst_n"]
modes    = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name      = ["ser_data*"]
modes     = ["func"]
output_ns = [0.0, 0.315]
against   = "pin"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.44755]
output_ns = [0.0, 0.44755]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Lockup latches where a chain passes from one clock tree to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1), inserted by the stitch script where a chain changes clock tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["txrst_n"]
reason = "asynchronous serializer reset at the pin; it enters u_phase_fifo.u_reset_sync on txclk"

[[crossing]]
scheme = "synchroniser"
from   = ["lclk_reset_n"]
reason = "the lane's registered lclk reset also restarts the read side of the phase FIFO, through u_phase_fifo.u_reset_sync on txclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phase_fifo.write_gray", "u_phase_fifo.write_pointer[3]"]
reason = "Gray-coded write pointer from lclk into u_phase_fifo.u_pointer_sync on txclk; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from   = ["u_phase_fifo.g_entry*"]
reason = "phase FIFO words, written on lclk and read on txclk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.line_invert"]
reason = "LANE_CTRL.INVERT from its lclk register into u_phase_fifo.u_invert_sync on txclk; the bit is static in use and all 32 line bits take the one synchronized value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phase_fifo.read_reset", "u_phase_fifo.underrun_toggle", "u_phase_fifo.read_running"]
reason = "read side reset and running state, and the toggle that changes at every underrun, from txclk into u_regs.u_tx_status_sync on dclk; an underrun that follows the previous one within three lclk cycles can go unseen, as the interface states"

# ----------------------------------------------------------------------------
# Lane bench
# ----------------------------------------------------------------------------

# The top only raises cfg_req for one cycle and outside the dclk reset, so
# its bench cannot hold a request high or make one in reset. This bench
# drives the lane's configuration port directly for those cases, reads every
# word of the window for its acknowledge timing, and runs both injectors
# until INJECTED saturates at 65,535 units. It also writes PERIOD, BURST and
# COUNT while a series runs at every dclk offset, reads the injectors' status
# back to back through a series' end, makes underruns of the phase FIFO by a
# short txclk, and makes divider holds at the lane's ports, which the top's
# bench (at its limit of twelve runs) cannot place at will.
[[extra_bench]]
top      = "jtx_lane_cfg_tb"
files    = ["tb/jtx_lane_cfg_tb.sv"]
plusargs = ["+test=held_request", "+test=request_in_reset", "+test=ack_timing", "+test=injected_count",
            "+test=write_period", "+test=write_burst", "+test=write_count", "+test=running_end",
            "+test=fifo_underrun", "+test=hold_blocks"]
