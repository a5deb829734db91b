.. =============================================================================
.. release-1.5.rst : sign-off of release 1.5 from a fresh clone
.. =============================================================================

=======================================================
release-1.5: sign-off of release 1.5 from a fresh clone
=======================================================

1. Run
======

Run release-1.5 is ``make signoff PLACE_THREADS=8 SYNTH_THREADS=8
PLACE_CPUS=0-7 SYNTH_CPUS=0-7 COMPACT_CPUS=8-14`` on a fresh clone of commit
c6142c9 with an empty build folder, then ``make handoff``, and ``make
congestion``, ``make hold-picture`` and ``make pin-order`` with
``LEVEL=ipf_compact`` on the same build. ``make signoff`` exited 0 after 151 minutes. The three layouts reached their
GDS within 7 minutes of the start, the base's sign-off ran for 61 minutes,
the grade's ECO and sign-off beside it ended after 134 minutes, and the
derivative's sign-off ran for 76 minutes once the base's had ended.
``runs/signoff.csv`` is from the run's ``--record``.

The final DEFs of ``ipf`` and of the grade's ECO equal run release-1.4's byte
for byte, and the derivative's equals the fourth layout of record compact-1.

The first release run, on commit 52b77af, started the derivative's layout,
sign-off and own checks beside the base's sign-off and the grade's. With
three sign-offs side by side the machine ran out of its 48 GB, and the
kernel killed two openroad processes of about 10 GB and one Python process
of 8.8 GB:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1735 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 86 STEP 3042 ;;
   SIGNOFF FAIL ipf (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS ipf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's DEF was byte-equal to run release-1.4's, whose routing check
passed. The run was stopped before the grade's sign-off ended, and ``make
signoff`` now starts the derivative's sign-off when the base's ends, with
its layout still built beside the base's sign-off (commit c6142c9).

2. Sign-off
===========

The three levels passed. The summaries are below.

::

    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipf_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       26 of 26 items passed, 252 s
    SIGNOFF PASS ipf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's ECO swapped the same 207 cells as in run release-1.4, and
nothing was moved, added or removed. The derivative's goals passed with
these lines of its sign-off report.

.. code-block:: text

   logic_power_mw       23.888 (at most 25.19)
   die_area_um2         39629 (at most 39900)
   die_width_um         162.54 (at least 162.53, at most 162.55)
   die_height_um        243.81 (at least 243.8, at most 243.82)

Every project script of ``make signoff`` passed on each layout: the rule
report, the clock check at SS, TT and FF in each mode with its hold floor of
+5.0 ps at FF, the gate copy, cell, and floorplan and scan checks, the scan
shift of all 16 chains, the four-state reset simulation, the clock gate
reports, the power report, the clock stages and the clock power by level,
and on the base the proof that the RTL equals release 1.0's at the ports.
The derivative's run added the congestion report. Its rule report reads as
follows.

.. code-block:: text

   clock nets        1522: 222 trunks, 1300 leaf nets
   pass  trunk wire on M6 and M7    7939.3 um, 0.0 um on other layers beyond pin access
   pass  padding violations         0 (364 padded masters, 47442 padded cells)
   pass  signal shapes on mesh tracks 0
   pass  supply shapes on mesh tracks 0

3. Worst paths of the derivative
================================

The worst sign-off path of each mode, corner and check of ``ipf_compact``
is given below (``scripts/worst_paths.py --top ipf_compact``). The sign-off
captures output ports at the late reference register, and the clock check
at the early one, which reads +50.1 ps for ``bus_out[161]`` at SS.

=====  ======  =====  ========  ==========  =====================================================  ======================================================
mode   corner  check  slack_ps  group       startpoint                                             endpoint
=====  ======  =====  ========  ==========  =====================================================  ======================================================
func   SS      setup     +64.6  clk         u_bus_stages.bus_stage2_q[151]$_DFF_P_                 bus_out[151]
func   SS      hold      +15.2  clk         bus_in[258]                                            u_bus_stages.bus_stage1_q[258]$_DFF_P_
func   FF      setup    +148.5  clk         u_bus_stages.bus_stage2_q[161]$_DFF_P_                 bus_out[161]
func   FF      hold       +8.9  clk         u_replay.engine_slot[5].u_engine.line_q[3][5]$_DFF_P_  u_replay.engine_slot[7].u_engine.line_q[2][19]$_DFF_P_
shift  SS      setup    +949.6  path delay  rst_axi_n                                              u_axi_reset_sync.stage1_q$_DFF_P_
shift  SS      hold      +17.5  clk         bus_in[258]                                            u_bus_stages.bus_stage1_q[258]$_DFF_P_
shift  FF      setup    +975.5  path delay  rst_n                                                  u_reset_sync.stage1_q$_DFF_P_
shift  FF      hold       +8.9  clk         u_replay.engine_slot[5].u_engine.line_q[3][5]$_DFF_P_  u_replay.engine_slot[7].u_engine.line_q[2][19]$_DFF_P_
=====  ======  =====  ========  ==========  =====================================================  ======================================================

4. The two levels
=================

The table below sets ``ipf`` (run release-1.5, equal to release-1.4's
layout) against ``ipf_compact``, from ``scripts/level_table.py``. Slack is
the clock check's on the final extraction, which captures output ports at
the early reference register. Power is the sign-off's at TT with the
workload at 1.0 GHz. The hold cells are the final layout's HB4xp67 cells.

===============================  ==================  ==================
Figure                           ipf                 ipf_compact
===============================  ==================  ==================
sign-off                         PASS                PASS
die (um)                         174.960 x 262.440   162.540 x 243.810
die area (um2)                   45,916.5            39,628.9
core (um)                        172.800 x 259.200   160.380 x 240.570
utilization, netlist             51.7 %              60.0 %
utilization, placed              55.5 %              64.2 %
placed cells                     85,280              84,780
cell area (um2)                  15,431.1            15,350.3
SLVT share                       2.5 %               4.4 %
hold cells                       4,594               3,971
setup WNS / TNS, func, SS (ps)   +56.9 / 0.0         +50.1 / 0.0
hold WNS / TNS, func, SS (ps)    +18.1 / 0.0         +15.0 / 0.0
setup WNS / TNS, func, TT (ps)   +162.1 / 0.0        +99.7 / 0.0
hold WNS / TNS, func, TT (ps)    +13.8 / 0.0         +16.2 / 0.0
setup WNS / TNS, func, FF (ps)   +214.8 / 0.0        +137.4 / 0.0
hold WNS / TNS, func, FF (ps)    +5.7 / 0.0          +8.9 / 0.0
setup WNS / TNS, shift, SS (ps)  +939.9 / 0.0        +949.6 / 0.0
hold WNS / TNS, shift, SS (ps)   +20.7 / 0.0         +16.2 / 0.0
setup WNS / TNS, shift, TT (ps)  +960.7 / 0.0        +965.9 / 0.0
hold WNS / TNS, shift, TT (ps)   +13.8 / 0.0         +16.0 / 0.0
setup WNS / TNS, shift, FF (ps)  +972.1 / 0.0        +975.5 / 0.0
hold WNS / TNS, shift, FF (ps)   +6.3 / 0.0          +8.9 / 0.0
clk insertion / skew, SS (ps)    318.7 / 47.1        308.2 / 48.6
logic power, TT (mW)             24.29               23.89
clock power, TT (mW)             9.27                8.82
leakage, TT (mW)                 1.7054              1.7210
IR drop VDD / VSS                0.79 % / 0.88 %     0.56 % / 0.85 %
edges over adjusted capacity     1                   1
DRC                              0                   0
wire M1 (um)                     0                   0
wire M2 (um)                     122,571             113,123
wire M3 (um)                     220,687             226,952
wire M4 (um)                     239,784             219,581
wire M5 (um)                     236,852             236,073
wire M6 (um)                     157,475             152,193
wire M7 (um)                     136,495             140,237
wire, all (um)                   1,113,864           1,088,160
rule report                      clean               clean
scan chains, flops               16 of 1465 to 1466  16 of 1465 to 1466
===============================  ==================  ==================

The derivative's die is 13.7% smaller for 0.5% less cell area. Its 3,971
hold cells (405.4 um2) are 623 fewer than the base's: 354 end only at scan
inputs, 1,105 only at SRAM inputs and 2,512 at other data, against 335,
1,084 and 3,175. The data class's margins fell from 17.0 to 9.5 and 10.0 ps
(specification, section 19.5), and its shorter wires leave less hold to
repair. Setup at SS has 50.1 ps by the clock check, and insertion and skew
are 308.2 and 48.6 ps, which keeps 1.4 ps to the skew target.

5. Density, congestion and crossing
===================================

The placed standard-cell density in each column's x-range of the final
layouts is given below (``scripts/column_density.py``), cells over the
column's area less its macros and their halos. The derivative's columns lie
between 48.9% and 59.6%, against 42.3% to 57.7% on the base, whose
columns keep the planned ratio.

=========  ==================  ==================
Column     ``ipf``             ``ipf_compact``
=========  ==================  ==================
bands      64.09 um, 45.0 %    52.40 um, 57.3 %
index      21.86 um, 45.3 %    21.86 um, 53.9 %
line       11.65 um, 44.3 %    8.43 um, 48.9 %
sram       33.25 um, 57.7 %    33.25 um, 59.2 %
write      13.98 um, 48.8 %    24.33 um, 58.8 %
bus        13.98 um, 51.7 %    13.04 um, 59.6 %
cache      13.95 um, 42.3 %    7.04 um, 50.6 %
=========  ==================  ==================

Global routing of the derivative ended with one gcell edge over its
adjusted capacity, with free tracks left, as release 1.4's did, and no
overflow. The congestion map (``doc/congestion_compact.png``) has 273 gcells
at full horizontal use and 124 at full vertical use, none over, the fullest
in the bus column beside the south write buffer macro (146.5 um, 29.6 um).
Over the line cache pair, the cut at x = 100.4 um gives the supply and
demand below (``make congestion``), against the base's cut at x = 115.3 um
on run release-1.4's global routes.

=====  =========  =================  =================
Layer  Part       ``ipf``            ``ipf_compact``
                  supply / demand    supply / demand
=====  =========  =================  =================
M2     channel    510 / 99           414 / 85
M4     channel    465 / 172          375 / 152
M6     over ram0  548 / 226          548 / 212
M6     channel    262 / 102          211 / 82
M6     over ram1  548 / 310          549 / 322
=====  =========  =================  =================

836 nets cross the derivative's cut, 507 of them cache return nets, against
879 and 482 on the base. M6 over the lower macro is the fullest part at 59%
of its free tracks, 65% with the via pads to M8 taken out (63% on the base).

6. Hand-off
===========

``make handoff`` exited 0 after 4 minutes and built the views of both
outlines, ``ipf``'s from the grade's layout into ``build/handoff`` and the
derivative's from its own into ``build/compact/handoff``. The checks read
as follows.

=====================================  ===================  ===================
Check                                  ``ipf``              ``ipf_compact``
=====================================  ===================  ===================
abstract against the DEF               2,548 pins, 0 diff.  2,548 pins, 0 diff.
SS model against flat timing           0.74 ps, 0 missed    0.88 ps, 0 missed
SS model minimum period, ``func``      904.0 of 1,000 ps    928.3 of 1,000 ps
SS model minimum period, grade         904.0 of 909 ps      not built
=====================================  ===================  ===================

The base's SS model equals run release-1.4's byte for byte. The
derivative's pin order was generated from its final DEF
(``doc/pin_order_compact.rst``), and the base's, generated again from its
final DEF, equals the committed one.

7. Not run
==========

The derivative is timed at 1.0 GHz only, and no grade's ECO was run on it.
Its hold error was measured on its third layout of record compact-1, not on
this one. The derivative's skew at SS keeps 1.4 ps to its target of 50 ps,
its narrowest margin. A run with ``--release`` was not made.
