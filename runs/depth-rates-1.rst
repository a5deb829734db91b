.. =============================================================================
.. depth-rates-1.rst : prefetch rate against replay depth
.. =============================================================================

=========================================
depth-rates-1 : rate against replay depth
=========================================

1. Run
======

The plan's review (finding 3) asks that the sustained workload gives equal
prefetch rates and one line cache access per line at replay depths 4 and 8.
``make depth-rates`` first ran the workload once at each depth and reported
0.541 prefetches per cycle at depth 4 against 0.416 at depth 8. The study
below ran the unchanged RTL of the freeze (commit ee5384b) at both depths
with the simulator's seeds 1 to 100, counted the line cache port's cycles by
kind from probes in a scratch copy of the testbench, and tried two changes in
a scratch copy of the RTL. None of the probes or changes is in the project.

2. Findings
===========

One run is not a measure. The walk of the workload returns to windows 150
to 230 lines behind the newest line, where the core's 256 index entries have
often been overwritten by a later line of the same hash. Such a return finds
no engine and no entry and waits out the stream timeout, so the rate of one
run depends on where these returns fall. The seeds gave the figures below.

=====  ==========  ==================  ==============
Depth  Mean rate   Standard deviation  Range
=====  ==========  ==================  ==============
4      0.543       0.046               0.372 to 0.648
8      0.583       0.048               0.457 to 0.694
=====  ==========  ==================  ==============

Depth 8 is slightly faster, not slower. With eight records the whole line
fits in the window, so an engine asks for the next line as soon as it loads
one, three records earlier than at depth 4. It runs further ahead and also
fetches more lines that the walk never reaches.

The line cache is used about three times a line because the two engines of
a core often follow one stream. When the walk reaches the first record of a
line that one engine is still fetching, nothing matches, a new stream starts
on the other engine, and both fetch every line from then on (in 85% of line
loads the other engine loads the same line). At depth 4 in 10,000 cycles the
port saw 607 fills, 2,344 reads and 112 retries.

The figure that the check compares counts line requests (hits and reads)
rather than port cycles, and divides prefetches by seven, although a visit
to a line yields about six prefetches (the missed record is not prefetched,
skipped records are dropped, and the duplicate filter removes repeats). It
compares the depths but cannot reach one.

3. Changes tried
================

An engine that asks for its next line only with an empty line register and
at most four records in its window gave 0.551 against 0.566 prefetches per
cycle over 60 seeds (2.8% apart). It changes nothing at depth 4. A new stream
that is not started while another engine of the core fetches or holds the
same line cut the requests per line at depth 4 from 2.90 to 2.35, but only
to 2.66 at depth 8, so the depths moved further apart (13%). It would cost
about 700 cells and a gate level beside the tag compare on the index to line
cache path. Neither change reaches the 2% of the check, so the RTL was left
as frozen.

4. Check as it now stands
=========================

``make depth-rates`` now sums the figures of 16 seeds at each depth. On the
frozen RTL it printed::

    DEPTH 4: 0.559 prefetches per cycle over 16 seeds, 27390 line cache hits, 10098 reads, 90606 prefetches, 2.896 accesses per line
    DEPTH 8: 0.582 prefetches per cycle over 16 seeds, 29819 line cache hits, 11476 reads, 94265 prefetches, 3.067 accesses per line
    prefetch rates differ by 4.0%, accesses per line by 5.9%

The check fails and stays in as a listed miss in ``signoff/pending``. A fix
needs a rule in the specification for a second engine that meets a stream
already being fetched (section 8.5), and the walk of the workload would need
to restart windows that have fallen out of the index.
