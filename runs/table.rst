.. =============================================================================
.. table.rst : table of the layout runs of levels ipf and ipf_compact
.. =============================================================================

==============================
Runs of ipf and ipf_compact
==============================

The table below lists every run that decided something, with its record in
this folder. Rows named compact-1, and the rows whose names end in cmp,
are layouts of the derivative ``ipf_compact``, the others of ``ipf``. Slack is in ps at the slow corner (SS) in mode ``func`` unless a
column says otherwise. Placement runs time with ideal clocks, and routed runs
with the clock tree and extracted parasitics. Hold is the worst over SS and FF
and both modes. Overflow is the global router's last report of tracks over
the adjusted capacity of gcell edges, and DRC is the router's violation count. The figures rest on the kit's typical-only SRAM
views and are estimates.

=================  ========  ===========  ======  ====  ======  ========  ===  ===========  ==========  ===========
Run                Netlist   Stage        WNS     TNS   Hold    Overflow  DRC  Utilization  Die (um2)   Cells (um2)
=================  ========  ===========  ======  ====  ======  ========  ===  ===========  ==========  ===========
synthesis-depth    7d46acd   synthesis    -177.6  -     -       -         -    -                     -      13,413
place-1            early     placement    +74.5   0     +0.5    -         -    54.0%                 -           -
place-2            depth 6   placement    +72.8   0     +0.3    -         -    53.8%          51,160.0    16,473.8
place-3            depth 6   placement    +47.0   0     +1.0    -         -    54.3%          50,266.0           -
place-4            depth 6   placement    +45.8   0     +1.0    -         -    54.1%                 -           -
route-1            77528b1   GDS          +71.8   0     -4.4    0         0    57.8%                 -           -
route-2            77528b1   GDS          +62.2   0     +6.5    0         0    57.8%                 -           -
route-3            77528b1   GDS          +55.5   0     +4.7    0         0    57.0%                 -           -
signoff-1          ee5384b   GDS          +34.6   0     +4.5    0         0    56.9%          49,087.2           -
signoff-2          ee5384b   GDS          +41.6   0     +5.2    0         0    56.9%          49,087.2           -
signoff-3          5845373   GDS          +36.2   0     +1.4    0         0    56.9%          49,087.2           -
signoff-4          5845373   GDS          +52.2   0     +4.1    4         0    56.9%          49,087.2    17,830.2
signoff-5          d044fe4   GDS          +64.5   0     +1.9    6         0    55.9%          49,087.2    17,349.7
release-1.0        d2d3e21   GDS          +64.5   0     +2.0    6         0    55.9%          49,087.2    17,349.7
route-4            d2d3e21   routing      -       -     -       -         0    -                     -           -
gate-trial-1       e21bcc3   clock tree   +67.3   0     +10.0   -         -    52.2%          49,087.2           -
signoff-6          9dc1995   GDS          +40.1   0     +6.9    1         0    57.7%          45,916.5    16,405.3
release-1.1        ac23de4   GDS          +64.5   0     +6.5    1         0    57.7%          45,916.5    16,418.0
clock-2            06633a8   clock trial  -       -     -       -         -    -              45,916.5           -
clock-3            ac23de4   GDS          +62.8   0     +6.9    -         0    -              45,916.5           -
signoff-7          1bddfb7   GDS          +99.7   0     +6.7    0         0    57.3%          45,916.5    16,265.0
signoff-8          f260de9   GDS          +53.0   0     +5.2    1         0    57.3%          45,916.5    16,249.0
clock-4            f260de9   GDS          +64.7   0     +3.4    2         0    56.6%          45,916.5           -
release-1.2        d6b21c7   GDS          +71.6   0     +1.7    2         0    56.6%          45,916.5    15,955.0
grade-1            d6b21c7   GDS          -19.5   -214  +1.8    -         -    -              45,916.5           -
eco-1              d6b21c7   ECO          +5.1    0     +1.7    -         0    56.6%          45,916.5    15,955.0
release-1.3        68c52e4   ECO, GDS     +96.1   0     +1.7    2         0    56.6%          45,916.5    15,955.0
release-1.3.1      5b8902e   hand-off     +96.1   0     +1.7    2         0    56.6%          45,916.5    15,955.0
hold-3             47d863c   GDS          +55.4   0     +5.4    1         -    55.5%          45,916.5           -
release-1.4        5600a0d   ECO, GDS     +94.7   0     +5.6    1         0    55.5%          45,916.5    15,431.1
compact-1, 3rd     6874111   GDS          +23.4   0     +2.7    1         0    64.4%          39,628.9           -
compact-1, 4th     6874111   GDS          +50.1   0     +8.9    1         0    64.2%          39,628.9           -
release-1.5        c6142c9   ECO, GDS     +94.7   0     +5.6    1         0    55.5%          45,916.5    15,431.1
release-1.5, cmp   c6142c9   GDS          +50.1   0     +8.9    1         0    64.2%          39,628.9    15,350.3
layout-1.6, 2nd    6d7ab48   GDS          +84.0   0     +1.6    1         -    55.4%          45,916.5           -
layout-1.6, 2 cmp  6d7ab48   GDS          +55.3   0     +10.0   3         -    64.5%          39,628.9           -
layout-1.6, 3rd    6d7ab48   GDS          +71.2   0     +5.6    2         -    55.4%          45,916.5           -
layout-1.6, 3 cmp  6d7ab48   GDS          +42.0   0     +8.7    1         -    64.5%          39,628.9           -
layout-1.6, 5th    6d7ab48   GDS          +70.3   0     +5.6    2         -    55.4%          45,916.5           -
release-1.6        6d7ab48   ECO, GDS     +80.3   0     +5.6    2         0    55.4%          45,916.5    15,396.2
release-1.6, cmp   6d7ab48   GDS          +42.0   0     +8.7    1         0    64.5%          39,628.9    15,476.0
=================  ========  ===========  ======  ====  ======  ========  ===  ===========  ==========  ===========

Gate-trial-1 is the first netlist of release 1.1, placed in release 1.0's
core, and its figures are those of the clock tree step with placement
parasitics. WNS of a sign-off run is the sign-off command's setup slack, the figure of
record, and from signoff-5 on so is the hold figure. Signoff-1 gave no timing verdict, so its figure is the project's
clock check. The clock check's figures of signoff-2 to signoff-4 (+33.3,
+31.1 and +20.6 ps) are lower because its worst endpoint is an output port,
captured at the reference register's early arrival (record signoff-4,
section 3). The synthesis figure is the synthesis tool's own estimate at depth 4 before
placement, with no wires. Die area is the outline's, and cell area is the
standard-cell area with macros apart: of the netlist for synthesis-depth and
place-2 (with scan flops), and the sign-off command's figure of the final
layout from signoff-4 on. A dash marks a figure that the run did not
record. Route-1's hold miss was in scan shift at FF on the AXI inputs and was
mended in route-2.

The adjusted capacity is what the router leaves on an edge after its layer
adjustments, so an edge over it by one track still has free tracks. In
signoff-4, signoff-5 and release-1.0 every such edge (4, 6 and 6 edges, one
track each) had free tracks and none was short of tracks, and detailed routing
ended with no violation. Those three records first gave 0 here. The earlier
runs show the figure recorded then, whose router log was not kept.

Clock-2 built the top clock distribution alone on the placement of release
1.1 and times no path. Clock-3 lists the figures of its run 17, the clock
check's at SS, whose placement is that of release 1.1 (netlist ac23de4).
Clock-4 lists its routed run, on the placement of run signoff-8, with the
clock check's setup at SS and hold at FF. Grade-1 times the layout of run
release-1.2 in mode ``func_1100`` at 909 ps, with the sign-off's extraction,
and changes nothing. Eco-1 lists its run E, the grade's ECO on that layout,
with the sign-off's setup at SS in ``func_1100`` and hold at FF in every
mode. Release-1.3 lists the final layout, that of the ECO, at 1.0 GHz;
at 909 ps its setup slack at SS is +5.1 ps. Release-1.3.1 rebuilt both
layouts of release-1.3 byte for byte and wrote the hand-off views from the
sign-off's extraction; it ran no sign-off, so its figures are release-1.3's.
Hold-3 lists the clock check's figures of the first layouts of release
1.4's hold flow (register setup at SS, hold at FF), on the extraction of
its final layout; the router's DRC count was not read. Release-1.4 lists
the grade's layout at 1.0 GHz, as release-1.3 does; its base reads +57.0 ps
and the grade +5.6 ps at 909 ps. Clock-1 breaks the clock of
release 1.1 down and has no row, since it reads the layout of run
release-1.1.

The depth comparison of the workload, ``make depth-rates``, has its own
records, depth-rates-1 and depth-rates-2, outside this table, since it times
no layout, and so have the stated rates by depth, depth-figures-1 and
depth-figures-2. So has
the power analysis of release 1.0 by unit, kind and enable group, power-1,
which reads the sign-off outputs of run release-1.0. So has hold-2, which
times the base layout of run release-1.3 under the flow's parasitic views
and traces its hold buffers, and changes no layout.
