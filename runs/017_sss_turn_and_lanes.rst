==============================================================
Run 017: the SSS turn of strong cells and the fourth SSS lane
==============================================================

Release 1.3 mends two more faults of the SSS detector in every revision, lays out ``nwl``,
``nwl_eco`` and ``nwl_1100`` once from the mended RTL, and takes them to sign-off. Times
are in ps, setup at SS and hold at FF, and every layout was made on this machine at 8
threads.

1 Faults
========

The turn that the SSS unit measures for the CRS windows came from lane sums of
``sat14(x_k >>> 6)`` per component. The products ``x_k`` grow with the square of the
signal, so from normalized samples of about 5,000 every real part clamped at 8,191 and
the angle of the lane sum was pulled toward 45 degrees. A strong clean cell then had
``phi_crs`` farther from its CFO than ``phi`` itself: cell 276 at gain index 7 (76 dB,
9-bit samples within 57) was derotated with ``phi_crs`` -3,079 for a true -1,855, and its
profile peak fell on the image at bin 52 for the path at bin 9.

A second path as strong as the first at 18 to 21 samples pulls ``phi`` by up to about
8.6 kHz, because the PSS segments take the delayed copy of the Zadoff-Chu sequence for a
frequency offset. The three lanes reached a turn of about 135 degrees, a residual of about
5 kHz, so such a cell lost its identity in some echo phases.

2 Mends and tests
=================

Lanes 0 and +90 now sum the products exactly in 40 bits. At the end of the even half the
chosen sum is registered, one shift from the larger component magnitude brings it into 20
bits, and the same 12-step CORDIC turns it (specification 13). A fourth lane cuts the
bits at 180 degrees, the complement of lane 0, so one lane lies within 45 degrees of any
turn. Lanes 180 and -90 take the angle of the lane 0 or +90 sum turned by 180 degrees. The
replay cycles ``R`` of interface 5.3 are unchanged, because the shift and the CORDIC end
long before the odd half. The case figures of the model are given in the next table
(``scripts/echo_study.py`` and ``scripts/noise_study.py``, run 017; before is the model of
commit ``2797eea``).

===================================================  ==============  ==============
Case (model, no noise unless named)                  Before          After
===================================================  ==============  ==============
12 one-path cells at gain index 7, peak right, at    10 of 12        12 of 12
76 dB
the same at 86 dB                                    1 of 12         12 of 12
the same at 92 dB (9-bit full scale)                 1 of 12         12 of 12
cell 68, equal paths at 0 and 20 samples, identity   8 of 12         10 of 12
8 cells, second path of 0 dB at 1 to 53 samples,     62 of 5,088     45 of 5,088
12 phases, identity lost
noise alone, 200,000 candidates, decided valid       0.065%          0.085%
===================================================  ==============  ==============

The case ``strong_echo`` holds both faults in one capture at gain index 7: cell 276 of the
first fault and cell 299 (74 dB) with equal paths at 0 and 20 samples, which only the 180
degree lane decides at the first path's lag. It is the capture of the bench run
``dump_backpressure``, so the bench stays at the twelve runs that sign-off allows, and
``wrap`` keeps its own run. On the RTL of commit ``2797eea`` the run fails at result word
4 (the peak value of candidate 0):

::

    BENCH FAIL: results under back-pressure: result word 4 is 013060800000c9096,
    expected 013064900000d987a (cycle 96893, 96893500)

On the mended RTL it passes, as do the other bench runs in the simulator. The model's own
checks add 12 strong cells (12 of 12, 8 of 12 before) and an equal echo at 19, 20 and 21
samples for three cells in 12 echo phases: 93 of 108 keep identity, peak and first path
(87 before). The last is a listed miss of ``model/test_model.py``.

The fourth lane has a cost. On noise alone it lifts the share decided valid from 0.065% to
0.085%, and among 720 own-entry replays of equal echoes two captures that three lanes
decided went to a wrong 180 degree lane, while 27 others were newly decided.

3 Layouts
=========

The mended RTL synthesizes to 92,637 cells with 21,030 registers. The floorplan, pins,
macros, grid, settings and scripts of every stage are those of run 016, so the three
layouts were made by ``make layout eco-layout grade-layout`` on a clean clone with nothing
tuned. The stage figures of the layout tool are given in the next table beside run 016's.

============================  ==============  ==============  ==============  ==============
Stage                         ``nwl`` 016     ``nwl`` 017     ``nwl_1100``    ``nwl_1100``
                                                              016             017
============================  ==============  ==============  ==============  ==============
placement, ideal clock        -14.5           -197.2          -10.0           -18.8
(loop)                        (-14.5)         (+61.4)         (+52.7)         (+11.0)
after the tree (loop)         +26.4 (+70.4)   +27.6 (+58.8)   +25.6 (+98.2)   +22.3 (+66.9)
global route (loop)           +25.5 (+67.4)   +29.3 (+63.8)   +20.6 (+87.8)   +19.7 (+81.9)
routed (loop)                 +30.7 (+74.2)   +32.0 (+68.9)   +25.3 (+92.0)   +25.0 (+86.8)
hold stage, hold at FF        +13.1, 178      +13.1, 299      +13.1, 282      +13.1, 286
                              added           added           added           added
global route overflow         0               0               0               0
router violations             0               0               0               0
cells                         102,624         102,176         103,376         103,563
============================  ==============  ==============  ==============  ==============

The worst path at placement of ``nwl`` runs from the capture unit's write data register
to the data register of bank 8 over one long wire (576 ps in its last inverter). The
design repair after the tree buffers it, and setup is positive from there on.

The ECO script's cut refused the new base at first, because layout drives one match pin
(``u_peak_list.u_match_14/_087_/C``) from an inverted copy of ``window_lo[13]``. Such a
pin now moves to one new inverter of the new window bit (``eco/eco_cone.py``, commit
``b7855a7``). On the new base the ECO copies 51 gates of the window cone (13 found in the
base), moves 801 match pins and adds 64 root term gates. The stage reports 59 cells added
and 63 spares used, 63 cells removed and 6 moved, and the window path has +41.5 ps and the
loop +75.7 ps. The ``[frozen]`` except list of ``signoff/nwl_eco.toml`` is copied from
``build/eco/eco_cells.rpt`` (commit ``23b436e``).

4 Records and release runs
==========================

The first release run of ``nwl`` (``make signoff-release-nwl`` on a clean clone of commit
``23b436e``, 22:53 to 00:20, 10 cores) passed every check but ``record``:

::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 2248, recorded as 2244 (within 0.02)
            fail wire_length_um: 6.3752e+05, recorded as 6.2395e+05 (within 1.25e+04)
    SIGNOFF FAIL nwl (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

The new lane sums and turn registers add 740 timed endpoints and four excepted ones, and
the wire length grew by 2.2%. Each revision's record was therefore renewed by a run of the
checks that give its figures (``signoff run ... --record --only size,placement,routing,
power,slack,exceptions,constrained,sdc,bench``, with ``frozen,goals`` for ``nwl_eco`` and
``nwl_1100``) on byte-equal copies of the release clone's build, 57 to 69 minutes each.
The routing rules tile of the ``nwl`` record was killed by the kernel for memory beside the
release run of ``nwl_eco``. Its figures equal those of the first release run, which had
passed ``routing`` on the same layout. The records' figures are given in the next table
with those of run 016.

===============================  ==============  ==============  ==============
Figure                           ``nwl``         ``nwl_eco``     ``nwl_1100``
===============================  ==============  ==============  ==============
record commit                    ``b2c2541``     ``d9049b1``     ``3af1edb``
setup at SS, worst               +38.8 (+35.3)   +38.8 (+35.1)   +33.2 (+34.6)
hold at FF, worst (both modes)   +11.4 (+10.2)   +11.4 (+10.3)   +11.9 (+11.0)
synthesized cells (sign-off)     92,622          92,812          94,294
cell area, um2                   16,271.3        16,272.6        16,396.4
wire, um                         637,522         639,058         645,817
power, mW                        85.21           85.10           91.61
timed endpoints                  86,172          86,172          86,172
excepted endpoints               2,248           2,248           2,248
``eco_cells``                                    65
===============================  ==============  ==============  ==============

Run 016's figures are in parentheses. The worst setup path of ``nwl`` now runs inside the
correlator (``reference_im_q[125]`` to ``group_im_q[3][3][14]``), and the worst hold
endpoint is a memory data pin (``u_bank_2.u_macro/wd_in[23]``, +11.4 ps).

The release run of ``nwl_eco`` (``make signoff-release-nwl_eco`` on the clean clone at
``d9049b1``, whose design files equal ``23b436e``'s, 01:04 to 02:28) passed:

::

    PASS  frozen       7 of 7 items passed, 526 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +95.6 ps at SS (limit +60.0)
    nwl_eco info  peak list, worst path into the list: +64.6 ps at SS

Its worst slew at SS is 0.296 ns at an input of the ECO's match logic
(``u_peak_list.u_match_1/_062_/A1``, limit 0.32 ns), its static drop 1.77% on ``VDD`` and
1.47% on ``VSS``, and the mutants 28 of 30 and 19 of 20 (survivors 12, 18 and 98). The
views of ``nwl_eco`` passed their checks against this run (``make
views-check-nwl_eco-lef``, ``-lib-ss``, ``-lib-ff``, ``-sdc-func``, ``-sdc-shift``).

With the renewed record, the release run of ``nwl`` was made again on the same clone, at
``3d18ec1`` (02:32 to 03:53), and passed:

::

    PASS  routing      6 of 6 items passed, 4820 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run: setup +38.8 ps, hold +11.4 ps at FF in both
modes with every endpoint at or above +10 ps (``make hold-margin``), the loop +89.5 ps and
the worst path into the list +62.7 ps (``make loop-slack``), a worst slew at SS of
0.240 ns (``_104684_/Y``), static drop 1.78% on ``VDD`` and 1.48% on ``VSS`` at 85.2 mW,
lines 99.1% and branches 97.7% covered, and mutants 28 of 30 and 19 of 20 (survivors 12,
18 and 98). Its views passed their checks against this run, and ``make views-check-bad``
failed as it must.

The release run of ``nwl_1100`` (``make signoff-release-nwl_1100`` on the same clone at
``f31877e``, whose design files equal ``23b436e``'s, 04:13 to 05:44, 10 cores) passed:

::

    PASS  frozen       4 of 4 items passed, 474 s
    PASS  ir           2 of 2 items passed, 4772 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

    nwl_1100 hold margin: every endpoint at or above +10.0 ps
    nwl_1100 pass  peak list loop: +106.2 ps at SS (limit +60.0)
    nwl_1100 info  peak list, worst path into the list: +47.3 ps at SS

Its figures equal those of its record: setup +33.2 ps at 909 ps
(``u_correlator.reference_re_q[68]`` to ``group_re_q[2][0][11]``), hold +11.9 ps at FF in
both modes at a scan link (``u_capture.g_bank[6].data_q[3]``), the loop +106.2 ps, a worst
slew at SS of 0.226 ns (``_122979_/Y``), static drop 1.93% on ``VDD`` and 1.60% on
``VSS`` at 91.61 mW, a clock slew of 27.6 ps at TT and a port skew of 13.9 ps at SS, lines
99.1% and branches 97.7% covered, and mutants 28 of 30 and 19 of 20 (survivors 12, 18 and
98). Its views passed ``make views-check-nwl_1100-lef``, ``-lib-ss`` (337 checks, 0
misses), ``-lib-ff`` (337 checks, 0 misses), ``-sdc-func`` and ``-sdc-shift`` against this
run, and ``make worst-paths REV=nwl_1100`` on this run gives the same tables as on the
record (``runs/worst_paths_nwl_1100.txt``).

5 Own checks and bad cases
==========================

``make own-checks-REV`` passed on all three layouts (feed points, port buffers, scan shift
with 36 checks, the four-state reset run, the targets with 0 misses, and for ``nwl_eco``
the frozen macros and grid, the proof of the ECO netlist against the patched RTL, which
ended ``EQUIVALENT``, its benches and the directed window case). Every bad case of these
checks failed as it must on all three layouts, as did ``check-floorplan-bad``,
``frozen-check-bad``, ``mutant-lockstep-bad`` and ``unit-cells-bad``.

The bad case of the directed window case could not run at first: its pin
(``u_match_9/_080_`` B1) is on another net in the new ECO netlist. Of 80 single ties tried
on the 40 window pins of ``u_match_9`` (each low and high), the case catches 10, all but
one of them ties low. The first, ``_068_`` A1 on ``eco_window_32_Y`` tied low, is the new
edit (commit ``3d18ec1``); it fails at result word 61.

The test command, ``.ci/run`` (``make ci``), passed on a clean clone of commit
``7863676`` with an empty ``HOME``: 11 passed, 0 failed, in 656 s.

6 Not checked
=============

- The new cases ran in the project's simulator and, through sign-off's bench, in Verilator;
  the equal echo check of the model stays a listed miss (section 2).
- A replay of the PSS and SSS windows with the measured turn, which could recover more of
  the equal echo cases, was not tried, since it changes the replay cycles of interface
  5.3.
