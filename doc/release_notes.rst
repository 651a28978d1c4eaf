=================================================
Caura-NWL network-listen engine: release notes
=================================================

1 Release 1.0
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

2 Contents
==========

The hand-off views of each revision are built by ``make views`` into ``build/views/REV/``
and listed in the integration notes (section 3): GDS, LEF abstract, Liberty at SS and FF,
the gate-level netlist with and without supply pins, SPEF at the slow and fast RC corners,
and the resolved SDC of each mode. Netlists, GDS and SPEF are not kept in the repository.
The views of both revisions are checked by ``make views-check`` (integration notes,
section 12).

3 Known limitations
===================

The limitations are those that the README lists as open: four mutants that survive within
the bars, paths through the memories that rest on typical-only views, a hold margin of
+3.5 ps at FF for flat chip timing, and a directed window case that reaches only part of
the ECO's window tests, whose proof against the patched RTL is the full check.
