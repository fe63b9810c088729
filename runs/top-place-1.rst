..  ===========================================================================
..  top-place-1.rst : first placement of the top
..  ===========================================================================

=====================
Run top-place-1
=====================

The top was placed on the partition's abstract from its detailed
placement, with the four partitions in one row and 10 um channels. Placed
timing missed the 50 ps limit before routing.

The worst path, from the placed setup report:

.. code-block:: text

   Startpoint: u_pe3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_write_engine.g_pe[3].credit_pending[3]$_DFF_P_
      224.1  224.1 v u_pe3/wrreq_last (analytics_pe)
      ...
     1045.7   data arrival time
      940.9   data required time
     -104.8   slack (VIOLATED)

``wrreq_last`` and ``wrreq_valid`` of each partition entered the write
engine's credit arithmetic and buffer logic directly, after about 350 um of
wire, with no register on the top's side of the boundary. That breaks the
plan's rule that every partition port is sampled into a flop on both sides.
The second path ran from the dispatcher's descriptor register to the
ports of ``u_pe3``.

Placement weighing congestion was needed. Without it 11% of the top asked
for more tracks than detailed routing can fill, up to 156% at the
partitions' pin edges, and slack after global route fell to -1,272 ps.

The results before the fix are listed below.

=================================  ============
Figure                             top-place-1
=================================  ============
Core                               534.0 x 265.7 um
Utilization, start and placed      51.5%, 53.3%
WNS, TNS                           -104.8 ps, -390 ps
Global route overflow              0
Area over routing capacity         7.1% (peak 120%)
=================================  ============

The fix registers every partition output at the top before any logic, and
simplifies the credit counters. It is recorded in the run that follows.
