..  ===========================================================================
..  top-place-2.rst : placement of the top after the port registers
..  ===========================================================================

=====================
Run top-place-2
=====================

The top's RTL was changed after top-place-1 so that every partition output
lands in a plain register at the top, and the top was synthesized and
placed again on the same partition abstract.

The changes were these:

* ``rdreq_*``, ``wrreq_valid``, ``wrreq_last`` and the end marker's count
  each get a port register, and ``wrreq_data`` with its line address goes
  straight from the pins into the write buffer's storage, whose clock-gate
  enable comes from registers only;
* the write credits are counters, with two credits returned for each line
  issued and one for an end marker that closes no line, in place of an
  adder chain;
* records pair in arrival order, which the 64-byte rule on ``dst`` allows,
  so the 34-bit address comparators are gone;
* the descriptor is held in one register for each pair of partitions, so
  no register drives all four across the die;
* the read FIFO computes the 4 KB split when a request enters it.

The results are listed below.

=====================================  ============  ============
Figure                                 top-place-1   top-place-2
=====================================  ============  ============
Cells after synthesis                  34,368        34,745
Flops                                  15,426        16,077
Flops behind clock gates               91.3%         93.4%
Placed WNS                             -104.8 ps     -11.9 ps
Placed TNS                             -390 ps       -32.1 ps
Worst partition port path              -104.8 ps     +185 ps
=====================================  ============  ============

The worst remaining paths are ``u_completion_tracker.slot_pe`` to
``error_seen`` (-11.9 ps) and ``rst_n`` to ``m_axi_arvalid`` (-8.9 ps), a
port-to-port path through the raw reset with 170 ps left between the two
400 ps budgets. The second was removed in the RTL by gating the buffer
port's valids with the first reset stage. Slack moved by about 20 ps from
one placement to the next.

Each port register adds a cycle, so the top's read path takes 7 cycles
and its write path 4, and the constants of the plan's Section 5.1 became
C_cnt 23, C_agg 25, C_mrg 75 and C_empty 10. All twelve bench runs pass
with them. The size did not come down: the flop-held write buffers (8,192
data bits) dominate, and cutting them needs a memory macro.
