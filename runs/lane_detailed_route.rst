====================
Lane detailed route
====================

1 Cause
=======

Detailed routing of run L10 stopped converging at about 8,000 markers, most of them M3 shorts
(record *Lane clock tree*). Two causes were open after it: cells packed to 80 to 97% in the
injectors' bins once repair and the tree had added 11% to the area, and the vertical M3 layer
being short of tracks.

Run L11 (23:24 UTC) sized the core for the repaired area (56% after global route instead of
56% at placement), padded every cell by one site in global and detailed placement, and moved
lclk and dclk to the middle third of the north edge. Run L12 was the same with two sites of
padding and a placement density of 0.72. Both met every clock target at global route, but the
first iteration of detailed routing ended with as many markers as L10::

   [INFO DRT-0199]   Number of violations = 21249.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0    921     39   6425     17    126     26    128      0      2
   eolKeepOut           0   2784      0    459      0    368      0     27      0      0

Spreading the cells therefore did not touch the cause. The power grid did. pdngen joined each
M2 rail to each 0.984 um M5 strap through a stack of vias as wide as the strap, 27 cuts on V2,
19 on V3 and 17 on V4, 4,697 stacks in all. Each stack puts a 1 um pad on M3 at every rail, 0.27
um apart, so every M3 track under a strap was closed to signals over the whole height of the
lane. The straps take a fifth of the lane's width, and M3 is one of its only two vertical
routing layers.

2 Fix
=====

The rail-to-strap stacks are limited to two cuts a level (``add_pdn_connect -max_columns 2``).
Each stack carries the current of one 5.4 um piece of rail, a few microamperes, so the extra via
resistance is small against the band's drop budget. The strap widths are unchanged. Run L13
(from 23:52 UTC) is L11 with this change.

3 Figures
=========

The global route and the first iteration of detailed routing are compared below. Markers are the
detailed router's count at the end of its first iteration.

========================================  ===========  ===========
Quantity                                  L11          L13
========================================  ===========  ===========
M3 tracks at global route                 153,289      235,104
M3 use at global route                    62.6%        48.8%
Markers after iteration 0                 21,249       8,327
M3 shorts after iteration 0               6,425        417
Time of iteration 0 on 7 and 6 threads    15:14        13:31
========================================  ===========  ===========

L11 at global route, slow corner, global-route parasitics, from the clock script of the earlier
trials: setup lclk +61.0 ps, dclk +66.3 ps, txclk +222.8 ps, hold met at the slow and fast corners
(fast dclk +0.3 ps), lclk 524.2 to 575.8 ps and dclk 599.8 to 635.6 ps at the lane flops with the
pin arrivals of the lane's constraints, txclk 105.0 to 110.5 ps, worst crossing pair 55.4 ps, 877
hold buffers (1.75% of cell area), 17.9% SLVT, 56.1% utilization. L11 and L12 were stopped in their
second iteration.
