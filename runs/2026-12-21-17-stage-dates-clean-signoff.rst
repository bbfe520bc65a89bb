Stages redone from file dates, and the clean make signoff of commit 2c6592a
===========================================================================

This record covers the make fault behind the stages that ``make handoff`` built again in the clean runs of
records 2026-12-21-15 and -16, the change of commit 2c6592a, and the ``make signoff`` from a clean clone of
that commit that followed, started at 23:22 on 2026-12-21 with nothing else running on the machine beyond a
CI run of the same commit in its first 13 minutes. Layouts were built with the partition at 4 threads and the
top at 8, and every sign-off run at ``-j 6``.

Stages redone in make handoff
-----------------------------

In both earlier clean runs, the ``handoff`` step ran the partition's scan-stitch stage and the top's final
stage again, at 4 threads, after the layout steps had built them. Each stage gave the same files, so no
figure changed, but a stage is meant to be redone only when the content of its inputs changes. The
``handoff.log`` of record 2026-12-21-16 shows both stages, and make's own reasons on the same build::

   Makefile:130: update target 'build/vrf_part/5_stitch/chains.map' due to: unknown reasons
   Makefile:179: update target 'build/seafarer_vrf/9_final/final.v' due to: unknown reasons

Both stages write more than one file and were pattern rules with several targets (``stitch.odb`` and
``chains.map``; ``final.odb``, ``final.v`` and ``final.spef``). Make checks each stage's signature file again
on every run, and leaves it untouched when its content is the same. Once one target of such a pattern rule
had been found up to date behind a signature checked in the same run, make remade the second target
regardless. A small makefile of the same shape repeats it, while an explicit grouped rule (``&:``) with
the same signature does not.

Commit 2c6592a writes the two stages as explicit grouped rules for each level. The ``handoff`` and ``exit``
steps of ``make signoff`` also pass their thread count in the environment rather than on make's command line,
so that a stage they might find out of date would keep its level's own thread count.

Replayed on the build of record 2026-12-21-16 with the new makefile (the layout steps of ``make signoff``,
then ``make handoff`` and ``make exit``), make built no stage. A second ``make all`` in a row did the same.

The clean make signoff of commit 2c6592a
----------------------------------------

The run rebuilt both levels from synthesis (partition 121 s, top 763 s). Both final DEFs and netlists are
byte for byte those of records 2026-12-21-15 and -16, so every layout figure of those records stands:
partition 28,438 cells and 6.06% hold buffers, top 60,400 cells and 3.19%, block 174,152 cells and 5.11%, no
router violations at either level. The sign-off runs wrote the same figures into ``runs/signoff.csv`` as
before.

Both whole runs of the partition passed::

   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vrf_part-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Excerpts of their reports (functional workload first)::

   pass setup/func/SS: 0.004547 ns (at least 0), scan_in[14] to g_column[0].g_lr[1].u_entry.q[3]$_DFF_P_/SI
   pass hold/func/FF: 0.007395 ns (at least 0), g_column[1].g_slot[2].u_slot.q[47]$_DFF_P_/QN to g_column[1].g_slot[4].u_slot.q[46]$_DFF_P_/SI
   pass hold/shift/FF: 0.007395 ns (at least 0), g_column[1].g_slot[2].u_slot.q[47]$_DFF_P_/QN to g_column[1].g_slot[4].u_slot.q[46]$_DFF_P_/SI
   pass hold/capture/FF: 0.006904 ns (at least 0), res_x[165] to g_column[2].u_res_x.q[37]$_DFF_P_/D
   pass drop/VDD: 0.71543 % (at most 0.9), 5.01 mV at clkbuf_0_clk (52.326, 102.33)
   pass drop/VSS: 0.64671 % (at most 0.9), 4.53 mV at clkbuf_0_clk (52.326, 102.6)
   pass total: 41.68 mW on the run test=workload, mode func, corner TT

   pass drop/VDD: 0.042143 % (at most 0.9), 0.295 mV at rebuffer2277 (72.306, 90.45)
   pass drop/VSS: 0.037 % (at most 0.9), 0.259 mV at clkbuf_2_0__f_clk (52.434, 90.72)
   pass total: 3.222 mW on the run test=shift +period_ns=25, mode shift, corner TT

Both whole runs of the top passed side by side, the functional run in 6,758 s and the shift workload's in
6,738 s. The most memory in use, sampled each minute, was 35.3 GiB of 47 GiB, at 00:05, with the top's two
runs alone on the machine::

   SIGNOFF PASS seafarer_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seafarer_vrf-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of their reports (functional workload first)::

   pass setup/func/SS: 0.05742 ns (at least 0), scan_in[14] to u_part0/scan_in[14]
   pass hold/func/FF: 0.00507 ns (at least 0), lr_north_p1_q[122]$_DFF_P_/QN to lr_north_p1_q[121]$_DFF_P_/SI
   pass hold/shift/FF: 0.00507 ns (at least 0), lr_north_p1_q[122]$_DFF_P_/QN to lr_north_p1_q[121]$_DFF_P_/SI
   pass hold/capture/FF: 0.00507 ns (at least 0), lr_north_p1_q[122]$_DFF_P_/QN to lr_north_p1_q[121]$_DFF_P_/SI
   pass drop/VDD: 1.4199 % (at most 1.5), 9.94 mV at u_part2 (329.958, 55.384)
   pass drop/VSS: 1.2117 % (at most 1.5), 8.48 mV at u_part1 (196.758, 55)
   pass total: 190.5 mW on the run test=workload, mode func, corner TT

   pass drop/VDD: 0.68314 % (at most 1.5), 4.78 mV at clkbuf_1_0__f_clk (247.158, 109.89)
   pass drop/VSS: 0.70571 % (at most 1.5), 4.94 mV at clkbuf_1_0__f_clk (247.158, 110.16)
   pass total: 16.87 mW on the run test=shift, mode shift, corner TT

The shift workload's runs gave the same slack lines as the functional ones at both levels.

``make handoff`` and ``make exit`` then passed, and neither built a stage. The hand-off set has the same 45
files as in record 2026-12-21-16, and differs from it only in the dates in the headers of the GDS and SPEF
files. The exit summary repeats all 62 figures of that record, among them::

   stagger.separation.SS.p2-p3                       4836.9 ps      >= 500 ps  PASS
   stagger.separation.FF.p0-p1                       4872.2 ps      >= 500 ps  PASS
   stagger.hold.FF.flop_to_flop                       +5.04 ps        >= 0 ps  PASS
   ir.func.block.VDD                                   2.669 %     <= 3.000 %  PASS  1.25 x (top 1.420 % + partition 0.715 %)
   ir.func.block.VSS                                   2.323 %     <= 3.000 %  PASS  1.25 x (top 1.212 % + partition 0.647 %)
   ir.shift.block.VDD                                  0.907 %     <= 3.000 %  PASS  1.25 x (top 0.683 % + partition 0.042 %)
   ir.shift.block.VSS                                  0.928 %     <= 3.000 %  PASS  1.25 x (top 0.706 % + partition 0.037 %)
   exit: PASS, 62 figures

``make signoff`` ended after 2 hours 25 minutes (23:22 to 01:47) with every step passed::

   step                        verdict      time  detail
   layout_vrf_part             PASS        121 s
   layout_seafarer_vrf         PASS        763 s
   signoff_vrf_part            PASS        905 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf        PASS       6758 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff_vrf_part_shift      PASS        965 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf_shift  PASS       6738 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_scan_shift            PASS          5 s  scan shift: pass, 16 chains, 55738 bits checked at scan_out
   check_reset_x               PASS          2 s  reset x: pass, 112 core and 63 fabric cycles after reset, 4 pairs, 8 operand valids on p0
   check_cells                 PASS         13 s  cells: pass
   check_stagger               PASS         21 s  stagger: pass, groups at least 4836.9 ps apart, shift hold at least 5.0 ps
   check_flat_timing           PASS         57 s  flat timing: pass in 3 modes at 2 corners
   check_port_context          PASS         42 s  port context: pass, no partition pin takes data earlier than the partition's own timing assumed
   check_floorplan_final       PASS          8 s
   check_bump_sources          PASS          5 s
   handoff                     PASS         60 s  handoff readme: pass, 45 files described; build/handoff/README.rst
   exit                        PASS         30 s  exit rate: pass, 10 figures, written to build/exit/rate.txt
   16 passed, 0 failed
   make signoff exit 0

Every step took less time than in record 2026-12-21-16 (the top's runs 6,758 s against 8,262 s), with the
same results. The cause of the difference was not looked into.

What the run did not cover: no layout changed, so the trials of records 2026-12-21-13 and -14 stand as
recorded.
