Hold padding at its cause, and the top's grid under the partitions
==================================================================

After the clean ``make signoff`` of run 2026-12-21-13 two items stood open that later commits had not
answered: the partition's hold buffers, which went over 8% of its cell area once its M5 straps were moved
off the macros' pin edges (8.48%, trial I of commit a83a904), and the top's static drop in the functional
workload (3.23% on VDD against 1.5%). This record covers the trials that answered both, all from commit
4d3211e with the changes named, each partition built with 4 threads and each top with 8.

Hold repair kept slack in hand
------------------------------

Lowering the partition's hold margin did not lower its padding: 8 ps gave 8.48%, 6 ps 8.53% and 4 ps 9.02%.
The global-route log showed why. Hold repair also pads ends that already meet its margin, to keep slack in
hand, and in the test modes, with a margin of 0, it inserted 432 buffers for 7 failing ends in shift mode
and 596 for 3 in capture mode::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.282 |  -0.545 | g_column\[1\].u_res_x.q\[19\]$_DFF_P_/D
        final |     302 |     596 |            0 |    +0.6% |   7.902 |   0.000 | scalar_e_q\[13\]$_DFF_P_/SI

The layout tool's option that pads only the ends under the margin (tools/README.rst) took the share to
4.87% (trial N), but without the slack in hand the routed wires left the capture mode at -1.5 ps at FF.
The partition now also repairs hold on its extracted routes, to 8 ps in the functional mode and 3 ps in
the test modes (commit 7fde771).

.. list-table:: Partition trials: final flow timing at SS (setup) and FF (hold), with sign-off's extraction
   :header-rows: 1

   * - Trial
     - Change from commit 4d3211e
     - Hold buffers (% of cell area)
     - Cells
     - Setup (ps)
     - Hold func / capture / shift (ps)
   * - I
     - none (M5 straps of a83a904)
     - 8.48
     - 30,171
     - +21.9
     - +8.0 / +8.0 / +8.0
   * - J
     - hold margin 6 ps
     - 8.53
     - 30,046
     - +33.2
     - +7.4 / +7.4 / +7.4
   * - K
     - budgets from the 3:1 context, margin 6 ps
     - 8.99
     - 30,300
     - +15.2
     - +7.9 / +7.9 / +7.9
   * - L
     - as K, margin 4 ps
     - 9.02
     - 30,280
     - +36.3
     - +7.2 / +7.2 / +7.2
   * - N
     - padding only under the margin
     - 4.87
     - 27,854
     - +37.4
     - +1.6 / −1.5 / +2.8
   * - O
     - as N, margin 6 ps
     - 4.13
     - 27,253
     - +38.3
     - +3.2 / −1.4 / +0.3
   * - Q
     - as N, budgets of K, margin 12 ps, 4 ps in the test modes
     - 6.76
     - 28,959
     - +37.5
     - +5.3 / +1.3 / +2.8
   * - P
     - as N, budgets of K, routed repair at 8 ps in every mode
     - 6.06
     - 28,438
     - +6.2
     - +7.4 / +6.2 / +7.4
   * - P2
     - as P, routed repair at 3 ps in the test modes
     - 5.92
     - 28,327
     - +37.8
     - +7.4 / +1.1 / +3.1
   * - P3
     - as P2, budgets 3 ps lower (commit fe0010c)
     - 7.35
     - 29,224
     - +42.8
     - +6.8 / +2.4 / +5.4

In trial P the test modes' routed repair padded the scan paths to 8 ps, and one of them, into
``g_column[0].g_lr[1].u_entry.q[3]/SI``, left the functional mode 6.2 ps of setup slack. The budgets of K
(commit b7ccbce) lay within the context of the first 3:1 layouts by the 12 ps of the driving cell alone;
the port-context check on the routed top of trial R found 15 port groups up to 2.2 ps outside them, so
commit fe0010c kept 3 ps more (trial P3, with P2's routed repair). A ``make signoff`` from a clean clone of
commit adc04d4 built that partition exactly as trial P3 (29,224 cells, 7.35%), but its top stopped at
global route: with the new partition views the tree left one partition's clock pin 8 ps earlier at FF
(84.5 to 103.3 ps against 92.5 to 102.9 ps in trial R3), the capture mode's hold repair inserted 8,455
buffers for 3,702 ends, most of them the opnd outputs at the south edge (worst -20.0 ps), and the route
after the repairs overflowed by 1,420::

    [INFO RSZ-0046] Found 3702 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -19.951 | -27163.663 | opnd_p2_y1[128]
        final |       1 |    8455 |            0 |    +1.1% |   0.585 |   0.000 | opnd_p0_y2[197]
    FLOW ERROR: repairs left an overflow of 1420, see congestion.rpt

Commit 50234c8 therefore returns to the tested pair, the partition of trial P and the top of trial R3, and
the 15 port groups stay in the pending list with their figures.

The top's drop under the partitions
-----------------------------------

Sign-off's drop analysis draws a hardened block's current from the middle of each of its supply pin shapes.
The partition's supply pins are 19 M6 straps of each rail across its whole width, so each partition's
41.35 mW rises along its middle line, and on the grid of commit 4d3211e the nearest VDD M7 strap stood 4 µm
from that line in partitions 1 and 2. In sign-off's currents of that layout, the M6 to M7 cuts of
partition 2 carry up to 2.3 mA each along the two M7 straps beside its middle and almost nothing elsewhere.

``make grid-drop`` (commit d89eaec) estimates the top's drop on a floorplan with the partitions and macros
at their functional power, each bump a 20 µm square source, in OpenROAD. The layout tool's own analysis
spreads a block's current over every place where the top's grid meets its pins and read 1.15% on the same
floorplan. Its figure for the layout of run 2026-12-21-13 (2.19% on VDD) is within 0.04% of sign-off's
with each bump as a 20 µm pad (2.23%), the rest being the top's own cells.

.. list-table:: Floorplan estimates, worst partition (%)
   :header-rows: 1

   * - Grid
     - Bump columns (VDD / VSS, x mod 50)
     - VDD
     - VSS
   * - commit 4d3211e: M7 pairs every 10.8 µm, centred on the macros
     - 38.364 / 13.364
     - 2.19
     - 2.12
   * - M7 pairs every 11.1 µm, one over each partition's middle
     - 38.364 / 13.364
     - 1.49
     - 1.04
   * - same
     - 48.364 / 23.364 (adopted)
     - 1.375
     - 1.18
   * - same
     - 28.364 / 3.364
     - 1.380
     - 1.19
   * - same
     - 18.364 / 43.364
     - 1.43
     - 1.12
   * - same
     - 8.364 / 33.364
     - 1.42
     - 1.12
   * - plus an M7 pair 1.6 µm wide over each partition's middle
     - 48.364 / 23.364
     - 1.33
     - 1.36
   * - M9 straps 3.0 µm wide, bumps between two straps of their rail (best of five columns)
     - 13.364 / 38.364
     - 1.37
     - 1.26
   * - M8 straps 2.0 µm wide
     - 48.364 / 23.364
     - 1.24
     - 1.03

With each layer's resistance set to nearly nothing in turn on the adopted grid, the worst VDD drop fell
from 1.375% to 0.28% (M6), 0.66% (M8), 0.85% (M7), 0.95% (M9) and 1.18% (all cuts from M6 to M9): most of
what is left is the spread from each partition's middle line, along M8, to the bump columns up to 23.4 µm
away. M8 straps of 2.0 µm, the widest the rules allow, did not route: in trial R2 the router stayed between
13 and 200 violations for about 25 minutes and was stopped, as an earlier trial at 2.0 µm had stopped at 51.

Trial R, the adopted grid with the partition of trial P, routed with no violations: setup +36.9 ps at SS,
hold +1.8 ps at FF in every mode, 60,707 cells, 3.50% hold buffers, 5.21% in the block. Flat timing of the
block missed hold at FF by 2.4 ps in the capture and shift modes, on the top's load-return port paths
(``lr_data[607]`` to ``lr_north_p2_q[95]``), which the top alone read at +1.8 ps. The top's routed repair
now aims at +6 ps (commit d89eaec).

Sign-off's power and ir checks on trial R (``--only power,ir``, with each partition set to the 41.35 mW of
its functional run of record 2026-12-21-13, since trial R's partition had no whole run of its own) read
189.24 mW, and the items of its report were::

        pass drop/VDD: 1.4087 % (at most 1.5), 9.86 mV at u_part2 (329.958, 55.384)
        pass drop/VSS: 1.2021 % (at most 1.5), 8.42 mV at u_part1 (196.758, 55)

The ir check itself ended FAIL on that copy, since its pending list still held the row for the top's drop,
under which nothing failed; commit adc04d4 removes the row. Trial R3, the same grid with the routed repair
at +6 ps, routed with no violations (setup +36.9 ps, hold +5.5 ps functional and +4.8 ps in the test modes,
3.53% hold buffers), and flat timing passed in all three modes at SS and FF.

Not checked in these trials: sign-off's drc on the new grid, and the whole sign-off of both levels; the
clean run of record 2026-12-21-15 has both.
