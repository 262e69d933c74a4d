#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

from design_files import InputError, tool_command

CHECK = "read_views"
CORNERS = ("SS", "TT", "FF")
SCRIPT = pathlib.Path(__file__).resolve().parent / "read_views.tcl"

SECTIONS = ("gds", "lef", "netlist", "models")

# Largest difference between model and block at a sampled port, in ps
TOLERANCE = 1.0

# One input and one output of each interface, with the clock of its budget
PORTS = [
    ("llr_data[0]", "core_clk"),
    ("desc_data[0]", "core_clk"),
    ("res_ready", "core_clk"),
    ("axil_wdata[0]", "axi_clk"),
    ("llr_ready", "core_clk"),
    ("desc_ready", "core_clk"),
    ("res_data[0]", "core_clk"),
    ("axil_rdata[0]", "axi_clk"),
    ("scan_out[0]", "core_clk"),
]


def note(message):
    print(f"{CHECK}: {message}", flush=True)


def read_gds(path):
    """Print the top cell, cell count and size of the GDS"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
    top = tops[0]
    box = top.dbbox()
    layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    note(f"scid.gds: top cell {top.name}, {layout.cells()} cells, {top.child_instances()} instances in the top cell, "
         f"{box.width():.3f} um by {box.height():.3f} um, {layers} layers drawn, database unit {layout.dbu} um")
    if top.name != "scid":
        raise InputError(f"the top cell of {path} is {top.name}, not scid")


def write_wrapper(netlist, path):
    """Write a chip netlist with one instance of the model cell"""
    text = pathlib.Path(netlist).read_text(errors="replace")
    header = re.search(r"\bmodule\s+scid\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"no module scid header in {netlist}")
    declarations = []
    for line in text[header.end():].splitlines():
        if re.match(r"\s*(input|output|inout)\b", line):
            declarations.append(line.strip())
        elif line.strip():
            break
    names = [name.strip() for name in header.group(1).split(",")]
    if len(declarations) != len(names):
        raise InputError(f"module scid in {netlist} declares {len(declarations)} of its {len(names)} ports")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    path.write_text("module scid_chip (" + ", ".join(names) + ");\n  " + "\n  ".join(declarations)
                    + f"\n  scid u_scid (\n    {connections}\n  );\nendmodule\n")
    return len(names)


def run_layout(section, settings, work, log_name, timeout):
    """Run one section of the read-back in a fresh layout session"""
    log = work / f"{log_name}.log"
    environment = dict(os.environ, VIEW_SECTION=section, **settings)
    command = tool_command("CHECK_LAYOUT").split() + [str(SCRIPT)]
    note(f"{log_name}: fresh session, log in {log}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"{log_name} ran past {timeout} s")
    except OSError as error:
        raise InputError(f"cannot start the layout tool: {error}")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(f"{CHECK}: ") or line.startswith("FAIL: "):
            print(line, flush=True)
        elif re.match(r"\s*(Found|Annotated|Not annotated|Total)\b.*(nets|pins|annotat)", line, re.I):
            note(f"{log_name}: {line.strip()}")
    if result.returncode != 0:
        raise InputError(f"{log_name} ended with exit code {result.returncode}")
    return lines


def port_timing(lines):
    """Return the port lines of a session as {port: (clock, direction, late, early)}"""
    ports = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 7:
            ports[words[2]] = (words[3], words[4], float(words[5]), float(words[6]))
        elif words[:1] == ["PORT"]:
            ports[words[2]] = None
    return ports


def compare_ports(corner, ports, model, block):
    """Print each sampled port of the model beside the block and count the figures out of tolerance"""
    mismatches = 0
    for port, _ in ports:
        if model.get(port) is None or block.get(port) is None:
            print(f"FAIL: {corner} {port}: no timed path in the {'model' if model.get(port) is None else 'block'}",
                  flush=True)
            mismatches += 1
            continue
        clock_name, direction, *model_figures = model[port]
        block_figures = block[port][2:]
        if direction == "input":
            names = ("setup", "hold")
        else:
            names = ("max clock to output", "min clock to output")
        for name, model_value, block_value in zip(names, model_figures, block_figures):
            difference = model_value - block_value
            verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
            mismatches += verdict == "FAIL"
            print(f"{verdict}: {corner} {port} ({clock_name} {direction}) {name} {model_value:.1f} ps in the model, "
                  f"{block_value:.1f} ps in the block ({difference:+.1f})", flush=True)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back in a fresh session, and hold each timing model "
                                     "to the routed block timed with its derates.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True, help="routed design (.odb or .def) for the block's own timing")
    parser.add_argument("--work", required=True, help="folder for logs and the wrapper netlist")
    parser.add_argument("--libs", nargs="+", default=os.environ.get("CHECK_LIBS", os.environ.get("FLOW_LIBS", "")).split(),
                        help="SS libraries of the kit and the macros; _SS_ in a name gives the other corners "
                             "(default: CHECK_LIBS or FLOW_LIBS)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners of the timing models")
    parser.add_argument("--ports", nargs="+", metavar="PORT:CLOCK",
                        default=[f"{port}:{clock}" for port, clock in PORTS],
                        help="sampled ports of the models, each with the clock of its budget")
    parser.add_argument("--only", nargs="+", choices=SECTIONS, default=list(SECTIONS), help="views to read")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()
    ports = [tuple(entry.rsplit(":", 1)) for entry in arguments.ports]

    views = pathlib.Path(arguments.views).resolve()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.libs:
        print(f"FAIL: {CHECK} cannot run: no libraries given", flush=True)
        return 2
    unread = []
    mismatches = 0
    common = {"VIEW_DIR": str(views), "VIEW_WORK": str(work)}

    # GDS in KLayout
    if "gds" in arguments.only:
        note(f"reading {views / 'scid.gds'}")
        try:
            read_gds(views / "scid.gds")
        except (InputError, RuntimeError, ImportError) as error:
            print(f"FAIL: scid.gds: {error}", flush=True)
            unread.append("scid.gds")

    # Abstract in the router
    if "lef" in arguments.only:
        try:
            run_layout("lef", common, work, "lef", arguments.timeout)
        except InputError as error:
            print(f"FAIL: scid.lef: {error}", flush=True)
            unread.append("scid.lef")

    # Netlist, constraints and parasitics in a timing session
    slow_libs = " ".join(arguments.libs)
    for mode in ("func", "shift") if "netlist" in arguments.only else ():
        try:
            run_layout("netlist", dict(common, VIEW_LIBS=slow_libs, VIEW_MODE=mode), work, f"netlist_{mode}",
                       arguments.timeout)
        except InputError as error:
            print(f"FAIL: scid.v with scid_{mode}.sdc: {error}", flush=True)
            unread.append(f"scid.v, scid_{mode}.sdc")

    # Timing models against the block timed with its derates
    if "models" in arguments.only:
        wrapper = work / "scid_chip.v"
        try:
            count = write_wrapper(views / "scid.v", wrapper)
            note(f"wrote {wrapper} with {count} ports")
        except (InputError, OSError) as error:
            print(f"FAIL: {CHECK} cannot run: cannot write the model's wrapper: {error}", flush=True)
            return 2
        port_list = " ".join(f"{port}:{clock}" for port, clock in ports)
        for corner in arguments.corners:
            libs = " ".join(lib.replace("_SS_", f"_{corner}_") for lib in arguments.libs)
            settings = dict(common, VIEW_CORNER=corner, VIEW_PORTS=port_list)
            try:
                model = port_timing(run_layout("model", dict(settings, VIEW_WRAPPER=str(wrapper)), work,
                                               f"model_{corner}", arguments.timeout))
            except InputError as error:
                print(f"FAIL: scid_{corner}.lib: {error}", flush=True)
                unread.append(f"scid_{corner}.lib")
                continue
            try:
                block = port_timing(run_layout("block", dict(settings, VIEW_DESIGN=arguments.design, VIEW_LIBS=libs),
                                               work, f"block_{corner}", arguments.timeout))
            except InputError as error:
                print(f"FAIL: scid_{corner}.spef or the routed design: {error}", flush=True)
                unread.append(f"scid_{corner}.spef")
                continue
            mismatches += compare_ports(corner, ports, model, block)

    if unread:
        note(f"{len(unread)} views could not be read: {', '.join(unread)}")
        return 2
    if mismatches:
        note(f"{mismatches} model figures differ from the block by more than {TOLERANCE} ps")
        return 1
    note("every view was read" + (f", and every model figure is within {TOLERANCE} ps of the block"
                                  if "models" in arguments.only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
