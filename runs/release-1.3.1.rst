.. =============================================================================
.. release-1.3.1.rst : hand-off views from the sign-off's extraction
.. =============================================================================

============================================================
release-1.3.1: hand-off views from the sign-off's extraction
============================================================

1. Run
======

Release 1.3.1 keeps the layout of release 1.3 and writes its hand-off views,
its clock checks and the grade's ECO input from one extraction of each final
layout, made as the sign-off makes its own (Capoeira-IPF specification,
section 17.5). Run release-1.3.1 is ``make handoff`` and then ``make checks
eco-checks`` on a fresh clone of commit 5b8902e with an empty build folder,
on CPUs 0 to 7 with 8 threads. ``make handoff`` rebuilt every stage from the
RTL through the base layout, its extraction, the grade's ECO and the ECO's
extraction to the views, in 7.5 minutes, and exited 0. The checks took 3
minutes and exited 0.

The same scripts, run first on a copy of run release-1.3's build folder,
gave the same views byte for byte. The comparisons with the sign-off's
extraction below use that copy, which holds the sign-off folders of run
release-1.3.

2. Layouts
==========

Both final DEFs of the run equal run release-1.3's byte for byte: the base
and the grade's ECO. The ECO read the base's new extraction instead of the
sign-off's folder and made the same 125 swaps, with the same figures in its
own timer (``end swaps 125 unmet 0 setup_wns 5.02 hold_wns 1.77`` in every
mode). The GDS differs from release 1.3's only in the dates of its library
and cell records: with those set to zero, both files give the same SHA-256.
The sign-off of run release-1.3 (SIGNOFF PASS at ``ipf`` and ``ipf_1100``)
therefore stands for release 1.3.1, and the grade was not signed off again.

3. Extraction
=============

``make extract`` reads the final DEF into a fresh database, sets the kit's
cut resistances there in ohms and extracts with the platform's rules on
OpenROAD. Its SPEF of each layout equals the sign-off's extraction of the
same layout in every line but the date, as ``make extract-compare`` with
the sign-off's file as reference shows for the ECO's layout.

::

                                      reference      candidate    ratio
    nets                                  95658          95658
    total C (pF), common nets           185.648        185.648   1.0000
    total R (kohm), common nets       40602.635      40602.635   1.0000
    largest difference of a net        0.000 ohm     0.0000 fF

    net                                               vias     R ref    R cand  C ref fF C cand fF
    net3129                                            289    7979.7    7979.7    39.046    39.046
    net12773                                           286    6537.4    6537.4    25.369    25.369
    net3098                                            284    8530.6    8530.6    41.793    41.793

The step was first run on the router, as the plan asked, with the same
script. The router's extraction of the base gave the figures below against
the new one (``make extract-compare``, default files). It guesses the
metals' resistance from their sizes, and its result was the same whether the
cut layers held 17.2 ohm or 0.0172 ohm; with no cut resistance at all it
guessed the vias from their sizes and gave 29% more resistance in total. So
release 1.3's views did carry via resistance, close to the kit's, and the
cause of their 917.7 ps was the router's 8.0% more capacitance. The router
was therefore seen to fail at the step, and the open extractor that the
sign-off uses stands in for it.

::

    [WARNING LPN-0085] The LEF gives no resistance for M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V9. It is guessed from their sizes.

                                      reference      candidate    ratio
    nets                                  95658          95662
    total C (pF), common nets           185.648        200.499   1.0800
    total R (kohm), common nets       40602.635      39939.614   0.9837
    largest difference of a net      178.609 ohm     3.5121 fF

4. Flat timing on the hand-off SPEF
===================================

The clock check (``make eco-checks``) times the final layout on the hand-off
SPEF in the router's timer, one corner a session. The table below compares
its worst slack in ps with the sign-off's of run release-1.3, setup and
hold, in each mode and corner.

=========  ======  ============  ============  ============  ============
Mode       Corner  Setup,        Setup,        Hold,         Hold,
                   sign-off      hand-off      sign-off      hand-off
=========  ======  ============  ============  ============  ============
func       SS      +96.1         +64.7         +21.9         +21.8
func       TT      +199.6        +172.5        +13.6         +13.6
func       FF      +242.8        +221.7        +1.7          +1.8
shift      SS      +936.2        +936.2        +21.9         +21.8
shift      TT      +958.2        +958.2        +13.6         +13.6
shift      FF      +970.2        +970.2        +1.7          +1.8
func_1100  SS      +5.1          +5.0          +21.9         +21.8
func_1100  TT      +158.6        +131.5        +13.6         +13.6
func_1100  FF      +201.8        +180.8        +1.7          +1.8
=========  ======  ============  ============  ============  ============

Every hold figure and every register setup figure agree within 0.1 ps, and
the worst endpoints are the same: at SS in ``func_1100`` the cache port's
``request_q[35]`` from ``stage_slot_q[0]``, at SS hold
``u_registers.count_high_q[80]/SI``, and at FF hold the write buffer SRAM's
``wd_in[247]`` from ``out_header_q[41]``. The setup figures that differ
are output ports (``bus_out``), which this timer captures at the reference
register's early clock arrival where the sign-off takes the late one (record
signoff-4, section 3). On registers the check reads +96.0 ps at SS in
``func`` against the sign-off's +96.1 ps. Release 1.3's clock check, on the
router's extraction, read -8.7 ps at SS in ``func_1100``.

The clock check's targets on the same extraction are given below, at SS in
``func``, against those that release 1.3's check read on the router's.

=======================  ===============  ===============  ========
Figure                   release-1.3.1    release-1.3      Target
=======================  ===============  ===============  ========
``clk`` insertion        317.0 ps         312.5 ps         320 ps
``clk`` skew             45.2 ps          44.9 ps          50 ps
``axi_clk`` insertion    309.2 ps         304.7 ps         420 ps
``axi_clk`` skew         11.3 ps          11.9 ps          80 ps
=======================  ===============  ===============  ========

The clock nets have more resistance in the sign-off's extraction, so every
arrival is about 4.5 ps later, and the insertion target keeps 3.0 ps.

5. Timing models
================

The models' headers, their minimum period and the model check are given
below.

===================================  ===============  ===============
Figure                               release-1.3.1    release-1.3
===================================  ===============  ===============
SS model, minimum period, ``func``   904.1 ps         917.7 ps
SS model, minimum period,            904.1 ps         \-
``func_1100``
model check, worst of 54 figures     0.69 ps          0.65 ps
mean ``clk`` arrival, SS header      277.0 ps         272.3 ps
``clk`` insertion, SS header         306.6 ps         302.0 ps
abstract check                       2,548 pins,      2,548 pins,
                                     0 differences    0 differences
===================================  ===============  ===============

The period check (``flow/check_period.py``) passes with 95.9 ps to spare in
``func`` and 4.9 ps in ``func_1100``. Run on release 1.3's SS model and
constraints it fails, as it must:

::

    model                                constraints                  min period   period   margin
    r/cache/ipf-rel13/handoff/ipf_SS.lib 13/handoff/ipf_func_1100.sdc      917.7    909.0     -8.7  MISS
    r/cache/ipf-rel13/handoff/ipf_SS.lib f-rel13/handoff/ipf_func.sdc      917.7   1000.0    +82.3  pass

The hand-off constraints' reference registers moved with the arrivals: for
``clk`` the register nearest the mean is now an engine's line register.
The SPEF is handed off as one file under the names ``ipf_SS.spef``,
``ipf_TT.spef`` and ``ipf_FF.spef``.

6. Not run
==========

No sign-off command ran in this run, since neither layout changed. The
testbench, coverage and mutants were not run again. The hold of +1.7 ps at
FF and the clock power stay as in release 1.3.
