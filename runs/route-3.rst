=====================================================
route-3 : own clock buffers for the SRAMs and divider
=====================================================

1. Run
======

``make gds checks`` ran from the clock tree step on the placement of route-1
(netlist sha256 b934073b7064), with four threads, and the sign-off timing
check (``signoff run signoff/ipf.toml --only slack,clocks,electrical``) ran
on its result. The run is the source of ``doc/layout.png``.

2. Causes and fixes
===================

The sign-off clocks check holds the clock pin slew at TT to 60 ps. A copy of
the functional constraints with that limit on the clock path, given to
``flow/clock_report.tcl``, found 110.7 ps on route-2 at a register of the
index table. Two SRAMs (index banks 0 and 1) had been hung on one leaf net
of the register tree, with 30 um of wire. Each SRAM now gets a buffer of its
own beside its clock pin, of the leaf buffer's size and fed from the net that
feeds the nearest leaf buffer, so it keeps the depth of the registers around
it. The worst pin was then the divider register's clock (105.5 ps), hung on a
trunk net at the end of a long branch, and the divider is now clocked through
a buffer of its own beside it in the same way. The divider's buffer is fed
from the trunk net three levels below the root, where the divided clock
reaches the clock mux 9 ps from clk.

Timing of the first try of this run missed hold at one scan input by 1.2 ps
at FF in both modes (``scan_in[13]`` to the first register of its chain,
``u_write_buffer.order_core_q[13][0]``). The flow now gives the scan inputs
a minimum input delay of -10 ps, as it gives the AXI inputs -30 ps.

======================================  ===========  ===========
Figure                                  route-2      route-3
======================================  ===========  ===========
worst clock pin slew at TT, ps          110.7        57.6
clk skew at SS, ps                      65.2         41.6
clk insertion at SS, ps                 339.6        310.4
axi_clk insertion at SS, ps             277.2        306.1
hold buffers added                      19,239       14,492
setup WNS at SS, ps (own check)         +54.7        +43.9
======================================  ===========  ===========

3. Result
=========

The own checks gave the figures below in mode ``func``, from extracted
parasitics. Skew and insertion are the spread and latest of the late rising
arrivals at every register and SRAM clock pin, derates off.

================================  ========  ========  ========
Figure (func)                     SS        TT        FF
================================  ========  ========  ========
setup WNS, ps                     +43.9     +140.8    +175.6
hold WNS, ps                      +19.4     +12.7     +5.2
TNS, setup and hold               0         0         0
clk skew, ps                      41.6      33.6      31.7
clk insertion, ps                 310.4     231.5     187.7
axi_clk skew, ps                  1.6       1.6       1.6
axi_clk insertion, ps             306.1     226.6     182.2
================================  ========  ========  ========

Global routing ended without overflow after the repairs, and detailed
routing with no violation and no antenna violation. The rule report reads
14,388 um of trunk wire on M6 and M7 and none on other layers beyond 108 um
of ways into the trunks' own pins, no padding violation among 59,003 padded
cells and no signal or supply shape on a mesh track. The SLVT share is 1.0%
of 114,767 cells, and the utilization 57.0% at the end against 51.9% for the
netlist with scan flops.

The sign-off timing check passed slack and electrical in both modes and at
every corner, with TNS zero everywhere::

    PASS  electrical   13 of 13 items passed, 674 s
    PASS  slack        36 of 36 items passed, 677 s

The worst slack it read is given below, in ps.

==================  ========  ========  ========
Sign-off WNS        SS        TT        FF
==================  ========  ========  ========
func setup          +55.5     +233.0    +281.8
func hold           +19.7     +12.8     +5.2
shift setup         +926.1    +950.0    +963.6
shift hold          +19.7     +13.0     +4.7
==================  ========  ========  ========

The steps took the wall times below on four threads.

==============================  ==========
Step                            Wall time
==============================  ==========
placement (make place)          1 m 52 s
clock tree and repair           1 m 7 s
global routing                  50 s
detailed routing                49 s
fill, final and GDS             37 s
own checks                      1 m 0 s
==============================  ==========

4. Not checked
==============

The sign-off clocks check (clock pin slew and port registers) had not
ended 20 minutes after slack and electrical, and its result is not part of
this record. The full sign-off (function, layout, decks, power) has not
been run on this layout. Hold repair still adds 14,492 buffers, most of them
on scan links between registers of gated and free branches. The figures rest
on the kit's typical-only SRAM views and are estimates.
