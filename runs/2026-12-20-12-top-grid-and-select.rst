Top: supply grid and clock-mux select
=====================================

The whole sign-off of the top in record 2026-12-20-11 left two items: static IR drop in the functional
workload (3.00% on VDD and 1.58% on VSS against the top's 1.5%) and slew on the clock muxes' select net
(0.366 ns at SS against 0.32 ns). This record gives their causes, the grid and netlist changes of commit
4e131cc that answer them, the relayout of the top at that commit, and its whole sign-off runs.

Second run on the earlier layout
--------------------------------

At the start of this work both whole runs of the top were started again on the layout of record 2026-12-20-10
(commit a6ea764), with ``-j 5`` and ``-j 4``. Every check that had ended in record 2026-12-20-11 ended again
with the same verdict and figures, drc and mutants among them. The functional mode's constraint audit ended;
those of the shift and capture modes were still running when both runs were stopped, after 98 minutes, to free
the memory for the runs of the new layout below. They gave no verdict line, and their partial outputs are not
committed.

Causes
------

Drop estimate. The layout tool's own grid analysis was run on the routed top with each cell's power taken
from the sign-off run's ``power/instances.tsv`` (each partition at 3.182 mW, each macro at 1.5 mW) and the
40 feed points of each rail in the sign-off configuration. On the layout of record 2026-12-20-10 it read
2.85% on VDD and 1.71% on VSS, against sign-off's 3.00% and 1.58%, at the same places. The figures below
are that estimate; only the sign-off runs at the end of this record are measurements. The estimate ran from a
scratch script, with a scratch copy of the grid commands for the variants, neither of which is in the
repository, so its figures guided the changes and cannot be rebuilt from committed files.

Along the path from a bump to the hot cells the drop split three ways:

- Under a VDD bump (238.4, 155.1) µm the cells already read 8.4 mV down. The M8 straps lay 12.5 µm away on
  either side of each bump row, so a bump's current ran along 12.5 µm of the thin M9 strap first. M8 carries
  no signal, so its pairs now repeat every 50/7 µm, with a VDD strap under every VDD bump row and a VSS strap
  under every VSS row. Alone, at a 10 µm repeat, this took the estimate to 1.97% and 1.47%; at 50/7 µm, to
  1.76% and 1.43%.
- Within 1.5 µm of the hot cell the drop varied by 7 mV: the north strip's M2 rails were fed only at the M7
  pairs, 10.8 µm apart, and its clock buffers (BUFx12f and BUFx16f, 20 to 32 µW each) sat up to 5.4 µm from
  the nearest stack. The north strip's rows now take M5 straps at 4.8 µm and M6 straps at 10.8 µm, as the
  partition's rows do, with stacks from the rails to M5. With the M8 change this gave 1.09% and 1.09%. M6 at
  5.4 µm gave the same (1.08%), and M5 at 9.6 µm with M6 at 10.8 µm only 1.67% and 1.72%.
- The south strip keeps M2 to M7 stacks alone: its 4,148 operand and result pins on M5 take nearly every M5
  track under the partitions. The grid tool draws M5 and M6 over the whole core, so the floorplan removes
  them and their stacks below the north strip and draws a whole M2 to M7 stack (five cuts, two pads, copied
  from the tool's own) where each south rail crosses an M7 strap. The grid tool also drew M2 to M7 stacks
  through the M6 straps of the other net: 198 such VSS stacks and 2 VDD stacks in the north strip are
  removed, and those rails keep their stacks to M5.

Modelling a bump as a 16 µm pad instead of a point took the estimate of the old layout from 2.85% to 2.30% on
VDD and changed VSS little (1.65%); the sign-off configuration keeps one point a bump.

Slew. Placement's rebuffering left the test_mode select of the five clock muxes on one net from an INVx2,
nine pins over 190 µm. Every mode holds test_mode constant, so no repair saw that net's slew, and the layout
flow's own slew report did not list it. The muxes now take test_mode through a chain of BUFx4f, one beside
each mux from west to east, built in the top's placement ECO. On the final layout, with parasitics and
test_mode released, the worst input slew on the chain is 0.244 ns at SS, at the last link (300 µm to 425 µm).

Trials
------

The committed flow of each step, from the floorplan, with 8 threads, in a scratch copy of the build folder
with the partition's final views. Slacks in ps on extracted wires after the routed repair, setup at SS and
hold at FF. Drop figures are the estimate above, with the powers of the earlier layout.

=========  ============================================  ===========  ======  ======  ========  ==============
run        change                                        router       setup   hold    hold buf  drop estimate
                                                         violations                             VDD / VSS
=========  ============================================  ===========  ======  ======  ========  ==============
g1         M5 and M6 kept by deleting below the strip    1,784        n/a     n/a     n/a       not run
g2         stacks rebuilt whole; crossing stacks gone;   0            +29.8   +2.3    4.79%     1.55% / 1.28%
           every M5 strap ends 1.08 µm short of the
           north edge
g3         only straps under a north M5 pin end short    0            +32.0   +3.4    4.10%     1.38% / 1.22%
final      no cells in the rows above the macros         0            +32.1   +1.0    4.61%     1.06% / 1.18%
=========  ============================================  ===========  ======  ======  ========  ==============

In g1 every violation lay between supply shapes: cuts of the tool's M6 strap vias left beside the new
stacks in the south strip (658 cut spacing and 329 cut shorts on V6, with V2 to V4), and VSS stacks through
VDD M6 straps in the north (198 M6 spacing). In g2 and g3 the worst drop lay in the five rows between each
macro's top and the north edge, whose rails the macros' own grid leaves fed from their ends alone; clock leaf
and port buffers had been placed there. A placement blockage now keeps those rows empty.

Final layout
------------

The layout of the trial ``final`` (commit 4e131cc) went to whole sign-off runs (below), which found one hold
end at FF at -0.04 ps where the flow had read +1.0 ps. Commit d86c63d has the routed repair aim at +2 ps of
hold, which added one hold buffer there; the stages before the routed repair gave the same timing and cell
counts as before (their databases were not compared). That layout, built by ``make`` at commit d86c63d with 8
threads on the RTL of commit 3a7dcd4 and the partition's views of record 2026-12-20-09, is the final one:

::

   floorplan: 3,420 supply shapes removed under the macros; VDD 4,125 and VSS 4,698 shapes between M2 and M7
              removed below the north strip; 280 and 305 stacks drawn in the south strip; 2 and 198 crossing
              stacks removed; 51 and 55 M5 straps under north pins ended short of the edge
   detailed route: 0 violations; after the routed repair: 0 violations
   9_final: setup +32.1 ps SS, hold +2.3 ps FF (func); shift and capture setup +202.2 ps SS, hold +2.3 ps FF
            58,452 cells, 7,895.8 µm² of cells, hold buffers 4,768 (4.61% of the top's cell area)
            worst slew 309.2 ps (limit 320)

``make checks THREADS=2`` on this top with the partition of record 2026-12-20-09 passes every check: scan
shift through 16 chains (55,738 bits), no unknown control output after reset on the RTL and both netlists,
utilization 48.3%, channels 7.776 µm, SLVT 1.4% of cells, hold buffers 7.52% of the block's cell area,
groups at least 4,823.5 ps apart with shift hold at least +4.8 ps, and flat timing in all three modes at SS
and FF (worst hold +2.3 ps at FF). The floorplan check on the final DEFs of both levels passes every rule but
the die shape (2.67:1), with chains of 1,729 to 1,734 flops. On the placed DEFs, as ``make
check-floorplan-top`` runs it, it also fails its block utilization rule, at 45.8%, before the clock tree and
the repairs add their cells; the layout of record 2026-12-20-10 gives the same 45.8% there.

Whole sign-off of the new layout
--------------------------------

The layout of the trial ``final`` (commit 4e131cc, in ``build/`` then) was the first to go to whole runs:

::

   signoff run signoff/seafarer_vrf.toml -j 5 --record --out build/signoff/seafarer_vrf
   signoff run signoff/seafarer_vrf_shift.toml -j 4 --record --out build/signoff/seafarer_vrf-shift

Every check that ended passed, drc (0 violations) and lvs among them, except three. ``slack`` failed hold at
FF in every mode by 0.04 ps, at one end (u_pair_buffer.g_head[13].head1_q[25] to head0_q[25]) of 22,510.
``electrical`` passed every item and ``ir`` passed at 1.06% on VDD (macro_clock_buffer_0, the north end of
the macro channel) and 1.00% on VSS, but both failed their ``pending/*`` item, since the pending list still
held their rows. Both runs were stopped before their constraint audits had ended: the shift run at 36
minutes, once the slack result was in, and the functional run at 73 minutes, once drc had passed.

The final layout (commit d86c63d) then ran with the pending list emptied (commit 364fb71). The functional
run went from the repository; the shift run from a scratch checkout of the same commit whose ``build/``
held the same top and partition files, since both runs could not share one ``build/`` while the new layout
was copied in:

::

   signoff run signoff/seafarer_vrf.toml -j 7 --record --out build/signoff/seafarer_vrf
   signoff run signoff/seafarer_vrf_shift.toml -j 6 --record --out build/signoff/seafarer_vrf-shift

Functional workload: SIGNOFF PASS after 99 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Key figure
   * - slack
     - PASS
     - 63 of 63; setup +42.9 ps at SS (func), hold +0.87 ps at FF in every mode; test modes setup +237.4 ps
       at SS
   * - electrical
     - PASS
     - 19 of 19 in every mode
   * - ir
     - PASS
     - 1.06% on VDD (7.4 mV) at macro_clock_buffer_0 (236.6, 181.2) µm and 1.00% on VSS at
       macro_clock_buffer_1, against the top's 1.5%, at 36.1 mW
   * - power
     - PASS
     - 36.1 mW over the workload window, 15.7 mW of it the partitions' and macros' own figures
   * - drc, lvs, routing
     - PASS
     - 0 deck violations; 0 router violations; 701,277 µm of signal wire
   * - sdc, constrained, exceptions, clocks
     - PASS
     - 31, 26, 3 and 21 items; clock skew 67.9 ps, port skew 42.2 ps
   * - levels, goals
     - PASS
     - 1 of 1 each; pair rate 1.000
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings and the rest
     - PASS
     - Coverage 99.69% of lines and 99.33% of branches; mutants 90% over all modules, 95% in control
   * - frozen, antenna, rebuilt, faults, record
     - N/A
     - Nothing frozen or rebuilt; the kit has no antenna rules; no fault listed; 20 figures written to
       runs/signoff.csv

::

   PASS  electrical   19 of 19 items passed, 1251 s
   PASS  slack        63 of 63 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 5243 s
   PASS  sdc          31 of 31 items passed, 5949 s
   SIGNOFF PASS seafarer_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Shift workload: SIGNOFF PASS after about 165 minutes, the longest part the capture mode's constraint
audit, which started only once the functional mode's audit had ended and ran 76 minutes. Every figure that it shares with the functional run is the
same (setup +42.9 ps at SS, hold +0.87 ps at FF, drc and router violations 0, coverage and mutants as
above); the workload's own:

::

   PASS  power        5 of 5 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1712 s
   SIGNOFF PASS seafarer_vrf-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with 16.6 mW over the 1,500 ns shift window and a drop of 0.53% (3.7 mV) on VSS, against 1.5%. Both runs
wrote their figures to runs/signoff.csv; the shift run's rows were copied there from the scratch checkout.

With the partition's runs of record 2026-12-20-11, both levels now have a SIGNOFF PASS on record in every
mode and in both workloads.
