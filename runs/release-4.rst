..  ===========================================================================
..  release-4.rst : release 1.1, the release build
..  ===========================================================================

=====================
Run release-4
=====================

Release 1.1 is built from a clean checkout of commit 2a02aa1, cloned into
an empty folder with an empty build folder, by one command that started
at 19:21 and ended at 21:18 (1 h 57 min), with exit code 0:

.. code-block:: text

   make -j3 signoff checks SIGNOFF_ARGS='--record -j 10' THREADS=8

Commit 2a02aa1 differs from d6ef53c (run release-3) in the pending list,
the sign-off records, a renaming in the limit repair and the clock-tree
stage's options that no level sets (``runs/recovery-5.rst``). Both levels'
layouts are byte for byte those of run release-3: ``final.gds`` SHA-256
c6968e9e... for the partition and fa45df60... for the top. Beside it ran
the partition's release run (Section 4) and, for its first 20 minutes,
the top's DRC with more seeds on release-3's layout, stopped unfinished
(``runs/release-3.rst``, Section 3).

1. Sign-off
===========

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0 (rebuild-1)
     - Release 1.1, partition
     - Release 1.1, top
   * - Verdict
     - both SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 27 checks passed; goals open
   * - Setup slack, SS
     - PE +34.3 ps, top +22.6 ps
     - +37.6 ps
     - +41.8 ps
   * - Hold slack, worst corner
     - PE +7.2 ps, top +3.8 ps (FF)
     - +6.0 ps (FF)
     - +9.2 ps (FF)
   * - Clock power (sign-off workload)
     - PE 1.635 mW, top 3.657 mW
     - 1.152 mW (goal 1.30)
     - 3.341 mW (goal 3.20)
   * - Cell area
     - PE 5,300.1 um2, top 9,908 um2
     - 4,992.6 um2 (goal 5,150)
     - 9,669.6 um2 (goal 9,500)
   * - Clock slew at TT
     - \-
     - 35.8 ps (limit 60)
     - 48.9 ps (limit 60)
   * - Port skew at SS, ``clk``
     - \-
     - 23.7 ps (limit 50)
     - 40.9 ps (limit 50)
   * - Static IR drop
     - PE 0.78%, top 1.35%
     - 0.77% (VDD), 0.55% (VSS)
     - 1.32% (VDD), 1.26% (VSS)
   * - Power in the workload
     - PE 25.94 mW
     - 25.49 mW
     - 166.14 mW

The partition ended in SIGNOFF PASS with its 27 checks; the lock check
does not apply in a checkout outside the project's folder, and passed in
its release run (Section 4). The top ended in SIGNOFF OPEN: its 27
checks passed, ``clocks`` among them, with every port register within the
rule (the furthest, ``u_reset_regs.rst_sample``, 40.9 ps from the mean at
SS against 50), and ``goals`` was open on the two goals listed in
``signoff/pending``:

.. code-block:: text

   OPEN  goals  2 of 4 items passed
         fail clock_power_mw: 3.3414 (at most 3.2) [open: ...]
         fail cell_area_um2: 9669.6 (at most 9500) [open: ...]
   SIGNOFF OPEN analytics_engine (not signed off): 27 passed; open: goals

Every figure equals run release-3's, as the layouts do. The top's run
took 103 minutes (19:35 to 21:18), beside the partition's release run and
the stopped DRC seeds. Excerpts of both runs are in ``signoff/reports/``.

2. Project checks
=================

Every check of ``make checks`` passed in the same command, with the
figures of run release-3 to the last digit:

.. code-block:: text

   FLAT PASS func ss: setup WNS 17.6 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 284.4 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   FLAT PASS shift ss: setup WNS 2879.1 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS shift ff: setup WNS 3363.0 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   SCAN PASS analytics_pe: 8 chains of 906 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (6 s)
   SCAN PASS analytics_engine: 51 chains of 762 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (50 s)
   GATING PASS analytics_pe (build/analytics_pe/detail_place.def): 7233 of 7249 flops behind clock gates = 99.8%
   GATING PASS analytics_engine (build/analytics_engine/synth/netlist.v): 15942 of 16078 flops behind clock gates = 99.2%
   IDLE PASS analytics_pe: idle 0.201 mW, full load 3.033 mW, 6.6% (limit 15%)
   IDLE PASS analytics_engine: idle 0.704 mW, full load 12.710 mW, 5.5% (limit 15%)
   VT PASS build/analytics_pe/detail_place.def: SLVT 970 of 27348 cells = 3.5% (limit 28%)
   ROOT GATE PASS: 12 tests, every output alike at every clk edge
   STALL LINES PASS: every stall held at least the 4 lines of the write buffer
   CYCLES PASS: 138 isolated tasks exact (COUNT 39, SUM 64, MAX 23, MERGE 12), 34 uneven MERGE tasks within their bound
   check_floorplan: PASS (both levels)
   COUNT PASS engine: 2,433,461 top + 4 x 240,618 partition = 3,395,933 placed instances, 183,480 without fill, 28 macros
   check_withdrawn: 190 files checked for fakeram_256x128, 0 use a withdrawn shape

3. DRC windows
==============

Sign-off's DRC checks a sample of 10 um windows drawn by a seed. The
partition's layout is byte for byte that of runs release-2 and
release-3, whose DRC ran with four more seeds (``runs/release-2.rst``,
Section 3): 90 distinct windows of its 182, each run passed.

The top's DRC ran with seed 2 on the same layout in the first build of
commit d6ef53c (451 distinct windows of the 1,624 with that build's
default seed; ``runs/release-3.rst``, Section 3). Once this build's
sign-off had ended, seeds 3 to 5 ran on it side by side, each with ``-j
5`` and its own ``--out`` (``signoff run signoff/analytics_engine.toml
--only drc --seed N``), from 21:42 to 22:25; each passed on 325 windows.
``scripts/drc_windows.py`` then counted, in 10 s:

.. code-block:: text

   build/signoff/analytics_engine: 325 windows
   top_seed3: 325 windows
   top_seed4: 325 windows
   top_seed5: 325 windows
   DRC WINDOWS: 597 distinct windows over 4 runs

Seed 2's clips stayed on the machine that this one replaced, so no count
joins all five runs; at most 723 of the 1,624 windows were checked, at
least 597.

4. Release runs and hand-off
============================

The partition's release run (``signoff run signoff/analytics_pe.toml
--release -j 3 --out ...``, from a clean checkout of commit 2a02aa1
beside the project's folder, with its build folder pointing at this
build) ran from 19:34 to 20:06 and ended in SIGNOFF PASS with 29 checks
passed, the lock, goals and record checks among them.

The top's release run was not made. Its goals of clock power and cell
area stay open (``signoff/pending``), and a release run allows nothing
open, so it could only fail on them.

``make signoff`` built the hand-off views into ``build/handoff/``
(37 files in ``MANIFEST.txt``, 1.1 GB; the manifest names commit 2a02aa1, and the checkout stayed clean, as the runs' ``--record`` wrote the figures that ``runs/signoff.csv`` already held) in the same command.
