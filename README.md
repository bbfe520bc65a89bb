# Seafarer-VRF

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD, in ASAP7 at
850 MHz. It takes decoded pairs of wave32 operations for 16 waves, issues the oldest ready pair each cycle,
reads its sources from four register banks and places them on six 256-bit operand slots under each of four
lane partitions. A top (`seafarer_vrf`) holds the pair buffer, the select, the scoreboard and the issue
control; four hardened partitions (`vrf_part`, eight lanes each) hold the banks (64 SRAM macros) and the
crossbar. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), what the chip must provide in
[doc/integration.rst](doc/integration.rst), and the release in [doc/release_notes.rst](doc/release_notes.rst).

**Release 1.1 is signed off at both levels, and every own check passes.** The clean `make signoff` of
commit 8687014 (record 2026-12-23-18) rebuilt both levels to GDS with no router violations, and each of the
four whole sign-off runs gave SIGNOFF PASS: the partition and the top, each in the functional and the shift
workload. Every own check passed in the same run, and `make handoff` and `make exit` passed after the
sign-off runs without building any stage again; `make signoff` ended with every step passed. Release 1.1
mends the faults that release 1.0 showed at its ports (select order, lost select cycles, held heads, a late
forward after a split pair, and the reset terms of the AHB slave); the top was laid out again, and the
partition's layout is byte for byte that of release 1.0. The pending list [signoff/pending](signoff/pending)
is empty. Every run that decided something is in [runs/](runs/README.rst).

The die is 526.752 x 174.96 µm (3.01:1, 92,161 µm²), with the four partitions of 125.424 x 103.68 µm in a row
along its south edge under a strip with the top's logic and its two pair-buffer macros. Both levels route
to GDS with no router violations. The power grid reaches M9, with an M7 pair over the middle of each
partition, and is fed from bumps at a 50 µm pitch whose places the integration notes give.

RTL: commit 092fee2, which orders the select by each pair's exact rank among the pairs held and mends the
other faults of RTL 9558555 (Release notes, section Changes from release 1.0). Every layout and sign-off run
of release 1.1 is of that RTL.

![seafarer_vrf, routed](doc/images/seafarer_vrf_routed.png)

*seafarer_vrf as routed, with the four partitions (red outlines) in a row along the south edge, each drawn
from the partition's own layout, under the north strip with the top's logic and its two pair-buffer macros,
and the narrow south strip of port buffers below them. Cell density is shown in 2.16 µm bins from white
(empty) to dark blue (full), the 66 register-file macros in orange and the pins as green ticks on the die
edges. Signal routing is not drawn.*

![vrf_part, routed](doc/images/vrf_part_routed.png)

*vrf_part as routed, with cell density in 1.08 µm bins, the 16 register-file macros in orange, and the pins
as green ticks on the die edges (operands and results along the south edge, load return and control along
the north edge, scan on the west and east edges).*

## Targets and measured results

Figures are from the clean `make signoff` of commit 8687014 (record 2026-12-23-18, RTL 092fee2) unless the
row names another run.

| target | limit | measured | run |
|---|---|---|---|
| issue rate, conflict-free stream (16 waves) | at least 0.95 pairs per cycle | 1.000 on RTL; 1.000 on the block's final netlist | bench `workload` in sign-off; `make exit` |
| issue rate, one wave alone | at least 0.95 | 1.000 | bench `one_wave` in sign-off |
| illegal pairs split | every one | every one (split counter equals the bench's count), 580 of 580 on RTL and on the final netlist | bench `splits` in sign-off; `make exit` |
| core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, hold at FF | partition: setup +4.5 ps SS, hold +6.9 ps FF; top: setup +43.7 ps SS, hold +3.1 ps FF; block timed flat: setup +43.0 ps SS, hold +3.1 ps FF (functional) and +0.1 ps FF (shift and capture) | sign-off slack checks; flat-timing check |
| partition cells | 24,000 (estimate) | 20,011 synthesized, 28,438 routed | sign-off size check, cell-mix check |
| top cells of its own | 15,000 (estimate) | 45,056 synthesized (44,877 without buffers and ties, against the size check's 45,000), 66,879 routed | synthesis, sign-off size check, cell-mix check |
| die shape | a rectangle of about 3:1 | 526.752 x 174.96 µm, 3.01:1, 92,161 µm² (goal at most 92,300) | floorplan check on the final DEFs, sign-off goals |
| utilization | 48% | 48.8% routed (block) | cell-mix check |
| channels between partitions | at most 8 µm | 7.776 µm | cell-mix check |
| SLVT share | at most 32% of cells | 5.0% routed (block) | cell-mix check |
| partition's hold in the block | data into each partition no earlier than its own timing assumed (Timing constraints, section Minimum port delays of the partition) | every input's first stage at least 2.5 ps later than assumed, every output at least 8.8 ps inside its budget, at FF in every mode | port-context check |
| hold buffers | under 8% of cell area | partition 6.06%, top 4.65%, block 5.56% | cell-mix check |
| scan chains balanced | within 5% | 1,773 to 1,778 flops (0.28%) | floorplan check |
| stagger between groups | at least 0.5 ns at SS and FF | at least 4,830.9 ps at SS and 4,868.9 ps at FF; shift hold at least +3.1 ps | stagger check, `make exit` |
| static IR drop | at most 3% at 1.25x power on each rail, each workload (1.5% of it in the top's grid, 0.9% in a partition, at 1.0x) | partition 0.72% VDD and 0.65% VSS (functional), 0.04% (shift); top 1.42% VDD and 1.37% VSS (functional, at 192.4 mW for the block), 0.52% and 0.39% (shift); block at 1.25x 2.67% VDD and 2.52% VSS (functional), 0.70% and 0.54% (shift) | sign-off ir checks, `make exit` |
| scan shift on the final netlist | all 16 chains, with a capture between loads | 16 chains of 1,773 to 1,778 flops; every bit intact before and after a capture that changed 31.5% of the flops | `make exit`, scan shift check |
| power | (no limit) | partition 41.66 mW functional, 3.22 mW shift; block 192.4 mW functional, 17.21 mW shift (four partitions included) | sign-off power checks |

The requirements' cell estimates were far below the design: the top's pair heads alone are 4,096 flops, its
second landing path added about 2,900 cells and the exact age ranks about 3,650. The die was sized from the
synthesized contents at 48% (Specification, section Sizes and margins).

## What is open

No target is open, and the pending list is empty. What the figures above do not show:

- The cell counts are over the requirements' estimates: the routed partition by 18.5%, the routed top 4.5
  times, the block 180,631 cells against 111,000 (see above).
- The top's synthesized count is 123 cells under the size check's limit of 45,000 (buffers and ties aside).
  Synthesis trades period for cells to stay there (Specification, section Cell counts), so a change to the
  top's logic may need a new trade-off.
- Hold margins at FF are small in the block timed flat: +3.1 ps in the functional mode and +0.1 ps in the
  shift and capture modes.
- The pair buffer's path that refills an idle wave's heads from its memory is never taken on the present RTL,
  so one mutant in it survives as equivalent (Testbench, section Mutants).
- Some figures rest on estimates: the register-file macro's typical-only timing view, the requirements'
  macro power and the bump feed points (Integration notes, section Estimates).
- `make signoff` on a machine of 48 GB should run with nothing beside it: each of the top's whole sign-off
  runs holds about 10 GB, and in record 2026-12-21-15 a third such run beside them brought the machine's
  out-of-memory killer.

## Build and test

The required tools are the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a roomy folder first.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on both levels, the model's tests, the partition's flow through placement with its floorplan check and equivalence proof, the partition views, and sign-off's early checks on both levels; it prints `N passed, N failed` |
| `make place` | both levels through synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement |
| `make views` | the partition through routing to GDS, then its LEF and its SS, TT and FF Liberty |
| `make checks` | the project's own checks on the routed results: scan shift through all 16 chains, unknown control outputs after reset, cell mix, scan stagger, flat timing of the block, the partition's port context, the floorplan check on the final DEFs, the bump feed points against the top's M9 straps, and what each asynchronous reset reaches through the flops it clears |
| `make handoff` | the hand-off set in `build/handoff/`: GDS, LEF and SS, TT and FF Liberty of both levels, netlists and SPEF, each mode's SDC as written and resolved to numbers at each corner, the block's chain table, the IR reports of both workloads and a drop map |
| `make exit` | the exit measurements on the routed layouts and the whole sign-off runs: stagger and shift hold, IR drop of both workloads at 1.25 times their power, scan load, capture and unload through all 16 chains, pair rate and split count on the RTL and the final netlists |
| `make readme-image` | the two pictures above, from the routed layouts of both levels |
| `make clock-latency` | the integration notes' table of clock insertion delays, from the block timed flat |
| `make grid-drop` | an estimate of the top grid's static drop on the floorplan, each bump a 20 µm source |
| `make bump-sources` | the bump feed points for sign-off's drop analysis, written into `signoff/seafarer_vrf.bumps.toml` |
| `signoff run signoff/NAME.toml` | a whole sign-off run of one level (NAME is `vrf_part`, `seafarer_vrf`, or their `_shift` workloads) |
| `make signoff` | every level rebuilt to GDS with its views, a whole sign-off run of each of the four configurations into `build/signoff/` with the own checks beside them, then `make handoff` and `make exit`. It prints a table of every verdict, and fails unless every level gives SIGNOFF PASS and every check passes. It took 5 hours 26 minutes in run 2026-12-23-18, most of it in the top's two runs side by side, with nothing else on the machine. |

Every stage saves a database and a DEF and is rebuilt only when the content of its inputs changes. Layouts
are built with the partition at 4 threads and the top at 8, and repeat exactly at those counts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and the register-file macro's simulation model |
| `tb/` | the self-checking block testbench and its runs |
| `model/` | the Python reference model of issue, forwarding and write scheduling |
| `constraints/` | SDC for each level and mode (func, shift, capture), with the budgets derived |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and ECO files, and Python scripts |
| `tools/` | everything that names a tool: the make include, the synthesis script, hooks, versions |
| `mk/` | make includes for the hand-off set, the exit measurements and the README pictures |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, the open items, the design descriptions |
| `doc/` | specification, interface, integration notes, release notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | planted faults that the project's own checks must catch |
