.. =============================================================================
.. integration.rst : integration notes of both outlines for the chip
.. =============================================================================

==============================
Capoeira-IPF integration notes
==============================

1. Design
=========

The chip carries 32 Capoeira-IPF blocks, one beside each cluster's slice of
the last-level cache. The block is one flat level, ``ipf``, with the four cores
on its west edge, the cache slice on its east edge and the slice's response
bus passing from its north edge to its south edge. The AXI4-Lite slave, the
test pins and ``rst_axi_n`` are on the south edge. Every port is registered
inside the block. The ports and registers are given in the Capoeira-IPF
interface, and the position, layer and width of every pin in the Capoeira-IPF
pin order, which is generated from the final layout.

The block is signed off at 1.0 GHz and at the chip's upper speed grade of
1,100 MHz, with one layout for both. The figures below that come from a
layout are those of run release-1.6, and each names its run. They rest on
the kit's typical-only SRAM views (section 18). Section 10 gives what the
grade means for the neighbours, section 11 what differs for the chip in the
derivative ``ipf_compact``, section 12 what release 1.6 changed, and
sections 13 to 17 what releases 1.4, 1.3.1, 1.3, 1.2 and 1.1 changed before
it.

2. Clocks
=========

2.1 Clock inputs
----------------

The chip drives the two clock inputs below. The block makes ``axi_clk``
itself from them (Capoeira-IPF specification, section 13.1).

===============  ==============================================================
Port             Driven by the chip
===============  ==============================================================
``clk``          core clock, 1.0 GHz in mode ``func`` and the shift clock in
                 mode ``shift`` (section 7), to the clock root at the middle
                 of the west edge
``clk_phase``    the level of the chip's AXI clock as its divider register
                 produces it, 1 in the ``clk`` cycle after that clock rose,
                 timed as a data input on ``clk``
===============  ==============================================================

2.2 Phase of axi_clk
--------------------

``clk_phase`` passes a port register and then loads the divider register,
which has no reset and is in no scan chain. The divider keeps no other
state, so the block's ``axi_clk`` rises at the same ``clk`` edges as the
chip's AXI clock from the third ``clk`` edge after ``clk_phase`` first
follows that clock, and stays in phase through every reset and after scan.
The chip must keep ``clk_phase`` running while a reset is low. In mode
``shift`` the test clock mux gives ``axi_clk`` equal to ``clk``, and the
divider output is unused.

The AXI outputs change only at ``clk`` edges after which ``clk_phase`` is 1
(Capoeira-IPF interface, section 6). The two clocks are synchronous, and no
signal between them passes a synchronizer.

3. Port timing
==============

3.1 Budgets
-----------

The budget of a port is the delay outside the block, counted from the mean
clock arrival at the registers of its clock (macros aside). An input may arrive that long after the
clock edge, and an output must be valid that long before the next edge
(Capoeira-IPF interface, section 1). The budgets of mode ``func`` are as
follows, by group of ports.

=================================  ===========  ==============================
Ports                              Clock        Budget in ``func``
=================================  ===========  ==============================
``coreC_*``                        ``clk``      400 ps
``cache_*``                        ``clk``      500 ps
``bus_in``, ``bus_out``            ``clk``      550 ps
``axi_*``                          ``axi_clk``  900 ps
``clk_phase``, ``scan_*``          ``clk``      400 ps
``rst_n``, ``rst_axi_n``           none         1.0 ns at most, port to
                                                synchronizer
=================================  ===========  ==============================

In mode ``shift`` every port has 4.0 ns. The budgets assume that every input
is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF.
The budgets of the 1,100 MHz grade are given in section 10.

3.2 Clock arrival
-----------------

The chip places its own registers against the clock arrival inside the
block. The table below gives, for mode ``func``, the mean arrival that the
port budgets count from, as the sign-off command measured it, and the
latest and earliest arrival at any register or macro clock pin from the
project's clock check on the sign-off's extraction (``make checks``,
derates off), both in run release-1.6. Every time is in ps from the
clock edge at the ``clk`` pin.

======  ========  ==========  ============  ============  ==============  ================
Corner  clk mean  clk latest  clk earliest  axi_clk mean  axi_clk latest  axi_clk earliest
======  ========  ==========  ============  ============  ==============  ================
SS      281.1     309.7       262.7         304.5         320.1           302.2
TT      214.3     238.2       200.7         223.5         234.3           221.5
FF      177.3     198.2       165.5         178.5         186.7           176.5
======  ========  ==========  ============  ============  ==============  ================

At SS, for example, a core input may arrive at its pin up to 281.1 + 400 =
681.1 ps after the edge at the ``clk`` pin. A core output is valid at its pin
400 ps before the mean arrival of the next edge, at 1,281.1 - 400 =
881.1 ps. The latest ``clk`` arrival stays
below the insertion target of 350 ps (Capoeira-IPF specification, section
13.3).

4. Resets
=========

4.1 Reset inputs
----------------

Both resets are active low and asynchronous, and each passes a two-flop
synchronizer on its own clock, which synchronizes both its assertion and its
release (Capoeira-IPF specification, section 11). They may be asserted and
released in any order and overlap in any way. The chip must meet the
minimum lengths below, counted in consecutive edges of the domain's clock
that sample the reset low.

===============  ============  ===========================  ====================
Port             Domain        Minimum length               Edge
===============  ============  ===========================  ====================
``rst_n``        ``clk``       4 ``clk`` cycles             west, middle
``rst_axi_n``    ``axi_clk``   4 ``axi_clk`` cycles (8 ns)  south, west end
===============  ============  ===========================  ====================

Both clocks and ``clk_phase`` must run while a reset is low. In silicon the
first synchronizer stage can resolve one edge later than in simulation. The
AXI master must be reset together with ``rst_axi_n``, since the block drops
a transaction that is cut by that reset without a response.

4.2 Effect on the links
-----------------------

A reset on either side of a link takes that link down. The block clears its
side, and the peer drops what it holds for the block (Capoeira-IPF interface,
sections 8 and 9.10). A reset of the cache slice or of a core reaches the
block as its ``cache_peer_up`` or ``coreC_peer_up`` held low. Edges a and b
are those of the Capoeira-IPF specification, section 11.1. The outcome of
each reset is as follows.

===============  ================================  ================================  ===============================
Reset            Cache link                        Core prefetch links               AXI slave
===============  ================================  ================================  ===============================
``rst_n``        ``cache_link_up`` is low from     every ``coreC_link_up`` is low    requests pending or arriving
                 edge a+2 to b+2. Lines not yet    from edge a+2 to b+2. Credits     are answered once with SLVERR
                 sent are lost, reads are          and prefetch queues are
                 forgotten and credits are zero.   cleared. Retire and miss ready
                                                   are low from edge a+1 to b+1.
``rst_axi_n``    unaffected                        unaffected                        a transaction not yet answered
                                                                                     is dropped with no response. A
                                                                                     write already passed on may or
                                                                                     may not take effect.
cache slice      closed, queued and staged lines   unaffected                        unaffected
                 are dropped and counted, reads
                 are forgotten, tags are freed,
                 credits are zero and returns are
                 ignored
core c           unaffected                        link c only. Its credits and      unaffected
                                                   queue are cleared, and its
                                                   queued prefetches are lost.
===============  ================================  ================================  ===============================

Retires and misses keep flowing while a link is down. The response bus is
not reset and passes data through any reset. After a reset the first
transfer can be accepted at edge b+2. The history held in the cache and the
content of the index SRAMs survive every reset.

5. Credit links
===============

The cache port and each core's prefetch channel are credit links with a
``link_up`` output and a ``peer_up`` input (Capoeira-IPF interface, sections
2.2 and 3.1). Their rules are as follows.

* ``link_up`` is high while the ``clk`` domain is out of reset. The block
  registers ``peer_up``, and the link is active in a cycle when ``link_up``
  is high and the edge before sampled ``peer_up`` high.
* The peer grants credits only in cycles in which it sees ``link_up`` high
  and its own ``peer_up`` has been high since the cycle before. Each time the
  link becomes active, it grants its credits afresh. A pulse in a cycle that
  is not active, such as the cycle in which ``peer_up`` rises, is ignored.
* The peer keeps its ``peer_up`` low for at least 3 cycles whenever it
  lowers it.
* The peer registers ``link_up``, the requests and the returns once, with no
  further pipeline flop on these nets, and acts on that register. A second
  flop would need a low time of 5 edges, which the minimum ``rst_n`` length
  does not cover.
* The peer ignores the block's valid while its own ``peer_up`` is low,
  because one can still show in the cycle after the edge that samples
  ``peer_up`` low.

The two kinds of link differ in the figures below.

=============  ===================  ===================  ==============
Link           Peer grants at most  Block counts         Credit carries
=============  ===================  ===================  ==============
cache port     16 outstanding       0 to 31              one request
core prefetch  15 outstanding       0 to 15, saturating  one prefetch
=============  ===================  ===================  ==============

Cache returns take no credit. The cache answers each read once, in any order,
and serves requests to one line address in the order received (Capoeira-IPF
interface, section 3.2).

6. Response bus
===============

The neighbouring cache slice's 288-bit response bus passes through two flop
stages with no logic and no reset. A value that ``bus_in`` holds at edge n is
on ``bus_out`` from edge n+1 to edge n+2, so the next slice samples it at edge
n+2, two ``clk`` cycles later (Capoeira-IPF interface, section 4). Stage 1 is
at the north edge of the bus column and stage 2 at its south edge, which
keeps the crossing within two cycles against the three allowed. The latency
holds through any reset in mode ``func``. In mode ``shift`` both stages are
part of the scan chains, so ``bus_out`` carries scan data until two ``clk``
edges have passed in mode ``func``.

``bus_in`` is on the north edge and ``bus_out`` on the south edge. Each bit of
``bus_out`` lies directly below the same bit of ``bus_in``, on the same layer
and with the same width, so the neighbours to the north and south can place
their pins at the same offsets. In run release-1.6 the bits lie between x =
146.457 um (bit 287) and x = 159.420 um (bit 0), 167 of them on M3 and 121 on
M5. Each pin is listed in the Capoeira-IPF pin order, sections 4 and 5.

7. Scan and test mode
=====================

The block has 16 scan chains, from ``scan_in[c]`` to ``scan_out[c]``. They are
stitched again after the clock tree, by leaf clock net and then by place, so
their order changes with every layout, and the scan chain list of the
hand-off views (section 9) gives it. The test controls and the chains of run
release-1.6 are as follows.

=========================  ====================================================
Item                       Value
=========================  ====================================================
``scan_mode``              1 in test, selects ``clk`` for ``axi_clk``
``scan_en``                shift enable, also the test enable of the clock
                           gates
shift clock                ``clk`` at 100 MHz
chain lengths              chains 2, 4, 6, 9, 11, 13 and 15 1,467 flops, the
                           others 1,466 flops, 23,463 in all
polarity                   the chains of 1,467 flops inverted at ``scan_out``,
                           the others as shifted in
flops in no chain          6, those of the two reset synchronizers and of the
                           clock divider
=========================  ====================================================

In mode ``func`` the chip must hold ``scan_mode`` and ``scan_en`` at 0. The
kit's scan flop (SDFH) has only a QN output, so every stage of a chain
inverts, and a chain of odd length inverts from ``scan_in`` to ``scan_out``.
Every reset enters its flops through the data input, so a reset has no
effect on shifting. Wide data registers have no reset, so after power-up
``scan_out`` is known only once the chains have been flushed for the length
of the longest chain (Capoeira-IPF verification, section 4.2).

8. Power grid and routing over the block
========================================

8.1 Supply pins and straps
--------------------------

The block's supply pins are its M9 straps, which run north to south over
almost the whole height. Below them, M8 straps run east to west over the core
and connect to the M5 straps over the rows and macros. The straps of run
release-1.6 are as follows. The position of every M9 strap is listed in the
Capoeira-IPF pin order, section 6.

=======  ===========  ==========  =======================  ====================
Layer    Direction    Width       Pitch per net            Straps (VDD / VSS)
=======  ===========  ==========  =======================  ====================
M9       vertical     1.600 um    20.48 um, VSS 2.816 um   9 / 9, the pins
                                  west of VDD
M8       horizontal   1.500 um    5.12 um, VDD and VSS     51 / 51
                                  alternate every 2.56 um
=======  ===========  ==========  =======================  ====================

The chip connects its supply to the M9 straps of both nets. Signals and
clocks of the block use M1 to M7, and M8 and M9 carry the block's grid only.

8.2 Reserved tracks
-------------------

Every fourth M6 and M7 track, counted from the block origin, is left to the
chip's mesh. No shape of the block comes closer to its centre line than the
clearance of the Capoeira-IPF specification, section 15, which leaves room
for a mesh wire of the layer's width at the layer's minimum spacing. On the
0.064 um pitch of both layers the reserved tracks are 0.256 um apart, the
first at 0.016 um from the origin. They are the horizontal M6 tracks at
y = 0.016 + 0.256 k um (1,026 tracks) and the vertical M7 tracks at
x = 0.016 + 0.256 k um (684 tracks). The stacked vias from M5 to M8 are
placed off them. The rule report checks the clearance on the final layout,
and in run release-1.6 it found no signal or supply shape within it at
either level.

The abstract obstructs M6 and M7 over the whole block but for a gap of
0.096 um centred on each reserved track, so a router or grid generator that
honours it can lay the mesh over the block.

The die is no whole number of mesh steps in either direction, so a mirrored
block puts its free tracks off the step. The abstract therefore declares no
symmetry, and the block is placed in orientation N. The table gives, for a
chip mesh at 0.016 + 0.256 k um from the chip origin on both layers, the
free tracks of each orientation from the placed outline's lower left corner
and the origin (that corner) at which they land on the mesh, modulo the
0.256 um step.

===========  ======================  ======================  ================
Orientation  Free M6 tracks, y       Free M7 tracks, x       Origin x, y
===========  ======================  ======================  ================
N            0.016 + 0.256 k um      0.016 + 0.256 k um      0, 0
FS           0.024 + 0.256 k um      0.016 + 0.256 k um      0, 0.248 um
FN           0.016 + 0.256 k um      0.096 + 0.256 k um      0.176, 0 um
S            0.024 + 0.256 k um      0.096 + 0.256 k um      0.176, 0.248 um
===========  ======================  ======================  ================

The rotated orientations turn the gaps across the chip's mesh and never fit.

8.3 IR drop and power
---------------------

Static IR drop is limited to 2% per rail, and the block is flat, so the whole
budget belongs to it. The analysis feeds each net from its M9 pins as ideal
supplies, so the drop of the chip's grid comes on top. It runs at 0.70 V
with the typical power of the testbench's workload run, 81.5 mW at 1.0 GHz
and 87.0 mW at 1,100 MHz in run release-1.6, of which the macros take 57.9
and 61.1 mW. The macro power is what the kit's SRAM views give (about 2.8 mW
per macro at 1.0 GHz) plus an estimate of 3 mW for each 64x256 macro and
1.5 mW for each 256x34 macro (24 mW for the 12 macros). The drop of run
release-1.6 is given below, at each clock.

======  ==============  ===============
Rail    1.0 GHz         1,100 MHz
======  ==============  ===============
VDD     0.79%, 5.55 mV  0.84%, 5.89 mV
VSS     0.87%, 6.11 mV  0.93%, 6.49 mV
======  ==============  ===============

9. Hand-off views
=================

``make handoff`` writes the views of the final layout, the grade's ECO,
into ``build/handoff/``. It builds the final layout first where that is
missing or out of date. The views are as follows.

==========================  ==================================================
View                        Content
==========================  ==================================================
``ipf.odb``, ``ipf.def``    the final layout of level ``ipf``
``ipf.gds``                 the merged layout
``ipf.lef``                 abstract: outline, signal pins on their layers,
                            VDD and VSS pins on M8 and M9, and obstructions
                            over the whole block on M1 to M7 but for the
                            reserved tracks of M6 and M7 (section 8.2)
``ipf_SS.lib``,             timing models in mode ``func`` at SS, TT and FF,
``ipf_TT.lib``,             each written in a session of its own
``ipf_FF.lib``
``ipf.v``                   the routed netlist with its scan chains
``ipf_scan_chains.txt``     each chain's ports, length, polarity and flops in
                            order
``ipf_SS.spef`` and others  the routed parasitics, one extraction under the
                            three corners' names
``ipf_func.sdc``,           stand-alone constraints of the three modes, with
``ipf_func_1100.sdc``,      every budget resolved to a number
``ipf_shift.sdc``
``rules.rpt``               the rule report: clock trunks by layer, padding
                            and reserved tracks
==========================  ==================================================

The timing models carry the block's clock tree, so the chip must propagate
``clk`` into them. With an ideal clock the arcs are off by the clock
arrival that each model's header gives, in the SS model of run
release-1.6 a mean arrival of 271.3 ps at the registers of ``clk`` and an
insertion of 299.2 ps. Their setup and
hold arcs carry the block's derates, and their clock-to-output arcs carry
none, so the chip applies the same cell delay derates (0.95 early and 1.05
late) to them and no derate on checks. The models were written from the
constraints without a driving cell on ``clk``, so each arc starts at the
``clk`` pin. Each header gives the insertion delay and the mean arrival at
its corner.

The parasitics are the final layout's extraction with the kit's cut
resistances (6.3 to 17.2 ohm per cut) and rule file, made as the sign-off
command makes its own, and equal to it (Capoeira-IPF specification, section
17.5). The rule file holds one model for all corners, so one SPEF is handed
off under the three corners' names, and the corners differ in their cell
libraries. The models and the stand-alone constraints are written from the
same SPEF.

In the stand-alone constraints each input and output delay names the clock
and a reference register's clock pin whose arrival is near the mean arrival
of section 3.2, for ``clk`` in run release-1.6 within 0.1 ps at SS, 0.6 ps
at TT and 1.0 ps at FF, by the headers of the timing models. No file is
sourced.

Three checks run with the views, and ``make handoff`` fails where one
fails. The first compares every pin of the abstract with the final DEF in
name, layer and place. It also finds every reserved track of the DEF's
track grids open by its clearance, the rest of M1 to M7 obstructed, and no
declared symmetry that moves the free tracks off the mesh step. The second
times 27 ports of every interface (54 setup, hold and clock-to-output
figures) in the SS model and in flat timing of the routed block at SS, and
passes when every figure agrees within 2.0 ps.
The tolerance covers the model's interpolation between its load indices,
which differ from arc to arc, and its rounding to 0.01 ps. In run
release-1.6 the largest difference was 0.79 ps (0.67 ps on the derivative).
The third holds the minimum period of the SS model, written with the
constraints of each mode, to that mode's ``clk`` period. In run release-1.6
it is 905.6 ps in both modes, against 1,000 ps and 909 ps.

10. Speed grade of 1,100 MHz
============================

The upper grade runs ``clk`` at 909 ps and ``axi_clk`` at 1,818 ps
(Capoeira-IPF specification, section 17). Each port keeps its share of the
period, so its budget in ps is as follows, counted from the same mean clock
arrival as in ``func``.

=================================  ===========  ==========  ==================
Ports                              Clock        Share       Budget at 909 ps
=================================  ===========  ==========  ==================
``coreC_*``                        ``clk``      40%         363.6 ps
``cache_*``                        ``clk``      50%         454.5 ps
``bus_in``, ``bus_out``            ``clk``      55%         499.95 ps
``axi_*``                          ``axi_clk``  45%         818.1 ps
``clk_phase``, ``scan_*``          ``clk``      40%         363.6 ps
``rst_n``, ``rst_axi_n``           none         \-          909 ps at most, port
                                                            to synchronizer
=================================  ===========  ==========  ==================

At SS in run release-1.6, for example, a core input may arrive at its pin up
to 281.1 + 363.6 = 644.7 ps after the edge at the ``clk`` pin, and a core
output is valid 363.6 ps before the mean arrival of the next edge, at
909 + 281.1 - 363.6 = 826.5 ps. The constraints of mode ``func_1100``
(``ipf_func_1100.sdc``) hold these budgets resolved to numbers.

The same layout serves both clocks, and the same timing models too. A
model's arcs (clock to output, setup and hold at the ports) do not depend on
the period, so the chip times the block at either clock with the model of
its corner and the constraints of its grade. The clock arrival of section
3.2 holds at both clocks, since the tree is the same.

The SS model's minimum period is 905.6 ps (run release-1.6), so the
chip can keep the model's minimum period check at the grade.

11. The compact outline
=======================

Release 1.5 adds a second outline of the same block, the level
``ipf_compact`` (Capoeira-IPF specification, section 19), beside ``ipf`` and
its grade, which are unchanged. Its netlist, function, ports, port budgets,
constraints, modes and clocks are those of ``ipf``, so a chip may take
either outline for a cluster. The derivative is signed off at 1.0 GHz only
(run release-1.6). It has no grade, and a chip that runs at 1,100 MHz takes
``ipf``. The two outlines differ for the chip as follows.

===================================  ======================  ======================
Item                                 ``ipf``                 ``ipf_compact``
===================================  ======================  ======================
die                                  174.960 x 262.440 um    162.540 x 243.810 um
die area                             45,916.5 um2            39,628.9 um2
``bus_in`` and ``bus_out`` pins, x   146.457 to 159.420 um   141.885 to 153.909 um
``cache_*`` pins, y (east edge)      2.652 to 259.788 um     2.652 to 241.164 um
core 0 pins, y (west edge)           197.052 to 259.788 um   183.084 to 241.164 um
core 3 pins, y (west edge)           2.652 to 65.388 um      2.652 to 60.732 um
``clk``, ``clk_phase``, ``rst_n``,   131.244 to 131.580 um   121.932 to 122.268 um
y (west edge)
AXI4-Lite pins, x (south edge)       2.796 to 74.460 um      2.700 to 63.180 um
test pins, x (south edge)            75.180 to 97.692 um     63.756 to 82.764 um
M9 supply straps (pins)              18                      16
reserved tracks, M6 / M7             1,026 / 684             953 / 635
free M6 tracks, y, mirrored (FS)     0.024 + 0.256 k um      0.082 + 0.256 k um
free M7 tracks, x, mirrored (FN)     0.096 + 0.256 k um      0.220 + 0.256 k um
origin x (FN, S), y (FS, S)          0.176 um, 0.248 um      0.052 um, 0.190 um
modes signed off                     func, shift, func_1100  func, shift
SS model, minimum period             905.6 ps                901.4 ps
mean ``clk`` arrival, SS header      271.3 ps                265.6 ps
mean ``axi_clk`` arrival, SS header  294.9 ps                328.7 ps
``clk`` insertion, SS header         299.2 ps                293.8 ps
power at TT, 1.0 GHz                 81.5 mW                 82.1 mW
===================================  ======================  ======================

The figures of the models' headers and the power are those of run
release-1.6. The pins keep their edges, layers and order, and only their
offsets change. The AXI4-Lite port budgets count from the mean ``axi_clk``
arrival, which on the derivative is 63.1 ps after the mean ``clk`` arrival
against 23.6 ps on ``ipf``, so the chip must take each outline's own
constraints and models.
The neighbouring cache slice's response bus must cross at the derivative's
own ``bus_in`` and ``bus_out`` offsets, 4.6 um further west at the first
bit, and the cores' and the cache's pins are spread over the shorter edges.
Each outline has its own pin order, generated from its final layout: the
Capoeira-IPF pin order and the Capoeira-IPF pin order of level
``ipf_compact``. The M9 supply straps and the chip's mesh tracks follow
the same rules from the derivative's core, so the straps stand at other
offsets. The derivative's die is no whole number of mesh steps either, so
its abstract declares no symmetry too, and it is placed in orientation N
with its origin on the 0.256 um step. The table above gives where its free
tracks fall when mirrored, and the origins, modulo the step, at which they
would land on the mesh, as section 8.2 does for ``ipf``. The chains keep
their 16 ports and their lengths, in another order. ``make handoff`` writes
the derivative's views into ``build/compact/handoff`` with the constraints
of ``func`` and ``shift``.

12. Changes of release 1.6
==========================

Release 1.6 changes the RTL for four faults of release 1.5 at the ports
(Capoeira-IPF design review, cases 90 to 93) and lays out all three levels
again with it. The ports, pins, pin order, outlines, clocks, modes and port
budgets are unchanged. A chip that holds release 1.5 sees the following
differences at the ports.

* ``coreC_retire_ready`` stays high while core c is disabled, also while both
  its line registers hold closed lines, and the retires accepted then are
  counted and dropped.
  A retire held in the port register through a stall is recorded with the
  enables of the cycle in which it was accepted, and a flush written during
  the stall closes the line after its record.
* A credit pulse in a cycle that is not active, on a core link or the cache
  link, is ignored. Release 1.5 counted a pulse given in the cycle in which
  ``peer_up`` rose, or while ``link_up`` was still low after a reset.
* A new stream matched at record ``DEPTH`` or later of its line sends its
  first prefetch 8 cycles after the miss, as every other new stream on a
  line cache hit does, where release 1.5 took 9.

The RTL is therefore no longer equal to release 1.0's at the ports, and the
proof of Capoeira-IPF verification, section 6, holds up to release 1.5. The
abstract leaves the reserved M6 and M7 tracks open and declares no symmetry
(section 8.2), and the chip must take the new abstract and place the block
in orientation N. The scan chains keep their ports and lengths, and their
order follows the new layout, so the chip must take the new chain list.
The figures that the chip uses changed as follows.

===================================  ===============  ===============
Figure                               release 1.6      release 1.5
===================================  ===============  ===============
SS model, minimum period             905.6 ps         904.0 ps
mean ``clk`` arrival, SS header      271.3 ps         278.5 ps
``clk`` insertion, SS header         299.2 ps         308.3 ps
``clk`` mean arrival, sign-off, SS   281.1 ps         288.2 ps
hold at FF, worst                    +5.6 ps          +5.6 ps
power at TT, 1.0 GHz / 1,100 MHz     81.5 / 87.0 mW   82.2 / 87.8 mW
===================================  ===============  ===============

The chip should re-time against the new models, SPEF and constraints.

13. Changes of release 1.4
==========================

Release 1.4 lays the base out again with release 1.3's RTL, constraints,
floorplan, pins, power grid and clock distribution, and repairs hold with
fewer cells (Capoeira-IPF specification, section 18). The grade is closed
again by the ECO of section 10, now with 207 flavour swaps. The function,
ports, pins and pin order are unchanged, and the RTL is proved equal at the
ports to that of the earlier releases.

The layout holds 4,594 hold cells (HB4xp67) against 12,253, and 85,280
cells against 92,907. The scan chains were stitched again by leaf clock
net, so their order differs from release 1.3's, while their ports, lengths
and polarities are the same, and the chip must take the new chain list. The
weakest hold at FF is now +5.6 ps, against +1.7 ps. The figures that the
chip uses changed as follows.

===================================  ===============  ===============
Figure                               release 1.4      release 1.3.1
===================================  ===============  ===============
SS model, minimum period             904.0 ps         904.1 ps
mean ``clk`` arrival, SS header      278.5 ps         277.0 ps
``clk`` insertion, SS header         308.3 ps         306.6 ps
``clk`` mean arrival, sign-off, SS   288.2 ps         286.7 ps
hold at FF, worst                    +5.6 ps          +1.7 ps
power at TT, 1.0 GHz / 1,100 MHz     82.2 / 87.8 mW   82.4 / 88.1 mW
===================================  ===============  ===============

The chip should re-time against the new models, SPEF and constraints.

14. Changes of release 1.3.1
============================

Release 1.3.1 keeps the layout of release 1.3, rebuilt byte for byte, and
writes its views again from the final layout's extraction with the kit's
cut resistances, made as the sign-off makes its own (run release-1.3.1).
Release 1.3's views came from the layout tool's own extraction, whose
capacitance is 8.0% higher. The pins, pin order, netlist, abstract and
scan chains are unchanged. The chip should re-time against the new models,
SPEF and constraints, which differ as follows.

===================================  ===============  ===============
Figure                               release 1.3.1    release 1.3
===================================  ===============  ===============
SS model, minimum period             904.1 ps         917.7 ps
mean ``clk`` arrival, SS header      277.0 ps         272.3 ps
``clk`` insertion, SS header         306.6 ps         302.0 ps
total wire capacitance in the SPEF   185.6 pF         200.5 pF
===================================  ===============  ===============

The clock arrives about 4.5 ps later at every corner in the new extraction,
so the arrivals of section 3.2 and the models' headers moved by as much,
and the reference registers of the stand-alone constraints changed.

15. Changes of release 1.3
==========================

Release 1.3 changes the flavour of 125 cells from LVT to SLVT on the routed
layout of release 1.2, 111 logic cells and 14 flops, so that the block meets
the 1,100 MHz grade (Capoeira-IPF specification, section 17.2). No cell
moved, no wire changed, and the function, ports, RTL, outline and clock tree
are those of release 1.2.

13.1 Pins and clock arrival
---------------------------

The pins did not move, and the pin order generated from the final layout of
run release-1.3 equals that of release 1.2. The clock tree is unchanged, so
the clock arrivals of section 3.2 and the insertion of each model's header
are those of release 1.2.

13.2 Timing models
------------------

Nearly all the swapped cells lie on internal paths. Against models written
the same way from the base layout, the arcs of one port changed:
``bus_out[26]``, whose path holds a swapped inverter, leaves 2 to 43 ps
sooner at SS, the more the larger its load. The SS model's minimum period
fell from 934.2 to 917.7 ps.
The chip should re-time against the new views.

13.3 Power and IR drop
----------------------

The sign-off measures power at the grade with the workload at 909 ps. The
table gives both, at TT with the workload's activity.

===================  ======================  ==============================
Figure               release-1.3, 1.0 GHz    release-1.3, 1,100 MHz grade
                     (base layout)           (final layout)
===================  ======================  ==============================
total power          82.4 mW                 88.1 mW
logic power          24.5 mW                 26.9 mW
clock power          9.2 mW                  10.2 mW
leakage power        1.72 mW                 1.73 mW
worst drop           0.88% (6.13 mV)         0.93% (6.51 mV)
===================  ======================  ==============================

16. Changes of release 1.2
==========================

Release 1.2 changes the block's clock distribution alone: an H-tree built by
script from the ``clk`` pin to 16 taps, local trees below them, and clock
gates copied in layout so that each copy drives its flops directly
(Capoeira-IPF specification, section 14.5). Its function, ports, protocols,
RTL and outline are those of release 1.1.

14.1 Pins
---------

The pins did not move. The pin order was generated again from the final
layout of run release-1.2 and equals that of release 1.1 in every pin's
layer, offset and width, and in every strap.

14.2 Clock arrival and timing models
------------------------------------

The clock now reaches the registers earlier and over a narrower range, so
the port budgets count from an earlier mean arrival, and the chip must
re-time against the new Liberty views, parasitics and stand-alone
constraints. The budgets of section 3.1 are unchanged. The SS figures
compare as follows.

=====================================  ===============  ===============
Figure at SS                           Run release-1.1  Run release-1.2
=====================================  ===============  ===============
``clk`` mean arrival                   301.4 ps         286.7 ps
``axi_clk`` mean arrival               306.9 ps         296.1 ps
``clk`` latest arrival                 348.3 ps         312.5 ps
``clk`` earliest arrival               291.0 ps         267.6 ps
``clk`` insertion in the SS model      337.8 ps         302.0 ps
``axi_clk`` insertion in the SS model  304.8 ps         294.2 ps
=====================================  ===============  ===============

The reference registers of the stand-alone constraints changed with the
layout.

14.3 Power and IR drop
----------------------

The gate copies and the local trees' buffers toggle with the clock, so the
clock power and the logic power of the workload run at TT rose. The macro
power is unchanged, and the drop changed by 0.01 mV.

===================  ===============  ===============
Figure               Run release-1.1  Run release-1.2
===================  ===============  ===============
total power          79.3 mW          82.4 mW
logic power          21.4 mW          24.5 mW
clock power          6.1 mW           9.2 mW
VDD drop             0.79% (5.55 mV)  0.79% (5.56 mV)
VSS drop             0.88% (6.13 mV)  0.88% (6.13 mV)
===================  ===============  ===============

17. Changes of release 1.1
==========================

Release 1.1 adds clock gates on the held registers and has a smaller outline.
Its function, ports and protocols are those of release 1.0, and its RTL is
proven equal to that of release 1.0 at the ports in every cycle
(Capoeira-IPF verification, section 6). A chip that holds release 1.0 must
take the new outline, pins, timing models and power below.

15.1 Outline and pins
---------------------

The pin order was regenerated for the new outline, so every pin of every
edge has moved. The Capoeira-IPF pin order of release 1.1 is the reference
for every offset. The outline and the main pin spans compare as follows,
with offsets in um along the edge.

============================  ==========================  ==========================
Item                          Run release-1.0             Run release-1.1
============================  ==========================  ==========================
die                           180.900 x 271.350 um        174.960 x 262.440 um
die area                      49,087.2 um2                45,916.5 um2
core                          178.740 x 268.110 um        172.800 x 259.200 um
west, ``core0_*``             203.724 to 268.716          197.052 to 259.788
west, ``core1_*``             137.196 to 201.660          132.732 to 194.988
west, clock and reset         135.276 to 136.044          130.860 to 131.580
west, ``core2_*``             69.660 to 134.172           67.452 to 129.708
west, ``core3_*``             2.652 to 67.644             2.652 to 65.388
east, ``cache_*``             2.652 to 268.716            2.652 to 259.788
east, pin spacing             0.240 um, 58 steps of       0.240 um, 128 steps of
                              0.288 um                    0.192 um
north and south, bus columns  150.993 to 164.673          146.457 to 159.420
bus pins on M3 / M5           165 / 123                   167 / 121
south, AXI, scan and reset    2.124 to 101.532            2.124 to 97.692
M8 straps, VDD / VSS          52 / 53                     51 / 51
============================  ==========================  ==========================

The M9 straps keep their x offsets, and only their length follows the new
height.

15.2 Timing models
------------------

The Liberty views, parasitics and stand-alone constraints of the hand-off are
new, and the chip must re-time against them. The clock gates lie in the
clock tree, so the arrival at the registers is later, and the port budgets
count from the new mean arrival. The SS figures compare as follows.

=====================================  ===============  ===============
Figure at SS                           Run release-1.0  Run release-1.1
=====================================  ===============  ===============
``clk`` mean arrival                   282.6 ps         301.4 ps
``axi_clk`` mean arrival               284.7 ps         306.9 ps
``clk`` latest arrival                 305.5 ps         348.3 ps
``clk`` insertion in the SS model      295.1 ps         337.8 ps
``axi_clk`` insertion in the SS model  276.4 ps         304.8 ps
=====================================  ===============  ===============

The reference registers of the stand-alone constraints changed with the
layout. The budgets of section 3.1 are unchanged.

15.3 Power and IR drop
----------------------

The clock gates stop the clocks of the held registers, which lowers the
logic power of the workload run at TT. The macro power is unchanged. The
figures compare as follows.

===================  ===============  ===============
Figure               Run release-1.0  Run release-1.1
===================  ===============  ===============
total power          92.9 mW          79.3 mW
macro power          57.9 mW          57.9 mW
logic power          35.0 mW          21.4 mW
VDD drop             0.63% (4.41 mV)  0.79% (5.55 mV)
VSS drop             0.58% (4.08 mV)  0.88% (6.13 mV)
===================  ===============  ===============

The drop rose although the power fell, and its worst points of run
release-1.1 are on the supply pins of the index SRAMs. Both rails stay
below the 2% limit of section 8.3.

18. Figures that rest on typical SRAM views
===========================================

The kit gives the SRAM macros a typical view only, so every figure that
depends on their timing or power is an estimate (Capoeira-IPF specification,
section 2.2). This applies as follows.

* The macros' cell delays are derated by 10%, twice the derate of the other
  cells, so the block's internal setup and hold slack are estimates.
* The IR drop and power of section 8.3 use the estimated macro power.
* Every port is registered, so no port budget and no Liberty arc of the block
  passes through a macro. These rest on the kit's SS, TT and FF cell views.
