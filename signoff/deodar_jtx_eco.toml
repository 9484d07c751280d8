# ============================================================================
# deodar_jtx_eco.toml
# Sign-off configuration of the top after the polarity ECO
# ============================================================================

include = "signoff/deodar_jtx.limits.toml"
design  = "designs/deodar_jtx_eco.json"
patience = 4

# The top's ECO results, the ECO'd lane and its views, and release 1.1's
# routed top, which the top's own synthesis and database are unchanged from
[vars]
top_results  = "build/flow/deodar_jtx_eco/results/asap7/deodar_jtx/base"
base_results = "build/flow/deodar_jtx/results/asap7/deodar_jtx/base"
lane_results = "build/flow/jtx_lane_eco/results/asap7/jtx_lane/base"
lane_views   = "build/flow/lane_abstract_eco"

[files]
synth = "$base_results/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The lane's abstract is unchanged, so the top keeps its netlist, placement
# and wiring, and takes only the lane's new timing views and GDS. Its final
# database is therefore release 1.1's byte for byte, and a [frozen] table
# here would compare that database with itself and judge nothing. The
# ECO's [frozen] table is the lane's (signoff/jtx_lane_eco.toml), the level
# that the ECO changes. make deodar_jtx-eco-database checks the top's own
# targets (no cell, net or wire of the top changed) by comparing the two
# databases. A later ECO that edits the top's database brings the table back.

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
lef  = "$lane_views/jtx_lane.lef"
gds  = "$lane_results/6_final.gds"
lib  = { slow = "$lane_views/jtx_lane_slow.lib", fast = "$lane_views/jtx_lane_fast.lib", typical = "$lane_views/jtx_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties the top's scan_out bits low"

# APB inputs that the interface leaves unused
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are 32-bit and word-aligned, so paddr[1:0] is not decoded, and the slave grants every protection type"

# Lockup latches where a chain passes from one clock tree to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1), inserted by the stitch script where a chain changes clock tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode first: there the second stage of every synchronizer is a scan
# flop whose data input is the chain, so no chain of two stages is left.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "txrst_n"]
modes  = ["shift"]
reason = "in shift every second synchronizer stage takes the scan chain; the resets are held inactive by the tester while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each into its own two-stage synchronizer (rst_n u_clock_reset.u_lrst_sync on lclk, presetn u_clock_reset.u_prst_sync on pclk)"

[[crossing]]
scheme = "reset"
from   = ["txrst_n"]
to     = ["u_clock_reset.u_txrst_sync.sync_stage1"]
modes  = ["func"]
reason = "asynchronous serializer reset at the pin into u_clock_reset.u_txrst_sync on dclk, which holds playback"

[[crossing]]
scheme = "other"
from   = ["txrst_n"]
to     = ["u_lane*.txrst_n"]
modes  = ["func"]
reason = "each lane synchronizes txrst_n into its own txclk; the lane's own sign-off checks that synchronizer"

# Static in functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "the tester holds scan_in outside shift, and scan_en selects the functional input of every scan flop"

# APB request handshake, pclk to dclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "four-phase request level from pclk into u_apb.u_request_sync on dclk"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_prst_sync.sync_out"]
reason = "the synchronized APB reset, as a state, from pclk into u_apb.u_pclk_state_sync on dclk, so that the dclk half starts no access while the pclk half is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held from before the request rises until the acknowledge falls; the dclk half takes them on request_start, which follows u_apb.u_request_sync"

# APB acknowledge and returns, dclk and lclk to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge"]
reason = "four-phase acknowledge level from dclk into u_apb.u_acknowledge_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.link_idle"]
reason = "dclk half idle, a level from dclk into u_apb.u_link_idle_sync on pclk; the pclk half raises a request only while it shows idle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.irq_dclk"]
reason = "interrupt level from dclk into u_apb.u_irq_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.drst_lclk_n"]
reason = "link reset state, the lclk source of the dclk reset, into u_apb.u_link_state_sync on pclk; it is defined while dclk is stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response"]
reason = "read data held while the acknowledge is up; prdata takes it when u_apb.u_acknowledge_sync shows the acknowledge"
