# Seafarer-VRF

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD, in ASAP7 at
850 MHz. It takes decoded pairs of wave32 operations for 16 waves, issues the oldest ready pair each cycle,
reads its sources from four register banks and places them on six 256-bit operand slots under each of four
lane partitions. A top (`seafarer_vrf`) holds the pair buffer, the select, the scoreboard and the issue
control; four hardened partitions (`vrf_part`, eight lanes each) hold the banks (64 SRAM macros) and the
crossbar. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

**The block is not signed off.** The partition is routed to GDS with its views, and its first whole sign-off
run fails on slew at 53 pins, on IR drop and on scan_en timing in capture mode (run 2026-12-20-08). The top
stops after global routing. Open items and their figures are listed in [signoff/pending](signoff/pending),
and every run that decided something is in [runs/](runs/README.rst).

![vrf_part, routed](doc/images/vrf_part_routed.png)

*vrf_part as routed: four lane-pair columns of facing macros over the crossbar and the slot registers, south
pins along the bottom edge.*

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| issue rate, conflict-free stream (16 waves) | at least 0.95 pairs per cycle | 1.000 | bench `workload`, RTL e57fda5 |
| issue rate, one wave alone | at least 0.95 | 1.000 | bench `one_wave`, RTL e57fda5 |
| illegal pairs split | every one | every one (split counter equals the bench's count) | bench `splits`, RTL e57fda5 |
| core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | partition routed: setup +52.7 ps SS, hold +7.9 ps FF; top placed: setup +37.3 ps SS; top not routed | runs 2026-12-20-04, -05, -07 |
| partition cells | 24,000 (estimate) | 20,027 synthesized, 28,323 routed | run 2026-12-20-04 |
| top cells of its own | 15,000 (estimate) | 39,345 synthesized, 53,121 placed | run 2026-12-20-07 |
| utilization | 48% | 48.7% placed (block) | floorplan check, run 2026-12-20-07 |
| channels between partitions | at most 8 um | 7.776 um | floorplan check |
| SLVT share | at most 32% of cells | 8.4% (placed, before the tree's SLVT buffers) | cell-mix check on the first placement |
| hold buffers | under 8% of cell area | partition 5.72%; top 15.99% at its best route | runs -04 and -05 |
| scan chains balanced | within 5% | 1,728 to 1,733 flops (0.29%) | floorplan check, run 2026-12-20-07 |
| stagger between groups | at least 0.5 ns at SS and FF | not measured on a clock tree yet | |
| static IR drop | at most 3% at 1.25x power on each rail, each workload (0.9% of it in a partition) | partition 2.31% (VSS) at its functional workload power; top and shift workload not measured | run 2026-12-20-08 |

The requirements' cell estimates were far below the design: the top's pair heads alone are 4,096 flops. The
die was sized from the first synthesis (doc/specification.rst, section Sizes and margins).

## Build and test

The required tools are the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a roomy folder first.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on both levels, the model's tests, the partition's flow through placement with its floorplan check and equivalence proof, the partition views, and sign-off's early checks on both levels; it prints `N passed, N failed` |
| `make place` | both levels through synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement |
| `make views` | the partition through routing to GDS, then its LEF and its SS, TT and FF Liberty |
| `make checks` | the project's own checks on the routed results: scan shift through all 16 chains, unknown control outputs after reset, cell mix, scan stagger, flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for each mode, into `build/handoff/` (the top is not routed yet) |
| `signoff run signoff/NAME.toml` | a whole sign-off run of one level (NAME is `vrf_part`, `seafarer_vrf`, or their `_shift` workloads) |
| `make signoff` | every level rebuilt to GDS with the hand-off views, a whole sign-off run of each of the four configurations into `build/signoff/`, then `make checks`. It prints a table of every verdict, and fails unless every level gives SIGNOFF PASS and every check passes |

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
| `signoff/`, `designs/` | sign-off configurations with the locked limits, the open items, the design descriptions |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | planted faults that the project's own checks must catch |
