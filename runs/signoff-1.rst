=====================================================
signoff-1 : first whole sign-off of the frozen RTL
=====================================================

1. Run
======

A fresh clone of commit eec319e ran ``make gds`` (synthesis, placement, clock
tree, routing, fill and GDS, 3 minutes 34 seconds on eight threads) and then
``signoff run signoff/ipf.toml -j 4 --record`` in both modes at every corner,
and ``make checks``. The RTL is that of the freeze (commit ee5384b), at a
replay depth of four records. The run is the source of the figures in the
README.

2. Layout
=========

The placement and routing steps gave the figures below, at SS in mode
``func``. Placement is timed with ideal clocks, the later steps with the
tree.

======================================  ==========================
Figure                                  Value
======================================  ==========================
instances at synthesis                  88,632
setup WNS after placement repair        +51.7 ps, TNS 0
hold WNS after placement repair         +0.9 ps
utilization, scan netlist / placed      51.9% / 54.0%
hold buffers (placement, tree, route)   633, 11,507, 2,116
setup WNS after global routing          +44.3 ps, TNS 0
global routing overflow                 0
detailed routing violations             0
final utilization                       56.9%
======================================  ==========================

3. Own checks
=============

``make checks`` read the final database with the layout tool's own
extraction at each corner. Slack is timed with the constraints' derates, and
skew and insertion with derates off::

    SS   func   setup wns     34.6 ps  tns  0.0 ps  hold wns  18.1 ps
    pass  clk      skew        34.5 ps  (limit 80, 23848 clock pins)
    pass  clk      insertion  298.9 ps  (limit 350, least 264.4 ps)
    pass  axi_clk  insertion  304.9 ps  (limit 420, least 301.9 ps)
    FF   func   setup wns    137.2 ps  tns  0.0 ps  hold wns   4.5 ps
    pass  trunk wire on M6 and M7    12168.2 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 59258 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0
    pass  SLVT share of the cells    0.8 % (888 of 113246, limit 32 %)
    pass  core 1.5 times taller than wide      178.740 x 268.110 um
    pass  outline 1.5 times taller than wide   180.900 x 271.350 um

4. Sign-off
===========

The sign-off command printed the lines below (notes left out)::

    signoff 1.6d: ipf (block, asap7); logs in /var/cache/ipf-final/signoff/ipf
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 53 s
    FAIL  structure    5 of 6 items passed, 65 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  crossings    3 of 3 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  coverage     3 of 3 items passed, 738 s
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  bench        13 of 13 items passed, 871 s
    PASS  macros       11 of 11 items passed, 872 s
    PASS  parasitics   3 of 3 items passed, 1145 s
    FAIL  electrical   12 of 13 items passed, 1145 s
            fail port_buffers: 20 ports meet logic with no buffer or pad between: cache_rsp_valid, core0_retire_addr[16], core0_retire_addr[17], core0_retire_addr[39], core0_retire_addr[40] and 15 more
    PASS  slack        36 of 36 items passed, 1149 s
    PASS  corners      11 of 11 items passed, 1149 s
    PASS  power        3 of 3 items passed, 1659 s
    PASS  routing      6 of 6 items passed, 2010 s
    PASS  gatesim      20 of 20 items passed, 2125 s
    PASS  ir           2 of 2 items passed, 2292 s
    PASS  drc          3 of 3 items passed, 3236 s
    PASS  mutants      2 of 2 items passed, 3861 s

The static drop was 0.83% on VDD and 0.78% on VSS at the typical corner,
with the macro powers of the specification, which are estimates.

5. Causes and what follows
==========================

``structure`` failed on the four byte-offset bits of the AXI addresses, which
the word-wide registers never read. They are now listed as allowed unread
inputs with that reason, so the next run passes them.

``electrical`` failed ``port_buffers``: 20 inputs (``cache_rsp_valid`` and
19 retire address bits of the cores among them) reach logic with no buffer
between, after timing repair took out or went round their port buffers. The
next layout run must buffer every port again after the last repair. The item
stands in ``signoff/pending``.

The run was stopped with the session while the timing audit behind the
``clocks`` check (one OpenROAD session per mode at SS, running for over 35
minutes) was still going, so ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``goals``, ``faults`` and ``record`` gave no verdict, and
``runs/signoff.csv`` was not written. The early check passes the constraint
checks on the placed design in CI. The ``clocks`` item stands in
``signoff/pending`` until a run ends.
