.. =============================================================================
.. clock-2.rst : top distribution alone on release 1.1's placement
.. =============================================================================

====================================================
clock-2 : top distribution alone, tap arrivals at SS
====================================================

1. Run
======

``make clock-trial`` ran at commit 06633a8 on the placed database of release
1.1 (``3_6_place_repair_timing``, commit ac23de4, placement unchanged), on
CPUs 8 to 11 with four threads, in two seconds. It loads the placed design
with its constraints, takes the SRAM clock pins off the clock, copies and
moves the clock gates and builds the H-tree to the 16 taps, as the clock
tree step's first hook does (``flow/clock_tree_pre.tcl`` and
``flow/clock_distribution.tcl``), and builds no local tree. It then reports
the late arrival at SS at every cell of the distribution, with the placement
estimate and without derates. The tap cells drive their regions' registers
and gates unbuffered here, so their outputs are not meaningful, and the
report judges the taps' inputs against the budget of 190 ps at the taps less
30 ps for the tap cell (specification, section 14.5).

2. Result
=========

The report of the run gave::

    Top distribution alone at SS on 3_6_place_repair_timing, late arrivals without derates, ps

    cell                   master                      x um      y um     in ps    out ps
    clock_branch_0         BUFx16f_ASAP7_75t_L         86.9     131.1      38.6      73.0
    clock_branch_3         BUFx16f_ASAP7_75t_L         43.7      66.3      95.0     137.6
    clock_branch_4         BUFx16f_ASAP7_75t_L        130.1      66.3      94.9     137.2
    clock_branch_5         BUFx16f_ASAP7_75t_L         43.7     195.9      95.0     136.4
    clock_branch_6         BUFx16f_ASAP7_75t_L        130.1     195.9      94.9     137.0
    clock_mux_feed         BUFx16f_ASAP7_75t_L         44.9      66.3     140.3     168.9
    clock_root_buffer      BUFx16f_ASAP7_75t_L          1.1     131.1       5.1      29.9
    clock_tap_15           BUFx16f_ASAP7_75t_L         19.3      47.6     143.0     211.7
    clock_tap_16           BUFx16f_ASAP7_75t_L         58.1      44.8     144.0     213.2
    clock_tap_17           BUFx16f_ASAP7_75t_L         20.1     108.0     149.9     243.5
    clock_tap_18           BUFx16f_ASAP7_75t_L         55.6      95.7     147.3     252.1
    clock_tap_19           BUFx16f_ASAP7_75t_L        105.4      56.7     143.8     204.1
    clock_tap_20           BUFx16f_ASAP7_75t_L        158.2      34.1     145.8     266.5
    clock_tap_21           BUFx16f_ASAP7_75t_L         96.7      95.6     145.5     191.7
    clock_tap_22           BUFx16f_ASAP7_75t_L        154.4     104.0     145.9     411.2
    clock_tap_23           BUFx16f_ASAP7_75t_L         17.9     158.8     145.5     291.6
    clock_tap_24           BUFx16f_ASAP7_75t_L         54.6     153.9     144.9     213.6
    clock_tap_25           BUFx16f_ASAP7_75t_L         16.7     212.1     142.4     216.2
    clock_tap_26           BUFx16f_ASAP7_75t_L         60.1     210.2     141.5     188.3
    clock_tap_27           BUFx16f_ASAP7_75t_L         96.7     167.7     145.8     204.1
    clock_tap_28           BUFx16f_ASAP7_75t_L        156.3     163.1     145.1     364.1
    clock_tap_29           BUFx16f_ASAP7_75t_L         96.7     215.4     145.3     198.0
    clock_tap_30           BUFx16f_ASAP7_75t_L        159.4     218.2     144.7     259.2

    pass  tap inputs 141.5 to 149.9 ps, spread 8.3 ps, budget 160.0 ps at the tap inputs

The three cells from the pin to the taps' inputs take the taps to 141.5 to 149.9 ps at their inputs, and the
inputs spread by 8.3 ps, which comes from the last branches: each tap stands at
the mean of its region's clock pins rather than at the region's centre.
Against release 1.1, whose first four levels reached 146 to 158 ps at their
outputs over the same distance (run clock-1), the distribution reaches all
16 taps' inputs within that range through three cells. The budget of 190 ps
at the taps leaves about 40 ps for the tap cell, which took 28 to 40 ps once
the local trees stood (run clock-3). The root buffer reaches the centre at
38.6 ps, and the level-2 buffers' outputs stand at 136.4 to 137.6 ps. The
test clock mux's feed buffer, beside the level-2 buffer nearest to the mux,
reaches the mux at 168.9 ps.

3. Not checked
==============

The trial judges the estimate at placement only. Routed, the level-2
buffers' outputs came at 132.9 to 134.6 ps, 3 ps earlier than estimated, and
the taps' inputs within a few ps of the estimate (run clock-3, run 17). The trial does not build the local trees
and so gives no insertion or skew. It ran on the database of release 1.1,
which is the placement of release 1.2 too.
