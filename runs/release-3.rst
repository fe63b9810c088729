..  ===========================================================================
..  release-3.rst : release 1.1, built again from a clean checkout
..  ===========================================================================

=====================
Run release-3
=====================

Release 1.1 was built again from a clean checkout of commit d6ef53c, which
adds the ECO's port-register step (``runs/recovery-4.rst``) to the flow
of run release-2. The checkout was cloned into an empty folder with an
empty build folder, and built by one command, from 17:10 to 18:56 (1 h
46 min), which ended with exit code 2 since the top's sign-off failed
(below):

.. code-block:: text

   make -j3 signoff checks SIGNOFF_ARGS='--record -j 10' THREADS=8

A first build of the same commit, on the machine that this one replaced,
had lost its top's sign-off to the machine's memory (three extra DRC
runs beside it); of that build only the top's DRC with seed 2 is counted
here (Section 3), as the top's GDS of this build has the same SHA-256
(fa45df60...).

1. Sign-off
===========

The partition ended in SIGNOFF PASS (27 checks; the lock check does not
apply in a checkout outside the project's folder), with the figures of
run release-2 to the last digit: its layout is byte for byte the same
(``final.gds`` SHA-256 c6968e9e...).

The top ended in SIGNOFF FAIL: 26 checks passed, the goals of clock power
and cell area were open, and ``clocks`` failed on one item only, the
pending row of release-2's port-skew miss, under which nothing failed
any more:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 5356 s
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row
              analytics_engine:clocks:port_skew/func/SS/clk: remove the row
   OPEN  goals        2 of 4 items passed, 0 s
         fail clock_power_mw: 3.3414 (at most 3.2) [open: ...]
         fail cell_area_um2: 9669.6 (at most 9500) [open: ...]

Every port register stood within the rule at every corner, the furthest
40.9 ps from the mean at SS against 50 (``runs/recovery-4.rst``, Section
5). The row was removed in commit 2a02aa1, and release 1.1 was built once
more from that commit (run release-4).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0 (rebuild-1)
     - Release-3, partition
     - Release-3, top
   * - Verdict
     - both SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL: the stale pending row; goals open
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
     - \-
     - 40.9 ps (limit 50)
   * - Static IR drop
     - PE 0.78%, top 1.35%
     - 0.77%
     - 1.32%
   * - Power in the workload
     - PE 25.94 mW
     - 25.49 mW
     - 166.14 mW

2. Project checks
=================

Every check of ``make checks`` passed in the same command:

.. code-block:: text

   FLAT PASS func ss: setup WNS 17.6 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 284.4 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   FLAT PASS shift ss: setup WNS 2879.1 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   FLAT PASS shift ff: setup WNS 3363.0 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   SCAN PASS analytics_pe: 8 chains of 906 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (5 s)
   SCAN PASS analytics_engine: 51 chains of 762 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (27 s)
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

The flat timing is that of run release-2 to the tenth of a ps: the one
register that the ECO moved starts no path that binds. The top lost one
clock buffer (the emptied leaf), so its placed count without fill is one
lower: 61,644, and the engine's 183,480, against the goal of 180,000.

3. DRC windows
==============

The top's DRC with seed 2 ran on the first build of this commit
(``signoff run signoff/analytics_engine.toml --only drc --seed 2 -j 6``,
with its own ``--out``): it passed, on 325 windows, in 65 minutes, and
``scripts/drc_windows.py`` counted 451 distinct windows of the top's
1,624 over it and the whole sign-off run of that build. Seeds 3 to 5
were started one after another on this build at 19:22, beside run
release-4's sign-off and the partition's release run, each with
``-j 4`` and its own ``--out``; at 19:42 seed 3 had checked 64 of its 325
windows and the machine had 12 GB of memory left, so the seeds were
stopped to keep the memory for the release's sign-off. They have no
verdict and are not counted; the same seeds ran again on release-4's
build, whose GDS is this one's (``runs/release-4.rst``, Section 3).

4. Hand-off
===========

``make signoff`` built the hand-off views into ``build/handoff/`` (37
files in ``MANIFEST.txt``) in the same command. No release run was made
on this build.
