.. =============================================================================
.. signoff-3.rst : third whole sign-off, port register for clk_phase
.. =============================================================================

====================================================
signoff-3 : whole sign-off with clk_phase's register
====================================================

1. Run
======

A fresh clone of commit ce373d7 ran ``make signoff`` as in signoff-2 (CPUs 0
to 7, eight threads for synthesis and layout, ``-j 4 --record``). Against
signoff-2 the RTL gives ``clk_phase`` a port register of its own on the
register tree (commit 5845373), and the testbench has the checks that catch
six mutants that had survived. The run took 75 minutes.

2. Verdict
==========

The sign-off command passed every check::

    PASS  clocks       13 of 13 items passed, 4205 s
    PASS  sdc          22 of 22 items passed, 4207 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew of ``clk`` was at most 14.2 ps at SS among 2,423 port
registers, against 129.6 ps at the divider register in signoff-2. Setup slack
was +36.2 ps at SS and hold slack +2.2 ps at FF, the static drop 0.69% on VDD
and 0.73% on VSS, and 29 of 30 mutants and 19 of 20 in control logic were
caught.

``make signoff`` still failed, on the project's rule report::

    MISS  trunk wire on M6 and M7    13255.1 um, 0.6 um on other layers beyond pin access

The other project checks passed: skew 34.7 ps and insertion 302.5 ps on
``clk`` at SS, SLVT 1.0% of the cells, the scan shift of all 16 chains and
the four-state simulation of the RTL and both netlists.

3. Cause and fix
================

Two trunk nets had wire below M6 more than 1 um from their pins. The net from
the divider's output inverter to the clock mux had 0.39 um on M3. The timer
starts ``axi_clk`` at the mux, so this net was a signal to global routing and
was neither routed on the clock layers nor held to them in detailed routing.
A trunk net of the register tree had a via stack of 0.16 um down to M3 beside
a grid stack.

The clock tree step now marks the nets from the divider register to the mux
as clock nets. The rule report of the same netlist then read 13,274.8 um of
trunk wire and none on other layers beyond pin access, and the via stack on
the register tree's net was gone as well. The next whole run is signoff-4.
