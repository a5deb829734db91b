.. =============================================================================
.. clock-4.rst : sink clusters of the local trees
.. =============================================================================

==========================================
clock-4 : sink clusters of the local trees
==========================================

1. Runs
=======

Run signoff-8 failed the logic power goal at 26.69 mW against 26.0 mW, with
11.37 mW in the clock buffers and gates at TT. Sixteen trials at the clock
tree step, each on the placed database of run signoff-8 (commit f260de9) with
the scripts of commit 8fe472e, compared the tree builder's options and the
gate copy rule by the timer's estimate at SS: the clock network's power
(internal, switching and leakage of the clock cells and pins, no workload),
the least and latest register arrival without derates, and the worst
register clock pin slew. Each ran on four threads. One routed run followed,
from the clock tree step to GDS with the settings of commit 1182257, on
eight threads, with the project's checks and the sign-off command's power
check (``signoff run --only power``) at TT with the workload's activity.

2. Cause
========

The clock power by level of run signoff-8 (``make clock-power``) gave 4.06 mW
to 319 buffers at level 7, BUFx12f to BUFx24 cells that drove 4.2 loads on
average, most of them gates' clock pins, and 1.55 mW to 93 buffers at level
6 above them. The tree builder's options of that run named no sink
clusters. Its log then reads::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 60.0 ps at the registers (-max_slew and -load_ratio) and drive 64 pin(s) at most (the most that a leaf drives).

With a cluster size and diameter given, the builder groups the sinks, gates
included, into clusters that one cell drives, and the tree above them needs
far fewer cells.

3. Trials at the clock tree step
================================

The trials are given below, with the estimate at SS. Power is in mW, times
and slews in ps. Every trial kept the buffer list, slew aim and skew bound
of run signoff-8 (BUFx12f, BUFx16f and BUFx24, 60 ps, 50 ps). Copies are
named as their flop limit and span in um.

=====  ==============================  ======  =====  =======  =====  =====  ======  =========
Trial  Clusters (size / diameter)      Copies  Gates  Buffers  Power  Least  Latest  Slew (>80)
=====  ==============================  ======  =====  =======  =====  =====  ======  =========
0      none (run signoff-8)            36/32   1261   756      9.99   289.0  326.0   70.3 (0)
1      none, BUFx6f leaf cells         36/32   1261   998      10.10  268.7  318.5   70.4 (0)
14     diameter 50 alone               36/32   1261   771      9.98   275.0  321.0   70.3 (0)
15     size 50 alone                   36/32   1261   497      8.64   257.6  311.9   70.4 (0)
2      30 / 50                         36/32   1261   496      8.76   271.7  313.9   70.4 (0)
4      30 / 80                         36/32   1261   496      8.76   271.7  313.9   70.4 (0)
3      40 / 60                         36/32   1261   489      8.67   271.4  315.3   70.4 (0)
5      50 / 50                         36/32   1261   484      8.62   271.4  315.3   70.4 (0)
8      64 / 60                         36/32   1261   468      8.53   271.4  315.3   70.4 (0)
6      50 / 50                         48/36   1127   411      7.81   269.4  312.9   86.5 (305)
7      50 / 50                         56/40   990    406      7.58   269.2  320.1   97.3 (1531)
9      50 / 50                         42/32   1212   452      8.25   262.8  311.9   87.3 (168)
10     50 / 50                         36/38   1155   464      8.26   267.8  311.9   72.0 (0)
11     50 / 50                         36/44   1060   455      8.01   271.4  314.8   90.6 (203)
13     50 / 50                         38/44   1035   447      8.07   270.2  317.4   90.8 (278)
12     50 / 50                         36/52   984    522      8.02   272.2  329.2   99.8 (1045)
=====  ==============================  ======  =====  =======  =====  =====  ======  =========

A cluster size and a diameter, given together, cut the estimate by 1.2 to
1.5 mW and brought the latest register 11 to 12 ps earlier. A size alone
gave the same power but 54 ps of spread, and a diameter alone changed
nothing. Sizes of 30 to 64 differ by 0.2 mW. Smaller leaf cells (trial 1)
gave more cells and no saving. Fewer copies save about 6 uW each, their own
latch and the tree cells above them, but copies of more than 36 flops, or
spans of 44 um and more, broke 80 ps at SS, which is about 57 ps at TT by
the ratio of run signoff-8 (70.4 ps at SS against 49.8 ps at TT) and leaves
no margin. Trial 10 (clusters of 50 within 50 um, copies of 36 flops
within 38 um) was routed.

4. Routed run
=============

The routed run of trial 10's settings gave the figures below, against run
signoff-8 on the same placement. The clock check is the project's, at SS,
TT and FF with extracted parasitics; the power is the sign-off command's at
TT with the workload.

==================================  ==================  ==================
Figure                              signoff-8           clock-4, routed
==================================  ==================  ==================
clk insertion / skew at SS          320.5 / 37.6 ps     312.5 / 44.9 ps
clk insertion / skew at TT          245.9 / 32.8 ps     237.5 / 36.2 ps
clk insertion / skew at FF          204.6 / 30.4 ps     196.2 / 32.0 ps
axi_clk insertion at SS             311.0 ps            304.7 ps
setup / hold, own check at SS       +53.0 / +19.6 ps    +64.7 / +22.6 ps
hold, own check at FF               +7.0 ps             +3.4 ps
worst clock pin slew at TT          49.8 ps             52.5 ps
clock gates                         1,261               1,155
clock cells                         2,019               1,621
clock power at TT                   11.37 mW            9.24 mW
of which gates                      1.55 mW             1.51 mW
total power at TT                   84.6 mW             82.4 mW
hold buffers                        14,655              11,201
detailed routing violations         0                   0
==================================  ==================  ==================

The SRAMs arrived 19.4 to 31.3 ps before the latest register at SS, inside
the registers' range (267.6 to 312.5 ps). The logic power, the total less
the macros' 57.9 mW of run signoff-8, is about 24.5 mW. The clock power
stays 2.2 mW over the project's target of 7.0 mW. Its largest parts are the
148 trunk buffers of level 6 (2.77 mW) and the 188 leaf buffers of level 7
(3.05 mW), all BUFx12f to BUFx24 cells that toggle with the clock. Trees of
smaller cells came 10 to 20 ps later once routed (run clock-3), which the
insertion target of 320 ps no longer leaves room for.

5. Not checked
==============

The trials were judged by the estimate at the clock tree step alone. The
routed run was not signed off; run release-1.2 signs off these settings from
a fresh clone. Its worst clock pin slew at TT was read by a scratch session
at the clock check's settings, outside the repository. The fall in hold
buffers was not traced to its paths.
