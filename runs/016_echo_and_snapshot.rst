=====================================================================
Run 016: the echo-biased delay profile and the raced status snapshot
=====================================================================

Release 1.3 mends two faults of the RTL of every revision, lays out ``nwl``, ``nwl_eco``
and ``nwl_1100`` once more from the mended RTL, and takes them to sign-off. Times are in ps,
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

Both pins are outputs of BUFx2 delay buffers that the global route stage's hold repair
added after its design repair, on estimated wires. Each drives eleven 5 fF mask pins of a
CRS profile memory (``wmask_in[20]`` to ``[30]`` and ``[34]`` to ``[44]``, 55 fF in all),
and the hold stage on the routed wires repaired hold only, so the slew stayed over the
limit (0.424 ns in the layout tool's timing of the routed wires, section 5). The mutants
check kept the survivors 12, 18 and 98 (28 of 30, 19 of 20). The release runs of
``nwl_eco`` and ``nwl_1100`` were not made on that layout.

5 Slew repair in the hold stage
===============================

The repairs before detailed routing judge design rules on estimated wires, and the global
route stage repairs hold after its design repair, so nothing after it repaired slew. The
hold stage (``flow/hold.tcl``, commit ``557658c``) now repairs slew, load and fanout on
the extracted wires before its hold repair and again after it, with each driver's slew
kept 10% under the library's 0.32 ns (``routed_slew_margin``). The run records of the hold
and ECO stages now end with the layout tool's limits check (commit ``9cc12fa``), which
failed on the layout of section 4 with the two pins over the limit, and passes on the new
ones.

In ``nwl`` the design repair resized ``hold10794`` and ``hold10807`` from BUFx2 RVT to
BUFx3 SLVT and touched nothing else; the worst slew at SS in the layout tool's timing of
the routed wires fell from 0.424 ns to 0.270 ns (``hold8844/Y``; the two buffers now
0.204 and 0.205 ns). In ``nwl_1100`` it resized one buffer (``hold7806``, BUFx2 RVT to
SLVT); its worst slew is 0.269 ns. Every stage figure of section 3 is unchanged (setup
+30.7 and +25.3, hold +13.1, loop +74.2 and +92.0, 178 and 282 delay cells added, 0
router markers), and so are the ECO's 74 cells and its ``[frozen]`` except list, which
``build/eco/eco_cells.rpt`` gives again. The records of section 4 stand, since no recorded
figure moved by more than the rounding of its table.

The layouts repeat bit for bit: the working build and a clean clone of commit ``9cc12fa``
give the same SHA-256 for ``14_hold.def`` (``e57a99d6...``), the grade's ``14_hold.def``
(``642ffc17...``) and ``14_eco.def`` (``247f4b1d...``).

The bad case of the port buffer check (``make check-port-buffers-bad``) passed on the new
``nwl`` at first: the buffer of ``s_axis_host_tvalid`` now drives a single inverter, which
served the port once the buffer was gone. The bad case now takes away each lone buffer or
inverter of the chain (commit ``a264ff5``) and fails as it must. The bad case of the
directed window case (``make eco-window-gatesim-bad``) could not run: its edit named a pin
on ``eco_window_17_Y``, which the re-applied ECO now routes through a spare inverter
(``eco_window_18_Y``). Of the four ties tried on the two pins of entry 9 on that net, each
low and high, only ``_080_ B1`` tied low fails the case (at result word 61, as before), so
it is the new edit (commit ``a3346cf``); the other three pass it, which adds to the case's
partial reach (section 7). Every other bad case of the own checks failed as it must on
all three new layouts (``feed-points-check``, ``check-targets``, ``xcheck``,
``scan-flush``, ``scan-flush-enable``, and for ``nwl_eco`` ``frozen-check``), on the
working build.

6 Release runs after the slew repair
====================================

The release runs were made on a clean clone of commit ``9cc12fa`` with an empty build
folder: ``make layout eco-layout grade-layout views own-checks``, then ``make
signoff-release-nwl`` (12:57 to 15:15, beside the own checks and the bad cases of
section 5) and ``make signoff-release-nwl_eco`` (from 15:16), one after the other, each at
``SIGNOFF_CORES`` 12 or 14. Every own check passed on the three layouts of the clone
(scan flush 36 of 36, four-state reset 6 and 6, 0 target misses, frozen and proofs of
``nwl_eco``).

::

    PASS  electrical   13 of 13 items passed, 5356 s
    PASS  slack        36 of 36 items passed, 5364 s
    PASS  ir           2 of 2 items passed, 5680 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    nwl hold margin: every endpoint at or above +10.0 ps
    nwl pass  peak list loop: +95.7 ps at SS (limit +60.0)
    nwl info  peak list, worst path into the list: +73.0 ps at SS

::

    PASS  frozen       7 of 7 items passed, 752 s
            note: placement: frozen.except allows 68 changes
    PASS  electrical   13 of 13 items passed, 3975 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +110.4 ps at SS (limit +60.0)
    nwl_eco info  peak list, worst path into the list: +48.2 ps at SS

The ECO run ended at 17:19. Its ``eco_cells`` is 75 (68 added, 54 of them on spares, and 7
moved; 61 removed), one more than its record's 74, and its worst path into the list reads
+48.2 ps against the record's +76.7 ps (that path needs only positive slack).

The figures of the release runs are given in the next table (ps unless named).

===============================  ==============  ==============
Figure                           ``nwl``         ``nwl_eco``
===============================  ==============  ==============
setup at SS, worst               +35.3           +35.3
hold at FF, worst (both modes)   +10.3           +10.3
peak list loop at SS             +95.7           +110.4
worst slew at SS, ns             0.270           0.270
IR drop VDD / VSS, %             1.78 / 1.47     1.77 / 1.47
lines / branches covered, %      98.9 / 97.5     98.9 / 97.5
mutants caught                   28/30, 19/20    28/30, 19/20
===============================  ==============  ==============

The worst hold endpoint of both revisions is still the memory data pin
``u_bank_2.u_macro/wd_in[20]``, now at +10.3 ps (+10.2 before the slew repair). The views
of ``nwl`` and of ``nwl_eco`` passed their checks against their release runs (abstract 204
pins and 206 labels, Liberty SS and FF 337 port checks each, SDC of both modes read back
within 2%), and the three bad cases of the views check failed as they must.

The release run of ``nwl_1100`` was not made: with one sign-off run at a time, the three
runs need about four to six hours on this machine, more than was left.

7 Not checked
=============

- The release run of ``nwl_1100`` on the layout with the slew repair, and the check of its
  views against it. Its layout passed the hold stage's limits check and every own check.
- Equal second paths near 20 samples can bias ``phi`` past the lanes' reach (section 2 and
  ``runs/016_echo_study.txt``).
- The directed window case caught one of four ties tried on one window bit of entry 9
  (section 5); the other three pass it, and only the ECO's proof against the patched RTL
  (``make eco-equiv``) stands against such faults.
