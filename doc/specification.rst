Seafarer-VRF Specification
==========================

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD. It is built
in ASAP7 for an 850 MHz core clock and repeats in each of the GPU's 192 SIMDs. The sequencer sends it decoded
pairs of wave32 vector operations for 16 waves. The block queues the pairs per wave, issues the oldest ready
pair each cycle, reads its sources from the register banks and drives them onto six 256-bit operand slots
under each of four lane partitions. Results come back from the FMA pipes below each partition and from load
return, and are written into the banks with per-lane masking. The block sustains one legal pair per cycle.

The block is a top (``seafarer_vrf``) that holds four identical hardened partitions (``vrf_part``, instances
``u_part0`` to ``u_part3``). Partition k holds lanes 8k to 8k+7 of every wave. The block contains 66 SRAM
macros, 64 in the register banks and 2 in the pair buffer. The requirements estimate about 111,000 standard
cells as placed, and the counts measured so far are given in section Sizes and margins. The ports, registers
and the behaviour seen at them are given in the Seafarer-VRF Interface.

Register file
-------------

A wave has 32 lanes of 32 bits and owns 32 vector registers (v0 to v31). Each partition has four banks,
and each bank is built from four ``sram_1r1w_128x64`` macros, one per lane pair, so that one macro row holds
two lanes of one register. Register r of wave w lies in bank r[1:0] at row {w[3:0], r[4:2]}, at the same
bank and row in every partition. A bank has one read port and one write port per cycle. The write mask of a
macro is the exec mask of its two lanes with each bit repeated 32 times, which gives execute masking without
a read-modify-write.

Pairs
-----

A pair is one 128-bit word that holds an X and a Y operation. Each operation has an op code, a destination
register and up to three sources, and op code 0 means that there is no operation. The sources of an
operation with op code 0 are ignored. A source names a vector register, the scalar word of the pair, or
nothing. The sequencer resolves scalar and constant operands into the single scalar word before it sends the
pair, so a pair never needs two such values. One exec mask applies to both operations. The bit layout is
given in the Seafarer-VRF Interface, section Pair format.

Issue
-----

Each cycle the block reads at most one register from each bank. A register named by two sources is read
once. Scalar sources read no bank, and neither does a vector source that is a forward input in the
operation's crossbar cycle. A pair is legal when the sources that must read a bank name at most one register
in each bank, and a legal pair issues whole in one crossbar cycle. Destinations play no part in legality.

Stage D judges legality for the crossbar cycle in which the pair actually issues. A stall moves that cycle,
and a forward input can appear or pass in the meantime, so a stall can turn a legal pair into an illegal one
or the reverse.

An illegal pair is split. X issues first and Y follows in the next crossbar cycles, ahead of every other wave.
An operation whose own sources name two or three registers of one bank reads them over as many crossbar
cycles, the n-th distinct register of each bank, counted in source order (source 0 to 2), in the n-th cycle.
The slots already loaded hold their values. A forwarded source loads its slot in the cycle of its own read
group, in which it must be a forward input, and scalar sources load in the last cycle. The operation leaves
the south edge once, with its last read.

Both operations of a pair read the register state from before the pair. For Y of a split pair only the
writers older than the pair count, so Y never waits for the destination of its own X. X's result is written
six cycles after X's crossbar cycle at the earliest, and Y always reads its bank before that. An assertion in
the RTL checks this. The sequencer never pairs two operations that write the same register.

A source is ready when its producer's result is a forward input in the operation's crossbar cycle, or when
the producer's bank write closed on an earlier edge than the operation's bank read. A read and a write of one
row on the same edge return the old data, so every other cycle is not ready. A result forwards only to an
operation whose exec mask lies within the producer's, because the FMA pipes return nothing meaningful in
masked lanes. The exact readiness rule and the issue timing that follows from it are given in the
Seafarer-VRF Interface, section Issue and readiness.

Among the wave heads that are ready, stage S takes the pair that arrived first at the north port. A pair
keeps the age of its arrival when it becomes its wave's head, so a wave that has just issued does not fall
behind pairs that arrived after its next one.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - Stage
     - Cycle
     - Place
     - Work
   * - S
     - 0
     - top
     - Select of the ready head whose pair arrived first, over the 16 wave heads, with an age matrix
   * - D
     - 1
     - top
     - Read groups and split, bank rows, crossbar and forward selects, write slots
   * - F
     - 2
     - top to partition
     - Registered fan-out, one register copy per partition
   * - R
     - 3
     - partition
     - Row address at the macros, read on the closing edge
   * - E
     - 4
     - partition
     - Macro data, four forward inputs and the scalar through the 9:1 crossbar into the slot registers
   * - O
     - 5
     - partition
     - Slot registers drive the south edge

Selection to operands at the south edge takes six cycles, the most that the requirements allow. The FMA pipes
return a result FMA_LATENCY cycles after O, in cycle W, in which it is held in the partition's input
register. Each result is kept for one more cycle in a delayed register, so the X and Y results of an
operation are forward inputs in W and W+1, and the crossbar has nine inputs. A dependent in stage E during W
leaves the block in W+1, having been selected FMA_LATENCY+1 cycles after its producer. This is why the
select and the forward path must each fit in one cycle.

Stage S judges both operations of a candidate for the crossbar cycle S+4. Stage D judges each operation again
for its actual crossbar cycle and stalls while one is not ready. While stage D holds a pair over several
crossbar cycles, for a split pair or a multi-cycle read, stage S selects nothing.

Each wave keeps two heads in flops, and a pair that arrives for a wave with an empty queue goes straight to a
head. The refill read of the pair buffer for the selected wave is addressed from stage S, so that the wave's
next pair is a head two cycles later and one wave alone sustains one pair per cycle. The heads load over two
landing paths, one from the pair buffer and one for the arrival, so that a pair arriving for an empty queue
never waits behind a refill of another wave. With one path, a selected wave that read the pair buffer in
every cycle kept such pairs in the queue, and younger pairs of other waves were selected ahead of them. If stage S cannot carry
that path after synthesis, each wave gets a third head instead.

Bank writes
-----------

The top knows every in-flight destination and schedules every bank write, so the result ports carry data
only. When a result finds its bank taken in W, because X and Y write one bank or an older result is still
waiting, it is written later from the delayed register in W+1 or from the partition's two-entry write buffer
after that. Writes to one bank go oldest first, and a load-return entry takes a bank only in a cycle without
a result write to it. Results arrive in the order of their crossbar cycles, so the schedule for a crossbar
cycle is final once its pair is in stage D. The top computes it there and sends each write command to the
partitions one cycle before the write.

The select holds back a pair only when its results would find the write buffer full, and then takes the oldest
ready head that is not held. The count behind that check includes the pair in stage D, selected one cycle
earlier, whose arrivals are already fixed. The rule and a worked case are given in the Seafarer-VRF Interface,
section Write buffer hold.

Load returns and credits
------------------------

A load return carries its own wave, register, lane mask and 1,024 bits of data. The top registers it at the
north edge, in a slice above each partition, and the partition then holds it in its two-entry load-return
buffer until its bank has a free write slot. At most one load return is written per cycle, the oldest entry
first, and two load returns for one register are written in the order in which they arrived. A load return
is written only when no result for the same register of that wave is still in flight. Once an entry has
waited eight cycles from its loading, the select holds back the pairs that write its bank until it is
written, so it cannot starve.

Flow control uses credits. The block grants pair credits per wave and load-return credits. A pair's credit
returns after its last bank read, and a load return's credit after its write. The senders order their work by
these credits, so a load return never overtakes an older pair on its register and a younger pair never touches
a register before its load return has been accepted. A register is pending from that acceptance through the
cycle in which the block decides the load return's write, two cycles before the write closes, and the select
checks destinations as well as sources against pending registers. A pair selected after that decision reads
its bank after the write has closed. The credit counts, the ordering rules that the senders keep and the
grants after reset are given in the Seafarer-VRF Interface, section Credits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Level
     - Function
   * - ``pair_buffer``
     - top
     - Input capture, 16 queues of 8 entries in two ``sram_1r1w_128x64`` side by side, two heads per wave
   * - ``wave_select``
     - top
     - Select of the ready head that arrived first, with an age matrix in arrival order
   * - ``scoreboard``
     - top
     - Pending bits per wave, in-flight destinations with their masks, forward slots
   * - ``issue_ctrl``
     - top
     - Read groups, legality and split, crossbar and forward selects
   * - ``write_schedule``
     - top
     - Bank write slots, write-buffer use and the buffer-full hold, inside ``issue_ctrl``
   * - ``load_return``
     - top
     - Tracking of the load-return entries, their write decisions and the starvation hold, inside
       ``issue_ctrl``
   * - ``credit_return``
     - top
     - Credit grants after reset and credit returns, inside ``issue_ctrl``
   * - ``part_fanout``
     - top
     - Stage F registers, one copy per partition
   * - ``ahb_regs``
     - top
     - AHB-Lite slave, mode register and its handshake, counter snapshot
   * - ``perf_counters``
     - top
     - Seven 32-bit event counters
   * - ``test_clocking``
     - top
     - Shift rotation, scan group clock gates, clock mux selects
   * - ``bank_array``
     - partition
     - Sixteen macros, write data and masks, two-entry write buffer
   * - ``operand_xbar``
     - partition
     - 9:1 crossbar onto the six slots

Each partition also contains its boundary registers, slot registers, result registers with their delayed
copies and the load-return buffer. Macros, clock gates, clock multiplexers and synchronizers are used only
through the wrappers ``sram_1r1w_128x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.
Wide registers that load on an enable are built as ``gated_reg``, a register behind its own ``clock_gate``.

The sizing parameter is LANES, the lanes per partition, planned at 8 and accepted from 4 to 8. At L lanes a
pair issues every 8/L cycles, and the throughput figure counts pairs per issue slot of 8/L cycles. The first
synthesis put the partition at 20,533 cells, under the 24,000 estimated in the requirements (run Partition:
first synthesis and placement), so LANES is 8.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 48

   * - Clock
     - Edge
     - Period
     - Domain
   * - ``clk``
     - north
     - 1.1765 ns (850 MHz)
     - Issue, banks, crossbar, counters
   * - ``hclk``
     - west
     - 2.0 ns, asynchronous to ``clk``
     - AHB-Lite slave and mode register
   * - ``test_clk``
     - west
     - 5.0 ns (200 MHz)
     - Scan shift and capture

Setup uncertainty is 3% of each clock's own period and hold uncertainty is 10 ps. Timing is signed off at SS
(0.63 V, 100 C) and at FF in every mode, with 5% OCV and 10% on the macros, whose view is typical only. SLVT
cells are at most 32% of all cells, and hold buffers stay under 8% of the cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - func
     - 0
     - 0
     - ``clk`` and ``hclk``
   * - shift
     - 1
     - 1
     - Each group clock pulses on every fifth ``test_clk`` edge
   * - capture
     - 1
     - 0
     - Every group clock follows ``test_clk``

``rst_n`` resets the core domain, which is the top's ``clk`` logic and all four partitions. ``hresetn``
resets the fabric domain. Each reset is asserted asynchronously and released through ``reset_sync``, two
flops on its own clock, and every other flop uses a synchronous reset from that output because ASAP7 scan
flops have no reset pin. The fabric's flops take their reset from a registered copy of that output, while the
AHB outputs are gated by the output itself, so that the assertion of ``hresetn`` reaches no flop's data input
unregistered. The fabric sees the core's reset state only through a ``sync_2ff`` of ``rst_n`` on ``hclk``,
whose output decides the transfers, STATUS and the mode push, so that a core reset asserted at any time gives
one of the documented outcomes. Each partition has its own ``reset_sync`` and reports when it has left reset. In
test mode ``reset_sync`` passes its raw input through, so that the scan patterns control the resets.

The senders hold no credits after a core reset. The block grants them only once the synchronized reset has
ended in the top and in all four partitions and the core has taken the mode, so no pair or load return
arrives while the logic behind it is in reset. ``ahb_hreadyout`` is held low while the fabric's own
synchronized reset is asserted, so that no transfer is taken then.

The mode register lives in the fabric domain. The core pulls it by a toggle handshake through ``sync_2ff``
after every core reset and after every mode write, and a mode write completes only when the fabric sees the
core's acknowledgement. Until then the new value is held apart from the mode in force. The counters live in
the core domain, and a counter read requests a snapshot and waits for it. The snapshot register has no reset.
While the core domain is in reset, a transfer to a core-domain register gets an ERROR response. A fabric
reset returns the mode register to its default, which is pushed to the core ahead of any waiting mode write.
A handshake already under way when the fabric reset arrives is completed, because its request flops are
cleared only by the core reset.

The five scan groups are the top and each partition. In test mode ``clock_mux`` gives every flop and macro
its group clock, ``scan_clk_top`` or ``scan_clk_p0`` to ``scan_clk_p3``, each a ``clock_gate`` on
``test_clk``. In shift, a one-hot rotation on ``test_clk`` opens one group's gate per cycle in the order top,
p3, p2, p1, p0, so that every group shifts before the group that feeds it. Each group then shifts on every
fifth edge, a 25 ns period with 2.5 ns pulses, and groups launch on successive rising edges, a full
``test_clk`` period apart less their skew, at both corners. The rotation restarts at the top group whenever
``scan_en`` is low, so no bit is lost across a capture. In capture every gate is open and all groups take
each edge together. The rotation flops run on ungated ``test_clk`` and are not scan flops. In both test modes
the top's ``clk`` and ``hclk`` flops share ``scan_clk_top``, so the paths between them are timed and
hold-fixed there. Partition k's ``clk`` port is driven from its own multiplexer in the top, and the partition
sees one clock in every mode.

Scan
----

There are 16 chains. Chain n runs from ``scan_in[n]`` on the west edge through segment n of p0, p1, p2, p3
and the top to ``scan_out[n]`` on the west edge. Each level splits its scan flops into 16 segments that
differ by one flop at most. Each segment ends in a lockup latch (DLLx1_ASAP7_75t_R) on its own group clock,
transparent while that clock is low, so a segment's output changes on the falling edge. The partitions' scan
port budgets follow from that latch timing, and the top's last latches are placed next to the west edge.
Scan flops replace the plain flops after the floorplan and are stitched by location after global placement.
The two flops of each ``reset_sync`` have no scan twin and stay plain. The ASAP7 scan flop (SDFH) has only an
inverted output, so the chains invert. The RTL declares the scan ports and ties ``scan_out`` to 0.

In the routed design of the run Exact age order, the design faults of RTL 9558555, and the top laid out
again, the 16 chains hold 1,773 to 1,778 flops, 0.28% apart against the 5% limit.

Interfaces and budgets
----------------------

Port budgets count from the mean clock arrival at the port registers. Every block port has a buffer in the
top, including the south ports of the partitions, whose buffers sit in a strip of top rows along the south
edge. A partition's south ports take the block's budgets less that buffer and its wire. The partition's ports
to the top get half the clock period each way, except the load-return data, which the top registers at the
north edge and which therefore gets nearly the whole cycle. The requirements leave the budget of the credit
outputs open. They leave from flops and take an output delay of 530 ps, the same external share as the pair
inputs they pace, because both cross the same link to the sequencer. The budgets of every port are listed in
the Seafarer-VRF Integration Notes, section Port budgets.

Floorplan and clocking
----------------------

The die is 526.752 x 174.96 µm (3.01:1), sized for 48% utilization, counted as all standard cells of every
level plus all 66 macros over the core. The four partitions, each 125.424 x 103.68 µm, sit in a row 4.32 µm
above the south edge with channels of 7.776 µm between them, and span the core's width. Below them a strip
of top rows holds the buffers of the south ports. The top takes a strip 66.42 µm tall along the north edge. Its logic and both
pair-buffer macros sit at the centre, next to the pair pins, with the macros against the north edge, a
channel of 80.44 µm between them and 32.4 µm of rows under them. The load-return pins and registers for
partition k lie above partition k. The AHB and test pins are on the west edge, with the ``scan_in`` pins level
with the south strip. Section Sizes and margins derives these figures and the die's departure from 3:1.

Inside a partition data flows from north to south. Each lane pair is a column 30.672 µm wide that holds its
four macros, one per bank, as two facing pairs with their pin edges toward a logic channel. Below the macros
are the column's part of the crossbar, its slot registers and its south pins. Control from the top enters at
the middle of the partition's north edge and is registered once per column, because each select drives 256
bits. The slot and result registers sit at the south edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The south pins of a
partition, 2,074 of them, use M3 and M5.

The core clock enters at the north edge. Each partition's clock multiplexer stands in the top above that
partition's clock pin, so that the four partitions' clocks arrive within 10 ps of each other at FF. In a
partition the macro clock pins take an early branch of the tree, about 60 ps ahead of their neighbouring flops
at FF and about 120 ps at SS, so that every macro input meets its 50 ps hold requirement without hold buffers.
The top's two pair-buffer macros lead by only about 10 ps, as section Early macro clock explains. Stage F
crosses up to about 250 µm, from the top's centre to the far column of p0 or p3, and has a whole cycle for it.
Shift hold between neighbouring scan flops is fixed inside each group.

Power grid
----------

The partitions have M1 and M2 rails and sparse M5 and M6 straps, which leave most of those tracks to the
crossbar, with their supply pins on M6. The top joins them from M7 pairs every 11.1 µm, one pair over the
middle of each partition, under a dense M8 and M9 mesh. Sign-off's drop analysis draws a partition's current
from the middle of each of its M6 straps, so the pair there takes it straight up. The
mesh is fed from bumps at a 50 µm pitch over the whole block, VDD and VSS alternating, with the rows of
each rail 50 µm apart and the rails' rows 25 µm apart. M8 pairs repeat every 50/7 µm, so that a strap of the
bump's own rail runs under every bump row. M9, whose sheet resistance in sign-off is that of M7, carries the
current north and south from the bump rows, so each rail has an M9 strap every 10 µm, with a bump on every
fifth. A bump's pad, 20 µm square, joins the three M9 straps of its rail under it. Of the column places over the
M9 straps, VDD at x = 48.364 + 50n µm and VSS at x = 23.364 + 50n µm gave the least drop at the worst
partition, since the current of each partition rises along its middle and the nearest column of each rail
lies at most 23.4 µm from it. The top's north strip, where its clock, port and pair-head cells
draw most of its current, has M5 straps every 4.8 µm and M6 straps every 10.8 µm, as the partition's rows
do; its south strip, where the operand and result wires take nearly every M5 track, joins its rails to the
M7 straps by stacks alone. In the north strip the M7 pairs keep no stacks down to the rails, except in the rows
along the north edge and just under the macros' edge between them: the strip's M5 and M6 straps feed its
rails, and the stacks stood in the rows where the pair buffer's landing paths leave for the heads. No cell stands in the rows between a pair-buffer macro's top and the north edge,
whose rails the macro's own grid leaves fed from their ends. Static IR drop is
checked in two workloads, the full-rate functional run and the shift run. For analysis each SRAM draws 1.5 mW
at full activity and 0.1 mW idle. The macro's own Liberty charges internal energy on every clock edge, so
sign-off reads a run-time copy of it with the internal power removed and adds the figure above, 1.5 mW in the
functional configuration and 0.1 mW in the shift one. IR figures that rest on these macro figures are
estimates.

Sizes and margins
-----------------

The cell counts and the outline below are measured on the routed layouts of both levels, and each names the
run record that it comes from. Every figure of a routed level is from the clean make signoff of commit
8687014 (run Exact age order, the design faults of RTL 9558555, and the top laid out again), in which the
partition's layout is that of its RTL of commit e57fda5. Timing margins are planned estimates except for the
figures under Timing from layout.

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Level
     - Requirements estimate
     - Plan estimate
     - Synthesis
     - Layout
   * - ``vrf_part``
     - 24,000
     - 20,000 (3,800 flops)
     - 20,011
     - 28,438 routed
   * - ``seafarer_vrf``, own cells
     - 15,000
     - 22,000 (7,000 flops)
     - 45,056 (9,899 registers)
     - 66,879 routed
   * - Block
     - 111,000
     - 110,000
     -
     - 180,631

The partition's RTL has not changed since commit e57fda5. The block count takes the routed partition four
times and the routed top once, and leaves out tap and filler cells.

The partition synthesized at the plan's estimate and under the requirements'. Port buffers, repair, the clock
tree and hold buffers bring the routed partition 18.5% over the requirements' 24,000. The top synthesized at
3.0 times the requirements' estimate and 2.0 times the plan's, and routed at 4.5 times the requirements'.
In its first synthesis the largest groups were the AO32 multiplexers of the pair heads and the flops (run
Top: first synthesis and die size), the heads' second landing path added about 2,900 cells, and the exact
age ranks, closed up after every select, about 3,650. The top is synthesized at a trade-off of period for
cells, which keeps it at 44,877 cells without buffers and ties under the size check's 45,000. The block as
laid out is 1.6 times the requirements' 111,000 cells, and about 51,900 of the 69,600 cells over that figure
are in the top.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Content
     - Area (µm²)
     - Basis
   * - 66 macros of 8.36 x 33.6 µm
     - 18,539
     - macro LEF
   * - Four routed partitions, 4 x 4,217
     - 16,868
     - measured
   * - Routed top cells, including a buffer on each of 9,633 port bits
     - 9,176
     - measured
   * - Total
     - 44,583
     -

The measured rows come from the project's floorplan check on the final DEFs of both levels, which counts tap
cells too, and the total fills 48.8% of the core of 91,294 µm².

The die's shape of 3:1 sets the width, and the row of partitions fills it. Four partitions with three
channels of 7.776 µm span the core, so each partition is 125.424 µm wide and holds four lane-pair columns of
30.672 µm inside margins of 1.08 µm. The height is the south strip of 3.78 µm (14 rows), the partitions'
103.68 µm and the north strip's 66.42 µm, 173.88 µm in all. Margins of 0.864 µm at the west, 0.846 µm at
the east and 0.54 µm at the top and bottom give the die of 526.752 x 174.96 µm, 3.01:1 and 92,161 µm².
The die was sized for 48% on contents of 43,913 µm², and the contents above fill 48.8% of its core. The
floorplan check accepts 48% within 1.5 points and an aspect ratio from 2.8 to 3.2.

The north strip sets the partitions' height. Each pair-buffer macro stands on the 2.16 µm grid just below
the core's north edge, from 140.4 µm to 174.0 µm in y, which leaves 32.4 µm of rows between the partitions
and the macros. The macros block M2 to M4, and those rows carry the east-west wires from the issue logic at
the centre past the macros to the far partitions. On the first 3:1 die the partitions were 112.32 µm tall
and those rows 21.6 µm: the horizontal layers overflowed by 27 to 55 in the gcell column of an M7 strap pair
beside the right macro, and with the partitions centred on a die of 526.752 x 174.42 µm detailed routing
stalled at 1,112 violations round the macros. The die was then made 185.22 µm tall (2.67:1) for a while.
The partitions now give up the height instead. At 105.84 µm the rows under the macros were 30.24 µm and
the top, with the second landing path of the pair buffer, overflowed by 2,936 in global routing at the
macros' outer edges; at 103.68 µm it routed globally, and detailed routing closed once the M7 pairs of the
north strip lost their stacks down to the rails (record 2026-12-21-13).

The channel between the two macros is 80.44 µm, eight M7 pitches of 11.1 µm less a macro width, so that the
core's M7 pairs run over the middle of each macro and through the channel, since a pair beside a macro edge
with its stack down to the M2 rails left shorts that the router could not mend. The north pin row, 145 pins
at 0.108 µm, stands over the channel's middle, so that no pin is above a macro, where its wire would have to
run along the north edge to get round the macro. With a channel of 11.232 µm about 50 pins stood above the
macros, and the first global route on the taller die overflowed by 588. The pair heads, the readiness logic
and the head multiplexers spread over about 190 µm round the macros. With the exact age order of the
present RTL, the channel of 24.04 µm used until then left the east-west wires between them crowded in the
rows under the west macro, where detailed routing stopped at 12,650 violations, and with a channel of
80.44 µm the top routed with no violations (record 2026-12-23-18). The pairs stand over the partitions'
middles (section Power grid), and each macro carries a pair of its own. In the north strip the pairs keep
no stacks down to the rails except along the north edge and just under the macros, and a stack that goes
takes its V6 cut and M6 pad with it. Left hanging from the pair in every row, those took M6 tracks along
every pair, and the pair beside the west macro was the one column that global routing could not clear
(record 2026-12-23-18).

The partitions' edges, the column pitch and the back edge of every macro lie on multiples of 0.144 µm in x,
where the M3 and M5 tracks repeat, and on multiples of 2.16 µm in y, where the M4 tracks and the rows of both
levels meet. At other x offsets the router put vias onto macro pins whose M4 enclosure broke spacing to the
macro's own supply bars, and left hundreds of violations that it could not mend (run Partition: clock tree,
routing and GDS).

The plan's first outline of 476 x 159 µm, with partitions of 114 x 117 µm, assumed 17,700 µm² of cells and
was too small once the top came in at over twice its estimate.

The density is not even. A partition holds 4,494 µm² of macros and 4,258 µm² of routed cells in a core of
115.344 x 110.16 µm, which is 68.9%. The north strip of 493.344 x 68.04 µm holds the two pair-buffer macros
and nearly all of the top's 7,858 µm² of cells, under a quarter of its area. The channels keep no rows.

North strip
~~~~~~~~~~~

The pair-buffer macro is 8.36 µm wide and 33.6 µm tall, with its pins on M4 along one long edge. M4 runs
horizontally, so the macro must stand upright with that edge vertical. Turned by 90 degrees its M4 pins
would lie along a horizontal edge, parallel to their own tracks, and could not be reached. The two macros
face each other across their channel.

About 928 nets from the issue logic at the centre to the far partitions cross the macros' span. With 2.2 µm
of rows under the macros global routing overflowed by 41,432, peaking at 695% beside them, and with 15.1 µm
by 470 (run Top: global routing does not close). The rows that the final die leaves there are derived under
Die outline.

South strip
~~~~~~~~~~~

The four partitions have 8,296 south ports, and each needs a buffer in the top. At 0.073 µm² per buffer that
is about 606 µm². The strip between the core's south edge and the partitions is 3.78 µm tall, and the
partitions' halo of 0.54 µm leaves 3.24 µm (12 rows) for the buffers. That is 1,598 µm² over the whole
width, so the strip was planned 38% full, and a routed trial of the top used 30.6% of its rows. Each south port
is placed directly under the partition pin that it serves, so that its net crosses the strip vertically.
While the two were not aligned, the south nets ran along the strip and global routing overflowed there by
250,000 to 730,000 (run Top: global routing does not close).

The strip is not a placement region of its own. Buffers that a later repair adds never join a region's
group, so the hold buffers of the south ports were placed outside it, up to 113 µm from their pins. The port
buffers stay at their pins through their connections instead (run Top: routed to GDS).

Columns and channels
~~~~~~~~~~~~~~~~~~~~

Four macros side by side would need 33.4 µm, more than a column, so each column stacks two facing pairs. A
facing pair takes 16.72 µm, and the column of 30.672 µm leaves a logic channel of 13.952 µm between the two
macros. The column pitch is the largest multiple of 0.144 µm that fits four columns into the partition's
core width of 123.228 µm. The two pairs take 67.2 µm at the top of the core's 101.52 µm height and leave
31.32 µm for the crossbar, slot and result registers. The channels between partitions are 7.776 µm,
within the 8 µm limit. The partitions do not connect to each other and every connection from the top enters
a partition from the north, so the channels carry wires alone and keep no rows.

South pins and layers
~~~~~~~~~~~~~~~~~~~~~

A partition has 2,074 south ports: 1,562 operand outputs (two valids, two 6-bit op codes, a 4-bit wave, an
8-bit mask and six 256-bit slots) and 512 result inputs. Pins on a horizontal edge need vertical layers, and
the partition's are M3, at a 36 nm pitch, and M5, at 48 nm. Across the partition's core width, M5 has
2,403 tracks, and the pins alone would take 86% of them. Split about evenly, the pins take
32% of the 3,204 M3 tracks and 43% of the M5 tracks.

Stage E slack
~~~~~~~~~~~~~

At SS a macro read gives data 240 ps after the macro clock, that is 218 ps from its typical-only view derated
by 10%. The period of 1,176.5 ps less 35 ps of setup uncertainty and the access time leaves about 900 ps for
the 9:1 crossbar and the slot register's setup. Those are estimated at about 300 ps, which leaves about
600 ps of slack in stage E. The early macro clock adds about 120 ps to this at SS.

Early macro clock
~~~~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold at every corner. Fixing that with buffers would take two hold buffers
on each of about 9,500 macro inputs, about 1,110 µm² of HB1xp67. The allowance is 8% of the cell area. For the
23,100 µm² of cells of the placed block (run Both levels placed with the revised top) that is about
1,850 µm², so the buffers alone would use 60% of it. The macro clock pins therefore take an early branch of the tree instead.
It is set to 60 ps at FF, where hold is hardest, which gives about 120 ps at SS because clock insertion delay
roughly doubles between the corners. The early clock takes the same 120 ps from stage R and from the write
path at SS, and both keep over 700 ps of slack. In the routed partition the macro branch leads the registers
by 53.0 to 85.1 ps at FF and 65.9 to 99.0 ps at SS (run Partition: slew, scan enable, grid and south-port
hold).

The top's two pair-buffer macros are the exception. They take their read address from the select in stage S,
the deepest logic of the block, so an early clock there would cost setup on the block's longest path. Their
branch aims at a lead of 10 ps, and hold at their inputs is left to repair. In the routed top they lead
the registers by 5.8 to 6.4 ps at FF and 4.4 to 5.0 ps at SS (run Top: routed to GDS).

Timing from layout
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Level
     - Mode
     - Setup WNS
     - Hold WNS
     - Run
   * - ``vrf_part``
     - func
     - +4.5 ps SS, +110.5 ps FF
     - +17.9 ps SS, +7.4 ps FF
     - Reference registers of the port delays, and the clean make signoff
   * - ``vrf_part``
     - shift
     - +1,408.6 ps SS
     - +17.9 ps SS, +7.4 ps FF
     - the same
   * - ``vrf_part``
     - capture
     - +559.8 ps SS
     - +17.9 ps SS, +6.9 ps FF
     - the same
   * - ``seafarer_vrf``
     - func
     - +43.7 ps SS, +115.8 ps FF
     - +23.8 ps SS, +3.1 ps FF
     - Exact age order, the design faults of RTL 9558555, and the top laid out again
   * - ``seafarer_vrf``
     - shift
     - +249.3 ps SS
     - +23.8 ps SS, +3.1 ps FF
     - the same
   * - ``seafarer_vrf``
     - capture
     - +249.3 ps SS
     - +23.8 ps SS, +3.1 ps FF
     - the same

All figures are sign-off's own timing of the routed level, the top with the partitions as their timing
views. The partition's rows are from the clean make signoff of commit 4098f39 and were repeated, on the same
layout, by that of commit 8687014; the top's rows are from the clean make signoff of commit 8687014. Neither
level has total negative slack in any mode or router violations. The block timed flat, both levels'
netlists and parasitics together, meets setup with +43.0 ps at SS and hold with +3.1 ps at FF in the
functional mode and +0.1 ps in the test modes. The scan ports of
both levels meet the functional budgets that follow from the lockup latch.

Stagger separation
~~~~~~~~~~~~~~~~~~

Launch edges of different scan groups must be at least 0.5 ns apart at the flops, at both corners. A stagger
made of delay cells alone cannot do this. A delay cell is about 2.0 times slower at SS than at FF (HB4xp67, 67
ps against 34 ps at light load), and OCV makes that 2.2. Gaps of 0.5 ns at FF therefore grow to 1.1 ns at SS,
and five such gaps need 5.5 ns within one 5 ns period. The rotation launches the groups on successive rising
edges of ``test_clk`` instead, 5 ns apart at every corner less the skew between the group trees, which may
therefore be as large as 4.5 ns. On the routed layouts of commit 8687014 the groups launch at least 4,830.9 ps
apart (run Exact age order, the design faults of RTL 9558555, and the top laid out again).

Scan output in capture
~~~~~~~~~~~~~~~~~~~~~~

``scan_out`` changes when the top's last lockup latch opens, on the falling edge of ``scan_clk_top``
2.5 ns after its rising edge. In capture the period is 5.0 ns, the output delay is 2.0 ns and the setup
uncertainty is 0.15 ns. That leaves 2.85 ns from the rising edge, or about 0.35 ns after the falling edge for
the latch and the wire to the pin. The top's last latches are placed next to the west edge for this reason.

IR budget
~~~~~~~~~

The limit is 3% of the rail at 1.25 times the workload power. Static drop is linear in current, so this is
2.4% at the power that sign-off measures. It is shared as 1.5% for the top's grid, from the bumps down to the
partitions' M6 pins, and 0.9% inside a partition.

Macro power
~~~~~~~~~~~

The macro's Liberty charges 1.345 pJ on each edge of both its clocks. At 850 MHz that is
4 x 1.345 pJ x 850 MHz, or 4.6 mW a macro, three times the 1.5 mW that the requirements give for full
activity. Sign-off therefore reads a copy of that Liberty with the internal power removed and adds the
requirements' figure for each macro.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Modes
     - Clocks
   * - partition
     - func, shift, capture
     - ``clk``, at 1.1765, 25.0 and 5.0 ns by mode
   * - top
     - func, shift, capture
     - ``clk``, ``hclk``, ``test_clk``, ``scan_clk_*``

The partition is hardened once and placed four times. It is tested where it stands, as ``u_part0`` inside the
top's testbench. The throughput figure is ``bench_pair_rate``, which the sustained run prints as
``FIGURE pair_rate`` and which must be at least 0.95. Each level has a second configuration for the shift
workload, with the shift run as its power workload. The project's own scripts measure utilization, channel
widths, SLVT share, hold-buffer area, chain balance, stagger separation and flat timing across the hierarchy.
