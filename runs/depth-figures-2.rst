.. =============================================================================
.. depth-figures-2.rst : stated rates of release 1.1 at depths 4, 6 and 8
.. =============================================================================

=========================================================
depth-figures-2 : release 1.1 rates at depths 4, 6 and 8
=========================================================

1. Run
======

``make depth-figures`` ran as in record depth-figures-1 on commit ed211ec,
whose RTL is that of release 1.1 (commit ac23de4) with its clock gates, on
CPUs 0 to 7 with eight threads, in 25 minutes. The release equivalence proof
covers depth 4 only, and the gated engine entry that only depth 8 builds had
been linted but not run, so this run is the first to simulate the gated RTL
at depths 6 and 8.

2. Result
=========

The target printed the table below and passed, with the same figures as
release 1.0 in depth-figures-1::

    Depth  Retires/cycle    Misses/cycle     Peak prefetches  Miss to prefetch Runs
           >= 4.0           >= 4.0           >= 4             <= 8 cycles
    4      4.000 pass       4.000 pass       4 pass           8 pass           pass
    6      4.000 pass       4.000 pass       4 pass           8 pass           pass
    8      4.000 pass       4.000 pass       4 pass           8 pass           pass

    DEPTH FIGURES PASS

3. Not run
==========

``make depth-rates`` was not run again on release 1.1. Its miss stands with
the figures of record depth-rates-2, on the RTL of release 1.0, which equals
that of release 1.1 at the ports at depth 4.
