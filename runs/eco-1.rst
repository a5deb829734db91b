.. =============================================================================
.. eco-1.rst : flavour-swap attempts for the 1,100 MHz grade
.. =============================================================================

=====================================================
eco-1 : flavour-swap attempts for the 1,100 MHz grade
=====================================================

1. Runs
=======

The ECO of the 1,100 MHz grade (``flow/eco_swap.tcl``, specification,
section 17.2) was run five times on the routed database of run release-1.2
(commit d6b21c7), in the build folder of that run, while the script was
written. Each run loaded the design once and took 13 to 40 seconds on three
or four CPUs. The runs differ in the parasitics that they read and in the
phases that they ran, as given below. Run E is the ECO as committed (commit
5f88684), and the sign-off command judged its layout in full. Run F, on run
E's database, is described in section 5. Run E's layout is byte for byte
the final layout of run release-1.3. Run grade-1 had measured the layout before any swap (37 endpoints
failing at SS in ``func_1100``, WNS -19.46 ps with the sign-off's
extraction).

===  ================================  ==============  ======  ======  ===========  =========
Run  Parasitics                        Phases          Swaps   Flops   Left below   Setup WNS
                                                                       zero         (own view)
===  ================================  ==============  ======  ======  ===========  =========
A    flow's extraction                 combinational   226     0       5            -7.70 ps
B    flow's extraction                 both, 20        422     48      0            +4.02 ps
                                       rounds
C    flow's extraction                 both, 40        445     \-      0            +5.29 ps
                                       rounds
D    sign-off's extraction             combinational   79      0       2            -0.97 ps
E    sign-off's extraction             both            125     14      0            +5.02 ps
===  ================================  ==============  ======  ======  ===========  =========

Hold at FF stayed at its value before the ECO in every run and every mode
(+3.42 ps with the flow's extraction, +1.77 ps with the sign-off's), and no
swap was refused for hold. Every refusal was of a cell that is not LVT.

2. Gate enables of the duplicate filter
=======================================

Swaps of combinational cells alone left the enables of the copies of the
duplicate filter's gate of entry 10 below the margin in runs A and D. Their
paths start at the ``out_addr_q`` registers of the replay engines, which
drive 11 fF at a slew of about 146 ps at SS, and run through 18 data cells,
16 of them SLVT already. Run D's first phase ended as follows::

    round  combinational  4  failing  4  setup_wns  -0.97
    round  combinational  4  no_swap

The second phase swaps the launching registers. Each gate enable is fed by
the output address bits of several engines, so each flop swap exposes the
next register's path, and the phase took sixteen rounds in run E, with one
endpoint left below the margin from its fourth round on::

    round  flops  1  failing  4  setup_wns  -0.97
    round  flops  2  failing  3  setup_wns  1.36
    round  flops  4  failing  1  setup_wns  3.14
    round  flops  16  failing  0  setup_wns  5.02

Run E swapped 125 cells: 111 logic cells (38 AO32x1, 30 AO221x1, 4 XOR2x2,
4 INVx1 and 35 others) and 14 SDFHx1 flops.

3. Parasitics
=============

The flow's own extraction gives vias no resistance, and at 909 ps it made
254 endpoints fail against the 37 of the sign-off's extraction (run
grade-1, section 6), so runs A to C swapped more than three times as many
cells as run E for the same result. Hold in the flow's view is optimistic,
+3.42 ps where the sign-off reads +1.74 ps on the tightest endpoint, so a
floor judged in that view could end below release 1.2's +1.7 ps. The ECO
therefore reads the extraction that the base's sign-off made, which
describes the ECO's layout exactly, since no wire changes (design review,
case 58).

4. Sign-off of run E
====================

The sign-off command judged run E's layout with the configuration of commit
5f88684, on CPUs 0 to 7 with four jobs, in 61 minutes up to the checks of
the constraints. Every check passed but the crossings, whose reset entry
named mode ``func`` only::

    FAIL  crossings    4 of 5 items passed, 194 s
            fail unlisted/func_1100: 2 crossings with no [[crossing]] entry: rst_axi_n (asynchronous)
            to u_axi_reset_sync.stage1_q (clk), rst_n (asynchronous) to u_reset_sync.stage1_q (clk).

The entry now names ``func_1100`` as well. The frozen check passed its 26
items. In the sign-off's timing the worst setup slack at SS is +5.08 ps in
``func_1100`` (the ECO's own view +5.02 ps) and +96.1 ps in ``func``, and
the worst hold slack at FF is +1.74 ps in every mode, as before the ECO.

5. Both extractions
===================

The project's clock check and the hand-off views time the layout tool's own
extraction, in which run E's layout reads -8.71 ps at SS in ``func_1100``,
and the timing models of the hand-off give a minimum period of 917.7 ps at
SS. Run F started from run E's database with the layout tool's extraction
and the same script and settings::

    start  setup_grade  setup_wns  -8.71
    round  flops  23  failing  0  setup_wns  5.05
    end  swaps  267  unmet  0  setup_wns  5.05  hold_wns_grade  3.42  hold_wns_func  3.42  hold_wns_shift  3.42

It swapped 267 more cells, 30 of them flops. Timed afterwards with the
sign-off's extraction by the path class report, the layout has +7.10 ps at
SS in ``func_1100`` and +1.77 ps of hold at FF in ``func`` and ``shift``.
Run F was not signed off or released, and the hand-off models' minimum
period stays open in the pending list.

6. Not checked
==============

Runs A to D and F were not signed off. The rounds' order of endpoints and of cells
was not varied, so a smaller set of swaps may exist.
