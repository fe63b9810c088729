..  ===========================================================================
..  top-route-10.rst : scan enable tree, narrow limit repair, balanced chains
..  ===========================================================================

=====================
Run top-route-10
=====================

This record covers top-route-9, a rebuild of the signed-off layouts for
the figures before the change, and top-route-10, both levels built with
the scan enable's own tree, the narrow limit repair, the cell record of
each stage and the top's 51 scan chains, with the checks run on it
(checks-5, pe-signoff-9 and top-signoff-7, a partial run).

1. Before
=========

Run top-route-9. Both levels were built again from an empty build folder
at commit 160ca3f, the commit of top-signoff-6, with 8 threads. The
route stage of the top ran the general limit repair for the slews of the
scan enable's tree, as in top-route-8:

.. code-block:: text

   [INFO RSZ-9914] 2076 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0039] Resized 10963 instances.
   [INFO RSZ-0038] Inserted 16785 buffers in 15295 nets.
   global_route_repaired: setup WNS 3.1 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps

That flow wrote no record of the cells that it inserted. The counts of
this run in the table of Section 3 were taken from the differences between
consecutive stage DEFs, and their causes from the instances' names, so the
split between causes there is an estimate; the totals by stage are exact.

2. Changes and what they met
============================

Commit b3814f3 gives ``scan_en`` a tree of its own at detailed placement,
one ``BUFx6f_ASAP7_75t_R`` for every 24 pins at their centre, built level
by level up to the port buffer, and limits the repair on routed wires to
the nets that break a limit: their drivers are sized up, and a net that
still breaks has its loads split behind two buffers. Every stage now
writes the cells that it inserts and removes with their causes
(``build/<level>/cells/``), and stops on a cell that no cause names.

The first builds met three faults, each fixed at its cause.

* The global placement stage stopped on 9,337 cells without a cause. The
  placer's timing-driven mode keeps the buffers of its own setup repair;
  they are marked as setup cells.
* The scan enable's tree took only 7 loads. Placement's repair had already
  buffered ``scan_en`` (301 buffers and inverter pairs in the partition,
  718 at the top), so the tree stage now takes those out first and builds
  on every pin behind them.
* The tree's new buffers had no supply connections (738 pins), so the
  stage connects supplies before its check.

At the top the global route then read 56 overflowed edges after repair,
against 1 before it. Four variants of the stage at 4 threads, with setup
repair alone, hold repair alone, neither, and no incremental route at all,
each read 56: the first global route alone gives them, and the repair's
cells do not. They lie at one track over capacity each, in the band under
the partitions between x = 186 and 423 um and y = 131 and 149 um, where
the nets into the partitions' pins meet the strip's horizontal traffic.
With the stage's floor on overflow raised for the trial, the detailed
router ended its first call with no marker, in 54 s, so the top's allowance
is now 60 edges with that reason (it was 12).

3. Cells by stage
=================

The cells that each stage inserted at the top are listed below, before
(top-route-9) and after (top-route-10). The route stage inserts 672 cells
in place of 16,234, and the limit repair on routed wires none.

=============  ==============================  =============================
Stage          top-route-9                     top-route-10
=============  ==============================  =============================
floorplan      11,773 taps                     11,773 taps
global_place   571 ties, 9,449 placement       586 ties, 9,349 setup
               buffers
scan_stitch    4 scan                          19 scan
detail_place   1,293 port, 3,354 limit         1,291 port, 716 scan enable,
                                               3,353 limit
cts            2,287 tree, 2,289 hold, 752     1,818 tree, 2,136 hold, 866
               other repair                    setup, 45 limit
route          14,793 limit, 110 setup,        0 limit, 95 setup, 577 hold
               1,330 hold
eco            111 hold                        252 hold
=============  ==============================  =============================

The cells that each stage inserted in the partition are listed below in
the same way.

=============  ==============================  =============================
Stage          top-route-9                     top-route-10
=============  ==============================  =============================
floorplan      2,237 taps                      2,237 taps
global_place   9 ties, 1,914 placement         9 ties, 1,914 setup
               buffers
scan_stitch    8 scan                          8 scan
detail_place   1,180 port, 2 limit             1,180 port, 369 scan enable,
                                               7 limit
cts            1,742 tree, 890 hold, 471       1,706 tree, 986 hold, 1,255
               other repair                    setup, 4 limit
route          1 hold                          none
eco            1 hold                          none
=============  ==============================  =============================

The placed instances, fill left out, are listed below
(``make count-instances``).

==========================================  ============  ============
Figure                                      top-route-9   top-route-10
==========================================  ============  ============
Top, placed instances without fill          77,265        62,501
Partition, placed instances without fill    32,306        32,647
Engine, placed instances without fill       206,485       193,085
Top, setup and hold in the flow (ps)        +36.1, +12.1  +14.9, +12.1
Partition, setup and hold in the flow (ps)  +29.8, +6.0   +29.0, +7.8
==========================================  ============  ============

The partition's scan enable had been buffered by placement's repair with
301 cells; its own tree has 369.

4. Checks
=========

Run checks-5, on top-route-10: ``make count-instances floorplan-check
scan-shift-top scan-shift-pe flat-timing``. All passed.

.. code-block:: text

   COUNT PASS engine: 2,423,340 top + 4 x 231,524 partition = 3,349,436 placed instances, 193,085 without fill, 28 macros
     pass  own chains on scan_in[32] to scan_in[50] after 32 block chains
     pass  longest own chain 862 flops, at most 998 (1.10 times the longest block chain, 907)
   SCAN PASS analytics_engine: 51 chains of 762 to 907 flops shift a 971-bit pattern in exactly their length, 0 inverted, 1879 cycles at 5 ns (25 s)
   FLAT PASS func ss: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 269.9 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps

Run pe-signoff-9, the partition's whole sign-off on top-route-10, ended in
SIGNOFF PASS with 29 checks passed: setup +34.3 ps at SS, hold +7.2 ps at
FF, 25.94 mW, drop 0.78%, die 17,013 um2 against the goal of 17,100.

Run top-signoff-7 ran the top's placement, size, timing and electrical
checks only (``--only``) on top-route-10; they passed (slack 36 of 36,
electrical 13 of 13). Its die is 157,197 um2 against the goal of 157,500.
Both runs were made on a working tree that was committed afterwards
without change to the layout scripts. The figures of the README come from
run rebuild-1 alone.

5. Bench
========

Run bench-5, sign-off's bench and mutant checks of the top (``--only
bench,mutants``) with the dispatch run's new completion-order case, from
the working tree of commit 3a37c30 before it was committed: bench 16 of 16,
mutants 2 of 2 (29 of 30 over all modules, 19 of 20 in control logic).
Mutant #16 (the crossing freed only when it holds nothing) is caught by the
new case; #13 and #93 survive, for the reasons in Section 5 of the test
plan.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 520 s
           note: survivor 13 (all): rtl/top/write_buffer.sv:200: ... stuck at 1, in the logic of u_write_engine.g_pe[2].u_buffer.active
           note: survivor 93 (control): rtl/pe/pe_merge.sv:211: 'reset_active || start' stuck at 0 ...

The first form of the case also required the order of finishing between
two completions of one ``ctrl_clk`` cycle. Run in the other ``ctrl_clk``
phase on the RTL it failed, as below, and the interface now leaves that
order free (Ports and registers, Section 3.3).

.. code-block:: text

   ERROR bench, cycle 15871: completion 2 in the queue has tag 69, expected finish_p0_2 (tag 70)
