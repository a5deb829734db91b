.. =============================================================================
.. verification.rst : testbench mutants, scan shift and reset simulations
.. =============================================================================

=========================
Capoeira-IPF verification
=========================

1. Design
=========

After the floorplan every plain flop of level ``ipf`` is replaced by the kit's
scan flop (SDFH), except the four flops of the two reset synchronizers and
the two flops of the clock divider. After global placement the scan flops are
stitched by location into 16 chains, from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en``
is the shift enable, and ``scan_mode`` = 1 makes ``axi_clk`` equal to ``clk``
through the test clock mux. The scan flop has only a QN output, so every stage
of a chain inverts.

The sign-off checks do not trace the chains, and the testbench runs two-state
on the RTL. Two simulations of their own cover what neither sees: a shift
through every chain of the routed netlist (section 3), and a four-state
simulation from power-up through the shortest resets (section 4). Both run in
``build/scan``. The tools that run each step are listed in
``tools/README.rst``.

2. Scan chains
==============

The chain list is traced in the routed database by ``flow/scan_chains.tcl``.
Each chain is followed from its ``scan_in`` port through buffers and inverters
to the SI pin of the next scan flop, and on from its QN pin, until the
``scan_out`` port of the same index. A net that reaches no SI pin or port, or
more than one, stops the trace. The list gives each chain's length and
polarity, and a second list gives its flops in order.

The chains of the layout of run release-1.1 (stage ``6_final``) are listed
below.

=========  ======  ===============================
Chain      Flops   Polarity at ``scan_out``
=========  ======  ===============================
0          1,465   inverted
1 to 15    1,466   as shifted in
Total      23,455
=========  ======  ===============================

Each chain's polarity follows from its length alone, so no link between two
flops inverts. The six plain flops are in no chain.

3. Scan shift simulation
========================

3.1 Method
----------

``make scan-sim`` simulates the routed netlist in four states with the kit's
cell models and without timing (``-nospecify``), starting from X. The
netlist and database of the layout are copied to ``build/scan/netlist`` once,
so that a layout run cannot change them during a simulation. ``make
scan-copy`` takes them again.

With ``scan_mode`` and ``scan_en`` at 1, ``clk`` at the shift period of
10 ns and every other input low, each chain is loaded in three passes of the
longest chain's length (4,488 cycles in all). The first pass shifts in a
walking one whose period is c + 5 for chain c, the second a random pattern
from the seed (``SCAN_SEED``, different for every chain), and the third zeros.
scan_in changes and scan_out is sampled at the falling edge. A bit that
enters a chain of length L in cycle t must leave it in cycle t + L, inverted
where the chain's polarity says so. Every bit from cycle L on is compared,
which covers both patterns in full. The run fails on any mismatch or on any
unknown bit. What leaves before cycle L is the unknown start state and is
not compared.

The kit ships RVT models only, so each LVT and SLVT cell of the netlist takes
the RVT model under its own name. Each flop and latch model is given a 10 ps
output delay. The clock tree's buffers have no delay in this simulation, so
flops reach their clock edge in different delta cycles, and without the delay
a late flop could take its neighbour's new value. A run without it also
passed.

3.2 Results
-----------

The runs below were made on the routed netlist of run release-1.0 (109,992
cells), the first within ``make signoff``.

=====================  ====  =====================================================  =======
Run                    Seed  Result                                                 Time
=====================  ====  =====================================================  =======
``scan-sim``           1     pass, 46,913 bits compared, none unknown               \-
``scan-sim``           7     pass, 46,913 bits compared, none unknown               \-
``scan-sim-mutant``    1     fail, 2 of 16 chains (see below)                       3.8 s
=====================  ====  =====================================================  =======

``make scan-sim-mutant`` swaps the SI connections of flop 100 of chain 3
(``u_write_buffer.entry_pointer_q[53][19]``) and flop 700 of chain 9
(``u_replay.engine_slot[1].u_engine.line_q[3][62]``) in a copy of the
netlist, and passes only where the shift test fails. The test failed on both
chains, whose lengths the swap changes.

==========  ==========  ==========  =======
Chain       Compared    Mismatches  Unknown
==========  ==========  ==========  =======
3           2,932       866         599
9           2,932       1,167       0
==========  ==========  ==========  =======

4. Reset simulation
===================

4.1 Method
----------

``make xcheck`` runs ``tb/xcheck_tb.sv`` in four states on three forms of
the design: the RTL, a netlist synthesized from it with the flow's own
script, and the routed netlist of section 3. Every run starts from X, with
``clk`` at 1 ns. ``clk_phase`` comes from a model of the chip's divider, a
register that toggles at every ``clk`` edge and changes 50 ps after it. Both
resets are asserted at power-up and held for their minimum lengths, as given
below, with ``clk`` edges counted from the first rising edge.

====================================  ============================
Event                                 ``clk`` edges
====================================  ============================
``rst_n`` sampled low                 1 to 4 (4 ``clk`` cycles)
``rst_axi_n`` sampled low             3, 5, 7 and 9 (4 ``axi_clk``
                                      cycles)
``rst_axi_n`` sampled high            11
First check                           falling edge after edge 10
====================================  ============================

The ``axi_clk`` edge at ``clk`` edge 1 only leaves the divider's unknown
power-up state and is not counted. Every input is held at a known value: the
peers' ``peer_up`` inputs high, ``scan_mode`` and ``scan_en`` low, and all
others low, except that STATUS (0x008) is read over and over from cycle 20 on.
The RTL's assertions are turned off until both resets are released, because
the synchronized resets that disable them are unknown at the first edges.

After the release the outputs are checked at every falling ``clk`` edge for
200 cycles. Then ``scan_mode`` and ``scan_en`` are set, the chains are
flushed with zeros for the longest chain's length from the chain list (none
in the RTL and the synthesized netlist, whose ``scan_out`` is tied low), and
``scan_out`` is checked for 16 more cycles. The outputs are checked as
follows, and the run fails on any X or Z.

================================================  ===================================
Output                                            Must be known
================================================  ===================================
``coreC_retire_ready``, ``coreC_miss_ready``      every cycle
``coreC_prefetch_valid``, ``coreC_link_up``       every cycle
``cache_req_valid``, ``cache_link_up``            every cycle
``axi_awready``, ``axi_wready``, ``axi_arready``  every cycle
``axi_bvalid``, ``axi_rvalid``                    every cycle
``scan_out``                                      every shift cycle after the flush
``coreC_prefetch_addr``                           while ``coreC_prefetch_valid`` is 1
``cache_req``, ``cache_wdata``                    while ``cache_req_valid`` is 1
``axi_bresp``                                     while ``axi_bvalid`` is 1
``axi_rdata``, ``axi_rresp``                      while ``axi_rvalid`` is 1
``bus_out``                                       never (no reset and no valid)
================================================  ===================================

4.2 Results
-----------

The runs of ``make xcheck`` within ``make signoff`` of run release-1.0 and a
later ``make xcheck-mutant`` on the same build gave the results below. Each
time includes the build of the simulation.

=================  =================================  =======  ======  ===================================  =====
Run                Design                             Cells    Shift   Result                               Time
=================  =================================  =======  ======  ===================================  =====
``xcheck-rtl``     RTL                                \-       16      pass, 36 reads answered              1.7 s
``xcheck-synth``   netlist synthesized from the RTL   85,544   16      pass, 36 reads answered              11.8 s
``xcheck-routed``  routed netlist                     109,992  1,482   pass, 36 reads answered              3.0 s
``xcheck-mutant``  RTL with one reset taken out       \-       16      fail, 197 unknown outputs            1.4 s
=================  =================================  =======  ======  ===================================  =====

``make xcheck-mutant`` removes ``bvalid_q <= 1'b0`` from the reset branch of
a scratch copy of ``ipf_axi_slave.sv`` and passes only where the check fails.
``axi_bvalid`` was then unknown from the fourth check on, just after ``clk``
edge 13, at which the AXI domain's synchronized reset falls.

The routed run needs the full flush. With 1,400 flush cycles, fewer than the
longest chain, ``scan_out`` was still unknown in 16 bits, because wide data
registers have no reset and were still unknown when shifted out.

5. Mutants left by the testbench
================================

5.1 Added checks
----------------

The mutation check of the sign-off command left eight mutants that none of the
ten testbench runs failed on. Each was applied by hand to a scratch copy of the
RTL, limited to the instance that the sign-off report names, and the runs were
extended until one of them failed on it. The clean RTL passes every run. The
mutants, what each breaks at the ports and the run that now fails are as
follows.

====================================  =====================================  ==========================================
Mutant                                Effect at the ports                    Run and failing check
====================================  =====================================  ==========================================
``ipf_index_table.sv:99``,            a lookup of core 3 in the cycle of a   ``index_stream``: a line of core 3 is not
``bank_enable[7]`` stuck at 0         bank 6 write reads a bank that was     replayed from a miss on its trigger
                                      never written, and finds no entry
``ipf_sram_256x34.sv:14``, bit 15     the lookup in bank 7 returns pointer   ``index_stream``: as above, at pointers
of the entry written into bank 7      P - 2^15, whose line fails the         from 32,844 on
stuck at 0                            header check
``ipf_dup_filter.sv:68``, one bit     one entry is overwritten by one        ``workload`` and ``latency``: a prefetch
of ``write_select`` inverted          core's inserts, so a candidate still   repeats one of the 16 sent before it
                                      among the 16 newest passes again
``ipf_replay_engine.sv:277``,         engine 2 leaves a cycle without a      ``latency``: two blocks of one line are
``head_last`` of a fetched head       block after every record               sent 2 cycles apart
stuck at 0
``ipf_replay_engine.sv:333``,         a new stream that loads fewer records  ``latency``, alias steps: prefetch of
load count of engine 4 stuck at       than the limit takes empty slots as    block 0, which no core retired
its limit                             records
``ipf_retire_compactor.sv:121``,      a fold whose sum carries into the      ``wrap``, fold case: a line of core 2
prefix term of core 2 stuck at 1      upper bits of the trigger is missed    differs from the model
``ipf_line_check.sv:75``,             a new stream's line that holds no      ``latency``, alias steps: 39 prefetches
``stage_new_stream_d`` stuck at 0 in  record equal to the miss is loaded     after a miss that the model answers with
the good decision                     into an engine and prefetched          none
``ipf_cache_port.sv:236``, bit 4 of   none, section 5.2                      not caught; the logic was removed with
the tag constant inverted                                                    the unused tags (section 5.2)
====================================  =====================================  ==========================================

The added stimulus and checks are these.

* Duplicate filter. While every link is active and no core has been short of
  credits for 40 cycles, each candidate that passes the filter reaches its core
  a fixed number of cycles later, in the order in which it was inserted. A
  prefetch must therefore differ from each of the 16 prefetches sent in earlier
  cycles. This holds in every run, and the workload checks 5,482 prefetches
  against it. Four pairs of entry and core were tried for the mutant, (0, 0),
  (7, 1), (10, 2) and (15, 3), and the workload failed on each within 1,000
  cycles.
* Cadence. In the latency steps that have a fixed order and no duplicate, two
  blocks of one line must reach the core in consecutive cycles.
* Alias case. Record m of every fourth line has the index and tag of record 0
  of its line, for m from 1 to 6, and the last line holds three records with
  the alias at m = 2. A miss on the alias starts a new stream from record m,
  with LOOKAHEAD at 15, and each alias is missed twice so that both engines of
  the core load it. The model gives the prefetches, line cache hits and reads
  of each of the 14 steps per core. The mutant of the load count failed in
  engine 4 and, applied there instead, in engine 5, with the RTL's own
  assertions turned off as in the mutation check.
* Fold case. For every bit p from 0 to 57, and once with all bits set, a
  trigger with bit p clear and every lower bit set is followed by retires at
  distances of 1 to 8 and at 8, so that the sum carries up to bit p. The bits
  above p are all set in one pass and random in the second. The stuck prefix
  term differs from the true one at 264 places (bit and span of the prefix)
  during the fold case, and the case fails on 258 of them. The other six are
  all at the top place, 53. No stimulus tried shows them, the trigger with all
  bits set, whose sum wraps modulo 2^58, included, and they are taken to be
  equivalent.
* Lines that no record matches. After the two visits of each of the first five
  alias lines, each core misses twice on a block that is in no record but has
  the index and tag of record 0 of another line. That line is already in the
  line cache for three of the blocks and is read from the cache for the other
  two, whose second miss must then hit the line cache, since a line that
  passes the header check is filled whether or not it is loaded. No prefetch
  may follow, and a miss on record 1 of the window then advances both engines,
  so every block that it prefetches is dropped once as a duplicate. The
  mutant loaded the line at the first such miss, on core 0, and the run
  failed on the prefetch count, the line cache hits and reads and the
  duplicates of that step.
* High pointers. With TIMEOUT at 1 and the cache link down, every core retires
  one block every other cycle, so that 32,768 lines of one record close and
  are dropped. LINES_DROPPED must rise by exactly 131,072. With the link up,
  lines of one record then close every 6 cycles from pointer 32,844, and each
  core misses 12 times, 61 cycles apart, on the trigger of a line closed 10
  lines earlier, so that the misses fall in each cycle of the index write
  period twice. With LOOKAHEAD at 2 every miss must be replayed as the trigger
  of the next line, and INDEX_DROPS must not rise.

The runs passed on the clean RTL in the times below, 4.9 s in all. Single
runs varied by up to 0.4 s between repeats with the load of the machine.

==================  =======  ==================================
Run                 Time     Prefetches checked by the filter
==================  =======  ==================================
``workload``        0.36 s   5,482
``latency``         0.92 s   4,191
``credit_stall``    0.41 s   0
``index_stream``    1.24 s   2,487
``link_reset``      0.20 s   3,726
``reset_release``   0.13 s   750
``reset_edges``     0.14 s   5,573
``reset_random``    0.10 s   3,792
``axi``             0.20 s   3,268
``wrap``            1.16 s   2,980
==================  =======  ==================================

With these runs the coverage check of the sign-off command passes, with 1,149
of 1,149 lines and 491 of 495 branches of the RTL covered. In the whole
sign-off run signoff-4, with every check of this section in place, the bench
check passed and the mutation check caught 29 of 30 mutants and 20 of 20 in
control logic, the one left being that of section 5.2. In run release-1.0,
with the RTL and the twelve runs of the sign-off command's bench of section
5.3, it caught 30 of 30 and 20 of 20, and the coverage check passed with all
lines and 99.0% of branches.

5.2 Read tag comparator
-----------------------

The mutant set the busy bit of tag t when the tag taken was t XOR 16, instead
of t. At most eight reads can be outstanding, one per engine, and every run
reported tag 7 as the highest tag taken, so the mutant changed nothing that a
port could show. It survived the mutation check of every whole run up to
signoff-4.

The read table now keeps eight tags, the number of reads that can be
outstanding (Capoeira-IPF specification, section 5.4), and the free-tag
compare of tags 8 to 31 was removed with them. The logic that remains for the
upper tags is the lookup of a return, which must ignore every tag from 8 to
31. The ``read_table`` run of section 5.3 answers each outstanding read t
early with tags t + 8, t + 16 and t + 24, so a lookup that drops or mistakes
bit 3 or bit 4 of the tag fails it, as the broken copies of section 5.3
show.

5.3 One engine per line of a stream
-----------------------------------

Four runs check the rules that keep each line of a stream in one engine
(Capoeira-IPF specification, sections 8.4 and 8.5) and the read table of
eight tags (Capoeira-IPF interface, section 3.1). They replay the lines of the
latency case, ten lines of seven records per core, one core after the other
unless stated. Every check is made at the ports: the prefetches of the core
in order, the reads at the cache port by line address, and the counters
LINE_CACHE_HITS, READS, DUPLICATES and INDEX_DROPS. The expected values are
derived from the specification. The reference model, run through the same
steps, gives the same prefetches, hits and reads for ``next_line`` and for
the second part of ``stream_owner``. It cannot stop a step while a read is in
flight, so the first part of ``stream_owner`` rests on the specification
alone. For the tie of ``line_wait`` it gives the same prefetches, hits,
reads and duplicates once the new stream of engine X on line 3 is applied by
hand, and the two waits rest on the specification alone for the same
reason.

The runs are listed below.

================  ============================================  ==================================  =========
Run               Stimulus                                      Checks                              Sections
================  ============================================  ==================================  =========
``stream_owner``  Streams Q from line 0 and P from line 5 at    Q as without the miss; P the rest   8.3, 8.5
                  LOOKAHEAD 15, cache latency 100 cycles. The   of line 5, then line 6 as a new
                  core misses on record 0 of line 6 while its   stream; lines 0, 1, 2, 5, 6, 7
                  read, the next line of P, is in flight.       and 8 read once each
``stream_owner``  The same lines from the line cache at         each step's prefetches in order,    8.2, 8.5
                  LOOKAHEAD 3: new streams on lines 0 and 5,    two line cache hits per new
                  a miss on record 0 of line 6, which the       stream, no read; the miss on the
                  engine of P holds, then a miss on the head    head of Q gives its next three
                  of Q.                                         records
``next_line``     LOOKAHEAD 2: engine A loads line 3, engine    each step's prefetches in order,    8.2, 8.4,
                  B loads line 2, a miss on record 5 of line 2  the reads (line 3, line 2, none,    8.5
                  empties B's line register while A holds line  line 4), no line cache hit, no
                  3, and a miss on record 2 of line 3 moves A   duplicate
                  on.
``read_table``    All cores start streams on lines 0 and 5      both streams of each core in        3.1 of
                  together, cache latency 150 cycles, so that   order; lines 0, 1, 2, 5, 6 and 7    the
                  eight reads are outstanding. The cache sends  read once each; no block before     interface
                  returns with tags 8 to 31 in every fourth     the real return of its line; a
                  cycle that has no real return.                miss on line 3 then reads it from
                                                                the cache
``line_wait``     LOOKAHEAD 1, cache latency 200 cycles.        each stretch's prefetches in        8.4, 8.5
                  Engine Y streams from line 1 and reads line   order, reads, LINE_CACHE_HITS,
                  2, and while that read is in flight a miss    READS and DUPLICATES; at the tie
                  on record 0 of line 3 goes to engine X. On    line 4 read once, no line cache
                  cores 0 and 3 line 3 then loads into Y as     hit and the footprint of record 3
                  well, and a miss on record 3 empties both     once, its copy a duplicate; on
                  line registers at one edge. On core 1 X       core 1 line 4 read once and one
                  moves on and reads line 4, and Y loads line   hit; on core 2 line 4 read twice,
                  3, moves on and waits for that read. Core 2   the second read after the miss
                  runs as core 1, and then a new stream on      that replaces X, and two hits
                  line 2 replaces X while its read is in
                  flight.
================  ============================================  ==================================  =========

In ``line_wait`` both engines of a core hold line 3 because a new stream on a
line that both engines hold or follow goes to the less recently used one
(specification, section 8.5). Every block that the second engine sends of a
record that the first has sent is dropped by the duplicate filter, so each
such record adds its footprint to DUPLICATES and nothing at the port. At the
tie, the engine that reads line 4 and the one that waits cannot be told apart
at the ports. The read of line 4 once and no line cache hit show that one of
them waited and then ended its stream: a second request at the tie, or while
the read was in flight, would read line 4 again, and one after the load would
hit in the line cache.

In every run, each read must carry a tag from 0 to 7 and find at most seven
reads outstanding. Each outstanding read in turn is answered early with its
tag plus 8 and its own line, plus 16 and line 3 of its core, and plus 24 and
a line that fails the header check. With no read outstanding the tag is drawn
from 8 to 31. A return taken for the read would load its engine early, or end
its stream, and line 3 must not be filled by any of them.

The runs were first made on the RTL of the old rules, that of commit
7b98809, with the results below. The read table of that RTL already took
tags 0 to 7 only and ignored returns whose tag was not outstanding, so
``read_table`` passed there.

================  ======  ==================================================================
Run               Result  Failing checks on every core
================  ======  ==================================================================
``stream_owner``  fail    line 6 read twice; Q 55 of 60 prefetches, line 2 never read; the
                          miss on the head of Q gives no prefetch, its window being lost
``next_line``     fail    B fetches line 3 from the line cache (one hit, none expected); line
                          4 read twice; 7 duplicates when both engines match record 2
``read_table``    pass
================  ======  ==================================================================

Each remaining check was seen to fail on a copy of the testbench that breaks
the port or the stimulus, as listed below.

=================================================  ===============================================
Broken copy                                        Result
=================================================  ===============================================
``cache_rsp_tag`` bits [4:3] cut to 0 at the       ``read_table`` fails: blocks before the return
block's input, so that a return with tag t + 8     of their line, a ninth read outstanding, tags
is taken for tag t                                 reused, streams cut short
bit 3 of the tag set in every read at the          ``read_table`` and ``stream_owner`` fail: read
block's output                                     tags 8 to 11 outside 0 to 7
cache latency of 5 cycles in ``stream_owner``      the miss on line 6 came after its read returned
no returns with tags 8 to 31                       a kind of return was never sent
line 3 brought into the line cache before the      line 3 not read from the cache, on each core
probe of ``read_table``
=================================================  ===============================================

With the RTL of the new rules, merged from commit 717e962, ``make bench``
passed all thirteen runs. The three new runs took the times below, and the
whole bench 4.7 s after a build of 485 s.

================  =======  ==========  =====  ====================================
Run               Time     Prefetches  Reads  Reads outstanding at most, top tag
================  =======  ==========  =====  ====================================
``stream_owner``  0.16 s   1,148       32     2, tag 1
``next_line``     0.11 s   324         20     1, tag 0
``read_table``    0.07 s   712         32     8, tag 7
================  =======  ==========  =====  ====================================

``read_table`` sent 50 early returns with the read's own line, 49 with line 3,
52 that fail the header check and 67 with no read outstanding.

``line_wait`` was added later, on the RTL of commit 7beda19, and passed there
from its first run. Each of its checks was seen to fail on a broken copy of
the testbench, built once, in which a plusarg selects each change below.

=================================================  ===============================================
Broken copy                                        Result
=================================================  ===============================================
no miss on record 0 of line 3 before the tie, so   on cores 0 and 3, no line cache hit where one
that only engine X holds line 3                    was expected, and no duplicates where 3 were
                                                   expected, both there and at the tie
no new stream on line 2 on core 2                  3 prefetches of 7, line 4 read once, not twice,
                                                   1 line cache hit of 2 and READS up by 1 of 2
cache latency of 20 cycles                         on cores 1 and 2 the last miss came 32 and 63
                                                   cycles after the read of line 4, not in flight,
                                                   and core 2 read line 4 once
the replacing miss on line 2 taken as 1,000        line 4 read again before X was replaced
cycles later than it came
a miss on record 0 of line 5, 10 cycles after the  INDEX_DROPS up by 1 on every core
one on line 1
a wait for line 9 in place of lines 2 and 4        lines 2 and 4 never read as next lines, and the
                                                   miss on line 3 not in flight
=================================================  ===============================================

With ``line_wait`` added, ``make bench`` on commit b891b46 passed all fourteen
runs in 11.4 s on three threads, after a build of 511 s. ``line_wait`` took
the time below.

================  =======  ==========  =====  ====================================
Run               Time     Prefetches  Reads  Reads outstanding at most, top tag
================  =======  ==========  =====  ====================================
``line_wait``     0.32 s   328         25     2, tag 1
================  =======  ==========  =====  ====================================

6. Release 1.1 against release 1.0
==================================

Release 1.1 gates the clocks of held registers (specification, section
13.4) and must equal release 1.0 at the ports in every cycle, resets
included. ``make release-equivalence`` proves it. The equivalence checker
takes no RTL as the design under test, so the RTL of release 1.1 enters as
its synthesized netlist, and the RTL of release 1.0, taken from its commit
(d2d3e21), is the reference. Every clock gate, in both designs, is read as
the load enable of the registers behind it. The claim is the checker's mode
``replace``: every power-up state of the new design behaves at the ports as
some power-up state of release 1.0, in every cycle and for all inputs, with
``scan_en`` and ``scan_mode`` held at 0. The netlist is in turn proved equal
to the RTL of release 1.1 by the placed-netlist proof of CI and by the
sign-off command's ``rtl`` and ``equiv`` checks, so the two RTLs are equal
through it. Only an exit of 0 with the verdict EQUIVALENT passes.

The proof holds up to release 1.5 (commit 3259c8f). Release 1.6 changes the
behaviour at the ports on purpose in the cases of section 7, so the proof
cannot pass on its RTL. ``make release-equivalence`` stays in the tree for
the earlier commits, and ``make signoff`` and CI no longer run it.

The proof was seen to fail on a bad input: with the enable of the AXI read
data's gate narrowed to reads only (``done & ~write_q``), it ended
NOT-EQUIVALENT and named the 32 read data registers. Pulses on gated clocks
are not judged by this proof (the pulse rule is off with two clocks), and
neither is mode ``shift``.

The testbench of release 1.0 is unchanged and every run must pass on the
RTL of release 1.1. The sign-off command's configuration takes at most
twelve runs in ``design.json`` (the ten runs of section 5.1 with
``stream_owner`` and ``next_line``), and ``read_table`` and ``line_wait``
stand in an extra bench of the configuration. The command's coverage and
mutation checks count the extra bench, while a run with ``--release`` judges
the twelve runs of ``design.json`` alone.

The sign-off command's mutation check on the RTL of release 1.1 left three
mutants that the testbench of release 1.0 did not catch. The first, the
enable of a write buffer entry pointer's gate for core 3 held on without its
queue write, loads another core's history pointer into core 3's tail row.
That row holds a line only when core 3's queue is full, so the mutant shows
only then, and the equivalence checker found it NOT-EQUIVALENT at
``cache_req``. A new bench, ``tb/queue_full_tb.sv`` (run ``queue_full``,
about 2 s), holds back the cache's credits until a core's 16-line queue is
full with its oldest line at the tail row, first for core 3 behind a staged
line of core 0 while cores 0 to 2 queue lines, then 16 times for each core
so that every row of every queue is the tail of a full queue. It checks all
2,410 history lines against a model of the compactor and line assembly for
their address and contents. It fails on that mutant and on the same fault
at two other rows, and passes on the RTL. It runs in ``make bench`` and as
an extra bench of the sign-off command, which then caught 30 of 30 mutants.

Two mutants, both in control logic, could not be caught, and no test can
catch them.

================================  ==================================================
Mutant                            Why no port shows it
================================  ==================================================
line cache SRAM enable held at 1  the SRAMs are written only on a fill, which
                                  enables them anyway, and their read data is used
                                  only in the cycle after a launched read, which
                                  enables them too, so only unused reads are added
index bank choice of core 1       ``read_odd_q1`` chooses the bank whose data the
loading in every cycle            miss control takes only in the cycle after a
                                  lookup, when the register has just been loaded
                                  in the design as well
================================  ==================================================

For both, a side-by-side simulation of the design and the mutant from a start
of zeros compared every output in every cycle of the fourteen runs of the
testbench (250,056 cycles each) and found no difference, where it did find
one for the first mutant. No formal proof was completed, and the equivalence
checker ended undecided on the second (exit 2). Once the register arrays
were packed, the sign-off command's own analysis could read the design, and
in run release-1.1 it set both aside by its rule for unused reads, without
proof, and drew two others. It then caught 30 of 30 mutants and 20 of 20 in
control logic.

7. Corner bench of release 1.6
==============================

Release 1.6 changes the behaviour at the ports in the cases below, which
release 1.5 handled against the Capoeira-IPF interface and specification. A
bench of its own, ``tb/corner_tb.sv``, holds one run for each case. Every
run compares the history lines written (header, address and records), the
event counters and the ports' handshakes with values computed from the
specification, and every run fails on the RTL of release 1.5 (commit
3259c8f) and passes on release 1.6. The runs take 0.04 to 0.14 s each, and
``make bench`` runs them with the other extra benches. The sign-off
command's coverage and mutation checks count them as an extra bench.

The table below gives each run, its case and the figure of release 1.5 that
failed.

==================  ============================================  ==================================
Run                 Case                                          Release 1.5
==================  ============================================  ==================================
``held_flush``      core 1 stalls with 136 retires accepted,      the last line holds records 134
                    a flush is written during the stall, then     and 135, and record 136 is never
                    credits return                                written
``held_disable``    core 2 stalls, is disabled during the stall   135 of 136 records written
                    and enabled again after credits return
``disabled_ready``  core 0 stalls and is disabled, then offers    ready low in all 99 cycles
                    a retire in every cycle for 100 cycles        checked
``credit_core``     a core raises ``peer_up`` with a credit       one prefetch sent without a grant
                    pulse in the same cycle, 8 tries on each      in each try
                    core
``credit_cache``    the cache does the same, 8 tries              one write sent without a grant
                                                                  in each try
``credit_reset``    every peer pulses in cycle b+2 after a        one prefetch per core and one
                    reset of 4 edges, 4 tries                     write in each try
``alias_depth``     a new stream matched at record 6 at depth     9 cycles from miss to first
                    4 through an alias of record 0's index tag    prefetch
==================  ============================================  ==================================

The credit runs end each try with one credit in an active cycle and check
that exactly one transfer follows. ``alias_depth`` prints the latency of the
aliased stream and of an ordinary new stream as figures (8 and 8 cycles on
release 1.6).

One more run, ``shared_blocks``, answers a mutant that the sign-off
command's draw on the RTL of release 1.6 left alive: the duplicate filter's
compare of an entry's core with the candidate's core stuck at 1 for one pair
of core and entry, which drops a core's block when another core's same
block is in the filter. No other run offers one block for two cores. In
``shared_blocks`` the four cores record the same history in their own
regions and miss on the same triggers one after another, with staggers of
1, 2 and 3 cycles in rising and falling core order, so that every entry
holds another core's block at some lookup by every core. Each core must
receive all 678 blocks of its six streams once and in order, and DUPLICATES
must stay at 0. The run takes 0.16 s. It passes on release 1.6 and fails
with the compare stuck at 1 for each of the 64 pairs of core and entry.

8. What was not run
===================

The following were not covered by these runs.

* ``read_table`` and ``line_wait`` run in ``make bench`` and in the sign-off
  command's coverage and mutation checks, but not in its bench check or in a
  ``--release`` run (section 6).

* Timing. Every run is without delays (``-nospecify``, no SDF), so shift and
  reset are checked as logic only. Shift timing is left to sign-off.
* Capture. No pattern is captured with ``scan_en`` low, and there is no ATPG.
* Resets after power-up. The resets are applied once, from X, with
  ``rst_n`` released first. Other orders, overlaps and a reset of one domain
  during traffic are covered by the testbench's reset runs, in two states.
* Traffic. Apart from the STATUS reads, every input stays low, so most valids
  stay low and the data check applies to the read response only.
* The mutants of section 5 were applied by hand, and where the report leaves
  the bit or the pair of entry and core open, only the choices listed there
  were tried. The mutation checks of signoff-4 and release-1.0 drew their own
  mutants again.
