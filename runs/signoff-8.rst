.. =============================================================================
.. signoff-8.rst : sign-off of the designed clock distribution
.. =============================================================================

=======================================================
signoff-8 : designed clock distribution, not signed off
=======================================================

1. Run
======

A fresh clone of commit f260de9 ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout. It rebuilt every stage from the RTL
of release 1.1 to GDS with the clock distribution of section 14.5 of the
specification, and ran the sign-off command and the project's scripts. The
placement is release 1.1's. The clock tree copied 236 of the 411 clock gates
into 1,086, so that the block has 1,261, and no copy drives more than 36
flops.

2. Sign-off
===========

The sign-off command gave, among its lines::

    PASS  electrical   13 of 13 items passed, 789 s
    PASS  slack        36 of 36 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 3639 s
    PASS  clocks       13 of 13 items passed, 3876 s
    FAIL  goals        15 of 16 items passed, 0 s
            fail logic_power_mw: 26.69 (at most 26)
    SIGNOFF FAIL ipf (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock pin slew at TT and the scan enable slew of run signoff-7 now
pass. The sign-off's figures were setup +53.0 ps and hold +5.2 ps, total
power 84.6 mW at TT, logic power 26.69 mW and cell area 16,249 um2. The sign-off
command took 65 minutes. ``make signoff`` ended with exit status 2, from the
goal and from the clock check's insertion target. The figures that the run
wrote to ``runs/signoff.csv`` in its clone were not taken into the
repository, which keeps those of run release-1.1.

3. Project scripts
==================

The clock check at SS, TT and FF (arrivals without derates, extracted
parasitics, run signoff-8) gave the figures below. Insertion at SS is 0.5 ps
over the project's target of 320 ps, and the check fails there.

======  ============================  ============================  =================
Corner  clk insertion / least / skew  axi_clk insertion / skew      own hold wns
======  ============================  ============================  =================
SS      320.5 / 282.9 / 37.6 ps       311.0 / 9.3 ps                +19.6 ps
TT      245.9 / 213.1 / 32.8 ps       228.5 / 6.5 ps                +14.2 ps
FF      204.6 / 174.2 / 30.4 ps       182.8 / 5.3 ps                +7.0 ps
======  ============================  ============================  =================

The other project scripts gave::

    pass  trunk wire on M6 and M7    9378.8 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 47455 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0
    pass  SLVT share of the cells                        2.3 % (2239 of 95691, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.7 % in the frozen core (at most 52.5, 51.7 at RTL freeze)
    clock gates 411 before the tree, 1261 after, 236 copied into 1086
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    routed     2.7 s  XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered

The proof that the RTL equals release 1.0's at the ports passed, and the
gate report after the tree gave a worst enable slack of +54.7 ps at SS over
the 1,261 gates (+98.5 ps at placement, 411 gates, leads modelled). The
gate copy check passed: every copy takes its original's test enable,
and the copies of each gate clock exactly its flops of the placed design.
The same check failed, as it must, on a copy of run 17's final DEF in which
one flop of engine 3's line register was moved to a copy of engine 2's line
gate (record clock-3)::

    MISS  u_replay.engine_slot[2].u_engine.u_line_gate.u_cell: its copies clock 1 flops of another group, such as u_replay.engine_slot[3].u_engine.line_q[0][16]$_DFF_P_
    MISS  u_replay.engine_slot[3].u_engine.u_line_gate.u_cell: 1 of its flops left its copies, such as u_replay.engine_slot[3].u_engine.line_q[0][16]$_DFF_P_

The clock check's new targets failed, as they must, on the layout of run
release-1.1 (``MISS clk skew 57.2 ps (target 50)``, ``MISS clk insertion
348.3 ps (target 320)``). The 12 SRAMs arrive 0.8 to 16.5 ps before the
latest register at SS, inside the registers' range.

The worst clock pin slew at TT, read by the project at the clock check's
settings, is 49.8 ps, below the sign-off's 60 ps. The clock power at TT is
11.37 mW (1.55 mW in the 1,261 gates), against 6.09 mW in release 1.1 and the
project's target of 7.0 mW, and the logic power 26.69 mW against the goal of
26.0 mW. The hold repair placed 14,655 hold buffers, against 18,783 in
release 1.1 (run clock-1). The fall was not traced to its paths.

4. Cause
========

Copies of up to 36 flops within 32 um keep the gates' clock pins under the
sign-off's slew of 60 ps at TT, which copies of up to 66 flops broke in run
signoff-7, but they add 318 gates against signoff-7, each a latch that
toggles with the clock, and deepen the local trees by about 7 ps. The logic
power rose by 1.1 mW against signoff-7 and passed its goal, and the
insertion its target, by that much. Every tree of the trials that drew less
clock power missed the skew target (run clock-3). The remedies left are a
stronger gate cell for the copies (the kit has ICGx8DC), which would let each
copy drive more flops within the slew, and a buffer level below the largest
gates only, as in release 1.1, whose lead the tree builder balances. Neither
was tried.

5. Worst paths and what bounds the setup slack
==============================================

The worst paths of each mode at SS and FF, from the sign-off command's
reports (``scripts/worst_paths.py``), were::

    =====  ======  =====  ========  ==========  ==================================================================  ===========================================================
    mode   corner  check  slack_ps  group       startpoint                                                          endpoint
    =====  ======  =====  ========  ==========  ==================================================================  ===========================================================
    func   SS      setup     +53.0  clk         u_replay.engine_slot[5].u_engine.head_q[3]$_DFFE_PP_                u_replay.engine_slot[5].u_engine.out_addr_q[57]$_DFF_P_
    func   SS      hold      +20.4  clk         u_replay.core_slot[0].u_prefetch_queue.prefetch_addr_q[56]$_DFF_P_  u_replay.core_slot[0].u_prefetch_queue.entry_q[217]$_DFF_P_
    func   FF      setup    +227.6  clk         u_bus_stages.bus_stage2_q[55]$_DFF_P_                               bus_out[55]
    func   FF      hold       +5.2  clk         u_replay.u_line_cache.pointer_q2[2]$_DFF_P_                         u_replay.u_line_cache.u_line_cache_ram0.u_macro
    shift  SS      setup    +940.6  path delay  rst_n                                                               u_reset_sync.stage1_q$_DFF_P_
    shift  SS      hold      +20.4  clk         u_replay.core_slot[0].u_prefetch_queue.prefetch_addr_q[56]$_DFF_P_  u_replay.core_slot[0].u_prefetch_queue.entry_q[217]$_DFF_P_
    shift  FF      setup    +971.0  path delay  rst_axi_n                                                           u_axi_reset_sync.stage1_q$_DFF_P_
    shift  FF      hold       +5.2  clk         u_replay.u_line_cache.pointer_q2[2]$_DFF_P_                         u_replay.u_line_cache.u_line_cache_ram0.u_macro
    =====  ======  =====  ========  ==========  ==================================================================  ===========================================================

The setup slack of runs signoff-5, release-1.0 and release-1.1 was +64.5 ps
in each, equal to 0.001 ps. In run release-1.1 it is the slack of an
SRAM-to-SRAM path in mode ``func`` at SS, from read data ``rd_out[21]`` of
index bank 4 to address pin ``addr_in[0]`` of line cache SRAM 1, through 19
cells and no port budget. The report of run release-1.1 gives (ns)::

                   0.0817    0.0030    0.3652 ^ u_replay.u_index_table.u_index_bank4.u_macro/clk (fakeram7_256x34)
    1    4.0910    0.0086    0.2398    0.6050 v u_replay.u_index_table.u_index_bank4.u_macro/rd_out[21] (fakeram7_256x34)
                   0.0195    0.0006    1.1776 v u_replay.u_line_cache.u_line_cache_ram1.u_macro/addr_in[0] (fakeram7_64x256)
                   0.0817    0.0028    1.3134 ^ u_replay.u_line_cache.u_line_cache_ram1.u_macro/clk (fakeram7_64x256)
                            -0.0300    1.2834   clock uncertainty
                             0.0086    1.2921   clock reconvergence pessimism
                            -0.0500    1.2421   library setup time
                                       0.0645   slack (MET)

Its terms are given below in ps, with the path of run signoff-6, the same
netlist in the same outline, from index bank 5 to ``addr_in[1]`` of the same
SRAM.

=========================================  ===========  =========
Term (ps)                                  release-1.1  signoff-6
=========================================  ===========  =========
period                                     +1000.0      +1000.0
setup uncertainty                          -30.0        -30.0
SRAM setup time                            -50.0        -50.0
SRAM clock to read data                    -239.8       -239.8
capture clock at the line cache SRAM       +313.4       +289.2
launch clock at the index bank             -365.2       -351.6
common path credit                         +8.6         +10.0
logic and wires, read data to address      -572.6       -573.6
slack                                      +64.5        +54.2
=========================================  ===========  =========

Only the first four terms are fixed: the period and uncertainty of the
constraints and the constant clock-to-output (218 ps, derated by 1.10) and
setup time (50 ps) of the typical-only SRAM views, 680.2 ps in both runs.
The others come from placement, routing and the clock tree, and moved the
path by 10.3 ps between two layouts of one netlist, so no term of the
constraints holds the figure. Runs signoff-5 and release-1.0 have the same
cell count, cell area and utilization and differ by one rerouted clock
trunk, so their equal figure is expected. That release 1.1 gave the same
0.064459 ns as release 1.0 could not be explained from the reports of
release 1.1, and those of release 1.0 were not kept. In release 1.1 the
SRAM clocks set the insertion (run clock-1): the index bank launched 51.8 ps
after the line cache SRAM captured. With the designed distribution the SRAMs
stand inside the registers' range, the path gains that lead, and the worst
setup path lies in replay engine 5, from ``head_q[3]`` to ``out_addr_q[57]``,
at +53.0 ps, a register-to-register path of the engine's match. In run signoff-7 it was the response bus's output ``bus_out[55]``.

6. Not checked
==============

The hand-off views were not built from this run, since it is not signed
off. The pin order and the pictures were not redrawn. Release 1.1 (commit
ac23de4, run release-1.1) stays the signed-off release.
