======================
Capoeira-IPF interface
======================

1. Conventions
==============

This document gives what is seen at the ports and registers of level ``ipf``.
The behaviour behind them is in the Capoeira-IPF specification, whose section
numbers are cited below.

Every port is registered inside the block. A data input goes straight to a
flop. A valid, ready or credit input may pass the gates of its own handshake
first: a valid is ANDed with its ready, a retire also with its core's enable,
and a credit pulse with its link's active state. ``clk_phase`` goes to one
flop directly and to another through an inverter, and the test ports drive the
clock multiplexer, the clock gates and the scan multiplexers (section 5). An
output comes straight from a flop, except the following, whose sources are
still flops of the output's clock.

* ``coreC_retire_ready`` is its ready register ORed with the inverted enable
  of core c, then ANDed with the inverted reset of the ``clk`` domain. The
  core's enable is the AND of the register flops of CTRL.enable and
  CTRL.core_enable bit c (section 7.2), so the pin follows a new enable in
  the first cycle in which the register holds it.
* ``coreC_miss_ready`` has no register of its own: it is the inverted reset of
  the ``clk`` domain, whose source is the domain's reset synchronizer.
* ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` pass one AND gate with the inverted reset of the ``axi_clk``
  domain after their register.

Data outputs are not reset and are meaningful only with their valid.

The timing budget of a port is the delay outside the block, counted from the
mean clock arrival at the registers of the port's clock (macros aside), as the
sign-off constraints measure it on the clock tree. An input arrives that long after the
clock edge, and an output must be valid that long before the next edge. The
budgets hold in mode ``func``. In mode ``shift`` every port has 4.0 ns. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

A valid/ready transfer happens at a clock edge that samples both high. No
ready output depends on the valid of the same cycle. A valid may be dropped
before it is accepted. Edges named a, a+1, b and so on are those of the
specification, section 11.1.

2. Core ports
=============

Each core c, from 0 to 3, has the ports below with prefix ``coreC_``, on the
west edge.

===========================  ===  =====  =======  ======  ======================================================
Port                         Dir  Width  Clock    Budget  Meaning
===========================  ===  =====  =======  ======  ======================================================
``coreC_retire_valid``       in   1      clk      400 ps  a retired block address is offered
``coreC_retire_ready``       out  1      clk      400 ps  the block accepts a retire
``coreC_retire_addr``        in   58     clk      400 ps  retired block address (byte address >> 6)
``coreC_miss_valid``         in   1      clk      400 ps  a fetch miss is offered
``coreC_miss_ready``         out  1      clk      400 ps  the block accepts a miss
``coreC_miss_addr``          in   58     clk      400 ps  missed block address
``coreC_prefetch_valid``     out  1      clk      400 ps  one prefetch, sent only while a credit is held
``coreC_prefetch_addr``      out  58     clk      400 ps  prefetched block address
``coreC_prefetch_credit``    in   1      clk      400 ps  one-cycle pulse, the core grants one credit
``coreC_link_up``            out  1      clk      400 ps  the block side of the prefetch link is up
``coreC_peer_up``            in   1      clk      400 ps  the core side of the prefetch link is up
===========================  ===  =====  =======  ======  ======================================================

2.1 Retire and miss channels
----------------------------

Outside reset, ``coreC_miss_ready`` is high, and ``coreC_retire_ready`` is high
unless the core is enabled and both its line registers hold closed lines
(the specification, section 5.1, gives the exact cycles, which include the
first cycle after a register is freed). After a reset of the ``clk`` domain
both rise at edge b+1, so a transfer offered in the first
cycle after the reset is accepted at edge b+2. Retires and misses of a
core are independent channels. Each accepted retire and miss counts in
RETIRES[c] and MISSES[c], also while the core is disabled.

2.2 Prefetch link
-----------------

``coreC_link_up`` is high while the ``clk`` domain is out of reset. It falls at
edge a+2 and rises at edge b+2. The block registers ``coreC_peer_up``, and the
link is active in a cycle when ``coreC_link_up`` is high and the edge before
sampled ``coreC_peer_up`` high.

The rules of the link are as follows.

* The block counts credits from 0 to 15. A credit pulse in an active cycle adds
  one, a prefetch sent takes one, and both in one cycle leave the count
  unchanged. Pulses in cycles that are not active are ignored.
* A core grants credits only in cycles in which it sees ``coreC_link_up`` high
  and its own ``coreC_peer_up`` has been high since the cycle before. Each time
  the link becomes active, the core grants its credits afresh, at most 15
  outstanding (granted minus prefetches received). A credit beyond 15 is a
  protocol error, and the count saturates at 15.
* While the link is not active the count is zero, the prefetch queue is
  emptied and candidates that reach it are discarded, and
  ``coreC_prefetch_valid`` is low. A prefetch can still show in the cycle after
  the edge that samples ``coreC_peer_up`` low, and the core ignores
  ``coreC_prefetch_valid`` while its ``coreC_peer_up`` is low.
* Prefetches carry no response. Each core's prefetches leave in the order of
  its queue.
* A peer (a core here, or the cache in section 3) registers ``link_up``, the
  requests and the returns once, with no further pipeline flop on these nets,
  and acts on that register. It keeps its own ``peer_up`` low for at least
  3 cycles whenever it lowers it. With one flop on each side, a side that is
  low for 3 edges is seen low by the other side before either grants credits
  again. A second flop on a wire needs 5 edges, and the minimum ``rst_n``
  length of the Capoeira-IPF specification, section 11.5, would then no longer
  cover it (the credit link model of its section 16 shows a credit of an
  earlier session counted twice).

3. Cache port
=============

The cache port is on the east edge. Its ports are listed below.

=====================  ===  =====  =======  ======  =========================================================
Port                   Dir  Width  Clock    Budget  Meaning
=====================  ===  =====  =======  ======  =========================================================
``cache_req_valid``    out  1      clk      500 ps  one request this cycle
``cache_req``          out  64     clk      500 ps  request, format below
``cache_wdata``        out  512    clk      500 ps  line data of a write
``cache_req_credit``   in   1      clk      500 ps  one-cycle pulse, the cache grants one request credit
``cache_rsp_valid``    in   1      clk      500 ps  one read return
``cache_rsp_tag``      in   5      clk      500 ps  tag of the read that it answers
``cache_rsp_data``     in   512    clk      500 ps  line data of the return
``cache_link_up``      out  1      clk      500 ps  the block side of the cache link is up
``cache_peer_up``      in   1      clk      500 ps  the cache side of the cache link is up
=====================  ===  =====  =======  ======  =========================================================

The request is laid out as follows.

==========  ============  =====================================================
Bits        Field         Meaning
==========  ============  =====================================================
[63]        opcode        1 for a write, 0 for a read
[62:58]     tag           tag of a read, 0 for a write
[57:0]      line address  HIST_BASE[c] + (pointer mod 2^HIST_SIZE), modulo 2^58
==========  ============  =====================================================

A write carries one history line on ``cache_wdata`` in the format of the
specification, section 3.2. Every line of core c carries core c in its header,
and its address is the one computed from its header pointer. The lines of one
core take consecutive pointers in the order in which they close.

3.1 Credits and tags
--------------------

``cache_link_up``, ``cache_peer_up`` and the active link follow the rules of
section 2.2, with ``cache_peer_up`` in place of ``coreC_peer_up``. The block
sends a request only in an active cycle and only while it holds a credit. It
counts request credits from 0 to 31. A credit pulse in an active cycle adds
one, a request takes one, and both in one cycle leave the count unchanged. The
cache grants at most 16 credits outstanding (granted minus requests received)
and grants them afresh each time the link becomes active.

A read takes a tag from 0 to 7 that no outstanding read holds, so bits [4:3]
of the tag are 0 in every read. At most eight reads are outstanding. The
cache returns each read once, in any order and after any delay, with
``cache_rsp_tag`` equal to the read's tag, at most one return per cycle.
Returns take no credit. A return whose tag is not outstanding is ignored, and
so is every return with a tag from 8 to 31.

3.2 Obligations of the cache
----------------------------

* Requests to one line address are served in the order received, so a read
  that follows a write of the same address returns the written line. Requests
  to different addresses may be served in any order.
* A line address that has never been written returns any data. The header
  check discards it unless it matches.
* When the cache sees ``cache_link_up`` low, or lowers ``cache_peer_up``, it
  drops every read that it has not answered and every credit that it has
  granted. A write received before that may be performed or dropped.
* The cache ignores ``cache_req_valid`` while its ``cache_peer_up`` is low. A
  request can still show in the cycle after the edge that samples
  ``cache_peer_up`` low.

4. Response bus
===============

The neighbouring cache slice's response bus passes through two flop stages
with no logic and no reset. The value that ``bus_in`` holds at edge n is on
``bus_out`` from edge n+1 to edge n+2, so the next slice samples it at edge
n+2, two cycles later. This holds through any reset, in mode ``func``. In mode
``shift`` the stages are part of the scan chains.

=================  ===  =====  =====  ======  ================================
Port               Dir  Width  Clock  Budget  Meaning
=================  ===  =====  =====  ======  ================================
``bus_in``         in   288    clk    550 ps  response bus from the north
``bus_out``        out  288    clk    550 ps  response bus to the south
=================  ===  =====  =====  ======  ================================

5. Clock, reset and test ports
==============================

The clock, reset and test ports are listed below. The budgets given for the
test ports apply in mode ``shift``. In mode ``func``, ``scan_mode`` and
``scan_en`` are 0, and ``scan_in`` and ``scan_out`` have 400 ps.

===============  ===  =====  ======  ==============  ==========================================
Port             Dir  Width  Clock   Budget          Meaning
===============  ===  =====  ======  ==============  ==========================================
``clk``          in   1      \-      \-              core clock, 1.0 GHz, middle of the west edge
``clk_phase``    in   1      clk     400 ps          level of the chip's AXI clock, 1 in the
                                                     ``clk`` cycle after it rose (specification,
                                                     section 13.1)
``rst_n``        in   1      async   1.0 ns max      ``clk`` domain reset, active low
``rst_axi_n``    in   1      async   1.0 ns max      ``axi_clk`` domain reset, active low, south
``scan_mode``    in   1      clk     4.0 ns          test mode, selects ``clk`` for ``axi_clk``
``scan_en``      in   1      clk     4.0 ns          scan shift enable, test enable of the clock
                                                     gates
``scan_in``      in   16     clk     4.0 ns          scan chain inputs
``scan_out``     out  16     clk     4.0 ns          scan chain outputs, constant 0 in the RTL
===============  ===  =====  ======  ==============  ==========================================

The budget of a reset is the maximum delay from the port to its synchronizer.
The minimum reset lengths are in the specification, section 11.5. Both clocks
must run while a reset is low.

6. AXI4-Lite slave
==================

The AXI4-Lite slave is on the south edge, on ``axi_clk``. ``axi_clk`` rises at the same ``clk`` edges as the chip's AXI clock, so
the AXI outputs change only at ``clk`` edges after which ``clk_phase`` is 1.
There are no protection signals. The ports are as follows.

=================  ===  =====  =======  ======  ===============================================
Port               Dir  Width  Clock    Budget  Meaning
=================  ===  =====  =======  ======  ===============================================
``axi_awvalid``    in   1      axi_clk  900 ps  write address valid
``axi_awready``    out  1      axi_clk  900 ps  write address ready
``axi_awaddr``     in   12     axi_clk  900 ps  write byte address
``axi_wvalid``     in   1      axi_clk  900 ps  write data valid
``axi_wready``     out  1      axi_clk  900 ps  write data ready
``axi_wdata``      in   32     axi_clk  900 ps  write data
``axi_wstrb``      in   4      axi_clk  900 ps  byte strobes of the write data
``axi_bvalid``     out  1      axi_clk  900 ps  write response valid
``axi_bready``     in   1      axi_clk  900 ps  write response ready
``axi_bresp``      out  2      axi_clk  900 ps  write response, OKAY (0) or SLVERR (2)
``axi_arvalid``    in   1      axi_clk  900 ps  read address valid
``axi_arready``    out  1      axi_clk  900 ps  read address ready
``axi_araddr``     in   12     axi_clk  900 ps  read byte address
``axi_rvalid``     out  1      axi_clk  900 ps  read data valid
``axi_rready``     in   1      axi_clk  900 ps  read data ready
``axi_rdata``      out  32     axi_clk  900 ps  read data
``axi_rresp``      out  2      axi_clk  900 ps  read response, OKAY (0) or SLVERR (2)
=================  ===  =====  =======  ======  ===============================================

6.1 Transactions
----------------

The slave performs one transaction at a time. Write address and write data are
taken independently into holding registers. A write is ready to start at the
later of its AW and W transfers, and a read at its AR transfer. Transactions
start in that order, and a write starts before a read that is ready at the same
edge. Transactions are answered in the order in which they start. Readies may
be low at any time.

The access is passed to the ``clk`` domain and performed there once. Outside
reset the response follows within 16 ``axi_clk`` cycles of the start, and the
response valid then stays high until it is accepted.

6.2 Responses
-------------

The response is OKAY, or SLVERR for any of the following:

* an address outside the register map, where a read returns 0;
* a write to a read-only register, which has no effect;
* a ``clk`` domain in reset (section 9.8), where a read returns 0 and a write
  has no effect.

Address bits [1:0] are ignored. ``axi_wstrb`` enables each byte of a write,
and a byte with its strobe low keeps its value. A write to a read-write
register with no strobe set is answered OKAY and changes nothing.

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide. Bits not listed read 0 and ignore writes. The
map is as follows, with c the core number from 0 to 3.

==========  ===================  ======  ===========  ==================================
Address     Name                 Access  Reset        Contents
==========  ===================  ======  ===========  ==================================
0x000       ID                   RO      0x4950_4601  identification
0x004       CTRL                 RW      0x0000_00F1  enables and flush
0x008       STATUS               RO      \-           link and queue state
0x00C       TIMEOUT              RW      0x0000_0400  line timeout
0x010       LOOKAHEAD            RW      0x0000_0008  records expanded ahead
0x014       HIST_SIZE            RW      0x0000_000C  log2 lines per history region
0x020 + 8c  HIST_BASE_LO[c]      RW      0x0000_0000  history region base [31:0]
0x024 + 8c  HIST_BASE_HI[c]      RW      0x0000_0000  history region base [57:32]
0x100 + 4c  RETIRES[c]           RO      0x0000_0000  event counter
0x110 + 4c  MISSES[c]            RO      0x0000_0000  event counter
0x120 + 4c  PREFETCHES[c]        RO      0x0000_0000  event counter
0x130       LINES_WRITTEN        RO      0x0000_0000  event counter
0x134       LINES_DROPPED        RO      0x0000_0000  event counter
0x138       READS                RO      0x0000_0000  event counter
0x13C       LINE_CACHE_HITS      RO      0x0000_0000  event counter
0x140       DUPLICATES           RO      0x0000_0000  event counter
0x144       INDEX_DROPS          RO      0x0000_0000  event counter
==========  ===================  ======  ===========  ==================================

Every other address is unmapped. Every register is in the ``clk`` domain and
returns to its reset value with a reset of that domain.

7.2 Control and configuration
-----------------------------

The fields of the control and configuration registers are as follows.

==============  =======  ===========  ======================================================
Register        Bits     Field        Meaning
==============  =======  ===========  ======================================================
ID              [31:0]   id           0x4950_4601
CTRL            [0]      enable       global enable of recording and replay
CTRL            [7:4]    core_enable  enable of core c in bit 4+c
CTRL            [8]      flush        write 1 to flush (specification, section 4), reads 0
STATUS          [0]      cache_link   the cache link is active
STATUS          [7:4]    core_link    the prefetch link of core c is active, in bit 4+c
STATUS          [15:8]   queued       lines queued in the write buffer, all cores, 0 to 65
STATUS          [16]     running      the ``clk`` domain is out of reset
TIMEOUT         [15:0]   cycles       line timeout in ``clk`` cycles, 0 disables it
LOOKAHEAD       [3:0]    records      records expanded ahead, 1 to 15. A write of 0 is
                                      stored and read as 1.
HIST_SIZE       [4:0]    log2_lines   log2 of the lines in each core's region. A write is
                                      clamped to 4 to 20, and the clamped value is read.
HIST_BASE_LO    [31:0]   base         bits [31:0] of the region's base line address
HIST_BASE_HI    [25:0]   base         bits [57:32] of the region's base line address
==============  =======  ===========  ======================================================

A core is enabled when CTRL.enable and its CTRL.core_enable bit are both 1. The
effect of disabling a core, and when HIST_BASE and HIST_SIZE may be changed,
are given in the specification, section 10. A new value of CTRL.enable,
CTRL.core_enable, TIMEOUT or LOOKAHEAD applies from the cycle in which it is
written, the first cycle in which the register holds it. A retire takes the
enables of the cycle in which it is accepted, and a miss those of the cycle
after, in which it is matched and looked up. A read of STATUS that is answered always
has ``running`` at 1, since a read during a reset of the ``clk`` domain is
answered with SLVERR and 0.

7.3 Event counters
------------------

The counters are 32 bits wide and wrap. Each adds, every cycle, the number of
its events in that cycle. A write to a counter is answered with SLVERR.

===================  =========  ===============================================================
Counter              Per cycle  Event
===================  =========  ===============================================================
RETIRES[c]           0 to 1     retire accepted at core port c
MISSES[c]            0 to 1     miss accepted at core port c
PREFETCHES[c]        0 to 1     prefetch sent to core c
LINES_WRITTEN        0 to 1     write request sent
LINES_DROPPED        0 to 72    line dropped while the cache link is not active, from a line
                                register, a queue or the staging register, or as it closes
READS                0 to 1     read request sent
LINE_CACHE_HITS      0 to 1     line cache read that hits, for a new stream or a next line
DUPLICATES           0 to 4     candidate dropped by the duplicate filter
INDEX_DROPS          0 to 4     one per core and cycle for an index write of the core that
                                found its queue full or an index tag hit that found the
                                core's new-stream slot busy; when both happen in one cycle
                                the second is counted one cycle later
===================  =========  ===============================================================

A read returns the count before the events of the cycle in which the access is
performed. Counters are compared by a testbench at quiet points.

8. Ports in reset
=================

The outputs behave as below while a domain is in reset. Edges a and b are
``clk`` edges for a reset of the ``clk`` domain. For a reset of the ``axi_clk``
domain they are ``axi_clk`` edges, named a' and b' below. Every control output
is known, 0 or 1, before the reset has been low for its minimum length.

==============================================  ================================  ============================
Outputs                                         Reset of the ``clk`` domain       Reset of the ``axi_clk``
                                                                                  domain
==============================================  ================================  ============================
``coreC_retire_ready``, ``coreC_miss_ready``    low from edge a+1 to edge b+1     unaffected
``coreC_prefetch_valid``, ``cache_req_valid``   low from edge a+2 until the link  unaffected
                                                is active and a credit is held
``coreC_link_up``, ``cache_link_up``            low from edge a+2 to edge b+2     unaffected
``axi_awready``, ``axi_wready``,                unaffected, requests answered     low from edge a'+1 to edge
``axi_arready``, ``axi_bvalid``,                with SLVERR                       b'+1
``axi_rvalid``
``bus_out``                                     ``bus_in`` two cycles late        ``bus_in`` two cycles late
data outputs                                    not reset                         not reset
==============================================  ================================  ============================

The first transfer after a reset can be accepted at edge b+2 (b'+2). The
outputs of the ``axi_clk`` domain are gated by its own reset only.

9. Requests that meet
=====================

The cases below are those in which requests can meet on one address or
resource. Each gives the outcome, or states that the order is free.

9.1 Two engines on one block
----------------------------

The two engines of a core can offer the same block. The engine arbiter takes
one candidate per core and cycle, round robin between the engines, so the
duplicate filter sees them in different cycles. The second is dropped and
counted in DUPLICATES while the first is still among the 16 newest entries.
With four inserts per cycle an entry lasts at least four cycles. The filter is
keyed on {core, block}, so the same block offered for two cores passes for
both. All lookups of one cycle see the entries as they stood at its start.

9.2 A write and a read of one history line
------------------------------------------

A read of (core, pointer) is held until the write of that line has left the
block, and reads behind it wait. The read therefore reaches the cache after
the write, and the cache returns the new line (section 3.2). A read sent before
the line closes is stale, and its return is discarded.

9.3 Two writes to one region slot
---------------------------------

When lines of one core that share a region slot are in the block together,
their writes leave in pointer order, so the slot ends with the newer line.
Writes to different slots leave in any order.

9.4 Index read and write on one bank
------------------------------------

A bank is never read and written in one cycle. A lookup reads the copy of its
core that is not being written. An index write reaches the two copies in two
different cycles, so a lookup of the same trigger in the cycle of the write or
the one after may or may not find the new entry.

9.5 Fill, read and invalidate on the line cache
-----------------------------------------------

A fill and a read in one cycle: the fill is made and the read is not. The
read, an engine's next line or a new stream's line, is made in a later cycle,
and nothing is dropped. The port serves, in this order: a fill, a read
displaced by a return that takes the staging register, the new streams of the
cores in round robin order, and the engines' next-line reads in round robin
order. A read that loses tries again in every cycle. A read after a
fill of the same line hits. A hit decided in the cycle of an invalidate of the
same set and tag is a miss, and a fill in the cycle of an invalidate of its own
line is stored invalid.

9.6 AXI write and read of one register
--------------------------------------

A read that starts after a write to the same register returns the written
value, as stored (a flush bit reads 0, LOOKAHEAD 0 reads 1, HIST_SIZE is
clamped). A read that starts before the write returns the old value. A write
and a read that are ready at the same edge start in that order (section 6.1). A
CTRL write with flush at 1 and a retire accepted in the same cycle: the retire's
record goes to the flushed line or to the next one, and either is correct.

9.7 A credit returned and used in one cycle
-------------------------------------------

On both kinds of link, a credit pulse and a transfer in one cycle leave the
count unchanged. A transfer in a cycle needs a count of at least one at the
start of that cycle, so a credit at a count of zero can be used from a later
cycle.

9.8 Reset of the clk domain with an AXI request pending
-------------------------------------------------------

While the ``clk`` domain is in reset, every AXI request that has started, or
starts, is answered with SLVERR, once, and has no effect. A request that the
``clk`` domain performed before its reset is answered normally. A request that
starts in the cycle in which the reset begins or ends gets one of the two
outcomes, either a normal response with its effect or SLVERR with none, and
the choice is free.

9.9 Reset of the axi_clk domain with an AXI request pending
-----------------------------------------------------------

The transaction is dropped with no response, since the master is reset with
it. A write that had passed to the ``clk`` domain may or may not take effect.
No new request reaches the ``clk`` domain until the ``axi_clk`` domain leaves
reset.

9.10 Link changes with traffic in flight
----------------------------------------

``coreC_peer_up`` or ``coreC_link_up`` falls with prefetches queued: the
credits and the queue are cleared and the prefetches are lost. The engines go
on and take up again when the link is active and credits arrive. Misses and
retires of the core are unaffected.

``cache_peer_up`` or ``cache_link_up`` falls with writes and reads in flight:
the block drops its closed, queued and staged lines and counts them, forgets
its outstanding reads and frees all tags, zeroes its credits and ignores
returns. Engines waiting for a read end their streams. A write already sent may
or may not be performed by the cache. When the link is active again the cache
grants credits afresh and the block sends only lines that close from then on.

A reset of the ``clk`` domain lowers both kinds of ``link_up`` at edge a+2 and
brings them up at edge b+2, with the same outcome.
