Seafarer-VRF Integration Notes
==============================

Seafarer-VRF is placed once in every SIMD. It sits between the sequencer and load unit to its north and the
FMA pipes of its four lane partitions to its south, with the fabric's AHB-Lite bus and the test pins on its
west edge. The block is a hard macro of 495.072 x 185.22 µm with its own clock trees and power grid. Its
ports, registers and their behaviour are given in the Seafarer-VRF Interface, and the design and the
derivation of its outline in the Seafarer-VRF Specification.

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
functional mode ``test_clk`` may be stopped.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low, take effect
asynchronously and are released inside the block through a synchronizer on their own clock. Each reset
should stay asserted for at least two cycles of its own clock, and that clock must run when the reset is
released. The two resets need no order between them. At power-up both are asserted and may be released in
either order. Either may later be asserted alone, and a fabric reset does not disturb core traffic.

After ``rst_n`` rises the block grants its credits once every partition has left reset and the core has
taken the mode from the fabric. MODE writes and counter reads get ERROR until then, so software polls
STATUS.CORE_UP after a core reset before using them. ``test_mode`` changes only while both resets are
asserted, and both resets are applied again before functional use after a test session.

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

Minimum delays are zero where the table gives none. The south ports of partition k lie under partition k's
own lanes, and the load-return pins of partition k's lanes lie above it. The pair pins are at the centre of
the north edge.

The chains carry no data in functional mode, but their wires still form timed paths on ``clk``. A chain bit
leaves a lockup latch when the latch opens on the falling edge, 588.25 ps after the rising edge, and the next
scan flop takes it on the following rising edge. Each link therefore has half a period, and the level outside
the block takes part of it. The sender of ``scan_in`` has 200 ps after its falling edge, for its latch, buffer
and wire. The receiver of ``scan_out`` has 388.25 ps before the rising edge, which covers 58.25 ps of wire
and 330 ps for its buffer, wire, hold delay and setup. The minimum input delay of ``scan_in`` is half a
period, because a latch cannot change its output before its falling edge.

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
     - 200 MHz
   * - ``scan_in[15:0]``
     - ignored
     - Chain inputs, taken on every fifth ``test_clk`` edge in shift
   * - ``scan_out[15:0]``
     - not specified
     - Chain outputs, changing on the falling ``test_clk`` edge after the top group's edge

Shift mode holds ``scan_en`` at 1 and functional mode holds it at 0. In capture mode it is timed like a
data input. The tester changes ``scan_en`` no later than 2.0 ns after a ``test_clk`` edge, and the block
takes the new value at the enables of its scan flops, at its group clock gates and at the rotation by the
next edge. When ``scan_en`` falls, every scan group takes the next edge, which is
the capture edge. When it rises, the first shift edge belongs to the top group, and the rotation continues
from there. The partition's timing models are written in functional mode and carry no check on
``scan_en``, so a flat timing run is needed to see the whole path from the pin to a partition's flops.

There are 16 chains, balanced within 5% in length. Each runs from ``scan_in[n]`` through the partitions p0 to
p3 and the top to ``scan_out[n]``, and each bit moves one cell every five ``test_clk`` edges, so that no two
scan groups launch on the same edge in shift. The edge order is given in the Seafarer-VRF Interface, section
Test mode. In the placed design (run Both levels placed with the revised top) the chains hold 1,728 to 1,733
scan flops, so a full load takes 5 x 1,733 ``test_clk`` periods, about 43 µs.

The chain map lists each chain in shift order from ``scan_in`` to ``scan_out``. For every scan cell it gives
the level, the instance, the group clock and the polarity of the stored bit relative to ``scan_in``, because
every scan flop inverts. The lockup latch that ends each segment is listed in its place. The chains exist
only in the layout netlist. In RTL the scan ports are present, ``scan_in`` is not read and ``scan_out`` is 0.

Power
-----

The block has one supply, VDD, and its ground, VSS. M8 and M9 carry power only,
as a dense mesh over the whole block, and the chip routes no signal over the block on any layer. The block
expects its feed from bumps at a 50 µm pitch over its whole area, VDD and VSS alternating, landing on its
M9 mesh: each rail's bumps in rows 50 µm apart, VDD rows 5.11 µm above the south edge and every 50 µm
after, VSS rows 25 µm above those, with VDD columns at x = 38.364 µm and every 50 µm and VSS columns 25 µm
to their west. Every bump lands on an M9 strap of its rail, above an M8 strap of the same rail. The static
IR drop figures rest on one feed point a bump at these places. The static IR drop inside the block is at most 2.4% of the rail at the power of each workload, 1.5%
in the top's grid and 0.9% inside a partition, measured from the bumps. The chip's own drop above the bumps
is outside this budget. The partitions' supply pins are on M6 and are joined by the top, so
they are not seen by the chip.

Delivered views
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The block's layout with the partitions merged in
   * - LEF abstract
     - Outline, pins, obstructions and supply pins of the block and of ``vrf_part``
   * - Liberty
     - Timing models of the block and of ``vrf_part`` at SS, TT and FF
   * - Netlist
     - Gate-level Verilog of each level, with scan
   * - SPEF
     - Parasitics extracted from the routed layout of each level
   * - SDC
     - Constraints for func, shift and capture
   * - Chain map
     - As described under Test mode
   * - IR reports
     - Static drop in the functional and the shift workload

The views of both levels are built from their routed databases by ``make handoff``: the LEF abstract and
Liberty timing models at SS, TT and FF, each written in a session of its own, with the parasitics extracted
from the layout (run records Partition: slew, scan enable, grid and south-port hold, and Top: routed to GDS).
The GDS leaves the register file macro empty, because the macro has no layout. Figures in the views that rest
on the macro's typical-only timing view or on the estimated macro power are estimates.

Known deviations
----------------

``ahb_hreadyout`` is held low while the fabric's synchronized reset is asserted, from the assertion of
``hresetn`` until two ``hclk`` edges after its release. This is a deviation from the AHB-Lite rule that
HREADYOUT is high during reset. The block does it so that no transfer is accepted while the logic behind the
port is in reset. An interconnect that expects HREADYOUT high from a slave in reset must allow for it.

In capture, every scan group takes each ``test_clk`` edge together. The launch separation of 0.5 ns between
groups holds in shift only, and a capture edge switches all groups at once.

A core reset does not clear the register banks. Registers with a write pending at the reset are not
specified afterwards, so software treats every register as unknown after a core reset.
