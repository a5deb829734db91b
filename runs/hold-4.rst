.. =============================================================================
.. hold-4.rst : hold error and clk insertion on release 1.4's base
.. =============================================================================

==============================================================
hold-4: hold error and ``clk`` insertion on release 1.4's base
==============================================================

1. Run
======

Run hold-4 measured the final base layout of run release-1.4 (commit
5600a0d) and changed no layout. It ran ``make hold-correlation
PLACE_CPUS=12-14 PLACE_THREADS=3`` on a clone of commit 3313238 whose build
folder is that of run release-1.4. Later commits change only documents and
records, so no flow step ran, which ``make -n`` confirmed before the run.
The 23 sessions of the router's timer ran one at a time with 3 threads on
CPUs 12 to 14 and took 3 minutes, and the command exited 0. The slack files
of run release-1.3.1 (``build/hold/slack`` of its build) were read again for
comparison.

The percentiles below come from ``scripts/hold_margins.py``, which reads the
slack files of ``make hold-correlation`` and takes each percentile at the
nearest rank. On the files of run release-1.3.1 it gives every error figure
of the specification, section 18.2, and of record hold-3, section 3, within
0.05 ps. The ``errors`` table of ``scripts/hold_correlation.py`` interpolates
between ranks and gives no 99th percentile, so its p95 can differ from these
by up to 0.2 ps on the SRAM class.

2. Sample
=========

The error of an estimate is taken over the endpoints under 20 ps of hold at
FF at sign-off, in mode ``func``. The hold passes of release 1.4 padded the
endpoints to the class margins, so the sample is far smaller than release
1.3's. The table gives the endpoints under 20 ps and the worst sign-off hold
at FF of each class in run hold-4, against release 1.3's base (run
release-1.3.1).

===============  ===========  ===========  ====================  =====================
Class            Under 20 ps  Under 20 ps  Worst hold, ``func``  Worst hold, ``shift``
                 (1.3)        (1.4)        (1.3 / 1.4)           (1.3 / 1.4)
===============  ===========  ===========  ====================  =====================
scan inputs      17,037       12,431       +4.96 / +5.65 ps      +4.96 / +6.30 ps
SRAM inputs      266          0            +1.77 / +20.65 ps     +1.77 / +20.65 ps
other data       898          200          +7.29 / +9.18 ps      +7.29 / +9.25 ps
output ports     87           72           +14.10 / +14.86 ps    +14.40 / +14.89 ps
===============  ===========  ===========  ====================  =====================

No SRAM input is under 20 ps on release 1.4. The tightest is the write
buffer SRAM 0's ``wd_in[239]`` at +20.65 ps, so the rule of section 18.2
gives no sample for the SRAM class.

3. Error of the estimates
=========================

The error is the estimate's hold slack less the sign-off's, positive where
the estimate shows more slack. The clock tree step is judged on the
placement estimate and global routing on the global-route estimate with the
fitted layer figures (view ``global_routing_fitted``). The table gives p95 /
p99 in ps for release 1.3 (specification, section 18.2, and record hold-3,
section 3) and for release 1.4 (run hold-4).

===============  ==============  ===============  ===============
Class            Stage           Release 1.3      Release 1.4
===============  ==============  ===============  ===============
scan inputs      clock tree      1.9 / 3.3        1.2 / 2.2
scan inputs      global routing  1.9 / 3.2        1.4 / 2.4
SRAM inputs      clock tree      11.7 / 15.9      no sample
SRAM inputs      global routing  8.0 / 13.5       no sample
other data       clock tree      12.0 / 18.9      6.3 / 10.1
other data       global routing  9.5 / 11.5       3.5 / 5.7
===============  ==============  ===============  ===============

The error fell in every class that has a sample. The worst optimistic
errors remain large at a few endpoints: +25.0 ps (placement) and +16.5 ps
(fitted global routes) at scan inputs, and +17.3 and +15.1 ps at data
inputs. The output ports, which the data margin covers, gave 5.2 / 5.4 ps at
the clock tree step and 6.7 / 6.9 ps at global routing. The global-route
estimate with the platform's layer figures, which no pass uses, gave 1.7 /
2.6 ps on the scan inputs and 3.9 / 4.9 ps on other data, and an offset of
about 16 ps at the output ports.

The SRAM inputs were looked at beyond the rule. Over the 35 SRAM inputs
under 30 ps the worst optimistic errors are +49.0 ps (placement) and
+23.7 ps (fitted global routes), both at the write buffer SRAM 0's
``addr_in[5]``, which keeps +27.8 ps at sign-off. Over all 1,408 SRAM inputs
p95 / p99 are 12.0 / 22.9 ps (placement) and 9.9 / 14.7 ps (fitted global
routes), a sample of another kind that the rule does not use.

4. Margins in force
===================

A margin covers a class where the margin less the hold target of 5.0 ps is
at least the measured percentile, p95 at the clock tree step and p99 at
global routing. The verdicts on release 1.4's base (run hold-4) are given
below.

===============  ==============  ========  ==============  ==========  ================
Class            Stage           Margin    Margin - 5.0    Measured    Verdict
===============  ==============  ========  ==============  ==========  ================
scan inputs      clock tree      7.0 ps    2.0 ps          1.2 ps      covered
scan inputs      global routing  8.5 ps    3.5 ps          2.4 ps      covered
SRAM inputs      clock tree      17.0 ps   12.0 ps         none        not measurable
SRAM inputs      global routing  18.5 ps   13.5 ps         none        not measurable
other data       clock tree      17.0 ps   12.0 ps         6.3 ps      covered
other data       global routing  17.0 ps   12.0 ps         5.7 ps      covered
===============  ==============  ========  ==============  ==========  ================

The margins were applied to this layout, so the sample holds the endpoints
that the estimates placed at or above them, and an error beyond a margin
would show as an endpoint under +5.0 ps at sign-off. None is: the worst is
+5.65 ps in ``func``. The SRAM margins rest on release 1.3's error alone.

5. ``clk`` insertion at SS
==========================

The clock check read the ``clk`` insertion at SS as 317.0 ps on run
release-1.3.1 and 318.7 ps on run release-1.4, with skew 45.2 and 47.1 ps.
Run hold-4 timed both final layouts at SS in mode ``func`` with their
sign-off extractions, derates off, as the check does, in a session of the
router's timer through the flow's run target. It read the same figures
(317.01 and 318.73 ps). The latest register is the same in both runs,
``u_write_buffer.entry_pointer_q[1039]``, clocked by the entry pointer gate
of row 3 in core queue 3 under tap 20.

Its clock path is given below cell by cell, with the cell's delay, the wire
delay from its output to the next pin and its output arrival in ps, release
1.3 (run release-1.3.1) before release 1.4 (run release-1.4). Every cell
has the same master and place in both runs, and the place is the cell's
centre in die coordinates (um). The ``clk`` port's wire gives 5.2 ps in both.

====================================  =======  ===============  ===========  ===========  =============
Cell                                  Master   Place            Cell         Wire         Output
====================================  =======  ===============  ===========  ===========  =============
``clock_root_buffer``                 BUFx16f  1.78, 131.09     25.0 / 24.9  9.1 / 9.7    30.2 / 30.1
``clock_branch_0``                    BUFx16f  87.86, 131.09    33.9 / 34.5  25.0 / 25.5  73.1 / 74.3
``clock_branch_4``                    BUFx16f  130.68, 66.02    41.7 / 41.8  7.5 / 7.5    139.9 / 141.5
``clock_delay_5``                     BUFx4    157.81, 34.16    35.6 / 35.6  0.2 / 0.2    183.0 / 184.6
``clock_tap_20``                      BUFx16f  158.60, 34.42    34.3 / 34.5  13.7 / 13.8  217.4 / 219.3
``clkbuf_leaf_9_clock_tap_20_net``    BUFx16f  139.37, 44.41    35.8 / 36.1  2.1 / 1.9    266.9 / 269.2
entry pointer gate, queue 3 row 3     ICGx5    142.88, 48.73    43.6 / 44.1  4.4 / 3.6    312.6 / 315.2
register clock pin                    SDFHx1   -                -            -            317.0 / 318.7
====================================  =======  ===============  ===========  ===========  =============

The path reaches ``clock_branch_4``'s input 1.62 ps later. The cells and
wires below it add 0.10 ps together: +0.67 ps through the tap and the leaf
buffer, whose nets gained 1.2 fF of coupling (25.9 to 27.0 fF) and 1.6 um of
wire, +0.29 ps at the gate, and -0.87 ps on the gate's output net, which was
routed shorter to this register.

The rise lies on the two top nets of the trunk, whose cells, places and
non-default rule are equal in both runs. Their routes differ.
``clock_trunk`` (root buffer to ``clock_branch_0``, 85 um) ran on M6 with
two jogs through M7 in release 1.3, and runs as one straight M6 wire in
release 1.4. Its resistance fell (1,250 to 1,209 ohm) and its capacitance
stayed (12.45 and 12.40 fF), of which coupling rose from 1.8 to 3.5 fF. The
extraction's Elmore delay of the wire to ``clock_branch_0`` (pin loads left
out) rose from 8.0 to 9.0 ps, the timer's wire delay by 0.6 ps, and the slew at
``clock_branch_0``'s input from 35.5 to 37.0 ps, which slows that buffer by
0.6 ps. ``clock_branch_0_net`` (312 um, four loads) was routed again too,
which moved delay between its loads, as below.

=====================  =================  =================  ======
Load                   Wire, release 1.3  Wire, release 1.4  Change
=====================  =================  =================  ======
``clock_branch_3``     25.52 ps           26.18 ps           +0.66
``clock_branch_4``     24.98 ps           25.47 ps           +0.49
``clock_branch_5``     24.34 ps           23.35 ps           -0.99
``clock_branch_6``     24.07 ps           23.20 ps           -0.87
=====================  =================  =================  ======

The outputs of ``clock_branch_3`` and ``clock_branch_4`` come 1.9 and
1.7 ps later, and those of ``clock_branch_5`` and ``clock_branch_6`` 0.1 ps
earlier and 0.2 ps later. The latest registers lie under
``clock_branch_4``, so the insertion rose by 1.7 ps. The earliest register
moved from 271.8 to 271.6 ps, so the skew rose by 1.9 ps. Over the 23,357
``clk`` register pins the arrival rose by 1.4 ps on average (from -2.4 to
+4.8 ps).

The cause is therefore the detailed routes of the trunk, which the router
made again on a netlist that differs after the tree (4,594 hold cells
against 12,253, and the restitched chains). No other change on the path
accounts for more than 0.1 ps.
The placement DEFs of the two builds (``3_5_place_dp.def`` and
``3_6_place_repair_timing.def``) are equal byte for byte. All 1,620 clock
cells (buffers, gates and the mux) keep their masters, so no clock cell was
resized. 30 of them (delay buffers, taps, leaf buffers and gates) moved by
up to 1.6 um in legalization, 26 already at the clock tree step, and none
lies on this path. Both
extractions were made by the same step with the same extractor
(specification, section 17.5). A route of the trunk can move the insertion by about a
picosecond either way with any change to the routed netlist, against the
1.3 ps left to the target of 320 ps.

6. Not checked
==============

The SRAM margins could not be checked on this layout, since no SRAM input
is under 20 ps at sign-off. The tables of ``make hold-correlation`` on the
candidate cells and the repair runs were made but not read. The hold error
was measured at FF in mode ``func`` only. The insertion was traced at SS
only, on the final layouts. The tree builder's own database before the
repairs was not compared between the runs, and the routes of the trunk
were not compared at global routing. The trace was made with a session
script that is not kept in the repository.
