===================================================
Run 010: both revisions from a clean checkout
===================================================

This run rebuilds both revisions from a clean checkout of commit ``00dba4a`` and signs them
off: the base ``nwl`` to GDS, the ECO revision ``nwl_eco`` on a copy of its routed
database, the hand-off views of both, the own checks of both, and a ``signoff run`` of
each. Times are in ps, setup at SS and hold at FF.

1 Build and own checks
======================

``make signoff SIGNOFF_ARGS="--record --release"`` started on an empty build folder. In 49
minutes it built the base's synthesis, layout and GDS, the ECO's patched RTL, synthesis,
edits, stage and GDS, and the views of both revisions, and ran the own checks of both.
Every own check passed, on both revisions:

=========================  ===========================================  ===========================================
Check                      ``nwl``                                      ``nwl_eco``
=========================  ===========================================  ===========================================
feed points                the configuration's points are the routed    the same points, on the same straps
                           straps'
port buffers               every switching port has its own buffer      the same
scan shift                 17 of 17 chains shift, 36 checks passed,     the same
                           scan enable rule kept at its 3 changes
four-state reset run       no control output unknown, RTL and netlist   the same
targets                    0 misses (utilization 53.5%, aspect 1.481,   0 misses (the same figures)
                           SLVT 3.8%)
frozen macros and grid                                                  15 macros, 103,363 ``VDD`` and 103,072
                                                                        ``VSS`` wires and vias unchanged
proof against the RTL                                                   the routed ECO netlist equals the patched
                                                                        RTL
ECO benches                                                             ECO cases pass, base cases fail, as they
                                                                        must
=========================  ===========================================  ===========================================

The base came out as in run 008 (97,843 cells, setup WNS +33.9, hold WNS +4.3, loop +99.7
on the layout tool's extraction), and the ECO as in run 009's final edit set (97,852 cells,
74 added, 2 moved, 65 removed, loop +97.0, window path +44.2). The fixed target check reads
the clock at the registers and macros from 261.9 to 342.6 ps at SS (80.7 ps from the
earliest early to the latest late arrival) and from 146.7 to 207.9 ps at FF.

2 Sign-off
==========

The sign-off step of ``make signoff`` then stopped at once on both revisions, because
``signoff`` refuses to record and to apply the release bars in one run (it compares a
release with a record that an earlier run wrote). The checks that read sign-off's reports
then failed for want of them. Both runs were started again by hand on the same build, with
the recipe's command and ``--out``: ``nwl`` with ``--release``, which compares its figures
with run 008's record, and ``nwl_eco`` with ``--record``, since it had no record yet.

Side by side the two runs did not fit in memory: the ``nwl_eco`` run's own process reached
22 GB during its DRC and was killed by the kernel 23 minutes in. It was started again an
hour later, beside the last 36 minutes of the ``nwl`` run and marked as the first to be
killed. After 83 minutes, with 20 checks passed, it was killed again, when a mistaken
``make -n signoff`` in the working checkout (``-n`` still runs recipe lines that call make)
started two more sign-off runs. The ``nwl`` run passed its release bars; ``nwl_eco`` has no
whole sign-off run. The verdict of ``nwl``:

::

    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of ``nwl_eco``'s second attempt are given in the next table; those it did not
reach were IR drop, DRC, routing, macros, clocks, SDC, constrained, exceptions, goals and
record.

=====================  =========================================================================
Checks                 Result of ``nwl_eco``
=====================  =========================================================================
function               lock, design, bench (14 of 14), gate simulation (20 of 20), coverage,
                       mutants (28 of 30 and 18 of 20, survivors 12, 18, 98 and 107 as in
                       ``nwl``) passed
logic                  size, structure, ``equiv``, ``rtl``, crossings, ``frozen`` (7 of 7, the
                       67 listed placement changes) passed
layout and decks       placement, power, grid and LVS passed
timing                 electrical, parasitics, slack (every mode and corner) and corners passed
=====================  =========================================================================

The figures of ``nwl`` are given in the next table.

=================================  ===================
Figure                             ``nwl``
=================================  ===================
setup slack, both modes, SS        +41.3
hold slack, both modes, FF         +3.5
clock skew at the registers        37.2
port skew (clk, SS)                22.2
power                              85.1 mW
static drop VDD, VSS               1.78%, 1.47%
wire length                        636,651 um
DRC violations                     0
synthesized cells                  89,194
placed cells                       97,843
lines, branches covered            99.0%, 97.5%
mutants caught                     28 of 30, 18 of 20
three-root search                  29,199 cycles
peak list loop (``loop-slack``)    +119.0
worst path into the list           +70.8
=================================  ===================

Its 18 recorded figures lie within 2% of run 008's and are the same. The views of ``nwl``
passed every check: the abstract's 204 pins against the interface and the GDS labels, each
Liberty against sign-off's port timing at its corner, and each delivered SDC read back on
the routed netlist with the block's own worst slack (setup 33.9 and 804.2 ps, hold 4.3 ps,
on the layout tool's extraction).

3 Worst endpoints by path group
===============================

``make worst-paths`` gives the ten worst setup endpoints at SS and hold endpoints at FF of
each group from sign-off's reports and a timing session on sign-off's parasitics;
``runs/worst_paths_nwl.txt`` holds them in full for ``nwl``, the same as in run 008. The
worst of each group is given in the next table.

=====================  ======================  ==============================================
Group                  setup, hold             What limits it
=====================  ======================  ==============================================
ports                  +65.1, +9.7             the host budget of 550 ps, counted from the
                                               mean arrival; hold buffers at the inputs
bank reads and writes  +396.3, +3.5            the memories' typical clock-to-output with the
                                               10% derate; hold from their 50 ps hold time
macro inputs           +157.8, +10.2           fanout of ``u_crs.profile_high_q`` into 64 mask
                                               pins
peak list              +70.8, +12.0            the window tests' lag compares, a chain of
                                               majority cells
FFT                    +44.2, +9.0             the twiddle multipliers' depth
CFO                    +41.3, +11.3            the derotator's product
CRS                    +50.2, +11.2            weight chains
other                  +45.0, +7.0             correlator group sums
=====================  ======================  ==============================================

Hold minima outside the memories are scan links from an inverted output into a scan input,
which sign-off also times in functional mode. ``nwl_eco`` has no such table yet, since its
sign-off run did not reach its end.

4 Not checked
=============

- ``nwl_eco`` has no whole sign-off run: IR drop, DRC, routing, macros, clocks, SDC,
  constrained, exceptions, goals and record were not judged in one run of it. Its views'
  abstract and SDC checks passed in the run's first part (204 pins, 0 misses; both SDCs
  read back with no unmatched object); their Liberty checks, which need its sign-off
  timing, failed for want of it.
- The release runs need the record of a whole ``nwl_eco`` run.
- A run of the timing group alone on ``nwl_eco`` was started after the second attempt and
  stopped unfinished 17 minutes in, so that the session could close between runs.
- Paths through the memories rest on typical-only views and are estimates.

CI from a clean clone of commit ``1768900`` passed its 8 steps in 725 s.
