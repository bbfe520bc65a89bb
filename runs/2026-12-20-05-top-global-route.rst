Top: global routing does not close
==================================

Runs at commit 720e357 and before, same settings as the partition's. The top stops after global routing;
no detailed route, GDS, views or picture of the routed top exist.

South strip. The first top routes overflowed by 250,000 to 730,000 tracks after repair, all horizontal in
the 4.3 um strip of south port buffers (tightest gcells at y 2.3 to 2.9 um, usage 167 against 33, sources
opnd_p3_* and res_p3_*). Block ports and partition pins were not aligned in x, so the south nets ran
sideways. With every south port placed under the partition pin it serves, the first global route reached
0 overflow.

Pair-buffer macros. On the 517.5 x 172.3 um die the overflow was 41,432, 13% of the die, peaking at 695%
beside the two upright macros at the centre of the north strip, which block M2 to M4 over 33.6 of its 38 um
while 928 nets cross them. Room under the macros cured it:

====================================================  ========
north strip under the macros                          overflow
====================================================  ========
2.2 um (die 172.26 um tall)                           41,432
8.6 um                                                22,754
15.1 um (partitions 123.12 um tall)                   470
19.4 um (partitions 112.32 um tall)                   0
====================================================  ========

Timing and hold. The best route then missed setup and hold:

=============================  ======================  ===========  ===================
stage                          setup WNS SS            hold WNS FF  hold share
=============================  ======================  ===========  ===================
clock tree                     -201.2 (TNS -219,802)   +6.6         7.00%
global route, before repair    -725.0                  -62.6
global route, after repair     -300.1 (u_part3/res_x)  -52.8        15.99%
=============================  ======================  ===========  ===================

Two causes are shown by the reports. The south ports ask 40 to 60 ps of hold padding at FF on each of
8,296 bits (minimum delay 0 against the mean arrival, with 5% derates on 250 to 300 ps of latency), which is
twice the 8% hold-buffer limit and lands in the strip, inside the 50 ps that the partition leaves the top
on res_x. And the pair heads' gated clocks reach flops up to 176 um apart across the macros, so the clock
skew on global routes is 235 ps where the tree builder planned 20. Next: a realistic minimum delay at the
south ports or the partition taking the top's share of hold, and the heads fenced beside the macros.

On the final die of 495.072 x 174.42 um (channels 7.776 um) the first global route left 131 overflow in the
gcell columns of the M7 strap pairs at the macros' edges; clock tree there gave -87.6 ps setup at SS and
-2.6 ps hold at FF, latency 383 ps SS and 261 ps FF, hold share 5.81%.
