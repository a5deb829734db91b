.. =============================================================================
.. verification.rst : scan shift and reset simulations of level ipf
.. =============================================================================

=========================
Capoeira-IPF verification
=========================

1. Design
=========

After the floorplan every plain flop of level ``ipf`` is replaced by the kit's
scan flop (SDFH), except the four flops of the two reset synchronizers and the
clock divider flop. After global placement the scan flops are stitched by
location into 16 chains, from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en``
is the shift enable, and ``scan_mode`` = 1 makes ``axi_clk`` equal to ``clk``
through the test clock mux. The scan flop has only a QN output, so every stage
of a chain inverts.

The sign-off checks do not trace the chains, and the testbench runs two-state
on the RTL. Two simulations of their own cover what neither sees: a shift
through every chain of the routed netlist (section 3), and a four-state
simulation from power-up through the shortest resets (section 4). Both run in
``build/scan``. The tools that run each step are listed in
``tools/README.rst``.

2. Scan chains
==============

The chain list is traced in the routed database by ``flow/scan_chains.tcl``.
Each chain is followed from its ``scan_in`` port through buffers and inverters
to the SI pin of the next scan flop, and on from its QN pin, until the
``scan_out`` port of the same index. A net that reaches no SI pin or port, or
more than one, stops the trace. The list gives each chain's length and
polarity, and a second list gives its flops in order.

The chains of the current layout (stage ``6_final``) are listed below.

=========  ======  ===============================
Chain      Flops   Polarity at ``scan_out``
=========  ======  ===============================
0          1,495   inverted
1 to 15    1,496   as shifted in
Total      23,935
=========  ======  ===============================

Each chain's polarity follows from its length alone, so no link between two
flops inverts. The five plain flops are in no chain.

3. Scan shift simulation
========================

3.1 Method
----------

``make scan-sim`` simulates the routed netlist in four states with the kit's
cell models and without timing (``-nospecify``), starting from X. The
netlist and database of the layout are copied to ``build/scan/netlist`` once,
so that a layout run cannot change them during a simulation. ``make
scan-copy`` takes them again.

With ``scan_mode`` and ``scan_en`` at 1, ``clk`` at the shift period of
10 ns and every other input low, each chain is loaded in three passes of the
longest chain's length (4,488 cycles in all). The first pass shifts in a
walking one whose period is c + 5 for chain c, the second a random pattern
from the seed (``SCAN_SEED``, different for every chain), and the third zeros.
scan_in changes and scan_out is sampled at the falling edge. A bit that
enters a chain of length L in cycle t must leave it in cycle t + L, inverted
where the chain's polarity says so. Every bit from cycle L on is compared,
which covers both patterns in full. The run fails on any mismatch or on any
unknown bit. What leaves before cycle L is the unknown start state and is
not compared.

The kit ships RVT models only, so each LVT and SLVT cell of the netlist takes
the RVT model under its own name. Each flop and latch model is given a 10 ps
output delay. The clock tree's buffers have no delay in this simulation, so
flops reach their clock edge in different delta cycles, and without the delay
a late flop could take its neighbour's new value. A run without it also
passed.

3.2 Results
-----------

The runs below were made on the layout's routed netlist (119,660 cells).

=====================  ====  =====================================================  =======
Run                    Seed  Result                                                 Time
=====================  ====  =====================================================  =======
``scan-sim``           1     pass, 47,873 bits compared, none unknown               4.2 s
``scan-sim``           7     pass, 47,873 bits compared, none unknown               3.7 s
``scan-sim-mutant``    1     fail, 2 of 16 chains (see below)                       4.2 s
=====================  ====  =====================================================  =======

``make scan-sim-mutant`` swaps the SI connections of flop 100 of chain 3
(``u_registers.hist_base_q[1][28]``) and flop 700 of chain 9
(``core_slot[0].u_compactor.trigger_next_high_q[23]``) in a copy of the
netlist, and passes only where the shift test fails. The test failed on both
chains, which were then 2,096 and 896 flops long.

==========  ==========  ==========  =======
Chain       Compared    Mismatches  Unknown
==========  ==========  ==========  =======
3           2,992       900         599
9           2,992       1,201       0
==========  ==========  ==========  =======

4. Reset simulation
===================

4.1 Method
----------

``make xcheck`` runs ``tb/xcheck_tb.sv`` in four states on three forms of
the design: the RTL, a netlist synthesized from it with the flow's own
script, and the routed netlist of section 3. Every run starts from X, with
``clk`` at 1 ns. ``clk_phase`` comes from a model of the chip's divider, a
register that toggles at every ``clk`` edge and changes 50 ps after it. Both
resets are asserted at power-up and held for their minimum lengths, as given
below, with ``clk`` edges counted from the first rising edge.

====================================  ============================
Event                                 ``clk`` edges
====================================  ============================
``rst_n`` sampled low                 1 to 4 (4 ``clk`` cycles)
``rst_axi_n`` sampled low             3, 5, 7 and 9 (4 ``axi_clk``
                                      cycles)
``rst_axi_n`` sampled high            11
First check                           falling edge after edge 10
====================================  ============================

The ``axi_clk`` edge at ``clk`` edge 1 only leaves the divider's unknown
power-up state and is not counted. Every input is held at a known value: the
peers' ``peer_up`` inputs high, ``scan_mode`` and ``scan_en`` low, and all
others low, except that STATUS (0x008) is read over and over from cycle 20 on.
The RTL's assertions are turned off until both resets are released, because
the synchronized resets that disable them are unknown at the first edges.

After the release the outputs are checked at every falling ``clk`` edge for
200 cycles. Then ``scan_mode`` and ``scan_en`` are set, the chains are
flushed with zeros for the longest chain's length from the chain list (none
in the RTL and the synthesized netlist, whose ``scan_out`` is tied low), and
``scan_out`` is checked for 16 more cycles. The outputs are checked as
follows, and the run fails on any X or Z.

================================================  ===================================
Output                                            Must be known
================================================  ===================================
``coreC_retire_ready``, ``coreC_miss_ready``      every cycle
``coreC_prefetch_valid``, ``coreC_link_up``       every cycle
``cache_req_valid``, ``cache_link_up``            every cycle
``axi_awready``, ``axi_wready``, ``axi_arready``  every cycle
``axi_bvalid``, ``axi_rvalid``                    every cycle
``scan_out``                                      every shift cycle after the flush
``coreC_prefetch_addr``                           while ``coreC_prefetch_valid`` is 1
``cache_req``, ``cache_wdata``                    while ``cache_req_valid`` is 1
``axi_bresp``                                     while ``axi_bvalid`` is 1
``axi_rdata``, ``axi_rresp``                      while ``axi_rvalid`` is 1
``bus_out``                                       never (no reset and no valid)
================================================  ===================================

4.2 Results
-----------

The runs of ``make xcheck`` and ``make xcheck-mutant`` gave the results
below. Each time includes the build of the simulation, and the synthesized
netlist took another 11 s to make.

=================  =================================  =======  ======  ===================================  =====
Run                Design                             Cells    Shift   Result                               Time
=================  =================================  =======  ======  ===================================  =====
``xcheck-rtl``     RTL                                \-       16      pass, 36 reads answered              1.6 s
``xcheck-synth``   netlist synthesized from the RTL   88,632   16      pass, 36 reads answered              2.1 s
``xcheck-routed``  routed netlist                     119,660  1,512   pass, 36 reads answered              3.3 s
``xcheck-mutant``  RTL with one reset taken out       \-       16      fail, 197 unknown outputs            1.5 s
=================  =================================  =======  ======  ===================================  =====

``make xcheck-mutant`` removes ``bvalid_q <= 1'b0`` from the reset branch of
a scratch copy of ``ipf_axi_slave.sv`` and passes only where the check fails.
``axi_bvalid`` was then unknown from the fourth check on, just after ``clk``
edge 13, at which the AXI domain's synchronized reset falls.

The routed run needs the full flush. With 1,400 flush cycles, fewer than the
longest chain, ``scan_out`` was still unknown in 16 bits, because wide data
registers have no reset and were still unknown when shifted out.

5. What was not run
===================

The following were not covered by these runs.

* Timing. Every run is without delays (``-nospecify``, no SDF), so shift and
  reset are checked as logic only. Shift timing is left to sign-off.
* Capture. No pattern is captured with ``scan_en`` low, and there is no ATPG.
* Resets after power-up. The resets are applied once, from X, with
  ``rst_n`` released first. Other orders, overlaps and a reset of one domain
  during traffic are covered by the testbench's reset runs, in two states.
* Traffic. Apart from the STATUS reads, every input stays low, so most valids
  stay low and the data check applies to the read response only.
* The routed netlist was made from a netlist synthesized before the RTL's last
  two changes (commits 19c0442 and ee5384b, both in
  ``ipf_replay_engine.sv``). The synthesized run is of the current RTL.
