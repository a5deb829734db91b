.. =============================================================================
.. depth-rates-2.rst : one engine per line of a stream, before and after
.. =============================================================================

=============================================================
depth-rates-2 : one engine per line of a stream, before/after
=============================================================

1. Cause
========

Run depth-rates-1 found that a history line was requested from the line
cache about three times, at depth 4 and at depth 8, where the specification
promised one access per line. When a core's miss reached record 0 of a line
that one engine was still fetching as its next line, no window held that
record, so no engine matched, the index lookup found the same line, and the
other engine started a new stream on it. Both engines then followed the
stream line by line, in 85% of line loads. One engine of the two was lost to
a duplicate stream, and the duplicate filter dropped its blocks.

2. Change
=========

This is the third attempt on the review's finding 3. The first two were made
in scratch copies and not adopted (record depth-rates-1, section 3): an
engine that asks for its next line only with at most four records in its
window (2.8% apart), and a new stream that is not started where another
engine fetches or holds its line (13% apart). The third attempt writes the
rule into the specification (sections 5.4, 8.1, 8.4 and 8.5) before the RTL:

* a new stream on line P goes to the engine of the core that holds or follows
  P, so the other engine keeps its own stream;
* an engine does not fetch a line that the other engine holds with its stream
  going on, and waits while the other has a request of it open;
* a new stream on the line of the chosen engine's own read in flight takes
  that read as its own;
* each engine has at most one read outstanding, so the read table keeps
  eight tags of the five-bit field, and returns with tags 8 to 31 are
  ignored.

A reviewer who had only the requirements and the changed specification
worked ten cases through it before the RTL was written. The specification
was changed for nine of them (Capoeira-IPF design review, cases 16 to 25).
The reference model and the history pipeline model follow the rules, and the
pipeline model checks one read per engine (226,524 states). The RTL is in
commits 81da16d and 717e962. Three testbench runs, written from the
specification by another author, check the rules at the ports
(``stream_owner``, ``next_line``, ``read_table``); the first two fail on the
RTL of the old rules. A fourth, ``line_wait``, added after the measurements
below, drives the tie and the wait of section 8.4.

3. Before and after
===================

The figures below are summed over seeds 1 to 16 of ``make depth-rates``. The
records walked per cycle are the records of their history that the cores
of the workload pass through per cycle, printed by the workload run since
commit 80f489d and, for the RTL before the change, by the same count in a
scratch copy of the testbench. Cells are the synthesized count, and the slack
is that of the index macro output to the line cache address pins, placed,
at SS with ideal clocks (``make place-report``).

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
RTL                                    4a43d3d         d044fe4
line requests per line, depth 4        2.896           2.284
line requests per line, depth 8        3.067           2.527
prefetches per cycle, depth 4          0.559           0.517
prefetches per cycle, depth 8          0.582           0.545
records walked per cycle, depth 4      0.609           0.678
records walked per cycle, depth 8      0.619           0.702
synthesized cells, depth 4             88,895          85,544
index to line cache slack, placed SS   +103.2 ps       +80.2 ps
                                       (signoff-4)     (signoff-5)
=====================================  ==============  ==============

Requests per line fell by 21% at depth 4 and 18% at depth 8. The cores walk
through their history 11% faster at depth 4 and 13% faster at depth 8,
because the second engine of a core now replays a stream of its own. The
prefetch rate fell by 7% because the blocks that the duplicate stream sent a
second time, beyond the reach of the 16-entry duplicate filter, are no longer
sent. In the workload at seed 1 the duplicates dropped by the filter fell
from 3,015 to 289. The cells fell by 3,351: the 24 read-table entries that no
read could use took 4,251 (a synthesis of the new RTL with 32 tags gave
89,795 cells), and the rules of one engine per line added about 900. The slack of the placed index path is 23 ps lower
with a different gate structure on the same macros; the change put no logic
on it, and it stays met.

Every testbench run passed (thirteen runs), and the mutation check of the
sign-off command on commit d044fe4 caught 30 of 30 mutants and 20 of 20 in
control logic, with the coverage check passing. The change was adopted by
the rule set for it: all runs and the mutation check pass, and requests per
line fall at both depths.

4. What stays open
==================

``make depth-rates`` still fails and stays in as a listed miss::

    DEPTH 4: 0.517 prefetches per cycle over 16 seeds, 20805 line cache hits, 6565 reads, 83878 prefetches, 2.284 accesses per line
    DEPTH 8: 0.545 prefetches per cycle over 16 seeds, 24838 line cache hits, 7044 reads, 88313 prefetches, 2.527 accesses per line
    prefetch rates differ by 5.4%, accesses per line by 10.6%

Three attempts have now missed the 2% of the check. The best figure of the
prefetch rate is that of the first attempt, 2.8% apart; the adopted third
attempt gives 5.4% and 10.6%. What limits it is the line register itself: at
depth 8 the whole line fits in the window, so the line register empties as a
line loads and the next line is asked for at once, three records earlier
than at depth 4. Depth 8 runs further ahead, reaches more of the walk in
time and also fetches lines that the walk never reaches, so both its rate
and its requests per line are higher. The four stated rates of the
specification are equal at depths 4, 6 and 8 (record depth-figures-1).

The synthesized netlist fills 51.0% of the frozen core with its scan flops,
against 52.0% for the netlist of the freeze, as the floorplan check measures
them, because the outline stays as frozen (Capoeira-IPF specification,
section 14.6).
