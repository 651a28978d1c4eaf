# ----------------------------------------------------------------------------
# peak_list.py: 16-entry sorted peak list
# ----------------------------------------------------------------------------

from dataclasses import dataclass

ENTRIES = 16
HALF_FRAME_LAGS = 9600


@dataclass(frozen=True)
class Entry:
    valid: bool = False
    root: int = 0
    lag: int = 0
    metric: int = 0

    def word(self):
        return (int(self.valid) << 40) | (self.root << 38) | (self.lag << 24) | self.metric


EMPTY = Entry()


def in_window(entry_lag, lag, radius):
    distance = (entry_lag - lag) % HALF_FRAME_LAGS
    return distance <= radius or distance >= HALF_FRAME_LAGS - radius


class PeakList:
    """Base rule, or with eco=True the same-root rule over four lags."""

    def __init__(self, eco=False):
        self.eco = eco
        self.radius = 4 if eco else 2
        self.entries = [EMPTY] * ENTRIES

    def clear(self):
        self.entries = [EMPTY] * ENTRIES

    def below(self, entry, metric):
        return not entry.valid or metric > entry.metric

    def matches(self, entry, lag, root):
        if not entry.valid:
            return False
        if self.eco and entry.root != root:
            return False
        return in_window(entry.lag, lag, self.radius)

    def update(self, metric, lag, root):
        entries = self.entries
        removed = None
        for index, entry in enumerate(entries):
            if self.matches(entry, lag, root):
                removed = index
                break
        if removed is None:
            removed = ENTRIES - 1
        if not self.below(entries[removed], metric):
            return False

        position = 0
        while position < ENTRIES and not self.below(entries[position], metric):
            position += 1
        assert position <= removed
        new_entry = Entry(True, root, lag, metric)
        self.entries = (entries[:position] + [new_entry] + entries[position:removed]
                        + entries[removed + 1:])
        return True

    def valid_count(self):
        return sum(entry.valid for entry in self.entries)

    def trace_word(self):
        value = 0
        for entry in self.entries:
            value = (value << 41) | entry.word()
        return value
