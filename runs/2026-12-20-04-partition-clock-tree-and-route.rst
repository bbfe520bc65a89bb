Partition: clock tree, routing and GDS
======================================

Runs at commit 720e357, 8 threads, SS and FF loaded together from the clock tree on, 5% OCV and 10% on the
macro's typical-only view, propagated clocks, port budgets from the built tree.

Hold buffers. With the macro clock pins detached and the default tree the registers sat at 272 ps (SS) and
169 ps (FF), and hold repair at FF added 3,128 buffers (6.2% of cell area, 7.2% after the global-route
repair). Of these 1,572 padded res_x and res_y, whose minimum input delay is 0 against the mean arrival,
and 1,024 padded scan hops. The platform's name rule barred the kit's HB delay cells; freeing HB1xp67 to
HB4xp67 for hold repair alone halved the padding.

============================  ============  ========  =======
hold repair with              buffers       um2       share
============================  ============  ========  =======
BUFx2 only                    3,113         261.6     6.16%
HB delay cells allowed        1,728         126.0     3.07%
============================  ============  ========  =======

Router violations. The first detailed route left 1,463 violations (762 M4 spacing, 200 end-of-line,
154 shorts), 902 of them at x = 39.9 um and 527 at x = 23.3 um, the pin edges of two macros. Router vias
on the M4 pins hit the macros' own supply bars 0.024 um away, because the column pitch of 30.564 um put
every macro at a different offset to the M3 and M5 tracks. With each macro's back edge and the column
pitch on multiples of 0.144 um, where those tracks repeat, detailed routing ends with 0 violations in 10
to 19 s.

Tree latency. As the partition shrank to 117.504 x 112.32 um the default tree grew to 7 or 8 levels.
Building it from BUFx12f, BUFx16f and BUFx24 SLVT with a 50 ps slew aim:

====================================  ================  =====================
tree                                  latency SS / FF   hold share
====================================  ================  =====================
default, max skew 20 ps               339 / 200 ps      8.1% final
large SLVT buffers, 50 ps slew        215 / 146 ps      4.8% final
====================================  ================  =====================

The macro branch (one BUFx12f per facing macro pair) first led the registers by only 10 to 35 ps at FF,
because its long wires moved the register mean. It now re-measures the mean each pass and keeps, for each
tap, the position nearest the aim: macro lead 57 to 85 ps at FF, 69 to 97 ps at SS.

Final partition (constraints of 10:49):

==================  ============  ============  ===========  ===========  ========  =====  ========  =======
stage               setup SS      setup FF      hold SS      hold FF      overflow  DRC    cells um2  hold
==================  ============  ============  ===========  ===========  ========  =====  ========  =======
placement           +74.2                       +16.3                                     3,804     0
clock tree          +43.7         +95.6         +22.0        +6.4                         4,017     3.49%
global route        +48.4         +99.5         +30.3        +9.0         0               4,113     5.72%
final, func         +52.7         +102.5        +29.9        +7.9                   0     4,113     5.72%
final, shift        +1,371        +1,567        +29.9        +7.9
final, capture      +625          +737          +29.9        +7.9
==================  ============  ============  ===========  ===========  ========  =====  ========  =======

Slacks in ps, all TNS 0. 28,323 cells, 67.7% of the partition core. The routed netlist was proved equal to
the RTL with scan_en at 0. Synthesis to views and GDS takes about 3 minutes. The register file macro has no
layout, so the GDS leaves it empty.
