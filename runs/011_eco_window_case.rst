=====================================================
Run 011: a directed top-level case for the ECO window
=====================================================

The ECO revision widens the peak list's match window from two lags to four and adds a
same-root term to every window test. Run 008's first ECO netlist had wrong window tests
and still passed gate simulation of the five ECO top-level cases, because none of them
aims at the window's edges (run 009). This run adds a directed case for them
(``tests/cases/window_eco``, written by ``model/window_case.py``) and runs it on the
patched RTL, the base RTL, the present routed ECO netlist (run 009's edits, which the
proof finds equal to the patched RTL), a bad copy of that netlist and run 008's netlist.
The make runs are of commit ``e628c4b``, where the case stood in ``tests/directed/``. It
was then moved unchanged to ``tests/cases/`` beside the other cases, the model's check of
the committed cases covers it, and ``make eco-window-gatesim`` joined the own checks of
``nwl_eco``.

1 Case
======

The capture holds seven cells. Five of root 1 place two peaks 3, 4 or 5 lags apart, on
either side of a carry of the lag bits or of the half-frame wrap. One cell of root 0 and
one of root 2 place their peaks two lags apart. The search runs with 16 candidates, so
the whole final list reaches the host. The pairs and where they stand in the final list
of each rule are given in the next table.

=============  ====  ========  ============  ==========================  ====================
Lags           Root  Distance  Crosses       ECO rule                    Base rule
=============  ====  ========  ============  ==========================  ====================
126, 130       1     4         127/128       126 only (130 merged)       both
253, 258       1     5         255/256       253 only (258 below the     253 only
                                             last entry)
4095, 4098     1     3         4095/4096     4095 only (4098 merged)     both
8189, 8194     1     5         8191/8192     both                        8194 only
9597, 1        1     4         the wrap      1 only (9597 merged)        both
6000, 6002     0, 2  2         none          both                        6002 only (merged)
=============  ====  ========  ============  ==========================  ====================

Of the 65 result words, 50 differ between the two rules. The base twin
(``tests/cases/window``) holds the same capture with the base rule's results.

2 Runs
======

``make eco-window-gatesim`` and ``make eco-window-gatesim-bad`` gave the results in the next
table. Pass is the bench's ``BENCH PASS`` line with exit status 0. The netlists run from
unknown register values with the kit's cell models and without specify blocks, four
threads, bench seed 1. Times are the simulator's wall time, build included.

==================================  ============  ======  =================================  =========
Design                              Case          Must    Result                             Wall time
==================================  ============  ======  =================================  =========
patched RTL                         window_eco    pass    pass, 92,114 cycles                1.5 s
base RTL                            window_eco    fail    fail at result word 5              1.8 s
base RTL                            window        pass    pass                               1.7 s
present ECO netlist                 window_eco    pass    pass, 92,114 cycles                17.5 s
same, ``u_match_9/_070_ B1`` tied   window_eco    fail    fail at result word 61             21.5 s
low (bad case)
run 008's ECO netlist (by hand)     window_eco    fail    fail at result word 45             14.4 s
==================================  ============  ======  =================================  =========

The misses, each the first result word that differs (position, root, lag and metric of a
candidate's first record):

- Base RTL: word 5 holds lag 4,098 at position 1, where the ECO rule has merged it into lag
  4,095 and holds lag 126 (``01014100200000742``, expected ``01014007e00000698``).
- Bad case: word 61 holds lag 258 (metric 1,106) at position 15 in place of lag 8,189
  (1,109). Lag 8,189 stands at place 9 when lag 8,194 arrives five lags later. In the
  model, a match between the two at that update gives exactly this final list: lag 8,194
  replaces lag 8,189 instead of displacing the last entry, and lag 258 stays.
- Run 008's netlist: word 45 holds lag 57 of root 1 (metric 1,245) at position 11 in
  place of lag 6,002 of root 2 (1,184). The ECO rule merges lag 57 into lag 61, four lags
  later. In the model, one stale bit of the old window (low bound bit 1, or high bound bit
  6) in the test of place 2 gives exactly this first miss, and no other single stale bit
  of one test does.

Each of the five ECO top-level cases (``workload_eco``, ``wrap_eco``, ``edge_lags_eco``,
``early_path_eco``, ``gain_step_eco``) passed on run 008's netlist (13 to 40 s each) and on
the bad case's netlist (19 to 27 s each), so the new case is the only one of the six that
fails on either.

3 Reach of the case
===================

To see how far a top-level case reaches into the 16 window tests, one input pin of entry
9's test was tied in turn to each of the 21 window bound nets it reads, low and high (42
netlists). The window case failed on 5 of them and ``workload_eco`` on 1 (the first choice
of bad case, which both caught). In the model (``python3 model/window_case.py --faults``,
114 s), one bit of a test's window bound taken from the old window changes the case's
results at 19 of 432 pairs of bit and test: low bound bits 1 to 12 each at one or two of
the 16 tests, high bound bit 6 at one, the wrap flag at two, and low bound bit 13 and the
other high bound bits at none.

Two limits of any top-level case follow from the specification. Each pass applies the
lags of one root in increasing order, and a search starts from an empty list. An entry
of the same root therefore lies above the next lag only across the wrap, so the high bound
decides a result only in the last four lags of a pass. Run 009 found run 008's pins left
on the old high bound bit 12, which no search with one root lane can show. Metrics of
two roots never arrive in consecutive cycles either, so the same-root term of the new
metric's own test (``u_match_new``) decides no result. The proof of the ECO netlist
against the patched RTL stays the only full check of the window tests.

4 Not run
=========

The window case is not among the own checks of ``make signoff`` or the runs of CI, and was
run with bench seed 1 only. The netlist runs check function alone, without delays. The
pair 253/258 reaches neither final list, so its distance of 5 across 255/256 is applied
but not seen at the host.
