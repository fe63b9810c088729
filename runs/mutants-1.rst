..  ===========================================================================
..  mutants-1.rst : first mutant check of both levels
..  ===========================================================================

=====================
Run mutants-1
=====================

The sign-off mutant check ran once the twelve runs of the testbench passed
on the RTL. Both levels missed the bar of 26 caught out of 30 drawn over
all modules, and both met the bar for control logic.

The scores are listed below.

=======  ===============  ===================
Level    All modules      Control logic
=======  ===============  ===================
top      24 of 30 (80%)   passed
PE       24 of 30 (80%)   passed
=======  ===============  ===================

The survivors point at gaps in the tests rather than at the design: COUNT
was never run on ``u_pe3``, no key differed from another in single bits
at every position, no address used bit 39, no test filled a staging buffer
by holding off writes, and no clean task followed a write error on the same
PE. Three survivors need more than 2^20 hits or a test pin held high and
cannot be reached by a short run. The tests are being extended for the
reachable ones.
