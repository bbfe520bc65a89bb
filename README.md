# Seafarer-VRF

Seafarer-VRF is the dual-issue stage, vector register file and operand crossbar of one GPU SIMD, in ASAP7 at
850 MHz. It takes decoded pairs of wave32 operations for 16 waves, issues the oldest ready pair each cycle,
reads its sources from four register banks and places them on six 256-bit operand slots under each of four
lane partitions. A top (`seafarer_vrf`) holds the pair buffer, the select, the scoreboard and the issue
control; four hardened partitions (`vrf_part`, eight lanes each) hold the banks (64 SRAM macros) and the
crossbar. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

**Both levels are signed off: every whole sign-off run of both levels ends SIGNOFF PASS.** Both are routed to
GDS with their views. The open items below remain. The partition's whole sign-off runs end SIGNOFF PASS in the
functional and the shift workload (run 2026-12-20-11). The top was laid out again with M5 and M6 straps in its
north strip, M8 pairs under every bump row and a buffer at each clock mux's select, and routes with no
violations (run 2026-12-20-12); its whole sign-off runs end SIGNOFF PASS in the functional and the shift
workload, with nothing pending (run 2026-12-20-12). The project's own checks pass on the routed layouts,
except the floorplan check's die-shape rule, because the die is 2.67:1, short of the 3:1 that the requirements
ask for. Every run that decided something is in [runs/](runs/README.rst).

RTL freeze: commit 3a7dcd4. Every layout and sign-off run since is of that RTL.

![vrf_part, routed](doc/images/vrf_part_routed.png)

*vrf_part as routed: four lane-pair columns of facing macros over the crossbar and the slot registers, south
pins along the bottom edge.*

![seafarer_vrf, routed](doc/images/seafarer_vrf_routed.png)

*seafarer_vrf as routed: the four partitions, drawn as their abstracts, in a row along the south edge, under
the north strip with the top's logic and its two pair-buffer macros.*

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| issue rate, conflict-free stream (16 waves) | at least 0.95 pairs per cycle | 1.000 | bench `workload` in sign-off, RTL 3a7dcd4, run 2026-12-20-11 |
| issue rate, one wave alone | at least 0.95 | 1.000 | bench `one_wave`, as above |
| illegal pairs split | every one | every one (split counter equals the bench's count) | bench `splits`, as above |
| core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, hold at FF | partition: setup +55.9 ps SS, hold +6.4 ps FF (sign-off); top: setup +42.9 ps SS, hold +0.87 ps FF (sign-off) | runs 2026-12-20-09, -12 |
| partition cells | 24,000 (estimate) | 20,027 synthesized, 30,340 routed | run 2026-12-20-09 |
| top cells of its own | 15,000 (estimate) | 39,314 synthesized, 58,452 routed | run 2026-12-20-12 |
| die shape | a rectangle of about 3:1 | 495.072 x 185.22 µm, 2.67:1 | floorplan check, runs 2026-12-20-10, -12 |
| utilization | 48% | 48.3% routed (block) | cell-mix check, run 2026-12-20-12 |
| channels between partitions | at most 8 µm | 7.776 µm | cell-mix check, run 2026-12-20-12 |
| SLVT share | at most 32% of cells | 1.4% routed (block) | cell-mix check, run 2026-12-20-12 |
| hold buffers | under 8% of cell area | 7.52% routed (block; top 4.61%, partition 8.87%) | cell-mix check, run 2026-12-20-12 |
| scan chains balanced | within 5% | 1,729 to 1,734 flops (0.29%) routed | floorplan check, run 2026-12-20-12 |
| stagger between groups | at least 0.5 ns at SS and FF | at least 4.82 ns, routed; shift hold at least +4.8 ps | stagger check, run 2026-12-20-12 |
| static IR drop | at most 3% at 1.25x power on each rail, each workload (1.5% of it in the top's grid, 0.9% in a partition) | partition 0.50% (VSS) in the functional workload, 0.028% (VSS) in the shift workload; top 1.06% (VDD) in the functional workload, 0.53% (VSS) in the shift workload | runs 2026-12-20-09, -11, -12 |

The requirements' cell estimates were far below the design: the top's pair heads alone are 4,096 flops. The
die was sized from the first synthesis and made taller for routing (Specification, section Sizes and
margins).

## Open items

- The die is 2.67:1 and fails the floorplan check's aspect rule (2.8 to 3.2). A 3:1 die of 526.752 x
  174.42 µm stalled in detailed routing at 1,112 violations round the pair-buffer macros (run 2026-12-20-10).
- The cell counts are over the requirements' estimates: the routed partition by 26%, the routed top 3.9
  times, the block 179,812 cells against 111,000.
- The top meets hold at FF by 0.9 ps in sign-off, where the layout flow reads +2.3 ps: the flow's extracted
  timing has read hold about 1 ps better than sign-off's on this layout, so the routed repair aims at +2 ps.
- `make signoff` exists and its pieces have run; the target has not run end to end from a clean checkout.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for each mode, into `build/handoff/` |
| `make readme-image` | the two pictures above, from the routed layouts of both levels |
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
