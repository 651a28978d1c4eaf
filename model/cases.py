#!/usr/bin/env python3
"""tests/cases/<case>/: capture.hex (39-bit words), config.hex (ring word, host-out words, search cycles, timestamp),
expected.hex ({tlast, tdata}), cycles.hex (cycle in which each host-out word leaves, from the search record's,
with host out always ready); tests/cases/peak_list[_eco]/<case>/: metrics.hex and trace.hex, one line per cycle."""

# ----------------------------------------------------------------------------
# cases.py: test case generator and writer
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

import capture
import lte_signal
import sequencer
from lte_signal import Cell, Path
from peak_list import HALF_FRAME_LAGS, PeakList

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SEARCH_COMMAND = 3
CAPTURE_GAIN = 2
NOISE_DB = 20.0


# ----------------------------------------------------------------------------
# Capture cases
# ----------------------------------------------------------------------------

@dataclass
class CaptureCase:
    name: str
    cells: list
    seed: int
    candidate_count: int = 16
    eco: bool = False
    noise_db: float = NOISE_DB
    gain_steps: list = field(default_factory=list)
    timestamp: int = 0
    gain: int = CAPTURE_GAIN

    def gains(self):
        gains = np.full(capture.CAPTURE_WORDS, self.gain, dtype=np.int64)
        for word, gain in self.gain_steps:
            gains[word:] = gain
        return gains

    def capture(self):
        return lte_signal.make_capture(self.cells, self.noise_db, self.gains(), self.seed)

    def configuration(self):
        return sequencer.config_word(SEARCH_COMMAND, self.candidate_count)

    def run(self, keep_trace=False):
        return sequencer.run(self.capture(), self.configuration(), self.timestamp,
                             self.eco, keep_trace)


WORKLOAD_CELLS = [
    Cell(17, 0, 2 * 1234, 5, 3200.0, 52.0, [Path(0, 0.0), Path(8, -3.0)]),
    Cell(101, 1, 2 * 5321 + 1, 0, -7500.0, 51.0, [Path(0, 0.0), Path(10, -8.0)]),
    Cell(150, 2, 2 * 8000, 5, 9100.0, 50.0, [Path(0, 0.0), Path(3, -4.0)]),
]

# Second CRS symbol of the gain step cell starts at word 3333 + 9600 + 682
GAIN_STEP_CELLS = [Cell(88, 2, 2 * 3333, 0, 5000.0, 52.0, [Path(0, 0.0), Path(5, -6.0)])]
GAIN_STEPS = [(6000, 3), (3333 + 9600 + 400, 2)]

# Cells at lags 0, 136 and 9,599 would merge or overlap each other's sync symbols,
# so lag 136 is here, lag 9,599 with the early path and lag 0 in the wrap case
EDGE_CELLS = [
    Cell(131, 0, 2 * 136, 0, 6600.0, 52.0, [Path(0, 0.0), Path(2, -6.0)]),
    Cell(64, 2, 2 * 4800, 5, -9800.0, 50.0),
]

EARLY_PATH_CELLS = [
    Cell(60, 1, 2 * 4444, 5, -2000.0, 52.0, [Path(-8, -3.0), Path(0, 0.0)]),
    Cell(5, 0, 2 * 9599, 5, -4100.0, 50.0, [Path(0, 0.0), Path(4, -9.0)]),
]

# Lag 9,598 lies two lags before lag 0 across the wrap, so the weaker cell merges
WRAP_CELLS = [
    Cell(23, 1, 0, 0, 1500.0, 52.0),
    Cell(77, 2, 2 * 9598, 5, -3000.0, 46.0),
]

# Without noise the echo alone biases the CFO estimate, most at seed 1 of seeds 0 to 7
def echo_cells(delay):
    return [Cell(22, 2, 2 * 4000, 0, 0.0, 50.0, [Path(0, 0.0), Path(delay, -7.5)])]


# Beside it, cell 120 with a second path 3 dB down turns cell 68's SSS symbol by
# about -80 degrees, so cell 68 is decided in the -90 degree lane
ECHO_CELLS = echo_cells(20) + [Cell(40, 0, 2 * 6800, 0, 0.0, 50.0, [Path(0, 0.0), Path(20, -3.0)])]

# Two cells of root 2, each with a second path as strong as the first, 20 and 21
# samples late at fixed phases, at gain index 1. The echo pulls phi 7 to 8 kHz
# off at the first path's lag, where a single SSS decision at phi leaves cell
# 167 undecided and decides cell 35 as cell 362; the SSS trials decide both.
EQUAL_ECHO_CELLS = [
    Cell(55, 2, 529, 0, -756.0, 50.0, [Path(0, 0.0, 0.0), Path(20, 0.0, 5.93)]),
    Cell(11, 2, 14925, 5, -790.0, 50.0, [Path(0, 0.0, 0.0), Path(21, 0.0, 1.90)]),
]
EQUAL_ECHO_GAIN = 1

# Two cells at gain index 7. The SSS products of cell 276 are far wider than 14
# bits, so the turn for its CRS windows must come from lane sums at full
# precision, or its profile peak moves to the image at bin 52. Cell 299 has two
# equal paths at 0 and 20 samples, which pull phi about 6 kHz off at the first
# path's lag (8,354) and turn its SSS symbol by about -150 degrees; only the
# 180 degree lane decides it there. The echo's own entry, 10 lags later, is
# candidate 0.
STRONG_GAIN = 7
STRONG_ECHO_CELLS = [
    Cell(92, 0, 2 * 3001 + 1, 0, -1698.0, 76.0),
    Cell(99, 2, 2 * 8354, 0, 724.0, 74.0, [Path(0, 0.0), Path(20, 0.0)]),
]

CAPTURE_CASES = [
    CaptureCase("workload", WORKLOAD_CELLS, seed=11),
    CaptureCase("gain_step", GAIN_STEP_CELLS, seed=12, candidate_count=4, gain_steps=GAIN_STEPS),
    CaptureCase("edge_lags", EDGE_CELLS, seed=13, candidate_count=6),
    CaptureCase("early_path", EARLY_PATH_CELLS, seed=14, candidate_count=8),
    CaptureCase("wrap", WRAP_CELLS, seed=15, candidate_count=4),
    CaptureCase("echo_path", ECHO_CELLS, seed=1, candidate_count=2, noise_db=None),
    CaptureCase("equal_echo", EQUAL_ECHO_CELLS, seed=1, candidate_count=4, noise_db=None,
                gain=EQUAL_ECHO_GAIN),
    CaptureCase("strong_echo", STRONG_ECHO_CELLS, seed=622270, candidate_count=4, noise_db=None,
                gain=STRONG_GAIN),
    CaptureCase("workload_eco", WORKLOAD_CELLS, seed=11, eco=True),
    CaptureCase("gain_step_eco", GAIN_STEP_CELLS, seed=12, candidate_count=4, gain_steps=GAIN_STEPS, eco=True),
    CaptureCase("edge_lags_eco", EDGE_CELLS, seed=13, candidate_count=6, eco=True),
    CaptureCase("early_path_eco", EARLY_PATH_CELLS, seed=14, candidate_count=8, eco=True),
    CaptureCase("wrap_eco", WRAP_CELLS, seed=15, candidate_count=4, eco=True),
    CaptureCase("echo_path_eco", ECHO_CELLS, seed=1, candidate_count=2, noise_db=None, eco=True),
    CaptureCase("equal_echo_eco", EQUAL_ECHO_CELLS, seed=1, candidate_count=4, noise_db=None,
                gain=EQUAL_ECHO_GAIN, eco=True),
    CaptureCase("strong_echo_eco", STRONG_ECHO_CELLS, seed=622270, candidate_count=4, noise_db=None,
                gain=STRONG_GAIN, eco=True),
]


# ----------------------------------------------------------------------------
# Directed peak list streams
# ----------------------------------------------------------------------------

def spaced(count, first_lag, step, metrics, root=0):
    return [(metric, (first_lag + index * step) % HALF_FRAME_LAGS, root)
            for index, metric in zip(range(count), metrics)]


def full_list_stream():
    stream = spaced(16, 100, 10, [1000 - 50 * index for index in range(16)])
    stream += [
        (250, 5000, 0),   # equal to entry 15: unchanged
        (249, 5100, 1),   # smaller than entry 15: unchanged
        (251, 5200, 2),   # displaces entry 15
        (500, 141, 0),    # matches the 800 entry: blocked although entry 15 is below
        (900, 5201, 1),   # matches the new last entry and moves it up
        (1000, 5301, 2),  # goes below the equal entry 0
        (1001, 98, 1),    # matches entry 1 (lag 100) and becomes entry 0
    ]
    return stream


DIRECTED_STREAMS = {
    "tie_in_window": [
        (900, 100, 0), (700, 5000, 1), (700, 5001, 2), (700, 4998, 0),
        (701, 5002, 1), (700, 6000, 2), (701, 5999, 0), (702, 4999, 1),
    ],
    "tie_outside_window": [
        (900, 100, 0), (700, 5000, 1), (700, 6000, 2), (900, 7000, 0), (700, 5003, 1),
        (900, 97, 2),
    ],
    "full_list": full_list_stream(),
    "wrap_zero": [
        (500, 0, 0), (400, 9598, 1), (600, 9597, 2), (700, 9598, 0), (300, 2, 1),
        (800, 3, 2), (900, 9599, 0),
    ],
    "wrap_last": [
        (500, 9599, 0), (400, 1, 1), (600, 2, 2), (700, 1, 0), (800, 9597, 1),
        (900, 0, 2), (100, 9595, 0),
    ],
    "invalid_zero": [(0, 200 + 10 * index, index % 3) for index in range(16)]
                    + [(0, 5000, 1), (0, 201, 2), (1, 5000, 0), (0, 9599, 1)],
    "equal_metrics": [(300, 1000 + 7 * index, index % 3) for index in range(20)]
                     + [(300, 1001, 1), (301, 1003, 2), (300, 1060, 0)],
    "first_match": [
        (500, 1000, 0), (300, 1004, 1), (400, 1002, 2), (600, 1002, 1), (350, 1003, 0),
        (200, 1006, 2), (250, 1004, 0),
    ],
    "eco_window": [
        (500, 2000, 0), (400, 2004, 0), (450, 1996, 1), (600, 2003, 1), (700, 2005, 0),
        (300, 9597, 2), (350, 1, 2), (360, 2, 2), (100, 5, 2),
    ],
}

IDLE_CYCLES = 2


def directed_cycles(stream):
    # Idle cycles between metrics check that the list holds
    cycles = [None] * IDLE_CYCLES
    for index, item in enumerate(stream):
        cycles.append(item)
        if index % 3 == 2:
            cycles.append(None)
    cycles.extend([None] * IDLE_CYCLES)
    return cycles


def run_stream(cycles, eco):
    peaks = PeakList(eco)
    trace = []
    for item in cycles:
        if item is not None:
            peaks.update(*item)
        trace.append(peaks.trace_word())
    return peaks, trace


def sustained_cycles(result):
    # From the first metric of the search to the end of its cycle count
    first = next(index for index, item in enumerate(result.metrics) if item is not None)
    return result.metrics[first:], result.trace[first:]


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def metric_line(item):
    if item is None:
        return "00000000000"
    metric, lag, root = item
    return f"{(1 << 40) | (root << 38) | (lag << 24) | metric:011x}"


def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))


def write_list_case(folder, cycles, trace):
    write_lines(folder / "metrics.hex", [metric_line(item) for item in cycles])
    write_lines(folder / "trace.hex", [f"{word:0164x}" for word in trace])


def write_capture_case(folder, case, words, result):
    host_words = result.host_words()
    write_lines(folder / "capture.hex", [f"{int(word):010x}" for word in words])
    write_lines(folder / "config.hex", [
        f"{case.configuration():016x}",
        f"{len(host_words):016x}",
        f"{result.search.cycles:016x}",
        f"{case.timestamp:016x}",
    ])
    write_lines(folder / "expected.hex", [f"{last:01x}{word:016x}" for last, word in host_words])
    write_lines(folder / "cycles.hex", [f"{cycle:08x}" for cycle in result.host_cycles()])


def describe(case, result):
    lines = [f"{case.name}: {len(result.candidates)} candidates, search {result.search.cycles} cycles"]
    for candidate in result.candidates:
        decision = candidate.decision
        text = (f"  {candidate.position:2d} lag {candidate.lag:4d} root {candidate.root} "
                f"metric {candidate.metric:5d} phi {candidate.phi:6d} sss "
                f"{'valid  ' if decision.valid else 'invalid'} half {decision.half_frame} "
                f"score {decision.metric:2d} n_id_1 {decision.n_id_1:3d} cell {decision.cell_id:3d}")
        if candidate.profile is not None:
            profile = candidate.profile
            text += (f" peak {profile.peak_bin:2d} first {profile.first_bin:2d} "
                     f"value {profile.peak_value}")
        lines.append(text)
    return "\n".join(lines)


def generate(output, verbose=True):
    for case in CAPTURE_CASES:
        words = case.capture()
        keep_trace = case.name in ("workload", "workload_eco")
        result = sequencer.run(words, case.configuration(), case.timestamp, case.eco, keep_trace)
        write_capture_case(output / case.name, case, words, result)
        if case.name == "workload":
            write_list_case(output / "peak_list" / "sustained", *sustained_cycles(result.search))
        if case.name == "workload_eco":
            write_list_case(output / "peak_list_eco" / "sustained", *sustained_cycles(result.search))
        if verbose:
            print(describe(case, result))

    for name, stream in DIRECTED_STREAMS.items():
        cycles = directed_cycles(stream)
        for eco, folder in ((False, "peak_list"), (True, "peak_list_eco")):
            _, trace = run_stream(cycles, eco)
            write_list_case(output / folder / name, cycles, trace)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    generate(args.output, not args.quiet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
