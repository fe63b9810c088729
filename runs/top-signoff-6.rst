..  ===========================================================================
..  top-signoff-6.rst : the top's root clock gate, its layouts and sign-off
..  ===========================================================================

=====================
Run top-signoff-6
=====================

This record covers the runs from the rebuild of commit f9eeab3 on a new
machine to the sign-off of the top with its root clock gate: pe-signoff-7,
top-route-4 to top-route-8, bench-4, pe-signoff-8, checks-2 to checks-4,
top-signoff-5 and top-signoff-6.

Run pe-signoff-7. Both levels were built again from an empty build folder
at commit f9eeab3, in about 5 minutes at 8 threads. The top's final DEF
and GDS came out equal to those of top-signoff-4 (SHA-256 50142bec... and
ddabeba3...). The partition's whole run (``signoff run
signoff/analytics_pe.toml -j 7 --record``) ended in SIGNOFF PASS with 27
checks passed, setup +49.2 ps at SS, hold +6.8 ps and 25.938 mW, as in
pe-signoff-6.

1. Root clock gate
==================

The idle-power check had failed at the top in run checks-1: 3.784 mW of
cell power idle against 13.639 mW at full load, 27.7% against the
specification's 15%, most of it the ``clk`` tree above the clock gates.
Commit cc7fd4d adds a root clock gate to the top, an RTL change after the
freeze for that failed check. Its design is set out in the plan, section
6.4 Clock gating. ``make root-gate`` ran the bench on the new RTL and on a
copy with the gate held open: all 12 tests gave the same outputs at every
``clk`` edge, and the gate was closed for 2,441 of the 8,895 edges of the
workload run. Its bad input failed all 12 tests.

Run bench-4. Sign-off's function checks on that RTL (``--only
lock,design,bench,coverage,mutants``) passed: 99.7% of lines and 99.6% of
branches, 28 of 30 mutants and 19 of 20 in control logic. One survivor is
new (number 13): the write buffer's ``active`` term stuck at 1, which only
keeps the root gate open, so only power changes, and the bench sees only
outputs (testbench, section 5 Changes that no run can show). The idle-power check was not run
with this change.

2. Layouts
==========

Run top-route-4. In the first version of the RTL the dispatcher, the
crossing's registers and the timestamp stayed on ``clk``. The clock tree
met setup by 42.5 ps, but at global route the tree's free branch, which
reached the dispatcher's two task registers between the partition pairs,
ended at 668 to 708 ps against the gated registers' 586 ps at the tree
stage, and the task registers' paths into ``u_pe3`` missed setup by
167.5 ps at SS. Repair met setup (+30.6 ps) but left 90 overflowed edges
(4 before repair), and the stage stopped.

Fix: every register that may stop with the gate moved to ``core_clk``:
the dispatcher's task registers, busy, done and task-valid registers, the
crossing's dispatch notice and payload, and the timestamp, whose value is
read only as a difference within a task, while the gate is open. Thirteen
registers stay on ``clk``. ``make root-gate`` passed again on this RTL.

Run top-route-5. At global route the paths into the partitions missed
setup by up to 102.2 ps at SS, where the layout without the gate had
missed by 20.3 ps. A probe of the global route gave, at SS, the paths
into the partitions -102.2 ps of setup and the paths out of them
+151.9 ps; at FF the paths out missed hold by 30.8 ps, and the
registers' paths into the partitions held by 76.7 ps. Repair left setup at
-25.6 ps, below the flow's floor of -20 ps, and the stage stopped.

Fix: the clock-tree stage puts delay buffers in front of each partition's
clock pin until it stands 45 ps later than the tree brought it
(``block_clock_lag``); one ``BUFx2_ASAP7_75t_R`` gave 55 ps. The search
for a memory gate's feed also starts from the gate's own root net, so the
read buffer's two memory gates stay below the root gate (commit 85e39c0).

Run top-route-6. Global route ended with setup +8.5 ps, hold +0.5 ps and
2 overflowed edges, detailed route with 0 markers, and the ECO at +11.8 ps
of setup and +12.0 ps of hold. The partition's layout did not change
(same DEF and GDS as pe-signoff-7).

Run checks-2, on top-route-6. The top's idle power passed at 5.9% (0.862
mW idle against 14.545 mW at full load). Flat timing failed at SS in
``func``: setup -23.5 ps from ``m_axi_wready`` and ``m_axi_arready`` into
the write buffers' and read buffer's registers. Flat timing takes the
buffer port's reference at the mean arrival of every register, the
partitions' included, and with the partitions' registers 55 ps later that
reference moved about 35 ps later than the top's own.

Fix: every setup repair of the flow holds the buffer port's inputs 40 ps
later than their budgets (``port_setup_margin``), against the same
reference, and restores them after (commit 902cfb9).

Run top-route-7. The ECO ended at +13.3 ps of setup and +12.1 ps of hold
at SS and FF, with 0 router markers. Flat timing passed: ``func`` at SS
+11.3 ps of setup and +24.5 ps of hold, at FF +7.1 ps of hold; ``shift``
at SS +2237.2 ps and +24.5 ps, at FF +7.1 ps of hold.

Run pe-signoff-8. The partition's whole run on the build of this branch
(same DEF and GDS as pe-signoff-7) ended in SIGNOFF PASS with 27 checks
passed and the same figures.

3. Sign-off of the top
======================

Run checks-3, on top-route-7 (``make -k idle-power-top scan-shift-top
floorplan-check clock-report root-gate xcheck vt-share gated-share
withdrawn``, with flat timing from top-route-7's run above). Every check
passed. The top's idle power stood at 5.8% (0.849 mW idle against 14.537
mW at full load), the flops behind clock gates at 99.2% at the top
(15,942 of 16,078), SLVT at 3.0% of the top's synthesized cells, and 205
files held no withdrawn macro.

Run top-signoff-5 (``signoff run signoff/analytics_engine.toml -j 10
--record``) on top-route-7 failed its electrical check, and was stopped
after 20 of its checks had ended (the others passed):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2491 s
           fail slew/func/SS: 76 pins over; worst u_write_engine.g_pe[1].u_buffer.g_line[1].stored_low[252]$_DFF_P_/SE 0.3543 ns (at most 0.32), ...
           fail slew/shift/SS: 76 pins over; worst ... 0.3543 ns (at most 0.32), ...

The flow's limit repair never saw these pins: the SDC holds ``scan_en`` at
0 by case analysis, which drops the slews of its tree, and only the
clock-tree stage had released it for its repair.

Fix: the flow counts and repairs limits with the scan enable free, and
holds it again after (commit 85359d6).

Run top-route-8. The route stage's limit repair now found 7 slews over
the limit, and the full limit repair it then ran inserted 16,785 buffers
(+1.6% of area) and took setup to -285.6 ps, which timing repair brought
back to +3.1 ps at global route (hold +0.4 ps, 2 overflowed edges).
Detailed route left 0 markers, and the ECO ended at +8.9 ps of setup and
+12.1 ps of hold, with no slew, capacitance or fanout miss. The
partition's layout did not change.

Run top-signoff-6 (``signoff run signoff/analytics_engine.toml -j 10
--record``, 1 h 30 min) on top-route-8 ended in SIGNOFF PASS with 29 checks
passed, beside pe-signoff-8:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2842 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9
   PASS  electrical   13 of 13 items passed, 3157 s
   PASS  clocks       16 of 16 items passed, 4781 s
   SIGNOFF PASS analytics_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===============  ===============
Figure                     top-signoff-4    top-signoff-6
=========================  ===============  ===============
Layout scripts             abfcb0e          85359d6
Setup at SS                +11.5 ps         +47.9 ps
Hold at FF                 +7.8 ps          +9.8 ps
Engine power, workload     169.5 mW         169.3 mW
Static drop, VDD           1.34%            1.34%
Static drop, VSS           1.26%            1.26%
Clock port skew, ``clk``   11.8 ps at SS    17.4 ps at SS
Cell area                  9,704 um2        10,655 um2
Cells at synthesis         34,624           34,461
Mutants, all and control   29 of 30, 19     28 of 30, 19
Verdict                    PASS             PASS
=========================  ===============  ===============

Setup at SS came out 39 ps better than the flow's own ECO figure
(+8.9 ps); the worst path is now inside the read engine
(``read_index`` to ``ar_beat_addr``), no longer into the partitions. The
worst hold is at FF from the task queue into the dispatcher's task
register (``ctrl_clk`` to ``clk``). The cell area grew 9.8%, mostly the
buffers of the route stage's full limit repair. The three mutant survivors
are the new activity term (Section 1) and the two of earlier runs.

4. Project checks
=================

Run checks-4, on top-route-8: ``make flat-timing scan-shift-top
floorplan-check clock-report idle-power-top``. The checks that read only
the RTL, the netlists or the partition (four-state reset, root clock gate,
SLVT and gated-flop shares, withdrawn macro, the partition's scan shift)
had passed in checks-3 on the same RTL and netlists. Every check passed:

.. code-block:: text

   FLAT PASS func ss: setup WNS 11.3 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 271.7 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
   FLAT PASS shift ss: setup WNS 2233.7 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT PASS shift ff: setup WNS 3164.6 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
   SCAN PASS analytics_engine: 36 chains of 906 to 4597 flops shift a 4661-bit pattern in exactly their length, 0 inverted, 9259 cycles at 5 ns (30 s)
   check_floorplan: PASS
   check_floorplan: PASS
   IDLE PASS analytics_engine: idle 0.857 mW, full load 14.554 mW, 5.9% (limit 15%)

In checks-2 the idle figure split into 0.61 mW of clock, 0.11 mW of
sequential and 0.15 mW of combinational power. Before the root gate the
idle figure was 3.784 mW (checks-1), and on the layout of top-signoff-1
the tree above the gates had drawn 2.318 mW of a 3.736 mW idle figure.

The clock report of the routed top counts 42 buffers on ``clk`` above its
gates, against 273 on the layout of commit abfcb0e: the root gate stands
at level 5, the partitions' clock pins at level 6, and the 13 registers
left on ``clk`` at level 14, behind 25 buffers of their own.
