..  ===========================================================================
..  release-16.rst : release build of commit a25f68b (first at 09f10c6)
..  ===========================================================================

===================
Run release-16
===================

The build of release 1.8: the MERGE read order of run merge-reads-5
(commits afab569 and b2ef680), the bench's long streaks and read-order
holds, the probe as a project check, and one change to the top's layout
that this build's first pass called for.

1. Course of the run
====================

Two builds of earlier commits were stopped before this one: a clean
checkout of 17d2191 (stopped minutes in, when the bench gained its
streaks of 1,500 at 4fdc847), and one of 4fdc847, whose partition failed
its mutant check (25 of 30 caught, below 85%) on the choice from 16
cycles with no run open; run merge-reads-5, Sections 3 and 5, records
the read-order change and the holds that followed.

The run started at 10:38 with ``make -j3 signoff checks SIGNOFF_ARGS='--record
-j 10'`` on a clean clone of commit 09f10c6 into an empty build folder. The
partition ended in SIGNOFF PASS with 27 checks. The top's route stage
stopped: after the repair on the global routes, two edges in the band
under the partitions stood two tracks over M2's 8% capacity cut, with
free tracks on them (GRT-9010), at x = 251 and 424 um, and the flow
allows no overflow before detailed routing:

.. code-block:: text

   global route: 2 overflowed edges (0 before repair), setup -15.7 ps, hold 0.8 ps, 0 antenna violations, 25 s
   Error: route.tcl, 81 global route: 2 overflowed edges, see build/analytics_engine/reports/route.congestion.rpt

Before its repair the global route read the worst setup path at -66.3 ps
(from ``u_distributor.rddata_data[398]`` into ``u_pe0``, through four
repeaters), and the repair resized 1,814 cells and added 300. From a copy
of the same clock-tree database, the route stage at 8% stopped the same
way, and at 6% it routed with no overflow (setup -17.8 ps, hold +0.2 ps
after the repair) and detailed routing ended without a marker after its
first call. The build was carried on in the same folder at commit a25f68b
(the cut at 6%) from 11:04: make redid the top from its floorplan, its
sign-off and the checks, and left the partition's stages and sign-off as
they stood. Make ended with exit status 0 at 12:49. The
partition's release run and its DRC with seeds 2 and 3 ran on the
partition's final layout, which no later commit changed, and ``make
pictures`` on the final layouts of both levels.

2. Sign-off
===========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS / hold
     - +34.7 / +5.0 ps (FF)
     - +49.8 / +2.7 ps (FF)
   * - Die
     - 129.708 x 131.760 um, 17,090 um2 (goal 17,100)
     - 553.500 x 282.960 um, 156,618 um2 (goal 157,500)
   * - Cell area
     - 5,143.0 um2 (goal 5,150)
     - 9,397.0 um2 (goal 9,500)
   * - Clock power in the workload
     - 0.662 mW (goal 1.30)
     - 3.101 mW (goal 3.20)
   * - Clock-pin slew at TT
     - 40.3 ps
     - 45.2 ps
   * - Port skew at SS
     - 18.9 ps
     - 14.5 ps
   * - Static IR drop
     - 0.58% (VDD), 0.60% (VSS)
     - 1.34% (VDD), 1.27% (VSS)
   * - Power in the workload
     - 25.08 mW
     - 164.1 mW

The partition's release run ended in SIGNOFF PASS with 28 checks. Its DRC
with seeds 2 and 3 passed, 75 distinct windows of 182 over the three runs
(``scripts/drc_windows.py``). Excerpts are in ``signoff/reports/``.

The partition's mutant check caught 26 of 30 changes (86.7%) and 18 of
20 in control logic (90%); its new survivor of the bench of 4fdc847, the
choice with no run open stuck off for one run, fails the read-order holds
(run merge-reads-5, Section 5). The top's caught 28 of 30 (93.3%) and 17
of 20 (85%). A new survivor there grows the cap of ``u_pe1``'s runs by up
to 8 beats; the test plan, Section 5, lists it.

3. Project checks
=================

Every project check passed: x-propagation, the root gate, scan shift
through every chain (8 chains of 921 to 922 flops in the partition, 51 of
762 to 922 at the top), Vt share (partition 6.9% at synthesis, 5.6%
placed; top 3.5%), clock gating (99.8% and 99.2%), the withdrawn shape
(246 files), flat timing (func at SS setup +19.4 ps, at FF hold +5.1 ps;
shift likewise), idle power (partition 6.1%, top 5.5%), the floorplan
check, the instance count (193,238 without fill, against the pending goal
of 180,000), the stall lines, the cycle counts (256 isolated tasks exact,
113 uneven MERGEs within their bound), the MERGE probe at seed 11 (160
tasks), its 30 former misses and the five long streaks of 6,000, each
within the bound.

The top's worst clock slew at TT is 45.2 ps, at
``u_write_engine.b_count[6]``; the ECO moved no port register, and its
slow-clock step found nothing. The top's hold slack of +2.7 ps at FF is
the least of this release.

4. Not run
==========

The top's release run and its DRC with further seeds were not run.
