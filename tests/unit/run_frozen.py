#!/usr/bin/env python3
"""Frozen-set unit against the reference model."""
import argparse
import random

import unit_common
import scid_model


def cases(count, seed):
    rng = random.Random(seed)
    picked = [(8192, 64), (8192, 2), (26, 2), (32, 8), (88, 64), (1024, 64), (1023, 64), (768, 64),
              (767, 64), (201, 64), (140, 10), (144, 10), (145, 10), (60, 4), (576, 64), (577, 64)]
    while len(picked) < count:
        a = rng.randint(2, 64)
        e = rng.choice([rng.randint(a + 24, 8192), rng.randint(a + 24, 1100), rng.randint(a + 24, 200)])
        picked.append((e, a))
    return picked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    folder = unit_common.build_dir("frozen")
    vectors = folder / "vectors.txt"
    with open(vectors, "w") as out:
        for e, a in cases(args.count, args.seed):
            log2n, _, _, mode = scid_model.code_params(e, a)
            mask = scid_model.frozen_mask(e, a)
            mask = mask + [1] * (1024 - len(mask))
            value = sum(bit << position for position, bit in enumerate(mask))
            out.write(f"{e} {a} {log2n} {mode} {value:0256x}\n")
    print(f"frozen: wrote {args.count} cases", flush=True)

    sources = unit_common.rtl("scid_pkg", "scid_reliability_rom", "scid_frozen")
    sources.append(str(unit_common.ROOT / "tb" / "unit" / "scid_frozen_tb.sv"))
    unit_common.build_and_run("scid_frozen_tb", sources, folder, [f"+vectors={vectors}", "+sweep"])


if __name__ == "__main__":
    main()
