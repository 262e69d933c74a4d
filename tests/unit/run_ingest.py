#!/usr/bin/env python3
"""Ingest unit against the reference model."""
import argparse
import random

import unit_common
import scid_model


def pack_beat(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0x3F) << (6 * lane)
    return word


def pack_words(llrs):
    words = []
    for start in range(0, len(llrs), 8):
        word = 0
        for lane, value in enumerate(llrs[start:start + 8]):
            word |= (value & 0xFF) << (8 * lane)
        words.append(word)
    return words


def plan(count, rng):
    """E, A, beat-count change, drop, stall chance and reset time of each case."""
    fixed = [(8192, 64, 0, 0, 0.0), (8192, 2, 0, 0, 0.0), (1024, 64, 0, 0, 0.0), (700, 64, 0, 0, 0.3),
             (1000, 40, 0, 0, 0.3), (201, 64, 0, 0, 0.3), (420, 64, 0, 0, 0.0), (30, 4, 0, 0, 0.3),
             (60, 4, 0, 0, 0.3), (140, 10, 0, 0, 0.3), (100, 40, 0, 0, 0.3), (8192, 64, -3, 0, 0.0),
             (1000, 40, 5, 0, 0.2), (140, 10, -1, 0, 0.2), (700, 64, 2, 0, 0.0), (300, 20, 0, 1, 0.2),
             (1500, 30, -150, 0, 0.1), (333, 64, -20, 0, 0.1), (29, 3, 1, 0, 0.0)]
    cases = [case + (0,) for case in fixed]
    cases += [(8192, 64, 0, 0, 0.0, 300), (1000, 40, 0, 0, 0.2, 40), (140, 10, 0, 0, 0.0, 100),
              (700, 64, 0, 0, 0.0, 5), (300, 20, 0, 1, 0.0, 10), (8192, 64, 0, 0, 0.0, 1000)]
    while len(cases) < count:
        a = rng.randint(2, 64)
        e = rng.choice([rng.randint(a + 24, 8192), rng.randint(a + 24, 1100), rng.randint(a + 24, 160)])
        change = rng.choice([0, 0, 0, 0, -1, 1, rng.randint(-5, 5)])
        cases.append((e, a, change, 1 if rng.random() < 0.05 else 0, rng.choice([0.0, 0.1, 0.5]), 0))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    folder = unit_common.build_dir("ingest")
    beat_path = folder / "beats.txt"
    case_path = folder / "cases.txt"
    with open(beat_path, "w") as beat_file, open(case_path, "w") as case_file:
        for number, (e, a, change, drop, stall_chance, reset_after) in enumerate(plan(args.count, rng)):
            log2n, n, _, mode = scid_model.code_params(e, a)
            count = max(1, (e + 7) // 8 + change)
            saturating = number == 1
            beats = []
            for _ in range(count):
                if saturating:
                    beats.append([-32] * 8)
                else:
                    beats.append([rng.randint(-32, 31) for _ in range(8)])
            for index, beat in enumerate(beats):
                stall = rng.randint(1, 4) if rng.random() < stall_chance else 0
                beat_file.write(f"{pack_beat(beat):012x} {int(index == count - 1)} {stall}\n")
            llrs, error = scid_model.beats_to_llrs(beats, e)
            case_file.write(f"{number} {e} {log2n} {mode} {drop} {int(error)} {reset_after}\n")
            if not drop and not reset_after:
                for word in pack_words(scid_model.rate_recover(llrs, e, a)):
                    case_file.write(f"{word:016x}\n")
    print(f"ingest: wrote {args.count} cases", flush=True)

    sources = unit_common.rtl("scid_pkg", "scid_staging_ram", "scid_ingest")
    sources += [str(unit_common.ROOT / "tb" / "scid_idle_pkg.sv")]
    sources += [str(unit_common.ROOT / "tb" / "models" / "fakeram7_128x64.sv"),
                str(unit_common.ROOT / "tb" / "unit" / "scid_ingest_tb.sv")]
    unit_common.build_and_run("scid_ingest_tb", sources, folder, [f"+beats={beat_path}", f"+cases={case_path}"])


if __name__ == "__main__":
    main()
