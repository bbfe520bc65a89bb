First whole sign-off of both levels
===================================

Whole sign-off runs of the frozen RTL (commit 3a7dcd4) on the routed partition of record 2026-12-20-09,
rebuilt with 4 threads to the same DEF, and on the final top of record 2026-12-20-10 (commit 3f451b9), in the
functional and the shift workload of each level, with signoff 1.6d:

::

   signoff run signoff/vrf_part.toml -j 4 --record --out build/signoff/vrf_part
   signoff run signoff/vrf_part_shift.toml -j 3 --record --out build/signoff/vrf_part-shift
   signoff run signoff/seafarer_vrf.toml -j 4 --record --out build/signoff/seafarer_vrf
   signoff run signoff/seafarer_vrf_shift.toml -j 3 --record --out build/signoff/seafarer_vrf-shift

The sign-off settings are those of commit 9beec41. The shift workload of the partition gives the bench the
shift mode's 25 ns period, the top's equivalence and RTL checks hold the partitions' scan inputs at 0 with
scan_en, since the stitch drives them from the chains where the RTL ties them low, and the bump rows are
centred on the 185.22 µm die. Both runs of the partition ended SIGNOFF PASS. The runs of the top pass every
check that had ended when this record was written except ``electrical`` in both workloads and ``ir`` in the
functional one, whose figures now stand in the pending list. After 100 minutes the constraint audits behind
``sdc``, ``constrained`` and ``exceptions``, and the ``clocks``, ``levels``, ``goals`` and ``record`` checks
that follow them, had not ended in either run of the top, so the top has no verdict line on record, and those
checks are not claimed here. The early run in CI passes ``sdc``, ``constrained`` and ``exceptions`` on the
top's synthesized netlist.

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

Top, functional and shift workloads
-----------------------------------

Both runs of the top read the partition as its LEF and Liberty views, and its GDS as the cell that the top's
GDS holds. The results that had come in when this record was written:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Verdict
     - Key figure
   * - bench, coverage, gatesim
     - PASS
     - All ten runs; coverage 99.69% of lines and 98.99% of branches; gate-level runs on both netlists
   * - size, structure, design, placement, grid, macros, routing, corners, parasitics, crossings
     - PASS
     - Every item; 39,314 synthesized cells against the top's ceiling
   * - equiv, rtl
     - PASS
     - With scan_en and the partitions' scan inputs at 0
   * - lvs
     - PASS
     - The top's metal and vias traced to the cells' and the partitions' pins, after the GDS merge kept the
       top's via cells apart from the partition's of the same name
   * - drc
     - PASS
     - On 190 of the die's 950 windows, which the check draws, the partitions' cells included
   * - mutants
     - PASS
     - The same bars as in CI: 27 of 30 over all modules, 19 of 20 in control
   * - slack
     - PASS
     - Every mode at SS, TT and FF, in both runs
   * - power
     - PASS
     - Functional and shift workloads
   * - ir
     - OPEN (functional), PASS (shift)
     - 3.00% on VDD at macro_clock_buffer_1 and 1.58% on VSS, against 1.5%, both at the north end of the
       macro channel
   * - electrical
     - FAIL
     - 9 pins of the clock muxes' select net at 0.366 ns at SS against 0.32 ns, in every mode

::

   FAIL  electrical   16 of 19 items passed, 1605 s
           fail slew/func/SS: 9 pins over; worst u_clk_mux_p0.u_cell/B2 0.3656 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1686 s
           fail drop/VDD: 2.997 % (at most 1.5), 21 mV at macro_clock_buffer_1 (258.336, 181.17)
           fail drop/VSS: 1.581 % (at most 1.5), 11.1 mV at _043167_ (236.655, 180.9)

The slew misses lie on test_mode, which reaches the five clock muxes on one net. The functional constraints
hold it constant, so the port buffers and repairs leave it unbuffered, and the muxes now stand above their
partitions, up to 380 µm apart. It needs a buffer tree of its own, as scan_en has. The drop lies at the north
end of the macro channel, where the macros' early clock buffers sit and where the top's rows have no M5 or M6
straps between the M2 rails and the M7 pairs. Centring the bump rows on the taller die brought VSS from
3.31% to 1.58% and took VDD from 2.07% to 3.00%, since the nearest VDD row now lies 26 µm south of that
corner.

Project checks
--------------

``make -k checks THREADS=2`` ran on the final routed netlists, parasitics and chain map of both levels, with
propagated clocks. Every check passes. The floorplan check's die-shape rule, which the cell-mix check does not
judge, fails as in record 2026-12-20-10.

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
     - Utilization 48.3%, channels 7.776 µm, SLVT 1.4% of cells (at most 32%), hold buffers 7.50% of cell area
       (under 8%; top 4.54%, partition 8.87%)
   * - stagger
     - pass
     - Groups at least 4,831.4 ps apart at SS and 4,867.5 ps at FF, shift hold at least 3.1 ps
   * - flat timing
     - pass
     - Func setup +47.3 ps SS, hold +3.1 ps FF; shift and capture setup +214.7 ps SS, hold +3.1 ps FF

::

   scan shift: pass, 16 chains, 55738 bits checked at scan_out
   cells: pass
   stagger: pass, groups at least 4831.4 ps apart, shift hold at least 3.1 ps
   flat timing: pass in 3 modes at 2 corners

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

The first whole run of the top, at commit 7a4f87c, was stopped before its verdict, once it had shown the
faults that the rebuilds of record 2026-12-20-10 mended: equivalence and RTL on the partitions' scan inputs,
the via cells of the GDS merge, slew on the clock muxes' select inverters, scan_en without a port buffer,
capture-mode hold at -12.0 ps from scan_en, and IR drop with the old bump rows. Runs of the top at commits
b34c015 and fcfebb8 were stopped in turn, on the test modes' minimum port delays (sdc) and on a GDS whose
partition cell differed from the partition's own GDS (lvs).