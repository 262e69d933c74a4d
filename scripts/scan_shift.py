#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import pathlib
import re
import sys

from design_files import ROOT, InputError, cannot_run, cell_models, read_lef_masters, read_netlist, simulate

CHECK = "scan_shift"
CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def trace_chains(netlist, masters):
    """Follow every chain back from scan_out to scan_in through the SI pins"""
    # Find the driver of every net bit
    drivers = {}
    for master_name, name, pins in netlist.instances:
        master = masters.get(master_name)
        if master is None:
            raise InputError(f"instance {name} has master {master_name}, which no LEF defines")
        for pin, expression in pins.items():
            if expression is None or master.directions.get(pin) != "OUTPUT":
                continue
            for bit in netlist.bits(expression):
                drivers[bit] = ("cell", name, master_name, pin)
    for port, direction, width in netlist.ports:
        if direction == "input":
            for bit in netlist.bits(("net", port)):
                drivers[bit] = ("port", bit)
    for left, right in netlist.assigns:
        for target, source in zip(netlist.bits(left), netlist.bits(right)):
            drivers[target] = ("assign", source)
    inputs = {name: pins for master_name, name, pins in netlist.instances}

    def source_of(bit):
        seen = set()
        while True:
            if bit.startswith("1'b"):
                return ("constant", bit)
            driver = drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] != "assign":
                return driver
            if bit in seen:
                return ("undriven", bit)
            seen.add(bit)
            bit = driver[1]

    def input_bit(instance, pin):
        expression = inputs[instance].get(pin)
        if expression is None:
            return "undriven"
        bits = netlist.bits(expression)
        if len(bits) != 1:
            raise InputError(f"pin {instance}/{pin} connects {len(bits)} bits")
        return bits[0]

    # Walk each chain backwards, counting flip-flops and inversions
    chains = []
    for chain in range(CHAINS):
        flops = []
        inversion = 0
        problem = None
        bit = f"scan_out[{chain}]"
        while problem is None:
            driver = source_of(bit)
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    problem = f"reaches port {driver[1]}"
                break
            if driver[0] != "cell":
                problem = f"reaches {driver[0]} net {driver[1]}"
                break
            kind, instance, master_name, pin = driver
            if SCAN_FLOP.match(master_name):
                if instance in flops:
                    problem = f"loops at {instance}"
                    break
                flops.append(instance)
                inversion ^= 1 if pin == "QN" else 0
                bit = input_bit(instance, "SI")
            elif BUFFER.match(master_name):
                bit = input_bit(instance, "A")
            elif INVERTER.match(master_name):
                inversion ^= 1
                bit = input_bit(instance, "A")
            else:
                problem = f"is driven by {instance} ({master_name})"
        if problem is None and not flops:
            problem = "holds no flip-flop"
        chains.append((list(reversed(flops)), inversion, problem))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the 16 scan chains of a stitched netlist and shift a "
                                     "pattern through each in the simulator.")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--top", default="scid", help="top module of the netlist")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split(),
                        help="cell and macro LEF files, for the pin directions (default: CHECK_LEFS)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"),
                        help="folder for the chain list, models and log")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds the simulation may take")
    arguments = parser.parse_args()
    if not arguments.lef:
        cannot_run(CHECK, "no LEF files given")
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Trace the chains in the netlist
    try:
        masters = read_lef_masters(arguments.lef)
        print(f"{CHECK}: reading {arguments.netlist}", flush=True)
        netlist = read_netlist(arguments.netlist, arguments.top)
        ports = {port for port, direction, width in netlist.ports}
        if not {"scan_in", "scan_out", "scan_en"} <= ports:
            raise InputError(f"module {arguments.top} lacks scan_in, scan_out or scan_en")
        chains = trace_chains(netlist, masters)
    except InputError as error:
        cannot_run(CHECK, str(error))
    registers = [name for master_name, name, pins in netlist.instances if REGISTER.match(master_name)]
    scan_flops = {name for master_name, name, pins in netlist.instances if SCAN_FLOP.match(master_name)}
    chained = set()
    broken = 0
    for chain, (flops, inversion, problem) in enumerate(chains):
        chained.update(flops)
        if problem:
            broken += 1
            print(f"{CHECK}: chain {chain} is broken: from scan_out[{chain}] it {problem} "
                  f"after {len(flops)} flip-flops", flush=True)
        else:
            print(f"{CHECK}: chain {chain}: {len(flops)} flip-flops, {'inverting' if inversion else 'in phase'}",
                  flush=True)
    unchained = scan_flops - chained
    plain = len(registers) - len(scan_flops)
    print(f"{CHECK}: {len(scan_flops)} scan flip-flops, {len(unchained)} on no chain, "
          f"{plain} registers without scan", flush=True)
    core_lengths = [len(flops) for flops, inversion, problem in chains[:CHAINS - 1]]
    if max(core_lengths) > 0:
        imbalance = 100.0 * (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        print(f"FIGURE scan_chain_longest {max(len(flops) for flops, inversion, problem in chains)}")
        print(f"FIGURE scan_chain_imbalance_pct {imbalance:.1f}")

    # Shift through every traced chain
    # Broken chains are still simulated with the length that was traced, so
    # the run shows how far they shift.
    chain_file = work / "chains.txt"
    chain_file.write_text("".join(f"{chain} {len(flops)} {inversion}\n"
                                  for chain, (flops, inversion, problem) in enumerate(chains)))
    # The SRAM models report to the testbench's idle-check package, which comes first.
    models = [str(ROOT / "tb" / "scid_idle_pkg.sv")]
    models += sorted(str(path) for path in (ROOT / "tb" / "models").glob("fakeram*.sv"))
    try:
        models += cell_models(work, arguments.lef)
    except InputError as error:
        cannot_run(CHECK, str(error))
    bench = str(ROOT / "scripts" / "scan_shift_tb.sv")
    status, lines = simulate(CHECK, "CHECK_SIMULATE_NETLIST", "scan_shift_tb",
                             models + [str(pathlib.Path(arguments.netlist).resolve()), bench, f"+chains={chain_file}"],
                             work, "scan_shift", arguments.timeout)
    for line in lines:
        if line.startswith(("scan", "FIGURE", "SCAN")) or "error" in line.lower():
            print(line)

    # Judge the trace and the run
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if not verdicts:
        print(f"FAIL: {CHECK} cannot run: the simulation ended with code {status} and no verdict")
        return 2
    failures = 0
    shifted = status == 0 and verdicts[-1].startswith("SCAN PASS")
    failures += report(shifted, f"shift simulation: {verdicts[-1].split(': ', 1)[-1]}")
    failures += report(broken == 0, f"{CHAINS - broken} of {CHAINS} chains run from scan_in to scan_out")
    failures += report(not unchained and plain == 0 and scan_flops,
                       f"{len(scan_flops)} scan flip-flops, {len(unchained)} on no chain, "
                       f"{plain} registers without scan (none may be left out)")
    return 1 if failures else 0


def report(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}: {message}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
