..  ===========================================================================
..  plan.rst : specification, floorplan and clocking of the engine
..  ===========================================================================

===================================
Analytics engine: implementation plan
===================================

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
nearest 25,000 cells; Section 11 records the value.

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
interval. A PE's interval phase starts at its ``task_valid``, so a task that
runs alone has the same timing whenever it is dispatched.

3.2 Read path
-------------

A PE requests a burst (beat address, 1 to 16 beats, run number) only when
its staging buffer has room reserved for every record of the burst and it
holds a request credit. SUM, MAX and COUNT use bursts of 8 beats and MERGE
bursts of 4 beats, with a shorter last burst. The top queues each request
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
winner's head register is reloaded from its next register, and a read of
the run-head buffer for that run is issued. Its data lands in the next
register one cycle later. Both halves are single-cycle paths, so the loop
needs no multicycle exception.

The staging buffer in MERGE is split into four regions of 64 records, one
per run, and a PE requests data for a run only when that run's region has
room. A single arrival-order FIFO would let a full run block data for an
empty run, which the merge then waits for forever. The run-head buffer
(``fakeram7_64x256``) holds 16 records of each run between the staging
buffer and the next register. One record per interval moves from the
staging buffer to the run-head buffer, for the run with the fewest records
there among those with data in staging.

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

==========================  ============  ========================  =======  ======  ============
Use                         Architected   Implemented               Per PE   Engine  Size (um)
==========================  ============  ========================  =======  ======  ============
PE staging, 256 x 256 bits  2 x 256x128   4 x ``fakeram_256x64``    4        16      16.72 x 42.0
PE run-head, 64 x 256 bits  1 x 64x256    1 x ``fakeram7_64x256``   1        4       33.25 x 46.8
Top read buffer, 1R1W       8 x 128x64    8 x ``fakeregfile_128x64``         8       8.36 x 33.6
==========================  ============  ========================  =======  ======  ============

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
the cycle count is given below. ``N`` is the run's record count, ``Q`` the
query count and ``B(N) = ceil(N/2)`` the number of beats.

=========  ===================================  ===================================
Operation  Condition                            Cycle count
=========  ===================================  ===================================
COUNT      any N                                ``C_cnt + L + 4*B(Q) + 2*N + 2*Q
                                                + Lb``
SUM, MAX   N > 0                                ``C_agg + L + 2*N + Lb``
SUM, MAX   N = 0                                ``C_empty``
MERGE      output alternates run 0, 1, 2, 3     ``C_mrg + L + 2*N + Lb``
           (equal run lengths, N their total)
MERGE      all runs empty                       ``C_empty``
=========  ===================================  ===================================

The constants are the pipeline's fixed latencies (Section 5.1). For MERGE
whose output comes from the runs unevenly, the cycle count depends on the
data. It is at most ``C_mrg + L + 2*N + Lb + 8*L`` for ``L`` up to
``L_max``, and once every region has filled, each further record of the
dominant run adds exactly 2 cycles.

5.1 Pipeline latencies
----------------------

The fixed latencies are listed below. They are set by the pipeline as
built and must not change.

==========  =====  ====================================================
Constant    Value  Made up of
==========  =====  ====================================================
C_cnt       tbd
C_agg       tbd
C_mrg       tbd
C_empty     tbd
==========  =====  ====================================================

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
and write engines, the read buffer's state and every PE. While it is low
the buffer port drives every valid and ready output low, and ``task_ready``
of every PE is low. The control domain sees the core reset, sets
``STATUS.CORE_RESET``, and posts a completion with status ``CORE_RESET`` for
every task that it had dispatched and not seen complete. Tasks still in
the task queue stay there and are dispatched once the PEs are ready again.
A task is reported exactly once, either by its completion or as lost.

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
The PE has 8 chains. The top has 3 chains on ``clk`` and 1 on ``ctrl_clk``, and
its ports ``scan_in[35:0]`` and ``scan_out[35:0]`` carry the 32 PE chains and
its own 4. No chain mixes clocks.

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

7. Interfaces and budgets
=========================

The top's port groups and their budgets are listed below.

============  ==========================================  ======  ==========================
Group         Ports                                       Edge    Budget (func)
============  ==========================================  ======  ==========================
Buffer port   ``m_axi_*``, ``clk``, ``rst_n``             south   400 ps input and output
Control port  ``s_axil_*``, ``irq``, ``ctrl_clk``,        west    1.0 ns input and output
              ``ctrl_rst_n``
Scan          ``scan_en``, ``scan_in``, ``scan_out``      west    1.0 ns at 5 ns in ``shift``
============  ==========================================  ======  ==========================

Every PE port is registered on both sides of the boundary, so each
crossing is a flop-to-flop path with nearly a full cycle.

8. Floorplan
============

To be completed with the first placed run.

9. Power grid
=============

To be completed with the first placed run.

10. Implementation flow
=======================

The flow is the project's own Tcl, one script per stage with a saved
database after each, driven by make. The tools behind each step are listed
in ``tools/README.rst``.

11. Sign-off
============

To be completed.
