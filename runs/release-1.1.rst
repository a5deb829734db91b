.. =============================================================================
.. release-1.1.rst : sign-off and hand-off of release 1.1
.. =============================================================================

=============================================
release-1.1 : release 1.1 signed off
=============================================

1. Run
======

A fresh clone of commit ac23de4 ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout, and ``make handoff`` then ran on the
same build. Synthesis to GDS took 3 minutes, the sign-off command 61 and the
project's scripts 4, and the hand-off 2.3 minutes. Both targets ended with
exit status 0. Against release 1.0 the RTL gates the clocks of held
registers (411 gates, 345 of them new), the outline was derived again at the
RTL freeze, the clock trunks are routed ahead of the signals, and the bench
has fifteen runs.

2. Sign-off
===========

The sign-off command passed every check::

    PASS  rtl          6 of 6 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 3154 s
            note: control: set aside by rule, without proof, and redrawn: 92, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  clocks       13 of 13 items passed, 3641 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline of the freeze and the logic power target of
26.0 mW. The mutation check caught 30 of 30 mutants (29 by the design's own
bench, the last by the queue_full bench) and 20 of 20 in control logic. It
set aside the two control mutants that the first draw had left, the line
cache SRAM enable and core 1's index bank choice, by its rule for unused
reads, and drew others. ``runs/signoff.csv`` was written by this run.

3. Project scripts
==================

The rule report of the final database, also in the hand-off, printed::

    clock nets        2394: 797 trunks, 1597 leaf nets

    layer     trunk wire (um)  pin access (um)   leaf wire (um)
    M1                    0.0              0.0              0.0
    M2                    0.0             34.8           7242.0
    M3                    0.0             34.4          13972.8
    M4                    0.0             60.0          12039.1
    M5                    0.0             37.5           5058.7
    M6                 8933.3              0.0           3199.3
    M7                13495.0              0.0           1988.9

    pass  trunk wire on M6 and M7    22428.2 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 47486 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0

Detailed routing printed ``trunk check: every clock trunk keeps its rule and
stays on M6 and M7`` for its 797 trunks. The other scripts printed::

    pass  SLVT share of the cells                        1.3 % (1339 of 100014, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.7 % in the frozen core (at most 52.5, 51.7 at RTL freeze)
    pass  clk      skew        57.2 ps  (limit 80, 23369 clock pins)
    pass  clk      insertion  348.3 ps  (limit 350, least 291.0 ps)
    pass  axi_clk  insertion  315.3 ps  (limit 420, least 306.4 ps)
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    routed     2.6 s  XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    [INFO FLW-0931] gate report: 411 gates, worst enable slack 98.478515 ps
    [INFO FLW-0931] gate report: 411 gates, worst enable slack 64.297851 ps

The two gate reports are those of placement, with the modelled lead, and of
the clock tree. Insertion at SS is 348.3 ps against the limit of 350 ps, a
margin of 1.7 ps that run signoff-6 had at 11.8 ps on the same netlist. It
is the weakest figure of the release. Skew is 39.9 ps at TT and 31.1 ps at
FF, and insertion 257.1 and 206.1 ps.

4. Clock gates
==============

The groups of gates with 200 flops or more in all are listed below, by the
least enable slack after the tree (slack in ps at SS, lead in ps after the
tree). Every enable met timing at placement with the lead modelled and with
the tree's own clocks.

============================================================  =====  =====  =======  =======  ========
Gates                                                         Count  Flops  Placed   Tree     Lead    
============================================================  =====  =====  =======  =======  ========
``u_dup_filter.entry_slot[*].u_entry_gate``                      16     60    +98.5    +64.3     101.7
``u_engine.window_entry[*].u_entry_gate``                        32     66   +108.5    +78.2     102.5
``u_compactor.u_trigger_gate``                                    4     58   +146.6    +96.7      89.5
``u_cache_port.tag_entry[*].u_tag_gate``                          8     25   +170.2   +101.8      62.9
``u_prefetch_queue.entry_slot[*].u_entry_gate``                  16     58   +130.3   +111.2      71.5
``u_compactor.u_trigger_next_gate``                               4     54   +146.6   +117.5      66.5
``u_engine.u_line_gate``                                          8    462   +197.9   +144.5     129.1
``u_line_cache.tag_slot[*].u_tag_gate``                          64     16   +205.9   +144.7      65.2
``u_engine.u_address_gate``                                       8     58   +191.3   +171.5      98.6
``u_write_buffer.core_queue[*].row[*].u_entry_pointer_gate``     64     20   +282.0   +255.8      64.8
``u_miss_control.u_stream_address_gate``                          4     58   +300.4   +268.2      67.4
``u_line_cache.u_stage_gate``                                     1    465   +301.1   +280.2     122.7
``u_registers.counter_slot[*].u_counter_gate``                   18     32   +310.3   +309.7      65.1
``u_registers.base_slot[*].u_base_gate``                          4     58   +330.0   +327.7      72.7
``u_index_table.entry_slot[*].u_entry_gate``                     16     42   +445.3   +406.3     101.5
``u_line_assembly.line_slot[*].record_slot[*].u_clock_gate``     56     66   +555.1   +452.1      99.6
``u_compactor.u_record_gate``                                     4     67   +593.3   +459.8      94.3
``u_miss_control.u_lookup_gate``                                  4     58   +470.6   +473.4      93.8
``u_core_port.u_retire_address_gate``                             4     58   +580.0   +477.7      96.4
``u_write_buffer.u_staging_clock_gate``                           1    512   +699.9   +584.8     129.9
============================================================  =====  =====  =======  =======  ========

5. Hand-off
===========

``make handoff`` built the views below into ``build/handoff``. The abstract
check compared 2,548 pins with the DEF and found no difference, and the
model check compared 54 figures of 27 ports of the SS Liberty view with flat
timing, with a worst difference of 0.62 ps against 2.00 ps.

=====================================  ==========================================
View                                   Files
=====================================  ==========================================
routed database, DEF, GDS              ``ipf.odb``, ``ipf.def``, ``ipf.gds``
abstract                               ``ipf.lef``
timing models                          ``ipf_SS.lib``, ``ipf_TT.lib``, ``ipf_FF.lib``
netlist and scan chains                ``ipf.v``, ``ipf_scan_chains.txt``
parasitics                             ``ipf_SS.spef``, ``ipf_TT.spef``, ``ipf_FF.spef``
constraints                            ``ipf_func.sdc``, ``ipf_shift.sdc``
rule report and checks                 ``rules.rpt``, ``abstract_check.rpt``, ``model_check.rpt``
=====================================  ==========================================

6. Release 1.0 against release 1.1
==================================

The table below compares the two releases, each from its own whole run.
Power is the sign-off command's analysis at TT with the workload's activity,
split by kind by the project's power report, whose total leaves out the
24.0 mW of macro power that the configuration states for the drop analysis.

==================================  ====================  ====================
Figure                              release-1.0           release-1.1
==================================  ====================  ====================
free-running registers              19.58 mW              5.52 mW
gated registers                     0.91 mW               3.46 mW
clock buffers                       8.60 mW               5.74 mW
clock gates                         0.04 mW               0.35 mW
other cells                         5.90 mW               6.35 mW
logic power at TT                   35.0 mW               21.4 mW
total power (sign-off)              92.9 mW               79.3 mW
clock gate cells                    66                    411
cells at synthesis                  85,532                71,520
cells placed                        109,979               100,040
standard-cell area                  17,349.7 um2          16,418.0 um2
die                                 180.900 x 271.350 um  174.960 x 262.440 um
die area                            49,087.2 um2          45,916.5 um2
starting utilization                52.0% at freeze,      51.7%
                                    51.0% at release
final utilization                   55.9%                 57.7%
setup WNS at SS                     +64.5 ps              +64.5 ps
hold WNS                            +2.0 ps (FF)          +6.5 ps (FF)
skew at SS                          30.7 ps               57.2 ps
insertion at SS, clk / axi_clk      305.5 / 286.8 ps      348.3 / 315.3 ps
static IR drop, VDD / VSS           0.63% / 0.58%         0.79% / 0.88%
router violations, DRC              0, 0                  0, 0
global routing overflow             6 edges               1 edge
mutants, all / control              30 of 30, 20 of 20    30 of 30, 20 of 20
coverage, lines / branches          100% / 99.0%          100% / 98.9%
==================================  ====================  ====================

Logic power fell by 39%, within the target of 26.0 mW, against the 24.4 mW
that run power-1 expected; the clock buffers saved more than it counted,
and the gated registers cost more. The setup slack of the two releases
agrees to 0.001 ps, which this record does not explain. The overflow of each
is edges one track over the adjusted capacity, with free tracks. The figures rest on the kit's typical-only SRAM
views and are estimates.

7. Not run
==========

Nothing was skipped. ``read_table``, ``line_wait`` and ``queue_full`` ran in
the coverage and mutation checks as extra benches, which a run with
``--release`` leaves out.
