=========================================================
Run 019: SSS trials against an equal echo, and CFO range
=========================================================

This run measured two things with the model and laid out one RTL change. The search's CFO
range in specification 10 was measured again, for a root-0 cell whose PSS lies on an odd
capture sample. The bias of ``phi`` under an equal second path was measured by root and
delay. A replay of the PSS and SSS windows for six SSS trials was built on branch
``sss-trials`` (commit ``8991e0e``) and laid out in all three revisions. It decides
cells that a single decision at ``phi`` loses, but it lengthens the replay cycles ``R``
of interface 5.3. The testbench's record timing table gives the old ``R``, and sign-off's
``lock`` check holds the testbench file unchanged, so the trials cannot pass sign-off
and are not on ``main``. Times are in ps, setup at SS and hold at FF.

1 CFO range of the search
=========================

``scripts/cfo_rank_study.py`` draws one root-0 cell, one path 32 dB above the noise, in
1 kHz bands from 7 to 22 kHz, with QPSK data on the other resource elements in half of
the captures (``runs/019_cfo_rank_study.txt``, 43 minutes at 4 processes). With the PSS
on an odd sample the cell lost first place to an ambiguity peak of its own root:

==============  ==========  ==============  =========================================
Band, kHz       Captures    Cell behind     Peak that outranked it, lags from the cell
==============  ==========  ==============  =========================================
7 to 10         6,000       0
10 to 11        2,000       4               -50
11 to 12        2,000       8               -50
12 to 13        2,000       19              -50 (14), -26 (3), +51 (2)
13 to 14        2,000       99              mostly -26 and -50
16 to 17        400         279             mostly -26
18 to 22        400 each    400 each        -26, +27, -50
==============  ==========  ==============  =========================================

The first loss came at 10,306 Hz. With the PSS on an even sample no loss came below
18 kHz. Specification 10 said the search ranks a single cell first up to 13 kHz, from run
017's 1,440 captures of all roots at whole kHz, of which few were root 0 on an odd
sample. It now gives 9 kHz and the rates above. The model's example of cell 384 at
11,870 Hz (PSS at sample 9,079) ranks the peak 50 lags before the cell first, as the
first line of the output shows.

2 Bias of phi under an equal second path
========================================

``scripts/phi_bias_study.py`` (``runs/019_phi_bias.txt``, 70 s) replays the CFO window of
9 cells, 3 of each root, with a second path of 0 dB at 1 to 40 samples in 24 echo
phases. The largest error of ``phi`` is 11.2 kHz for roots 1 and 2, at 20 samples, and
above 6 kHz from 18 to 21 samples. For root 0 it stays within 2.1 kHz at every delay.
Specification 10 gave 8.6 kHz, from the cells of run 017.

3 SSS trials
============

Cause. Past a residual of about 6 kHz the energy of each SSS bin spreads into its
neighbours, and a single SSS decision at ``phi`` can lose the cell or name another one.
A second replay at the measured turn alone does not reach a residual of 11 kHz, since the
turn over 274 samples aliases past 7 kHz.

Change. Trials 0 to 4 replay the PSS and SSS windows at ``phi``, ``phi +- 6144`` and
``phi +- 12288`` (0, +-5.6 and +-11.2 kHz), each with its decision and ``phi_crs``. Trial
5 replays them at the ``phi_crs`` of the first trial with the highest metric, and its
decision and ``phi_crs`` are the candidate's. Each trial takes 883 cycles, so ``R``
becomes 5,538 without a valid decision and 7,323 with one (7,325 for root 2). The search,
its 29,199 cycles and the record's ``phi`` are unchanged. Three trials at 0 and +-5.6 kHz
were tried first in the model. They left 2 of 420 captures of the equal echo check lost,
both of a root-1 cell whose ``phi`` was 11 kHz off, and the fourth and fifth trials were
added for them.

Model figures, single decision (``main``) against the trials (``sss-trials``):

=================================================  ===============  ===============
Check (model, no noise)                            One decision     Six trials
=================================================  ===============  ===============
equal echo check, 7 cells of all roots, 0 dB at    367 of 420       420 of 420
18 to 22 samples, 12 echo phases each
8 cells, 0 dB at 1 to 53 samples, 12 phases        45 of 5,088      1 of 5,088 lost
(``scripts/echo_study.py``)                        lost (run 017)   (at 35 samples)
cell 68, equal paths at 0 and 20 samples           10 of 12         12 of 12
noise candidates decided valid                     0.085%           0.156%
(``scripts/noise_study.py``, 200,000)              (run 017)
=================================================  ===============  ===============

The trials raise the noise figure because trial 5 starts from the phase at which the
noise gave its best metric. The ``echo_path`` case of the branch adds cell 167 with two
equal paths at 0 and 20 samples. On the RTL of ``main`` its first-path candidate fails:

::

    BENCH FAIL: results: result word 2 is 0116a000b00030000, expected 011f900a700370000

The RTL leaves the candidate undecided (metric 42, cell 11), where the trials decide cell
167 at metric 57. On the branch's RTL all 12 bench runs pass, with the record timing
table set to the new ``R``.

4 Layouts and sign-off of the branch
====================================

The three revisions were laid out from commit ``8991e0e`` on a clean clone with an empty
build folder, ``nwl`` and ``nwl_1100`` side by side, in 11 minutes with the ECO stage.
The sign-off run of ``nwl`` (16:28 to 17:59, 10 cores, not a release run) failed only
``lock`` and ``record``:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 9 locked files are missing or changed: tb/nwl_tb.sv
    FAIL  record       15 of 18 items passed, 0 s
            fail bench_search_end_ns: 1.5047e+05, recorded as 79832 (within 1.6e+03)
            fail excepted_endpoints: 2330, recorded as 2248 (within 0.02)
            fail power_mw: 87.994, recorded as 85.205 (within 1.7)
    SIGNOFF FAIL nwl (not signed off): 27 passed; failed: lock, record; not applicable:
    frozen, antenna, rebuilt, levels, faults
    nwl hold margin: every endpoint at or above +10.0 ps
    nwl pass  peak list loop: +89.9 ps at SS (limit +60.0)

A row for ``lock`` in ``tb/pending`` is refused by sign-off (``the lock can't be left
open``). The record moves as expected: the workload's results end later by the trials'
cycles, the new registers add excepted endpoints, and the longer replay raises the power
of the workload. Its figures, with release 1.3's:

===============================  ==================  ==================
Figure (sign-off, ``nwl``)       release 1.3         ``sss-trials``
===============================  ==================  ==================
setup at SS, worst               +38.8               +40.5
hold at FF, worst (both modes)   +11.4               +12.0
peak list loop at SS             +89.5               +89.9
synthesized cells                92,622              92,634
wire, um                         637,522             632,200
power, mW                        85.205              87.994
static drop VDD                  1.78%               1.79%
lines / branches covered         99.1% / 97.7%       99.1% / 97.6%
mutants, all / control           93.3% / 95.0%       93.3% / 95.0%
===============================  ==================  ==================

The sign-off run of ``nwl_eco`` (18:21 to 19:43, 10 cores) failed in the same way. Its
first attempt also failed ``frozen``, because the except list named the cells of release
1.3's ECO stage. The list was copied again from the rows of ``build/eco/eco_cells.rpt``
that remove or move a cell (63 removed, 5 moved, branch commit ``075dedc``), and the run
was made again:

::

    PASS  frozen       7 of 7 items passed, 435 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       14 of 19 items passed, 0 s
            fail bench_search_end_ns: 1.4869e+05, recorded as 78047 (within 1.56e+03)
            fail eco_cells: 58, recorded as 65 (within 1.3)
            fail excepted_endpoints: 2330, recorded as 2248 (within 0.02)
            fail power_mw: 87.973, recorded as 85.1 (within 1.7)
    SIGNOFF FAIL nwl_eco (not signed off): 28 passed; failed: lock, record; not applicable:
    antenna, rebuilt, levels, faults
    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +114.7 ps at SS (limit +60.0)

Its setup (+40.5), hold (+12.0), coverage and mutant figures equal those of ``nwl``. It
has 58 ECO cells (53 added and 5 moved, against 400 allowed), a wire length of 633,697 um
and 87.97 mW. Sign-off counts 95,817 synthesized cells for the patched RTL against 92,812
in release 1.3, which this run did not explain. The layout of ``nwl_1100`` reached setup
+42.5 at 909 ps, hold +13.1 and loop +172.4 in the layout tool. It had no sign-off run
in this session. ``make own-checks`` passed on all three layouts of the branch:

- feed points and port buffers
- scan shift, 36 checks
- the four-state reset runs
- the targets, with 0 misses
- for ``nwl_eco``, the frozen macros and grid with 0 misses, the proof of the ECO netlist,
  its benches and the directed window case

5 Not checked
=============

- ``scripts/model_ranges.py`` on the trials' model (``runs/019_model_ranges.txt`` on the
  branch, 93 minutes at 2 processes) leaves out no case at 18 to 22 samples, where run 017
  left out 102. The branch's specification 14.3 takes its table, which keeps the first
  path in place up to 26 samples at 0 dB.
- The branch's layouts have no release run, ``nwl_1100`` has no sign-off run, and the
  branch's ``runs/signoff.csv`` was not renewed.
- The 49 cases at 4 to 6 samples that ``scripts/model_ranges.py`` leaves out on the branch
  (no entry within two lags of the first path) were traced only to the list holding the
  cell 3 lags later, at the second path. Their replay at that lag was not checked.
- Run 019 covers root 0 only from 7 to 13 kHz, where run 017 covers all roots at whole
  kHz. Specification 10 gives 9 kHz as the bound, below the first loss seen at 10,306 Hz,
  since 2,000 captures at 9 to 10 kHz cannot rule out a rare loss there.
