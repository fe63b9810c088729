..  ===========================================================================
..  top-route-1.rst : clock tree and routing of the top
..  ===========================================================================

=====================
Run top-route-1
=====================

The top was taken from placement to GDS on the partition's abstract. Four
faults stopped or spoiled the first attempts, each found from the reports
and the layout picture.

Clock tree. The first tree needed 11,598 hold buffers. The register files
were clocked at 940 to 1020 ps against a register mean of 555 ps, because
the read buffer's two clock gates drove the sixteen macro clock pins alone.
Most of the other hold endpoints were scan hops between neighbours behind
different leaves, 45 ps of skew against 24 ps of clock-to-output. The gates
that clock memories alone were moved up the register tree until the
register files stand 47 to 54 ps ahead of the registers, ``ctrl_clk`` was
delayed at its root to the ``clk`` registers' mean (12 ps apart after),
each chain was re-stitched leaf by leaf after the tree, and hold repair
was allowed the kit's delay cells. Hold buffers fell to 2,205.

Pin access. Detailed routing stopped with 3,540 partition pins and no
access point, every pin of ``u_pe1`` to ``u_pe3``. The copies stood 141.274
um apart, which is a multiple of neither the partition's M3 pitch (0.036
um) nor its M5 pitch (0.048 um). The copies are now placed on a pitch
rounded up to 0.144 um (141.408 um, channels of 10.134 um).

Register-file pins. 1,453 of 1,470 router markers lay at the register
files' M4 pin edges, and their count followed how far each file's pin
column lay from an M5 track: 479, 371 and 485 markers at 4 nm off, 0 to 4
at 12 to 20 nm. The floorplan now moves each file by at most half a pitch
so that its pin column lies halfway between two M5 tracks.

Repair buffers. Slew repair on the global-route wires inserted 13,606
buffers for two real violations on the scan enable's tree, and they filled
the band under the partitions. Limit repair now runs with margins behind
the tree, with the scan enable released from case analysis for it, and on
routed wires only where a limit is broken. The global route's overflow
left after repair (3 to 9 edges) sits on the M5 strap columns, where the
rails' via stacks take M4 tracks. The stage allows 12 such edges at the
top, because the detailed route closes that area, and none in the
partition.

The results of the first run to GDS are listed below.

=========================  ==============  ==============  ============  ============
Stage                      Setup WNS (ps)  Hold WNS (ps)   Overflow      Markers
=========================  ==============  ==============  ============  ============
detailed placement         -17.7 (ideal)   \-              \-            \-
clock tree                 +44.7           +10.0           \-            \-
global route, repaired     +0.4            +0.9            9             \-
detailed route             \-              \-              \-            0
ECO, extracted             +7.5            +5.4            \-            0
=========================  ==============  ==============  ============  ============

A clean rebuild of both levels with the final scripts then stopped its
first detailed routing call at 469 markers, 246 of them in the row below
the keep-out under ``u_pe3``'s west end. A second call on the same wires
closed them in 231 s, so the route and ECO stages now call the router up
to three times while markers remain.
