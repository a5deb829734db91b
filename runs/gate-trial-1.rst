.. =============================================================================
.. gate-trial-1.rst : clock gates of release 1.1, placement and tree trial
.. =============================================================================

===================================================
gate-trial-1 : clock gates at placement and tree
===================================================

1. Run
======

The RTL of release 1.1 with all its clock gates (commit e21bcc3, 435 gates of
which 369 are new) was synthesized at two efforts, placed in release 1.0's
frozen core (993 rows) with the gates' lead modelled at 75 ps (gates that
drive their flops) and 90 ps (gates with a buffer level), and the high-effort
netlist was taken through the clock tree step. Both ran on four threads,
CPUs 6 to 9 and 10 to 13. The gate report (``flow/gate_report.tcl``) gave each
gate's enable slack at SS at placement and after the tree, and its lead after
the tree: the mean clock arrival at its registers less the arrival at its
clock pin. The release equivalence proof and the placed-netlist proof passed
on the high-effort netlist, and the 14 bench runs on the RTL.

2. Synthesis effort and inverters
=================================

Synthesis at medium effort left 13,890 inverters, 9,394 of them behind a
flop's inverted output. The kit's flops, the scan flops among them, have only
that output, and the registers keep their names and polarity for the
sign-off comparison, so a register read in its true form needs an inverter.
In release 1.0 (16,071 inverters at its first synthesis) most of them sat in
the feedback of the load multiplexers, which gating removed. High effort
absorbs more of the rest into the logic that reads the registers. Of the
8,212 left behind flops at high effort, 1,469 drive other flops directly
(pipeline and response bus stages), 1,157 drive output ports, and the others
feed data multiplexers. The figures at placement are below.

==============================  ==========  ==========
Figure                          medium      high
==============================  ==========  ==========
cells at synthesis              73,989      70,636
inverters at synthesis          13,890      11,035
cell area at synthesis (um2)    21,166.5    21,016.2
placed instances                102,542     98,589
utilization, frozen core        52.8%       52.2%
placed setup WNS at SS          +11.8 ps    +7.6 ps
placed hold WNS at FF           +1.5 ps     +1.6 ps
worst enable slack, placed      +58.3 ps    +66.5 ps
==============================  ==========  ==========

Both placements end at the same path, a cache return's engine field to the
line cache's address, with three hold buffers on it. High effort was kept.

3. Clock tree
=============

The tree step of the high-effort netlist printed::

    [INFO CTS-0901]  Latency 282.2 - 305.0 ps, skew 22.8 ps, largest slew at a register 39.8 ps, wire 62637 um
    [INFO FLW-0916] clock tree: slow setup wns 67.3 tns 0.0 hold wns 11.3
    [INFO FLW-0916] clock tree: fast setup wns 240.9 tns 0.0 hold wns 10.0

Every enable path met timing with propagated clocks. The 16 groups of gates
with the least enable slack after the tree are listed below (slack in ps at
SS, lead in ps). The AXI slave's five gates are on the divided clock and
had no lead in this report, which now measures them too.

============================================================  =====  =====  =======  =======  ========
Gates                                                         Count  Flops  Placed   Tree     Lead    
============================================================  =====  =====  =======  =======  ========
``u_engine.window_entry[*].u_entry_gate``                        32     66    +72.3    +74.8     106.1
``u_dup_filter.entry_slot[*].u_entry_gate``                      16     60    +72.8    +86.7      97.9
``u_engine.u_line_gate``                                          8    462    +66.5   +108.6     145.0
``u_engine.u_address_gate``                                       8     58   +195.8   +110.3     102.6
``u_compactor.u_trigger_next_gate``                               4     54   +128.0   +110.6      74.6
``u_compactor.u_trigger_gate``                                    4     58   +128.1   +125.0      90.6
``u_cache_port.tag_entry[*].u_tag_gate``                          8     25   +143.8   +125.4      71.6
``u_prefetch_queue.entry_slot[*].u_entry_gate``                  16     58   +123.1   +130.4      75.9
``u_cache_port.u_read_tail_gate``                                 1     25   +165.8   +151.7      63.6
``u_cache_port.u_read_head_gate``                                 1     25   +149.1   +160.9      60.3
``u_read_arbiter.u_read_gate``                                    1     23   +178.9   +183.9      70.2
``u_line_cache.u_lookup_gate``                                    1     26   +160.1   +188.0      67.4
``u_line_cache.tag_slot[*].u_tag_gate``                          64     16   +157.4   +189.9      64.6
``u_line_assembly.u_candidate_pointer_gate``                      4     23   +156.7   +192.1      97.9
``u_engine.u_fetch_gate``                                         8     20    +80.5   +219.8      71.2
``u_registers.base_slot[*].base_byte[*].u_base_gate``            28      8   +279.3   +220.7      37.2
============================================================  =====  =====  =======  =======  ========

The leads were 66 ps on average over the 420 gates that drive their flops,
92 to 106 ps at the engine window gates and 134 to 145 ps at the ten gates
with a buffer level (the engine line registers and the write buffer's
staging register). The window and filter gates, whose enables end the
match-and-advance loop and the duplicate compare, led by more than the 75 ps
modelled and kept +74.8 and +86.7 ps after the tree. The model at placement
was raised to the measured leads, 100 and 145 ps, for the freeze.

4. Not run
==========

No routing, extraction or sign-off ran on these netlists, and the tree's skew
and insertion are the tree builder's own figures, not the project's clock
check. The outline was release 1.0's.
