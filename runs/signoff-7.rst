.. =============================================================================
.. signoff-7.rst : first sign-off of the designed clock distribution
.. =============================================================================

=================================================
signoff-7 : first sign-off of release 1.2's clock
=================================================

1. Run
======

A fresh clone of commit 1bddfb7 ran ``make signoff`` on CPUs 0 to 7 with
eight threads, from synthesis to GDS and through the sign-off command and
every project script. It took 71 minutes. The layout is that of run 17 of
clock-3, rebuilt from the checkout.

2. Result
=========

The sign-off command failed two checks and passed the other 26::

    FAIL  electrical   11 of 13 items passed, 812 s
            fail slew/func/SS: 12 pins over; worst u_replay.u_read_arbiter.read_engine_q[2]$_DFF_P_/SE 0.3363 ns (at most 0.32), u_replay.u_read_arbiter.read_pointer_q[0]$_DFF_P_/SE 0.3361 ns (at most 0.32)
    FAIL  clocks       11 of 13 items passed, 3542 s
            fail slew/func/TT: 82.778 ps (at most 60), core_slot[2].u_line_assembly.line_slot[1].record_slot[3].slot_q[28]$_DFF_P_/CLK; 2928 of 23461 pins over
    SIGNOFF FAIL ipf (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project script passed: the rule report (8,220.7 um of trunk, all on M6
and M7), the cell and outline checks, the clock check at three corners with
the targets at SS (insertion 313.1 ps, skew 41.6 ps), the scan shift of 16
chains, the four-state reset simulation, the release equivalence proof, the
gate reports (worst enable slack +51.0 ps after the tree, 943 gates) and the
gate copy check. The setup slack was +99.7 ps at SS and the hold slack +6.7
ps at FF, and the logic power 25.6 mW against the goal of 26.0 mW.

The worst paths of each mode at SS and FF, from the sign-off command's
reports (``scripts/worst_paths.py``), were::

    =====  ======  =====  ========  ==========  ===========================================================================  ===========================================================================
    mode   corner  check  slack_ps  group       startpoint                                                                   endpoint
    =====  ======  =====  ========  ==========  ===========================================================================  ===========================================================================
    func   SS      setup     +99.7  clk         u_bus_stages.bus_stage2_q[55]$_DFF_P_                                        bus_out[55]
    func   SS      hold      +17.5  clk         u_replay.core_slot[3].u_miss_control.event_miss_dropped$_DFF_P_              u_replay.engine_slot[6].u_engine.current_pointer_q[18]$_DFF_P_
    func   FF      setup    +230.5  clk         u_bus_stages.bus_stage2_q[47]$_DFF_P_                                        bus_out[47]
    func   FF      hold       +6.7  clk         core_slot[3].u_line_assembly.line_slot[0].record_slot[2].slot_q[49]$_DFF_P_  core_slot[0].u_line_assembly.line_slot[1].record_slot[0].slot_q[64]$_DFF_P_
    shift  SS      setup    +940.1  path delay  rst_n                                                                        u_reset_sync.stage1_q$_DFF_P_
    shift  SS      hold      +17.5  clk         u_replay.core_slot[3].u_miss_control.event_miss_dropped$_DFF_P_              u_replay.engine_slot[6].u_engine.current_pointer_q[18]$_DFF_P_
    shift  FF      setup    +972.0  path delay  rst_n                                                                        u_reset_sync.stage1_q$_DFF_P_
    shift  FF      hold       +6.7  clk         core_slot[3].u_line_assembly.line_slot[0].record_slot[2].slot_q[49]$_DFF_P_  core_slot[0].u_line_assembly.line_slot[1].record_slot[0].slot_q[64]$_DFF_P_
    =====  ======  =====  ========  ==========  ===========================================================================  ===========================================================================

The setup figure is no longer the +64.5 ps of releases 1.0 and 1.1, which
came from an SRAM-to-SRAM path (record signoff-8, section 5). Here the worst
path is the response bus's output ``bus_out[55]`` from its second stage.

3. Cause and fix
================

The sign-off command holds every clock pin to 60 ps of slew at TT on ASAP7.
The gate copies drive their flops directly, up to 66 flops within a span of
40 um, and an ICGx5 with that load gave up to 82.8 ps at TT on 2,928 pins.
Release 1.1 met the limit because its tree builder put buffers below most
gates. A copy now drives at most 36 flops within 32 um (specification,
section 14.5). A trial of that rule on the same placement gave 61.4 ps at
the divider's clock pin as the worst, by the project's own reading at TT,
which reads 4 ps above the sign-off's, and every register pin below 60 ps.
The divider's buffer stood beside the driver of its distribution net and
drove 167 um of wire to the divider, so a second buffer now stands beside
the divider.

The twelve scan enable pins over 320 ps sit in the read arbiter, on the
scan enable net, which the gate copies load with their test enables after
placement's repair of slew and capacitance. The clock tree step now repairs
slew and capacitance again before it repairs timing.

4. Not checked
==============

The hand-off was not built from this run, and its figures do not stand for
a release. The clock power was 10.16 mW at TT, against the project's target
of 7.0 mW.
