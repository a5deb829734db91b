.. =============================================================================
.. signoff-6.rst : first whole sign-off of release 1.1
.. =============================================================================

=====================================================
signoff-6 : release 1.1 failed the RTL comparison
=====================================================

1. Run
======

A fresh clone of commit 9dc1995, the RTL freeze of release 1.1 with its new
outline, ran ``make signoff`` on CPUs 0 to 7 with eight threads for synthesis
and layout. Synthesis to GDS took 3 minutes, the sign-off command 47 and the
project's scripts 4. The target ended with exit status 2, on the sign-off
command's verdict alone.

2. Sign-off
===========

Every check but one passed::

    PASS  equiv        6 of 6 items passed, 371 s
    ERROR rtl          0 of 1 items passed, 669 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/ipf_pkg.sv:47: ERROR: syntax error, unexpected TOK_ID
    PASS  mutants      2 of 2 items passed, 2639 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF FAIL ipf (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command's RTL reader maps memories to flops, and it read each register
array whose entries load from gates of their own as a memory with a write
port on every gate's clock, which it could not map: 28 arrays, from the
engine windows to the event counters. Its fallback reader takes no
SystemVerilog package. Declared as packed vectors, the arrays are plain
registers to the reader (commit d06c046), and synthesis gives the same
71,532 cells. The previous release's reference holds them as words, so the
release equivalence proof now renames their flops as bits of those words
before the checker pairs them, and passes.

The goals include the outline of the freeze and the logic power target.
Setup slack was +40.1 ps at SS, hold slack +6.9 ps at FF, the static drop
0.87%, and the mutation check caught 29 of 30 mutants and 18 of 20 in
control logic. Logic power was 21.1 mW at TT (79.0 mW less 57.9 mW of
macros).

3. Project scripts
==================

Every project script passed::

    pass  trunk wire on M6 and M7    20204.4 um, 0.0 um on other layers beyond pin access
    pass  SLVT share of the cells                        1.3 % (1274 of 100328, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.7 % in the frozen core (at most 52.5, 51.7 at RTL freeze)
    pass  clk      skew        48.4 ps  (limit 80, 23369 clock pins)
    pass  clk      insertion  338.2 ps  (limit 350, least 289.8 ps)
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    routed     2.6 s  XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    [INFO FLW-0931] gate report: 411 gates, worst enable slack 54.434692 ps

The root trunk and the 912 other trunks kept their rule and stayed on M6 and
M7, routed ahead of the signal nets. Insertion at SS rose from 305.5 ps in
release-1.0 to 338.2 ps, with most registers now reached through a gate, and
is 11.8 ps inside its limit.

4. Not run
==========

Nothing was skipped. The testbench's ``read_table`` and ``line_wait`` runs
entered the coverage and mutation checks as the configuration's extra bench.
