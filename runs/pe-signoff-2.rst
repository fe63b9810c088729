..  ===========================================================================
..  pe-signoff-2.rst : the partition rebuilt from an empty build folder
..  ===========================================================================

=====================
Run pe-signoff-2
=====================

The build folder was emptied and the partition built again from its RTL
by make at commit f266501 (synthesis, every layout stage, the equivalence
check of the routed netlist and the three timing views, each written in a
session with its corner alone). The whole sign-off run
(``signoff run signoff/analytics_pe.toml -j 6 --record``) then ended in
SIGNOFF PASS with 27 checks passed. The excerpt is in
``signoff/reports/analytics_pe.txt``.

The rebuild gave the same layout as pe-signoff-1: its final DEF, netlist,
LEF and SS and FF views are byte for byte those of the earlier build
folder, on which pe-signoff-1's last run was made, and its GDS differs
only in the dates that each structure carries. The
recorded figures are therefore unchanged. The later change to the shared
hold-repair procedure (port margins, set only in the top's settings)
rebuilt the partition from its clock tree once more, again with an equal
DEF.

=====================================  ============================
Figure                                 pe-signoff-2
=====================================  ============================
Setup slack, SS, 5% OCV                +49.2 ps
Hold slack, SS and FF                  +6.8 ps
Static IR drop (limit 1.0%)            0.55% (3.85 mV)
Power over the workload run            25.9 mW (23.3 mW memories)
Cell power: clock, flops, logic        1.62, 0.51, 0.50 mW
Standard-cell area                     5,243 um2
Core, die                              15,905 um2, 17,013 um2
Wire length                            252,315 um (M2 to M6)
Cells after synthesis                  24,583
Timed endpoints                        33,268
=====================================  ============================

The flow's own final report gave setup +29.8 ps and hold +6.0 ps at FF on
its extraction, against sign-off's +49.2 and +6.8 ps.

Run pe-signoff-3. That rebuild from the clock tree wrote the partition's
GDS again, with new dates in its headers, and the top's levels check then
found no partition run on that GDS. The whole sign-off run was made again
on it (``signoff run signoff/analytics_pe.toml -j 4 --record``) and ended
in SIGNOFF PASS with the same 27 checks and the same figures. The GDS is
now streamed without dates.

Run pe-signoff-4. The GDS of pe-signoff-3 still carried the dates of its
streaming, since the final stage had not run again after the change to the
GDS writer. The next ``make`` reran the final stage on the same routed
database (the stage's inputs had changed in that script alone) and wrote a
GDS without dates, equal to the last in DEF and netlist. The whole
sign-off run was made on it (``signoff run signoff/analytics_pe.toml -j 12
--record``, 767 s) and ended in SIGNOFF PASS with the same 27 checks and
figures: setup +49.2 ps, hold +6.8 ps, 24,583 cells, 25.9 mW over the
workload run. The mutant check left the four survivors named in the
testbench's plan, section 5. The idle share was measured again on this
layout (``make idle-power-pe``): 0.339 mW idle against 3.605 mW at full
load, 9.4%, as in pe-signoff-1.
