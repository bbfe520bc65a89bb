Bench: older ready pairs passed over
====================================

The testbench of commit af15df8 on the RTL of commit 40c3897, in Verilator and in the simulator, every seed:
nine runs passed and ``splits`` failed with 133 arrival-order errors and nothing else. In the phase where
every pair is ready and no write-buffer hold can occur, wave 9's pair sent in cycle 424 left in cycle 434,
while wave 12's pair sent in cycle 423 waited until 439 and was passed also by waves 2 and 3.

Cause: the select ranked a head by when it became a head, so a wave that had just issued fell behind pairs
that arrived after its next one. Fix (commit e57fda5): heads carry 8-bit arrival stamps, compared modulo 256,
which is exact since at most 128 pairs are in the block, and the refill port serves the selected wave first.
A second fault showed on the way: a refill order by lowest wave index left a high wave without a head for
about 90 cycles.

==========================  ==========  ==========
figure                      40c3897     e57fda5
==========================  ==========  ==========
splits arrival errors       133         0
workload pair_rate          1.000       1.000
one_wave rate               1.000       1.000
==========================  ==========  ==========

The bench's own legality check still counted forwarded sources at af15df8 and was corrected to the settled
rule in the bench pass that followed.
