..  ===========================================================================
..  release-9.rst : release build of commit 06f27a6
..  ===========================================================================

===================
Run release-9
===================

The build of release 1.4: the MERGE read order of run merge-reads-1 and
the clock gates of up to 32 registers of run recovery-7. ``make -j3
signoff checks SIGNOFF_ARGS='--record -j 10'`` on a clean clone of commit
06f27a6 into an empty build folder, from 18:17. At 18:55 the machine's
disk filled (other runs' folders had grown), and the command stopped with
the partition signed off and the top's layout built, in its idle-power
check (``OSError: [Errno 28] No space left on device``). Space was freed
outside the build folder and the same command was started again in the
same folder at 18:56; it redid the steps that had no result, the top's
sign-off among them, and ended at 21:10 with exit status 0.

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
     - +40.1 / +4.6 ps
     - +56.4 / +2.1 ps
   * - Die
     - 129.492 x 131.760 um, 17,062 um2 (goal 17,100)
     - 552.420 x 282.960 um, 156,313 um2 (goal 157,500)
   * - Cell area
     - 5,126.8 um2 (goal 5,150)
     - 9,573.6 um2 (goal 9,500, open)
   * - Clock power in the workload
     - 0.784 mW (goal 1.30)
     - 3.205 mW (goal 3.20, open)
   * - Clock-pin slew at TT
     - 33.0 ps
     - 37.5 ps
   * - Port skew at SS
     - 13.8 ps
     - 16.2 ps (``ctrl_clk`` 14.6 ps)
   * - Static IR drop
     - 0.57% (VDD), 0.59% (VSS)
     - 1.35% (VDD), 1.27% (VSS)
   * - Power in the workload
     - 25.18 mW
     - 164.7 mW

The top's ``goals`` check:

.. code-block:: text

   OPEN  goals        2 of 4 items passed
         fail clock_power_mw: 3.2046 (at most 3.2) [open: ...]
         fail cell_area_um2: 9573.6 (at most 9500) [open: ...]
   SIGNOFF OPEN analytics_engine (not signed off): 27 passed; open: goals

The top's clock power fell from 3.351 mW, with 203 clock gates in place of
354, and is 4.6 uW over its goal; its cell area rose by 56.9 um2, most of
it in hold cells. Its hold slack of +2.1 ps at FF is the thinnest of the
release.

The partition's release run (``signoff run --release``, from the same
clone, with its own output folder) ended in SIGNOFF PASS with 28 checks,
the goals and record checks among them. The partition's DRC ran again with
seeds 2 and 3 (``--only drc --seed N``), and each passed: 75 distinct
windows of 182 over the three runs (``scripts/drc_windows.py``). The top's
DRC ran with the default seed only. Excerpts are in ``signoff/reports/``.

2. Project checks
=================

Every check of ``make checks`` passed:

.. code-block:: text

   FLAT PASS func ss: setup WNS 14.9 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 271.9 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
   SCAN PASS analytics_engine: 51 chains of 762 to 922 flops shift a 986-bit pattern in exactly their length
   IDLE PASS analytics_pe: idle 0.199 mW, full load 2.622 mW, 7.6% (limit 15%)
   IDLE PASS analytics_engine: idle 0.657 mW, full load 12.373 mW, 5.3% (limit 15%)
   CYCLES PASS: 242 isolated tasks exact (COUNT 39, SUM 86, MAX 23, MERGE 94), 80 uneven MERGE tasks within their bound
   COUNT PASS engine: 2,400,604 top + 4 x 240,546 partition = 3,362,788 placed instances, 194,556 without fill, 28 macros

The MERGE probe (``scripts/merge_probe.sh``, on the RTL of this commit in
the project's folder) found 1 of 160 data sets above the bound of uneven
MERGE, by 2 cycles at ``L`` = 1.

3. Against release 1.3
======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (release-8)
     - Release 1.4
   * - Partition netlist (synthesis tool's area)
     - 8,363.9 um2, 1,236 clock gates
     - 8,359.9 um2, 274 clock gates
   * - Partition cell area / clock power
     - 5,025.4 um2 / 1.148 mW
     - 5,126.8 um2 / 0.784 mW
   * - Partition setup / hold
     - +54.9 / +6.7 ps
     - +40.1 / +4.6 ps
   * - Top cell area / clock power
     - 9,516.7 um2 / 3.351 mW
     - 9,573.6 um2 / 3.205 mW
   * - Engine placed without fill
     - 184,043
     - 194,556

4. Not done
===========

The top's DRC ran with one seed only. The hold slacks of +4.6 ps (partition)
and +2.1 ps (top) at FF leave little beyond sign-off's 8 ps uncertainty.
The top's two goals stay open.
