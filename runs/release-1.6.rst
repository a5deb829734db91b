.. =============================================================================
.. release-1.6.rst : sign-off of release 1.6
.. =============================================================================

==========================================
release-1.6: sign-off of release 1.6
==========================================

1. Runs
=======

Run release-1.6 signed off the RTL of release 1.6 (commit 6d7ab48) at the
three levels, in two parts.

The first part is ``make signoff PLACE_THREADS=8 SYNTH_THREADS=8
PLACE_CPUS=0-7 SYNTH_CPUS=0-7 COMPACT_CPUS=8-14`` on a fresh clone of commit
6bfe569 with an empty build folder. Its final DEFs of ``ipf`` and
``ipf_compact`` equal the fifth layout of record layout-1.6 byte for byte.
The derivative passed (section 2). The base and the grade failed:

.. code-block:: text

   fail slew/func/TT: 63.819 ps (at most 60), u_replay.engine_slot[4].u_engine.line_q[3][23]$_DFF_P_/CLK; 61 of 23469 pins over
   SIGNOFF FAIL ipf (not signed off): 27 passed; failed: clocks
   fail setup/func_1100/SS: -0.002684 ns (at least 0), u_replay.core_slot[0].u_arbiter.choice_q[1]$_DFF_P_/QN to u_replay.u_dup_filter.entry_slot[2].u_entry_gate.u_cell_copy2/ENA

The slew miss came from four gate cells that drive 34 to 48 flops each, and
the grade's from one enable path whose cells were all SLVT already (records
of the fixes in the commits named below). The grade's sign-off of this part
was stopped once the first miss was known, and the base's own scripts of
this part ran on a layout that was then replaced, so they are not counted.

Two changes followed. The grade's ECO gained a third phase that swaps a
clock gate for its SLVT twin where its own enable is left below the margin,
and the frozen check names the two gates so swapped (commit 95684c6). The
base's final stage gives a clock cell its SLVT twin where it drives a
register clock pin slower than 57 ps at TT (commits d463a47 and 01ccb07).

The second part ran on a fresh clone of commit 01ccb07 with an empty build
folder: the base's layout to its GDS, its extraction, the grade's ECO and
sign-off, the base's sign-off with ``--record`` and every own script of
``make signoff``, in the order of ``make signoff`` but without the
derivative's sign-off, and the derivative's layout to its GDS. The base's
sign-off ran a second time, after the derivative's sign-off of the first
part had ended, since three sign-offs side by side ran the machine out of
memory again and the kernel killed the base's (8.3 GB). The derivative's
final DEF of the second part equals the first part's byte for byte, so its
sign-off of the first part stands for commit 01ccb07.

2. Sign-off
===========

The three levels passed. The summaries are below: the derivative's from the
first part, the base's and the grade's from the second.

::

    SIGNOFF PASS ipf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipf_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       27 of 27 items passed, 419 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's ECO swapped 94 cells: 92 combinational cells and flops as in its
first two phases, and in its third phase the gate of the duplicate filter's
entry 2 and that gate's copy 2, whose enable path was left at -3.26 ps by
the ECO's timer with every other cell SLVT. Nothing was moved, added or
removed, and the frozen check names the two gates under its exceptions:

.. code-block:: text

   swap  gates  u_replay.u_dup_filter.entry_slot\[2\].u_entry_gate.u_cell_copy2  ICGx5_ASAP7_75t_L  ICGx5_ASAP7_75t_SL  3.45
   swap  gates  u_replay.u_dup_filter.entry_slot\[2\].u_entry_gate.u_cell        ICGx5_ASAP7_75t_L  ICGx5_ASAP7_75t_SL  10.22
   end   swaps 94  unmet 0  setup_wns 3.42  hold_wns_grade 5.59  hold_wns_func 5.59  hold_wns_shift 5.59
   note: clock_tree: frozen.except allows 2 changes

The base's final stage swapped five clock cells, four gates for the clock
pin slew at TT and one delay buffer for the skew at SS:

.. code-block:: text

   [INFO FLW-0992] clock swap: 4 cells swapped for slew, worst clock pin slew 57.6 ps at TT
   [INFO FLW-0986] clock swap: registers 262.7 to 314.0 ps, skew 51.3 ps, latest at clock_tap_27
   [INFO FLW-0988] clock swap: clock_delay_4 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   [INFO FLW-0986] clock swap: registers 262.7 to 309.7 ps, skew 47.0 ps, latest at clock_tap_20

The derivative needed no swap (worst clock pin slew 54.9 ps at TT, skew
41.5 ps). Every project script of ``make signoff`` passed on each layout:
the rule report, the clock check at SS, TT and FF in each mode with its
hold floor of +5.0 ps at FF, the gate copy, cell, and floorplan and scan
checks, the scan shift of all 16 chains, the four-state reset simulation,
the clock gate reports, the power report, the clock stages and the clock
power by level, and the derivative's congestion report. The mutation check
of the derivative's and the base's sign-off, with the corner bench's
``shared_blocks`` run, caught 30 of 30 mutants and 20 of 20 in control
logic; without it the first part's base caught 19 of 20 in control logic,
the survivor being the duplicate filter's core compare stuck at 1.

3. Figures
==========

The table gives the two levels side by side (``scripts/level_table.py``).
Setup and hold are the clock check's, on the sign-off's extraction.

===============================  ==================  ==================
Figure                           ipf                 ipf_compact
===============================  ==================  ==================
sign-off                         PASS                PASS
die (um)                         174.960 x 262.440   162.540 x 243.810
die area (um2)                   45,916.5            39,628.9
core (um)                        172.800 x 259.200   160.380 x 240.570
utilization, netlist             51.8 %              60.1 %
utilization, placed              55.4 %              64.5 %
placed cells                     85,058              85,318
cell area (um2)                  15,396.2            15,476.0
SLVT share                       5.0 %               4.8 %
hold cells                       4,431               4,244
setup WNS / TNS, func, SS (ps)   +70.3 / 0.0         +42.0 / 0.0
hold WNS / TNS, func, SS (ps)    +22.7 / 0.0         +20.2 / 0.0
setup WNS / TNS, func, TT (ps)   +129.6 / 0.0        +102.2 / 0.0
hold WNS / TNS, func, TT (ps)    +16.0 / 0.0         +16.3 / 0.0
setup WNS / TNS, func, FF (ps)   +168.4 / 0.0        +133.5 / 0.0
hold WNS / TNS, func, FF (ps)    +5.6 / 0.0          +8.7 / 0.0
setup WNS / TNS, shift, SS (ps)  +909.1 / 0.0        +946.3 / 0.0
hold WNS / TNS, shift, SS (ps)   +23.3 / 0.0         +22.1 / 0.0
setup WNS / TNS, shift, TT (ps)  +938.8 / 0.0        +964.7 / 0.0
hold WNS / TNS, shift, TT (ps)   +16.0 / 0.0         +15.0 / 0.0
setup WNS / TNS, shift, FF (ps)  +955.4 / 0.0        +975.0 / 0.0
hold WNS / TNS, shift, FF (ps)   +5.6 / 0.0          +8.7 / 0.0
clk insertion / skew, SS (ps)    309.7 / 47.0        304.4 / 41.5
logic power, TT (mW)             23.59               24.19
clock power, TT (mW)             8.97                9.15
leakage, TT (mW)                 1.7264              1.7262
IR drop VDD / VSS                0.79 % / 0.87 %     0.56 % / 0.85 %
edges over adjusted capacity     2                   1
DRC                              0                   0
wire M1 (um)                     0                   0
wire M2 (um)                     114,957             116,750
wire M3 (um)                     233,097             231,889
wire M4 (um)                     223,567             225,331
wire M5 (um)                     238,493             231,305
wire M6 (um)                     145,277             160,103
wire M7 (um)                     136,152             136,919
wire, all (um)                   1,091,543           1,102,297
rule report                      clean               clean
scan chains, flops               16 of 1466 to 1467  16 of 1466 to 1467
===============================  ==================  ==================

The hold cells row counts the HB4xp67 cells. With the buffers of setup
repair that the hold passes keep where they sit on a port's net, the layouts
hold 4,527 (343 for scan inputs alone, 459.9 um2) and 4,267 (377, 435.3
um2) hold cells. The clock power row is the sign-off's whole clock network,
and ``make clock-power`` gives 8.965 and 9.136 mW for the clock buffers
and gates.

The grade's figures are these.

==================================  ===============
Figure of ``ipf_1100``              release-1.6
==================================  ===============
setup at SS, ``func_1100``          +4.0 ps
setup at SS, ``func``               +80.3 ps
hold at FF, ``func_1100``           +5.6 ps
ECO swaps                           94, two of them clock gates
logic power at TT, 909 ps          25.91 mW
clock power at TT, 909 ps          9.85 mW
IR drop VDD / VSS                  0.84 % / 0.93 %
models' minimum period, SS         905.6 ps
==================================  ===============

4. Hand-off
===========

``make handoff`` on the second part's build exited 0. Its checks passed on
both outlines:

.. code-block:: text

   2548 pins compared, 0 differences
   M6  1026 of 1026 reserved tracks open, 0.048 um each side of 0.016 + 0.256 k um, 0 stretches unobstructed; mirrored at 0.024 + 0.256 k um
   M7  684 of 684 reserved tracks open, 0.048 um each side of 0.016 + 0.256 k um, 0 stretches unobstructed; mirrored at 0.096 + 0.256 k um
   54 figures of 27 ports, worst difference 0.79 ps, tolerance 2.00 ps, 0 missed
   build/handoff/ipf_SS.lib             build/handoff/ipf_func.sdc        905.6   1000.0    +94.4  pass
   ld/handoff-work/ipf_func_1100_SS.lib ld/handoff/ipf_func_1100.sdc      905.6    909.0     +3.4  pass
   build/compact/handoff/ipf_SS.lib     compact/handoff/ipf_func.sdc      901.4   1000.0    +98.6  pass

The derivative's abstract leaves 953 M6 and 635 M7 tracks open, and its
model check's worst difference is 0.67 ps. Neither abstract declares a
symmetry. The pin order of both outlines is unchanged but for the run's
name, and the layout, hold cell, clock tree and congestion pictures were
drawn from the fifth layout of record layout-1.6, whose final DEF equals
this run's but for the four gates that the base swapped for slew, which
change no shape.

5. Not checked
==============

``make depth-rates`` and ``make depth-figures`` were not run on release
1.6's RTL. ``make release-equivalence`` was not run, since the RTL differs
from release 1.0's at the ports on purpose. The first part's base scripts
and its grade's partial sign-off are not counted. The 48-flop gate copy
(section 1) was left as the gate copy step made it, and the cause given
for it comes from reading the script, not from a trace. ``scripts/clock_power.py``
of commit 0cb167c, which takes a clock gate's SLVT twin as the same cell,
was pulled into the second part's clone before its last step, the grade's
clock power, and nothing that it reads was rebuilt.

