# Seafarer-VRF

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD, in ASAP7 at
850 MHz. It takes decoded pairs of wave32 operations for 16 waves, issues the oldest ready pair each cycle,
reads its sources from four register banks and places them on six 256-bit operand slots under each of four
lane partitions. A top (`seafarer_vrf`) holds the pair buffer, the select, the scoreboard and the issue
control; four hardened partitions (`vrf_part`, eight lanes each) hold the banks (64 SRAM macros) and the
crossbar. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

**The design is not yet signed off.** The first `make signoff` from a clean checkout (run 2026-12-21-13, of
commit a98793b) rebuilt both levels and ended with SIGNOFF FAIL at both: the partition's runs failed only
the sdc and record checks, and the top's runs failed electrical (the slew on the clock muxes' select chain),
drc (20 markers inside a partition), levels (the partition's runs had failed) and record, and in the
functional workload its IR drop. The open items below, each with its figure, stand in [signoff/pending](signoff/pending).
Later commits answer the sdc, record, electrical and drc failures and have had no whole run yet. Every run that decided
something is in [runs/](runs/README.rst).

The die is 526.752 x 174.96 µm (3.01:1), with the four partitions reshaped to 125.424 x 103.68 µm so that
their row spans it. Both levels route to GDS with no router violations. In run 2026-12-21-13 the
partition's setup and hold meet in every mode at SS and FF (+24.8 ps and +2.2 ps in sign-off), and so do
the top's (sign-off's slack check passes in every mode); the project's own checks pass, except the
port-context check of the partition's minimum port delays.

RTL: commit 9558555, which gave the pair buffer's heads a second landing path after the bench's dry-wave
case showed pairs selected out of order on the RTL before it. Every layout and sign-off run since is of that
RTL.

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

Figures are from run 2026-12-21-13 (commit a98793b, RTL 9558555) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| issue rate, conflict-free stream (16 waves) | at least 0.95 pairs per cycle | 1.000 | bench `workload` in sign-off |
| issue rate, one wave alone | at least 0.95 | 1.000 | bench `one_wave` in sign-off |
| illegal pairs split | every one | every one (split counter equals the bench's count) | bench `splits` in sign-off |
| core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, hold at FF | partition: setup +24.8 ps SS, hold +2.2 ps FF; top: setup +43.1 ps SS, hold +6.8 ps FF | sign-off slack checks |
| partition cells | 24,000 (estimate) | 20,011 synthesized, 29,137 routed | sign-off size check, cell-mix check |
| top cells of its own | 15,000 (estimate) | 42,254 synthesized, 61,756 routed | synthesis, cell-mix check |
| die shape | a rectangle of about 3:1 | 526.752 x 174.96 µm, 3.01:1, 92,161 µm² (goal at most 92,300) | floorplan check on the final DEFs |
| utilization | 48% | 48.1% routed (block) | cell-mix check |
| channels between partitions | at most 8 µm | 7.776 µm | cell-mix check |
| SLVT share | at most 32% of cells | 1.7% routed (block) | cell-mix check |
| hold buffers | under 8% of cell area | partition 7.41%, top 4.01%, block 6.29% | cell-mix check |
| scan chains balanced | within 5% | 1,729 to 1,734 flops (0.29%) | floorplan check |
| stagger between groups | at least 0.5 ns at SS and FF | at least 4.83 ns; shift hold at least +6.8 ps | stagger check |
| static IR drop | at most 3% at 1.25x power on each rail, each workload (1.5% of it in the top's grid, 0.9% in a partition, at 1.0x) | partition 0.48% (functional), 0.04% (shift); top 3.23% on VDD and 3.22% on VSS in the functional workload (fails), 0.68% (VDD) in the shift workload; block at 1.25x 4.62% (functional, fails) and 0.90% (shift) | sign-off ir checks, `make exit` |
| scan shift on the final netlist | all 16 chains, with a capture between loads | 16 chains of 1,729 to 1,734 flops intact before and after a capture that changed 28.2% of the flops | `make exit`, scan shift check |

The requirements' cell estimates were far below the design: the top's pair heads alone are 4,096 flops, and
its second landing path added about 2,900 cells. The die was sized from the synthesized contents at 48%
(Specification, section Sizes and margins).

## Open items

- The top's static IR drop in the functional workload is 3.23% on VDD and 3.22% on VSS, against the top's
  1.5%, worst at the partitions. Until commit 1027778 the top's functional run counted each partition at its
  shift power (3.18 mW instead of 41.35 mW), which is why the runs of the 2.67:1 layout passed. With each
  bump modelled as a 20 µm pad instead of a point the drop is 2.23% on VDD and 2.15% on VSS. Each partition's current enters the
  analysis at one node near its centre.
- The partition's minimum port delays: the port-context check fails on 35 port groups by up to 9.9 ps on the
  3:1 layout, whose top delivers data to the partitions' pins 8 to 16 ps earlier than the layout the budgets
  were taken from. Flat timing holds in every mode with at least 4.4 ps. Budgets taken again from the new
  context gave the partition 8.89% hold buffers in a trial, over the 8% limit.
- The partition's whole runs failed sdc, since the budgets were positive where its port limits allow at most
  0 (fixed in commit 45df447, 7.92% hold buffers in a routed trial, no whole run yet), and record, since
  runs/signoff.csv held the figures of the 2.67:1 layouts (`make signoff` records each run's figures since
  commit 101b08f).
- The top's functional and shift runs failed electrical: eight pins of the clock muxes' select chain over the
  0.32 ns slew limit at SS (0.373 ns), since the muxes stand 133 µm apart on the 3:1 die. The chain now takes
  BUFx12f (commit eff8465); in a routed trial its worst slew at SS is 54 ps in the flow's own flat timing,
  with test_mode released.
- The top's whole runs failed drc with 20 M4 spacing markers inside partition 0, along one macro's pin edge,
  where an M5 strap of the partition stood 8 nm from the pins. The partition's straps now keep 0.5 µm from
  every pin edge (commit a83a904); a routed trial passed sign-off's drc.
- The partition's hold buffers are 7.41% of its cell area in the run of record, but 7.92% and 8.48% in
  routed trials of the later commits, against 8%.
- The cell counts are over the requirements' estimates: the routed partition by 21%, the routed top 4.1
  times, the block 178,304 cells against 111,000.

## Build and test

The required tools are the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a roomy folder first.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on both levels, the model's tests, the partition's flow through placement with its floorplan check and equivalence proof, the partition views, and sign-off's early checks on both levels; it prints `N passed, N failed` |
| `make place` | both levels through synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement |
| `make views` | the partition through routing to GDS, then its LEF and its SS, TT and FF Liberty |
| `make checks` | the project's own checks on the routed results: scan shift through all 16 chains, unknown control outputs after reset, cell mix, scan stagger, flat timing, the partition's port context, and the floorplan check on the final DEFs |
| `make handoff` | the hand-off set in `build/handoff/`: GDS, LEF and SS, TT and FF Liberty of both levels, netlists and SPEF, each mode's SDC as written and resolved to numbers at each corner, the block's chain table, the IR reports of both workloads and a drop map |
| `make exit` | the exit measurements on the routed layouts and the whole sign-off runs: stagger and shift hold, IR drop of both workloads at 1.25 times their power, scan load, capture and unload through all 16 chains, pair rate and split count on the RTL and the final netlists |
| `make readme-image` | the two pictures above, from the routed layouts of both levels |
| `signoff run signoff/NAME.toml` | a whole sign-off run of one level (NAME is `vrf_part`, `seafarer_vrf`, or their `_shift` workloads) |
| `make signoff` | every level rebuilt to GDS with its views, a whole sign-off run of each of the four configurations into `build/signoff/` with the own checks beside them, then `make handoff` and `make exit`. It prints a table of every verdict, and fails unless every level gives SIGNOFF PASS and every check passes. It took 3 hours 40 minutes in run 2026-12-21-13 |

Every stage saves a database and a DEF and is rebuilt only when the content of its inputs changes.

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
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | planted faults that the project's own checks must catch |
