..  ===========================================================================
..  bench-3.rst : stalls compared across PEs, survivors of bench-2
..  ===========================================================================

=====================
Run bench-3
=====================

The mutant check of the top kept four survivors after bench-2, and that of
the partition four. Each was judged against the specification. Two of the
top's change what a PE holds when its results cannot leave, which no run
compared. A missing end-marker credit leaves ``u_pe0`` with 7 write
credits after an odd number of tasks with an even result count. A room
check that refuses a burst landing exactly on the region's capacity leaves
one burst of room unused while the PE is stalled. Neither moves a cycle
count or a result, but both break the rule that a PE starts every task with
an empty staging buffer and all its credits.

The reorder run now blocks the results of lone tasks on every PE in turn
until the PE has stopped reading, then releases the writes. Tasks of one
shape must read the same beats of each run on every PE, and every stall
must leave the same number of lines at the top, never fewer than 4. Sixteen
SUMs start with 0 to 15 records of one key and eight MERGEs take 0 to 7
results from run 1 first, so that the room check meets its limit in some
of them. The core reset run also gained a reset while four MERGEs run,
followed by a MERGE on every PE.

The new checks failed on the two mutants as follows:

.. code-block:: text

   ERROR bench, cycle 9140: u_pe0 held 4 lines at the top when its writes stalled, where the first stall of the run held 5
   ERROR bench, cycle 80186: parked_pe1_l6 read 40 44 40 40 beats of its runs with its results blocked, where parked_pe0_l6 read 40 40 40 40

The figures before and after are listed below.

=====================================  ============  ============
Figure                                 bench-2       bench-3
=====================================  ============  ============
Top, mutants over all modules          27 of 30      29 of 30
Top, mutants in control logic          19 of 20      19 of 20
PE, mutants over all modules           27 of 30      27 of 30
PE, mutants in control logic           19 of 20      19 of 20
Top, lines and branches covered        99.7%, 99.6%  99.7%, 99.6%
PE, lines and branches covered         99.3%, 99.0%  99.3%, 99.0%
Twelve runs in Verilator               2.9 s         3.9 s
=====================================  ============  ============

The survivors left are listed with their reasons in the test plan. The
top's completion crossing that frees one cycle late moves the cycle count
of a completion that meets another, which the specification does not give,
and the completion still reaches the queue at the same ``ctrl_clk`` edge.
The merge count that takes its update over a reset differs only in the
first reset cycle. The partition's four need 2^32 hits, a test pin, a read
at another phase than the design makes, or a beat between a reset and a
task start.

The bench, coverage and mutant checks were run on the RTL at both levels
(``--only bench,coverage,mutants``), and the design and gate-level checks
(``--only design,gatesim``) on the synthesis and routed netlists of the
layouts of commit 78ad1c6: bench 16 of 16 and 15 of 15, coverage 3 of 3,
mutants 2 of 2, design 14 of 14 and gatesim 24 of 24 at both levels. The
lower bound of 4 lines was never seen to fail, since no mutant took more
than one credit.
