..  ===========================================================================
..  top-signoff-3.rst : whole sign-off of the top, failed on IR
..  ===========================================================================

=====================
Run top-signoff-3
=====================

The whole sign-off run of the top (``signoff run
signoff/analytics_engine.toml -j 11 --record``, 2 h 42 min) was made on the
layout of top-route-2 (layout scripts of commit 78ad1c6), whose final stage
had run again to stream its GDS without dates, and on the partition of
pe-signoff-4. It ended in SIGNOFF FAIL with 28 checks passed and one
failed. Levels passed, so the partition's run now stands for the GDS that
the top reads.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 9139 s
           fail drop/VDD: 2.0343 % (at most 2), 14.2 mV at u_pe0 (67.797, 211.68)
           fail drop/VSS: 2.0736 % (at most 2), 14.5 mV at u_pe3 (492.021, 212.064)
   SIGNOFF FAIL analytics_engine (not signed off): 28 passed; failed: ir

Timing, DRC, LVS, routing and clocks gave the figures of top-signoff-1
(setup +32.9 ps at SS, hold +6.4 ps at FF). The power check now counts each
partition with the 25.94 mW of its own run, where the earlier runs, which
found no partition run on the same GDS, took only what the partition's
Liberty states. The engine's power over the workload run is therefore
169.7 mW, against 66.0 mW in top-signoff-1, and the drop rose from 1.27%
to 2.07%.

Cause. The solver draws a partition's current at the partition's centre
column, on each of its M6 supply pins (0.288 um wide, 10.8 um apart per
net). From there it runs along the pins to the nearest M7 straps of the
top's grid, which over the partitions kept the core's pitch of 10.8 um a
net. At ``u_pe0`` the nearest VDD straps stood 4.56 and 6.24 um from the
centre, and the current table gives 1.7 and 1.4 mA in those two pieces of
each pin. At 0.38 ohm a square the nearer piece alone drops about 10 mV,
most of the 14.2 mV.

Fix. The partitions' grid gets M7 straps of its own, 0.544 um wide at
5.4 um a net, so that VDD and VSS alternate every 2.7 um over each
partition, with vias to M8 at the core's cut pitch. Over the partitions
they take the place of the core's M7 straps. The nearest VDD strap then
stands 1.86 um from ``u_pe0``'s centre, and the nearest VSS strap 0.26 um
from ``u_pe3``'s. The layout was rebuilt from the power grid on, and judged
again in top-signoff-4.

=========================  ===============  ===============
Figure                     top-signoff-1    top-signoff-3
=========================  ===============  ===============
Partition power counted    Liberty only     25.94 mW each
Engine power, workload     66.0 mW          169.7 mW
Static drop, VDD           1.27%            2.03%
Static drop, VSS           1.27%            2.07%
=========================  ===============  ===============

Run top-route-3. The top was rebuilt from the power grid on with these
straps (commit abfcb0e), on the same partition. Global routing left one
overflowed edge (two in top-route-2), detailed routing ended with 0 markers
after its first call (six calls in top-route-2), and the equivalence check
of the final netlist passed. A second ``make`` from the committed settings
wrote the same final DEF and GDS. The flow's own figures are listed below.

==========================  ===============  ===============
Figure (flow's extraction)  top-route-2      top-route-3
==========================  ===============  ===============
Placed setup, ideal clock   -14.3 ps         -10.0 ps
Final setup at SS           +21.4 ps         +14.9 ps
Final hold at FF            +12.1 ps         +12.1 ps
Router calls, markers       6, 0             1, 0
==========================  ===============  ===============
