=================================================
Caura-NWL network-listen engine: release notes
=================================================

1 Release 1.4
=============

Release 1.4 decides the cell identity in six SSS trials in every revision and lays out
``nwl``, ``nwl_eco`` and ``nwl_1100`` again from the mended RTL (run 020). Ports, outline,
macros, supply grid, feed points and the search's cycle count are those of release 1.3;
the replay cycles of interface 5.3 are longer. The changes from release 1.3 (commit
``9fd4484``) are listed in the next table.

==========================  ===============================================================
Change                      Effect
==========================  ===============================================================
SSS detector and            six SSS trials, each a replay of the PSS and SSS windows: at
sequencer                   ``phi``, ``phi +- 6144`` and ``phi +- 12288`` (0, +-5.6 and
                            +-11.2 kHz), then at the ``phi_crs`` of the first trial with
                            the highest metric, whose decision the candidate keeps; a cell
                            with an equal second path at 18 to 22 samples keeps its
                            identity (specification 9, 11 and 13)
replay cycles               ``R`` of interface 5.3 is 5,538 cycles without a valid SSS
                            decision and 7,323 with one (7,325 for root 2), 4,415 more
                            than in release 1.3; the top testbench gives the new cycles
bench runs                  ``ring_reset`` runs the new capture ``equal_echo`` (cells 167
                            and 35 with equal second paths at 20 and 21 samples), which
                            fails on release 1.3's RTL
model checks                the equal echo check covers 7 cells of all roots at 18 to 22
                            samples in 12 fixed echo phases and passes 420 of 420 with no
                            listed miss
layouts                     all three revisions laid out again by the same flow and
                            settings; the ECO re-applied by its script on the new base,
                            its frozen except list and the window case's bad edit renewed
records                     renewed in the figures that the trials move: the workload's
                            end time, the excepted endpoints, power, and for ``nwl_eco``
                            its ECO cells and the synthesized cells of its patched RTL
==========================  ===============================================================

The state of the release is given in the next table (run 020, on the layouts of the RTL of
commit ``9661b08``).

==========================  ===============================================================
Step                        State
==========================  ===============================================================
records                     renewed in the figures that the trials move (commits
                            ``08ddd05`` and ``91bfa01``); the first release run of ``nwl``
                            failed ``record`` alone, on the wire length of the new layout
release of ``nwl``          ``SIGNOFF PASS nwl: 29 passed``, record 18 of 18, setup
                            +37.7 ps, hold +12.1 ps with the hold margin met, loop
                            +91.8 ps, 88.10 mW, drop 1.79% and 1.54%; its views passed
                            their checks
release of ``nwl_eco``      ``SIGNOFF PASS nwl_eco: 30 passed``, record 19 of 19, frozen
                            passed, ``eco_cells`` 64, setup +37.7 ps, hold +12.1 ps with
                            the hold margin met, loop +101.7 ps; its views passed their
                            checks
release of ``nwl_1100``     not made; sign-off runs of ``slack``, ``clocks``,
                            ``electrical``, ``bench``, ``exceptions``, ``power``,
                            ``routing``, ``size``, ``equiv``, ``structure`` and
                            ``crossings`` passed (setup +36.1 ps at 909 ps,
                            hold +11.2 ps with the hold margin met, loop +96.5 ps,
                            95.00 mW), none of them a release run; its views passed their
                            checks against that timing
own checks                  passed on all three layouts; every bad case failed as it must
                            (the window case after its edit was moved)
state                       signed off: ``nwl`` and ``nwl_eco``; open: ``nwl_1100``, whose last
                            signed-off layout is release 1.3's
==========================  ===============================================================

Release 1.3 stays buildable from its own commit ``9fd4484``, release 1.2 from ``0a7b5ec``,
release 1.1 from ``a3742f2`` and release 1.0 from ``8925bca``.

2 Release 1.3
=============

Release 1.3 mends four faults of the RTL in every revision and lays out ``nwl``,
``nwl_eco`` and ``nwl_1100`` again from the mended RTL (runs 016 and 017). Ports, outline, macros,
supply grid, feed points, cycle counts and the replay cycles of interface 5.3 are those
of release 1.2. The changes from release 1.2 (commit ``0a7b5ec``) are listed in the next
table.

==========================  ===============================================================
Change                      Effect
==========================  ===============================================================
SSS detector                four decision lanes (0, +90, -90 and 180 degrees) and the
                            turn of the SSS symbol measured from exact lane sums, so the
                            CRS windows are derotated with ``phi_crs`` at every signal
                            level; a clean cell with an echo near 20 samples keeps its
                            peak and first path, and a strong cell at gain index 7 its
                            peak (specification 13 and 14.2)
configuration ring          the core's take gate loads the command word and status
                            snapshot only on a take outside core reset, so a status read
                            raced by a core reset returns the snapshot of its take
                            (specification 17)
bench runs                  ``echo_path`` and ``snapshot_race``, each failing on release
                            1.2's RTL, and ``dump_backpressure`` on the new capture
                            ``strong_echo``, failing on the RTL of commit ``2797eea``
layouts                     all three revisions laid out again by the same flow; the ECO
                            re-applied by its script on the new base
ECO cut                     non-inverting buffers on a window bit are traced back, and a
                            match pin that reads a window bit inverted moves to an
                            inverter of the new bit, which the new bases needed
hold stage                  slew, load and fanout repaired on the extracted wires before
                            and after the hold repair, each driver's slew 10% under the
                            library's 0.32 ns; the hold and ECO stages fail on any limit
                            left over (two delay buffers of the global route stage had
                            0.42 ns at SS in the first release run of ``nwl``)
flow settings               ``pin_pitch_north`` and ``pin_pitch_west``, which no script
                            read, are gone
documents                   corrections of the reset edges, the delay profile's range,
                            the search record's timing, the north pin pitch, the dump
                            rate, ``core_in_reset``, rounding, the power-up order of the
                            resets, and the search's CFO range and the delay profile's
                            range, measured over several cells and both sample timings
==========================  ===============================================================

The state of the release is given in the next table (run 017, on the layouts of commit
``23b436e``).

==========================  ===============================================================
Step                        State
==========================  ===============================================================
records                     renewed for all three revisions (commits ``b2c2541``,
                            ``d9049b1``, ``3af1edb``), since the wire length grew by 2.1
                            to 2.9%; the first release run of ``nwl`` had failed
                            ``record`` alone
release of ``nwl``          ``SIGNOFF PASS nwl: 29 passed`` on the clean clone at
                            ``3d18ec1``, record 18 of 18, worst slew 0.240 ns, setup
                            +38.8 ps, hold +11.4 ps with the hold margin met, loop
                            +89.5 ps; its views passed their checks
release of ``nwl_eco``      ``SIGNOFF PASS nwl_eco: 30 passed`` on a clean clone at
                            ``d9049b1``, record 19 of 19, frozen passed, ``eco_cells`` 65,
                            setup +38.8 ps, hold +11.4 ps with the hold margin met, loop
                            +95.6 ps; its views passed their checks
release of ``nwl_1100``     ``SIGNOFF PASS nwl_1100: 30 passed`` on the clean clone at
                            ``f31877e``, whose design files equal ``23b436e``'s, record
                            18 of 18, frozen passed, setup +33.2 ps at 909 ps, hold
                            +11.9 ps with the hold margin met, loop +106.2 ps; its views
                            passed their checks
own checks                  passed on all three layouts; every bad case failed as it must
                            (the window case after its edit was renewed)
whole release again         ``make -j2 signoff`` on a clean clone of ``2f49d38`` with an
                            empty build folder: the same layouts, own checks passed, the
                            three release runs passed with the same figures, views
                            checked, 276 minutes (run 018)
state                       signed off for all three revisions
==========================  ===============================================================

Release 1.2 stays buildable from its own commit ``0a7b5ec``, release 1.1 from
``a3742f2`` and release 1.0 from ``8925bca``.

3 Release 1.2
=============

Release 1.2 adds the 1.1 GHz speed grade ``nwl_1100`` of the base revision, built from the
frozen RTL with a core clock of 909 ps (specification 26). It has the function, cycle
counts, outline, ports, pins, pin order, feed points, macros and supply grid of ``nwl``, so
it drops in at the same place of the chip. ``nwl`` and ``nwl_eco`` are left as released in
1.1: their routed databases (``13_route.def``, ``14_hold.def``, ``14_eco.def``) rebuild byte
for byte equal to release 1.1's (run 015), so their 1.1 sign-off stands. The ECO revision
at 1.1 GHz is not part of this release. The changes from release 1.1 (commit ``a3742f2``)
are listed in the next table.

==========================  ===============================================================
Change                      Effect
==========================  ===============================================================
grade files                 ``flow/grade_1000.tcl`` and ``flow/grade_1100.tcl`` give the
                            core clock period to synthesis, every stage, the SDC of both
                            modes, sign-off and the views; ``make GRADE=1100`` builds the
                            grade under ``build/grade_1100``
``nwl_1100``                synthesized for 909 ps, laid out with the settings of ``nwl``;
                            its own sign-off configuration, design description, views and
                            own checks
hold stage                  the inputs on ``clk`` are also timed from the register nearest
                            the mean clock arrival at FF, as sign-off times them; ``nwl``
                            is unchanged by it
``make signoff``            a release run of each revision against the records committed
                            in ``runs/signoff.csv``; a record is its own make target
mutant 18                   traced to every reader in the RTL and run beside the unchanged
                            top on the bench (``make mutant-lockstep``); still a survivor
==========================  ===============================================================

The state of the release is given in the next table.

==========================  ===============================================================
Step                        State
==========================  ===============================================================
grade files and base        ``nwl`` and ``nwl_eco`` rebuild with ``13_route.def``,
                            ``14_hold.def`` and ``14_eco.def`` equal byte for byte to
                            release 1.1's, so their 1.1 release runs stand (run 014)
record of ``nwl_1100``      ``SIGNOFF PASS nwl_1100: 29 passed`` at commit ``6197f33``;
                            setup +35.0 ps, hold +12.0 ps with the hold margin met, loop
                            +96.8 ps, SLVT 6.8%, drop 1.93% (run 015)
release of ``nwl_1100``     ``SIGNOFF PASS nwl_1100: 30 passed`` with the release bars on a
                            clean checkout of ``ba3d4b4``, 18 recorded figures within 2%;
                            loop and hold margin met (run 015, section 6)
own checks and views        every own check of ``nwl_1100`` passed and every bad case
                            failed; its views passed their checks against the record
open items                  none in ``signoff/pending``; ``make signoff`` was not run as one
                            command, its steps ran one at a time (run 015, section 6)
==========================  ===============================================================

Release 1.1 stays buildable from its own commit ``a3742f2``, and release 1.0 from
``8925bca``.

4 Release 1.1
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

5 Release 1.0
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

5 Contents
==========

The hand-off views of each revision are built by ``make views`` into ``build/views/REV/``
and listed in the integration notes (section 3): GDS, LEF abstract, Liberty at SS and FF,
the gate-level netlist with and without supply pins, SPEF at the slow and fast RC corners,
and the resolved SDC of each mode. Netlists, GDS and SPEF are not kept in the repository.
The views of every revision are checked by ``make views-check`` (integration notes,
section 12).

6 Known limitations
===================

The limitations are those that the README lists as open: three mutants that survive
within the bars (four in release 1.0), paths through the memories that rest on
typical-only views, and a directed window case that reaches only part of the ECO's window
tests, whose proof against the patched RTL is the full check. Release 1.0 also leaves a
hold margin of +3.5 ps at FF for flat chip timing.
