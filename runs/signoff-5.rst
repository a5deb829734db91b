.. =============================================================================
.. signoff-5.rst : fifth whole sign-off, after one engine per line
.. =============================================================================

====================================================
signoff-5 : sign-off passed, rule report missed
====================================================

1. Run
======

A fresh clone of commit d044fe4 ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout. Against signoff-4 the RTL keeps each
line of a stream in one engine and the read table keeps eight tags (record
depth-rates-2), the floorplan generator holds the core of the RTL freeze,
the clock check prints register and output-port slack apart, and the
testbench has thirteen runs. The target took 70 minutes and ended with exit
status 2, on the project's rule report.

2. Sign-off
===========

The sign-off command passed every check::

    PASS  exceptions   3 of 3 items passed, 3908 s
    PASS  constrained  19 of 19 items passed, 3909 s
    PASS  clocks       13 of 13 items passed, 3909 s
    PASS  sdc          22 of 22 items passed, 3910 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the locked outline (die area, width and height). Setup
slack was +64.5 ps at SS, hold slack +1.9 ps at FF in mode ``shift``, the
static drop 0.63%, and the mutation check caught 30 of 30 mutants and 20 of
20 in control logic. The netlist had 85,532 cells at synthesis and 109,979
placed.

3. Rule report
==============

``make signoff`` failed on the rule report::

    M4                    0.1             32.1           7818.4
    M5                    0.1             16.3           2787.4
    MISS  trunk wire on M6 and M7    13151.8 um, 0.2 um on other layers beyond pin access

The wire was on the root net ``clknet_0_clk``, 50 um from the root buffer
and 28 um from its next buffer. The trunk ran east on one M6 track, had to
move to the next to reach its drop to the divider and its next buffer, and
made that jog of 64 nm on M5 and M4, although the layer setting asks for M6
and M7. The jog lies where M7 is full of signal nets, and the net carries
the tree's double-spacing rule, so the router found no two free M7 tracks.
On a copy of the routed database, routing the net again with its wire
destroyed gave the same jog, also with 12 of the M7 nets around it rerouted;
routing it again without the double-spacing rule gave no wire below M6.

The fix is a hook after detailed routing (``flow/trunk_repair.tcl``). It
writes the routed DEF, lists the trunks with wire below M6 beyond the pin
access reach of the rule report (``flow/trunk_offenders.py``), removes their
non-default rule, destroys their wire and routes them again, once. On a copy
of this run's global route the hook found ``clknet_0_clk``, rerouted it with
no router violation and left no trunk with wire below M6. The finder listed
that net on this run's routed DEF and none on the repaired one.

4. Project checks
=================

Apart from the rule report, every project check passed: padding 0, no shape
on a mesh track, SLVT 0.9%, skew 30.8 ps and insertion 305.9 ps (``clk``) at
SS, the starting utilization 51.0% of the frozen core, the scan shift of all
16 chains and the four-state runs of RTL, synthesized and routed netlists.
The clock check read +58.2 ps of setup slack at SS on registers and
+110.0 ps on output ports.

Global routing ended with 6 gcell edges over their adjusted capacity by one
track each, all with free tracks, and no edge short of tracks. Detailed
routing ended with no violation.
