..  ===========================================================================
..  release-11.rst : release build of commit 36e9546 (and run release-10)
..  ===========================================================================

===================
Run release-11
===================

The build of release 1.5: the MERGE read order of run merge-reads-2, the
scan chains by clock gate and the ECO changes of run recovery-8.

1. Course of the runs
=====================

Run release-10 ran ``make -j3 signoff checks SIGNOFF_ARGS='--record -j
10'`` on a clean clone of commit b169167 into an empty build folder, from
22:35. The partition's sign-off failed on ``slack``: hold at SS -0.3 ps
from ``rddata_data[101]`` to ``u_staging.beat_data_q[101]``, one endpoint
of 15,573, where the flow read +7.5 ps. The top's ECO stage stopped on a
port register without a buffered tree net (``invalid command name ""``).
Both causes are in run recovery-8; commit 00f30f4 mends them.

Run release-11 ran the same command on a clean clone of commit 5e221da
into an empty build folder, from 23:57. The partition was laid out and
signed off (SIGNOFF PASS). The top's ECO, with the clock clusters of
5e221da, moved 185 port registers and left hold at -85.4 ps and
registers up to 350 ps off the mean (run recovery-8, Section 5); the
command was stopped during the top's sign-off at 00:40. The clone was
moved to commit 863cd98, which sets the clusters back, and the same
command started again in the same folder; it redid the top from its
floorplan, whose settings had changed, and stopped at the top's global
route with one edge a track over the 12% M2 cut (GRT-9010). The clone was
moved to commit 36e9546 (M2 cut 10%) and the command started again at
00:45. The top's sign-off ended in SIGNOFF FAIL on its goals at 02:45
(Section 2), and make stopped with exit status 2 before the rest of the
project checks. ``make -k -j3 checks handoff`` then ran in the same folder
and built the rest (Section 3). The partition's stages and
sign-off were not redone in either restart, since none of their inputs
changed after 5e221da.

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
     - SIGNOFF FAIL, 27 checks passed, ``goals`` failed
   * - Setup at SS / hold
     - +38.8 / +4.1 ps (TT)
     - +48.9 / +5.9 ps (FF)
   * - Die
     - 129.654 x 131.760 um, 17,083 um2 (goal 17,100)
     - 553.014 x 282.960 um, 156,481 um2 (goal 157,500)
   * - Cell area
     - 5,130.3 um2 (goal 5,150)
     - 9,492.4 um2 (goal 9,500)
   * - Clock power in the workload
     - 0.766 mW (goal 1.30)
     - 3.291 mW (goal 3.20, open)
   * - Clock-pin slew at TT
     - 32.5 ps
     - 39.6 ps
   * - Port skew at SS
     - 10.8 ps
     - 16.0 ps
   * - Static IR drop
     - 0.58% (VDD), 0.59% (VSS)
     - 1.35% (VDD), 1.27% (VSS)
   * - Power in the workload
     - 25.19 mW
     - 164.7 mW

The top's ``goals`` check:

.. code-block:: text

   FAIL  goals        3 of 5 items passed
         fail clock_power_mw: 3.2911 (at most 3.2) [open: ...]
         fail pending/cell_area_um2: nothing fails under the pending row
              analytics_engine:goals:cell_area_um2: remove the row
   SIGNOFF FAIL analytics_engine (not signed off): 27 passed; failed: goals

The cell area met its goal, so the pending row that the clone held for it
failed the check; the row is removed from ``signoff/pending`` in the
records of this run, and no run has read the file since. The clock power
rose from 3.205 mW (release 1.4) to 3.291 mW with the new tree and the
longer scan wires (run recovery-8).

The partition's release run (``signoff run --release``, from the same
clone, with its own output folder) ended in SIGNOFF PASS with 28 checks,
the goals and record checks among them. The partition's DRC ran again with
seeds 2 and 3 (``--only drc --seed N``), and each passed: 73
distinct windows of 182 over the three runs (``scripts/drc_windows.py``).
The top's DRC ran with the default seed only. Excerpts are in
``signoff/reports/``.

3. Project checks
=================

Every project check passed: x-propagation, the root gate, scan shift
through every chain of both levels (51 chains of 762 to 922 flops at the
top), Vt share, clock gating, the withdrawn shape (540 files), flat timing
(func at SS setup +23.0 ps, at FF hold +8.9 ps; shift likewise), idle
power (partition 7.6%, top 5.6%), the floorplan check (channels 10.03
um), the instance count (192,976 without fill), the stall lines and the
cycle counts (242 isolated tasks exact, 84 uneven MERGEs within their
bound).
