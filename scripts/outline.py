#!/usr/bin/env python3
"""Outline and starting utilization"""

import argparse
import os
import sys

from design_files import InputError, cannot_run, read_def, read_lef_masters, read_lef_sites, read_netlist

CHECK = "outline"
ASPECT_TARGET = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION_TARGET_PCT = 56.0


def main():
    parser = argparse.ArgumentParser(description="Measure the outline of a DEF and the starting utilization "
                                     "of the synthesized netlist in its core.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan, placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="scid", help="top module of the netlist")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split(),
                        help="technology, cell and macro LEF files (default: CHECK_LEFS)")
    arguments = parser.parse_args()
    if not arguments.lef:
        cannot_run(CHECK, "no LEF files given")

    try:
        masters = read_lef_masters(arguments.lef)
        print(f"{CHECK}: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        print(f"{CHECK}: reading {arguments.netlist}", flush=True)
        netlist = read_netlist(arguments.netlist, arguments.top)
    except InputError as error:
        cannot_run(CHECK, str(error))

    # Measure the die and the core
    # The core is the box of the placement rows, as the placer sees it.
    if not design.rows:
        cannot_run(CHECK, f"{arguments.def_file} has no rows")
    x0, y0, x1, y1 = design.die
    die_width = design.microns(x1 - x0)
    die_height = design.microns(y1 - y0)
    sites = read_lef_sites(arguments.lef)
    core = None
    for site_name, x, y, columns, rows, step_x, step_y in design.rows:
        if site_name not in sites:
            cannot_run(CHECK, f"row site {site_name} is not in the LEF files")
        site_width, site_height = (round(size * design.units) for size in sites[site_name])
        box = (x, y, x + (columns - 1) * step_x + site_width, y + (rows - 1) * step_y + site_height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    core_x0, core_y0, core_x1, core_y1 = core
    core_width = design.microns(core_x1 - core_x0)
    core_height = design.microns(core_y1 - core_y0)
    print(f"{CHECK}: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
          f"from {len(design.rows)} rows", flush=True)

    # Sum the synthesized cells and the macros
    cell_area = 0.0
    macro_area = 0.0
    for master_name, name, pins in netlist.instances:
        master = masters.get(master_name)
        if master is None:
            cannot_run(CHECK, f"instance {name} has master {master_name}, which no LEF defines")
        if master.is_block:
            macro_area += master.area
        else:
            cell_area += master.area
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"{CHECK}: {len(netlist.instances)} instances, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2",
          flush=True)

    aspect = die_width / die_height
    print(f"FIGURE die_width_um {die_width:.3f}")
    print(f"FIGURE die_height_um {die_height:.3f}")
    print(f"FIGURE core_width_um {core_width:.3f}")
    print(f"FIGURE core_height_um {core_height:.3f}")
    print(f"FIGURE aspect_ratio {aspect:.4f}")
    print(f"FIGURE starting_utilization_pct {utilization:.2f}")

    # Judge the targets
    # The outline must be 1.4 times wider than tall within 1%, and the
    # starting utilization must round to 56%.
    failures = 0
    aspect_met = abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE
    failures += report(aspect_met, f"aspect {aspect:.4f}, width over height "
                       f"(target {ASPECT_TARGET:g} within {100 * ASPECT_TOLERANCE:g}%)")
    utilization_met = abs(utilization - UTILIZATION_TARGET_PCT) < 0.5
    failures += report(utilization_met, f"starting utilization {utilization:.2f}% "
                       f"(target {UTILIZATION_TARGET_PCT:g}%)")
    return 1 if failures else 0


def report(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}: {message}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
