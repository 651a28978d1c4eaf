# ----------------------------------------------------------------------------
# sequencer.py: search, candidate replay and host-out records
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import capture
import cfo
import correlator
import crs
import derotator
import fft
import halfband
import sss
from numeric import wrap
from peak_list import HALF_FRAME_LAGS, PeakList

PASS_WORDS = HALF_FRAME_LAGS + correlator.WINDOW
REPLAY_LATENCY = 6
METRIC_LATENCY = REPLAY_LATENCY + 1 + 8
K_SEARCH = METRIC_LATENCY + 1
SEARCH_CYCLES = 3 * PASS_WORDS - 1 + K_SEARCH
MAX_CANDIDATES = 16

TYPE_SEARCH = 0x01
TYPE_CANDIDATE = (0x10, 0x11, 0x12, 0x13)

# Window first and last words relative to L', and first sample offset
CFO_WINDOW = (-2, 128)
FFT_WINDOWS = {
    "pss": (-4, 123, 0),
    "sss": (-141, -14, -274),
    "crs0": (134, 261, 276),
    "crs4": (682, 809, 1372),
}


# ----------------------------------------------------------------------------
# Configuration word
# ----------------------------------------------------------------------------

def config_word(command, candidate_count=16, search_after=True, write_config=True,
                dump_start=0, dump_length=0):
    return (command | (int(write_config) << 4) | ((candidate_count & 0x1F) << 5)
            | (int(search_after) << 10) | ((dump_start & 0x7FFF) << 11)
            | ((dump_length & 0xFFFF) << 26))


def candidate_limit(word):
    return min((word >> 5) & 0x1F, MAX_CANDIDATES)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

@dataclass
class SearchResult:
    peak_list: PeakList
    cycles: int
    metrics: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def pass_metrics(normalized, root):
    real, imag = capture.window(normalized, 0, PASS_WORDS - 1)
    y_re, y_im = halfband.decimate(real, imag)
    metric, _, _ = correlator.correlate(y_re, y_im, root)
    return metric[:HALF_FRAME_LAGS]


def metric_stream(normalized):
    # One (metric, lag, root) or None per cycle, cycle 0 the first read
    stream = [None] * SEARCH_CYCLES
    for root in range(3):
        metrics = pass_metrics(normalized, root)
        start = root * PASS_WORDS + correlator.WINDOW + METRIC_LATENCY
        for lag in range(HALF_FRAME_LAGS):
            stream[start + lag] = (int(metrics[lag]), lag, root)
    return stream


def search(normalized, eco=False, keep_trace=False):
    peaks = PeakList(eco)
    stream = metric_stream(normalized)
    result = SearchResult(peaks, SEARCH_CYCLES)
    for item in stream:
        if item is not None:
            peaks.update(*item)
        if keep_trace:
            result.metrics.append(item)
            result.trace.append(peaks.trace_word())
    return result


# ----------------------------------------------------------------------------
# Candidate replay
# ----------------------------------------------------------------------------

@dataclass
class Candidate:
    position: int
    lag: int
    root: int
    metric: int
    phi: int = 0
    decision: sss.SssDecision = None
    profile: crs.DelayProfile = None


def fft_window(normalized, reference, name, phi):
    first, last, offset = FFT_WINDOWS[name]
    real, imag = capture.window(normalized, reference + first, reference + last)
    x_re = real.reshape(-1)
    x_im = imag.reshape(-1)
    out_re, out_im = derotator.derotate(x_re, x_im, phi, offset)
    return fft.forward(out_re << 6, out_im << 6)


# SSS trials: the PSS and SSS windows are derotated and decided at phi plus
# each offset in turn, then once more at the phi_crs of the first trial with
# the highest metric, whose decision the candidate keeps. 6144 is 5.6 kHz.
TRIAL_OFFSETS = (0, 6144, -6144, 12288, -12288)
TRIALS = len(TRIAL_OFFSETS) + 1


def sss_trial(normalized, reference, root, phi):
    pss_spectrum = fft_window(normalized, reference, "pss", phi)
    sss_spectrum = fft_window(normalized, reference, "sss", phi)
    return sss.decide(*pss_spectrum, *sss_spectrum, root, phi)


def sss_trials(normalized, reference, root, phi):
    best_metric, best_phi = -1, 0
    for offset in TRIAL_OFFSETS:
        decision = sss_trial(normalized, reference, root, wrap(phi + offset, 16))
        if decision.metric > best_metric:
            best_metric, best_phi = decision.metric, decision.phi_crs
    return sss_trial(normalized, reference, root, best_phi)


def replay(normalized, position, entry):
    candidate = Candidate(position, entry.lag, entry.root, entry.metric)
    reference = entry.lag + HALF_FRAME_LAGS

    first, last = CFO_WINDOW
    real, imag = capture.window(normalized, reference + first, reference + last)
    y_re, y_im = halfband.decimate(real, imag)
    c_re, c_im = correlator.correlator_input(y_re, y_im)
    seg_re, seg_im = correlator.segment_sums(c_re, c_im, entry.root)
    candidate.phi = cfo.estimate(seg_re[-first], seg_im[-first])

    candidate.decision = sss_trials(normalized, reference, entry.root, candidate.phi)
    if not candidate.decision.valid:
        return candidate

    # The CRS symbols are derotated with phi less the SSS decision's residual
    phi_crs = candidate.decision.phi_crs
    spectra = {0: fft_window(normalized, reference, "crs0", phi_crs),
               4: fft_window(normalized, reference, "crs4", phi_crs)}
    tones = crs.tone_buffers(spectra, candidate.decision.cell_id, candidate.decision.half_frame)
    candidate.profile = crs.delay_profile(tones)
    return candidate


# ----------------------------------------------------------------------------
# Host-out records
# ----------------------------------------------------------------------------

def search_record(count, cycles, timestamp):
    return (TYPE_SEARCH << 56) | (count << 51) | ((cycles & 0xFFFF) << 32) | (timestamp & 0xFFFFFFFF)


def candidate_records(candidate):
    decision = candidate.decision
    words = [
        (TYPE_CANDIDATE[0] << 56) | (candidate.position << 52) | (candidate.root << 50)
        | (candidate.lag << 32) | candidate.metric,
        (TYPE_CANDIDATE[1] << 56) | (int(decision.valid) << 55) | (decision.half_frame << 54)
        | (decision.metric << 48) | (decision.cell_id << 32) | (decision.n_id_1 << 16),
        (TYPE_CANDIDATE[2] << 56) | (candidate.phi & 0xFFFF),
    ]
    profile = candidate.profile
    if profile is None:
        words.append(TYPE_CANDIDATE[3] << 56)
    else:
        words.append((TYPE_CANDIDATE[3] << 56) | (profile.first_bin << 48)
                     | (profile.peak_bin << 40) | profile.peak_value)
    return words


# ----------------------------------------------------------------------------
# Host-out timing of the records (interface specification, section 5.3)
# ----------------------------------------------------------------------------

# Cycles of one candidate's replay, counted from the cycle in which the
# previous record's last word (the search record's one word before candidate
# 0) is written to the host-out FIFO. Candidate setup, then the CFO window's 131
# reads from REPLAY_CFO_READ; the PSS and SSS windows (128 reads each, one in
# every second cycle) and their 256 flush samples, once for each SSS trial,
# TRIAL_CYCLES a trial; the SSS detector's done of the last trial is taken in
# cycle REPLAY_SSS_DECIDED. With a valid decision the CRS windows and
# their flush, the tone readout through the inverse FFT (512 samples) and its
# flush, and the two passes of the profile search follow, and the CRS unit's
# done is taken in cycle REPLAY_CRS_DONE. The record waits there for four free
# FIFO words, and its first word is written RECORD_WRITE cycles later.
REPLAY_CFO_READ = 2
TRIAL_CYCLES = 883
REPLAY_SSS_DECIDED = 1121 + (TRIALS - 1) * TRIAL_CYCLES
REPLAY_CRS_DONE = 2906 + (TRIALS - 1) * TRIAL_CYCLES
RECORD_WRITE = 2

# The tone readout starts only once the last pilot of CRS symbol 4 is written to
# its tone buffer. That symbol's last FFT output is bin 255, subcarrier k = 35,
# which is a pilot of ports 0 and 1 exactly when cell_id mod 3 = 2, that is for
# root 2: the readout, and so the candidate, then takes two cycles more.
TONE_WAIT_ROOT_2 = 2

FIFO_WORDS = 16
RECORD_WORDS = 4


def replay_cycles(valid, root):
    """R: cycles from the write of the previous record's last word to the write
    of the candidate's first record word, with four FIFO words free."""
    if not valid:
        return REPLAY_SSS_DECIDED + RECORD_WRITE
    return REPLAY_CRS_DONE + (TONE_WAIT_ROOT_2 if root == 2 else 0) + RECORD_WRITE


def fifo_leave_cycles(writes, ready=lambda cycle: True):
    """Cycles in which words written to an empty host-out FIFO in the cycles
    writes leave it, with m_axis_host_tready given by ready(cycle). A word is
    offered from the cycle after its write; a word written in the cycle in which
    the word ahead of it leaves is offered one cycle later, and a word written
    while the word ahead of it stays is offered in the cycle after that word
    leaves. It leaves in the first cycle from its offer on with tready high."""
    leaves = []
    for index, write in enumerate(writes):
        ahead = leaves[-1] if index else None
        if ahead is None or ahead < write:
            offer = write + 1
        elif ahead == write:
            offer = write + 2
        else:
            offer = ahead + 1
        leave = offer
        while not ready(leave):
            leave += 1
        leaves.append(leave)
    return leaves


def record_writes(candidates):
    """Write cycles of a search's host-out words with m_axis_host_tready held
    high, counted from the write of the search record."""
    writes = [0]
    for candidate in candidates:
        first = writes[-1] + replay_cycles(candidate.decision.valid, candidate.root)
        writes.extend(first + word for word in range(RECORD_WORDS))
    return writes


def result_cycles(candidates):
    """Cycles in which a search's host-out words leave with m_axis_host_tready
    held high, counted from the cycle in which the search record leaves."""
    leaves = fifo_leave_cycles(record_writes(candidates))
    return [leave - leaves[0] for leave in leaves]


@dataclass
class RunResult:
    search: SearchResult
    candidates: list
    words: list

    def host_words(self):
        # (tlast, tdata) pairs
        return [(int(index == len(self.words) - 1), word) for index, word in enumerate(self.words)]

    def host_cycles(self):
        # Cycle of each host-out word, from the search record's, host out always ready
        return result_cycles(self.candidates)


def run(capture_words, configuration, timestamp=0, eco=False, keep_trace=False):
    normalized = capture.normalize(capture_words)
    result = search(normalized, eco, keep_trace)
    entries = [entry for entry in result.peak_list.entries if entry.valid]
    count = min(candidate_limit(configuration), len(entries))
    candidates = [replay(normalized, position, entries[position]) for position in range(count)]

    words = [search_record(count, result.cycles, timestamp)]
    for candidate in candidates:
        words.extend(candidate_records(candidate))
    return RunResult(result, candidates, words)
