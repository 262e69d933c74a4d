#!/usr/bin/env python3
"""Spare-cell islands"""

import argparse
import os
import re
import sys

from design_files import InputError, cannot_run, def_statements, open_text, read_def, read_lef_masters

CHECK = "spare_cells"
SPARE_COUNT_RANGE = (800, 1600)
MAX_DISTANCE_UM = 40.0

# Kinds of an island and their masters, without the Vt suffix
KIND_MASTERS = {
    "inv_x1": "INVx1",
    "inv_x3": "INVx3",
    "buf_x2": "BUFx2",
    "buf_x4": "BUFx4f",
    "hold": "HB1xp67",
    "nand2": "NAND2x1",
    "nand3": "NAND3x1",
    "nor2": "NOR2x1",
    "nor3": "NOR3x1",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "aoi22": "AOI22x1",
    "oai22": "OAI22x1",
    "xor2": "XOR2x1",
    "flop": "SDFHx1",
}
TIE_KIND = "tie"
TIE_MASTER = "TIELOx1"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

SPARE_NAME = re.compile(r"spare_i(\d{2})_(.+)_(\d+)")
REVISION_TIES = "u_metal_revision"
BLOCK_MASTERS = {"fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")


def main():
    parser = argparse.ArgumentParser(description="Count the spare-cell islands of a placed or routed DEF and "
                                     "measure how far every cell of the function is from a complete one.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF, normally the final one")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split(),
                        help="technology, cell and macro LEF files (default: CHECK_LEFS)")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM,
                        help=f"largest x plus y distance in um from a cell to its island (default {MAX_DISTANCE_UM:g})")
    parser.add_argument("--used", help="spares that a metal-only change has taken, one name a line; they count as "
                        "cells of the function, and islands that they leave without a kind are reported, not failed")
    arguments = parser.parse_args()
    if not arguments.lef:
        cannot_run(CHECK, "no LEF files given")
    used = set()
    if arguments.used:
        try:
            used = {line.strip() for line in open(arguments.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            cannot_run(CHECK, f"{arguments.used}: {error.strerror}")
        if not used:
            cannot_run(CHECK, f"{arguments.used} names no spare")

    # Read the masters and the placed components
    try:
        masters = read_lef_masters(arguments.lef)
        print(f"{CHECK}: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        components = read_placements(arguments.def_file)
    except InputError as error:
        cannot_run(CHECK, str(error))
    if not components:
        cannot_run(CHECK, f"{arguments.def_file} has no components")

    def centre(name, master_name, x, y, orientation):
        master = masters.get(master_name)
        if master is None:
            cannot_run(CHECK, f"instance {name} has master {master_name}, which no LEF defines")
        width, height = (master.height, master.width) if orientation in ROTATED else (master.width, master.height)
        return design.microns(x) + width / 2, design.microns(y) + height / 2

    # Sort the components into spares, ties, function cells and the rest
    islands = {}
    ties = {}
    spare_total = 0
    kind_totals = {kind: 0 for kind in KIND_MASTERS}
    unplaced = []
    bad_names = []
    unknown_kinds = []
    wrong_masters = []
    function_cells = []
    left_out = {"macro": 0, "physical": 0, "unplaced": 0}
    used_found = set()
    for name, master_name, status, x, y, orientation in components:
        plain = unescape(name)
        is_spare = plain.startswith("spare_") and REVISION_TIES not in plain and plain not in used
        if plain in used:
            used_found.add(plain)
        if status not in PLACED:
            if is_spare:
                unplaced.append(plain)
            else:
                left_out["unplaced"] += 1
            continue

        if is_spare:
            match = SPARE_NAME.fullmatch(plain)
            if match is None:
                spare_total += 1
                bad_names.append(plain)
                continue
            number, kind = match.group(1), match.group(2)
            if kind == TIE_KIND:
                ties[number] = ties.get(number, 0) + 1
                if not matches_master(master_name, TIE_MASTER):
                    wrong_masters.append(f"{plain} is {master_name}, where a tie takes {TIE_MASTER}")
                continue
            spare_total += 1
            island = islands.setdefault(number, {"centres": [], "kinds": set()})
            island["centres"].append(centre(plain, master_name, x, y, orientation))
            if kind not in KIND_MASTERS:
                unknown_kinds.append(f"{plain} ({kind})")
                continue
            kind_totals[kind] += 1
            if matches_master(master_name, KIND_MASTERS[kind]):
                island["kinds"].add(kind)
            else:
                wrong_masters.append(f"{plain} is {master_name}, where {kind} takes {KIND_MASTERS[kind]}")
            continue

        if master_name in BLOCK_MASTERS:
            left_out["macro"] += 1
        elif master_name.startswith(PHYSICAL_PREFIXES):
            left_out["physical"] += 1
        else:
            function_cells.append((plain, master_name, *centre(plain, master_name, x, y, orientation)))
    tie_total = sum(ties.values())
    if used - used_found:
        cannot_run(CHECK, f"{len(used - used_found)} used spares are not in the DEF, {sorted(used - used_found)[0]} first")
    if used:
        print(f"{CHECK}: {len(used)} spares taken by the change count as cells of the function", flush=True)
    print(f"{CHECK}: {spare_total} spares and {tie_total} spare ties, {len(function_cells)} cells of the function, "
          f"{left_out['macro']} macros, {left_out['physical']} fill, decap and tap cells and "
          f"{left_out['unplaced']} unplaced components left out", flush=True)
    if not function_cells:
        cannot_run(CHECK, "the design has no placed cells of the function")

    # Print the islands
    print(f"{CHECK}: {'island':>6} {'x um':>9} {'y um':>9} {'spares':>6} {'ties':>4}  kinds missing")
    complete = []
    incomplete = []
    for number in sorted(set(islands) | set(ties)):
        island = islands.get(number, {"centres": [], "kinds": set()})
        missing = [kind for kind in KIND_MASTERS if kind not in island["kinds"]]
        count = len(island["centres"])
        if count:
            x = sum(point[0] for point in island["centres"]) / count
            y = sum(point[1] for point in island["centres"]) / count
            position = f"{x:9.3f} {y:9.3f}"
        else:
            position = f"{'-':>9} {'-':>9}"
        print(f"{CHECK}: {number:>6} {position} {count:6d} {ties.get(number, 0):4d}  {' '.join(missing) or '-'}")
        if missing:
            incomplete.append((number, missing))
        else:
            complete.append((number, x, y))
    print(f"{CHECK}: {'kind':<8} {'master':<8} {'spares':>6}")
    for kind, master_name in KIND_MASTERS.items():
        print(f"{CHECK}: {kind:<8} {master_name:<8} {kind_totals[kind]:6d}")

    # Take the share against the function cells
    # These are the placed standard cells other than spares, spare ties, fill,
    # decap and taps, so the function's own tie cells (the revision register's
    # among them) count and the islands' ties do not.
    share = 100.0 * spare_total / len(function_cells)
    print(f"FIGURE spare_cells {spare_total}")
    print(f"FIGURE spare_ties {tie_total}")
    print(f"FIGURE spare_islands {len(set(islands) | set(ties))}")
    print(f"FIGURE spare_share_percent {share:.2f}", flush=True)

    # Judge the islands and the names
    failures = 0
    if not islands and not ties:
        failures += report(False, "the design has no spare-cell islands")
    elif not incomplete:
        failures += report(True, f"all {len(complete)} islands hold every kind of the {len(KIND_MASTERS)}")
    for number, missing in incomplete:
        if used:
            print(f"{CHECK}: island {number} no longer holds {', '.join(missing)}, taken by the change")
        else:
            failures += report(False, f"island {number} lacks {', '.join(missing)}")
    failures += report_names(unplaced, "not placed")
    failures += report_names(bad_names, "with a name that does not parse")
    failures += report_names(unknown_kinds, "of an unknown kind")
    failures += report_names(wrong_masters, "with the wrong master")
    if (islands or ties) and not (unplaced or bad_names or unknown_kinds or wrong_masters):
        failures += report(True, "every spare is placed, and its name and master give a known kind")
    low, high = SPARE_COUNT_RANGE
    failures += report(low - len(used) <= spare_total <= high, f"{spare_total} spare cells ({low - len(used)} to {high})")
    if used:
        print(f"FIGURE spare_cells_used {len(used)}")
        print(f"FIGURE spare_islands_complete {len(complete)}")

    # Measure the distance to the nearest complete island
    if not complete:
        failures += report(False, "no island is complete, so no cell of the function has a spare of every kind "
                           "within reach")
        return 1
    print(f"{CHECK}: measuring {len(function_cells)} cells against {len(complete)} complete islands", flush=True)
    worst = None
    total = 0.0
    beyond = 0
    for name, master_name, x, y in function_cells:
        distance, number = min((abs(x - island_x) + abs(y - island_y), number)
                               for number, island_x, island_y in complete)
        total += distance
        if distance > arguments.max_distance:
            beyond += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, master_name, x, y, number)
    distance, name, master_name, x, y, number = worst
    print(f"{CHECK}: worst cell {name} ({master_name}) at {x:.3f} {y:.3f} um, {distance:.3f} um from island {number}")
    print(f"FIGURE spare_distance_max_um {distance:.3f}")
    print(f"FIGURE spare_distance_mean_um {total / len(function_cells):.3f}")
    summary = (f"largest distance {distance:.3f} um from {name} to a complete island, "
               f"{beyond} of {len(function_cells)} cells beyond {arguments.max_distance:g} um")
    if used:
        # After a change the islands it drew on may be partial, so the reach
        # of the free spares is a figure of the change, not a bar
        print(f"FIGURE spare_cells_beyond {beyond}")
        print(f"{CHECK}: after the change, {summary}")
    else:
        failures += report(beyond == 0, summary)
    return 1 if failures else 0


def read_placements(path):
    """Return name, master, status, x, y and orientation of every component"""
    text = open_text(path)
    start = re.search(r"^[ \t]*COMPONENTS\s+\d+\s*;", text, re.MULTILINE)
    if start is None:
        raise InputError(f"{path} has no COMPONENTS section")
    end = re.compile(r"^[ \t]*END\s+COMPONENTS\b", re.MULTILINE).search(text, start.end())
    if end is None:
        raise InputError(f"{path}: section COMPONENTS has no END")
    components = []
    for words in def_statements(text[start.end():end.start()], path):
        if not words:
            continue
        status = next((word for word in words if word in PLACED + ("UNPLACED",)), None)
        if status not in PLACED:
            components.append((words[1], words[2], status, None, None, None))
            continue
        index = words.index(status)
        try:
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError
            x, y = int(words[index + 2]), int(words[index + 3])
            orientation = words[index + 5]
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot read the place of component {' '.join(words[:12])}")
        components.append((words[1], words[2], status, x, y, orientation))
    return components


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def matches_master(master_name, base):
    return any(master_name == base + suffix for suffix in VT_SUFFIXES)


def report(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}: {message}", flush=True)
    return 0 if passed else 1


def report_names(names, problem):
    # List a few, since a fault of the flow repeats on every island
    if not names:
        return 0
    shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
    return report(False, f"{len(names)} {'spare' if len(names) == 1 else 'spares'} {problem}: {shown}")


if __name__ == "__main__":
    sys.exit(main())
