Partition: slew, scan enable, grid and south-port hold
=====================================================

The items that the first whole run (record 2026-12-20-08) left open were fixed in the flow and the
constraints, the partition was rebuilt from synthesis to GDS and views with 4 threads, and both sign-off
configurations were run on it: ``signoff run signoff/vrf_part.toml -j 4 --record`` (29 minutes) and
``signoff run signoff/vrf_part_shift.toml -j 4 --record``. The functional configuration ended SIGNOFF PASS.
The shift configuration, run here for the first time, failed only power and IR at first:

::

   FAIL  power        2 of 3 items passed
         fail period/clk: the workload test=shift runs clk at 1.176 ns, and the mode shift signs it off at 25 ns

The bench kept its core clock at the functional period through the shift run, although the partition's clk
pin then carries the 25 ns group clock. The configuration now passes the bench ``+period_ns=25``. The shift
workload draws 3.18 mW at TT, and its drop is 0.026% on VDD and 0.028% on VSS. With that setting both
configurations end SIGNOFF PASS, also on a rebuild of the partition that gave the same DEF and a GDS that
draws the router's fixed vias from it.

Slew and scan enable. All 53 slew misses lay on the scan_en net. Timing-driven global placement had buffered
it as an uneven tree of small buffers and inverters, up to 13 deep (1.50 ns at SS), and an INVx1 drove seven
INVx4 spread over half the partition. The same net made capture mode miss setup at the clock gates' SE pins
and hold at the scan flops near its root. The placement stage now takes those cells out and builds a tree of
its own: the 4,686 loads are halved by location into 256 groups of 18 or 19, each driven by a BUFx4f at its
centre, then 32 and 4 BUFx8 over groups of eight, and a BUFx12f beside the port, so every load is four cells
from the pin. Repairs after placement, the clock tree and global routing also keep 20% of every slew limit
in hand. The extracted layout shows no pin over the limit, and the slowest edge is 0.267 ns at SS on a clock
gate's SE pin. In capture mode scan_en keeps 757 ps of setup at SS and 72 ps of hold at FF, with no hold
buffer on its tree.

IR drop. The supply pins are the M6 straps, so the drop inside the partition is the run down the 0.12 um M5
straps and through the vias to the rails. With M6 at a 10.8 um pitch the last pair lay 9.5 um below the north
edge of the core, and the logic under the north pins hung on M5 alone. M6 now has a 5.4 um pitch (21 pairs,
the last 0.6 um inside the north edge) and M5 a 4.8 um pitch, a sixth of the column pitch. Strap widths are
unchanged, so the M5 to M6 via arrays are the ones that passed DRC before. The grid takes 3.9% of the M5
tracks and 8.7% of the M6 tracks that it left before, and global routing still ends with no overflow
(M5 45.3% used, M6 21.2%).

South-port hold. The functional constraints give res_x and res_y a minimum input delay of -40 ps and opnd_*
a minimum output delay of -30 ps (constraints/README.rst, section Partition), so that the hold padding that
the top could not place in its port strip is inside the partition. Of the 5,513 hold buffers, those on the
south ports take 208 um2: 1,205 on res_x and res_y (107 um2) and 1,708 before opnd_* (101 um2). The rest pad
scan links in the test modes (84 um2), lr_data (50 um2) and the other ports from the top.

Scan map. The scan output nets are now named scan_out_<n>_chain, and the chain map has a fifth column,
polarity, read by header name. Each chain of the partition holds 290 SDFH flops and ends true.

.. list-table:: Before (record 2026-12-20-08) and after, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func, SS / FF (ps)
     - +72.9 / +182.7
     - +55.9 / +176.3
   * - Hold, func, SS / FF (ps)
     - +30.1 / +7.7
     - +28.5 / +6.4
   * - Setup, shift, SS / FF (ps)
     - +1,380 / +1,570
     - +1,343 / +1,556
   * - Hold, shift, SS / FF (ps)
     - +30.1 / +7.7
     - +28.5 / +6.4
   * - Setup, capture, SS / FF (ps)
     - -43.9 / +738
     - +611 / +732
   * - Hold, capture, SS / FF (ps)
     - +14.3 / -6.5
     - +28.5 / +6.4
   * - scan_en in capture, setup SS / hold FF (ps)
     - -43.9 / -6.5
     - +757 / +72
   * - Pins over 0.32 ns at SS
     - 53 (worst 0.437 ns)
     - 0 (worst 0.267 ns)
   * - IR drop, VDD / VSS (limit 0.9%)
     - 2.20% / 2.31%
     - 0.47% / 0.50%
   * - Cells, cell area (flow)
     - 28,323, 4,112.5 um2
     - 30,340, 4,257.9 um2
   * - Hold buffers (flow), share of cell area
     - 3,464, 5.72%
     - 5,513, 8.87%
   * - Power, functional workload at TT
     - 41.9 mW
     - 42.0 mW
   * - Shift workload, power at TT and IR drop VDD / VSS
     - not run
     - 3.18 mW, 0.026% / 0.028%
   * - Wire length
     - 335,598 um
     - 345,240 um
   * - Synthesis to views and GDS
     - about 3 minutes
     - 3 minutes 10 s

Setup in functional mode fell by 17 ps, on the scan_in links whose test-mode hold padding the functional path
carries. Report lines of the functional run:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   SIGNOFF PASS vrf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The hold-buffer share is above the 8% that the specification sets for the block as a whole. It is counted
over all levels together, and the south-port padding moved here from the top, so the figure is judged once the
top is rerouted on these views. The M6 supply pins changed pitch, which the top's M7 straps cross at any pitch.
Not checked here: flat timing with the top, and the project's own scan shift simulation on this map.
