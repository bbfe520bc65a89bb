Partition: first synthesis and placement
========================================

Run at commit fbd862a (flow) on the partition RTL of commit 9cb6428, SS 0.63 V 100 C, 5% OCV (10% on the
macro's typical-only view), 3% setup uncertainty, ideal clocks, placement parasitics, 8 threads.

The partition synthesized to 20,533 cells with 4,632 registers against the estimate of 24,000 cells, so
LANES stays at 8. Scan swap replaced 4,630 flops by SDFH cells; the two reset synchronizer flops stay
plain. After port buffering, repair and detailed placement it holds 25,776 cells (3,910 um2 of cells),
54.5% of its core.

Only the 16 scan outputs missed::

   scan_out[9] (output)   552.95  678.39 -125.44 (VIOLATED)
   wr_hot_q[35]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1096.52 777.29 319.23 (MET)

Cause: the lockup latch at the end of each segment launches on the falling edge, and the functional
constraints gave scan_out a half-period output delay (588 ps), which cannot be met. This is the case of
review finding DR-8. Fix: scan port budgets of the partition follow from the latch timing in the
constraints. Every register and operand port met with at least 319 ps.

=====================  ========  ===========
figure                 value     budget
=====================  ========  ===========
setup WNS              -125.5 ps (scan_out)
setup TNS              -2,006 ps
worst register path    +319 ps
hold WNS               +15.5 ps
placed cells           25,776
=====================  ========  ===========

Not run: clock tree, routing, FF corner.
