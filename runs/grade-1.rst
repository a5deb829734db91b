.. =============================================================================
.. grade-1.rst : release 1.2 timed at 1,100 MHz
.. =============================================================================

========================================
grade-1 : release 1.2 timed at 1,100 MHz
========================================

1. Run
======

The 1,100 MHz grade is timed in mode ``func_1100`` (``clk`` at 909 ps,
``axi_clk`` at 1,818 ps, port budgets at the same shares of the period as in
``func``). Run grade-1 timed the routed database of run release-1.2 (commit
d6b21c7), unchanged, in that mode and in ``func`` and ``shift`` for
comparison. The report script ``flow/grade_report.tcl`` ran in the router's
timer on CPUs 8 to 11, one corner in each session, on top of commit 0f1bff1
with the script and the constraints of ``func_1100`` not yet committed. Each
of the ten sessions took 6 to 8 seconds.

Every session read the libraries that the sign-off command reads: the RVT,
LVT and SLVT views of the kit (AO, OA and SIMPLE of 211120, INVBUF of 220122,
SEQ of 220123) and the two SRAM views. The SEQ views are the sign-off
command's copies, in which the clock gate's clock arc has no condition, so
that the registers behind a gate are timed with the gate open. A session
with the kit's own SEQ views gave the same figures in ``func_1100`` at SS.
Every figure below uses the sign-off command's extraction of run release-1.2
(one SPEF, the same for SS, TT and FF) unless the flow's extraction is named.
The script is set by environment variables, as below for the main session.

::

    GRADE_DATABASE=<build>/layout/results/asap7/ipf/base/6_final.odb
    GRADE_SPEF=<build>/signoff/ipf/parasitics/SS.spef
    GRADE_SDC=constraints/ipf_func_1100.sdc
    GRADE_CORNER=SS
    GRADE_LIBRARY_DIR=<platform>/lib/NLDM
    GRADE_SEQUENTIAL_DIR=<build>/signoff/ipf/liberty/<platform>/lib/NLDM
    GRADE_REPORT=func_1100_SS.rpt

After a sign-off, ``make grade-report GRADE_LEVEL=ipf`` runs the same
sessions in each mode at SS and FF, with that sign-off's extraction and
register libraries (``GRADE_LEVEL=ipf_1100`` for the grade's layout).

The script classes each endpoint's worst path by the first rule that fits,
in the order of the table below. Names are those of the netlist, and cell
kinds come from the library cells' functions.

=========================  =====================================================
Class                      Rule
=========================  =====================================================
reset max delay            starts at ``rst_n`` or ``rst_axi_n``
port, by interface         starts at an input port, or ends at an output port:
                           ``core*``, ``cache_*``, ``bus_*``, ``axi_*``, or test
                           (``clk_phase``, ``scan_*``)
SRAM in or out             starts or ends at a memory cell
AXI4-Lite                  launched or captured by ``axi_clk``
replay engine              ends in ``u_replay.engine_slot[*].u_engine``, gate
                           enables included
clock gate enable          ends at a clock gate
register to register       starts and ends at a register
=========================  =====================================================

The script fails when an input is missing, when a reset port or an interface
matches no port, or when the design has no engine cell, clock gate or memory.
A session given a SPEF that does not exist ended with exit status 1 and no
report::

    FAIL  GRADE_SPEF: no file .../missing.spef

2. Failing paths in func_1100 by class
======================================

At SS, 37 endpoints fail in ``func_1100``, for a WNS of -19.46 ps and a TNS of
-214.38 ps. The classes at SS are given below (run grade-1, layout of run
release-1.2, commit d6b21c7). A class that passes shows its worst slack.

=========================  =========  =======  ==========  ===========
Class                      Endpoints  Failing  WNS (ps)    TNS (ps)
=========================  =========  =======  ==========  ===========
register to register       30,638     21       -19.46      -105.66
replay engine              14,516     6        -9.07       -29.82
SRAM in or out             2,000      0        +29.39      0
port ``core*``             736        0        +89.54      0
port ``cache_*``           1,098      0        +118.36     0
port ``bus_*``             576        0        +14.92      0
port ``axi_*``             106        0        +690.86     0
port test, ``clk_phase``   34         0        +231.74     0
AXI4-Lite                  215        0        +537.86     0
clock gate enable          703        10       -16.49      -78.90
reset max delay            2          0        +845.24     0
all                        50,624     37       -19.46      -214.38
=========================  =========  =======  ==========  ===========

The failing endpoints fall into the groups below.

=======================  =====================================  =====  ========  =========
Class                    Unit and register                      Count  WNS (ps)  TNS (ps)
=======================  =====================================  =====  ========  =========
register to register     ``u_cache_port.request_q``             7      -19.46    -68.67
register to register     ``u_replay.u_dup_filter.block_q``      12     -8.50     -32.10
register to register     ``u_replay.u_line_check``              2      -3.64     -4.89
replay engine            ``out_addr_q`` of engines 1, 2 and 7   6      -9.07     -29.83
clock gate enable        duplicate filter entry gates 1, 3, 4   10     -16.49    -78.90
                         and 10 (6 copies of entry 10)
=======================  =====================================  =====  ========  =========

Nothing fails at FF, where the least slack is +180.77 ps (port ``bus_*``), or
at TT, where it is +125.27 ps (port ``bus_*``).

3. Worst paths and swap gains
=============================

The three failing classes' worst paths are given below by their terms at SS.
Clock arrivals are taken from the clock edge and include the late derate on
the launch side and the early derate on the capture side.

=================================  ===============  ==============  ================
Term (ps)                          register         engine          gate enable
=================================  ===============  ==============  ================
launch clock arrival               312.1            311.4           305.2
data path                          861.4            817.7           771.5
capture clock arrival              267.7            248.8           224.5
clock uncertainty                  -30.0            -30.0           -30.0
reconvergence pessimism removed    +30.6            +10.7           +10.7
setup                              -23.2            -18.5           -54.0
slack                              -19.5            -9.1            -16.5
=================================  ===============  ==============  ================

The register path runs from ``u_cache_port.stage_slot_q[0]`` to
``u_cache_port.request_q[46]`` through a chain of full adders. Its data path
is quoted below from the report, cell by cell with the cell's delay and the
arrival, both in ps::

     57.0   369.1  v u_cache_port.stage_slot_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     35.7   405.0  v _077322_/Y (OR2x2_ASAP7_75t_L)
     27.9   433.0  ^ _077324_/CON (FAx1_ASAP7_75t_L)
     15.3   448.3  v _077325_/Y (INVx1_ASAP7_75t_SL)
     27.3   475.7  ^ _077326_/CON (FAx1_ASAP7_75t_L)
     14.7   490.4  v _077327_/Y (INVx1_ASAP7_75t_SL)
     27.1   517.6  ^ _077328_/CON (FAx1_ASAP7_75t_L)
     15.7   533.3  v _077329_/Y (INVx1_ASAP7_75t_SL)
     34.3   567.7  ^ _077330_/CON (FAx1_ASAP7_75t_SL)
     24.9   592.7  v _077331_/CON (FAx1_ASAP7_75t_SL)
     34.4   627.2  ^ _077333_/CON (FAx1_ASAP7_75t_SL)
     10.0   637.3  v _077334_/Y (INVx2_ASAP7_75t_SL)
     26.4   663.8  ^ _077335_/CON (FAx1_ASAP7_75t_L)
     18.9   682.7  v _077336_/Y (INVx1_ASAP7_75t_SL)
     34.9   717.8  ^ _077337_/CON (FAx1_ASAP7_75t_SL)
     17.0   735.1  v remap12265/Y (OAI21x1_ASAP7_75t_SL)
     31.3   766.6  v remap12304/Y (MAJx2_ASAP7_75t_SL)
     28.2   794.9  v remap12305/Y (MAJx2_ASAP7_75t_SL)
     39.2   834.2  ^ _092348_/CON (FAx1_ASAP7_75t_SL)
     27.2   861.8  ^ _092361_/Y (MAJx2_ASAP7_75t_SL)
     26.1   888.0  ^ _092363_/Y (MAJx2_ASAP7_75t_SL)
     22.7   910.7  ^ _092366_/Y (MAJx2_ASAP7_75t_SL)
     30.7   941.5  ^ _092370_/Y (AO332x1_ASAP7_75t_SL)
     14.8   956.4  v remap12655/Y (OAI21x1_ASAP7_75t_SL)
     32.7   989.1  v _100095_/Y (MAJx2_ASAP7_75t_SL)
     37.1  1026.3  v _107136_/Y (OR3x1_ASAP7_75t_SL)
     47.0  1073.4  v _107143_/Y (OR3x1_ASAP7_75t_L)
     33.3  1106.9  v _107158_/Y (OR2x2_ASAP7_75t_L)
     28.4  1135.4  v _107176_/Y (OR2x2_ASAP7_75t_L)
     38.0  1173.5  ^ _107177_/Y (XOR2x2_ASAP7_75t_L)
                   ^ u_cache_port.request_q[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The engine path runs from ``head_q[0]`` to ``out_addr_q[10]`` in engine 7,
and its capture register is clocked through the engine's address gate
(``u_address_gate.u_cell_copy1``)::

     99.1   410.5  ^ u_replay.engine_slot[7].u_engine.head_q[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     34.6   445.4  v rebuffer4185/Y (INVx3_ASAP7_75t_SL)
     35.6   481.8  ^ rebuffer4186/Y (INVx2_ASAP7_75t_SL)
     46.9   530.7  ^ _090086_/Y (OA222x2_ASAP7_75t_L)
     52.7   583.5  ^ _101682_/Y (AO32x1_ASAP7_75t_L)
     51.7   636.0  ^ _101753_/Y (AND3x1_ASAP7_75t_SL)
     18.4   655.0  v _101757_/Y (NAND2x1_ASAP7_75t_L)
     36.2   691.2  v _101759_/Y (OR3x1_ASAP7_75t_SL)
     36.3   727.6  v _101766_/Y (AO32x1_ASAP7_75t_SL)
     24.2   752.0  ^ _110027_/Y (NAND2x1_ASAP7_75t_L)
     34.5   786.6  v _113224_/CON (FAx1_ASAP7_75t_L)
     37.3   824.0  ^ _113226_/CON (FAx1_ASAP7_75t_L)
     37.4   861.4  v remap12578/Y (XOR2x2_ASAP7_75t_L)
     29.9   891.4  v remap12579/Y (AND2x2_ASAP7_75t_SL)
     27.4   921.1  ^ rebuffer8596/Y (INVx4_ASAP7_75t_SL)
     38.9   960.7  v _114318_/Y (INVx3_ASAP7_75t_L)
     34.6   997.9  ^ remap12604/Y (NAND2x1_ASAP7_75t_L)
     38.1  1036.1  ^ _115737_/Y (OR2x2_ASAP7_75t_L)
     29.7  1066.1  v _117067_/Y (NOR2x1_ASAP7_75t_L)
     62.7  1129.0  v _117070_/Y (OA332x1_ASAP7_75t_L)
                   v u_replay.engine_slot[7].u_engine.out_addr_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The gate path runs from ``out_addr_q[25]`` of engine 1 to the enable of
``u_replay.u_dup_filter.entry_slot[10].u_entry_gate.u_cell_copy2``. Its
capture clock is the gate's own clock pin, which leads the registers behind
it, and the gate's setup is 54.0 ps. The launching register drives 11.1 fF
at a 146 ps slew::

    128.9   434.1  ^ u_replay.engine_slot[1].u_engine.out_addr_q[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     51.0   491.2  ^ remap12050/Y (OA22x2_ASAP7_75t_SL)
     48.7   543.0  v rebuffer7498/Y (INVx2_ASAP7_75t_SL)
     54.5   605.7  v _104910_/Y (AO32x1_ASAP7_75t_L)
     36.8   642.5  v _105055_/Y (AO221x1_ASAP7_75t_L)
     46.0   688.6  v _110944_/Y (OR5x1_ASAP7_75t_SL)
     46.8   736.1  v _112807_/Y (OR5x1_ASAP7_75t_SL)
     28.9   765.3  v _114598_/Y (OR3x1_ASAP7_75t_SL)
     19.5   784.9  v _114600_/Y (AND3x2_ASAP7_75t_SL)
     11.2   796.1  ^ _116197_/Y (OAI21x1_ASAP7_75t_SL)
     28.5   824.8  ^ _117330_/Y (OR4x2_ASAP7_75t_SL)
     21.8   847.1  ^ _117343_/Y (AND2x4_ASAP7_75t_SL)
     20.6   867.9  ^ rebuffer11931/Y (BUFx6f_ASAP7_75t_SL)
     23.7   892.1  ^ _117357_/Y (AO21x2_ASAP7_75t_SL)
     19.9   912.1  ^ _117986_/Y (AND2x4_ASAP7_75t_SL)
      6.7   919.2  v _117987_/Y (INVx1_ASAP7_75t_SL)
     64.0   983.1  v _118070_/Y (OA332x2_ASAP7_75t_SL)
     62.6  1045.9  v _118345_/Y (OA211x2_ASAP7_75t_SL)
     25.0  1071.2  ^ _118346_/Y (INVx8_ASAP7_75t_SL)
                   ^ u_replay.u_dup_filter.entry_slot[10].u_entry_gate.u_cell_copy2/ENA (ICGx5_ASAP7_75t_L)

The swap gains were measured in a scratch SS session in ``func_1100``. Each
LVT logic cell on the path was replaced by its SLVT twin, the path was
reported again, then the path's LVT registers were swapped as well, and
every swap was undone before the next path. Clock cells, the clock gate at
the end of the gate path included, were never swapped. The slack of the same
path and the worst slack at its endpoint are given below, in ps.

=========================  ======  ==================  ==================  ==================
Path                       Before  Logic swapped       Logic and flops     Endpoint's worst
                                   (cells)             (flops)             after both
=========================  ======  ==================  ==================  ==================
register to register       -19.46  +32.55 (9)          +35.26 (1)          +35.26
replay engine              -9.07   +68.26 (12)         +93.64 (2)          +76.10
clock gate enable          -16.49  -6.86 (2)           +19.05 (1)          -11.94
=========================  ======  ==================  ==================  ==================

The register path's launching register is already SLVT, so only the
capture register was swapped there. The gate path has two LVT logic cells,
and after its swap another path into the same enable leads at -11.94 ps. A
second scratch session swapped the LVT logic cells on the worst path of every
failing endpoint, again after each pass. Ten passes swapped 150 cells and
left two endpoints failing, the enables of entry 10's gate copies 2 and 3, at
-2.44 and -0.57 ps (TNS -3.00 ps). Swapping their launching register as well
left -2.03 and -0.17 ps. Hold at FF in ``func_1100`` stayed at +1.77 ps after
the 150 swaps.

4. Hold at FF by class
======================

The hold slack at FF in each mode is given below, in ps, one session for each
mode. No endpoint fails. ``func_1100`` gives the same figure as ``func`` in
every class, since every minimum port delay is 0 and no hold check depends on
the period. In ``shift`` the constraints create no ``axi_clk``, so the AXI
registers are timed on ``clk`` within the register class. The reset inputs
have no hold check.

=========================  ==========  ==========  ===============
Class                      ``func``    ``shift``   ``func_1100``
=========================  ==========  ==========  ===============
register to register       +4.96       +4.96       +4.96
replay engine              +8.76       +8.76       +8.76
SRAM in or out             +1.77       +1.77       +1.77
port ``core*``             +12.17      +12.48      +12.17
port ``cache_*``           +15.30      +15.62      +15.30
port ``bus_*``             +16.85      +17.17      +16.85
port ``axi_*``             +35.75      +23.16      +35.75
port test, ``clk_phase``   +18.29      +16.08      +18.29
AXI4-Lite                  +6.45       none        +6.45
clock gate enable          +55.34      +55.34      +55.34
=========================  ==========  ==========  ===============

The least hold slack is at the write data inputs of an SRAM
(``u_write_buffer.u_write_buffer_ram1.u_macro/wd_in[247]``). The hold slack at
SS is +21.82 ps in ``func_1100`` and in ``func``, and +13.62 ps at TT in
``func_1100``.

5. Hold of release 1.2
======================

Release 1.2 meets hold at every corner. At FF in mode ``func`` the
sign-off analysis has 1.7 ps of slack, and the next endpoint has 5.0 ps.
The layout holds 12,253 hold buffers, against 18,783 in release 1.1. Unless
a figure names another run, it comes from the layout of run release-1.2,
commit d6b21c7. Release 1.1's figures come from the layout of run
release-1.1, commit ac23de4. The analyses below were repeated with the
router's timer at FF, with one corner loaded per session, the FF Liberty
files that the sign-off reads and the constraints of mode ``func``. With
sign-off's parasitics, the repeated analysis gives the same path and
1.77 ps of slack, where sign-off reports 0.0017 ns.

5.1 The weakest hold path at FF
-------------------------------

The path runs from ``u_write_buffer.out_header_q[41]`` (SDFHx1) through a
placement buffer and an OAI21 to pin ``wd_in[247]`` of
``u_write_buffer.u_write_buffer_ram1`` (fakeram7_64x256). Both ends are
clocked by ``clk``. Sign-off's report closes with these lines::

    0.0080    0.1997   clock uncertainty
   -0.0125    0.1872   clock reconvergence pessimism
    0.0500    0.2372   library hold time
              0.2372   data required time
             -0.2389   data arrival time
              0.0017   slack (MET)

The launch side of the path is listed stage by stage below, with
sign-off's parasitics. Each line gives the wire into the cell, the
cell's own delay and the arrival at its output, all in ps.

=====================================  =========  ========  ========  ========
Stage                                  Cell       Wire in   Delay     Arrival
=====================================  =========  ========  ========  ========
port ``clk``                                                          1.88
``clock_root_buffer``                  BUFx16f    0.24      12.55     14.67
``clock_branch_0``                     BUFx16f    7.94      16.81     39.42
``clock_branch_4``                     BUFx16f    21.98     21.47     82.88
``clock_delay_5``                      BUFx4      6.49      18.86     108.23
``clock_tap_20``                       BUFx16f    0.15      15.73     124.11
``clkbuf_leaf_0_clock_tap_20_net``     BUFx12f    10.54     16.29     150.94
``clkbuf_leaf_13_clock_tap_20_net``    BUFx24     1.63      17.31     169.87
flop ``CLK``                                      1.51                171.39
flop ``CLK`` to ``QN``                 SDFHx1     0.00      26.37     197.76
``rebuffer11628``                      BUFx2      0.03      16.11     213.90
``_092010_``                           OAI21x1    0.14      19.65     233.70
SRAM ``wd_in[247]``                               5.24                238.94
=====================================  =========  ========  ========  ========

The capture side leaves the launch clock's path at ``clock_branch_4``, the
third buffer from the port. The SRAM clock pin was taken off the
clock before the tree was built and was then hung below a leaf buffer
through its own BUFx12f. The table below lists the capture side.

=====================================  =========  ========  ========  ========
Stage                                  Cell       Wire in   Delay     Arrival
=====================================  =========  ========  ========  ========
port ``clk``                                                          2.63
``clock_root_buffer``                  BUFx16f    0.34      14.28     17.25
``clock_branch_0``                     BUFx16f    9.40      18.87     45.52
``clock_branch_4``                     BUFx16f    25.76     24.14     95.42
``clock_delay_4``                      BUFx4      5.42      19.70     120.54
``clock_tap_19``                       BUFx10     0.05      18.16     138.75
``clkbuf_leaf_4_clock_tap_19_net``     BUFx24     4.00      22.71     165.46
``sram_clock_buffer_12``               BUFx12f    4.91      17.38     187.75
SRAM ``clk``                                      3.95                191.71
=====================================  =========  ========  ========  ========

The SRAM's Liberty gives ``wd_in`` a hold table of 0.050 ns at every
slew. The constraints derate the SRAMs' cell delays by 0.90 early and 1.10
late (``-cell_delay``), which scales the macro's clock to output arcs but
not its checks, so the hold requirement stays at 50.0 ps. This path holds
no SRAM delay arc. The design-wide derate of 0.95 early and 1.05 late
applies to every cell and wire above. Launch and data are taken early and
the capture clock late. Clock reconvergence pessimism gives back the
spread at the common pin, 95.42 less 82.88 ps, or 12.54 ps.

The path's terms are compared below in four views. All four use the same
libraries and constraints at FF. The two stage views are the flow's own
estimates on the database of the clock tree step (placement wires) and on
that of the global routing step (global routes). The routed views read the
flow's SPEF and sign-off's SPEF of the final layout. All times are in ps.

==============================  ==========  ==========  ==========  ==========
Term                            Clock tree  Global      Routed,     Routed,
                                step        routing     flow SPEF   sign-off
==============================  ==========  ==========  ==========  ==========
launch clock at flop ``CLK``    165.86      170.34      167.04      171.39
clock to ``QN``                 26.41       26.50       26.48       26.37
``rebuffer11628``, wire + cell  22.12       18.93       16.68       16.14
``_092010_``, wire + cell       27.85       21.50       21.37       19.79
wire to ``wd_in[247]``          6.20        3.74        4.66        5.24
data arrival                    248.43      241.01      236.24      238.94
capture clock at SRAM ``clk``   187.25      190.19      186.98      191.71
hold uncertainty                8.00        8.00        8.00        8.00
reconvergence pessimism         -12.10      -12.45      -12.16      -12.54
SRAM hold requirement           50.00       50.00       50.00       50.00
data required                   233.15      235.74      232.82      237.17
slack                           15.28       5.27        3.42        1.77
==============================  ==========  ==========  ==========  ==========

The margin is small for three reasons.

* The SRAM requires 50.0 ps of hold, and the data path from the flop's
  clock pin to ``wd_in[247]`` is 67.6 ps long in sign-off's view. With the
  8 ps uncertainty, only 9.6 ps remain for clock skew and slack.
* The capture clock is not late in nominal terms. Midway between early and
  late, the SRAM's clock arrives at 174.6 ps and the flop's at 180.7 ps
  (flow SPEF), so the SRAM is 6.1 ps early. The two paths part at
  ``clock_branch_4``, however, and each runs about 90 ps alone below it.
  The 5% derate on both of those stretches is not given back, so the check
  sees the SRAM 7.8 ps late. About 13.9 ps of the margin thus goes to the
  derate below ``clock_branch_4``.
* No hold buffer was added, because neither of the flow's repairs saw the
  path under its 10 ps margin. At the clock tree step the placement
  estimates made the two data nets slow (49.97 ps for the two cells against
  35.93 ps extracted), and the path had 15.3 ps. The repair at global
  routing ended with every endpoint at 10.0 ps or more by its own log, but
  the step then routes the whole design again after rebuffering three
  ports, and no repair follows. On the database it left, this path has
  5.3 ps and the worst endpoint at FF has -0.6 ps.

Detailed routing and the flow's extraction took the path to 3.4 ps, the
figure that record clock-4, section 4, gives for the flow's own check at FF. Sign-off's
extraction gives the two data nets less capacitance (5.79 and 14.21 fF
against 6.49 and 14.72 fF), and the data path is 1.65 ps faster. Its clock
arrivals are 4.3 to 4.7 ps later on both sides, and the extra skew of
0.38 ps is given back by exactly as much more reconvergence credit. The
1.65 ps on the data path is the whole step from 3.4 to 1.8 ps. Loading the
slow and fast corners together, as the flow's repair sessions do, leaves
this path unchanged (5.27 ps at global routing both ways). The slow
latency that mixed corners give the divided clock touches ``axi_clk``
paths only.

5.2 Hold buffers
----------------

The hold repair names its buffers ``hold`` and a number. The names were
followed through the DEF of each stage. Each stage adds names, none is
lost, and each stage's new names equal the count in that step's repair log.
Each buffer was then traced forward through its net, and through further
hold buffers, to the pins that it ends at. An end at the SI pin of an
SDFH* flop counts as a scan input, and every other pin as a data or other
input. Applied to the layout of run release-1.1, the method gives exactly
the split of record clock-1, section 9.

The layout of run release-1.2 holds 12,253 hold buffers (8,725 BUFx2 and
3,528 BUFx4), not 11,201. The figure of 11,201 in record release-1.2,
section 6, is the clock tree step's alone, and it sits beside release
1.1's total over all three steps. The fall is 6,530 buffers (34.8%), not
7,582. The split by end and by stage of insertion is given below.

================  ==================  ==========  ==============  ====  ======
Release           Stage               Scan only   Data and other  Both  Total
================  ==================  ==========  ==============  ====  ======
1.1               placement repair    5           364             0     369
1.1               clock tree          9,599       6,412           51    16,062
1.1               global routing      1,383       955             14    2,352
1.1               all                 10,987      7,731           65    18,783
1.2               placement repair    5           364             0     369
1.2               clock tree          5,775       5,405           21    11,201
1.2               global routing      369         314             0     683
1.2               all                 6,149       6,083           21    12,253
================  ==================  ==========  ==============  ====  ======

The fall lies at the clock tree step (4,861) and at global routing
(1,669). By ends, the scan-only buffers fell by 4,838, those at data and other
inputs by 1,648 and those at both by 44. The placement repair is the same in both releases, with
94 endpoints, 369 buffers and the same split. The hold margins are equal
as well. Both releases set ``HOLD_SLACK_MARGIN`` to 10 ps,
``SCAN_IN_HOLD_MARGIN`` to 10 ps and ``AXI_SHIFT_HOLD_MARGIN`` to 30 ps,
and both repair at the clock tree step and at global routing with a hold
margin of 10 ps. Release 1.2 adds ``PORT_IN_HOLD_MARGIN`` of 10 ps on the
core, cache, bus and ``clk_phase`` inputs. That adds work and cannot
explain a fall. The scan chains are the same in both layouts, apart from
9 of 23,351 links.

The endpoints under the 10 ps margin before each repair are listed below.
The log columns are the repair logs' own counts. The rebuilt column is the
clock tree step's database at FF with that step's hold buffers taken out
and placement wires estimated again.

==================  ===========  ===========  =============  =============
Stage               1.1, log     1.2, log     1.1, rebuilt   1.2, rebuilt
==================  ===========  ===========  =============  =============
placement repair    94           94
clock tree          10,868       7,106        10,821         6,948
of which scan SI                              8,603          5,239
global routing      649          894
==================  ===========  ===========  =============  =============

At the clock tree step, 3,364 fewer scan inputs and 509 fewer data and
other inputs fell under the margin. The scan links were measured on the
same rebuilt view, which covers the 23,339 links whose two flops share a
clock. The nominal skew, capture less launch taken midway between early
and late arrival, is no smaller in release 1.2. Its spread is 3.09 ps
against 2.76 ps, and 1,371 links against 848 have 5 ps or more. The
larger tree skew of release 1.1 (57 against 45 ps at SS) is a spread
across the block, and between neighbouring flops the skew was no larger. What changed is
the point where two neighbours' clock paths part. The derate on the
separate stretches below that point is not given back, so it adds to the
skew in every hold check. The hold skew below is the capture clock late,
less the launch clock early, less the reconvergence credit at the common
pin, measured at FF on the clock tree step's database.

=======================================  ===========  ===========
Scan links at FF                         Release 1.1  Release 1.2
=======================================  ===========  ===========
same leaf driver                         6,836        7,675
parting 1 level above the flops          1,530        8,492
parting 2 levels above                   3,221        4,900
parting 3 or more levels above           11,752       2,272
derate not given back, mean (ps)         7.24         5.25
hold skew, mean (ps)                     7.23         5.24
hold skew of 10 ps or more               7,189        4,221
under the margin before the repair       8,574        5,211
scan-only buffers, clock tree step       9,599        5,775
=======================================  ===========  ===========

Release 1.1's tree parted neighbours through its levels of small buffers
below the gates. Release 1.2 builds sink clusters of up to 50 pins within
50 um below each tap and copies gates for at most 36 flops, and 69% of its
links share the leaf driver or part one level above it. The links under
the margin are counted below by hold skew. At equal hold skew the share
under the margin is close in both releases, so the hold skew accounts for
most of the 3,363 links that no longer need a buffer.

==================  ======  ========  =====  ======  ========  =====
Hold skew (ps)      1.1     under     share  1.2     under     share
==================  ======  ========  =====  ======  ========  =====
below 0             992     0         0.00   1,658   0         0.00
0 to 5              8,361   6         0.00   11,300  22        0.00
5 to 10             6,797   2,706     0.40   6,160   1,991     0.32
10 to 15            4,430   3,401     0.77   2,837   1,941     0.68
15 to 20            1,932   1,659     0.86   906     803       0.89
20 and over         827     802       0.97   478     454       0.95
==================  ======  ========  =====  ======  ========  =====

At global routing, release 1.2 had more endpoints under the margin (894
against 649) but inserted 683 buffers against 2,352. Its repair also
resized 313 cells, and its log reports rows too full for 590 of the fixes
it wanted. The cause of that difference was not traced. The lower count
leaves release 1.2 closer to the margin once routed. With the flow's SPEF
at FF, 164 endpoints have less than 10 ps of hold slack, against 79 in
release 1.1, and sign-off's worst hold slack at FF is 1.7 ps against
6.5 ps (record release-1.2, section 6).

5.3 Not checked
---------------

The global routing repair's own view could not be rebuilt, because the
step routes the design again after it. The figures at that step come from
the database after that second routing. The rebuilt clock tree view leaves
that step's resizing in place, and its counts lie 0.4% and 2.2% under
the logs. The rebuilt worst slack at FF differs from the logs on AXI
endpoints (-61.5 against -78.2 ps in release 1.2), where the repair
sessions load both corners. This was not followed up. The 509 fewer data
endpoints, the SI hold times and their dependence on clock slew, and the
residual share difference within each hold-skew bin were not broken down.
Only mode ``func`` at FF was analysed. Shift mode, TT, SS and sign-off's
parasitics on the stage databases were not. The split into scan and data
ends follows the DEF's nets without timing. No layout or setting was
changed, so nothing was signed off again.

6. Agreement with the sign-off figures
======================================

The sign-off command's reports of run release-1.2 give a setup slack of
+71.6 ps at SS in ``func``. Its own endpoint list was classed by the rules of
section 1 for the table below, beside the sessions of run grade-1 in ``func``
at SS with each extraction. Figures are worst setup slack in ps.

=========================  ========  ===============  ===============
Class                      Sign-off  grade-1,         grade-1,
                                     sign-off SPEF    flow SPEF
=========================  ========  ===============  ===============
register to register       +71.58    +71.54           +65.92
replay engine              +85.93    +81.93           +72.17
SRAM in or out             +123.63   +120.39          +115.62
port ``core*``             +179.97   +144.14          +142.59
port ``cache_*``           +172.44   +163.86          +168.41
port ``bus_*``             +91.47    +55.87           +64.71
port ``axi_*``             +822.13   +790.96          +787.05
port test, ``clk_phase``   +285.46   +286.34          +277.46
AXI4-Lite                  +628.86   +628.86          +629.85
clock gate enable          +75.18    +74.51           +67.67
all                        +71.58    +55.87           +64.71
=========================  ========  ===============  ===============

With the sign-off extraction the register, AXI4-Lite and clock gate classes
agree within 0.7 ps. The SRAM class is 3.2 ps lower here and the replay
engine 4.0 ps lower. The engine's worst endpoint in run grade-1
(``out_addr_q[10]`` of engine 7) has +81.9 ps here and +89.5 ps in the
sign-off reports, and the cause was not traced. Note that the sign-off
command reads its own database of the final DEF, and run grade-1 the
router's.

The port classes come out up to 36 ps lower than the sign-off's. The port
budgets count from the clock arrival of a reference register, and the two
sessions differ in both. The arrival helper picks
``u_replay.engine_slot[6].u_engine.line_q[2][39]`` here and
``u_replay.core_slot[3].u_prefetch_queue.entry_q[14]`` in sign-off, and this
timer captures an output budget at the register's early arrival. The least
slack of the ``func`` session (+55.87 ps at ``bus_out[26]``, +91.47 ps in
sign-off) is therefore a figure of the timer and not of the layout. The port
figures of section 2 carry the same offset, so port ``bus_*`` at +14.92 ps is
about 35 ps short of what the sign-off's timer would give.

Hold agrees as closely. At FF in ``func`` the sign-off reports give +1.7 ps
at the same SRAM pin against +1.77 ps here, and +21.9 ps at SS against
+21.82 ps.

The flow's extraction gives a worse ``func_1100`` than the sign-off's.

=========================  ======================  ======================
Figure at SS, func_1100    Sign-off SPEF           Flow SPEF
=========================  ======================  ======================
failing endpoints          37                      254
WNS                        -19.46 ps               -25.08 ps
TNS                        -214.38 ps              -1,288.77 ps
register to register       21, -19.46 ps           198, -25.08 ps
replay engine              6, -9.07 ps             31, -18.83 ps
clock gate enable          10, -16.49 ps           25, -23.33 ps
hold at FF                 +1.77 ps                +3.42 ps
=========================  ======================  ======================

A session that reads the constraints without marking the clock tree as
built leaves both clocks ideal, because the arrival helper propagates them
only on a built tree, and the timer warns that the routed design has an
ideal clock. Such a session gives -17.50 ps, a TNS of -63.94 ps and 9 failing
endpoints with the flow's extraction, and -6.75 ps, -18.78 ps and 4 with the
sign-off's, which are not figures of the routed layout. The report script
marks the tree as built.

7. Not checked
==============

The sign-off command was not run in ``func_1100``, and no swap was written to
a database. The swap gains hold for the SS session alone. Their effect on
hold was checked only at FF in ``func_1100`` for the 150 swaps of section 3,
and their leakage was not estimated. The engine's offset of up to 7.6 ps
against the sign-off reports and the port offset were not traced to the
timers' settings. Transition, capacitance and pulse width limits were not
checked in ``func_1100``. The FF and TT sessions used the one sign-off SPEF,
as the sign-off command does.
