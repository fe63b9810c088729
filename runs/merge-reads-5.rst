..  ===========================================================================
..  merge-reads-5.rst : MERGE read order against long outputs of short streaks
..  ===========================================================================

===================
Run merge-reads-5
===================

A study of the merge stalls that release 1.7 (RTL of commit 4396f7b)
still took in long outputs of short streaks, trials of the read order
against them and against outputs that come mostly from one run in random
order, and the checks of the kept design, commit b2ef680. Each
variant was built in a folder of its own with the bench's build of
``scripts/merge_probe.sh`` (Verilator) and run on lone MERGEs after both
resets, ``Lb`` = 4. The long streaks are four runs of 6,000 (or 1,500)
records whose output comes in streaks of 1 to 9 records, the length and
the run drawn with equal chances (``long_streak_keys`` of the case
generator), with seeds 501 to 516 as in ``make merge-streaks`` and 601 to
603.

1. Cause
========

A copy of the PE with a line printed every interval (the head, next and
run-head buffer state of each run, the records reserved and the beats in
flight of each, the read order's key of each run and the heads' keys)
traced release 1.7 on seed 501 with runs of 1,500 at ``L`` = 1 (12,112
cycles against the bound of 12,088) and on seed 516 with runs of 6,000 at
``L`` = 16.

At ``L`` = 1 every stall came from a next register left empty. In the
first after the start, run 3 held records 603, 604, 605 and 625, and
nothing of it was in staging or in flight. The read order ranked it by
625, the upper key of its last beat, above runs 0 and 2 (622 and 612), so
its next burst was asked for only when the merge had reached 605. As run
3 won with 605, 625 moved to its head and its next register stayed empty,
with nothing in the run-head buffer to fill it. Record 626 arrived 16
cycles later, well before the merge reached 625, but every interval's
one read of the run-head buffer then went to the winner, and when another
run took the read to fill run 3's register, that run's own register stayed
empty and the merge stalled an interval when it won again. A record
straddling a gap in a run's keys thus costs a stall whenever the run's
next record comes after the one below the gap is taken: the run's key in
the read order must be that of the lower record of its last beat, the
record whose taking moves the last one to the head.

At ``L`` = 16 the stalls were of all kinds: 56 with the record in the
run-head buffer (empty next registers), 21 with it in staging and 82 with
it not yet at the PE. Every stall lets the PE take in one record more
than the merge takes, and the records in the PE and in flight grew from
8 at the start by one a stall, to 203 after 16,000 intervals, and no
further stall came after that. The read order from 16 cycles gave a burst
first to a run with nothing in flight or staging among those that
supplied fewer than three of the last four records, and otherwise by the
share of the last four records; neither follows the keys, so a run left
with few records was found only after it stalled the merge.

2. Trials
=========

Counts of the long streaks, runs of 6,000 records, seeds 601 to 603 (or
601 and 602 where two are given) unless named. The bench's runs are its
merge and cycles runs; the search set is the scratch set of run
merge-reads-4 (half, shared, equal-key and long-streak tasks at many
``L``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variant
     - Result
   * - A: the lower key of the last beat in the read order, the order from
       16 cycles unchanged
     - ``L`` of 1 to 12 within the bound (48,080 at 1 against 48,088, no
       stall after the start); from 16 to 40 above it (48,361 and 48,405
       at 16 against 48,223, 48,483 and 48,495 at 30 against 48,349);
       within at 14 and 80. The bench's runs and the probe's seeds 1 to 10
       pass; the search set's long streaks at 16, 24 and 30 fail.
   * - B: A, and from 16 cycles the lowest key among the runs with fewer
       than four beats in flight, as below 16
     - long streaks within at 16 to 60 (48,161 at 16, 48,421 at 40
       against 48,439), but 40 alternating counts of the merge run off by
       4 to 6 cycles at ``L`` from 16, two of the cycles run, and the
       half and shared tasks at 22 to 40 above the bound (2,409 at 24
       against 2,215)
   * - C: A, and from 16 cycles the lowest key among the runs with no
       beat in flight (fewer than five for a run with two or more of the
       last four records, the window plus two for one with all four),
       else the lowest of all
     - 39 alternating counts of the merge run off
   * - D: as C, else the least in flight over the share, as before (commit
       afab569)
     - the bench's runs, the search set and the probe's seeds 1 to 100
       pass; long streaks within the bound at every ``L`` from 1 to 80
       tried (48,080 at 1 against 48,088, 48,187 at 16 against 48,223)
   * - D with the key in entries 1, 3, 5 and 7 as before
     - synthesis area 8,467.0 um2: those entries load the upper key in
       COUNT, so each took a mux of 192 bits
   * - D with the key in entries 0, 2, 4 and 6 (afab569)
     - synthesis area 8,383.0 um2 (8,372.1 on release 1.7), the same
       counts

B's and C's alternating counts were not traced. By the RTL, in B a run
whose first burst has only partly arrived is open and ranks by the keys
received so far, so it can take the fifth burst ahead of the run that
the merge needs first. A run with no beat in flight has no unknown keys,
so C and D open only those, with the allowances above for a run that
supplies half of the output or a long stretch; D keeps the share-based
choice of release 1.7 where no run is open.

3. Outputs mostly from one run
==============================

A scratch set of weighted random outputs, written for this run, gives
each output record to run 0 to 3 with fixed weights (for example 6, 1, 1
and 0: run 0 gives three in four, run 3 is empty). On D (commit afab569)
20 of 144 such tasks (9 weightings, 3,000 records, 16 latencies from 1 to
80) were above the bound, by up to 326 cycles, at ``L`` of 10 to 40;
release 1.7 had 27 above. The excess came once, in the first few
thousand records: with run 0 giving three records in four at ``L`` = 10,
its run-head buffer ran dry while runs 1 and 2 held 5 and 9 records,
because it was closed at four beats in flight while it needed about that
many, and 182 cycles were lost before the records in the PE had grown by
the stalls (the same 182 on release 1.7). Trials on D:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variant
     - Result
   * - E: every run also open below its cap (its share of the window,
       and a burst more for a run with two or more of the last four
       records)
     - none of the 144 above the bound, long streaks within; 15
       alternating counts of the merge run off at ``L`` of 26 to 29 and
       70 to 80, where a run with a burst in flight took a second one
   * - F: as E, but a run open below its cap only if it needs a burst
       below it (in flight plus a burst within the cap)
     - 6 of 144 above the bound (three in four from run 0 at ``L`` of 16
       to 30); the bench's runs pass
   * - G: as E, but only a run that supplied two or more of the last four
       records is open below its cap (kept, b2ef680)
     - none above the bound, the bench's runs and the search set pass

On G, 14 weightings of 3,000 records at 18 latencies from 1 to 80 with
two draws (seeds 11 and 21), and of 6,000 records with a third (seed
12), 252 tasks each: none above the bound. On the first draw D had 40
above and release 1.7 55. Synthesis area 8,396.0 um2; the partition's
core utilization goes from 0.5306 to 0.5314 to keep the die at 129.708 x
131.760 um (commit b2ef680).

4. Kept design
==============

Commit b2ef680. Long streaks of 6,000 records a run, seeds 601 to 603:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - ``L``
     - Fewest cycles
     - Most cycles
     - Bound
     - Least margin
   * - 1
     - 48,080
     - 48,080
     - 48,088
     - 8
   * - 2
     - 48,087
     - 48,087
     - 48,097
     - 10
   * - 5
     - 48,090
     - 48,090
     - 48,124
     - 34
   * - 8
     - 48,103
     - 48,105
     - 48,151
     - 46
   * - 14
     - 48,133
     - 48,137
     - 48,205
     - 68
   * - 16
     - 48,169
     - 48,187
     - 48,223
     - 36
   * - 18
     - 48,183
     - 48,203
     - 48,241
     - 38
   * - 24
     - 48,201
     - 48,219
     - 48,295
     - 76
   * - 40
     - 48,255
     - 48,275
     - 48,439
     - 164
   * - 80
     - 48,405
     - 48,447
     - 48,799
     - 352

All 60 tasks (``L`` of 1, 2, 3, 5, 8, 12, 14, 15, 16, 17, 18, 20, 24,
30, 35, 40, 50, 60, 70 and 80) are within the bound; the least margin is
8 cycles at ``L`` = 1, where the count is the stall-free 2 * N + 80.
``make merge-streaks`` (seeds 501 to 516): 48,080, 48,087, 48,090, 48,107
and 48,175 cycles at ``L`` of 1, 2, 5, 8 and 16.

Also on the RTL of b2ef680 (the probe and the step on a copy with the
same code):

* the probe's seeds 1 to 100 (16,000 tasks): every run passes, none
  above the bound (release 1.7: 30 at ``L`` = 1, by 2 to 6 cycles);
* a run of 200, 201, 202, 203, 400 or 401 records below three runs of 20
  or of 90, at ``L`` of 1, 2, 5, 8, 16, 20, 30, 53 and 80 (108 tasks):
  every one within the bound, and 2 cycles more a record between counts
  of one parity in each of the 18 groups, as in run merge-reads-3 (an
  odd total at ``L`` = 53 with runs of 90: 1,142 cycles for 201 records
  against 1,136 for 200 and 1,140 for 202);
* the search set's half, shared and equal-key sweeps (half at every even
  ``L`` from 10 to 80, equal keys exact at every ``L`` from 1 to 80):
  all within the bound or exact;
* ``make pe-merge``: 540 cycles on PEs of 4, 8 and 12 query entries
  (bound 548);
* the bench (16 runs) passes, its merge run with four runs of 1,500
  records in streaks at ``L`` of 1, 2, 5, 8 and 16: 12,080, 12,087,
  12,090, 12,103 and 12,155 cycles against 12,088, 12,097, 12,124,
  12,151 and 12,223 (release 1.7: 12,112, 12,131, 12,138, 12,143 and
  12,307).

5. Read-order holds
===================

The partition's mutant check on G with the bench of 4fdc847 caught 25 of
30 changes, below its 85%. The new survivor stuck off, for one run, the
choice from 16 cycles when no run is open (the run with the least in
flight over its cap), so that the burst went round robin. Copies with
that choice stuck off for all runs, or for one, took up to 128 cycles
more than G on outputs where one run gives every other record and two
others the rest in turn at ``L`` of 44 to 52, and otherwise stayed
within the bound everywhere the scratch sets reach: the bound leaves 128
to 250 cycles there. The effect comes once, near the start, so longer
outputs do not grow it. Over 22 assignments of the runs to that turn,
the change for one run showed only where that run was the last of the
turn. The merge run now ends with four such tasks at ``L`` = 44 (0102,
1012, 2021 and 0103), each held to its count on b2ef680 (1,819 to 1,823
cycles) plus 8; each copy with the choice stuck off for one run fails
its own task (1,931 or 1,935 cycles). The partition's mutant check on
the bench of 09f10c6 then caught 26 of 30 (86.7%).

6. Not done
===========

The trial variants and the printing copy of the RTL were not kept. The
long streaks were not run with ``QUERY_ENTRIES`` other than the engine's;
``make pe-merge`` covers the table sizes on four runs of 60. The scratch
sets of weighted outputs were not added to the bench or the probe.
