#!/usr/bin/env python3
"""SLVT share of the standard-cell instances"""

import argparse
import os
import re
import sys

from design_files import InputError, cannot_run, read_def, read_lef_masters, read_netlist

CHECK = "vt_share"
SLVT_LIMIT_PCT = 28.0

# ASAP7 names the threshold voltage in the last field of a cell name
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="Measure the SLVT share of a placed design or a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="structural Verilog netlist")
    parser.add_argument("--top", default="scid", help="top module of the netlist")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split(),
                        help="technology, cell and macro LEF files (default: CHECK_LEFS)")
    arguments = parser.parse_args()
    if not arguments.lef:
        cannot_run(CHECK, "no LEF files given")

    # Read the instances and their masters
    try:
        masters = read_lef_masters(arguments.lef)
        if arguments.def_file:
            print(f"{CHECK}: reading {arguments.def_file}", flush=True)
            instances = [(name, master) for name, master, status in read_def(arguments.def_file).components]
        else:
            print(f"{CHECK}: reading {arguments.netlist}", flush=True)
            netlist = read_netlist(arguments.netlist, arguments.top)
            instances = [(name, master) for master, name, pins in netlist.instances]
    except InputError as error:
        cannot_run(CHECK, str(error))
    if not instances:
        cannot_run(CHECK, "the design has no instances")

    # Count standard cells by threshold voltage
    # Fill, decap and tap cells are left out, because they hold no logic and
    # their number follows the free area. Tie cells count as logic.
    counts = {name: 0 for name in VT_NAMES.values()}
    left_out = {"macro": 0, "physical": 0}
    for name, master_name in instances:
        master = masters.get(master_name)
        if master is None:
            cannot_run(CHECK, f"instance {name} has master {master_name}, which no LEF defines")
        if master.is_block:
            left_out["macro"] += 1
            continue
        if master.is_physical_only:
            left_out["physical"] += 1
            continue
        match = VT_SUFFIX.search(master_name)
        if match is None:
            cannot_run(CHECK, f"instance {name} has master {master_name}, whose threshold voltage is unknown")
        counts[VT_NAMES[match.group(1)]] += 1
    cells = sum(counts.values())
    if cells == 0:
        cannot_run(CHECK, "the design has no standard-cell instances")
    print(f"{CHECK}: {cells} standard cells, {left_out['macro']} macros and "
          f"{left_out['physical']} fill, decap and tap cells left out", flush=True)
    for vt, count in counts.items():
        print(f"{CHECK}: {vt} {count} ({100.0 * count / cells:.2f}%)")

    share = 100.0 * counts["SLVT"] / cells
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share <= SLVT_LIMIT_PCT:
        print(f"PASS: SLVT share {share:.2f}% of {cells} cells (at most {SLVT_LIMIT_PCT:g}%)")
        return 0
    print(f"FAIL: SLVT share {share:.2f}% of {cells} cells (at most {SLVT_LIMIT_PCT:g}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
