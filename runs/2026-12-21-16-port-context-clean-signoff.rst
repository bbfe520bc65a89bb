The port-context check at the first stage, and the clean make signoff of commit 85f0ea6
=====================================================================================

This record covers the change to the port-context check of commit 85f0ea6 and the ``make signoff`` from a
clean clone of that commit that followed, started at 18:37 on 2026-12-21 with nothing else running on the
machine. Layouts were built with the partition at 4 threads and the top at 8, and every sign-off run at
``-j 6``.

The port-context check
----------------------

Up to commit c81ee3c the check compared the earliest data at each partition input pin, in the frame of the
partition's budgets, with the budget plus a bound of 12 ps for the driving cell that the partition's own
constraints put on every input. On the layouts of commit 4098f39 (record 2026-12-21-15) 15 port groups lay
up to 3.7 ps outside that (capture ``op_yop``: 3.3 ps against −5 + 12 ps), while flat timing of the block
met hold at FF in every mode with at least 4.6 ps.

A probe session, not one of the project's scripts, timed the routed partition of that run alone at FF
under its functional and capture constraints, once as written and once without the driving cell: the
driving cell adds 5.59 ps to the earliest data at every input port that has data (988 in the functional
mode, where ``scan_en`` is held, and 989 in capture), less than half of the 12 ps bound. A fixed bound also
leaves out what the driving cell does past the pin: the slew that it gives the first cell, where the top's
own driver gives another, and the clock tree's input, which the partition alone takes from a driving cell
at ``clk`` and the block from the top's tree.

Commit 85f0ea6 therefore judges each input where the two analyses part. ``flow/scripts/port_assumed.tcl``
times the partition alone under its own constraints at FF in each mode (parasitics read before the
constraints, as sign-off reads them) and writes, for every input port, the earliest rising and falling data
at the output of each cell that the port drives, or at the pin itself where that is a register or a macro;
``flow/scripts/port_context.tcl`` writes the same pins of each of the four partitions in the assembled block.
Both count from the late clock at the register that the partition's port delays name as reference, the
clock that a hold check inside the partition takes. Beyond those pins the two analyses share netlist,
parasitics and corner, so a pin that takes data no earlier than the partition assumed keeps the hold slack
that the partition's own sign-off found. Outputs are judged as before. The check stops when a report is cut
short, names another layout, or leaves out a pin that the other names, and fails on a data edge that the
partition's own constraints never timed. The planted case ``tests/cases/port_context_early`` fails on an
input 2.5 ps early and an output 3 ps inside its budget, and stops on a missing pin and on a cut report.

Two limits of the comparison: the block's figure takes the late clock at the reference register with the
whole late derate on the top's tree, without the credit for the path that launch and capture share, which
makes it smaller than a hold check would; and it takes the change in the partition's clock tree between the
two analyses (its input slew at ``clk``) at the reference register alone, while a capturing register
elsewhere in the tree may see a slightly different change.

On the layouts of commit 4098f39, before the clean run below, the check passed with the figures that the
clean run repeats.

The clean make signoff of commit 85f0ea6
----------------------------------------

The run rebuilt both levels from synthesis (partition 205 s, top 1,200 s). Both final DEFs and netlists are
byte for byte those of record 2026-12-21-15, so every layout figure of that record stands: partition 28,438
cells and 6.06% hold buffers, top 60,400 cells and 3.19%, block 174,152 cells and 5.11%, no router violations
at either level.

The own checks::

   --- check_scan_shift: PASS (PASS) in 13 s
   --- check_reset_x: PASS (PASS) in 3 s
   --- check_cells: PASS (PASS) in 26 s
   --- check_stagger: PASS (PASS) in 49 s
   --- check_flat_timing: PASS (PASS) in 134 s
   --- check_port_context: PASS (PASS) in 76 s
   --- check_floorplan_final: PASS (PASS) in 15 s
   --- check_bump_sources: PASS (PASS) in 10 s

The port-context check's closest groups, in ps from the late clock at the partition's reference register
(own: the partition alone; block: the assembled block)::

   mode     dir    ports            own     block   margin  worst pin
   func     input  rd_en           -9.3       0.2      9.5  u_part0/input3138/Y (rd_en[0], rise)
   func     input  wr_mask         11.8      21.3      9.5  u_part0/input3734/Y (wr_mask[6], rise)
   func     input  wb_load         -8.6       1.0      9.6  u_part0/input3701/Y (wb_load[0], rise)
   func     input  op_yop          -8.8       1.2     10.0  u_part0/input3132/Y (op_yop[1], rise)
   capture  input  xb_sel         -14.5      -3.7     10.8  u_part1/hold8774/Y (xb_sel[20], rise)
   capture  input  op_yop         -12.8      -1.5     11.3  u_part1/input3132/Y (op_yop[1], rise)
   capture  output opnd_y1          0.0      17.8     17.8  u_part0/opnd_y1[230]
   func     3956 first-stage pins over 4 partitions; 8 edges with no data in the block
   capture  3956 first-stage pins over 4 partitions; 0 edges with no data in the block
   port context: pass, no partition pin takes data earlier than the partition's own timing assumed

The eight edges with no data in the functional and shift modes are the rising and falling edge of
``scan_en`` at each partition, held at 0 by case analysis in both analyses. In shift mode every functional
input takes its data about one test_clk period after the partition's edge.

Both whole runs of the partition passed, with the figures of record 2026-12-21-15::

   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vrf_part-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Excerpts of their reports (functional workload first):

::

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

The shift workload's run gave the same slack lines as the functional one.

Both whole runs of the top passed, side by side, the functional run in 8,262 s and the shift workload's
in 8,145 s, with no other job on the machine (the most memory in use, sampled each minute, was 33.8 GiB of
47 GiB, at 19:40)::

   SIGNOFF PASS seafarer_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seafarer_vrf-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of their reports (functional workload first):

::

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

The shift workload's run gave the same slack lines as the functional one. Both runs also passed drc, lvs,
electrical, routing, levels and goals (die area 92,161 µm² against at most 92,300). The figures that
``--record`` wrote into ``runs/signoff.csv`` are those of record 2026-12-21-15.

``make handoff`` and ``make exit`` then passed. The hand-off set has the same 45 files as in record
2026-12-21-15; its netlists, views and constraints are byte for byte the same, and its GDS and SPEF files
differ only in the dates in their headers (the GDS in its library and structure records alone). As in that
record, ``make handoff`` made the top's final stage again from file dates, with the same DEF, netlist and
database. The exit measurements repeat every figure of record 2026-12-21-15 (62 figures), among them::

   stagger.separation.SS.p2-p3                       4836.9 ps      >= 500 ps  PASS
   stagger.separation.FF.p0-p1                       4872.2 ps      >= 500 ps  PASS
   stagger.hold.FF.flop_to_flop                       +5.04 ps        >= 0 ps  PASS
   ir.func.block.VDD                                   2.669 %     <= 3.000 %  PASS  1.25 x (top 1.420 % + partition 0.715 %)
   ir.func.block.VSS                                   2.323 %     <= 3.000 %  PASS  1.25 x (top 1.212 % + partition 0.647 %)
   ir.shift.block.VDD                                  0.907 %     <= 3.000 %  PASS  1.25 x (top 0.683 % + partition 0.042 %)
   ir.shift.block.VSS                                  0.928 %     <= 3.000 %  PASS  1.25 x (top 0.706 % + partition 0.037 %)
   scan.capture_changed                          8128 of 27699     10 to 90 %  PASS  29.3 % of the flops took a value other than the load
   exit: PASS, 62 figures

``make signoff`` ended after 3 hours 13 minutes (18:37 to 21:50) with every step passed::

   step                        verdict      time  detail
   layout_vrf_part             PASS        205 s
   layout_seafarer_vrf         PASS       1200 s
   signoff_vrf_part            PASS       1663 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf        PASS       8262 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff_vrf_part_shift      PASS       1655 s  27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff_seafarer_vrf_shift  PASS       8145 s  29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_scan_shift            PASS         13 s  scan shift: pass, 16 chains, 55738 bits checked at scan_out
   check_reset_x               PASS          3 s  reset x: pass, 112 core and 63 fabric cycles after reset, 4 pairs, 8 operand valids on p0
   check_cells                 PASS         26 s  cells: pass
   check_stagger               PASS         49 s  stagger: pass, groups at least 4836.9 ps apart, shift hold at least 5.0 ps
   check_flat_timing           PASS        134 s  flat timing: pass in 3 modes at 2 corners
   check_port_context          PASS         76 s  port context: pass, no partition pin takes data earlier than the partition's own timing assumed
   check_floorplan_final       PASS         15 s
   check_bump_sources          PASS         10 s
   handoff                     PASS        210 s  handoff readme: pass, 45 files described; build/handoff/README.rst
   exit                        PASS         30 s  exit rate: pass, 10 figures, written to build/exit/rate.txt
   16 passed, 0 failed
   make signoff exit 0

What the run did not cover: the probe of the driving cell above is not part of ``make signoff``, and no
layout was changed, so the top's and the partition's trials of records 2026-12-21-13 and -14 stand as they
were recorded.
