============
Top sign-off
============

1 Route
=======

Run T10 was taken from its global route through detailed routing in a copy of its work folder on
eight threads (02:20 to 04:11 UTC). The router needed six iterations and ended clean::

   [INFO DRT-0199]   Number of violations = 13479.
   [INFO DRT-0199]   Number of violations = 4036.
   [INFO DRT-0199]   Number of violations = 3349.
   [INFO DRT-0199]   Number of violations = 0.

The first GDS merge stopped because the lane had no layout in it (``LEF Cell 'jtx_lane' has no
matching GDS/OAS cell``). The top's settings now pass the routed lane's GDS to the merge
(``ADDITIONAL_GDS``), and the merge was run again on the same database.

2 First full run
================

The first full run of the sign-off command on the routed top (from 04:20 UTC,
``build/signoff/full_deodar_jtx``, eight jobs) judged every check but DRC and mutants by 04:40.
The checks that needed a routed database and passed failed only on pending rows written before
the top was routed. The misses of its own are listed below::

   fail slew/func/SS: 238 pins over; worst u_crossbar/_14549_/Y 0.4647 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: lclk, scan_in[32], scan_out[35]
   fail hold/func/FF: -0.009279 ns (at least 0), u_sample_memory/held_low[25]$_SDFF_PN0_/QN to u_sample_memory/macro[11].u_sram/u_macro/wd_in[25]; 21 of 6060 endpoints miss
   fail output_hold/shift/SS: -0.25483 ns (at least 0), u_lane5/ser_data[14] to ser_data5[14]; 291 of 328 endpoints miss
   fail hold/shift/SS: -0.058218 ns (at least 0), sysref to u_align/sysref_sample$_DFF_P_/D
   fail slew/func/TT: 223.86 ps (at most 60), u_lane_bus/cfg_req[7]$_SDFF_PN0_/CLK
   fail wells: 1696 n-wells reach no tap (fill every row)
   fail shorts: 1 shorts: VDD to VSS to access_address[6] to access_wdata[11]
   fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input"

The crossbar's output nets cross the central gap to the lane pins, and the flow's repair judged
them on its own extraction. The hold miss at FF is the macro-input hold that the plan names as a
risk. The shift-mode misses come from the top driving each lane's tclk pin straight from its port
while the lanes' lclk and dclk pins get tclk through the top's trees. The unread inputs are the APB
bits that the interface leaves unused, and are now allowed with their reason.

3 Figures
=========

The main figures are listed below. Flat figures come from ``make checks`` on the routed pair.

=============================================  ============================  ===============
Figure                                         T10                           Limit
=============================================  ============================  ===============
Setup slack at SS, own level                   +52.7 ps                      >= 0
Static IR drop, VDD / VSS                      0.50% / 0.49% (3.48 mV)       1.5% (top share)
lclk / dclk at lane flops, flat at SS          551.3 / 604.1 ps              595 / 714 ps
dclk-to-lclk offset at the lane pins, flat     88.9 to 102.5 ps              120 +/- 15 ps
Crossing pairs, flat at SS                     62.5 ps (lanes), 53.1 ps      100 ps
Hold cells, share of the top's cell area       5.25%                         10%
Cells, top / block                             20,173 / 191,669              18,000 / 194,000
=============================================  ============================  ===============

The DRC deck had 213 windows to run and had not finished when the work landed, and the mutant
draw had not started, so neither has a figure from this run.
