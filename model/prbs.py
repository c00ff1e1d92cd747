"""PRBS-15 (x^15 + x^14 + 1), recorded random and all-ones bit sources for the DS1s."""

import random

PRBS15_PERIOD = 32767


def prbs15_sequence():
    bits = [1] * 15
    while len(bits) < PRBS15_PERIOD:
        bits.append(bits[-14] ^ bits[-15])
    return bits


SEQUENCE = prbs15_sequence()


class Prbs15Source:
    """One DS1 carrying PRBS-15 from a phase of the sequence that starts with fifteen ones."""

    def __init__(self, phase):
        self.phase = phase % PRBS15_PERIOD
        self.count = 0

    @property
    def seed(self):
        return sum(b << (14 - k) for k, b in enumerate(self.sent(0, 15)))

    def take(self, n):
        bits = self.sent(self.count, n)
        self.count += n
        return bits

    def sent(self, start, n):
        first = (self.phase + start) % PRBS15_PERIOD
        out = []
        while n > 0:
            piece = SEQUENCE[first:first + n]
            out.extend(piece)
            n -= len(piece)
            first = 0
        return out


class RandomSource:
    """Random DS1 bits from a fixed seed, kept so that the receive side can be checked."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.history = []

    @property
    def count(self):
        return len(self.history)

    def take(self, n):
        value = self.random.getrandbits(n) if n else 0
        bits = [(value >> k) & 1 for k in range(n)]
        self.history.extend(bits)
        return bits

    def sent(self, start, n):
        return self.history[start:start + n]


class OnesSource:
    """A DS1 sending all ones, as a DS1 AIS does."""

    def __init__(self):
        self.count = 0

    def take(self, n):
        self.count += n
        return [1] * n

    def sent(self, start, n):
        return [1] * max(0, min(n, self.count - start))
