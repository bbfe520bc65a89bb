Top: first synthesis and die size
=================================

The first synthesis of an intermediate top RTL (before commit 40c3897) gave 46,841 cells with 8,516
registers and 6,921 um2, against 15,000 cells in the requirements and 22,000 in the plan, and over the
locked size bar of 1.5 x 30,000 cells. The largest groups were AO32 cells (14,000, the pair heads'
multiplexers) and the flops. The committed RTL of 40c3897 synthesizes to 38,486 cells with 8,591
registers (flow settings, registers kept).

The die was sized from that synthesis so that the block lands at 48%:

====================================================================  ========
item                                                                  um2
====================================================================  ========
four partitions, placed, with taps (4 x 3,996)                        15,984
66 macros                                                             18,539
top, synthesized, a buffer at each of 9,633 port bits, scan, repair   8,737
total                                                                 43,260
====================================================================  ========

At 48% the core needs 90,100 um2. A 3:1 die with the partitions in a row, 6.048 um channels and a 38 um
north strip gives 517.536 x 172.26 um (core 515.8 x 171.2 um) and partitions of 124.416 x 129.6 um
(lane-pair columns of 30.56 um, 13.8 um between facing macros). The plan's 476 x 159 um and 114 x 117 um
were too small once the top came in at twice its estimate. Edges sit on multiples of 0.144 um in x and
2.16 um in y, where the M3 to M6 tracks and the rows meet.
