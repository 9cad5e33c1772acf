# -----------------------------------------------------------------------------
# stream.py  Stream-level decoder model, framing and test channels
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import lcc
import rs

CHANNELS = 16
DEFAULT_LENGTH = 204
COUNTER_MAX = 0xFFFF
MAX_RELIABILITY = 63
TRANSPORT_ERROR = 0x80


# ----------------------------------------------------------------------------
# Framing and counters
# ----------------------------------------------------------------------------

@dataclass
class OutputCodeword:
    chan: int
    enable: bool
    fail: bool
    corrected: int
    data: list                # output bytes in arrival order


@dataclass
class _Frame:
    chan: int
    length: int
    enable: bool
    symbols: list = field(default_factory=list)


def output_bytes(fail, data):
    """The bytes of an enabled codeword as they leave the block."""
    data = list(data)
    # The second byte of a failed codeword leaves with bit 7 set, the transport
    # error indicator of a transport-stream packet header. It is not a corrected
    # symbol and is not counted.
    if fail:
        data[1] |= TRANSPORT_ERROR
    return data


class StreamDecoder:
    """Accepted input transfers in, completed codewords out, in order."""

    def __init__(self, n_eval=4):
        self.n_eval = n_eval
        self.length = [DEFAULT_LENGTH] * CHANNELS
        self.enable = [True] * CHANNELS
        self.corrected = [0] * CHANNELS
        self.failed = [0] * CHANNELS
        self.frame = None
        self.dropped = 0

    def write_config(self, chan, length, enable):
        if not rs.MIN_LENGTH <= length <= rs.FULL_LENGTH:
            raise ValueError(f"length {length} is refused by the register")
        self.length[chan] = length
        self.enable[chan] = enable

    def clear_corrected(self, chan):
        self.corrected[chan] = 0

    def clear_failed(self, chan):
        self.failed[chan] = 0

    def transfer(self, hard, second, rel, chan, start, end):
        """One accepted input symbol. Returns a finished OutputCodeword or None."""
        if start:
            if self.frame is not None:
                self.dropped += 1
            self.frame = _Frame(chan, self.length[chan], self.enable[chan])
        if self.frame is None:
            return None

        frame = self.frame
        frame.symbols.append((hard, second, rel))
        last = len(frame.symbols) == frame.length

        # in_end early or missing at the n-th symbol drops the codeword
        if end != last:
            self.frame = None
            self.dropped += 1
            return None
        if not last:
            return None

        self.frame = None
        return self._finish(frame)

    def _finish(self, frame):
        hard = [symbol[0] for symbol in frame.symbols]
        if not frame.enable:
            return OutputCodeword(frame.chan, False, False, 0, hard)

        decoded = lcc.decode(frame.length, frame.symbols, self.n_eval)
        if decoded.fail:
            self.failed[frame.chan] = min(self.failed[frame.chan] + 1, COUNTER_MAX)
        else:
            self.corrected[frame.chan] = min(self.corrected[frame.chan] + decoded.corrected,
                                             COUNTER_MAX)
        return OutputCodeword(frame.chan, True, decoded.fail, decoded.corrected,
                              output_bytes(decoded.fail, decoded.output))


# ----------------------------------------------------------------------------
# Test channels
# ----------------------------------------------------------------------------

class Channel:
    """A codeword with per-position hard, second and reliability, edited by position."""

    def __init__(self, rng, n, rel_low=30, rel_high=MAX_RELIABILITY):
        self.rng = rng
        self.n = n
        self.codeword = rs.encode([rng.randrange(256) for _ in range(n - rs.PARITY)])
        self.hard = list(self.codeword)
        self.second = [self._other(symbol) for symbol in self.codeword]
        self.rel = [rng.randint(rel_low, rel_high) for _ in range(n)]

    def _other(self, symbol):
        return symbol ^ self.rng.randrange(1, 256)

    def confident_error(self, position):
        self.hard[position] = self._other(self.codeword[position])
        self.second[position] = self._other(self.hard[position])

    def soft_error(self, position, rel, second_correct):
        self.hard[position] = self._other(self.codeword[position])
        self.rel[position] = rel
        if second_correct:
            self.second[position] = self.codeword[position]
        else:
            second = self._other(self.hard[position])
            while second == self.codeword[position]:
                second = self._other(self.hard[position])
            self.second[position] = second

    def set_reliability(self, position, rel):
        self.rel[position] = rel

    def symbols(self):
        """Arrival order: position n-1 first."""
        return [(self.hard[j], self.second[j], self.rel[j]) for j in range(self.n - 1, -1, -1)]

    def errors(self):
        return [j for j in range(self.n) if self.hard[j] != self.codeword[j]]


def soft_channel(rng, n, error_count, soft_fraction=0.85, second_right=0.7, weak_correct=0.02):
    """Wrong hard symbols mostly carry low reliability and often the right second choice."""
    channel = Channel(rng, n, rel_low=12)

    # a few correct symbols look weak and compete for the list
    for j in range(n):
        if rng.random() < weak_correct:
            channel.set_reliability(j, rng.randint(4, 20))

    for j in rng.sample(range(n), error_count):
        if rng.random() < soft_fraction:
            channel.soft_error(j, rng.randint(0, 11), rng.random() < second_right)
        else:
            channel.confident_error(j)
            channel.set_reliability(j, rng.randint(30, MAX_RELIABILITY))
    return channel
