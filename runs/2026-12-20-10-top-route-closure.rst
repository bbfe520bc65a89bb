Top: routed to GDS
==================

The top left record 2026-12-20-05 with a global route that did not close on the die of 495.072 x 174.42 µm.
It is now routed and extracted with no router violations and meets setup and hold in every mode. Thirteen
trials (x1 to x13) ran the committed flow of their time stage by stage, on 5 to 8 threads, each adding a fix
to the one before. Trials x1 to x6 used the RTL before commit 3a7dcd4 and the later ones that commit. Trials
x1 to x9 placed the partition's views from before record 2026-12-20-09, and x10 on its final views.

From x2 to x9 the top's functional constraints were a working copy in which res_* had a minimum input delay
of +40 ps and opnd_* of +30 ps. They stood in for the partition's hold share, which was being added to the
partition at the same time. The committed constraints keep 0 there, and the partition now takes -40 ps and
-30 ps in its own (Timing constraints, section Partition), so the hold figures of x2 to x9 are not comparable
with those of the final run.

Causes and fixes
----------------

South strip. In record 2026-12-20-05 the hold buffers of the south ports were placed far from their pins. On
res_p3_y[84] a hold buffer at (415.6, 117.2) µm, 113 µm above the strip, drove 20 fF back down to the pin,
219 ps and 203 ps of delay. The strip was an exclusive placement region, and buffers that later repairs add
never join its group, so they could only go outside it. The strip is no longer a region. The port buffers
stay at their pins through their connections, and the strip's rows are 30.6% used.

Crosstalk buffering. After the first global route, repair inserted 10,605 buffers against crosstalk, which no
limit asks for, and the repaired route then overflowed by 82,694 to 97,662 in the strip. That buffering is
turned off for the top by a hook in tools/.

Test-mode port delays. The functional ports kept a minimum delay of 0 in shift and capture, which asked for
hold padding on every south port bit. In those modes the inputs were given 60 ps (the neighbour's scan flop
and its port buffer) and the outputs 20 ps (the port buffer and its wire). This was undone in commit 3f451b9,
because sign-off's sdc check holds the port budgets, a minimum of at most 0, in the test modes as well. The
test modes are back at 0, and the partition's hold share serves them too.

Scan inputs. In functional mode scan_in to u_part0 missed setup by 115 to 177 ps, because the scan_in port
buffers could not sit next to partition 0, which leaves no rows between itself and the die edge. The scan_in
pins are now on the west edge level with the south strip, whose rows hold the buffers.

Scan order. At the clock tree stage 3,067 of about 5,800 hold buffers were on SI pins, between flops under
different clock gates. The segments are now ordered by clock net, in the order of each net's first member,
and the hold buffers at the clock tree stage fell from 5,426 (4.88%) to 2,809 (2.88%) in x3 and x4. The
flops on the lockup latch's own clock net go last in each segment. With an hclk flop at the end of a segment
the link into the clk latch was a clock crossing, which sign-off's crossings check failed on a preview run.

Clock muxes. The five clock muxes (top and p0 to p3) sat at x 87 to 98 µm beside the test clock logic.
Partition 3's clock crossed 330 µm and reached its pin 77 ps after partition 0's at FF (208 ps against
131 ps), so partition 0's opnd outputs missed hold while partition 3's inputs had 75 ps to spare. Each
partition's mux now stands above its clock pin, and the top's is low in the north strip, west of the macro
channel. The partitions' clock pins are now 91.8 to 100.0 ps at FF and 138.7 to 148.8 ps at SS.

Rows under the macros. With 21.6 µm of rows under the pair-buffer macros the horizontal layers overflowed by
27 to 55 in the gcell column of an M7 strap pair beside the right macro. The die is 10.8 µm taller, 185.22 µm,
which leaves 32.4 µm of rows under the macros. The routed block utilization went from 50.8% to 48.1% (x13).

North pin row. The 145 pins of the north row at 0.108 µm did not fit the 11.232 µm channel between the
macros, so about 50 of them stood above the macros and their wires ran along the north edge round them. On
the taller die this gave a first-route overflow of 588 (trial vA). The channel is now 24.04 µm, three M7
pitches less a macro width.

M7 pairs at the macros. Where a core M7 pair, with its stacks down to the M2 rails, ran next to a macro edge
or into the rows under a macro, the router left shorts that it could not mend: 66 in x7, 349 in x8, 100 in
trial vB, and hundreds to thousands in x9 and x11 without converging. The M7 pairs are now centred on the
macros, with an offset derived from the macro position, the channel is a whole number of M7 pitches, and the
supply vias and pads of the pairs are removed in the band of rows under the macros (1,631 shapes). Trial x13
routed with 0 violations after 90 s.

Hold margin. At a hold margin of +5 ps (0 in the test modes) the repair padded every endpoint that met hold
narrowly, and took 2,581 buffers in capture mode in x11 with no endpoint failing, for a hold share of 7.95%.
The top's hold repair now aims at -0.1 ps in every mode, and the constraints keep their 10 ps of hold
uncertainty. The share fell to 4.25% in x12 and 3.60% in x13.

Flow. A new stage, 8_repair, repairs setup and hold on the extracted wires of the routed top. Each round is
routed and kept only if it gains. The top allows an overflow of 200 on the first global route and 10 after
its repair, because detailed routing must end with 0 violations in any case. The final run had 0 and 0.

Trials
------

Global route after repair unless marked. Slacks in ps, setup at SS and hold at FF. The hold share is the hold
buffers' part of the top's cell area. The starting point is the flow of record 2026-12-20-05 on its final
die, where the clock tree stage missed setup on res_p3_* into u_part3 (TNS -151 ns).

=============  ==============================  ===========  ==============  ===========  ========  ==============
run            change                          overflow     setup           hold         hold buf  router viol.
=============  ==============================  ===========  ==============  ===========  ========  ==============
start          die 174.42 µm tall, exclusive   131 (first)  -218.4 (tree)   +4.6 (tree)  6.93%     not run
               strip
x1             place density 0.42, clock       82,694
               repair on routed wires
x3             test-mode minimums, no          0            -171.6          -6.3         9.25%     0 (x3d)
               crosstalk buffering
x4             scan grouped by clock, scan_in  4,689        -152.4 (before  -20.5
               pins                                         repair)
x5             clock muxes at their loads      55           -123.3 (before  -22.8
                                                            repair)
x7             taller die, channel 17.28 µm    0            -267.2          +4.1         5.28%     66
x8             M7 offset away from macro       1            +2.3            +4.7         5.11%     349
               edges
x11            no strip region, final          0            -53.0           -16.4        7.95%     not converging
               partition views
x12            hold margin -0.1 ps             1            +11.9           +3.1         4.25%     not converging
x13            pairs centred, channel 24.04    0            +28.6           -3.2         3.60%     0
               µm, no stacks under the macros
x13 final      extracted, after 8_repair                    +35.1           +4.3         3.60%     0
=============  ==============================  ===========  ==============  ===========  ========  ==============

Final run
---------

``make`` at commit 7a4f87c with 8 threads, on the RTL of commit 3a7dcd4 and the partition's views of record
2026-12-20-09. Synthesis gives 39,314 cells (9,200 registers), with the synthesis estimate of the layout at
741.5 ps.

=================================  ==========  ==========  ==========  ==============  ============
stage                              setup SS    hold FF     overflow    router viol.    hold buf
=================================  ==========  ==========  ==========  ==============  ============
clock tree                         +24.3       +4.0                                    2.65%
global route, before repair        -88.5       -29.4
global route, after repair         +4.1        +1.7        0
detailed route                                                         0
final, func                        +27.1       +4.4                    0 (8_repair)    4.02%
final, shift and capture           +201.5      +4.4
=================================  ==========  ==========  ==========  ==============  ============

Slacks in ps. TNS is 0 at every stage except the global route before its repair. The routed top has
57,655 cells and 7,761.3 µm² of cell area, with 4,117 hold buffers, and no pin over its slew or capacitance
limit in the flow's own check. The pair-buffer macros lead the top's registers by 5.1 to 9.5 ps at FF. They
take their read address from the select in stage S, so the top aims at a lead of 10 ps and leaves their
input hold to repair.

Rebuild
-------

A first whole sign-off run of this top was stopped before its verdict, and commit b34c015 changed three
things that it had pointed to. The top's scan_en now has a buffer tree like the partition's (9,218 loads
under 512, 64 and 8 buffers, with a root beside the port), and loads that take it inverted keep one
inverter. The inverters on the clock muxes' select nets stay beside their muxes, which had moved 200 µm
away from them. The GDS merge draws vias that the DEF gives as rectangles from their own definitions, since
the DEF reader had drawn the M4 of VIA45_1_2_58_58 smaller than the via. The top was rebuilt from its
floorplan on the same synthesized netlist with 8 threads, and a rebuild of the partition with 4 threads gave
the same DEF. Commit 3f451b9 returned the test modes' minimum port delays to 0 (above), and the top was
built again from its clock tree. That is the final layout.

==============================  ================  ================  ================
figure                          7a4f87c           b34c015           3f451b9
==============================  ================  ================  ================
clock tree, setup SS / hold FF  +24.3 / +4.0      +35.5 / +4.4      +35.5 / +6.0
global route, before repair     -88.5 / -29.4     -66.4 / -10.5     -129.6 / -6.1
global route, after repair      +4.1 / +1.7       +34.6 / +0.6      +5.5 / -29.1
final func, setup SS / FF       +27.1 / +88.7     +43.2 / +98.5     +38.2 / +96.8
final func, hold SS / FF        +24.8 / +4.4      +26.6 / +2.9      +17.9 / +3.1
final shift and capture, SS     +201.5            +222.4            +214.7
register latency SS / FF        347.3 / 234.9     319.2 / 211.6     321.9 / 215.6
macro lead at FF                5.1 to 9.5        6.3 to 6.9        5.8 to 6.4
partition clock pins at FF      91.8 to 100.0     86.3 to 95.6      85.0 to 93.0
cells                           57,655            55,972            57,726
cell area (µm²)                 7,761.3           7,687.2           7,857.9
hold buffers                    4,117 (4.02%)     2,723 (2.69%)     4,467 (4.54%)
==============================  ================  ================  ================

Slacks and latencies in ps. Global routing ends with 0 overflow and detailed routing with 0 violations, and
the final TNS is 0 in every mode. From the final reports of the top of commit b34c015 (9_final/timing.txt, clock.txt and
cells.txt, 8_route/route.txt):

::

   setup_wns_ps_ss 43.2
   hold_wns_ps_ff 2.9
   register_latency_ps_ss 319.2
   macro_lead_ps_ff 6.3 6.9
   block_clock_pin_ps_ff 86.3 95.6
   cells 55972
   hold_buffer_share_pct 2.69
   router_violations 0

On the final top of commit 3f451b9 the floorplan check gives a block utilization of 48.3%, with 7,961 µm²
of top cells, 4 x 4,336 µm² of partition cells and 18,539 µm² of macros over a core of 90,844 µm². It
passes every rule but the die shape:

::

   FAIL  die shape: 495.1 x 185.2 um, 2.67:1
   pass  pair-buffer macros: upright in the middle of the north strip, facing each other
   pass  block utilization: 48.3% (7961 um2 of the top's cells, 4 x 4336 of the partitions', 18539 of macros over 90844)
   pass  chain balance: 1729 to 1734 flops, 0.29% apart

The cell-mix check of ``make check-cells`` on the same layouts passes, with the partition counted four
times:

::

   level              cells    SLVT  SLVT %  cell area um2  hold buffers  hold area %
   vrf_part           30340     324     1.1         4257.9          5513         8.87
   seafarer_vrf       57726    1127     2.0         7857.9          4467         4.54
   block             179086    2423     1.4        24889.7         26519         7.50
   pass  SLVT share: 1.4% of cells, at most 32%
   pass  hold-buffer area: 7.50% of cell area, under 8%

The same checks gave 48.2%, SLVT 2.8% and hold buffers 7.35% on the top of commit 7a4f87c, and 48.1%,
1.6% and 6.95% on that of b34c015.

Not closed
----------

A 3:1 die of 526.752 x 174.42 µm, with the partitions centred and 48% utilization (trial vW), routed
globally without overflow and missed setup at SS by 0.9 ps, but detailed routing stalled at 1,112 violations
round the macros after 5 minutes and was stopped. The die therefore stays at 495.072 x 185.22 µm, 2.67:1.
That fails the floorplan check's die-shape rule (2.8 to 3.2) and the requirements' rectangle of about 3:1.
The utilization of 48% is met.

The project's other checks on these layouts and the whole sign-off runs of both levels are recorded in
2026-12-20-11.
