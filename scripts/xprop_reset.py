#!/usr/bin/env python3
"""Four-state simulation after reset"""

import argparse
import os
import pathlib
import sys

from design_files import ROOT, InputError, cannot_run, cell_models, design_rtl_files, simulate

CHECK = "xprop_reset"


def main():
    parser = argparse.ArgumentParser(description="Simulate scid in four states through both resets and "
                                     "check that no control output is unknown afterwards.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", nargs="+", help="RTL files in place of those of design.json")
    source.add_argument("--netlist", help="gate-level netlist, simulated with the kit's cell models")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split(),
                        help="cell LEF files, whose fill, decap and tap cells get empty models (default: CHECK_LEFS)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xprop_reset"),
                        help="folder for the file list, models and log")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds the simulation may take")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design and its models
    # RTL runs take the project's models of the SRAMs, clock gates and tie
    # cells, and netlist runs the SRAM models with the kit's cells.
    # The models report to the testbench's idle-check package, which comes first.
    models = [str(ROOT / "tb" / "scid_idle_pkg.sv")]
    models += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    try:
        if arguments.netlist:
            design = [str(pathlib.Path(arguments.netlist).resolve())]
            models = [path for path in models if not pathlib.Path(path).name.startswith("ICG")]
            models += cell_models(work, arguments.lef)
            command = "CHECK_SIMULATE_NETLIST"
            mode = "netlist"
        else:
            design = [str(pathlib.Path(path).resolve()) for path in arguments.rtl] if arguments.rtl else design_rtl_files()
            models += sorted(str(path) for path in (ROOT / "tests" / "models").glob("*.sv"))
            command = "CHECK_SIMULATE_RTL"
            mode = "rtl"
        for path in design + models:
            if not pathlib.Path(path).is_file():
                raise InputError(f"{path} does not exist")
    except InputError as error:
        cannot_run(CHECK, str(error))
    print(f"{CHECK}: {mode} run of {len(design)} design files", flush=True)

    bench = str(ROOT / "scripts" / "xprop_reset_tb.sv")
    status, lines = simulate(CHECK, command, "xprop_reset_tb", models + design + [bench], work,
                             f"xprop_reset_{mode}", arguments.timeout)
    for line in lines:
        if line.startswith(("xprop", "FIGURE", "XPROP")) or "error" in line.lower():
            print(line)

    # Judge the run by the testbench's verdict and the simulator's exit code
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if status == 0 and verdicts == [verdicts[0]] and verdicts[0].startswith("XPROP PASS"):
        print(f"PASS: {mode} run, no control output unknown after reset")
        return 0
    if verdicts and verdicts[-1].startswith("XPROP FAIL"):
        print(f"FAIL: {mode} run, {verdicts[-1][len('XPROP FAIL: '):]}")
        return 1
    print(f"FAIL: {CHECK} cannot run: the {mode} simulation ended with code {status} and no verdict")
    return 2


if __name__ == "__main__":
    sys.exit(main())
