.. =============================================================================
.. route-4.rst : clock trunks routed ahead of the signals
.. =============================================================================

==============================================
route-4 : clock trunks routed ahead of signals
==============================================

1. Run
======

Detailed routing alone (``make build/layout/results/asap7/ipf/base/5_2_route.odb``)
ran at commit c31ba9d on a copy of the global route of release-1.0, on CPUs
11 to 14 with four threads. The earlier stages were taken from release-1.0 as
they stood.

2. Cause and fix
================

In release-1.0, as in signoff-5, the root trunk ``clknet_0_clk`` reached its
two far pins on neighbouring M6 tracks. Under the double-spacing rule a jog
between them needs two M7 tracks with free neighbours, and the router, which
routed the trunk among the signal nets, found M7 full there and jogged 0.16 um
on M4 and M5. The repair after routing then removed the net's rule and routed
it again, so release-1.0 has one trunk without its rule.

The trunks are now routed alone before the flow's detailed routing, with every
other net held aside, and the signals are then routed around them. The root
trunk now jogs over two M7 tracks 0.58 um apart. The repair is replaced by a
check that stops the step on a trunk that has lost the rule it had after
global routing or has wire off M6 and M7 beyond its pin access. The step now
printed::

    [INFO FLW-0919] trunk layers: 258 clock trunks held to M6 and M7
    [INFO FLW-0926] trunk layers: 258 clock trunks routed ahead of 112768 other nets
    [INFO FLW-0922] trunk check: every clock trunk keeps its rule and stays on M6 and M7

Only 19 of the 258 trunks carry the rule from the clock tree step, and the
check holds each of them to it. The trunk hook had counted the divider's own
clock net as a trunk, since it took only scan flops for registers. It now
counts plain flops as registers too, as the rule report does, and both find
the same 258 trunks.

3. Result
=========

The table below compares the step with that of release-1.0, which ran on
eight threads. Run on four threads with the release's scripts, the main route
took 19.5 s and ended with the same violation counts at every iteration.

=======================================  ==============  ==============
Figure                                   release-1.0     route-4
=======================================  ==============  ==============
router violations at the end             0               0
trunks keeping the rule, of 19           18              19
trunk wire off M6 and M7 before repair   0.16 um         0.0 um
trunk wire on M6 and M7 (rule report)    13,151.6 um     13,141.7 um
total wire                               1,130,933 um    1,130,872 um
vias                                     1,269,719       1,269,521
trunk route                              -               2.3 s
main detailed route                      15.2 s          20.1 s
repair or check                          47 s            20 s
whole step                               63 s            44 s
=======================================  ==============  ==============

The rule report on the routed DEF passed every rule with 0.0 um of trunk wire
off M6 and M7. With the router's seed set to 1, 2, 3 and 7 the check passed
as well. With the release's scripts the root trunk left M6 and M7 at seed 0
only, of seeds 0 to 3, 7 and 13.

The check was made to fail twice on scratch copies of the global route. Routed
with release-1.0's trunk hook, the step stopped on the jog::

    [WARNING FLW-0924] trunk check: clknet_0_clk wire off M6 and M7: M4 0.096 um, M5 0.064 um
    [ERROR FLW-0925] trunk check: 1 clock trunks without their rule or off M6 and M7: clknet_0_clk

With the rule taken off ``clknet_1_0_0_clk`` before the main route, it stopped
with ``clknet_1_0_0_clk rule CTS_NDR_0 lost``. In both the step failed, make
ended with exit status 2, and no routed database was written.

4. Not checked
==============

Fill, the final database, the GDS, timing after routing and the sign-off
command were not run on this route, so its timing and sign-off figures are
unknown.
