#!/usr/bin/env python3
"""Lag-0 bin counts of a window from the specification's binning formulas.

Kept sample j of a window falls at t0 + j * 340 R (1 + d) UI, its fine code is
its place in the 72 UI cycle in units of 1/1024, and its bin {p, e} follows
from u = (9 f) >> 4 and the line delay Du as the window unit's stage 1 gives
them. The counts are those of both banks, C[p][e], over the 2W kept samples.
"""
import argparse
import sys

import numpy as np

LANES = (8, 16, 32)
CYCLE_UI = 72.0
SAMPLER_UI = 340.0


def samples(lanes, window, offset_ppm, start, eighths):
    ratio = 32 // lanes
    kept = np.arange(2 * window, dtype=np.float64)
    instant = start + kept * SAMPLER_UI * ratio * (1.0 + offset_ppm * 1e-6)
    cycle = np.floor(instant / CYCLE_UI).astype(np.int64)
    fine = np.minimum(np.floor((instant - cycle * CYCLE_UI) * 1024.0 / CYCLE_UI).astype(np.int64), 1023)
    return cycle, fine


def counts(lanes, window, offset_ppm, start, eighths):
    _, fine = samples(lanes, window, offset_ppm, start, eighths)
    v = np.mod(((9 * fine) >> 4) - eighths, 576)
    return np.bincount(((v >> 3) % 4) * 8 + v % 8, minlength=32)


def drift(lanes, window, offset_ppm):
    return 2 * window * (32 // lanes) * SAMPLER_UI * abs(offset_ppm) * 1e-6


def offset_range(lanes, window, least_drift, step_limit):
    ratio = 32 // lanes
    low = least_drift / (2 * window * ratio * SAMPLER_UI * 1e-6)
    high = step_limit / (SAMPLER_UI * ratio * 1e-6)
    return low, high


def sweep(args):
    rng = np.random.default_rng(args.seed)
    cases = 0
    below = []
    worst = None
    while cases < args.cases:
        lanes = int(rng.choice(LANES))
        window = int(np.exp(rng.uniform(np.log(16), np.log(32768))))
        low, high = offset_range(lanes, window, args.drift, args.step)
        if low > high:
            continue
        offset = rng.uniform(low, high) * rng.choice((-1, 1))
        start = rng.uniform(0, CYCLE_UI * 256)
        eighths = int(rng.integers(0, 576))
        least = int(counts(lanes, window, offset, start, eighths).min())
        cases += 1
        case = (least / window, lanes, window, offset, least)
        if worst is None or case < worst:
            worst = case
        if least * args.fraction < window:
            below.append(case)
    print(f"{cases} cases with D >= {args.drift:g} UI and at most {args.step:g} UI between kept samples: "
          f"least bin {worst[4]} of W = {worst[2]} (W/{1 / worst[0]:.1f}) at LANES = {worst[1]}, "
          f"{worst[3]:+.2f} ppm")
    if below:
        for _, lanes, window, offset, least in below[:5]:
            print(f"FAIL LANES = {lanes}, W = {window}, {offset:+.2f} ppm: least bin {least}, below W/{args.fraction:g}")
        print(f"OFFSET BINS FAIL {len(below)} of {cases} cases below W/{args.fraction:g}")
        return 1
    print(f"OFFSET BINS PASS every lag-0 bin at least W/{args.fraction:g} in {cases} cases")
    return 0


def table(args):
    rng = np.random.default_rng(args.seed)
    for lanes in LANES:
        low, high = offset_range(lanes, 1024, args.drift, args.step)
        print(f"LANES = {lanes}: offset at most {high:.1f} ppm; least for W = 1,024, 8,192, 32,768: "
              + ", ".join(f"{offset_range(lanes, w, args.drift, args.step)[0]:.2f}" for w in (1024, 8192, 32768)) + " ppm")
    for offset in args.example:
        least = min(int(counts(32, 1024, sign * offset, rng.uniform(0, CYCLE_UI * 256), int(rng.integers(0, 576))).min())
                    for _ in range(args.phases) for sign in (-1, 1))
        print(f"LANES = 32, W = 1,024, {offset:g} ppm: D = {drift(32, 1024, offset):.1f} UI, least bin {least} "
              f"in the worst of {args.phases} start phases of each sign (mean 64)")

    # past the upper limit: steps of 0.4 UI at LANES = 32
    offset = 0.4 / SAMPLER_UI * 1e6
    for window in (64, 256):
        reached = [int(np.count_nonzero(counts(32, window, sign * offset, rng.uniform(0, CYCLE_UI * 256),
                                               int(rng.integers(0, 576)))))
                   for _ in range(args.phases) for sign in (-1, 1)]
        print(f"LANES = 32, W = {window}, {offset:.0f} ppm: {min(reached)} to {max(reached)} bins reached")

    # short of the least drift: LANES = 8 at 70 ppm
    for window in range(32, 46):
        empty = sum(int(counts(8, window, sign * 70.0, rng.uniform(0, CYCLE_UI * 256),
                               int(rng.integers(0, 576))).min() == 0)
                    for _ in range(args.phases) for sign in (-1, 1))
        print(f"LANES = 8, W = {window}, 70 ppm: D = {drift(8, window, 70.0):.1f} UI, "
              f"an empty bin in {empty} of {2 * args.phases} start phases")
    return 0


def write_cases(args):
    # cases for the reference model: each gives its samples and the counts expected here
    rng = np.random.default_rng(args.seed)
    with open(args.write, "w") as file:
        file.write(f"{args.cases}\n")
        for _ in range(args.cases):
            lanes = int(rng.choice(LANES))
            window = int(rng.integers(32, 600))
            offset = rng.uniform(-200, 200)
            # the model's cycles count from its first, so a borrow needs a cycle before the window's
            start = rng.uniform(CYCLE_UI, CYCLE_UI * 256)
            eighths = int(rng.integers(0, 576))
            cycle, fine = samples(lanes, window, offset, start, eighths)
            expected = counts(lanes, window, offset, start, eighths)
            file.write(f"{lanes} {window} {eighths} {len(cycle)}\n")
            file.write("".join(f"{c} {f}\n" for c, f in zip(cycle, fine)))
            file.write(" ".join(str(n) for n in expected) + "\n")
    print(f"wrote {args.cases} cases to {args.write}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("sweep", "table", "cases"))
    parser.add_argument("--cases", type=int, default=14000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drift", type=float, default=16.0, help="least drift D over a window, UI")
    parser.add_argument("--step", type=float, default=1 / 32, help="most drift between kept samples, UI")
    parser.add_argument("--fraction", type=float, default=40.0, help="every bin at least W over this")
    parser.add_argument("--example", type=float, nargs="*", default=[20.0, 40.0])
    parser.add_argument("--phases", type=int, default=300)
    parser.add_argument("--write")
    args = parser.parse_args()
    if args.mode == "cases" and not args.write:
        parser.error("cases needs --write")
    return {"sweep": sweep, "table": table, "cases": write_cases}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
