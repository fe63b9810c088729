..  ===========================================================================
..  interface.rst : ports, registers and transfer rules of the engine
..  ===========================================================================

=======================================
Analytics engine: ports and registers
=======================================

The analytics engine (``analytics_engine``) is seen by firmware through a
32-bit AXI4-Lite subordinate port on ``ctrl_clk`` and by the drive's DRAM
buffer through a 512-bit AXI4 manager port on ``clk``. This document gives
every port and register fully enough to verify from. Behaviour inside the
engine is specified in the plan (Analytics engine: implementation plan).

1. Data formats
===============

1.1 Records
-----------

A record is 32 bytes at a 32-byte aligned address. Bytes 0 to 23 are the key
and bytes 24 to 31 the value.

The record fields are listed below.

=========  =========  ======================================================
Bytes      Field      Meaning
=========  =========  ======================================================
0 to 23    key        unsigned byte string, byte 0 most significant
24 to 31   value      64-bit unsigned integer, little-endian (byte 24 least)
=========  =========  ======================================================

On the 512-bit data bus, byte ``i`` of a 64-byte line is ``data[8*i+7:8*i]``
(AXI4 byte lanes). The record at the lower address of a line is therefore
``data[255:0]`` and the one at the upper address ``data[511:256]``. Inside a
256-bit record word, key byte ``j`` is ``record[8*j+7:8*j]`` and the value is
``record[255:192]``.

Keys compare as ``memcmp`` compares them: the first byte that differs
decides, and the record with the smaller byte is the smaller key.

1.2 Task descriptor
-------------------

Firmware writes a descriptor into the descriptor registers (Section 3.2) and
then writes ``SUBMIT``. The descriptor fields are listed below.

==========  ======  ===================================================
Field       Bits    Meaning
==========  ======  ===================================================
opcode      3       0 COUNT, 1 SUM, 2 MAX, 3 MERGE; 4 to 7 are unknown
qcount      4       number of query keys for COUNT (0 to 15 written)
tag         8       returned unchanged in the completion
dst         40      byte address of the first result record
qaddr       40      byte address of the query records (COUNT only)
src0..src3  40      byte address of input run 0 to 3
count0..3   24      number of records in input run 0 to 3
==========  ======  ===================================================

COUNT, SUM and MAX read run 0 alone and ignore runs 1 to 3. MERGE reads all
four runs. A run of zero records is allowed.

A descriptor is checked when its ``SUBMIT`` is taken (Section 2.2). It
fails with status ``DESC_ERROR`` when any of the following holds:

* opcode is 4 or above;
* ``dst`` is not a multiple of 64;
* ``src0`` is not a multiple of 64;
* for MERGE, any of ``src1`` to ``src3`` is not a multiple of 64;
* for COUNT, ``qaddr`` is not a multiple of 64, or ``qcount`` is above
  ``QUERY_ENTRIES``.

Fields that an opcode does not use are not checked. A failed descriptor is
not dispatched. Its completion enters the completion queue at the
``ctrl_clk`` edge after the one at which the ``SUBMIT`` is taken, with a
result count and a cycle count of 0 and a PE number of 0.

1.3 Results
-----------

Result records are written to consecutive 32-byte slots from ``dst``.

The results of each operation are listed below.

=========  ==========================================================
Operation  Result records, in order
=========  ==========================================================
COUNT      one per query key, in query order: the query key and the
           number of input records whose key equals it
SUM        one per distinct key, in input order: the key and the sum of
           its values, modulo 2^64
MAX        one per distinct key, in input order: the key and its
           largest value
MERGE      every input record, in ascending key order
=========  ==========================================================

SUM and MAX treat the input as sorted. A new result starts at each record
whose key differs from the previous record's key, so unsorted input gives
one result for each run of equal keys. The last key is emitted at the end
of the input. Zero input records give zero results.

COUNT reads its query keys from ``qcount`` records at ``qaddr`` (the values
of those records are ignored). Equal query keys each get the full count.
``qcount`` of 0 gives zero results; the input is still read.

MERGE takes each run as sorted. When the heads of several runs hold equal
keys, the lowest-numbered run goes first, and records of one run keep their
input order. Unsorted runs are merged as they stand: the output is the
sequence that this rule gives, and its order is not checked.

1.4 Completion
--------------

Every accepted ``SUBMIT`` produces exactly one completion. The completion
fields are listed below.

========  ======  ======================================================
Field     Bits    Meaning
========  ======  ======================================================
tag       8       the descriptor's tag
pe        2       the PE that ran the task (0 for DESC_ERROR)
status    3       0 OK, 1 DESC_ERROR, 2 READ_ERROR, 3 WRITE_ERROR,
                  4 CORE_RESET
count     32      number of result records written; 0 for
                  DESC_ERROR and CORE_RESET
cycles    32      ``clk`` cycles from dispatch to completion (Section 5
                  of the plan); 0 for DESC_ERROR and CORE_RESET
========  ======  ======================================================

READ_ERROR means that at least one read response of the task was SLVERR or
DECERR. WRITE_ERROR means that at least one write response was, and no read
response was. A task with an error still runs to its end: it consumes every
beat that it requested and writes every result, whose contents are then
undefined. CORE_RESET reports a task that had been dispatched when ``rst_n``
was asserted (Section 6).

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

==============  ===  =====  ================================================
Port            Dir  Width  Meaning
==============  ===  =====  ================================================
clk             in   1      core clock, 1.0 GHz
rst_n           in   1      core reset, active low, synchronous to ``clk``
ctrl_clk        in   1      control clock, 500 MHz, ``clk`` divided by two
ctrl_rst_n      in   1      control reset, active low, synchronous to
                            ``ctrl_clk``
scan_en         in   1      scan shift enable
scan_in         in   51     scan chain inputs
scan_out        out  51     scan chain outputs
==============  ===  =====  ================================================

``ctrl_clk`` rises with every other rising edge of ``clk``. ``rst_n`` must be
held low for at least 16 ``clk`` cycles and ``ctrl_rst_n`` for at least 8
``ctrl_clk`` cycles. ``scan_en`` is 0 in functional operation. Scan chains 0
to 31 run through the PEs (chain ``8*k+i`` is chain ``i`` of ``u_pe<k>``),
chains 32 to 47 through the top's ``clk`` flops and chains 48 to 50 through
its ``ctrl_clk`` flops.

2.2 Control port
----------------

The control port is an AXI4-Lite subordinate on ``ctrl_clk``, reset by
``ctrl_rst_n``. It has a 12-bit address and 32-bit data.

The control port signals are listed below.

================  ===  =====  ============================================
Port              Dir  Width  Meaning
================  ===  =====  ============================================
s_axil_awaddr     in   12     write address
s_axil_awprot     in   3      ignored
s_axil_awvalid    in   1
s_axil_awready    out  1
s_axil_wdata      in   32
s_axil_wstrb      in   4      ignored: every write writes all 32 bits
s_axil_wvalid     in   1
s_axil_wready     out  1
s_axil_bresp      out  2      OKAY (0) or SLVERR (2)
s_axil_bvalid     out  1
s_axil_bready     in   1
s_axil_araddr     in   12     read address
s_axil_arprot     in   3      ignored
s_axil_arvalid    in   1
s_axil_arready    out  1
s_axil_rdata      out  32
s_axil_rresp      out  2      OKAY (0) or SLVERR (2)
s_axil_rvalid     out  1
s_axil_rready     in   1
irq               out  1      completion interrupt, level, high while
                              ``IRQ_ENABLE`` is set and the completion
                              queue is not empty
================  ===  =====  ============================================

The port handles one write and one read at a time. A write is taken at the
first ``ctrl_clk`` edge at which both its address and its data have
arrived, in either order or together, and the previous write's response
has been accepted. It changes its register, and its response becomes
valid, at the next edge. The address and data of the next write can be
accepted while that response is held (``s_axil_bready`` low). From the
first ``ctrl_clk`` edge that samples ``ctrl_rst_n`` low, and while it stays
low, every ready and valid output is low. Addresses are byte addresses of
32-bit registers; bits 1:0 are ignored. An address that names no register
reads 0 and answers SLVERR, and a write to it changes nothing and answers
SLVERR. A write to a read-only register answers SLVERR and changes nothing.

A read and a write can be in progress in the same cycle. A read whose
address is accepted at or before the edge at which a write is taken
returns the value from before the write, and one accepted later the value
after it. This includes the completion registers after ``CPL_POP`` and
``STATUS`` after ``SUBMIT``.

2.3 Buffer port
---------------

The buffer port is an AXI4 manager on ``clk``, reset by ``rst_n``, with
40-bit addresses, 512-bit data and 6-bit IDs. Signals that AXI4 lets a
manager leave out are left out and take their defaults: every transfer is
64 bytes (ARSIZE and AWSIZE 6), every burst is INCR, and every write is a
single beat (AWLEN 0, WLAST 1).

The buffer port signals are listed below.

================  ===  =====  ============================================
Port              Dir  Width  Meaning
================  ===  =====  ============================================
m_axi_arid        out  6      ``{2'b00, pe[1:0], run[1:0]}``
m_axi_araddr      out  40     64-byte aligned
m_axi_arlen       out  8      beats less one, 0 to 15
m_axi_arvalid     out  1
m_axi_arready     in   1
m_axi_rid         in   6
m_axi_rdata       in   512
m_axi_rresp       in   2
m_axi_rlast       in   1
m_axi_rvalid      in   1
m_axi_rready      out  1      high outside reset (see the rules below)
m_axi_awid        out  6      ``{4'b0000, pe[1:0]}``
m_axi_awaddr      out  40     64-byte aligned
m_axi_awvalid     out  1
m_axi_awready     in   1
m_axi_wdata       out  512
m_axi_wstrb       out  64     all ones, or one half for a lone record
m_axi_wvalid      out  1
m_axi_wready      in   1
m_axi_bid         in   6
m_axi_bresp       in   2
m_axi_bvalid      in   1
m_axi_bready      out  1      high outside reset (see the rules below)
================  ===  =====  ============================================

The engine follows these rules, which a checker on the port can hold it to:

* no read burst and no write crosses a 4 KB boundary;
* the beats of one read burst carry consecutive addresses from ARADDR;
* the engine offers each write's AW and W in the same cycle, and either
  may be accepted first;
* the memory may return read data of different IDs in any order and
  interleaved, and B responses of different IDs in any order;
* RRESP and BRESP values SLVERR (2) and DECERR (3) are errors; EXOKAY is
  taken as OKAY;
* every valid and ready output is low from the first ``clk`` edge that
  samples ``rst_n`` low until the second edge that samples it high, and
  ``m_axi_rready`` and ``m_axi_bready`` are high from then on.

The buffer controller shares ``rst_n`` as its ARESETn, so no transaction is
outstanding across a core reset.

3. Registers
============

3.1 Map
-------

Every register is 32 bits. Reset values apply after ``ctrl_rst_n``.

The register map is listed below.

=======  ==============  ====  =========  ==================================
Offset   Name            Type  Reset      Contents
=======  ==============  ====  =========  ==================================
0x000    ID              RO    see below  engine identifier and revision
0x004    CONFIG          RO    see below  sizes of this build
0x008    CONTROL         RW    0          [0] IRQ_ENABLE
0x00C    STATUS          RO    see below  queue levels and core state
0x040    DESC_CTRL       RW    0          [2:0] opcode, [7:4] qcount,
                                          [15:8] tag
0x044    DESC_DST_LO     RW    0          dst[31:0]
0x048    DESC_DST_HI     RW    0          [7:0] dst[39:32]
0x04C    DESC_QADDR_LO   RW    0          qaddr[31:0]
0x050    DESC_QADDR_HI   RW    0          [7:0] qaddr[39:32]
0x054    DESC_SRC0_LO    RW    0          src0[31:0]
0x058    DESC_SRC0_HI    RW    0          [7:0] src0[39:32]
0x05C    DESC_COUNT0     RW    0          [23:0] count0
0x060    DESC_SRC1_LO    RW    0          as run 0, at 0x054 + 12*run
0x064    DESC_SRC1_HI    RW    0
0x068    DESC_COUNT1     RW    0
0x06C    DESC_SRC2_LO    RW    0
0x070    DESC_SRC2_HI    RW    0
0x074    DESC_COUNT2     RW    0
0x078    DESC_SRC3_LO    RW    0
0x07C    DESC_SRC3_HI    RW    0
0x080    DESC_COUNT3     RW    0
0x084    SUBMIT          WO    n/a        any value: queue the descriptor
0x0C0    CPL_INFO        RO    0          [31] valid, [13:12] pe,
                                          [10:8] status, [7:0] tag
0x0C4    CPL_COUNT       RO    0          result count
0x0C8    CPL_CYCLES      RO    0          cycle count
0x0CC    CPL_POP         WO    n/a        any value: drop the head
=======  ==============  ====  =========  ==================================

Bits that a register does not list read 0 and are not stored. ``SUBMIT``
and ``CPL_POP`` read 0 and answer OKAY. ``ID`` reads 0x41450001.

``CONFIG`` reads ``[3:0]`` QUERY_ENTRIES, ``[7:4]`` the number of PEs (4),
``[11:8]`` the task queue depth (4) and ``[15:12]`` the completion queue
depth (8).

``STATUS`` reads ``[3:0]`` tasks queued and not dispatched (0 to 4),
``[7:4]`` completions waiting (0 to 8), ``[11:8]`` tasks outstanding (0 to
8), ``[15:12]`` one busy bit per PE, ``[16]`` CORE_RESET (the core domain is
in reset), ``[17]`` DRAINING (Section 6.2 of the plan) and ``[18]`` REJECTED
(the last ``SUBMIT`` was refused).

CORE_RESET reads 1 from the second ``clk`` edge that samples ``rst_n`` low
until the second edge that samples it high. DRAINING clears at the third
``clk`` edge after the one at which the last write response of the tasks
that were running at the control reset is accepted, or at the fourth edge
after the one at which the top samples the last of their end markers
(``wrreq_valid``), if that is later.

The descriptor registers keep their values after ``SUBMIT``, so a
descriptor that differs in one field needs one write and a ``SUBMIT``.

3.2 Queues and submission
-------------------------

A task is outstanding from the edge at which its ``SUBMIT`` is taken, if
the ``SUBMIT`` is not refused, until ``CPL_POP`` drops its completion. At
most 8 tasks are outstanding, and at most 4 of them wait in the task queue
for dispatch. The completion queue therefore never overflows.

A ``SUBMIT`` write is refused, with SLVERR and ``STATUS.REJECTED`` set,
when the task queue holds 4 tasks, when 8 tasks are outstanding, or while
``STATUS.DRAINING`` is set. A refused descriptor produces no completion.
An accepted one clears ``REJECTED`` and answers OKAY, including one that
fails its check (Section 1.2).

The completion queue is first in, first out. ``CPL_INFO``, ``CPL_COUNT``
and ``CPL_CYCLES`` show its head, and read 0 with ``valid`` clear when it is
empty. ``CPL_POP`` on an empty queue changes nothing and answers OKAY.

A completion from the core that enters the queue at the edge after the one
at which a ``SUBMIT`` is taken neither delays nor refuses that ``SUBMIT``.
When the descriptor fails its check, both completions enter at that edge,
the core's first.

3.3 Dispatch order
------------------

Tasks leave the task queue in the order of their ``SUBMIT`` writes. The task
at the head goes to the lowest-numbered PE that is free. A PE is free when
its ready output is high and it has not been given a task since its last
``done`` pulse. Completions enter the completion queue one per ``ctrl_clk``
cycle, in the order in which their tasks finish, which is not the submission
order and which the ports do not show. A task finishes in the ``ctrl_clk``
cycle in which its last write response is accepted. The order of completions
that wait to enter at the same time is free, as is the order of a task that
writes nothing against other completions.

4. PE ports
===========

``analytics_pe`` has one parameter, ``QUERY_ENTRIES`` (Section 2 of the
plan). Every port below is driven from a register and sampled into a
register on both sides of the boundary. No port uses a valid and ready
pair. A ``*_valid`` is a pulse of one ``clk`` cycle, sent only into room that
the receiver has reserved or that a credit stands for.

The PE ports are listed below.

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
clk                 in   1
rst_n               in   1      registered copy of the core reset
                                (see below)
scan_en             in   1
scan_in             in   8
scan_out            out  8
task_valid          in   1      pulse: a descriptor for this PE
task_opcode         in   2
task_qcount         in   4
task_dst            in   34     dst[39:6]
task_qaddr          in   34     qaddr[39:6]
task_src            in   136    src<r>[39:6] at bits 34*r+33:34*r
task_count          in   96     count<r> at bits 24*r+23:24*r
task_ready          out  1      level: the PE is out of reset and idle
done_valid          out  1      pulse: the task has ended and the PE is idle
rdreq_valid         out  1      pulse: a read burst request
rdreq_addr          out  34     beat address [39:6]
rdreq_beats         out  5      1 to 16
rdreq_run           out  2      run number (0 for query keys)
rdreq_credit        in   1      pulse: one request has left the top's FIFO
rddata_valid        in   1      pulse: one beat, at most one in 4 cycles
rddata_data         in   512
rddata_run          in   2      run of the request that the beat belongs to
rddata_error        in   1      the beat's RRESP was an error
wrreq_valid         out  1      pulse: one result record or end marker
wrreq_last          out  1      end marker: no record, data[31:0] holds the
                                result count and data[32] the read error
wrreq_addr          out  35     record address [39:5]
wrreq_data          out  256
wrreq_credit        in   1      pulse: one write buffer entry is free
==================  ===  =====  ============================================

``task_ready``, ``done_valid``, ``rdreq_valid`` and ``wrreq_valid`` are low
from the second ``clk`` edge that samples ``rst_n`` low, and ``wrreq_last``
from the third. The other ``rdreq_*`` and ``wrreq_*`` outputs are not reset.

The PE starts with ``RDREQ_CREDITS`` = 4 request credits and
``WRREQ_CREDITS`` = 8 write credits after reset. Each ``rdreq_valid`` takes
one request credit and each ``wrreq_valid`` one write credit. The top
returns each credit as a pulse once the entry is free. The PE keeps every
credit while it is idle and its clocks are gated.

Beats reach the PE in the order in which its requests were made, and the
beats of one request in address order. A beat carries two records; the
upper record of the last beat of an odd-length run is ignored.

``done_valid`` is high in the cycle after the end marker's
``wrreq_valid``, and ``task_ready`` rises at the edge that begins that
cycle. A ``task_valid`` pulse is sent only when ``task_ready`` is high and
the top has not sent a task since the PE's last ``done_valid``. A
``task_valid`` while the PE is busy or in reset breaks this rule and its
effect is undefined; the bench asserts that it never happens.
