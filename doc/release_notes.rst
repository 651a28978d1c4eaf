=================================================
Caura-NWL network-listen engine: release notes
=================================================

1 Release 1.0
=============

Release 1.0 is to hand over both revisions of the block: the base ``nwl`` and the ECO
revision ``nwl_eco``, since the ECO's results are not yet accepted. It is not made yet.
Its state is given in the next table.

==========================  ===============================================================
Item                        State
==========================  ===============================================================
candidate commit            ``00dba4a``, rebuilt from a clean checkout by ``make signoff``
                            in run 010 (both layouts, the ECO, the views, the own checks
                            of both revisions, all passed)
``nwl``                     release run passed: ``SIGNOFF PASS nwl: 29 passed``, with the
                            release bars and its 18 figures within 2% of run 008's record
``nwl_eco``                 not signed off: its whole sign-off run did not reach its end
                            (two attempts ran out of memory, the second after 20 checks
                            had passed); its release run needs the record that a whole run
                            writes
open items                  none in ``signoff/pending``
==========================  ===============================================================

The release needs one whole sign-off run of ``nwl_eco`` with ``--record`` and then one with
``--release``, on a build of the candidate commit. ``make signoff`` now runs the revisions
one after the other.

2 Contents
==========

The hand-off views of each revision are built by ``make views`` into ``build/views/REV/``
and listed in the integration notes (section 3): GDS, LEF abstract, Liberty at SS and FF,
the gate-level netlist with and without supply pins, SPEF at the slow and fast RC corners,
and the resolved SDC of each mode. Netlists, GDS and SPEF are not kept in the repository.
In run 010 the views of ``nwl`` passed every check (abstract against the interface and the
GDS, each Liberty against sign-off's port timing at its corner, each SDC read back on the
routed netlist).

3 Known limitations
===================

The limitations are those that the README lists as open: four mutants that survive within
the bars, paths through the memories that rest on typical-only views, a hold margin of
+3.5 ps at FF for flat chip timing, and a testbench that did not see the ECO edits' error
of run 009 at gate level.
