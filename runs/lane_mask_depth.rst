=====================
Lane mask-table depth
=====================

1 Cause
=======

The first synthesis of the lane (run L0, ORFS hierarchical synthesis with slang, ASAP7 slow
corner, 17:45 UTC) was made at the planned MASK_DEPTH of 16 and gave 14,461 cells and
2,222 um\ :sup:`2`. The specification's estimate is 22,000 cells for a lane, with a depth of 8
to 24 accepted. The lane was 7,539 cells below the estimate, so the depth had to be chosen again before the
floorplan was derived from the area.

2 Fix
=====

The depth moves the lane size most, because each entry holds 64 + 66 flops, their clock gate and
a share of the two read multiplexers. MASK_DEPTH was set to 24 in the lane's RTL, the greatest
accepted depth and the one nearest the estimate. The lane was synthesized again (run L1,
synthesis done at 17:54 UTC, same settings), and the floorplan and power grid were built from the new area. The
synthesis report of L1 gives these lines::

       17100 2.75E+03 cells
       Chip area for top module '\jtx_lane': 2746.245060

The floorplan step derived the outline from that area, with the scan allowance of 12% at 56%
utilization::

   [INFO FLW-0901] Lane cell area 2746.2 um2, core target 5492.5 um2, die 54.810 x 109.620 um

The two runs give (17,100 - 14,461) / 8 = 330 cells for each entry. At that cost 22,000 cells
would need 39 entries, far outside the accepted range, so no depth inside it meets the estimate.

3 Figures
=========

The figures before and after are listed below.

===============================  ==============  ==============
Quantity                         L0 (depth 16)   L1 (depth 24)
===============================  ==============  ==============
Cells                            14,461          17,100
Cell area (um2)                  2,222           2,746.2
Lane die (um)                    not derived     54.81 x 109.62
Cells below the estimate         7,539           4,900
===============================  ==============  ==============

4 Not checked
=============

L0 stopped after synthesis, so it has no timing, congestion or DRC figure. Its log was replaced by
L1 in the same work folder, so its count and area are kept from the flow notes only. L1 went on to
placement, which the record *Lane reset input* covers. The power-grid step of L1 reported that the
M5 straps over the north band need to be 1.638 um wide for the band's drop budget, and the widest
strap in its table is 0.984 um::

   [INFO FLW-0931] M5 straps 0.984 um (needed 1.638) at 5.4 um, band feed 41.9 um

By the same estimate the far end of the band drops about 6.7 mV against 4 mV, at an assumed
current density. This stays open until the lane's IR-drop run measures it.
