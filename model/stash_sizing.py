#!/usr/bin/env python3
import argparse
import random
import statistics
import sys
from multiprocessing import Pool

try:
    from model.hashes import STASH_DEPTH
    from model.placement import StashOverflow, place, stash_used
except ImportError:
    from hashes import STASH_DEPTH
    from placement import StashOverflow, place, stash_used

PAIRS = 1024
SPLITS = PAIRS.bit_length()


def random_keys(seed, pairs=PAIRS):
    generator = random.Random(seed)
    keys = set()
    while len(keys) < pairs:
        keys.add((generator.getrandbits(16), generator.getrandbits(20)))
    return keys


def range_keys(seed, pairs=PAIRS, requester_bits=None):
    """A block of consecutive requester IDs on a block of consecutive stream IDs.

    The bases are drawn from the seed, and even seeds align them to the block
    sizes. The split of the pairs is drawn too unless requester_bits names it.
    """
    generator = random.Random(seed)
    if requester_bits is None:
        requester_bits = generator.randint(0, pairs.bit_length() - 1)
    requesters = 1 << requester_bits
    streams = pairs // requesters
    requester_base = generator.randrange(0, (1 << 16) - requesters + 1)
    stream_base = generator.randrange(0, (1 << 20) - streams + 1)
    if seed % 2 == 0:
        requester_base &= ~(requesters - 1)
        stream_base &= ~(streams - 1)
    return {(requester, stream)
            for requester in range(requester_base, requester_base + requesters)
            for stream in range(stream_base, stream_base + streams)}


def stash_needed(keys):
    try:
        return stash_used(place(keys))
    except StashOverflow:
        return None


def random_set(seed):
    return stash_needed(random_keys(seed))


def range_set(job):
    seed, requester_bits = job
    return stash_needed(range_keys(seed, requester_bits=requester_bits))


def run(sets=100, pairs=PAIRS, shape="random"):
    """Return the stash entries used by each set, None for a set that overflowed."""
    if shape == "random":
        return [stash_needed(random_keys(seed, pairs)) for seed in range(sets)]
    return [stash_needed(range_keys(seed, pairs)) for seed in range(sets)]


def summary(name, used):
    overflows = used.count(None)
    placed = [count for count in used if count is not None]
    line = f"{name:<24} {len(used):>6}"
    if placed:
        line += f" {max(placed):>6} {statistics.mean(placed):>6.1f} {sum(count >= 40 for count in placed):>6}"
    return line + f" {overflows:>9}", overflows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=2000, help="random sets, and ranges for each split")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    print(f"sets of {PAIRS} pairs, stash of {STASH_DEPTH} entries")
    print(f"{'shape':<24} {'sets':>6} {'worst':>6} {'mean':>6} {'40 up':>6} {'overflows':>9}")
    failed = False
    with Pool(arguments.jobs) as pool:
        line, overflows = summary("random", pool.map(random_set, range(arguments.sets), chunksize=20))
        print(line, flush=True)
        failed |= overflows > 0
        for requester_bits in range(SPLITS):
            requesters = 1 << requester_bits
            jobs = [(seed, requester_bits) for seed in range(arguments.sets)]
            name = f"{requesters} x {PAIRS // requesters} ranges"
            line, overflows = summary(name, pool.map(range_set, jobs, chunksize=20))
            print(line, flush=True)
            failed |= overflows > 0

    if failed:
        print("FAIL: a set needs more stash entries than there are")
        return 1
    print("PASS: every set placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
