..  ===========================================================================
..  top-signoff-1.rst : whole sign-off and idle power of the routed top
..  ===========================================================================

=====================
Run top-signoff-1
=====================

The whole sign-off run of the top (``signoff run
signoff/analytics_engine.toml -j 8 --record``) was made on the layout of
top-route-2 (commit 78ad1c6), with the partition of pe-signoff-2 (its rebuild, see below). Its
check lines are in ``signoff/reports/analytics_engine.txt``.

The run ended in SIGNOFF FAIL, with 25 checks passed and four failed. The
checks listed below passed.

===========  ==============================================================
Check        Result
===========  ==============================================================
lock         the locked limits as given
size         34,624 cells at synthesis, within 1.5 times the ceiling
design       14 of 14
bench        16 of 16: the bench's 12 runs, read rate 64 B per cycle
coverage     3 of 3
equiv        6 of 6, with ``scan_en`` at 0
rtl          6 of 6
gatesim      24 of 24
mutants      2 of 2
grid         7 of 7
lvs          7 of 7: metal and vias traced to the cells' and the
             partitions' pins
parasitics   3 of 3
electrical   13 of 13
slack        36 of 36: setup +32.9 ps at SS (func), hold +6.4 ps at FF
             (shift) and +8.1 ps at FF (func)
corners      11 of 11
placement    4 of 4
macros       11 of 11
exceptions   3 of 3
constrained  19 of 19
clocks       16 of 16: latency 538.5 ps, skew 25.9 ps, port registers
             within 12.9 ps
sdc          21 of 21
power        4 of 4: 66.0 mW over the workload run (55.1 mW memories, at
             the specification's 3 mW a macro)
ir           2 of 2: 1.27% (8.86 mV) static drop against the top's 2.0%,
             fed over the M9 pin shapes
routing      6 of 6
goals        1 of 1
===========  ==============================================================

Four checks failed. Structure, crossings and DRC each failed on one item
only: they found nothing under the pending rows that named their misses in
top-route-1's run (the unlisted constant outputs and unread inputs, the
scan inputs into the partitions, and the grid's M7 and V6 markers). Those
misses are answered by the configuration's entries and the new grid, so
the rows were removed. DRC's own items passed, the deck's rules clean in
325 of the die's 1,624 windows, the grid's M7 and V6 rules included.
Levels failed because no run of the partition had judged its GDS as it
then stood: the tree stage's shared script had changed after pe-signoff-2,
and the partition's rebuild, equal in DEF, netlist and views, wrote a GDS
that differs in the dates it carries. The partition's whole run was made
again on that GDS (pe-signoff-3), and a second whole run of the top with
the corrected pending list on the same layout (top-signoff-2).

Setup at SS is worst on the buffer port's inputs: ``m_axi_wready`` into
the write engine's response room (+32.9 ps) and ``m_axi_arready`` into the
read buffer's room (+43.0 ps). Functional hold at FF is worst inside the
core, from the read buffer's row heads into the read engine's FIFO levels
(+8.1 ps).

Idle power. Sign-off's power check ran on the bench's two windows through
``signoff/analytics_engine-load.toml`` and ``-idle.toml`` (``--only power``
each), and ``scripts/idle_power.py`` divided their standard-cell power:
3.736 mW idle against 14.018 mW at full load, 26.6% against the limit of
15%. The memories and the partitions are left out. The idle figure splits
as listed below, from the power check's table of instances.

==============================  ========  ==========  ==========
Cells                           Count     Idle (mW)   Load (mW)
==============================  ========  ==========  ==========
clk tree above the clock gates  342       2.318       2.318
clock gates                     354       0.103       0.155
tree below the clock gates      1,751     0.010       3.134
flops                           16,077    1.241       4.765
other logic                     31,846    0.056       3.638
==============================  ========  ==========  ==========

Most of the idle figure is the tree above the gates: 342 buffers that run
whenever the clock does, in a tree whose registers sit at about 545 ps
because it meets the partitions' latest internal branch. The flops' idle
share is leakage and the 1,055 ungated flops. The share can be met only by
stopping that tree: with 1.92 mW of it gone, idle falls to 15% of the
load. That needs a root clock gate at the top, ahead of the tree, enabled
while a task, a request or a completion is in flight, which is an RTL
change after freeze. With the partition's own figures (0.339 mW idle
against 3.605 mW, pe-signoff-1, on the same layout), the whole engine
stands at about 5.09 against 28.44 mW, 17.9%. Both are listed as missed.

Run top-signoff-2. A second whole run of the top
(``signoff run signoff/analytics_engine.toml -j 10 --record --out
build/signoff/analytics_engine.2``) was started on the same layout with
the corrected pending list, while the first was still in its timing
audits. When this record was last written it had passed lock, size,
design, structure, bench, coverage, equiv, rtl, crossings, placement,
gatesim, mutants, power, lvs, DRC (3 of 3, now with no pending row), grid,
electrical, parasitics, slack, corners and IR, and was running its timing
audits, after which its routing, clocks, exceptions, constraints and
levels checks follow. Its check lines are in the same report excerpt. The
engine is not signed off until such a run ends in SIGNOFF PASS.
