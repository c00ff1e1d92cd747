"""DS3 frame-find times of the reference framer, from reset and after a loss, with PRBS or all-ones DS1 payload."""

import argparse
import copy
import random
import sys
from multiprocessing import Pool
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.frames import DS3_F_POSITIONS, DS3_MFRAME
from model.prbs import OnesSource, Prbs15Source
from model.receive import Ds3Framer
from model.transmit import M12Mux, M23Mux, rate_stuff_rule

BIT_US = 1 / 44.736
F_PER_MFRAME = len(DS3_F_POSITIONS)


class Quiet:
    def event(self, *args):
        pass

    def alarm(self, *args):
        pass


def ds3_stream(payload, mframes, offset=0):
    # DS1 rates spread over +-30 ppm, each with its own stuff phase, and DS2 n offset * n bits into its stream
    muxes = []
    for n in range(7):
        sources, rules = [], []
        for i in range(4):
            t = 4 * n + i
            sources.append(OnesSource() if payload == "ones" else Prbs15Source(390 * t))
            rules.append(rate_stuff_rule((t * 37) % 61 - 30, (t * 0.37) % 1))
        mux = M12Mux(sources, rules)
        mux.take(offset * n)
        muxes.append(mux)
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


def from_reset(bits, seed):
    framer = Ds3Framer(Quiet(), 0)
    found, _ = find_frame(framer, bits, random.Random(seed).randrange(4 * DS3_MFRAME))
    return found


def after_loss(bits, first, last):
    """Reframe times for three F-bit errors in a row from each F bit of M-frames first to last."""
    f_bits = [m * DS3_MFRAME + p for m in range(len(bits) // DS3_MFRAME) for p in DS3_F_POSITIONS]
    framer = Ds3Framer(Quiet(), 0)
    _, k = find_frame(framer, bits, 0)
    times = []
    for n in range(first * F_PER_MFRAME, (last + 1) * F_PER_MFRAME):
        while k < f_bits[n]:
            framer.feed([bits[k]], k)
            k += 1
        trial = copy.deepcopy(framer)
        errors = set(f_bits[n:n + 3])
        j = k
        while trial.in_frame and j < len(bits):
            trial.feed([bits[j] ^ (j in errors)], j)
            j += 1
        times.append(find_frame(trial, bits, j)[0])
    return times


def summary(times):
    found = sorted(t for t in times if t is not None)
    missed = len(times) - len(found)
    if not found:
        return f"never found in {missed} trials"
    middle = found[len(found) // 2]
    text = (f"{found[0]} to {found[-1]} bits ({found[0] * BIT_US:.0f} to {found[-1] * BIT_US:.0f} us), "
            f"median {middle} ({middle * BIT_US:.0f} us)")
    return text + (f", not found within the stream in {missed}" if missed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("payload", choices=["prbs", "ones"])
    parser.add_argument("--trials", type=int, default=200, help="random starts from reset")
    parser.add_argument("--mframes", type=int, default=120, help="stream length; losses in its first half")
    parser.add_argument("--offset", type=int, default=0, help="bits by which each DS2 starts after the one before")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    bits = ds3_stream(args.payload, args.mframes, args.offset)

    # Losses from the M-frame after the first frame find, split into one block of M-frames per job
    _, found = find_frame(Ds3Framer(Quiet(), 0), bits, 0)
    first, last = found // DS3_MFRAME + 1, args.mframes // 2
    bounds = [first + (last + 1 - first) * n // args.jobs for n in range(args.jobs + 1)]
    blocks = [(bits, bounds[n], bounds[n + 1] - 1) for n in range(args.jobs) if bounds[n] < bounds[n + 1]]
    with Pool(args.jobs) as pool:
        resets = pool.starmap(from_reset, [(bits, seed) for seed in range(args.trials)])
        losses = [t for block in pool.starmap(after_loss, blocks) for t in block]

    print(f"{args.payload} payload, DS2s offset by {args.offset} bits, {args.mframes} M-frames")
    print(f"  from reset, {args.trials} random starts: {summary(resets)}")
    print(f"  after a loss at each of {len(losses)} F bits in M-frames {first} to {last}: {summary(losses)}")


if __name__ == "__main__":
    main()
