.. =============================================================================
.. release-1.0.rst : release run, sign-off and hand-off views
.. =============================================================================

==================================================
release-1.0 : sign-off and hand-off of release 1.0
==================================================

1. Run
======

A fresh clone of commit d2d3e21 ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout, which runs ``signoff run
signoff/ipf.toml -j 4 --record``, the project's layout checks, the scan
shift simulation and the four-state reset simulation, and then ``make
handoff`` on the same build. Against signoff-5 the route step reroutes any
clock trunk left with wire below M6 (it rerouted the root net
``clknet_0_clk`` again), the testbench has fourteen runs, and the sign-off
command's bench takes twelve of them. ``make signoff`` took 76 minutes
and ended with exit status 0, and ``runs/signoff.csv`` was written by its
``--record``. ``make handoff`` took 2.5 minutes and ended with exit status 0.

2. Sign-off
===========

The sign-off command passed every check::

    PASS  drc          3 of 3 items passed, 3380 s
    PASS  mutants      2 of 2 items passed, 3698 s
    PASS  exceptions   3 of 3 items passed, 4227 s
    PASS  clocks       13 of 13 items passed, 4228 s
    PASS  constrained  19 of 19 items passed, 4228 s
    PASS  sdc          22 of 22 items passed, 4231 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are below.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
setup slack, func SS / FF           +64.5 ps / +256.5 ps
setup slack, shift SS               +928.6 ps
hold slack, func SS / FF            +12.8 ps / +2.8 ps
hold slack, shift SS / FF           +12.3 ps / +2.0 ps (SI of an AXI read register)
port skew of ``clk``                10.6 ps at most, among 2,422 port registers
clock slew, worst                   29.9 ps (limit 60 ps)
static IR drop, VDD / VSS           0.63% (4.41 mV) / 0.58% (4.08 mV)
power, workload at TT               92.9 mW, of which macros 57.9 mW
line and branch coverage            100% / 99.0%
mutants caught                      30 of 30, 20 of 20 in control logic
cells at synthesis / placed         85,532 / 109,979
registers                           23,461
cell area / final utilization       17,349.7 um2 / 55.9%
die                                 180.900 x 271.350 um (49,087.2 um2)
router violations, DRC              0, 0
==================================  ===========================================

The goals include the locked outline. Global routing left 6 gcell edges over
their adjusted capacity by one track each, all with free tracks, and no edge
short of tracks.

3. Rule report
==============

The rule report of the final database, also in the hand-off, printed::

    layer     trunk wire (um)  pin access (um)   leaf wire (um)
    M1                    0.0              0.0              0.0
    M2                    0.0             17.1           7806.7
    M3                    0.0             15.3          12119.9
    M4                    0.0             32.1           7818.4
    M5                    0.0             16.2           2787.4
    M6                 5592.9              0.0           1390.4
    M7                 7558.7              0.0           1412.7

    pass  trunk wire on M6 and M7    13151.6 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 57514 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0

The route step's hook reported::

    [INFO FLW-0921] trunk repair: 1 trunks with wire below M6: clknet_0_clk
    [INFO FLW-0922] trunk repair: 0 trunks left with wire below M6

4. Project checks
=================

The project's scripts printed the lines below at SS (the clock check at TT
and FF passed too, with skew 24.5 and 24.7 ps and insertion 228.3 and
186.6 ps of ``clk``)::

    pass  SLVT share of the cells                        0.9 % (984 of 109953, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.0 % in the frozen core (at most 52.5, 52.0 at RTL freeze)
          final utilization                              55.9 %
    pass  core 1.5 times taller than wide                178.740 x 268.110 um
    pass  outline 1.5 times taller than wide             180.900 x 271.350 um
    SS   func   setup wns     58.2 ps  tns        0.0 ps  hold wns     12.8 ps  tns        0.0 ps
    SS   func   setup wns     58.2 ps  registers    at core_slot[0].u_compactor.trigger_next_high_q[49]$_DFFE_PP_/D
    SS   func   setup wns     90.3 ps  output ports at cache_req[21]
    pass  clk      skew        30.7 ps  (limit 80, 23369 clock pins)
    pass  clk      insertion  305.5 ps  (limit 350, least 274.8 ps)
    pass  axi_clk  skew         6.5 ps  (limit 80, 115 clock pins)
    pass  axi_clk  insertion  286.8 ps  (limit 420, least 280.3 ps)
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    rtl        1.7 s  XCHECK PASS: 200 functional and 16 shift cycles after reset, 36 reads answered
    synth     11.8 s  XCHECK PASS: 200 functional and 16 shift cycles after reset, 36 reads answered
    routed     3.0 s  XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered

The sign-off command's setup slack, +64.5 ps, is the figure of record; the
clock check reads the layout tool's own extraction and captures output
ports at the reference register's early arrival (record signoff-4, section
3).

5. Hand-off
===========

``make handoff`` wrote the views below into ``build/handoff/`` and passed
both checks. None of them is committed.

=========================  ============  ===================================================
File                       Size (bytes)  View
=========================  ============  ===================================================
``ipf.odb``                270,042,802   routed database
``ipf.def``                154,696,984   routed DEF
``ipf.gds``                172,091,292   merged GDS
``ipf.lef``                414,961       abstract
``ipf.v``                  14,791,042    routed netlist with the scan chains
``ipf_scan_chains.txt``    1,450,710     16 chains, 23,455 flops
``ipf_SS.lib``             6,893,181     timing model, SS, mode ``func``
``ipf_TT.lib``             6,773,668     timing model, TT, mode ``func``
``ipf_FF.lib``             6,864,884     timing model, FF, mode ``func``
``ipf_SS.spef``            176,433,635   parasitics, SS
``ipf_TT.spef``            176,432,857   parasitics, TT
``ipf_FF.spef``            176,428,154   parasitics, FF
``ipf_func.sdc``           9,603         stand-alone constraints, ``func``
``ipf_shift.sdc``          7,515         stand-alone constraints, ``shift``
``rules.rpt``              937           rule report of section 3
=========================  ============  ===================================================

The two checks printed::

    2548 pins compared, 0 differences
    PASS
    54 figures of 27 ports, worst difference 0.50 ps, tolerance 2.00 ps, 0 missed
    PASS

The pictures ``doc/layout.png`` and ``doc/placement.png`` and the pin order
tables ``doc/pin_order.rst`` were made from this run's database.

6. What stays open
==================

Two items of the project's own stand in ``signoff/pending``: the depth
comparison of the review's finding 3 (records depth-rates-1 and
depth-rates-2) and the starting utilization of the netlist in the frozen
core (record depth-rates-2). The sign-off command's bench does not run
``read_table`` and ``line_wait``, which ``make bench`` runs, because it takes
at most twelve runs.
