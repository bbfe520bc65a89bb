Seafarer-VRF Design Review
==========================

The plan was reviewed before any design work by three readers who had only the requirements and the plan.
One worked through ordinary operation, one through limits, errors and mode changes, and one through the
budgets. Each worked concrete cases through the plan and reported only faults that it could show, and the plan
was changed for every finding below. A second review added two cases, SR-1 and SR-2, and a directed test of
the select order added SR-3. The Seafarer-VRF
Specification and the Seafarer-VRF Interface describe the design after these changes.

The RTL is at commit 092fee2, which mends the faults that the bench found at the ports of RTL 9558555 (run
Exact age order, the design faults of RTL 9558555, and the top laid out again). All twelve testbench runs
pass on it in sign-off's bench check, and on the synthesized and routed netlists of both levels in sign-off's
gate-level simulation. Both levels are routed to GDS with no router violations, and every whole sign-off run
of the clean make signoff of commit 8687014 gives SIGNOFF PASS.

Mutant testing meets both bars at both levels: the partition catches 27 of 30 over all modules and 5 of 7
in control logic, the top 27 of 30 and 18 of 20. The testbench description lists each survivor and why no
test at the ports reaches it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 24 22 16 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - serious
     - Pairs whose two destinations shared a bank were judged illegal and split. With random destinations a
       quarter of the pairs split, and a read-conflict-free stream ran at 0.80 pairs per cycle.
     - Legality counts reads only. A result whose bank is taken is written later from the delayed register
       or a two-entry write buffer, and the select holds back only when that buffer would overflow.
     - ``workload``, ``one_wave``, ``wbuf``
     - All three pass. ``workload`` and ``one_wave`` give 1.000 pairs per cycle (run Bench: older ready
       pairs passed over).
   * - DR-2
     - serious
     - A result forwarded only in its arrival cycle, and a read on the edge of its write returns old data.
       A dependent one cycle late, or one reading two results that arrive a cycle apart, lost two cycles.
     - Results are kept one more cycle and forward in W and W+1 through a 9:1 crossbar. The scoreboard knows
       each result's forward cycles and write edge.
     - ``forward``
     - Passes.
   * - DR-3
     - serious
     - With a partial exec mask nothing forwarded, and a divergent dependent chain left at W+3 instead of
       W+1.
     - A result forwards to an operation whose exec mask lies within the producer's.
     - ``forward``
     - Passes.
   * - DR-4
     - serious
     - A buffered load return could overwrite a younger result to its register, and a queued older pair
       could read the loaded data, because pending bits held back sources only.
     - Pair credits return after the last bank read, and the senders order loads and pairs by them.
       Destinations are checked against pending registers, and a load-return write waits behind any
       in-flight result for its register.
     - ``lr_order``, and an assertion in the RTL that the writes of one register close in issue order
     - ``lr_order`` passes.
   * - DR-5
     - serious
     - With two heads refilled from a registered address, one wave alone issued two pairs in three cycles.
     - The refill read is addressed from stage S, or each wave gets a third head.
     - ``one_wave``
     - Passes at 1.000 pairs per cycle.
   * - DR-6
     - serious
     - After a reset the senders' credits restarted full while the block was still in synchronized reset.
       A pair or load return in the first cycle was dropped with its credit, and the block later hung. AHB
       transfers right after ``hresetn`` were lost the same way.
     - The senders start with no credits, and the block grants them once every synchronized reset has
       ended. The AHB slave inserts wait states until its own reset has ended.
     - ``core_reset``, ``fabric_reset``, and the idle credit check at the end of every run
     - Both runs pass in sign-off's bench check on the frozen RTL and in its gate-level simulation of the
       partition's synthesized and routed netlists, and so does the idle credit check in all ten runs (run
       First whole sign-off of both levels). The top's gate-level simulation passes too, on its synthesized and
       routed netlists, in both of its sign-off runs.
   * - DR-7
     - serious
     - A core reset alone put the core's mode back to its default while AHB still read the written mode. A
       counter read during a core reset returned OKAY with zero, and a core reset during a snapshot could
       return mixed bits.
     - The core pulls the mode after every core reset and every mode write. Core-domain transfers during a
       core reset, and a snapshot cut by one, get ERROR. The snapshot register has no reset.
     - ``core_reset``
     - Passes in sign-off's bench check on the frozen RTL and in its gate-level simulation of the partition's
       netlists and in the top's, on the synthesized and the routed netlists (run First whole sign-off of both
       levels).
   * - DR-8
     - serious
     - Segment outputs change on the falling edge through the lockup latch, so half-period budgets on the
       partition scan ports failed by about 0.2 ns, and ``scan_out`` had about 0.35 ns after that edge in
       capture.
     - The partition scan budgets follow from the latch timing, the top's last latches are placed at the
       west edge, and the group clock pulses are modelled 2.5 ns high.
     - Sign-off ``slack`` and ``sdc`` checks on the scan ports in shift and capture, at both levels
     - Sign-off's ``slack`` and ``sdc`` checks pass on the routed partition in func, shift and capture. The
       routed top passes sign-off's ``slack`` check in every mode and corner, after its ``scan_in`` pins moved
       beside the south strip (runs Top: routed to GDS, and First whole sign-off of both levels).
   * - DR-9
     - serious
     - Every block port needs a buffer, and the partitions sat flush with the south edge, leaving their
       8,296 south ports without one.
     - A strip of top rows about 4 µm tall along the south edge holds a buffer for each south port.
     - Sign-off ``electrical`` check at the top
     - Each south port buffer sits in the strip directly under the partition pin that it serves, held there by
       its connections and not by a placement region (run Top: routed to GDS). Sign-off's ``electrical`` check
       finds a buffer at every port of the top that switches, and passes in every mode once the clock muxes'
       select takes a buffer beside each mux (run Top: supply grid and clock-mux select).
   * - DR-10
     - serious
     - The 30 µm north strip was shorter than the 33.6 µm pair-buffer macro, and turning the macro would put
       its M4 pins along M4's own direction.
     - The die grows to about 476 x 159 µm with a 38 µm north strip, and the macros stand upright. The die
       is now 495.072 x 185.22 µm with a 68.04 µm strip, which leaves 32.4 µm of rows under the macros.
     - The floorplan check in CI, and the sign-off ``placement`` and ``macros`` checks
     - The floorplan check on the routed top finds both macros upright and facing, and fails only its
       die-shape rule, at 2.67:1 (run Top: routed to GDS). Sign-off's ``placement`` and ``macros`` checks of
       the routed top pass (run First whole sign-off of both levels).
   * - DR-11
     - serious
     - The macro Liberty charges 1.345 pJ per edge of both clocks, 4.6 mW a macro at 850 MHz and three
       times the required 1.5 mW, and sign-off adds the macro power to it.
     - Sign-off reads a run-time copy of that Liberty without internal power and adds 1.5 mW in the
       functional workload and 0.1 mW in the shift workload. IR figures are marked as estimates.
     - Sign-off ``power`` and ``ir`` checks in both workload configurations, with the macro power shown in
       the run record
     - The partition passes in the functional workload, at 42.0 mW (24.8 mW of it in the 16 macros) and 0.50%
       drop on VSS against its 0.9% share. In the shift workload it passes at 3.18 mW (1.62 mW in the macros
       at 0.1 mW each) and 0.028% drop on VSS, once the bench runs the partition's clk at the shift mode's 25
       ns. The top passes ``power`` and ``ir`` in both workloads, at 1.06% on VDD and 1.00% on VSS in the functional workload and
       0.47% on VDD and 0.53% on VSS in the shift workload, against the top's 1.5%, after its north strip took
       M5 and M6 straps and its M8 pairs a strap under every bump row (run Top: supply grid and clock-mux
       select).
   * - DR-12
     - serious
     - Any LANES below 8 gives at most L/8 pairs per cycle, so the rate goal could not be met.
     - The rate counts pairs per issue slot of 8/L cycles, and 8 lanes are expected.
     - ``workload`` (its pair rate recorded with LANES), and the sign-off ``goals`` check
     - ``workload`` gives ``FIGURE pair_rate`` 1.000 at LANES 8 on the RTL of commit e57fda5. Sign-off's
       ``goals`` check passes in the whole run of the final top (run Top: supply grid and clock-mux select).
   * - DR-13
     - serious
     - The top was estimated at 3,500 flops, but its heads alone hold 4,096. With the rest it is about 7,000
       flops and 22,000 cells, which pushed the earlier die to 51% utilization.
     - Both levels were estimated again and the die resized. The planned sizes are corrected at the first
       synthesis.
     - First-synthesis cell counts in the run table and the die derived from them, and the sign-off
       ``size`` check
     - Measured. The top synthesizes to 39,314 cells, 2.6 times the requirements' estimate, and the routed
       levels have 30,340 cells (partition) and 58,452 (top), 179,812 over the block against the
       requirements' 111,000. The routed block fills 48.3% of its core (run Top: supply grid and clock-mux
       select). The sign-off ``size`` check passes at both levels against the locked ceilings.
   * - DR-14
     - minor
     - An early macro clock of 60 ps set at SS is only about 30 ps at FF, which leaves no hold margin at
       the macro inputs.
     - The early branch is set to 60 ps at FF, about 120 ps at SS.
     - Sign-off ``slack`` check of hold at FF at the macro inputs, and the project's hold-buffer area script
     - The routed partition passes sign-off's hold check at FF (+6.4 ps), with the macro branch 53.0 to 85.1
       ps ahead of its registers. The top's pair-buffer macros take their address from stage S, so the top
       chose a lead of about 10 ps for them and left their hold to repair. They lead by 5.0 to 15.2 ps at FF
       on the final top. The cell-mix check puts hold buffers at 7.52% of the block's cell area, and
       sign-off's ``slack`` check of the final top passes in every mode, with hold at FF by 0.87 ps (run Top:
       supply grid and clock-mux select).
   * - DR-15
     - minor
     - With a half-period budget on the partition's load-return data, the top's share of the 640 ps input
       delay was negative.
     - The top registers the load-return data at the north edge, and the partition takes it a cycle later.
     - Sign-off ``slack`` and ``sdc`` checks on ``lr_*`` at the top
     - The routed top meets setup and hold on ``lr_*`` on its extracted wires (run Top: routed to GDS), and
       passes sign-off's ``slack`` check in every mode (run First whole sign-off of both levels).
   * - DR-16
     - minor
     - Setup uncertainty on the 25 ns group clocks was taken as 3% of the test clock, 0.15 ns.
     - It is 3% of each clock's own period, 0.75 ns on the group clocks.
     - Sign-off ``sdc`` check in shift mode
     - Passes on the routed partition in shift mode, and on the final routed top in every mode, in both
       workloads' runs (run Top: supply grid and clock-mux select).
   * - DR-17
     - minor
     - A split Y judged as if issued with X used a forward that had passed, and judged afresh it waited for
       its own X's destination.
     - The pair is judged when X is selected, and Y for its own crossbar cycle, without its own X's
       destination.
     - ``splits``, ``forward``
     - Both pass.
   * - DR-18
     - minor
     - Without a restart, the shift rotation lost a bit at a group boundary after a capture.
     - The rotation restarts at the top group whenever ``scan_en`` is low.
     - ``shift``, and the scan shift simulation through all 16 chains on the final netlist
     - ``shift`` passes in sign-off's bench check and on the partition's netlists. The scan shift simulation
       passes through all 16 chains of the final routed netlists, with a capture between loads, checking 55,738
       bits at ``scan_out`` (run First whole sign-off of both levels).
   * - SR-1
     - serious
     - Pairs A0 to A3 of one wave each write two registers of bank 0 and are selected in consecutive
       cycles. A buffer-full check that counted only the crossbar cycles past stage D missed A2, which was in
       D when A3 was judged. A3 went, the write buffer needed three entries, and a result was lost.
     - The check counts the arrivals of every crossbar cycle up to and including the pair in stage D, so A3
       is held for one cycle.
     - ``wbuf``
     - Passes, with A3 held for one cycle.
   * - SR-2
     - minor
     - A MODE write cut by a core reset returned ERROR, but the new value was already in MODE and the core
       took it after the reset, so the mode changed although the write had failed.
     - The new value is held apart until the core takes it. A write cut by a core reset ends with ERROR and
       leaves the old mode in force in the fabric and in the core.
     - ``core_reset``
     - Passes.
   * - SR-3
     - serious
     - A wave is selected in every cycle, so the pair buffer lands a refill in every cycle, while pairs arrive
       for two or more waves with empty queues. With one landing path into the heads those arrivals stayed
       in the queue, and up to 15 younger pairs of other waves were selected ahead of them.
     - The heads load over two landing paths, one from the pair buffer and one for the arrival, and the age
       matrix places an arrival behind a refill that lands in the same cycle.
     - ``splits``, its dry-wave case of 56 directed cases with a select-order check
     - Failed on RTL 3a7dcd4 in 11 of 56 cases with the default seed. Passes on RTL 9558555, with seeds 1 to
       20 in Verilator.

One point was noted and not changed. The locked cell ceilings of 48,000 for the partition and 30,000 for the
top are twice each level's estimate from the requirements on purpose. They stop a runaway synthesis, while
the size target is measured by the project's own count against the estimates.
