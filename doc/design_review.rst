..  ===========================================================================
..  design_review.rst : review findings, fixes and covering tests
..  ===========================================================================

=========================
Analytics engine: review
=========================

1. Findings
===========

The implementation plan was reviewed before design work by reviewers who
had no part in it, each working concrete cases through it. A second review
of the plan added three cases (S1 to S3). The findings, their fixes and the
test or run that covers each are listed below. Test names are runs of the
top-level testbench (``+test=NAME``, Section 3 of the test plan in
``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PE 0 alone raises a read request and the grant returns through two
       registers, so the top sees the request for three more cycles and
       issues the burst again. Results with valid and ready lose or repeat
       records when the write buffer fills.
     - major
     - No valid and ready pair crosses the PE boundary. Requests, dispatches,
       beats and completions are one-cycle pulses into reserved room, and
       requests and results travel against credits.
     - workload (write stalls), smoke (lone PE, back-to-back bursts)
   * - R2
     - MERGE where run 0 supplies every output: a 64-record region with
       8-beat bursts is held about 141 cycles a burst at 100 cycles of
       latency, one record every 2.2 cycles.
     - major
     - MERGE uses 4-beat bursts. The plan states ``L_max`` up to which full
       rate holds, and the memory model stays inside it.
     - merge (dominant run, cycle count against the model)
   * - R3
     - SUM with its destination at 0x1000_0020: records 0 and 1 belong to two
       lines but are sent as one beat.
     - major
     - Every base address is 64-byte aligned. An unaligned one completes at
       once with DESC_ERROR.
     - errors (unaligned bases), sum_max and count (odd record counts)
   * - R4
     - SUM issues two bursts with two IDs, the second returns first and a key
       that spans both is emitted twice.
     - minor
     - ARID is the PE and the run. Each R beat is written to the entry that
       its AR allocated, and each PE's entries are delivered in allocation
       order.
     - reorder
   * - R5
     - Four PEs in MERGE read and write 64 B per cycle each, but the DRAM's
       64 GB/s is shared.
     - minor
     - The memory model serves reads and writes independently. The plan
       states that in the drive such operations run at the buffer's rate.
     - workload (read rate figure)
   * - R6
     - Power-up or leaving shift with the root enable flop at 0: the root gate
       stays closed through reset and most of the PE keeps random state.
     - critical
     - Every clock gate is enabled while its domain is in reset.
     - gate-level simulation from random and all-ones starts (pe-signoff-1),
       four-state reset check, core_reset
   * - R7
     - A completion pulse launched on the ``clk`` edge that coincides with a
       ``ctrl_clk`` edge is gone before the next ``ctrl_clk`` edge.
     - major
     - The core knows the phase from a toggle register on ``ctrl_clk``, and
       every transfer to ``ctrl_clk`` is held until a ``ctrl_clk`` edge has
       sampled it.
     - queues (completions and dispatches in both phases)
   * - R8
     - After a core reset alone, the dispatcher leaves reset before the PE
       and dispatches into it. A one-cycle ``rst_n`` pulse may be missed.
     - major
     - Dispatch only to a PE whose ready output is high. Minimum reset
       lengths of 16 ``clk`` and 8 ``ctrl_clk`` cycles. The control domain
       reports every lost task as CORE_RESET.
     - core_reset (mid-traffic, access in the first cycle after reset)
   * - R9
     - SUM of one or zero records, or MERGE with an empty run not marked
       finished: no completion is ever posted.
     - major
     - The aggregator flushes at the end of input, every task ends with an
       end marker, and zero-length runs are finished at task start.
     - sum_max, merge (zero, one and two records, one to four empty runs)
   * - R10
     - A four-beat write from 0x0F80 crosses 0x1000.
     - minor
     - Writes are single beats. Read requests are split at 4 KB.
     - count, sum_max (4 KB crossings), protocol assertions in every run
   * - R11
     - On a 123 um side the west edge cannot hold three macros, and macros on
       the north edge have their pin edge along the edge.
     - major
     - Near-square core, run-head buffer on the west edge with pins east,
       staging macros in two mirrored pairs along the north edge.
     - pe-place-1, floorplan check in CI
   * - R12
     - ``clk`` insertion of about 300 ps against about 100 ps on ``ctrl_clk``
       gives 200 ps of skew and a hold miss at FF at the crossings.
     - major
     - The ``ctrl_clk`` tree is built to the ``clk`` tree's insertion at the
       crossing registers.
     - top-route-1 (``ctrl_clk`` delayed at its root to the ``clk``
       registers' mean), top sign-off hold at FF
   * - R13
     - Hold repair into the register files: 8 x 144 inputs at five buffers
       each is 5,760 cells.
     - minor
     - Write mask tied high, macro clocks taken about 50 ps early.
     - top-route-1 (register files 47 to 54 ps early, 2,205 hold buffers
       at the top)
   * - R14
     - An optional pipeline register on the distribution bus would change
       every latency.
     - minor
     - No optional stage. The wire is budgeted in the plan.
     - top-place-2 (every partition port path at least +185 ps)
   * - S1
     - The root gate stops the write credit counter while the PE is idle.
       Credits freed after the end marker reach a stopped counter and are
       lost, so after a few idle spells the PE waits forever for a credit.
     - major
     - The credit counters and their input registers are on the ungated
       clock, with the task interface.
     - idle (several idle spells, then a task that needs every credit)
   * - S2
     - With only ``u_pe0`` free and tasks A and B waiting, the ready level
       falls at the top four cycles after the dispatch, so B can be sent
       into the same PE.
     - major
     - The dispatcher keeps a busy bit per PE, set at dispatch and cleared
       by that PE's ``done_valid``. Dispatch needs ready high and busy clear.
     - queues (one free PE, two tasks waiting)
   * - S3
     - A control reset alone while four tasks run: their completions later
       arrive into a cleared completion queue, with no room reserved, or are
       taken as completions of new tasks.
     - major
     - The core finishes the running tasks and discards their completions.
       ``STATUS.DRAINING`` is set and ``SUBMIT`` refused until they end.
     - ctrl_reset

2. Changes after the review
===========================

Two changes to the plan were made while the specification was written. They
were worked through the same cases as above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - With fixed distributor slots (cycle mod 4 equal to the PE number), a
       task that runs alone waits 0 to 3 cycles for its first beat depending
       on its dispatch cycle, so no fixed cycle count exists for it.
     - minor
     - Each PE is offered its next beat no sooner than 4 cycles after its
       previous one, with round-robin among PEs offered together. The rate
       per PE and the bus rate are unchanged.
     - latency (cycle counts against the model), workload (read rate)
   * - C2
     - A request FIFO deep enough for every request a PE can have
       outstanding needs 32 entries a PE in MERGE (256 records in 4-beat
       bursts), over 5,000 flops at the top.
     - minor
     - The request FIFO has 4 entries and the PE holds one request credit for
       each. The top returns a credit when a request leaves the FIFO.
     - workload, merge

3. Review of the implemented block
==================================

The block as signed off in runs pe-signoff-8 and top-signoff-6 was
reviewed against the requirements and the plan as a physical design lead
would read it before accepting the block. Its findings, their fixes and
the run or test that covers each are listed below. The figures are those of
run rebuild-1, one ``make signoff`` from a clean checkout (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Blanket limit repair. In top-route-8 the route stage's limit repair
       inserted 16,785 buffers to mend 7 slews on the scan enable's tree,
       9.8% of the top's cell area, and took setup to -285.6 ps before
       timing repair.
     - major
     - ``scan_en`` gets its own buffer tree at detailed placement at both
       levels, one buffer for every 24 pins at their centre. Limit repair
       on routed wires sizes up the drivers of breaking nets and splits
       the loads of a net that still breaks; it never runs on every net.
       Every stage writes the cells that it inserts, by cause.
     - rebuild-1: the route stage inserts no limit buffer;
       ``make count-instances`` lists the cells by stage and cause
   * - P2
     - Unbalanced scan chains. The top's 3 ``clk`` chains of 4,597 flops
       set the shift time, five times a partition chain of 907.
     - major
     - The top's scan ports grow from 36 to 51 (an RTL port change after
       the freeze): 16 ``clk`` chains and 3 ``ctrl_clk`` chains of their
       own after the partitions' 32, none over 862 flops.
     - ``make floorplan-check`` (chain ports and 1.10 bound),
       ``make scan-shift-top`` (51 chains of 762 to 907 flops)
   * - P3
     - No placed-instance count. The requirements state about 115,000
       placed instances, and no document gave a placed figure.
     - major
     - ``scripts/count_instances.py`` counts each level's synthesized
       logic, the cells that the flow inserted by cause, physical-only
       cells and macros, and the engine's total.
     - ``make count-instances``, README targets table
   * - P4
     - Mixed commits. pe-signoff-8 and top-signoff-6 ran on layouts of two
       commits, built while the tree and route scripts changed.
     - major
     - Both levels and the project's checks come from one ``make signoff
       checks`` on a clean checkout, recorded with ``--record``.
     - rebuild-1
   * - P5
     - Surviving mutants at the top: #13 (``write_buffer`` activity term held
       at 1), #16 (``ctrl_crossing`` ``cpl_free``), #93 (``pe_merge``
       ``available_q`` after reset).
     - minor
     - A directed case in the dispatch run kills #16: three completions one
       cycle apart across a ``ctrl_clk`` edge. #13 and #93 survive, for the
       reasons in Section 5 of the test plan: #13 only holds the root clock
       gate open, which no port shows, and the bench may not reach inside
       the design; #93 needs a record in the merge's consumer register in a
       reset cycle after the first, which a reset of 16 cycles never has.
     - rebuild-1 mutants check (29 of 30 and 19 of 20 at the top)
   * - P6
     - A bench check never seen to fail: the lower bound of 4 lines held at
       the top when a PE's writes stall.
     - minor
     - ``tests/cases/checks/short_write_credits.sed`` starts the PE with 5
       write credits in place of 8; the check fails on it (3 lines held)
       and every other run passes.
     - ``make stall-lines``, test plan Section 3
   * - P7
     - The partition's picture could not be read: cell shapes past the
       inner rectangle and no telling which outline is the core.
     - minor
     - Both pictures draw the die and the core outlines apart and name the
       macros.
     - ``make pictures``
   * - P8
     - Completion order. The interface gave completions of different PEs
       in the order of finishing. A directed case written for P5 found that
       two completions that finish in one ``ctrl_clk`` cycle enter the
       queue lowest PE first when the first of three finishes in the
       second ``clk`` cycle of a ``ctrl_clk`` cycle.
     - minor
     - The interface gives the order of finishing across ``ctrl_clk``
       cycles and leaves the order within one ``ctrl_clk`` cycle free
       (Ports and registers, Section 3.3). Firmware reads each completion's
       tag, so no user of the queue depends on that order.
     - dispatch (three completions across a ``ctrl_clk`` edge)

4. Review of the scan port change
=================================

The change of finding P2 alters the top's interface, so it was reviewed by
a reviewer that had no part in it, given the requirements, the plan, the
interface and integration documents and the change itself. The reviewer
read the files and ran nothing. Its findings and what became of each are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 49

   * - Id
     - Finding
     - Severity
     - Outcome
   * - D1
     - The interface document's paragraph under the port table still gave
       chains 32 to 34 on ``clk`` and 35 on ``ctrl_clk``.
     - major
     - Corrected to 32 to 47 and 48 to 50.
   * - D2
     - Section 7.1 of the plan still gave the old clocks of the chains.
     - major
     - Corrected.
   * - D3
     - No review entry recorded the change, and the plan cited this
       document by file name.
     - major
     - This section and row P2; the plan cites the document by title and
       section.
   * - D4
     - No check held the new target: the floorplan check only required the
       chains of one clock to be within one flop of each other.
     - major
     - The floorplan check now requires the top's chains on the ports after
       the partitions' 32 and none over 1.10 times the longest partition
       chain. It fails on ``tests/cases/checks/short_block_chains.txt``.
   * - D5
     - The signed-off top and its views belong to the 36-port layout.
     - major
     - Both levels signed off again in rebuild-1.
   * - D6
     - The shift time was compared on two measures (the simulation's
       length against a chain length).
     - minor
     - The plan and integration notes give the chain load: 4,597 against
       907 cycles.
   * - D7
     - The west edge's pin count (188) was stale.
     - minor
     - Corrected to 218.
   * - D8
     - The plan's scan-order paragraph gave the partition's flop count of an
       earlier netlist and said that chain ends lie near the scan ports.
     - minor
     - Corrected to 7,254 flops in chains of 906 and 907; the top's chain
       ends in the east lie up to about 500 um from the ports, timed in
       ``shift``.
   * - D9
     - The change depended on unrelated flow edits in the same tree.
     - minor
     - The flow changes landed in commits of their own, ahead of the port
       change.
   * - D10
     - The integration notes gave the scan ports the control port's
       budget in both modes.
     - minor
     - Both budgets given: 1.0 ns of 5 ns in ``shift``, 400 ps in ``func``.
   * - D11
     - No statement of tester channels.
     - note
     - 103 channels stated, and why 16 ``clk`` chains were chosen over 14.
   * - D12
     - The scan shift's walking 1 repeated its position for chains 48 to 50.
     - note
     - It now stands at position 4 plus the chain number.
   * - D13
     - Two stale comments (the root gate's trace module, the four-state
       check's ``scan_out`` note).
     - note
     - The first corrected. The second holds: both levels' RTL ties
       ``scan_out`` low, the partitions' bits included.

5. Review of release 1.0's inserted cells
=========================================

Release 1.0 was read after its hand-off as a physical design lead reads a
released block. Much of the standard-cell area and most of the partition's
clock power sat in cells that the flow inserts, several of them from stock
settings where a plan was needed. Each finding below has a short name,
the case that shows it, its severity, the fix and the run that covers it
(``runs/``). Release 1.1 carries the fixes. Finding R9 came from the top's
sign-off of the first release build of 1.1 (run release-2), and R10 from
a trial of run recovery-5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 40 17

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Run
   * - R1
     - *Buffers behind the gates.* The partition's tree held 1,706
       buffers for 1,232 clock gates, 1,669 of them behind gates, most of
       the root buffer's size driving six registers; sign-off's
       ``clock_power_mw`` read 1.635 mW against the new goal of 1.30.
     - major
     - Clock gates of up to 12 registers within 20 um drive them as
       leaves of the tree, sized to their load; the tree's cells are sized
       by level, with a slew aim of 50 ps at SS.
     - recovery-1, release-2
   * - R2
     - *The top's tree.* 1,818 tree buffers (814 ``BUFx8``, 663
       ``BUFx12f``) for 16,078 registers behind 354 gates; 3.657 mW
       against the new goal of 3.20.
     - major
     - The same leaf gates and cells sized by level: 3.657 to 3.341 mW
       (release-4). Open: the tree balances the top's registers against
       the partitions' own trees, about 290 ps behind the partitions'
       clock pins; two more variants (a 50 ps slew aim, larger leaf
       buffers) did no better, and the partitions' pins fed apart from
       the registers' tree took 100 ps off the registers' latency but gave
       3.205 and 3.378 mW in two trees, as the leaves' power under the
       workload moved by up to 0.3 mW between trees.
     - recovery-1, recovery-5, release-4
   * - R3
     - *Placement's buffers.* 9,349 buffers of the top's global
       placement, 850 um2, the largest class of inserted cells.
     - major
     - Traced net by net; four attempts at a repeater plan were built and
       rejected on routing or timing. The partition's placement repair
       now runs in its late pass only; the partition's outputs got
       ``BUFx4`` port buffers. Open at the top.
     - recovery-2
   * - R4
     - *Limit repair never examined.* 3,353 cells from the top's general
       limit repair at detailed placement.
     - major
     - Classed by the repair's causes and by net; the 374 ties that it
       re-made are gone; the rest serve the kit's slew limit, the
       partitions' pin limits and a routing reserve of the repair's own
       that no option removes.
     - recovery-2
   * - R5
     - *Taps at a stock pitch.* 25 um in both levels, where the rule as
       sign-off checks it is 30 um from any cell to a tap along both of
       its wells.
     - minor
     - Taps every 100 um in a row, the next row offset by 50 um: each
       well has a tap every 50 um, 25 um from any point, 5 um inside the
       rule for a cell's half width; rows without a neighbour get more.
     - recovery-3
   * - R6
     - *A tie per pin.* 586 tie cells at the top.
     - minor
     - Constant pins of cells within 10 um share a tie, up to 8 pins; the
       register files' pins keep one each.
     - recovery-2
   * - R7
     - *Detailed routing from overflow.* The top's global route ended with
       56 overflowed edges under the partitions, with an allowance raised
       from 12 to 60.
     - major
     - With the cells recovered, 2 overflowed edges were left on M2 at a
       partition's corner; M2's cut for the router went from 20% to 15%,
       global route ends with none, and none is allowed. The partitions'
       pin order was not changed.
     - recovery-3, release-2
   * - R8
     - *DRC and LVS rows said more than was checked.* Sign-off's DRC ran
       on 37 of the partition's 182 windows and 325 of the top's 1,624;
       antenna is not applicable; LVS traces metal and vias and extracts
       no device.
     - minor
     - The README and the integration notes say so. The partition's DRC
       ran with four more seeds on its layout (90 distinct windows); the
       top's with four more on its layout (seed 2: 451 distinct windows
       with the default seed's; seeds 3 to 5: 597).
     - release-2, release-3, release-4
   * - R9
     - *A port register late once routed.* On the release-2 build the
       top's core reset register, which drives ``m_axi_rready`` and
       ``m_axi_bready``, was clocked 56.2 ps after the registers' mean at
       SS against sign-off's 50 ps; the tree had put it 2.4 ps early on
       estimated wires, at the end of a chain of single buffers whose
       routed wires came out heavier than the estimate.
     - major
     - The ECO stage moves each port register further than 20 ps from
       its clock's mean on the route's extraction to the tree net of its
       own branch nearest the mean, and routes the nets again. In the
       release build the furthest port register stands 40.9 ps from the
       mean at SS.
     - recovery-4, release-3, release-4
   * - R10
     - *Limit buffers named twice.* On a trial tree of run recovery-5 the
       ECO's limit repair split one net's loads in both of its rounds and
       gave the second split's buffers the first's names, and the stage
       stopped.
     - minor
     - A net split again gets buffers of new names. The release layouts
       are unchanged by it (no net there is split twice).
     - recovery-5, release-4

6. Defects found in release 1.1
===============================

Two defects were found at the engine's ports in release 1.1, and two
figures of the integration notes did not hold. The layout of the mended
RTL met two routing faults of its own. Release 1.2 carries the fixes,
which are listed below in the same form as Section 5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 40 17

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Run
   * - E1
     - *Tasks of 64 lines complete early.* The completion tracker took a
       task to have written nothing when its six-bit line count came back
       to the last end marker's, so a SUM of 127 distinct keys (64 lines)
       completed 30 cycles before its last write responses, reported OK
       for an SLVERR on its last write and passed the error to the next
       task on its PE.
     - major
     - A flag per PE records that a line was allocated since the last
       end marker. The other six-bit distances hold, because at most 31
       writes of a PE wait for responses and 4 lines wait in its buffer.
     - cycles run (tasks of 64 to 192 lines, errors on the last write),
       release-7
   * - E2
     - *MERGE reads runs it does not take.* Round-robin among the runs with
       room let the runs that the merge was not taking fill their regions
       first. Four runs of 60 records whose key ranges follow one another
       took 845 cycles at ``L`` = 1 against the bound of 565.
     - major
     - Reads by the merge's demand (implementation plan, Section 3.4): 561
       cycles in that case, every isolated count unchanged. In the MERGE
       probe 35 of 160 data sets at ``L`` of 10 and less still stand above
       the bound, by up to 70 cycles (implementation plan, Section 5). A
       first form, which chose by the records that each run held, kept 20
       of them above the bound, by up to 18 cycles, but its cells made the
       partition's die 17,197 um2 against the goal of 17,100 (run
       release-5).
     - cycles run (runs that follow one another at ``L`` = 1 and 80),
       MERGE probe, release-5 to release-7
   * - E3
     - *Clock figures of the integration notes.* The port registers of
       ``clk`` were given as within 25 ps of their mean, where sign-off
       read 40.9 ps, the ``ctrl_clk`` figure named no run, and the skew
       that the crossings tolerate was not given.
     - minor
     - The notes give sign-off's figures of the new layout and the skew
       window from the hand-off timing reports' crossing slacks.
     - release-7
   * - E4
     - *One edge over capacity under the partitions.* On the new netlist
       the top's global route left one M2 edge one track over capacity in
       the band under the partitions, at a new place in each of three
       runs with M2 cuts of 15, 13 and 12%.
     - major
     - Two more rows under each partition are kept from the placer's
       first spreading. The route ends with no overflow.
     - release-5 to release-7
   * - E5
     - *Via over a register file's supply stripes.* Two trial layouts
       stopped with 3 router markers at a register file's pin: a via on
       the M5 track inside the pin column, 48 nm from the file's M4
       supply stripes.
     - major
     - No M4 to M5 via in the strip from 24 to 120 nm inside the pin
       edge. The route ends with no marker.
     - release-5 to release-7
