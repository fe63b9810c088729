..  ===========================================================================
..  rebuild-1.rst : both levels and every check from one clean checkout
..  ===========================================================================

=====================
Run rebuild-1
=====================

Both levels, their sign-off and the project's checks were made by one
command on a clean checkout of commit 63bd93f, with an empty build folder,
8 threads for the flow and 10 cores for each sign-off run:

.. code-block:: text

   $ make -j3 signoff checks SIGNOFF_ARGS='--record -j 10' THREADS=8

The command started at 21:59 and ended at 23:47 (1 h 48 min) with exit
status 0. Its figures were written to ``runs/signoff.csv`` by
``--record``. The layouts are the same, instance for instance, as those
of top-route-10 (the placed counts by origin are equal at both levels).

1. Sign-off
===========

The partition's run ended in SIGNOFF PASS with 28 checks passed (record
not applicable under ``--record``). The top's run ended in SIGNOFF PASS with 29 checks passed; its worst items
are below (``signoff/reports/`` holds both runs' check lines).

.. code-block:: text

   slack    setup/func/SS: 0.022617 ns (at least 0), u_read_engine.g_fifo[2].read_index[1]$_DFFE_PP_/QN to u_read_buffer_ctrl.room[17]$_DFF_P_/D
   slack    hold/func/FF: 0.003767 ns (at least 0), u_dispatcher.g_task[1].stored[92]$_DFF_P_/QN to u_reset_regs.pe_rst_n[0]$_DFF_P_/SI
   clocks   port_skew/func/SS/clk: 0.024795 ns (at most 0.05), 0 of 1284 port registers over
   ir       drop/VDD: 1.345 % (at most 2), 9.41 mV at clkbuf_2_0__f__17939_ (225.072, 90.45)
   ir       drop/VSS: 1.2604 % (at most 2), 8.82 mV at u_read_buffer_ram.g_bank[4].u_regfile (289.1, 74.88)
   SIGNOFF PASS analytics_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are listed below.

==================================  ==============  ================
Figure                              analytics_pe    analytics_engine
==================================  ==============  ================
Setup slack, SS (ps)                +34.3           +22.6
Hold slack, FF (ps)                 +7.2            +3.8
Power (mW)                          25.94           168.43
Static drop, VDD                    0.78%           1.35%
Die area (um2)                      17,013          157,197
Cell area (um2)                     5,300           9,908
Cells at synthesis                  24,583          34,790
Placed cells (sign-off)             30,405          50,716
Wire length (um)                    252,654         1,214,062
Mutants, all and control            90%, 95%        96.7%, 95%
Lines and branches covered          99.3%, 99.0%    99.7%, 99.6%
Read rate (B per cycle)             64              64
==================================  ==============  ================

The top's cell area is 9,908 um2, against 10,655 um2 in top-signoff-6,
since the route stage's blanket limit repair is gone. Its setup slack is
+22.6 ps against +47.9 ps there, and its hold slack +3.8 ps against
+9.8 ps; both meet sign-off without margin given away.

2. Project checks
=================

Every project check passed. Their result lines are listed below.

.. code-block:: text

   XCHECK PASS analytics_pe: every control output known at all 65 samples from the end of reset
   XCHECK PASS analytics_engine: every control output known at all 129 samples from the end of reset
   ROOT GATE PASS: 12 tests, every output alike at every clk edge
   STALL LINES PASS: every stall held at least the 4 lines of the write buffer
   SCAN PASS analytics_pe: 8 chains of 906 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (20 s)
   SCAN PASS analytics_engine: 51 chains of 762 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (40 s)
   VT PASS build/analytics_pe/synth/netlist.v: SLVT 811 of 24583 cells = 3.3% (limit 28%; ...)
   VT PASS build/analytics_pe/detail_place.def: SLVT 885 of 27675 cells = 3.2% (limit 28%; ...)
   VT PASS build/analytics_engine/synth/netlist.v: SLVT 1273 of 34790 cells = 3.7% (limit 28%; ...)
   GATING PASS analytics_pe (build/analytics_pe/synth/netlist.v): 7233 of 7249 flops behind clock gates = 99.8% (...)
   GATING PASS analytics_engine (build/analytics_engine/synth/netlist.v): 15942 of 16078 flops behind clock gates = 99.2% (...)
   check_withdrawn: 184 files checked for fakeram_256x128, 0 use a withdrawn shape
   FLAT PASS func ss: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 269.9 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   FLAT PASS shift ss: setup WNS 2873.6 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps
   FLAT PASS shift ff: setup WNS 3346.9 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   IDLE PASS analytics_pe: idle 0.319 mW, full load 3.618 mW, 8.8% (limit 15%)
   IDLE PASS analytics_engine: idle 0.763 mW, full load 13.374 mW, 5.7% (limit 15%)
   check_floorplan: PASS (analytics_pe)
     pass  longest own chain 862 flops, at most 998 (1.10 times the longest block chain, 907)
   check_floorplan: PASS (analytics_engine)
   COUNT PASS engine: 2,423,340 top + 4 x 231,524 partition = 3,349,436 placed instances, 193,085 without fill, 28 macros

3. Not run or not met
=====================

The hand-off views of the top (LEF and one Liberty view a corner) were
written by the ``signoff`` target and compared with nothing. Two mutants of the top survive (#13 and #93), for
the reasons in Section 5 of the test plan. The engine's placed count
without fill (193,085) is above the requirements' figure of about
115,000 placed instances; the table in the README gives it by origin.
