Partition: first whole sign-off run
===================================

``signoff run signoff/vrf_part.toml -j 4`` at commit 5976d61 on the routed partition of record 2026-12-20-04
(signoff 1.6d, 30 minutes). The run ended SIGNOFF FAIL, but most failing checks failed only on pending rows
that no longer matched anything (rows written while the flow ended at placement); the list was narrowed
to the top after this run. The checks that failed on the design itself:

::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 53 pins over; worst rebuffer199/A 0.4368 ns (at most 0.32), rebuffer5420/A 0.4365 ns (at most 0.32)
   OPEN  slack        60 of 63 items passed
         fail setup/capture/SS: -0.043931 ns (at least 0), scan_en to g_column[1].g_slot[3].u_slot.u_clock_gate.u_cell/SE
         fail hold/capture/FF: -0.006548 ns (at least 0), scan_en to scalar_q[29]$_DFF_P_/SE; 22 of 16323 endpoints miss
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.1989 % (at most 0.9), 15.4 mV at rebuffer2791 (77.544, 107.73)
         fail drop/VSS: 2.312 % (at most 0.9), 16.2 mV at wr_en_q[13]$_SDFF_PP0_ (76.491, 107.46)

Every other check passed on the design: lock, design, bench, coverage (100% of lines and branches), mutants
(90% over all modules, 71% control), size, structure, crossings, equivalence with the synthesized netlist and
the RTL, gate-level simulation, placement, macros, grid, routing (0 violations), antennas, DRC (0 violations,
15,042 markers of rules that stock blocks break), LVS, corners, parasitics, clocks, sdc, constrained and
exceptions.

==========================  ================  ======================================
figure                      value             limit
==========================  ================  ======================================
setup slack, func SS        +72.9 ps          0
hold slack, func FF         +7.7 ps           0
setup slack, capture SS     -43.9 ps          0
hold slack, capture FF      -6.5 ps           0
clock latency, skew (SS)    219 ps, 16.9 ps
clock slew at registers     31.5 ps           60 ps
power, workload (TT)        41.9 mW           (macros 24.8 mW at 1.5 mW each)
IR drop                     2.31% (16.2 mV)   0.9% (the partition's share)
placed cells                28,323
utilization                 68.4%
==========================  ================  ======================================

Causes. The slew misses are on long nets that timing repair rebuffered with small buffers. The capture misses
are on scan_en, which reaches the clock gates' SE pins through a chain of 13 buffers (1.50 ns), because the
flow builds no buffer tree on scan_en. The IR drop peaks under the north pins at the middle of the partition,
where the sparse M5 and M6 straps carry the current of the control columns. Next: slew repair with margin on
the final routes, a buffer tree on scan_en with hold repair in capture, and denser M5 and M6 straps over the
logic rows (the crossbar's tracks need watching). Not run: the shift-workload configuration.
