First whole sign-off of both levels
===================================

Whole sign-off runs of the frozen RTL (commit 3a7dcd4) on the routed partition of record 2026-12-20-09 and
the rebuilt top of record 2026-12-20-10 (commit b34c015), in the functional and the shift workload of each
level, with signoff 1.6d:

::

   signoff run signoff/vrf_part.toml -j 4 --record --out build/signoff/vrf_part
   signoff run signoff/vrf_part_shift.toml -j 3 --record --out build/signoff/vrf_part-shift
   signoff run signoff/seafarer_vrf.toml -j 4 --record --out build/signoff/seafarer_vrf
   signoff run signoff/seafarer_vrf_shift.toml -j 3 --record --out build/signoff/seafarer_vrf-shift

The sign-off settings are those of commit 9beec41. The shift workload of the partition gives the bench the
shift mode's 25 ns period, the top's equivalence and RTL checks hold the partitions' scan inputs at 0 with
scan_en, since the stitch drives them from the chains where the RTL ties them low, and the bump rows are
centred on the 185.22 µm die. Both runs of the partition ended SIGNOFF PASS. The runs of the top were
started again on its final layout of commit 3f451b9 and were still going when this record was written, so
their verdicts are not given here.

Partition, functional workload
------------------------------

SIGNOFF PASS after 31 minutes, with the same figures as the first passing run at commit bb7d93a (record
2026-12-20-09):

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Key figure
   * - bench
     - PASS
     - All ten runs; pair rate 1.000, one wave 1.000
   * - coverage
     - PASS
     - 100% of lines and branches
   * - mutants
     - PASS
     - 27 of 30 caught (90%), 5 of 7 in control (71%)
   * - gatesim
     - PASS
     - Ten runs each on the synthesized and the routed netlist
   * - size
     - PASS
     - 19,993 cells against 48,000 planned
   * - equiv, rtl
     - PASS
     - 4,632 registers proved equal to the synthesized netlist and to the RTL, with scan_en at 0
   * - crossings
     - PASS
     - 184 crossings, all listed
   * - routing
     - PASS
     - 0 violations, 345,240 µm of wire
   * - drc
     - PASS
     - 0 violations; 17,691 markers of rules that stock blocks break, on 36 of the 144 windows
   * - slack
     - PASS
     - Setup +55.9 ps func SS, hold +6.4 ps FF in every mode
   * - electrical
     - PASS
     - Worst slew 0.267 ns at SS (limit 0.32 ns), every port buffered
   * - clocks
     - PASS
     - Latency 216 ps, skew 15.7 ps, slew 29.7 ps
   * - power
     - PASS
     - 42.0 mW at TT, 24.8 mW of it in the 16 macros
   * - ir
     - PASS
     - 0.47% on VDD, 0.50% on VSS (limit 0.9%)
   * - exceptions
     - PASS
     - 9 exceptions over 746 endpoints, each with its reason
   * - lock, design, structure, placement, macros, grid, lvs, corners, parasitics, sdc, constrained
     - PASS
     - Every item
   * - frozen, rebuilt, antenna, levels, goals, faults, record
     - N/A
     - Nothing to judge at this level; the kit has no antenna rules

::

   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Partition, shift workload
-------------------------

SIGNOFF PASS after 45 minutes. The workload is the bench's ``shift`` run, from 5,385 ns to 6,885 ns, with the
partition's clk at 25 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Key figure
   * - power
     - PASS
     - 3.18 mW at TT over the shift window, 1.62 mW of it in the 16 macros at 0.1 mW each
   * - ir
     - PASS
     - 0.026% on VDD, 0.028% on VSS (limit 0.9%)
   * - bench, coverage, mutants, gatesim, equiv, rtl, slack, electrical, clocks, routing, drc and the rest
     - PASS
     - The same figures as the functional run, on the same layout
   * - frozen, rebuilt, antenna, levels, goals, faults, record
     - N/A
     - As in the functional run

::

   PASS  power        3 of 3 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 1652 s
   SIGNOFF PASS vrf_part-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Project checks
--------------

``make -k checks THREADS=2`` ran on the routed netlists, parasitics and chain map of both levels, with the
top of commit b34c015 and propagated clocks. The floorplan check's die-shape rule fails, as in record
2026-12-20-10, and every other check passes. The cell-mix and floorplan figures below are of that top; on
the final top of commit 3f451b9 they are 48.3%, SLVT 1.4% and hold buffers 7.50% (record 2026-12-20-10). The
scan shift, reset, stagger and flat timing checks have not run on the final top.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figures
   * - scan shift
     - pass
     - All 16 chains of 1,729 to 1,734 flops, with a capture between loads; 55,738 bits checked at scan_out, no errors
   * - unknown outputs after reset
     - pass
     - On the RTL and on both final netlists, 112 core and 63 fabric cycles after reset
   * - cell mix
     - pass
     - SLVT 1.6% of cells (at most 32%), hold buffers 6.95% of cell area (under 8%)
   * - floorplan
     - fail
     - Die shape 2.67:1 against 2.8 to 3.2; utilization 48.1%, channels 7.776 µm, chains 0.29% apart
   * - stagger
     - pass
     - Groups at least 4,829.7 ps apart at SS and 4,865.2 ps at FF, shift hold at least 2.9 ps
   * - flat timing
     - pass
     - Func setup +38.9 ps SS, hold +2.9 ps FF; shift and capture setup +222.3 ps SS, hold +2.9 ps FF

::

   stagger: pass, groups at least 4829.7 ps apart, shift hold at least 2.9 ps
   flat timing: pass in 3 modes at 2 corners
   scan shift: pass, 16 chains, 55738 bits checked at scan_out

The flat design has 102 drivers without parasitics, a count that the flat timing reports and does not judge.

Earlier runs
------------

The partition's shift configuration first ran at commit 7a4f87c and ended SIGNOFF FAIL, with 25 checks passed
and every figure that it shares with the functional run the same. Only power and IR failed:

::

   FAIL  power        2 of 3 items passed, 1361 s
         fail period/clk: the workload test=shift runs clk at 1.176 ns, and the mode shift signs it off at 25 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1361 s
   SIGNOFF FAIL vrf_part-shift (not signed off): 25 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off found the partition's clk at 1.176 ns in the bench's ``shift`` run, while shift mode signs it off at
25 ns, and it takes no workload whose clock differs from the mode's. The fault lay in the workload's
settings, not in the layout, and the run above gives the bench the 25 ns period.

The first whole run of the top, at commit 7a4f87c, was stopped before its verdict, and the top was rebuilt
at commit b34c015 (record 2026-12-20-10).