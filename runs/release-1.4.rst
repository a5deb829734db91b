.. =============================================================================
.. release-1.4.rst : sign-off of release 1.4 from a fresh clone
.. =============================================================================

=======================================================
release-1.4: sign-off of release 1.4 from a fresh clone
=======================================================

1. Run
======

Run release-1.4 is ``make signoff PLACE_THREADS=8 SYNTH_THREADS=8
PLACE_CPUS=0-7 SYNTH_CPUS=0-7`` on a fresh clone of commit 5600a0d with an
empty build folder, then ``make handoff``, ``make eco-picture``, ``make
hold-picture`` and ``make pin-order`` on the same build. ``make signoff``
exited 0 after 151 minutes: the base's sign-off ran in 75 minutes, and the
grade's ECO and sign-off beside it in 145. ``make handoff`` exited 0 after 3
minutes. ``runs/signoff.csv`` is from the run's ``--record``.

The first release run, on commit 47d863c, was stopped after the base's
sign-off gave two failures. Its equivalence and RTL checks found one
register (``u_cache_port.wdata_q[503]``) and three SRAM inputs whose logic
differed from the synthesized netlist. The scan restitch had moved the
input of the buffer that drove ``scan_out[10]``, but repair had made that
buffer the driver of a functional net as well. The restitch now moves the
port itself. Its electrical check found six scan enable pins at up to
324.3 ps against 320 ps at SS, and design repair at global routing now keeps
10% in hand. The sign-off's equivalence, RTL and electrical checks then
passed on a trial layout before this run.

2. Sign-off
===========

Both levels passed. The summaries are below.

::

    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipf_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       26 of 26 items passed, 368 s
    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed

The frozen check of the grade found 207 cells resized and none moved, added
or removed, and no net rerouted. Every project script of ``make signoff``
passed on both layouts: the rule report, the clock check at three corners in
``func`` and ``shift`` (and ``func_1100`` on the grade's layout) with its
hold floor of +5.0 ps at FF, the gate copy, cell, and floorplan and scan
checks, the scan shift of all 16 chains (``SCAN PASS: 16 chains, 4398
cycles``), the four-state reset runs, the proof against release 1.0's RTL
(``Verdict: EQUIVALENT``), the clock gate reports, the power report, the
clock stages and the clock power by level.

The rule report of the final layout reads:

::

    pass  trunk wire on M6 and M7    8258.0 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 47455 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0

3. Worst paths
==============

The worst path of each mode and corner in the grade's sign-off
(``scripts/worst_paths.py --modes func shift func_1100``) is given below.
The base's differ in ``func`` at SS only, +57.0 ps on the replay engine's
``out_addr_q[57]`` from ``head_q[3]`` of engine 5.

=========  ======  =====  ========  ===================================  =========================================
Mode       Corner  Check  Slack     Start                                End
=========  ======  =====  ========  ===================================  =========================================
func       SS      setup  +94.7     ``bus_stage2_q[32]``                 ``bus_out[32]``
func       SS      hold   +18.3     ``core3_miss_addr[27]``              core port 3 ``miss_addr_q[27]``
func       FF      setup  +227.5    ``bus_in[170]``                      ``bus_stage1_q[170]``
func       FF      hold   +5.6      ``u_axi_slave.aw_held_q``            prefetch queue 3 ``prefetch_valid_q`` SI
shift      SS      hold   +18.0     ``core3_miss_addr[27]``              core port 3 ``miss_addr_q[27]``
shift      FF      hold   +6.3      core port 1 ``miss_addr_q[30]``      engine 3 ``line_q[5][23]``
func_1100  SS      setup  +5.6      core port 0 ``miss_addr_q[44]``      engine 0 ``line_next_q[2]``
func_1100  FF      hold   +5.6      ``u_axi_slave.aw_held_q``            prefetch queue 3 ``prefetch_valid_q`` SI
=========  ======  =====  ========  ===================================  =========================================

The write buffer SRAM's ``wd_in[247]``, +1.7 ps in release 1.3, is no
longer the worst hold endpoint at FF. The tightest hold is a scan link from
an ``axi_clk`` register to a ``clk`` register, as in run hold-3.

4. Hold cells
=============

``make hold-picture`` traced the 4,594 hold cells of the final layout to
the pins that they end at (``doc/hold_cells.png``). Every one is HB4xp67.

=====================  ===============  ==================  ===============
Class                  Clock tree step  Global routing      All
=====================  ===============  ==================  ===============
scan inputs only       178              157                 335
SRAM inputs only       862              222                 1,084
other data             2,175            1,000               3,175
all                    3,215            1,379               4,594
=====================  ===============  ==================  ===============

The area is 4,594 x 0.1021 = 469.0 um2. An SRAM endpoint took 1.03 cells
and a data endpoint 1.34.

5. The grade
============

The ECO made 207 swaps, all of combinational cells, against release 1.3's
125, from -34.09 ps at SS in ``func_1100`` to +5.02 ps in its own timer, in
ten rounds. It refused 228 cells that are not LVT and one port buffer held
by dont-touch. The base's register setup at SS is lower than release 1.3's
(+57.0 ps against +71.6 ps), since setup repair, no longer called together
with hold repair, made fewer threshold swaps, so the grade needed more
swaps. SLVT is 2.5% of the base's cells and 2.7% of the grade's.

6. Release 1.3 against release 1.4
==================================

The table compares the sign-off figures of runs release-1.3 and
release-1.4, with power at TT from the workload's activity, the grade's at
909 ps. Every setup and hold figure is positive, so every TNS is 0.

=========================================  ==================  ==================
Figure                                     Release 1.3         Release 1.4
=========================================  ==================  ==================
setup SS / TT / FF, ``func`` (base)        +71.6 / +191.6 /    +57.0 / +184.0 /
                                           +243.7 ps           +227.5 ps
setup SS / TT / FF, ``func`` (grade)       +96.1 / +199.6 /    +94.7 / +184.0 /
                                           +242.8 ps           +227.5 ps
setup SS / TT / FF, ``func_1100``          +5.1 / +158.6 /     +5.6 / +143.0 /
                                           +201.8 ps           +186.6 ps
setup SS, ``shift``                        +936.2 ps           +939.9 ps
hold SS / TT / FF, ``func``                +21.9 / +13.6 /     +18.3 / +13.7 /
                                           +1.7 ps             +5.6 ps
hold SS / TT / FF, ``shift``               +21.9 / +13.6 /     +18.0 / +13.7 /
                                           +1.7 ps             +6.3 ps
hold SS / TT / FF, ``func_1100``           +21.9 / +13.6 /     +18.3 / +13.7 /
                                           +1.7 ps             +5.6 ps
hold cells, area                           12,253, 996.1 um2   4,594, 469.0 um2
scan-only hold cells                       6,149               335
placed cells                               92,907              85,280
standard-cell area                         15,955.0 um2        15,431.1 um2
leakage, base / grade                      1.7248 / 1.7262 mW  1.7054 / 1.7075 mW
logic power, 1.0 GHz / grade               24.52 / 26.93 mW    24.29 / 26.68 mW
clock power (sign-off), 1.0 GHz / grade    9.25 / 10.17 mW     9.27 / 10.19 mW
clock power (``make clock-power``)         9.24 mW             9.265 mW
worst IR drop, 1.0 GHz / grade             0.88% / 0.93%       0.88% / 0.93%
``clk`` insertion and skew, SS             317.0 / 45.2 ps     318.7 / 47.1 ps
DRC                                        0                   0
scan chains                                16, 1,465 and       16, 1,465 and
                                           1,466 flops         1,466 flops
grade's swaps                              125                 207
=========================================  ==================  ==================

Release 1.3's insertion and skew are the clock check's on the sign-off's
extraction (run release-1.3.1). Every target of the specification, section
18.8, is met: hold cells 4,594 (at most 6,000), of them 335 scan-only (at
most 1,000), 469.0 um2 (at most 498.0); hold at FF at least +5.6 ps in every
mode at both levels; standard-cell area and leakage below release 1.3's;
logic power 24.29 mW (at most 25.42) and 26.68 mW at the grade (at most
28.6); clock power 9.265 mW by ``make clock-power`` (at most 10.14); insertion
318.7 ps and skew 47.1 ps at SS (at most 320 and 50); SLVT 2.7%.

The insertion target keeps 1.3 ps, the narrowest margin of the release. The
tree is built as release 1.3's, and the cause of the 1.7 ps over release
1.3.1's reading was not traced.

7. Hand-off
===========

``make handoff`` built every view from the grade's layout, and its three
checks passed: the abstract's 2,548 pins with no difference, the SS model
within 0.74 ps of flat timing over 54 figures, and the SS models' minimum
period of 904.0 ps in ``func`` and ``func_1100`` against 1,000 and 909 ps.
The pin order generated from the final layout equals release 1.3's but for
the run's name, and the layout picture was drawn again from the grade's
layout.

8. Not run
==========

The hold error of the estimates was not measured again on this layout, and
the margins stay those derived from release 1.3's base. ``make
grade-report`` was not run on this build.
