Both levels placed with the revised top
=======================================

Run at commit 5976d61 (RTL e57fda5, synthesis at high effort for speed), ``make place`` with 4 threads, SS
with 5% OCV, 3% setup uncertainty, ideal clocks, placement parasitics, the top placed over the routed
partition's views.

The revised top synthesizes to 39,345 cells with 9,184 registers, and the synthesis estimate of the layout
puts its period at 735 ps under the 1,176.5 ps clock (the first top missed by 4 ps at normal effort). The
partition synthesizes to 20,027 cells (estimate 761 ps). The speed effort costs about 3% of cells.

After repair and detailed placement the top meets setup at SS; the figures of the first placement
(2026-12-20-03) came before the RTL cut the decode-to-head loop and before the functional scan budgets
followed the lockup latch:

==========================  ===================  ==================
figure                      first placement      this run
==========================  ===================  ==================
top setup WNS (SS)          -131.2 ps            +37.3 ps
top setup TNS (SS)          -3,851 ps            0
top hold WNS (SS)           +15.1 ps             +15.1 ps
top cells placed            64,469               53,121
partition setup WNS (SS)    -125.5 ps            +74.2 ps
==========================  ===================  ==================

The floorplan check of the top passes every rule: die 495.072 x 174.42 um (2.84:1), partitions 4.32 um above
the south edge with 7.776 um channels, both pair-buffer macros upright and facing, 9,633 pins on their edges,
block utilization 48.7%, 16 chains of 1,728 to 1,733 flops (0.29% apart) each ending in a lockup latch,
signal layers M2 to M7. Both levels are within the 5% of the period that the trial asked for at placement.
Not run here: the FF corner, which the clock tree stage adds.
