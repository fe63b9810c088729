..  ===========================================================================
..  recovery-7.rst : partition area after the new MERGE read order
..  ===========================================================================

===================
Run recovery-7
===================

A release build of commit 59392cf (the new MERGE read order, with the
partition's core utilization raised to 55% to hold its die) ended with the
partition in SIGNOFF FAIL on one goal: cell area 5,318.9 um2 against
5,150. Every other check of the partition passed, and the top was not
signed off. The requirements also fix the partition's starting
utilization at 53%, at which that netlist gives a die over the goal of
17,100 um2. The trials below took both back under their goals. Each was
built in a folder of its own at 3 to 7 threads.

1. Cause read
=============

Sign-off's cell area is the summed area of the placed standard cells. Set
against release 1.3 (run release-8), by cell kind:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cells
     - Release 1.3
     - 59392cf
     - Change
   * - logic
     - 11,003, 1,422.4 um2
     - 12,893, 1,655.0 um2
     - +232.6
   * - scan flops
     - 7,285, 2,658.0 um2
     - 7,383, 2,694.3 um2
     - +36.3
   * - buffers and inverters
     - 530.2 um2
     - 552.8 um2
     - +22.6
   * - clock gates
     - 1,236, 338.8 um2
     - 1,242, 339.5 um2
     - +0.7

The read order's compares and counters cost 233 um2 of logic. The clock
gates are a larger item of their own: synthesis gave a gate to every 6
registers (1,051 of the 1,242 gates drive 6), because left to drive
strength it splits each enabled group at that size.

2. Trials
=========

Synthesis with a larger group behind each gate, then layout to the final
stage. Netlist area is the synthesis tool's, cell area the sum that
sign-off takes.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 12 22

   * - Variant
     - Netlist
     - Gates
     - Cell area
     - Note
   * - gates as built, 55%
     - 8,637.0
     - 1,242
     - 5,318.9
     - release build
   * - up to 12 registers a gate
     - 8,485.8
     - 641
     - 5,192.4
     -
   * - up to 16
     - 8,461.7
     - 492
     - 5,175.3
     - 336 um2 of buffers behind gates
   * - up to 24
     - 8,400.9
     - 358
     - 5,174.2
     - 3,662 buffers
   * - up to 16, leaf gates of 16 registers, narrower counters
     - 8,433.6
     - 492
     - 5,123.1
     - die over its goal at 53%
   * - as above, leaf span 30 um
     - 8,433.6
     - 492
     - 5,085.4
     - die over its goal at 53%
   * - up to 32, leaf gates of 32, span 30 um, 53%
     - 8,359.9
     - 274
     - 5,127.5
     - leaf edge 85.8 ps at SS (aim 55)
   * - up to 32, leaf gates of 16, span 30 um, 53% (kept)
     - 8,359.9
     - 274
     - 5,126.8
     - leaf edge 53.5 ps

The kept variant (commits de0e106, c2a2170 and 06f27a6) gives a die of
129.492 x 131.760 um, 17,062 um2 at 53%. Its partition sign-off in the
trial passed every check but the record, whose figures were those of
release 1.3: setup +40.1 ps, hold +4.6 ps at FF, cell area 5,126.8 um2.

The top built on it kept its leaf settings (12 registers within 20 um):
with those of the partition its global route overflowed one edge. Its
clock gates fall from 354 to 203, and its summed cell area rose from
9,560.8 to 9,573.6 um2 on the trial layout, with more hold cells.

3. Not done
===========

The top's sign-off was not run on the trial layout; run release-9 is the
build of the kept settings. Gates larger than 32 registers were not laid
out.
