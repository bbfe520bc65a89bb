Seafarer-VRF Release Notes
==========================

Release 1.1
-----------

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD, built in
ASAP7 for an 850 MHz core clock. It takes decoded pairs of wave32 operations for 16 waves from the sequencer,
issues the oldest ready pair each cycle and places its sources on six 256-bit operand slots under each of four
lane partitions. The block (``seafarer_vrf``) is a hard macro of 526.752 x 174.96 µm that holds four
instances of one hardened partition (``vrf_part``), 66 SRAM macros and 16 scan chains. Its ports and behaviour
are given in the Seafarer-VRF Interface, and what the chip must provide in the Seafarer-VRF Integration Notes.

Release 1.1 rests on commit 8687014 and its clean ``make signoff`` (run record 2026-12-23-18). Each of the
four whole sign-off runs gave SIGNOFF PASS: the partition (``vrf_part``) and the block (``seafarer_vrf``),
each in the full-rate functional workload and in the shift workload. Every one of the project's own checks
passed in the same run, and the hand-off set and the exit measurements below were made by it. The
partition's layout is byte for byte that of release 1.0.

Changes from release 1.0
------------------------

The RTL of release 1.0 (commit 9558555) had faults that show at the ports, and release 1.1 mends them:

- The select compared 8-bit arrival stamps and stopped for good once two waiting pairs were 128 or more
  arrivals apart. It now orders pairs by their exact rank among the pairs held, for any wait.
- A pair legal only through a forward in its first crossbar cycle, and an arrival in the cycle in which its
  wave's refill landed, each cost select cycles. The block now sustains one pair per cycle in both cases.
- A hold on the oldest ready head stopped the select for every wave. Held heads are now left out of the
  select, and CNT_HOLD_WBUF counts the cycles in which stage S could select and a ready head was held.
- A dependent of a split pair's X left at d = 7 while the pair's Y waited in stage D. It now leaves at d = 6.
- ``ahb_hresp`` is 0 from the assertion of ``hresetn``, as ``ahb_hreadyout`` already was. Both are now 0
  until three ``hclk`` edges after ``hresetn`` rises, one edge later than in release 1.0.
- The fabric sees a core reset through a synchronizer, at the second ``hclk`` edge after ``rst_n`` is asserted
  (the third when ``rst_n`` falls close to the first), and from that edge STATUS reads CORE_UP 0 and MODE_BUSY
  1 together. Transfers, STATUS and the mode push no longer take the reset's assertion as data.
- The RTL's assertions are off in test mode.

The Interface and the Specification state these rules, and eight places where readers had to guess now say
what the RTL does. The top was laid out again: the pair-buffer macros stand 80.44 µm apart, the top is
synthesized at a trade-off of period for cells, and it has 66,879 cells routed. The hand-off set has the
same files as in release 1.0.

Hand-off set
------------

``make handoff`` writes the files below into ``build/handoff/``. Each is made from the final layout of its
level, from the project's constraints or from the whole sign-off runs of both workloads, and any other file
found in the folder is removed.

===============================  =======================================================================================
File                             Contents
===============================  =======================================================================================
``seafarer_vrf.gds``             Layout of the block, with the partition's layout merged in at its four places
``seafarer_vrf.lef``             Abstract of the block: outline, pins, obstructions and supply pins
``seafarer_vrf.v``               Final netlist of the block with scan, the partitions as ``vrf_part`` instances
``seafarer_vrf.spef``            Parasitics of the block's own layout, for SS, TT and FF
``seafarer_vrf_ss.lib``          Timing model of the block at SS, 0.63 V, 100 C
``seafarer_vrf_tt.lib``          Timing model of the block at TT, 0.70 V, 25 C
``seafarer_vrf_ff.lib``          Timing model of the block at FF, 0.77 V, 0 C
``seafarer_vrf_func.sdc``        Constraints of the block in functional mode, as the sign-off command reads them
``seafarer_vrf_func_ss.sdc``     The same, with port delays resolved at SS for any timer
``seafarer_vrf_func_tt.sdc``     The same, with port delays resolved at TT for any timer
``seafarer_vrf_func_ff.sdc``     The same, with port delays resolved at FF for any timer
``seafarer_vrf_shift.sdc``       Constraints of the block in shift mode, as the sign-off command reads them
``seafarer_vrf_shift_ss.sdc``    The same, with port delays resolved at SS for any timer
``seafarer_vrf_shift_tt.sdc``    The same, with port delays resolved at TT for any timer
``seafarer_vrf_shift_ff.sdc``    The same, with port delays resolved at FF for any timer
``seafarer_vrf_capture.sdc``     Constraints of the block in capture mode, as the sign-off command reads them
``seafarer_vrf_capture_ss.sdc``  The same, with port delays resolved at SS for any timer
``seafarer_vrf_capture_tt.sdc``  The same, with port delays resolved at TT for any timer
``seafarer_vrf_capture_ff.sdc``  The same, with port delays resolved at FF for any timer
``seafarer_vrf_ir_func.txt``     Static IR drop of the block in the functional workload, both rails
``seafarer_vrf_ir_shift.txt``    Static IR drop of the block in the shift workload, both rails
``vrf_part.gds``                 Layout of the partition
``vrf_part.lef``                 Abstract of the partition: outline, pins, obstructions and supply pins
``vrf_part.v``                   Final netlist of the partition, with scan
``vrf_part.spef``                Parasitics of the partition's own layout, for SS, TT and FF
``vrf_part_ss.lib``              Timing model of the partition at SS, 0.63 V, 100 C
``vrf_part_tt.lib``              Timing model of the partition at TT, 0.70 V, 25 C
``vrf_part_ff.lib``              Timing model of the partition at FF, 0.77 V, 0 C
``vrf_part_func.sdc``            Constraints of the partition in functional mode, as the sign-off command reads them
``vrf_part_func_ss.sdc``         The same, with port delays resolved at SS for any timer
``vrf_part_func_tt.sdc``         The same, with port delays resolved at TT for any timer
``vrf_part_func_ff.sdc``         The same, with port delays resolved at FF for any timer
``vrf_part_shift.sdc``           Constraints of the partition in shift mode, as the sign-off command reads them
``vrf_part_shift_ss.sdc``        The same, with port delays resolved at SS for any timer
``vrf_part_shift_tt.sdc``        The same, with port delays resolved at TT for any timer
``vrf_part_shift_ff.sdc``        The same, with port delays resolved at FF for any timer
``vrf_part_capture.sdc``         Constraints of the partition in capture mode, as the sign-off command reads them
``vrf_part_capture_ss.sdc``      The same, with port delays resolved at SS for any timer
``vrf_part_capture_tt.sdc``      The same, with port delays resolved at TT for any timer
``vrf_part_capture_ff.sdc``      The same, with port delays resolved at FF for any timer
``vrf_part_ir_func.txt``         Static IR drop of the partition in the functional workload, both rails
``vrf_part_ir_shift.txt``        Static IR drop of the partition in the shift workload, both rails
``seafarer_vrf_ir_func.png``     Drop map of the block's worse rail in the functional workload
``seafarer_vrf_chains.map``      Every element of each scan chain in shift order, with its cell and polarity
``seafarer_vrf_chains.csv``      Each chain's ports, segments, group clocks, lockup latches, flop counts and polarity
``README.rst``                   Notes on the folder: the files, the resolved clock arrivals, the chains and the IR drop
===============================  =======================================================================================

The GDS of both levels leaves the register-file macro empty, because the macro has no layout of its own. One
SPEF file serves every corner of its level, because sign-off extracts all corners with one set of rules. The
constraints per corner hold the clock arrivals of the final layout in their port delays, so a timer must read
the file of the corner that it times, with propagated clocks. Each of these files is timed against the
project's constraints on the same layout, and the hand-off stops when a path's slack differs by more than the
common-path credit that a plain port delay cannot take. Figures that rest on the macro's typical-only timing
view, on the estimated macro power or on the bump pads' feed points are estimates, as the Seafarer-VRF
Integration Notes, section Estimates, describe.

What is closed
--------------

- Timing at 850 MHz: setup at SS and hold at FF met in every mode (func, shift, capture) at both levels,
  the partition with +4.5 ps and +6.9 ps, the block with +43.7 ps and +3.1 ps, and the whole
  block timed flat with +43.0 ps and +0.1 ps.
- Static IR drop at 1.25 times the workload power, the block's grid and a partition's added: 2.67% on VDD
  and 2.52% on VSS in the functional workload, 0.70% and 0.54% in the shift workload, against 3%.
- Power: 192.4 mW in the functional workload and 17.21 mW in the shift workload (sign-off's power check),
  the four partitions (41.66 mW and 3.22 mW each) included.
- Layout: die of 526.752 x 174.96 µm (3.01:1, 92,161 µm²), 48.8% utilization, 180,631 cells, no DRC markers
  and no router violations at either level, LVS clean.
- Test: 16 scan chains of 1,773 to 1,778 flops, every bit intact through a load, a capture that changed
  31.5% of the flops, and an unload on the final netlist; scan groups launch at least 4,830.9 ps apart at SS
  and 4,868.9 ps at FF, and shift hold is at least +3.1 ps.
- Function: the pair rate of the sustained conflict-free run is 1.000 on the RTL and on the final netlist,
  and all 580 illegal pairs of the splits run are split on both. The faults of release 1.0 listed above each
  have a testbench case that fails on the RTL of release 1.0 and passes on this one.
- Hold buffers: 6.06% of the partition's cell area, 4.65% of the block's own and 5.56% of the whole block's.
- The partition's hold in the block: at FF in every mode, the data at the first stage of every partition
  input comes at least 2.5 ps later than the partition's own timing assumed, and every output lies at least
  8.8 ps inside its budget, so the partition's timing model holds in this block as signed off.

What is open
------------

No target of the specification is open. Beyond the targets:

- The cell counts are above the requirements' estimates: the block has 180,631 cells against 111,000.
- The top's synthesized count is 123 cells under the size check's limit of 45,000 (buffers and ties aside).
- Hold at FF in the block timed flat has little margin: +3.1 ps in the functional mode and +0.1 ps in the
  shift and capture modes.
- The pair buffer's path that refills an idle wave's heads from its memory is never taken on this RTL.
- Figures that rest on estimates: the register-file macro's typical-only timing view, the requirements'
  macro power and the bump feed points (Seafarer-VRF Integration Notes, section Estimates).

How to rebuild
--------------

The rebuild needs the sign-off command ``signoff``, the synthesis, layout, simulation and equivalence tools
listed in the Tools notes, section Versions, and the ASAP7 platform of OpenROAD-flow-scripts in
``$FLOW_HOME``. ``build/`` should be a link to a folder with room for both levels' layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Result
   * - ``make signoff``
     - Rebuilds every level from the checkout to GDS with its views, runs the whole sign-off of the four
       configurations (each level in the functional and the shift workload) into ``build/signoff/``, runs the
       project's own checks on the final layouts, and then writes the hand-off set and the exit measurements.
       It prints a table of every verdict and fails unless every level gives SIGNOFF PASS and every check
       passes.
   * - ``make handoff``
     - Writes the hand-off set alone, building any final layout or view that is missing. It reads the IR
       results of the whole sign-off runs in ``build/signoff/``, which it does not make, and stops when one
       is missing.
