..  ===========================================================================
..  bench-1.rst : first testbench pass and the cycle constants
..  ===========================================================================

=====================
Run bench-1
=====================

The testbench was written from the specification while the RTL was
written, so its cycle checks started with the fixed latencies unset. The
first runs on the RTL measured each isolated task's cycle count and fixed
the constants of the plan's Section 5.1.

The constants are listed below, from the ``CYCLES`` lines of the ``cycles``,
``ops`` and ``latency`` runs.

==========  =====  =============================================
Constant    Value  Check
==========  =====  =============================================
C_cnt       21     COUNT, Q = 4, N = 11, L = 20, Lb = 10: 89
C_agg       23     SUM, N = 100, L = 80, Lb = 10: 313
C_mrg       73     MERGE, four runs of 16, L = 20, Lb = 10: 231
C_empty     9      SUM and MERGE with no input: 9
==========  =====  =============================================

Two terms that the first table lacked came out of the same runs. An odd
result count costs 2 cycles, because the write engine sends a lone last
record only once the end marker shows that no partner follows (SUM of one
record: 57, against 55). MERGE with runs shorter than 7 records sends
shorter first bursts and starts sooner (four runs of 1: 75, four runs of
4: 111). A COUNT with no query keys writes nothing and does not wait for a
write response (N = 10: 61).

With the constants and both terms in the model, every exact check of the
twelve runs passed, 64 tasks in all, and every MERGE bound held. The
dominant-run MERGE adds exactly 2 cycles a record (160 to 200 records of
run 0: 375 to 455 cycles). The workload run measured 64.00 B per cycle on
the read data channel with all four PEs streaming.

The task at a read latency of 200, far above ``L_max``, took 577 cycles
against 473 from the formula. The formula is not stated above ``L_max``,
and the model no longer predicts it.
