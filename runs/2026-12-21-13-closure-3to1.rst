Closure: select order, port budgets, extraction and the 3:1 outline
===================================================================

Both levels had a SIGNOFF PASS on record for layouts at RTL 3a7dcd4 (records 2026-12-20-11 and -12), on a
die of 2.67:1. This record covers the work that followed: a directed bench case that failed on that RTL and
the RTL fix, the correlation of the flow's timing with sign-off's, the partition's minimum port delays
taken from the block, a configuration error in the top's functional sign-off, the trials that took the die
to 3:1, and the first ``make signoff`` from a clean checkout.

Select order when several waves run dry
---------------------------------------

The bench gained a dry-wave case in its ``splits`` run (commit dfa8aba): a feed wave selected back to back,
with a refill read of the pair buffer in every cycle, while ready pairs arrive for 2, 3, 4 or all other
waves with empty queues. On RTL 3a7dcd4 11 of its 56 cases failed with the default seed (62 errors), and
every seed from 1 to 20 failed. The heads had one landing path, shared by a refill and a bypassed arrival,
so arrivals for empty queues stayed in the queue while the selected wave refilled, and up to 15 younger pairs
of other waves were selected ahead of them. Commit 9558555 gives the heads a second landing path for
arrivals, with the landing checks, stamps and readiness figured for both paths. All ten bench runs pass in
Verilator on it, ``splits`` with seeds 1 to 20 and the other runs with seeds 3 and 7 as well (sign-off's
bench check, ``--only lock,design,bench``, and the bench binary with ``+seed=N``). The top synthesized at
42,254 cells (6,679.5 µm²) against 39,314 (6,317.2 µm²) before.

The reference model now selects nothing in a cycle in which the oldest ready head is held, as the
specification says, and counts only those cycles as write-buffer holds (112 model tests pass).

Flow timing against sign-off
----------------------------

On the top of record 2026-12-20-12 the flow read hold at FF +2.26 ps at its worst end and sign-off +0.87 ps.
Timing the same database at FF alone with each set of parasitics gave:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst hold at FF (ps)
     - head0_q[63] of wave 13 (ps)
   * - the flow's SPEF, corners SS and FF loaded
     - +2.26
     - +2.51
   * - the flow's SPEF, FF alone
     - +2.26
     - +2.51
   * - sign-off's SPEF, FF alone or with SS
     - +0.82
     - +0.82

The number of corners loaded made no difference, and the cut resistances were the same in both
extractions. The layout tool's extractor gave 8.6% more capacitance than sign-off's on the same layout
(131.1 against 120.7 pF over 68,203 nets) with any of its coupling options. Commit 02e5954 extracts the final
parasitics of both levels with the open extractor that sign-off runs, from the final DEF, with the platform's
cut resistances; its SPEF of that top equals sign-off's net for net. The remaining difference, +0.82 ps in
the flow's timer against +0.87 ps in sign-off's, is within the timers. The routed repair still extracts with
the layout tool inside its rounds and keeps its aim of +2 ps.

In run 2026-12-21-13, with the final parasitics from the open extractor, the flow's final timing and
sign-off's agree on hold at FF: the top +6.8 ps in both, the partition +7.3 ps in both (functional and shift
modes) and +2.8 ps against +2.2 ps in capture mode. Setup at SS reads +21.8 ps in the partition's flow and
+24.8 ps in sign-off. At the top the flow's worst setup, +16.6 ps, is at scan_out[15] from its lockup latch,
where sign-off reads +53.5 ps; sign-off's worst is +43.1 ps, from d_valid_q to idle_q.

Partition port budgets
----------------------

``flow/scripts/port_context.tcl`` times both levels as one design at FF in every mode and puts the earliest
data at each partition pin into the partition's own frame. On the layouts of record 2026-12-20-12 it showed
that the partition padded its ports from the top for data that arrived 26 to 35 ps after its reference edge
(budget 0 ps), res_x and res_y about 38 ps more than needed, and opnd_* 45 ps more, while three budgets lay
outside the context (scan_in in every mode, res_x and res_y in capture mode). Commit c98c5dd set new budgets
from that context (constraints/README.rst, section Minimum port delays of the partition). The routed
partition then took 4,302 hold buffers (7.41% of its cell area) against 5,513 (8.87%).

Top IR with the partitions' own power
-------------------------------------

The top's functional configuration named no report for its partition, and its run of record counted each
partition with 3.182 mW, the figure of the partition's shift run, instead of the 41.99 mW of its functional
run. With the report named (commit 1027778), sign-off's power and IR checks on the top of record 2026-12-20-12
read 191 mW and 3.14% on VDD, at the partitions (u_part2 worst), against the 1.06% of the run of record
and the top's 1.5%. Modelling each bump as five points under a 16 µm pad instead gave 2.60%. M9, at the
sheet resistance of M7 in sign-off and one strap of each rail every 50 µm, carried the current north and
south from the bump rows. Each rail now has an M9 strap every 10 µm (commit a98793b).

Trials of the 3:1 outline
-------------------------

Each trial was judged at global and detailed routing. The layouts ran in scratch folders with the committed
flow and the partition at 4 threads, the top at 8.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Trial
     - RTL
     - Result
   * - Partitions of 117.504 x 112.32 µm centred on a die of 526.752 x 174.42 µm (record 2026-12-20-10)
     - 3a7dcd4
     - 0 global overflow; detailed routing stalled at 1,112 violations round the macros
   * - Partitions reshaped to 125.424 x 105.84 µm across a die of 526.752 x 174.96 µm
     - 3a7dcd4
     - Partition 0 violations. Top 0 global overflow (tightest gcell 122%), 0 violations in detailed routing
   * - The same
     - 9558555
     - Global routing overflowed by 2,936, horizontally, along the outer edges of both macros
       (tightest gcell 210%)
   * - Partitions of 125.424 x 103.68 µm, 32.4 µm of rows under the macros
     - 9558555
     - 0 global overflow (tightest 129%); detailed routing stalled at 140 to 150 violations, every one at
       x = 268.2 to 269.0 µm between y = 108 and 140 µm, the M7 pair in the channel between the macros
   * - The same, without that pair's stacks down to the rails in the rows under the macros
     - 9558555
     - Stalled at 80, along the next pairs (x = 268.8 and 311.7 µm) and the right macro's pin edge
   * - The same, without the M7 pairs' stacks anywhere in the north strip but its north edge rows and
       the rows just under the macros
     - 9558555
     - 0 violations; setup +16.5 ps at SS, hold +6.8 ps at FF; 61,758 cells, 4.01% hold buffers
   * - Old die (495.072 x 185.22 µm) and partition shape with the new RTL and budgets, for comparison
     - 9558555
     - 15,374 hold buffers after the repair at global routing (3,312 after the tree), 15.4% of the die
       over capacity, and 23,316 violations at the fourth iteration of detailed routing, where it was stopped

The last trial's layout is the one of commit a98793b, with the M9 straps every 10 µm added, which left the
routing unchanged (the same violation counts in every iteration).

Clean make signoff
------------------

``make signoff`` ran from a clean clone of commit a98793b, started at 04:07 on 2026-12-21, with the partition
built at 4 threads and the top at 8, and the sign-off runs at ``-j 6``. It rebuilt both levels from
synthesis in 15 minutes (partition 196 s, top 712 s). The partition's figures repeat those of the trial
exactly (setup +21.8 ps at SS and hold +7.3 ps at FF in the flow's final timing, 7.41% hold buffers); the
top has 61,756 cells, setup +16.6 ps at SS and hold +6.8 ps at FF in the flow's final timing, 4.01% hold
buffers, and 0 router violations.

Both whole runs of the partition end SIGNOFF FAIL, with every check passing but two:

::

   FAIL  sdc          23 of 29 items passed, 1317 s
         fail input_delay/func: lr_data[0], lr_data[100], lr_data[101] and 253 more: [0.005, 0.15] ns against
         the mean clock arrival at SS (min at most 0, max at least 0.15); ...
   FAIL  record       20 of 22 items passed, 0 s
         fail setup_slack_ns: 0.02479, recorded as 0.055871 (within 0.0235)
         fail wire_length_um: 3.2333e+05, recorded as 3.4524e+05 (within 6.9e+03)
   SIGNOFF FAIL vrf_part (not signed off): 26 passed; failed: sdc, record; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The sdc check holds every minimum port delay of the partition to at most 0, as its port limits in the
partition's configuration give it, and the budgets of commit c98c5dd were positive on the ports from the top,
opnd_*, scan_en in capture and every functional port in shift. The record check compares a run's figures
with runs/signoff.csv, which held those of the 2.67:1 layouts. Commit 45df447 sets those budgets to 0 (a
routed trial of the partition: 7.92% hold buffers, setup +23.1 ps, hold +5.7 ps, 0 violations), and commit
101b08f has ``make signoff`` record each whole run's figures; neither has had a whole run yet. The other
figures of the partition's runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional workload
     - Shift workload
   * - Setup at SS, hold at FF (ps)
     - +24.8, +2.2
     - +24.8, +2.2
   * - Power (mW)
     - 41.35
     - 3.18
   * - Static IR drop, VDD and VSS
     - 0.47%, 0.48%
     - 0.04%, 0.03%
   * - electrical, drc, lvs, mutants, coverage, gatesim
     - pass
     - pass

The project's own checks ran beside the sign-off runs. Every one passes but the port-context check: scan
shift through 16 chains of 1,729 to 1,734 flops (55,738 bits), no unknown control output after reset, cell
mix (block utilization 48.1%, SLVT 1.7% of cells, hold buffers 7.41% of the partition's cell area, 4.01% of
the top's and 6.29% of the block's), stagger (groups at least 4,833.6 ps apart, shift hold at least 6.8 ps),
flat timing in three modes at SS and FF (worst hold +6.8 ps in func and +4.4 ps in the test modes at FF,
worst setup +18.5 ps at SS), and the floorplan check on the final DEFs of both levels, with the die at
3.01:1. The port-context check fails on 35 port groups by 0.6 to 9.9 ps:

::

   func     input  lr_data         5.0       9.3     -7.7  u_part2/lr_data[92]  FAIL
   func     input  res_y         -20.0     -11.0     -3.0  u_part0/res_y[111]  FAIL
   capture  input  res_y         -30.0     -27.9     -9.9  u_part3/res_y[4]  FAIL
   capture  output opnd_x0        10.0       3.5     -6.5  u_part0/opnd_x0[207]  FAIL
   port context: FAIL, 35 port groups take data earlier than their budgets allow

The top's whole runs ended:

::

   SIGNOFF FAIL seafarer_vrf (not signed off): 25 passed; failed: ir, drc, electrical, levels, record;
   not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL seafarer_vrf-shift (not signed off): 26 passed; failed: drc, electrical, levels, record;
   not applicable: frozen, antenna, rebuilt, faults

Both passed slack in every mode and corner (setup +43.1 ps at SS, hold +6.8 ps at FF), the goals (die area
92,161 µm², pair rate 1.000), bench, coverage, mutants, gatesim, equiv, lvs, routing, sdc, constrained,
exceptions and clocks; the shift workload passed ir (0.68% on VDD, 0.39% on VSS, at 16.8 mW). levels failed
because the partition's runs had failed, and record on the wire length (765,960 µm against the 701,280 µm
recorded for the 2.67:1 layout). The other failures:

::

   FAIL  electrical   16 of 19 items passed, 1668 s
         fail slew/func/SS: 8 pins over; worst load_slew22397/A 0.3728 ns (at most 0.32),
         u_clk_mux_p0.u_sel_inv/A 0.3713 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 2258 s
         fail drop/VDD: 3.2327 % (at most 1.5), 22.6 mV at u_part2 (329.958, 55.384)
         fail drop/VSS: 3.2184 % (at most 1.5), 22.5 mV at u_part1 (196.758, 55)
   FAIL  drc          3 of 4 items passed, 3721 s
         fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (85.73, 93.99) in
         seafarer_vrf, (85.70, 93.99) in seafarer_vrf, (85.73, 96.29) in seafarer_vrf and 17 more

Electrical: the clock muxes stand 133 µm apart on the 3:1 die, and the BUFx4f links of their select chain
drove too slowly. Commit eff8465 makes the links BUFx12f; in a routed trial the chain's worst slew at SS is
54 ps with test_mode released, in the flow's own flat timing.

IR: the drop is worst at the partitions, whose 41.35 mW each the analysis draws at one node on their supply
pins near their centres, and the top's own cells read up to 2.3% in the south strip. The M9 straps every 10
µm changed little (3.23% against 3.14% on the 2.67:1 layout). With each bump given as 15 points under a 20 µm
pad, on the three M9 straps of its rail that the pad covers, the same layout read 2.23% on VDD and 2.15% on
VSS. On VDD that is 1.56% and 1.57% at the partitions whose centre lies under an M7 pair, 2.09% and 2.23% at
the two whose centre does not, and 1.42% at the top's own cells (``--only power,ir`` in a scratch checkout of a98793b). M8 straps 2.0 µm
wide, the layer's maximum, left 51 router violations in a trial of the top and were not kept.

DRC: the 20 markers lie in partition 0 along the pin edge of bank 1's macro in lane-pair column 2. The
partition's M5 pitch of 4.8 µm was a sixth of the old 28.8 µm columns; on the 30.672 µm columns a VSS strap
stood 8 nm from that pin edge, and its vias to the macro's M4 supply bars came within 40 nm of the pins. The
partition's own drc had not drawn a window there. Commit a83a904 sets the M5 straps every 5.112 µm from
2.5 µm, a sixth of the column pitch again, which keeps every pair 0.508 µm or more from the pin edges; a
routed trial passed sign-off's drc (``--only drc``), with 0 router violations.

Trials after the run
--------------------

These ran in scratch checkouts of later commits, with the committed flow at the recorded thread counts. None
is a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - Partition budgets at most 0 (commit 45df447), both levels routed
     - Partition 7.92% hold buffers, setup +23.1 ps, hold +5.7 ps. Top 0 router violations, setup +23.8 ps,
       hold +2.8 ps, 3.85% hold buffers. Flat timing passes; the port-context check fails on 19 groups;
       block hold buffers 6.59%
   * - The same with the BUFx12f select chain (commit eff8465)
     - Top setup +28.7 ps, hold +6.0 ps, 3.75% hold buffers; select chain at most 54 ps of slew at SS
   * - Partition M5 straps every 5.112 µm from 2.5 µm (commit a83a904)
     - Partition 0 router violations, sign-off drc passes, setup +21.9 ps, hold +8.0 ps, 8.48% hold buffers
   * - Budgets derived again from the 3:1 context by the same rule (−10 ps from the top, −30 ps on res_x
       and res_y in func and −45 ps in capture, −5 ps on opnd_* in capture, the positive shift budgets kept)
     - Partition 8.45% hold buffers
   * - The same within the limit of 0, with the functional budgets of commit 45df447
     - Partition 8.89% hold buffers
   * - Top M8 straps 2.0 µm wide
     - 51 router violations

The whole make signoff
----------------------

The run ended after 3 hours 40 minutes (13,220 s) with ``9 passed, 6 failed``:

::

   step                        verdict      time  detail
   layout_vrf_part             PASS        196 s
   layout_seafarer_vrf         PASS        712 s
   signoff_vrf_part            FAIL       1322 s  26 passed; failed: sdc, record
   signoff_seafarer_vrf        FAIL      10650 s  25 passed; failed: ir, drc, electrical, levels, record
   signoff_vrf_part_shift      FAIL       1457 s  26 passed; failed: sdc, record
   signoff_seafarer_vrf_shift  FAIL      10384 s  26 passed; failed: drc, electrical, levels, record
   check_scan_shift            PASS         11 s  scan shift: pass, 16 chains, 55738 bits checked at scan_out
   check_reset_x               PASS          2 s  reset x: pass
   check_cells                 PASS         19 s  cells: pass
   check_stagger               PASS         39 s  stagger: pass, groups at least 4833.6 ps apart
   check_flat_timing           PASS        102 s  flat timing: pass in 3 modes at 2 corners
   check_port_context          FAIL         51 s  port context: FAIL, 35 port groups
   check_floorplan_final       PASS         10 s
   handoff                     PASS        292 s  handoff readme: pass, 45 files described
   exit                        FAIL         48 s  exit ir: FAIL, 18 figures

The top's constraint audits were the long pole: about 70 minutes for each of the functional and shift modes
side by side, then 75 for capture mode. ``make handoff`` wrote the 45 files and its README into
build/handoff/: GDS, LEF, SS, TT and FF Liberty, netlist and SPEF of both levels, each mode's SDC as written
and resolved at each corner, the block's chain table (16 chains of 1,729 to 1,734 flops), both IR reports of
each level and the block's drop map, which is committed beside this record (2026-12-21-13-ir-func.png, from
``flow/scripts/handoff_ir.py``).

``make exit`` measured, on the same layouts:

::

   stagger.separation.SS.p0-p1                 4833.6 ps    >= 500 ps  PASS
   stagger.hold.SS.flop_to_flop                +23.86 ps      >= 0 ps  PASS  27619 links
   scan.bits_after_capture                         27869   all intact  PASS
   scan.capture_changed                    7806 of 27699   10 to 90 %  PASS
   rate.pair_rate.block_netlist                    1.000     >= 0.95  PASS
   rate.splits.block_netlist                  547 of 547   all split  PASS
   ir.func.block.VDD                             4.623 %    <= 3.000 %  FAIL  1.25 x (top 3.233 % + partition 0.466 %)
   ir.shift.block.VDD                            0.899 %    <= 3.000 %  FAIL  1.25 x (top 0.677 % + partition 0.043 %),
                                                                             from a run that does not stand

Every figure that it reads from a sign-off run is marked failed, because those runs end SIGNOFF FAIL.

Not run in this record: a whole sign-off of the commits after a98793b.
