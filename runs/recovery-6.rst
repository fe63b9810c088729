..  ===========================================================================
..  recovery-6.rst : the top's outline and clock tree after release 1.2
..  ===========================================================================

===================
Run recovery-6
===================

Trials on the three goals that the top missed in run release-7: die
(157,682 um2 against 157,500), clock power (3.944 mW against 3.20) and
cell area (9,695.8 um2 against 9,500). The kept settings are those of
commit 43cafe5; the release build of them is run release-8. Each variant
was built in a folder of its own, at 3 to 6 threads (the release runs at
8), from the working tree that led to 43cafe5.

1. Cause read
=============

Release 1.1's top (commit 8aec568) was built again on this machine up to
its clock-tree stage. Both trees aim their leaves at a slew of 33.1 ps at
the registers (the tree builder's LPN-0154):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock-tree stage of
     - Tree cells
     - Hold cells
     - Tree wire (``clk``)
   * - 8aec568 (release 1.1), built again
     - 2,566
     - 3,167
     - 74.4 mm
   * - b3752ea (run release-7)
     - 3,587
     - 3,636
     - 87.4 mm

The tree of release 1.2 is longer and has 1,000 more cells on the same
leaf aim: its registers lie further apart. Sign-off's per-instance power
of release-7 (``power/instances.tsv``) puts 2.319 mW in the 2,470 leaf
buffers, 1.466 mW in the 1,104 inner cells, 0.123 mW in the clock gates
and 0.036 mW in the delay and memory clock buffers. The branch behind the
core's clock gate (930 registers, 317 buffers) alone drew 1.250 mW.

2. Tree variants on release-7's placement
=========================================

Clock-tree stage on ``detail_place.odb`` of b3752ea, then the route stage
where named. Counts are the stage's cell record.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 16 24

   * - Variant
     - Tree cells
     - Hold cells
     - Registers' mean (ps)
     - Global route
   * - Release-7's tree (leaf aim 33.1 ps)
     - 3,587
     - 3,636
     - 573.2
     - no overflow
   * - A: leaf aim 44.2 ps (``clock_load_ratio`` 0.8)
     - 2,852
     - 3,231
     - 624.9
     - 14 overflowed edges after the repair (0 before); stopped
   * - B: the tree builder may copy clock gates
     - 3,587
     - 3,636
     - 573.2
     - not routed: no copy made, since the clock gates are kept from
       use outside the leaf sizing
   * - C: A, with copies of ``ICGx1`` to ``ICGx3`` allowed
     - 3,179
     - 2,667
     - 549.1
     - not routed (108 copies, more tree cells than A)
   * - D: leaf aim 49.7 ps (0.9)
     - 2,593
     - 2,591
     - 561.9
     - 4 overflowed edges after the repair (1 before); with M2 cut 12%
       in place of 15%, 1; stopped

Every overflowed edge lay in the band under the partitions' pins, on the
buffer chains of the distribution bus (``rddata_data``), and the router
reported free tracks on each (GRT-9010): the edges were over the cut
capacity, not over M2's tracks.

3. Builds with a narrower partition
===================================

The partition's core aspect 1.02 in place of 1.0 makes its height snap up
to 127.44 um, and its die 129.546 x 131.760 um (17,069 um2, as before);
the top's die aspect 1.95 keeps the partitions' south edge at
y = 149.04 um, and the top's die is 552.906 x 282.960 um (156,450 um2).
Builds from synthesis, both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 22 28

   * - Variant
     - Tree cells
     - Hold cells
     - Final stage, flow's reading
     - Sign-off (``--only``)
   * - E: the outline alone, M2 cut 15%
     - \-
     - \-
     - \-
     - global route: one overflowed edge with free tracks, also with 100
       rounds against overflow; stopped
   * - E with M2 cut 12% (kept)
     - 2,644
     - 3,332
     - setup +11.9 ps, hold +12.1 ps (FF)
     - die 156,450 um2, cell area 9,516.7 um2, clock power 3.351 mW
   * - F: E, leaf aim 49.7 ps
     - 2,739
     - 3,087
     - setup +24.6 ps, hold +12.0 ps
     - clock power 3.335 mW; slack, clocks and electrical pass
       (setup +33.3 ps, hold +9.1 ps)
   * - G: F, placement density 0.60
     - 2,811
     - 4,276
     - setup +26.1 ps, hold +12.1 ps
     - not run
   * - H: E, placement density 0.60
     - 3,091
     - 4,323
     - setup +47.3 ps, hold +12.1 ps
     - not run

G's ECO stage first stopped on a net that it had destroyed: a clock leaf
emptied by the port-register moves, after an earlier move of the same
pass had named its net for routing again. Commit 1bdf99d mends that, and
G's second build ran through.

F, G and H were compared with E by the summed LEF area of the ECO
stage's standard cells, a sum made for this comparison only (sign-off's
cell area counts otherwise): E 12,018 um2, F 12,107, G 12,123, H 12,089.
The leaf aim of F saves 0.016 mW of clock power and costs 89 um2, as its
route stage added setup buffers; the density of 0.60 adds tree and hold
cells. The partition of these builds passed a whole sign-off in F's
folder (SIGNOFF PASS, 28 checks; setup +54.9 ps, hold +6.7 ps, cell area
5,025.4 um2).

4. Decision
===========

E with M2 cut 12% is kept (commit 43cafe5): its die meets the goal, and
its tree (2,644 cells) is about release 1.1's, which takes the clock
power from 3.944 to 3.351 mW and the cell area from 9,695.8 to 9,516.7
um2. Neither meets its goal; both stay open in ``signoff/pending``. The
leaf aim and the density were not kept.
