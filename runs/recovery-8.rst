..  ===========================================================================
..  recovery-8.rst : the top's hold cells and clock power, the partition's input hold
..  ===========================================================================

===================
Run recovery-8
===================

Layout variants for the two goals that the top missed in release 1.4
(clock power 3.205 mW against 3.20, cell area 9,573.6 um2 against 9,500),
and the partition's hold miss of the first release build of a5f438f (run
release-10). Each top variant ran the clock-tree, route, ECO and final
stages (8 threads, 4 for the last two) from the top's placed database of
run release-9 (``detail_place.odb`` of 06f27a6, with that release's
partition views) in a folder of its own; sign-off's power check (``signoff
run --only power``) ran on the variants' final layouts. The kept settings
are those of commits b169167 and 00f30f4; the clusters of 5e221da were
taken back in 863cd98 (run release-11). Their layout is run release-11.

1. Hold cells on the scan chains
================================

In release 1.4 the top had 3,716 hold cells. 1,227 of them sat on a scan
input, all but 7 on a hop between two clock leaves. The leaves' arrivals
within a chain spread by only about 3 ps (ordered by arrival, 36 of the
3,532 hops rose by more than 10 ps), so skew did not explain them. The
hops' clock paths did: with the clock gates' own subtrees, in 2,908 of
the hops the two leaves' clock paths parted more than 150 ps (of arrival)
above a leaf, and the timing derates of the unshared paths tell against
hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Variant
     - Hold cells at the tree stage
     - Result
   * - Release 1.4 (chains leaf by leaf, leaves in the order first reached)
     - 3,342
     - cell area 9,573.6 um2 (run release-9)
   * - Leaves ordered, within a window of 6, towards earlier arrival
     - 3,300
     - not taken further
   * - Leaves of one clock gate after one another (kept, b169167)
     - 2,175
     - no overflow, no router marker; flow setup +35.5 ps, hold +12.1 ps
       at FF; cell area 9,376.2 um2; sign-off's clock power 3.226 mW

Grouped by gate, the hops whose clock paths part more than 150 ps above a
leaf fell from 2,908 to 639 (an offline count on the chains' leaves), at about three times the
scan wire length (22,081 to 70,586 um between leaves). On the partition's
placed database of release 1.4 the same change took its cell area from
5,126.8 to 5,120.9 um2.

2. Clock power
==============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Variant (with the chains by gate)
     - Sign-off clock power
     - Layout
   * - Release 1.4 tree (clusters of 20 within 40 um)
     - 3.226 mW
     - as above
   * - Roots of the gated branches sized by the tree builder
       (``clock_root_buffers``)
     - 3.318 mW
     - 2,638 tree buffers against 2,311; not kept
   * - Leaf gates of 16 registers within 30 um
     - not measured
     - the ECO stopped on a port register that a leaf gate drives (below)
   * - Clusters of 30 within 50 um (5e221da, taken back in 863cd98)
     - 3.119 mW
     - no overflow, no router marker; flow setup +9.1 ps, hold +12.1 ps at
       FF; cell area 9,442.8 um2

The chains by gate raised the clock power from 3.205 to 3.226 mW with the
same tree; the routes of the longer scan wires changed the clock nets'
wires. The larger clusters took the leaves' buffers from 0.851 mW of
``BUFx3`` and 0.775 of ``BUFx4`` to 0.403 and 0.619, with more ``BUFx2``
(0.793 mW against 0.291).

3. The ECO on a port register behind a leaf gate
=================================================

The ECO moves a port register that arrives more than its aim from the
mean onto a buffered tree net nearer the mean. In the first release build
of a5f438f (run release-10) and in the leaf-gate variant above, one such
register was clocked by a clock gate that drives it as a leaf, whose tree
has no buffered net, and the stage stopped (``invalid command name ""``).
Commit 00f30f4 leaves such a register where it is and says so; on the
release-10 top's routed database the ECO and final stages then ended with
flow setup +23.8 ps, hold +12.0 ps at FF and cell area 9,447.3 um2
(``u_read_buffer_ctrl.g_quarter[1].row_start[5]`` kept, 31.8 ps from the
mean).

4. The partition's read-data hold
=================================

Release-10's partition missed sign-off's hold by 0.3 ps at SS on
``rddata_data[101]`` (four more inputs within 1.3 ps), where the flow read
+7.5 ps. Both time the buffer port against a register near the mean
clock arrival, and they took different ones: sign-off
``u_merge.head_q[2][103]`` at 295.8 ps, the flow ``u_match.key_q[2][91]``
at 304.7 ps. From release-10's placed partition:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Variant
     - Cell area
     - Result
   * - Inputs held 10 ps earlier in every hold repair
     - 5,180.2 um2
     - over the goal of 5,150; flow hold of every read-data input +20 ps
       or more
   * - As the ECO's repair alone, the delay set from 0 rather than from
       the SDC's 20 ps
     - 5,155.8 um2
     - 382 hold cells: the tightening ignored the constraint's own delay
   * - The ECO's repair alone, 6 ps from the SDC's delay (kept, 00f30f4)
     - 5,130.3 um2
     - sign-off's slack check (``--only slack``): setup +38.8 ps, hold
       +4.1 ps

5. The clusters in the release build
====================================

With the partition views of 00f30f4, the top's tree of clusters of 30
within 50 um left 185 port registers 20 to 25 ps off the registers' mean,
above the ECO's aim of 20 ps. The ECO moved them onto other leaves in one
pass; hold then read -85.4 ps at SS, and the next pass found registers up
to 350 ps off the mean. The first attempt of run release-11 was stopped
there, and commit 863cd98 set the clusters back to 20 within 40 um. The
ECO's moves have no bound on the load that they bring to a leaf, which
this tree exposed.
