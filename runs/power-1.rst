.. =============================================================================
.. power-1.rst : power of release 1.0 by unit, kind and enable group
.. =============================================================================

=========================================================
power-1 : power of release 1.0 by unit, kind and enable
=========================================================

1. Run
======

``scripts/power_report.py`` of commit ea05767 read the sign-off outputs of
run release-1.0 (commit d2d3e21) from the build folder, with its default
paths. Its inputs are the sign-off command's per-instance power at the TT
corner in mode ``func``, the activity that the command took from the
testbench's workload run (``test=workload``, seed 1, clock at 1 ns) on the
routed netlist, and that routed netlist. Cell functions and areas come from
the kit's TT libraries. The script ran on one CPU in 26 seconds and 0.5 GB,
and gave the same output twice.

The script checks its own figures, and every check passed:

* every instance of the netlist has a power figure, and every line of the
  three inputs was read;
* each table below adds up, by unit and by kind, to the 68.946 mW of the
  per-instance file;
* no register of a group changed its output in more cycles than its enable
  was active.

2. Power by unit and kind
=========================

The per-instance figures add up to 68.946 mW. The sign-off command reports
92.946 mW because it adds the macro power that the sign-off configuration
declares for the drop analysis, 3.0 mW for each of the four 64x256 macros
and 1.5 mW for each of the eight 256x34 macros (24.0 mW, both estimates).
Its macro figure of 57.9 mW is the 33.923 mW below plus those 24.0 mW.
Logic power, the total less the macros, is 35.023 mW in both.

Each register is classed by its clock pin, traced back through buffers and
inverters. A register behind an ICG cell is gated, and any other is free
running. Clock buffers are the cells on those clock paths, the AXI clock
multiplexer included. The kinds agree with the sign-off command's own
power groups within 0.01 mW. Its sequential power is 20.488 mW against
20.487 mW of registers here, its clock power 8.633 mW against 8.634 mW of
clock buffers and gates, and its combinational power 5.903 mW against
5.901 mW of other cells.

Registers, macros, clock gates and the cells instantiated in the RTL keep
their hierarchical names, which give their unit. The cells made by
synthesis and layout have flat names. Their power is split among the units
of the registers, macros and output ports that their outputs reach, in
proportion to the number of paths to each, so this part of each row is an
estimate. The row ``(top level)`` holds the logic that reaches output ports
alone, and the fill cells at 0 W. The power of release 1.0 by unit and kind
is given below in mW.

============================  =============  ==============  ============  ==========  =====  ======  ======
Unit                          free register  gated register  clock buffer  clock gate  other   macro   total
============================  =============  ==============  ============  ==========  =====  ======  ======
u_replay                              9.902           0.352         4.591       0.004  1.648  28.285  44.781
u_write_buffer                        2.183           0.002         0.923       0.000  0.584   5.638   9.329
u_cache_port                          2.590           0.000         1.052       0.000  0.579   0.000   4.221
u_bus_stages                          1.239           0.000         0.290       0.000  0.812   0.000   2.341
core_slot[*].u_line_assembly          0.477           0.557         0.461       0.034  0.414   0.000   1.944
u_registers                           1.277           0.000         0.505       0.000  0.054   0.000   1.836
core_slot[*].u_compactor              1.171           0.000         0.466       0.000  0.183   0.000   1.820
(top level)                           0.000           0.000         0.000       0.000  1.413   0.000   1.413
core_slot[*].u_core_port              0.658           0.000         0.259       0.000  0.207   0.000   1.125
u_axi_slave                           0.071           0.000         0.039       0.000  0.001   0.000   0.111
u_clock_divider                       0.005           0.000         0.006       0.000  0.005   0.000   0.016
u_reset_sync                          0.003           0.000         0.001       0.000  0.000   0.000   0.004
u_clock_mux                           0.000           0.000         0.003       0.000  0.000   0.000   0.003
u_axi_reset_sync                      0.001           0.000         0.001       0.000  0.000   0.000   0.002
total                                19.577           0.910         8.595       0.039  5.901  33.923  68.946
============================  =============  ==============  ============  ==========  =====  ======  ======

The replay side holds most of the logic power. Its units are given below
in mW.

======================================  =============  ==============  ============  ==========  =====  ======  ======
Unit                                    free register  gated register  clock buffer  clock gate  other   macro   total
======================================  =============  ==============  ============  ==========  =====  ======  ======
u_replay.u_index_table                          0.865           0.000         0.529       0.000  0.283  22.614  24.290
u_replay.u_line_cache                           1.423           0.164         0.700       0.001  0.167   5.671   8.127
u_replay.engine_slot[*].u_engine                4.129           0.188         1.868       0.003  0.646   0.000   6.835
u_replay.core_slot[*].u_prefetch_queue          1.505           0.000         0.620       0.000  0.088   0.000   2.214
u_replay.u_dup_filter                           1.198           0.000         0.537       0.000  0.294   0.000   2.028
u_replay.core_slot[*].u_miss_control            0.705           0.000         0.303       0.000  0.031   0.000   1.039
u_replay.u_line_check                           0.007           0.000         0.005       0.000  0.132   0.000   0.144
u_replay.u_read_arbiter                         0.039           0.000         0.017       0.000  0.005   0.000   0.061
u_replay.core_slot[*].u_arbiter                 0.021           0.000         0.009       0.000  0.001   0.000   0.030
u_replay (own registers)                        0.010           0.000         0.004       0.000  0.000   0.000   0.014
======================================  =============  ==============  ============  ==========  =====  ======  ======

The 15,092 free-running registers take 19.577 mW, 56% of the logic power,
and their leaf clock buffers most of the 8.595 mW of clock buffers. The
8,369 registers behind the 66 clock gates of release 1.0 take 0.910 mW.

3. Cost of a gated register
===========================

The 66 clock gates of release 1.0 give the cost of gating. The rate of a
gate is the share of the workload in which its enable was high. Their
figures by module are given below, in uW.

========================================================  =====  =========  =========  ==========  ======  =================
Module                                                    Gates  Registers  Mean rate  A register  A gate  Tree below a gate
========================================================  =====  =========  =========  ==========  ======  =================
core_slot[*].u_line_assembly.line_slot[*].record_slot[*]     56       3696     0.0650       0.151   0.616              3.528
u_replay.engine_slot[*].u_engine                              8       3696     0.0184       0.051   0.434              5.874
u_replay.u_line_cache                                         1        465     0.2072       0.353   1.012             61.966
u_write_buffer                                                1        512     0.0000       0.003   0.367              0.160
========================================================  =====  =========  =========  ==========  ======  =================

A least-squares line through the 66 gates, each register weighted once,
gives the costs below (r is the enable rate). They are measured for rates
from 0 to 0.21 and extrapolated above.

==============================================  ===================================
Figure                                          Value at TT
==============================================  ===================================
gated register                                  0.0257 + 1.7185 r uW
clock gate                                      0.3952 + 3.3167 r uW
clock buffers below a gate                      0.7582 r uW a register
leaf clock buffers of a free-running register   0.4516 uW
free-running register whose data never changes  1.2591 uW (7,600 registers)
==============================================  ===================================

A free-running register thus costs about 1.26 uW even when it holds, and
the same register gated at a rate of 0.05 costs about 0.11 uW.

4. Enable groups
================

The groups are found in the routed netlist, because the power and the
activity were measured on its cells and nets. The enable of an RTL register
has no net of its own in the flat netlist, so its rate could not be read
from a grouping of the RTL.

For each free-running register, the script evaluates the logic cone of its
D input as truth tables over at most 12 leaf nets (16 where 12 find no
enable), with the register's own output held at 0 and at 1. The register
holds where the next state equals its output for both values. A net of the
cone that does not depend on the register is an enable of it when the
register holds whenever the net is at its idle level. Buffers and inverters
are followed back to their source net. Of the enables of a register, the
one with the lowest rate among those common to at least 8 registers is
taken, and then the one common to the fewest. Where no single net is an
enable, the OR of two nets is taken, and its rate is the sum of their
rates, which is an upper bound (54 groups with 574 bits). The rate of a net
is its static probability at the loading level in the activity of the
workload, which equals the share of cycles for a net driven from
registers. Groups are split by the module that holds the registers,
because each gate will be instantiated in one module.

Of the 11,251 registers that synthesis built with a load enable, 11,250
fall in a group. The last, ``busy_q`` of the AXI slave, has no enable in its
cone. A further 793 registers hold under a condition without such an
enable (flags that are set and cleared, and counters). The largest groups
were compared with the RTL, and each is one register or a set of registers
loaded under one condition there: the stream address and pointer of the
miss control (``take``), each window entry of an engine, the output address
and head mask of an engine (``emit``) and each entry of the duplicate filter
(``write_select`` of the entry).

The 15,092 free-running registers fall as follows:

* 401 groups of 8 bits or more, with 11,142 bits and 13.875 mW;
* 626 groups of fewer than 8 bits, with 901 bits and 1.187 mW;
* 3,049 registers that load every cycle (pipelines and counters), with
  4.516 mW.

The saving of a group is its present register power less the gated cost of
section 3 at its rate (registers and one gate). The groups of 8 bits or
more by unit are given below, in mW.

======================================  ======  =============  ======  =========  =======  ======
Unit                                    Groups  With a saving    Bits  Mean rate  Present  Saving
======================================  ======  =============  ======  =========  =======  ======
u_replay.engine_slot[*].u_engine            67             67   3,093     0.0328    3.794   3.507
u_write_buffer                              88             80   1,492     0.0476    1.884   1.662
u_replay.u_line_cache                       66             66   1,078     0.0101    1.324   1.251
u_replay.u_dup_filter                       23             22     961     0.0368    1.167   1.067
u_replay.core_slot[*].u_prefetch_queue      19             16     961     0.0611    1.179   1.034
u_replay.u_index_table                      16             16     672     0.0325    0.807   0.744
u_registers                                 63             63     599     0.0020    0.748   0.705
core_slot[*].u_line_assembly                12             12     336     0.1303    0.417   0.323
u_cache_port                                12             10     267     0.0779    0.330   0.276
u_replay.core_slot[*].u_miss_control         8              4     544     0.4007    0.669   0.265
u_axi_slave                                  5              5      99     0.0027    0.062   0.057
u_replay.u_read_arbiter                      1              1      23     0.0352    0.028   0.025
core_slot[*].u_core_port                     4              0     232     1.0000    0.346  -0.074
core_slot[*].u_compactor                    17              0     785     0.9446    1.121  -0.233
total                                      401            362  11,142              13.875  10.609
======================================  ======  =============  ======  =========  =======  ======

The mean rate is weighted by bits. No entry of the write buffer became
valid in the workload, so 80 of its 88 groups load at a rate of 0. The 39
groups without
a saving have 1,380 bits and load in 91% to 100% of the cycles. They are
the address and record registers of the core ports and compactors, whose
enable (no stall) is nearly always active, the lookup address of each miss
control, and small counters and valid bits whose only enable in the cone
is a broad one. Gating them would cost 0.510 mW. For a register of about
1.26 uW, the gated cost breaks even near a rate of 0.72.

The 40 groups with the largest saving are given below, in uW. The script
also prints the enable net of each.

====  ====================================  ===============================  ====  =========  =======  ======
Rank  Module                                Registers                        Bits  Load rate  Present  Saving
====  ====================================  ===============================  ====  =========  =======  ======
   1  u_replay.core_slot[1].u_miss_control  stream_addr_q, stream_pointer_q    78     0.0187     95.0    90.0
   2  u_replay.core_slot[0].u_miss_control  stream_addr_q, stream_pointer_q    78     0.0208     95.2    89.9
   3  u_replay.core_slot[3].u_miss_control  stream_addr_q, stream_pointer_q    78     0.0224     95.0    89.6
   4  u_replay.core_slot[2].u_miss_control  stream_addr_q, stream_pointer_q    78     0.0257     95.2    89.2
   5  u_replay.engine_slot[3].u_engine      window_q[3]                        66     0.0200     80.7    76.3
   6  u_replay.engine_slot[1].u_engine      window_q[3]                        66     0.0229     80.9    76.2
   7  u_replay.engine_slot[3].u_engine      window_q[2]                        66     0.0226     80.8    76.1
   8  u_replay.engine_slot[0].u_engine      window_q[2]                        66     0.0257     81.1    76.0
   9  u_replay.engine_slot[1].u_engine      window_q[2]                        66     0.0252     81.0    75.9
  10  u_replay.engine_slot[6].u_engine      window_q[3]                        66     0.0267     81.1    75.9
  11  u_replay.engine_slot[4].u_engine      window_q[3]                        66     0.0274     81.0    75.8
  12  u_replay.engine_slot[0].u_engine      window_q[1]                        66     0.0303     81.3    75.7
  13  u_replay.engine_slot[3].u_engine      window_q[0]                        66     0.0270     80.9    75.6
  14  u_replay.engine_slot[6].u_engine      window_q[2]                        66     0.0295     81.1    75.6
  15  u_replay.engine_slot[7].u_engine      window_q[2]                        66     0.0284     81.0    75.5
  16  u_replay.engine_slot[2].u_engine      window_q[1]                        66     0.0304     81.2    75.5
  17  u_replay.engine_slot[1].u_engine      window_q[1]                        66     0.0301     81.1    75.5
  18  u_replay.engine_slot[2].u_engine      window_q[0]                        66     0.0316     81.3    75.5
  19  u_replay.engine_slot[1].u_engine      window_q[0]                        66     0.0309     81.2    75.5
  20  u_replay.engine_slot[4].u_engine      window_q[2]                        66     0.0316     81.1    75.4
  21  u_replay.engine_slot[5].u_engine      window_q[2]                        66     0.0308     81.0    75.3
  22  u_replay.engine_slot[6].u_engine      window_q[1]                        66     0.0348     81.3    75.1
  23  u_replay.engine_slot[5].u_engine      window_q[1]                        66     0.0362     81.2    74.9
  24  u_replay.engine_slot[5].u_engine      window_q[0]                        66     0.0369     81.2    74.8
  25  u_replay.engine_slot[6].u_engine      window_q[0]                        65     0.0368     80.1    73.8
  26  u_replay.engine_slot[4].u_engine      window_q[0]                        65     0.0383     80.1    73.6
  27  u_replay.engine_slot[3].u_engine      head_mask_q, out_addr_q            66     0.0505     81.3    73.3
  28  u_replay.engine_slot[2].u_engine      window_q[3]                        63     0.0227     77.3    72.8
  29  u_replay.engine_slot[1].u_engine      head_mask_q, out_addr_q            65     0.0525     80.0    71.9
  30  u_replay.engine_slot[2].u_engine      head_mask_q, out_addr_q            65     0.0567     80.2    71.6
  31  u_replay.engine_slot[7].u_engine      head_mask_q, out_addr_q            65     0.0626     80.1    70.9
  32  u_replay.engine_slot[4].u_engine      head_mask_q, out_addr_q            64     0.0669     79.1    69.5
  33  u_replay.engine_slot[0].u_engine      head_mask_q, out_addr_q            63     0.0556     77.7    69.4
  34  u_replay.engine_slot[5].u_engine      head_mask_q, out_addr_q            63     0.0645     77.6    68.4
  35  u_replay.u_dup_filter                 block_q[7], core_q[7]              60     0.0277     72.9    68.0
  36  u_replay.u_dup_filter                 block_q[5], core_q[5]              60     0.0277     72.8    68.0
  37  u_replay.u_dup_filter                 block_q[1], core_q[1]              60     0.0277     72.8    67.9
  38  u_replay.u_dup_filter                 block_q[3], core_q[3]              60     0.0277     72.8    67.9
  39  u_replay.u_dup_filter                 block_q[0], core_q[0]              60     0.0277     72.8    67.9
  40  u_replay.u_dup_filter                 block_q[11], core_q[11]            60     0.0277     72.7    67.8
====  ====================================  ===============================  ====  =========  =======  ======

A few bits of a register can fall in another group where their cone holds
a different enable (window entries of 63 to 65 bits above), and one group
can hold several registers that load under one condition.

5. Expected saving
==================

The logic power expected after gating is given below.

=====================================================  ===========  ==========  ==========
Case                                                   Bits gated   Saving      Logic power
=====================================================  ===========  ==========  ==========
release 1.0                                            \-           \-          35.023 mW
every group of 8 bits or more (401 gates)              11,142       10.609 mW   24.414 mW
the groups with a saving only (362 gates)              9,762        11.119 mW   23.904 mW
=====================================================  ===========  ==========  ==========

The 362 groups with a saving take 11.948 mW now and 0.829 mW after gating
by the fitted cost. A second estimate, which takes each group's present
power less 1.256 uW a register in the cycles that it holds (the cost of a
register whose data never changes, less that of a gated register that never
loads), gives 0.153 mW after gating, so the fitted cost is the cautious one.

Three effects are left out of the saving. The leaf clock buffers that drive
these groups now would run at their rate behind the gates, which is 4.225
mW less by the figures of section 3. Every group loses its load
multiplexers, the 11,723 cells (1,477.5 um2, 0.116 mW) that read a grouped
register back into its own D input. These become simpler cells or go away,
so the figure is an upper bound of what is removed. The enables of the 54
two-net groups need an OR cell each.

6. Target
=========

A logic power target of 26.0 mW at TT with the workload activity is
proposed for release 1.1, against 35.0 mW in release 1.0 and the ceiling of
28.0 mW. It starts from 24.4 mW, the case in which every group of 8 bits or
more is gated as release 1.1 plans, and leaves the margins below.

=============================================  ========  ====================================================
Margin                                         mW        Reason
=============================================  ========  ====================================================
gated registers and gates                      0.8       doubles the fitted cost of the groups with a saving
clock tree                                     0.5       gates as new sinks and new trees below them, with
                                                         the 4.2 mW of leaf buffers left out
enable paths                                   0.3       OR cells of two-net enables, buffers on enables
                                                         that now end at one gate
=============================================  ========  ====================================================

The three margins make 1.6 mW. Leaving the 39 groups without a saving on a
free-running clock would lower the expected figure to 23.9 mW and widen the
margin to 2.1 mW.

7. Estimates and what was not checked
=====================================

These figures are estimates: the unit share of the cells with flat names,
the rates of the 54 two-net enables (upper bounds), the cost of gating
(fitted on rates up to 0.21 and extrapolated above), the saving and the
expected logic power, the leaf clock buffers and load multiplexers left out
of the saving, and the margins. The measured figures are the per-instance
power, the activity and the costs of the 66 gates present.

No gated RTL was written, synthesized, laid out or simulated, and no power
analysis of release 1.1 exists. The figures hold for the TT corner and the
one workload run of the sign-off command. That run queues no line in the
write buffer, so the 1.662 mW saved there holds only while the buffer is
idle. The groups were compared with the RTL only for the largest of them.
No sign-off check was run, since the report changes no design file.
