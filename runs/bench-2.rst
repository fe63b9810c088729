..  ===========================================================================
..  bench-2.rst : stronger tests after the first mutant check
..  ===========================================================================

=====================
Run bench-2
=====================

The tests were extended for every reachable survivor of mutants-1, and the
mutant and coverage checks were run again at both levels on the frozen
RTL.

The new tests are these:

* the memory model can hold back one PE's reads or writes, so that blocker
  tasks on the lower PEs let a task run alone on ``u_pe1`` to ``u_pe3``,
  each with its exact cycle check;
* records carry hashed keys in normal and inverted form on every PE, and
  COUNT runs with 11 queries and odd hit counts;
* every PE sees a write error on an early line and then clean tasks;
* a core reset arrives while every write buffer is held full;
* COUNT with no query keys on every PE, back-to-back completions, a
  staging buffer filled by holding off writes, and reads of the write-only
  registers.

The results are listed below.

=====================================  ============  ============
Figure                                 mutants-1     bench-2
=====================================  ============  ============
Top, mutants over all modules          24 of 30      27 of 30
Top, mutants in control logic          passed        19 of 20
PE, mutants over all modules           24 of 30      27 of 30
PE, mutants in control logic           passed        19 of 20
Top, lines and branches covered        99.5%, 99.1%  99.7%, 99.6%
PE, lines and branches covered         99.3%, 99.0%  99.3%, 99.0%
Twelve runs in Verilator               2.4 s         2.9 s
=====================================  ============  ============

The survivors left change no output that a short run can see. A completion
that follows another within one ``ctrl_clk`` cycle is posted one cycle
later, which no cycle count of shared tasks specifies. A missing end-marker
credit leaves ``u_pe0`` with 7 of its 8 write credits, which still covers
the credit loop. A room check that is off by one record delays one request
by one interval. An inverted address flop that toggles every cycle is read
back at the right phase. The upper hit counters need 2^32 hits, and a clock
gate held open only costs power. These are listed in the test plan.

Three lines and two branches of each level stay uncovered. The carry into
the upper 32 bits of a hit counter needs 2^32 hits, and the default arm of
the result select is reached by no opcode.

The top's port registers of top-place-2 moved every isolated task's cycle
count by 2 (by 1 with nothing to read), and the model carries the
constants of the frozen RTL.
