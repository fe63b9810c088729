..  ===========================================================================
..  recovery-4.rst : a port register late once routed, moved by the ECO
..  ===========================================================================

===================
Run recovery-4
===================

This record covers the one item that failed the top's sign-off in run
release-2 (design review, finding R9), its cause and the ECO step that
mends it.

1. The failing item
===================

Sign-off's clocks check holds every register on a port path within 5% of
the period (50 ps) of the registers' mean clock arrival, at every corner.
On the release-2 build the top failed it at SS with one register:

.. code-block:: text

   clocks  port_skew/func/SS/clk  56.2 ps > 50
           u_reset_regs.core_rst_n$_DFF_P_/CLK at 0.6621 ns, mean 0.6059 ns

The core reset register drives ``m_axi_rready`` and ``m_axi_bready``
through an AND gate, so it is a port register. The other port registers
of the top lay within 41 ps of the mean at SS, 38 at TT and 34 at FF
(sign-off's sink arrivals of that run, read against the 1,395 port
registers that the flow finds below).

2. Cause
========

The top's free registers, those behind no clock gate (the reset
registers, the dispatcher's ready flags, ``core_active_q`` and the
crossing's flags), sit at the end of a chain of single buffers that the
tree builder made to bring them level with the gated registers:
``clkbuf_5_0_0`` to ``clkbuf_10_0__f`` and a leaf, 11 buffers from the
port, several over long wires. Read on the release-2 build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival at SS, against the mean
     - Tree stage (estimated wires)
     - Final stage (flow's extraction)
     - Sign-off
   * - Registers' mean (ps)
     - 617.5
     - 643.3
     - 605.9
   * - ``u_reset_regs.core_rst_n``
     - -2.4
     - +41.1
     - +56.2
   * - ``u_reset_regs.rst_sample``
     - -7.5
     - +22.9
     - +40.9
   * - ``u_dispatcher.ready_q[1]`` (no port path)
     - +8.8
     - +50.8
     - \-
   * - ``u_reset_regs.pe_rst_n[3]`` (no port path)
     - -5.5
     - +69.1
     - \-

On estimated wires the tree put the chain's registers within 10 ps of
the mean. Routed, the chain's wires loaded its buffers more than the
estimate (``clkbuf_6_0_0`` 24.7 to 36.1 fF, ``clkbuf_5_0_0`` 15.0 to 22.7
fF), and every register below it came 30 to 70 ps late; the gated
registers, behind short branches, moved far less. Sign-off's extraction
put the two reset registers a further 15 to 18 ps from the mean than the
flow's. The partition's port registers lay within -19.4 and +22.6 ps of
its mean on the flow's extraction of the same build, and its sign-off
passed.

3. Fix
======

The ECO stage (``flow/eco.tcl``) now reads the port registers on the
route's extraction before its repair rounds: every edge-triggered
register that an input other than a clock reaches, or that reaches an
output. One further than ``port_skew_aim`` (20 ps at the top; the
partition sets none) from its clock's mean at SS moves to the net, in its
own branch of the tree and below the same gate, of the tree builder's
buffers whose arrival is nearest the mean, with 0.5 ps per um of distance
added to the choice. A leaf buffer left without loads is taken out. The
nets touched are routed again and extracted, and the step repeats up to
twice. The procedures that find tree nets, shared with the clock-tree
stage, moved to ``flow/clock_nets.tcl`` unchanged.

The choice of 20 ps leaves the 15 to 18 ps by which sign-off read these
registers further out than the flow, inside the 50 ps rule.

4. Result
=========

Built from the release-2 layout's routed database in a folder of its
own, with the flow of commit d6ef53c (the ECO and final stages only):

.. code-block:: text

   port registers: u_reset_regs.rst_sample$_DFF_P_/CLK +22.7 ps from the mean, clknet_leaf_5_clk at +20.2 ps
   port registers: u_ctrl_regs.s_axil_rresp[0]$_SDFFE_PP0P_/CLK -21.1 ps from the mean, clknet_leaf_0__18209_ at -21.1 ps
   port registers: u_reset_regs.core_rst_n$_DFF_P_/CLK +40.9 ps from the mean, clknet_10_0__f_clk at +14.8 ps
   port registers: 1395, furthest 40.9 ps from the mean, 1 to move
   port registers: clkbuf_leaf_7_clk left without loads, taken out
   port registers, pass 1: 1 nets routed again
   port registers: 1395, furthest 22.7 ps from the mean, 0 to move

Two registers stay just over the aim, as no net of their branch is
nearer the mean. The ECO's repair round that followed was the release-2
build's (796 nets, setup +12.8 ps, hold +12.0 ps at FF in the flow's
reading). At the final stage the core reset register was read 17.1 ps
after the mean (660.5 against 643.3 ps), and one clock buffer fewer
stood in the tree.

5. Sign-off
===========

The step first reached sign-off in run release-3, the clean build of
commit d6ef53c. Its clocks check read every port register within the
rule at each corner (``signoff/analytics_engine.toml``, clocks, from that
run's report):

.. code-block:: text

   port_skew/func/SS/clk  0.040928 ns (at most 0.05), u_reset_regs.rst_sample$_DFF_P_/CLK at 0.6468, mean 0.6059; 0 of 1284 port registers over
   port_skew/func/TT/clk  0.038088 ns (at most 0.05), u_reset_regs.rst_sample$_DFF_P_/CLK at 0.4809, mean 0.4428; 0 of 1284 port registers over
   port_skew/func/FF/clk  0.034321 ns (at most 0.05), u_reset_regs.rst_sample$_DFF_P_/CLK at 0.3853, mean 0.351; 0 of 1284 port registers over

The core reset register no longer leads the list; the furthest is the
reset sampling register, 40.9 ps from the mean at SS (22.7 ps in the
flow's reading, above), with 9.1 ps to spare. The same check failed on
one item only: the pending row of the old miss, under which nothing
failed any more (sign-off fails such a row so that it is taken out). The
row was removed in commit 2a02aa1, whose build is run release-4.
