..  ===========================================================================
..  recovery-2.rst : cells that the flow inserts at the top
..  ===========================================================================

===================
Run recovery-2
===================

This record covers the buffers of the top's global placement (design
review, finding R3), the general limit repair at detailed placement (R4)
and the tie cells (R6), with the attempts that were made and rejected.
Each variant ran the stages from the same scan-swapped database of the
top with 4 threads, in a folder of its own, and was judged at placement,
at the tree and at global route (``global route`` lines, before the
route stage's repair).

1. Placement's buffers
======================

The top's global placement of release 1.0 kept 9,349 buffers of its own
timing repair (``build/analytics_engine/cells/global_place.txt``). Each
was traced from its input up through buffers to the net's real driver and
down to the real loads; by driver, loads and fanout (a run of this flow
with 9,393):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Nets (driver to loads, fanout)
     - Nets
     - Buffers
     - Remark
   * - top logic to partition pins, 1 to 4 loads
     - 1,064
     - 3,833
     - the read distribution, 250 to 350 um
   * - partition pins to top logic, 5 to 32 loads
     - 812
     - 2,360
     - the paths back, 150 to 350 um
   * - top logic to top logic, over 32 loads
     - 148
     - 796
     - selects of the 512-bit muxes (up to 513 loads)
   * - top logic to output ports, 1 to 4 loads
     - 626
     - 766
     - ``m_axi_*`` outputs
   * - ``scan_en``
     - 1
     - 728
     - taken out again by the scan enable's own tree
   * - others
     - 613
     - 910
     -

One read-distribution path at global placement, with its buffer:

.. code-block:: text

   u_distributor.rddata_data[100]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   105.9
   _37064_/Y (INVx3_ASAP7_75t_R)                                     192.0
   rebuffer4795/Y (BUFx3_ASAP7_75t_R)                                266.1
   u_pe1/rddata_data[100] (analytics_pe)                             267.0
   slack (MET)                                                       598.2

With every buffer of the placer taken out, setup read -4,854.7 ps on the
selects of fanout 513, with 3,849 ends failing, and a setup repair on that
placement (``repair_timing -setup -setup_margin 10``) put in 9,129 cells:
the repair engine asks for about as many buffers whichever step places
them. The read-distribution buffers serve the kit's slew limit (320 ps)
at the placement's wire estimate (32 ohm/um), which a 300 um wire breaks
unbuffered, more than setup.

Attempts, none kept at the top:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Attempt
     - Result
     - Outcome
   * - Nets of the partition pins on M6 and M7 (a routing layer rule on
       2,491 nets), so that their wires have a third of M2's resistance
     - 9,418 placement buffers; global route without overflow; detailed
       routing ended with 550,440 markers (corner spacing on M5 and M6
       among the partitions' pins, y 144 to 149 um)
     - rejected; on M4 to M7 the router still left 136,054 markers after
       three passes and was stopped
   * - Estimates of signal wires at the upper layers' resistance
       (``set_wire_rc -signal -layers``)
     - 14,056 placement buffers at M6 and M7, 11,435 at M4 and M5
     - rejected: the placer spread the cells further
   * - The placer without netlist changes, all repair at detailed
       placement and behind the tree
     - 6,686 limit, 2,150 setup and 3,337 hold cells (4,400 fewer in all);
       setup at global route -277.9 ps
     - rejected
   * - The placer's repair only in its pass at an overflow of 0.18
     - 8,126 placement buffers (1,267 fewer), 3,808 limit and 1,132 setup
       cells; setup at global route -160.1 ps against -48.4 ps
     - rejected at the top; kept in the partition (Section 4)

Two changes were kept. The partition's output ports now have ``BUFx4``
port buffers in place of ``BUFx2``, since each drives up to 350 um of the
top's wire (about 60 fF). And placement's buffers that stood right at a
port are taken out before the port buffers go in: the first sign-off of
this flow's partition failed ``port_buffers`` (``rddata_valid`` met the
clock gates' enables with no buffer between), because ``buffer_ports``
had left out a port that placement had already buffered, and a later
repair took those buffers away.

Finding R3 stays open: the buffers that remain were not each shown to
serve a path that would miss without them.

2. Limit repair at detailed placement
=====================================

The repair's own table of causes, at the top's detailed placement:

.. code-block:: text

   [INFO RSZ-9910] Removed 3 tie cells whose loads a neighbour serves.
   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 374, moved 0, removed 0 buffers behind them.
   [INFO RSZ-9914] 909 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0034] Found 851 slew violations.
   [INFO RSZ-0037] Found 2067 long wires.
   [INFO RSZ-9972] Found 841 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 2441 instances.
   [INFO RSZ-0038] Inserted 3272 buffers in 2594 nets.

By net, as in Section 1: 1,466 buffers on the read distribution and
1,245 on the paths back from the partitions, the rest on the top's own
logic and ports. The causes and the limits that they serve:

* slew (851 nets) and long wires (2,067; the length past which the wire
  alone breaks the slew limit): the kit's Liberty limit of 320 ps, which
  sign-off's ``electrical`` check holds;
* nets into or over the partitions (841): the limits of the partition's
  timing view on its pins;
* 909 nets that meet their limits by less than routing may add: a reserve
  of the repair's own. An explicit ``-slew_margin 0 -cap_margin 0`` left it
  as it was (897 nets, 3,261 buffers), and no option of the repair turns it
  off. It stays: the route stage repairs only nets that break a limit on
  the global routes' wires, and an attempt to move the whole limit repair
  onto global-route wires (at detailed placement and behind the tree) put
  in 35,053 cells and stopped;
* ties (374): taken out. The shared ties of Section 3 had grouped the
  register files' constant pins, which the repair gives a tie each again.

3. Ties
=======

Release 1.0 gave every constant pin a tie of its own (586 at the top:
544 ``TIEHIx1``, 42 ``TIELOx1``). After global placement the ties of each
value are now taken out and their pins grouped by location, halved until
a group holds at most 8 pins within a half perimeter of 10 um, with one tie
at the group's centre. A tie drives no timed path, so only its fanout and
wire bound the group. The register files' constant pins (512 of the 544
``TIEHIx1``) keep a tie each: grouped, the limit repair gave each one its
own again (RSZ-9912 above). The other 32 ``TIEHIx1`` became 8 and the 42
``TIELOx1`` 14; in the partition 9 ``TIELOx1`` became 5.

4. The partition's placement
============================

In the partition the placer's repair in its pass at 0.18 alone (not also
at 0.3, where the cells still stand spread and their wires long) kept
1,558 placement buffers for 1,940; the repair behind the tree then added
no setup cell (1,101 before) and 852 hold cells (964), and the final
stage read setup +32.0 ps and hold +6.0 ps at SS (+35.2 and +19.1 ps
before; FF hold 6.0 against 7.9 ps). The partition's cells fell by about
1,500, four times in the engine.
