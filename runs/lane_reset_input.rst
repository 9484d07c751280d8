=================
Lane reset input
=================

1 Cause
=======

Run L1 took the lane at MASK_DEPTH 24 to detailed placement for the first time (17:51 to
18:08 UTC), without scan flops and without a setup repair at placement. Every one of the 560
failing lclk endpoints starts at the port ``lrst_n``, which the lane's constraints give a 448 ps
input budget. The synchronous reset reaches about 1,900 pins (every reset flop, the enables of the
mask-entry clock gates and the entry write data), through a three-buffer tree and then gates as
weak as synthesis left them. The placement report gives::

   group            wns_ps     tns_ps violations     reg_wns_ps   reg_viol
   lclk             -226.2   -33907.7        560           12.6          0
   dclk              216.6        0.0          0          807.3          0
   txclk             294.2        0.0          0          294.2          0
   path_delay       -243.3   -34151.0        561           12.6          0

and the worst path ends in the block injector::

   Startpoint: lrst_n (input port clocked by lclk)
   Endpoint: u_block_injector/injected[5]$_SDFFE_PP0P_
       67   47.3   62.5   60.8  829.6 v input114/Y (BUFx12_ASAP7_75t_R)
       81   65.1   65.8   92.9  922.6 v load_slew3884/Y (BUFx16f_ASAP7_75t_R)
       70   65.4   65.6   90.1 1012.7 v u_block_injector/wire3883/Y (BUFx16f_ASAP7_75t_R)
       11   14.2  217.4  132.2 1144.8 ^ u_block_injector/_7671_/Y (INVx1_ASAP7_75t_R)
       16   12.7  147.6  130.8 1275.6 v u_block_injector/_7672_/Y (AOI21x1_ASAP7_75t_R)
                             -226.2   slack (VIOLATED)

The path-delay failure is the same port straight into the first stage of the phase FIFO's reset
synchronizer on txclk. The crossing bound of one lclk period is counted from the launching clock
edge and includes the 448 ps input delay and the pin arrival, so no placement can meet it. The
crossing must start at a lane register. The register-to-register paths pass, the worst at
+12.6 ps from ``u_crossing/capture_high`` through the unit-load decode into the 66 enables of
the block injector's mask register.

The lane held 49.2% of its core, because the core is sized for the scan netlist (12% allowance)
and the scan flops were not yet in the flow.

2 Fix
=====

Three changes follow from L1. The lane registers ``lrst_n`` once on lclk and feeds that register,
not the port, into the txclk reset synchronizer, which is an RTL change. If placement repair does
not close the reset fanout, the same lane register gives it a full cycle. The scan swap runs before
the core is sized, so the core holds the scan netlist at 56% and the allowance goes, and a setup
repair runs after the resize step, so that placement is judged on repaired logic. The next lane
run carries the flow changes.

3 Figures
=========

Run L2 (18:29 to 18:40 UTC) carried all three changes. Its synthesis gave 17,066 cells and
2,833.6 um\ :sup:`2`, and the scan swap raised the area to 3,186.6 um\ :sup:`2`, from which the
die was sized at 55.62 x 111.24 um. The setup repair after the resize step found no violation.
The figures of both runs are listed below.

===============================  ==================  ==================
Quantity                         L1                  L2
===============================  ==================  ==================
Cells, placed, without taps      16,605              19,588
Cell area, placed (um2)          2,785.7             3,285.0
lclk WNS, all paths (ps)         -226.2              +117.1
lclk TNS (ps)                    -33,907.7           0
lclk WNS, register paths (ps)    +12.6               +117.1
dclk WNS (ps)                    +216.6              +167.5
txclk WNS (ps)                   +294.2              +280.4
Crossing bound WNS (ps)          -243.3              +214.0
Utilization                      49.2%               56.3%
SLVT share                       21.0%               15.3%
Overflowed tiles                 104 (0.56%)         not reported
===============================  ==================  ==================

In L2 the worst lclk path runs from the lane's own reset register through its tree into the
block injector's mask register, at +117.1 ps. The worst dclk path starts at the port ``drst_n``,
which keeps its 1,074 ps budget, at +167.5 ps, and dclk register paths have +661.2 ps.

4 Not checked
=============

Hold is not judged before the clock tree, and neither run built one. No routing, DRC or IR-drop
step ran. The figures use ideal clocks and placement parasitics at the slow corner. The flow
constraints of L2 still put tclk on the lclk and dclk ports beside the functional clocks, which
made the floorplan's repair see 9,742 failing endpoints and stops the tree builder. The next lane
run defines tclk on its own port until the tree is built.
