=====================================================
place-1 : first floorplan and placement of the RTL
=====================================================

1. Run
======

The layout flow was run from the floorplan to the timing repair after
detailed placement (``make place``) on a netlist synthesized by the project's
synthesis script from the RTL as it stood in the working tree after commit
1104a37, the first commit with the complete top level, at a replay depth of
six records. The flow scripts were brought up before that on a
throw-away netlist with the block's ports and macros, which left no figure in
this record. Three settings changed during the run, each described below with
its figures before and after.

The netlist had 94,088 cells and 24,147 registers, about twice the planned
50,000 instances, so the outline below is larger than the estimate of the
Capoeira-IPF specification, section 14.1.

2. Pins moved by the pin placer
===============================

The pins were placed with status PLACED by the floorplan step. The flow's pin
placement step after the first global placement does not see the floorplan
settings, so it placed all 2,546 pins again by wire length, most of them on
the west edge. Placing the pins FIXED keeps them: the pin placer now reports
no pin to place.

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
pins placed again by the pin placer   2,546       0
pins on their planned edge            no          all
====================================  ==========  ==========

3. Cell restrictions in the last repair
=======================================

The timing repair after detailed placement is a step of its own, which reads
no list of cells to avoid. It used weak and delay cells that the platform bars,
seen in the worst paths::

    1    2.9   42.2   41.7   46.1 v input1417/Y (HB1xp67_ASAP7_75t_L)
    3    1.4   27.8   14.0  292.1 v _131112_/Y (NAND2xp5_ASAP7_75t_SL)

The step's hook now sets the same list as the other placement steps. Afterwards
the placed DEF holds no such cell.

4. Power grid stacks
====================

A static drop estimate of the placed design (all inputs toggling at 0.2, ideal
clocks, 163 mW at SS) showed that the single-cut stacks from the M5 straps to
the M8 straps carried most of the drop. Each stack now has two cut rows, which
still keeps its M6 and M7 pads between two mesh tracks, and the M8 straps are
twice as dense. This is an estimate, not the sign-off analysis, which uses the
workload's activity and the macro powers of the specification.

====================================  ==========  ==========
Figure (VDD, SS)                      Before      After
====================================  ==========  ==========
cut rows per M5 to M8 stack           1           2
M8 strap pitch per net                10.24 um    5.12 um
worst static drop                     36.5 mV     18.4 mV
worst static drop, share of 0.63 V    5.8 %       2.9 %
average static drop                   10.5 mV     3.3 mV
====================================  ==========  ==========

The worst point lies in the core bands, where the densest logic is. The drop is
still above the 2% target at this activity, which stays open for the sign-off
analysis with real activity.

5. Result
=========

The run ends with the figures below, from ``make place-report`` and
``make check-floorplan``, which passed every check.

====================================  ==================================
Figure                                Value
====================================  ==================================
core                                  181.98 x 272.97 um, 1,011 rows
utilization, netlist with scan flops  51.9 %
utilization, first placement          53.7 %
utilization, after repair             54.0 %
instances after repair                113,635 (7,033 taps and end caps)
scan flops, plain flops               24,142, 5
SLVT cells                            8,281 (7.8 % of the cells)
setup WNS, SS, ideal clocks           +74.5 ps
setup TNS, SS                         0
hold WNS, FF, ideal clocks            +0.5 ps
tool time, floorplan to repair        66 s on 8 threads
====================================  ==================================

The first placement adds port buffers and buffer trees for the high-fanout
nets (``scan_en`` reaches every scan flop), which take the utilization from
51.9% to 53.7%, within the check's 2 points.

Of the 50 worst setup endpoints at SS, 29 are the read tag flags of the cache
port (``u_cache_port.tag_busy_q``), 12 the duplicate filter's entries
(``u_replay.u_dup_filter.block_q``) and 7 the write buffer's staging pointer,
at +74.5 to +93 ps before the clock tree, which has still to take its skew out
of that. The worst path is long in the RTL: it starts at the input port
``cache_rsp_tag[0]``, 500 ps after the clock, and frees the returned tag in the
same cycle through the tag decode and the free-list update (ten cells) into
``u_cache_port.tag_busy_q[8]``. Registering the return before the tag is
freed would give it the whole cycle.

Not checked in this run: routing, the clock tree, and the sign-off early check,
which needs the design description that is not yet in the repository.
