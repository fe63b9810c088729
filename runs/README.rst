..  ===========================================================================
..  README.rst : table of implementation runs
..  ===========================================================================

==========================
Analytics engine: run log
==========================

1. Runs
=======

Each run that decided something is listed below, with the commit that it
ran on and the stage it reached. Slack is at SS with the specification's
derates and uncertainty, with ideal clocks before the clock tree. Area is
the placed area that the stage reports: standard cells and memories, and
at the top the partitions too. A dash marks a figure that
the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 12 9 9 8 9 7 11

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 6de57d1
     - PE, top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pe-place-1
     - 2f7357c
     - PE
     - detailed placement
     - +33.0
     - 0
     - \-
     - 0
     - \-
     - 8,671
   * - top-place-1
     - 2f7357c
     - top
     - detailed placement
     - -104.8
     - -390
     - \-
     - 0
     - \-
     - \-
   * - top-place-2
     - 2f967c8
     - top
     - detailed placement
     - -11.9
     - -32.1
     - \-
     - \-
     - \-
     - \-
   * - bench-1
     - b00ebaa
     - top RTL
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mutants-1
     - b00ebaa
     - PE, top
     - mutant check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench-2
     - 84b8efd
     - PE, top
     - mutant and coverage checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pe-signoff-1
     - 84b8efd
     - PE
     - GDS and sign-off
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - 9,677
   * - top-route-1
     - f0ef583
     - top
     - GDS
     - +7.5
     - 0
     - +5.4
     - 9
     - 0
     - 80,495

   * - pe-signoff-2
     - f266501
     - PE
     - rebuild, GDS and sign-off
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - 9,673
   * - pe-signoff-3
     - 78ad1c6
     - PE
     - sign-off on the rewritten GDS
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - 9,673
   * - top-route-2
     - 78ad1c6
     - top
     - rebuild to GDS, flat timing
     - +21.4
     - 0
     - +12.1
     - 2
     - 0
     - 80,502
   * - top-signoff-1
     - 78ad1c6
     - top
     - sign-off, idle power
     - +32.9
     - 0
     - +6.4
     - \-
     - 0
     - \-
   * - top-signoff-2
     - 78ad1c6
     - top
     - sign-off, unfinished at landing
     - +32.9
     - 0
     - \-
     - \-
     - 0
     - \-
   * - pe-signoff-4
     - 05b6e54
     - PE
     - sign-off on the GDS without dates
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - 9,673
   * - top-signoff-3
     - 05b6e54
     - top
     - sign-off, failed on IR
     - +32.9
     - 0
     - +6.4
     - \-
     - 0
     - \-
   * - bench-3
     - eb78172
     - PE, top
     - mutant and coverage checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-3
     - abfcb0e
     - top
     - rebuild from the grid, half-pitch M7 over the partitions
     - +14.9
     - 0
     - +12.1
     - 0
     - 0
     - \-
   * - pe-signoff-6
     - b1d7240
     - PE
     - sign-off on a rebuild from an empty folder
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - \-
   * - top-signoff-4
     - b1d7240
     - top
     - sign-off on a rebuild from an empty folder
     - +11.5
     - 0
     - +7.8
     - \-
     - 0
     - \-
   * - checks-1
     - b1d7240
     - PE, top
     - project checks, idle power missed at the top
     - +11.3
     - 0
     - +5.2
     - \-
     - \-
     - \-
   * - pe-signoff-7
     - f9eeab3
     - PE
     - sign-off on a rebuild on a new machine
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - \-
   * - top-route-4
     - f9eeab3 [1]_
     - top
     - global route of the root gate's first RTL, stopped at 90 overflowed edges
     - +30.6
     - 0
     - +1.0
     - 90
     - \-
     - 80,407
   * - top-route-5
     - cc7fd4d [1]_
     - top
     - global route, stopped below the setup floor
     - -25.6
     - -229.4
     - +0.5
     - 1
     - \-
     - \-
   * - bench-4
     - cc7fd4d
     - top
     - function checks of the root gate's RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-6
     - 85e39c0
     - top
     - to GDS, partitions' clock pins 55 ps later
     - +11.8
     - 0
     - +12.0
     - 2
     - 0
     - 81,220
   * - pe-signoff-8
     - 85e39c0
     - PE
     - sign-off on the build of the root gate
     - +49.2
     - 0
     - +6.8
     - 0
     - 0
     - \-
   * - checks-2
     - 85e39c0
     - PE, top
     - project checks, flat timing missed
     - -23.5
     - -110.7
     - +7.1
     - \-
     - \-
     - \-
   * - top-route-7
     - 902cfb9
     - top
     - to GDS, setup margin on the buffer port's inputs
     - +13.3
     - 0
     - +12.1
     - 2
     - 0
     - 81,246
   * - checks-3
     - 902cfb9
     - PE, top
     - project checks, top idle 5.8%
     - +11.3
     - 0
     - +7.1
     - \-
     - \-
     - \-
   * - top-signoff-5
     - 902cfb9
     - top
     - sign-off, electrical failed, stopped
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - top-route-8
     - 85359d6
     - top
     - to GDS, scan enable in the limit repair
     - +8.9
     - 0
     - +12.1
     - 2
     - 0
     - 81,298
   * - checks-4
     - 85359d6
     - PE, top
     - project checks
     - +11.3
     - 0
     - +7.1
     - \-
     - \-
     - \-
   * - top-signoff-6
     - 85359d6
     - top
     - sign-off
     - +47.9
     - 0
     - +9.8
     - \-
     - 0
     - \-
   * - top-route-9
     - 160ca3f
     - PE, top
     - to GDS again, figures before the change
     - +36.1
     - 0
     - +12.1
     - 2
     - 0
     - 81,298
   * - top-route-10
     - 9d0dff7
     - PE, top
     - to GDS, scan enable tree, narrow limit repair, 51 chains
     - +14.9
     - 0
     - +12.1
     - 56
     - 0
     - 80,551
   * - checks-5
     - 9d0dff7
     - PE, top
     - count, floorplan, scan shift, flat timing
     - +10.2
     - 0
     - +7.8
     - \-
     - \-
     - \-
   * - pe-signoff-9
     - 9d0dff7
     - PE
     - sign-off on top-route-10
     - +34.3
     - 0
     - +7.2
     - \-
     - 0
     - \-
   * - top-signoff-7
     - 9d0dff7
     - top
     - timing and electrical checks only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench-5
     - 3a37c30
     - top
     - bench and mutants with the completion-order case
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - rebuild-1
     - 63bd93f
     - PE, top
     - clean checkout: both levels, sign-off and checks
     - +22.6
     - 0
     - +3.8
     - 56
     - 0
     - 80,551
   * - release-1
     - 0f7728e
     - PE, top
     - hand-off views, memory release, release runs
     - +22.6
     - 0
     - +3.8
     - \-
     - 0
     - \-
   * - recovery-1
     - 05cb764
     - PE, top
     - clock tree variants, each level built through final
     - +37.6
     - 0
     - +6.0
     - 0
     - 0
     - \-
   * - recovery-2
     - 05cb764
     - top
     - placement and limit repair variants, to global route
     - -277.9
     - \-
     - \-
     - 0
     - \-
     - \-
   * - recovery-3
     - 05cb764
     - PE, top
     - taps, ties, global route of the band
     - +13.2
     - 0
     - +1.2
     - 0
     - 0
     - \-
   * - release-2
     - aab543c
     - PE, top
     - clean checkout: both levels, sign-off, checks, hand-off
     - +41.8
     - 0
     - +9.2
     - 0
     - 0
     - \-
   * - recovery-4
     - d6ef53c
     - top
     - ECO: port registers moved nearer the mean, from release-2's route
     - +12.8
     - 0
     - +12.0
     - 0
     - 0
     - \-
   * - release-3
     - d6ef53c
     - PE, top
     - clean checkout: both levels, sign-off, checks, hand-off
     - +41.8
     - 0
     - +9.2
     - 0
     - 0
     - \-
   * - recovery-5
     - 15302cf
     - top
     - partitions' clocks fed apart from the registers' tree; not kept
     - +48.3
     - 0
     - +12.1
     - 0
     - 0
     - 9,699.5
   * - release-4
     - 2a02aa1
     - PE, top
     - clean checkout: both levels, sign-off, checks, hand-off
     - +41.8
     - 0
     - +9.2
     - 0
     - 0
     - \-
   * - release-5
     - ae55681
     - PE, top
     - clean checkout: partition sign-off failed on its die goal (17,197
       um2); stopped
     - +25.6
     - 0
     - \-
     - 0
     - 0
     - \-
   * - release-6
     - ec57aab, cb83d0d
     - PE, top
     - clean checkout: partition SIGNOFF PASS; top global route stopped on
       one edge, continued at cb83d0d and stopped in the top's sign-off
     - +55.7
     - 0
     - +7.0
     - 1, then 0
     - 0
     - \-
   * - release-7
     - b3752ea
     - PE, top
     - clean checkout: both levels, sign-off (partition PASS, top FAIL on
       three goals), checks, hand-off
     - +57.0
     - 0
     - +9.7
     - 0
     - 0
     - \-
   * - recovery-6
     - 43cafe5
     - PE, top
     - narrower partition outline, M2 cut 12%, tree variants; kept the
       outline and the cut
     - +11.9
     - 0
     - +12.1
     - 0
     - 0
     - \-
   * - release-8
     - 9a8d303
     - PE, top
     - clean checkout: both levels, sign-off (partition PASS, top OPEN on
       two goals), checks, hand-off
     - +20.5
     - 0
     - +7.6
     - 0
     - 0
     - \-
   * - merge-reads-1
     - bd64950
     - PE
     - bench: MERGE read-order variants against the faults of release 1.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - recovery-7
     - 06f27a6
     - PE
     - a release build of 59392cf (partition FAIL on cell area), then
       clock-gate sizes and leaf settings; kept gates of up to 32
       registers
     - +40.1
     - 0
     - +4.6
     - 0
     - 0
     - \-
   * - release-9
     - 06f27a6
     - PE, top
     - clean checkout: both levels, sign-off (partition PASS, top OPEN on
       two goals), checks,
       hand-off
     - +56.4
     - 0
     - +2.1
     - 0
     - 0
     - \-

   * - merge-reads-2
     - a5f438f
     - PE
     - bench: MERGE read-order variants against the uneven bound, the probe
       at seeds 1 to 100
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - recovery-8
     - 00f30f4
     - PE, top
     - scan chains by clock gate, clock clusters, sized roots; the
       partition's read-data hold in the ECO
     - +35.5
     - 0
     - +12.1
     - 0
     - 0
     - 9,376.2
   * - release-10
     - b169167
     - PE, top
     - clean checkout: stopped in the top's ECO; partition FAIL on hold
       (-0.3 ps)
     - \-
     - 0
     - \-
     - 0
     - 0
     - \-
   * - release-11
     - 36e9546
     - PE, top
     - clean checkout of 5e221da, carried on at 863cd98 and 36e9546 in
       the same folder: both levels, sign-off, checks, hand-off
     - +48.9
     - 0
     - +5.9
     - 0
     - 0
     - \-
   * - merge-reads-3
     - 1b0a0e1
     - PE
     - bench: MERGE read-order variants against long stretches of one
       run, the probe at seeds 1 to 100, the key table
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-12
     - 125419b
     - PE, top
     - clean checkout: partition FAIL on its cell-area goal (5,167.8
       um2); the top's sign-off not run
     - +68.7
     - 0
     - +4.5
     - 0
     - 0
     - \-
   * - recovery-9
     - 436405b
     - PE, top
     - clock clusters, power recovery, hold margin, M2 cut; sign-off's
       power check on the top
     - +46.7
     - 0
     - +12.1
     - 0
     - 0
     - 9,238.8
   * - release-13
     - 4e550c2
     - PE, top
     - clean checkout: partition SIGNOFF PASS; the top's global route one
       edge over after its repair
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - release-14
     - b2bede5
     - PE, top
     - clean checkout: both levels, sign-off, checks, hand-off
     - +61.1
     - 0
     - +1.5
     - 0
     - 0
     - \-
   * - bench-6
     - 8e7f51a
     - top RTL
     - bench, coverage and mutant checks with the descriptor registers
       read after a control reset
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - merge-reads-4
     - eafff3b
     - PE
     - bench: MERGE read-order variants against half runs, equal keys and
       long outputs of short streaks, the probe at seeds 1 to 100
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - bench-7
     - d8ae557
     - PE, top RTL
     - bench, coverage and mutant checks with the read-order tasks on
       ``u_pe1`` to ``u_pe3``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-15
     - cfb29da
     - PE, top
     - clean checkout: partition SIGNOFF PASS; the top FAIL on one
       register's clock slew (114.13 ps at TT) and its cell area (9,511
       um2)
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - release-15
     - ddeef9d
     - PE, top
     - the same folder at 2791975 and ddeef9d: the ECO's buffer for a
       slow register clock, the global routes' setup repair below -30 ps;
       both levels, sign-off, checks, hand-off
     - +52.4
     - 0
     - +7.1
     - 0
     - 0
     - \-
   * - merge-reads-5
     - b2ef680
     - PE
     - bench: MERGE read order against long outputs of short streaks and
       outputs mostly from one run; the probe at seeds 1 to 100; the
       read-order holds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-16
     - 09f10c6
     - PE, top
     - clean checkout: partition SIGNOFF PASS; the top's global route
       left 2 overflowed edges after its repair, and the flow stopped
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
   * - release-16
     - a25f68b
     - PE, top
     - the same folder at a25f68b: M2's cut of the global routes at 6%;
       the top again from its floorplan, sign-off, checks, hand-off
     - +49.8
     - 0
     - +2.7
     - 0
     - 0
     - \-

The records of these runs follow in this folder, one file a run;
top-signoff-2 is recorded with top-signoff-1, pe-signoff-3 and pe-signoff-4
with pe-signoff-2, top-route-3 with top-signoff-3, pe-signoff-6 and checks-1 with
top-signoff-4, every run from pe-signoff-7 to top-signoff-5 with
top-signoff-6, and every run from top-route-9 to bench-5 with
top-route-10. Runs rebuild-1, release-1, recovery-1 to -5 and release-2
to -4 have records of their own, and release-5 to -7 share one;
merge-reads-1, recovery-7 and release-9 have records of their own, and so
do merge-reads-2, recovery-8 and release-11, whose record also covers
release-10, and merge-reads-3, recovery-9 and release-14, whose record
also covers release-12 and release-13; bench-6, merge-reads-4 and
release-15 have records of their own, and release-15's covers bench-7;
merge-reads-5 and release-16 have records of their own. The recovery runs are families of variants,
each built in a folder of its own from the working trees that led to the
commit named. Their rows give the kept variant's figures at its last
stage, but for recovery-2, whose row gives the global route of its
rejected variant without the placer's repair; recovery-4's row gives the
flow's own reading of its ECO stage, and recovery-5's the final stage of
its variant A, the one that was taken to sign-off's power check first;
recovery-6's row gives the flow's reading of the kept variant's final
stage.

.. [1] Both ran from the working tree before its commit, with the flow
   of f9eeab3 and the memory-gate search of 85e39c0: top-route-4 on the
   root gate's first RTL, which left the dispatcher, the crossing and the
   timestamp on ``clk``, and top-route-5 on the RTL of cc7fd4d.

2. Releases
===========

=========  ===========  ==================  ==========================================
Release    Commit       Built from          Runs
=========  ===========  ==================  ==========================================
1.0        16a6055      63bd93f             rebuild-1, release-1 (tag ``v1.0``)
1.1        8aec568      2a02aa1             release-4 (tag ``v1.1``); release-2
                                            (aab543c) and release-3 (d6ef53c)
                                            were earlier builds
1.2        b5c6341      b3752ea             release-7; release-5 (ae55681) and
                                            release-6 (ec57aab, cb83d0d)
                                            stopped
1.3        5e2ae5b      9a8d303             release-8
1.4        4a54454      06f27a6             release-9; a build of 59392cf
                                            (run recovery-7) failed on the
                                            partition's cell area
1.5        bd2e307      36e9546             release-11; release-10
                                            (b169167) stopped
1.6        7d6995f      b2bede5             release-14; release-12
                                            (125419b) and release-13
                                            (4e550c2) stopped
1.7        4396f7b      ddeef9d             release-15, first at cfb29da
                                            and carried on at 2791975
1.8        see README   a25f68b             release-16, first at 09f10c6
=========  ===========  ==================  ==========================================

A tag made in an earlier session was not seen on the landed branch, so
each release is named here by its commit.
