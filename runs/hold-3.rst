.. =============================================================================
.. hold-3.rst : first layouts of the release 1.4 hold flow
.. =============================================================================

==================================================
hold-3: first layouts of the release 1.4 hold flow
==================================================

1. Run
======

Run hold-3 laid the base out with the flow of the Capoeira-IPF
specification, section 18, in a build folder that started as a copy of run
release-1.3.1's, so that synthesis was not run again. It ran with 8
threads on CPUs 0 to 7, and each layout from the clock tree step to the
checks took about 5 minutes. The scripts are those of commits b5e349a and
47d863c, which it shaped in three layouts. The figures in sections 3 to 6
come from the third, which equalled the second in every figure quoted.

2. What the layouts changed
===========================

The first layout set the fitted layer figures in the flow's parasitic
settings, which every stage reads. Its placement then differed from release
1.3's (86,531 cells at the placement repair against 86,508), so the router's
placement estimate reads the layer figures too. The figures moved to a file
that global routing reads first (``flow/parasitics_routing.tcl``), and the
placement DEF then equalled release 1.3's byte for byte, and so did the
tree.

The first layout also showed that the router's setup repair mends a hold
miss that it meets, with BUFx2: 290 hold buffers at the clock tree step and
25 at global routing. The hold passes now take them out before they run.
Its check for overflow read the congestion report of an earlier route, which
the router keeps, and failed on a clean route. The step now relies on the
router, which stops on overflow since no route is given
``-allow_congestion``.

The second layout dropped the flow's minimum input delays of -10 ps on the
scan, core, cache, bus and ``clk_phase`` inputs. With them the data pass at
global routing (17.0 ps) padded the core and cache input registers to 27 ps
and inserted 902 cells there, where the data class margin already holds the
estimate's error at those ports.

3. Margins at global routing
============================

The margins at global routing are the hold target plus the 99th percentile
of the global-route estimate's error, with the fitted figures, over the
endpoints under 20 ps at FF on release 1.3's base (``make
hold-correlation``, view ``global_routing_fitted``). The fitted figures
changed the error little, so the error is not in the layer figures. The
error in ps is given below against the platform's figures (record hold-2).

===============  ====================  ====================
Class            Platform, p95 / p99   Fitted, p95 / p99
===============  ====================  ====================
scan inputs      2.2 / 3.7             1.9 / 3.2
SRAM inputs      9.8 / 14.2            8.0 / 13.5
other data       7.0 / 9.8             9.5 / 11.5
===============  ====================  ====================

4. Hold passes
==============

The passes' counts are given below from the logs of the clock tree and
global routing steps. Each pass names its margin and the checks that it
switched off.

=============  ===========  ========================  ==========  =======
Step           Margin       Checks off                Endpoints   Cells
=============  ===========  ========================  ==========  =======
clock tree     17.0 ps      scan                      2,417       3,359
clock tree     7.0 ps       none                      132         181
global route   18.5 ps      scan, data                24          252
global route   17.0 ps      scan                      297         936
global route   8.5 ps       none                      45          155
=============  ===========  ========================  ==========  =======

The clock tree step first took out the placement repair's 369 hold
buffers, and stitched the chains again: 16 chains of 1,465 and 1,466 flops
over 1,359 leaf groups, with 22,065 of the 23,439 links inside one group.
Cells that repair had put on the old links and that lost their loads were
taken out (8). Global routing took out the setup repair's 25 hold buffers
before its passes. Some cells of the clock tree step were removed later by
detailed placement's legalization and the router's setup repair, so the
final count is not the sum.

5. Hold cells and the routed check
==================================

The final layout holds 4,552 hold cells, every one HB4xp67, traced to the
pins they end at by ``scripts/hold_correlation.py buffers`` as in record
hold-2. The table compares them with release 1.3's.

=====================  ==================  ==================
Hold cells             Release 1.3         Run hold-3
=====================  ==================  ==================
all                    12,253              4,552
scan inputs only       6,149               331
SRAM inputs only       890                 1,090
other data             5,193               3,131
scan and other         21                  0
area                   996.1 um2           464.8 um2
cells placed           92,907              85,202
=====================  ==================  ==================

The project's clock check on the extraction of the final layout gave the
figures below. It passed at every corner in both modes, and its floor of
+5.0 ps at FF held.

=========================  ==============  ==============
Figure                     Run hold-3      Release 1.3.1
=========================  ==============  ==============
hold at FF, ``func``       +5.4 ps         +1.8 ps
hold at FF, ``shift``      +5.5 ps         +1.8 ps
setup at SS, registers     +55.4 ps        +71.5 ps
``clk`` insertion, SS      316.9 ps        317.0 ps
``clk`` skew, SS           46.0 ps         45.2 ps
SLVT cells                 1.4%            2.9%
=========================  ==============  ==============

The tightest hold in ``func`` is a scan link from an ``axi_clk`` register
to a ``clk`` register (``u_axi_slave.aw_held_q`` to a prefetch queue's SI),
and in ``shift`` a core input (``core3_miss_addr[25]``). The register setup
fell by 16.1 ps: the worst path is now the replay engine's ``out_addr_q``,
and the setup repair, no longer called with hold, made fewer threshold
swaps. The floorplan and scan check passed on the final layout, and the
scan shift simulation passed on all 16 chains (``SCAN PASS: 16 chains,
4398 cycles``).

The same clock check on release 1.3.1's layout fails at FF in ``func``,
as it must:

::

    info  FF   func   setup wns    221.7 ps  tns        0.0 ps  hold wns      1.8 ps  tns        0.0 ps
    MISS  hold wns 1.8 ps at FF (floor 5.0 ps)

``make route-check-copy`` took the buffer of ``core3_miss_addr[25]`` out of
a copy of the global routing step's database, and the step's check failed
on it:

::

    [ERROR FLW-0978] global routing: 1 ports without a buffer of their own: {core3_miss_addr[25]}

6. The grade's ECO
==================

``make eco`` on this base met the grade with 143 swaps, against 125 on
release 1.3's, from -35.58 ps at SS in ``func_1100`` (``end swaps 143 unmet
0 setup_wns 5.10``). The clock check of the ECO's layout read +5.1 ps at SS
in ``func_1100`` and +5.4 ps of hold at FF in every mode.

The ECO's own timer, which loads the three modes and both corners in one
session, read the hold of ``core3_miss_addr[25]`` at -1.18 ps at FF, where
the clock check, with one corner, reads +5.5 ps. The constraints choose the
port budgets' reference register near the mean clock arrival of the corners
loaded, and with both loaded they chose ``u_cache_port.stage_base_q[18]``,
whose early arrival at FF is 6.7 ps earlier. The ECO only keeps an
endpoint's hold at or above its start, so this makes it stricter, not
looser. The flow's own sessions load both corners too, which is why the
routed check, with one corner, is the judge.

7. Not checked
==============

No sign-off command ran on these layouts. Power, leakage and IR drop were
not measured here. The setup cost at the grade of the hold cells on AXI4-Lite
and ``axi_clk`` paths was not looked at apart from the ECO's total.
