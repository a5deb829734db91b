=====================================================
route-1 : first clock tree, routing and GDS
=====================================================

1. Run
======

``make gds`` ran the new clock tree and routing steps after ``make place`` on
the netlist of commit 77528b1 (sha256 of ``build/synth/ipf.v`` b934073b7064),
with four threads. The netlist has the clock mux built from kit cells, so
axi_clk has one clock path in each mode. The run reached the GDS on its
third try. The sign-off timing check (``signoff run signoff/ipf.toml --only
slack,clocks,electrical``) ran on its result.

2. Causes and fixes
===================

Detailed routing first stopped at once on unreachable SRAM pins::

    [ERROR DRT-0073] No access point for u_replay.u_line_cache.u_line_cache_ram0.u_macro/rd_out[0]
    (fakeram7_64x256). 2691 pins have none ... 2691 pins of blocks lie on no track of their layer

The floorplan put each macro's origin on an M4 track, but the kit's pin
centres sit 0.060 um above the origin and then every 0.048 um, a quarter
pitch off the tracks. The floorplan now snaps the pin centres onto the
tracks, which moves each macro by at most one row.

Global routing then ended 195 tracks over capacity on 192 gcell edges,
mostly on M6 beside the index banks, and detailed routing closed all the
same. The platform holds back a quarter of every layer's capacity. On M6 and
M7 the chip's mesh already takes every fourth track out of the grid, so that
figure is now 0 there, and 0.20 on M2 to M5.

======================================  ===========  ===========
Figure                                  Before       After
======================================  ===========  ===========
SRAM pins without access                2,691        0
global routing overflow, tracks         195          0
detailed routing violations             not routed   0
======================================  ===========  ===========

3. Result
=========

The own checks (``flow/clock_report.tcl``, ``flow/rule_report.py``) and the
sign-off timing check gave the figures below, in mode ``func``.

================================  ========  ========  ========
Figure                            SS        TT        FF
================================  ========  ========  ========
setup WNS, ps                     +71.8     +142.5    +175.9
hold WNS, ps                      +20.2     +14.1     +8.7
clk skew, ps                      66.9      51.1      45.0
clk insertion, ps                 340.1     252.7     205.5
axi_clk insertion, ps             275.3     207.2     168.6
================================  ========  ========  ========

The sign-off timing check failed one item::

    PASS  electrical   13 of 13 items passed, 680 s
    FAIL  slack        35 of 36 items passed, 685 s
            fail hold/shift/FF: -0.004402 ns (at least 0), axi_wdata[30] to
            u_axi_slave.w_data_q[30]$_DFFE_PP_/D; 56 of 49321 endpoints miss, by 0.1094 ns in all

All 56 misses are AXI inputs in scan shift at FF. The rule report found 4.2
um of clock trunk wire on M4 and M5 beyond the ways into the trunks' own
pins. Both are taken up in route-2. Its clocks check had not ended after 35
minutes when the run was stopped for route-2.
