.. =============================================================================
.. clock-3.rst : trials of the designed clock distribution
.. =============================================================================

===================================================
clock-3 : trials of the designed clock distribution
===================================================

1. Runs
=======

The clock distribution of section 14.5 of the specification was built by
script on the placed database of release 1.1 (commit ac23de4, placement
unchanged) and taken from the clock tree step through routing to GDS in
eighteen runs, each changing what the last one showed to be wrong. Each ran the
layout steps on CPUs 0 to 7 with eight threads, and the project's clock
check, stage report and gate report on the result. Run 6 was stopped after
the clock tree step. Six runs also ran the sign-off command's power check (``signoff run --only power``) at TT with the
workload's activity, and one its equivalence check. Seven more runs stopped
after the clock tree step, on four threads each, to compare the tree
builder's settings by the timer's estimate of the clock network's power at
SS. These runs used the scripts of the working tree between commit 620c344
and commit 41de2cb, which added them, with the settings named below. Figures are
the clock check's at SS (late arrivals, extracted parasitics, no derates)
unless named otherwise.

2. Cause and fix, run by run
============================

The first routed run met the insertion target at 311.3 ps, with 40.0 ps of
skew, but ``axi_clk`` reached 453.8 ps against its 420 ps limit. The test
clock mux's ``clk`` input hung on a local tree with the registers, so the
divided clock's own tree started a whole tree late, and the divider followed
it. The mux's input was then fed from the distribution, at the level-2 net
nearest to it (run 2): ``axi_clk`` fell to 303.4 ps, but ``clk`` rose to
333.2 ps. The stage report showed why: the divider's own buffer, beside the
divider at the south edge, hung on the root trunk, which then carried 209.5
um of wire and 27.6 ps of wire delay where its 86 um needs 8 ps, and every
register waited on it.

Run 3 tried BUFx24 cells at the branch points and taps, which made the
taps' inputs 12 ps later through their larger input load (334.4 ps). Run 4
took the divider off the root trunk, but its buffer, still beside the
divider, then loaded the centre's net with a 164 um branch (36.5 ps of wire
delay, 324.6 ps, 50.6 ps of skew, and -2.2 ps of hold at FF). From run 5 on
the divider's buffer stands beside the driver of the net that it hangs on and
drives the long wire itself, and the mux's feed has a buffer of its own
beside its level-2 buffer, so the distribution sees only short stubs: 312.6
ps, 48.1 ps of skew, ``axi_clk`` 291.8 ps.

The taps are aligned after the tree by buffers ahead of early taps, set with
the placement estimate. Routed, such a buffer gave 30 to 34 ps where the
estimate gave 22 to 28 ps, so the delayed taps overshot the latest register
by 8 to 12 ps. Run 7 reads the estimate with that excess (a quarter of the
added delay) and adds a finer step, a weaker tap cell, until a tap is within
3 ps: 312.6 ps and 41.1 ps of skew, the targets met. A tighter skew bound
for the local trees (20 ps, run 6) made them deeper, 16 ps later at the
estimate, and the run was stopped before routing.

Run 7 met the timing targets with 10.20 mW of clock power at TT against the
7.0 mW target, where release 1.1 drew 6.09 mW (run clock-1). Its local trees
used BUFx12f, BUFx16f and BUFx24 alone, and its 943 gates (532 copies, for a
span of 40 um) each toggle with the clock. The trials at the clock tree step
below split the cost: the largest buffers doubled the trees' internal power,
and the copies for span added about as much again.

3. Clock tree settings at the clock tree step
=============================================

The timer's estimate of the clock network's power at SS (internal,
switching and leakage of the clock cells and pins, no workload) and the
target of the tap alignment (the latest register at SS with the placement
estimate and derates) are given below for each trial, with release 1.1's tree
for reference.

=====  =======================================  =====  ======  ==========
Trial  Settings                                 Gates  Power   Latest
=====  =======================================  =====  ======  ==========
R      release 1.1, stock tree                  411    5.86    -
A      BUFx12f to BUFx24, slew 60 ps, span 40   943    8.94    317.5
B      every buffer, slew 60 ps, span 40        943    7.69    327.4
C      every buffer, slew from the libraries    943    8.17    335.5
D      BUFx4f to BUFx12f, slew 60 ps, span 40   943    7.67    317.8
E      every buffer, slew 80 ps, span 40        943    7.10    388.9
F      as D, span 80 um                         611    6.42    332.8
G      as D, span 60 um                         723    6.78    318.4
=====  =======================================  =====  ======  ==========

Against release 1.1, trial D spends 1.4 mW more in the gates (more of them,
each driving its flops' clock pins directly) and 0.8 mW more internal power
in its buffers, all of which toggle with the clock, where release 1.1's many
small buffers below its gates were mostly idle in the workload.

4. Routed runs
==============

The routed runs are given below (clock check at SS, TT and FF, in ps; clock
power from the sign-off power check at TT, in mW).

=====  ===========================================  =============  =============  =============  =======  =====
Run    Change                                       SS ins./skew   TT ins./skew   FF ins./skew   axi SS   Clock
=====  ===========================================  =============  =============  =============  =======  =====
1      first tree: BUFx16f, balance at 3/4 step     311.3 / 40.0   234.7 / 31.0   192.3 / 27.0   453.8    -
2      mux fed from its level-2 net                 333.2 / 44.8   252.9 / 35.2   209.2 / 31.9   303.4    -
3      BUFx24 branch and tap cells, BUFx4 delays    334.4 / 39.4   258.9 / 30.2   217.8 / 27.6   297.2    -
4      divider off the root trunk                   324.6 / 50.6   248.1 / 40.8   206.3 / 36.7   355.3    -
5      divider and mux buffers by their drivers     312.6 / 48.1   236.2 / 34.7   194.1 / 27.3   291.8    -
7      delay excess, tap cell trimming (as A)       312.6 / 41.1   236.2 / 30.9   194.1 / 25.8   289.4    10.20
8      as G, at least 8 flops a copy                335.6 / 69.4   248.8 / 50.8   200.7 / 39.4   282.0    7.26
9      SRAM buffers BUFx12f, at least 5 flops       326.4 / 59.8   243.5 / 45.7   197.8 / 36.9   281.9    7.76
=====  ===========================================  =============  =============  =============  =======  =====

Run 8 cut the clock power to 7.26 mW, but its skew rose to 69.4 ps. Its
latest sink was an SRAM at 335.6 ps on a BUFx4f, a copy of its nearest leaf
cell, and its earliest registers sat behind spread groups that no longer
split, which the tree builder hung on the tap nets themselves. Run 9 gave the
SRAMs BUFx12f buffers and allowed copies of 5 flops: the SRAMs came within 8
ps of the latest register, but a line assembly pointer gate's registers,
whose flops lie along the channel between the line cache and the write
buffer and whose routed net ran 132 um, arrived at 266.6 ps.

Runs 10 to 15 added a buffer ahead of early groups after the taps'
alignment, chosen by the estimate: groups whose registers all arrived 35 ps
(run 10) or 25 ps (run 11) early, groups whose earliest register was 40 ps
early (runs 13 and 14), and every gate on a tap net (run 15). The estimate
did not find the groups that routing made early, and run 15 moved the latest
registers more than the earliest, so the step was dropped. Runs 12 to 14
went back to a span of 40 um and the local trees of run 7.

=====  ===========================================  =============  =============  =============  =======  =====
Run    Change                                       SS ins./skew   TT ins./skew   FF ins./skew   axi SS   Clock
=====  ===========================================  =============  =============  =============  =======  =====
10     as 8, early groups of 35 ps                  319.6 / 52.2   239.7 / 40.7   197.0 / 34.7   280.3    7.34
11     as 10, early groups of 25 ps                 318.5 / 58.3   239.3 / 45.4   196.5 / 38.3   281.5    -
12     span 40 um, 3 flops, x4 to x12 buffers       316.9 / 56.3   237.4 / 43.5   193.5 / 35.4   281.9    8.73
14     as 12 with the trees of run 7                315.3 / 54.2   240.3 / 45.6   198.5 / 39.7   288.4    9.87
15     as 14, every gate on a tap net delayed       325.9 / 66.9   243.2 / 49.2   198.6 / 40.5   292.1    -
16     run 7's settings, SRAM buffers BUFx12f       312.4 / 40.7   236.1 / 30.8   194.2 / 25.6   288.1    -
=====  ===========================================  =============  =============  =============  =======  =====

Run 13 repeated run 12 with the early groups chosen by their earliest
register, and found none. Run 16 took the settings of run 7 again, with the
SRAMs on BUFx12f, and met both targets: 312.4 ps and 40.7 ps at SS, the
SRAMs 8 to 32 ps before the latest register. One core input,
``core_slot[3].u_core_port.miss_addr_q[25]``, missed hold at FF by 3.1 ps in
the clock check: its port register is clocked later than the mean arrival
from which the input's hold counts. The repair after the tree now keeps a
10 ps margin on the data inputs of ``clk``, as it does on the scan inputs
(run 17).

5. Outcome
==========

The release takes the settings of run 18, with the divider's second buffer.
Every routed run met the
insertion limit of 350 ps and the skew limit of 80 ps at every corner, and
those with the local trees of run 7 and copies of up to 66 flops met the
project's targets of 320 and 50 ps at SS in three runs of four, but broke
the sign-off's clock pin slew at TT (run signoff-7). Copies of up to 36
flops meet that slew and cost about 7 ps of insertion (run 18). No run met the clock power target of 7.0 mW
together with the timing targets: the trees that met them drew 9.9 to 10.2
mW at TT, where release 1.1's drew 6.09 mW, and the trees that drew 7.3 to
7.8 mW missed skew by 2 to 19 ps. The copies of the gates, which each toggle
with the clock and drive their flops' pins directly, and the large buffers of
the local trees, all of which toggle, make up the difference (section 3).

Run signoff-7, the sign-off of run 17's settings, failed the sign-off
command's clock pin slew of 60 ps at TT on 2,928 pins behind gate copies of
up to 66 flops. Run 18 cut the copies to 36 flops within 32 um (1,261
gates): the worst clock pin slew at TT fell to 61.4 ps, at the divider alone,
by the project's own reading, and the SS figures were 319.2 ps and 37.1 ps.
The divider then got a second buffer beside it (run release-1.2).

6. Not checked
==============

The trials at the clock tree step were judged by the estimate alone and were
not routed. The sign-off equivalence check ran on run 7 only (6 of 6 items
passed, with 943 gates). Runs 1 to 18 were not signed off, run 17's settings only in run signoff-7, and their setup
and hold figures are those of the clock check.
