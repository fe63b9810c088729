..  ===========================================================================
..  plan.rst : specification, floorplan and clocking of the engine
..  ===========================================================================

=====================================
Analytics engine: implementation plan
=====================================

1. Design
=========

The analytics engine is the in-storage compute block of an enterprise NVMe
SSD controller. Firmware queues tasks over a 32-bit AXI4-Lite port on the
500 MHz control clock. A first-come dispatcher hands each task to one of four
identical processing elements (PEs), which stream sorted 32-byte records
from the drive's DRAM buffer over a 512-bit AXI4 manager port on the
1.0 GHz core clock and write their results back over the same port. The
operation set, the first-come-first-serve dispatch order and the bandwidth
bound follow the Active SSD reference ("Active SSD for web-scale data
analysis", Section III.B, Section III.C and Table I).

The engine is implemented on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It has
two levels: the top ``analytics_engine`` and the partition ``analytics_pe``,
hardened once and placed four times as ``u_pe0`` to ``u_pe3``. Ports,
registers and data formats are specified in the interface document
(Analytics engine: ports and registers).

The parts of the engine are listed below.

==================  ============  ==================================================
Unit                Clock         Function
==================  ============  ==================================================
control registers   ``ctrl_clk``  AXI4-Lite subordinate, descriptor, task queue (4),
                                  completion queue (8), interrupt
dispatcher          ``clk``       hands the oldest task to the lowest free PE
read engine         ``clk``       per-PE request FIFOs, AR issue, read buffer entry
                                  allocation
read buffer         ``clk``       128 beats of 512 bits on 8 ``fakeregfile_128x64``
distributor         ``clk``       one beat a cycle from the read buffer to the PEs
write engine        ``clk``       per-PE write buffers of 8 records, pairing into
                                  beats, AW and W issue, B tracking, completion
PE (four)           ``clk``       staging buffer, match unit, aggregator, merge,
                                  result path
==================  ============  ==================================================

2. Operations
=============

The operations are listed below.

======  ======  ============  ================================================
Opcode  Name    Unit          Function
======  ======  ============  ================================================
0       COUNT   match unit    hits of up to QUERY_ENTRIES query keys
1       SUM     aggregator    per-key sum of the values of sorted input
2       MAX     aggregator    per-key largest value of sorted input
3       MERGE   4-way merge   four sorted runs merged in ascending key order
======  ======  ============  ================================================

``QUERY_ENTRIES`` is the PE's sizing parameter. It was planned at 8 and may
lie between 4 and 12. It is set after the first synthesis to bring the PE
nearest 25,000 cells. The first synthesis of the PE gave 21,872 cells at 8
entries, 24,583 at 11 and 25,545 at 12, so ``QUERY_ENTRIES`` is 11. The top
reports it in ``CONFIG`` and checks ``qcount`` against it.

The planned sizes were corrected after the first synthesis. The top was
first estimated at 14,000 cells and synthesized to 34,461 (34,790 since
the scan port change of Section 6.3). Most of the
difference is the four write buffers of 8 records each, which are held in
flops (8,192 flops and their multiplexers) and which the first estimate
left out. The top's planned size is therefore 35,000 cells, and its
ceiling twice that, 70,000. The PE's planned size stays 25,000 cells with
a ceiling of 50,000. The engine's planned total at synthesis is the top
and four PEs, about 133,000 cells, against the first estimate of about
115,000 placed instances. Cells that the flow adds (port, tree, repair
and scan cells) and physical-only cells (taps, ties, fill) are counted
beside the synthesized logic in the placed total, by
``scripts/count_instances.py``, and no buffer is inserted where no limit
or path needs it.

COUNT loads its query keys into a table of flops, then compares every input
record's key with every table entry in one cycle and increments the hit
counter of each entry that matches. At the end of the input it emits one
result per query key.

SUM and MAX keep the current key and its running sum and maximum. A record
whose key differs from the current key emits the current result and starts
a new one. The last key is emitted at the end of the input.

MERGE holds a head register and a next register for each run. A run whose
head holds no record and which is not finished stalls the merge. A
finished run loses every compare. Equal keys go in run order.

3. Bandwidth and pipeline
=========================

3.1 Record interval
-------------------

Every PE consumes one record every two cycles in every operation, so four
PEs take 4 x 32 B / 2 = 64 B per cycle. At 1.0 GHz this is 64 GB/s, the
rate of two LPDDR5-8000 x32 channels, and one 512-bit beat per cycle on the
buffer port. The two-cycle record interval is the PE's schedule. Every
single-port SRAM in the PE gives one write slot and one read slot in each
interval. A PE's interval phase starts at its ``task_valid`` and is aligned
once more to the first beat of the task, so a task that runs alone has the
same timing whenever it is dispatched and whatever the parity of the read
latency.

3.2 Read path
-------------

A PE requests a burst (beat address, 1 to 16 beats, run number) only when
its staging buffer has room reserved for every record of the burst and it
holds a request credit. SUM, MAX and COUNT use bursts of 8 beats and MERGE
bursts of 4 beats, with a shorter last burst. While the read latency that
the PE has seen is under 16 cycles, MERGE asks for one beat at a time after
each run's first burst (Section 3.4). The top queues each request
in the PE's request FIFO of 4 entries and returns a credit when the request
leaves it.

The read engine takes requests from the four FIFOs round-robin and issues
one AR per cycle at most. It splits a request at a 4 KB boundary into two
ARs. It issues an AR only when the PE's quarter of the read buffer (32
entries) has room for every beat, and allocates those entries, in order,
when the AR is accepted. ARID is ``{pe, run}``. R data is accepted in every
cycle outside reset and is written into the entry allocated to it: each ID
keeps a FIFO of its outstanding ARs, because AXI4 returns data of one ID in
order but may reorder and interleave different IDs.

The distributor reads at most one entry per cycle. It offers each PE the
oldest entry of its quarter, in allocation order, once that entry has been
written, and no sooner than 4 cycles after that PE's previous beat. Among
PEs that are offered in the same cycle it chooses round-robin. When all four
PEs stream, each receives one beat (two records) every four cycles, which
fills its staging write slots exactly. A lone PE receives the same rate, and
its timing does not depend on the cycle of its dispatch.

Each PE's 32 entries of the read buffer bound its read latency. At one beat
every four cycles and bursts of 8 beats, a PE holds full rate while the
read latency (cycles from AR accepted to the first R beat accepted) is at
most ``L_max`` = 80 cycles. The testbench's memory model stays inside this
bound except in the run that tests it. The DRAM's 64 GB/s is shared
between reads and writes, so in the drive MERGE and write-heavy SUM or MAX
run at the buffer's rate, not the engine's; the memory model serves reads
and writes independently, one beat a cycle each, as the AXI4 port can.

3.3 Write path
--------------

Each PE sends result records (256 bits, with their record address) and,
at the end of a task, one end marker. It sends one only against a write
credit. The credit counter starts at the depth of the PE's write buffer at
the top (8 entries) and gets a credit back for each freed entry, so no
record is lost or repeated across the registered boundary.

The write engine pairs the two records of one 64-byte line into a beat.
A record whose partner does not follow it (the last result of a task, or
a task's first result at an odd slot, which the 64-byte rule excludes)
goes alone, with the other half's strobes low. Writes are single beats, so
none crosses 4 KB. The write engine takes the four write buffers
round-robin and issues at most one write per cycle, its AW and W together.

At most 31 writes of a PE wait for their responses, which keeps the
completion tracker's six-bit write counts unambiguous. With the write
latency ``Lb`` of Section 5, a write holds its place for ``Lb`` + 3
cycles: the cycle in which it is issued, the ``Lb`` cycles from its W to
its response, and two more until the response has been counted. A lone
task writes one line every 4 cycles (two records a line, one record every
two cycles), so the 31 places cover 124 cycles and the PE keeps its write
rate while ``Lb`` + 3 is at most 124, up to ``Lb_max`` = 121 cycles. Above
``Lb_max`` the writes fall behind the results and the cycle counts of
Section 5 are no longer exact.

A task completes when its end marker has reached the head of its PE's
write buffer and every B response of the task's writes has arrived. The
completion carries the count and the read error flag from the end marker,
the write error flag from the B responses and the cycle count from the
dispatch timestamp.

3.4 Merge loop
--------------

The merge holds a head and a next register for each run (8 x 256 bits).
In the first cycle of an interval six 192-bit comparators compare the four
heads, and the winner is encoded and registered. In the second cycle the
winner's head is selected through a 4:1 mux to the result register, the
winner's head register is reloaded from its next register, and one read of
the run-head buffer is issued. Its data lands in the next register one
cycle later. The read goes to a run with no head first, then to the winner
if it has also won the interval before, then to a run whose next register
is empty, and to the winner last. A run that wins twice running is likely
to win again, and any other run needs its next record only when it wins.
Both halves are single-cycle paths, so the loop needs no multicycle
exception.

The staging buffer in MERGE is split into four regions of 64 records, one
per run, and a PE requests data for a run only when that run's region has
room. A single arrival-order FIFO would let a full run block data for an
empty run, which the merge then waits for forever. The run-head buffer
(``fakeram7_64x256``) holds 16 records of each run between the staging
buffer and the next register. One record per interval moves from the
staging buffer to the run-head buffer, for the run with the fewest records
there among those with data in staging.

Beats reach a PE no faster than the merge takes records, so a burst of a
run that the merge is not taking delays the run that it is taking, and the
merge loses that time for good. MERGE therefore asks for the first burst of
every run round-robin, since the merge needs every head, and for each later
burst only while the beats still owed arrive within the read latency seen
so far. Each choice is then made as late as the bus allows. The latency
starts as the first burst's, from its request to its first beat, and a beat
that comes more than 4 cycles after the one before it, with beats owed all
the while, adds its delay, so that the PE keeps enough in flight when the
latency grows. The counts saturate, and with no beat owed a burst is always
due, so a PE never stops reading while a run has records left. A beat
counts against the beats owed two cycles after it arrives, once its key has
joined the order of the runs below.

Each run's key in the read order is the key of the lower record of its
last beat: when the merge takes that record, the run's last record
received moves to its head register, and the run's next record must then
be in the run-head buffer, or the next register stays empty and the merge
stalls an interval when the run wins again, since the buffer gives one
record an interval and every interval takes one. The key is held in the
match unit's query table (entries 0, 2, 4 and 6, which load a beat's lower
key in COUNT too), which MERGE does not use otherwise, and compared with
the other runs' keys as the beat arrives. The table has at least eight
entries whatever ``QUERY_ENTRIES`` is, so a PE built with 4 to 7 query
entries keeps the runs' keys. A run with no beat received yet counts as
the highest. Of two runs whose keys are equal, the lower-numbered run
counts as the lower, because the merge takes its records first. The
burst goes to the open run with the lowest key, a run being able to take
a burst while it has records left and room in its region. A run is open
while its beats in flight, whose keys are not known yet, stay below a
limit:

* While the latency is under 16 cycles, fewer than four beats.
* From 16 cycles, none, or at most four (one burst) for a run that
  supplied two or more of the last four records taken: a run that
  supplies half of the output needs its next burst while the last one is
  in flight.
* At either latency, fewer than the window (a quarter of the latency, in
  beats) plus two for a run that supplied each of the last four records
  taken, when the window is more than two beats. A burst falls due
  with the window in flight, so the run that the merge is taking must
  have room for it; otherwise, in a long stretch of one run, every few
  bursts go to a run that the merge does not take from, each costing the
  merge 4 cycles a beat.
* At either latency, fewer than its cap (below) for a run that supplied
  two or more of the last four records taken, where that is more. A run
  that supplies most of the output in random order needs that much in
  flight.

With no run open, the burst goes to the run with the lowest key while the
latency is under 16 cycles. From 16 cycles it goes to the run with the
least in flight over its cap, and round-robin among equal runs. A run's
share of the window is its part of the last four records taken (an even
part before the merge has taken four), and its cap is that share, with
one burst more for a run that supplied two or more of the four.

While the latency is under 16 cycles, later bursts are one beat long, so
that a burst for a run that is not needed costs the merge 4 cycles and not
16. No later burst goes out before the latency is known to be under 16
cycles or not.

3.5 Staging read
----------------

The staging buffer is 256 records of 256 bits on four ``fakeram_256x64``
side by side in width. All four take the same address, so a staging read
still returns registered data one cycle after its address, and the read
data goes from the four macros along the PE's north edge into the
consumer's register in the same cycle. Section 8 budgets that wire.

4. Memories
===========

The memory release withdraws ``fakeram_256x128``. A technology set-up
script (``scripts/tech_setup.tcl``) builds the memory list from the
installed ASAP7 platform and leaves that shape out, and a check
(``scripts/check_withdrawn.sh``) shows that no netlist or GDS instantiates
it. Every macro sits behind a wrapper, and the project supplies the
simulation model of each shape used (``rtl/models/``).

The macros of one engine are listed below.

============================  ============  ============================  ======  ======  ============
Use                           Architected   Implemented                   Per PE  Engine  Size (um)
============================  ============  ============================  ======  ======  ============
PE staging, 256 x 256 bits    2 x 256x128   4 x ``fakeram_256x64``        4       16      16.72 x 42.0
PE run-head, 64 x 256 bits    1 x 64x256    1 x ``fakeram7_64x256``       1       4       33.25 x 46.8
Top read buffer, 1R1W         8 x 128x64    8 x ``fakeregfile_128x64``            8       8.36 x 33.6
============================  ============  ============================  ======  ======  ============

The macro count rises from the architected 20 to 28. The kit's memories
have one typical timing view (clock-to-output 218 ps, setup and hold
50 ps), timed at every corner with a 10% derate, so figures that rest on
it are estimates. The register files' write mask is tied high.

5. Cycle counts
===============

The cycle count of a task is the number of ``clk`` cycles from the cycle in
which the top raises ``task_valid`` to the PE to the cycle in which the write
engine posts the completion. The completion reports it (``CPL_CYCLES``).

For a task that runs alone, with a memory that accepts every AR and AW at
once, returns the first beat of each read burst ``L`` cycles after its AR
(then one beat a cycle), and answers each write ``Lb`` cycles after its W,
the cycle count is given below for ``L`` up to ``L_max`` and ``Lb`` up to
``Lb_max``. ``N`` is the run's record count (for MERGE the total of the
four runs), ``Q`` the query count, ``R`` the result count and
``B(N) = ceil(N/2)`` the number of beats.

=========  ==================================  ==========================================
Operation  Condition                           Cycle count
=========  ==================================  ==========================================
COUNT      Q > 0                               ``C_cnt + L + 4*B(Q) + 2*N + 2*Q + Lb + D``
COUNT      Q = 0, N > 0                        ``C_cnt + L + 2*N``
COUNT      Q = 0, N = 0                        ``C_empty``
SUM, MAX   N > 0                               ``C_agg + L + 2*N + Lb + D``
SUM, MAX   N = 0                               ``C_empty``
MERGE      output alternates run 0, 1, 2, 3    ``C_mrg - 12*(4 - min(4, B(n))) + L
           (four runs of n records each)       + 2*N + Lb``
MERGE      all runs empty                      ``C_empty``
=========  ==================================  ==========================================

``D`` is 2 when ``R`` is odd and 0 when it is even, because the write
engine sends a lone last record only once the end marker behind it shows
that no partner follows. A COUNT with no query keys writes nothing, so it
does not wait for a write response. MERGE with short runs sends first
bursts of fewer than 4 beats, which shortens its start.

For MERGE whose output comes from the runs unevenly, the cycle count
depends on the data. The bound is ``C_mrg + L + 2*N + Lb + D + 8*L``, for
runs in ascending key order; with an unsorted run the cycle count is free.
When one run supplies every output, each further record of it adds
exactly 2 cycles. When the other runs hold records whose keys lie above
the dominant run's, the same holds once the other runs' regions have
filled, or have stopped taking bursts as they do with this read order:
runs of 200 to 401 records against three runs of 20 or of 90, at ``L``
from 1 to 80, added 2 cycles a record between counts of one parity (run
merge-reads-5). The testbench holds every uneven MERGE of its merge run
to the bound, among them runs whose key ranges follow one another at
``L`` of 1 and of ``L_max``, a run of 400 records below three runs of 90
at ``L`` of 8, 16 and 30 and one of 1,000 at 8, output that changes run
after every few records at ``L`` of 1, 2, 5, 10 and 20, streaks of one
length at ``L`` of 10 and 20, a run that supplies every other record
while three runs share the rest at ``L`` of 16, 18, 24 and 40, two runs
that take turns below two others at 18, four runs of one key at 1 and 8,
and four runs of 1,500 records whose output comes in streaks of 1 to 9
at 1, 2, 5, 8 and 16. The project's checks hold four runs of 6,000 such
records at the same latencies, and the 160 data sets of the MERGE probe
(``scripts/merge_probe.sh``), to it too. The PE bench holds four runs of
60 at ``L`` = 1 to it on PEs of 4, 8 and 12 query entries. Four tasks of
the merge run at ``L`` = 44, in which one run gives every other record,
are held to the counts of this read order plus 8 cycles (run
merge-reads-5), tighter than the bound, so that a change of the read
order from 16 cycles shows.

Above ``L_max`` the PE waits for data and no cycle count is specified.

5.1 Pipeline latencies
----------------------

The fixed latencies are listed below. They are set by the pipeline as
built and must not change. Each is the PE's share, counted between the
PE's ports, plus the top's share, which is the read path from the PE's
request to its first beat less ``L`` and the write path from the end marker
to the completion less ``Lb``.

==========  =====  ====================================================
Constant    Value  Made up of
==========  =====  ====================================================
C_cnt       23     PE 12, top's read path 7, top's write path 4
C_agg       25     PE 14, top's read path 7, top's write path 4
C_mrg       75     PE 64, top's read path 7, top's write path 4
C_empty     10     PE 6, top's write path 4
==========  =====  ====================================================

The PE's stages are listed below. A stage counts from the cycle in which
its input is high at the PE's port to the cycle in which its output is high
at the port, so an end marker is counted at its ``wrreq_valid``. A record is
first used in the cycle in which it stands in the consumer register, which
is the compare cycle of the match unit and the aggregator and the run-head
buffer write of the merge.

=========================================================  ======
Stage                                                      Cycles
=========================================================  ======
``task_valid`` to the first ``rdreq_valid``                4
``rddata_valid`` to first use of the beat's lower record   5
record interval                                            2
SUM, MAX: last record's first use to end marker            7
COUNT: last record's first use to end marker               2Q + 5
MERGE: a head record's first use to its first compare      4
MERGE: last record's compare to end marker                 5
nothing to read: ``task_valid`` to end marker              6
=========================================================  ======

The PE aligns its record interval to the first beat of the task, so the
count does not depend on the parity of ``L`` or on the dispatch cycle. A
later beat that arrives out of step with the first waits one cycle for its
staging write slot. In a lone task every beat arrives in step.

The PE's shares add up as follows, with ``2N - 2`` cycles between the first
and the last record:

* SUM and MAX: 4 + 5 + 7 - 2 = 14.
* COUNT: 4 + 5 + 5 - 2 = 12. The query beats arrive first, so the first
  record's beat follows the first query beat by ``4*B(Q)``, and the results
  leave 5, 7 and so on up to ``2Q + 3`` cycles after the last record's first
  use. With N = 0 the table's formula holds with ``2*N`` = 0.
* MERGE: 4 + 48 + 5 + 4 + 5 - 2 = 64. The 48 cycles are the first bursts
  of runs 0 to 2 (12 beats at one every 4 cycles), which arrive before the
  first beat of run 3 and with it the last head that the merge waits for.

Two cases fall outside the table in Section 5. COUNT with Q = 0 and N = 0
reads nothing and takes ``C_empty``. MERGE with equal runs of n records
each has first bursts of ``min(4, B(n))`` beats, so its PE share is
``16 + 12*min(4, B(n))``, which is 64 from n = 7 up.

Every PE output is sampled at the top into a register with no logic before
it, and every PE input is driven by a top register with no logic after it.
The top's stages are listed below. A stage at a PE port counts from the
cycle in which the signal is high at the port, and a stage at the buffer
port from the cycle in which the beat or response is accepted. The write
stages assume idle AW and W channels, and the read stages an idle AR
channel and room in the read buffer.

==============================================================  ==========
Stage                                                           Cycles
==============================================================  ==========
``task_valid`` and task word registers to the PE's port         0
``rdreq_valid`` at the PE's port to ``m_axi_arvalid``           3
R beat accepted to ``rddata_valid`` at the PE's port            4
``wrreq_valid`` that closes a line to ``m_axi_awvalid`` and     3
``m_axi_wvalid``
end marker at the PE's port to the completion posting, no       3
write outstanding
B response accepted to the completion posting                   2
``SUBMIT`` taken to dispatch                                    2
dispatch to ``task_valid``                                      1
completion posting to ``CPL_INFO`` valid and ``irq``            2 or 3
==============================================================  ==========

A line is closed by its upper record, or by the end marker behind a lone
lower record. A ``SUBMIT`` is taken at a ``ctrl_clk`` edge, which is later
than its handshake while the previous write's response is held
(Analytics engine: ports and registers, Section 2.2). The descriptor is
checked and queued in the ``ctrl_clk`` cycle that follows, and the
dispatcher takes the queue head only in the first ``clk`` cycle after a
``ctrl_clk`` edge, so a task that finds a free PE is dispatched 2 ``clk``
cycles after the edge at which its ``SUBMIT`` is taken. A completion posted
in the first ``clk`` cycle of a ``ctrl_clk`` cycle reaches ``CPL_INFO`` and
``irq`` 2 cycles later, and one posted in the second cycle 3 cycles later,
at the next ``ctrl_clk`` edge that samples the crossing register.

The top's shares add up as follows. The read path is 3 + 4 = 7. The
write path is 3 + 1 = 4, from the end marker to the posting with no write
outstanding, plus one because the cycle count includes both the
``task_valid`` cycle and the posting cycle. A task whose last line goes
alone posts 3 + ``Lb`` + 2 cycles after its end marker, which with both end
cycles counted is 4 + ``Lb`` + ``D``.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks and resets are listed below.

==============  =========  ===============================================
Port            Frequency  Domain and use
==============  =========  ===============================================
``clk``         1.0 GHz    core: dispatcher, read and write engines, read
                           buffer, PEs
``ctrl_clk``    500 MHz    control: AXI4-Lite registers, task and
                           completion queues
``rst_n``                  core reset, active low, synchronous to ``clk``,
                           shared with the buffer port's ARESETn
``ctrl_rst_n``             control reset, active low, synchronous to
                           ``ctrl_clk``
==============  =========  ===============================================

``ctrl_clk`` is divided from the core clock outside the engine. Its rising
edges coincide with every other rising edge of ``clk``, so both are created
clocks timed together and every crossing between them is a synchronous path
of 1 ns. There is no synchronizer in the design. The core domain knows the
phase from a toggle register on ``ctrl_clk``. Every signal from ``ctrl_clk``
into the core is sampled by the core only in the first ``clk`` cycle after a
``ctrl_clk`` edge, and every transfer from ``clk`` to ``ctrl_clk`` is held until
a ``ctrl_clk`` edge has sampled it, so a pulse launched in either phase is
seen exactly once. The ``ctrl_clk`` tree is built to the same insertion delay
as the ``clk`` tree at the crossing registers.

6.2 Resets
----------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Every clock gate is enabled while its domain is in
reset, so that the reset reaches the gated flops. The top registers
``rst_n`` before it reaches the PEs and its own logic.

A reset of ``rst_n`` alone clears the core domain: the dispatcher, the read
and write engines, the read buffer's state and every PE. From the first
``clk`` edge that samples it low until the second edge that samples it
high, the buffer port drives every valid and ready output low.
``task_ready`` of every PE is low at the PE's pin from the third edge after
the first one that samples ``rst_n`` low. The control domain sees the core
reset, sets ``STATUS.CORE_RESET``, and posts a completion with status
``CORE_RESET`` for every task that it had dispatched and not seen complete.
Tasks still in the task queue stay there and are dispatched once the PEs
are ready again. A task is reported exactly once, either by its completion
or as lost.

A reset of ``ctrl_rst_n`` alone clears the control domain: the registers,
both queues and the record of dispatched tasks. The control port drives
every ready and valid output low while it is in reset. The core lets the
tasks that were running finish, writing their results, and discards their
completions. While any such task is still running, ``STATUS.DRAINING`` is
set and ``SUBMIT`` is refused, so no new task can meet an old completion.

A PE raises ``task_ready`` only after its own reset pipeline has ended, and
the dispatcher sends a task only to a PE whose ready output is high and
whose busy bit, set at dispatch and cleared by ``done_valid``, is clear.

6.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both clocks
run at 200 MHz (5 ns), and every clock gate is forced on through its test
enable. The design has full scan. Flops are swapped for ``SDFH*`` cells after
the floorplan and stitched by location after the first global placement.
The PE has 8 chains of at most 907 flops. The top's own chains are no
longer than a PE chain, so that a PE chain sets the shift time: its 13,791
``clk`` flops are on 16 chains of 861 or 862 and its 2,287 ``ctrl_clk`` flops
on 3 chains of 762 or 763. Its ports ``scan_in[50:0]`` and ``scan_out[50:0]``
carry the 32 PE chains first (0 to 31), then the ``clk`` chains (32 to 47)
and the ``ctrl_clk`` chains (48 to 50). No chain mixes clocks. The first
layout had 3 ``clk`` chains of 4,597 flops, five times a PE chain, so a
chain load took 4,597 shift cycles (23.0 us at 5 ns). With no chain longer
than 907 flops it takes 907 cycles (4.5 us). The top's chains were
rebalanced by an RTL port change after the freeze (Section 11). The top
needs 103 scan pins (51 inputs, 51 outputs and ``scan_en``). Sixteen
``clk`` chains keep every top chain at or below a PE chain; 14 would meet
the 10% bound with 4 pins fewer, at 985 flops a chain.

6.4 Clock gating
----------------

At least 90% of flops are behind clock gates. Each PE has a root gate near
its clock pin that stops every flop but the task interface and the credit
counters when the PE holds no task, and unit and register-group gates below
it. The root enable comes straight from a flop with no logic after it,
because the root gate sees the clock about 250 ps earlier than the flops
and the enable has only the period less that difference. The top gates its
read buffer, distributor, write engine and queue entries. Idle standard-cell
power (clock running, no task queued) must be at most 15% of full-load
standard-cell power.

The top first missed that share (27.7%, run checks-1), because no gate
stood near its root. On the routed layout of commit abfcb0e the clock
report (``make clock-report``) counted 273 buffers on ``clk`` above the
top's 250 clock gates and 59 on ``ctrl_clk`` above 104. Of the ``clk``
buffers, 120 served only the 932 ungated flops, most of them in the
completion tracker (337) and the read buffer's request tables (336). The
partitions' clock pins branch off at level 4, and the gates sat at levels
9 to 15.

The top therefore has a root gate too (``u_core_gate``), added after the
RTL freeze for that failed check. Its output ``core_clk`` clocks every core
register of the top but 13: the two core reset stages and the four
partitions' reset copies, the dispatcher's registers of the partitions'
ready levels, the crossing's phase register and completion valid, and the
gate's own enable register. The memories' and units' gates stand below
it.

The gate must not delay a task. The dispatcher reads the task queue's
head from ``ctrl_clk`` registers in the cycle in which it first becomes
valid, so a gate woken by a registered copy of that head would dispatch
one or two cycles late and change the cycle counts that the bench
compares with the model. The enable is therefore the OR of three terms:
the queue's head valid itself, for the edge that ends the dispatch cycle;
a register set while a task is queued, a partition holds a task, or the
read engine, read buffer, distributor, write engine or completion tracker
holds a request, a beat, a line, a credit, a write awaiting its response
or a task; and the core reset, so that every edge of a reset passes. Each
unit's term (its ``active`` output) is an OR of its own registers, and a
unit whose term is low holds all its registers while its inputs are
quiet. The registers that stay on ``clk`` follow what changes with no
task in flight: the resets, the partitions' ready levels, and
``ctrl_clk``'s phase, which the dispatch reads in its first cycle. The
timestamp runs on ``core_clk``: it is read only as the difference between
a task's dispatch and its completion, and the gate stays open all that
time.

The project checks the gate by simulation (``make root-gate``,
``signoff/checks.rst``, section 8): the bench runs on the RTL and on a
copy whose gate is held open, and every output port must be alike at
every edge.

In the tree the root gate stands at about the level of the partitions'
clock pins, and its subtree spans the whole core from there. At global
route the paths into the partitions then missed setup by up to 102 ps at
SS (20 ps on the layout without the gate), while the paths out of them
had 152 ps of setup to spare and missed hold by 31 ps at FF, and the
registers' paths into them held by 77 ps at FF. The clock-tree stage
therefore puts one delay buffer in front of each partition's clock pin
(``block_clock_lag``, 45 ps asked, 55 ps given by one
``BUFx2_ASAP7_75t_R``).

Unlike the partition's, the top's enable has logic after its register:
the OR of three terms and the head valid's decode of the queue's level.
The flow times it like any other path into a gate.

7. Interfaces and budgets
=========================

7.1 Top ports
-------------

Port budgets count from the mean clock arrival at the registers of the
port's clock, so they hold before and after the clock tree alike. The top's
port groups and their budgets are listed below.

============  ==========================================  ======  ==============  ==========  ==========
Group         Ports                                       Edge    Clock           func        shift
============  ==========================================  ======  ==============  ==========  ==========
Buffer port   ``m_axi_*``, ``rst_n``                      south   ``clk``         400 ps      1.0 ns
Control port  ``s_axil_*``, ``irq``, ``ctrl_rst_n``       west    ``ctrl_clk``    1.0 ns      1.0 ns
Scan          ``scan_en``, ``scan_in``, ``scan_out``      west    by chain        400 ps      1.0 ns
============  ==========================================  ======  ==============  ==========  ==========

Each budget is the largest delay outside the engine, for inputs and
outputs alike, and the smallest is 0. ``clk`` and ``ctrl_clk`` enter on the
edges of their groups. The buffer port's and the control port's inputs are
driven by ``BUFx2_ASAP7_75t_R`` in ``func``, and every other input,
clocks included, by ``BUFx4_ASAP7_75t_R``. In ``shift`` every input is
driven by ``BUFx4_ASAP7_75t_R``. Every output drives 4 fF.

Scan chains 0 to 47 are timed on ``clk`` and chains 48 to 50 on
``ctrl_clk``. ``scan_en`` is held constant by case analysis in both modes
(Section 7.3), so it is not timed. In ``func``, setup from ``scan_in``
and to ``scan_out`` is not checked (Section 7.3), because the chains run
about 500 um from the west edge into the far partitions.

7.2 Partition ports
-------------------

Every PE port is registered on both sides of the boundary, so each
crossing is one flop-to-flop path of 1000 ps, less 30 ps of setup
uncertainty. The path is split at the PE's pin into the top's share, which
is the PE's port budget, and the PE's own share.

The top's longest share follows from its floorplan (Section 8). The four
PEs stand in a row along the north edge of a top of about 530 x 265 um,
with their pins on their south edges, and the top's logic lies in the
strip below them. The read data bus runs from one distribution register at
the centre of the strip to all four PEs in one cycle, about 340 um to the
far pins of ``u_pe0``. With repeaters that path takes about 480 ps from the
clock edge to the PE's pin, clock-to-output included. The write engine's
buffers at the centre receive ``wrreq_*`` over the same distance in the
other direction. Every other top register of a PE port is to be placed no
farther from that PE's pins.

The PE's share is short, because its port registers stand along its south
edge: an input needs its buffer, the wire to the register and the setup
time, and an output the clock-to-output time, the wire and its buffer. This
is about 150 ps at SS. These distances and delays are estimates from the
floorplan, and the placed top's timing replaces them.

The partition's budgets are listed below. They apply to every port but
``clk``, and ``scan_en`` is held by case analysis in both modes.

======  ==========  ============  ============  ============  ==================================
Mode    Period      Input, max    Input, min    Output, max   PE's own share (max)
======  ==========  ============  ============  ============  ==================================
func    1000 ps     550 ps        20 ps         550 ps        420 ps
shift   5000 ps     2000 ps       20 ps         2000 ps       2970 ps
======  ==========  ============  ============  ============  ==================================

In ``func`` the top's 550 ps covers the read bus's 480 ps with 70 ps for
clock skew between the top's registers and the PE's, and leaves the PE 420
ps against its 150 ps. The minimum input delay of 20 ps is the fastest
clock-to-output of the kit's flops at FF (``DFFHQNx1_ASAP7_75t_SL`` into
``BUFx4_ASAP7_75t_R`` and 4 fF, timed on the kit's Liberty), since every
input comes from a top register. The minimum output delay is 0, which asks
nothing of the PE beyond its own clock-to-output.

In ``shift`` the scan pins set the budget. The top's scan ports take 1.0 ns
of the 5 ns, and the chain wire from the west edge to the pins of
``u_pe3`` is about 520 um, or about 0.7 ns with repeaters, so the PE's scan
pins see about 1.7 ns, rounded up to 2.0 ns. Every other PE port takes the
same budget in ``shift``, since its paths are the functional ones at five
times the period.

Every PE input is driven by ``BUFx4_ASAP7_75t_R``, the size of the top's
repeaters at the pins, and every PE output drives 4 fF, one repeater input
and the first wire segment. These budgets are the partition's own and are
not locked. They are stated in the partition's sign-off configuration,
which holds its constraints to them.

7.3 Constraints
---------------

The constraints are written in ps and fF, the units of the kit's Liberty,
one file for each level and mode under ``constraints/``.

``clk`` and ``ctrl_clk`` are both created on their ports. ``ctrl_clk`` is
``clk`` divided by two outside the engine and rises with every other
``clk`` edge, so the two are timed together with no generated clock and no
clock group, and every crossing is a timed path of 1 ns. In ``shift`` both
run at 5 ns in phase. Setup uncertainty is 30 ps and hold uncertainty 8 ps
on both clocks in both modes. Cells and nets are derated by 5% early and
late, and the memories, whose Liberty has a typical view only, by 10%
(``set_timing_derate -cell_delay`` on their library cells).

The case analysis and the exceptions are listed below, with their reasons.

=========  ==========  ======================================  =============================================
Level      Mode        Constraint                              Reason
=========  ==========  ======================================  =============================================
both       ``func``    ``scan_en`` held at 0                   functional operation; the flops' scan inputs
                                                               stay timed, so the chains get their hold
                                                               repair in this mode
both       ``shift``   ``scan_en`` held at 1                   scan shift; it also holds every clock gate
                                                               open through its test enable
top        ``func``    no setup check from ``scan_in``         no flop selects its scan input while
                                                               ``scan_en`` is 0; hold stays checked
top        ``func``    no setup check to ``scan_out``          read by the tester in ``shift`` only, which
                                                               times it; hold stays checked
=========  ==========  ======================================  =============================================

There is no other exception: no false path between the clocks, no
multicycle path and no disabled arc. The SDC holds no name of an inner pin,
so it serves unchanged after the scan swap and the stitching, whose ports
are in the RTL from the start.

8. Floorplan
============

8.1 Partition outline
---------------------

The partition's core is sized from its synthesized netlist at 53% starting
utilization, counted as the cell area and the macro area over the core. The
height is rounded to a multiple of 2.16 um, which is 8 rows of 0.27 um and
45 M4 tracks of 0.048 um, so that a memory placed flush with the north edge
keeps its M4 pins on track. The width is the area over that height, rounded
to the 0.054 um site. The die adds 2.16 um on every side. The floorplan
script sizes the core in this way from each netlist.

The outline of the netlist at the RTL freeze, as the flow built it at
commit 78ad1c6, is given below.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Cells of the netlist            24,583 cells, 4,066 um2
Macros                          4 x 702.2 + 1 x 1,556.1 = 4,365 um2
Core                            126.954 x 125.280 um (15,905 um2)
Die                             131.274 x 129.600 um
Core height over width          0.987
Starting utilization            53.0%
Routed utilization              61% (scan flops, taps, the clock tree, port
                                buffers and repair included)
==============================  ==========================================

8.2 Partition memories
----------------------

Every memory of the kit has all its signal pins on the west edge of its
unflipped outline, on M4. A memory whose pins must face east is mirrored
about its vertical axis (``MY``). The staging banks are taken west to east
in the order of their instance names.

The memory places of the netlist at the RTL freeze are listed below. Positions are the
lower-left corners in the partition's coordinates.

===============  ===============  ===========  =================  =========
Memory           Master           Orientation  Position (um)      Pins face
===============  ===============  ===========  =================  =========
staging slice 0  fakeram_256x64   MY           (2.160, 85.440)    east
staging slice 1  fakeram_256x64   R0           (28.880, 85.440)   west
staging slice 2  fakeram_256x64   MY           (85.674, 85.440)   east
staging slice 3  fakeram_256x64   R0           (112.394, 85.440)  west
run-head buffer  fakeram7_64x256  MY           (2.160, 19.440)    east
===============  ===============  ===========  =================  =========

The staging banks stand flush with the north edge in two mirrored pairs,
slices 0 and 1 at the west corner and slices 2 and 3 at the east corner,
and each pair faces one shared pin channel. The channel is 10.0 um wide.
A pair has 278 signal pins, at 0.288 um pitch along its 42 um edges, and
they leave the channel southwards on M3 (0.036 um pitch) and M5 (0.048 um
pitch), about 48 tracks per micron. The least channel of 8 um would give
some 390 tracks, and the other 2 um hold the registers that drive and
sample the banks.

The run-head buffer stands on the west edge, pins east toward the merge
logic. It is centred in the height that the staging banks leave, rounded
down to 2.16 um, which leaves 17.28 um of rows south of it and 19.20 um
north of it. Both gaps hold full rows with their own taps.

In the partition a keep-out of 1.08 um (4 rows) surrounds every macro. No
row is made in it, so no cell is placed there, and a pin channel of 10.0 um
keeps 7.84 um of rows.

The staging read goes into its register in the same cycle as the macro's
output. Of the 1,000 ps period, 30 ps of uncertainty, 40 ps of setup and
240 ps of clock-to-output (218 ps with the 10% derate of a typical-only
view) leave 690 ps for the wire. In the placed partition each slice's read
register stands beside its slice, and the latest read arrives at 249 ps,
680 ps ahead of its setup at SS with ideal clocks. The memories' clocks,
taken about 50 ps early at the clock tree, come out of that margin.

8.3 Partition pins
------------------

Every one of the 1,181 ports lies on the south edge within its middle 80%,
from 13.16 to 118.09 um. Pins are on M3 and M5, at least two tracks apart,
which gives 8,686 places. Their order along the edge follows the logic
behind them.

8.4 Top outline
---------------

The top is sized from the partition. Its core is as wide as the four
partitions side by side with three channels of 10 um, rounded to the site,
and its die is half as tall as it is wide, with the core height rounded to
2.16 um.

The top's outline with the partition above is given below.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Partition die                   131.274 x 129.600 um
Core                            555.498 x 276.480 um
Die                             559.818 x 280.800 um
Die width over height           1.994
Channels between partitions     10.134 um (limit 12 um)
Strip south of the partitions   146.88 um high
==============================  ==========================================

The partitions ``u_pe0`` to ``u_pe3`` stand from west to east in one row,
all in ``R0``, flush with the north edge of the core, at x = 2.160,
143.568, 284.976 and 426.384 um and y = 149.040 um. Their pitch of
141.408 um is a multiple of 0.144 um, which keeps every copy's M3 and M5
pins on the top's tracks. No signal passes
between neighbours, so the channels carry only the top's grid and rows of
spare cells.

The read buffer's eight register files stand in four mirrored pairs at the
centre of the strip, from x = 207.448 to 352.352 um and y = 58.320 to
91.920 um. Each pair shares a pin channel of 12.0 um for its 420 signal
pins, which need about 9 um of M3 and M5 tracks, and neighbouring pairs
stand 10 um apart. The files stand midway between the R data pins on the
south edge and the partitions' read data pins, and the distribution
register at the centre reaches the far end of ``u_pe0`` over about 300 um.

At the top a keep-out of 2.16 um (8 rows) surrounds every macro, the
partitions included, so that fewer cells crowd the register files' pin
channels and the band under the partitions' pins, where the routes meet.

The buffer port (``m_axi_*``, ``clk``, ``rst_n``, 1,217 pins) lies in the
middle 50% of the south edge, from 139.98 to 371.92 um. The control port,
the interrupt, the control clock and reset and the scan ports (218 pins)
lie on the west edge below the partition row, from 2.22 to 149.00 um. The
control registers and queues are placed at the west end, next to their
pins.

Every net into the partitions' pins crosses the band of the strip just
below them, so the top's global placement weighs congestion. Without that,
11% of the top's area asked for more tracks than detailed routing can
fill, up to 156% at the partitions' pin edges. With it the share is 7%, up
to 120%. Release 1.0 allowed global routing to end with up to 60
overflowed edges in that band. With the cells that release 1.1 recovers
and M2's capacity cut at 15% for the router (20% before), global routing
ends with none, and the layout stage allows none (run recovery-3).

8.5 Layers and scan order
-------------------------

The routing layers of each level are listed below.

=========  ===============  ===============================  ============
Level      Signals          Grid                             Supply pins
=========  ===============  ===============================  ============
partition  M2 to M6         M1, M2, M5, M6                   M6
top        M2 to M7         M1, M2, M5, M6, M7, M8, M9       M9
=========  ===============  ===============================  ============

M1 carries only cell pins and rails. At the top, M7 carries signals and
the grid's M7 straps, 0.544 um wide, two in every 10.8 um (section 9.3).

The scan chains are stitched by location after the first global
placement. The flops of one clock are cut into as many columns of equal
count as the clock has chains, from west to east, and each chain runs north
through the west half of its column and back south through the east half,
so that both its ends lie near the south edge. The partition's 7,254 flops
give chains of 906 and 907, with both ends near its pins. At the top the
ends of a chain in the east lie up to about 500 um from the scan ports on
the west edge. Those nets are timed only in ``shift``, with 1.0 ns of the
5 ns cycle outside the block, and meet it. Every ASAP7 scan flop has only QN, so each
stage inverts in shift. A flop at an odd position from ``scan_in`` holds the
inverse of the bit shifted in, and a chain of odd length ends on an
inverter, so that ``scan_out`` repeats ``scan_in`` as many cycles later as
the chain is long. The chain list, with each flop's position and
inversion, is written to ``build/<level>/scan_chains.txt``. The scan swap
also joins the test enable of every clock gate to ``scan_en``, the gates
that synthesis inferred included, so that shift reaches every flop.

9. Power grid
=============

9.1 Budget
----------

Static drop is at most 3% of the supply on VDD and on VSS. A partition's
cells draw through the top's grid to the partition's M6 pins and then
through the partition's own grid, so the two drops add. The budget is
shared as 1.0% inside the partition (7.0 mV at the typical 0.70 V) and
2.0% at the top (14.0 mV). Every SRAM macro counts 3 mW, which is 4.3 mA
at 0.70 V.

The grids are sized for 2 W/mm2 of cell power, about 30 mW over the
partition's core, which is 2.86 uA per um2. This is a design point, not a
measurement. The workload's power replaces it at sign-off.

9.2 Partition grid
------------------

The partition's grid is listed below. Offsets run from the core edge to the
centre of the VDD strap, and the VSS strap follows at the strap width plus
its spacing.

================  ==============================  ==========  ==========  ==========
Layer             Use                             Width (um)  Pitch (um)  Offset (um)
================  ==============================  ==========  ==========  ==========
M1, M2            rails on every row edge         0.018       0.54        rows
M5                vertical straps, 0.072 apart    0.120       10.80       1.08
M5 over memories  straps on the M4 supply bars    0.120       5.40        0.54 from
                                                                          the macro
M6                horizontal straps, supply pins  0.288       10.80       1.08
                  0.096 apart
================  ==============================  ==========  ==========  ==========

The drop at the design point is made up as listed below, with the kit's
wire resistances at minimum width scaled to each strap.

==============================  ==========================================  ==========
Part                            Working                                     Drop (mV)
==============================  ==========================================  ==========
Rails between M5 straps         1.54 uA/um on 27.9 ohm/um (M1 and M2 in     0.63
                                parallel) over 10.8 um
M5 straps between M6 straps     30.9 uA/um on 3.86 ohm/um over 10.8 um      1.74
M5 to M6 vias                   333 uA through two V5 cuts of 11.8 ohm      1.97
M2 to M5 via stacks             16.6 uA through V2, V3 and two V4 cuts      0.67
Total                                                                       5.01
==============================  ==========================================  ==========

The total is 0.72% of the supply, inside the 1.0% share. Straps at twice
the pitch would quadruple the strap term alone to 7 mV, so 10.8 um is the
widest pitch that fits. Each memory draws its 3 mW through M5 straps at
half the core pitch, which keeps its drop near that of the logic.

The grid of the placed partition was analysed with the placed power
estimate (default switching activity, 2.6 mW of cells) and 3 mW for every
memory. The worst drop is 3.8 mV on VDD (0.54%) and 4.3 mV on VSS (0.62%).
It lies at clock gates that still drive whole clock nets before the tree
is built and at the staging memories (3.7 mV). 99.9% of the cells see
under 2.3 mV. These figures are estimates, because the activity is a default
and the memories' power is the assumed 3 mW.

9.3 Top grid
------------

The top's grid is listed below. Its M6 straps keep the partitions' M6
pitch, so every M8 pair runs in the gap between two M6 pairs and the via
stacks from M9 down to M6 clear every M8 strap. Offsets of horizontal
straps count from the partitions' lowest VDD strap.

================  ==============================  ==========  ==========  ==========
Layer             Use                             Width (um)  Pitch (um)  Offset (um)
================  ==============================  ==========  ==========  ==========
M1, M2            rails on every row edge         0.018       0.54        rows
M5                vertical straps in the strip    0.120       10.80       1.08
M5 over register  straps on the M4 supply bars    0.120       2.70        0.54 from
files                                                                     the macro
M6                horizontal straps in the strip  0.288       5.40        0
M7                vertical straps over the whole  0.544       10.80       5.40
                  die, under the M9 straps
M8                horizontal straps in the strip  1.000       10.80       1.892
M9                vertical straps over the whole  1.600       10.80       5.40
                  die, supply pins
================  ==============================  ==========  ==========  ==========

M9 joins M8 at every crossing of one net, M8 joins M7, and M7 joins M6 at
every crossing, in the strip and over the partitions, where M7 lands on the
partitions' M6 pins. Each M7 strap lies centred under an M9 strap of its
net. The M7 and M8 vias use a cut pitch of 0.114 um and the M6 to M7 vias
one of 0.34 by 0.08 um (32 nm cuts 48 nm apart), because the default via
arrays above M6 break the cut spacing rules. The first grid joined M9 to M6
by via stacks alone; its M7 landings took the M9 straps' 1.6 um width,
over the 640 nm limit of M7, and its V6 bars stood 34 nm apart, against
45 nm, so the first whole sign-off of the top read 1,074 and 12,088
markers of the two rules. The platform gives M8 and M9 no resistance, so
the flow sets them to 8.4e-3 and 8.9e-3 kohm/um for its timing and drop
analyses.

The strip is denser than the partition, because the top holds 34,624
cells and 16,077 flops at synthesis, against the 14,000 cells of the
estimate, and each
register file draws its 3 mW from 8.36 um of width. The first grid, with
M6 at 10.8 um, M8 and M9 at 21.6 um and register-file straps at 5.4 um,
dropped 3.0% in the placed top. Halving the M8 and M9 pitch gave 2.1%,
register-file straps at 2.7 um gave 2.5% on their own, and M6 at 5.4 um
with them gave the grid above.

The figures below come from the placed top before the grid had its M7
straps; sign-off's own analysis of the routed top stands in its run record.
The placed top was analysed with 45 mW for every partition (30 mW of
cells and 15 mW of memories at the design point), 3 mW for every register
file and the placed power estimate of the top's own cells (default
switching activity), 241 mW in all. Fed over its M9 pins, the worst drop
is 13.7 mV on VDD (1.95%) and 14.4 mV on VSS (2.06%). It lies among the
distribution buffers in the register files' pin channels, and 99% of the
cells see under 6.3 mV. VSS stands 0.06 points over the top's share at this
estimate. The figures are estimates, for the same reasons as the
partition's, and a feed from the controller's bumps rather than over every
M9 strap adds the lateral drop of M9 between bumps.

10. Implementation flow
=======================

The flow is the project's own Tcl, one script a stage with a saved
database after each, driven by make. A stage is redone when the content of
its inputs changes. The tools behind each step are listed in
``tools/README.rst``.

The stages are listed below.

================  ===================================================  ====================
Stage             Work                                                 Script
================  ===================================================  ====================
synthesis         both levels at SS, registers kept, clock gates       ``tools/synth.tcl``
                  inferred, the partition a black box at the top
floorplan         outline, macros and pins placed by query, taps       ``flow/floorplan.tcl``
pdn               power grid of the level                              ``flow/pdn.tcl``
scan_swap         flops swapped for scan flops, gate test enables      ``flow/scan_swap.tcl``
                  joined to ``scan_en``
global_place      timing-driven global placement                       ``flow/global_place.tcl``
scan_stitch       chains stitched by location                          ``flow/scan_stitch.tcl``
detail_place      port buffers, scan enable tree, limit repair,        ``flow/detail_place.tcl``
                  legalization, placed timing report
cts               clock trees, macro clocks taken early, repair        ``flow/cts.tcl``
route             global route, antenna repair, detailed route         ``flow/route.tcl``
eco               port registers moved nearer the registers' mean      ``flow/eco.tcl``
                  clock, repair of the last violations on the routed
                  design
final             fill, checks, DEF, netlist, parasitics, GDS          ``flow/final.tcl``
================  ===================================================  ====================

The partition is built first. Its abstract (LEF and one Liberty view for
each corner, each written in a session with that corner alone) is then
used at the top.

At the top, the ``clk`` tree reaches each partition's clock pin so that the
partition's latest internal branch (the views' maximum clock tree path,
316 ps at SS; the earliest is 233 ps) meets the top's registers. The
partitions' registers therefore arrive on average 20 to 50 ps ahead of the
top's. Flat timing takes the buffer port's clock reference from every
register, the partitions' included, and so put it about 23 ps earlier
than the top's own timing did. Each hold repair of the top holds the
buffer port's inputs and ``rst_n`` 25 ps earlier than their constraints, so
that both views meet hold. The top's ECO keeps 12 ps of hold and 8 ps of
setup in hand, for the difference between the flow's extraction and
sign-off's. Before its repair, the ECO moves each of the top's port
registers that lies more than 20 ps from its clock's mean arrival at SS to
the net of its own tree branch nearest the mean, since the tree balances
them on estimated wires only (design review, finding R9).

Behind the top's root clock gate (Section 6.4) a delay buffer stands in
front of each partition's clock pin (55 ps), so the partitions' registers
now arrive about as late as the top's or later, and flat timing's
reference moved about 35 ps later than the top's own. Each setup repair of
the top therefore holds the buffer port's inputs and ``rst_n`` 40 ps
later than their budgets. Every repair of slew, capacitance and fanout
limits runs with ``scan_en`` free of its case analysis, since sign-off
reads the slews of its tree in both modes.

``scan_en`` reaches every scan flop and clock gate (16,437 pins at the top,
8,482 in the partition), so it gets a tree of its own at detailed
placement. The buffers that placement's repair put on it are taken out,
the pins are split in halves across the longer side of their box until a
group holds at most 24, and each group gets one ``BUFx6f_ASAP7_75t_R`` at
its centre; the buffers are grouped the same way, level by level, up to
the port buffer. The top's tree has 716 buffers in three levels. Limit
repair on routed wires then runs only on nets that break a limit: it sizes
up their drivers and splits the loads of a net that still breaks behind
two buffers. The general repair, which buffers nets that break nothing,
runs only at detailed placement and after the clock tree.

Release 1.1 changed the inserted cells at their causes (runs recovery-1
to recovery-3). A clock gate of at most 12 registers within a half
perimeter of 20 um drives them itself, as a leaf of the tree, sized up to
``ICGx5`` until its edge is within the aim at SS; the tree is built with
``BUFx4`` to ``BUFx8`` at its inner levels and small buffers at its leaves,
then again around the sized gates. Its leaf buffers take clusters of up to
30 registers within 50 um at both levels, which took the top's clock power
under its goal in release 1.6 (run recovery-9). The partition's tree aims at 50 ps at
the registers at SS and its leaf gates at 55 ps, against sign-off's 60 ps
at TT. Taps stand every 100 um in a row, the rows above and below offset
by 50 um, so that each well has a tap every 50 um and no point lies more
than 25 um from one (the rule is 30 um). After global placement, constant
pins of cells within 10 um share a tie, up to 8 pins. In the partition the
placer's timing repair runs only in its pass at an overflow of 0.18, and
its outputs have ``BUFx4`` port buffers, since each drives up to 350 um of
the top's wire. Placement's buffers right at a port are taken out before
the port buffers go in.

Every stage writes the cells that it inserts, each with its cause (tap,
tie, port, scan, scan enable, tree, limit, setup, hold, fill), and the
cells that it removes, to ``build/<level>/cells/<stage>.txt``. A cell that
no cause names stops the stage. ``scripts/count_instances.py`` reads these
files for the placed count of each level and of the engine.

11. Sign-off
============

Each level is signed off by the installed sign-off command, configured in
``signoff/analytics_pe.toml`` and ``signoff/analytics_engine.toml``, which
include the specification's locked limits. ``make signoff`` builds both
levels to GDS and runs the command on the partition, then on the top. The
targets that the command does not measure are covered by the project's own
checks (``make checks``, described in ``signoff/checks.rst``). Items that are
not met yet stand in ``signoff/pending`` with their figures.

The RTL was frozen at commit 352de60. A later change to the RTL needs a
reason from a report, a review finding or a failing test, named in its
commit. Two such changes followed: the top's root clock gate (Section 6.4),
for the idle-power check that failed at 27.7% in run checks-1, and the
top's scan ports widened from 36 to 51 chains (Section 6.3), for
unbalanced chains found in the design review (Design review, Section 3).
