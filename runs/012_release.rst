==============================================================
Run 012: both revisions from a clean checkout, and release 1.0
==============================================================

This run rebuilds both revisions on a new machine from a clean checkout of commit
``1aaede7`` and signs them off: the base ``nwl`` with the release bars, and the ECO
revision ``nwl_eco`` first with a record of its figures and then with the release bars.
Since run 010 (commit ``00dba4a``) no RTL, testbench, constraint, flow, ECO or sign-off
file has changed. The later commits add the directed window case, the count by unit and
the make variables that let one ``make signoff`` record one revision while it releases
another. Times are in ps, setup at SS and hold at FF.

1 Build and own checks
======================

``make signoff SIGNOFF_ARGS=--release`` started at 11:16 on an empty build folder. By
11:36 it had built the base's synthesis, layout and GDS, the ECO's patched RTL, synthesis,
edits, stage and GDS, and the views of both revisions. The own checks of both revisions
then ran until 12:24, beside the first part of the ECO's record. The layout came out as in
runs 008 to 010, stage for stage:

::

    stage 13_route_base setup_wns_ss_ps=33.9 hold_wns_ff_ps=4.3 loop_slack_ss_ps=99.7 cells=97843
    stage 14_eco setup_wns_ss_ps=33.9 hold_wns_ff_ps=4.3 loop_slack_ss_ps=97.0 cells=97852
        cells_added=74 spares_used=50 cells_removed=65 cells_moved=2 router_violations=0

Every own check passed on both revisions, with the figures of run 010: feed points on the
routed straps, a buffer on every switching port, 17 of 17 chains shifting (36 checks), the
four-state reset run (6 and 6), the targets (0 misses), and for ``nwl_eco`` the frozen
macros and grid (15 macros, 103,363 ``VDD`` and 103,072 ``VSS`` wires and vias, 0
misses), the proof of the routed ECO netlist against the patched RTL (``EQUIVALENT``), the
ECO benches (ECO cases pass, base cases fail) and the directed window case (patched RTL
and ECO netlist pass, base RTL fails at word 5, its twin passes).

2 Record of ``nwl_eco``
=======================

A release run compares its figures with ``runs/signoff.csv``, which had no row of
``nwl_eco``. Its record was therefore written beside the release run of ``nwl``, by
``signoff run --record --only``, which renews the figures of the checks it runs, with an
output folder of its own. Two sign-off processes that both load the layout do not fit in
47 GB (run 010), so the record ran in parts, and a guard script outside the repository
stopped a part when free memory fell under 2 to 2.5 GB. The make recipe's shell was held
(``SIGSTOP``) between its two sign-off runs until the record was complete, and then let
go, so the release run of ``nwl_eco`` is the recipe's own.

==========================================  ==========================================
Part                                        Result
==========================================  ==========================================
every layout and timing check, ``-j 6``     stopped at about 12:28, when the ``nwl``
                                            run began, after lock, size, design,
                                            bench, placement, ``frozen`` and grid had
                                            passed; the guard's first version matched
                                            itself and left no log of it
function, power and timing, ``-j 3``        passed: size, bench, power, IR drop,
                                            electrical, parasitics, slack, corners,
                                            macros, SDC, constrained, exceptions and
                                            clocks; 12 figures written
placement, routing, ``frozen``, goals       stopped at 13:47 after placement passed,
                                            when ``frozen`` loaded the base's netlist
placement and routing, ``-j 4``             passed; 4 figures written
``frozen`` and goals                        ``frozen`` passed; goals see below;
                                            ``eco_cells`` written
==========================================  ==========================================

The record of ``nwl_eco`` against that of ``nwl`` is given in the next table
(``runs/signoff.csv``; the 16 figures that both revisions record, and the ECO's goal).

===========================  ============  ============
Figure                       ``nwl``       ``nwl_eco``
===========================  ============  ============
setup slack                  +41.3         +41.3
hold slack                   +3.5          +3.5
timed endpoints              84,244        84,244
exceptions, their endpoints  16, 2,204     16, 2,204
power                        85.14 mW      85.04 mW
synthesized cells            89,194        88,191
cell area                    15,709.7 um2  15,713.1 um2
wire length                  636,651 um    638,266 um
search cycles                29,199        29,199
search end                   79,832 ns     78,047 ns
``eco_cells``                              76
===========================  ============  ============

The search end figure differs between the two revisions' benches, while the search cycle
count, to which the limit applies, is the same. The part with ``frozen`` and goals ended ``SIGNOFF FAIL``, since
``--only`` left out the bench and placement whose figures two of the goals read; its own
goal, ``eco_cells``, was computed and recorded, and the release run judged all three goals
again.

3 Sign-off
==========

Both sign-off runs of ``make signoff`` applied the release bars (``SIGNOFF_ARGS=--release``),
one after the other. The run of ``nwl`` took from 12:17 to 15:05, beside the record of
``nwl_eco``, and that of ``nwl_eco`` from 15:13 to 18:00, alone. Their verdicts:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3129 s
    PASS  routing      6 of 6 items passed, 9683 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of ``nwl_eco``'s release run equal those of its record (setup +41.3, hold
+3.5, 85.04 mW, IR drop 1.78% on ``VDD`` and 1.47% on ``VSS``, 0 DRC violations, lines
99.0% and branches 97.5% covered, mutants 28 of 30 and 18 of 20 with the survivors 12, 18,
98 and 107 of ``nwl``). Its clocks check read a spread of 37.2 ps at the registers and a
port skew of 22.2 ps, as in ``nwl``.

4 Checks after sign-off
=======================

``make signoff`` then ran the checks that read sign-off's reports. ``make loop-slack`` on
the release runs of both revisions (the same figures as on the record's timing of
``nwl_eco``, which was run by hand first):

::

    nwl      pass  peak list loop: +119.0 ps at SS (limit +60.0), u_peak_list.lag_q[1][2] -> u_peak_list.match_q[1]
    nwl      info  peak list, worst path into the list: +70.8 ps at SS
    nwl_eco  pass  peak list loop: +116.6 ps at SS (limit +60.0), u_peak_list.lag_q[1][2] -> u_peak_list.match_q[1]
    nwl_eco  info  peak list, worst path into the list: +56.6 ps at SS

Every view check passed on both revisions (integration notes, section 12.3), and every bad
case of ``make views-check-bad``, run by hand on the same build, failed as it must.
``make signoff`` ended at 18:10 with exit status 0, 6 hours 54 minutes after it started.

5 Worst endpoints by path group
===============================

``make worst-paths`` gives the ten worst setup endpoints at SS and hold endpoints at FF of
each group from sign-off's reports and a timing session on sign-off's parasitics.
``runs/worst_paths_nwl.txt`` and ``runs/worst_paths_nwl_eco.txt`` hold them in full; the
table of ``nwl`` is the same as in runs 008 and 010. The worst of each group is given in
the next table (setup, hold).

=====================  ==============  ==============  ==========================================
Group                  ``nwl``         ``nwl_eco``     What limits it
=====================  ==============  ==============  ==========================================
ports                  +65.1, +9.7     +65.6, +10.5    the host budget of 550 ps, counted from
                                                       the mean arrival; hold buffers at the
                                                       inputs
bank reads and writes  +396.3, +3.5    +396.3, +3.5    the memories' typical clock-to-output
                                                       with the 10% derate; hold from their
                                                       50 ps hold time
macro inputs           +157.8, +10.2   +157.8, +10.2   fanout of ``u_crs.profile_high_q`` into
                                                       64 mask pins
peak list              +70.8, +12.0    +56.6, +11.9    into the list: the window tests' lag
                                                       compares, and in the ECO its copied bound
                                                       logic's fanout; loop +119.0 and +116.6
FFT                    +44.2, +9.0     +44.2, +9.0     the twiddle multipliers' depth
CFO                    +41.3, +11.3    +41.3, +11.3    the derotator's product
CRS                    +50.2, +11.2    +50.2, +11.2    weight chains
other                  +45.0, +7.0     +45.0, +7.0     correlator group sums
=====================  ==============  ==============  ==========================================

The ECO moves only the peak list group. Hold minima outside the memories are scan links from
an inverted output into a scan input, which sign-off also times in functional mode.

6 CI
====

``.ci/run`` on a clean clone of commit ``03f86e5``, with an empty ``HOME``, passed its 8
steps in 976 s, while the release run of ``nwl`` and the record of ``nwl_eco`` shared the
machine:

::

    PASS signoff-function (839 s)
    PASS eco-function (66 s)
    8 passed, 0 failed

7 Not checked
=============

- The two sign-off runs ran one after the other, not side by side, since two do not fit
  in 47 GB; the record of ``nwl_eco`` was written in three ``--only`` parts.
- The release run of ``nwl`` repeats run 010's on the same inputs; its record is run
  008's.
- Paths through the memories rest on typical-only views and are estimates.
- Mutants 12, 18, 98 and 107 survive in both revisions, within the bars (verification
  description, section 3).
