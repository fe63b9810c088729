..  ===========================================================================
..  bench-6.rst : descriptor registers read after a control reset
..  ===========================================================================

=====================
Run bench-6
=====================

A control reset that leaves the destination register (``dst`` of
``ctrl_regs``) at its written value passes every run of the bench of
commit 7d6995f: that bench passed 16 of 16 items on a copy of the RTL whose
``ctrl_regs.sv`` line 199 (``dst <= '0;``) was an empty statement. Every
task writes the descriptor registers that it uses, and the only run that
read them back at their reset value, smoke, read them after the first
reset, where they had not been written. Such a register holds the last
task's destination across a reset, against the reset value of 0 that
"Analytics engine: ports and registers", Section 3, gives.

Commit 8e7f51a adds reads of every descriptor register but ``DESC_CTRL``
to the ctrl_reset run, after the control reset that follows the
after_drain task and the write of ``DESC_CTRL`` in its first cycle. Each
must read 0. The case file was regenerated with
``tests/cases/generate.py``.

The top's bench was run on the RTL of 8e7f51a (``signoff run
signoff/analytics_engine.toml --only bench``), and again on the copy with
the empty statement. The bench passed 16 of 16 items on the RTL and failed
the ctrl_reset run on the copy as follows:

.. code-block:: text

   ERROR bench, cycle 3177: read 0x044 gave 0x00050180 (response 0), expected 0x00000000 under mask 0xffffffff (response 0)
   ERROR bench, cycle 3183: read 0x048 gave 0x00000001 (response 0), expected 0x00000000 under mask 0xffffffff (response 0)
   run ctrl_reset: 2 errors, 5167 cycles
   BENCH FAIL

The values are after_drain's destination, 0x0100050180. after_drain is a
SUM, which leaves nonzero values before that reset only in the
destination, source 0 and count 0 (``DESC_CTRL`` is written again in the
reset's first cycle), so the reads show a lost reset of those three
registers and not of the query address or of runs 1 to 3, which held 0.

The top's function checks of CI (``--only
lock,design,bench,mutants,coverage``, 8 jobs, 6 min 56 s) then passed on
8e7f51a with the figures of release 1.6 (run release-14):

=====================================  ============  ============
Figure                                 release-14    bench-6
=====================================  ============  ============
Top, mutants over all modules          28 of 30      28 of 30
Top, mutants in control logic          17 of 20      17 of 20
Top, lines covered                     99.7%         99.7%
Top, branches covered                  99.6%         99.6%
Bench items passed                     16 of 16      16 of 16
=====================================  ============  ============

The mutant check drew the same survivors as in release-14. Two of them,
a relation of the read requester's order of the runs' last keys written
inverted and the run keys never loaded into the match unit's key table,
were not in the test plan's list, Section 5; the list now names them with
the third change in that order. The partition's checks, the layout and
sign-off's other checks were not run again, since the commit changes no
file that they read.
