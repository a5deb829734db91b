.. =============================================================================
.. hold-2.rst : origin of the hold buffers in release 1.3's base layout
.. =============================================================================

===============================================================
hold-2: origin of the hold buffers in release 1.3's base layout
===============================================================

1. Run
======

Run hold-2 measured the base layout of run release-1.3 (commit 68c52e4),
which release 1.3.1 keeps unchanged byte for byte, and changed no layout.
The figures come from that run's stage databases, its final DEF, the flow's
own extraction ``6_final.spef`` and the sign-off's extraction of the same
layout, which the final layout's extraction of release 1.3.1
(``build/layout/final.spef``) equals. ``make hold-correlation`` makes every
table below into ``build/hold``. It ran on the build of run release-1.3.1 in
the router's timer, 27 sessions four at a time in 90 seconds. Each session
loaded one corner with the flow's library lists and read the constraints
with the clock tree marked as built.

``flow/hold_correlation.tcl`` times the final database under one view of the
wires (``HOLD_PARASITICS``: ``placement``, ``global_routing`` or a SPEF) in
one mode and corner, and writes each endpoint's worst slack and class. Wires
are loaded before and after the constraints, because the port budgets follow
the mean clock arrival under the wires loaded. For the global-route view the
session takes the detailed wires out of its copy and routes again with the
flow's layers and adjustments (1,276,375 um, against 1,274,551 um in the
flow's own step). ``scripts/hold_correlation.py`` makes every table below
from the sessions' files (commands ``layers``, ``slack``, ``errors``,
``buffers``, ``cells`` and ``repair``). ``flow/hold_cells.tcl`` times the
candidate cells and ``flow/hold_repair.tcl`` runs the repair of section 6.

2. Wire resistance and capacitance
==================================

Each net's routed length per layer and via count per cut layer come from the
final DEF, its total capacitance (ground and coupling) and summed resistors
from each SPEF. A least-squares fit without intercept over the 94,035 routed
signal nets without a non-default rule (``layers``) gave the values below,
in ohm/um and fF/um for wires (routed length in um) and ohm and fF for
vias (count). The assumed values are
the flow's ``set_layer_rc``, used by the global-route estimate. The placement
estimate takes 32.3 ohm/um and 0.173 fF/um on every signal net, and clock
wires take the M5 values.

=====  =======  =========  =========  ======  ======  ==========  ==========
Layer  Routed   Assumed R  Assumed C  Flow R  Flow C  Sign-off R  Sign-off C
=====  =======  =========  =========  ======  ======  ==========  ==========
M2     106,850  46.2       0.185      29.7    0.210   29.7        0.180
M3     199,862  36.3       0.154      31.3    0.181   31.3        0.169
M4     207,153  20.3       0.189      18.0    0.173   18.0        0.162
M5     235,689  19.3       0.172      19.0    0.190   19.0        0.179
M6     141,790  11.9       0.176      11.9    0.145   11.9        0.142
M7     126,387  12.5       0.147      12.5    0.168   12.5        0.181
V1     296,334  17.2       -          17.1    -0.040  17.6        -0.038
V2     389,550  17.2       -          17.0    0.014   17.8        0.007
V3     170,376  17.2       -          17.0    0.023   17.7        0.020
V4     93,716   11.8       -          11.7    0.036   12.2        0.029
V5     57,635   11.8       -          11.7    0.102   12.2        0.087
V6     31,693   8.2        -          8.1     0.061   8.6         0.042
=====  =======  =========  =========  ======  ======  ==========  ==========

No signal wire runs on M1. The resistance fits are exact (R² 1.000, median
error per net 0.2%). Both extractions give the same wire resistance, and on
M2 it is 36% under the assumed 46.2 ohm/um. The capacitance fits reproduce
the total within 1.6% (R² 0.977) but a single net only to a median of 22%,
because coupling depends on the neighbours, and the small negative V1 value
is an artefact of the fit. Against the sign-off, the assumed capacitance is
17% high on M4 and 24% high on M6, and 19% low on M7. The totals over the
same nets are given below.

========================  ===========  ===========  ===========  =============
Parasitics                Signal pF    Signal kohm  Clock pF     Clock kohm
========================  ===========  ===========  ===========  =============
placement estimate        166.2        35,397       7.8          1,804
global-route estimate     188.9        40,405       8.8          2,722
flow SPEF                 192.6        37,536       7.9          2,404
sign-off SPEF             178.8        38,148       6.9          2,454
========================  ===========  ===========  ===========  =============

The placement estimate writes 93,374 of the 94,035 signal nets. The flow's
extraction has 7.7% more signal capacitance than the sign-off's.

3. Slack by class under each view
=================================

Endpoints are classed as scan inputs (SI of SDFH* flops, 23,455), SRAM
inputs (pins of ``fakeram7_*``, 1,408), output ports (1,171) and other data
(24,588, 24,590 for setup). Each cell gives the worst slack in ps, then the
endpoints under 10 ps and under 20 ps, on the final layout of run
release-1.3. Hold at FF in mode ``func`` is given first.

============  ==================  ==================  ===================  ===================
Class         Placement est.      Global-route est.   Flow SPEF            Sign-off SPEF
============  ==================  ==================  ===================  ===================
scan inputs   +10.00 / 0 / 16766  +8.45 / 86 / 16239  +5.47 / 158 / 16339  +4.96 / 298 / 17037
SRAM inputs   +6.97 / 1 / 123     +7.18 / 4 / 136     +3.42 / 3 / 173      +1.77 / 10 / 266
output ports  +20.70 / 0 / 0      +12.02 / 0 / 90     +15.10 / 0 / 43      +14.10 / 0 / 87
other data    +10.35 / 0 / 514    +9.06 / 1 / 665     +8.00 / 3 / 677      +7.29 / 9 / 898
all           +6.97 / 1 / 17403   +7.18 / 91 / 17130  +3.42 / 164 / 17232  +1.77 / 317 / 18288
============  ==================  ==================  ===================  ===================

In mode ``shift`` at FF the worst slacks equal those of ``func`` in every
view but at the output ports (+14.70, +12.55, +20.78 and +14.40 ps in the
order above) and in the global-route view, whose routes follow the mode's
timing (scan +8.52, SRAM +5.07, other data +8.56 ps). Under 10 ps, the scan
inputs count 0, 121, 157 and 296, and under 20 ps 16,762, 16,263, 16,336 and
17,031.

Setup at SS in mode ``func`` has no endpoint under 20 ps in any view. The
worst slack in ps is given below. The output ports carry the timer's budget
offset of record grade-1, section 6, which found +55.87 ps in this timer and
+91.47 ps in the sign-off reports of the same layout.

============  ===============  =================  =========  =============
Class         Placement est.   Global-route est.  Flow SPEF  Sign-off SPEF
============  ===============  =================  =========  =============
scan inputs   +332.23          +349.62            +363.31    +359.15
SRAM inputs   +78.36           +78.71             +118.00    +124.66
output ports  +80.45           +77.39             +64.71     +55.87
other data    +57.72           +51.27             +65.92     +71.54
============  ===============  =================  =========  =============

4. Error of the hold slack at FF
================================

For each endpoint whose sign-off hold slack at FF is under 20 ps, the error
is the slack of a view less the sign-off slack (``errors``), so a positive
error means the view shows more slack than the sign-off. The table gives
count, mean, standard deviation, 5th, 50th and 95th percentiles and the
worst optimistic error, in ps. The scan inputs in mode ``shift`` give the
same mean, deviation and percentiles within 0.1 ps, with worst errors of
+17.48 ps (placement) and +15.61 ps (global routes).

=====================  ======  ======  =====  =====  ======  ======  ======  ========
View, class            Mode    Count   Mean   SD     P5      P50     P95     Worst
=====================  ======  ======  =====  =====  ======  ======  ======  ========
placement, scan        func    17,037  +0.34  0.99   -1.01   +0.27   +1.88   +27.85
placement, SRAM        func    266     +5.02  3.44   -0.58   +4.78   +11.52  +19.00
placement, outputs     func    87      +8.62  1.04   +6.99   +8.86   +9.98   +10.19
placement, other data  func    898     +3.61  4.15   -0.30   +2.35   +11.93  +28.98
global route, scan     func    17,037  +0.50  1.06   -0.96   +0.41   +2.19   +17.19
global route, SRAM     func    266     +3.69  3.40   -1.14   +3.56   +9.75   +16.83
global route, outputs  func    87      -0.46  1.54   -1.78   -0.53   +0.46   +12.26
global route, data     func    898     +2.32  2.74   -1.18   +1.71   +7.03   +14.25
flow SPEF, scan        func    17,037  +0.46  0.39   -0.04   +0.41   +1.19   +3.38
flow SPEF, SRAM        func    266     +1.89  0.88   +0.69   +1.77   +3.61   +6.72
flow SPEF, outputs     func    87      +1.14  0.29   +0.76   +1.12   +1.66   +1.91
flow SPEF, data        func    898     +1.03  0.77   +0.06   +0.90   +2.34   +4.72
=====================  ======  ======  =====  =====  ======  ======  ======  ========

Both estimates are optimistic on average in every class but the global-route
view of the output ports. The scan inputs err least (95th percentile 1.9 and
2.2 ps), the SRAM inputs and other data most (95th percentile 11.5 and
11.9 ps at placement, 9.8 and 7.0 ps on global routes). The placement
estimate's error at the output ports is nearly constant (8.6 ps, SD 1.0 ps).
The port budgets follow each view's own clock arrivals, and this offset was
not traced further.

5. Hold buffers by class
========================

The 12,253 hold buffers (instances ``hold<N>``: 8,725 BUFx2, 3,528 BUFx4)
were followed through the nets of the final DEF, and through further hold
buffers, to the pins they end at (``buffers``), by the method of record
grade-1, section 5.2. The stage is the first DEF that holds the name.

=======================  ======  =====  =======  ======  =====  ======
Stage                    Scan    SRAM   Outputs  Other   Mixed  Total
=======================  ======  =====  =======  ======  =====  ======
placement repair         5       188    0        176     0      369
clock tree               5,775   683    0        4,722   21     11,201
global routing           369     19     0        295     0      683
all                      6,149   890    0        5,193   21     12,253
=======================  ======  =====  =======  ======  =====  ======

This gives record grade-1's split exactly: 6,149 at scan inputs only, 6,083
at data and other inputs and 21 at both. All 21 mixed buffers reach a scan
input and another pin. Of the 6,083, 890 (14.6%) end only at SRAM inputs and
5,193 at other data, and none ends at an output port.

The end pins behind hold buffers are listed below with the mean length of
the chain of hold buffers ahead of each, and that chain's summed cell delay
in ps at FF (arcs A to Y with the sign-off SPEF in mode ``func``, mean of
rise and fall, without derate). The mean cell delay in place is 12.23 ps
for a BUFx2 and 16.31 ps for a BUFx4.

============  =====  ========  =======  ======  ======  ======  ======
Class         Ends   Buffers   Per end  Chain   Mean    P95     Max
============  =====  ========  =======  ======  ======  ======  ======
scan inputs   5,650  6,149     1.09     1.09    14.2    22.6    64.8
SRAM inputs   403    890       2.21     2.26    39.8    54.5    59.5
other data    2,021  5,193     2.57     2.59    34.0    57.4    83.5
all           8,074  12,253    1.52     1.52    20.4    50.8    83.5
============  =====  ========  =======  ======  ======  ======  ======

A scan input takes one buffer, an SRAM or other data input two to three.

6. Hold cells and the repair's choice
=====================================

The candidate cells were timed alone between ports (``flow/hold_cells.tcl``,
``cells``), at 10 ps input slew at FF and 20 ps at SS, each driving one BUFx2
input and 2 um of wire at the M2 estimate (0.965 fF at FF, 0.889 fF at SS).
Delays are the mean of rise and fall, area is the LEF size (equal to the
Liberty area), and the last column is the SS delay per ps of FF delay.

=========  ======  ======  ========  =========  ==========
Cell       FF ps   SS ps   um²       FF ps/um²  SS per FF
=========  ======  ======  ========  =========  ==========
BUFx2      11.75   22.97   0.0729    161        1.96
BUFx4      15.58   29.39   0.1021    153        1.89
HB1xp67    13.56   26.75   0.0583    232        1.97
HB2xp67    20.07   39.47   0.0729    275        1.97
HB3xp67    27.31   53.45   0.0875    312        1.96
HB4xp67    35.46   68.89   0.1021    347        1.94
=========  ======  ======  ========  =========  ==========

Every cell costs 1.9 to 2.0 ps at SS for each ps of hold delay at FF. The HB
cells give 1.4 to 2.2 times the delay per area of BUFx2. The platform's
dont-use list bars ``*xp*``, which takes in the HB cells.

The hold repair ran on a copy of ``4_cts.odb`` at FF with the placement
estimate, the constraints of mode ``func`` and the flow's input hold margins
(``repair_timing -hold -setup_margin 0 -hold_margin 10``), under three cell
sets: (a) the flow's dont-use list, (b) HB cells free, (c) HB cells free and
BUFx2 and BUFx4 barred. With nothing removed the database has 15 endpoints
under the margin (worst +9.49 ps). A second series took the clock tree
step's 11,201 hold buffers out first, which left 7,073 endpoints under the
margin (worst -63.25 ps). Each run took 6 to 13 seconds.

==================  ======  ===========================  ================================
Set                 Cells   Inserted by master           Resized
==================  ======  ===========================  ================================
a, nothing removed  80      79 BUFx2, 1 BUFx4            405 BUFx2 to BUFx4, 5 others
b, nothing removed  20      20 HB1xp67                   204 BUFx2 to HB1xp67, 266 others
c, nothing removed  20      as b                         as b
a, buffers removed  11,058  8,312 BUFx2, 2,746 BUFx4     34 BUFx2 to BUFx4, 7 others
b, buffers removed  7,966   5,729 HB1xp67, 987 HB2xp67,  230 BUFx2 to HB1xp67, 108 others
                            946 HB3xp67, 304 HB4xp67
c, buffers removed  7,966   as b                         as b
==================  ======  ===========================  ================================

With the flow's set the repair inserts BUFx2 and BUFx4, and adds delay by
sizing placed hold buffers from BUFx2 up to BUFx4. Freed HB cells take every
insertion, and on the unchanged database they also replace 470 placed
buffers by sizing (208 BUFx4 to HB2xp67, 204 BUFx2 to HB1xp67). Barring
BUFx2 and BUFx4 as well changes nothing. With the clock tree step's buffers
removed, set b needs 28% fewer cells, and the inserted area falls from 886
to 520 um² at the LEF sizes.

7. Not checked
==============

The repair runs loaded FF alone, where the flow's repair loads both corners
and repairs setup in the same call. Set a inserted 11,058 buffers after the
removal, against the 11,201 of the flow's log. The setup cost of sets b and
c at SS was not timed, and no repaired database was placed, routed or signed
off.
The global-route view was routed again in each session, timing driven, so
its routes differ slightly between ``func``, ``shift`` and the SS session.
The sessions read the kit's SEQ views, not the sign-off's copies. The
placement and global-route views are those of the final layout, with every
hold buffer in place, and not the databases on which the flow's repairs ran.
Clock nets were not fitted per layer. Hold at TT and SS, the buffers' wire
delays and the AXI endpoints' corner mixing of record grade-1, section 5.3,
were not looked at.
