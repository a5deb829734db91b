==========================
Capoeira-IPF design review
==========================

1. Review of the plan
=====================

Before design work the plan was reviewed by readers who had only the block's
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The plan was changed for every finding, and
no requirement was eased. Testbench runs are named by their ``+test=``
argument, and section numbers refer to the Capoeira-IPF specification.

The ten findings of the plan's review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four cores retire one single-block record per cycle (4/7 line per
       cycle) and the cache withholds credits for 56 cycles. With bypass only
       for an empty queue, every later line is written into the single-port
       buffer, which leaves 3/7 access per cycle for reads. The backlog grows
       by 1/7 line per cycle, the buffer fills in about 420 cycles and retires
       fall to 0.75 per core per cycle.
     - high
     - A closed line goes to the cache whenever a credit is free, even with
       older lines queued. The buffer is written only when no credit is free
       and drains in cycles with no buffer write. Each core has two line
       registers (section 5).
     - ``+test=credit_stall``, a 56-cycle stall and then one credit per
       cycle. ``retire_ready`` stays high and the buffer empties.
   * - 2
     - Single-block records on all four cores need 4/7 of the request channel
       for writes, and replay of that history at one record per core per
       cycle needs another 4/7 for reads.
     - medium
     - Writes come first, since retire acceptance is the binding rate. Reads
       get 3/7, four prefetches per cycle is stated as the peak with the
       sustained rate beside it (section 12.2), and the tag grows to 5 bits
       for a 74-cycle round trip.
     - ``+test=workload``, which prints requests and prefetches per cycle and
       the peak.
   * - 3
     - An engine with a window of 4 to 8 records cannot take a returned line
       of seven while it holds part of the last one, so the line is filled and
       read again once or twice. Four streaming engines need 8/7 to 12/7
       line cache accesses per cycle on one port, and the rate changes with
       the depth.
     - medium
     - Each engine has a 512-bit line register, loaded from the return or the
       line cache, that refills its window. Fills come first on the port
       (sections 7 and 8.4). About 5,000 cells are added.
     - ``make depth-rates``, the workload at ``DEPTH`` 4 and 8 over 16
       seeds, which asks for equal prefetch rates and equal line cache
       requests per line. It fails at present (0.559 against 0.582
       prefetches per cycle, 2.90 against 3.07 requests per seven
       prefetches) and is listed as open. The causes are in the run record
       depth-rates-1.
   * - 4
     - Core 0 misses every cycle on blocks that hash to one bank and retires
       the same blocks as single records, so its index writes go to that bank
       too. The bank needs 8/7 accesses per cycle and either writes or
       lookups starve.
     - medium
     - Banks 2c and 2c+1 hold the same entries. A lookup reads the copy that
       is not being written, and a write reaches both copies in two cycles
       (section 6).
     - ``+test=index_stream``, 500 cycles of such a stream. Every line is
       indexed and every miss looked up.
   * - 5
     - ``rst_n`` asserts with 16 reads outstanding and no credits. Returns and
       credit pulses in flight are lost, tags restart so that an old return
       answers a new read, and any choice of counter reset overflows the peer
       or loses credits. A reset of a core is not seen at all.
     - high
     - Each credit link carries ``link_up`` out and ``peer_up`` in. While
       either is low, both sides drop what they hold and the counters are
       zero, and credits are granted afresh once both are high.
     - The link model (section 16) and ``+test=link_reset``, a reset of
       each side alone with reads, requests and prefetches outstanding and a
       cache latency longer than the reset.
   * - 6
     - After both resets, or after scan, the divider restarts on an odd or
       even ``clk`` edge depending on the release. In half the cases the
       AXI master's clock is in the other phase, and the AXI outputs have
       1000 - 900 - 30 = 70 ps against about 120 ps needed.
     - high
     - Input ``clk_phase`` from the chip's divider sets the block's divider,
       which has no reset and no scan (section 13.1).
     - ``+test=reset_release``, resets released on successive ``clk`` edges
       with an AXI master on a chip-side divider.
   * - 7
     - ``rst_n`` falls 0.5 ns before an edge with ``retire_valid`` high. The
       registered ``retire_ready`` stays high at that edge, and the retire is
       taken by logic already in reset. With the divider held in reset the
       AXI outputs freeze or stay unknown.
     - high
     - Each ready output and AXI response valid is gated after its register
       by the synchronized reset of its domain, and the divider runs from
       ``clk_phase`` (section 11). Cases 12 and 13 refine this fix.
     - ``+test=reset_edges``, each reset asserted 0.1 and 0.9 cycle before an
       edge with valid high, and the four-state simulation from power-up.
   * - 8
     - The columns summed to 158 um in a 157 um core, and two index banks
       abreast in an 18 um column left 0.14 um between the pins of one and
       the blockage of the other, with no room for hold buffers.
     - medium
     - The two banks of a pair sit back to back with their pins facing out,
       the index column is 21.86 um with 2 um halos, and the core bands are
       55 um (section 14).
     - Floorplan check script and pin access at global route.
   * - 9
     - A line cache read that waits for the index tag compare and the line
       tag lookup makes cycle E2 about 1,045 ps at SS with hold buffers on
       the macro address pins.
     - low
     - The line cache read is launched on the pointer from the index macro
       output, and the hit is decided in the next cycle (section 12.1).
     - Placed timing of the index macro to line cache address path at SS,
       and ``+test=latency`` at most 8 cycles.
   * - 10
     - A clock root at the middle of the south edge puts the farthest flop
       about 314 um away, about 347 ps of insertion delay against 350 ps.
       A divider balanced with the flops puts ``axi_clk`` near 550 ps against
       420 ps.
     - medium
     - The root moves to the middle of the west edge, with the farthest flop
       about 275 um away, and the divider is clocked from the trunk near the
       root (section 14.5).
     - Insertion delay and skew script on the first clock tree.

2. Later review of the plan
===========================

A later review of the plan worked the five cases below through it. Each held
for the plan, and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - ``clk_phase`` is 1 in the ``clk`` cycle after the chip's AXI clock
       rose. A divider that loads it as it is samples it a cycle late, and
       the block's ``axi_clk`` rises where the chip's falls, which is the
       70 ps case of finding 6 after every start.
     - high
     - The divider loads the level of ``clk_phase`` one edge late, through a
       port register, which is its inverse at that edge, so the two AXI
       clocks rise at the same ``clk`` edges (section 13.1).
     - ``+test=reset_release`` against a chip-side divider, in which the AXI
       outputs change only at the chip's AXI clock edges.
   * - 12
     - The AXI response valids were gated by both resets. A reset of the
       ``clk`` domain alone held ``bvalid`` and ``rvalid`` low, and a
       transaction pending in the ``axi_clk`` domain was never answered.
     - high
     - The AXI outputs are gated by the AXI reset only. While the ``clk``
       domain is in reset, every pending or new request is answered with
       SLVERR, once (section 11.2).
     - ``+test=axi`` with a ``clk`` reset during a transaction, and
       ``+test=reset_random``.
   * - 13
     - A reset asserted asynchronously between edges reaches the port gates
       and the synchronous resets of running flops inside the cycle, too late
       for setup. Part of a domain enters reset one edge later than the rest,
       and a transfer in that cycle can be taken by one part and lost by the
       other.
     - high
     - Each reset passes a two-flop synchronizer that synchronizes both its
       assertion and its release, so a whole domain enters and leaves reset
       at one edge (section 11.1).
     - ``+test=reset_edges`` and ``+test=reset_random``, resets of minimum
       length alone and together from a random state and in each cycle of a
       transfer between the clocks.
   * - 14
     - After the history region wraps, line P is written again while the line
       cache still holds the old line P, and a read of P that was in flight
       when the new line closed brings the old one back. Both pass the header
       check, and engines replay old history as current.
     - medium
     - A line close invalidates its line cache entry, and a read sent before
       the close of its line is marked stale and its return discarded. The
       20-bit pointers run free, so a line from an earlier lap of the region
       fails the header check (sections 3.3, 5.3 and 7).
     - ``+test=wrap``, with ``HIST_SIZE`` at 4 and streams that cross the
       wrap.
   * - 15
     - With bypass always first, a stream of closed lines that always finds a
       credit leaves queued lines in the buffer without bound. When they
       drain, an old line lands after a newer line of the same region slot
       and overwrites it.
     - high
     - One write in eight goes to the oldest queued line, and a closed line
       waits while an older line of its core with the same region slot is
       queued or held in the write staging register (section 5.2).
     - ``+test=credit_stall`` and ``+test=wrap``, with one credit every
       other cycle so that lines queue while closed lines bypass.

3. Review of one engine per line of a stream
============================================

Run depth-rates-1 measured about three line requests per history line at
depths 4 and 8, where section 8.4 promised one. When a miss reached record 0
of a line that one engine was still fetching as its next line, no window held
that record, the lookup found the same line and the other engine started a
new stream on it, after which both engines followed the stream. The change
gives a new stream to the engine that holds or follows its line, keeps an
engine from fetching a line that the other one replays, and sizes the read
table to the eight reads that can be outstanding (sections 5.4, 8.1, 8.4,
8.5 and 12.2). Before the RTL was written, a reader who had only the
requirements and the changed specification worked the cases below through
it. The specification was changed for each finding except the eighth.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A read table of eight entries was argued from one read per engine, but
       an engine chosen for a new stream could still send its own next-line
       read, and an engine whose stream was replaced could read again while
       the ignored return still held a tag. A ninth read then finds no tag.
     - high
     - An engine sends no read while a read for it is outstanding, also one
       whose return it will ignore, and no read of its own while a new
       stream's request is open for it. The table size rests on that rule
       (sections 5.4 and 8.4).
     - ``+test=read_table``, eight reads outstanding on four cores, and
       the check in every run that each read finds a tag from 0 to 7
       free; the pipeline model's check of one read per engine
   * - 17
     - A new stream on P misses the line cache while the chosen engine still
       holds records of P - 1 and has P as its next line. The new stream
       reads P, and the engine then reads P again as its next line.
     - medium
     - Requests are defined as open from the ask to the load. While a new
       stream's request is open for an engine it sends no read of its own,
       and the load makes P + 1 its next line (section 8.4).
     - ``+test=stream_owner``, in which line 6 must be read once
   * - 18
     - With the engine's own read of P in flight, the new stream on P sent no
       read and freed its slot. P then loaded from record 0 as a next line,
       with the trigger not marked fetched and the lookahead not restarted,
       so nothing was prefetched at LOOKAHEAD 1.
     - medium
     - The engine's own read becomes the new stream's read: the slot stays
       busy, and the return loads P as a new stream, matched against the
       miss (section 8.5).
     - ``+test=stream_owner``: line 6 loads as a new stream with its
       trigger fetched and a fresh count
   * - 19
     - The same rule could rely on a read whose return the engine will
       ignore, because its stream was replaced since. The new stream on that
       line was then lost.
     - medium
     - Only a read whose return will be loaded is adopted. Otherwise the new
       read waits for the outstanding one and is sent (section 8.5).
     - no run drives it; the reference model follows the rule
   * - 20
     - "Has already requested N" was not defined, and ending the stream had
       no way back. When the other engine's request of N ended without a
       load (an alias, or a new stream that replaced it), no engine followed
       N.
     - medium
     - An engine waits while the other's request of its next line is open
       and ends its stream only when the other holds that line with its
       stream going on. If the request ends without a load, the waiting
       engine requests the line itself (section 8.4).
     - ``+test=next_line`` for the end of a stream, and ``+test=line_wait``
       for the wait: it ends when the line loads into the other engine, and
       the waiting engine reads the line itself when a new stream replaces
       the other; the alias is not driven
   * - 21
     - The choice is read at E3 to E4, but on a line cache miss the line loads
       a round trip later, while the other engine can reach the same line by
       its own stream and read it too.
     - low
     - The chosen engine's request is open from the choice on, so the other
       engine waits and then ends its stream when the line loads (section
       8.4).
     - no run drives it
   * - 22
     - A new-stream load, an own return, a pending next-line request and the
       next-line decision can fall on one edge, and the text did not order
       them. With both engines at an empty line register and a new stream
       loading one of them, the tie rule ended the other's stream and the
       line was lost.
     - medium
     - A new-stream load takes precedence at its edge, the loaded engine
       drops its next-line request and requests nothing at that edge, the
       decision reads the other engine's state as registered at the edge
       before, and on a tie engine 2c + 1 waits rather than ends (section
       8.4).
     - ``+test=line_wait`` for the tie, with both line registers emptied at
       one edge and line 4 read once; a new-stream load at that edge is not
       driven
   * - 23
     - A core loops back to record 0 of a held line P whose line cache entry
       was evicted, while the holding engine's own read of P + 1 is in
       flight. The new stream's read waits for that return, about two round
       trips against one before.
     - low
     - Not changed. One read per engine bounds the read table, and the case
       needs both an eviction and a loop within one line's replay.
     - none; the cost is stated here
   * - 24
     - With one read per engine a tag is held from the read to one cycle
       after its return, so reads run at most 8/(R + 1) per cycle, below the
       stated 3/7 for a round trip R above 17 cycles, and the line cache row
       of the rates ignored new streams' lookups.
     - low
     - The rates table states reads as at most 8/(R + 1) per cycle and the
       line cache as one next-line access per line and one lookup per new
       stream (section 12.2).
     - ``+test=workload``, which prints reads and line cache accesses
   * - 25
     - The interface fixed the lowest free tag but not the edge at which a
       freed tag can be taken again, so a testbench could not predict the
       tag.
     - low
     - The interface requires only a tag from 0 to 7 that no outstanding read
       holds (interface, section 3.1).
     - ``+test=read_table``, with returns of tags 8 to 31, and the tag
       check in every run

4. Review of release 1.1
========================

Release 1.1 gates the clocks of held registers and derives a smaller outline
(specification, sections 13.4, 13.5 and 14). The change alters the clock
structure, so it was reviewed twice before its RTL was written: the plan of
the change by one reader with the requirements and the plan, and the changed
specification by another with the requirements and the specification alone.
The cases are listed below, the plan's as 26 to 30 and the specification's as
31 to 37.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - In release 1.0 the reset acts through the load multiplexer at every
       edge. Gated, a 32-bit event counter at 1,234 sees no edge while
       ``rst_n`` is held alone, because its enable is 0, so an AXI read in the
       first cycle after the reset returns 1,234. From power-up an engine's
       window and pointer are X, so its gated clock stays X through the
       reset.
     - high
     - The gate of every group with a reset value also opens while its
       reset is asserted, so 1 or X is 1 (section 13.4).
     - the locked reset runs (``+test=reset_release``, ``reset_edges``,
       ``reset_random``, ``link_reset``); the four-state reset simulation of
       RTL and netlists; the release equivalence proof
   * - 27
     - At placement the clocks are ideal. After the tree a gate feeding an
       engine window leads its flops by 85 to 95 ps, so an enable path of
       the match-and-advance loop with +40 ps placed slack ends near -50 ps,
       after the RTL that chose the gate is frozen.
     - high
     - Placed timing gives the gates' clock pins their lead as a negative
       latency, the window is split by entry so each gate drives its flops
       directly, and a clock tree trial confirms the leads before the freeze
       (section 13.4).
     - the run record's worst enable-to-gate path of each large group at
       placement and after the tree, at SS
   * - 28
     - A 512-bit engine line register presents 236 fF, so buffers sit under
       its gate. A trunk rule written as "root to the gates" would let the
       nets from the gate to those buffers route on M2 to M5.
     - medium
     - Every clock net except the last-level nets into flops and macros is
       a trunk, a gate counting as a buffer level (sections 13.4 and 15).
     - the rule report on the routed database: trunk wire 0 off M6 and M7
   * - 29
     - Cells and macros fall by about 1,100 um2. With release 1.0's die the
       netlist fills 49.7% of the core and the 52% check fails; with a new
       die the locked width and height fail.
     - medium
     - The locked limits bound the die by area and aspect until the
       release's RTL freeze, and then take the new outline (section 14.1).
     - the lock comparison and the outline goals; the floorplan check at 52%
       on the new outline
   * - 30
     - About 10,800 load multiplexers leave and about 500 gates come in, so
       the SLVT share rises by a factor of about 1.135, and enable paths
       that lose 50 to 95 ps can push cells to SLVT.
     - low
     - The share is reported with every placed and routed run against the
       new cell count.
     - the cell check in every placed and routed run
   * - 31
     - The gate cell ``ICGx1`` allows 46 fF and gives a 354 ps transition
       and 171 ps delay into a 66-flop window entry at SS, over the flops'
       320 ps limit, and its real lead is its delay, not 90 ps, so an enable
       path with +50 ps at placement ends near -31 ps after the tree.
     - high
     - The wrapper's cell is ``ICGx5`` (92 fF, about 73 ps and 114 ps at
       45 fF). Placement uses the leads that the clock tree trial measured,
       100 ps for a gate that drives its flops alone and 145 ps for one with
       a buffer level. Every gated enable path is timed again with
       propagated clocks after the tree (section 13.4).
     - the clock tree trial's leads and enable paths in the run record; the
       sign-off's slew check
   * - 32
     - The head mask's listed enable, "prefetch emitted", misses the loads
       of a new head after a match, a removal or a new stream, so the engine
       would expand a stale mask.
     - medium
     - The enable of every gate is the OR of every condition under which
       release 1.0 gives the group a new value, and the table names the main
       loads only. A new head expands its footprint directly, so the mask
       register loads only on an emit (section 13.4).
     - the release equivalence proof; ``+test=workload``,
       ``+test=latency``
   * - 33
     - The compactor timer listed as loading on "timer restart" alone would
       never count, and a line would not close on its timeout.
     - medium
     - The timer loads on a restart or a count step (section 13.4).
     - the release equivalence proof, which compares the timer's value
       in every cycle
   * - 34
     - "Enable OR reset" opens the read data's gate at every edge of a
       ``clk`` reset, including the edges at which ``axi_clk`` rises, which
       section 13.1 forbids for registers the ``axi_clk`` domain reads.
     - medium
     - A register that the ``axi_clk`` domain reads opens its gate only
       under the phase-qualified condition of release 1.0 (section 13.4).
     - the release equivalence proof; ``+test=axi``, ``+test=reset_random``
   * - 35
     - The registers row gave 17 gates where the rule yields about 30
       (eighteen counters, eight base words, byte strobes), and fields that
       load with a listed group, such as the read table's core and engine,
       were left out.
     - low
     - The table gives the registers' 26 gates as built: a gate per
       counter, per history base word and per timeout byte, and narrower
       fields on the same enable join the group's gate (section 13.4).
     - the gate count of the synthesized netlist in the run record
   * - 36
     - Section 13.4 bound insertion to 350 ps for every register, where the
       divided clock's limit is 420 ps.
     - low
     - Insertion stays within the limit of section 13.3 for each clock.
     - the project's clock check at every corner
   * - 37
     - The power target named neither corner, database nor activity window,
       so no checker could decide which figure to compare.
     - low
     - The target is the sign-off power analysis of the routed design at TT
       with the workload's activity, less the macros, given by the project's
       power report (section 13.5).
     - the power report of the release run

5. Review of release 1.2
========================

Release 1.2 designs the clock distribution from the floorplan and builds it
by script (specification, section 14.5). The plan of the change was reviewed
by one reader with the requirements and the plan, and the changed
specification by another with the requirements and the specification alone,
before the scripts were committed. The plan's findings are listed as cases
38 to 40 and the specification's as 41 to 49. Case 50 was found later, by
the sign-off run signoff-8.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The farthest register of release 1.1 is 302.4 um from the pin, 10.4
       um nearer than in release 1.0, yet insertion rose from 305.5 to 348.3
       ps. An H-tree keeps the worst path's length, and at the present tree's
       1.1 ps per um its taps would arrive at about 273 ps and the flops of
       the ten gates with a buffer level at about 403 ps.
     - high
     - The estimate is made by stage: tap arrival at most 190 ps at SS, at
       most 130 ps below a tap, and the ten large gates copied in layout so
       that each copy drives its flops directly (section 14.5).
     - run clock-2, the top distribution alone with its tap arrivals; the
       clock check's insertion at SS against 320 ps
   * - 39
     - Handed to the tree builder, the SRAM clock pins are clocked a level or
       two below the tap, 30 to 40 ps ahead of the earliest register, and the
       skew over registers and SRAMs fails.
     - medium
     - The SRAM pins stay out of the builder's sinks and hang each on its own
       buffer at the depth of the registers around it (section 14.5).
     - the clock check at SS, TT and FF, which lists the 12 SRAM arrivals
       against the register range
   * - 40
     - A clock power target of 6.1 mW against 6.09 mW measured leaves 0.01
       mW, where two runs of one netlist differed by 0.3 mW, and no record
       gives release 1.1's hold buffer count.
     - medium
     - Clock power at most 7.0 mW at TT, and release 1.1's hold buffers
       counted from its build.
     - run clock-1 (6.09 mW by level, 18,783 hold buffers); the release
       record
   * - 41
     - "The clock tree treats a gate as one buffer level." A gate that drives
       its flops takes 66 to 106 ps against about 28 ps for a buffer level,
       so a window gate and a leaf buffer clocked together leave the gated
       flops 78 ps behind the free-running ones, 46 ps at FF on every path
       between them.
     - high
     - The tree builder balances each gate by the delay behind it, not by
       level, and clocks the gate's pin ahead by about that delay. The text
       says so, and the leads are measured after the tree (sections 13.4 and
       14.5).
     - the clock check's skew over every register at SS, TT and FF; the gate
       report's leads after the tree; the stage report's arrivals by path
       class, gated and free-running apart
   * - 42
     - The local trees are built to a 50 ps bound, which is the whole skew
       budget, and the taps' alignment and the SRAMs come on top, so a local
       tree at 45 ps with a 10 ps residual gives 55 ps. "Near" has no value,
       and a tap with a buffer ahead of it reads 203 ps against the 190 ps
       budget.
     - medium
     - The budget is shared: the local trees' own spread (20 to 30 ps in
       every trial), about 10 ps of alignment, defined as a quarter of a
       buffer over and three quarters under, then 3 ps by the tap cell's
       size, and the SRAMs inside the registers' range. The 190 ps budget
       holds at taps without a delay, and the delays are listed apart.
     - the clock check's skew at SS against 50 ps; the alignment's log in
       the run record
   * - 43
     - The routed netlist holds more gates than the RTL, made after
       placement, so the CI proof of the placed netlist never sees them, and
       a comparison that matches latches by name finds copies without a
       counterpart.
     - medium
     - The sign-off command's equivalence check proves the final netlist,
       copies included, against the RTL. A structural check holds each
       gate's copies to its test enable and to exactly its flops of the
       placed design (section 14.5).
     - the sign-off equivalence check; ``flow/gate_copy_check.py`` in ``make
       checks``, seen to fail on a layout with one flop moved to another
       gate's copy
   * - 44
     - Copying for span alone splits small groups, and k-means can leave a
       copy of 6 flops, below the 8-bit floor of section 13.4, while each
       copy is one more latch clocked every cycle against the power margin.
     - medium
     - A gate is copied for load (more than 36 flops, for the sign-off's
       clock pin slew of 60 ps at TT) or for a span of more than 38 um.
       Spans of 60 and 80 um and floors of 5 and 8 flops a copy saved up to
       3 mW of clock power, but left spread groups 40 to 55 ps early once
       routed, so the split has no floor. The 8-bit floor of
       section 13.4 chooses which RTL groups are gated and is unchanged. The
       clock power is measured against its target.
     - the gate copy check's counts; the clock power at TT in the release
       record
   * - 45
     - Placement keeps a lead of 100 ps where the window gates measured up to
       106 ps, and the tree then moves and copies the gates away from their
       enable logic, so a window enable with +8 ps at placement could end
       at -3 ps.
     - medium
     - The gates are moved and copied in the clock tree step, before the
       timing repair that follows the tree, and every enable path is timed
       after the tree. Moved to their flops and copied, the gates lead their
       flops by less than the modelled 100 ps.
     - the gate report after the tree: every gate's lead and its enable
       slack at SS
   * - 46
     - A leaf net that holds a gate's clock pin is a trunk under section 15
       and would fail the trunk check, the port net from the M4 pin is not a
       via stack to a cell pin, and the nets from the divider and the mux's
       feed load logic cells.
     - medium
     - A net that drives any flop or macro clock pin is the last level before
       them and a leaf net. The port's own pin access counts as a pin's via
       stack. The nets from the divider to the mux are marked as clock nets,
       and the mux's feed carries the trunk rule (sections 14.5 and 15).
     - the trunk check of the routing step and the rule report: trunk wire
       0.0 um off M6 and M7
   * - 47
     - The divider register is clocked from a distribution net, 150 to 250
       ps ahead of the registers, so a skew set over every register fails,
       and nothing bounds the gap between the modes at the mux.
     - low
     - The divider is left out of ``clk``'s skew set, since it drives a
       clock, and ``axi_clk``'s set is its own registers. The divider stands
       beside the mux, its buffer beside the driver of its net, and the flow
       stops if the modes' arrivals at the mux lie more than 50 ps apart.
     - the clock check's two skew sets; the clock tree step's log of the gap
       at the mux
   * - 48
     - The taps were defined both at the H-tree points and at the mean of
       their regions' clock pins, so the equal-path claim does not hold to
       the taps, and the moves off macros, the buffers' loads and the
       estimate at the taps were misstated.
     - low
     - The H-tree is equal to the level-3 junctions, and the last branch runs
       to the mean of the region's clock pins. The moves are logged, each
       level's load is given, and the estimate is given at the taps' inputs
       and at the tap cells' outputs (section 14.5).
     - run clock-2, with the taps' inputs at SS
   * - 49
     - The section left undefined what the clock check counts (sinks,
       derates, parasitics, modes), where ``axi_clk``'s insertion starts,
       when the taps are aligned and at which corner, and which cells drive
       the SRAMs, the mux and the divider.
     - low
     - Section 14.5 gives each of these.
     - the clock check's report
   * - 50
     - The tree builder, given no sink clusters, drove the 1,261 gates'
       clock pins from 319 BUFx12f to BUFx24 cells of about four loads each,
       which drew 4.1 mW at TT, so the logic power was 26.69 mW against the
       goal of 26.0 mW.
     - high
     - The local trees group their sinks in clusters of at most 50 pins
       within 50 um, and a copy's span may reach 38 um, which the clock pin
       slew allows (section 14.5).
     - the sign-off command's power goal and ``make clock-power`` in the
       release record

6. Review of release 1.3
========================

Release 1.3 closes a 1,100 MHz grade by an ECO that swaps cell flavours on
the routed layout of release 1.2 (specification, section 17). The plan of
the grade was reviewed by one reader with the requirements and the plan,
and the grade's section of the specification by another with the
requirements and the specification, before the scripts were committed. The
plan's findings are listed as cases 51 to 55 and the specification's as 56
to 63.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - The power check measures in the first mode, ``func``, so the workload
       runs at 1,000 ps and the drop uses that power. The same activity at 909
       ps gives 24.52 x 1,000 / 909 = 27.0 mW before any swap, and SLVT leaks
       about ten times as much as LVT, so the goal of 26.0 mW says nothing
       about the grade and would be missed.
     - high
     - The grade's locked limits measure power in ``func_1100``, the workload
       runs at 0.909 ns by the testbench's period argument, and the grade's
       logic power goal is 28.6 mW, 26.0 mW at the same energy per cycle
       (section 17.4).
     - the power and drop checks and the logic power goal of the grade's sign-
       off
   * - 52
     - The sign-off command's lock check wants each configuration to include
       the locked limits of its own name. A grade configuration that includes
       the limits of ``ipf`` fails it, and the grade's period and budgets would
       stand in a file that the project edits.
     - high
     - The locked limits of the grade include those of ``ipf`` and add the
       clocks, port budgets and power mode of ``func_1100``.
     - the lock check of the grade in CI
   * - 53
     - With ``scan_en`` at 0 a timer run in a functional mode does not see
       every scan link, and at FF an SDFHx1's clock to QN falls from 36.5 ps
       (LVT) to 31.2 ps (SLVT), so a swapped flop takes 5.2 ps from its link.
       Mode ``shift`` at FF once showed misses that ``func`` did not.
     - medium
     - Combinational cells are swapped first, and flops only for what they
       leave, each judged in ``shift`` at FF with the gates open as the sign-
       off times them (section 17.2).
     - hold in ``shift`` at FF in the grade's sign-off
   * - 54
     - A guard that refuses a swap lowering any FF hold endpoint below its
       release 1.2 slack or below +5 ps refuses every useful swap. The last
       NAND2xp5 before ``out_addr_q`` gains 2.7 ps at SS and costs 0.9 ps at
       FF, and is refused where the endpoint keeps +20 ps.
     - medium
     - A swap is refused only where an endpoint would fall below the lower of
       its slack before the ECO and +5 ps (section 17.2).
     - the ECO's report of refused swaps by reason, and hold at FF in every
       mode
   * - 55
     - 45% of 1,818 ps is 818.1 ps. Constraints that hold 818 ps fail the
       command's budget check by 0.1 ps, and AXI4-Lite port paths lose 100 ps,
       more than a register path's 91 ps.
     - low
     - The locked budgets are shares of the period, and the constraints compute
       each budget from its clock's period, unrounded (section 17.1).
     - the constraints check of the grade; the AXI4-Lite port paths in run
       grade-1
   * - 56
     - The enables of the duplicate filter's gate copies of entry 10 need 20.8
       ps at the grade. Of 18 data cells, 16 are already SLVT, and the two LVT
       cells gain 11.7 to 18.7 ps, so swaps of combinational cells leave them
       below the margin. Only the launching flop, SDFHx1 at 11.1 fF, gains
       enough (24.9 ps).
     - high
     - The ECO runs a second phase that swaps flops for the endpoints that the
       first leaves, and any endpoint left below zero stands in the pending
       list with its figure (section 17.2).
     - the ECO's record of what each phase leaves, and setup in
       ``func_1100`` at SS in the grade's sign-off
   * - 57
     - Four of the ten worst FF hold paths in ``func`` end at scan inputs (a
       link of +5.0 ps among them), so the reason given for keeping flops out
       was wrong. A flop swap also raises the flop's own hold requirement
       (``prefetch_valid_q/SI`` from 5.7 to 7.4 ps), which timing paths through
       the flop does not see, and a link from ``axi_clk`` to ``clk`` exists
       only in ``func``.
     - medium
     - Every swap is judged at FF in ``func_1100``, ``func`` and ``shift``,
       with a floor for each mode, and a flop swap also at the hold checks of
       its own inputs (section 17.2).
     - hold at FF in ``func`` and ``shift`` in the grade's sign-off, +1.7 ps or
       better
   * - 58
     - The margin of 5 ps rested on one path, where the flow's extraction was
       pessimistic, and hold had no margin. The flow's extraction is optimistic
       on hold, +3.42 ps against the sign-off's +1.74 ps on the tightest
       endpoint, so a floor of +5 ps in its view could end under +1.7 ps in the
       sign-off's.
     - medium
     - The ECO reads the sign-off's extraction of the base, which holds for the
       ECO's layout because no wire changes. On it the timers agree within 0.7
       ps on register and gate paths (section 17.2).
     - run grade-1, section 6; the ECO's figures against the grade's sign-off
       in the release record
   * - 59
     - The rebuilt base may differ from release 1.2's layout, whose figures the
       plan quotes, and the frozen check would then start from a database that
       was never signed off.
     - medium
     - ``make signoff`` signs off the rebuilt base before the ECO, and the
       grade's base figures come from that run (section 17.2).
     - the base's sign-off in the release run; the release record compares the
       rebuilt base's DEF with release 1.2's
   * - 60
     - The ECO wrote no hand-off views, yet its layout replaces release 1.2's
       at both clocks, and swaps on port paths change the block's port timing.
     - medium
     - ``make handoff`` builds every view from the ECO's layout, with the
       constraints of ``func_1100`` beside those of ``func`` and ``shift``
       (section 17.2).
     - the hand-off of the release run, with its abstract and model checks
   * - 61
     - A path within ``axi_clk`` loses 182 ps, not 91 ps, and section 11.5 gave
       integration a reset bound of 1.0 ns, which the grade's constraints
       tighten to 909 ps.
     - low
     - Section 17.1 gives the loss for each clock pair, and section 11.5 bounds
       the reset inputs at one ``clk`` period in each grade.
     - the constraints check of the grade
   * - 62
     - The power plan counted leakage alone, though SLVT cells draw 20% to 60%
       more internal energy per transition, and the clock network's 9.24 mW,
       already over the project's 7.0 mW, becomes about 10.2 mW at 909 ps.
     - low
     - Leakage, internal and switching power at TT are reported before and
       after the ECO, and the clock power target stays open at both clocks
       (section 17.4).
     - the power figures of both levels in the release record; the clock power
       row of the pending list
   * - 63
     - The SRAMs have a typical view only, and the block's tightest hold
       endpoint, an SRAM data pin at +1.7 ps, sets the floor that the ECO
       keeps.
     - low
     - Every setup and hold figure at an SRAM pin is marked as an estimate
       (section 17.4).
     - the release record

7. Review of releases 1.3.1 and 1.4
===================================

Release 1.3.1 hands off views written from the sign-off's extraction of the
layout of release 1.3, and release 1.4 lays the base out again to recover
hold cells (specification, sections 17.5 and 18). The plan of both was
reviewed by one reader with the requirements, the plan, and the run records,
flow scripts, sign-off configurations and Liberty figures of release 1.3.
Its findings are listed as cases 64 to 68. Sections 17.5 and 18 of the
specification were then reviewed by another reader with the requirements
and the specification alone, before the scripts were committed. Its nine
findings are cases 69 to 77, and the first layout of the release 1.4 flow
(run hold-3) gave the figures that some of the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - The hand-off runs the router's extraction with the platform's rules,
       where the technology LEF and the rules hold no cut resistance and the
       platform's RC script gives kilo-ohm figures (17.2 ohm stored as
       0.0172 ohm). The sign-off extracts the final DEF with the kit's cut
       resistances written into its database first, and the SS model needs
       917.7 ps against the grade's 909 ps. The kit has one rule set, so a
       slow and a fast extraction do not apply.
     - high
     - The final DEF is read into a fresh database, each cut layer's
       resistance is set there in ohms, and one extraction is written under
       the three corner names (section 17.5). The router's extraction was
       then found to carry the same via resistance whichever unit its
       database held, and to give 8.0% more capacitance, which is the cause
       of the 917.7 ps, so the step runs on the open extractor that the
       sign-off uses.
     - run release-1.3.1: the SPEF against the sign-off's, flat timing on it,
       and the SS models' minimum period (904.1 ps) in the hand-off's period
       check
   * - 65
     - The router's hold repair takes the cell of best delay per area. At FF
       HB4xp67 gives 316 ps per um2 against 151 for a BUFx2, so with the HB
       cells freed every fix becomes an HB4xp67 (0.102 um2, 59 to 75 ps at
       SS against 21 to 23 ps). An endpoint with 130 ps of setup in
       ``func`` keeps 55 ps after one, and is then 36 ps short at 909 ps.
     - high
     - The hold cell is named and derived, setup and design repairs run with
       the delay cells barred, and hold runs in a pass of its own with a setup
       margin of 96 ps in ``func`` (section 18).
     - the release-1.4 record's hold cells by master and class, and setup at
       SS in ``func_1100`` before the ECO against release 1.3's -19.5 ps
   * - 66
     - The ports are buffered again after the repair at global routing,
       because that repair removes their buffers. Put before a combined repair
       they can be removed again, and the sign-off's electrical check fails on
       a switching port without its buffer. The full reroute that follows is
       what took the weakest hold path from 10.0 to 5.3 ps.
     - medium
     - Setup repair, the port buffers put back with dont-touch, full routing,
       the hold-only pass and its incremental routing, then a check that
       fails on overflow or on a port without its buffer (section 18).
     - the global routing step's check, seen to fail once on a copy with one
       port buffer removed, and hold at FF at sign-off
   * - 67
     - Clock power at most 9.24 mW fails on release 1.3's own layout by the
       sign-off's figure (9.25 mW), and logic power at most 24.52 mW has no
       room for the 0.3 mW seen between two layouts of one netlist.
     - medium
     - Each power guard names its meter and is release 1.3's figure plus
       three times that spread: logic power 25.42 mW (sign-off, TT,
       1.0 GHz), clock power 10.14 mW (``make clock-power``).
     - the release-1.4 record's power table against release 1.3
   * - 68
     - The grade's ECO lets an endpoint fall to 5.0 ps in its own timer,
       which read 1.77 ps where the sign-off read 1.74 ps on the same SPEF,
       so an endpoint taken to 5.00 ps there can read 4.97 ps at the grade's
       sign-off and fail a hold target of +5.0 ps.
     - low
     - The ECO's hold floor is 5.5 ps for release 1.4.
     - hold at FF in every mode of the grade's sign-off
   * - 69
     - One HB4xp67 gives 35.5 ps at FF. A data or SRAM endpoint of release 1.3
       needed 34 to 40 ps against a margin of 10 ps, so at a margin of 17 ps
       it needs 41 to 47 ps and takes two cells. 2,028 to 3,042 endpoints at
       two cells each are 414 to 621 um2, against 498.0 um2 for every hold
       cell.
     - high
     - No trim cell was added before the figures were measured. In run hold-3
       a data endpoint took 1.34 HB4xp67 and an SRAM endpoint 1.03, and the
       layout held 4,552 hold cells (464.8 um2). The release record gives the
       count and area of the signed-off layout, and a second cell is the next
       attempt where they miss.
     - run hold-3; hold cells by master and class in the release record
   * - 70
     - An HB4xp67 costs 68.9 ps at SS, so with the setup margin of 96 ps a
       path takes one only with 164.9 ps of setup slack in ``func``. An SRAM
       input on a path under that gets no hold cell, and the write buffer
       SRAM's pin of release 1.3 (+1.7 ps) would stay short.
     - high
     - The SRAM inputs are written from registers a short way off, with more
       setup slack than that. In run hold-3 all 1,057 SRAM inputs that needed
       a cell took one, and the routed check at FF read +5.4 ps in ``func``
       and +5.5 ps in ``shift``, none of them at an SRAM pin.
     - run hold-3; hold at FF at both levels' sign-off
   * - 71
     - Section 14.5 has the clock check measure without derates, in ``func``
       alone, and section 17.5 has it fail only on the clock targets. Without
       the derate the SRAM pin of release 1.3 reads about 15.6 ps, so the
       floor of +5.0 ps could not fail, and ``shift`` and ``func_1100`` were
       not timed.
     - high
     - The check times hold with the constraints' derates and reconvergence
       credit and turns them off only for insertion and skew; it runs in
       ``func`` and ``shift`` on the base and in ``func_1100`` as well on the
       grade's layout (sections 17.5 and 18.7). On release 1.3.1's layout it
       read its hold within 0.1 ps of the sign-off's.
     - the clock check at FF, which fails on the layout of release 1.3.1
       (+1.8 ps) and passes on run hold-3's
   * - 72
     - A margin at the 99th percentile of the error leaves about 1% of the
       endpoints under 20 ps beyond it, and no hold pass runs on the final
       extraction, so a layout can end under +5.0 ps.
     - medium
     - The routed check fails such a layout, and a hold pass on the routed
       database with the final extraction is the next attempt where it does.
       Run hold-3 ended at +5.4 ps.
     - the routed check at FF; the release record
   * - 73
     - The ECO's hold floor of 5.5 ps rests on one endpoint where its timer
       read 0.03 ps more than the sign-off. The ECO's timer loads several
       modes and both corners in one session, and a difference larger than
       0.5 ps at another endpoint would let it leave an endpoint under +5.0
       ps at the grade's sign-off.
     - medium
     - The floor is 5.5 ps as planned. In run hold-3 the ECO's timer read
       the core inputs' hold 6.7 ps lower than the single-corner check, since
       the constraints choose the port budgets' reference register from the
       corners loaded, so the ECO can only keep such endpoints higher than
       the sign-off sees them. The grade's sign-off judges the floor.
     - hold at FF in every mode of the grade's sign-off
   * - 74
     - The setup margin of 96 ps covers the paths that ``clk`` captures. An
       AXI4-Lite port path loses 100.1 ps at the grade and a path within
       ``axi_clk`` 182 ps, so a hold cell can leave such a path short at the
       grade.
     - low
     - Section 18.4 states the limit, and the grade's ECO repairs such a path
       by swaps. In run hold-3 the ECO met the grade with 143 swaps.
     - setup at SS in ``func_1100`` in the grade's sign-off
   * - 75
     - Strips of 1,466 flops are 8.9 um wide, about three padded flops a
       half, while a leaf group spans up to 50 um, so cutting the flops into
       strips by place would split most groups and leave over 1,343 links
       between leaf nets.
     - medium
     - The groups are kept whole and ordered by their centroids, and only the
       15 edges between chains and each chain's turn can cut one (section
       18.5). In run hold-3, 22,065 of 23,439 links joined two flops of one
       leaf net, and 331 hold cells ended only at scan inputs.
     - run hold-3; the scan-only hold cells in the release record
   * - 76
     - The passes name no mode. In ``shift`` the divided clock reaches its
       registers through the mux, so a scan link from a ``clk`` flop to an
       ``axi_clk`` flop can have less hold there than in ``func``.
     - medium
     - Every pass times ``func`` (section 18.4), and the routed check and the
       sign-off time ``shift``. In run hold-3 the tightest hold in ``func``
       was such a link (+5.4 ps), and ``shift`` read +5.5 ps.
     - the routed check at FF in ``shift``; the sign-off
   * - 77
     - Section 18.2 cited section 11.5 for the input margins, which holds
       reset lengths only, and a positive minimum input delay adds hold slack
       rather than margin.
     - low
     - The margins of the scan, core, cache, bus and ``clk_phase`` inputs are
       dropped, since the data class holds their error, and the AXI4-Lite
       inputs' minimum input delay of -30 ps is stated with its sign and
       reason (section 18.2).
     - the routed check at FF; hold at the inputs in the sign-off


8. Review of release 1.5
========================

Release 1.5 adds the derivative ``ipf_compact``, the netlist of ``ipf`` on
an outline sized for 60% utilization (specification, section 19). The plan
was reviewed by one reader with the requirements, the plan and the released
specification, who worked the derivative's budgets by reading. Its findings
are cases 78 to 82. Section 19 of the specification was then reviewed by
another reader with the requirements and the specification alone, before
the derivative's scripts were committed. Its findings are cases 83 on, and
the first layouts of the derivative (record compact-1) gave the figures
that some of the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 78
     - The requirements' starting utilization of 52% and the outline fixed
       at release 1.1's freeze are targets of the block, and the floorplan
       and scan check holds the netlist's share to at most 52.5%, the first
       placement to at most 54.5% and the core to 960 rows. The derivative
       at 60% (23,215 um2 over 38,583 um2, 891 rows) fails all three, and a
       table of 60% against 52% reads as a relaxed target.
     - high
     - 52% and the frozen outline stay the targets of ``ipf``, unchanged and
       checked. The derivative's 60% and outline are its own targets,
       stated as such (section 19.1), and the floorplan and scan check
       takes the utilization, the allowance and the row count from the
       level's settings.
     - the floorplan and scan check of both levels in CI, and ``make
       check-floorplan-targets`` (the derivative against the targets of
       ``ipf``, which must fail, also in CI)
   * - 79
     - The generator estimates 8 taps a row and keeps the row count nearest
       the target, so 23,215.4 um2 gives 891 rows of 2,970 sites and a die
       of 162.54 x 243.81 um, not 894 rows of 2,980. The first placement
       adds about 1,060 um2 (record place-3), 2.75 points of this core,
       over an allowance of 2.5 points.
     - medium
     - The outline is the generator's (section 19.1), and the allowance is
       stated as 1,100 um2, 2.85 points of this core.
     - the derivative's floorplan and scan check at its first placement
       (62.2% in record compact-1, at most 62.85%)
   * - 80
     - Overflow 0 at global routing is stricter than any layout of the base
       since run signoff-7 (1 edge at release 1.4), with 14% less die area
       for the same cells. The returns cross over the line cache pair on
       the horizontal layers, and M7 is vertical. There the horizontal
       supply falls from about 1,877 to 1,682 tracks for the same nets.
     - medium
     - Global routing runs without any allowance for congestion, as on
       ``ipf``, with its edges over capacity reported against release
       1.4's. ``make congestion`` counts the horizontal supply at a cut
       through the pair, less the via pads, against the nets that cross it,
       and draws the map before detailed routing (section 19.6).
     - the derivative's congestion report and map in the release record;
       DRC 0 after detailed routing
   * - 81
     - A power guard is the last release's figure plus three times the
       0.3 mW spread. 25.42 mW is release 1.3's figure plus 0.9 mW, so it
       lets a rise of 1.13 mW over release 1.4's 24.29 mW pass.
     - low
     - Logic power at most 25.19 mW (section 19.7, and a goal of the
       derivative's sign-off configuration). Clock power stays at 10.14 mW,
       below release 1.4's 9.265 mW plus 0.9 mW.
     - the release record's power table against release 1.4
   * - 82
     - 12.85 um leaves 11.85 um of pin span, 575 to 577 slots on M3 and M5
       by the column's offset, where 288 pins on every other track need
       576. Widths in proportion to the area that placement left in each
       column's x-range repeat the old ratio, since placement is not
       fenced.
     - low
     - The bus column keeps the generator's floor of 13.04 um. The other
       columns share the rest by the area of their own units' cells, with
       padding and the hold and repair cells of release 1.4 (section 19.2,
       ``scripts/column_areas.py``).
     - the generator's report of the derivative's columns; the placed
       density by column in the release record
   * - 83
     - Section 18.4 takes the scan margin as the smallest, but the
       derivative's margins at global routing are 11.0 ps for scan inputs
       and 10.0 ps for other data. A last pass at the scan margin repairs
       the data class to 11.0 ps, and a last pass at the smallest leaves the
       failing scan link of the first layout at 10.0 - 5.9 = 4.1 ps.
     - medium
     - The passes run from the largest margin down with the classes below
       switched off, so the scan pass at 11.0 ps runs with the D and enable
       checks off and the last pass at 10.0 ps times every check; the order
       is stated for the derivative (section 19.5).
     - the passes' log at global routing; hold at FF at the derivative's
       sign-off
   * - 84
     - The failing scan link lost 2.8 ps to the global-route estimate and
       3.1 ps after the last pass. A margin of 11.0 ps covers the 5.9 ps by
       0.1 ps, so a link with the same drift and the sample's worst error
       of 5.6 ps would end at 2.3 ps.
     - medium
     - The margin is the target plus the largest error of the sample
       (section 19.5), and the derivative's second layout is judged by the
       clock check at FF, which fails under +5.0 ps. No further margin is
       added without a measured case.
     - the clock check and the sign-off's hold at FF in every mode
       (record compact-1)
   * - 85
     - "Die at most 39,900 um2" does not fix the outline: 894 rows of 2,980
       sites give 163.08 x 244.62 um, 39,892.6 um2, which passes at 59.8%.
       Section 19.7 also left out the 60% and the 1,100 um2 that section
       19.1 calls targets.
     - medium
     - The derivative's sign-off configuration bounds the die's width and
       height to the generator's outline, and the floorplan and scan check
       holds the 891 rows, the utilization and the allowance (section
       19.7).
     - the sign-off's goals; the floorplan and scan check in CI
   * - 86
     - The global routing target has no limit, and section 18.4 stops the
       step on overflow, so an edge count cannot be both a target and a
       stop.
     - medium
     - The target is no overflow, on which the router stops. The edges over
       the adjusted capacity that keep free tracks are reported against
       release 1.4's one (section 19.7).
     - the router's log and ``make congestion`` in the release record
   * - 87
     - Leakage, a target of section 18.8, is dropped, the open clock power
       target of 7.0 mW appears only as the 10.14 mW guard, and several
       targets name no measure.
     - low
     - Each target names its check, the 7.0 mW target is stated as open at
       both levels, and leakage is reported against release 1.4's without a
       target (section 19.7).
     - the release record's table of the two levels
   * - 88
     - The passes keep the grade's setup margin of 96 ps, though the
       derivative is timed at 1.0 GHz only, so an endpoint with 120 ps of
       setup and a hold miss is refused a hold cell.
     - low
     - None. The margin is kept, so that the derivative keeps the room
       that a grade by the ECO would take (section 19.5). The clock check
       and the sign-off show any hold miss that it leaves.
     - hold at FF at the derivative's sign-off
   * - 89
     - Slips: a die area of 39,629.9 um2 for 39,628.9 um2, a bus column
       share by area of 0.5 um for 2.1 um, a reference to section 8 for the
       power grid, nine bus flops a row in 13.04 um where eight fit, and
       widths that sum 0.03 um short of the core.
     - low
     - Corrected. The strap widths and pitches are stated in section 15,
       and section 19.2 says that the index and SRAM columns start on a site
       and the cache strip ends at the core's edge.
     - the generator's report of the derivative's columns

9. Faults of release 1.5
========================

Four faults were found in release 1.5 after its sign-off, each by a case
worked through the RTL against the interface and the specification. They
are cases 90 to 93. The RTL was changed after the freeze for them, the
design laid out again (records layout-1.6 and release-1.6), and each case
is a run of the corner bench (verification document, section 7) that fails
on release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 90
     - A core stalls with 136 retires accepted and a flush is written during
       the stall. The retire held in the port register enters the
       compactor with the pending flush, which acts first, so the held
       retire opens a record after the flushed line and is never written.
     - high
     - A flush that arrives while a retire is held, or in the cycle in
       which the stall ends, acts one cycle after that retire (specification,
       section 5.1).
     - ``held_flush``
   * - 91
     - The same stall with the core disabled during it. The held retire
       takes the enable of the cycle in which the stall ends and is
       dropped, and a disabled core keeps ``retire_ready`` low for as long as
       the cache withholds credits.
     - high
     - The port takes the enable when a retire is accepted and drops a
       disabled retire there, and ready is high while the core is disabled
       (interface, section 2.1).
     - ``held_disable``, ``disabled_ready``
   * - 92
     - A peer raises ``peer_up`` with a credit pulse in the same cycle, or
       pulses while ``link_up`` is still low after a reset. The pulse is
       counted in the first active cycle, so one prefetch or one request
       leaves without a grant.
     - high
     - The cache port and every prefetch queue keep a pulse only if its own
       cycle was active (interface, section 2.2).
     - ``credit_core``, ``credit_cache``, ``credit_reset``
   * - 93
     - A new stream matched at record ``DEPTH`` or later through an alias of
       the partial tag loads an empty window, and its head arrives a cycle
       later: 9 cycles from miss to first prefetch at depth 4, where the
       requirement gives 8.
     - medium
     - Record ``DEPTH`` + j loads into slot j, so the head and the rest of
       the line arrive at once (specification, section 8.5).
     - ``alias_depth``
