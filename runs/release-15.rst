..  ===========================================================================
..  release-15.rst : release build of commit ddeef9d (first at cfb29da)
..  ===========================================================================

===================
Run release-15
===================

The build of release 1.7: the MERGE read order of run merge-reads-4, the
bench's read-order tasks on ``u_pe1`` to ``u_pe3`` (run bench-7), and two
changes to the top's layout that this build's first pass called for.

1. Course of the run
====================

The run started at 05:00 with ``make -j3 signoff checks SIGNOFF_ARGS='--record
-j 10'`` on a clean clone of commit cfb29da into an empty build folder. The
partition ended in SIGNOFF PASS with 27 checks, and its release run and
its DRC with seeds 2 and 3 passed from the same clone. The top's sign-off
ended at 06:40 in SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4790 s
           fail slew/func/TT: 114.13 ps (at most 60), u_reset_regs.pe_rst_n[3]$_DFF_P_/CLK; 1 of 16082 pins over
           fail slew/shift/TT: 114.13 ps (at most 60), u_reset_regs.pe_rst_n[3]$_DFF_P_/CLK; 1 of 16082 pins over
   FAIL  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 9511 (at most 9500)

The build was carried on in the same folder at two later commits, each
taking in a fix below: 2791975 from 06:49 (the clock of the two reset
registers) and ddeef9d from 07:18 (the setup repair on the global routes).
At 2791975 make redid the partition's ECO stage, whose database came out
the same, so that its final stage and abstract stood, the partition's
sign-off with the bench of d8ae557, and the top from its floorplan; that
pass was stopped during the top's sign-off once its cell area was seen to
stay over the goal. At ddeef9d make redid the top from its floorplan and
its sign-off. Make ended with exit status 0 at 08:48. The partition's
release run was repeated at 2791975 with the new bench, and its DRC with
seeds 2 and 3 ran on the partition's final layout, which no later commit
changed. ``make pictures`` ran on the final layouts of both levels.

2. The reset registers' clock
=============================

Before the ECO both registers ``u_reset_regs.pe_rst_n[2]`` and ``[3]`` sat
on late leaves, 43.3 and 52.2 ps after the registers' mean arrival at SS,
with every register's clock under 47 ps of slew at TT. The ECO's
port-register step moved both to a trunk net, ``clknet_13_5_0_clk``
(a ``BUFx4``), whose arrival was nearest the mean; ``pe_rst_n[3]``, beside
``u_pe3``'s reset pin, sits 74 um from that buffer, and its clock slewed
138.4 ps at SS in the flow's reading. Trials from the first pass's routed
database:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Variant
     - Result
   * - Port moves only to leaf nets
     - both registers stay 43 and 52 ps late, over the aim of 26 ps
   * - A buffer beside each register on the trunk net
     - ``pe_rst_n[3]`` 75.4 ps late
   * - The trunk buffer sized up to ``BUFx12f``
     - 7 router markers left; stopped
   * - The register placed beside the trunk buffer
     - its reset wire to ``u_pe3`` slews 428 ps against 320; the limit
       repair leaves 3 violations
   * - A ``BUFx4`` beside each register, tapping the tree net whose arrival
       plus 30 ps is nearest the mean at 1.5 ps per um (kept, 2791975)
     - ``pe_rst_n[2]`` +23.8 ps and ``pe_rst_n[3]`` -17.9 ps from the mean,
       every register's clock under 46.5 ps at TT

3. The top's cell area
======================

The top's standard-cell area rose from 9,238.8 um2 in release 1.6 to
9,511 um2. The setup repair on the global routes read 18 paths into
``u_pe3`` from the distributor and the dispatcher as missing, the worst by
85.6 ps across four repeaters, and resized 5,694 cells (4,028 up) and added
1,433 to bring them to +14.1 ps. After detailed routing the extraction read
the worst path at +46.4 ps, so the global routes' reading was about 30 ps
pessimistic. With the repair there taking only paths below -30 ps
(ddeef9d), it resized 2,264 cells (1,717 up) and added 971, the ECO closed
the rest in one round, and the standard-cell area came out at 9,455.9 um2.
The reset registers' moves then left no clock over the slew aim, and the
slow-clock step of the ECO found nothing.

4. Sign-off
===========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS / hold
     - +44.0 / +4.4 ps (FF)
     - +52.4 / +7.1 ps (FF)
   * - Die
     - 129.708 x 131.760 um, 17,090 um2 (goal 17,100)
     - 553.500 x 282.960 um, 156,618 um2 (goal 157,500)
   * - Cell area
     - 5,127.2 um2 (goal 5,150)
     - 9,455.9 um2 (goal 9,500)
   * - Clock power in the workload
     - 0.703 mW (goal 1.30)
     - 3.073 mW (goal 3.20)
   * - Clock-pin slew at TT
     - 38.9 ps
     - 59.3 ps
   * - Port skew at SS
     - 15.1 ps
     - 44.8 ps
   * - Static IR drop
     - 0.59% (VDD), 0.60% (VSS)
     - 1.35% (VDD), 1.27% (VSS)
   * - Power in the workload
     - 25.13 mW
     - 164.3 mW

The partition's release run ended in SIGNOFF PASS with 28 checks. Its DRC
with seeds 2 and 3 passed, 74 distinct windows of 182 over the three runs
(``scripts/drc_windows.py``). Excerpts are in ``signoff/reports/``.

The mutant checks drew the same changes at both sign-offs as in run
bench-7: the partition catches 86.7% of all changes and 90% in control
logic, and the top 96.7% and 85%. The top's survivors of commit acb1135's
draw that sat in ``u_pe1``'s read order (its run keys never loaded, a bit of
its cap stuck at 1) fail the bench since the merge run gained its tasks on
``u_pe1`` to ``u_pe3``; run bench-7 ran the top's and the partition's bench,
coverage and mutant checks on d8ae557 and gave these figures first.

5. Project checks
=================

Every project check passed: x-propagation, the root gate, scan shift
through every chain (8 chains of 921 to 922 flops in the partition, 51 of
762 to 922 at the top), Vt share (partition 7.2% at synthesis, 5.4%
placed; top 3.5%), clock gating (99.8% and 99.2%), the withdrawn shape
(669 files), flat timing (func at SS setup +24.7 ps, at FF hold +5.6 ps;
shift likewise), idle power (partition 7.3%, top 6.1%), the floorplan
check, the instance count (192,033 without fill, against the pending goal
of 180,000), the stall lines and the cycle counts (256 isolated tasks
exact, 104 uneven MERGEs within their bound).

The top's worst clock slew at TT is ``u_reset_regs.pe_rst_n[3]``'s, 59.3 ps
against 60, on the leaf that the port registers' move gave it; the flow
read it under the slow-clock aim. Its port skew of 44.8 ps at SS is the
same register in ``shift`` and ``u_reset_regs.core_rst_n`` in ``func``
(43.7 ps), against sign-off's 50 ps.

6. Not run
==========

The top's release run and its DRC with further seeds were not run. ``make
merge-misses`` and ``make merge-streaks`` fail as listed in the README;
``make merge-probe`` was not run in this build.
