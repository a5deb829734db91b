==========================================================
synthesis-depth : cell counts by replay depth
==========================================================

1. Run
======

``make counts depth-counts`` synthesized the RTL of commit 7d46acd (sha256
of the concatenated ``rtl/*.sv`` bc619c77e7ac) at each replay depth from 4
to 8, with the synthesis script of commit bd4ecbe. Each depth was built from a
scratch copy of the RTL under ``build/synth/depthN/`` in which only the
package parameter ``DEPTH`` was changed. Every depth has a flat build, which
gives the netlist and the totals, and a grouped build, which keeps each
module as a group of cells and gives the counts by unit. The libraries are
the SS corner (0.63 V, 100 C), LVT and SLVT, with the functional
constraints. The run took 2 minutes 28 seconds on four threads. The depth 6
netlist (sha256 df6ba62d9639) is the one published as ``build/synth/ipf.v``.
An earlier run on commit 30502d4 gave the same netlist twice from the same
inputs, and totals within 2,500 cells of these at every depth.

2. Counts
=========

The table below gives the cells of each unit at each depth. Every instance
of a unit is included (four core ports, eight replay engines and so on).
Macros are counted apart. The last rows are taken from the flat netlist.
``logic_cells`` is the figure that sign-off holds against 1.5 times the
planned cells, which leaves out buffers and tie cells.

==========================  =======  =======  =======  =======  =======
Unit                        DEPTH 4  DEPTH 5  DEPTH 6  DEPTH 7  DEPTH 8
==========================  =======  =======  =======  =======  =======
Core port                       732      731      733      732      733
Retire compactor              3,496    3,497    3,482    3,500    3,483
Line assembly                 4,923    4,869    4,882    4,866    4,854
Write buffer                  7,046    7,094    7,057    7,073    7,047
Index table                   3,199    3,176    3,101    3,216    3,105
Line cache                    6,053    6,070    5,998    6,040    6,156
Miss control                    840      912      824      900      909
Replay engine                17,998   19,440   21,972   23,961   25,190
Arbiter and prefetch queue    4,002    3,993    4,003    3,999    4,004
Duplicate filter              3,969    3,912    3,886    3,913    3,480
Cache port                    9,157    8,825    9,181    9,128    9,080
AXI slave and registers       4,117    4,209    4,126    4,097    4,112
Bus stages                      864      864      864      864      864
Wrappers                        105      105      105      105      109
Replay side interconnect     13,846   15,124   15,762   16,855   18,343
Top-level interconnect        6,145    6,018    6,191    6,165    6,198
cells                        86,492   88,839   92,167   95,414   97,667
logic_cells                  86,359   88,720   91,910   95,183   97,519
registers                    23,157   23,701   24,245   24,789   25,333
macros                           12       12       12       12       12
instances                    86,504   88,851   92,179   95,426   97,679
SLVT share (%)                  5.3      5.7      4.4      5.0      4.4
==========================  =======  =======  =======  =======  =======

The grouped and flat builds gave the same totals. A unit's count can move
by a few hundred cells between depths where it has not changed (duplicate
filter, cache port), because logic that is optimized across a module border
is assigned to one side of it. Wrappers include the clock gates, the reset
synchronizers, the clock divider and the SRAM wrappers. The interconnect rows
are the logic written in ``ipf_replay`` and ``ipf`` themselves, mainly the
line and address multiplexers between the units.

The standard-cell area, macros aside, is 13,413 um2 at depth 4 and
15,020 um2 at depth 8. Each step of depth adds about 2,800 cells, of which
about 1,800 are in the engines and 1,100 in the replay side interconnect.

3. Depth
========

Depth 4 comes nearest 50,000 instances, with 86,504. No depth comes near
the planned size: every depth is between 73% and 95% over it. Every depth
stays within the sign-off ceiling of 150,000 logic cells (1.5 times the
100,000 cells of the limits). The plan's estimate of 65,000 cells is
exceeded mainly by these units:

========================  ==============  ===============
Unit                      Plan (depth 6)  Synthesis
========================  ==============  ===============
Cache port                2,500           9,181
Replay side interconnect  not planned     15,762
Top-level interconnect    not planned     6,191
AXI slave and registers   2,000           4,126
Line cache                4,700           5,998
Replay engine             32,000          21,972
========================  ==============  ===============

About 18,460 of the cells at depth 4 are inverters. The kit's flip-flops that
synthesis may use have an inverted output only, and registers keep their
names and polarity so that the sign-off comparison with the RTL can pair
them, so most registers need an inverter. A build without the polarity rule
gave the same count, because the kept registers already fix it.

4. Timing
=========

The slacks below are the worst setup slacks of the synthesized netlists at
SS in mode ``func``, with ideal clocks, derates and 30 ps of uncertainty.
The first column is the synthesis timing with wire loads by fan-out and
before any repair, the second is OpenSTA on the same netlist without wires.
Both are estimates, and both rest on the typical-only SRAM views.

=======  =====  ========================  =================
Clock    Depth  Synthesis, fan-out wires  OpenSTA, no wires
=======  =====  ========================  =================
clk      4      -177.6 ps                 +63.0 ps
axi_clk  4      +472.7 ps                 +614.3 ps
clk      6      -218.5 ps                 +12.8 ps
axi_clk  6      +465.0 ps                 +608.6 ps
=======  =====  ========================  =================

The five worst paths at depth 4 start at the output valid register of one
engine and end in the duplicate filter's entry 12. They are cycle 6 of the
miss pipeline (arbitration and the filter's lookup and insertion), about 26
levels deep, with selects of 41 to 61 loads before the entry registers.

=================================================  =========================================  =========
Start                                              End                                        Slack
=================================================  =========================================  =========
``u_replay.engine_slot[4].u_engine.out_valid_q``   ``u_replay.u_dup_filter.core_q[12][0]``      -177.6 ps
``u_replay.engine_slot[4].u_engine.out_valid_q``   ``u_replay.u_dup_filter.core_q[12][1]``      -177.0 ps
``u_replay.engine_slot[4].u_engine.out_valid_q``   ``u_replay.u_dup_filter.block_q[12][0]``     -163.2 ps
``u_replay.engine_slot[4].u_engine.out_valid_q``   ``u_replay.u_dup_filter.block_q[12][2]``     -163.2 ps
``u_replay.engine_slot[4].u_engine.out_valid_q``   ``u_replay.u_dup_filter.block_q[12][3]``     -163.2 ps
=================================================  =========================================  =========

At depth 6 the five worst paths run from
``u_replay.engine_slot[2].u_engine.out_valid_q`` to bits of the duplicate
filter entry ``u_replay.u_dup_filter.block_q[13]`` (-218.5 ps). Placement
with timing repair of an earlier depth 6 netlist met the clock (+45.8 ps in
place-4), so these estimates, which have no repair, are left to the layout.

5. Open points
==============

The clock mux behind the divider is written as a behavioural choice, so the
pin on which ``axi_clk`` is created is renamed by mapping. The script reads
the constraints again after mapping, and the axi_clk figures above come from
that reading. The summary that synthesis prints at the end of a run still
times the AXI outputs against ``clk`` and shows a miss of about 275 ps, which
is not real. A kit cell in ``ipf_clock_mux`` would give the pin a fixed name.

Not run here: the testbench at depth 4, which must show the rates unchanged
before the depth is set, and equivalence of these netlists with the RTL. The
sign-off early check passed on the depth 6 netlist of this run (lock, sdc,
constrained and exceptions, 53,696 endpoints timed).
