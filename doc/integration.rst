..  ===========================================================================
..  integration.rst : notes for chip integration of the engine
..  ===========================================================================

===================================
Analytics engine: integration notes
===================================

1. Hand-off
===========

The engine is delivered as one hard block, ``analytics_engine``, which
contains four copies of the hardened partition ``analytics_pe``. Every
view is built from this repository and the installed ASAP7 kit by ``make
handoff``, which ``make signoff`` also reaches, into ``build/handoff/``.
``MANIFEST.txt`` there gives each file's size and SHA-256 and the commit
it was built from. Nothing built is committed.

Every figure of this note comes from run release-16, the build of
release 1.8, and was read from that build's hand-off views and sign-off
reports.

The hand-off views are listed below. ``<level>`` is ``analytics_engine`` or
``analytics_pe``, ``<c>`` is the corner (``ss``, ``tt`` or ``ff``) and
``<m>`` the mode (``func`` or ``shift``).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File
     - Content
   * - GDS
     - ``gds/<level>.gds``
     - streamed with the kit's layer map; the top holds the partition's
       GDS; memories are black boxes (the kit has no layout for them)
   * - Netlist for timing and equivalence
     - ``netlist/<level>.v``
     - final netlist without taps and fill
   * - Netlist for LVS
     - ``netlist/<level>.lvs.v``
     - every cell, taps and fill included, with supply pins
   * - Parasitics
     - ``spef/<level>.<c>.spef``
     - extracted from the final layout; ASAP7 has one set of extraction
       rules, so the three files hold the same extraction
   * - Timing reports
     - ``timing/<level>.<m>.<c>.rpt``
     - final layout with its parasitics: setup at SS, hold at SS and FF,
       the five worst paths of each clock group
   * - LEF abstract
     - ``lef/<level>.lef``
     - the partition's is the one the top was built and timed with
   * - Liberty
     - ``lib/<level>.<c>.lib``
     - each written in a session with one corner loaded, from the
       functional SDC without its driving cells
   * - Constraints
     - ``sdc/<level>.<m>.sdc``
     - the SDC of each mode, in ps and fF
   * - Memory list
     - ``memories.txt``
     - rebuilt from the kit by the technology set-up; it leaves out
       ``fakeram_256x128``, which the memory release withdraws
   * - Equivalence
     - ``equiv/<level>.final.json``
     - proof of the final netlist against the RTL, with ``scan_en`` at 0
   * - Scan chains
     - ``scan/<level>.scan_chains.txt``
     - each chain's flops in order, with their inversion

The timing reports come from the flow's own timer and read slightly
differently from sign-off, whose figures are in the README. The engine's
Liberty views give the clock tree path from ``clk`` at each corner; at SS,
at the smallest input slew, it runs from 514 to 641 ps for ``clk`` and
from 513 to 554 ps for ``ctrl_clk``.

2. Outline and pins
===================

The die is 553.500 x 282.960 um with the core 2.16 um inside it. The four
partitions stand in one row along the north edge, each 129.708 x
131.760 um, 10.12 um apart. The buffer port (``m_axi_*``, ``clk``, ``rst_n``, 1,217 pins) lies
in the middle 50% of the south edge on M3 and M5. The control port, the
interrupt, ``ctrl_clk``, ``ctrl_rst_n`` and the scan ports (218 pins) lie on
the west edge below the partition row, on M4. Signals route on M2 to M7
inside the block; M8 and M9 carry its power mesh.

3. Port budgets
===============

The port budgets follow from the requirements' placement of the
neighbours. The buffer controller is adjacent to the south edge and drives
and samples the buffer port with 400 ps of the 1 ns cycle, so the block
keeps 600 ps for its own logic on each side. The control port's neighbour
is across the die, so the control port and the interrupt have 1.0 ns of
the 2 ns ``ctrl_clk`` cycle outside the block. The scan ports have 1.0 ns of
the 5 ns shift cycle in ``shift`` and 400 ps of the core cycle in ``func``.
Every input delay counts from the mean clock arrival at the registers
that the port reaches, since that is where the chip's clock lands on
them. Inputs of the buffer and control ports are driven by
``BUFx2_ASAP7_75t_R`` in ``func`` and every other input by
``BUFx4_ASAP7_75t_R``; every output drives 4 fF.

4. Clocks and resets
====================

``clk`` (1.0 GHz) and ``ctrl_clk`` (500 MHz) must come from one source, with
``ctrl_clk`` divided by two and rising with every other rising edge of
``clk``. The engine has no synchronizer: every path between the two clocks
is timed as a synchronous path of one ``clk`` cycle, with the two clock
pins taken at the same instant. Skew between the two pins at the block
boundary comes straight off the crossing paths' slack, so the chip's clock
plan must hold it within the window below. The window is read from the
worst setup and hold slack of the paths from each clock to the other in
the hand-off timing reports (``timing/analytics_engine.func.ss.rpt`` and
``.ff.rpt``, final layout), with ``ctrl_clk`` arriving later than ``clk``
counted positive.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Corner
     - ``clk`` to ``ctrl_clk``, setup / hold
     - ``ctrl_clk`` to ``clk``, setup / hold
     - ``ctrl_clk`` may be late by
     - ``ctrl_clk`` may be early by
   * - SS
     - 179.4 / 61.7 ps
     - 123.6 / 69.1 ps
     - 61.7 ps
     - 69.1 ps
   * - FF
     - 547.2 / 38.9 ps
     - 555.8 / 12.3 ps
     - 38.9 ps
     - 12.3 ps

A later ``ctrl_clk`` takes from the hold slack of the paths into
``ctrl_clk`` and from the setup slack of the paths out of it, and an
earlier one from the hold slack of the paths into ``clk`` and the setup
slack of the paths into ``ctrl_clk``. The chip must therefore keep
``ctrl_clk`` within 12.3 ps before ``clk`` at the block's pins, FF's hold
into ``clk``, and within 38.9 ps after it, FF's hold into ``ctrl_clk``. Inside the block sign-off reads the port registers of
``clk`` within 12.9 ps of their mean arrival at SS, 9.8 ps at TT and
8.9 ps at FF in ``func``, and those of ``ctrl_clk`` within 7.0, 7.0 and
6.9 ps (against sign-off's 50 ps for ``clk`` and 100 ps for
``ctrl_clk``).

``rst_n`` is synchronous to ``clk`` and is also the buffer port's ARESETn.
It must be held low for at least 16 ``clk`` cycles. ``ctrl_rst_n`` is
synchronous to ``ctrl_clk`` and is the control port's ARESETn. It must be
held low for at least 8 ``ctrl_clk`` cycles. Either reset can be asserted
alone. Each crossing then returns to idle at both ends, the control
domain reports the tasks that a core reset loses, and no port accepts a
transfer while the logic behind it is in reset (Analytics engine: ports
and registers, Section 2; implementation plan, Section 6.2).

A root clock gate stops the top's core clock while no task is queued or
running. It opens for a queued task and during reset, so the chip needs
no clock control of its own for the idle state.

5. Power
========

The block's supply pins are its M9 straps, 1.6 um wide, a VDD and a VSS
strap in every 10.8 um across the whole die. The chip's grid must join
them from above. The specification allows 3% of static drop on each
supply, with 3 mW for every active memory. Sign-off measured 1.34% on VDD
and 1.27% on VSS inside the top, fed over its M9 pins with each partition
at its own 25.08 mW, and 0.58% on VDD and 0.60% on VSS inside a partition
from its own pins. The chip's grid must therefore keep its own drop to
the M9 straps within 1.07% on VDD (1.13% on VSS), so that each sum stays
within 3%. The block draws 164.1 mW in the bench's workload at TT; with
the clock running and no task queued its standard cells draw 5.5% of
their full-load power.

6. Test
=======

The block has full scan with 51 chains (``scan_in[50:0]``, ``scan_out[50:0]``)
and a common ``scan_en``. Chains 0 to 31 run through the partitions (chain
``8*k+i`` is chain ``i`` of ``u_pe<k>``), 32 to 47 through the top's ``clk``
flops and 48 to 50 through its ``ctrl_clk`` flops. No chain mixes clocks,
and none is longer than 922 flops, so a chain load takes 922 cycles. The
block needs 103 tester channels for scan (51 inputs, 51 outputs and
``scan_en``).

In shift ``scan_en`` is 1, both clocks run at 200 MHz in phase, and every
clock gate is opened by ``scan_en`` through its test enable. Every ASAP7
scan flop drives only QN, so each stage inverts. A flop at an odd position
holds the inverse of the bit shifted in, and each chain ends on an
inverter or a buffer so that ``scan_out`` repeats ``scan_in`` as many cycles
later as the chain is long. The chain lists give each flop's position and
inversion, in the order of the routed layout.

7. Estimates
============

The memories (``fakeram_256x64``, ``fakeram7_64x256`` in the partitions and
``fakeregfile_128x64`` at the top) have a typical timing view only, which
serves every corner, so paths into and out of them are estimates. Their
power is the 3 mW a macro that the specification assumes. They have no
layout, so DRC and LVS stop at their pins.

Sign-off's DRC runs the flow's KLayout deck for ASAP7 (the kit has no
sign-off deck) on a sample of the die: 37 of the partition's 182 windows
of 10 um and 325 of the top's 1,624 in one run, drawn by a seed. The
partition's layout was also checked with two more seeds (75 distinct
windows in all), and the top's with the default seed only.
The kit has no antenna rules, so sign-off's antenna check does not apply.
Sign-off's LVS traces the GDS's metal and vias to every pin, supplies
included, and holds each cell's layout to its library's; it extracts no
device. At the top each partition is timed by its Liberty views; a flat timing run of both levels' netlists and
parasitics at SS and FF in both modes confirms it (setup +19.4 ps at SS,
hold +5.1 ps at FF).

8. Limitations and open items
=============================

The engine holds 193,238 placed instances without fill, against the
requirements' figure of about 115,000 and the goal of 180,000 of release
1.1 (README, Section 1). The partition's hold slack is +5.0 ps and the
top's +2.7 ps at FF, and the flat timing's setup +19.4 ps at SS. Completions that wait
to enter the completion queue together go in an order that the interface
leaves free. The plan's bound on uneven MERGE holds for runs in ascending
key order; with an unsorted run the cycle count is free (implementation
plan, Section 5). Mutants of both
levels survive the bench, for the reasons in the test plan, Section 5. The open items of the release stand
in the README.
