.. =============================================================================
.. compact-1.rst : first layouts of the derivative ipf_compact
.. =============================================================================

==============================================
compact-1: first layouts of the derivative
==============================================

1. Run
======

Run compact-1 laid out the derivative ``ipf_compact`` (Capoeira-IPF
specification, section 19) four times from release 1.4's netlist, in a build
folder whose synthesis was that of run release-1.4. Each layout ran with 8
threads on CPUs 0 to 7, except where a row says otherwise, and took about 6
minutes from the netlist to the GDS. The scripts are those of commits
6874111 and 0dfc59c, which these layouts shaped. Each layout was extracted
(``make extract``) and checked (``make checks``) before the next. Between the
layouts the base was laid out again with the changed scripts, and its final
DEF equalled run release-1.4's byte for byte each time.

2. What each layout changed
===========================

The first layout took the outline of the generator at 60% (891 rows of
2,970 sites, die 162.540 x 243.810 um) and the planned column ratio of
55 : 10 : 12 : 12 : 12. Its global routing ended with 4 gcell edges over the
adjusted capacity, all with free tracks, the tightest at (136.8, 49.0) um in
the bus column beside the south write buffer macro.

The second layout shared the columns by the area of their units' cells in
release 1.4's layout (``scripts/column_areas.py``), which left a line channel
of 6.72 um between the index banks and the SRAM column. The rule report
failed it:

.. code-block:: text

   MISS  supply shapes on mesh tracks 90
         M7 80.069 234.841
         M7 80.069 234.830

The SRAM halo took 2 um of the channel, and of the M5 strap pairs at
76.688/77.200 and 82.064/82.576 um only one strap per pair could reach M8
between the halos. The grid generator then added a VDD strap of its own at
80.124 um, the channel's middle, whose M6 and M7 via pads lie on a mesh
track. The column shares are now taken of the span beside the SRAM halos,
and the line channel keeps at least one strap pitch and a pair beside the
halo (8.10 um). A layout of the same floorplan with 4 threads gave an
insertion of 310.4 ps and a skew of 43.4 ps at SS.

The third layout, on the final floorplan (line channel 8.43 um), passed the
rule report, DRC and every own check but the clock check at FF, which failed
at +2.7 ps in both modes. Its hold passes used the base's margins. It was
measured with ``make hold-correlation LEVEL=ipf_compact`` (section 3).

The fourth layout took the margins derived from that measurement and passed
every own check (section 4).

3. Hold error of the third layout
=================================

The error is the estimate's hold slack at FF less the sign-off's, over the
endpoints under 20 ps at sign-off in mode ``func``, from
``scripts/hold_margins.py``. The derived margin is the target of 5.0 ps plus
the error at the stage's percentile, rounded up to 0.5 ps.

===============  ==============  ======  ======  ======  ======  =============
Class            Stage           Sample  p95     p99     Worst   Base's margin
===============  ==============  ======  ======  ======  ======  =============
scan inputs      clock tree      12,596  +1.22   +2.20   +14.87  7.0
SRAM inputs      clock tree      2       +3.50   +3.50   +3.50   17.0
other data       clock tree      154     +4.48   +18.35  +20.72  17.0
scan inputs      global routing  12,596  +1.46   +2.29   +5.55   8.5
SRAM inputs      global routing  2       +8.56   +8.56   +8.56   18.5
other data       global routing  154     +3.19   +3.75   +4.89   17.0
===============  ==============  ======  ======  ======  ======  =============

Every margin covered its percentile, yet one endpoint failed. It is the
scan input of ``u_replay.core_slot[1].u_prefetch_queue.prefetch_addr_q[30]``,
linked from ``core_slot[3].u_core_port.miss_addr_q[26]``. Its slack in ps is
given below.

==========================================  ======
View                                        Slack
==========================================  ======
placement estimate of the final layout      14.47
hold passes at global routing (all ends)    >= 8.6
global-route estimate of the final layout   5.49
the router's extraction                     4.83
sign-off extraction                         2.70
==========================================  ======

The global routing passes ended with every endpoint at +8.6 ps or more on
their own estimate, so this link lost 5.9 ps after the last pass, more than
the 99th percentile of any class. The derivative's margins at global routing
are therefore the target plus the largest error of the sample: scan 11.0,
data 10.0 ps (5.55 and 4.89 ps rounded up). At the clock tree step they are
the target plus the 95th percentile: scan 6.5, data 9.5 ps. The SRAM class
keeps 17.0 and 18.5 ps, since two pins are no sample.

4. Fourth layout
================

The fourth layout's figures are given below against the third's. Cell area
is the router's design area less the 9,224.9 um2 of macros.

=====================================  ==============  ==============
Figure                                 Third layout    Fourth layout
=====================================  ==============  ==============
hold WNS at FF, func / shift           +2.7 / +2.7     +8.9 / +8.9
setup WNS at SS, func (ports)          +23.4           +50.1
setup WNS at SS, func (registers)      +70.8           +71.7
``clk`` insertion / skew at SS         307.1 / 47.4    308.2 / 48.6
hold cells (HB4xp67)                   4,764           3,971
of them scan only / SRAM / data        not counted     354 / 1,105 /
                                                       2,512
edges over adjusted capacity           1               1
DRC after detailed routing             0               0
SLVT share                             4.4%            4.4%
cell area                              15,614 um2      15,533 um2
=====================================  ==============  ==============

The hold cells take 405.4 um2. Skew keeps 1.4 ps to its target of 50 ps.
At the clock tree step the hold passes read ``hold wns 6.5 ps`` on their
estimate, and at global routing ``hold wns 10.9 ps``.

Over the line cache pair the fourth layout's global routes cross the cut
through the pair as below (``make congestion``, tracks and nets).

=====  =================  ======  ======  ===========
Layer  Part               Supply  Demand  Use
=====  =================  ======  ======  ===========
M2     channel            414     85      0.21
M4     channel            375     152     0.41
M6     over ram0          548     212     0.39
M6     channel            211     82      0.39
M6     over ram1          549     322     0.59
=====  =================  ======  ======  ===========

836 nets cross the cut, 507 of them cache return nets. With the via pads to
M8 taken out of the supply, M6 over the lower macro is at 0.65.

5. Not checked
==============

The sign-off command did not run on these layouts, so power, IR drop and
the sign-off's own timing are not known from this run. The first layout was
overwritten before its checks ran, and so was the second's 8-thread build,
whose figures above come from the rule report alone. The third layout's hold
cells were not counted by class.
