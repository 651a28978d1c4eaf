# ----------------------------------------------------------------------------
# test_model.py: checks of the reference model and its cases
# ----------------------------------------------------------------------------

import filecmp
import pathlib
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import capture
import cases
import fft
import sequencer
import tables
import window_case
from lte_signal import Cell, Path
from peak_list import HALF_FRAME_LAGS, Entry, PeakList

CFO_TOLERANCE = 1200
SAMPLES_PER_TURN = 65536 / 64


# ----------------------------------------------------------------------------
# Tables and arithmetic
# ----------------------------------------------------------------------------

def test_tables_package_up_to_date():
    assert tables.PACKAGE_PATH.read_text() == tables.generate_package()


def test_sss_table_is_complete():
    table = tables.sss_nid1_table()
    found = sorted(value for row in table for value in row if value != 0xFF)
    assert found == list(range(168))


def test_gold_rows_match_sequence():
    rows = tables.gold_x2_rows()
    x1 = tables.gold_x1_bits()
    for c_init in (1, 0x2A5, (1 << 31) - 1, 1234567):
        direct = tables.gold_sequence(c_init, 24, 208)
        folded = [x1[i] ^ (bin(rows[i] & c_init).count("1") & 1) for i in range(24)]
        assert direct == folded


def test_fft_against_dft():
    rng = np.random.default_rng(3)
    x = rng.integers(-(1 << 21), 1 << 21, 256) + 1j * rng.integers(-(1 << 21), 1 << 21, 256)
    re, im = fft.forward(x.real.astype(np.int64), x.imag.astype(np.int64))
    assert np.max(np.abs(re + 1j * im - np.fft.fft(x) / 256)) < 16
    re, im = fft.inverse(x.real.astype(np.int64), x.imag.astype(np.int64))
    assert np.max(np.abs(re + 1j * im - np.fft.ifft(x))) < 16


def test_search_cycle_count():
    assert sequencer.SEARCH_CYCLES == 29199


# ----------------------------------------------------------------------------
# Peak list, directed
# ----------------------------------------------------------------------------

def entries(*items):
    return [Entry(True, root, lag, metric) for metric, lag, root in items]


def spaced_entries(count, first_lag, step, metric_of, root_of):
    return [(metric_of(i), first_lag + step * i, root_of(i)) for i in range(count)]


EXPECTED_BASE = {
    "tie_in_window": entries((900, 100, 0), (702, 4999, 1), (701, 5002, 1), (701, 5999, 0)),
    "tie_outside_window": entries((900, 100, 0), (900, 7000, 0), (900, 97, 2), (700, 5000, 1),
                                  (700, 6000, 2), (700, 5003, 1)),
    "full_list": entries((1001, 98, 1), (1000, 5301, 2), (950, 110, 0), (900, 120, 0),
                         (900, 5201, 1),
                         *spaced_entries(11, 130, 10, lambda i: 850 - 50 * i, lambda i: 0)),
    "wrap_zero": entries((900, 9599, 0), (800, 3, 2), (500, 0, 0)),
    "wrap_last": entries((900, 0, 2), (800, 9597, 1)),
    "invalid_zero": entries((1, 5000, 0),
                            *spaced_entries(15, 200, 10, lambda i: 0, lambda i: i % 3)),
    "equal_metrics": entries((301, 1003, 2),
                             *spaced_entries(15, 1000, 7, lambda i: 300, lambda i: i % 3)),
    "first_match": entries((600, 1002, 1), (300, 1004, 1)),
}

EXPECTED_ECO = {
    "tie_in_window": entries((900, 100, 0), (702, 4999, 1), (701, 5999, 0), (700, 5001, 2),
                             (700, 4998, 0), (700, 6000, 2)),
    "eco_window": entries((700, 2005, 0), (600, 2003, 1), (500, 2000, 0), (450, 1996, 1),
                          (360, 2, 2)),
}


def check_directed(expected, eco):
    for name, want in expected.items():
        peaks, trace = cases.run_stream(cases.directed_cycles(cases.DIRECTED_STREAMS[name]), eco)
        got = [entry for entry in peaks.entries if entry.valid]
        assert got == want, f"{name}: {got}"
        assert trace[-1] == peaks.trace_word()


def test_directed_base():
    check_directed(EXPECTED_BASE, eco=False)


def test_directed_eco():
    check_directed(EXPECTED_ECO, eco=True)


def test_list_changes_only_on_metrics():
    stream = cases.directed_cycles(cases.DIRECTED_STREAMS["full_list"])
    _, trace = cases.run_stream(stream, eco=False)
    for index in range(1, len(stream)):
        if stream[index] is None:
            assert trace[index] == trace[index - 1]


# ----------------------------------------------------------------------------
# Capture cases
# ----------------------------------------------------------------------------

def lag_distance(a, b):
    distance = (a - b) % HALF_FRAME_LAGS
    return min(distance, HALF_FRAME_LAGS - distance)


def expected_half_frame(cell):
    # The replayed PSS is the next one, in the other subframe
    return 0 if cell.subframe == 5 else 1


def expected_phi(cell):
    return cell.cfo_hz * 64 / 3.84e6 * 65536


def find_cell(result, cell):
    for candidate in result.candidates:
        decision = candidate.decision
        if (decision.valid and decision.cell_id == cell.cell_id
                and lag_distance(candidate.lag, cell.lag) <= 1):
            return candidate
    return None


def check_cell(result, cell):
    candidate = find_cell(result, cell)
    assert candidate is not None, f"cell {cell.cell_id} at lag {cell.lag} not found"
    assert candidate.root == cell.n_id_2
    assert candidate.decision.half_frame == expected_half_frame(cell)
    assert abs(candidate.phi - expected_phi(cell)) < CFO_TOLERANCE, candidate.phi

    timing = cell.position - 2 * candidate.lag
    if candidate.lag == HALF_FRAME_LAGS - 1 and cell.lag == 0:
        timing += 2 * HALF_FRAME_LAGS
    first_delay = min(path.delay for path in cell.paths)
    profile = candidate.profile
    assert abs(profile.peak_bin - (8 + timing)) <= 1, profile.peak_bin
    assert 8 + timing + first_delay - 3 <= profile.first_bin <= 8 + timing + first_delay
    return candidate


RESULTS = {}


def case_result(name, eco=None):
    case = next(case for case in cases.CAPTURE_CASES if case.name == name)
    key = (name, case.eco if eco is None else eco)
    if key not in RESULTS:
        words = case.capture()
        RESULTS[key] = sequencer.run(words, case.configuration(), case.timestamp, key[1],
                                     keep_trace=(name == "workload"))
        label = " under the ECO rule" if key[1] and not case.eco else ""
        print(cases.describe(case, RESULTS[key]).replace(":", label + ":", 1))
    return case, RESULTS[key]


def test_workload_finds_three_cells():
    case, result = case_result("workload")
    assert len(result.candidates) == 16
    for cell in case.cells:
        check_cell(result, cell)


def test_workload_trace():
    _, result = case_result("workload")
    search = result.search
    assert len(search.trace) == sequencer.SEARCH_CYCLES
    assert search.trace[-1] == search.peak_list.trace_word()
    applied = sum(item is not None for item in search.metrics)
    assert applied == 3 * HALF_FRAME_LAGS


def test_workload_stream_has_ties():
    # Equal metrics must reach the list in the sustained stream, not only in directed cases
    _, result = case_result("workload")
    peaks = PeakList()
    equal_inserts = 0
    for item in result.search.metrics:
        if item is None:
            continue
        equal_present = any(entry.valid and entry.metric == item[0] for entry in peaks.entries)
        if peaks.update(*item) and equal_present:
            equal_inserts += 1
    assert equal_inserts > 0
    assert [entry.word() for entry in peaks.entries] == \
        [entry.word() for entry in result.search.peak_list.entries]


def test_workload_eco_differs():
    case, eco = case_result("workload_eco")
    _, base = case_result("workload", eco=False)
    for cell in case.cells:
        check_cell(eco, cell)

    # The path 8 samples late sits 4 lags from the strongest: its own entry only in the base rule
    base_lags = {(entry.lag, entry.root) for entry in base.search.peak_list.entries}
    eco_lags = {(entry.lag, entry.root) for entry in eco.search.peak_list.entries}
    assert (1238, 0) in base_lags and (1238, 0) not in eco_lags
    assert base_lags != eco_lags


def test_gain_step_profile():
    case, result = case_result("gain_step")
    cell = case.cells[0]
    gains = case.gains()
    reference = cell.lag + HALF_FRAME_LAGS
    first, last, _ = sequencer.FFT_WINDOWS["crs0"]
    assert len(set(gains[reference + first:reference + last + 1])) == 1
    first4, last4, _ = sequencer.FFT_WINDOWS["crs4"]
    assert gains[reference + first] != gains[reference + first4]
    assert len(set(gains[reference - 2:reference + 129])) == 1
    check_cell(result, cell)


def test_edge_lag_136():
    case, result = case_result("edge_lags")
    for cell in case.cells:
        check_cell(result, cell)
    assert find_cell(result, case.cells[0]).lag == 136


def test_early_path_and_last_lag():
    case, result = case_result("early_path")
    main = check_cell(result, case.cells[0])
    assert main.profile.first_bin == 0 and main.profile.peak_bin == 8
    last = check_cell(result, case.cells[1])
    assert last.lag == HALF_FRAME_LAGS - 1


def test_wrap_merges_across_roots():
    case, base = case_result("wrap")
    strong, weak = case.cells
    assert check_cell(base, strong).lag == 0
    assert all(lag_distance(entry.lag, weak.lag) > 2 or entry.root != weak.n_id_2
               for entry in base.search.peak_list.entries)

    _, eco = case_result("wrap", eco=True)
    check_cell(eco, strong)
    assert any(entry.root == weak.n_id_2 and lag_distance(entry.lag, weak.lag) <= 1
               for entry in eco.search.peak_list.entries)


# ----------------------------------------------------------------------------
# Echo against the CFO estimate
# ----------------------------------------------------------------------------

ECHO_SEEDS = range(8)


def echo_candidate(cell, seed, searched):
    case = cases.CaptureCase("echo", [cell], seed, candidate_count=1, noise_db=None)
    if searched:
        return case.run().candidates[0]
    return sequencer.replay(capture.normalize(case.capture()), 0, Entry(True, cell.n_id_2, cell.lag, 0))


def test_echo_keeps_first_path():
    # The echo phase of each seed biases the CFO estimate differently. Echoes at
    # 19 and 21 samples replay the cell's own entry, which saves their searches.
    misses = []
    for delay in (20, 19, 21):
        cell = cases.echo_cells(delay)[0]
        for seed in ECHO_SEEDS:
            candidate = echo_candidate(cell, seed, searched=delay == 20)
            decision = candidate.decision
            profile = candidate.profile
            found = (candidate.lag == cell.lag and candidate.root == cell.n_id_2 and decision.valid
                     and decision.cell_id == cell.cell_id)
            if found and profile.peak_bin == 8 and 6 <= profile.first_bin <= 8:
                continue
            text = (f"echo {delay} seed {seed}: lag {candidate.lag} root {candidate.root} "
                    f"cell {decision.cell_id} phi {candidate.phi}")
            if profile is not None:
                text += f" peak {profile.peak_bin} first {profile.first_bin}"
            misses.append(text)
    assert not misses, "; ".join(misses)


# ----------------------------------------------------------------------------
# Strong cells
# ----------------------------------------------------------------------------

STRONG_COUNT = 12


def own_entry(case):
    # Replay of the first cell's own entry, without the search
    cell = case.cells[0]
    return sequencer.replay(capture.normalize(case.capture()), 0, Entry(True, cell.n_id_2, cell.lag, 0))


def path_bin(cell, delay=0):
    # Profile bin of a path, for a candidate at the cell's own lag
    return 8 + cell.position % 2 + delay


def test_strong_cells_peak_at_path():
    rng = np.random.default_rng(7)
    misses = []
    for seed in range(STRONG_COUNT):
        cell = Cell(int(rng.integers(168)), int(rng.integers(3)), int(rng.integers(400, 18800)),
                    int(rng.choice([0, 5])), float(rng.uniform(-2000, 2000)), float(rng.uniform(76, 86)))
        case = cases.CaptureCase("strong", [cell], seed, candidate_count=1, noise_db=None,
                                 gain=cases.STRONG_GAIN)
        candidate = own_entry(case)
        decision = candidate.decision
        profile = candidate.profile
        path = path_bin(cell)
        if (decision.valid and decision.cell_id == cell.cell_id
                and decision.half_frame == expected_half_frame(cell)
                and profile.peak_bin == path and path - 2 <= profile.first_bin <= path):
            continue
        text = f"cell {cell.cell_id} at sample {cell.position}, {cell.cfo_hz:.0f} Hz: cell {decision.cell_id}"
        if profile is not None:
            text += f" peak {profile.peak_bin} first {profile.first_bin} for bin {path}"
        misses.append(text)
    print(f"strong cells: {STRONG_COUNT - len(misses)} of {STRONG_COUNT} with identity, peak and first path")
    assert not misses, "; ".join(misses)


def test_strong_echo_case_cell_276():
    case, result = case_result("strong_echo")
    candidate = check_cell(result, case.cells[0])
    assert candidate.profile.peak_bin == 9, candidate.profile.peak_bin
    assert 7 <= candidate.profile.first_bin <= 9, candidate.profile.first_bin


# ----------------------------------------------------------------------------
# Equal echo
# ----------------------------------------------------------------------------

EQUAL_ECHO_DELAYS = (18, 19, 20, 21, 22)
EQUAL_ECHO_PHASES = 12
EQUAL_ECHO_SEED = 0


def equal_echo_cells(delay, phase):
    """Seven cells of all three roots, on even and odd samples and in both half-frames,
    each with a second path as strong as the first, delay samples late at a fixed phase."""
    paths = [Path(0, 0.0, 0.0), Path(delay, 0.0, phase)]
    return [
        Cell(22, 2, 2 * 4000, 0, 0.0, 50.0, paths),
        Cell(55, 2, 2 * 5000 + 1, 5, -756.0, 50.0, paths),
        Cell(19, 1, 2 * 6129 + 1, 5, 830.0, 50.0, paths),
        Cell(128, 0, 2 * 3000, 0, 1500.0, 50.0, paths),
        Cell(11, 2, 2 * 7462 + 1, 5, -790.0, 50.0, paths),
        Cell(90, 1, 2 * 2500, 0, -2200.0, 50.0, paths),
        Cell(150, 0, 2 * 8200 + 1, 5, 2600.0, 50.0, paths),
    ]


def echo_verdict(cell, candidate, delay):
    """Identity, peak at one of the two paths, and first path at the first."""
    decision = candidate.decision
    profile = candidate.profile
    identity = (candidate.lag == cell.lag and decision.valid and decision.cell_id == cell.cell_id
                and decision.half_frame == expected_half_frame(cell))
    if not identity:
        return False, False, False
    path = path_bin(cell)
    peak = any(abs(profile.peak_bin - (path + offset)) <= 1 for offset in (0, delay))
    first = path - 2 <= profile.first_bin <= path
    return identity, peak, first


def test_strong_echo_case_cell_299():
    case, result = case_result("strong_echo")
    cell = case.cells[1]
    candidate = next(candidate for candidate in result.candidates if candidate.lag == cell.lag)
    assert echo_verdict(cell, candidate, cell.paths[1].delay) == (True, True, True), \
        f"lag {candidate.lag} cell {candidate.decision.cell_id}"
    # The first SSS trial, at phi itself, decides it in the 180 degree lane
    words = capture.normalize(case.capture())
    first = sequencer.sss_trial(words, candidate.lag + HALF_FRAME_LAGS, candidate.root, candidate.phi)
    assert first.valid and first.cell_id == cell.cell_id and first.lane == 3, \
        f"first trial: cell {first.cell_id} lane {first.lane}"


def test_equal_echo_keeps_cell():
    # Each cell alone, at every delay and echo phase
    counts = [0, 0, 0]
    total = 0
    misses = []
    for delay in EQUAL_ECHO_DELAYS:
        for step in range(EQUAL_ECHO_PHASES):
            phase = 2 * np.pi * step / EQUAL_ECHO_PHASES
            for cell in equal_echo_cells(delay, phase):
                case = cases.CaptureCase("echo_phase", [cell], EQUAL_ECHO_SEED, candidate_count=1,
                                         noise_db=None)
                candidate = own_entry(case)
                verdict = echo_verdict(cell, candidate, delay)
                total += 1
                counts = [count + int(kept) for count, kept in zip(counts, verdict)]
                if all(verdict):
                    continue
                decision = candidate.decision
                text = (f"cell {cell.cell_id} echo {delay} phase {step}/{EQUAL_ECHO_PHASES}: "
                        f"cell {decision.cell_id} metric {decision.metric} phi {candidate.phi}")
                if candidate.profile is not None:
                    text += f" peak {candidate.profile.peak_bin} first {candidate.profile.first_bin}"
                misses.append(text)
    figure = (f"equal echo: identity in {counts[0]} of {total}, peak at a path in {counts[1]}, "
              f"first path at the first in {counts[2]}")
    print(figure)
    assert not misses, figure + "; " + "; ".join(misses)


def test_equal_echo_case():
    # Cells 167 and 35, which a single SSS decision at phi loses or names as
    # cell 362, are decided at their first paths' lags
    case, result = case_result("equal_echo")
    for cell in case.cells:
        candidate = min(result.candidates, key=lambda candidate: abs(candidate.lag - cell.lag))
        assert abs(candidate.lag - cell.lag) <= 1, f"no candidate at lag {cell.lag}"
        assert candidate.decision.valid and candidate.decision.cell_id == cell.cell_id, \
            f"lag {candidate.lag} cell {candidate.decision.cell_id}"


# ----------------------------------------------------------------------------
# Host-out timing of the records
# ----------------------------------------------------------------------------

# Cycles in which the results of edge_lags left host out in the RTL (Verilator,
# tb/nwl_tb.sv +test=edge_lags +trace_out, tready high), from the search record's
# cycle 61,222: candidates 0 and 3 have a valid SSS decision, of roots 0 and 2
EDGE_LAGS_RTL_CYCLES = [61222, 68545, 68547, 68548, 68549, 74086, 74088, 74089, 74090, 79627, 79629,
                        79630, 79631, 86955, 86957, 86958, 86959, 92496, 92498, 92499, 92500, 98037,
                        98039, 98040, 98041]


def test_replay_cycles():
    assert sequencer.replay_cycles(False, 0) == sequencer.replay_cycles(False, 2) == 5538
    assert sequencer.replay_cycles(True, 0) == sequencer.replay_cycles(True, 1) == 7323
    assert sequencer.replay_cycles(True, 2) == 7325


def test_fifo_passage():
    # A record of four words into an empty FIFO leaves in the cycles after the
    # write of its words 0, 2, 3 and 4; a stalled port holds the others back
    assert sequencer.fifo_leave_cycles([10, 11, 12, 13]) == [11, 13, 14, 15]
    assert sequencer.fifo_leave_cycles([10, 11, 12, 13], lambda cycle: cycle >= 20) == [20, 21, 22, 23]
    assert sequencer.fifo_leave_cycles([10, 11], lambda cycle: cycle != 12) == [11, 13]


def test_edge_lags_cycles_match_rtl():
    case = next(case for case in cases.CAPTURE_CASES if case.name == "edge_lags")
    result = case.run()
    assert [(candidate.decision.valid, candidate.root) for candidate in result.candidates] == \
        [(True, 0), (False, 0), (False, 0), (True, 2), (False, 0), (False, 0)]
    assert result.host_cycles() == [cycle - EDGE_LAGS_RTL_CYCLES[0] for cycle in EDGE_LAGS_RTL_CYCLES]


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_committed_cases_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder)
        cases.generate(fresh, verbose=False)
        window_case.generate(fresh)
        generated = sorted(path.relative_to(fresh) for path in fresh.rglob("*.hex"))
        committed = sorted(path.relative_to(cases.CASES_DIR) for path in cases.CASES_DIR.rglob("*.hex"))
        assert generated == committed, "case files differ in name"
        for relative in generated:
            assert filecmp.cmp(fresh / relative, cases.CASES_DIR / relative, shallow=False), \
                f"{relative} differs from the generator"


def test_expected_words_parse():
    for case in cases.CAPTURE_CASES:
        folder = cases.CASES_DIR / case.name
        config = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
        expected = (folder / "expected.hex").read_text().split()
        assert len(config) == 4 and config[1] == len(expected) and config[2] == 29199
        assert all(len(line) == 17 and line[0] in "01" for line in expected)
        assert [line[0] for line in expected].count("1") == 1 and expected[-1][0] == "1"
        words = [int(line, 16) for line in (folder / "capture.hex").read_text().split()]
        assert len(words) == capture.CAPTURE_WORDS and max(words) < (1 << 39)


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

# A listed miss is reported and not counted as a failure. A listed check that
# passes fails the run, so that its entry is taken off the list.
KNOWN_MISSES = {}


def main():
    failures = 0
    missed = 0
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
        except Exception as error:
            if name in KNOWN_MISSES:
                missed += 1
                print(f"MISS (listed) {name}: {KNOWN_MISSES[name]}. {type(error).__name__}: {error}")
            else:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__}: {error}")
            continue
        if name in KNOWN_MISSES:
            failures += 1
            print(f"FAIL {name}: listed miss now passes, take it off the list")
        else:
            print(f"PASS {name}")
    print(f"listed misses: {missed}")
    print(f"{len(tests) - failures - missed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
