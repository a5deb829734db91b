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

The project's checks of the final database printed the lines below. The
clock check reads the layout tool's own extraction of the final DEF, times
slack with the constraints' derates and measures skew and insertion with
derates off::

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
signoff-3 only 5.1 ps lower. The two worst paths were compared afterwards on
this database. They are different endpoints, and each timer reads the
other's worst path close to its own figure once the causes below are taken
out.

======================  ==========================================  ==========================================
                        Sign-off command                            Project's clock check
======================  ==========================================  ==========================================
worst path              ``head_q[2]`` to ``out_addr_q[56]``,        ``bus_stage2_q[101]`` to output
                        replay engine 2                             ``bus_out[101]``
its slack               +52.2 ps                                    +20.6 ps
the other's worst path  +60.3 ps at ``bus_out[101]``                +43.1 ps at ``out_addr_q[56]`` (+51.7 ps on
                                                                    the sign-off's parasitics)
parasitics              its own extraction                          the layout tool's extraction of the DEF
output capture          reference register's late arrival, no       reference register's early arrival with
                        common-path credit                          common-path credit
======================  ==========================================  ==========================================

Libraries, constraints, derates, uncertainty and propagated clocks are the
same in both. Two effects make up the difference. An output budget counts
from a reference register's clock pin, which the project's timer captures at
its early arrival with common-path credit, the usual setup reading, and the
sign-off's timer at its late arrival without credit: about 34 ps on
``bus_out[101]``, with equal data arrival (658.6 ps). The layout tool's
extraction has 7.9% more capacitance than the sign-off's over 116,862 nets,
which costs register paths about 9 ps. On the same parasitics the two timers
agree on the register path within 0.5 ps. Neither is a fault of a script or
setting, so nothing was corrected. The clock check now prints register and
output-port slack apart, each with its endpoint (+43.1 ps and +20.6 ps here),
and fails a mode in which no path ends at either kind of endpoint. The
sign-off command's +52.2 ps is the setup figure of record, since it is the
project's sign-off and reproduces in the project's timer on its parasitics.
The project's +20.6 ps is the output-port margin under the stricter capture,
and is kept beside it.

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
routing ended with 4 gcell edges over their adjusted capacity by one track
each, all with free tracks (first given here as no overflow), and detailed
routing with no violation. The
floorplan check of finding 8 runs in CI. For finding 10, the insertion delay
of ``clk`` at SS was 300.8 ps against 350 ps (section 3).
