..  ===========================================================================
..  release-8.rst : release build of commit 9a8d303
..  ===========================================================================

===================
Run release-8
===================

The build of release 1.3: the settings kept in run recovery-6 (partition
core aspect 1.02, top die aspect 1.95, M2 cut 12%) on the RTL of release
1.2. One ``make -j3 signoff checks SIGNOFF_ARGS='--record -j 10'`` on a
clean clone of commit 9a8d303 into an empty build folder, 11:42 to 13:31,
exit status 0. Its layouts equal those of recovery-6's kept variant: the
same global route (no overflowed edge, setup +0.5 ps and hold +0.6 ps after
its repair), the same final reading of the flow (setup +11.9 ps, hold
+12.1 ps at FF) and the same counts of inserted cells.

1. Sign-off
===========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 27 checks passed, goals open
   * - Setup at SS / hold at FF
     - +54.9 / +6.7 ps
     - +20.5 / +7.6 ps
   * - Die
     - 129.546 x 131.760 um, 17,069 um2 (goal 17,100)
     - 552.906 x 282.960 um, 156,450 um2 (goal 157,500)
   * - Cell area
     - 5,025.4 um2 (goal 5,150)
     - 9,516.7 um2 (goal 9,500, open)
   * - Clock power in the workload
     - 1.148 mW (goal 1.30)
     - 3.351 mW (goal 3.20, open)
   * - Clock-pin slew at TT
     - 35.7 ps
     - 36.5 ps
   * - Port skew at SS, ``clk``
     - 24.4 ps
     - 9.7 ps (``ctrl_clk`` 14.5 ps)
   * - Static IR drop
     - 0.53% (VDD), 0.53% (VSS)
     - 1.37% (VDD), 1.27% (VSS)
   * - Power in the workload
     - 25.49 mW
     - 166.0 mW

The top's ``goals`` check:

.. code-block:: text

   OPEN  goals        2 of 4 items passed
         fail clock_power_mw: 3.3512 (at most 3.2) [open: ...]
         fail cell_area_um2: 9516.7 (at most 9500) [open: ...]
   SIGNOFF OPEN analytics_engine (not signed off): 27 passed; open: goals

The partition's release run (``signoff run --release``, from a checkout of
the same commit beside the project's folder, on this build folder) ended
in SIGNOFF PASS with 29 checks, the lock, goals and record checks among
them. The partition's DRC ran again with seeds 2 and 3 (``--only drc
--seed N``), and each passed: 77 distinct windows of 182 over the three
runs (``scripts/drc_windows.py``). The top's DRC ran with the default seed
only. The pending rows of ``signoff/pending`` were given this run's
figures after it; their items and the verdict are unchanged by that.
Excerpts are in ``signoff/reports/``.

2. Project checks
=================

Every check of ``make checks`` passed in the same command:

.. code-block:: text

   FLAT PASS func ss: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 269.0 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
   SCAN PASS analytics_engine: 51 chains of 762 to 911 flops shift a 975-bit pattern in exactly their length
   IDLE PASS analytics_pe: idle 0.292 mW, full load 2.997 mW, 9.7% (limit 15%)
   IDLE PASS analytics_engine: idle 0.755 mW, full load 12.489 mW, 6.0% (limit 15%)
   CYCLES PASS: 162 isolated tasks exact (COUNT 39, SUM 86, MAX 23, MERGE 14), 46 uneven MERGE tasks within their bound
   check_floorplan: PASS (both levels)
   COUNT PASS engine: 2,405,270 top + 4 x 241,803 partition = 3,372,482 placed instances, 184,043 without fill, 28 macros

The MERGE probe (``make merge-probe``) was not run on this commit; the RTL
is that of run release-7, whose probe result the README quotes.
