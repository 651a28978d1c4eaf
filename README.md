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

*Routed layout of the base `nwl` in release 1.3 (commit `23b436e`), drawn by `flow/routed_picture.tcl` in `make gds`; the grade's is `doc/images/routed_1100.png`.*

**Status: release 1.3 mends four faults of the RTL in every revision
([doc/release_notes.rst](doc/release_notes.rst)).** The SSS detector cuts the SSS bits in
four lanes (0, +90, -90 and 180 degrees) and measures the turn of the SSS symbol from
exact lane sums, so the CRS windows are derotated with the corrected `phi_crs` at every
signal level and an echo that biases the CFO estimate no longer puts a false path into the
delay profile (specification 13 and 14.2). The ring's take gate no longer reloads the
status snapshot during a core reset (specification 17). All three revisions, `nwl`,
`nwl_eco` and the 1.1 GHz grade `nwl_1100`, were laid out once from the RTL that mends all
four, by the same flow (run 017).

Sign-off verdicts of the layouts of commit `23b436e`, on a clean clone (run 017, section 4):

```
SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (02:32 to 03:53, record 18 of 18)
SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (01:04 to 02:28, record 19 of 19)
SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults (04:13 to 05:44, record 18 of 18)
```

`make -j2 signoff` then made the whole release again as one command, on a clean clone of
commit `2f49d38` (whose design files equal `23b436e`'s) with an empty build folder: the
three layouts with the same stage figures, the own checks, the three release runs with
the same figures as run 017's, and the views' checks, in 276 minutes (run 018):

```
SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (07:15 to 08:28, record 18 of 18)
SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (08:33 to 09:49, record 19 of 19)
SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults (09:54 to 11:13, record 18 of 18)
```

The records of all three revisions were renewed on the new layouts, since the wire length
grew by 2.1 to 2.9%. No ECO or metal-change script was retired by the new layouts: the
mends came in by a new layout of each revision, and the ECO script of `nwl_eco` runs as
before.

## Targets and results

The table gives each target of the specification with the figure measured for each
revision of release 1.3. Every figure comes from run 017
([runs/017](runs/017_sss_turn_and_lanes.rst)) on the layouts of commit `23b436e`: the
release runs of the three revisions, with `make own-checks`
and `make loop-slack`/`make hold-margin` on sign-off's reports. Figures that involve the
memories rest on their typical-only views with a 10% derate and are estimates.

| Target | Specification | `nwl` | `nwl_eco` | `nwl_1100` (1.1 GHz grade) |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off slack +38.8 ps, both modes, every corner (layout tool +32.0 ps) | +38.8 ps (layout tool +32.0 ps) | 1.1 GHz (909 ps, the grade's limits): sign-off slack +33.2 ps, both modes, every corner (layout tool +25.0 ps) |
| Hold at FF | 8 ps uncertainty; the block's own margin of 10 ps (specification 20.3) | sign-off slack +11.4 ps in both modes, 0 endpoints under 10 ps (`make hold-margin`) | +11.4 ps in both modes, 0 under 10 ps | +11.9 ps in both modes, 0 under 10 ps |
| Peak list update loop at SS | >= 60 ps after routing (specification 8.3) | +89.5 ps from sign-off's parasitics (`make loop-slack`), layout tool +68.9 ps; worst path into the list +62.7 ps (needs only positive slack) | +95.6 ps, layout tool +75.7 ps; worst path into the list +64.6 ps | +106.2 ps at 909 ps (layout tool +86.8 ps); worst path into the list +47.3 ps |
| Three-root search of one half-frame | <= 30,000 cycles | 29,199 cycles | 29,199 cycles | 29,199 cycles |
| Synthesized cells | planned at about 50,000, corrected with one root lane, by unit in specification section 24 (ceiling 100,000) | 92,622 (sign-off's count); 89,194 at RTL freeze, 80,489 at the first synthesis (run 001); nothing padded or cut | 92,812 (sign-off's count of the patched RTL's synthesis) | 94,294 (sign-off's count, ceiling 190,000) |
| ECO size | <= 400 cells added plus moved | | 59 added (63 spares used) and 6 moved: 65; 63 removed (sign-off goal `eco_cells`, release run) | |
| Frozen items | ports, pins and order, outline, clock tree, macros, supply grid | | unchanged: sign-off's `frozen` check (placement too, but for the 63 removed and 6 moved cells) and `make frozen-check` (15 macros, every `VDD` and `VSS` wire and via) | ports, pins, pin order and outline of `nwl`: sign-off's `frozen` check passed (release run); macros and supply grid built by the same scripts |
| Equivalence | netlist equal to the RTL | sign-off `equiv` and `rtl` passed | sign-off `equiv` and `rtl` passed; `make eco-equiv` proves the ECO netlist equal to the patched RTL | sign-off `equiv` and `rtl` passed |
| Starting utilization | 54% | 54.1% (frozen outline, scan flops counted; `make check-targets`) | same floorplan | 54.2% |
| Outline | near 3:2, long edge north; die at most 97,828 um2 | core 376.272 x 252.720 um, die 380.592 x 257.040 um (1.481), 97,827 um2 | the same (frozen) | the same as `nwl`, 97,827 um2 |
| SLVT share | <= 28% of cells | 2.9% routed (`make check-targets`) | 2.9% routed | 4.9% routed |
| Signal layers | M1 to M7 | M2 to M7 used, 637,522 um, sign-off routing check passed | M2 to M7, 639,058 um, passed | M2 to M7, 645,817 um, passed |
| Flat timing across the hierarchy | setup and hold flat | the block has one level and no hardened block inside, so sign-off's timing is already flat | the same | the same |
| Static IR drop per rail | <= 3% | VDD 1.78%, VSS 1.48% at 85.21 mW (sign-off `ir`, release run) | VDD 1.77%, VSS 1.47% at 85.10 mW (release run) | VDD 1.93%, VSS 1.60% at 91.61 mW (release run) |
| DRC and LVS | no class beyond a stock block's | 0 DRC violations, LVS passed | 0 DRC violations, LVS passed | 0 DRC violations, LVS passed |
| Clock skew and insertion (clk) | reported | sign-off `clocks` passed (release run); `make check-targets` 280.0 to 357.4 ps at SS, 77.4 ps at the registers | sign-off `clocks` passed (release run); `make check-targets` 280.0 to 357.3 ps, 77.4 ps | sign-off `clocks` passed (release run); `make check-targets` 251.5 to 334.2 ps at SS, 82.7 ps |
| Testbench | coverage and mutants at 90% | lines 99.1%, branches 97.7%; mutants 28 of 30 and 19 of 20 (survivors 12, 18, 98) | on the patched RTL: lines 99.1%, branches 97.7%; mutants 28 of 30 and 19 of 20 (release run) | the RTL of `nwl`: lines 99.1%, branches 97.7%; mutants 28 of 30 and 19 of 20 (release run) |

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
- A second path as strong as the first at 17 to 23 samples moves `phi` by up to about
  11 kHz for roots 1 and 2 (`scripts/phi_bias_study.py`, run 019), and past a residual of
  about 6 kHz the energy of each SSS bin spreads into its neighbours, so the cell can
  still lose its identity or, near the threshold, be decided as another cell. With the
  model, 8 cells with a second path of 0 dB at 1 to 53 samples in 12 echo phases lose it
  in 45 of 5,088 cases, 41 of them at 18 to 21 samples (62 with three lanes;
  `scripts/echo_study.py`, run 017), and `model/test_model.py` lists its equal echo check
  as a miss (93 of 108 cases kept). Through the search, with the PSS on an odd capture sample, a second path of 0 dB at 4 to
  6 or 18 to 22 samples loses up to 30 of 96 decisions at one delay
  (`scripts/model_ranges.py`, run 017). The fourth lane also lifts the share of noise
  candidates decided valid from 0.065% to 0.085% (`scripts/noise_study.py`, run 017).
  Branch `sss-trials` replays the PSS and SSS windows for six SSS trials (at `phi`, at
  `phi` +- 5.6 and +- 11.2 kHz, then at the best trial's `phi_crs`). Its model decides all
  420 captures of its equal echo check, where this model keeps 367, and loses 1 of the
  5,088 cases above. It lengthens `R` of interface 5.3 to 5,538 and 7,323 cycles, while
  the testbench's record timing table gives 1,123 and 2,908 and sign-off's `lock` check
  holds the testbench file unchanged. So the trials cannot pass sign-off and are not on
  `main`. Their layout of `nwl` passes every check but `lock` and `record`, whose figures
  move with the longer replay (run 019).
- Paths through the memories rest on typical-only views with a 10% derate, so their slack
  is an estimate.
- The hold stage aims at 13 ps, and 17 ps at the memories' pins, from differences between
  its timing and sign-off's measured on one layout (run 013). On the layouts of release 1.3
  the worst hold endpoint at sign-off of `nwl` and `nwl_eco` is a memory data pin at
  +11.4 ps, and that of `nwl_1100` a scan link at +11.9 ps, so the margin over the block's
  10 ps is thin there (run 017).
- The ECO edit script's own check is a guard, not a proof: the proofs above decide. The
  top-level testbench passed gate simulation of run 008's wrong ECO netlist (runs/009).
  The directed window case (`make eco-window-gatesim`, run 011) fails on that netlist and
  passes on the shipped one, but reaches only part of the window tests: 5 of the 42 single
  ties at entry 9's test, and neither the high bound nor the new metric's same-root term,
  which a search with one root lane almost never decides. On the ECO netlist of release
  1.3 it catches 10 of 80 single ties tried on entry 9's 40 window pins, each low and high
  (run 017, section 5).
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
| `make ci` | the test command: model checks, the peak list unit bench, `signoff run --only lock,design,bench,coverage,mutants` of `nwl`, `--only lock,design,bench` of `nwl_eco` on its patched RTL and of `nwl_1100` on its design description, the flow of `nwl` and of `nwl_1100` through placement with the floorplan check, equivalence of the placed netlist, `signoff run --early` of both; its last line counts passes and failures. From a clean clone of commit `596df28` with an empty `HOME` it took 648 s, 11 passed, 0 failed (run 019) |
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
