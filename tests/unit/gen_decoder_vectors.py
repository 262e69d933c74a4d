#!/usr/bin/env python3
"""Decoder jobs and their expected results from the reference model."""
import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import scid_model  # noqa: E402


def channel(mask, a, rng, amplitude, noise):
    """Noisy LLRs of a random payload, 8-bit and saturated."""
    payload = [rng.randint(0, 1) for _ in range(a)]
    block = payload + scid_model.crc24c(payload)
    coded = scid_model.polar_transform(scid_model.place_information(block, mask))
    values = [(1 - 2 * int(bit)) * amplitude + rng.gauss(0, noise) for bit in coded]
    return [max(-127, min(127, int(round(value)))) for value in values]


def extreme(n, rng):
    """LLRs at full scale and random signs, which drive metrics into saturation."""
    return [rng.choice([-127, 127, rng.randint(-127, 127)]) for _ in range(n)]


def split(n, rng):
    """Full-scale upper half and a quiet lower half. With every information bit
    in the upper half, the root g hands each path LLRs of +127 or -127 by its own
    partial sums, so the penalties of the frozen lower half part the metrics and
    the worst survivors saturate."""
    upper = [rng.choice([-127, 127]) for _ in range(n // 2)]
    lower = [rng.randint(-2, 2) for _ in range(n // 2)]
    return upper + lower


def random_mask(log2n, k, rng, upper_only=False):
    n = 1 << log2n
    info = set(rng.sample(range(n // 2 if upper_only else n), k))
    return [0 if position in info else 1 for position in range(n)]


def jobs(count, seed):
    """Mix of the worst-case code, spec-built masks, random masks and skipped jobs."""
    rng = random.Random(seed)
    picked = []
    picked.append(("spec", 8192, 64, 8, 12))
    picked.append(("spec", 8192, 64, 6, 40))
    picked.append(("spec", 8192, 64, 127, 0))
    picked.append(("skip", 8192, 64, 0, 0))
    picked.append(("spec", 8192, 2, 10, 20))
    picked.append(("spec", 26, 2, 10, 10))
    picked.append(("spec", 60, 4, 127, 300))
    picked.append(("extreme", 8192, 64, 0, 0))
    picked.append(("extreme", 700, 50, 0, 0))
    picked.append(("split", 8192, 64, 0, 0))
    picked.append(("split", 8192, 40, 0, 0))
    while len(picked) < count:
        kind = rng.choice(["spec", "spec", "spec", "random", "skip", "extreme", "split"])
        a = rng.randint(2, 64)
        e = rng.choice([rng.randint(a + 24, 8192), rng.randint(a + 24, 1100), rng.randint(a + 24, 200)])
        picked.append((kind, e, a, rng.choice([4, 8, 16, 60, 127]), rng.choice([0, 6, 12, 25, 50, 200])))
    return picked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list-size", type=int, default=8)
    args = parser.parse_args()

    rng = random.Random(args.seed + 1000)
    passed = 0
    with open(args.output, "w") as out:
        for index, (kind, e, a, amplitude, noise) in enumerate(jobs(args.count, args.seed)):
            log2n, n, k, _ = scid_model.code_params(e, a)
            if kind == "random":
                mask = random_mask(log2n, k, rng)
            elif kind == "split":
                mask = random_mask(log2n, k, rng, upper_only=True)
            else:
                mask = scid_model.frozen_mask(e, a)
            status = rng.randrange(0, 1 << 16) & 0xFFFE
            if kind == "skip":
                llrs = [0] * n
                pass_flag = 0
                payload = 0
            else:
                if kind == "extreme":
                    llrs = extreme(n, rng)
                elif kind == "split":
                    llrs = split(n, rng)
                else:
                    llrs = channel(mask, a, rng, amplitude, noise)
                result = scid_model.scl_decode(llrs, mask, a, args.list_size)
                pass_flag = int(result.passed)
                payload = scid_model.payload_to_int(result.payload)
                passed += pass_flag
            frozen = sum(bit << position for position, bit in enumerate(mask + [1] * (1024 - n)))
            timed = int(kind == "spec")
            out.write(f"job {log2n} {a} {int(kind == 'skip')} {status:04x} {pass_flag} {payload:016x} {timed}\n")
            out.write(f"{frozen:0256x}\n")
            for word in range(n // 8):
                value = 0
                for lane in range(8):
                    value |= (llrs[8 * word + lane] & 0xFF) << (8 * lane)
                out.write(f"{value:016x}\n")
            print(f"job {index}: {kind} E={e} A={a} N={n} pass={pass_flag}", flush=True)
    print(f"wrote {args.count} jobs, {passed} with a passing CRC, to {args.output}", flush=True)


if __name__ == "__main__":
    main()
