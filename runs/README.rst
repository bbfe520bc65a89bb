Runs
====

One row per run that decided something. Slacks are in ps at SS for setup and at FF for hold (SS for hold
where only SS was loaded), cell area is standard cells without macros, and overflow and DRC count global
route overflow and router violations. A record of each run is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 9 9 8 12 8 9 8 8 7 9 13

   * - Date
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 2026-12-20
     - fbd862a
     - vrf_part
     - placement
     - -125.5
     - -2,006
     - +15.5
     - n/a
     - n/a
     - 3,910
     - 2026-12-20-01
   * - 2026-12-20
     - fbd862a
     - seafarer_vrf
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,921
     - 2026-12-20-02
   * - 2026-12-20
     - fbd862a
     - seafarer_vrf
     - placement
     - -131.2
     - -3,851
     - +15.1
     - n/a
     - n/a
     - 8,643
     - 2026-12-20-03
   * - 2026-12-20
     - 720e357
     - vrf_part
     - GDS
     - +52.7
     - 0
     - +7.9
     - 0
     - 0
     - 4,113
     - 2026-12-20-04
   * - 2026-12-20
     - 720e357
     - seafarer_vrf
     - global route
     - -300.1
     - n/a
     - -52.8
     - 0
     - n/a
     - n/a
     - 2026-12-20-05
   * - 2026-12-20
     - 720e357
     - seafarer_vrf
     - clock tree
     - -87.6
     - -738
     - -2.6
     - 131
     - n/a
     - n/a
     - 2026-12-20-05

   * - 2026-12-20
     - 5976d61
     - seafarer_vrf
     - placement
     - +37.3
     - 0
     - +15.1
     - n/a
     - n/a
     - 7,477
     - 2026-12-20-07
   * - 2026-12-20
     - 5976d61
     - vrf_part
     - whole sign-off
     - -43.9
     - n/a
     - -6.5
     - n/a
     - 0
     - 4,113
     - 2026-12-20-08
   * - 2026-12-20
     - d99efdd
     - vrf_part
     - whole sign-off
     - +55.9
     - 0
     - +6.4
     - 0
     - 0
     - 4,258
     - 2026-12-20-09
   * - 2026-12-20
     - 7a4f87c
     - seafarer_vrf
     - GDS
     - +27.1
     - 0
     - +4.4
     - 0
     - 0
     - 7,761
     - 2026-12-20-10
   * - 2026-12-20
     - b34c015
     - seafarer_vrf
     - GDS
     - +43.2
     - 0
     - +2.9
     - 0
     - 0
     - 7,687
     - 2026-12-20-10
   * - 2026-12-20
     - 3f451b9
     - seafarer_vrf
     - GDS
     - +38.2
     - 0
     - +3.1
     - 0
     - 0
     - 7,858
     - 2026-12-20-10
   * - 2026-12-20
     - 7a4f87c
     - vrf_part
     - whole sign-off, shift workload (fails on power settings)
     - +55.9
     - 0
     - +6.4
     - 0
     - 0
     - 4,258
     - 2026-12-20-11
   * - 2026-12-20
     - 9beec41
     - vrf_part
     - whole sign-off
     - +55.9
     - 0
     - +6.4
     - 0
     - 0
     - 4,258
     - 2026-12-20-11
   * - 2026-12-20
     - 9beec41
     - vrf_part
     - whole sign-off, shift workload
     - +55.9
     - 0
     - +6.4
     - 0
     - 0
     - 4,258
     - 2026-12-20-11
   * - 2026-12-20
     - 3f451b9
     - seafarer_vrf
     - whole sign-off, both workloads (audits not ended)
     - slack pass
     - 0
     - slack pass
     - n/a
     - drc pass
     - 7,858
     - 2026-12-20-11
   * - 2026-12-20
     - 4e131cc
     - seafarer_vrf
     - routed, north-strip M5 and M6, M8 under the bumps, select chain
     - +32.1
     - 0
     - +1.0
     - 2
     - 0
     - 7,896
     - 2026-12-20-12
   * - 2026-12-20
     - 4e131cc
     - seafarer_vrf
     - whole sign-off, both workloads (stopped before the audits ended)
     - slack pass
     - 0
     - -0.04
     - n/a
     - drc pass
     - 7,896
     - 2026-12-20-12
   * - 2026-12-20
     - d86c63d
     - seafarer_vrf
     - routed, routed repair at +2 ps of hold
     - +32.1
     - 0
     - +2.3
     - 2
     - 0
     - 7,896
     - 2026-12-20-12
   * - 2026-12-20
     - d86c63d
     - seafarer_vrf
     - whole sign-off, functional workload: SIGNOFF PASS
     - +42.9
     - 0
     - +0.87
     - n/a
     - drc pass
     - 7,896
     - 2026-12-20-12
   * - 2026-12-20
     - d86c63d
     - seafarer_vrf
     - whole sign-off, shift workload: SIGNOFF PASS
     - +42.9
     - 0
     - +0.87
     - n/a
     - drc pass
     - 7,896
     - 2026-12-20-12
   * - 2026-12-21
     - 9558555
     - seafarer_vrf
     - routed trial on a 3:1 die, partitions of 125.424 x 103.68 µm
     - +16.5
     - 0
     - +6.8
     - 0
     - 0
     - 8,238
     - 2026-12-21-13
   * - 2026-12-21
     - a98793b
     - vrf_part
     - clean make signoff: routed; whole sign-off in both workloads SIGNOFF FAIL (sdc, record)
     - +24.8
     - 0
     - +2.2
     - 0
     - drc pass
     - 4,183
     - 2026-12-21-13
   * - 2026-12-21
     - a98793b
     - seafarer_vrf
     - clean make signoff: routed; whole sign-off in both workloads SIGNOFF FAIL (electrical, drc, levels, record; ir in the functional workload)
     - +43.1
     - 0
     - +6.8
     - 0
     - drc fail (20)
     - 8,238
     - 2026-12-21-13
   * - 2026-12-21
     - 4d3211e + trial P3
     - vrf_part
     - GDS (hold padding trials)
     - +42.8
     - 0
     - +2.4
     - n/a
     - 0
     - 4,196
     - 2026-12-21-14
   * - 2026-12-21
     - 4d3211e + trial R3
     - seafarer_vrf
     - GDS (grid trials)
     - +36.9
     - 0
     - +4.8
     - 0
     - 0
     - 8,182
     - 2026-12-21-14
   * - 2026-12-21
     - 4098f39
     - vrf_part
     - clean make signoff: routed; whole sign-off SIGNOFF PASS in both workloads
     - +4.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,142
     - 2026-12-21-15
   * - 2026-12-21
     - 4098f39
     - seafarer_vrf
     - clean make signoff: routed; whole sign-off SIGNOFF PASS in both workloads (functional run repeated after an out-of-memory kill); make handoff and make exit pass
     - +57.4
     - 0
     - +5.1
     - 0
     - 0
     - 8,167
     - 2026-12-21-15
   * - 2026-12-21
     - 85f0ea6
     - vrf_part
     - clean make signoff: routed (layout of 4098f39); whole sign-off SIGNOFF PASS in both workloads; port context passes
     - +4.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,142
     - 2026-12-21-16
   * - 2026-12-21
     - 85f0ea6
     - seafarer_vrf
     - clean make signoff: routed (layout of 4098f39); whole sign-off SIGNOFF PASS in both workloads; every own check, make handoff and make exit pass (16 of 16 steps)
     - +57.4
     - 0
     - +5.1
     - 0
     - 0
     - 8,167
     - 2026-12-21-16
   * - 2026-12-21
     - 2c6592a
     - vrf_part
     - clean make signoff: routed (layout of 4098f39); whole sign-off SIGNOFF PASS in both workloads
     - +4.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,142
     - 2026-12-21-17
   * - 2026-12-21
     - 2c6592a
     - seafarer_vrf
     - clean make signoff: routed (layout of 4098f39); whole sign-off SIGNOFF PASS in both workloads; every own check, make handoff and make exit pass with no stage built again (16 of 16 steps)
     - +57.4
     - 0
     - +5.1
     - 0
     - 0
     - 8,167
     - 2026-12-21-17
   * - 2026-12-23
     - 0c77c43
     - seafarer_vrf
     - global route, floorplan of 2c6592a (mended RTL, 48,680 synthesized cells)
     - -79.2
     - -973
     - -7.6
     - 80
     - n/a
     - n/a
     - 2026-12-23-18
   * - 2026-12-23
     - 0c77c43
     - seafarer_vrf
     - detailed route, V6 cuts and M6 pads of the removed stacks gone
     - -258.2
     - -5,856
     - -25.2
     - 0
     - 12,650
     - 9,267
     - 2026-12-23-18
   * - 2026-12-23
     - 90b0bfd
     - seafarer_vrf
     - routed, channel of 80.44 um; whole sign-off FAIL on size, slew and capture hold
     - +26.3
     - 0
     - +1.9
     - 0
     - 0
     - 9,062
     - 2026-12-23-18
   * - 2026-12-23
     - 8749bd7
     - seafarer_vrf
     - routed, synthesis at a trade-off of 0.15, shared ranks, scan_en tree kept; size, slack and electrical PASS
     - +18.6
     - 0
     - +3.1
     - 0
     - 0
     - 9,070
     - 2026-12-23-18
   * - 2026-12-23
     - 676e247
     - vrf_part
     - clean make signoff: routed (layout of 2c6592a); whole sign-off SIGNOFF PASS in the functional workload, FAIL in the shift workload on power (the bench's shift run then held the test-mode assertion case); stopped
     - +4.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,142
     - 2026-12-23-18
   * - 2026-12-23
     - 676e247
     - seafarer_vrf
     - clean make signoff: routed (layout of the trial of 8749bd7); every item that the whole runs reached passed, drc among them; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 9,070
     - 2026-12-23-18
   * - 2026-12-23
     - 8687014
     - vrf_part
     - clean make signoff: routed (layout of 2c6592a); whole sign-off SIGNOFF PASS in both workloads
     - +4.5
     - 0
     - +6.9
     - 0
     - 0
     - 4,142
     - 2026-12-23-18
   * - 2026-12-23
     - 8687014
     - seafarer_vrf
     - clean make signoff: routed (layout of the trial of 8749bd7); whole sign-off SIGNOFF PASS in both workloads; every own check, make handoff and make exit pass (17 of 17 steps)
     - +43.7
     - 0
     - +3.1
     - 0
     - 0
     - 9,070
     - 2026-12-23-18

Bench runs are recorded in 2026-12-20-06 (select order). The area of the top's synthesis row includes its two
macros. Figures marked n/a were not produced by that run.

RTL freeze
----------

The RTL was frozen at commit 3a7dcd4 (pair buffer refill order) until the bench's dry-wave case failed on it.
Commit 9558555 gave the heads a second landing path, and every layout and sign-off run of records
2026-12-21-13 to 2026-12-21-17 is of that RTL. Commits 0c77c43 and 092fee2 mend the faults that the bench
then found at its ports, and the runs of record 2026-12-23-18 are of that RTL.
