..  ===========================================================================
..  release-2.rst : release 1.1, built from a clean checkout
..  ===========================================================================

=====================
Run release-2
=====================

Release 1.1 is built from a clean checkout of commit aab543c, cloned into
an empty folder with an empty build folder, by one command that started
at 07:56 and ended at 11:03 (3 h 7 min), with exit code 2, since the
top's sign-off failed (below):

.. code-block:: text

   make -j3 signoff checks SIGNOFF_ARGS='--record -j 10' THREADS=8

The commands that ran beside it in that time (the partition's extra DRC
seeds and release run, Sections 3 and 4) shared the machine's 15 cores.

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
     - SIGNOFF FAIL: clocks (port skew), goals open
   * - Setup slack, SS
     - PE +34.3 ps, top +22.6 ps
     - +37.6 ps
     - +41.8 ps
   * - Hold slack, worst corner
     - PE +7.2 ps, top +3.8 ps (FF)
     - +6.0 ps (FF)
     - +9.2 ps
   * - Clock power (sign-off workload)
     - PE 1.635 mW, top 3.657 mW
     - 1.152 mW (goal 1.30)
     - 3.343 mW (goal 3.20)
   * - Cell area
     - PE 5,300.1 um2, top 9,908 um2
     - 4,992.6 um2 (goal 5,150)
     - 9,669.7 um2 (goal 9,500)
   * - Clock slew at TT
     - \-
     - 35.8 ps (limit 60)
     - 48.9 ps
   * - Static IR drop
     - PE 0.78%, top 1.35%
     - 0.77%
     - 1.32% (VDD) and 1.26% (VSS)
   * - Power in the workload
     - PE 25.94 mW
     - 25.49 mW
     - 166.1 mW

The top failed one item of ``clocks``, which no earlier run had failed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 8206 s
           fail port_skew/func/SS/clk: 0.056174 ns (at most 0.05), u_reset_regs.core_rst_n$_DFF_P_/CLK at 0.6621, mean 0.6059; 1 of 1284 port registers over
   OPEN  goals        2 of 4 items passed
           fail clock_power_mw: 3.3427 (at most 3.2)
           fail cell_area_um2: 9669.7 (at most 9500)
   SIGNOFF FAIL analytics_engine (not signed off): 26 passed; failed: clocks; open: goals

The register that takes ``rst_n`` is clocked 56 ps after the port
registers' mean, 6 ps over sign-off's bound; with the new tree it sits on
a later leaf. It was found at the end of the session and is not mended;
it is listed as open. The partition's run read the lock as not applicable, since the clone lay
outside the project's folder; its release run (Section 4) judged it.

2. Project checks
=================

Every check of ``make checks`` passed on the build (``signoff/checks.rst``):

.. code-block:: text

   FLAT PASS func ss: setup WNS 17.6 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 284.4 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   FLAT PASS shift ss: setup WNS 2879.1 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS shift ff: setup WNS 3363.0 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   SCAN PASS analytics_pe: 8 chains of 906 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (20 s)
   SCAN PASS analytics_engine: 51 chains of 762 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (68 s)
   GATING PASS analytics_pe (build/analytics_pe/detail_place.def): 7233 of 7249 flops behind clock gates = 99.8%
   GATING PASS analytics_engine (build/analytics_engine/synth/netlist.v): 15942 of 16078 flops behind clock gates = 99.2%
   IDLE PASS analytics_pe: idle 0.201 mW, full load 3.033 mW, 6.6% (limit 15%)
   IDLE PASS analytics_engine: idle 0.705 mW, full load 12.712 mW, 5.5% (limit 15%)
   VT PASS build/analytics_pe/detail_place.def: SLVT 970 of 27348 cells = 3.5% (limit 28%)
   ROOT GATE PASS: 12 tests, every output alike at every clk edge
   STALL LINES PASS: every stall held at least the 4 lines of the write buffer
   CYCLES PASS: 138 isolated tasks exact (COUNT 39, SUM 64, MAX 23, MERGE 12), 34 uneven MERGE tasks within their bound
   check_floorplan: PASS (both levels)
   COUNT PASS engine: 2,433,460 top + 4 x 240,618 partition = 3,395,932 placed instances, 183,481 without fill, 28 macros
   absent from 190 files (``scripts/check_withdrawn.sh``): check_withdrawn: 190 files checked for fakeram_256x128, 0 use a withdrawn shape

The log also holds two lines ``ROOT GATE FAIL: gated build`` and ``ROOT
GATE FAIL: free build``. They came from a first start of the same command
in the same folders, stopped after 20 s and restarted from an empty
folder; its check kept running and wrote into the same log after its
folder was deleted. The restarted check's own line is ``ROOT GATE PASS``.

3. DRC windows
==============

Sign-off's DRC checks a sample of 10 um windows drawn by a seed. The
partition's DRC ran with four more seeds on the release build's layout
(``signoff run signoff/analytics_pe.toml --only drc --seed N``, N = 2 to
5, each with its own ``--out``): each passed, on 37 windows. ``scripts/drc_windows.py``
counts the distinct windows over the five runs, each known by its clip's
shapes: 90 of the
partition's 182.

The top's DRC ran with its default seed only (325 of 1,624 windows). Its
windows take about 3 CPU-minutes each, so four more seeds would have taken
about six hours of the whole machine. Two were started beside the build
and stopped after 27 and 25 windows, with no verdict; they are not counted.

4. Release runs and hand-off
============================

The partition's release run (``signoff run signoff/analytics_pe.toml
--release -j 4``, from the repository at commit 375e997 with its
build folder pointing at the release build) ended in SIGNOFF PASS with 29
checks passed, the lock and record checks among them. The top's release
run was not made: its sign-off failed, and a whole top run takes about
three hours of the machine, which the session did not have left.

The partition's seed 3 was first stopped by a command of this session
that ended the top's seeds (its KLayout command line also matched), and
was run again to the end; the count above is from the second run.

``make signoff`` built the hand-off views into ``build/handoff/`` (37
files in ``MANIFEST.txt``, 1.1 GB). The manifest names the commit as
``aab543c-dirty``: the partition's ``--record`` had by then rewritten
``runs/signoff.csv`` in the checkout, the only file that differed.
