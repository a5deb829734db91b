=====================================================
place-4 : wider M5 straps for the static drop
=====================================================

1. Run
======

``make place place-report check-floorplan place-picture`` ran on the netlist of
place-3 (sha256 0105877f86b1), with the M5 straps of the power grid widened.
The run is the source of the current ``doc/placement.png``.

2. Cause and fix
================

The static drop estimate of place-3's layout (every input toggling at 0.2,
ideal clocks, 161 mW at SS) was 17.3 mV on VDD, 2.75% of 0.63 V, against the
specification's 2% per rail. Most of it lay in the M5 straps and in the
stacks from M5 to M8, which had one column of cuts, as a 0.120 um strap leaves
room for no more.

The M5 straps are now 0.216 um wide (the next width the technology allows),
and the VDD and VSS straps of a pair stand two mesh steps (0.512 um) apart
instead of one. Each stack to M8 now holds two rows and two columns of cuts.
Its M6 and M7 pads are 0.110 um across, centred between two mesh tracks, so
they keep 0.057 um from the mesh wires, and the check of supply shapes on mesh
tracks still passes. The straps take 8% of the M5 tracks, against 4.5%
before.

====================================  ==============  ==============
Figure (SS)                           Before          After
====================================  ==============  ==============
M5 strap width                        0.120 um        0.216 um
cuts per M5 to M8 stack and layer     2               4
worst static drop, VDD                17.3 mV, 2.75%  9.9 mV, 1.57%
worst static drop, VSS                16.4 mV, 2.60%  8.4 mV, 1.34%
====================================  ==============  ==============

This is an estimate with a uniform activity, not the sign-off analysis, which
uses the workload's activity and the specification's macro powers.

3. Result
=========

The figures below are at SS in mode ``func``, with scan flops, clock gates, 5%
derates, 30 ps of setup uncertainty and ideal clocks. The run repeated to the
same figures when it was run again on the same inputs.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
core                                  180.900 x 271.350 um, 1,005 rows
utilization, netlist with scan flops  51.9 %
utilization, first placement          54.0 %
utilization after repair              54.1 %
instances after repair                111,841 (7,004 taps and end caps)
scan flops, plain flops               24,258, 5
SLVT cells                            11,151 (10.6 % of the cells)
setup WNS, SS                         +45.8 ps
setup TNS, SS                         0
setup WNS, FF                         +219.2 ps
hold WNS, SS and FF                   +8.8 ps and +1.0 ps
placement faults                      0
tool time, netlist to repair          68 s on 8 threads
====================================  ==========================================

All 41 floorplan checks passed.

4. Worst paths
==============

The 50 worst setup endpoints at SS lie between +45.8 and +51.8 ps: 46 in the
duplicate filter's entries, 4 in the cache port's return routing. The worst
starts at an engine's prefetch address (``u_replay.engine_slot[3].u_engine
.out_addr_q[47]``) and ends in ``u_replay.u_dup_filter.block_q[6][47]``,
through the filter's compare of the four candidates against its 16 entries and
against each other and the insert select, 21 cells. It is long in the RTL, as
the filter's one-cycle lookup and insert ask for, and meets with 45.8 ps to
spare before the clock tree.

5. Sign-off early check
=======================

The sign-off early check ran on the placed DEF once the design description was
in the repository (``signoff run signoff/ipf.toml --early
build/layout/placed.def``, 5 minutes). It passed every check that it runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 18 s
            note: only taps were judged, by the rows and by the 104825 of 104825 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 293 s
    PASS  sdc          22 of 22 items passed, 296 s
    SIGNOFF PARTIAL ipf (not signed off): 5 passed; not run: design, bench, ...

6. Not checked
==============

The clock tree and routing were not run. The figures rest on the kit's
typical-only SRAM views and are estimates.
