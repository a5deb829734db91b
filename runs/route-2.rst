=====================================================
route-2 : shift hold at the AXI inputs, trunk layers
=====================================================

1. Run
======

``make gds checks`` ran from the clock tree step on the placement of route-1
(netlist sha256 b934073b7064), with four threads, and the sign-off timing
check (``signoff run signoff/ipf.toml --only slack,clocks,electrical``) ran
on its result.

2. Causes and fixes
===================

In route-1, 56 AXI inputs missed hold in scan shift at FF, by up to 4.4 ps.
In shift the inputs count from the mean arrival of clk, and the clock mux
passes clk to the AXI registers about 40 ps after that mean, while the flow
times and repairs the functional mode alone, where these inputs count from
axi_clk. After the constraints are read with the tree, the flow now sets a
minimum input delay of -30 ps on the AXI inputs, so the functional repair
gives them the hold that shift needs.

The rule report of route-1 found 4.2 um of trunk wire on M4 and M5 away from
any pin of the trunk: three jogs where the detailed router met the power
grid's stacks, though global routing gave the trunks guides on M6 and M7
alone. A hook of the router now holds the 285 trunk nets to M6 and M7 in
detailed routing, the ways into their pins excepted.

The repairs at global routing then left one gcell edge one track over
capacity after their incremental routing. The capacity held back on M2 to M5
went from 0.20 to 0.15, and the whole design is routed globally once more
after the repairs, which ends without overflow.

======================================  ===========  ===========
Figure                                  route-1      route-2
======================================  ===========  ===========
shift hold misses at FF                 56           0
shift hold WNS at FF, ps                -4.4         +6.6
trunk wire off M6 and M7, um            4.2          0.0
pin access wire below M6, um            407.2        105.9
global routing overflow, tracks         0            0
detailed routing violations             0            0
======================================  ===========  ===========

3. Result
=========

The sign-off timing check gave the slack below (mode ``func``, extracted
parasitics, 5% derates). TNS is zero in every mode and corner, and in scan
shift setup WNS is at least +922 ps and hold WNS at least +6.6 ps::

    PASS  electrical   13 of 13 items passed, 647 s
    PASS  slack        36 of 36 items passed, 649 s

================================  ========  ========  ========
Figure (func)                     SS        TT        FF
================================  ========  ========  ========
setup WNS, ps (sign-off)          +62.2     +227.1    +276.8
hold WNS, ps (sign-off)           +19.2     +12.8     +6.5
clk skew, ps                      65.2      48.9      41.2
clk insertion, ps                 339.6     250.8     203.0
axi_clk skew, ps                  1.4       1.4       1.5
axi_clk insertion, ps             277.2     208.5     169.7
================================  ========  ========  ========

Skew and insertion come from ``make checks`` (``flow/clock_report.tcl``,
late rising arrival at every register and SRAM clock pin, derates off). The
rule report reads 14,285 um of trunk wire on M6 and M7, no padding
violation among 59,003 padded cells and no signal or supply shape on a mesh
track. The SLVT share is 1.0% of 119,622 cells, and the utilization 57.8%
at the end against 51.9% for the netlist with scan flops. Hold repair added
19,239 buffers (16,160 after the tree, 3,079 at global routing), most of
them on scan links between registers of gated and free branches.

The steps took the wall times below on four threads.

==============================  ==========
Step                            Wall time
==============================  ==========
placement (make place)          1 m 52 s
clock tree and repair           1 m 15 s
global routing                  54 s
detailed routing                56 s
fill, final and GDS             38 s
own checks                      54 s
sign-off slack, electrical      11 m
==============================  ==========

Each own check was seen to fail on a bad input. The rule report failed on
the DEF of the clock tree step, which has no trunk wire, and on route-1,
with 4.2 um of trunk wire on M4 and M5. The clock check failed with a copy
of the functional constraints that limits the clock-path slew to 20 ps
(82.9 ps at TT at a leaf buffer output). The cell check failed when given
the final DEF as the floorplan (57.8% against the starting 52%).

4. Not checked
==============

The sign-off clocks check had not ended when this record was written.
Clock insertion at SS is 10 ps under its limit of 350 ps. The full sign-off
(function, layout, decks, power) has not been run on this layout. The
figures rest on the kit's typical-only SRAM views and are estimates.
