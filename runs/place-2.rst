=====================================================
place-2 : floorplan and placement of the full netlist
=====================================================

1. Run
======

``make place place-report check-floorplan place-picture`` ran on the first
netlist of the complete RTL that synthesis published (``build/synth/ipf.v``,
sha256 214337989b0b, 95,720 cells and 24,512 registers at a replay depth of
six records), with the flow settings of commit b316248 and no change of them.
The run is the source of ``doc/placement.png``.

2. Floorplan
============

The floorplan generator derived the outline below from the netlist, with the
flops counted as scan flops. The cell count is about twice the plan's
estimate, so the core is 182.5 um wide against the estimated 156.6 um, and the
standard-cell columns are wider in the same ratio.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
cell area with scan flops             16,473.8 um2 (24,507 flops to be swapped)
macro area                            9,224.9 um2
core                                  182.520 x 273.780 um, 1,014 rows
die                                   184.680 x 277.020 um
utilization, netlist with scan flops  52.0 %
core bands, index column              69.38 um, 21.86 um
line channel, SRAM column             12.61 um, 33.25 um
write channel, bus column, cache      15.14 um, 15.14 um, 15.10 um
====================================  ==========================================

3. Placement
============

The placement steps ended with the figures below (``place_timing.rpt`` and
the step logs). Timing is at SS in mode ``func``, with scan flops, the clock
gates, 5% derates, 30 ps of setup uncertainty and ideal clocks.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
utilization, first placement          53.9 %
utilization, after repair             53.8 %
instances after repair                114,741
taps and end caps                     7,055
scan flops, plain flops               24,507, 5
scan chains                           16, of 1,531 or 1,532 flops
setup WNS, SS                         +72.8 ps
setup TNS, SS                         0
setup WNS, FF                         +222.7 ps
hold WNS, SS and FF                   +8.7 ps and +0.3 ps
tool time, netlist to repair          99 s on 8 threads, checks included
====================================  ==========================================

All 39 checks of ``check_floorplan.py`` passed. A scratch copy of the placed
DEF with ``u_line_cache_ram0`` turned to FN made it fail, as it should::

    MISS  macro u_line_cache_ram0                    FN at 104.976 153.900, pins facing E
    1 missed

4. Worst paths
==============

The 50 worst setup endpoints at SS lie between +72.8 and +83 ps. Forty-five of
them are entries of the duplicate filter. The paths below are the longest in
the RTL. None misses, but each keeps less than 100 ps for the clock tree's skew
and the routed wires.

==============================================  ==============================================  =======  ====================================================
Start                                           End                                             Slack    Logic
==============================================  ==============================================  =======  ====================================================
``u_replay.u_line_cache.core_q2[0]``            ``u_replay.u_line_cache.stage_line_hit_q3``     72.8 ps  set decode, select of one of 64 tags, 16-bit tag
                                                                                                         compare and hit, 16 cells with fanouts of 23 and 41
``u_replay.core_slot[2].u_prefetch_queue``      ``u_replay.u_dup_filter.block_q[2][40]``        73.8 ps  credit check, four lookups against 16 entries and
``.credits_q[2]``                                                                                        each other, insert select, 25 cells
``cache_rsp_tag[2]`` (port, 500 ps)             ``u_cache_port.return_discard_q``               76.5 ps  tag decode of the return and stale lookup, 14 cells,
                                                                                                         with 290 ps of wire to a flop placed by the engines
``u_replay.engine_slot[3].u_engine.head_q[0]``  ``u_replay.engine_slot[3].u_engine``            76.6 ps  head record select, next footprint bit and 58-bit
                                                ``.out_addr_q[57]``                                      increment, 26 cells
==============================================  ==============================================  =======  ====================================================

The return path is the one with its start at a port: the return's tag is used
before it is registered, so the 500 ps port budget and the wire across the die
come out of one cycle. Registering the return before the lookup would remove
it from the list.

5. Static drop estimate
=======================

With every input toggling at 0.2 and ideal clocks (163 mW at SS), the grid of
commit a182d0a gives a worst static drop of 14.6 mV (2.3 %) on VDD and
12.6 mV (2.0 %) on VSS, 3.3 mV on average. This is not the sign-off
analysis, which uses the workload's activity and the specification's macro
powers.

6. Not checked
==============

The clock tree, routing and the sign-off early check (it needs the design
description, which is not yet in the repository) were not run. The figures
rest on the kit's typical-only SRAM views and are estimates.
