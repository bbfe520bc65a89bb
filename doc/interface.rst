Seafarer-VRF Interface
======================

The block takes decoded pairs and load returns at its north edge and returns credits to their senders there.
Under each partition the south edge drives operands to that partition's FMA pipes and takes their results.
The west edge carries the AHB-Lite slave on the fabric clock and the test pins. All data ports are
synchronous to one clock, ``clk`` for the north and south edges and ``hclk`` for AHB-Lite. The resets and
``test_mode`` are asynchronous.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Name
     - Value
     - Meaning
   * - LANES
     - 8
     - Lanes per partition
   * - PARTS
     - 4
     - Partitions
   * - WAVES
     - 16
     - Waves
   * - VREGS
     - 32
     - Vector registers per wave
   * - BANKS
     - 4
     - Register banks per partition
   * - FMA_LATENCY
     - 5
     - Cycles from O, when operands leave the south edge, to W, when the result is in the partition's input
       register
   * - SLOT_W
     - 256
     - Width of an operand slot or result port, LANES x 32

Lane i of a wave (0 to 31) is lane i mod 8 of partition i/8. In every slot and result port of a partition,
lane j of that partition occupies bits [32j+31:32j]. In ``lr_data`` lane i of the wave occupies bits
[32i+31:32i], and bit i of ``lr_mask`` and of the exec mask belongs to lane i.

Pair format
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Bits of ``pair_data``
     - Field
     - Meaning
   * - [5:0]
     - xop
     - X op code, passed to the FMA pipes, 0 for no X operation
   * - [11:6]
     - yop
     - Y op code, 0 for no Y operation
   * - [16:12]
     - xdst
     - X destination register
   * - [21:17]
     - ydst
     - Y destination register
   * - [28:22]
     - xsrc0
     - X source 0
   * - [35:29]
     - xsrc1
     - X source 1
   * - [42:36]
     - xsrc2
     - X source 2
   * - [49:43]
     - ysrc0
     - Y source 0
   * - [56:50]
     - ysrc1
     - Y source 1
   * - [63:57]
     - ysrc2
     - Y source 2
   * - [95:64]
     - scalar
     - The scalar word of the pair, which also carries any constant
   * - [127:96]
     - exec
     - Exec mask of both operations, bit i for lane i

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Source bits
     - Kind
     - Slot value
   * - [6:5] = 0
     - none
     - Not specified
   * - [6:5] = 1
     - vector register [4:0]
     - The register's value in each lane
   * - [6:5] = 2
     - scalar
     - The scalar word in every lane
   * - [6:5] = 3
     - none
     - Not specified

An operation with a nonzero op code is valid and always writes its destination, in the lanes of the exec
mask. The sources and destination of an operation with op code 0 are ignored. A pair with both op codes 0 is
legal and issues as an empty pair. It returns its credit and nothing leaves the south edge. The sequencer
never sends a pair whose X and Y write the same register.

Ports
-----

The budgets and electrical loads of the ports are given in the Seafarer-VRF Integration Notes, section Port
budgets.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, asynchronous assertion
   * - ``pair_valid``
     - 1
     - in
     - A pair is presented in this cycle
   * - ``pair_wave``
     - 4
     - in
     - Wave of the pair
   * - ``pair_data``
     - 128
     - in
     - The pair
   * - ``lr_valid``
     - 1
     - in
     - A load return is presented in this cycle
   * - ``lr_wave``
     - 4
     - in
     - Wave of the load return
   * - ``lr_reg``
     - 5
     - in
     - Destination register
   * - ``lr_mask``
     - 32
     - in
     - Lanes to write
   * - ``lr_data``
     - 1024
     - in
     - Data, 32 bits per lane
   * - ``credit_pair_valid``
     - 1
     - out
     - One pair credit for wave ``credit_pair_wave``
   * - ``credit_pair_wave``
     - 4
     - out
     - Wave of the pair credit, meaningful only with ``credit_pair_valid``
   * - ``credit_lr``
     - 1
     - out
     - One load-return credit

South edge, under partition k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports are repeated for k = 0 to 3, with the names written out (``opnd_p0_xvalid`` to ``res_p3_y``).

.. list-table::
   :header-rows: 1
   :widths: 32 10 8 50

   * - Port
     - Width
     - Dir
     - Description
   * - ``opnd_pk_xvalid``
     - 1
     - out
     - The X operation leaves in this cycle
   * - ``opnd_pk_yvalid``
     - 1
     - out
     - The Y operation leaves in this cycle
   * - ``opnd_pk_xop``
     - 6
     - out
     - X op code, meaningful only with ``opnd_pk_xvalid``
   * - ``opnd_pk_yop``
     - 6
     - out
     - Y op code, meaningful only with ``opnd_pk_yvalid``
   * - ``opnd_pk_wave``
     - 4
     - out
     - Wave of the pair
   * - ``opnd_pk_mask``
     - 8
     - out
     - exec[8k+7:8k]
   * - ``opnd_pk_x0``, ``_x1``, ``_x2``
     - 256 each
     - out
     - X sources 0 to 2
   * - ``opnd_pk_y0``, ``_y1``, ``_y2``
     - 256 each
     - out
     - Y sources 0 to 2
   * - ``res_pk_x``
     - 256
     - in
     - X result
   * - ``res_pk_y``
     - 256
     - in
     - Y result

West edge, AHB-Lite
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Width
     - Dir
     - Description
   * - ``hclk``
     - 1
     - in
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - Fabric reset, active low, asynchronous assertion
   * - ``ahb_hsel``
     - 1
     - in
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - Write when 1
   * - ``ahb_hsize``
     - 3
     - in
     - Transfer size, which must be 2 (word)
   * - ``ahb_hburst``
     - 3
     - in
     - Ignored
   * - ``ahb_hprot``
     - 4
     - in
     - Ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - The previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - 32
     - out
     - Read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - The transfer in its data phase completes in this cycle
   * - ``ahb_hresp``
     - 1
     - out
     - 0 for OKAY, 1 for ERROR

West edge, test
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Width
     - Dir
     - Description
   * - ``test_clk``
     - 1
     - in
     - Test clock, 200 MHz
   * - ``test_mode``
     - 1
     - in
     - 1 selects the scan group clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - 1 shifts, 0 captures, and it must be 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - Chain outputs

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value
   * - ``opnd_pk_xvalid``, ``opnd_pk_yvalid``
     - 0 from the first ``clk`` edge after ``rst_n`` is asserted until the first operation leaves after the
       reset
   * - ``credit_pair_valid``, ``credit_lr``
     - 0 from the first ``clk`` edge after ``rst_n`` is asserted until the grants begin
   * - ``ahb_hreadyout``
     - 0 while the fabric's synchronized reset is asserted
   * - ``ahb_hresp``
     - 0 while the fabric's synchronized reset is asserted

Every other output is meaningful only with its valid, or in a data phase for ``ahb_hrdata``, and is not
specified otherwise. ``scan_out`` is meaningful only in test mode.

Cycle relations
---------------

The stages of one crossbar cycle are named S, D, F, R, E, O and W. Only O and W are seen at the block's
ports, and the other stages are named so that the rules below can be stated.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle
     - Seen as
   * - S
     - s
     - The pair is selected from its wave's head
   * - D
     - s+1
     - The pair's reads, selects and write slots are decided
   * - F
     - s+2
     - The issue bundle is on the ports of every ``vrf_part``
   * - R
     - s+3
     - The bank read closes at the end of this cycle
   * - E
     - s+4
     - The crossbar loads the slot registers at the end of this cycle
   * - O
     - s+5
     - ``opnd_pk_*`` carry the operation
   * - W
     - O + FMA_LATENCY
     - The result is in the partition's input register, and is a forward input in W and W+1

Operands
~~~~~~~~

In cycle O, ``opnd_pk_xvalid`` is 1 exactly when an X operation leaves, and ``opnd_pk_yvalid`` exactly when
a Y operation leaves. Each valid operation leaves exactly once, in the same cycle under all four partitions.
Slot x<i> carries X source i and slot y<i> carries Y source i. A vector source carries, in every lane of the
exec mask, the value that the register holds after every earlier operation and load return of the wave in
program order, and before the pair itself. A scalar source carries the scalar word in every lane. Lanes
outside the exec mask, slots of kind none and the slots of an operation that is not valid are not
specified.

Results
~~~~~~~

The FMA pipes return the X result of an operation on ``res_pk_x`` and the Y result on ``res_pk_y``. They
drive the ports during cycle W-1, which is O+4, and the block samples them on the edge that begins W. In
every other cycle the result ports are ignored, and so are the lanes outside the exec mask. The result ports
carry data only, because the block keeps each operation's destination itself.

Issue and readiness
-------------------

Order
~~~~~

The pairs of one wave are selected in the order in which they arrived. The operations of one wave leave the
south edge in pair order, with X before Y when a pair is split. Among the waves whose head pair is ready, the
select takes the pair that was presented on ``pair_valid`` first. A head held back by the write buffer hold or
by the hold for a waiting load return is left out, so the oldest ready head that is not held is selected. A
pair keeps the age of its arrival when it becomes its wave's head, however long it waited in the queue behind
older pairs of its wave. A pair presented in cycle P is its wave's head, and can be selected, at the latest
from the later of P+2 and the second cycle after its wave's previous pair is selected. The order across waves affects only
timing, because every operand value is fixed by program order within its own wave.

Legality and split
~~~~~~~~~~~~~~~~~~

Legality is judged for the crossbar cycle in which the pair issues. In that cycle a vector source that is
taken from a forward input (rule 1 of section Readiness) reads no bank. For each bank, the distinct registers
that the remaining vector sources of X and Y read from it are counted. A register named by two sources counts
once, and scalar sources and sources of kind none count nothing. The pair is legal when no bank has more than
one, and a legal pair leaves in one cycle with both of its valid operations. A stall moves the crossbar cycle,
and legality is then judged again for the new cycle.

An illegal pair is split. X leaves first, alone, and Y leaves alone in a later cycle. No operation of another
pair leaves between them. After a split, an operation whose own sources name k distinct vector registers of
one bank (k = 2 or 3) is read over k crossbar cycles, the n-th distinct register of each bank, counted in
source order (source 0 to 2), in the n-th cycle, and leaves once, in the last of them. Each vector source of
such an operation is taken in the cycle of its own read group, from its bank or from a forward input, and a
scalar source in the last cycle. A pair with such an operation is legal only when forwarding leaves at most
one register to read in each bank. When MODE.SPLIT_ALL is 1, every pair with two valid operations is split.

Readiness
~~~~~~~~~

An operation is in flight as a writer of its destination from its crossbar cycle until its bank write closes.
A vector source (w, r) of an operation whose crossbar cycle is E is ready when one of these holds:

1. The youngest in-flight writer of (w, r) has its result as a forward input in E, which is its W or W+1,
   the operation's exec mask lies within the writer's exec mask, and MODE.NO_FORWARD is 0.
2. The bank write of the youngest in-flight writer of (w, r) closes at the end of cycle E-2 or earlier.
3. (w, r) has no in-flight writer and no pending load return.

A source or a destination whose register has a pending load return is never ready. For Y of a split pair, only
the writers older than the pair count, so Y never waits for its own X and always reads the value from before
the pair. A pair is selected only when its operations are ready for the crossbar cycle S+4. For an operation
read over several crossbar cycles, every vector source is judged for S+4, whatever its read group, and stage D
judges each later read group again in its own cycle. Stage D checks each operation again for its actual
crossbar cycle, and while one is not ready no crossbar cycle is issued and no other pair is selected.

Dependent timing
~~~~~~~~~~~~~~~~

Let a producer leave in cycle O, let its result be written to its bank in cycle Wr (Wr is W or later), and
let a dependent that reads the result leave in cycle O+d.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - d
     - Source of the value
     - Ready when
   * - 5 or less
     - none
     - Never, because the result has not arrived
   * - 6
     - result register
     - Forwarding is allowed (rule 1)
   * - 7
     - delayed register
     - Forwarding is allowed (rule 1)
   * - 8 or more
     - bank
     - Wr is at most O+d-3, which for Wr = W means d of at least 8

A dependent that waits at its wave's head with no other hazard and nothing older ready leaves at d = 6.
When forwarding is not allowed, because the masks do not nest or MODE.NO_FORWARD is 1, the earliest is
d = 8 + (Wr - W). A dependent that reads the X and the Y result of a split producer, which arrive a cycle
apart, is ready only in the cycle when the X result is in the delayed register and the Y result in the result
register, or from the bank once both writes have closed.

Bank writes
-----------

Every bank takes at most one write per cycle. The items waiting for a bank are written in this order:

1. write-buffer entries, the older first,
2. the delayed X result, then the delayed Y result,
3. the X result, then the Y result,
4. a load-return entry.

A result that is not written in W is in the delayed register in W+1. If it is not written in W+1 either, it
moves into a free write-buffer entry at the end of W+1. This order keeps the writes of each register in
program order, so the youngest value remains. A write uses the exec mask of its
pair, or ``lr_mask`` for a load return, and leaves the other lanes of the register unchanged.

Write buffer hold
~~~~~~~~~~~~~~~~~

For bank b, let A_b(t) be the number of results that arrive in cycle t (their W) with a destination in bank
b, and let R_b(t) be the number of those results that are still unwritten after cycle t::

    R_b(t) = max(0, R_b(t-1) + A_b(t) - 1)

    write-buffer entries in use at the end of t+1 = sum over b of max(0, R_b(t) - 1)

The select keeps R_b for the arrivals of every crossbar cycle up to and including the one of the pair in
stage D, adds the arrivals of each ready head, and holds a head back when the write buffer would need more
than its two entries. The pair in D was selected one cycle earlier than the heads that are judged and must be
counted, or a result is lost.

For example, take one wave with four legal pairs A0 to A3, each writing two registers of bank 0, and nothing
else in the block. A0, A1 and A2 leave in consecutive cycles, and their results arrive in W0, W0+1 and W0+2.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Cycle t
     - A_0(t)
     - R_0(t)
     - Entries in use at the end of t+1
   * - W0
     - 2 (A0)
     - 1
     - 0
   * - W0+1
     - 2 (A1)
     - 2
     - 1
   * - W0+2
     - 2 (A2)
     - 3
     - 2
   * - W0+3
     - 0
     - 2
     - 1
   * - W0+4
     - 2 (A3)
     - 3
     - 2

Had A3 followed A2 directly, its results would arrive in W0+3 and the write buffer would need three entries
at the end of W0+4. A3 is therefore held for one cycle and leaves two cycles after A2, CNT_HOLD_WBUF counts
one cycle, and bank 0 takes the eight results in the eight cycles from W0. A check that left out the pair in
D would see only A0 and A1 when judging A3, find room and let A3 go.

Load returns
~~~~~~~~~~~~

A load return presented in cycle L is accepted in L. The load return is registered at the end of L and
loaded into a free entry of the load-return buffer at the end of L+1. An entry is written to its bank in a
cycle in which that bank has no result write and no result for (w, r) is in flight. At most one load return
is written per cycle, the oldest entry first, so two load returns for the same register are written in the
order in which they arrived. For different registers the order is free.

The register (w, r) is pending from L through the cycle in which the block decides the entry's write, two
cycles before that write closes. A pair that names it can be selected from the next cycle. A pair presented
from L+1 on sees it pending, and a pair selected after the decision reads its bank after the write has
closed.

Once an entry has waited eight cycles since it was loaded, the select holds back every pair that writes its
bank until the entry is written. This hold is counted in CNT_HOLD_WBUF (section Registers).

Credits
-------

After a core reset the block grants no credit until its synchronized reset has ended in the top and in all
four partitions and the core has taken the mode. It then grants eight pair credits to each wave, one per
cycle on ``credit_pair_valid`` with ``credit_pair_wave``, and two load-return credits, one per cycle on
``credit_lr``. The two wires run side by side. The order of the waves in the grants is free.

A credit seen in cycle c may be used from cycle c+1. A pair's credit returns after the bank read of its last
crossbar cycle has closed, so in its last E cycle or later. An empty pair has no crossbar cycle, and its
credit returns as if it had one, in the third cycle after its stage D or later. A load return's credit returns
when its bank write takes place or later. When more credits are due than a wire can carry, they wait and leave
one per cycle in an order that is free. Once every pair has left and every load return has been written, the
senders again hold eight pair credits for each wave and two load-return credits.

The senders keep these rules. The block's behaviour when one of them is broken is not specified.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Sender obligation
   * - 1
     - A pair is presented only with a credit for its wave, and a load return only with a load-return credit.
   * - 2
     - A load return for register r of wave w is presented only after every pair of wave w that precedes the
       load in program order has returned its credit.
   * - 3
     - A pair of wave w that follows a load to r in program order and reads or writes r is presented no
       earlier than the cycle after that load return.
   * - 4
     - X and Y of one pair never write the same register.
   * - 5
     - A core reset voids every credit. From the assertion of ``rst_n`` the senders hold none, and present
       nothing until new grants arrive.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A read and a write of one row of one bank on the same edge
     - The read returns the old data. The reader is not ready in that cycle unless it is older than the
       write, as Y of a split pair reading its own X's destination is, so the old data is the right value.
   * - Two sources of one pair name one register
     - It is read once and counts once toward legality. Both slots carry the value.
   * - One operation reads two or three registers of one bank
     - If forwarding leaves at most one of them to read in the pair's crossbar cycle, the pair leaves whole.
       Otherwise the pair is split, the reads take two or three crossbar cycles, and the operation leaves
       once, with the last.
   * - X and Y read different registers of one bank
     - The pair is split, unless one of the two registers is taken from a forward input in the pair's
       crossbar cycle.
   * - Y of a split pair reads X's destination
     - Y carries the value from before the pair.
   * - X and Y write one bank, or results and a load return meet at one bank
     - One write per cycle in the order of section Bank writes, with the write buffer hold keeping every
       result. Each register ends with its youngest value.
   * - Two in-flight writes to one register of a wave
     - Both are allowed and written in program order. Readers see the youngest writer only.
   * - A load return and an older pair on one register
     - The older pair reads the old value, because it returned its credit before the load return came. A
       result of the older pair is written before the load return, so the loaded data remains.
   * - A load return and a younger pair on one register
     - The younger pair waits while the register is pending. It reads the loaded data, and its own result
       is written after the load return.
   * - Two load returns for one register
     - Written in arrival order, so the later data remains in the lanes of its mask.
   * - Load returns and results for one bank in every cycle
     - The load return is written at the latest after the eight-cycle hold has drained the results ahead
       of it.
   * - A dependent whose mask does not lie within its producer's
     - It is not forwarded and waits for the bank write.
   * - Several waves ready in one cycle
     - The pair that arrived first is selected, counted from its arrival at the north edge and not from
       the cycle in which it became a head. Values are the same in any order.
   * - A MODE write while pairs are in flight
     - Pairs selected after the core takes the new mode use it. A pair selected in the cycle before the
       core applies a new mode may use either value of each bit. The mode changes timing and counts only,
       never a value.
   * - AHB transfers during either reset, a MODE write or counter read meeting a core reset, credits across
       resets
     - As given in section Resets.

Registers
---------

The AHB-Lite slave is in the fabric domain. Its registers are 32 bits wide and are accessed by word only.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5EAF0001
     - Block identifier
   * - 0x004
     - MODE
     - RW
     - 0x00000004
     - Mode in force
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - Core and mode handshake state
   * - 0x100
     - CNT_CYCLES
     - RO
     - 0
     - Core cycles
   * - 0x104
     - CNT_PAIRS
     - RO
     - 0
     - Pairs whose last crossbar cycle stage D has issued, empty pairs included
   * - 0x108
     - CNT_SPLITS
     - RO
     - 0
     - Pairs issued over more than one crossbar cycle
   * - 0x10C
     - CNT_FORWARDS
     - RO
     - 0
     - Operand slots loaded from a forward input, one count per slot
   * - 0x110
     - CNT_LR_WRITES
     - RO
     - 0
     - Load returns written
   * - 0x114
     - CNT_HOLD_WBUF
     - RO
     - 0
     - Cycles in which stage S could select and at least one head that was otherwise ready was held back
       by the write buffer hold or the hold for a waiting load return
   * - 0x118
     - CNT_IDLE
     - RO
     - 0
     - Cycles in which no pair was selected and no pair was in stage D

.. list-table:: MODE
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - SPLIT_ALL
     - 0
     - Every pair with two valid operations is split
   * - 1
     - NO_FORWARD
     - 0
     - No source is taken from a forward input
   * - 2
     - COUNT_EN
     - 1
     - The counters count
   * - 31:3
     -
     - 0
     - Read as 0, writes ignored

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - CORE_UP
     - The core is out of reset and has taken the mode
   * - 1
     - MODE_BUSY
     - A mode value is crossing to the core, the core's acknowledgement of it is crossing back, or the push
       of the mode in force that follows either reset is still due. MODE_BUSY can therefore read 1 for up to
       two ``hclk`` cycles after CORE_UP becomes 1.
   * - 31:2
     -
     - Read as 0

The counters are in the core domain. They count only while COUNT_EN is 1 in the core, reset to 0 with the
core, keep counting through a fabric reset and wrap at 2^32. Each counts once per event for the whole block,
not once per partition. Events are counted when they are decided, up to three cycles before they take place.

Transfers
~~~~~~~~~

Every NONSEQ or SEQ transfer is handled on its own, and IDLE and BUSY transfers get OKAY without wait
states. The address must be word aligned, as AHB-Lite requires for a word transfer, and the response to an
unaligned address is not specified. An ERROR response takes two cycles. An unmapped address or a size other
than a word gets its ERROR at once. A MODE write or counter read is checked against the core's state in its
first data-phase cycle, so its ERROR follows one wait state.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - Read of ID, STATUS or MODE
     - OKAY with no wait state, at any time outside the fabric's own reset
   * - Write to ID, STATUS or a counter
     - OKAY with no wait state, and the write is ignored
   * - Write to MODE while the core is up
     - Wait states until the core has taken the value, then OKAY
   * - Read of a counter while the core is up
     - Wait states until the snapshot arrives, then OKAY with the snapshot
   * - Write to MODE or read of a counter while the core is in reset
     - One wait state, then ERROR
   * - Any other address, or ``ahb_hsize`` other than 2
     - ERROR with no wait state

The fabric sees a core reset through a synchronizer on ``hclk``, at the second ``hclk`` edge after ``rst_n``
is asserted, or at the third when ``rst_n`` falls close to the first. From that edge STATUS reads CORE_UP 0
and MODE_BUSY 1, and the core counts as in reset, for these rules, until STATUS.CORE_UP reads 1 again. A
transfer that completes before that edge completes as if the reset had come later.

Counter read
~~~~~~~~~~~~

A counter read sends the counter's index to the core. The core latches the index when the request arrives,
copies the counter into the snapshot register one core cycle later and returns it, so the read returns the
counter's value in that later cycle. The number of wait states depends on the phase of the two clocks and is
not specified. The snapshot register has no reset.

Mode write
~~~~~~~~~~

The fabric keeps the mode in force, which MODE reads return, apart from the new value of a write in
progress. The core takes the new value by handshake, applies it from the next core cycle and acknowledges.
When the fabric sees the acknowledgement, the new value becomes the mode in force and the write completes
with OKAY. A pair presented after that response is selected under the new mode.

A MODE write that meets a core reset ends with ERROR and leaves the old mode in force, in the fabric and in
the core. This holds whenever the fabric sees the core reset before it sees the core take the value. A
reset asserted before the core has taken the value, in the write's first data-phase cycle for example, always
ends the write with ERROR, because the reset clears the core's side of the handshake and the fabric sees the
reset no later than that clear. The core may have applied the new value for a few cycles just before such a reset. After the
reset it takes the mode in force again, so the mode that MODE reads and the mode that the core applies
agree.

Resets
------

The two resets are independent, and either may be asserted alone, at any time, in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - Core reset (``rst_n``)
     - Fabric reset (``hresetn``)
   * - Queued and in-flight pairs and load returns
     - Discarded. Results for operations that left before the reset are ignored.
     - Unaffected
   * - Credits
     - Void, then granted anew (section Credits)
     - Unaffected
   * - Register banks
     - Not cleared. A register whose last write closed before the reset keeps its value, and a register
       with a write still pending is not specified until written again. An operation that had not left the
       south edge when ``rst_n`` was asserted writes nothing.
     - Unaffected
   * - MODE in force
     - Unchanged in the fabric. The core's copy returns to 0x4 and is replaced by the mode in force before
       any credit is granted.
     - Returns to 0x4, which the core then takes
   * - Counters
     - Reset to 0
     - Unaffected
   * - AHB transfers
     - ID, STATUS and MODE reads get OKAY. MODE writes and counter reads get ERROR, and so does a counter
       read whose snapshot is cut by the reset.
     - No transfer is taken. A transfer in progress is abandoned.

After ``rst_n`` rises, each synchronizer releases two ``clk`` edges later, the core takes the mode in force,
and then the credits follow. STATUS.CORE_UP reads 0 in the first ``hclk`` cycle after ``rst_n`` rises and
becomes 1 once the core has taken the mode. A MODE write or counter read in the first cycle after the reset
ends therefore gets ERROR, and software waits for CORE_UP before using them. The first pair or load return
after the reset can be presented in the cycle after its first credit.

``ahb_hreadyout`` and ``ahb_hresp`` are 0 while the fabric's synchronized reset is asserted, from the
assertion of ``hresetn`` until three ``hclk`` edges after it rises. A transfer presented in the first cycle after ``hresetn`` rises is
held in its address phase by these wait states and then completes as at any other time. A fabric reset does
not cut a handshake with the core that is already under way. A mode value that was crossing when ``hresetn``
was asserted still reaches the core, and the default 0x4 is pushed after it, ahead of any MODE write that
waits. The core keeps working under the mode it holds until it has taken the default, and STATUS.MODE_BUSY
reads 1 until then. A counter read abandoned by a fabric reset leaves nothing behind, and the next counter
read returns a fresh snapshot.

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``test_clk`` may be stopped. In test mode every
flop and macro of a scan group runs on that group's clock, and the reset synchronizers pass ``rst_n`` and
``hresetn`` straight through, so the patterns control both resets.

In shift (``scan_en`` 1), count the rising edges of ``test_clk`` from the first one after ``scan_en`` rises
as edge 1. The groups shift in turn:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Shifts on edges
   * - top
     - 1, 6, 11 and so on
   * - p3
     - 2, 7, 12
   * - p2
     - 3, 8, 13
   * - p1
     - 4, 9, 14
   * - p0
     - 5, 10, 15

``scan_in[n]`` is taken by p0 on its edges. ``scan_out[n]`` changes when the top's last lockup latch opens,
on the falling edge of ``test_clk`` that follows each of the top's edges. Every bit advances one cell
every five edges, so a chain of N cells loads in 5N periods of ``test_clk``. Every scan flop inverts,
and the chain map gives the polarity of each cell. In capture (``scan_en`` 0) every group takes every
``test_clk`` edge. The rotation restarts at the top group whenever ``scan_en`` is 0.

``test_mode`` changes only while both resets are asserted. After test mode both resets are asserted and
released before functional use, and the block then behaves as after any core and fabric reset.

Partition boundary
------------------

``vrf_part`` is hardened once and placed four times, and it is the same module at every position. Its
issue, write and result controls come from the top, and every control input is registered at the boundary,
once per lane-pair column. A value presented on such a port in cycle c is registered on the edge that ends c.
The load-return data comes from the top's north register and is not registered again at the boundary. The bank
and row of each register are given in the Seafarer-VRF Specification, section Register file.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock in functional mode, the partition's scan group clock in test mode
   * - ``rst_n``
     - 1
     - in
     - Raw core reset, synchronized inside
   * - ``ready``
     - 1
     - out
     - 1 once the partition's synchronized reset has ended
   * - ``rd_en``
     - 4
     - in
     - Bank b reads
   * - ``rd_row``
     - 28
     - in
     - Row of bank b in [7b+6:7b]
   * - ``xb_sel``
     - 24
     - in
     - Select of slot s in [4s+3:4s], for slots x0, x1, x2, y0, y1, y2 as s = 0 to 5
   * - ``xb_load``
     - 6
     - in
     - Slot s loads
   * - ``xb_scalar``
     - 32
     - in
     - Scalar word
   * - ``op_xvalid``, ``op_yvalid``
     - 1 each
     - in
     - Operation valids
   * - ``op_xop``, ``op_yop``
     - 6 each
     - in
     - Op codes
   * - ``op_wave``
     - 4
     - in
     - Wave
   * - ``op_mask``
     - LANES
     - in
     - The partition's part of the exec mask
   * - ``wr_en``
     - 4
     - in
     - Bank b writes
   * - ``wr_row``
     - 28
     - in
     - Row of bank b in [7b+6:7b]
   * - ``wr_src``
     - 12
     - in
     - Write source of bank b in [3b+2:3b]
   * - ``wr_mask``
     - 4 x LANES
     - in
     - Lane mask of bank b in [LANES*b+LANES-1:LANES*b]
   * - ``wb_load``
     - 2
     - in
     - Write-buffer entry e loads
   * - ``wb_src``
     - 2
     - in
     - Source of entry e, 0 for delayed X and 1 for delayed Y
   * - ``res_en``
     - 2
     - in
     - Result registers load, bit 0 for X and bit 1 for Y
   * - ``lr_load``
     - 2
     - in
     - Load-return entry e loads
   * - ``lr_data``
     - LANES x 32
     - in
     - Load-return data of the partition's lanes
   * - ``opnd_xvalid`` to ``opnd_y2``
     -
     - out
     - As ``opnd_pk_*`` of the block
   * - ``res_x``, ``res_y``
     - LANES x 32 each
     - in
     - As ``res_pk_*`` of the block
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - As at the block
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - Segment inputs and outputs of the 16 chains

Partition timing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Presented in cycle c
     - Effect
   * - ``rd_*``, ``xb_*``, ``op_*``
     - Describe the crossbar cycle E = c+2. The bank read is in R = c+1, with the row registered on the
       edge that ends R. The crossbar steers in E and the slots named in ``xb_load`` load on the edge that
       ends E. The ``op_*`` values appear on ``opnd_*`` in O = c+3 with the slots. A slot that does not load
       keeps its value.
   * - ``wr_*``, ``wb_*``
     - Act in c+1. Bank writes close on the edge that ends c+1, and write-buffer entries load on that edge.
       Sources are taken as they are during c+1.
   * - ``res_en``
     - The result registers load from ``res_x`` and ``res_y`` on the edge that ends c+1, so the result is
       in the input register during W = c+2. Each delayed register loads from its result register on every
       edge after a cycle in which the result register held a newly loaded value, so it holds the result
       during W+1.
   * - ``lr_load``
     - Entry e loads ``lr_data`` on the edge that ends c itself.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - ``xb_sel``
     - Slot input
     - ``wr_src``
     - Write data
   * - 0 to 3
     - Read data of bank 0 to 3
     - 0
     - X result
   * - 4
     - X result
     - 1
     - Y result
   * - 5
     - Y result
     - 2
     - Delayed X result
   * - 6
     - Delayed X result
     - 3
     - Delayed Y result
   * - 7
     - Delayed Y result
     - 4
     - Write-buffer entry 0
   * - 8
     - Scalar word in every lane
     - 5
     - Write-buffer entry 1
   * - 9 to 15
     - Scalar word, as 8 (never sent)
     - 6
     - Load-return entry 0
   * -
     -
     - 7
     - Load-return entry 1

The macro of bank b and lane pair p is ``u_bank<b>_col<p>``. Its data bits [31:0] hold lane 2p and bits
[63:32] hold lane 2p+1, and its write mask repeats the ``wr_mask`` bit of each lane 32 times. The partition
checks no hazard. A read and a write of one row on the same edge return the old data, and the top never
asks for more than one write per bank per cycle.
