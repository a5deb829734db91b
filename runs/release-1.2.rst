.. =============================================================================
.. release-1.2.rst : sign-off and hand-off of release 1.2
.. =============================================================================

====================================
release-1.2 : release 1.2 signed off
====================================

1. Run
======

A fresh clone of commit d6b21c7 ran ``make signoff`` on CPUs 0 to 7 with
eight threads for synthesis and layout, and ``make handoff`` then ran on the
same build. The sign-off command took 66 minutes, the project's scripts
about 10 and the hand-off 2.1. Both targets ended with exit status 0.
Against release 1.1 only the clock distribution changed: an H-tree built by
script from the pin to 16 taps, local trees by the tree builder below them
with sinks in clusters of at most 50 pins within 50 um, every gate moved to
its flops and copied in layout so that each copy drives at most 36 flops
within 38 um, and the taps aligned after the tree (specification, section
14.5). The RTL, outline, pins and testbench are those of release 1.1. The
final database is the same, byte for byte, as that of the routed run of
record clock-4.

2. Sign-off
===========

The sign-off command passed every check::

    PASS  equiv        6 of 6 items passed, 543 s
    PASS  electrical   13 of 13 items passed, 748 s
    PASS  slack        36 of 36 items passed, 755 s
    PASS  power        3 of 3 items passed, 1040 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  drc          3 of 3 items passed, 3434 s
    PASS  mutants      2 of 2 items passed, 3760 s
            note: control: set aside by rule, without proof, and redrawn: 92, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  clocks       13 of 13 items passed, 3963 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence check proved the final netlist, with its 744 gate copies,
against the RTL. The goals include the outline of the freeze and the logic
power, 24.52 mW against 26.0 mW. The clock pin slew at TT was 50.1 ps
against 60 ps. ``runs/signoff.csv`` was written by this run.

The worst paths of each mode at SS and FF, from the sign-off command's
reports (``scripts/worst_paths.py``), were::

    =====  ======  =====  ========  ==========  =======================================  ==========================================
    mode   corner  check  slack_ps  group       startpoint                               endpoint
    =====  ======  =====  ========  ==========  =======================================  ==========================================
    func   SS      setup     +71.6  clk         u_cache_port.stage_slot_q[0]$_DFF_P_     u_cache_port.request_q[46]$_DFF_P_
    func   SS      hold      +21.9  clk         u_registers.count_low_q[175]$_DFF_P_     u_registers.count_high_q[80]$_DFF_P_
    func   FF      setup    +243.7  clk         u_bus_stages.bus_stage2_q[90]$_DFF_P_    bus_out[90]
    func   FF      hold       +1.7  clk         u_write_buffer.out_header_q[41]$_DFF_P_  u_write_buffer.u_write_buffer_ram1.u_macro
    shift  SS      setup    +936.2  path delay  rst_n                                    u_reset_sync.stage1_q$_DFF_P_
    shift  SS      hold      +21.9  clk         u_registers.count_low_q[175]$_DFF_P_     u_registers.count_high_q[80]$_DFF_P_
    shift  FF      setup    +970.2  path delay  rst_n                                    u_reset_sync.stage1_q$_DFF_P_
    shift  FF      hold       +1.7  clk         u_write_buffer.out_header_q[41]$_DFF_P_  u_write_buffer.u_write_buffer_ram1.u_macro
    =====  ======  =====  ========  ==========  =======================================  ==========================================

The setup slack at SS is bound by a register-to-register path of the cache
port, no longer by the SRAM path whose clock terms set the +64.5 ps of
release 1.1 (record signoff-8, section 5). Hold at FF is +1.7 ps, on a
write buffer register into an SRAM's data pin, against +6.5 ps in release
1.1. It is the weakest figure of the release.

3. Project scripts
==================

The rule report of the final database, also in the hand-off, printed::

    clock nets        1623: 251 trunks, 1372 leaf nets

    layer     trunk wire (um)  pin access (um)   leaf wire (um)
    M1                    0.0              0.0              0.0
    M2                    0.0             16.1           8645.2
    M3                    0.0             26.5          15554.4
    M4                    0.0             24.7          11471.1
    M5                    0.0             28.7           2164.5
    M6                 4023.2              0.0            785.6
    M7                 4237.0              0.0            438.3

    pass  trunk wire on M6 and M7    8260.2 um, 0.0 um on other layers beyond pin access
    pass  padding violations         0 (364 padded masters, 47455 padded cells)
    pass  signal shapes on mesh tracks 0
    pass  supply shapes on mesh tracks 0

Detailed routing printed ``trunk check: every clock trunk keeps its rule and
stays on M6 and M7`` for its 251 trunks. The other scripts printed::

    pass  SLVT share of the cells                        2.9 % (2666 of 92881, limit 32 %)
    pass  starting utilization, netlist with scan flops  51.7 % in the frozen core (at most 52.5, 51.7 at RTL freeze)
    clock gates 411 before the tree, 1155 after, 218 copied into 962
    pass  every copy takes its original's test enable, and the copies of each gate clock exactly its flops of the placed design
    pass  clk      skew        44.9 ps  (target 50, 23357 clock pins)
    pass  clk      insertion  312.5 ps  (target 320, least 267.6 ps)
    pass  axi_clk  skew        11.9 ps  (limit 80, 115 clock pins)
    pass  axi_clk  insertion  304.7 ps  (limit 420, least 292.8 ps)
    SCAN PASS: 16 chains, 4398 cycles, seed 1
    routed     3.2 s  XCHECK PASS: 200 functional and 1482 shift cycles after reset, 36 reads answered
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    [INFO FLW-0931] gate report: 411 gates, worst enable slack 98.478515 ps
    [INFO FLW-0931] gate report: 1155 gates, worst enable slack 72.030883 ps

The clock check at TT gave 237.5 ps of insertion and 36.2 ps of skew, at FF
196.2 and 32.0 ps, and passed there against the limits. The 12 SRAMs arrived
19.4 to 31.3 ps before the latest register at SS, inside the registers'
range of 267.6 to 312.5 ps, at 212.2 to 223.9 ps at TT (registers 201.2 to
237.5 ps) and at 173.7 to 185.9 ps at FF (registers 164.2 to 196.2 ps). The clock power by
level (``make clock-power``) was 9.24 mW at TT, of which the 1,155 gates took
1.51 mW, against the project's target of 7.0 mW.

4. Clock gates
==============

The groups of gates with 200 flops or more in all are listed below, by the
least enable slack after the tree (slack in ps at SS at placement with the
modelled lead and after the tree, lead in ps after the tree, the largest of
the group). Gates are counted before the tree and cells after it, copies
included. Flops are those of the largest gate of the group.

============================================================  =====  =====  =====  =======  =======  =====
Gates                                                         Gates  Cells  Flops  Placed   Tree     Lead
============================================================  =====  =====  =====  =======  =======  =====
``u_dup_filter.entry_slot[*].u_entry_gate``                      16     79     60    +98.5    +72.0   55.9
``u_engine.window_entry[*].u_entry_gate``                        32    161     66   +108.5    +92.6   55.5
``u_compactor.u_trigger_gate``                                    4     10     58   +146.6   +114.6   55.1
``u_compactor.u_trigger_next_gate``                               4      8     54   +146.6   +114.6   53.6
``u_cache_port.tag_entry[*].u_tag_gate``                          8      8     25   +170.2   +134.0   50.0
``u_prefetch_queue.entry_slot[*].u_entry_gate``                  16     34     58   +130.3   +136.0   55.6
``u_engine.u_line_gate``                                          8    189    462   +197.9   +138.5   55.2
``u_line_cache.u_stage_gate``                                     1     27    465   +301.1   +190.4   50.5
``u_line_cache.tag_slot[*].u_tag_gate``                          64     64     16   +205.9   +203.7   46.6
``u_engine.u_address_gate``                                       8     30     58   +191.3   +211.6   59.1
``u_miss_control.u_stream_address_gate``                          4      9     58   +300.4   +269.2   53.1
``u_write_buffer.core_queue[*].row[*].u_entry_pointer_gate``     64     64     20   +282.0   +312.2   48.4
``u_registers.base_slot[*].u_base_gate``                          4      8     58   +330.0   +325.7   55.6
``u_index_table.core_slot[*].entry_slot[*].u_entry_gate``        16     44     42   +445.3   +361.1   52.9
``u_registers.counter_slot[*].u_counter_gate``                   18     19     32   +310.3   +368.8   54.7
``u_line_assembly.line_slot[*].record_slot[*].u_clock_gate``     56    192     66   +555.1   +419.2   57.2
``u_core_port.u_retire_address_gate``                             4     24     58   +580.0   +432.6   49.1
``u_compactor.u_record_gate``                                     4     28     67   +593.3   +453.4   51.5
``u_miss_control.u_lookup_gate``                                  4     15     58   +470.6   +520.5   49.7
``u_write_buffer.u_staging_clock_gate``                           1     22    512   +699.9   +549.5   53.8
============================================================  =====  =====  =====  =======  =======  =====

Every enable met timing after the tree. The leads after the tree are 20.0
to 59.1 ps over the 1,155 gate cells, where the ten gates with a buffer
level led their flops by 122.7 to 129.9 ps in release 1.1 (run clock-1).

5. Hand-off
===========

``make handoff`` built the views below into ``build/handoff``. The abstract
check compared 2,548 pins with the DEF and found no difference, and the
model check compared 54 figures of 27 ports of the SS Liberty view with flat
timing, with a worst difference of 0.65 ps against 2.00 ps. The headers of
the timing models give an insertion of 302.0, 230.8 and 191.3 ps for ``clk``
at SS, TT and FF, and a mean arrival at its registers of 272.3 ps at SS.
``make pin-order`` wrote the pin order of this run, which differs from that
of release 1.1 in the run's name alone.

The first hand-off's model headers counted the 12 SRAM clock pins twice
(23,369 pins for 23,357), which left their insertion, least arrival and arcs
unchanged. The header script was mended at commit 91782d7, and ``make
handoff`` ran again on the same build at commit 56f82ad, in 1.5 minutes: the
headers give 23,357 pins, the model bodies equal those of the first
hand-off, and both checks passed with the figures above. The views of that
second hand-off are the release's.

=====================================  ==========================================
View                                   Files
=====================================  ==========================================
routed database, DEF, GDS              ``ipf.odb``, ``ipf.def``, ``ipf.gds``
abstract                               ``ipf.lef``
timing models                          ``ipf_SS.lib``, ``ipf_TT.lib``, ``ipf_FF.lib``
netlist and scan chains                ``ipf.v``, ``ipf_scan_chains.txt``
parasitics                             ``ipf_SS.spef``, ``ipf_TT.spef``, ``ipf_FF.spef``
constraints                            ``ipf_func.sdc``, ``ipf_shift.sdc``
rule report and checks                 ``rules.rpt``, ``abstract_check.rpt``, ``model_check.rpt``
=====================================  ==========================================

6. Release 1.1 against release 1.2
==================================

The table below compares the two releases, each from its own whole run
(release-1.1 at commit ac23de4, release-1.2 at commit d6b21c7). Clock
figures are the project's clock check (no derates, extracted parasitics),
power the sign-off command's analysis at TT with the workload's activity,
with the clock power split by ``make clock-power`` (release 1.1's from run
clock-1, on run release-1.1's database).

==================================  ==============================  ==============================
Figure                              release-1.1                     release-1.2
==================================  ==============================  ==============================
``clk`` insertion, SS / TT / FF     348.3 / 257.1 / 206.1 ps        312.5 / 237.5 / 196.2 ps
``clk`` skew, SS / TT / FF          57.2 / 39.9 / 31.1 ps           44.9 / 36.2 / 32.0 ps
``axi_clk`` insertion, SS/TT/FF     315.3 / 233.6 / 187.6 ps        304.7 / 224.4 / 179.4 ps
``axi_clk`` skew, SS / TT / FF      8.9 / 7.9 / 7.6 ps              11.9 / 7.3 / 5.3 ps
trunk wire, M6 / M7                 8,933.3 / 13,495.0 um           4,023.2 / 4,237.0 um
clock nets, trunks / leaves         797 / 1,597                     251 / 1,372
clock gates (ICGx5)                 411                             1,155
clock buffers, inverters and mux    1,981: 367 BUFx10, 354 BUFx6f,  465: 174 BUFx12f, 171 BUFx24,
                                    298 BUFx4f, 227 BUFx3, 225      103 BUFx16f, 12 BUFx4, 3
                                    BUFx12f, 190 BUFx8, 88 BUFx2,   BUFx10, 1 INVx1, 1 AO22x2
                                    64 BUFx5, 60 BUFx4, 60 BUFx12,  (the test clock mux)
                                    27 BUFx16f, 1 BUFx24, 19        
                                    inverters, 1 AO22x2             
clock power at TT (target 7.0)      6.09 mW                         9.24 mW
logic power at TT (goal 26.0)       21.42 mW                        24.52 mW
total power at TT                   79.3 mW                         82.4 mW
hold buffers                        18,783                          11,201
setup WNS, func SS / TT / FF        +64.5 / +175.7 / +230.8 ps      +71.6 / +191.6 / +243.7 ps
hold WNS, func SS / TT / FF         +17.2 / +11.3 / +6.5 ps         +21.9 / +13.6 / +1.7 ps
setup WNS, shift SS / TT / FF       +938.7 / +959.6 / +971.1 ps     +936.2 / +958.2 / +970.2 ps
hold WNS, shift SS / TT / FF        +17.2 / +11.3 / +6.5 ps         +21.9 / +13.6 / +1.7 ps
static IR drop, VDD / VSS           0.79% / 0.88%                   0.79% / 0.88%
router violations, DRC              0, 0                            0, 0
global routing overflow             1 edge                          2 edges
cells placed                        100,040                         92,907
standard-cell area                  16,418.0 um2                    15,955.0 um2
final utilization                   57.7%                           56.6%
==================================  ==============================  ==============================

Insertion at SS fell by 35.8 ps and now has 37.5 ps of margin to the limit
of 350 ps, against 1.7 ps in release 1.1, and skew fell by 12.3 ps. The
clock power rose by 3.15 mW: the 744 gate copies, each a latch clocked every
cycle, and the local trees' BUFx12f to BUFx24 cells, all of which toggle,
where release 1.1's many small buffers below its gates were mostly idle in
the workload (record clock-3, section 3). The logic power rose by 3.10 mW
and stays 1.48 mW inside its goal. Hold buffers fell by 7,582 and
cell area by 463 um2; the fall was not traced to its paths. The IR drop is
set by the index banks' macro power and did not change. The overflow of
each release is edges one track over the adjusted capacity, with free
tracks. The figures rest on the kit's typical-only SRAM views and are
estimates.

7. Not met and not run
======================

The clock power of 9.24 mW misses the project's target of 7.0 mW, and stays
in ``signoff/pending`` after three attempts (records clock-3, signoff-8 and
clock-4). Nothing was skipped. ``read_table``, ``line_wait`` and
``queue_full`` ran in the coverage and mutation checks as extra benches,
which a run with ``--release`` leaves out.
