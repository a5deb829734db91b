==========================================================
synthesis-depth : cell counts by replay depth
==========================================================

1. Run
======

``make depth-counts`` synthesized the RTL of commit 30502d4 (sha256 of the
concatenated ``rtl/*.sv`` 03ce5d4c3aae) at each replay depth from 4 to 8,
with the synthesis script of commit bd4ecbe. Each depth was built from a
scratch copy of the RTL under ``build/synth/depthN/`` in which only the
package parameter ``DEPTH`` was changed. Every depth has a flat build, which
gives the netlist and the totals, and a grouped build, which keeps each
module as a group of cells and gives the counts by unit. The libraries are
the SS corner (0.63 V, 100 C), LVT and SLVT, with the functional
constraints. The run took 1 minute 44 seconds on four threads, and the same
inputs gave the same netlists (sha256 of ``ipf.v`` at depth 6: 0105877f86b1,
the netlist of the placement runs).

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
Core port                       732      733      731      733      732
Retire compactor              3,500    3,489    3,473    3,481    3,503
Line assembly                 4,885    4,867    4,879    4,866    4,868
Write buffer                  7,057    7,104    7,111    7,101    7,080
Index table                   3,098    2,960    2,965    2,965    2,961
Line cache                    7,003    6,925    6,962    6,949    7,210
Miss control                    744      769      733      790      709
Replay engine                18,151   19,606   22,790   24,249   26,452
Arbiter and prefetch queue    4,184    4,190    4,230    4,179    4,185
Duplicate filter              4,084    3,297    3,238    3,361    4,125
Cache port                    9,163    9,116    9,122    8,931    8,999
AXI slave and registers       4,146    4,212    4,339    4,176    4,204
Bus stages                      864      864      864      864      864
Wrappers                        105      107      107      106      109
Replay side interconnect     12,995   14,423   15,046   16,056   17,984
Top-level interconnect        6,149    6,151    6,092    6,141    6,148
cells                        86,860   88,813   92,682   94,948  100,133
logic_cells                  86,683   88,508   92,396   94,516   99,782
registers                    23,175   23,719   24,263   24,807   25,351
macros                           12       12       12       12       12
instances                    86,872   88,825   92,694   94,960  100,145
SLVT share (%)                  5.8      7.7      7.2      7.1      7.0
==========================  =======  =======  =======  =======  =======

The grouped and flat builds gave the same totals. A unit's count can move
by a few hundred cells between depths where it has not changed (duplicate
filter, line cache), because logic that is optimized across a module border
is assigned to one side of it. Wrappers include the clock gates, the reset
synchronizers, the clock divider and the SRAM wrappers. The interconnect rows
are the logic written in ``ipf_replay`` and ``ipf`` themselves, mainly the
line and address multiplexers between the units.

The standard-cell area, macros aside, is 13,430 um2 at depth 4 and
15,180 um2 at depth 8. Each step of depth adds about 3,300 cells, of which
about 2,100 are in the engines and 1,250 in the replay side interconnect.

3. Depth
========

Depth 4 comes nearest 50,000 instances, with 86,872. No depth comes near
the planned size: every depth is between 74% and 100% over it. Every depth
stays within the sign-off ceiling of 150,000 logic cells (1.5 times the
100,000 cells of the limits). The plan's estimate of 65,000 cells is
exceeded mainly by these units:

========================  ==============  ===============
Unit                      Plan (depth 6)  Synthesis
========================  ==============  ===============
Cache port                2,500           9,122
Replay side interconnect  not planned     15,046
Top-level interconnect    not planned     6,092
AXI slave and registers   2,000           4,339
Line cache                4,700           6,962
Replay engine             32,000          22,790
========================  ==============  ===============

About 17,750 of the cells at depth 4 are inverters. The kit's flip-flops that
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
clk      4      -100.6 ps                 +66.4 ps
axi_clk  4      +454.5 ps                 +607.7 ps
clk      6      -172.8 ps                 +56.2 ps
axi_clk  6      +461.0 ps                 +614.4 ps
=======  =====  ========================  =================

The five worst paths at depth 4 have one start and five bits of one window
register. The path loads a line from the line cache staging register into
an engine's window (cycle 4 of the miss pipeline), through about 27 levels,
and its last select drives 95 loads.

=====================================================  ======================================================  =========
Start                                                  End                                                     Slack
=====================================================  ======================================================  =========
``u_replay.u_line_cache.stage_core_q3[0]``             ``u_replay.engine_slot[0].u_engine.window_q[0][6]``     -100.6 ps
``u_replay.u_line_cache.stage_core_q3[0]``             ``u_replay.engine_slot[0].u_engine.window_q[0][7]``     -100.6 ps
``u_replay.u_line_cache.stage_core_q3[0]``             ``u_replay.engine_slot[0].u_engine.window_q[0][9]``     -100.6 ps
``u_replay.u_line_cache.stage_core_q3[0]``             ``u_replay.engine_slot[0].u_engine.window_q[0][10]``    -100.6 ps
``u_replay.u_line_cache.stage_core_q3[0]``             ``u_replay.engine_slot[0].u_engine.window_q[0][12]``    -100.6 ps
=====================================================  ======================================================  =========

At depth 6 the five worst paths run from the prefetch credit counter
``u_replay.core_slot[0].u_prefetch_queue.credits_q[3]`` to bits of the
duplicate filter entry ``u_replay.u_dup_filter.block_q[12]`` (-172.8 to
-172.6 ps). Placement with timing repair of the depth 6 netlist met the clock
(+45.8 ps in place-4), so these misses are left to the layout's repair.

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
sign-off early check passed on the depth 6 netlist (lock, sdc, constrained
and exceptions). The replay side was being changed in the working tree
during this run, so the counts belong to commit 30502d4 only.
