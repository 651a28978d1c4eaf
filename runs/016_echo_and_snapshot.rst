=====================================================================
Run 016: the echo-biased delay profile and the raced status snapshot
=====================================================================

Release 1.3 mends two faults of the RTL of every revision, lays out ``nwl``, ``nwl_eco``
and ``nwl_1100`` once more from the mended RTL, and signs all three off. Times are in ps,
setup at SS and hold at FF, and every layout was made on this machine at 8 threads.

1 Faults
========

A clean cell with a second path 7.5 dB down at about 20 samples came back with its delay
profile peak at bin 51 instead of bin 8. The segment sums of the CFO estimator take the
delayed copy of the Zadoff-Chu sequence for a frequency offset, so ``phi`` was up to 1,850
units (1.7 kHz) off. The CRS pilots of symbols 0 and 4 share one tone buffer and lie 1,096
samples apart, so past 90 degrees of turn between them the image at half the profile's
85.3-bin period outgrew the path. The same residual turns the SSS symbol against the PSS
channel estimate, which cost SSS decisions among weaker cells. With the true CFO given to
the model every case was right.

The ring's take gate loaded the command word and the status snapshot with the enable
``take | rst``, so the snapshot reloaded on every clock edge of a core reset. An update
taken just before the reset, whose acknowledge the ring saw after the reset had started,
then returned the reset status (state 0 where the take had state 3). In silicon the
reload could also fall on the ring edge that samples the word, under a crossing that
sign-off is told is stable. The ring's held word (``u_gate_held``, enable ``taken``) and
the other gates were read for the same cause; no other register read by the other domain
as held data is loaded during a reset.

2 Mends and tests
=================

The SSS detector now cuts the SSS bits in three lanes (0, +90 and -90 degrees), goes on
with the lane that has the most even agreements, and measures the turn of the chosen lane
with a 12-step CORDIC during the odd half. The CRS windows are derotated with
``phi_crs = sat16(phi - theta 64 / 274)`` (specification 13). The decision is ready in the
same cycle as before, so the replay cycles ``R`` of interface 5.3 are unchanged, and the
bench's record timing check passes on every case. The record still reports ``phi``. The
take gate's enable is now ``take & ~rst`` (specification 17). The model mirrors the SSS
change bit for bit, and every case was written again from it.

``scripts/echo_study.py`` replays one candidate per capture (``runs/016_echo_study.txt``):

=================================================  ==============  ==============
Case                                               Before          After
=================================================  ==============  ==============
clean cell 68, -7.5 dB path at 18 to 22 samples,   21 of 40        40 of 40
peak at bin 8 and first path 6 to 8 (8 phases)
two-path cell among two cells 10 to 12 dB down,    94 of 96        96 of 96
identity right
=================================================  ==============  ==============

The tests that fail on the earlier RTL and pass on the mended one are the new case
``echo_path`` (seed 1, ``BENCH FAIL: results: result word 4 is 11331330000000d6a,
expected 11306080000000db7``) and the locked run ``snapshot_race +seed=6``
(``BENCH FAIL: snapshot of an update whose handshake a core reset raced: state 0,
expected 3``). The model's own test ``test_echo_keeps_first_path`` checks 8 echo phases at
20 samples through the full search and echoes at 19 and 21 samples by replay. All 12
bench runs pass on the mended RTL, and the model's 22 tests pass.

``scripts/model_ranges.py`` (``runs/016_model_ranges.txt``) measured the profile's range
and the search's CFO range for specification 10 and 14.3. In one of its 12 phases an
equal second path at 64 samples left the cell without a valid SSS decision; this is noted
as a weakness and was not studied further.

3 Layouts
=========

The mended RTL synthesizes to 93,032 cells with 20,845 registers (89,209 and 20,548
before, at the same script and settings); ``make unit-cells`` puts 2,502 of the new cells
and all 297 new registers in the SSS detector (specification 24.1). The floorplan, pins,
macros, grid, settings and scripts of every stage are those of release 1.2, so the three
layouts were made by ``make layout eco-layout grade-layout`` with nothing tuned. The stage
figures of the layout tool are given in the next table beside release 1.2's.

============================  ==============  ==============  ==============  ==============
Stage                         ``nwl`` 1.2     ``nwl`` 1.3     ``nwl_1100``    ``nwl_1100``
                                                              1.2             1.3
============================  ==============  ==============  ==============  ==============
placement, ideal clock        -9.1            -14.5           -43.8           -10.0
(loop)                        (+1.5)          (-14.5)         (-26.1)         (+52.7)
after the tree (loop)         +28.3 (+86.0)   +26.4 (+70.4)   +24.0 (+68.5)   +25.6 (+98.2)
global route (loop)           +26.5 (+88.6)   +25.5 (+67.4)   +20.7 (+72.1)   +20.6 (+87.8)
routed (loop)                 +33.9 (+99.7)   +30.7 (+74.2)   +28.2 (+77.1)   +25.3 (+92.0)
hold stage, hold at FF        +13.1, 211      +13.1, 178      +13.1, 261      +13.1, 282
                              added           added           added           added
global route overflow         0               0               0               0
router violations             0               0               0               0
cells                         98,054          102,624         99,284          103,376
============================  ==============  ==============  ==============  ==============

The layouts are bit for bit repeatable: a clean clone of commit ``93ece16`` built the same
``13_route.def`` and ``14_hold.def`` (SHA-256 ``ebacddd9...`` and ``ada7c313...``). The
routed pictures are ``doc/images/routed.png`` and ``doc/images/routed_1100.png``.

The ECO script's cut of the window refused the new base at first: synthesis had buffered
one window bit (``window_hi[7]``) for a single match instance, and the cut wants one net
per bit across the instances. ``eco/eco_cone.py`` now traces non-inverting buffers back to
their source before that rule. On the new base the ECO copies 50 gates of the window cone
(13 found in the base), moves 797 match pins, adds 67 cells (54 on spares), removes 61,
resizes 80 in its own repair and moves 7 in legalization, so ``eco_cells`` is 74 of 400.
The window path keeps +59.7 ps and the loop +86.8 ps in the layout tool. The ``[frozen]``
exception list of ``signoff/nwl_eco.toml`` is the 68 removed and moved cells of
``build/eco/eco_cells.rpt``. ``make eco-equiv`` proves the ECO netlist equal to the patched
RTL (``EQUIVALENT``), and ``make frozen-check`` finds the 15 macros and every supply wire
and via of the base unchanged.

Every own check passed on the three layouts (``make own-checks``): feed points, port
buffers, scan flush (36 passed on each), the four-state reset run (6 and 6 passed), the
targets that sign-off does not measure (0 misses), and for ``nwl_eco`` its frozen check,
proof, benches and directed window case.

4 Records and release runs
==========================

The figures that the records hold moved with the layouts (``synth_cells`` by 4%, the cell
area by 2.6%, the endpoints by 1.4%), so each revision's record was renewed first by a run
of the checks that give them (``signoff run ... --record --only size,placement,routing,
power,slack,exceptions,constrained,sdc,bench``, with ``frozen,goals`` for ``nwl_eco`` and
``nwl_1100``), on the working build, whose databases are byte for byte those of the clean
checkout. Each record's figures are given in the next table with ``make loop-slack`` and
``make hold-margin`` on its reports.

===============================  ==============  ==============  ==============
Figure                           ``nwl``         ``nwl_eco``     ``nwl_1100``
===============================  ==============  ==============  ==============
record commit                    ``ef3d0eb``     ``3c0aa49``     ``265332e``
setup at SS, worst               +35.3           +35.1           +34.6
hold at FF, worst (both modes)   +10.2           +10.3           +11.0
hold endpoints under 10 ps       0               0               0
peak list loop at SS             +95.7           +108.5          +106.0
worst path into the list         +73.0           +76.7           +66.9
synthesized cells (sign-off)     93,017          91,231          94,513
cell area, um2                   16,133.3        16,136.6        16,330.7
wire, um                         623,953         625,977         627,788
power, mW                        84.89           84.78           91.41
timed endpoints                  85,432          85,432          85,432
excepted endpoints               2,244           2,244           2,244
``eco_cells``                                    74
===============================  ==============  ==============  ==============

The worst setup path of ``nwl`` runs from ``m_axis_host_tready`` into the host out unit's
space count, and the worst hold endpoint of both base revisions is a memory data pin
(``u_bank_2.u_macro/wd_in[20]``).

The release run of ``nwl`` (``make signoff-release-nwl``) ran on a clean clone of commit
``7d042e9`` from 07:55 to 10:20, beside the record of ``nwl_1100``. An earlier attempt at
``ef3d0eb`` was stopped after its ``design`` check failed on thirteen bench runs (at most
twelve); the two echo cases were then merged into one. The run failed one check:

::

    FAIL  electrical   11 of 13 items passed, 3397 s
            fail slew/func/SS: 2 pins over; worst hold10794/Y 0.4212 ns (at most 0.32),
            hold10807/Y 0.4204 ns (at most 0.32)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL nwl (not signed off): 28 passed; failed: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

    nwl hold margin: every endpoint at or above +10.0 ps
    nwl pass  peak list loop: +95.7 ps at SS (limit +60.0)

Both pins are outputs of delay buffers that the hold stage added on the routed wires. The
stage repairs hold only and does not repair the slew of its own buffers, which sign-off
then reads over the limit. The mutants check kept the survivors 12, 18 and 98 (28 of 30,
19 of 20). The release runs of ``nwl_eco`` and ``nwl_1100`` were not made.

5 Not checked
=============

- Release 1.3 is not signed off: the slew of two hold buffers fails ``electrical`` in
  ``nwl``, and the release runs of ``nwl_eco`` and ``nwl_1100`` were not made. Their layouts
  come from the same hold stage and may hold the same fault.
- The views were built but not checked against a release run of release 1.3.
- The bad cases of the own checks were not run on the new layouts.
- Equal second paths near 20 samples can bias ``phi`` past the lanes' reach (section 2 and
  ``runs/016_echo_study.txt``).
