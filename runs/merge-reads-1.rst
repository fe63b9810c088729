..  ===========================================================================
..  merge-reads-1.rst : MERGE read order trials on the bench
..  ===========================================================================

===================
Run merge-reads-1
===================

Trials of MERGE read orders against four faults of release 1.3: a MERGE
whose first burst is answered late never completes, the alternating count
is slow at some read latencies, a lone MERGE loses its read rate when the
latency varies, and uneven MERGE misses the plan's bound at small
latency. A fifth fault gave one-beat bursts after a first burst of 16
cycles or more. Every variant was built in a folder of its own and run in
Verilator on the bench with a case of 82 exact tasks (the alternating
MERGE of four runs of 60 at every ``L`` from 1 to 80, and dominant runs),
142 uneven tasks (streaks, one run supplying most records, and streaks of
1 to 9 records, at ``L`` of 1 to 80) and the stalled and slow-read tasks,
then on a second uneven set of 132 tasks. The kept design is that of
commits 91a536a, bd64950 and c2a2170 (narrower counters, same counts);
its layout is run release-9.

1. Cause read
=============

Release 1.3 times later bursts from a nine-bit margin read as signed, which
passes 255 and reads as negative when the first beat comes late, so no
burst falls due again. It keeps in flight only what the first burst's
latency covers, so later bursts that take longer arrive late. After the
first bursts, a burst goes to the merge's last winner or round robin among
the runs of the last four records taken, which is not the run that runs
dry first. The one-beat size is registered from a flag that lags the
latency count by two cycles.

2. Trials
=========

Each line adds to the one above unless it says otherwise. "Exact" counts
the alternating tasks off the plan's count; "uneven" gives the tasks above
the bound and the largest excess, by ``L``.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Variant
     - Exact misses
     - Uneven above the bound
   * - last key of each run in own flops, order by key; shares of the
       latency from the last four records taken; saturating latency raised
       by late beats
     - 16 (``L`` of 8-11, 24-27, 56-59, 72-75)
     - ``L`` = 1: 11 (12), 2: 4 (4)
   * - a beat counts two cycles on, once its key is in the order
     - 4 (22-25, +8)
     - 1: 5 (10), 2: 12 (14), 10: 1 (2)
   * - the nominal burst in the share test
     - 0
     - the same
   * - below 16 cycles, the run with the lowest last key
     - 1 (6, +12)
     - 10: 1 (2)
   * - a run with no key yet comes last, ties round robin above 16 cycles
     - 0
     - 10: 3 (32)
   * - the plan's threshold: one-beat bursts below ``L`` = 16
     - 6 (10-15)
     - none
   * - lowest key among runs with fewer than 4 beats in flight (kept)
     - 0
     - 1: 1 (2) in the second set
   * - instead: shares also below 16 cycles
     - 0
     - 1: 16 (84), 2: 16 (58), 5: 3 (42)
   * - instead: fewer than 2 beats in flight
     - not read
     - 1: 5 (68), 2: 10 (100), 5: 2 (48), 10: 7 (144)
   * - instead: fewer than 6 or 8 beats in flight
     - 6 (10-15)
     - 1: 1 (2) in the second set
   * - instead: least in flight above 16 cycles, no shares
     - 0
     - 20: 3 (218), 35: 2 (36)
   * - instead: one more beat in flight
     - not read
     - 1: 7 (32), 2: 2 (16), 10: 1 (4)
   * - instead: one beat less in flight
     - 40
     - second set: 1: 1 (2), 2: 14 (38)
   * - run-head read to the winner first, always
     - 40
     - none in the second set
   * - run-head read to the winner first after two wins running (kept)
     - 0
     - 1: 1 (2) in the second set

The stalls left at ``L`` = 1 were read in a trace: the merge stops for 2
cycles when a run that wins twice running finds its next register empty,
the interval's one run-head read having gone to another run whose next
register had emptied while its data was on the way.

3. Area
=======

The synthesized netlist of the partition, in the synthesis tool's area:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Netlist
     - Area
   * - release 1.3
     - 8,363.9
   * - last keys in own flops (830 more registers)
     - 8,943.2
   * - last keys in the match unit's query table, entries 1, 3, 5 and 7
     - 8,651.9
   * - without the share test's fit rule
     - 8,659.6
   * - one comparator a cycle through the result mux (not kept: 1 task 4
       cycles above the bound at ``L`` = 1)
     - 8,579.1
   * - kept (commit bd64950)
     - 8,637.0
   * - kept, with up to 32 registers behind a clock gate and narrower
       counters (commits de0e106 and c2a2170, run recovery-7)
     - 8,359.9

4. Results
==========

On the bench of commit 59392cf, against release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Task
     - Release 1.3
     - Kept design
   * - first AR held 400 cycles; ``L`` = 400
     - no completion (20 and 118 of 120 lines read)
     - complete, results checked
   * - alternating 4 x 60, ``L`` from 1 to 80
     - slow at 24-27 (+16), 40-43 (+32), 56-59 (+6)
     - every count exact
   * - 4 x 400, first burst after 5, later after 80
     - 17,570 cycles (read rate)
     - 3,275 (limit 3,360)
   * - 4 x 400, latency drawn from 1 to 80
     - 3,963
     - 3,241
   * - one run of 82 at ``L`` = 20
     - second AR of 1 beat
     - 4-beat bursts
   * - 32 streak MERGEs at ``L`` of 1, 2, 5, 10
     - 26 above the bound (up to 62)
     - none above
   * - MERGE probe, 160 data sets
     - 35 above (up to 70)
     - 1 above, by 2 cycles at ``L`` = 1

The partition's mutant check passes on the kept design. On 91a536a it
caught 80% of its drawn mutants, under its floor of 85%.

5. Not done
===========

The bound of uneven MERGE is still missed by one probe data set at
``L`` = 1. A read of the run-head buffer in both cycles of the interval,
or a compare of the winner's next record with the other heads, would
serve the winner and the runner-up at once, and was not tried: the first
needs a second port, the second three more 192-bit comparators.
