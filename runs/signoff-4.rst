.. =============================================================================
.. signoff-4.rst : fourth whole sign-off, the signed-off layout
.. =============================================================================

=============================================
signoff-4 : whole sign-off, SIGNOFF PASS
=============================================

1. Run
======

A fresh clone of commit 4a43d3d ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout (``PLACE_THREADS=8 SYNTH_THREADS=8``),
which runs ``signoff run signoff/ipf.toml -j 4 --record``, the project's
layout checks, the scan shift simulation and the four-state reset
simulation. Against signoff-3 the clock tree step marks the nets from the
divider register to the clock mux as clock nets, and the testbench catches
the line check mutant as well. The whole target took 85 minutes and ended
with exit status 0. ``runs/signoff.csv`` was written by this run's
``--record``.

2. Sign-off
===========

The sign-off command passed every check::

    PASS  drc          3 of 3 items passed, 3870 s
    PASS  mutants      2 of 2 items passed, 4331 s
    PASS  exceptions   3 of 3 items passed, 4761 s
    PASS  clocks       13 of 13 items passed, 4762 s
    PASS  constrained  19 of 19 items passed, 4762 s
    PASS  sdc          22 of 22 items passed, 4764 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are below.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
setup slack, func SS                +52.2 ps
hold slack, func FF / shift FF      +6.1 ps / +5.8 ps (input ``core3_miss_addr[24]``)
setup slack, shift SS               +931.6 ps
port skew of ``clk``, func SS       13.9 ps among 2,423 port registers
clock slew, worst at TT             30.5 ps (limit 60 ps)
static IR drop, VDD / VSS           0.69% / 0.72%
power, workload at TT               95.4 mW, of which macros 57.9 mW
line and branch coverage            100% / 99.2%
mutants caught                      29 of 30, 20 of 20 in control logic
cells at synthesis / placed         88,895 / 114,130
final utilization                   56.9%
router violations, DRC              0, 0
==================================  ===========================================

3. Project checks
=================

The project's checks of the final database printed the lines below, at SS
with derates off and the sign-off's extracted parasitics::

    pass  trunk wire on M6 and M7    13274.8 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 59311 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0
    pass  SLVT share of the cells                        0.9 % (1028 of 114104, limit 32 %)
    pass  starting utilization, netlist with scan flops  52.0 % (target 52 +- 0.5)
    pass  core 1.5 times taller than wide                178.740 x 268.110 um
    pass  outline 1.5 times taller than wide             180.900 x 271.350 um
    SS   func   setup wns     20.6 ps  tns        0.0 ps  hold wns     12.4 ps  tns        0.0 ps
    pass  clk      skew        32.9 ps  (limit 80, 23849 clock pins)
    pass  clk      insertion  300.8 ps  (limit 350, least 267.8 ps)
    pass  axi_clk  insertion  303.8 ps  (limit 420, least 301.2 ps)
    FF   func   setup wns    194.7 ps  tns        0.0 ps  hold wns      4.1 ps  tns        0.0 ps
    SCAN PASS: 16 chains, 4488 cycles, seed 1
    rtl        1.9 s  XCHECK PASS: 200 functional and 16 shift cycles after reset, 36 reads answered
    synth     13.9 s  XCHECK PASS: 200 functional and 16 shift cycles after reset, 36 reads answered
    routed     3.1 s  XCHECK PASS: 200 functional and 1512 shift cycles after reset, 36 reads answered

The own clock check read setup at SS 31.6 ps lower than the sign-off did, in
signoff-3 only 5.1 ps lower. The cause of that difference was not looked
into. Both pass, and the sign-off's figure is the one of record.

4. What stays open
==================

Two items of the project's own stand in ``signoff/pending``: the depth
comparison of the review's finding 3 (record depth-rates-1) and the instance
count against the plan. One mutant, bit 4 of the read table's free-tag
compare, is not caught, because the design keeps at most eight reads
outstanding.

5. Review runs that need a layout
=================================

Finding 9 asks for the placed slack of the path from the index banks' read
data to the line cache address pins at SS. ``make place-report`` on this
run's placement (ideal clocks, estimated wires) wrote
``place_index_to_line_cache.rpt``, whose worst endpoints are::

    u_replay.u_line_cache.u_line_cache_ram0.u_macro/addr_in[0] (fakeram7_64x256)  920.0  816.8  103.2 (MET)
    u_replay.u_line_cache.u_line_cache_ram0.u_macro/addr_in[2] (fakeram7_64x256)  920.0  814.5  105.5 (MET)

The path arrives at 816.8 ps against the review's estimate of about 1,045 ps
for a read that waits for the tag compares. The placement's worst setup slack
at SS was +73.2 ps. For finding 8, the pin access step before global routing
reported no cell pin without an access point (``stdCellPinNoAp = 0``), global
routing ended with no overflow, and detailed routing with no violation. The
floorplan check of finding 8 runs in CI. For finding 10, the insertion delay
of ``clk`` at SS was 300.8 ps against 350 ps (section 3).
