.. =============================================================================
.. signoff-2.rst : second whole sign-off, port buffers and port skew
.. =============================================================================

=================================================
signoff-2 : whole sign-off with the port buffers
=================================================

1. Run
======

A fresh clone of commit 2f6c56b ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout (``PLACE_THREADS=8 SYNTH_THREADS=8``)
and ``signoff run signoff/ipf.toml -j 4 --record``, then the project's layout
checks, the scan shift simulation and the four-state reset simulation. The
RTL is that of the freeze (commit ee5384b). Against signoff-1, the layout
keeps every port buffer through the repairs, buffers again after the last
repair the ports whose buffer was rebuilt into logic, and the sign-off time-outs
are tripled (``patience = 3``). The whole sign-off took 67 minutes, of which
the two timing audits, one per mode at SS, took 60.

2. Verdict
==========

The command ended ``SIGNOFF FAIL`` with one failing check. Its lines, notes
left out::

    PASS  lock, size, placement, design, structure, grid, crossings, equiv,
          lvs, coverage, bench, parasitics, electrical, slack, corners,
          power, routing, ir, gatesim, drc, mutants, exceptions,
          constrained, sdc, goals
    FAIL  clocks       10 of 13 items passed, 4023 s
            fail port_skew/func/SS/clk: 0.12961 ns (at most 0.05), u_clock_divider.divided_clk$_DFF_P_/CLK at 0.1476, mean 0.2772; 1 of 2421 port registers over
            fail port_skew/func/TT/clk: 0.094524 ns (at most 0.05), ...
            fail port_skew/func/FF/clk: 0.074964 ns (at most 0.05), ...
    SIGNOFF FAIL ipf (not signed off): 27 passed; failed: clocks

The port buffer item of ``electrical``, which failed in signoff-1, passed,
and ``structure`` passed with the four unread AXI address bits allowed.
The sign-off's main figures are below.

==============================  =======================================
Figure                          Value
==============================  =======================================
setup slack, func SS            +41.6 ps
hold slack, func FF             +2.9 ps (an input path of core 0)
setup slack, shift SS           +925.6 ps
clock slew, worst at TT         31.6 ps (limit 60 ps)
static IR drop, VDD / VSS       0.93% / 0.82%
power, workload at TT           95.6 mW, of which macros 57.9 mW
line and branch coverage        100% / 99.2%
mutants caught                  27 of 30, 15 of 20 in control logic
router violations, DRC          0, 0
==============================  =======================================

The project's checks all passed. At SS the clock check read setup +33.3 ps,
hold +13.7 ps, ``clk`` skew 26.2 ps and insertion 300.2 ps, and ``axi_clk``
insertion 294.8 ps. The rule report read 12,460 um of trunk wire, all on M6
and M7, no padding violation and no shape on a mesh track. SLVT was 1.4% of
the cells. All 16 scan chains shifted without a mismatch, and the four-state
simulation passed on the RTL, the synthesized and the routed netlist.

3. Cause and fix
================

The only port register far from the mean clock arrival is the divider
register, which samples ``clk_phase``. It is clocked from the trunk near the
root, 130 ps ahead of the other registers at SS, so that ``axi_clk`` is
balanced with ``clk`` (the review's finding 10). Its input path met timing,
but the specification's budget of 400 ps for ``clk_phase`` counts from the
mean arrival, and sign-off allows port registers 30 ps or 5% of the period
from it.

``clk_phase`` is now taken by a port register of its own on the register
tree, inside the divider's wrapper, and the divider loads that register one
edge later. Because ``clk_phase`` changes at every edge, its level one edge
later equals the inverse of the level at that edge, so the divided clock
keeps its phase. The divider register keeps its place on the trunk. This is
an RTL change after the freeze, for this report.

The run also wrote ``runs/signoff.csv``, which the next whole run on the
changed RTL replaces. The layout picture of this run was not committed.
