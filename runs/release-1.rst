..  ===========================================================================
..  release-1.rst : hand-off views, memory release results, release runs
..  ===========================================================================

=====================
Run release-1
=====================

Release 1.0 is made from the build folder of run rebuild-1 (a clean
checkout of commit 63bd93f). That checkout was moved to commit 0f7728e,
which adds the hand-off and memory-release targets, the integration notes
and records, and changes no layout script, setting, constraint, RTL or
bench file. ``make handoff memory-release`` then built no layout stage
again, since every stage's inputs were unchanged in content.

1. Hand-off views
=================

``make handoff`` wrote 37 files to ``build/handoff/`` (1.17 GB), listed in
``MANIFEST.txt`` with their sizes, SHA-256 and the commit. The largest are
listed below.

==========================================  =============
File                                        Bytes
==========================================  =============
``gds/analytics_engine.gds``                321,660,888
``netlist/analytics_engine.lvs.v``          160,060,013
``spef/analytics_engine.<c>.spef``          154,571,555
``gds/analytics_pe.gds``                    52,929,462
``spef/analytics_pe.<c>.spef``              39,608,953
``netlist/analytics_pe.lvs.v``              17,624,200
``netlist/analytics_engine.v``              7,221,828
==========================================  =============

The timing reports of the final layouts, from the flow's timer with one
corner loaded, open as below.

.. code-block:: text

   analytics_engine, mode func, corner ss: setup WNS 10.2 ps, hold WNS 21.9 ps
   analytics_engine, mode func, corner ff: hold WNS 12.1 ps
   analytics_engine, mode shift, corner ff: hold WNS 11.6 ps
   analytics_pe, mode func, corner ss: setup WNS 29.0 ps, hold WNS 23.4 ps

To show that the views build from a clean checkout, a fresh clone of
commit b18b77c (the first with the target) ran ``make -j2 handoff`` with an
empty HOME and an empty build folder: every stage from synthesis, both
levels' abstracts and equivalence proofs, and the views, in about 10
minutes, exit status 0. Every one of its 36 view files equals the release
build's byte for byte but the two equivalence reports, which record their
own run. That manifest also listed its own temporary file, which commit
0f7728e leaves out.

2. Memory release
=================

Both results that the requirements ask of the memory release were made on
this build, each by its own project script.

.. code-block:: text

   $ make memory-release
   check_withdrawn: 593 files checked for fakeram_256x128, 0 use a withdrawn shape
   CYCLES PASS: 138 isolated tasks exact (COUNT 39, SUM 64, MAX 23, MERGE 12), 34 uneven MERGE
       tasks within their bound, 4 steps between tasks exact, 135 overlapped tasks not judged;
       model latencies C_CNT 23, C_AGG 25, C_MRG 75, C_EMPTY 10 as specified, in 12 cases and 12 logs

The 593 files are every netlist, DEF and GDS under ``build/``, the
hand-off views and sign-off's copies included. The technology set-up
printed ``tech_setup: left out fakeram_256x128 (withdrawn)`` when it built
the memory list.

3. Release runs
===============

Both levels were run with the release bars on this build, each into a
folder of its own, the partition with 4 cores and the top with 10:

.. code-block:: text

   $ signoff run signoff/analytics_pe.toml --release -j 4 --out build/signoff/release-pe
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS analytics_pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/analytics_engine.toml --release -j 10 --out build/signoff/release-engine
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS analytics_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open: ``signoff/pending`` is empty. The record check compared
each run's main figures with ``runs/signoff.csv`` as rebuild-1 wrote it,
within 2%. The top's run took 1 h 42 min beside the partition's and the
hand-off build. The release runs were made on the layouts of rebuild-1
and not on a new ``make signoff``; ``make signoff`` from a clean checkout
was run as rebuild-1, with the operator's HOME, and ``make ci`` and
``make handoff`` with an empty HOME.
