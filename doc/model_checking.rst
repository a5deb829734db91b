Two Murphi models check the protocols of the block before and beside its RTL.
``model/credit_link.m`` models one credit link across resets of either side,
and ``model/history_pipeline.m`` models the path by which history lines are
written and read back. Both are checked by Rumur, whose C output is compiled
with ``cc -O2 -mcx16``. ``make model`` runs the cache port and prefetch channel
instances of the first model and the second model, and it fails on any error.
It is not part of CI.

Each rule of a model is one clock edge of every unit in it. The environment
(request credits, resets, misses, closes, returns) is chosen freely at every
edge. The ghost state that the checks need (sessions, line content, line
places) is kept in the models and has no counterpart in the RTL. Fields that
carry no meaning in a state (the tag of an empty stage, for example) are set
undefined so that equal states are stored once. Rumur has no option that does
this by itself.

16.1 Credit link
----------------

The credit link model contains the block as sender and its peer as receiver,
each with its own reset, a registered ``up`` flag and a registered copy of the
other side's flag. A side is active while both are high. The contents are as
follows.

===================  ==========================================================
Part                 Modelled as
===================  ==========================================================
Block                credit counter, read tags, at most one request per edge,
                     everything cleared while in reset or not active
Peer                 buffer of CREDITS entries served in order, credits granted
                     one per edge while free entries remain, reads answered in
                     any order, everything dropped while in reset or not active
Wires                WIRE edges from an output register to the input register
                     of the far side, in both directions, with each input
                     register cleared by its own side's reset
Resets               either side asserts at any edge and holds for at least
                     BLOCK_RESET or PEER_RESET edges, three resets per run
===================  ==========================================================

The cache port instance has reads with tags and returns. The prefetch channel
instance is the same file with ``READS`` false, so the core is the peer and no
data flows back.

Every item on a wire carries the session of its sender and the session of the
receiver that it is meant for. A session ends at each reset of its side. The
model fails when any of the following occurs.

* The peer receives a request with no credit outstanding (buffer overflow), or
  the block holds more credits than the peer's buffer.
* A side acts on an item that was meant for an earlier session of its own, as
  a credit counted, a request accepted or a return that answers a read
  (stale return).
* A side sees the other side's session change without first seeing it down.
* A return arrives for a tag that is not outstanding, or the peer holds two
  reads with one tag.
* While both sides are active in their current sessions, the credits held by
  the block and in flight differ from the credits that the peer counts as
  granted (lost or duplicated credit).
* A state is reached from which the block can never again hold a credit, or a
  read can never be answered, without another reset (deadlock). These are
  checked as liveness properties from every state, including those in which
  the reset budget is spent.

16.2 History pipeline
---------------------

The history pipeline model contains one core, from the line close to the
engine load. It starts just after a reset of the ``clk`` domain, when the cache
memory and the index banks still hold lines and pointers from before the reset
and the new lines reuse their pointers. This is also the state of the region
after it wraps at HIST_SIZE = 20, where the header pointer cannot tell one lap
from the next. The header check compares the pointer only, so the checks below
test the hold, stale mark and invalidate on their own. The contents are as
follows.

=====================  ========================================================
Part                   Modelled as
=====================  ========================================================
Line close             pointer from ``wp``, index write, line cache invalidate
                       and stale marks, allowed while fewer than two closed
                       lines wait in the line registers
Write buffer           two line registers, a queue of QUEUE lines, the staging
                       register, one buffer access per edge (a write of a
                       waiting line before a read-out into staging)
Request channel        share slot, bypass with the same-slot hold, staging,
                       reads, one request per edge with a request credit
Cache memory           one line per region slot, written in the order of the
                       requests, a read answered with the content at the time
                       it is sent
Index                  one trigger, two mirrored banks written in consecutive
                       edges, a read of the bank not being written, a write
                       queue of two entries
Line cache             SETS direct-mapped sets, fills before lookups on the
                       port, hit decided one edge after the read is launched
Reads                  one read head with the hold rule, TAGS tags, stale marks,
                       returns in any order, a read sent only while no read of
                       the engine is outstanding
New stream and engine  miss, index read, line cache read, hit decision, load or
                       cache read, no read on a line cache miss of the line
                       that the engine's own read fetches, and one engine that
                       fetches its next lines through the line cache or the
                       cache
=====================  ========================================================

The model fails when any of the following occurs.

* Ownership. A closed line is not in exactly one of the line registers, the
  queue, the staging register or the cache memory, a line is written twice,
  the engine waits on a tag that does not belong to it, or two reads are
  outstanding at once. Every read of the model belongs to its one engine, so
  the last check is the rule of one read per engine (section 5.4).
* Data. The engine is loaded for pointer P with a line whose header matches
  but which is older than the last line closed with pointer P. A line that the
  header check discards is allowed.
* Order. A write puts an older line over a newer one in the cache memory.
* Deadlock. A state is reached from which the closed lines can never all leave
  the block, or the engine can never again stop waiting for a line.

16.3 Sizes, run time and state counts
-------------------------------------

The sizes are the smallest at which requests meet on one resource. Both links
have two buffer entries and two tags, so that two requests and two reads are in
flight together. The pipeline has four lines over two region slots, so that
two laps meet in each slot, and the share period is 2 because four lines never
reach a period of 8. The figures below are from one ``make model`` run with
two threads on the project machine, as kept in ``build/model/*.log``.

==================  ==================================  ===========  ============  =======
Model               Sizes                                    States   Rules fired     Time
==================  ==================================  ===========  ============  =======
Cache link          CREDITS 2, TAGS 2, WIRE 1, both          16,413     1,368,912      9 s
                    resets 4 edges
Prefetch channel    CREDITS 2, WIRE 1, both resets 4          1,290        18,200    0.2 s
                    edges
History pipeline    LINES 4, SLOTS 2, QUEUE 2, SETS 2,      226,524     1,611,147     21 s
                    TAGS 2, SHARE 2
==================  ==================================  ===========  ============  =======

All three end with no error. More than half of the time of the history
pipeline goes to the liveness proof after the states are explored. Its state
count fell from 1,942,846 to 226,524 when a read began to wait for the
engine's read outstanding, since the orderings of two reads of the engine
are gone.

16.4 Decisions taken in the models
----------------------------------

The models had to fix points that the rest of this specification leaves open.
Each is stated here so that the RTL and the testbench can be held to it.

* A side of a credit link acts only on its own ``up`` register and its
  registered copy of the other side's flag. Credits and returns that reach the
  block while it is not active are dropped without error. A request that
  reaches the peer while it is out of reset but not active is an error,
  because no legal sequence produces one.
* Both directions of a link have the same wire delay.
* A line that a credit could not take moves into its queue ahead of any
  read-out into staging. Of two closed lines of a core, the older is offered
  first.
* The share counter counts writes sent while a line is queued or staged. When
  it reaches its last value and the staging register is empty, it waits there,
  and the next staged line goes first.
* The cache answers a read with the line in memory when the read is sent, as
  the cache's order per line address implies.
* A read for a new stream is given to the engine when it is sent. No read
  enters the read head while a read of the engine is outstanding. This holds
  also for a read left behind when a new stream reloaded the engine, whose
  return fills the line cache but loads nothing. A read request of the engine
  that waits in the read head is withdrawn when a new stream reloads the
  engine.
* The engine that a new stream goes to is the model's one engine, whichever
  line it holds or follows. A new stream that misses the line cache while the
  engine waits for its own read of the same line sends no read, since that
  read becomes the new stream's read and its return loads the line. In the
  model the slot is then freed, as it is when a new stream's read is sent,
  because its one engine takes every read at once. In the RTL the slot stays
  busy until the line loads or is given up (section 8.5).
* A load at the edge of a close is ordered before the close. A line cache hit
  decided in the cycle before the close therefore loads the earlier line at
  the close edge, like a read answered before the close.

16.5 Counterexamples
--------------------

Four counterexamples were found. The design took a fix for each, and the
models are checked with the fixes in place. Each fault returns when the named
constant in ``model/history_pipeline.m`` is set back.

**Same-slot hold and the staging register.** With the hold looking at the
queue only (``HOLD_STAGING`` false), line 0 closes, is queued and is read out
into the staging register, and lines 1 and 2 close with no request credit, so
line 1 is queued. At the next credit, line 2 finds no older line of slot 0 in
the queue, bypasses and is written, and line 0 is then written from staging
over it. The check "older line overwrites a newer one in the cache" fails
after 3,298 states. Fix: the hold also applies while the staging register
holds an older line of the same core and region slot.

**A read sent at the edge of its line's close.** An index entry from before
the reset points at pointer 1 while ``wp`` is 1. The new stream misses the
line cache, and its read of pointer 1 waits in the read head. The read is sent
at the edge at which line 1 closes (``STALE_SAME_EDGE`` false). It is not held,
because the line is not yet in a line register, and it is not marked stale,
because the mark covers only reads already outstanding. The return carries the
line from before the reset, fills the line cache and loads the engine. The
data check fails after 2,908 states. Fix: a read granted in the cycle of a
close of its core and pointer is stale from the start.

**A stale return leaves the engine waiting.** A discarded return freed its tag
but did not release the engine that waited on it, which then waited forever.
The check "the engine waits on a tag that it owns" fails after 3,203 states.
Fix: a return discarded as stale ends the stream of the engine that waits on
it, as a header mismatch does (``STALE_ENDS_STREAM``).

**Invalidate one edge after the close.** An earlier read of pointer 1 has
filled the line cache with the line from before the reset. A new stream
launches its line cache read on pointer 1 at the edge at which line 1 closes,
and with the invalidate registered for one edge (``INVALIDATE_DELAY`` 1) its hit
is decided on the valid bit before it is cleared. The engine is loaded with the
earlier line 1, and the data check fails after 25,022 states. Fix: a hit decided
in the cycle of an invalidate of the same set and tag is a miss, which the
model checks as an invalidate at the close edge itself.

Two further faults, a missing hold of reads and missing stale marks, were put
into the pipeline model to confirm that the data check catches them. It does,
after 3,008 and 2,851 states.

**Two reads of one engine.** With ``READ_WAITS`` false, a read enters the read
head while a read of the engine is outstanding, as before the read table was
cut to one read per engine. A new stream misses the line cache and its read
is sent. A second miss starts a new stream on another line, which misses the
line cache too, and its read is sent while the first is outstanding. The check
"one read per engine" fails after 38,448 states.

16.6 Wire delay of the credit links
-----------------------------------

The credit link is correct with one edge from each output register to the far
input register and with each ``up`` flag low for at least three edges. With
one more register on the link in either direction, a four-edge reset fails
after 144 states of the cache link instance. The peer leaves its reset, samples ``link_up`` high from a wire
that does not yet show the block's reset, and grants a credit. The block
leaves reset four edges later and counts the credit, and the peer then sees
``link_up`` low and grants its two credits afresh, so the block holds three
credits for a buffer of two.

The shortest ``up`` low time at which both instances pass grows with the wire
delay, as the table below shows. Its figures are from runs of the cache link
instance with WIRE and both reset lengths changed in a copy of the model. Both sides must meet it, since a short reset
of the peer fails in the same way.

==============  ======================  =====================
Wire delay      Shortest low time       States at that time
==============  ======================  =====================
1 edge          3 edges                 16,362
2 edges         5 edges                 45,836
3 edges         7 edges                 110,652
==============  ======================  =====================

The minimum ``rst_n`` length of section 11.5 therefore holds only while each
peer registers ``link_up``, credits and returns once and acts on that register,
with no pipeline register on these nets, and keeps its own ``peer_up`` low for
at least three cycles.

16.7 What the models leave out
------------------------------

The models leave out the following.

* Data payloads, record contents, addresses and the line header other than the
  pointer. Line content is reduced to its pointer and whether it was written
  before the reset.
* A second core, and with it the round robin between cores, the oldest line
  over all cores for the share slot, and the sharing of the buffer, staging
  register and read tags between cores.
* The second engine of a core, and with it the choice of engine for a new
  stream and the rule by which an engine leaves its next line to the other
  (sections 8.4 and 8.5), the window, matching, lookahead, expansion and the
  prefetch path after the engine load.
* Link down and the reset of the ``clk`` domain in the pipeline model, apart
  from the state that a reset leaves behind at the start. Lines dropped at
  link down are not modelled.
* Pointer wrap beyond four lines, the full counter widths (32 request credits,
  15 prefetch credits with saturation, 8 tags, a 16-line queue) and the share
  period of 8.
* The AXI slave, the reset synchronizers and clocking, and the cache's own
  ordering, which is assumed as stated in the Capoeira-IPF interface.
