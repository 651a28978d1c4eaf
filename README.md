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

*Routed layout of the base `nwl` (releases 1.1 and 1.2), drawn by `flow/routed_picture.tcl` in `make gds`; the grade's is in [runs/015](runs/015_speed_grade_1100.rst).*

**Status: release 1.2 adds the 1.1 GHz speed grade `nwl_1100`
([doc/release_notes.rst](doc/release_notes.rst)).** The grade is the base revision built
from the frozen RTL for a core clock of 909 ps, a drop-in for `nwl` with the same outline,
ports, pins and feed points (specification 26). Its record (run 015, commit `6197f33`)
ended `SIGNOFF PASS nwl_1100: 29 passed`, with setup +35.0 ps, hold +12.0 ps, the peak
list loop +96.8 ps and SLVT in 6.8% of the cells.
Its release run, on a clean checkout of commit `ba3d4b4` against that record
([runs/015](runs/015_speed_grade_1100.rst), section 6), ended:

```
SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`nwl` and `nwl_eco` are as released in 1.1: their routed databases rebuild byte for byte
equal to release 1.1's (run 015, section 2), so their release runs on a clean checkout of
commit `642dda6` ([runs/014](runs/014_release_1_1.rst), section 4) stand:

```
SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The ECO revision at 1.1 GHz is not part of release 1.2. Release 1.1 is commit `a3742f2`,
and release 1.0 is commit `8925bca`.

## Targets and results

The table gives each target of the specification with the figure measured for each
revision. Every figure comes from the records of release 1.1 (run 014, the build of commit
`54c9cc0`, [runs/014](runs/014_release_1_1.rst)) unless the row names another run.
Figures that involve the memories rest on their typical-only views with a 10% derate and
are estimates.

| Target | Specification | `nwl` | `nwl_eco` | `nwl_1100` (1.1 GHz grade) |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off slack +41.3 ps, both modes, every corner (layout tool +33.9 ps) | +41.3 ps, the same path (layout tool +33.9 ps) | 1.1 GHz (909 ps, the grade's limits): sign-off slack +35.0 ps, both modes (layout tool +28.2 ps); run 015, commit `6197f33` |
| Hold at FF | 8 ps uncertainty; the block's own margin of 10 ps (specification 20.3) | sign-off slack +12.0 ps in both modes, 0 endpoints under 10 ps (`make hold-margin`); release 1.0 +3.5 ps | +12.0 ps, 0 under 10 ps; release 1.0 +3.5 ps | +12.0 ps in both modes, 0 endpoints under 10 ps; run 015, `6197f33` |
| Peak list update loop at SS | >= 60 ps after routing (specification 8.3) | +119.0 ps from sign-off's parasitics (`make loop-slack`), layout tool +99.7 ps; worst path into the list +70.8 ps (needs only positive slack) | +116.5 ps, layout tool +97.0 ps; worst path into the list +56.9 ps | +96.8 ps at 909 ps (layout tool +77.1 ps); worst path into the list +52.0 ps; run 015, `6197f33` |
| Three-root search of one half-frame | <= 30,000 cycles | 29,199 cycles | 29,199 cycles | 29,199 cycles (run 015) |
| Synthesized cells | planned at about 50,000, corrected to 89,194 with one root lane, by unit in specification section 24 (ceiling 100,000) | 89,194 (sign-off's count), 80,489 at the first synthesis (run 001); nothing padded or cut | 88,191 (sign-off's count of the patched RTL's synthesis) | 90,210 (sign-off's count, ceiling 190,000); run 015, `6197f33` |
| ECO size | <= 400 cells added plus moved | | 74 added (50 on spares) and 2 moved: 76; 65 removed (sign-off goal `eco_cells`) | |
| Frozen items | ports, pins and order, outline, clock tree, macros, supply grid | | unchanged: sign-off's `frozen` check (placement too, but for the 65 removed and 2 moved cells) and `make frozen-check` (15 macros, every `VDD` and `VSS` wire and via) | ports, pins, pin order and outline of `nwl`: sign-off's `frozen` check passed (run 015); macros and supply grid built by the same scripts |
| Equivalence | netlist equal to the RTL | sign-off `equiv` and `rtl` passed | sign-off `equiv` and `rtl` passed; `make eco-equiv` proves the ECO netlist equal to the patched RTL | sign-off `equiv` and `rtl` passed (run 015) |
| Starting utilization | 54% | 53.5% (frozen outline, scan flops counted) | same floorplan | 53.6% (`make check-targets`, run 015) |
| Outline | near 3:2, long edge north; die at most 97,828 um2 | core 376.272 x 252.720 um, die 380.592 x 257.040 um (1.481), 97,827 um2 | the same (frozen) | the same as `nwl`, 97,827 um2 |
| SLVT share | <= 28% of cells | 3.8% routed | 3.8% routed | 6.8% routed (`make check-targets`, run 015) |
| Signal layers | M1 to M7 | M2 to M7 used, 636,794 um, sign-off routing check passed | M2 to M7, 638,411 um, passed | M2 to M7, 625,841 um, sign-off routing check passed (run 015) |
| Flat timing across the hierarchy | setup and hold flat | the block has one level and no hardened block inside, so sign-off's timing is already flat | the same | the same |
| Static IR drop per rail | <= 3% | VDD 1.78%, VSS 1.47% at 85.15 mW | VDD 1.78%, VSS 1.47% at 85.0 mW | VDD 1.93%, VSS 1.60% at 91.53 mW (run 015) |
| DRC and LVS | no class beyond a stock block's | 0 DRC violations, LVS passed | 0 DRC violations, LVS passed | 0 DRC violations, LVS passed (run 015) |
| Clock skew and insertion (clk) | reported | sign-off 37.2 ps at the registers (midway arrivals), port skew 22.2 ps; `make check-targets` 261.9 to 342.6 ps at SS, 80.7 ps early to late with macros (specification 20.2) | 37.2 ps, port skew 22.2 ps; `make check-targets` 262.3 to 343.0 ps, 80.7 ps | sign-off 41.5 ps, port skew 24.5 ps; `make check-targets` 250.7 to 333.4 ps at SS (run 015) |
| Testbench | coverage and mutants at 90% | lines 99.0%, branches 97.5%; mutants 28 of 30 and 19 of 20 (survivors 12, 18, 98) | lines 99.0%, branches 97.5%; mutants 28 of 30 and 19 of 20, the same survivors | lines 99.0%, branches 97.5%; mutants 28 of 30 and 19 of 20, the same survivors (run 015) |

## Open items and known weaknesses

- Three mutants survive, within the bars: 12, 18 and 98 change no port in any run. No
  proof has shown them equivalent: the whole-block proof from reset was undecided for 12
  after 2,046 s, and the unit proof (`make mutant-proofs`) gave no answer for 12 and 98 in
  2,400 s each and cannot answer 18, whose halfband outputs do differ. Mutant 18's
  difference is traced to every reader in the RTL, and `make mutant-lockstep` finds no
  difference at any port on the ten bench runs, which is evidence and not a proof
  ([doc/verification.rst](doc/verification.rst), section 3). Mutant 107 is caught since
  the interface states the record timing (section 5.3).
- A sign-off run holds up to 23 GB and takes from about 75 minutes (runs 014 and 015) to
  about three hours (on an earlier machine), so the runs of a release go one after the
  other. `make signoff` with its three release runs (about four hours here) was not run as
  one command for release 1.2; its steps ran one at a time (run 015, section 6).
- Paths through the memories rest on typical-only views with a 10% derate, so their slack
  is an estimate.
- The hold stage aims at 13 ps, and 17 ps at the memories' pins, from differences between
  its timing and sign-off's measured on one layout (run 013); a later layout can differ,
  which `make hold-margin` after each sign-off run would show.
- The ECO edit script's own check is a guard, not a proof: the proofs above decide. The
  top-level testbench passed gate simulation of run 008's wrong ECO netlist (runs/009).
  The directed window case (`make eco-window-gatesim`, run 011) fails on that netlist and
  passes on the shipped one, but reaches only part of the window tests: 5 of the 42 single
  ties at entry 9's test, and neither the high bound nor the new metric's same-root term,
  which a search with one root lane almost never decides.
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
| `make ci` | the test command: model checks, the peak list unit bench, `signoff run --only lock,design,bench,coverage,mutants` of `nwl`, `--only lock,design,bench` of `nwl_eco` on its patched RTL and of `nwl_1100` on its design description, the flow of `nwl` and of `nwl_1100` through placement with the floorplan check, equivalence of the placed netlist, `signoff run --early` of both; its last line counts passes and failures. From a clean clone of commit `8c0e9dc` with an empty `HOME` it took 515 s, 11 passed, while the record of `nwl_1100` shared the machine (run 015) |
| `make layout` | synthesized netlist, placed and routed database, the hold repair on the routed wires (`make hold`, `build/route/14_hold.*`), GDS and pictures of `nwl` under `build/` |
| `make GRADE=1100 layout`, `make grade-layout` | the same for the 1.1 GHz speed grade `nwl_1100`, with the settings of `flow/grade_1100.tcl`, under `build/grade_1100/`; `make grade-layout` also writes its design description |
| `make eco-layout` | the ECO revision: patched copies of `rtl/` and `tb/`, their synthesis, the edits (`eco/eco_cone.py`), the ECO stage on a copy of the routed base (`eco/eco.tcl`), its GDS and design description under `build/eco/` |
| `make views` | hand-off views of both revisions under `build/views/REV/` ([doc/integration.rst](doc/integration.rst), section 11) |
| `make signoff` | everything above from the committed files, the own checks of every revision, then a release run of `nwl`, `nwl_eco` and `nwl_1100` one after the other (`--release`, which compares each with its record committed in `runs/signoff.csv`), each into `build/signoff/REV` and followed by the checks that read its reports (the peak list loop, `loop-slack`, and the block's hold margin, `hold-margin`); the views are checked last (`views-check`). Each run takes 75 minutes to three hours, by machine, and holds up to 23 GB, so two never run side by side on a 47 GB machine. The steps run one at a time as `make signoff-release-REV` after `make own-checks views`. A record, `make signoff-record-REV` (`--record`), writes a revision's figures into `runs/signoff.csv` again, and is made only after a change that moves them. `SIGNOFF_STEPS` picks steps for `make signoff` (such as `record-nwl_1100`), and `make signoff-run-REV SIGNOFF_ARGS=...` runs one with other arguments |
| `make own-checks` | for each revision (`REV=nwl`, `REV=nwl_eco`): feed points against the routed straps (`feed-points-check`), a buffer on every switching port (`check-port-buffers`), scan shift through every chain with the scan enable's timing rule (`scan-flush`), the four-state reset run (`xcheck`), the targets that sign-off does not measure (`check-targets`); for `nwl_eco` also its macros and supply grid against the base (`frozen-check`), its proof against the patched RTL (`eco-equiv`) and its benches (`eco-bench`). Each check has a `-bad` case that must fail |
| `make worst-paths`, `make loop-slack`, `make hold-margin` | worst endpoints by path group from sign-off's reports and a timing session on sign-off's parasitics, the loop's setup slack at SS against 60 ps, and every hold endpoint at FF of both modes against the block's 10 ps (specification 20.3); `REV` picks the revision |
| `make ir-estimate` | the layout tool's own static drop estimate, a design aid for the grid |
| `make model` | the reference model's checks and the generated test cases |
| `make mutant-proofs`, `make mutant-proofs-bad` | the unit proofs of the surviving mutants 12, 18 and 98 (about 50 minutes; fails until a proof passes), and the two bad cases, which must end not equivalent ([doc/verification.rst](doc/verification.rst), section 3.3) |
| `make mutant-lockstep`, `make mutant-lockstep-bad` | mutant 18 beside the unchanged top on the ten bench runs, which must show no difference at any port or in the traced state (about a minute), and its bad case, mutant 107, which must fail with port differences ([doc/verification.rst](doc/verification.rst), section 3.3) |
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
