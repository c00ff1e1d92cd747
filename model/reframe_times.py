"""DS3 frame-find times of the reference framer, from reset and after a loss, with PRBS or all-ones DS1 payload."""

import argparse
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.frames import DS3_F_POSITIONS, DS3_MFRAME
from model.prbs import Prbs15Source
from model.receive import Ds3Framer
from model.transmit import M12Mux, M23Mux, rate_stuff_rule

BIT_US = 1 / 44.736
F_POSITIONS = set(DS3_F_POSITIONS)


class AllOnes:
    def take(self, count):
        return [1] * count


class Quiet:
    def event(self, *args):
        pass

    def alarm(self, *args):
        pass


def ds3_stream(payload, mframes):
    # DS1 rates spread over +-30 ppm, each with its own stuff phase
    muxes = []
    for n in range(7):
        sources, rules = [], []
        for i in range(4):
            t = 4 * n + i
            sources.append(AllOnes() if payload == "ones" else Prbs15Source(390 * t))
            rules.append(rate_stuff_rule((t * 37) % 61 - 30, (t * 0.37) % 1))
        muxes.append(M12Mux(sources, rules))
    m23 = M23Mux(muxes)
    bits = []
    for _ in range(mframes):
        bits.extend(m23.next_mframe())
    return bits


def find_frame(framer, bits, k):
    start = k
    while not framer.in_frame:
        if k >= len(bits):
            return None, k
        framer.feed([bits[k]], k)
        k += 1
    return k - start, k


def trial(bits, seed):
    rng = random.Random(seed)
    framer = Ds3Framer(Quiet(), 0)
    from_reset, k = find_frame(framer, bits, rng.randrange(4 * DS3_MFRAME))
    if from_reset is None:
        return None, None

    # In frame for a while, then three F-bit errors in a row
    stop = k + rng.randrange(2 * DS3_MFRAME, 8 * DS3_MFRAME)
    while k < stop:
        framer.feed([bits[k]], k)
        k += 1
    errors = 0
    while framer.in_frame:
        bit = bits[k]
        if k % DS3_MFRAME in F_POSITIONS and errors < 3:
            bit ^= 1
            errors += 1
        framer.feed([bit], k)
        k += 1
    after_loss, _ = find_frame(framer, bits, k)
    return from_reset, after_loss


def summary(times):
    found = sorted(t for t in times if t is not None)
    missed = len(times) - len(found)
    if not found:
        return f"never found in {missed} trials"
    middle = found[len(found) // 2]
    text = (f"{found[0]} to {found[-1]} bits ({found[0] * BIT_US:.0f} to {found[-1] * BIT_US:.0f} us), "
            f"median {middle} ({middle * BIT_US:.0f} us)")
    return text + (f", not found in {missed}" if missed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("payload", choices=["prbs", "ones"])
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--mframes", type=int, default=120)
    args = parser.parse_args()
    bits = ds3_stream(args.payload, args.mframes)
    results = [trial(bits, seed) for seed in range(args.trials)]
    print(f"{args.payload} payload, {args.trials} trials")
    print(f"  from reset: {summary([r for r, _ in results])}")
    print(f"  after loss: {summary([l for _, l in results])}")


if __name__ == "__main__":
    main()
