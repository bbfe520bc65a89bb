Exact age order, the design faults of RTL 9558555, and the top laid out again
============================================================================

This record covers the mends to RTL 9558555 at the ports (select order, lost select cycles, held heads,
per-operation dependences, the reset terms of the AHB slave and the assertions in test mode), the trials
that brought the larger top back to a clean route, and the clean ``make signoff`` runs of commits 676e247 and
8687014. The partition's RTL, constraints and flow settings did not change, and its layout is byte for byte
that of record 2026-12-21-17. Every layout was built with the partition at 4 threads and the top at 8.

The faults and their tests
--------------------------

Each fault has a case in the bench that fails on RTL 9558555 and passes on the present RTL, in Verilator
as sign-off's bench check runs it and in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Fault
     - Run
     - On RTL 9558555
   * - Select stops once two waiting pairs are 128 or more arrivals apart
     - ``select``, long waits
     - select stopped: no op left for 200 cycles with 117 pairs in the block
   * - Lost select cycle after a pair legal only through a forward
     - ``select``, small case and forward stream
     - A2 selected in t+3, t+2 expected; the stream at 0.498 pairs per cycle
   * - Arrival in the cycle its wave's refill lands
     - ``select``, refill case
     - wave a selected every other cycle, b pairs ahead of an older a pair
   * - Hold on the oldest ready head stops the select
     - ``select``, held head and load-return hold
     - B selected two cycles late; the bank-1 pair 11 cycles after it arrived
   * - Dependent of a split pair's X at d = 7
     - ``select``
     - dependent of a split pair's X left at d = 7
   * - ``ahb_hresp`` at the assertion of ``hresetn``
     - ``ahb``
     - HRESP 1 right after hresetn fell in an ERROR response
   * - Core reset used as data in the fabric (visible part)
     - ``core_reset``
     - STATUS read 0x0 at the first hclk edge after rst_n fell
   * - Assertions in test mode
     - ``shift``
     - issue_ctrl.sv:492 assertion failed

``select`` stops with 23 errors on RTL 9558555; the other ten runs pass there. On the present RTL every run
passes in both simulators with the same counts of ops, operand lanes and issue cycles.

The part of the core-reset fault that a zero-delay simulation cannot show is judged by sign-off's crossing
check, with the reset entries narrowed to the synchronizers themselves. On the placed netlist of RTL
9558555 it fails::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
        u_ahb_regs.u_core_reset_seen.sync1_q (hclk)

and on the present RTL it passes 13 of 13 items. The project's reset-reach check, which follows each reset
through the flops it clears, fails on the synthesized netlist of RTL 9558555 (rst_n reaches 18 fabric
registers that it may not, hresetn 8) and passes on the present layout (1,710 endpoints of rst_n, 6 of
hresetn).

Two mutants survived the first mutant check of the mended RTL. A leave rank one too high was caught once
the ``select`` run gained twelve tied-head cases. The other, the pair buffer's memory enabled only with a
select, is equivalent on the present RTL, whose idle-refill path is never taken; the testbench description
gives the reason.

The top grew
------------

The exact age order keeps a 7-bit rank for each of the 128 queue slots and closes every rank up one cycle
after each select. The top came to 48,680 synthesized cells (47,776 without buffers and ties) against
42,254 on RTL 9558555; synthesis with the close-up taken out gave 45,022, so the close-up alone cost about
3,650 cells.

Routing the larger top
~~~~~~~~~~~~~~~~~~~~~~

With the floorplan of record 2026-12-21-17 the first global route of the top left 68 overflows and the
repaired one 80, against a limit of 10, all of them horizontal, 53 of 54 markers in the gcell columns at
x = 240.54 and 243.39 um, under and beside the west pair-buffer macro. Detailed routing, let through on a
trial, did not converge (19,335 violations after nine iterations), and global routing read −79.2 ps at SS
on ``u_scoreboard.ready_q`` from paths that crossed the macro column twice.

The column at x = 240.54 holds an M7 strap pair. The floorplan removes the pairs' stacks down to the rails
in the north strip, but kept each stack's V6 cut and M6 pad: 55 of them hung from each strap of the pair
under the macro's height alone, and took M6 tracks in every row. With those pads removed too the first and
the repaired global route had no overflow. Detailed routing then stopped at 12,650 violations, 5,143 of them
in the 20 x 20 um square under the west macro (x 240 to 260, y 120 to 140), where the router reported
"more nets than tracks".

The pair heads (3,936 flops, placed over about 190 um), the pending-bit lookups between them and the busy
flops, and the head multiplexers straddled both macros, so the east-west wires between them had to pass
under a macro, where only half the horizontal layers are free. Trials that moved logic or macros by other
means did worse:

.. list-table:: Top, RTL of commit 0c77c43, judged at global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - First route
     - After repair
     - Note
   * - Floorplan of record 2026-12-21-17
     - 68
     - 80
     - −79.2 ps at SS
   * - Age ranks fenced west of the macros
     - 14,584
     - stopped
     - fences exclude other cells
   * - Pair heads fenced east of the macros
     - 476,388
     - stopped
     -
   * - Soft blockage under both macros
     -
     - 329
     - overflow moved to the east macro
   * - Partial blockage under both macros
     -
     -
     - detailed placement failed on the taps under it
   * - Both macros facing west
     -
     - 202
     -
   * - Both macros facing east
     -
     - 82
     -
   * - V6 cuts and M6 pads of the removed stacks gone
     - 0
     - 0
     - detailed routing stopped at 12,650
   * - The same, with the 16 ready flops fixed west of the macros
     - 110
     - 484
     -
   * - The same, channel of 58.24 um
     - 0
     - 0
     - −110.7 ps at SS
   * - The same, channel of 80.44 um
     - 0
     - 0
     - −29.7 ps at SS, detailed routing clean

With the macros 80.44 um apart (eight M7 pitches of 11.1 um less a macro, within the floorplan check's
middle tenth of the die) the tightest gcell fell from 150% to 124% of what detailed routing can fill, and
the top routed with no violations: +26.3 ps setup at SS and +1.9 ps hold at FF in the flow's final timing.

Size and the scan enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole sign-off run of that top then failed three items: size (47,776 cells against at most 45,000), slew
(110 pins over 0.32 ns at SS, at most 0.393 ns) and hold in capture mode (−13.4 ps at SS, ``scan_en`` to
``u_ahb_regs.snapshot_q[15]/SE``). The slew and the hold had one cause. The functional constraints hold
``scan_en`` at 0, so the repairs took its tree for idle logic: of the 512 lowest buffers that placement
built, 341 were left, leaf nets carried up to 330 scan enables, and five AHB scan enables hung on the root.
The flow now keeps the buffers and nets of the tree's two lower levels as built.

Each wave's two oldest ranks were closed up apart from the slots that hold them. They now load from the
slots' next ranks, and synthesis of the top trades period for cells:

.. list-table:: Top synthesis, cells (without buffers and ties) and the layout estimate of the period
   :header-rows: 1
   :widths: 40 30 30

   * - Build
     - Cells
     - Period
   * - Speed effort (as before)
     - 48,680 (47,776)
     - 908 ps
   * - Area effort
     - 46,253 (46,150)
     - misses 1,176 ps by 2 ps
   * - Shared ranks, speed effort
     - 48,278 (48,114)
     - 934 ps
   * - Shared ranks, area effort
     - 44,804 (44,681)
     - misses by 5 ps
   * - Shared ranks, trade-off 1
     - 46,370 (46,085)
     - 881 ps
   * - Shared ranks, trade-off 0.3
     - 45,674 (45,441)
     - 930 ps
   * - Shared ranks, trade-off 0.15
     - 45,056 (44,877)
     - 951 ps
   * - Shared ranks, trade-off 0.1
     - 44,842 (44,682)
     - 1,014 ps

Area effort read −132.9 ps at SS at global route and a trade-off of 0.1 read −140.7 ps. At 0.15 the top read
−16.9 ps there, +29.7 ps after the repair on the routed wires and +18.6 ps setup at SS and +3.1 ps hold at
FF in the flow's final timing; sign-off's size, slack and electrical checks and all of the project's own
checks passed on that trial.

The clean make signoff runs
---------------------------

A clean ``make signoff`` of commit 676e247, from a fresh clone with only the shared documents beside it,
rebuilt both levels to the layouts of the last trial above, byte for byte (same final DEFs). Every own check
and every item of the top's two whole runs that it reached passed, the top's design rule check among them,
but the partition's shift workload failed its power check: the bench's shift run had gained the test-mode
assertion case, and its clock was read at 5 ns, not at the workload's own period. The run was stopped. Commit
8687014 moved that case into a run of its own, ``capture_stops``, so that ``shift`` is again the workload
that sign-off's shift configuration reads, and left the design as it was.

The clean ``make signoff`` of commit 8687014, from a fresh clone with only the shared documents beside it
and nothing else on the machine, rebuilt the same layouts (top final DEF md5 baab9cde..., partition
831d9ac1...), and ended with every step passed::

   step                        verdict      time  detail
   layout_vrf_part             PASS        378 s  
   layout_seafarer_vrf         PASS       1184 s  
   signoff_vrf_part            PASS       2240 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf        PASS      15478 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff_vrf_part_shift      PASS       2202 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf_shift  PASS      15661 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_scan_shift            PASS         31 s  scan shift: pass, 16 chains, 57156 bits checked at scan_out
   check_reset_x               PASS          4 s  reset x: pass, 117 core and 66 fabric cycles after reset, 4 pairs, 8 operand valids on p0
   check_cells                 PASS         34 s  cells: pass
   check_stagger               PASS         66 s  stagger: pass, groups at least 4830.9 ps apart, shift hold at least 3.1 ps
   check_flat_timing           PASS        166 s  flat timing: pass in 3 modes at 2 corners
   check_port_context          PASS         84 s  port context: pass, no partition pin takes data earlier than the partition's own timing assumed
   check_floorplan_final       PASS         14 s  
   check_bump_sources          PASS          9 s  
   check_reset_reach           PASS          5 s  
   handoff                     PASS        104 s  handoff readme: pass, 45 files described; build/handoff/README.rst
   exit                        PASS         47 s  exit rate: pass, 10 figures, written to build/exit/rate.txt
   17 passed, 0 failed

``make signoff`` took 5 hours 26 minutes (05:53 to 11:19). The top's two whole runs took 15,478 s and
15,661 s side by side, against 6,758 s in record 2026-12-21-17, most of it in sign-off's timing of each mode;
the cause was not looked into.

Excerpts of the top's reports (functional workload first)::

   pass setup/func/SS: 0.043736 ns (at least 0), u_pair_buffer.oldest_rank_q[36]$_DFF_P_/QN to u_scoreboard.ready_q[2]$_SDFF_PP0_/D
   pass hold/func/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass hold/shift/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass hold/capture/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass drop/VDD: 1.421 % (at most 1.5), 9.95 mV at u_part2 (329.958, 55.384)
   pass drop/VSS: 1.3687 % (at most 1.5), 9.58 mV at hold26321 (187.92, 1.08)
   pass total: 192.4 mW on the run test=workload, mode func, corner TT
   pass mutants/all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   pass mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

   pass setup/func/SS: 0.043736 ns (at least 0), u_pair_buffer.oldest_rank_q[36]$_DFF_P_/QN to u_scoreboard.ready_q[2]$_SDFF_PP0_/D
   pass hold/func/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass hold/shift/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass hold/capture/FF: 0.003137 ns (at least 0), u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN to u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   pass drop/VDD: 0.52186 % (at most 1.5), 3.65 mV at input8046 (261.414, 174.15)
   pass drop/VSS: 0.39171 % (at most 1.5), 2.74 mV at clkbuf_1_0__f_clk (251.424, 109.62)
   pass total: 17.21 mW on the run test=shift, mode shift, corner TT

The partition's two runs gave the slack and drop figures of record 2026-12-21-17. Its functional power read
41.66 mW against 41.68 mW there: the bench's sustained run, whose activity the power check reads, now spans
453 to 1,356.5 ns of the run against 450.6 to 1,354.2 ns there::

   pass setup/func/SS: 0.004547 ns (at least 0), scan_in[14] to g_column[0].g_lr[1].u_entry.q[3]$_DFF_P_/SI
   pass hold/capture/FF: 0.006904 ns (at least 0), res_x[165] to g_column[2].u_res_x.q[37]$_DFF_P_/D
   pass drop/VDD: 0.715 % (at most 0.9), 5 mV at clkbuf_0_clk (52.326, 102.33)
   pass drop/VSS: 0.64629 % (at most 0.9), 4.52 mV at clkbuf_0_clk (52.326, 102.6)
   pass total: 41.66 mW on the run test=workload, mode func, corner TT
   pass mutants/all: 90 % (at least 85), 27 of 30 caught
   pass mutants/control: 71.429 % (at least 70), 5 of 7 caught

The own checks in the same run::

   cells: seafarer_vrf 66,879 cells, 11.0% SLVT, 9,070.0 um2, hold buffers 4.65%; block 180,631 cells,
          5.0% SLVT, hold buffers 5.56%; utilization 48.8%
   flat timing: func SS setup +43.0 ps, FF hold +3.1 ps; shift and capture SS setup +208.1 ps, FF hold +0.1 ps
   stagger: groups at least 4,830.9 ps apart at SS and 4,868.9 ps at FF, shift hold at least +3.1 ps
   port context: inputs at least 2.5 ps later than the partition assumed, outputs at least 8.8 ps inside
   reset reach: rst_n 1,710 endpoints, hresetn 6, none failing
   scan shift: 16 chains of 1,773 to 1,778 flops, 57,156 bits checked at scan_out

``make handoff`` and ``make exit`` then passed, and neither built a stage. The exit summary, among its figures::

   stagger.separation.SS.p1-p2                       4830.9 ps      >= 500 ps  PASS  launch windows 15306-15461 and 10318-10475 ps
   stagger.separation.FF.p1-p2                       4868.9 ps      >= 500 ps  PASS  launch windows 15197-15314 and 10210-10328 ps
   stagger.hold.FF.flop_to_flop                       +3.15 ps        >= 0 ps  PASS  28318 links, worst u_pair_buffer.head1_valid_q[0]$_SDFF_PP0_/QN -> u_pair_buffer.head1_steer_q[7]$_SDFF_PP0_/SI
   ir.func.block.VDD                                   2.670 %     <= 3.000 %  PASS  1.25 x (top 1.421 % + partition 0.715 %)
   ir.func.block.VSS                                   2.519 %     <= 3.000 %  PASS  1.25 x (top 1.369 % + partition 0.646 %)
   ir.shift.block.VDD                                  0.705 %     <= 3.000 %  PASS  1.25 x (top 0.522 % + partition 0.042 %)
   ir.shift.block.VSS                                  0.536 %     <= 3.000 %  PASS  1.25 x (top 0.392 % + partition 0.037 %)
   rate.pair_rate.block_netlist                          1.000        >= 0.95  PASS  1 run in the simulator, build/exit/rate
   rate.splits.block_netlist                        580 of 580      all split  PASS  1 run in the simulator, build/exit/rate
   scan.capture_changed                          8940 of 28398     10 to 90 %  PASS  31.5 % of the flops took a value other than the load
   exit: PASS, 62 figures

The CI command, ``.ci/run`` on a clean clone of commit 8687014 with an empty HOME, passed 11 of 11 steps in
17 minutes 20 seconds, and again, on a clone that held drafts of these documents and of runs/signoff.csv, in 21 minutes
41 seconds. Commit b511404 later corrected two statements of the Integration Notes and the Interface (the
minimum width of a core reset, and MODE_BUSY after the core comes up) and changed no design file; ``.ci/run``
on a clean clone of it, on a newly set up machine with every package installed by the command, passed 11 of
11 steps in 24 minutes 28 seconds.

What the run did not cover: the trials above were judged on their own runs and are not repeated here, and
the partition's layout was not built again from a new floorplan.
