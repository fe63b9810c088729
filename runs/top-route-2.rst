..  ===========================================================================
..  top-route-2.rst : the top rebuilt with the M7 grid and port hold margins
..  ===========================================================================

=====================
Run top-route-2
=====================

The top was rebuilt from synthesis in an empty build folder, on the
partition of pe-signoff-2, three times in a row. Each rebuild ran every
stage to GDS and the equivalence check of the routed netlist.

Grid (de15990). The first whole sign-off of the top (top-route-1's layout)
failed DRC on 1,074 M7.W.2 markers and 12,088 V6.S.1-2-3 markers, all in
the power grid. The via stacks from M9 straight down to M6 left M7
landings as wide as the 1.6 um M9 straps (the deck allows 640 nm of
horizontal width on M7), and the generated M6 to M7 arrays used bar cuts
of 288 by 32 nm standing 34 nm apart (45 nm needed). M7 straps of 0.544 um
now run under each M9 strap, joined M9 to M8 to M7 at a cut pitch of
0.114 um and M7 to M6 at 0.34 by 0.08 um, which gives 32 nm cuts 48 nm
apart. The grid stage connects every supply shape. The rebuild routed
with 0 markers (4 overflowed edges at global route), and the flow's final
report gave setup +26.8 ps and hold +12.1 ps at FF.

Flat timing on that layout (``make flat-timing``'s script, both netlists,
each partition copy with its own parasitics) failed hold in all four runs:

===========  ==============  ==============  ==============
Run          Setup WNS (ps)  Hold WNS (ps)   Hold TNS (ps)
===========  ==============  ==============  ==============
func, SS     +11.3           -6.5            -13.0
func, FF     +299.6          -5.9            -255.5
shift, SS    +2,923.7        -8.3            -17.6
shift, FF    +3,373.5        -6.9            -281.4
===========  ==============  ==============  ==============

Every failing path ran from a buffer-port input (``m_axi_arready``,
``m_axi_awready``, ``m_axi_rdata``) to a top register. The constraints put
the ports' budgets against the register nearest the mean clock arrival. In
the flat run that mean takes in the partitions' registers, and they arrive
earlier than the top's: at SS the top's 13,798 registers average 571 ps
and the four partitions' 7,254 each 518 to 553 ps, because the top's tree
meets the partitions' latest internal branch (the views' maximum clock
tree path of 316 ps; the minimum is 233 ps). The flat reference thus
stood about 23 ps ahead of the top's own. Every hold repair of the top now
holds the buffer port's inputs 25 ps earlier than their constraints. With
``m_axi_*`` alone (second rebuild) flat hold became +24.6 ps at SS and
-0.8 ps at FF, on one path from ``rst_n``, which was added to the list.

Setup. The second rebuild's final report gave setup +5.9 ps, on the
control-to-core crossing from ``u_task_queue`` into ``u_dispatcher``.
Sign-off had read setup about 3 ps under the flow's figure before, so the
ECO now keeps 8 ps of setup margin.

Routing. The third rebuild left 16 markers after three router calls, in
the register files' pin channels (M6 shorts and V4 and V5 cut spacing
between x = 227 and 345 um). Run by hand from the same clock-tree
database, a global-route capacity cut of 0.15 on M6 and M7 overflowed 23
edges after repair, while further router calls on the same wires went
from 16 to 15, 15 and then 0 markers. The stage now calls the router up to
six times, and the rebuild closed on the sixth call.

The results of the third rebuild (78ad1c6) are listed below.

=========================  ==============  ==============  ============  ============
Stage                      Setup WNS (ps)  Hold WNS (ps)   Overflow      Markers
=========================  ==============  ==============  ============  ============
clock tree                 +41.8           +10.1           \-            \-
global route, repaired     +4.0            +0.7            2             \-
detailed route             \-              \-              \-            0
ECO, extracted             +21.4           +12.1           \-            0
=========================  ==============  ==============  ============  ============

Hold repair inserted 1,567 buffers at the tree, 93 at global route and 3
in the ECO. The routed top holds 50,380 standard cells beside taps and
fill. Flat timing on it passes in all four runs: setup +11.3 ps at SS
(inside the partitions' read request unit, the same path in each copy), hold +24.6 ps at SS and +4.9 ps at FF
in both modes.
