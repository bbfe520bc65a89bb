Seafarer-VRF Integration Notes
==============================

Seafarer-VRF is placed once in every SIMD. It sits between the sequencer and load unit to its north and the
FMA pipes of its four lane partitions to its south, with the fabric's AHB-Lite bus and the test pins on its
west edge. The block is a hard macro of 526.752 x 174.96 µm with its own clock trees and power grid. Its
ports, registers and their behaviour are given in the Seafarer-VRF Interface, and the design and the
derivation of its outline in the Seafarer-VRF Specification.

Outline and pins
----------------

The four partitions, each 125.424 x 103.68 µm, stand in a row 4.32 µm above the south edge of the outline,
partition k from x = 0.864 + 133.2k µm. The top's logic and its two pair-buffer macros stand in the strip
above them. Signals use M1 to M7, and M8 and M9 carry the power mesh.

.. list-table:: Signal pins of the final layout
   :header-rows: 1
   :widths: 10 10 10 10 60

   * - Edge
     - Layer
     - Inputs
     - Outputs
     - Ports
   * - north
     - M3
     - 601
     - 3
     - ``clk``, ``pair_*``, ``lr_*``, ``credit_*``
   * - north
     - M5
     - 600
     - 3
     - ``rst_n``, ``pair_*``, ``lr_*``, ``credit_*``
   * - south
     - M3
     - 1,024
     - 3,124
     - ``opnd_pk_*``, ``res_pk_*``
   * - south
     - M5
     - 1,024
     - 3,124
     - ``opnd_pk_*``, ``res_pk_*``
   * - west
     - M4
     - 80
     - 50
     - ``ahb_*``, ``hclk``, ``hresetn``, ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     -
     - 0
     - 0
     -

The block has 9,633 signal pins. The ``clk``, ``rst_n``, pair and credit pins and the load-return controls
(``lr_valid``, ``lr_wave``, ``lr_reg``) stand at the centre of the north edge, from x = 255.3 to 271.5 µm. The
``lr_data`` and ``lr_mask`` pins for the lanes of partition k stand above partition k, and together they span
x = 11.0 to 515.3 µm. The operand and result pins of partition k lie under partition k's own lanes. On the
west edge the ``scan_in`` pins stand level with the south strip, from y = 0.6 to 3.7 µm, and ``scan_out``, the
test, reset and fabric pins from y = 110.1 to 131.8 µm. The supply pins are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Clock
     - Edge
     - Frequency
     - Source
   * - ``clk``
     - north
     - 850 MHz
     - The SIMD's core clock, shared with the sequencer, the load unit and the FMA pipes
   * - ``hclk``
     - west
     - 500 MHz
     - The fabric clock of the AHB-Lite bus, asynchronous to ``clk``
   * - ``test_clk``
     - west
     - 200 MHz
     - A chip test pin, used only in test mode

Every crossing between ``clk`` and ``hclk`` is inside the block, through its own synchronizers, so the chip
needs no relation between the two. The scan group clocks are made inside the block from ``test_clk``. In
functional mode ``test_clk`` reaches only the five flops of the group rotation, and it may be stopped.

Clock latencies
~~~~~~~~~~~~~~~

The insertion delays below were measured on the final layouts of commit 8687014, with both levels loaded
flat in the layout tool, their final netlists and extracted parasitics read, and the clocks propagated. Each
register's arrival is taken midway between its early and its late arrival under the 5% OCV. The delays count
from the clock's edge at the input of the BUFx2_ASAP7_75t_R that the constraints place on every input, so
they include that buffer, 8 to 12 ps at SS and 4 to 5 ps at FF on ``clk`` and ``hclk``.

.. list-table:: Clock insertion delay from the port (ps), final layouts of commit 8687014 (``make clock-latency``)
   :header-rows: 1
   :widths: 12 10 30 16 16

   * - Port
     - Mode
     - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - ``clk``
     - func
     - 28,354 flops
     - 313.6 / 332.9 / 361.2
     - 209.8 / 229.9 / 248.3
   * - ``clk``
     - func
     - 66 SRAM macro clock pins
     - 229.3 / 257.5 / 322.9
     - 143.6 / 168.5 / 219.1
   * - ``hclk``
     - func
     - 68 flops
     - 71.2 / 71.7 / 72.3
     - 43.9 / 44.4 / 45.1
   * - ``test_clk``
     - func
     - 5 rotation flops
     - 436.3 / 436.3 / 436.3
     - 300.4 / 300.5 / 300.5
   * - ``test_clk``
     - capture
     - 28,427 flops, all groups and the rotation
     - 382.5 / 423.0 / 453.6
     - 264.1 / 290.7 / 311.2

In functional mode the top's own 9,826 ``clk`` flops average 326.6 ps at SS and 221.9 ps at FF, and the
four partitions' flops average 319.5 to 343.0 ps at SS and 220.1 to 240.0 ps at FF. The macros of the
register banks take an early branch of the tree (Seafarer-VRF Specification, section Early macro clock),
which gives the low end of the macro row. In capture mode the top's group averages 418.7 ps at SS and
284.6 ps at FF, and the partitions' groups 415.3 to 436.7 ps at SS and 282.0 to 306.0 ps at FF. The group
clocks take the same trees in shift.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low, take effect
asynchronously and are released inside the block through a synchronizer on their own clock. ``rst_n``
should stay asserted for at least two cycles of ``clk`` and three of ``hclk``, and ``hresetn`` for at least
two cycles of ``hclk``, and each clock must run when its reset is released. The two resets need no order
between them. At power-up both are asserted and may be released in either order. Either may later be
asserted alone, at any time and in mid-traffic.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - ``rst_n`` (core)
     - ``hresetn`` (fabric)
   * - Queued and in-flight pairs and load returns
     - Discarded. Results of operations that left before the reset are ignored.
     - Unaffected
   * - Credits
     - Void. The senders drop theirs, and the block grants new ones after the reset.
     - Unaffected
   * - Register banks
     - Not cleared. A register with a write pending at the reset is not specified until written again.
     - Unaffected
   * - Mode
     - MODE keeps its value, and the core takes it again before it grants any credit.
     - MODE returns to 0x4, which the core then takes.
   * - Counters
     - Cleared
     - Unaffected
   * - AHB-Lite
     - ID, STATUS and MODE reads get OKAY. MODE writes and counter reads get ERROR until STATUS.CORE_UP
       reads 1.
     - No transfer is taken, and a transfer in progress is abandoned.
   * - Outputs
     - ``opnd_pk_xvalid`` and ``opnd_pk_yvalid`` are 0 from the first ``clk`` edge after the assertion until
       an operation leaves, and ``credit_pair_valid`` and ``credit_lr`` until the grants begin.
     - ``ahb_hreadyout`` and ``ahb_hresp`` are 0 until three ``hclk`` edges after the release.

The full rules are in the Seafarer-VRF Interface, section Resets. After ``rst_n`` rises the block grants its
credits once every partition has left reset and the core has taken the mode from the fabric, so software
polls STATUS.CORE_UP after a core reset before it writes MODE or reads a counter. Because registers with a
pending write are lost, software treats every register as unknown after a core reset. ``test_mode`` changes
only while both resets are asserted, and both resets are applied again before functional use after a test
session.

Credits
-------

The sequencer and the load unit hold no credits after a core reset, and must drop any they hold when
``rst_n`` is asserted, for example by sharing that reset. The block then grants eight pair credits for each
wave and two load-return credits. A pair's credit returns after its last bank read and a load return's
credit after its write. The ordering rules between loads and pairs that the senders keep are given in the
Seafarer-VRF Interface, section Credits. A fabric reset does not touch the credits.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers. Inputs are driven by
BUFx2_ASAP7_75t_R. Outputs drive 5 fF, or 10 fF on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 24 14

   * - Edge
     - Ports
     - Dir
     - Budget
     - Clock
   * - north
     - ``pair_valid``, ``pair_wave``, ``pair_data``
     - in
     - 530 ps input delay
     - ``clk``
   * - north
     - ``lr_valid``, ``lr_wave``, ``lr_reg``, ``lr_mask``, ``lr_data``
     - in
     - 640 ps input delay
     - ``clk``
   * - north
     - ``credit_pair_valid``, ``credit_pair_wave``, ``credit_lr``
     - out
     - 530 ps output delay
     - ``clk``
   * - south
     - ``opnd_pk_*`` under partition k
     - out
     - 470 ps output delay
     - ``clk``
   * - south
     - ``res_pk_x``, ``res_pk_y`` under partition k
     - in
     - 590 ps input delay
     - ``clk``
   * - west
     - ``ahb_*``
     - both
     - 1.0 ns input and output delay
     - ``hclk``
   * - west
     - ``scan_in`` and ``scan_out`` in the test modes, ``scan_en`` in capture
     - both
     - 2.0 ns input and output delay
     - ``test_clk``
   * - west
     - ``scan_in`` in functional mode
     - in
     - 788.25 ps maximum, 588.25 ps minimum input delay
     - ``clk``
   * - west
     - ``scan_out`` in functional mode
     - out
     - 388.25 ps output delay
     - ``clk``
   * - north, west
     - ``rst_n``, ``hresetn``, ``test_mode``
     - in
     - Asynchronous or static
     -

Minimum delays are zero where the table gives none. In the test modes the north, south and AHB-Lite ports
keep these budgets, counted from the top's group clock. The test-mode budgets of the scan ports count from
the mean arrival of ``test_clk`` at the rotation flops, which run on ``test_clk`` itself.

The chains carry no data in functional mode, but their wires still form timed paths on ``clk``. A chain bit
leaves a lockup latch when the latch opens on the falling edge, 588.25 ps after the rising edge, and the next
scan flop takes it on the following rising edge. Each link therefore has half a period, and the level outside
the block takes part of it. The sender of ``scan_in`` has 200 ps after its falling edge, for its latch, buffer
and wire. The receiver of ``scan_out`` has 388.25 ps before the rising edge, which covers 58.25 ps of wire
and 330 ps for its buffer, wire, hold delay and setup. The minimum input delay of ``scan_in`` is half a
period, because a latch cannot change its output before its falling edge.

Minimum delays at the south edge
--------------------------------

The top adds no hold buffers on the south ports. Each ``res_pk_*`` and ``opnd_pk_*`` bit passes through one
port buffer in the south strip, and hold at these ports is met inside the partitions. The partitions' own
minimum port delays were derived from the assembled block with a minimum delay of 0 at every ``res_pk_*``
input and every ``opnd_pk_*`` output, counted from the mean clock arrival at the block's port registers
(Timing constraints, section Minimum port delays of the partition).

The chip must keep to that assumption in every mode. At ``res_pk_*`` the FMA pipes' data must not change
before the mean clock arrival at the block's port registers. At ``opnd_pk_*`` the FMA pipes must need no
minimum output delay above 0 against that arrival. A context that needs a negative minimum delay at either
group of ports is outside the partitions' hold repair, and the block must then be timed again in it.

Test mode
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Pin
     - Functional
     - Test
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1 to shift, 0 to capture
   * - ``test_clk``
     - stopped or free
     - 200 MHz, 50% duty cycle
   * - ``scan_in[15:0]``
     - ignored
     - Chain inputs, taken on every fifth ``test_clk`` edge in shift
   * - ``scan_out[15:0]``
     - not specified
     - Chain outputs, changing on the falling ``test_clk`` edge after the top group's edge

The five scan groups are the top and the four partitions, and each runs on its own group clock, gated from
``test_clk``. In shift a rotation opens one group's gate per ``test_clk`` cycle in the order top, p3, p2, p1,
p0, so that two groups that follow each other launch one ``test_clk`` period apart and every group shifts
before the group that feeds it. In capture every gate is open, and all groups take the same ``test_clk``
edge. Every segment ends in a lockup latch on its own group clock, transparent while that clock is low, so a
segment's output changes on the falling edge. The constraints assume a 50% duty cycle, because in capture a
link from one group to the next, or to ``scan_out``, has only the time from that falling edge to the next
rising edge.

Shift mode holds ``scan_en`` at 1 and functional mode holds it at 0. In capture mode it is timed like a
data input. The tester changes ``scan_en`` no later than 2.0 ns after a ``test_clk`` edge, and the block
takes the new value at the enables of its scan flops, at its group clock gates and at the rotation by the
next edge. When ``scan_en`` falls, every scan group takes the next edge, which is the capture edge. When it
rises, the first shift edge belongs to the top group, and the rotation continues from there. The partition's
timing models are written in functional mode and carry no check on ``scan_en``, so a flat timing run is
needed to see the whole path from the pin to a partition's flops.

``test_mode`` changes only while both resets are asserted. In test mode the reset synchronizers pass
``rst_n`` and ``hresetn`` straight through, so the patterns control both resets. The tester changes either
reset only while the group clocks are stopped, and leaves at least one ``test_clk`` period (5 ns) between the
change and the next group clock edge, because the reset paths to the flops are timed within that period and
have no hold check.

There are 16 chains, balanced within 5% in length. Each runs from ``scan_in[n]`` through the partitions p0 to
p3 and the top to ``scan_out[n]``, and each bit moves one cell every five ``test_clk`` edges. The edge order is
given in the Seafarer-VRF Interface, section Test mode. On the final layouts of commit 8687014 the chains hold
1,773 to 1,778 scan flops, so a full load takes 5 x 1,778 ``test_clk`` periods, about 44 µs.

The chain map (``seafarer_vrf_chains.map``) lists every element of each chain in shift order from
``scan_in`` to ``scan_out``, with its instance, its cell and the polarity of its stored bit relative to
``scan_in``, because every scan flop inverts. The lockup latch that ends each segment is listed in its place.
The chain table (``seafarer_vrf_chains.csv``) gives for each chain its ports, its segment in each level with
the group clock and lockup latch, the flop counts and the polarity at ``scan_out``. The chains exist only in
the layout netlist. In RTL the scan ports are present, ``scan_in`` is not read and ``scan_out`` is 0.

Power
-----

The block has one supply, VDD, and its ground, VSS. M8 and M9 carry power only, as a dense mesh over the whole
block, and the chip routes no signal over the block on any layer. The block expects its feed from bumps at a
50 µm pitch over its whole area, VDD and VSS alternating, each centred on an M9 strap of its rail above an M8
strap of the same rail. Each bump's pad, 20 µm square, joins the three M9 straps of its rail that run under it.

.. list-table:: Bump places (µm from the south-west corner)
   :header-rows: 1
   :widths: 10 36 40 14

   * - Rail
     - Rows (y)
     - Columns (x)
     - Bumps
   * - VDD
     - 44.85, 94.85, 144.85
     - 48.364 to 498.364, every 50
     - 30
   * - VSS
     - 19.85, 69.85, 119.85, 169.85
     - 23.364 to 523.364, every 50
     - 44

The supply pins are the block's M9 straps, 1.6 µm wide and running from y = 0.531 to 174.429 µm, one of each
rail every 10 µm: 51 of VDD at x = 18.364 + 10n µm and 52 of VSS at x = 13.364 + 10n µm. The partitions'
supply pins are on M6 and are joined by the top, so they are not seen by the chip.

The static IR drop inside the block is at most 2.4% of the rail at the power of each workload, 1.5% in the
top's grid and 0.9% inside a partition, measured from the bumps. This is the specification's limit of 3% at
1.25 times the workload power (Seafarer-VRF Specification, section IR budget). The chip's own drop above the
bumps is outside this budget.

Workload power
~~~~~~~~~~~~~~

The power of the full-rate functional workload and of the shift workload comes from the whole sign-off runs
of the release, at the activity of the testbench's sustained run and of the shift run.

In the whole sign-off runs of the clean make signoff of commit 8687014 (run 2026-12-23-18), a partition drew
41.66 mW in the functional workload and 3.22 mW in the shift workload, and the block 192.4 mW and 17.21 mW, its
four partitions included. At 1.25 times these powers the block's static drop, its top grid's and a
partition's added, is 2.67% on VDD and 2.52% on VSS in the functional workload and
0.70% and 0.54% in the shift workload. The functional drop is worst
on VDD where partition 2 takes its current from the top's grid, and on VSS in the south strip under
partition 1. The macros count with the specification's 1.5
mW and 0.1 mW (section Estimates).

Estimates
---------

Some figures that the chip receives rest on estimates and must be read as such:

- The register-file macro (``fakeregfile_128x64``) has a typical view only. Every corner times it on that
  view, derated by 10% early and late, so the timing at SS and FF of every path through a macro, and the
  timing models that contain such paths, are estimates.
- The macro's power is the specification's estimate, 1.5 mW at full activity and 0.1 mW idle. Sign-off removes
  the internal power that the macro's own Liberty charges on every clock edge and adds that figure to each
  macro, 1.5 mW in the functional workload and 0.1 mW in the shift workload. The workload power and the IR
  drop rest on it.
- The IR figures rest on the bump places in the table above, each bump fed as 20 µm pad on the M9 straps
  under it (``make bump-sources`` writes these feed points for sign-off). The bumps' own resistance and the
  package are not modelled.

Delivered views
---------------

``make handoff`` writes the views of both levels into one folder from the final layout of each level and from
the whole sign-off runs of both workloads. Each file name gives the level (``seafarer_vrf`` or ``vrf_part``)
and then the mode, corner or workload. The folder's own README lists every file. The GDS leaves the
register-file macro empty, because the macro has no layout.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - The layout of the level. The block's has the partitions merged in.
   * - LEF abstract
     - ``LEVEL.lef``
     - Outline, pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Netlist
     - ``LEVEL.v``
     - Final gate-level Verilog, with scan
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics extracted from the final layout, one file that serves SS, TT and FF
   * - SDC
     - ``LEVEL_MODE.sdc``
     - The project's constraints for func, shift and capture, which the sign-off command reads
   * - SDC per corner
     - ``LEVEL_MODE_CORNER.sdc``
     - The same constraints with the port delays resolved to plain numbers at that corner, for any timer
   * - Chains
     - ``seafarer_vrf_chains.map``, ``seafarer_vrf_chains.csv``
     - As described under Test mode
   * - IR reports
     - ``LEVEL_ir_func.txt``, ``LEVEL_ir_shift.txt``, ``seafarer_vrf_ir_func.png``
     - Static drop of both rails in each workload, and a map of the block's worse rail in the functional
       workload

The project's constraints count port delays from the register nearest the mean clock arrival, which a
procedure of the sign-off command picks on the loaded layout. The constraints per corner replace that with
the arrival measured on the final layout, so a timer that lacks the procedure must read the file of the
corner that it times, with propagated clocks.

Known deviations
----------------

``ahb_hreadyout`` is held low while the fabric's synchronized reset is asserted, from the assertion of
``hresetn`` until three ``hclk`` edges after its release. This is a deviation from the AHB-Lite rule that
HREADYOUT is high during reset. The block does it so that no transfer is accepted while the logic behind the
port is in reset. An interconnect that expects HREADYOUT high from a slave in reset must allow for it.

In capture, every scan group takes each ``test_clk`` edge together. The launch separation of 0.5 ns between
groups holds in shift only, and a capture edge switches all groups at once.
