..  ===========================================================================
..  synth-1.rst : first synthesis of both levels
..  ===========================================================================

=====================
Run synth-1
=====================

The first synthesis of both levels at SS sized the PE's query table. The
PE was synthesized at three values of ``QUERY_ENTRIES`` with registers kept
by name and clock gates inferred, and the top with the PE as a black box.

The cell counts are listed below.

=================  ==============  ==========  ==========
Level              QUERY_ENTRIES   Cells       SLVT share
=================  ==============  ==========  ==========
PE                 8               21,872      3.4%
PE                 11              24,583      3.3%
PE                 12              25,545      3.0%
top                11              34,368      5.5%
=================  ==============  ==========  ==========

Eleven entries bring the PE nearest the 25,000 cells of the estimate, so
``QUERY_ENTRIES`` is 11. Each entry costs about 900 cells (a 192-bit key,
a 64-bit counter and a 192-bit comparator).

The top is 2.5 times its 14,000-cell estimate and above the specification's
planned ceiling of 28,000, though inside the sign-off size check (1.5 times
the ceiling). Most of it is the four 8-record write buffers in flops
(about 9,300 bits) and the task queue. The read buffer's read address,
which fans out unbuffered to all eight register files, was the worst path
at synthesis (-404 ps before buffering). Both netlists were proved equal
to their RTL.
