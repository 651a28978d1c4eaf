=================================================
Caura-NWL network-listen engine: release notes
=================================================

1 Release 1.1
=============

Release 1.1 repairs hold on the routed wires of both revisions, so that every hold
endpoint at FF keeps the block's 10 ps for flat chip timing (specification 20.3). Its
function, ports, outline, macros, supply grid and clock tree are those of release 1.0, and
the ECO revision is the same script re-applied on the new routed base. The changes from
release 1.0 (commit ``8925bca``) are listed in the next table.

==========================  ===============================================================
Change                      Effect
==========================  ===============================================================
hold stage after detailed   211 delay buffers and 6 resized cells on the routed base;
routing (``make hold``)     worst hold at FF from +3.5 to +12.0 ps at sign-off, setup at
                            SS +41.3 ps as before (run 013)
ECO on the new base         the same 74 added, 65 removed and 2 moved cells
                            (``eco_cells`` 76); its stage pads only its own paths
own check ``hold-margin``   every hold endpoint at FF of both modes at or above +10 ps in
                            sign-off's timing, after every sign-off run of ``make signoff``
record timing               interface section 5.3 states when each candidate's records
                            leave host out, and the top testbench checks every result word
                            against it; mutant 107 is caught
sign-off steps              ``make signoff`` records each revision and then releases each,
                            one run after the other; each step is a make target of its own
==========================  ===============================================================

Release 1.1 is signed off on both revisions, by release runs on a clean checkout of commit
``642dda6`` (run 014). Its state is given in the next table.

==========================  ===============================================================
Step                        State
==========================  ===============================================================
build and own checks        both revisions from the committed files of ``642dda6``; the
                            stages equal the records' build (``54c9cc0``); every own check
                            passed
record of ``nwl``           ``SIGNOFF PASS nwl: 28 passed``; loop +119.0 ps, hold margin
                            met (+12.0 ps)
record of ``nwl_eco``       ``SIGNOFF PASS nwl_eco: 29 passed``; loop +116.5 ps, hold
                            margin met (+12.0 ps), ``eco_cells`` 76, ``frozen`` passed
release of ``nwl``          ``SIGNOFF PASS nwl: 29 passed`` with the release bars, 18
                            recorded figures within 2%; loop +119.0 ps, hold margin met
                            (+12.0 ps)
release of ``nwl_eco``      ``SIGNOFF PASS nwl_eco: 30 passed`` with the release bars, 19
                            recorded figures within 2%; loop +116.5 ps, hold margin met
                            (+12.0 ps), ``eco_cells`` 76
views                       rebuilt; those of ``nwl`` pass their checks against its release
                            run, those of ``nwl_eco`` against its record
open items                  none in ``signoff/pending``
==========================  ===============================================================

Release 1.0 stays buildable from its own commit: a checkout of ``8925bca`` and its
``make signoff`` rebuild it, since no file outside the repository is needed.

2 Release 1.0
=============

Release 1.0 hands over both revisions of the block: the base ``nwl`` and the ECO revision
``nwl_eco``, since the ECO's results are not yet accepted. Its sign-off runs are those of
run 012, a ``make signoff`` on a clean checkout of commit ``1aaede7``. Release 1.0 is
commit ``8925bca``. The commits from ``1aaede7`` to it add only records and documents, so
no design, flow, constraint or sign-off input differs from the build that was signed off.
The record of ``nwl_eco`` in ``runs/signoff.csv`` is the one that run 012 wrote and its
release run compared with. The state of the release is given in the next table.

==========================  ===============================================================
Item                        State
==========================  ===============================================================
build                       run 012: both layouts, the ECO, the views and the own checks
                            of both revisions from the committed files, all passed
``nwl``                     ``SIGNOFF PASS nwl: 29 passed``, with the release bars and its
                            18 recorded figures within 2% of the record (runs 010, 012)
``nwl_eco``                 ``SIGNOFF PASS nwl_eco: 30 passed``, with the release bars and
                            its 19 recorded figures within 2% of the record that run 012
                            wrote
checks after sign-off       ``make loop-slack`` on both revisions (loop +119.0 and
                            +116.6 ps at SS, limit 60) and ``make views-check`` on
                            both passed (run 012)
open items                  none in ``signoff/pending``
==========================  ===============================================================

The record of ``nwl_eco`` was written in run 012 by three ``--record --only`` runs beside
the release run of ``nwl``, because two whole sign-off runs do not fit in the machine's
memory. Its release run then judged every check in one run.

3 Contents
==========

The hand-off views of each revision are built by ``make views`` into ``build/views/REV/``
and listed in the integration notes (section 3): GDS, LEF abstract, Liberty at SS and FF,
the gate-level netlist with and without supply pins, SPEF at the slow and fast RC corners,
and the resolved SDC of each mode. Netlists, GDS and SPEF are not kept in the repository.
The views of both revisions are checked by ``make views-check`` (integration notes,
section 12).

4 Known limitations
===================

The limitations are those that the README lists as open: three mutants that survive
within the bars (four in release 1.0), paths through the memories that rest on
typical-only views, and a directed window case that reaches only part of the ECO's window
tests, whose proof against the patched RTL is the full check. Release 1.0 also leaves a
hold margin of +3.5 ps at FF for flat chip timing.
