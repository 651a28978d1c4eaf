# Caura-NWL network-listen engine

Caura-NWL is the LTE network-listen cell search and timing engine of a small-cell
synchronization chip. It captures 10.7 ms of front-end samples into ten SRAM banks,
searches one half-frame for the PSS of all three roots, keeps the 16 strongest peaks in a
sorted list, and replays each candidate through a CFO derotator and a shared 256-point FFT
to decide the cell identity (SSS) and measure the delay profile (CRS ports 0 and 1). This
repository takes the block `nwl` from SystemVerilog RTL to GDS in ASAP7 at 1.0 GHz.

![Routed layout](doc/images/routed.png)

**Status: base revision signed off.** The RTL is frozen (specification section 23) and the
block is routed to GDS with no router marker. `make signoff` at commit `ed7606c` ran the
project's own checks (all passed) and then the whole `signoff run`, in both modes at every
corner, which ended `SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` ([runs/008](runs/008_grid_and_signoff.rst)); nothing is open in
`signoff/pending`. The ECO revision `nwl_eco` is rehearsed on the frozen base (72 cells
added, 2 moved, timing met on the layout tool's extraction), but the proof of its netlist
against the patched RTL is inconclusive, and it has no sign-off configuration or hand-off
views yet.

## Targets and results

The table gives each target of the specification with the figure measured and the run
that measured it. Figures that involve the memories rest on their typical-only views with
a 10% derate and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off slack +41.3 ps, both modes, every corner; routed WNS +33.9 ps on the layout tool's extraction | runs/008 |
| Hold at FF | 8 ps uncertainty | sign-off slack +3.5 ps | runs/008 |
| Peak list loop slack at SS | >= 60 ps after routing | +99.7 ps routed (layout tool) | runs/008 |
| Three-root search of one half-frame | <= 30,000 cycles | 29,199 cycles | sign-off goal, runs/008 |
| Synthesized cells | planned at about 50,000, corrected to 89,194 with one root lane, by unit in specification section 24 (ceiling 100,000) | 89,194 (sign-off's count), 80,489 at the first synthesis; nothing padded or cut | runs/001, runs/008 |
| Starting utilization | 54% | 53.5% (frozen outline, scan flops counted) | runs/008, `make check-targets` |
| Outline | near 3:2, long edge north | core 376.272 x 252.720 um, die 380.592 x 257.040 um (1.481), 97,827 um2 | runs/008 |
| SLVT share | <= 28% of cells | 3.8% routed | runs/008 |
| Signal layers | M1 to M7 | M2 to M7 used, sign-off routing check passed | runs/008 |
| Flat timing across the hierarchy | setup and hold flat | the block has one level and no hardened block inside, so sign-off's timing is already flat (its `levels` check has nothing to judge) | runs/008 |
| Static IR drop per rail | <= 3% | VDD 1.78%, VSS 1.47% at 85.1 mW | runs/008 |
| Clock skew and insertion (clk, SS) | reported | skew 75.4 ps at the registers, insertion 131.8 to 207.2 ps (`make check-targets`); sign-off clock skew 37.2 ps | runs/008 |
| ECO size | <= 400 cells added or moved | 72 added, 2 moved on the frozen base (window path +43.9 ps, loop +107.4 ps); its equivalence proof is inconclusive (open) | runs/008 |

## What is needed

- `signoff`, the sign-off command of this machine; only its `SIGNOFF PASS` is signed off.
- The synthesis, layout, simulation and equivalence tools, named with their versions and
  the step each runs in [tools/README.rst](tools/README.rst).
- Python 3.11 with NumPy for the reference model, Verilator, OpenROAD and KLayout, and the
  ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, the peak list unit bench, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan check, equivalence of the placed netlist, `signoff run --early`; its last line counts passes and failures |
| `make layout` | synthesized netlist, placed and routed database, GDS and pictures under `build/` |
| `make signoff` | `make layout`, the own checks (`make own-checks`), then the whole `signoff run` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | the project's own checks of the routed block: feed points against the routed straps (`feed-points-check`), a buffer on every switching port (`check-port-buffers`), scan shift through every chain (`scan-flush`), the four-state reset run (`xcheck`), and the targets that sign-off does not measure (`check-targets`); each has a `-bad` case that must fail |
| `make ir-estimate` | the layout tool's own static drop estimate, a design aid for the grid, from the instance powers of the last sign-off power run |
| `make eco-rtl`, `make eco`, `make eco-equiv` | the ECO revision: patched RTL, the ECO stage on a copy of the routed database, its equivalence |
| `make model` | the reference model's checks and the generated test cases |

`build/` is created on first use; a link to a cache folder keeps it out of the checkout.
Stages rerun when the content of their inputs changes.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` own SRAM models |
| `model/` | reference model and test case generator |
| `tb/` | top-level testbench, peak list unit bench, four-state reset bench |
| `tests/cases/` | generated test inputs and expected results, and the checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages and settings |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | own checks and small utilities |
| `eco/` | the ECO patch and stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
