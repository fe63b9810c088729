..  ===========================================================================
..  integration.rst : notes for chip integration of the engine
..  ===========================================================================

===================================
Analytics engine: integration notes
===================================

1. Hand-off
===========

The engine is delivered as one hard block, ``analytics_engine``, which
contains four copies of the hardened partition ``analytics_pe``. The views
are built by ``make`` from this repository and the installed ASAP7 kit.

The hand-off views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - File
     - Made by
   * - GDS
     - ``build/analytics_engine/final.gds``
     - ``make signoff``
   * - LEF abstract
     - ``build/analytics_engine/abstract/analytics_engine.lef``
     - ``make abstract-top``, ``make signoff``
   * - Liberty, per corner
     - ``build/analytics_engine/abstract/analytics_engine.<c>.lib``
     - ``make abstract-top``, ``make signoff``
   * - Netlist
     - ``build/analytics_engine/final.v``
     - ``make signoff``
   * - Parasitics
     - ``build/analytics_engine/parasitics/final.<c>.spef``
     - ``make signoff``
   * - Constraints
     - ``constraints/analytics_engine.func.sdc``, ``constraints/analytics_engine.shift.sdc``
     - in the repository
   * - Memory list
     - ``build/tech/memories.txt``
     - ``make tech``

``<c>`` is the corner: ``ss``, ``tt`` or ``ff``. The engine's Liberty views
are written from the routed top with its extracted parasitics, one corner
a session, from the functional SDC without its driving cells. At SS they
give a clock tree path of 400 to 537 ps from ``clk`` to the registers
(build of commit 78ad1c6).

The partition's own views (``build/analytics_pe/abstract/``) are the ones
that the top was built and timed with. Each Liberty view is written in a
session that loads one corner only.

The memory list is rebuilt from the kit by ``scripts/tech_setup.tcl`` and
leaves out ``fakeram_256x128``, which the memory release withdraws.
``scripts/check_withdrawn.sh`` fails if any netlist, DEF or GDS under
``build/`` instantiates it.

2. Clocks and resets
====================

``clk`` (1.0 GHz) and ``ctrl_clk`` (500 MHz) must come from one source, with
``ctrl_clk`` divided by two and rising with every other rising edge of
``clk``. The engine has no synchronizer, and every path between the two
clocks is timed as a synchronous path of 1 ns. The divider and the skew
between the two clock pins at the block boundary belong to the chip's
clock plan, which must keep the two within the block's hold margin at the
crossing registers.

``rst_n`` is synchronous to ``clk`` and is also the buffer port's ARESETn.
It must be held low for at least 16 ``clk`` cycles. ``ctrl_rst_n`` is
synchronous to ``ctrl_clk`` and is the control port's ARESETn. It must be
held low for at least 8 ``ctrl_clk`` cycles. Either reset can be asserted
alone (Analytics engine: implementation plan, Section 6.2).

3. Placement and budgets
========================

The block is about twice as wide as it is tall. The buffer port (``m_axi_*``,
``clk``, ``rst_n``) sits in the middle of the south edge and must face the
buffer controller, which drives and samples it with 400 ps of the cycle.
The control port, the interrupt, ``ctrl_clk``, ``ctrl_rst_n`` and the scan
ports sit on the west edge. The control port has 1.0 ns of the cycle
outside the block. The scan ports have 1.0 ns of the 5 ns shift cycle in
``shift`` and 400 ps of the core cycle in ``func``.

Signals route on M2 to M7 inside the block, beside the grid's M7 straps.
M8 and M9 carry its power mesh, which must be joined to the chip's grid
above it. The static drop
inside the block, the partitions' share included, is budgeted at 3% of the
supply with 3 mW for every active memory (Section 9 of the plan). The
chip's grid must deliver the supply to the block's M9 straps within its
own budget.

4. Test
=======

The block has full scan with 51 chains (``scan_in[50:0]``, ``scan_out[50:0]``)
and a common ``scan_en``. Chains 0 to 31 run through the partitions, 32 to
47 through the top's ``clk`` flops and 48 to 50 through its ``ctrl_clk``
flops. No chain is longer than 907 flops, so a chain load takes 907
cycles at 5 ns. The block needs 103 tester channels for scan (51 inputs,
51 outputs and ``scan_en``). The
chain list of the routed block, with each flop's position and inversion,
is ``build/<level>/scan_chains.cts.txt``, in the order that the clock-tree
stage gave each chain (``scan_chains.txt`` holds the placed order). Shift
runs both clocks at 200 MHz in
phase. Every clock gate is opened by ``scan_en`` through its test enable.
