..  ===========================================================================
..  recovery-5.rst : the partitions' clocks fed apart from the top's tree
..  ===========================================================================

===================
Run recovery-5
===================

A fourth attempt on the top's clock power (design review, finding R2;
goal 3.20 mW, 3.341 mW in run release-3). It was not kept: the goal
stays open in ``signoff/pending``. The code of every variant is in the
clock-tree stage of commit 15302cf, where no level sets it; the variants
below differ only in the settings named.

1. Cause read
=============

The tree builder takes each partition's clock pin as a sink whose own
tree, by the partition's timing view, takes 315 to 342 ps at SS. It
balances the top's registers against the registers behind those pins,
so on the clock-tree stage's database of commit d6ef53c the partitions'
pins stood at 320.7 to 333.1 ps and the top's registers' mean at 617.5 ps
(290 ps apart), with paths of 4 to 13 levels from the root. Built with
the partitions' pins off the tree, the same registers got a tree of 9 to
11 levels and a latency of 365 to 398 ps: the difference is time that
the tree spends in buffers above every register.

2. Change tried
===============

The partitions' clock pins are taken off the clock net before the tree
is built, and hang afterwards on a feed of their own from the port's
net: a buffer drives all four pins, and one buffer each pair, each at the
centre of its pins (``block_feed_buffer``, ``block_feed_fanout``). The
pins are then held ``block_clock_lead`` = 290 ps ahead of the registers'
mean at SS, the relation of the release tree: where the pins come later,
the registers' side of the port's net gets delay buffers at its root;
where a pin comes earlier by more than the tolerance, it gets delay
buffers in front of it. ``clock_root_buffers`` lets the tree builder size
the roots of the gated branches, which the release tree builds of the
root buffer's size.

3. Variants
===========

Each variant was built from the release build's placed database
(``detail_place.odb`` of d6ef53c) in a folder of its own. Clock power in
the flow is the timer's clock group at TT on the clock-tree stage's
database with placement estimates and no activity file; it gives every
clock net its full rate, gated or not, so it ranks trees, not the
sign-off workload.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 30

   * - Variant
     - Registers' mean (ps)
     - Delay buffers (root, pins)
     - Flow clock power (mW)
     - Global route, sign-off
   * - Release tree (d6ef53c)
     - 617.5
     - \-
     - 8.31
     - no overflow; clock power 3.341 mW (run release-3)
   * - A: feed of ``BUFx12f``, pairs, tolerance 10 ps
     - 516.3
     - 1, 0
     - 7.62
     - no overflow; ``--only power``: 3.205 mW
   * - B: as A with ``BUFx8``
     - 563.9
     - 3, 0
     - 7.72
     - not routed
   * - C: as A, one buffer for all four
     - 615.4
     - 5, 14
     - 7.72
     - not routed
   * - D: as B with sized roots
     - 559.5
     - 4, 0
     - 7.45
     - not routed
   * - E: as A with sized roots
     - 513.0
     - 2, 0
     - 7.45
     - one overflowed edge in the band under the partitions; stopped
   * - E with the feed 20 um below the pins
     - 582.6
     - 5, 8
     - not measured
     - no overflow; the pins' delay buffers (65 ps each) overshot, slew
       89 ps at the pins; not taken further
   * - As above, pins within 30 ps kept
     - 533.0
     - 3, 0
     - 7.46
     - one overflowed edge (M2, 121.4, 142.5 um); stopped
   * - F: as above without sized roots
     - 537.3
     - 2, 0
     - 7.73
     - no overflow
   * - G: as the pins-within-30-ps variant, M2 cut 10%
     - 533.0
     - 3, 0
     - 7.46
     - no overflow, detailed route clean after 4 calls;
       ``--only power``: 3.378 mW

Variant A took the count of placed instances without fill to 182,717
(183,480 in run release-3) and the top's cell area to 9,699.5 um2
(9,669.6), since the route stage's repair added more buffers than the
fewer hold cells saved. Variant G's ECO stage first stopped on the limit
repair, which split one net in both rounds and gave the second split's
buffers the first's names; commit 04684f9 names them anew, and G's ECO
then ended with setup +20.7 ps and hold +12.1 ps in the flow's reading.

4. Why the flow's ranking did not hold
======================================

Sign-off's per-instance power of A and G (``power/instances.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cells
     - A (mW)
     - G (mW)
   * - Roots of the gated branches (125)
     - 0.233 (all ``BUFx12f``)
     - 0.197 (``BUFx4`` to ``BUFx12f``)
   * - Leaves ``BUFx2``
     - 0.776
     - 0.428
   * - Leaves ``BUFx3``
     - 0.466
     - 0.756
   * - Leaves ``BUFx4``
     - 0.341
     - 0.481
   * - The partitions' feed (3 ``BUFx12f``)
     - 0.097
     - 0.093
   * - Tree and gates, in all
     - 3.205
     - 3.378

The sized roots saved 0.036 mW, while the leaves, two thirds of the
tree's power, moved by up to 0.3 mW a size between the two trees (which
differ in the root sizes, the feed's place and the band's cut): which leaves sit behind the gates that the
workload keeps open is a matter of how the builder clusters the
registers, and the flow's estimate, without the workload's activity,
cannot see it. In A the feed's own three buffers and their wires drew
0.097 mW, and the tree and gates as a whole 0.136 mW less than in
release-3. A tree that meets the
goal by a margin needs the workload's gate activity in the tree
builder's clustering, which this release does not have.

5. Decision
===========

Not kept: variant A missed the goal by 0.005 mW and G by 0.18, and both
changed the band under the partitions, whose global route became
sensitive to the tree (two of five trees left one overflowed edge). The
settings of both levels stay those of d6ef53c; commit 15302cf keeps the
feed and the sized roots as options that no level sets, and its layouts
equal d6ef53c's (final DEFs of both levels compared, identical).
