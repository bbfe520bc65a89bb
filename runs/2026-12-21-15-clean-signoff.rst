Reference registers of the port delays, and the clean make signoff
==================================================================

This record covers a ``make signoff`` from a clean clone of commit a7598d8 that was stopped after its own
checks had run, the trials that found why its flat timing failed, and the ``make signoff`` from a clean
clone of commit 556dd34 that followed. Every layout was built with the partition at 4 threads and the top
at 8, and every sign-off run at ``-j 6``.

The stopped run of commit a7598d8
---------------------------------

The layouts and their design files are those of commit 50234c8, the pair of record 2026-12-21-14 (the
partition of trial P and the top of trial R3). The run rebuilt both levels from synthesis (partition 194 s,
top 1,175 s) with the figures of those trials: partition 28,438 cells and 6.06% hold buffers, top 60,762
cells and 3.53%, no router violations. Its own checks passed but two::

   --- check_flat_timing: FAIL (FAIL) in 123 s
   --- check_port_context: FAIL (FAIL) in 64 s

Flat timing missed hold at FF by 0.007 ps in the shift and capture modes, on the top's input
``lr_data[243]`` into ``lr_north_p0_q[243]``, and the port-context check found 15 port groups outside the
partition's budgets by up to 2.2 ps. The run was stopped while its partitions' sign-off runs were going,
once the cause below was found, since it lay in the check and not in the layout.

Two trials on the top
~~~~~~~~~~~~~~~~~~~~~

Trial B raised the top's routed hold margin from 6 to 8 ps. The routed repair inserted 127 more buffers
(3.57% of the top's cell area) and read hold at FF of at least 8.1 ps in every mode, and flat timing still
missed by exactly 0.007 ps on the same path: the repair had never seen that path below 8 ps. Trial C
added a second hold repair on the routed top with the fast corner alone in the session. It read the test
modes at FF at 6.18 ps or better before repairing, found one end under 6 ps in capture mode, and left the
layout as it was (3.53% hold buffers); flat timing again read −0.007 ps. Neither change was kept.

The cause
~~~~~~~~~

Each port delay names as its reference the register nearest the clock's mean arrival, and the constraints
choose that register when they are read, from the clock arrivals that the session has at that moment. The
same path was timed in OpenROAD on the final top of commit 50234c8, with the partitions as their FF
timing views, in four ways:

.. list-table:: Worst hold at FF of the top alone, shift mode (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Session
     - Reference register's clock arrival
     - Worst hold
   * - FF alone, constraints read before the parasitics
     - 261.79 ps (``g_head[10].head0_q[109]``)
     - −0.01 (``lr_north_p0_q[243]``)
   * - FF alone, parasitics read first
     - 265.69 ps
     - +3.891
   * - SS and FF together, either order (as the flow's routed repair and final stage read it)
     -
     - +4.807

Read before the parasitics, the constraints pick their reference from arrivals without wires, and that
register is 3.9 ps earlier on the routed wires than the one nearest the mean. Sign-off reads the
parasitics first, one corner a session, and the ``effective.sdc`` of each of its timing runs names the
register that it chose. The flat timing, port-context, stagger and clock-latency
scripts read the constraints first; commit 68afe10 has them read the parasitics first. On the layouts of
commit 50234c8 flat timing then passes in every mode at both corners::

   mode     corner  clocks       setup WNS ps setup TNS ps hold WNS ps hold TNS ps unannotated
   func     SS      propagated           35.1          0.0        17.9         0.0         132
   func     FF      propagated          100.7          0.0         5.5         0.0         132
   shift    SS      propagated          233.4          0.0        17.9         0.0         132
   shift    FF      propagated          287.7          0.0         3.9         0.0         132
   capture  SS      propagated          233.4          0.0        17.9         0.0         132
   capture  FF      propagated          287.7          0.0         3.9         0.0         132
   flat timing: pass in 3 modes at 2 corners

The port-context check then finds 13 port groups outside the budgets, by up to 2.2 ps (capture
``op_yop``, context 4.8 ps against a budget of −5 ps with 12 ps for the driving cell), and the stagger
check passes as before (groups at least 4,838.1 ps apart, shift hold at least 5.5 ps).

The flat timing figures of the earlier records were made with the constraints read first. That includes
the 2.4 ps miss of trial R (record 2026-12-21-14), for which the top's routed repair was raised to 6 ps.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

Record 2026-12-21-13 traced the flow's hold reading of about 1 ps better than sign-off's to its extractor,
and the final stage has used sign-off's extraction since. On these layouts a second difference appears:
the flow's routed repair and final stage load SS and FF together, and with both corners loaded the
constraints choose the register nearest the mean at both, which reads the test modes' load-return inputs
0.9 ps better at FF than FF alone does (+4.807 ps against +3.891 ps above). On the top of record
2026-12-20-12 the number of corners loaded had made no difference. The flow's final timing of the top is
therefore up to 0.9 ps more hopeful than sign-off's at FF in the test modes; the comparison with sign-off's
own figures of the clean run is below.

The stopped run of commit 556dd34
---------------------------------

``make signoff`` from a clean clone of commit 556dd34, which has the corrected check and the same design
files, rebuilt both levels with the same figures (partition 198 s, top 1,095 s) and passed every own check
but port context (13 groups). Both whole runs of the partition passed::

   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vrf_part-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition's figures from those runs: setup +4.5 ps at SS and hold +6.9 ps at FF (capture mode; +7.4 ps
in the functional and shift modes), 41.68 mW in the functional workload and 3.22 mW in the shift workload,
static drop 0.715% in the functional workload, 0 drc markers, 319,022 µm of wire.

A sign-off run of the same top layout with only the slack, electrical and clocks checks (``--only``, on a
copy of the layouts of commit 50234c8) passed slack in every mode and corner and failed electrical::

   FAIL  electrical   15 of 19 items passed, 821 s
         fail slew/func/SS: 4 pins over; worst load_slew20268/A 0.3382 ns (at most 0.32),
         u_clk_mux_p0.u_sel_inv/A 0.3367 ns (at most 0.32)
         fail slew/shift/SS: (the same 4 pins)
         fail slew/capture/SS: (the same 4 pins)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: lr_valid
   PASS  slack        63 of 63 items passed, 822 s

The run of commit 556dd34 was stopped while its top's whole runs were going, since both failures lay in
the layout. The first link of the test_mode select chain, a BUFx12f placed by the top's placement script
beside partition 0's clock mux, had become an HB1xp67 in the global-route stage, and drove the mux's select
and a slew buffer over 56 µm. Every mode holds test_mode constant, so the repairs time none of these nets.
lr_valid and pair_valid had lost their port buffers to the setup repair at placement; a second
``buffer_ports -inputs`` on the placed top buffers only those two.

.. list-table:: Trials on the top's port buffers and select chain
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - E: every signal port's buffer marked so that no repair removes or resizes it, from placement on
     - At global route the outputs missed hold by 8.0 ps at FF (opnd_p1_x2[173]), 5.78% hold buffers
       against 3.48%, setup −13.5 ps at SS; stopped
   * - F: the select links so marked and lr_valid and pair_valid buffered again, at placement
     - Global route clean (overflow 0, 4.78% hold buffers); detailed routing stayed between 27 and 50
       violations from its 13th to its 20th iteration (1,200 s) and was stopped
   * - G: the same two changes at the start of the global-route stage (commit 4098f39)
     - Global route: overflow 0, setup −0.7 ps at SS before the routed repair; detailed routing with no
       violations in 660 s; routed repair: 56 hold buffers; final: 60,400 cells, 3.19% hold buffers, setup
       +38.2 ps at SS and hold +5.0 ps at FF in every mode in the flow's timing. Sign-off with
       ``--only slack,electrical,clocks``: electrical 19 of 19 items, slack 63 of 63

The clean make signoff of commit 4098f39
---------------------------------------

``make signoff`` from a clean clone of commit 4098f39 started at 12:55 on 2026-12-21. It rebuilt both levels
from synthesis (partition 211 s, top 1,226 s); the top is byte for byte the layout of trial G. Figures of the
layouts, from the flow and the project's checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - vrf_part
     - seafarer_vrf
   * - Cells (without taps and fill)
     - 28,438
     - 60,400
   * - Hold buffers, share of cell area
     - 6.06% (3,447)
     - 3.19% (3,213)
   * - Router violations
     - 0
     - 0
   * - Flow's final timing: setup at SS, hold at FF
     - +6.2 ps, +6.2 ps
     - +38.2 ps, +5.0 ps

The block: 174,152 cells, 5.11% hold buffers, 1.8% SLVT cells, 47.8% utilization, channels of 7.776 µm,
die 526.752 x 174.96 µm (3.01:1). The own checks::

   --- check_scan_shift: PASS      scan shift: pass, 16 chains, 55738 bits checked at scan_out
   --- check_reset_x: PASS
   --- check_cells: PASS           hold-buffer area: 5.11% of cell area, under 8%
   --- check_stagger: PASS         stagger: pass, groups at least 4836.9 ps apart, shift hold at least 5.0 ps
   --- check_flat_timing: PASS     flat timing: pass in 3 modes at 2 corners
   --- check_port_context: FAIL    port context: FAIL, 15 port groups take data earlier than their budgets allow
   --- check_floorplan_final: PASS
   --- check_bump_sources: PASS

Flat timing of the block, with the partitions' netlists and parasitics::

   mode     corner  clocks       setup WNS ps setup TNS ps hold WNS ps hold TNS ps unannotated
   func     SS      propagated           36.0          0.0        17.9         0.0         132
   func     FF      propagated          101.8          0.0         5.0         0.0         132
   shift    SS      propagated          233.4          0.0        17.9         0.0         132
   shift    FF      propagated          288.2          0.0         4.6         0.0         132
   capture  SS      propagated          233.4          0.0        17.9         0.0         132
   capture  FF      propagated          288.2          0.0         4.6         0.0         132

The port-context check's worst groups are ``op_yop`` (context 3.3 ps against a
budget of −5 ps with 12 ps for the driving cell, −3.7 ps) and ``op_wave`` (−3.4 ps) in capture mode, and
``rd_en`` (−3.6 ps) in the functional mode.

Both whole runs of the partition passed, with the figures of the stopped run of commit 556dd34::

   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vrf_part-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   pass setup/func/SS: 0.004547 ns (at least 0), scan_in[14] to g_column[0].g_lr[1].u_entry.q[3]$_DFF_P_/SI
   pass drop/VDD: 0.71543 % (at most 0.9), 5.01 mV at clkbuf_0_clk (52.326, 102.33)
   pass drop/VSS: 0.64671 % (at most 0.9), 4.53 mV at clkbuf_0_clk (52.326, 102.6)

Worst hold at FF: +7.4 ps in the functional and shift modes, +6.9 ps in capture mode. Power: 41.68 mW in the
functional workload, 3.22 mW in the shift workload (static drop 0.042% there).

The top's functional whole run was stopped after 881 s by the machine's out-of-memory kill, while the
sign-off run of trial G (above) still ran beside the two whole runs of the top; it had passed lock, size,
structure, design, equiv, bench, placement, coverage, crossings, rtl and grid. It was started again alone, with the same
configuration and output folder at ``-j 4``, and ``make handoff`` and ``make exit`` ran again after it (below).

The top's whole runs
~~~~~~~~~~~~~~~~~~~~

The shift workload's run ended after 11,045 s, and the functional run, started again alone at 14:31 with
``-j 4``, after 11,012 s::

   SIGNOFF PASS seafarer_vrf-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seafarer_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of their reports (functional run first):

::

   pass setup/func/SS: 0.05742 ns (at least 0), scan_in[14] to u_part0/scan_in[14]
   pass drop/VDD: 1.4199 % (at most 1.5), 9.94 mV at u_part2 (329.958, 55.384)
   pass drop/VSS: 1.2117 % (at most 1.5), 8.48 mV at u_part1 (196.758, 55)
   pass total 190.5 mW on the run test=workload, mode func, corner TT
   pass vrf_part build/signoff/vrf_part/report.json says PASS

   pass setup/func/SS: 0.05742 ns (at least 0), scan_in[14] to u_part0/scan_in[14]
   pass drop/VDD: 0.68314 % (at most 1.5), 4.78 mV at clkbuf_1_0__f_clk (247.158, 109.89)
   pass drop/VSS: 0.70571 % (at most 1.5), 4.94 mV at clkbuf_1_0__f_clk (247.158, 110.16)
   pass total 16.87 mW on the run test=shift, mode shift, corner TT
   pass die_area_um2 92161 (at most 92300)

In both runs setup at SS is +57.4 ps in the functional mode and +275.5 ps in the test modes, hold at FF
+5.1 ps in every mode, and drc, lvs, electrical, routing, levels and goals pass. The flow's final timing of
the same top read hold at FF +5.0 ps, so flow and sign-off agree within 0.1 ps here.

``make signoff`` itself ended after 249 minutes with ``13 passed, 3 failed``: the killed functional run of
the top, the port-context check, and ``make exit``, whose functional IR figures had no verdict to rest on
while the functional run was going again. ``make handoff`` had passed, reading the functional run's IR
results from its folder before the run ended.

::

   step                        verdict      time  detail
   layout_vrf_part             PASS        211 s
   layout_seafarer_vrf         PASS       1226 s
   signoff_vrf_part            PASS       2057 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf        FAIL        881 s  Killed
   signoff_vrf_part_shift      PASS       2078 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf_shift  PASS      11045 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_scan_shift            PASS         12 s  scan shift: pass, 16 chains, 55738 bits checked at scan_out
   check_reset_x               PASS          3 s  reset x: pass, 112 core and 63 fabric cycles after reset, 4 pairs, 8 operand valids on p0
   check_cells                 PASS         26 s  cells: pass
   check_stagger               PASS         63 s  stagger: pass, groups at least 4836.9 ps apart, shift hold at least 5.0 ps
   check_flat_timing           PASS        144 s  flat timing: pass in 3 modes at 2 corners
   check_port_context          FAIL         67 s  port context: FAIL, 15 port groups take data earlier than their budgets allow
   check_floorplan_final       PASS         14 s
   check_bump_sources          PASS          8 s
   handoff                     PASS        343 s  handoff readme: pass, 45 files described; build/handoff/README.rst
   exit                        FAIL         42 s  exit ir: FAIL, 18 figures, written to build/exit/ir.txt (and 2 more)
   13 passed, 3 failed

After the functional run, ``make THREADS=4 handoff`` and ``make THREADS=4 exit`` ran again on the same
build:

::

   handoff chains: pass, 16 chains of 1729 to 1734 flops, 27699 in all, as in the netlists
   handoff ir: pass, seafarer_vrf func: drop map of VDD, 0 to 9.94 mV, 6 blocks outlined
   handoff readme: pass, 45 files described; build/handoff/README.rst
   exit: PASS, 62 figures

Exit measurements
~~~~~~~~~~~~~~~~~

From ``build/exit/summary.txt`` of that ``make exit``:

::

   stagger.separation.SS.p2-p3        4836.9 ps    >= 500 ps  PASS
   stagger.separation.FF.p0-p1        4872.2 ps    >= 500 ps  PASS
   stagger.hold.SS.flop_to_flop       +17.93 ps      >= 0 ps  PASS  u_part0/rd_row_q[56] -> u_part0/g_column[2].g_lr[1].u_entry.q[39]
   stagger.hold.FF.flop_to_flop        +5.04 ps      >= 0 ps  PASS  lr_north_p1_q[122] -> lr_north_p1_q[121]
   ir.func.top.VDD                     1.775 %   <= 1.875 %  PASS  1.420 % (9.94 mV) at 191.0 mW, worst at u_part2 (329.958, 55.384)
   ir.func.top.VSS                     1.515 %   <= 1.875 %  PASS  1.212 % (8.48 mV), worst at u_part1 (196.758, 55.000)
   ir.func.partition.VDD               0.894 %   <= 1.125 %  PASS  0.715 % (5.01 mV) at 41.7 mW, worst at clkbuf_0_clk (52.326, 102.330)
   ir.func.block.VDD                   2.669 %   <= 3.000 %  PASS  1.25 x (top 1.420 % + partition 0.715 %)
   ir.func.block.VSS                   2.323 %   <= 3.000 %  PASS  1.25 x (top 1.212 % + partition 0.647 %)
   ir.shift.block.VDD                  0.907 %   <= 3.000 %  PASS  1.25 x (top 0.683 % + partition 0.042 %)
   ir.shift.block.VSS                  0.928 %   <= 3.000 %  PASS  1.25 x (top 0.706 % + partition 0.037 %)
   scan.chains                        16 of 16     16 of 16  PASS  1729 to 1734 flops
   scan.bits_after_capture               27869   all intact  PASS
   scan.capture_changed          8128 of 27699    10 to 90 %  PASS  29.3 % of the flops took a value other than the load
   rate.pair_rate.block_netlist          1.000      >= 0.95  PASS
   rate.splits.block_netlist        581 of 581    all split  PASS
   exit: PASS, 62 figures

The exit measurement reads the top's functional power as 191.0 mW where sign-off's power check gives
190.5 mW; the drop figures are sign-off's own. ``2026-12-21-15-ir-func.png`` beside this record is the
block's functional drop map on VDD, as ``make handoff`` drew it.

Both ``make handoff`` runs also made the final stage of both levels again, from file dates, before writing
the views; the DEFs and netlists came out byte for byte the same, and the SPEF differs only in the date in
its header.

The worst instance of the functional drop is at partition 2 on VDD (329.958, 55.384 µm) and partition 1 on
VSS (196.758, 55.0 µm), where each partition's current enters the top's grid; in the shift workload it is
at the clock tree's second level in the north strip (247.158, 109.89 µm).
