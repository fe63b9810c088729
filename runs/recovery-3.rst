..  ===========================================================================
..  recovery-3.rst : tap pitch from the rule, the band under the partitions
..  ===========================================================================

===================
Run recovery-3
===================

This record covers the taps of both levels (design review, finding R5)
and the global route of the top (R7).

1. Taps
=======

Sign-off holds every cell within 30 um of a tap along both of its wells
(``signoff help layout``, placement). A well runs along the boundary of
two rows, so a cell's two wells are shared with the rows above and below
it. The flow's tap command puts a tap every twice its distance in a row,
and offsets the rows above and below by one distance. At a distance of
50 um each row has a tap every 100 um, and each well has one every 50 um
from its two rows, so no point lies more than 25 um from a tap along
either well. The 5 um left of the rule cover a cell's own half width
(1.5 um at most) and a tap's. A row that has no neighbour across a well
(the core's edges, rows along a macro) would see only its own taps, 100
um apart: the floorplan then adds taps in it until every point lies
within 25 um along both wells (``fill_tap_gaps`` in ``flow/floorplan.tcl``).
On both levels it added none, since the tap command already doubles the
taps in such rows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Release 1.0 (25 um)
     - This flow (50 um)
     - Of which row ends
   * - Partition
     - 2,237
     - 1,785
     - 928
   * - Top
     - 11,773
     - 9,015
     - \-

Sign-off's placement check passed on the partition built with them (its
sign-off in this flow; the top's in ``runs/release-2.rst``). A distance of
54 um (a reach of 27 um) gave the partition the same 1,785 taps, since its
rows are about 93 um wide; it was not kept.

2. The band under the partitions
================================

Release 1.0's global route at the top ended with 56 overflowed edges after
the route stage's repair (1 before it), in the band under the
partitions, and the allowance had been raised from 12 to 60.

With the cells recovered in both levels (taps, ties, the clock trees and
the partition's output buffers), the first global route of the top read 2
overflowed edges before repair and 2 after, both on M2 at the bottom-left
corner of ``u_pe2``:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:21 usage:19 congestion:1
           bbox = (284.4300, 146.4900) - (285.0000, 147.0600) on Layer -
   M2             2465708        348608           14.14%             1 /  0 /  2

M2 carries the cells' pins, and its capacity was cut by 20% for the
router, more than any other layer. At a cut of 15% the same layout's
global route had no overflow (M2 at 13.35% of its capacity), and a whole
build of the top with it read:

.. code-block:: text

   global route: 0 overflowed edges (0 before repair), setup 26.0 ps, hold 1.2 ps, 0 antenna violations, 38 s
   detailed route: 0 markers after call 1

The partitions' pin order and spacing on their south edge were not
changed. A routing layer rule that put the 2,491 nets of the partitions'
pins on M6 and M7 also ended global route without overflow, but detailed
routing left 550,440 markers at those pins (``runs/recovery-2.rst``,
Section 1), and was rejected.

The allowance of overflowed edges was taken back to 0 once the release
build's global route read none (``runs/release-2.rst``).
