..  ===========================================================================
..  top-signoff-4.rst : rebuild and whole sign-off of both levels
..  ===========================================================================

=====================
Run top-signoff-4
=====================

Both levels were built again from an empty build folder at commit b1d7240
(``make`` of both levels to GDS with their equivalence checks, views and
pictures, about 10 minutes at 8 threads). The top's final DEF and GDS came
out equal to those of top-route-3 (SHA-256 50142bec... and ddabeba3...),
so the layout judged here is the one that the half-pitch M7 straps of
commit abfcb0e gave.

Run pe-signoff-6. The partition's whole run (``signoff run
signoff/analytics_pe.toml -j 7 --record``, 17 minutes) ended in SIGNOFF
PASS with 27 checks passed, setup +49.2 ps at SS and hold +6.8 ps.

Run top-signoff-4. The top's whole run (``signoff run
signoff/analytics_engine.toml -j 12 --record``, 2 h 50 min) on that
partition ended in SIGNOFF PASS with 29 checks passed. The straps over the
partitions took the drop from the 2.07% of top-signoff-3 to 1.34%.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6161 s
           drop/VDD: 1.3449 % (at most 2), 9.41 mV at u_pe0 (67.797, 211.68)
           drop/VSS: 1.2629 % (at most 2), 8.84 mV at u_read_buffer_ram.g_bank[4].u_regfile (289.1, 74.88)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS analytics_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the two top runs are compared below.

=========================  ===============  ===============
Figure                     top-signoff-3    top-signoff-4
=========================  ===============  ===============
Layout scripts             78ad1c6          abfcb0e
Setup at SS                +32.9 ps         +11.5 ps
Hold at FF                 +6.4 ps          +7.8 ps
Engine power, workload     169.7 mW         169.5 mW
Static drop, VDD           2.03%            1.34%
Static drop, VSS           2.07%            1.26%
Clock port skew, ``clk``   \-               11.8 ps at SS
Mutants, all and control   27 of 30, 19     29 of 30, 19
Verdict                    FAIL (ir)        PASS
=========================  ===============  ===============

Setup at SS lost 21 ps against the older layout but stays within the
flow's own figure (+14.9 ps) and flat timing's (+11.3 ps).

Run checks-1. The project's checks (``make checks clock-report``) ran on
the same build. Every check passed but the top's idle power:

.. code-block:: text

   FLAT PASS func ss: setup WNS 11.3 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT PASS func ff: setup WNS 264.1 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   SCAN PASS analytics_engine: 36 chains of 906 to 4597 flops shift a 4661-bit pattern in exactly their length, 0 inverted, 9259 cycles at 5 ns (72 s)
   GATING PASS analytics_engine (build/analytics_engine/synth/netlist.v): 15022 of 16077 flops behind clock gates = 93.4%
   IDLE PASS analytics_pe: idle 0.339 mW, full load 3.605 mW, 9.4% (limit 15%)
   IDLE FAIL analytics_engine: idle 3.784 mW, full load 13.639 mW, 27.7% (limit 15%)

The top's idle share stays open (``signoff/pending``). A root clock gate
at the top was not attempted in this run, and its constraints are set out
in the plan, section 6.4.
