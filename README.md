# Caura-NWL network-listen engine

Caura-NWL is the LTE network-listen cell search and timing engine of a small-cell
synchronization chip. It captures 10.7 ms of front-end samples into ten SRAM banks,
searches one half-frame for the PSS of all three roots, keeps the 16 strongest peaks in a
sorted list, and replays each candidate through a CFO derotator and a shared 256-point FFT
to decide the cell identity (SSS) and measure the delay profile (CRS ports 0 and 1). This
repository takes the block `nwl` from SystemVerilog RTL to GDS in ASAP7 at 1.0 GHz, in two
revisions: the base `nwl`, frozen at RTL freeze (specification section 23), and `nwl_eco`,
whose peak list merges only peaks of the same root within four lags (specification
section 18). The ECO is a script on a copy of the routed base, with its RTL change as a
patch (`eco/nwl_eco.patch`).

![Routed layout](doc/images/routed.png)

*Routed layout of the base `nwl` in release 1.4 (the RTL of commit `9661b08`), drawn by `flow/routed_picture.tcl` in `make gds`; the grade's is `doc/images/routed_1100.png`.*

**Status: release 1.4 decides the cell identity in six SSS trials in every revision
([doc/release_notes.rst](doc/release_notes.rst)).** The PSS and SSS windows of each
candidate are replayed for SSS decisions at `phi`, at `phi` +-5.6 and +-11.2 kHz, and then
at the residual that the best of those trials measured, so a second path as strong as the
first near 20 samples, which biases `phi` by up to about 11 kHz, no longer loses the cell
or decides another one (specification 13). Each candidate's replay takes 4,415 cycles
more (interface 5.3). All three revisions, `nwl`, `nwl_eco` and the 1.1 GHz grade
`nwl_1100`, were laid out once from the mended RTL by the same flow (run 020,
[runs/020](runs/020_sss_trials.rst)).

Sign-off verdicts of the release runs on the layouts of the RTL of commit `9661b08` (run
020, section 6):

```
SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (02:44 to 03:57, record 18 of 18)
SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (04:03 to 05:25, record 19 of 19)
```

`nwl_1100` was laid out and its records, own checks and views were renewed, but it had no
release run in release 1.4, so its sign-off stays open: sign-off runs of some of its
checks passed (`slack`, `clocks`, `electrical`, `bench`, `exceptions`, `power`, `routing`,
`size`, `equiv`, `structure`, `crossings`; none of them a release run), and `drc`, `lvs`,
`ir`, `rtl`, `frozen` and the rest were not run on its new layout. Its last signed-off layout is that of release
1.3, of commit `23b436e` (runs 017 and 018). The first release run of `nwl` failed
`record` alone, on the wire length of the new layout, which was then recorded.

The records were renewed only in the figures that the trials move (run 020, section 5).
No ECO or metal-change script was retired by the new layouts: the mend came in by a new
layout of each revision, and the ECO script of `nwl_eco` runs as before.

## Targets and results

The table gives each target of the specification with the figure measured for each
revision of release 1.4. Every figure comes from run 020
([runs/020](runs/020_sss_trials.rst)) on the layouts of the RTL of commit `9661b08`: the
release runs of `nwl` and `nwl_eco`, with `make own-checks` and `make loop-slack`/`make
hold-margin` on sign-off's reports. `nwl_1100` had no release run in release 1.4; its
figures come from sign-off runs of some checks (`--only`), which are named. Figures that
involve the memories rest on their typical-only views with a 10% derate and are
estimates.

| Target | Specification | `nwl` | `nwl_eco` | `nwl_1100` (1.1 GHz grade) |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off slack +37.7 ps, both modes, every corner (layout tool +24.4 ps) | +37.7 ps (layout tool +23.8 ps) | 1.1 GHz (909 ps, the grade's limits): sign-off slack +36.1 ps, both modes, every corner (`signoff run --only slack,clocks,electrical`, not a release run) (layout tool +34.3 ps) |
| Hold at FF | 8 ps uncertainty; the block's own margin of 10 ps (specification 20.3) | sign-off slack +12.1 ps in both modes, 0 endpoints under 10 ps (`make hold-margin`) | +12.1 ps in both modes, 0 under 10 ps | +11.2 ps in both modes, 0 under 10 ps (`make hold-margin` on that run) |
| Peak list update loop at SS | >= 60 ps after routing (specification 8.3) | +91.8 ps from sign-off's parasitics (`make loop-slack`), layout tool +71.9 ps; worst path into the list +53.6 ps (needs only positive slack) | +101.7 ps; worst path into the list +41.1 ps, layout tool +80.3 ps | +96.5 ps (`make loop-slack` on that run); worst path into the list +65.8 ps (layout tool +83.8 ps) |
| Three-root search of one half-frame | <= 30,000 cycles | 29,199 cycles | 29,199 cycles | 29,199 cycles (sign-off `bench`, record run) |
| Synthesized cells | planned at about 50,000, corrected with one root lane, by unit in specification section 24 (ceiling 100,000) | 93,131 (sign-off's count); 89,194 at RTL freeze, 80,489 at the first synthesis (run 001); nothing padded or cut | 96,108 (sign-off's count of the patched RTL's synthesis) | 96,092 (sign-off `size`, ceiling 190,000) |
| ECO size | <= 400 cells added plus moved | | 57 added (68 spares used) and 7 moved: 64; 62 removed (sign-off goal `eco_cells`) | |
| Frozen items | ports, pins and order, outline, clock tree, macros, supply grid | | unchanged: sign-off's `frozen` check (placement too, but for the 62 removed and 7 moved cells) and `make frozen-check` (15 macros, every `VDD` and `VSS` wire and via) | macros and supply grid built by the same scripts; ports, pins, pin order and outline against `nwl`: not judged in release 1.4 (no release run) |
| Equivalence | netlist equal to the RTL | sign-off `equiv` and `rtl` passed | sign-off `equiv` and `rtl` passed; `make eco-equiv` proves the ECO netlist equal to the patched RTL | sign-off `equiv` passed (an `--only` run); `rtl` not run in release 1.4 |
| Starting utilization | 54% | 54.1% (frozen outline, scan flops counted; `make check-targets`) | same floorplan | 54.4% |
| Outline | near 3:2, long edge north; die at most 97,828 um2 | core 376.272 x 252.720 um, die 380.592 x 257.040 um (1.481), 97,827 um2 | the same (frozen) | the same as `nwl`, 97,827 um2 |
| SLVT share | <= 28% of cells | 3.5% routed (`make check-targets`) | 3.5% routed | 4.4% routed |
| Signal layers | M1 to M7 | M2 to M7 used, 618,565 um, sign-off routing check passed | M2 to M7, 620,345 um, passed (record run) | M2 to M7, 650,458 um, passed (record run) |
| Flat timing across the hierarchy | setup and hold flat | the block has one level and no hardened block inside, so sign-off's timing is already flat | the same | the same |
| Static IR drop per rail | <= 3% | VDD 1.79%, VSS 1.54% at 88.10 mW (sign-off `ir`) | VDD 1.79%, VSS 1.53% at 88.08 mW (release run) | not run in release 1.4; 95.00 mW (sign-off `power`, record run) |
| DRC and LVS | no class beyond a stock block's | 0 DRC violations, LVS passed | 0 DRC violations, LVS passed | not run in release 1.4 |
| Clock skew and insertion (clk) | reported | sign-off `clocks` passed; `make check-targets` 259.7 to 351.8 ps at SS, 92.1 ps at the registers | sign-off `clocks` passed (release run); `make check-targets` 260.0 to 352.1 ps, 92.1 ps | sign-off `clocks` and `electrical` passed (the `--only` run); `make check-targets` 286.2 to 377.7 ps at SS, 91.5 ps |
| Testbench | coverage and mutants at 90% | lines 99.1%, branches 97.7%; mutants 28 of 30 and 19 of 20 (survivors 12, 18, 98) | on the patched RTL: lines 99.1%, branches 97.7%; mutants 28 of 30 and 19 of 20 (release run) | the RTL of `nwl`; bench passed (record run) |

## Open items and known weaknesses

- Three mutants survive, within the bars: 12, 18 and 98 change no port in any run. No
  proof has shown them equivalent: the whole-block proof from reset was undecided for 12
  after 2,046 s, and the unit proof (`make mutant-proofs`) gave no answer for 12 and 98 in
  2,400 s each and cannot answer 18, whose halfband outputs do differ. Mutant 18's
  difference is traced to every reader in the RTL, and `make mutant-lockstep` finds no
  difference at any port on the 12 bench runs, which is evidence and not a proof
  ([doc/verification.rst](doc/verification.rst), section 3). Mutant 107 is caught since
  the interface states the record timing (section 5.3).
- A sign-off run holds up to 23 GB and takes from about 85 minutes (runs 014 to 017) to
  about three hours (on an earlier machine), so the runs of a release go one after the
  other. `make -j2 signoff`, with its three release runs, took 276 minutes from an empty
  build folder (run 018).
- The SSS trials raise the share of noise candidates decided valid from 0.085% to 0.157%
  (314 of 200,000 with the model, `scripts/noise_study.py`, run 020), because the last
  trial starts from the offset at which the noise scored best. Such a candidate carries an
  SSS metric of 50 to 55, where the cells of the test cases score 53 to 62.
- With the model, a second path of 0 dB still loses the identity in 1 of 5,088 cases at 1
  to 53 samples (at 35 samples, `scripts/echo_study.py`, run 020), and 49 of the 576 cases at 4
  to 6 samples give no profile through the search, for want of the cell's entry or of a
  valid decision (`scripts/model_ranges.py`, run 020); neither is traced to its cause.
- Paths through the memories rest on typical-only views with a 10% derate, so their slack
  is an estimate.
- The hold stage aims at 13 ps, and 17 ps at the memories' pins, from differences between
  its timing and sign-off's measured on one layout (run 013). On the layouts of release 1.4
  the worst hold endpoint at sign-off of `nwl` is a scan link at +12.1 ps
  (`u_sss.estimate_q[34][18]`), as is that of `nwl_eco`, and that of `nwl_1100` a scan link at +11.2 ps (an `--only` run), so the margin over the block's 10 ps is thin
  there (run 020).
- The ECO edit script's own check is a guard, not a proof: the proofs above decide. The
  top-level testbench passed gate simulation of run 008's wrong ECO netlist (runs/009).
  The directed window case (`make eco-window-gatesim`, run 011) fails on that netlist and
  passes on the shipped one, but reaches only part of the window tests: 5 of the 42 single
  ties at entry 9's test, and neither the high bound nor the new metric's same-root term,
  which a search with one root lane almost never decides. On the ECO netlist of release
  1.3 it caught 10 of 80 single ties tried on entry 9's 40 window pins, each low and high
  (run 017, section 5). On that of release 1.4 its bad edit had to move: the old pin's tie
  passes the case, and the first pin tried on the same window bit (`_065_` A1, tied low)
  fails it at word 61 (run 020); no wider sweep of ties was made.
- Sign-off's `rtl` check rests the CFO CORDIC's compare points on random cycles, as its
  note says.

## What is needed

- `signoff`, the sign-off command of this machine; only its `SIGNOFF PASS` is signed off.
- The synthesis, layout, simulation and equivalence tools, named with their versions and
  the step each runs in [tools/README.rst](tools/README.rst).
- Python 3.11 with NumPy for the reference model, Verilator, OpenROAD and KLayout, and the
  ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building

| Command | Result |
|---|---|---|
| `make ci` | the test command: model checks, the peak list unit bench, `signoff run --only lock,design,bench,coverage,mutants` of `nwl`, `--only lock,design,bench` of `nwl_eco` on its patched RTL and of `nwl_1100` on its design description, the flow of `nwl` and of `nwl_1100` through placement with the floorplan check, equivalence of the placed netlist, `signoff run --early` of both; its last line counts passes and failures. From a clean clone of commit `2e6526a` with an empty `HOME` (`env HOME=/tmp/h21 bash .ci/run`) it took 783 s, 11 passed, 0 failed (run 020) |
| `make layout` | synthesized netlist, placed and routed database, the hold repair on the routed wires (`make hold`, `build/route/14_hold.*`), GDS and pictures of `nwl` under `build/` |
| `make GRADE=1100 layout`, `make grade-layout` | the same for the 1.1 GHz speed grade `nwl_1100`, with the settings of `flow/grade_1100.tcl`, under `build/grade_1100/`; `make grade-layout` also writes its design description |
| `make eco-layout` | the ECO revision: patched copies of `rtl/` and `tb/`, their synthesis, the edits (`eco/eco_cone.py`), the ECO stage on a copy of the routed base (`eco/eco.tcl`), its GDS and design description under `build/eco/` |
| `make views` | hand-off views of every revision under `build/views/REV/` ([doc/integration.rst](doc/integration.rst), section 11) |
| `make signoff` | everything above from the committed files, the own checks of every revision, then a release run of `nwl`, `nwl_eco` and `nwl_1100` one after the other (`--release`, which compares each with its record committed in `runs/signoff.csv`), each into `build/signoff/REV` and followed by the checks that read its reports (the peak list loop, `loop-slack`, and the block's hold margin, `hold-margin`); the views are checked last (`views-check`). Each run takes 75 minutes to three hours, by machine, and holds up to 23 GB, so two never run side by side on a 47 GB machine. The steps run one at a time as `make signoff-release-REV` after `make own-checks views`. A record, `make signoff-record-REV` (`--record`), writes a revision's figures into `runs/signoff.csv` again, and is made only after a change that moves them. `SIGNOFF_STEPS` picks steps for `make signoff` (such as `record-nwl_1100`), and `make signoff-run-REV SIGNOFF_ARGS=...` runs one with other arguments |
| `make own-checks` | for each revision (`REV=nwl`, `REV=nwl_eco`, `REV=nwl_1100`): feed points against the routed straps (`feed-points-check`), a buffer on every switching port (`check-port-buffers`), scan shift through every chain with the scan enable's timing rule (`scan-flush`), the four-state reset run (`xcheck`), the targets that sign-off does not measure (`check-targets`); for `nwl_eco` also its macros and supply grid against the base (`frozen-check`), its proof against the patched RTL (`eco-equiv`) and its benches (`eco-bench`). Each check has a `-bad` case that must fail |
| `make worst-paths`, `make loop-slack`, `make hold-margin` | worst endpoints by path group from sign-off's reports and a timing session on sign-off's parasitics, the loop's setup slack at SS against 60 ps, and every hold endpoint at FF of both modes against the block's 10 ps (specification 20.3); `REV` picks the revision |
| `make ir-estimate` | the layout tool's own static drop estimate, a design aid for the grid |
| `make model` | the reference model's checks and the generated test cases |
| `make mutant-proofs`, `make mutant-proofs-bad` | the unit proofs of the surviving mutants 12, 18 and 98 (about 50 minutes; fails until a proof passes), and the two bad cases, which must end not equivalent ([doc/verification.rst](doc/verification.rst), section 3.3) |
| `make mutant-lockstep`, `make mutant-lockstep-bad` | mutant 18 beside the unchanged top on the 12 bench runs, which must show no difference at any port or in the traced state (about a minute and a half), and its bad case, mutant 107, which must fail with port differences ([doc/verification.rst](doc/verification.rst), section 3.3) |
| `make unit-cells` | synthesized cells and registers by unit, from a second synthesis of the RTL that keeps every module boundary, for the table of specification section 24.1 (`build/size/`) |

`build/` is created on first use; a link to a cache folder keeps it out of the checkout.
Stages rerun when the content of their inputs changes.

## Repository

| Path | Contents |
|---|---|---|
| `doc/` | specification, interface, peak list note, verification, design review, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` own SRAM models |
| `model/` | reference model and test case generator |
| `tb/` | top-level testbench, peak list unit bench, four-state reset bench |
| `tests/cases/` | generated test inputs and expected results (with ECO twins), mutant patches, and the checks' bad inputs |
| `tests/lockstep/` | the wrapper that runs a mutant beside the unchanged top |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages and settings, the grade files (`grade_1000.tcl`, `grade_1100.tcl`), hand-off view scripts |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | own checks and small utilities |
| `eco/` | the ECO patch, its edit script and stage |
| `signoff/` | sign-off configurations of `nwl`, `nwl_eco` and `nwl_1100`, their shared settings, locked limits |
| `runs/` | table of runs, sign-off records, worst paths by group, and a record of each run that decided something |
