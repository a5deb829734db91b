.. =============================================================================
.. release-1.3.rst : sign-off and hand-off of release 1.3
.. =============================================================================

====================================
release-1.3 : release 1.3 signed off
====================================

1. Run
======

A fresh clone of commit 68c52e4 ran ``make signoff`` on CPUs 7 to 14 with
eight threads for synthesis and layout, and ``make handoff`` then ran on the
same build. Synthesis and layout took 5
minutes, the sign-off of the base (level ``ipf``) 67 minutes, the grade's
ECO under a minute with its final report and GDS, and the sign-off of the
grade (level ``ipf_1100``) 133 minutes, beside the base's
scripts. ``make signoff`` ended with exit status 0.

The base's final DEF is the same, byte for byte, as that of run
release-1.2, so the base is release 1.2's layout, rebuilt and signed off
again in this run. The ECO's final DEF is the same as that of run E of
record eco-1.

2. Sign-off of the base
=======================

The sign-off command passed every check of level ``ipf``::

    PASS  equiv        6 of 6 items passed, 356 s
    PASS  slack        36 of 36 items passed, 723 s
    PASS  power        3 of 3 items passed, 1815 s
    PASS  ir           2 of 2 items passed, 2395 s
    PASS  drc          3 of 3 items passed, 3688 s
    PASS  mutants      2 of 2 items passed, 3983 s
    PASS  clocks       13 of 13 items passed, 4025 s
    PASS  goals        16 of 16 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run release-1.2: setup +71.6 ps at SS, hold
+1.7 ps at FF, logic power 24.52 mW at TT.

3. ECO
======

The ECO read the base's final database with the extraction that the base's
sign-off had just made, and timed ``func_1100`` at SS for setup and
``func_1100``, ``func`` and ``shift`` at FF for hold. Its report
(``build/eco/swaps.tsv``) ends::

    round  combinational  4  failing  4  setup_wns  -0.97
    round  combinational  4  no_swap
    round  flops  16  failing  0  setup_wns  5.02
    refusals  not_lvt  198
    end  swaps  125  unmet  0  setup_wns  5.02  hold_wns_grade  1.77  hold_wns_func  1.77  hold_wns_shift  1.77

Swaps of combinational cells left the enables of four copies of the
duplicate filter's gate of entry 10 below the margin, and the flop phase
closed them (record eco-1, section 2). The 125 swapped cells are listed by
kind below. No swap was refused for hold. The 198 refusals are cells on the
failing paths that were not LVT.

=====================  =====
Kind                   Cells
=====================  =====
AO32x1                 38
AO221x1                30
SDFHx1 (flops)         14
XOR2x2, INVx1          4 each
OA331x1, AO332x1       3 each
8 other kinds          2 each
13 other kinds         1 each
=====================  =====

4. Sign-off of the grade
========================

The sign-off command passed every check of level ``ipf_1100``, which
includes the locked limits of the grade, in modes ``func``, ``shift`` and
``func_1100``, with the workload at 909 ps::

    PASS  equiv        6 of 6 items passed, 247 s
    PASS  frozen       26 of 26 items passed, 266 s
    PASS  crossings    5 of 5 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  power        3 of 3 items passed, 1340 s
    PASS  slack        54 of 54 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 3387 s
    PASS  mutants      2 of 2 items passed, 3716 s
    PASS  clocks       21 of 21 items passed, 7977 s
    PASS  sdc          32 of 32 items passed, 7980 s
    PASS  goals        18 of 18 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ipf_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final layout with the base's final DEF and
passed its 26 items, with these figures.

=================  =====
Figure             Value
=================  =====
cells resized      125
cells moved        0
cells added        0
cells removed      0
nets rerouted      0
=================  =====

The frozen check counts a flavour swap as a resize. Every metal and via
layer, M1 to M9 and V0 to V9, is unchanged, as are the ports, pins, pin
order, outline, placement and clock tree. The goals passed: logic power at
909 ps 26.93 mW against 28.6 mW, hold at FF +1.7 ps in ``func`` and
``shift`` against release 1.2's +1.7 ps, and the outline. The power check
ran the workload at 909 ps, 10,002 ns in all. ``runs/signoff.csv`` was
written by this run for both levels.

5. Worst paths
==============

The worst paths of each mode at SS and FF on the final layout, from the
sign-off command's reports (``scripts/worst_paths.py --top ipf_1100
--modes func shift func_1100``), were::

    =========  ======  =====  ========  ==========  =======================================  ==========================================
    mode       corner  check  slack_ps  group       startpoint                               endpoint
    =========  ======  =====  ========  ==========  =======================================  ==========================================
    func       SS      setup     +96.1  clk         u_cache_port.stage_slot_q[0]$_DFF_P_     u_cache_port.request_q[35]$_DFF_P_
    func       SS      hold      +21.9  clk         u_registers.count_low_q[175]$_DFF_P_     u_registers.count_high_q[80]$_DFF_P_
    func       FF      setup    +242.8  clk         u_bus_stages.bus_stage2_q[90]$_DFF_P_    bus_out[90]
    func       FF      hold       +1.7  clk         u_write_buffer.out_header_q[41]$_DFF_P_  u_write_buffer.u_write_buffer_ram1.u_macro
    shift      SS      setup    +936.2  path delay  rst_n                                    u_reset_sync.stage1_q$_DFF_P_
    shift      SS      hold      +21.9  clk         u_registers.count_low_q[175]$_DFF_P_     u_registers.count_high_q[80]$_DFF_P_
    shift      FF      setup    +970.2  path delay  rst_n                                    u_reset_sync.stage1_q$_DFF_P_
    shift      FF      hold       +1.7  clk         u_write_buffer.out_header_q[41]$_DFF_P_  u_write_buffer.u_write_buffer_ram1.u_macro
    func_1100  SS      setup      +5.1  clk         u_cache_port.stage_slot_q[0]$_DFF_P_     u_cache_port.request_q[35]$_DFF_P_
    func_1100  SS      hold      +21.9  clk         u_registers.count_low_q[175]$_DFF_P_     u_registers.count_high_q[80]$_DFF_P_
    func_1100  FF      setup    +201.8  clk         u_bus_stages.bus_stage2_q[90]$_DFF_P_    bus_out[90]
    func_1100  FF      hold       +1.7  clk         u_write_buffer.out_header_q[41]$_DFF_P_  u_write_buffer.u_write_buffer_ram1.u_macro
    =========  ======  =====  ========  ==========  =======================================  ==========================================

Every figure at an SRAM pin rests on the kit's typical-only SRAM views and
is an estimate, the hold of +1.7 ps at FF among them. The setup path at SS
in both functional modes is the cache port's request register, whose
adder chain the ECO made SLVT but for the registers at its ends.

6. Project scripts
==================

The project's scripts ran on both layouts and passed. On the final layout
they printed::

    pass  SLVT share of the cells                        3.0 % (2791 of 92881, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.7 % in the frozen core (at most 52.5, 51.7 at RTL freeze)
    clock gates 411 before the tree, 1155 after, 218 copied into 962
    pass  every copy takes its original's test enable, and the copies of each gate clock exactly its flops of the placed design
    pass  clk      skew        44.9 ps  (target 50, 23357 clock pins)
    pass  clk      insertion  312.5 ps  (target 320, least 267.6 ps)
    pass  axi_clk  skew        11.9 ps  (limit 80, 115 clock pins)
    pass  axi_clk  insertion  304.7 ps  (limit 420, least 292.8 ps)
    SS   func_1100 setup wns     -8.7 ps  tns      -80.6 ps  hold wns     22.6 ps  tns        0.0 ps
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered

The rule report of the final layout is that of the base, line for line::

    clock nets        1623: 251 trunks, 1372 leaf nets

    layer     trunk wire (um)  pin access (um)   leaf wire (um)
    M6                 4023.2              0.0            785.6
    M7                 4237.0              0.0            438.3

    pass  trunk wire on M6 and M7    8260.2 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 47455 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0

The project's clock check times the layout tool's own extraction. Its
insertion and skew are those of the base at every corner, and in
``func_1100`` at SS it reads -8.7 ps of setup slack, where
the sign-off reads +5.1 ps. That difference is listed in the pending list
with the hand-off models' minimum period (section 7).

The clock power by level, from the grade's power analysis and the base's
clock cells (``make eco-power``), is 10.16 mW, of which the 1,155 gates take 1.66 mW, against 9.24 and 1.51 mW at 1.0 GHz at TT at 909 ps.

7. Hand-off
===========

``make handoff`` built the views below from the final layout into
``build/handoff``, in about 3 minutes, and ended with exit status 0. The
abstract check compared 2,548 pins with the DEF and found no difference,
and the model check compared 54 figures of 27 ports of the SS Liberty view
with flat timing, with a worst difference of 0.65 ps against 2.00 ps. The
model headers give an insertion of 302.0 ps for ``clk`` at SS and a mean
arrival at its registers of 272.3 ps, as in release 1.2. ``make pin-order``
wrote the pin order of this run, which differs from that of release 1.2 in
the run's name alone. The layout picture, drawn again from the final
layout, equals release 1.2's byte for byte, since a flavour swap changes no
shape that it draws, and ``make swap-picture`` drew the swapped cells over
the floorplan.

=====================================  ==========================================
View                                   Files
=====================================  ==========================================
routed database, DEF, GDS              ``ipf.odb``, ``ipf.def``, ``ipf.gds``
abstract                               ``ipf.lef``
timing models                          ``ipf_SS.lib``, ``ipf_TT.lib``, ``ipf_FF.lib``
netlist and scan chains                ``ipf.v``, ``ipf_scan_chains.txt``
parasitics                             ``ipf_SS.spef``, ``ipf_TT.spef``, ``ipf_FF.spef``
constraints                            ``ipf_func.sdc``, ``ipf_shift.sdc``,
                                       ``ipf_func_1100.sdc``
rule report and checks                 ``rules.rpt``, ``abstract_check.rpt``, ``model_check.rpt``
=====================================  ==========================================

The timing models come from the layout tool's own extraction, like the
SPEF, and the SS model's minimum period is 917.7 ps, over the grade's
909 ps. In that extraction the final layout needs 8.7 ps more at SS than the
sign-off's extraction gives it. This stands in the pending list
(``grade_models``). Models written the same way from the base layout differ
from these in one port's arcs, ``bus_out[26]``, and in the minimum period
(934.2 ps).

8. Release 1.2 against release 1.3
==================================

The table below compares the two releases. Release 1.2's figures are those
of the base's sign-off in this run, which equal run release-1.2's, and
release 1.3's those of the grade's sign-off of the final layout. Power is
the sign-off command's analysis at TT with the workload's activity at the
period named. No endpoint fails in either, so every TNS is 0.

======================================  ==================  ==================
Figure                                  Release 1.2         Release 1.3
======================================  ==================  ==================
setup WNS at SS, ``func``               +71.6 ps            +96.1 ps
setup WNS at FF, ``func``               +243.7 ps           +242.8 ps
setup WNS at SS, ``func_1100``          -19.5 ps (grade-1)  +5.1 ps
setup WNS at FF, ``func_1100``          \-                  +201.8 ps
setup WNS at SS / FF, ``shift``         +936.2 / +970.2 ps  +936.2 / +970.2 ps
hold WNS at SS, every mode              +21.9 ps            +21.9 ps
hold WNS at FF, every mode              +1.7 ps             +1.7 ps
TNS, every mode and corner              0                   0
SLVT cells                              2,666 (2.9%)        2,791 (3.0%)
logic power at TT                       24.52 mW, 1,000 ps  26.93 mW, 909 ps
clock power at TT                       9.25 mW, 1,000 ps   10.17 mW, 909 ps
leakage power at TT                     1.7248 mW           1.7262 mW
total power at TT                       82.44 mW, 1,000 ps  88.05 mW, 909 ps
worst IR drop (VDD / VSS)               0.79% / 0.88%       0.85% / 0.93%
DRC violations                          0                   0
cells placed                            92,907              92,907
standard-cell area                      15,955.0 um2        15,955.0 um2
======================================  ==================  ==================

The swaps added 1.4 uW of leakage at TT. The logic power at 909 ps is
26.93 mW against 24.52 x 1,000 / 909 = 26.97 mW expected from the period
alone, so the SLVT cells' higher internal energy did not show at this
scale.

9. Not checked
==============

The final layout's power at 1.0 GHz was not measured, since the grade's
sign-off measures power in ``func_1100`` alone. The hand-off views were not
written from a layout that meets 909 ps in the layout tool's extraction
(record eco-1, run F). The ECO's order of endpoints and cells was not
varied.
