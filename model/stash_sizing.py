#!/usr/bin/env python3
import argparse
import random
import statistics
import sys

try:
    from model.hashes import STASH_DEPTH
    from model.placement import StashOverflow, place, stash_used
except ImportError:
    from hashes import STASH_DEPTH
    from placement import StashOverflow, place, stash_used

PAIRS = 1024


def random_keys(seed, pairs=PAIRS):
    generator = random.Random(seed)
    keys = set()
    while len(keys) < pairs:
        keys.add((generator.getrandbits(16), generator.getrandbits(20)))
    return keys


def run(sets=100, pairs=PAIRS):
    """Return the stash entries used by each set, None for a set that overflowed."""
    used = []
    for seed in range(sets):
        try:
            used.append(stash_used(place(random_keys(seed, pairs))))
        except StashOverflow:
            used.append(None)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=100)
    parser.add_argument("--pairs", type=int, default=PAIRS)
    arguments = parser.parse_args()

    used = run(arguments.sets, arguments.pairs)
    overflows = used.count(None)
    placed = [count for count in used if count is not None]

    print(f"sets {len(used)}, pairs per set {arguments.pairs}, stash {STASH_DEPTH}")
    if placed:
        print(f"stash entries used: worst {max(placed)}, "
              f"mean {statistics.mean(placed):.1f}, best {min(placed)}")
    if overflows:
        print(f"FAIL: {overflows} sets need more than {STASH_DEPTH} stash entries")
        return 1
    print("PASS: every set placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
