Top: first placement
====================

Three faults stopped or spoiled the first top placements (same settings as the partition's first run).

Global placement stopped on four unconstrained endpoints, u_part0/rst_n to u_part3/rst_n. The
partition's timing model had no check on rst_n because the partition constraints bounded it with
set_max_delay, and the top gave rst_n no clocked input delay. The views are now written without that
exception, and the top's functional constraints give rst_n an input delay on the core clock.

Rows in the 6 um channels between partitions got end caps under the channel blockage and
check_placement failed (DPL-0004, 2,880 cells). The channels now keep no rows (tap insertion with a
minimum row width of 7 um).

The D stage's path back into the pair heads had no margin:

==========================  ==========  ============================================================
stage                       WNS ps      worst register path
==========================  ==========  ============================================================
global placement            -420.0      u_issue_ctrl.d_pair_q[0] -> u_pair_buffer.head0_q[37]
placed and repaired         -39.9       u_issue_ctrl.d_pair_q[2] -> u_issue_ctrl.d_pair_q[26..61], 69 cells
earlier placement           -518        u_pair_buffer.head0_q[999] -> u_issue_ctrl.d_pair_q[54]
==========================  ==========  ============================================================

Cause: the head update waits for decode's readiness re-judgement, about 30 logic levels in one cycle.
Fix: cut the loop in the RTL (registered decode accept, per-head fields precomputed at load); under way.
Hold after placement was +15.1 ps. The top's scan outputs missed by 131 ps for the same reason as the
partition's (DR-8).
