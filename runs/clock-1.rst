.. =============================================================================
.. clock-1.rst : clock tree of release 1.1 by stage
.. =============================================================================

================================================
clock-1 : clock tree of release 1.1 by stage
================================================

1. Run
======

Commit 3ade370 ran ``make clock-stages`` and ``make clock-power`` on CPUs 12
and 13 with two threads, in a copy of the build folder of run release-1.1
(commit ac23de4). The layout was not rebuilt. The stage report
(``flow/clock_stages.tcl``) reads the final DEF of release-1.1 with one corner
in each session, as the clock check does, extracts its parasitics and reads
the functional constraints with the tree marked as built. It traces every
register, SRAM and clock gate clock pin to the ``clk`` port through the cells'
library functions, never through the names that the tree builder gives, and it
fails on any pin that it cannot trace. The three sessions took 37 seconds. The
power split (``scripts/clock_power.py``) joins the sign-off power analysis of
release-1.1 at TT with the clock cells that the TT session lists. Every figure
of this record was made by run clock-1 from the layout of run release-1.1,
unless another run is named. The SS session gave the same report when run
twice.

The report gives the same insertion, least arrival and skew as the clock check
of run release-1.1 at every corner. Arrivals are late rising arrivals without
derates, over registers and SRAMs, and all 23,884 clock pins were traced.

==========  ==========  ==========  ==========  =====================
Corner      Insertion   Least       Skew        ``axi_clk`` insertion
==========  ==========  ==========  ==========  =====================
SS          348.3 ps    291.0 ps    57.2 ps     315.3 ps
TT          257.1 ps    217.2 ps    39.9 ps     233.6 ps
FF          206.1 ps    175.0 ps    31.1 ps     187.6 ps
==========  ==========  ==========  ==========  =====================

The clock check of run release-1.1 counts 23,369 ``clk`` clock pins. The
tree has 23,345 registers and 12 SRAMs on ``clk``. The check's register list
already holds the SRAM pins and it adds them again, so 12 are counted twice.
Its skew and insertion are not affected.

2. Stages at SS
===============

The tree has 2,393 cells: 225 in the trunks, 181 below gates that drive no
register, 384 leaves, 1,190 leaves below gates, 411 gates, the divider
register and the clock mux. A leaf drives register or SRAM clock pins. Of the
23,345 registers of ``clk``, 22,931 are reached through nine cells from the
port, 372 through eight, and 42 through ten, behind a pair of inverters. The
stages of ``clk`` at SS are given below (run clock-1, layout of release-1.1,
commit ac23de4). Delay is the cell's own, wire delay runs to its latest load,
reach is the distance to its farthest load and speed is reach over both.

=====  ==========  =====  ======  ==========  ===========  =====  ===========  ===========  ======
Level  Role        Cells  Fanout  Wire (um)   Reach (um)   um/ps  Delay (ps)   Wire (ps)    Out
                          mean    mean        mean / max          mean / max   mean / max   max
=====  ==========  =====  ======  ==========  ===========  =====  ===========  ===========  ======
0      port            1  1.0     1.4         1.3 / 1.3    0.24   0.0 / 0.0    5.2 / 5.2    0.0
1      trunk           1  1.0     69.1        69.4 / 69.4  2.44   21.9 / 21.9  6.6 / 6.6    27.1
2      trunk           1  3.0     228.3       148 / 148    2.69   27.2 / 27.2  27.8 / 27.8  60.9
3      trunk           2  3.5     128.9       64.6 / 64.7  1.39   38.8 / 39.2  7.8 / 8.6    117.7
4      trunk           7  3.7     97.2        51.6 / 97.8  1.32   31.7 / 33.7  6.2 / 10.1   158.4
5      trunk          26  2.9     32.9        18.0 / 64.4  0.55   26.1 / 33.1  2.3 / 10.7   194.5
6      trunk          64  3.1     15.2        8.8 / 44.3   0.32   25.2 / 39.1  1.3 / 5.0    223.7
6      gate           10  1.0     1.2         1.2 / 3.5    0.05   23.4 / 24.5  0.4 / 0.6    209.0
7      trunk          61  5.0     22.1        11.2 / 39.8  0.37   26.7 / 43.0  2.0 / 4.6    270.7
7      gate          137  1.1     2.1         1.6 / 15.2   0.06   25.1 / 34.4  0.3 / 1.0    261.6
7      below gate     10  3.5     107.0       52.4 / 80.0  1.61   25.9 / 29.5  6.2 / 9.3    235.0
8      trunk          57  6.9     41.4        19.5 / 60.4  0.61   29.4 / 36.1  2.2 / 8.9    284.1
8      gate          240  1.4     5.7         3.5 / 20.9   0.12   27.5 / 34.8  0.4 / 2.0    307.4
8      below gate    166  5.0     78.9        38.7 / 102   1.13   28.9 / 37.2  4.6 / 14.7   283.8
8      leaf            7  7.3     7.9         3.6 / 5.7    0.09   44.3 / 57.0  1.7 / 3.5    331.2
8      gated leaf     15  21.1    31.4        9.3 / 17.6   0.26   33.9 / 37.3  1.9 / 2.7    299.1
9      gate           19  10.5    9.7         4.1 / 7.3    0.12   33.1 / 37.7  0.7 / 1.3    317.6
9      below gate      5  2.6     8.3         4.2 / 6.5    0.25   16.6 / 21.0  0.6 / 0.7    305.2
9      leaf          373  10.1    13.6        5.5 / 47.3   0.17   32.8 / 64.1  0.7 / 4.3    345.4
9      gated leaf   1160  16.3    32.4        12.1 / 45.9  0.34   33.5 / 42.9  1.9 / 5.2    322.3
10     gated leaf     13  3.2     4.6         2.7 / 4.7    0.17   16.0 / 21.5  0.2 / 0.3    323.2
=====  ==========  =====  ======  ==========  ===========  =====  ===========  ===========  ======

Level 3 also holds the divider's own buffer (out at 126.7 ps), which the table
leaves out. The registers of ``clk`` arrive between 291.0 and 323.5 ps (mean
306.2), the SRAMs between 325.6 and 348.3 ps, and the gates' clock pins
between 177.1 and 282.3 ps.

The first four levels carry the clock from the port at the middle of the west
edge into the block. They reach 52 to 148 um a level on average at 1.3 to 2.7
um per ps and bring it to 145.8 to 158.4 ps, 42 to 45% of the insertion. Level
2 drives 228 um of wire, and its 27.8 ps of wire delay runs to the divider's
buffer 148 um away. Its two level 3 buffers see 11.3 and 18.5 ps of it, and
they take 39 ps each to drive 110 and 147 um of wire. From level 5 on, the
trunk and leaf levels reach 3 to 20 um on average at 0.1 to 0.6 um per ps, so
the levels below level 4 spend about 145 to 165 ps on fanout rather than
distance. The buffers below the gates of levels 7 and 8 are the exception, at
1.1 to 1.6 um per ps, since they carry a gate's clock 39 to 52 um on average,
and up to 102 um, to its registers.

The path of each sink from the root, by the roles of its cells, is given below
for the largest classes (run clock-1, layout of release-1.1, SS).

======  =======  =======  =======  =================================================
Pins    Min      Mean     Max      Cells from the root
======  =======  =======  =======  =================================================
7,750   291.0    306.8    323.3    trunk x6, gate, below gate, gated leaf
6,540   293.3    306.7    319.1    trunk x7, gate, gated leaf
4,673   295.3    304.8    321.6    trunk x5, gate, below gate x2, gated leaf
3,768   293.2    306.4    321.8    trunk x8, leaf
316     291.9    296.9    301.4    trunk x6, gate, gated leaf
200     295.8    311.8    319.0    trunk x8, gate
48      307.3    308.0    308.9    trunk x7, leaf
42      310.1    316.0    323.5    trunk x6, gate, below gate x2, gated leaf
12      325.6    337.2    348.3    trunk x7 or x8, leaf (SRAMs)
======  =======  =======  =======  =================================================

The insertion at SS is the sum of the stages on the way to the latest SRAM,
given below beside the latest register's (run clock-1, layout of release-1.1).
Each step is the arrival at the cell's output less that at the cell before,
so it holds the wire into the cell and the cell's delay.

=====  ==================  ==========  ==================  ==========
Level  Latest SRAM         Step (ps)   Latest register     Step (ps)
=====  ==================  ==========  ==================  ==========
1      BUFx12f trunk       27.1        BUFx12f trunk       27.1
2      BUFx12f trunk       33.8        BUFx12f trunk       33.8
3      BUFx16f trunk       56.8        BUFx16f trunk       56.8
4      BUFx16f trunk       40.7        BUFx16f trunk       38.9
5      BUFx6f trunk        34.8        BUFx12f trunk       34.1
6      BUFx12f trunk       23.8        BUFx3 trunk         25.8
7      BUFx12f trunk       28.4        ICGx5 gate          23.9
8      BUFx6f trunk        33.0        BUFx12f below gate  29.8
9      BUFx3 leaf          67.0        INVx3 below gate    35.0
10                                     INVx2 gated leaf    18.0
pin    SRAM ``clk``        2.9         register ``CLK``    0.3
total                      348.3                           323.5
=====  ==================  ==========  ==================  ==========

3. Latest and earliest register
===============================

The SS report of run clock-1 gives the paths below, in core coordinates, with
the routed wire into each cell. The latest register sits behind the index
table's gate of core 3, entry 1, which drives 42 registers through three
levels. The gate stands at y = 97 um and its registers near y = 179 um, so the
net below its first buffer runs 153 um and its registers arrive later than
those of the ten large gates::

    level role       cell                          x        y  wire in   out ps  instance
        0 port                                 -0.96   129.62               0.0  clk
        1 trunk      BUFx12f_ASAP7_75t_L        0.59   129.47      1.4     27.1  clkbuf_0_clk
        2 trunk      BUFx12f_ASAP7_75t_L       66.80   133.25     69.1     60.9  clkbuf_1_0_0_clk
        3 trunk      BUFx16f_ASAP7_75t_L       86.67    88.42    228.3    117.7  clkbuf_2_1_0_clk
        4 trunk      BUFx16f_ASAP7_75t_L      109.13   120.83    147.4    156.6  clkbuf_3_6__f_clk
        5 trunk      BUFx12f_ASAP7_75t_L       88.88    96.25    134.1    190.7  clkbuf_4_15__f_clk
        6 trunk      BUFx3_ASAP7_75t_L         88.72    96.80     93.7    216.5  clkbuf_leaf_44_clk
        7 gate       ICGx5_ASAP7_75t_L         88.72    97.06      0.2    240.4  u_replay.u_index_table.core_slot[3].entry_slot[1].u_entry_gate.u_cell
        8 below gate BUFx12f_ASAP7_75t_L       88.88    96.53      1.6    270.2  clkbuf_0__024816_
        9 below gate INVx3_ASAP7_75t_L         90.26   178.88    153.1    305.2  clkbuf_2_3__f__024816_
       10 gated leaf INVx2_ASAP7_75t_L         90.02   177.79      6.6    323.2  clkbuf_leaf_7__024816_
          register   SDFHx1_ASAP7_75t_L        90.26   179.96      4.6    323.5  u_replay.u_index_table.core_slot[3].entry_q[78]$_DFF_P_/CLK

The earliest register is clocked behind a compactor record gate through one
buffer below the gate::

    level role       cell                          x        y  wire in   out ps  instance
        0 port                                 -0.96   129.62               0.0  clk
        1 trunk      BUFx12f_ASAP7_75t_L        0.59   129.47      1.4     27.1  clkbuf_0_clk
        2 trunk      BUFx12f_ASAP7_75t_L       66.80   133.25     69.1     60.9  clkbuf_1_0_0_clk
        3 trunk      BUFx24_ASAP7_75t_L        87.86   174.01    228.3    111.4  clkbuf_2_0_0_clk
        4 trunk      BUFx16f_ASAP7_75t_L      117.07   189.94    110.3    145.8  clkbuf_3_2_0_clk
        5 trunk      BUFx12f_ASAP7_75t_L      133.11   195.07    123.6    179.8  clkbuf_4_6__f_clk
        6 trunk      BUFx12f_ASAP7_75t_L      108.97   198.04     84.2    210.3  clkbuf_leaf_30_clk
        7 gate       ICGx5_ASAP7_75t_L        108.70   190.22     21.5    236.2  core_slot[1].u_compactor.u_record_gate.u_cell
        8 below gate BUFx12f_ASAP7_75t_L      109.40   189.94      0.6    259.9  clkbuf_0__024884_
        9 gated leaf BUFx6f_ASAP7_75t_L       130.63   189.94     89.2    290.2  clkbuf_leaf_2__024884_
          register   SDFHx1_ASAP7_75t_L       135.08   189.13     40.3    291.0  core_slot[1].u_compactor.record_q[58]$_DFF_P_/CLK

At TT and FF the latest register is ``u_write_buffer.staging_line_q[479]``,
behind the write buffer's staging gate (244.1 and 200.9 ps).

4. Arrival by region
====================

The columns are those of the floorplan generator's report, and the bands split
the core band column into four of 64.8 um, core 0 at the north. The arrival at
the registers of ``clk`` at SS by region is given below (run clock-1, layout
of release-1.1, in ps).

==========================  ======  =======  =======  =======
Region                      Pins    Min      Mean     Max
==========================  ======  =======  =======  =======
core bands, 0 to 64.09 um   10,509  295.0    305.4    317.3
index banks                 1,206   292.1    304.4    314.2
line channel                1,601   291.9    305.1    323.5
SRAM column                 1,654   291.5    305.2    321.6
write channel               2,607   291.0    309.3    322.0
bus column                  3,226   293.4    308.1    321.8
cache strip                 2,542   293.2    306.3    318.7
core 0 band (north)         2,144   295.0    302.2    309.9
core 1 band                 3,925   295.3    305.2    317.3
core 2 band                 2,517   299.8    308.1    316.5
core 3 band (south)         1,923   296.4    305.8    314.3
==========================  ======  =======  =======  =======

The column means lie within 4.9 ps of each other and the band means within
5.9 ps, while every column spreads over 22 to 32 ps. The skew among
registers is local to each column, not a gradient across the block. The
write and bus columns have the latest means, 3.1 and 1.9 ps above the mean
of all registers (306.2 ps), and core 0 is the earliest band, 4.0 ps below
it.

5. Clock gates
==============

Of the 411 gates, 23 drive their registers directly. The tree builder put
one or more buffer levels below the other 388, 247 of them with a single
level for 16 to 67 registers. The gates are counted below by the buffer
levels between the gate and its registers, with their lead, the mean arrival
at their registers less the arrival at their clock pin (run clock-1, layout
of release-1.1, SS).

======  =====  ==============  =============  ============================
Levels  Gates  Registers each  Cells below    Lead min / mean / max (ps)
======  =====  ==============  =============  ============================
0       23     8 to 16         0              29.1 / 33.2 / 38.7
1       247    16 to 67        1 to 5         52.4 / 59.8 / 72.7
2       130    21 to 67        4 to 11        83.6 / 94.2 / 104.1
3       11     42 to 512       17 to 48       99.4 / 121.5 / 129.3
======  =====  ==============  =============  ============================

The ten large gates (eight engine line gates of 462 registers, the line cache
stage gate of 465 and the write buffer staging gate of 512) lead their
registers by 120.0 to 129.3 ps at SS, 88.5 to 94.5 ps at TT and 70.3 to 75.2
ps at FF. Run release-1.1 gave 122.7 to 129.9 ps for them from the clock tree
database with estimated wires and the constraints' derates, whose ends lie 2.7
and 0.6 ps above those of the routed and extracted layout without derates. The
eleventh gate with three levels is the index table gate of section 3, which
leads its 42 registers by 99.4 ps. The placement constraints model 100 ps for
a gate of at most 72 pins and 145 ps for a gate that drives a buffer level.
The 130 gates with two levels come close to the first at 84 to 104 ps. The
gates with one level or none, and the ten large gates, lead by less than
modelled.

6. ``axi_clk``
==============

The divided clock leaves the ``clk`` tree at level 2, whose net reaches the
divider's own buffer 148 um away in the south-west. Its stages at SS are given
below (run clock-1, layout of release-1.1). Where a level holds several
cells, the delay and wire columns give the least and greatest.

=====  ===============================  ==========  ==========  ==========
Level  Cell                             Delay (ps)  Wire (ps)   Out (ps)
=====  ===============================  ==========  ==========  ==========
1, 2   BUFx12f trunk of ``clk``         21.9, 27.2  6.6, 27.8   60.9
3      BUFx5 divider buffer             38.0        0.0         126.7
4      divider register, CLK to QN      53.6        0.1         180.4
5      INVx1 after the divider          22.2        0.5         202.7
6      AO22x2 clock mux                 24.6        0.2         227.9
7      BUFx6f trunk                     26.3        2.0         254.4
8      2 gates, 4 buffers               26.1, 27.3  0.3, 0.5    283.3
9      3 gates, 5 leaf buffers          26.5, 31.2  0.4, 2.4    313.1
=====  ===============================  ==========  ==========  ==========

Its 115 registers arrive between 306.4 and 315.3 ps. Of the insertion, 227.9
ps come before the mux output and 87.4 ps after it, where section 14.5 of the
Capoeira-IPF specification estimated about 165 ps of tree after the mux. At
TT and FF the insertion is 233.6 and 187.6 ps.

7. SRAM clock pins
==================

Each SRAM has a buffer of its own, a copy of the nearest leaf buffer
(BUFx3, BUFx4f or BUFx6f), which drives the SRAM's clock pin of 25 fF, the
load of about 54 register clock pins. These buffers take 44.0 to 64.1 ps at
SS, where a leaf buffer takes 33 ps on average. The SRAM arrivals are given
below against the registers' range (run clock-1, layout of release-1.1).

======  ===================  ======================  =====================
Corner  Registers (ps)       SRAMs (ps)              SRAMs after the latest
                                                     register
======  ===================  ======================  =====================
SS      291.0 to 323.5       325.6 to 348.3          12 of 12
TT      217.2 to 244.1       241.6 to 257.1          9 of 12
FF      175.0 to 200.9       193.1 to 206.1          4 of 12
======  ===================  ======================  =====================

At every corner an SRAM sets the insertion and the skew, index bank 6 at all
three. Among the registers alone the spread is 32.5 ps at SS, 26.9 at TT and
25.9 at FF, against the skew of 57.2, 39.9 and 31.1 ps. The margin of 1.7 ps
to the insertion limit of 350 ps therefore belongs to the SRAM buffers. The
last stage to the latest SRAM takes 67.0 ps, of which 64.1 ps are its BUFx3,
where a register's leaf stage takes about 30 to 35 ps. A buffer sized for the
SRAM's load was not tried.

8. Clock power by level at TT
=============================

The sign-off power analysis of run release-1.1 at TT, with the workload's
activity, is split below by tree level, in mW (run clock-1).

=====  =====  ======  =================================================================
Level  Cells  Power   Of which
=====  =====  ======  =================================================================
1      1      0.012   trunk
2      1      0.024   trunk
3      3      0.047   trunk 0.044, divider buffer 0.004
4      8      0.118   trunk 0.116, divider 0.003
5      27     0.231   trunk 0.230, inverter after the divider 0.001
6      75     0.532   trunk 0.526, gates 0.005, mux 0.001
7      209    0.765   trunk 0.655, gates 0.105, below gates 0.006
8      491    1.056   trunk 0.552, gates 0.212, below gates 0.190, leaves 0.100
9      1,565  3.304   free leaves 2.083, gated leaves 1.199, gates 0.022, below gates 0.001
10     13     0.001   gated leaves
total  2,393  6.091
=====  =====  ======  =================================================================

Buffers, inverters and gates take 6.087 mW, against 6.088 mW of clock
buffers and gates in the power report of run release-1.1, and the divider
and mux 0.004 mW. By role, the trunk takes 2.159 mW, the 384 free leaves
2.153 mW, the 1,190 gated leaves 1.233 mW, the buffers below gates 0.197 mW
and the gates 0.345 mW. The 373 leaf buffers of level 9 that clock the 3,768
free-running registers and 9 SRAMs draw 2.078 mW, a third of the tree. The
gated leaves draw less per cell, since most gates are closed in the
workload. The per-instance table gives each register's power as one figure,
so the registers' clock pins are not split out.

9. Hold buffers
===============

The hold repair names its buffers ``hold`` and a number. The names in the
DEF of each stage grow from stage to stage, none is lost, and each stage's
new names equal the count that the repair's log prints for that stage. The
counts are given below (layout of run release-1.1).

==================  ==================  ========  ========
Stage               Endpoints missing   Inserted  In the
                    hold (repair log)             layout
==================  ==================  ========  ========
placement repair    94                  369       369
clock tree          10,868              16,062    16,431
global routing      649                 2,352     18,783
final               -                   -         18,783
==================  ==================  ========  ========

The 18,783 buffers are 13,200 BUFx2 and 5,583 BUFx4, 1,532 um2 or 9.3% of the
standard-cell area of release-1.1, and draw 0.721 mW at TT. Traced forward
through the DEF's nets, 10,987 of them end only at scan inputs of scan flops,
7,731 end at data and other inputs, and 65 at both. Run signoff-1 had 633,
11,507 and 2,116 on the netlist of release 1.0's freeze.

10. Checks seen to fail
=======================

Each check was run once on a bad input, with the CPU settings of section 1,
and failed. The stage report was given a copy of the final DEF with the clock
pin of the latest register taken off its net::

    make clock-stages-WC STAGES_DEF=build/bad/unclocked_pin.def CHECKS=build/bad/checks
    FAIL  clock pin u_replay.u_index_table.core_slot[3].entry_q[78]$_DFF_P_/CLK has no net
    FAIL  1 clock pins not traced to a clock root
    make: *** [tools/route.mk:120: clock-stages-WC] Error 2

A copy with the input of the level 6 buffer ``clkbuf_leaf_44_clk`` taken off
its net failed for the 43 pins behind it, each naming the cut pin::

    make clock-stages-WC STAGES_DEF=build/bad/cut_buffer.def CHECKS=build/bad/checks
    FAIL  clock pin u_replay.u_index_table.core_slot[3].entry_q[42]$_DFF_P_/CLK: clkbuf_leaf_44_clk/A has no net
    FAIL  43 clock pins not traced to a clock root

A copy of the floorplan report with one column bound unreadable failed as well
(path shortened below), and none of the three runs left a report or cell list
behind::

    make clock-stages-WC STAGES_FLOORPLAN=build/bad/floorplan.txt CHECKS=build/bad/checks
    FAIL  cannot read 'column line       85.958 to   ninety um, 11.652 um' in .../build/bad/floorplan.txt

The power split failed on a copy of the power table without one trunk buffer
and on a copy with one figure unreadable (fields shortened below)::

    python3 scripts/clock_power.py --power build/bad/power_missing.tsv
    clock_power.py: 1 clock cells missing from build/bad/power_missing.tsv, first clkbuf_4_15__f_clk
    python3 scripts/clock_power.py --power build/bad/power_garbled.tsv
    clock_power.py: build/bad/power_garbled.tsv:209455: cannot read 'clkbuf_leaf_44_clk ... 3.1e-7x ...'

11. Not checked
===============

The stage report has run on this one layout. It classes cells by function and
structure alone, so a tree with other buffers and names should trace, but no
second tree was at hand to show it. Only mode ``func`` was broken down, and
pin slews are not in the report. The power split holds one corner and one
activity, the sign-off analysis's at TT. The registers' clock pin power is not
separated from the rest of each register. The hold buffers were recognised by
their names and counted by a one-off script over the stage DEFs, which is not
part of the flow, and their split into scan and data paths follows the DEF's
nets without timing. The lead of a gate with registers spread over several
leaves is a mean, and its per-register range is in the report. No layout
change was made, so neither the sign-off command nor the clock check was run
again.
