..  ===========================================================================
..  merge-reads-4.rst : MERGE read order against half runs and equal keys
..  ===========================================================================

===================
Run merge-reads-4
===================

Trials of the PE's MERGE read order against four kinds of uneven MERGE
that release 1.6 (RTL of dd1fcdd) took above the plan's bound or off its
alternating count, and a study of the merge stalls in long outputs of
short streaks. Every variant was built in a folder of its own with the
probe's bench build (``scripts/merge_probe.sh``, Verilator) and run on a
search set written for this run, each task alone after both resets with
``Lb`` = 4:

* half: result p of 960 (or 480) records has key p, run 0 holds the even
  p and runs 1, 2 and 3 the odd p in turn;
* shared: runs of 300, 300, 90 and 90, run 0 with keys 2i and run 1 with
  2i + 1, runs 2 and 3 above them;
* long streaks: four runs of 6,000 (or 1,500) records whose output comes
  in streaks of 1 to 9 records from runs drawn at random;
* equal keys: four runs of 60 with key i in record i of every run, four
  runs of 100 with one key, and runs 0 and 1 sharing keys 2i while runs 2
  and 3 share 2i + 1.

The kept variant was then run on the bench's merge and cycles runs and
on the probe's data sets of seeds 1 to 100 (16,000 tasks). The kept
design is commit eafff3b.

1. Release 1.6
==============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Task
     - Bound
     - Release 1.6
     - Over
   * - half, 960 records, ``L`` = 16 / 18 / 24 / 40
     - 2,143 / 2,161 / 2,215 / 2,359
     - 2,337 / 2,403 / 2,425 / 2,441
     - 194 / 242 / 210 / 82
   * - shared, ``L`` = 18 / 22 / 26 / 29
     - 1,801 / 1,837 / 1,873 / 1,900
     - 1,945 / 1,949 / 1,953 / 1,956
     - 144 / 112 / 80 / 56
   * - long streaks, 6,000 a run, ``L`` = 1 / 8 / 16 / 30
     - 48,088 / 48,151 / 48,223 / 48,349
     - 48,168 / 48,177 / 48,423 / 48,481
     - 80 / 26 / 200 / 132
   * - key i in every run, ``L`` = 2 / 16 (exact count)
     - 561 / 575
     - 567 / 613
     - 6 / 38
   * - one key, ``L`` = 1 / 8
     - 888 / 951
     - 1,324 / 1,331
     - 436 / 380

A trace of the requests of the half task at ``L`` = 24 showed the cause
there. The PE sees a latency of 34 cycles, a window of 8 beats, and bursts
fall due every 16 cycles with two in flight. Run 0, with two of the last
four records taken, had a cap of 4 beats, so with its burst in flight its
excess over the cap was 0 while a run with nothing in flight stood at -2,
and the next two bursts went to runs 1 to 3. Run 0 got one burst in three
while the merge took half of its records from it, and the staging regions
of runs 1 to 3 filled to 27 records each.

The equal-key tasks came from the order of the last keys. The match unit
compared a beat's last key with each other run's as "not above", so of two
runs with equal last keys the one whose beat came last counted as the
lower and got the bursts, while the merge takes the lowest-numbered run
first. With one key in every record the bursts went to run 3 while the
merge took run 0's records.

2. Trials
=========

The cap from 16 cycles: "bonus" is what a run gets above its share of the
window. Synthesis area is the partition's, with the equal-key compare
below in every row.

.. list-table::
   :header-rows: 1
   :widths: 36 32 16 16

   * - Bonus
     - Half and shared at ``L`` of 16 to 40
     - Long streaks at 16 (bench's seed 516)
     - Synthesis area (um2)
   * - release 1.6: 2 beats for a run with all four records
     - all above
     - 48,375
     - 8,370.5
   * - 2 beats for two or more records
     - half at 16 and 24 above, by 16 and 210
     - \-
     - 8,375.9
   * - 3 beats for two or more records
     - all within
     - 48,407
     - 8,378.1
   * - 4 beats for two or more records (kept)
     - all within; half within at every even ``L`` from 10 to 80, by 16
       cycles at least
     - 48,457
     - 8,372.1
   * - 4 beats for two or more records with nothing in staging
     - half at 38 above, by 2
     - 48,383
     - \-

For equal keys, a compare that adds a carry-in for the run order to a
193-bit sum took the synthesis area to 8,490.9 um2. The kept form
appends one bit below both keys, set on the beat's side when its run is
the higher-numbered, and the ``<=`` compare stays one comparator: 8,370.5
um2 with release 1.6's cap. The synthesis estimate left 1 ps of slack on
its worst path there (5 ps with release 1.6) and 8 ps with the kept cap.

3. Kept design
==============

Commit eafff3b: ties in run order, and 4 beats above the share for a run
with two or more of the last four records taken. Synthesis area 8,372.1
um2 (26,100 standard cells), and the floorplan's outline 129.708 x
131.760 um, 17,090 um2 against the goal of 17,100. On the search set:

* half within the bound at every even ``L`` from 10 to 80 (960 records)
  and at 10 to 40 (480 records); shared within at every third ``L`` from
  10 to 58;
* key i in every run exact at every ``L`` from 1 to 80 (561 at 2, 575 at
  16); one key and shared pairs of keys within the bound at every third
  ``L`` from 1 to 79 (880 cycles at ``L`` = 1 against 888);
* the bench passes 16 of 16 items, its merge run with the half, shared
  and equal-key tasks; the PE bench takes 540 cycles on PEs of 4, 8 and
  12 query entries (bound 548);
* the probe's seeds 1 to 100: 30 tasks above the bound, all at ``L`` = 1,
  by 2 to 6 cycles, and ``make merge-misses`` fails on every one of the
  30 data sets that release 1.6 took above it, so these are the same.

4. Long streaks
===============

The long streaks stay above the bound with every variant. Counts of the
kept design:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Data set
     - ``L`` = 1
     - 2
     - 5
     - 8
     - 16
   * - bench's seeds 501 to 516, 6,000 a run
     - 48,152
     - 48,171
     - 48,168
     - 48,185
     - 48,457
   * - bound
     - 48,088
     - 48,097
     - 48,124
     - 48,151
     - 48,223

A copy of the merge with a line printed every interval classified every
stall after the first compare by the state of the run without a head
(search set's seed 3, 6,000 a run). "Next" stalls wait for a read of the
run-head buffer that was given to another run, "staged" ones for a record
that is in staging but not yet in the run-head buffer, and "absent" ones
for a record that has not reached the PE.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - ``L``
     - Over the bound
     - Next
     - Staged
     - Absent
     - Runs of 1,500
   * - 1
     - 72
     - 40
     - 0
     - 0
     - 21 next
   * - 5
     - 50
     - 45
     - 0
     - 0
     - \-
   * - 8
     - 18
     - 41
     - 0
     - 0
     - \-
   * - 16
     - 174
     - 36
     - 45
     - 70
     - \-
   * - 30
     - 142
     - 20
     - 34
     - 137
     - \-

Every "next" stall followed an interval in which two runs needed their
next records: the winner, and a run whose next register had stayed empty
since it last won, because its own run-head buffer was empty then. Every
interval takes one record from the head and next registers, and the
run-head buffer gives one, so once a next register is empty it stays
so until a stall, whichever run the read order of the buffer feeds. The
buffer's read order only moves the stall. Giving the read to the winner
whenever it needs one took 48,160, 48,170 and 48,169 cycles at ``L`` of 1,
5 and 8 (48,160, 48,174 and 48,169 with the present order). So the count
of these stalls is the count of intervals in which the winner's run-head
buffer is empty, nearly all with nothing of that run in staging: the
reads at latencies under 16 cycles leave a run that the merge is taking
from without records for a few intervals, about once every 600 records.
Letting a run have at most 1, 2 or 3 beats in flight below 16 cycles in
place of 4 took the bench's long streaks to 296, 80 and 64 cycles over
at ``L`` = 1. With 2 or 3 beats the one at ``L`` = 8 came within the
bound and those at 1, 2, 5 and 16 stayed above; these variants were not
run on anything else.

From 16 cycles most stalls wait for records that are not yet at the PE
or not yet out of staging, so the read order's guess of the next run
after a streak is the larger cause there. The kept bonus adds to it at
``L`` = 16 (seed 516: 234 cycles over, 152 with release 1.6).

The compare of the winner's next record with the runner-up's head (run
merge-reads-2) was not tried again: it took the synthesis area 205 um2
above the present one, and by the count above it could only move these
stalls.

5. Not done
===========

No variant met the bound on the long streaks, and that part of the
uneven bound stays open. The search set's data sets and the printing copy
of the RTL were not kept; the bench's tasks and ``make merge-streaks``
hold the data sets that matter.
