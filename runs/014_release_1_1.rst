=================================
Run 014: release 1.1 sign-off
=================================

Release 1.1 is signed off step by step, with the make targets that ``make signoff`` runs
one after the other: the own checks and views, a record of each revision, then a release
run of each. Each sign-off run takes about three hours and up to 23 GB, so the four runs do
not fit in one working session, and this record grows as the steps are made. Every step
ran on the build of commit ``54c9cc0`` (hold stage, ECO on its base, record timing check);
the later commits change documents, records and make targets of the proofs only. Times
are in ps, setup at SS and hold at FF.

1 Build, own checks and views
=============================

``make layout eco-layout`` rebuilt both revisions from the clock tree on. The stages up to
detailed routing came out byte for byte as in run 012 (``13_route.def``), and the hold
stage and the ECO as in run 013:

::

    stage 14_hold setup_wns_ss_ps=33.9 hold_wns_ff_ps=13.1 loop_slack_ss_ps=99.7 cells=98054
        cells_added=211 cells_resized=6 nets_rerouted=431 router_violations=0
    stage 14_eco setup_wns_ss_ps=33.9 hold_wns_ff_ps=13.1 loop_slack_ss_ps=97.0 cells=98063
        cells_added=74 spares_used=50 cells_removed=65 cells_moved=2 router_violations=0

``make own-checks-nwl own-checks-nwl_eco`` passed every check on both revisions: feed
points on the routed straps, a buffer on every switching port, 17 of 17 chains shifting
through the new hold buffers on their links (36 checks each), the four-state reset run
(6 and 6), the targets (0 misses), and for ``nwl_eco`` its frozen macros and grid (15
macros, 103,363 ``VDD`` and 103,072 ``VSS`` wires and vias, 0 misses), its proof against
the patched RTL (``EQUIVALENT``), its benches and the directed window case. Each check's bad case, run on the 1.1 layouts, failed as it must
(``check-port-buffers-bad``, ``scan-flush-bad``, ``scan-flush-enable-bad``,
``xcheck-bad``, ``check-targets-bad``, ``feed-points-check-bad``, ``loop-slack-bad``,
``worst-paths-bad`` and ``hold-margin-bad`` on ``nwl``, ``frozen-check-bad`` on
``nwl_eco``). ``make views`` wrote the views of both revisions. ``.ci/run`` on a clean clone of commit ``7d7d91c``,
with an empty ``HOME``, passed its 8 steps in 782 s while the record of ``nwl`` shared the
machine, and on a clean clone of commit ``f46f4bc`` in 1,232 s while the record of
``nwl_eco`` and the bad cases shared it.

2 Record of ``nwl``
===================

``make signoff-record-nwl`` ran from 00:46 to 03:27:

::

    PASS  routing      6 of 6 items passed, 9551 s
    PASS  macros       19 of 19 items passed, 9562 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that read its reports passed:

::

    nwl pass  peak list loop: +119.0 ps at SS (limit +60.0), u_peak_list.lag_q[1][2]$_DFFE_PP_ -> u_peak_list.match_q[1]$_SDFF_PP0_/D
    nwl info  peak list, worst path into the list: +70.8 ps at SS
    nwl hold margin: every endpoint at or above +10.0 ps

The figures of ``nwl`` before and after the hold stage are given in the next table (release
1.0 from run 012, release 1.1 from this record).

===============================  ============  ============
Figure                           Release 1.0   Release 1.1
===============================  ============  ============
hold at FF, worst (both modes)   +3.5          +12.0
hold endpoints under 10 ps       18            0
setup at SS                      +41.3         +41.3
peak list loop at SS             +119.0        +119.0
cells added by the hold stage                  211, and 6 resized
placed cells                     97,843        98,054
cell area                        15,709.7 um2  15,725.4 um2
wire length                      636,651 um    636,794 um
power                            85.14 mW      85.15 mW
IR drop, ``VDD`` and ``VSS``     1.78%, 1.47%  1.78%, 1.47%
DRC violations                   0             0
clock spread, port skew          37.2, 22.2    37.2, 22.2
mutants, all and control logic   28/30, 18/20  28/30, 19/20
===============================  ============  ============

Hold at FF by path group, before and after:

=====================  ===========  ===========
Group                  Release 1.0  Release 1.1
=====================  ===========  ===========
ports                  +9.7         +15.2
bank reads and writes  +3.5         +12.7
macro inputs           +10.2        +13.7
peak list              +12.0        +14.0
FFT                    +9.0         +12.7
CFO                    +11.3        +13.2
CRS                    +11.1        +13.2
other                  +7.0         +12.0
=====================  ===========  ===========

The ten worst hold endpoints at FF after the repair (mode ``func``; ``shift`` is the same):

::

    +12.0  u_replay.replay_sample0_re[8]$_DFF_P_/QN -> u_halfband.g_component[0].odd_q[5]$_DFFE_PP_/SI
    +12.1  u_capture.g_bank[8].data_q[13]$_DFF_P_/QN -> u_capture.g_bank[8].data_q[15]$_DFF_P_/SI
    +12.1  u_host.g_entry[9].entry_q[8]$_DFF_P_/QN -> u_host.g_entry[8].entry_q[13]$_DFF_P_/SI
    +12.3  u_host.g_entry[4].entry_q[29]$_DFF_P_/QN -> u_host.g_entry[2].entry_q[1]$_DFF_P_/SI
    +12.4  u_host.load_word[11]$_DFF_P_/QN -> u_capture.write_word_q[0][11]$_DFF_P_/D
    +12.5  u_replay.word_q[6]$_DFF_P_/QN -> u_replay.valid_q[0]$_SDFF_PP0_/SI
    +12.5  u_capture.g_bank[4].ce_q$_SDFF_PP0_/QN -> u_capture.g_bank[4].address_q[10]$_DFF_P_/SI
    +12.6  u_host.g_entry[12].entry_q[19]$_DFF_P_/QN -> u_host.g_entry[3].entry_q[39]$_SDFF_PP0_/SI
    +12.6  u_capture.g_bank[9].ce_q$_SDFF_PP0_/QN -> u_replay.g_bank[9].data_q[6]$_DFF_P_/SI
    +12.7  u_correlator.line_diff_q[3][7]$_DFFE_PP_/QN -> u_correlator.line_diff_q[3][4]$_DFFE_PP_/SI

Nine of the ten are scan links, which sign-off also times in mode ``func``. The record
wrote 16 figures, four of them changed: hold slack 0.012006 ns, cell area 15,725.4 um2,
power 85.148 mW and wire length 636,794 um. ``runs/worst_paths_nwl.txt`` holds the full
table of worst endpoints by group.

3 Record of ``nwl_eco``
=======================

``make signoff-record-nwl_eco`` ran from 03:36 to 06:21, after the record of ``nwl``:

::

    PASS  frozen       7 of 7 items passed, 1054 s
    PASS  routing      6 of 6 items passed, 9622 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nwl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +116.5 ps at SS (limit +60.0), u_peak_list.lag_q[1][2]$_DFFE_PP_ -> u_peak_list.match_q[1]$_SDFF_PP0_/D
    nwl_eco info  peak list, worst path into the list: +56.9 ps at SS

``[frozen]`` now starts from the hold stage's database, and found 0 changes outside the 67
excepted cells. The goals held: 29,199 search cycles, a die of 97,827 um2 and
``eco_cells`` 76 of 400. The figures of ``nwl_eco`` before and after are given in the next
table (release 1.0 from run 012).

===============================  ============  ============
Figure                           Release 1.0   Release 1.1
===============================  ============  ============
hold at FF, worst (both modes)   +3.5          +12.0
setup at SS                      +41.3         +41.3
peak list loop at SS             +116.6        +116.5
worst path into the list         +56.6         +56.9
cells added by the ECO stage     74, 2 moved   74, 2 moved
placed cells                     97,852        98,063
cell area                        15,713.1 um2  15,728.8 um2
wire length                      638,266 um    638,411 um
power                            85.04 mW      85.04 mW
IR drop, ``VDD`` and ``VSS``     1.78%, 1.47%  1.78%, 1.47%
DRC violations                   0             0
mutants, all and control logic   28/30, 18/20  28/30, 19/20
===============================  ============  ============

Its worst hold by path group equals that of ``nwl`` but at the ports (+15.4 ps against
+15.2 ps), and its ten worst hold endpoints are those of ``nwl`` with the same slack. ``runs/worst_paths_nwl_eco.txt`` holds the full table.

``make views-check VIEWS_REVISIONS=nwl_eco`` then passed on its views against this record:
abstract 204 pins and 206 labels, Liberty SS 337 and FF 336 checks, SDC of both modes, 0
misses.

``make views-check VIEWS_REVISIONS=nwl`` then passed on the views of ``nwl`` against this
record:

::

    abstract build/views/nwl/nwl.lef: 204 signal pins, 162 north and 42 west expected, 206 GDS labels, 0 misses
    liberty build/views/nwl/nwl_ss.lib: 337 port checks against sign-off, 0 misses, limits clk 48.7 ps, ring_clk 31.5 ps
    liberty build/views/nwl/nwl_ff.lib: 336 port checks against sign-off, 0 misses, limits clk 31.1 ps, ring_clk 20.8 ps
    /work/main/build/views/nwl/nwl_func.sdc: read back with no unmatched object, worst slack within 2% of the block's own SDC
    /work/main/build/views/nwl/nwl_shift.sdc: read back with no unmatched object, worst slack within 2% of the block's own SDC

4 Release runs from a clean checkout
====================================

The release runs were made on a clean clone of commit ``642dda6``, with an empty build
folder on a newly installed machine, one make command a step as the README gives them.
The commits from ``54c9cc0`` to ``642dda6`` change documents, records and the make
targets of the proofs only, and the stages came out as in section 1.

``make layout eco-layout views`` ran from 11:23 to 11:34 and built synthesis, layout, hold
stage, GDS, the ECO and the views of both revisions. The stage figures equal those of
section 1:

::

    14_hold  setup_wns_ss_ps 33.9  hold_wns_ff_ps 13.1  loop_slack_ss_ps 99.7  cells 98054
             cells_added 211  cells_resized 6  nets_rerouted 431  router_violations 0
    14_eco   setup_wns_ss_ps 33.9  hold_wns_ff_ps 13.1  loop_slack_ss_ps 97.0  cells 98063
             window_slack_ss_ps 44.3  cells_added 74  cells_removed 65  cells_moved 2
             router_violations 0

``make signoff-release-nwl`` ran alone from 11:55 to 13:07 (72 minutes on this machine;
the records of section 2 and 3 took about three hours on the earlier one). Excerpt of its
log:

::

    PASS  drc          3 of 3 items passed, 1996 s
    PASS  ir           2 of 2 items passed, 3602 s
    PASS  macros       19 of 19 items passed, 3791 s
    PASS  routing      6 of 6 items passed, 4020 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    pass  hold at FF, mode func: 42074 endpoints, worst +12.0 ps at u_halfband.g_component[0].odd_q[5]$_DFFE_PP_/SI, 0 under +10.0 ps
    pass  hold at FF, mode shift: 42072 endpoints, worst +12.0 ps at u_halfband.g_component[0].odd_q[5]$_DFFE_PP_/SI, 0 under +10.0 ps
    nwl pass  peak list loop: +119.0 ps at SS (limit +60.0), u_peak_list.lag_q[1][2]$_DFFE_PP_ -> u_peak_list.match_q[1]$_SDFF_PP0_/D

Its 18 recorded figures are within 2% of the record of section 2, and the release bars
left nothing open. Setup +41.3 ps and hold +12.0 ps are those of the record.

``make own-checks`` ran from 14:13 to 14:38, beside the release run of ``nwl_eco``, and
passed every check of both revisions: feed points, port buffers, scan flush (36 passed
each), the four-state reset run (6 and 6), targets (0 misses), and for ``nwl_eco`` the
frozen macros and grid (0 misses), its proof against the patched RTL (``EQUIVALENT``), its
benches and the directed window case, each of whose bad netlists fails as it must.
The views checks of ``nwl`` then passed against its release run (abstract 204 pins and
206 labels, Liberty SS 337 and FF 336 port checks, SDC of both modes, 0 misses).

``make signoff-release-nwl_eco`` ran from 14:14 to 15:34, beside the own checks and the
views checks of ``nwl``. Excerpt of its log:

::

    PASS  frozen       7 of 7 items passed, 594 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  macros       19 of 19 items passed, 3531 s
    PASS  routing      6 of 6 items passed, 4486 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +116.5 ps at SS (limit +60.0), u_peak_list.lag_q[1][2]$_DFFE_PP_ -> u_peak_list.match_q[1]$_SDFF_PP0_/D
    nwl_eco info  peak list, worst path into the list: +56.9 ps at SS

Its 19 recorded figures are within 2% of the record of section 3: setup +41.3 ps, hold
+12.0 ps (0.012007 ns), ``eco_cells`` 76, 29,199 search cycles. The views checks of
``nwl_eco`` were not run again on this build; they passed against its record (section 3).

5 Not checked
=============

- The release runs compare with the records of sections 2 and 3, which were made on the
  working build of commit ``54c9cc0``, not on a clean checkout; the clean build's stages
  equal that build's figures, and the record check held to 2%.
- One ``make signoff`` with its default steps (two records and two releases, about five
  to twelve hours by machine) was not run as one command; its steps ran one at a time.
- The views checks of ``nwl_eco`` on the clean build (they passed on the records' build).
- Hold inside the chip's flat timing is not measured here: the 10 ps margin rests on the
  derivation of specification 20.3.
