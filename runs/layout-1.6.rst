.. =============================================================================
.. layout-1.6.rst : first layouts of release 1.6's RTL
.. =============================================================================

==================================================
layout-1.6: first layouts of release 1.6's RTL
==================================================

1. Run
======

Run layout-1.6 laid out the RTL of release 1.6 (commit 6d7ab48, the mends of
retires held by a stall, credit pulses outside active cycles and new streams
matched at record ``DEPTH`` or later) at both levels, ``ipf`` and
``ipf_compact``, five times, in one build folder of ``/work/main``. Each
layout ran with 8 threads, the base on CPUs 0 to 7 and the derivative on 8
to 14, and took about 12 minutes from the netlist to the GDS. Each was
extracted and checked (``make checks``) before the next. The scripts are
those of commits 6c565e6, 4a16690, 568da51 and a8e22b4, which these layouts
shaped. The floorplan and placement settings did not change, so every
layout starts from the same placed design.

2. What each layout changed
===========================

The first layout stopped at global routing on the port check:

.. code-block:: text

   [INFO RSZ-0032] Inserted 133 hold buffers.
   [ERROR FLW-0978] global routing: 1 ports without a buffer of their own: {scan_in[12]}

Setup repair at global routing had put a buffer named ``hold*`` on
``scan_in[12]``, the port buffer step took it as the port's own buffer, and
the hold passes then took it out with the other repairs' buffers. The hold
passes now keep such a buffer (commit 6c565e6).

The second layout passed routing. Its clock check failed at FF on ``ipf``
(hold +1.6 ps against the floor of 5.0 ps) and at SS on the derivative (skew
52.0 ps against 50 ps). The hold miss is one scan link, from core 1's
``miss_addr_q[50]`` to engine 3's ``window_q[243]/SI``. The last margin pass
left it at 3.3 ps through 23 iterations, and a scratch repair on the same
database mended it with one buffer (38.8 ps) once the setup margin was 0,
though the input itself had 871 ps of setup slack at SS. The skew came from
the tap balance: its first round took 20 ps for a BUFx4 ahead of a tap,
where the estimate gave 27.5 ps (``ipf``) and 27.9 ps (derivative), so taps
early by 19 to 26 ps took a whole buffer and passed the target. The
balance step's own report gives them as follows (ps, placement estimate).

=========  =====================  ======  ==================================
Level      Tap                    Target  Latest register after the buffer
=========  =====================  ======  ==================================
ipf        29, 30, 16             312.9   320.6, 319.0, 317.6
compact    27, 16                 307.9   315.8, 313.9
=========  =====================  ======  ==================================

Routed, the derivative's tap 16 set the latest register (313.6 ps) against
tap 24's earliest (261.6 ps).

The third layout took 28 ps for the buffer in the first round and ended the
hold passes with a pass over the scan checks alone without the setup margin
(commit 4a16690). The derivative passed everything, and ``ipf`` passed the
hold floor (+5.6 ps) but its skew rose to 51.3 ps. Routed, the latest
registers of the taps fell by 0 to 12 ps from the balance step's estimate,
tap by tap, so tap 27 (two delay buffers, 314.0 ps, 0.1 ps past its
estimate) set the latest register and tap 29 (no delay buffer, earliest
register 262.7 ps, 7.5 ps before its estimate) the earliest. No rule on the
estimate removes an error of that size.

The fourth layout set the tree builder's skew limit to 30 ps. It built the
same local trees on ``ipf`` (skew 51.3 ps again, tap 22's local tree 39.0
ps as before) and gave 43.0 ps on the derivative. It was not kept.

The fifth layout added the clock swap after routing (commits 568da51 and
a8e22b4, specification section 14.5). On ``ipf`` one swap sped up tap 27:

.. code-block:: text

   [INFO FLW-0986] clock swap: registers 262.7 to 314.0 ps, skew 51.3 ps, latest at clock_tap_27
   [INFO FLW-0988] clock swap: clock_delay_4 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   [INFO FLW-0986] clock swap: registers 262.7 to 309.7 ps, skew 47.0 ps, latest at clock_tap_20
   [INFO FLW-0989] clock swap: 1 cells swapped

The derivative's 41.5 ps needed no swap. Both layouts passed every own
check: rule report, cells, gate copies, the clock check at three corners in
both modes, and the floorplan and scan check.

3. Figures
==========

The table gives the clock check's figures of each layout (``ipf`` /
derivative). Setup and skew are at SS in mode ``func``, hold is the worst at
FF over both modes.

=======  =================  ===============  ===============  =================
Layout   Setup (ps)         Hold at FF (ps)  Skew (ps)        Insertion (ps)
=======  =================  ===============  ===============  =================
2        +84.0 / +55.3      +1.6 / +10.0     49.9 / 52.0      317.1 / 313.6
3        +71.2 / +42.0      +5.6 / +8.7      51.3 / 41.5      314.0 / 304.4
4        not read / \-      not read / \-    51.3 / 43.0      not read / \-
5        +70.3 / +42.0      +5.6 / +8.7      47.0 / 41.5      309.7 / 304.4
=======  =================  ===============  ===============  =================

4. Not checked
==============

The layouts were not signed off and no hand-off view was built from them;
run release-1.6 does both from a fresh clone. The fourth layout's other
figures were not read, and its build was overwritten by the fifth. The
clock swap speeds up late taps only; a tap whose earliest register sets the
skew is left as it is.
