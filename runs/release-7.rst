..  ===========================================================================
..  release-7.rst : release 1.2, the release build and two stopped builds
..  ===========================================================================

=====================
Run release-7
=====================

Release 1.2 is built from a clean checkout of commit b3752ea, cloned into
an empty folder with an empty build folder, by one command that started
at 06:51 and ended at 09:00, with exit code 2 (the top's sign-off verdict):

.. code-block:: text

   make -j3 signoff checks SIGNOFF_ARGS='--record -j 10'

Two builds before it stopped, and are recorded in Section 5. Beside it ran
the partition's release run (Section 4).

1. Sign-off
===========

The figures of both levels are listed below with release 1.1's (run
release-4).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1 (release-4)
     - Release 1.2, partition
     - Release 1.2, top
   * - Verdict
     - partition PASS, top OPEN
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL, 27 checks passed, ``goals`` failed
   * - Setup slack, SS
     - PE +37.6 ps, top +41.8 ps
     - +43.4 ps
     - +57.0 ps
   * - Hold slack, worst corner
     - PE +6.0 ps, top +9.2 ps (FF)
     - +7.1 ps (FF)
     - +9.7 ps
   * - Clock power (sign-off workload)
     - PE 1.152 mW, top 3.341 mW
     - 1.161 mW (goal 1.30)
     - 3.944 mW (goal 3.20)
   * - Cell area
     - PE 4,992.6 um2, top 9,669.6 um2
     - 5,028.2 um2 (goal 5,150)
     - 9,695.8 um2 (goal 9,500)
   * - Die area
     - PE 17,013 um2, top 157,197 um2
     - 17,069 um2 (goal 17,100)
     - 157,682 um2 (goal 157,500)
   * - Clock slew at TT
     - PE 35.8 ps, top 48.9 ps
     - 36.2 ps (limit 60)
     - 33.6 ps (limit 60)
   * - Port skew at SS, ``clk``
     - PE 23.7 ps, top 40.9 ps
     - 14.5 ps (limit 50)
     - 16.3 ps (limit 50)
   * - Static IR drop
     - PE 0.77%, top 1.32% (VDD)
     - 0.71% (VDD), 0.74% (VSS)
     - 1.30% (VDD), 1.28% (VSS)
   * - Power in the workload
     - PE 25.49 mW, top 166.14 mW
     - 25.53 mW
     - 166.77 mW

The partition ended in SIGNOFF PASS with 27 checks (the lock check does
not apply outside the project's folder). The top's 27 other checks passed,
``clocks`` among them with every port register within 16.3 ps of its
clock's mean at SS, and ``goals`` failed:

.. code-block:: text

   FAIL  goals
         fail die_area_um2: 1.5768e+05 (at most 1.575e+05)
         fail clock_power_mw: 3.9439 (at most 3.2) [open: ...]
         fail cell_area_um2: 9695.8 (at most 9500) [open: ...]
   SIGNOFF FAIL analytics_engine (not signed off): 27 passed; failed: goals

Clock power and cell area were open in ``signoff/pending`` from release
1.1. The die is new: the partition of release 1.2 is 131.706 um wide
against 131.274, as its read order added cells, and the top's outline
follows the partitions' (561.546 x 280.800 um). Its row was added to
``signoff/pending`` after this run. The top's tree holds 3,587 cells
against 2,565, which takes its clock power from 3.341 to 3.944 mW. The
top's run took about 112 minutes (07:08 to 09:00). Excerpts of the runs
are in ``signoff/reports/``.

2. Project checks
=================

Every check of ``make checks`` passed in the same command:

.. code-block:: text

   FLAT PASS func ss: setup WNS 15.5 ps TNS 0.0 ps, hold WNS 12.6 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 268.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
   SCAN PASS analytics_pe: 8 chains of 910 to 911 flops shift a 975-bit pattern in exactly their length
   SCAN PASS analytics_engine: 51 chains of 762 to 911 flops shift a 975-bit pattern in exactly their length
   GATING PASS analytics_engine (build/analytics_engine/synth/netlist.v): 15946 of 16082 flops behind clock gates = 99.2%
   IDLE PASS analytics_pe: idle 0.247 mW, full load 3.080 mW, 8.0% (limit 15%)
   IDLE PASS analytics_engine: idle 0.698 mW, full load 13.303 mW, 5.2% (limit 15%)
   ROOT GATE PASS: 12 tests, every output alike at every clk edge
   STALL LINES PASS: every stall held at least the 4 lines of the write buffer
   CYCLES PASS: 162 isolated tasks exact (COUNT 39, SUM 86, MAX 23, MERGE 14), 46 uneven MERGE tasks within their bound
   check_floorplan: PASS (both levels)
   COUNT PASS engine: 2,442,765 top + 4 x 241,436 partition = 3,408,509 placed instances, 185,149 without fill, 28 macros
   check_withdrawn: 190 files checked for fakeram_256x128, 0 use a withdrawn shape

3. MERGE probe
==============

``make merge-probe`` ran on a clean checkout of the same commit (the
probe is not part of the build):

.. code-block:: text

   merge probe: L =  1: 15 of 20 tasks above the bound, by up to 70 cycles
   merge probe: L =  2: 10 of 20 tasks above the bound, by up to 22 cycles
   merge probe: L =  5:  6 of 20 tasks above the bound, by up to 44 cycles
   merge probe: L = 10:  4 of 20 tasks above the bound, by up to 58 cycles
   merge probe: L = 20 to 80:  0 of 20 tasks above the bound at each
   MERGE PROBE DONE: 35 of 160 tasks above the bound of uneven MERGE

On the RTL of release 1.1 the same probe, run from a copy with this
commit's bench, stopped at the bench's limit of 40 errors after 54 tasks:
16 of 20 tasks at ``L`` = 1 stood above the bound by up to 324 cycles, 14
of 20 at ``L`` = 2 by up to 232 and 10 of 14 at ``L`` = 5 by up to 296.

4. Release runs and hand-off
============================

The partition's release run (``signoff run signoff/analytics_pe.toml
--release -j 3``, from a checkout of commit b3752ea beside the project's
folder, its build folder pointing at this build, with this run's
``runs/signoff.csv``) ended in SIGNOFF PASS with 29 checks, the lock,
goals and record checks among them. Its DRC then ran with seeds 2 and 3,
each passing, 73 distinct windows of the 182 with the default seed's
(``scripts/drc_windows.py``). The top's DRC ran with the default seed
only. The top's release run was not made, since its goals fail.

``make signoff`` built the hand-off views into ``build/handoff/`` (37
files in ``MANIFEST.txt``). The make ended with exit code 2, on the top's
sign-off verdict, after every other target had been built and the checks
of Section 2 had passed.

5. Stopped builds
=================

Run release-5 built commit ae55681 the same way (04:53 to 05:10). The
partition's sign-off failed on its die goal only: the first form of the
MERGE read order, which chose among the recently taken runs by the records
that each held, took the synthesized cells from 4,065.6 to 4,159.3 um2,
and at 53% starting utilization the die came to 17,197 um2 against the
goal of 17,100 (cells 25,268, setup +25.6 ps). The floorplan check also
failed on the top's scan chain 50, whose end inverter the repair had sized
to a clock inverter (``CKINVDCx20``) that the check did not count as an
inverter; commit 28061fe mends the check. The top was not signed off.

Run release-6 built commit ec57aab, with the leaner read order, and its
partition ended in SIGNOFF PASS (cells 4,101.1 um2, die 17,083 um2, setup
+55.7 ps, hold +7.0 ps at FF). The top's global route stopped on one edge
one track over capacity in the band under the partitions, whose
outline had changed. Commit cb83d0d lowered the top's placement density
to 0.57 (0.60 and 0.55 each left one such edge, and so did 4 and 6
keep-out rows in the band), and the build went on in the same folder,
reusing the partition. It was stopped during the top's sign-off, because
the partition's placed timing was -130.9 ps, on the path from the
``rddata_valid`` port (550 ps of input delay) into the read order's margin
adder, against the plan's 50 ps. Commit b3752ea registers the beat first
(placed timing +55.5 ps, cells 4,094.6 um2, die 17,069 um2), and a bench
case was added that catches a mutant of the read order that had survived.
