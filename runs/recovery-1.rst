..  ===========================================================================
..  recovery-1.rst : clock trees of both levels sized to their loads
..  ===========================================================================

===================
Run recovery-1
===================

This record covers the partition's clock tree (design review, finding R1)
and the top's (R2). Each variant below was built from the same database of
the stage before it with 4 threads, and judged by the stage's log and, for
clock power, by sign-off's ``clock_power_mw`` (``signoff run ... --only
power,clocks``, each with its own ``--out``), the power of the clock
network's buffers and gates in the sign-off workload at TT.

1. Before
=========

A build of commit 16a6055 (release 1.0) into an empty build folder gave
the partition's tree below (``build/analytics_pe/logs/cts.log``,
``reports/cts.tree.rpt``) and sign-off's goals check failed on the two new
goals only:

.. code-block:: text

   [INFO CTS-0018]     Created 1701 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:22, 2:58, 3:468, 4:35, 5:109, 6:831, 9:4..
   [INFO CTS-0102]  Path depth 10 - 13
   [INFO CTS-0901]  Latency 337.6 - 356.7 ps, skew 19.1 ps, largest slew at a register 45.9 ps, wire 16374 um
   Buffers used: BUFx12f_ASAP7_75t_L 1109, BUFx4_ASAP7_75t_L 563, BUFx8_ASAP7_75t_L 29
   FAIL  goals        1 of 3 items passed
           fail clock_power_mw: 1.635 (at most 1.3)
           fail cell_area_um2: 5300.1 (at most 5150)

The partition has 1,232 clock gates in three levels: a root gate, four
gates of about 259 sinks each, and 1,228 gates of at most 12 registers
(1,051 of them with 6). A walk from every gate's output through the
buffers to its sinks found 1,669 of the 1,706 tree buffers behind gates:
915 gates had one buffer of their own and 252 had two, most of them
``BUFx12f`` (the root buffer's size) driving six registers a few microns
away. Sign-off's per-instance power of that build put the tree's buffers
at most of the 1.635 mW.

The half perimeter of each small gate's registers, from the placed
database: under 5 um for 320 gates, 5 to 10 um for 578, 10 to 20 um for
246, 20 to 40 um for 69 and over 40 um for 15.

2. Variants on the partition
============================

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 24

   * - Variant
     - Tree buffers
     - Skew (ps)
     - Slowest edge at a register, SS (ps)
     - Hold at CTS, SS (ps)
     - Outcome
   * - Release 1.0 tree
     - 1,701
     - 19.1
     - 45.9
     - 18.9
     - 1.635 mW at sign-off
   * - A tree on each gate's output net alone (``-clk_nets``)
     - 321
     - 17.8 to 28.1 a tree
     - 292.3
     - -502.1
     - rejected: trees behind gates stack, mean arrival 651.5 ps
   * - Gates of up to 12 registers as leaves of the tree
     - 327
     - 31.8
     - 292.4
     - 20.4
     - rejected: gates with spread registers (66 um) drive them slowly
   * - Leaves only where the registers span at most 12 um
     - 654
     - 32.2
     - 86.3
     - 18.4
     - slow edges remain
   * - Span at most 20 um, tree and leaf buffers by level
     - 503
     - 27.1
     - 106.4
     - 12.4
     - slow edges remain
   * - As above, each leaf gate sized to its load, tree built again
     - 501
     - 17.3
     - 45.8
     - 13.4
     - 1.359 mW at sign-off (``analytics_pe`` build of this flow)
   * - As above, slew aim 50 ps at the registers (``-load_ratio 0.8``)
     - 482
     - \-
     - \-
     - 17.0
     - 1.262 mW
   * - Slew aim 62.5 ps, leaf gates to 55 ps
     - 437
     - 45.9 (sign-off)
     - 55.3
     - 20.1 (final)
     - 1.215 mW, clock slew 36.2 ps at TT
   * - Slew aim 50 ps, leaf gates to 55 ps (kept)
     - 463
     - 20.1
     - 55.2
     - \-
     - release build (``runs/release-2.rst``)

The leaf gates are the clock gates of at most 12 registers within a half
perimeter of 20 um (1,144 to 1,153 of the 1,232). The tree builder takes
them as sinks, each driving its registers itself, and builds the tree
above them with ``BUFx4``, ``BUFx6f`` and ``BUFx8`` at its inner levels and
``BUFx2`` to ``BUFx4`` at its leaves, so that each cell is sized to its
load. Each leaf gate is then sized up (``ICGx1`` to ``ICGx5``) until the
edge at its registers is within the aim at SS, and the tree is built again
around the sized gates. Sign-off limits the clock-pin slew to 60 ps at
TT; the slowest edge at TT of the variant with the 55 ps aim was 36.2 ps.

Per-instance power at sign-off of the 1.359 mW variant: the tree's
``BUFx6f`` cells 0.607 mW, ``BUFx4`` 0.237 mW, ``BUFx12f`` (the root and
the memories' clock buffers) 0.102 mW, ``BUFx8`` 0.103 mW, ``BUFx2`` and
``BUFx3`` 0.048 mW, the clock gates 0.261 mW. The two later variants lower
the slew aim's price on the inner levels.

3. Gating granularity
=====================

One gate serves an enable of the RTL, 5.9 registers on average. A gate's
own clock pin switches every cycle and costs about what one register's
clock pin does, while the six registers behind it switch only when their
enable is high. Behind the leaf gates the registers now hang on the gate
itself, so a gate costs no tree buffer of its own, and the gated share
stays at 99.8% (``make gated-share``). The granularity was kept.

4. The top
==========

The release 1.0 flow, run on the release 1.0 top's placement (the
``clk`` tree; ``ctrl_clk`` had 303 more):

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 13811 sinks.
   [INFO CTS-0018]     Created 1498 clock buffers.
   [INFO CTS-0100]  Leaf buffers 1239
   [INFO CTS-0102]  Path depth 4 - 15
   [INFO CTS-0901]  Latency 187.0 - 560.2 ps, skew 373.2 ps, largest slew at a register 45.8 ps, wire 68582 um

The 373 ps of "skew" are the partitions' clock pins, which the tree feeds
early because each partition's own tree (about 320 ps at SS) follows
them. The top's 354 gates hold 45 registers each on average. 232 of them are
leaves in this flow, but they hold few of the 16,078 registers: most lie
behind large gates, whose trees keep leaf buffers.
Whole builds of the top, each through the final stage and sign-off's
power check:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Variant
     - Tree cells
     - Clock power (mW)
     - Cell area (um2)
     - Remark
   * - Release 1.0
     - 1,818
     - 3.657
     - 9,908
     - the issue's build of 16a6055
   * - Leaf gates; inner cells ``BUFx4`` to ``BUFx8``, leaves ``BUFx2`` to
       ``BUFx4``
     - 2,632
     - 3.391
     - 9,580
     - kept
   * - As above, slew aim 50 ps at SS
     - 2,798
     - not measured
     - 9,674
     - rejected on area; its power run was stopped to free the machine
   * - Leaves ``BUFx4`` to ``BUFx8``
     - 2,189
     - 3.663
     - 9,674
     - rejected; its route stage added 2,724 setup cells

Sign-off's per-instance power of the kept variant: ``BUFx6f`` (280, the
inner levels) 0.866 mW, ``BUFx3`` (1,206 leaves) 0.766 mW, ``BUFx2`` (760
leaves) 0.665 mW, ``BUFx4`` (201) 0.436 mW, ``BUFx8`` (65) 0.299 mW,
``BUFx12f`` (120: the root, the register files' clock buffers and the
partitions' delay buffers) 0.235 mW, the 354 clock gates 0.123 mW; 3.391
mW in all. The inner levels draw 1.84 mW: the top's registers are clocked
about 320 ps after the partitions' clock pins, to meet the registers
behind the partitions' own trees, so the top's tree is deep. The goal of
3.20 mW was not reached; it is listed as open. A shallower top tree needs
either a shorter tree inside the partition or the top's registers clocked
ahead of the partitions' with hold paid on the paths into them, neither
tried in this release.
