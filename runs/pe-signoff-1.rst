..  ===========================================================================
..  pe-signoff-1.rst : the partition to GDS and its sign-off run
..  ===========================================================================

=====================
Run pe-signoff-1
=====================

The partition was taken from placement to GDS by the flow (clock tree,
global route with antenna repair, detailed route, ECO, fill and GDS), its
abstract was written one corner a session, and the whole sign-off run was
made on it. It ends in SIGNOFF PASS, with the figures recorded in
``runs/signoff.csv``.

The clock tree was built on M5 wire, with the memories' clock pins taken
off the memory tree and hung on the register tree, so that they are clocked
44 to 59 ps ahead of the registers' mean. The first tree needed 2,869 hold
buffers and global routing 1,128 more, most of them on scan hops between
neighbours behind different clock-gate leaves (1,100 gates, most with six
flops), with 5% OCV on both sides of a ten-level tree. Taking each chain's
flops leaf by leaf after the tree, allowing the kit's hold delay cells and
padding only the ends below the margin brought the total to 895.

The results are listed below, from the sign-off report.

=====================================  ============================
Figure                                 pe-signoff-1
=====================================  ============================
Setup slack, SS, 5% OCV                +49.2 ps
Hold slack, SS and FF                  +6.8 ps
Router markers, antenna, opens         0
DRC, LVS                               pass
Static IR drop (VDD, limit 1.0%)       0.55%
Standard-cell area                     5,243 um2
Core                                   15,905 um2
Power over the workload run            25.9 mW (23.3 mW memories)
Cells after synthesis                  24,583
=====================================  ============================

The first sign-off run, on the first database, gave +49.4 ps and +7.1 ps.
The partition was then rebuilt twice as the clock-tree and routing scripts
settled for the top, and each rebuild passed the whole sign-off again. The
table gives the last run, whose GDS and views the top reads.

The sign-off check of clock latency found the partition's port registers
within 14.7 ps of the mean arrival, and a clock slew of 29.5 ps at TT
against the kit's 60 ps. The slack of every path that touches a memory
rests on the memories' typical-only view and is an estimate. The memory
power is the 3 mW for each macro that the specification assumes.

The idle power check ran sign-off's power check on the bench's two
windows: 0.339 mW of cell power idle against 3.605 mW while all four
partitions stream, 9.4% against the limit of 15%.
