#!/usr/bin/env python3
"""Combiner unit against the reference model."""
import argparse
import random

import unit_common
import scid_model
from run_ingest import pack_words


def llrs(rng, count):
    return [rng.choice([rng.randint(-127, 127), rng.choice([-127, 127, 0]), rng.randint(-20, 20)])
            for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    fixed = [(8192, 64, 62, 3, 0), (8192, 64, 0, 2, 0), (1024, 64, 30, 1, 0), (8192, 64, 10, 0, 0),
             (8192, 64, 5, 1, 1), (30, 4, 0, 3, 0), (60, 4, 2, 2, 0), (140, 10, 8, 1, 0), (201, 64, 40, 3, 0)]
    cases = list(fixed)
    while len(cases) < args.count:
        a = rng.randint(2, 64)
        e = rng.choice([rng.randint(a + 24, 8192), rng.randint(a + 24, 1100), rng.randint(a + 24, 160)])
        cases.append((e, a, rng.randint(0, a - 2), rng.randint(0, 3), int(rng.random() < 0.2)))

    folder = unit_common.build_dir("combiner")
    case_path = folder / "cases.txt"
    with open(case_path, "w") as out:
        for number, (e, a, rv_pos, rv_diff, copy) in enumerate(cases):
            log2n, n, _, _ = scid_model.code_params(e, a)
            mask = scid_model.frozen_mask(e, a)
            mask = mask + [1] * (1024 - len(mask))
            stored = llrs(rng, n)
            staged = llrs(rng, n)
            difference = scid_model.difference_codeword(e, a, rv_pos, rv_diff)
            result = scid_model.combine(stored, staged, difference, bool(copy))
            entry = rng.randint(0, 15)
            out.write(f"{number} {e} {a} {rv_pos} {rv_diff} {copy} {entry} {log2n}\n")
            out.write(f"{sum(bit << position for position, bit in enumerate(mask)):0256x}\n")
            for old, new, combined in zip(pack_words(stored), pack_words(staged), pack_words(result)):
                out.write(f"{old:016x} {new:016x} {combined:016x}\n")
    print(f"combiner: wrote {len(cases)} cases", flush=True)

    sources = unit_common.rtl("scid_pkg", "scid_soft_buffer_ram", "scid_staging_ram", "scid_combiner")
    sources += [str(unit_common.ROOT / "tb" / "scid_idle_pkg.sv")]
    sources += [str(unit_common.ROOT / "tb" / "models" / "fakeram_256x64.sv"),
                str(unit_common.ROOT / "tb" / "models" / "fakeram7_128x64.sv"),
                str(unit_common.ROOT / "tb" / "unit" / "scid_combiner_tb.sv")]
    unit_common.build_and_run("scid_combiner_tb", sources, folder, [f"+cases={case_path}"])


if __name__ == "__main__":
    main()
