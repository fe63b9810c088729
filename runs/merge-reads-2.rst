..  ===========================================================================
..  merge-reads-2.rst : MERGE read order trials against the uneven bound
..  ===========================================================================

===================
Run merge-reads-2
===================

Trials of MERGE read orders and of a run-head read choice against the
data sets of uneven MERGE that release 1.4 (RTL of 06f27a6) took above the
plan's bound. Every variant was built in a folder of its own, with the
probe's bench build (``scripts/merge_probe.sh``, Verilator), and run on:

* the probe's data sets of seeds 1 to 30 (``PROBE_SEED``; 4,800 tasks,
  20 at each of eight latencies from 1 to 80 per seed), and of seeds 31
  to 100 for the variants that passed those;
* the bench's merge and cycles runs, whose exact counts include the
  alternating MERGE of four runs of 60 at every ``L`` from 1 to 80 and
  whose merge run includes the read-rate and completion tasks;
* for the last variants, two search sets written for this run: streaks
  of 1 to 9 records and streaks of one length (the generator's
  ``streak_keys`` and a copy of the probe's streak kind) for seeds 0 to
  95 at each of the eight latencies (1,536 tasks), and streaks of one
  length for seeds 100 to 739 at ``L`` of 10, 20 and 35 (1,920 tasks).

The kept design is commit a5f438f; its layout is run release-10.

1. Release 1.4
==============

On seeds 1 to 30, release 1.4 took 12 tasks above the bound: 10 at
``L`` = 1, all with streaks of 1 to 9 records, by 2 cycles, and 2 at
``L`` = 20 with streaks of 20 records, by 6 and 8 cycles. On seeds 31 to
100 it took 29 above: 20 at ``L`` = 1 by 2 to 6 cycles, and 9 at ``L`` of
10 and 20 by up to 28. On the first
search set it took 11 above (10 at ``L`` = 1, one at ``L`` = 20 by 22
cycles), and on the second 13 (at ``L`` of 10 and 20, by 2 to 26).

The ``L`` = 20 misses were traced with the partition's requests, beats,
takes and stalls printed from a copy of its RTL. Above 16 cycles a later
burst goes to the run with the least excess over its share of the last
four records taken. When a streak of one run ends, the next run has a
share of 0 and only its first burst's records, so its next burst goes
out only after the merge has taken from it, and the merge stalls for
about the read latency at most changes of run: 12 stalls of 4 to 20
intervals in a task of streaks of 20 records at ``L`` = 20. Below 16 cycles
a run with four beats in flight is closed, so during a streak of 88
records at ``L`` = 10 one beat in five went to a run that the merge did not
need, and the merge stalled one interval in six.

The ``L`` = 1 misses: a run's next record came late, and while another run
won several intervals running the one read of the run-head buffer in each
interval went to the winner; when the other run then won, its next
register was empty and the merge waited an interval.

2. Trials
=========

"Over" counts the tasks above the bound and gives the largest excess.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Variant
     - Seeds 1 to 30
     - Bench and further sets
   * - M: run-head read to the run that wins the next interval, from a
       compare of the winner's next record with the runner-up's head
       (release 1.4's read order)
     - 4 over (at ``L`` = 20, up to 42)
     - merge and cycles runs pass; ``L`` = 1 misses gone
   * - A: M, and the lowest last key at every latency
     - 3 over (at 20 and 35, up to 64)
     - alternating 4 to 6 cycles slow at ``L`` of 16 to 29; cycles run 2
       errors
   * - B: M, and above 16 the lowest last key among the runs with the
       fewest bursts in flight
     - 3 over
     - as A
   * - D: M, and above 16 the lowest last key among the runs within their
       share
     - none over
     - 35 alternating tasks slow, at ``L`` of 26 to 33 and 54 to 80, by up
       to 48 cycles
   * - E: as D, within their share and three beats
     - none over
     - cycles run 2 errors
   * - G: M, and above 16 the lowest last key when that run has a share
       of 0 and no beat in flight
     - none over
     - runs pass; seeds 31 to 90: 3 over (at 10 and 20, up to 28)
   * - H: as G without the share condition
     - none over
     - runs pass; seeds 31 to 90: 2 over (at 10 and 20, up to 12)
   * - V1: H, and below 16 a run that supplied the last four records
       taken may fill the window
     - none over
     - runs pass; seeds 31 to 100: 1 over (at 20, by 12)
   * - V2: V1, the lowest last key taken among the runs that supplied
       fewer than three of the last four records
     - none over
     - runs pass; seeds 31 to 100: none over; search sets: none over
   * - V2 without M (kept)
     - 10 over, all at ``L`` = 1 (the tasks of release 1.4), by 2
     - runs pass; seeds 31 to 100: 20 over, all at ``L`` = 1 with streaks
       of 1 to 9 records, by 2 to 6; search sets: 10 of 1,536 over, the
       ``L`` = 1 tasks of release 1.4, and none of 1,920
   * - V2 without M and without V1's window
     - 10 over, as above
     - merge run: the streaks of one length at ``L`` = 10 over the bound

3. The run-head read compare
============================

M picks the run-head read for the run that wins the next interval: the
winner again if its next record, which becomes its head, is below the
runner-up's head (equal keys in run order), else the runner-up. It needs
two 192-bit selections of four and a 192-bit compare in the second cycle
of the merge loop. In the partition's synthesis with V2 the area rose
from 8,359.9 to 8,575.4 (27,720 cells against 25,763), and the outline at
the requirements' 53% starting utilization grew to 130.572 x 133.920 um,
17,486 um2 against the die goal of 17,100. Its placement read -31.2 ps
(a slower map of the aggregate compare, and -21.6 ps into the runner-up's
register), and its global route left one edge over capacity, so the
layout stopped there. A version that chose the read for both candidates
ahead of the compare and derived the runner-up without the winner
passed seeds 1 to 12 and the bench's runs, but had the same selections and
compare (synthesis area 8,560.3). M is not
kept: it breaks the partition's die and cell-area goals. Without it the
``L`` = 1 misses of release 1.4 remain.

4. Kept
=======

V2 without M: commit a5f438f. Synthesis area 8,370.1; the partition's
layout with it and the gate-by-gate chains of run recovery-8 read an
outline of 129.654 x 131.760 um (17,083 um2), cell area 5,130.6 um2, setup
+30.6 ps and hold +5.9 ps at FF at its final stage. The bench's merge run
gained the four tasks that missed the bound with release 1.4 at ``L`` of
10 and 20; each passes.
