==========================
Capoeira-IPF specification
==========================

1. Design
=========

Capoeira-IPF is the instruction prefetch engine of one four-core cluster. It
records the block addresses that each core retires, packs them into 512-bit
history lines and writes the lines to a circular region of the last-level cache
that belongs to the core. When a fetch miss of a core hits the start of a
recorded stream, the block reads the stream back and replays it to that core as
prefetches, ahead of fetch. The chip carries 32 of these blocks, one beside
each cluster's slice of the last-level cache.

Addresses are block addresses of 58 bits (a byte address shifted right by 6).
Each of the four core ports carries a retire channel and a miss channel, both
valid/ready at one address per cycle, and a prefetch channel that runs on
credits from the core. The cache port is a credit link with a 64-bit request, a
512-bit write and a 512-bit read return. An AXI4-Lite slave on a 500 MHz clock
gives access to control, configuration and event counters. The 288-bit
response bus of the neighbouring cache slice passes north to south through two
flop stages inside the block and is not otherwise touched.

The block is one level, ``ipf``, closed flat on ASAP7 at 1.0 GHz at the SS
corner (0.63 V, 100 C). It holds about 86,500 instances at synthesis, the
planned size of section 2.1, and 12 SRAM macros.
Ports and registers are specified in the Capoeira-IPF interface, which is part
of this specification.

2. Units and data flow
======================

2.1 Units
---------

The block contains the units below. The cell counts are those of the first
synthesis at ``DEPTH`` 4 (run synthesis-depth, section 2), which replaced the
plan's estimates. Each count covers every instance of the unit, and macros are
counted apart.

=================================  =========  ===========  ==========  =============================================================
Unit                               Instances  Cells, plan  Cells,      Function
                                              estimate     synthesis
=================================  =========  ===========  ==========  =============================================================
Core port                          4          1,200        732         port registers of the retire, miss and prefetch channels
Retire compactor                   4          2,400        3,496       folds retired blocks into records
Line assembly                      1          8,000        4,923       two line registers per core, close and flush control
Write buffer                       1          (above)      7,046       16-line queue per core, write-out
Index table                        1          3,000        3,199       eight banks, hash of a trigger to a partial tag and a pointer
History line cache                 1          4,700        6,053       64 lines, tags in flops, direct mapped on the pointer
Miss control                       4          (below)      840         index lookup and new-stream slot of each core
Replay engine                      8          32,000       17,998      two per core, record window, line register, match and
                                                                       advance, footprint expansion
Engine arbiter and prefetch queue  4          2,000        4,002       one candidate per core and cycle, output queue, link credits
Duplicate filter                   1          6,800        3,969       16 entries of {core, block}, four lookups and inserts per
                                                                       cycle
Cache port                         1          2,500        9,157       request arbiter, request credits, read table, returns
AXI4-Lite slave and registers      1          2,000        4,117       front end on ``axi_clk``, registers and counters on ``clk``
Response bus stages                1          600          864         two 288-bit flop stages, no logic, no reset
Clock and reset wrappers           \-         100          105         divider, test clock mux, clock gates, two reset synchronizers
Replay side interconnect           1          \-           13,846      line and address multiplexers between the replay units
Top-level interconnect             1          \-           6,145       multiplexers and gating between the top-level units
=================================  =========  ===========  ==========  =============================================================

The sizing parameter ``DEPTH`` is the number of records in each engine's
window, from 4 to 8. Every depth synthesized to between 86,500 and 97,700
instances, so ``DEPTH`` is 4, the value nearest the 50,000 instances that
the requirements estimated. No rate in section 12 depends on it.

The planned size of the block is that of the first synthesis at depth 4:
86,504 instances, which are 86,492 cells and 12 macros, with 23,157
registers. The estimate of 50,000 instances was made before any synthesis
and was short mainly on registers. The kit's flops that synthesis may use
have an inverted output and no enable, so a register that holds its value
costs a flop, a load multiplexer and an inverter. About 18,500 of the cells
are inverters. The interconnect between the units, which the estimate left
out, adds about 20,000 cells. The design is neither padded nor cut to meet
the old figure, and later counts are compared with the planned size.

2.2 Memories
------------

The 12 SRAMs are the kit's single-port macros, each behind a wrapper
(``ipf_sram_64x256`` and ``ipf_sram_256x34``). Each pair of 64x256 macros is
accessed together as one 512-bit word. The macros have a typical view only, so
their timing is derated by 10% and figures that rest on them are estimates.

==================================================  ===============  =============  ============================================
Instances                                           Macro            Size (um)      Use and accesses per cycle
==================================================  ===============  =============  ============================================
``u_write_buffer_ram0``, ``u_write_buffer_ram1``    fakeram7_64x256  33.25 x 46.80  write buffer, rows 16c to 16c+15 for core c,
                                                                                    one write or one read
``u_line_cache_ram0``, ``u_line_cache_ram1``        fakeram7_64x256  33.25 x 46.80  line cache, one fill or one read
``u_index_bank0`` to ``u_index_bank7``              fakeram7_256x34  8.93 x 42.00   index table, one read or one write per bank
==================================================  ===============  =============  ============================================

2.3 Data flow
-------------

On the record side, each core's retire compactor turns retired blocks into
records (section 3). Line assembly packs seven records into a line, closes it
(section 4), writes an index entry for it and sends it to the cache through the
write buffer and the cache port (section 5).

On the replay side, each miss goes to the two replay engines of its core. A
miss that an engine matches advances that engine. A miss that no engine
matches looks up the index (section 6) and the line cache (section 7) and
starts a new stream in one of the core's engines (section 8). Engines expand
their records into candidate blocks, which pass an arbiter, the duplicate
filter and a prefetch queue to the core's prefetch channel (section 9). Engines
fetch the following lines of their stream from the line cache or from the
cache.

3. Records and history lines
============================

3.1 Records
-----------

A record describes a short run of retired blocks. Its format is as follows.

========  ============  =====================================================
Bits      Field         Meaning
========  ============  =====================================================
[57:0]    trigger T     block that opened the record
[65:58]   footprint F   F[j] = 1 when block T+1+j was retired while open
========  ============  =====================================================

Each core has one compactor with at most one open record (T, F). A retire of
block A is handled as follows, with A-T taken as an unsigned difference modulo
2^58:

* With no open record, A opens one with T = A and F = 0.
* A = T leaves the record unchanged.
* 1 <= A-T <= 8 sets F[A-T-1]. A bit already set stays set.
* Any other A emits the open record to line assembly and opens a new record
  with T = A and F = 0.

A compactor emits at most one record per cycle. Retires that are accepted while
the core is disabled (section 10) are discarded and touch no record.

3.2 Lines
---------

A history line holds up to seven records of one core, in the order in which
they were emitted, and a header. Its 512 bits are laid out as follows.

==================  ============  ==========================================
Bits                Field         Meaning
==================  ============  ==========================================
[66i+65:66i]        record i      i = 0 to 6, unused slots are zero
[481:462]           pointer       20-bit pointer of the line
[483:482]           core          core number, 0 to 3
[486:484]           count         number of records, 1 to 7
[511:487]           \-            zero
==================  ============  ==========================================

A line read back is used only when its core and pointer fields equal the core
and pointer that it was fetched for and its count is not zero (the header
check). Only its first ``count`` records are used, so an all-zero line is
never used.

3.3 Pointers and history regions
--------------------------------

Each core has a 20-bit write pointer ``wp``, which is zero after reset. A line
takes the current ``wp`` as its pointer when it closes, and ``wp`` then
increments modulo 2^20. Pointers are taken at close, also by lines that are
later dropped (section 5.4).

The history region of core c holds 2^HIST_SIZE lines from line address
HIST_BASE[c]. A line with pointer P is written to line address
HIST_BASE[c] + (P mod 2^HIST_SIZE), a 58-bit sum modulo 2^58. P mod
2^HIST_SIZE is the line's region slot. A slot is rewritten every 2^HIST_SIZE
lines of its core, and the line left in it from an earlier lap carries another
pointer, so it fails the header check. Only a line written 2^20 lines earlier
carries the same pointer. It is real history of the same core and is replayed
as such.

4. Line close and flush
=======================

Line assembly keeps, per core, one open line in one of the core's two line
registers. Emitted records enter the open line in order. The open line closes
for one of the reasons below.

============  ===============================================================
Reason        Rule
============  ===============================================================
full          the seventh record enters the line
timeout       TIMEOUT cycles have passed since the last accepted retire of the
              core while it holds an open record or a line with records. The
              open record is emitted and the line closes.
flush         a write of 1 to CTRL.flush emits the open record of every core and
              closes every open line that then holds a record
reset         a reset of the ``clk`` domain discards the open line and the open
              record
============  ===============================================================

A line with no record never closes. The timeout counts ``clk`` cycles from the
edge that accepted the core's last retire and is compared every cycle with the
current value of TIMEOUT. Cycles in which a record of the core waits in the
compactor for room in its line registers (a stall, section 5.1) are not
counted. While no record waits the count goes on, also while
``coreC_retire_ready`` is low. So while both line registers of a core hold
closed lines, the timeout still emits its open record, which closes its line
and waits for room as any record does. A retire accepted TIMEOUT edges after
the last one still joins the open line. A TIMEOUT of 0 disables it. Retires
discarded by a disabled core do not restart the count, so the open line of a
core that is disabled closes by timeout or flush.

At close, the line takes its pointer (section 3.3) and its header, and line
assembly sends two messages to the replay side in the same cycle:

* an index write of (core, trigger of record 0, pointer), section 6;
* a line cache invalidate of (core, pointer), section 7.

The closed line then waits in its line register for the cache port, and the
next record of the core goes into the core's other line register.

5. Write buffer and cache requests
==================================

5.1 Line registers and queues
-----------------------------

Each core has two 512-bit line registers, used alternately, one assembling and
one closed and waiting. Each core also has a queue of 16 lines in the write
buffer, in rows 16c to 16c+15.

A closed line goes straight to the cache (bypass) when it wins a request slot.
It is offered from the second cycle after it closes, once its slot hold
(section 5.2) is known. A closed line that finds no request credit is written
into its core's queue if the queue has room, and its line register is then
free. A line that waits for its slot hold stays in its line register and is
never queued, so that no line passes through the buffer twice. The
write buffer makes one access per cycle, either the write of a closed line or
the read of a queued line, and writes come first. A line read out of the buffer
frees its row and is held in the 512-bit write staging register until it is
sent, and it counts as queued until then. A closed line that finds its queue
full stays in its line register.

While the core is enabled, ``coreC_retire_ready`` is low in each cycle that
follows one in which the core's other line register held a closed line and
its current line was closed or closed in that cycle. It is therefore low
while both line registers hold closed lines and in the first cycle after one
of them is freed. A record that the compactor emits while both hold closed
lines waits in the compactor until one is free: the compactor stalls. A
retire that reaches the core's port register during a stall waits there
until the stall ends. No accepted retire is lost by a stall. The retire that
waits in the port register through a stall keeps the enables of the cycle in
which it was accepted, and a flush written during the stall closes the line
after that retire's record.

Four cores at one single-block record per cycle close 4/7 line per cycle. A
buffer that both wrote and read every line would need 8/7 accesses per cycle,
which is why closed lines bypass the buffer whenever a request slot is free and
queued lines drain in cycles with no buffer write.

5.2 Request priority
--------------------

The cache port sends at most one request per cycle, and only with a request
credit (section 5.4). In each such cycle the request is chosen by the first
rule that applies:

1. Share. While any line is queued, one write in eight is the oldest queued
   line over all cores, by buffer entry. A counter counts the writes sent since
   the last write of a queued line, and once it has reached seven the oldest
   queued line is sent as soon as it is in the staging register.
2. Bypass. A closed line in a line register, round robin over the cores. A
   closed line waits while an older line of its core with the same region slot
   is queued or held in the write staging register, so that the slot is
   written in pointer order.
3. Drain. The queued line that entered the buffer first, over all cores, read
   out in a cycle with no buffer write.
4. Reads, in the order in which they were requested (section 5.3).

Queued lines leave in the order in which they entered the buffer. For
each core and region slot, writes leave in pointer order. Between different
slots, a newer line of a core can be written before an older one.

5.3 Reads of history lines
--------------------------

Engines request history lines by core and pointer (section 8). A read of
(core, P) goes to the line address of section 3.3 and is held while a line of
that core with pointer P is in a line register, queued, or in the staging
register, so that a line is never fetched before its write has left the block.
A held read waits at the head of the read channel, and reads behind it wait
too.

A read sent to the cache before the close of a line with the same core and
pointer is marked stale in the read table. A read granted in the cycle in which
such a line closes is stale from the start. A stale return is discarded, with no
line cache fill and no engine load, and it ends the stream of the engine that
waited for it.

5.4 Cache link
--------------

The block raises ``cache_link_up`` one cycle after the ``clk`` domain leaves
reset. The link is active while ``cache_link_up`` and the registered
``cache_peer_up`` are both high. Request credits are counted in the block, with
the rules of the Capoeira-IPF interface, section 3.1.

A read takes the lowest free tag from 0 to 7 when it is sent. A return is registered
at the port, its tag is looked up in the read table in the next cycle, and the
result is registered again, so the return reaches the replay side two cycles
after the port edge and the tag is free one cycle after that edge. Whether a
return is stale, and whether the link is active for it, is decided at the
lookup. The read table keeps, per tag, the core, the pointer, the engine and
the stale mark. Returns need no credit. A return whose tag is not outstanding
is ignored, and so is any return with a tag from 8 to 31.

The table has eight entries because at most eight reads can be outstanding,
one per engine (section 8.4). A read that is ignored on return, because its
engine's stream was replaced, keeps its tag and its engine until the return,
and the engine sends no other read meanwhile. Every read therefore finds a
free tag. The cache port's tag field keeps five bits, and its upper two bits
are 0 in every read. Section 12.2 gives the replay rate from the cache that
follows from one read per engine.

While the link is not active:

* closed, queued and staged lines are dropped and counted in LINES_DROPPED, and
  lines that close meanwhile are dropped as they close;
* outstanding reads are forgotten, all tags are free, and returns are ignored;
* engines waiting for a read end their streams, and a new stream waiting for a
  read is abandoned;
* the request credit count is zero and credit pulses are ignored.

Retires keep flowing while the link is down, so records, index writes and
invalidates carry on as usual.

6. Index table
==============

The index table maps the trigger of record 0 of a line to the line's pointer.
It has eight 256x34 banks. Banks 2c and 2c+1 belong to core c and hold the same
entries. The SRAMs are not reset and their content after power-up is undefined.
An entry has no valid bit, so an unwritten entry can match, and the header
check discards what it brings.

==========  =========  ===================================
Bits        Field      Meaning
==========  =========  ===================================
[33:20]     tag        partial tag of the trigger
[19:0]      pointer    pointer of the line
==========  =========  ===================================

The index and tag of a block address T are::

    index = T[7:0] ^ T[15:8] ^ T[23:16] ^ T[31:24] ^ T[39:32] ^ T[47:40]
          ^ T[55:48] ^ {6'b0, T[57:56]}
    tag   = T[21:8] ^ T[35:22] ^ T[49:36] ^ {6'b0, T[57:50]}

An index write goes into bank 2c in one cycle and into bank 2c+1 in the next,
or later as each bank becomes free of a read that must go to it. A lookup
reads the copy that is not being written in that cycle, and bank 2c when
neither is written. A bank is therefore never read and written in one cycle,
and every lookup and every index write is served at full load. Each core has a
write queue of four entries. A write that finds it full is dropped and counted
in INDEX_DROPS. A later write to the same index replaces the entry.

7. History line cache
=====================

The line cache keeps 64 recently read lines in the two 64x256 macros. It is
direct mapped. The set is {core[1:0], pointer[3:0]} and the tag is pointer[19:4]
with a valid bit, both held in flops. The SRAM port serves one access per cycle,
and fills come before reads.

* Fill. A return that is not discarded and passes the header check is written
  into the set of its core and pointer, whether it was fetched by a new stream
  or by an engine.
* Read. A read is launched on the core and pointer, and the hit is decided in
  the next cycle from the tag and valid bit. A read that loses the port to a
  fill, or to another core's new stream, is made again in a later cycle.
  Next-line reads of the engines wait for the port in the same way.
* Invalidate. A line close clears the valid bit of set {core, pointer[3:0]} if
  its tag equals pointer[19:4]. A hit decided in the cycle of an invalidate of
  the same set and tag is a miss, and a fill in the cycle of an invalidate of
  its own line is stored invalid.

Together with the stale mark of section 5.3, the invalidate keeps old history
from being served after a line has been rewritten. The valid bits are cleared
by a reset of the ``clk`` domain.

8. Replay engines
=================

8.1 State
---------

Each core has two replay engines, and every miss of the core goes to both. An
engine holds:

* a window of ``DEPTH`` records with a valid bit each, record 0 at the head;
* a mark that the head's trigger has been fetched by the core, and the
  position of its expansion;
* a 512-bit line register with the records of the current line not yet in the
  window;
* the pointer of its next line, one more than that of the current line (the
  line loaded last);
* a lookahead counter;
* a flag that a stream goes on, and its age for the choice of engine.

An engine holds line P when P is its current line and its window or line
register is not empty. It follows line P when its stream goes on and P is its
current line or its next line. Sections 8.4 and 8.5 use these terms to keep an
engine from fetching a line that the other engine of its core holds or has
open.

8.2 Match and advance
---------------------

In the cycle after a miss of block M is registered, each engine of the core
compares M with its window. hit[i] is valid[i] and trigger[i] = M, and the
lowest i with hit[i] wins. The engine then:

* drops records 0 to i-1, so that record i becomes the head;
* marks the head's trigger as fetched, since the core has just fetched it;
* refills the window from its line register;
* restarts its lookahead counter.

When i = 0, the head's expansion carries on where it was. When i > 0, the
head's footprint is expanded from its first set bit. Match and advance is one
cycle for the whole window and is not pipelined. Both engines of a core can
match one miss.

8.3 Expansion and lookahead
---------------------------

An engine emits the blocks of its head record in order, one block per cycle:
the trigger unless it is marked fetched, then T+1+j for each set F[j] in
ascending j. When the head is done it is removed and the window shifts by one.
A head with nothing left to emit takes one cycle to remove. An engine emits
nothing in a cycle in which a miss matches past its head, since its window
changes then. A match on the head changes nothing that is being emitted, so
the expansion goes on in that cycle; a core that misses on the head's trigger
in every cycle does not hold the stream back. An engine expands while fewer
than LOOKAHEAD records have been completed since its last match or new-stream
load, and then waits for the next match. The count saturates at 15, and a
LOOKAHEAD of 0 acts as 1. Loading the next line of a stream
does not restart the count. An emitted block is held until the engine arbiter
takes it (section 9).

8.4 Line register and next line
-------------------------------

While the window has room and the line register holds records, the window
takes them in order, one record per cycle. When the line register is empty,
the engine requests its next line, the current pointer + 1 modulo 2^20, from
the line cache and, on a miss there, from the cache. When the next line's
pointer equals the core's ``wp``, that line has not been written and the
stream ends. A returned line whose header core or pointer
differs from the request is discarded, and the stream ends. An engine whose
stream has ended keeps its window, which can still be matched and expanded.

An engine has a request of line N open from the edge at which it asks the
line cache for N as its next line, or is chosen for a new stream on N (section
8.5), until N loads into it or the request ends without a load: a discarded
or stale return, a line with no matching record, the cache link going down,
or a new stream that replaces it.

An engine never fetches a line that the other engine of its core already
replays. When its line register is empty and its next line N is due, it reads
the other engine's state as registered at the edge before, and:

* ends its stream, if the other engine's stream goes on and the other engine
  holds N;
* waits, requesting nothing and deciding again at the next edge, if the other
  engine has a request of N open;
* requests N otherwise.

Where both engines of core c would request the same line at one edge,
engine 2c+1 waits. Together with the choice of engine in section 8.5, these
rules keep an engine from fetching a line that the other engine holds or has
open. A line that the other engine has passed can be fetched and replayed
again, and its blocks then pass the duplicate filter unless they are still
among its 16 entries. Each line costs one next-line access to the line cache
whatever the depth, because the whole line is held in the line register.

An engine has at most one read outstanding to the cache. It sends no read,
its own or a new stream's, while a read for it is outstanding, also one whose
return it will ignore, and it sends no read of its own while a new stream's
request is open for it. An engine that loads a new stream at an edge drops
its open request of its next line, ignores the return of its own read in
flight and requests nothing at that edge; its next line is then the one after
the new stream's line.

8.5 New streams
---------------

A miss that no engine of its core matches looks up the index:

1. The tag of the entry read from the core's bank is compared with the tag of
   the miss. On a match, the line cache read is launched on the entry's pointer
   straight from the index macro output, and the hit is decided in the next
   cycle.
2. On a line cache hit the line is loaded into the core's engine that is
   chosen as given below, normally the one used less recently. The miss is
   matched against the line's records (normally record 0), and the window takes the records from the matching one on, with
   the head's trigger marked fetched. The engine then expands.
3. On a line cache miss a cache read is requested, and the line is loaded in
   the same way when it returns.

If no record of the line matches the miss (an alias of the partial tag), the
line is not loaded and both engines keep their state. A new stream that
matches record m loads records m onward into the window at once, as many as
the window holds, whatever m is.

Every miss that no engine matches is looked up, one per core per cycle, since
the mirrored banks serve a lookup in every cycle. Each core has one new-stream
slot, taken only on an index tag hit and busy until the line is loaded or given
up. A tag hit that finds its core's slot busy is dropped and counted in
INDEX_DROPS. A slot that loses the line cache port keeps its line and reads
again later. Misses are always accepted.

The new-stream slot stays busy while its read waits for the line cache port,
while the line cache answers and while an engine waits for the slot's cache
read. It is freed when the line loads, when the line is rejected (no matching
record, or a header that fails), when its return is discarded, and when the
cache link goes down.

The engine that was used less recently changes when a new stream loads (the
other engine becomes the less recent one), and one cycle after a miss that
exactly one engine of the core matches.

A new stream on line P goes to the engine of the core that holds or follows
P, in place of the less recently used engine, so that the core's other engine
keeps its own stream. This is the case when a miss reaches record 0 of a line
that an engine is still fetching as its next line: no window holds that
record yet, so no engine matches, and the lookup finds the same line. Where
both engines hold or follow P, or neither does, the less recently used engine
is chosen. The choice is read when the line cache result is ready, at E3 to
E4 of section 12.1, not at the miss.

On a line cache miss, when the chosen engine's own read in flight is of line
P and its return will be loaded, the new stream sends no read of its own.
That read becomes the new stream's read: the slot stays busy, and the return
loads P as a new stream, matched against the miss, so the line is read from
the cache once. Otherwise an engine chosen for a new stream that waits for a
cache read keeps its own stream until the line returns and matches. If that
engine has a read outstanding, the new read waits for that return (section
8.4). An engine whose stream is replaced while its own read is in flight
ignores that return, which still fills the line cache.

9. Prefetch output
==================

Each core has an engine arbiter that takes one candidate per cycle from its
two engines, round robin. The candidate then passes the duplicate filter, a
four-entry prefetch queue and the prefetch port register. While the link is
active and the queue is full, the arbiter takes no candidate.

The duplicate filter holds 16 entries of {core, block} with FIFO replacement.
It takes up to four candidates per cycle, one per core, looked up and inserted
in core order 0 to 3. A candidate equal to an entry is dropped and counted in
DUPLICATES. Otherwise it is inserted as the newest entry and goes to its core's
queue. All candidates of a cycle are compared with the entries as they stood at
the start of the cycle. The same block from two cores is two different keys and
passes for both. The filter is cleared by a reset of the ``clk`` domain and is
not cleared when a link goes down.

The prefetch channel of each core runs on credits that are counted in the
block, and a prefetch is sent only while a credit is held. The credit and link
rules are given with the ports in the Capoeira-IPF interface, section 2.2. The
peak rate is one prefetch per core per cycle, four per cycle for the block.
While a core's link is down its engines keep running, and its candidates still
pass the duplicate filter and are then dropped.

10. Registers
=============

The registers are 32 bits wide and are reached through the AXI4-Lite slave.
Every field, reset value and response is given in the Capoeira-IPF interface,
section 7. The map has the groups below.

================  ===========================================================
Addresses         Group
================  ===========================================================
0x000 to 0x014    identification, control, status, timeout, lookahead, region
                  size
0x020 to 0x03C    history region base of each core
0x100 to 0x144    event counters
================  ===========================================================

CTRL holds a global enable and an enable per core. With the global enable or
its core's enable at 0, a core's retires and misses are still accepted, with
ready high, and are discarded. No record is made and no lookup or match is
started. Whether an engine of a disabled core sends the rest of its lookahead
is free.

HIST_BASE and HIST_SIZE are changed only while the cores are disabled and no
line is queued or in flight. A change at another time leaves the addresses of
lines in flight free.

11. Resets
==========

11.1 Reset synchronizers
------------------------

Reset ``rst_n`` belongs to the ``clk`` domain and ``rst_axi_n`` to the
``axi_clk`` domain. Both are active low. Each passes through a two-flop
synchronizer on its own clock, which synchronizes both its assertion and its
release, and whose output is the active-high reset of the domain. Every other
flop has a synchronous reset from that output. Control state (valid bits,
counters, pointers, state machines, registers) is reset, and wide data
registers, SRAM data paths and the response bus stages are not. The clocks
must run while a reset is asserted, ``clk_phase`` included.

For the ``clk`` domain, let edge a be the first ``clk`` edge that samples
``rst_n`` low, and edge b the first that samples it high again. The
synchronizer output is high from edge a+1 to edge b+1. The domain's flops take
their reset values at every edge from a+2 to b+1. The ready outputs are gated
by the synchronizer output after their port registers, so they are low from
edge a+1 to edge b+1. Edge a+1 is the last at which a transfer can be
accepted, and what it brings is lost to the reset with the rest of the work in
the block (section 11.2). The first transfer after the reset can be accepted at
edge b+2. The ``axi_clk``
domain behaves in the same way on ``axi_clk`` edges, with ``rst_axi_n``.

11.2 Reset of the clk domain alone
----------------------------------

All state of the ``clk`` domain is cleared. History lines not yet sent are
lost, outstanding reads are forgotten, both credit counts of every link are
zero, the engines, the filter and the line cache valid bits are cleared, and
every register returns to its reset value. ``coreC_link_up`` and
``cache_link_up`` fall, so the peers drop what they hold for the block. The
``axi_clk`` domain keeps running, and every AXI request that is pending in it,
or that arrives while the ``clk`` domain is in reset, is answered with SLVERR,
once. The index SRAMs, the history in the cache and the response bus are not
touched.

11.3 Reset of the axi_clk domain alone
--------------------------------------

The AXI front end is cleared and a transaction not yet answered is dropped,
since its master is reset with it. The ``clk`` domain finishes nothing on its
behalf and takes no AXI request while the ``axi_clk`` domain is in reset. A
write that had passed to the ``clk`` domain before the reset may or may not
take effect. Prefetching and history recording carry on.

11.4 Both resets
----------------

Both resets may be asserted and released in any order and overlap in any way.
Each must meet its own minimum length. After both have ended, the block is in
the same state as after a reset at power-up, apart from the content of the
index SRAMs and the line cache data, which is harmless (sections 6 and 7).

11.5 Minimum lengths
--------------------

The minimum lengths below count consecutive edges of the domain's clock that
sample the reset low.

=============  ===========================  ==================================
Reset          Minimum length               Covers
=============  ===========================  ==================================
``rst_n``      4 ``clk`` cycles             2 synchronizer stages, 1 edge in
                                            reset, 1 edge at which the link
                                            peers sample ``link_up`` low
``rst_axi_n``  4 ``axi_clk`` cycles (8 ns)  2 synchronizer stages, 1 edge in
                                            reset, 1 edge at which the ``clk``
                                            domain sees the AXI domain in reset
=============  ===========================  ==================================

Every pipeline with control state is cleared at a single edge by its
synchronous reset, so neither length depends on pipeline depth. The reset
inputs are asynchronous to the clocks and are bounded by a maximum delay of
one ``clk`` period from the port to the synchronizer, 1.0 ns in ``func`` and
909 ps in the grade of section 17. In silicon the first stage can resolve
one edge later than in simulation.

12. Latency and throughput
==========================

12.1 Latency
------------

The latency of a new stream is counted from edge E0, at which a miss is
accepted, to edge E8, at which the core samples the first ``prefetch_valid`` =
1 of the stream. It is at most 8 cycles when the miss starts a new stream on a
line cache hit without contention: the index entry and the line are present,
no fill takes the line cache port, the matched record has a footprint bit set,
the engine arbiter and prefetch queue are empty and the core holds a credit.
The stages are as follows.

======  ==================================================================
Edge    Work ending at the edge
======  ==================================================================
E0      miss port register
E1      engine compare, index hash and bank address registered
E2      index data out, line cache address formed from it
E3      line data out of the SRAMs, line cache hit decided
E4      engine load and match of the miss against the line
E5      expansion output register
E6      engine arbitration and duplicate filter
E7      prefetch queue and port register
E8      core samples ``prefetch_valid``
======  ==================================================================

12.2 Throughput
---------------

The rates are sustained rates over a run of at least 10,000 cycles, with the
cache granting one request credit per cycle, except where a peak is named. The
binding case is one single-block record per retire on all four cores.

=================================  =============================================
Rate                               Value
=================================  =============================================
retires accepted                   1 per core per cycle, 4 per cycle
misses accepted                    1 per core per cycle, 4 per cycle
requests                           1 per cycle
history writes, single-block case  4/7 of the requests (4 records per cycle in
                                   lines of 7)
history reads, single-block case   3/7 of the requests, and at most
                                   8/(R+1) per cycle
prefetches, single-block case      up to 4 per cycle from the line cache; from
                                   the cache, 7 blocks per engine and round
                                   trip R, at most 56/R per cycle
prefetches, peak                   4 per cycle, one per core
line cache                         one next-line access per line of a
                                   stream, and one lookup per new stream
=================================  =============================================

Writes take priority over reads because retire acceptance is the binding rate.
The read share of 3/7 line per cycle is not the bound on replay from the
cache. Each engine holds one line register and asks for its next line only
when that register is empty, so it has one read in flight (section 8.4). The
round trip R is counted from the edge at which a read is sent to the return
at the port, and a tag is free again one cycle after the return, so reads are
at most 8/(R+1) per cycle, below 3/7 for R above 17. Eight engines give at
most 56/R single-block prefetches per cycle (2.8 at R = 20, 0.76 at R = 74),
less where new streams' reads and ignored returns hold tags. Streams that hit the line cache are not held
back in this way. The workload run reports the rate that its traffic reaches,
and also the records that its cores walk through per cycle
(``records_walked_per_cycle``), since a core moves on to its next record only
once that record's trigger has been prefetched or its miss has waited. That
figure has no limit and measures replay as the cores see it, where the
prefetch rate also counts blocks sent twice.
The workload run of the testbench reports the figures below, whose limits are
the specification's.

=================================  ======  ======================================
Figure                             Limit   Definition
=================================  ======  ======================================
``bench_retires_per_cycle``        >= 4.0  retires accepted per cycle, four cores
``bench_misses_per_cycle``         >= 4.0  misses accepted per cycle, four cores
``bench_prefetches_peak``          >= 4    most prefetches sent in one cycle
``bench_miss_to_prefetch_cycles``  <= 8    latency of section 12.1
=================================  ======  ======================================

The same run gives the switching activity for power analysis.

13. Clocks and modes
====================

13.1 Clocks
-----------

The block has two clocks, which are synchronous. No signal between them
needs a synchronizer, and the only synchronizers are the two of section 11.

=============  ===========================  =========  =========  =============================================
Clock          Source                       ``func``   ``shift``  Notes
=============  ===========================  =========  =========  =============================================
``clk``        port ``clk``                 1.000 ns   10.0 ns    core clock
``axi_clk``    output of the test clock     2.000 ns   10.0 ns    divide by 2 of ``clk`` in ``func``, equal to
               mux                                                ``clk`` in ``shift``
=============  ===========================  =========  =========  =============================================

The divider, ``u_clock_divider``, is two flops clocked by ``clk``, neither
with a reset nor in a scan chain. A port register on the register tree takes
``clk_phase``, and the divider register loads that register's output. The
divider register is clocked from the top distribution (section 14.5), far
ahead of the other registers, so it does not sample the port itself.
``clk_phase`` is the level of the chip's AXI clock as produced by the chip's
divider register, so it is 1 in the ``clk`` cycle after the chip's AXI clock
rose. If the chip's AXI clock rises at ``clk`` edges 0, 2, 4 and so on,
``clk_phase`` is 1 between edges 0 and 1. The port register samples 1 at edge
1, and the divider loads it at edge 2, which is the inverse of the level that
the port shows at edge 2. The block's ``axi_clk`` therefore rises at the same
``clk`` edges as the chip's AXI clock, through every reset and after scan,
from the third ``clk`` edge after power-up.

A clock mux after the divider selects ``clk`` when ``scan_mode`` is 1 and the
divider output otherwise. It is built from two kit cells, an inverter
(``u_select``) and an AND-OR (``u_cell``), so that the cell that drives
``axi_clk`` keeps its name, and ``axi_clk`` is defined on the driver of net
``u_clock_mux.clk_out`` as a clock generated from port ``clk``, divided by 2. A
path from ``axi_clk`` to ``clk`` is timed at one ``clk`` period, since the
``clk`` domain samples at every ``clk`` edge.

The ``clk`` domain keeps its own copy of the divider's next state, a data flop
that loads the inverse of ``clk_phase`` and has no reset. The registers that
the ``axi_clk`` domain reads (the acknowledge toggle, the error flag and the
read data) change only at ``clk`` edges at which ``axi_clk`` does not rise, in
reset as well. A simulation, in which ``axi_clk`` rises after the ``clk``
registers have taken their new values, therefore sees what the silicon sees.
An AXI access can wait one extra ``clk`` cycle for such an edge.

Integrated clock gates (``ICGx5_ASAP7_75t_L``, behind wrapper
``ipf_clock_gate``) clock every register group that loads on one enable,
as section 13.4 gives.

13.2 Modes
----------

The block is constrained in the two modes below.

==========  ====================================  =========================
Mode        Case analysis                         Purpose
==========  ====================================  =========================
``func``    ``scan_mode`` = 0, ``scan_en`` = 0    functional
``shift``   ``scan_mode`` = 1, ``scan_en`` = 1    scan shift at 100 MHz
==========  ====================================  =========================

The speed grade of 1,100 MHz adds mode ``func_1100``, which is ``func`` at a
period of 909 ps (section 17).

The scan chains are stitched after placement, 16 chains from ``scan_in`` to
``scan_out``. Every reset enters its flops through the data input, so a reset
has no effect on shifting.

13.3 Clock targets
------------------

The clock tree and the constraints meet the targets below in every mode, at
the SS and FF corners.

==================================  =======================
Target                              Value
==================================  =======================
setup uncertainty                   30 ps
hold uncertainty                    8 ps
skew                                80 ps
insertion delay, ``clk``            350 ps
insertion delay, ``axi_clk``        420 ps
==================================  =======================

The port budgets are given with the ports in the Capoeira-IPF interface.

13.4 Clock gating
-----------------

Every group of at least 8 register bits that loads on one enable takes its
clock from an ``ipf_clock_gate`` instance driven by that enable, and holds its
value with no load multiplexer. A gated group keeps the function of release
1.0 at the ports in every cycle, resets included. The groups of release 1.0
that already had a gate (the line assembly slots, the engine line registers,
the write buffer's staging register and the line cache's stage register) stay
as they are. The groups gated in release 1.1 are listed below, with the bits
behind one gate and the number of gates. The last column names the main
loads, and the enable of each gate is the OR of every condition under which
release 1.0 gives the group a new value, its reset included.

===============================  ==========================  ======  =====  ====================================
Unit                             Group                       Bits    Gates  Loads on
===============================  ==========================  ======  =====  ====================================
Replay engine (8)                window entry                66      32     line taken, or record inserted in
                                                                            that entry
Replay engine (8)                expansion address           58      8      prefetch emitted
Replay engine (8)                current and fetch pointers  20      16     line taken or next line loaded
Replay engine (8)                read pointer                20      8      read granted
Replay engine (8)                head mask                   8       8      prefetch emitted (a new head
                                                                            expands its footprint directly)
Read arbiter                     read pointer and engine     23      1      read chosen
Write buffer                     entry pointer               20      64     entry written
Write buffer                     staging pointer and core    22      1      drain read
History line cache               tag                         16      64     tag written
History line cache               lookup and stage 3          26, 28  2      lookup, stage loaded
                                 pointers with their fields
Duplicate filter                 entry block and core        60      16     entry inserted
Index table                      queue entry                 42      16     entry written
Prefetch queue (4)               entry                       58      16     entry written
Miss control (4)                 lookup address, stream      58, 20  12     each register's own load
                                 address, stream pointer
Retire compactor (4)             trigger, next trigger,      8 to    20     record opened, extended or freed;
                                 record, footprint, timer    67             timer restart or count step
Core port (4)                    retire address              58      4      retire accepted
Line assembly (4)                write, close, current and   20 to   16     each pointer's own load
                                 candidate pointers          23
Cache port                       read tags with core and     25      10     tag granted, read queued or
                                 engine, read queue entries                 shifted
Registers                        event counters              32      18     count step, carry or reset
Registers                        history base                58      4      write of either word, or reset
Registers                        timeout bytes               8       2      byte write or reset
Registers                        request capture, read data  47, 32  2      request capture, access
AXI4-Lite slave                  write address, write data,  10 to   5      channel accepted, request started,
                                 read address, request,      36             request done
                                 read data
Total                                                                345
===============================  ==========================  ======  =====  ====================================

Release 1.0's 66 gates stay, so the synthesized netlist has 411 gates.

The rules below decide each group's form.

- A group of fewer than 8 bits, a register that loads in every cycle (the
  response bus stages, port registers without a hold, state and valid flags
  that take a new value every cycle), and a group whose bits load on
  different enables keep their present form. A register array whose entries
  load apart is gated by entry, and a register whose bytes load apart under
  byte strobes is gated by byte where a byte is a group of its own. The
  history bases are the exception: each takes one gate on a write of either
  of its words and keeps a multiplexer for its strobes, because byte slices
  of one array word clocked from several gates were not read alike by every
  simulator. Narrower
  fields that load on exactly the same enable as a gated group join its gate.
- The test enable of every gate is ``scan_en``. In mode ``shift`` every gate
  is open and every chain shifts at 100 MHz. In mode ``func`` ``scan_en`` is
  0.
- A group with a reset value has its gate opened also while the reset that
  release 1.0 applies to it is asserted (enable OR reset), because in release
  1.0 the reset acts through the load multiplexer at every edge. Every gated
  register therefore takes its reset value during a reset of its domain, and
  an unknown enable cannot leave a gated clock unknown in reset, since 1 or X
  is 1. A register that the ``axi_clk`` domain reads changes only at ``clk``
  edges at which ``axi_clk`` does not rise, in reset as well (section 13.1),
  so its gate opens under that same qualified condition.
- The wrapper's cell is ``ICGx5_ASAP7_75t_L``, which drives up to 92 fF: 66
  scan flop clock pins (30.5 fF) and their wire, about 45 fF, at about 73 ps
  and a 114 ps transition at SS. A gate with a larger group, or with its
  flops spread wider, is copied in layout so that each copy drives its
  flops directly (section 14.5).
- A gate's enable must settle at the gate's latch before the gate's own clock
  edge, which after the clock tree arrives ahead of its registers' edge by the
  gate's delay and by the tree below it. Placed timing at SS gives the gates'
  clock pins that lead as a negative latency: 100 ps for a gate that drives
  at most 72 pins, and 145 ps for a gate that drives a buffer level. These
  are the leads that the clock tree trial measured (run gate-trial-1): 66 ps
  on average and 92 to 106 ps at the engine window gates for a gate that
  drives its flops, and 134 to 145 ps with a buffer level. A group whose
  enable ends a long path (the engine's match-and-advance, the duplicate
  filter's inserts) is split by entry, so that each gate drives its 58 to 66
  flops directly. A clock tree trial on the placed design measures the leads
  before the RTL freeze, and every gated enable path is timed again with
  propagated clocks after the tree. A group whose enable path cannot meet
  timing keeps its multiplexer and is listed in the run record with its
  slack.
- The engine's match-and-advance stays a one-cycle loop: a trigger compare
  per record, a priority select and a pointer update, with the window's
  enable taken from the same cycle.

The clock tree balances a gate by the delay behind it, and a gate is placed
at the centre of its registers. Every clock net except the last-level nets into
flops and macros is a trunk on M6 and M7, the nets from a gate to buffers
below it included (section 15). Section 14.5 gives the distribution. Insertion delay stays within the limits of
section 13.3 for each clock, and skew within 80 ps over every register,
gated or free-running, at every corner.

13.5 Power target
-----------------

Logic power is the power of the block less that of the 12 macros, from the
sign-off power analysis of the routed design at the TT corner with the
activity of the testbench's workload run (the sustained traffic after reset
and fill). It is at most 26.0 mW in release 1.1, against 35.0 mW in release
1.0 (run release-1.0). The analysis of release 1.0 by enable group (run
power-1) expects 24.4 mW with every group of 8 bits or more gated, and the
target leaves 1.6 mW for gates and gated registers dearer than that estimate,
for the clock tree's changes and for cells on enable paths. The project's
power report (``scripts/power_report.py``) reads the analysis's per-instance
figures and gives the logic power with its split by unit and kind.

Release 1.2 keeps the goal of 26.0 mW and adds a target of at most 7.0 mW
for the clock buffers and gates at TT: release 1.1's 6.1 mW plus three times
the 0.3 mW by which two runs of one netlist differed. ``make clock-power``
gives that figure by tree level from the same analysis.

14. Floorplan
=============

14.1 Outline
------------

The outline is a rectangle 1.5 times taller than wide, sized for 52%
utilization (standard cells, taps and macros over the core area) at the first
placement with scan flops. It is derived from the synthesized netlist by the
floorplan generator and is fixed at RTL freeze (section 14.6). Release 1.1
derived it again from its own netlist, in the same way and no larger than
release 1.0's. The figures of both freezes are given below, at a replay depth
of four records.

==================================  ==============================  ==============================
Quantity                            Release 1.1                     Release 1.0
==================================  ==============================  ==============================
instances at synthesis              71,532                          88,632
flops that become scan flops        23,455                          23,935
standard cells with scan flops      13,782.7 um2                    15,473.9 um2
macros                              9,224.9 um2                     9,224.9 um2
taps (estimate)                     7,680 cells                     8,937 cells
core                                172.800 x 259.200 um (960       178.740 x 268.110 um (993
                                    rows of 3,200 sites)            rows of 3,310 sites)
utilization                         51.9%                           52.1%
die                                 174.960 x 262.440 um            180.900 x 271.350 um
die area                            45,916.5 um2                    49,087.2 um2
==================================  ==============================  ==============================

The macros are 4 x 1,556.1 + 8 x 375.1 um2. The core width W solves W x 1.5 W
= (cells + taps + macros) / 0.52, rounded to whole rows and sites. A core of
3n rows has 10n sites per row, which makes it exactly 1.5 times taller than
wide on the 0.054 um site and 0.27 um row. The margins are 1.08 um (20 sites)
west and east and 1.62 um (6 rows) south and north, in the same ratio, so the
die keeps that shape. The plan's estimate of 50,000 instances (9,900 um2 of
cells) gave a core of 156.6 x 234.9 um. The netlist of release 1.1 holds 1.4
times those instances, mostly registers, so its core is 10% wider and taller.
Coordinates below are core coordinates from the south-west corner of the
core, and the columns, macros, pins and power grid follow from the core by
the generator's rules.

14.2 Columns
------------

The core is divided into seven columns from west to east, which follow the data
flow from the cores on the west to the cache port on the east. The two macro
columns take the widths of their macros and halos. The five standard-cell
columns share the rest in the planned ratio 55 : 10 : 12 : 12 : 12, with the
bus column at least 12.85 um wide so that its 288 pins per edge use at most
half of its M3 and M5 tracks. The widths are as follows.

===================  ================  ======  ================================================
Column               x (um)            Width   Contents
===================  ================  ======  ================================================
Core bands           0 to 64.09        64.09   four bands of 64.8 um, core 0 at the north.
                                               Each holds its core's port, compactor, miss
                                               path, two engines and prefetch queue. The
                                               duplicate filter is at the middle.
Index banks          64.10 to 85.96    21.86   two banks per band, back to back
Line channel         85.96 to 97.61    11.65   line cache control and the line staging register
SRAM column          97.63 to 130.88   33.25   line cache pair in the middle, write buffer
                                               macros at the north and south ends
Write channel        130.88 to 144.86  13.98   line assembly, queues and write-out
Bus column           144.86 to 158.85  13.98   the two response bus stages
Cache strip          158.85 to 172.80  13.95   cache port registers, credits and read table
===================  ================  ======  ================================================

The bus column holds 576 scan flops of 1.35 um plus 0.108 um of padding, nine
to a row of 13.98 um, which is 32 rows (8.6 um) per stage. Stage 1 is at the
north edge and stage 2 at the south edge, so the bus crosses the block in two
cycles against the three allowed.

14.3 Macros
-----------

The macros are placed by script from the data flow, on rows whose M4 tracks
meet the macro pins. All signal pins of both macro types are on one side, on
M4, and the macros block M1 to M4. Every macro has a 2 um halo on each side,
which leaves room for the hold buffers on its pins. Macros are at least 8 um
apart, except the two banks of a pair, which abut back to back. The placement
is as follows.

===============================  ======  ============  ==================================
Macros                           Orient  Pins face     Position
===============================  ======  ============  ==================================
``u_index_bank`` 2c              MY      east          east half of the index column,
                                                       centred in band c
``u_index_bank`` 2c+1            R0      west          west half of the index column,
                                                       centred in band c
``u_write_buffer_ram0``          MY      east          north end of the SRAM column
``u_line_cache_ram0``            R0      west          SRAM column, above the middle
``u_line_cache_ram1``            R0      west          SRAM column, below the middle
``u_write_buffer_ram1``          MY      east          south end of the SRAM column
===============================  ======  ============  ==================================

Bank 2c, which a lookup reads when neither copy is written, faces the line
channel, so the index output reaches the line cache address pins over the
shortest path (cycle E2 of section 12.1). The margins are derived as follows.

* Index column. Two banks of 8.93 um back to back with a 2 um halo on each
  outer side take 2 + 8.93 + 8.93 + 2 = 21.86 um. The pair is 42.0 um tall in
  a band of 64.8 um, which leaves 11.4 um above and below it and a 22.8 um
  channel between pairs.
* SRAM column. Four macros of 46.8 um take 187.2 um of the 259.2 um height.
  The write buffer macros sit at the ends, and the remaining 72.0 um gives
  three equal channels of 24.0 um between macros. The 2 um halos on the east
  and west sides lie in the line channel and the write channel.
* Cache returns. The 512 return bits run west from the east edge, across the
  bus column and over the line cache macros on M6, to the line cache pins and
  the engines. A macro 46.8 um tall has 46.8 / 0.064 = 731 M6 tracks, of which
  548 remain after the reserved tracks. About 256 returns pass over each line
  cache macro (47%). A 24.0 um channel adds 281 free M6 tracks. The rest of M6
  carries clock trunks and the records that run east over the write buffer
  macros.

14.4 Pins
---------

Signal pins are spread evenly over the tracks of their edge segment, on M4 on
the west and east edges, and on M3 and M5 on the north and south edges. They
are placed as follows.

==========  ============================================================================
Edge        Pins
==========  ============================================================================
west        ``clk``, ``clk_phase`` and ``rst_n`` at the middle. Core c's 182 pins in
            band c, core 0 at the north.
east        the cache port over the whole height, north to south: link, credit and
            request lines, ``cache_wdata[255:0]``, the read return, then
            ``cache_wdata[511:256]``, so that each half of the write data faces its
            write buffer macro and the return faces the line cache
north       ``bus_in`` within the bus column
south       ``bus_out`` within the bus column, bit i below bit i of ``bus_in``.
            ``rst_axi_n``, the AXI4-Lite pins and the test pins west of the SRAM
            column, below the core bands, the index banks and the line channel.
==========  ============================================================================

14.5 Clock distribution
-----------------------

The clock root is at ``clk``, at the middle of the west edge, and the pin
order does not change. The registers fill every column of section 14.2 and
both ends of the core (run clock-1 counts 10,509 clock pins in the core
bands, 1,206 in the index column, 1,601 in the line channel, 1,654 in the
SRAM column, 2,607 in the write channel, 3,226 in the bus column and 2,542 in
the cache strip), so the clock must reach the far corners as early as the
near ones. The farthest register is 172.8 + 129.6 = 302.4 um from the pin.
Release 1.1 left the whole tree to the tree builder. Its first four levels
crossed the block at 1.3 to 2.7 um per ps and reached 146 to 158 ps, and the
levels below spent another 145 to 165 ps on fanout, with ten gates driving a
buffer level of their own and twelve SRAMs on weak buffers, so that its
insertion at SS was 348.3 ps (run clock-1).

Release 1.2 distributes the clock in two parts. A top distribution, built
by script before the tree builder runs, carries the clock from the pin to 16
taps, one over each region of registers. Below each tap the tree builder
builds a local tree over that region's registers and gates only.

The top distribution is an H-tree from the centre of the core. The core is
halved along its longer side at each level, north and south first, and the
branch points are the centres of the halves. Every level-3 junction is then
86.4 + 64.8 + 43.2 + 32.4 = 226.8 um of trunk from the pin, equal for all,
which is also the distance from the pin to the farthest of them, so no tree
reaches the far regions sooner. The last branch of 21.6 um runs from each
level-3 junction to its tap. The levels are as follows, in core coordinates
of the 172.800 x 259.200 um core.

=====  ===========================  ================  =========  ============================
Level  Points                       Branches          Cell       Load
=====  ===========================  ================  =========  ============================
root   beside the pin (0, 129.6)    86.4 um east      BUFx16f    86.4 um, one input
0      centre (86.4, 129.6)         64.8 um N and S   BUFx16f    302.4 um, four inputs
1      (86.4, 64.8), (86.4, 194.4)  43.2 um E and W   junction
2      (43.2 or 129.6, 64.8 or      32.4 um N and S   BUFx16f    151.2 um, four inputs
       194.4)
3      eight points                 21.6 um E and W   junction
4      16 taps                                        BUFx16f    one local tree each
=====  ===========================  ================  =========  ============================

A buffer at every branch point would give six cells from the pin to the taps
at about 28 ps each, 170 ps at the taps' inputs in a trial on release 1.1's
placement. With buffers at the root, the centre and level 2 only, the taps'
inputs are reached through three cells in about 145 ps, and the tap cell
adds about 30 ps (run clock-2). Each tap cell stands at the mean position of
the clock pins of its region (43.2 x 64.8 um), since the registers of a
region are not spread evenly, so its last branch differs from 21.6 um by the
distance from the region's centre to that mean, and the taps' inputs spread
by 8.3 ps (run clock-2). Every point is found from the core and the macros
by query. A point that falls inside a macro or its 2 um halo moves to the
nearest row outside it, in whichever direction is shortest, and the flow
logs each move. No coordinate is typed in.

The nets from the root buffer to the taps, and the feed of the test clock
mux below, are trunks: they carry a double-spacing rule, are routed on M6
and M7 before every other net, off the reserved tracks, and are checked by
the trunk check (section 15). Double width is not needed: the longest net,
305 um from the centre buffer, has 21 ps of wire delay against 34 ps in its
buffer (run clock-3).

Every gate drives its registers directly. A gate with more than 36 flops, or
whose flops span more than 38 um (width plus height of their box), is copied
in layout at the clock tree step, each copy taking one cluster of its flops.
Clusters are formed by k-means on the flops' places. The sign-off command
holds every clock pin to a slew of 60 ps at TT, and a gate that drove 66
flops within 40 um gave up to 83 ps there (run signoff-7), so a copy drives
at most 36 flops within 38 um. At the clock tree step, copies of 48 flops or
spans of 44 um gave up to 86 to 91 ps at SS, about 61 to 64 ps at TT by the
ratio between the corners in run signoff-8, where 36 flops within 38 um gave
72 ps at SS (run clock-4). Each copy is a latch that
toggles with the clock, and wider spans or a floor of 8 flops a copy cut the
clock power by up to 3 mW, but left spread groups 40 to 55 ps early once
routed (run clock-3). The ten gates that drove a buffer level in release
1.1 (462 to 512 flops) become 20 to 27 copies each (run clock-4).
Every gate, copied or not, moves to the centre of its flops, where placement
may have left it nearer its enable logic (the retire address gate of core 1
stood 60 um from its flops in release 1.1's placement). A copy takes the
gate's clock, enable and test enable, so it changes no function. The
copies are clock cells only, the netlist stays equal to the RTL, and the
sign-off command's equivalence check proves the final netlist, copies
included, against the RTL. A structural check (``flow/gate_copy_check.py``)
also holds each gate's copies to its test enable and to exactly its flops of
the placed design. The timing repair after the tree is the last step to
change the enable logic, and every enable path is timed after the tree.

The tree builder takes the delay behind each gate into account when it
balances, not a count of levels, so a gate's clock pin is clocked ahead of
the free-running registers of its local tree by about the gate's own delay.
The placement constraints keep the leads of section 13.4 (100 ps for a gate
of at most 72 pins and 145 ps for a larger one), which lie above every lead
measured after the tree, and the gate report lists each gate's lead and
enable slack after the tree.

The local trees are built by the tree builder on the 16 tap nets alone,
from BUFx12f, BUFx16f and BUFx24 cells, with leaves aimed at a 60 ps slew at
SS and a skew bound of 50 ps for each tree. Its sinks are grouped in
clusters of at most 50 pins within 50 um, each driven by one cell. A cluster
of 36 flops and a few gates loads a BUFx16f with about 25 fF of pins and 50
um of wire, inside its reach at that slew, and the slew aim splits a cluster
where it must. Without clusters the builder drove the gates' clock pins from
319 large buffers of about four loads each, which drew 4.1 mW at TT (run
signoff-8). With them, the timer's estimate of the clock network's power at
the clock tree step fell from 10.0 to 8.6 mW and the latest register came 11
ps earlier (run clock-4). Trees of BUFx4f to BUFx12f cells
drew about 1.5 mW less at TT, but came 10 to 20 ps later and spread wider
once routed (run clock-3). The local trees' nets are short and
carry no spacing rule. A clock net that drives any register or SRAM clock
pin is the last level before those registers and is a leaf net, even where
a gate's clock pin hangs on it too. Every other clock net is a trunk on M6
and M7.

The local trees end at different depths, so after the tree each tap whose
registers arrive early is delayed, with the placement estimate at SS. First
a BUFx4 goes ahead of every tap whose latest register is early by more than
three quarters of such a buffer's delay, taken as its placement estimate of
28 ps in the first round and as the last round's mean after that, and then
the tap cell is weakened
one size at a time (BUFx12f, BUFx10, BUFx8, BUFx6f) while the tap stays
early by more than 3 ps. Routing lengthened the added delay by about a
quarter in the trials, so each tap's arrival is read as its estimate plus a
quarter of the delay added to it. The delays are set before the repairs
that follow the tree, so hold is repaired on the aligned tree. The
placement estimate differs from the routed arrival by up to 12 ps a tap, so
after routing and fill the layout is extracted as the final one is and
timed again, one corner a session. At TT every clock cell that drives a
register clock pin slower than 57 ps, 3 ps inside the sign-off's limit of
60 ps, takes its SLVT twin, whose footprint and pins are the same, so no
wire moves. At SS, timed as the clock check times it, the LVT cells ahead
of the tap with the latest register, its delay buffers and then the tap
itself, take their twins while the skew exceeds 48 ps. The gate
copies load the enable and scan enable nets after placement's repair, so
slew and capacitance are repaired again before timing. A
buffer ahead of single early gates was tried as well, and it moved the
latest registers more than the earliest (run clock-3).

The SRAM clock pins are kept out of the tree builder's sinks, which it would
clock well ahead of the registers. Each is hung after the tree on a BUFx12f
of its own, fed from the net that feeds the leaf buffer nearest to it, so it
is clocked at the depth of the registers around it. A copy of the leaf's own
cell, as in release 1.1, drove the SRAM pin 20 to 35 ps late where that cell
was small (runs clock-1 and clock-3). The clock check lists the 12 SRAM arrivals against the register
range at every corner.

The test clock mux's ``clk`` input serves scan shift. It is fed through a
BUFx16f of its own, beside the level-2 buffer nearest to the mux and
hanging on its net, so that the divided clock's tree, which starts at the
mux in the south-west beside the AXI registers, ends near the registers'
arrival in mode ``shift``. The divider register stands beside the mux, where
placement puts it, and gets a BUFx16f of its own beside the driver of the
distribution net it hangs on, which drives the long wire to a second
BUFx16f beside the divider, so that its clock pin keeps a sharp edge. Of the
nets from the mux's feed up to the root buffer, the divider takes the one at
which the divided clock reaches the mux nearest the time at which ``clk``
does, so that ``axi_clk`` is balanced with ``clk`` in both modes. The flow
stops if that gap exceeds 50 ps. The nets from the divider to the mux are
marked as clock nets and routed as trunks. The ``clk_phase`` port register
stays on the register tree. The tree builder builds ``axi_clk``'s tree on the
mux's output net with the same settings, and its five gates follow the same
copy and placement rules.

The stage budget at SS is given below, with the estimate from the trials on
release 1.1's placement. Tap arrival is the arrival at the output of a tap
cell that has no delay ahead of it. The delays ahead of early taps are
listed apart in the run record.

==========================================  ==========  =================
Stage at SS                                 Budget      Estimate
==========================================  ==========  =================
pin to the taps' inputs, three cells                    145 ps
pin to tap, through four cells              190 ps      175 ps
tap to the latest register, gate included   130 ps      125 ps
insertion delay                             320 ps      300 ps
skew over every register and SRAM           50 ps       40 ps
==========================================  ==========  =================

The skew of 50 ps is shared as follows: the local trees' own spread, which
the builder kept at 20 to 30 ps in every trial against its bound of 50 ps,
about 10 ps for the alignment of the taps (a quarter of a buffer's delay
over, three quarters under), and the SRAMs, which arrive inside the
registers' range. Skew and insertion are measured by the project's clock
check on the routed layout with extracted parasitics and without derates,
one corner in each session, in mode ``func``. Its sinks are every register
and SRAM clock pin of each clock, with the clock gates and the divider left
out, since they drive clocks. Insertion of ``axi_clk`` is counted from port
``clk``, through the divider and the mux. In mode ``shift`` ``axi_clk``
equals ``clk`` through the mux (section 13.1), and the sign-off command
times that mode.

At TT and FF the estimate takes the ratios that release 1.1 showed between
corners (run clock-1: insertion 257.1 and 206.1 ps against 348.3 ps at SS,
0.738 and 0.592 of it). It gives about 220 ps of insertion and 30 ps of skew
at TT, and about 180 ps and 25 ps at FF. The project's targets for release
1.2 are an insertion of at most 320 ps and a skew of at most 50 ps at SS,
and the limits of section 13.3 at TT and FF. The project's clock check holds
them. ``axi_clk`` comes from the mux in the south-west, beside the AXI front
end and about 125 um from the pin. Its tree (about 90 ps in release 1.1)
starts after the divider and the mux, and its insertion is about 300 ps at
SS, inside its 420 ps limit.

14.6 RTL freeze
---------------

The RTL of release 1.0 was frozen at commit ee5384b. Its outline was fixed
with it: a core of 178.740 x 268.110 um in
a die of 180.900 x 271.350 um, both 1.5 times taller than wide, at 52.1%
starting utilization for the frozen netlist with scan flops. After the freeze
an RTL change needs a reason from a report, a review or a failing test, named
in its commit.

One such change followed. The whole sign-off run signoff-2 failed the port
skew of the divider register, which sampled ``clk_phase`` 130 ps ahead of the
mean clock arrival at SS, so ``clk_phase`` gained a port register of its own
on the register tree (section 13.1). The netlist gains one flop and the
outline stays as frozen.

The second came from run depth-rates-1, which measured about three line
requests per history line where section 8.4 promised one, and from the read
table, whose 32 entries served at most eight reads. A new stream now goes to
the engine that holds or follows its line, an engine does not fetch a line
that the other replays, and the read table keeps eight tags (sections 5.4,
8.4 and 8.5, commits 81da16d and 717e962, reviewed as cases 16 to 25 of the
Capoeira-IPF design review). The netlist has about 3,350 cells fewer, and
fills 51.0% of the frozen core with its scan flops (52.0% for the netlist of
the freeze, as the floorplan check measures it). The floorplan generator
held the frozen core, 993 rows of 3,310 sites, for every later netlist of
release 1.0, so its outline stayed as frozen and its starting utilization
fell below the 52% for which it was sized.

Release 1.1 was frozen at commit 097201d, after the clock tree trial of
section 13.4 (run gate-trial-1) had met every enable path. Its outline was
derived from its own netlist in the same way, no larger than release 1.0's: a
core of 172.800 x 259.200 um (960 rows of 3,200 sites) in a die of 174.960 x
262.440 um, 6.5% less area (section 14.1). The generator's estimate gave
51.9% utilization, and the floorplan check measures 51.7% for the frozen
netlist with its scan flops and placed taps. The columns, macro places and
orientations, halos, pins and power grid follow from the new core by the
generator's rules. At the new height the east edge holds its 1,098 cache
port pins on M4 at 0.23 um on average, every pin on a track of its own,
which the floorplan check tests before placement.

One change followed the freeze of release 1.1. The sign-off command's RTL
comparison of run signoff-6 read each register array whose entries load from
gates of their own as a memory with a write port on every gate's clock, which
its reader cannot map, so those arrays were declared packed (commit d06c046).
The netlist is the same 71,532 cells, and the outline stays as frozen.

Release 1.6 changes the RTL for four faults of release 1.5, cases 90 to 93
of the Capoeira-IPF design review (commit 6d7ab48): the enable of a retire
is taken at the port when it is accepted, a flush during a stall acts after
the held retire, credit pulses count only from active cycles, and a new
stream matched at record ``DEPTH`` or later loads the window at once
(sections 5.1 and 8.5, interface sections 2.1 and 2.2). The netlist gains
eight flops, and the outline stays as frozen.

15. Physical rules
==================

Three product rules apply, for yield and mask reuse. They are applied by script
from the installed kit and only ever tighten it.

=================  ===========================================================
Rule               Implementation
=================  ===========================================================
clock trunks       every clock net from the root down to the last buffer level
                   before the flops is routed on M6 and M7 only, apart from the
                   via stacks to cell and port pins. A clock gate counts as
                   a buffer level. A clock net that drives any flop or macro
                   clock pin is the last level before them and a leaf net,
                   and only leaf nets use lower layers.
padding            one site (0.054 um) on each side of every scan flop and of
                   every cell with five or more signal pins. Supply pins do not
                   count.
reserved tracks    every fourth M6 and M7 track, counted from the block origin
                   (track 0, 4, 8 and so on), holds no shape of the block: no
                   wire, via, pin or strap within 0.048 um of its centre
                   line. That is half the layer's width plus its minimum
                   spacing (0.032 um each), the room of a mesh wire of the
                   layer's width
=================  ===========================================================

Signals and clocks use M1 to M7, outside the reserved tracks. Power uses the
M1 and M2 rails, M5 straps over the rows and the macros, and M8 and M9 straps.
The stacked vias from M5 to M8 are placed off the reserved tracks. The block's
supply pins are its M9 straps. The straps are placed from the core by the
rules below, in steps of the mesh (four M6 tracks, 0.256 um). A VDD and VSS
strap form a pair, and each M5 and M8 strap is centred between two mesh
tracks.

=====  ========  ============================  ================================
Layer  Width     Pair spacing (centres)        Pitch of the pairs
=====  ========  ============================  ================================
M5     0.216 um  2 steps (0.512 um)            21 steps (5.376 um)
M8     1.500 um  10 steps (2.560 um)           20 steps (5.120 um)
M9     1.600 um  11 steps (2.816 um)           80 steps (20.480 um)
=====  ========  ============================  ================================

The nets of the top distribution, from the root buffer to the taps
(section 14.5), carry a double-spacing rule, which they keep through
routing. The local trees' nets are short and carry none. Detailed routing
takes every trunk first, so that a trunk with the rule finds two free
tracks on M7 for each jog between M6 tracks before signal nets fill them. A
trunk left without its rule, or with wire below M6 beyond its pins' via
stacks, fails the routing step.

Static IR drop is at most 2% per rail, which is 12.6 mV at 0.63 V. The block is
flat, so the whole budget belongs to it. The analysis uses 3 mW for each
64x256 macro and 1.5 mW for each 256x34 macro (24 mW for the 12 macros, an
estimate) and the logic power from the workload run's activity.

LVT is the main threshold flavour, SLVT is at most 32% of cells, and the other
flavours are not restricted.

16. Model checking
==================

.. include:: model_checking.rst

17. Speed grade of 1,100 MHz
============================

The chip's upper speed grade runs ``clk`` at 1,100 MHz. Release 1.3 closes
that grade on the routed layout of release 1.2 (run release-1.2, commit
d6b21c7) by an ECO that changes only cell flavours. The RTL, the constraints
of modes ``func`` and ``shift``, the floorplan, the placement, the clock tree
and every wire stay those of release 1.2, and the same layout is signed off at
1.0 GHz and at the grade. In the kit the LVT and SLVT views of a cell share
their footprint and pin shapes, so a flavour swap needs no new routing and
changes only the GDS's cell references.

17.1 Mode ``func_1100``
-----------------------

Mode ``func_1100`` is mode ``func`` with the shorter period. Its case
analysis, derates (5%, and 10% on the SRAMs), drivers and loads are those of
``func``, and its constraints compute every budget from its clock's period,
unrounded. The clocks are given below.

=============  =========  ==============================  ======================
Clock          Period     Uncertainty (setup / hold)      Source
=============  =========  ==============================  ======================
``clk``        909 ps     30 ps / 8 ps                    port ``clk``
``axi_clk``    1,818 ps   30 ps / 8 ps                    ``clk`` divided by 2
=============  =========  ==============================  ======================

The neighbours run at the grade's clock too, so each port keeps its share of
the period. The budgets below are the external delays, measured from the mean
clock arrival at the clock's registers as in ``func``.

=====================================  ==============  ===========  ================
Ports                                  Share           Budget       Lost against
                                                                    ``func``
=====================================  ==============  ===========  ================
core ports, ``clk_phase``, scan ports  40% of ``clk``  363.6 ps     54.6 ps
cache port                             50% of ``clk``  454.5 ps     45.5 ps
response bus                           55% of ``clk``  499.95 ps    40.95 ps
AXI4-Lite                              45% of          818.1 ps     100.1 ps
                                       ``axi_clk``
reset inputs (delay bound)             one ``clk``     909 ps       91 ps
                                       period
=====================================  ==============  ===========  ================

A path that ``clk`` captures, from ``clk`` or from ``axi_clk``, is timed
at one ``clk`` period and loses 91 ps. A path within ``axi_clk`` loses
182 ps, and the worst of them keeps about 314 ps at SS. Paths with less than
91 ps of setup slack at SS in ``func`` therefore fail the grade, among them
the replay engine's match-and-advance, whose one-cycle loop stays (section
8.2), the clock gate enables of the duplicate filter, and the SRAM paths,
whose clock-to-output and setup are fixed. An internal port path loses the
share of the period that its budget does not take (60%, 50% or 45% of
91 ps), and an AXI4-Lite port path loses 100 ps of its 1,100 ps. A hold
check between registers compares two edges at the same instant, so it does
not depend on the period.

17.2 ECO
--------

``make signoff`` rebuilds the base from the frozen scripts and signs it off
before the ECO runs, so that every base figure of the grade comes from the
same run. The ECO is a script on the base's final database. It reads the
base's extraction of section 17.5, which equals the sign-off's and holds for
the ECO's layout as well because no wire changes, for the SS and FF corners. It times mode
``func_1100`` for setup at SS, and modes ``func_1100``, ``func`` and
``shift`` for hold at FF, each with its clocks propagated. It runs as
follows.

1. The FF hold slack of every endpoint in each of the three modes is
   recorded before any swap. An endpoint's hold floor in a mode is the
   lower of that slack and +5 ps.
2. The endpoints whose setup slack at SS is below the ECO's setup margin are
   taken worst first. On the worst path of each, the LVT cells that may be
   swapped are swapped to their SLVT twins one at a time, largest delay on
   the path first, until the path meets the margin.
3. After each swap the hold paths through the swapped cell are timed at FF
   in the three modes, and for a flop also the hold checks at its own
   inputs, since an SLVT flop needs more hold. Where one ends below its
   endpoint's floor in that mode, the swap is undone and the cell is not
   tried again.
4. Timing is updated after each round over the failing endpoints, and
   rounds repeat until no endpoint is below the margin or a round swaps no
   cell.

The rounds run twice. The first phase swaps combinational cells only. The
second phase also swaps flip-flops, for the endpoints that the first leaves
below the margin. A flop swap acts on both sides of the flop: its output
reaches the next scan input sooner, which every mode that times the link
sees, and its own hold requirement grows. The launching flop is the only
large lever on the enables of the duplicate filter's gates, whose paths are
otherwise SLVT already.

A third phase swaps a clock gate whose own enable the first two leave below
the margin, for its SLVT twin, whose enable setup is shorter. Its flops
then clock a few ps earlier, so the swap stands only if no hold path from
or to them falls below its floor and no setup path into them falls below
zero. The frozen check names each swapped gate as an exception with this
reason, and the grade's clock check and sign-off time the tree with it. In
release 1.6 two gates of the duplicate filter's entry 2 took this phase,
whose enable path from the engine arbiter's choice register was left at
-3.3 ps with every other cell of it SLVT. The cells below are never swapped.

=====================================  ==========================================
Cells                                  Reason
=====================================  ==========================================
clock buffers, inverters, the clock    the tree is frozen, and its insertion and
mux, and clock gates outside the       skew are signed off
third phase
hold buffers                           they exist for their delay
SLVT, RVT and macro cells              no faster twin, or not LVT
=====================================  ==========================================

No cell is moved, resized, added or removed, and no wire, via or fill shape
changes. The ECO writes its database, DEF, netlist and GDS in a build folder
of its own, and the base's final DEF is the start of the frozen check. Its
report lists every swap with the path that asked for it, every refused swap
with its reason, and any endpoint left below zero. Where endpoints are left,
the database is still written and signed off, and each miss stands in the
pending list with its figure.

The setup margin of the ECO is 5 ps. With the sign-off's extraction of
release 1.2 the ECO's timer agrees with the sign-off's within 0.7 ps on the
register and clock gate paths, and is up to 4 ps lower on the replay
engine's. The margin covers those differences and the sign-off's register
libraries, whose clock gate arc has no condition. The hold floor needs no
margin of its own, since both timers gave +1.77 and +1.74 ps on the
tightest endpoint.

Where flavour swaps cannot meet the grade, a third attempt may resize cells
in place with incremental placement and routing of the touched nets only.
The frozen check then names what it lets change, with its reason.

The hand-off views are built from the ECO's layout, which is signed off at
both clocks. A timing model's arcs do not depend on the period, so one model
for each corner serves both grades, and the constraints of ``func_1100``
are handed over beside those of ``func`` and ``shift``.

17.3 Frozen design
------------------

The sign-off of the grade compares the ECO's final layout with the base's
final database. The items below must be unchanged.

=================  ==============================================================
Item               Meaning
=================  ==============================================================
ports, pins        the port list and every pin shape
pin order          the edge and order of every pin
outline            die and core
placement          no cell of the base moved or removed
clock tree         its cells, places and sinks, but for the flavour of the gates
                   that the ECO's third phase swaps
logic              only flavour swaps, no other change of function or structure
metal and via      every wire, via and fill shape on M1 to M9 and V0 to V9
layers
=================  ==============================================================

17.4 Targets
------------

The targets of the grade are given below. The limits of the specification
hold in every mode on the ECO's layout as on the base's.

=========================================  =====================================
Target                                     Value
=========================================  =====================================
setup and hold, ``func_1100``              met at SS and FF
setup and hold, ``func`` and ``shift``     met at SS and FF
hold WNS at FF, ``func`` and ``shift``     no lower than release 1.2's +1.7 ps
SLVT share                                 at most 32% of cells
logic power, workload at 909 ps, TT        at most 28.6 mW
clock insertion and skew, ``clk``, SS      320 ps and 50 ps, as in release 1.2
static IR drop                             at most 2% per rail, at the grade's
                                           power
=========================================  =====================================

The power goal is the 26.0 mW of section 13.5 at the same energy per cycle,
26.0 x 1,000 / 909 = 28.6 mW. The activity of the workload at 909 ps gives
about 24.5 x 1,000 / 909 = 27.0 mW before any swap. SLVT leaks about ten
times as much as LVT, and its cells draw 20% to 60% more internal energy
per transition, so leakage, internal and switching power at TT are reported
before and after the ECO. The clock power target of 7.0 mW (section 13.5)
is not met at 1.0 GHz, and at 909 ps the same tree draws about 10.2 mW. It
stays open at both clocks.

The SRAMs have a typical view only (section 2.2), so every setup and hold
figure at an SRAM pin, the tightest hold endpoint of the block among them,
is an estimate.

17.5 Parasitics of the final layout
-----------------------------------

Release 1.3.1 gives the hand-off, the ECO and the clock check one
extraction of each final layout, made as the sign-off makes its own. The
final DEF is read into a fresh database, so that no estimate setting of the
flow reaches it. Each cut layer's resistance is set there in ohms to the
kit's value, because the technology LEF and the extraction rules hold none
and the platform's RC script gives them in kilo-ohms for the estimates. The
extraction then runs with the platform's rules. The kit has one rule set,
so one SPEF serves SS, TT and FF, and the hand-off gives it under each
corner's name. The cut resistances are given below.

==============  ==================  ==========================================
Cut layers      Resistance per cut  Use
==============  ==================  ==========================================
V1, V2, V3      17.2 ohm            signal and clock
V4, V5          11.8 ohm            signal and clock
V6, V7          8.2 ohm             signal, clock trunks and the grid
V8              6.3 ohm             grid only
V9              none given          grid only
==============  ==================  ==========================================

The router's own extraction of the same layout with the same rules gives
the nets 8.0% more capacitance and 1.6% less resistance, and its via
resistance does not change with the unit that the database holds (run
release-1.3.1). In it the grade's layout needs 917.7 ps at SS. The step
therefore runs on the open extractor that the sign-off uses (Tools,
section 11).

The timing models are written from that SPEF, one corner a session, from
constraints without a driving cell. The hand-off checks each SS model's
minimum period against the ``clk`` period of its mode, 1,000 ps in
``func`` and 909 ps in ``func_1100``, and compares the SS model with flat
timing on the same SPEF within 2 ps. The project's clock check reads the
same SPEF. The slack lines that it prints are information, and it fails on
its clock targets and, from release 1.4, on the hold floor of section 18.7.

18. Hold recovery of release 1.4
================================

Release 1.3 holds 12,253 hold buffers, 13% of its cells and 996.1 um2 (8,725
BUFx2 and 3,528 BUFx4). 6,149 of them end only at scan inputs and 6,083 at
data and SRAM inputs (record hold-2). Release 1.4 lays the base out again
with the RTL, constraints, floorplan, pins, power grid and clock distribution
of release 1.3 and repairs hold with fewer cells. Synthesis, placement and
the clock tree step up to its tree are those of release 1.3, since none of
their inputs changes. The grade of section 17 is then closed again by the
ECO of section 17.2 on the new base.

18.1 Parasitic estimates
------------------------

Record hold-2 fits each net's resistance and capacitance in the sign-off's
extraction of release 1.3's base against its routed length per layer and its
vias. The flow's layer figures, which the global-route estimate uses, differ
from the fit as below (R in ohm/um, C in fF/um).

=====  ==================  ==================
Layer  Flow until 1.3      Sign-off fit
=====  ==================  ==================
M2     46.2, 0.185         29.7, 0.180
M3     36.3, 0.154         31.3, 0.169
M4     20.3, 0.189         18.0, 0.162
M5     19.3, 0.172         19.0, 0.179
M6     11.9, 0.176         11.9, 0.142
M7     12.5, 0.147         12.5, 0.181
V1-V3  17.2 ohm            17.6 to 17.8 ohm
V4-V5  11.8 ohm            12.2 ohm
V6     8.2 ohm             8.6 ohm
=====  ==================  ==================

From release 1.4 the global-route estimate takes the fitted figures. The
placement estimate (32.3 ohm/um and 0.173 fF/um on every signal net) and the
clock tree's estimate (M5 until 1.3) stay as they were, so that placement
and the tree are release 1.3's. The tree's insertion keeps only 3.0 ps to
its target of 320 ps at SS in the sign-off's extraction (run
release-1.3.1), and the hold margins at the clock tree step are derived
from the placement estimate's measured error (section 18.2). The routed
stages time the extraction of section 17.5.

18.2 Hold margins by class
--------------------------

Hold is repaired at the clock tree step, on the placement estimate, and at
global routing, on the global-route estimate. The error of an estimate is
its hold slack at FF less the sign-off's on the same layout, over the
endpoints under 20 ps at sign-off. Record hold-2 gives it by class in ps,
positive where the estimate shows more slack.

===============  ==============  ==============  =================  =================
Class            Placement, p95  Placement, p99  Global route, p95  Global route, p99
===============  ==============  ==============  =================  =================
scan inputs      1.9             3.3             2.2                3.7
SRAM inputs      11.7            15.9            9.8                14.2
other data       12.0            18.9            7.0                9.8
===============  ==============  ==============  =================  =================

The margin of a class at a step is the hold target of +5.0 ps at sign-off
plus the estimate's optimistic error for that class, rounded up to 0.5 ps.
At the clock tree step the 95th percentile is taken, since the pass at
global routing repairs what is left. At global routing the 99th percentile
is taken, of the global-route estimate with the fitted figures of section
18.1 (``make hold-correlation``, view ``global_routing_fitted``, on the base
of release 1.3). The fitted figures changed the error little: 1.9, 8.0 and
9.5 ps at the 95th percentile and 3.2, 13.5 and 11.5 ps at the 99th, for
scan, SRAM and other data. The margins are given below.

===============  =============  ==============  ======================================
Class            Clock tree     Global routing  Endpoints
===============  =============  ==============  ======================================
scan inputs      7.0 ps         8.5 ps          SI pins of the scan flops
SRAM inputs      17.0 ps        18.5 ps         every input pin of the SRAM macros
other data       17.0 ps        17.0 ps         flop D pins, clock gate enables,
                                                output ports
===============  =============  ==============  ======================================

Record hold-4 measured the error again on the base of release 1.4 (run
release-1.4), by the same rule as release 1.3's figures above: the placement
estimate at the clock tree step and the global-route estimate with the
fitted figures at global routing, each percentile taken at the nearest
rank. The hold passes of release 1.4 left far fewer
endpoints under 20 ps at sign-off: 12,431 scan inputs, 200 other data inputs
and no SRAM input, whose tightest pin keeps +20.65 ps at FF. The error fell
in every class that has a sample, and the margins in force cover it. The
SRAM margins cannot be checked on this base and rest on release 1.3's error.
The table gives p95 / p99 in ps, with the margin less the hold target of
+5.0 ps, against the 95th percentile at the clock tree step and the 99th at
global routing.

===============  ==============  ============  ============  ==============  ==============
Class            Step            Release 1.3   Release 1.4   Margin - 5.0    Covered
===============  ==============  ============  ============  ==============  ==============
scan inputs      clock tree      1.9 / 3.3     1.2 / 2.2     2.0 ps          yes
scan inputs      global routing  1.9 / 3.2     1.4 / 2.4     3.5 ps          yes
SRAM inputs      clock tree      11.7 / 15.9   no endpoint   12.0 ps         not measurable
SRAM inputs      global routing  8.0 / 13.5    no endpoint   13.5 ps         not measurable
other data       clock tree      12.0 / 18.9   6.3 / 10.1    12.0 ps         yes
other data       global routing  9.5 / 11.5    3.5 / 5.7     12.0 ps         yes
===============  ==============  ============  ============  ==============  ==============

Until release 1.3 the repair also saw minimum input delays of -10 ps on the
scan, core, cache, bus and ``clk_phase`` inputs, which made up for the
estimate's error at those ports. They are dropped, since the error of the
data class holds that of the port registers. The AXI4-Lite inputs keep a
minimum input delay of -30 ps in the repair, which lowers their hold slack
by 30 ps: the flow times mode ``func`` alone, and in mode ``shift`` the AXI
registers' clock arrives about 40 ps after the mean arrival of ``clk`` that
their budget counts from.

18.3 Hold cell
--------------

The hold passes insert one cell, HB4xp67 in LVT. Record hold-2, section 6,
gives the candidates at FF (10 ps input slew) and SS (20 ps), each driving
one BUFx2 input and 2 um of wire.

=========  ======  ======  ========  ===========
Cell       FF ps   SS ps   um2       FF ps/um2
=========  ======  ======  ========  ===========
BUFx2      11.75   22.97   0.0729    161
BUFx4      15.58   29.39   0.1021    153
HB1xp67    13.56   26.75   0.0583    232
HB4xp67    35.46   68.89   0.1021    347
=========  ======  ======  ========  ===========

HB4xp67 gives the most hold delay per area, and every candidate costs 1.9
to 2.0 ps at SS for each ps at FF. A data or SRAM endpoint of release 1.3
needed 34 to 40 ps at FF, two to three BUFx2, and takes one HB4xp67. Left
to choose, the repair takes HB1xp67 to HB4xp67 by the delay each fix needs
(record hold-2, section 6), so the cell is named and the others stay
barred. The HB cells stay barred from synthesis and from every other repair.
The area target of 498.0 um2 allows 4,877 HB4xp67.

18.4 Repair passes
------------------

Setup and design repairs run with the delay cells barred. Hold is repaired
in passes of its own with HB4xp67 as the only buffer and a setup margin of
96 ps in mode ``func``, the 91 ps that the grade takes from a path and 5 ps,
so that no hold cell takes setup slack that the grade needs. Every pass
times mode ``func``, the flow's mode, with the SS and FF corners loaded.
Mode ``shift`` and the grade's mode are judged by the routed check and the
sign-off. The setup margin covers the paths that ``clk`` captures. An
AXI4-Lite port path loses 100.1 ps at the grade and a path within
``axi_clk`` 182 ps (section 17.1), so a hold cell on such a path can leave
it short at the grade, which the grade's ECO then repairs. The hold buffers
of the placement repair, made with ideal clocks, are taken out before the
first hold pass, and so are those that setup repair adds where it meets a
hold miss.

The repair takes one margin per call, so the classes are repaired in turn,
the largest margin first. The SI checks of the scan flops are switched off
for the passes of the SRAM and data classes, and the flops' D checks and the
clock gates' enable checks for the pass of the SRAM class where its margin
exceeds that of the data class. The last margin pass times every check at
the scan margin, which is the smallest. A final pass repairs the scan checks
alone at the scan margin without the setup margin, with the D and enable
checks off, since a buffer ahead of a scan input moves no functional load,
and the setup margin was seen to hold back a scan input with ample setup
slack of its own.

The clock tree step runs, after the tree is built: the placement repair's
hold buffers taken out, the scan chains stitched again (section 18.5),
design repair, setup repair and the hold passes. Global routing runs:
design repair with 10% of slew and capacitance in hand, since the fitted
figures read the scan enable nets' slew lower than the sign-off's
extraction, and setup repair, on the global routes with incremental routing, the
port buffers put back and held with dont-touch on them and their nets, the
full routing, the hold passes and their incremental routing, and a check
that stops the step on overflow or on a switching port that does not drive
or load a buffer of its own.

18.5 Scan order
---------------

The chains are stitched again after the tree is built, so that a scan link
joins two flops on one leaf clock net where it can. The 23,455 scan flops
are grouped by the net that clocks them, 1,359 groups in release 1.3 (17
flops on the median, 50 at most). The groups are ordered by place as the
flops were before (section 14.4): by x into 16 strips of equal flop count,
each strip's chain climbing its west half and descending its east half, and
the flops of a group by y in the direction of the chain. Groups are kept
whole, and only the 15 edges between chains and each chain's turn from its
west half to its east half can cut one. The chains keep the 16 scan ports and differ in length by one
flop at most. A ``scan_out`` port that repair left on its last flop's
functional net, without a buffer of its own, moves to the new last flop
itself, since moving that net's driver would change the logic, and global
routing gives it a buffer again. Every chain starts and ends on a scan flop, and the
synchronizers' flops are not scan flops, so no chain ends on a
synchronizer's first stage.

18.6 SRAM input hold
--------------------

The tightest hold of release 1.3, +1.7 ps at FF at a write buffer SRAM's
data pin, comes from the SRAM's hold of 50 ps and the derate below a parting
point high in the tree (13.9 ps of its margin), which the placement estimate
showed as 15.3 ps, over the repair's margin of 10 ps. The SRAM class margin
of 17.0 ps at the clock tree step takes it in.

18.7 Routed check and the grade
-------------------------------

The clock check at FF fails the layout where an endpoint in mode ``func``
or ``shift`` is under +5.0 ps of hold on the extraction of section 17.5,
and on the grade's layout in mode ``func_1100`` too. It times hold with the
constraints' derates and reconvergence credit, as the sign-off does, and
turns the derates off only to measure insertion and skew. In run
release-1.3.1 its hold figures equalled the sign-off's within 0.1 ps in
every mode and corner.
The grade's ECO runs unchanged on the new base but for its hold floor,
raised from 5.0 to 5.5 ps, since its timer read 0.03 ps more hold than the
sign-off on the same SPEF (record eco-1).

18.8 Targets
------------

The targets of release 1.4 are given below. Release 1.3's figures are those
of runs release-1.3 and release-1.3.1.

========================================  =====================================
Target                                    Value
========================================  =====================================
sign-off                                  SIGNOFF PASS at ``ipf`` and
                                          ``ipf_1100``, every project check
                                          passing, DRC 0
hold cells (buffers and delay cells)      at most 6,000, of which at most
                                          1,000 end only at scan inputs, and
                                          at most 498.0 um2
hold WNS at FF                            at least +5.0 ps in every mode at
                                          both levels
standard-cell area, leakage at TT         below release 1.3's (15,955.0 um2,
                                          1.7248 mW at 1.0 GHz)
logic power at TT                         at most 25.42 mW at 1.0 GHz
                                          (sign-off) and 28.6 mW at the grade
clock power at TT                         at most 10.14 mW (``make
                                          clock-power``, 1.0 GHz)
clock insertion and skew, ``clk``, SS     320 ps and 50 ps
SLVT share                                at most 32% of cells
RTL, outline, pins, pin order             unchanged (the release-equivalence
                                          proof)
========================================  =====================================

The power guards are release 1.3's figures plus three times the 0.3 mW
seen between two layouts of one netlist (the design review, case 67).

19. Derivative ipf_compact of release 1.5
=========================================

Release 1.4 (run release-1.4) is signed off at ``ipf`` and ``ipf_1100`` on
the outline of release 1.1's freeze, sized for 52% utilization. Its placed
design holds 85,280 cells of 15,431.1 um2 beside 9,224.9 um2 of macros, and
the chip carries 32 copies. Release 1.5 adds a derivative level,
``ipf_compact``, with the RTL, netlist, constraints, modes, pins and port
budgets of ``ipf`` on an outline sized for 60% utilization, laid out by the
same scripts. A settings file of its own (``flow/config_ipf_compact.mk``)
gives its outline, column weights and hold margins, and ``LEVEL`` selects
the level of a layout rule. Levels ``ipf`` and ``ipf_1100`` stay as
released, and make rebuilds their final layouts byte-equal to run
release-1.4's. The derivative is timed at 1.0 GHz only, since the grade's
ECO on it would be a job of its own.

19.1 Outline
------------

The requirements' starting utilization of 52% and the outline fixed at
release 1.1's freeze (section 14.1) remain the targets of ``ipf``, and its
floorplan and scan check holds them. The derivative's 60% and its outline
are its own targets, which its floorplan and scan check holds in the same
way. The generator derives the outline by the rules of section 14.1 from the
netlist of the freeze, at 60% instead of 52%, and the row count is then
fixed.

=====================================  ================================  ================================
Quantity                               ``ipf_compact``                   ``ipf``
=====================================  ================================  ================================
standard cells with scan flops         13,782.7 um2                      13,782.7 um2
taps (the generator's estimate)        7,128 cells, 8 a row              7,680 cells, 8 a row
cells, taps and macros                 23,215.4 um2                      23,231.5 um2
core                                   160.380 x 240.570 um (891 rows    172.800 x 259.200 um (960
                                       of 2,970 sites)                   rows of 3,200 sites)
utilization                            60.2%                             51.9%
die                                    162.540 x 243.810 um              174.960 x 262.440 um
die area                               39,628.9 um2 (13.7% less)         45,916.5 um2
first placement allowance              1,100 um2, 2.85 points            2.5 points (1,120 um2)
=====================================  ================================  ================================

The first global placement adds port buffers and the buffer trees of
high-fanout nets, about 1,060 um2 on the base (record place-3). Stated as
points of the core, the base's allowance of 2.5 points would admit only
965 um2 in the smaller core, so the derivative's allowance is stated as
1,100 um2. The floorplan and scan check takes the utilization, the share of
the netlist at the derivation, the allowance and the row count from the
level's settings. Given the settings of ``ipf`` it must fail on the
derivative's layout (``make check-floorplan-targets``).

19.2 Columns
------------

The seven columns keep their order and contents (section 14.2). The macro
columns keep their widths. The five standard-cell columns share the rest by
the area of the cells of the units assigned to each, so that every column is
at one density. The area is taken from release 1.4's final layout by
``scripts/column_areas.py``. A cell named by its unit takes its unit's
column, and every other cell (synthesized logic, repair buffers, hold cells)
takes the most common column of the cells and ports on its nets. Each cell
counts its padding of section 15, clock gates count in their units, and
the clock tree's 467 cells are left out. The area that placement left in
each column's x-range is not the measure, since placement is not fenced
(the bus column held 3,226 clock pins beside its own 576 flops, run
clock-1).

==============  ===========  ============  ==========  ===========  =========
Column          Cells um2    Padding um2   Hold cells  Total um2    Width um
==============  ===========  ============  ==========  ===========  =========
core bands      8,796.7      822.6         1,894       9,619.3      52.40
index banks     macros                                              21.86
line channel    1,079.7      100.7         509         1,180.4      8.43
SRAM column     macros                                              33.25
write channel   3,726.6      372.0         222         4,098.6      24.33
bus column      332.8        16.8          409         349.6        13.04
cache strip     1,226.8      71.6          1,560       1,298.5      7.04
==============  ===========  ============  ==========  ===========  =========

The SRAM column's 2 um halos lie in the line and write channels, so those
two columns share the span beside the halos and then take their halo back.
Two floors apply. The bus column keeps the generator's floor of 13.04 um,
288 pins on every other M3 and M5 track with 0.5 um at each side and four M5
pitches, which its area alone (2.1 um) would not give. Its 576 padded scan
flops of 1.35 um and 0.108 um of padding fit eight to a row of 13.04 um, 36
rows (9.7 um) a stage. The line channel
keeps at least 8.10 um, the SRAM halo and one M5 strap pitch and a strap
pair's width (5.376 and 0.728 um, section 15), so that it always holds a whole VDD and
VSS pair whose vias reach M8. A channel of 6.72 um, the area's share
without the halo correction, held one strap of a pair only, and the grid
generator then added a strap of its own in the middle of the channel, whose
M6 and M7 via pads lay on 90 mesh track positions (the second layout of
record compact-1). The
widths by area leave the cache strip 7.04 um, against 13.95 um on ``ipf``,
since most of its cells are the 1,098 port registers and their buffers.
The index and SRAM columns start on a site, and the cache strip ends at the
core's east edge, which takes up the rounding.

19.3 Macros, pins and power grid
--------------------------------

The macros, their orientations, halos and pin sides, and the pins' edges,
layers and order are those of sections 14.3 and 14.4, placed by the same
rules from the derivative's core. The index pairs are centred in bands of
60.14 um, which leaves 9.1 um above and below each pair. In the SRAM
column the three channels between the four macros are 18.0, 18.0 and 15.8
um once the macros are snapped to rows whose M4 tracks meet their pins. The
east edge holds its 1,098 pins at 0.217 um on average, 0.192 um at least,
one pin a track. The pin order of the derivative is written for both
neighbours beside that of ``ipf``. The power grid keeps its straps, widths
and pitches (section 15), placed from the derivative's core, and the chip's
mesh tracks are reserved by the same rule from the block origin.

19.4 Clock distribution
-----------------------

The top distribution of section 14.5 is derived from the derivative's core
by query. The halving gives the following lengths.

==================================  ===============  ===============
Length                              ``ipf_compact``  ``ipf``
==================================  ===============  ===============
pin to the centre                   80.2 um          86.4 um
centre to a level-3 junction        130.3 um         140.4 um
last branch to a tap                20.0 um          21.6 um
pin to the farthest register        280.7 um         302.4 um
region of a tap                     40.1 x 60.1 um   43.2 x 64.8 um
==================================  ===============  ===============

The trunk is 7% shorter and each region 14% smaller, with the same registers
in them, so a local tree meets more clock pins per area. The stage budget of
section 14.5 is kept: 190 ps from the pin to a tap, 130 ps from a tap to the
latest register, an insertion of at most 320 ps and a skew of at most 50 ps
at SS. The fourth layout of record compact-1 gave an insertion of 308.2 ps
and a skew of 48.6 ps at SS, which keeps 1.4 ps to the skew target.

19.5 Hold margins
-----------------

The derivative is repaired by the passes of section 18.4, with margins
derived from the estimates' error measured on its own first layout, since
density moves the estimates. The third layout of record compact-1, the
first on the final floorplan, was repaired with the base's margins and
measured with ``make hold-correlation`` and ``LEVEL=ipf_compact``. The error at FF in ps, over the endpoints under 20 ps at
sign-off, is given below.

===============  ======  ==================  =======================
Class            Sample  Clock tree p95/p99  Global routing p99/worst
===============  ======  ==================  =======================
scan inputs      12,596  1.2 / 2.2           2.3 / 5.6
SRAM inputs      2       3.5 / 3.5           8.6 / 8.6
other data       154     4.5 / 18.4          3.8 / 4.9
===============  ======  ==================  =======================

Every margin of the base covered its class's percentile, yet one scan
input ended at +2.7 ps at sign-off. It is the scan input of a prefetch
queue register of core 1, whose link comes from a core port register of
core 3. The passes at global routing left it at +8.6 ps on their own
estimate, and the global-route estimate of the finished layout read +5.5
ps. At the clock tree step the margin stays the target plus the 95th
percentile, since the passes at global routing repair what is left. At
global routing the derivative takes the target plus the largest error of
the sample, not its 99th percentile, so that such a link is covered. The
SRAM class keeps the base's margins, since two pins are no sample. The
passes run from the largest margin down, each with the checks of the classes
below it switched off, as in section 18.4. At global routing the scan class
now comes before the data class: a pass at 18.5 ps for the SRAM inputs, one
at 11.0 ps with the flops' D and the gates' enable checks off, and a last
one at 10.0 ps on every check, which leaves the scan inputs at 11.0 ps on
the passes' estimate. The setup margin of the passes stays at 96 ps, so that
the derivative keeps the room that a grade by the ECO of section 17.2 would
take, though this release times it at 1.0 GHz only.

===============  =============  ==============
Class            Clock tree     Global routing
===============  =============  ==============
scan inputs      6.5 ps         11.0 ps
SRAM inputs      17.0 ps        18.5 ps
other data       9.5 ps         10.0 ps
===============  =============  ==============

19.6 Crossing over the line cache pair
--------------------------------------

The cache returns run west on the horizontal layers (M2, M4 and M6; M7 is
vertical). Over the line cache pair the macros block M1 to M4, so the
horizontal supply at a cut through the pair is M6 over both macros, less
the reserved tracks, and M4 and M6 in the channel between them. The via
pads of the M5 to M8 stacks take M6 tracks along the macros' width.

==================================  ===============  ===============
Supply at the cut, tracks           ``ipf_compact``  ``ipf``
==================================  ===============  ===============
M6 over the two macros, free        1,097            1,096
M6 in the channel                   211              262
M4 in the channel                   375              465
total                               1,683            1,823
less the via pads along the macros  1,520            1,642
==================================  ===============  ===============

The base's channel is 22.3 um wide at the cut, not 24.0 um. The demand is
set by the nets, not the outline: 836 nets cross the cut on the global
routes of the fourth layout of record compact-1, 507 of them cache return
nets, against 879 and 482 on ``ipf`` (run release-1.4). They use at most
59% of the free M6 tracks over the lower macro, 65% with the via pads
taken out. Global routing runs without any allowance for
congestion, as on ``ipf``, and its edges over capacity are reported against
release 1.4's one. ``make congestion`` writes the supply table and the
congestion map of the global routes before detailed routing.

19.7 Targets
------------

The targets of ``ipf_compact`` are given below with the check that measures
each. Those of ``ipf`` and ``ipf_1100`` are those of section 18.8 and stay
met by the released layouts. The outline is held exactly: the derivative's
sign-off configuration bounds the die's width and height to the
generator's outline as well as the locked area and aspect, and its
floorplan and scan check holds the core to 891 rows.

========================================  =============================  ================================
Target                                    Value                          Measured by
========================================  =============================  ================================
sign-off                                  SIGNOFF PASS, every project    the sign-off command, the own
                                          check passing, DRC 0           checks of ``make signoff``
outline                                   die 162.540 x 243.810 um,      the sign-off's goals; the
                                          at most 39,900 um2, 1.5 times  floorplan and scan check
                                          taller than wide; core of 891
                                          rows
utilization                               netlist at most 60.5%, first   the floorplan and scan check
                                          placement at most 60% plus
                                          1,100 um2 (62.85%)
global routing                            no overflow: the router stops  the router's log; ``make
                                          on an edge over its capacity.  congestion``
                                          Edges over the adjusted
                                          capacity, with free tracks
                                          left, reported against
                                          release 1.4's one
setup WNS at SS                           at least 0 in ``func``         the sign-off
hold WNS at FF                            at least +5.0 ps in every      the sign-off; the clock check
                                          mode
clock insertion and skew, ``clk``, SS     320 ps and 50 ps               the clock check
hold cells                                at most 6,000, of which at     ``scripts/hold_correlation.py
                                          most 1,000 end only at scan    buffers`` (``make
                                          inputs, and at most 498.0 um2  hold-picture``)
standard-cell area                        at most 15,894 um2, 3% over    the sign-off's cell area
                                          release 1.4's
logic power at TT                         at most 25.19 mW at 1.0 GHz    the sign-off's goal
clock power at TT                         at most 10.14 mW               ``make clock-power``
SLVT share                                at most 32% of cells           the sign-off; the cell report
IR drop                                   within 2% per rail             the sign-off
rule report                               clean                          ``make checks``
========================================  =============================  ================================

The logic power guard is release 1.4's 24.29 mW plus three times the 0.3 mW
seen between two layouts of one netlist. The clock power guard stays at
10.14 mW, below release 1.4's 9.265 mW plus 0.9 mW. The block's clock power
target of 7.0 mW stays open at both levels (section 13.5), and leakage at
TT is reported against release 1.4's without a target.
