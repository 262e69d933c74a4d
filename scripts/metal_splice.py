#!/usr/bin/env python3
"""DEF splice of a metal-only change."""

import argparse
import re
import sys

NETS_START = re.compile(r"^NETS (\d+) ;\n", re.M)
NETS_END = re.compile(r"^END NETS\n", re.M)
SPECIAL_NAME = re.compile(r"^    - (\S+)", re.M)


def cannot_run(message):
    print("FAIL: metal_splice cannot run: " + message)
    sys.exit(2)


def fail(messages):
    for message in messages:
        print("FAIL: " + message)
    sys.exit(1)


def key(name):
    """Match names whether or not their brackets are escaped."""
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    start = NETS_START.search(text)
    end = NETS_END.search(text, start.end()) if start else None
    if not start or not end:
        cannot_run(f"{path} has no NETS section")
    names = []
    entries = {}
    entry = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        if not entry and not line.startswith("    - "):
            cannot_run(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if key(name) in entries:
                cannot_run(f"{path}: net {name} twice in NETS")
            names.append(key(name))
            entries[key(name)] = "".join(entry)
            entry = []
    if entry:
        cannot_run(f"{path}: last net of NETS has no end")
    if len(names) != int(start.group(1)):
        cannot_run(f"{path}: NETS says {start.group(1)} nets and holds {len(names)}")
    return {
        "head": text[:start.start()],
        "tail": text[end.start():],
        "names": names,
        "entries": entries,
    }


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        cannot_run(f"no {name} section")
    return text[start:end]


def special_names(design):
    return {key(name) for name in SPECIAL_NAME.findall(section(design["head"], "SPECIALNETS"))}


def read_nets(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")


def first_difference(left, right):
    left_lines = left.splitlines()
    right_lines = right.splitlines()
    for number, (left_line, right_line) in enumerate(zip(left_lines, right_lines), 1):
        if left_line != right_line:
            return number
    return min(len(left_lines), len(right_lines)) + 1


def splice(arguments):
    print(f"metal_splice: reading {arguments.base}")
    base = read_def(arguments.base)
    print(f"metal_splice: reading {arguments.scratch}")
    scratch = read_def(arguments.scratch)
    changed = [key(name) for name in read_nets(arguments.nets)]

    # Check that the scratch session kept the cells and routed only the changed nets
    problems = []
    if section(base["head"], "COMPONENTS") != section(scratch["head"], "COMPONENTS"):
        problems.append("the scratch session changed the cells")
    held = special_names(scratch)
    routed = set(scratch["names"]) - held
    for name in sorted(routed - set(changed)):
        problems.append(f"net {name} was routed in the scratch session but is not a changed net")
    for name in changed:
        if name not in scratch["entries"]:
            problems.append(f"changed net {name} is missing from the scratch DEF")
        elif name in held:
            problems.append(f"changed net {name} was held in the scratch session")
    if problems:
        fail(problems)

    # Replace the changed nets and add the new ones
    entries = dict(base["entries"])
    names = list(base["names"])
    for name in changed:
        if name not in entries:
            names.append(name)
        entries[name] = scratch["entries"][name]
    text = base["head"] + f"NETS {len(names)} ;\n" + "".join(entries[name] for name in names) + base["tail"]
    with open(arguments.out, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    added = len(names) - len(base["names"])
    print(f"metal_splice: wrote {arguments.out}, {len(changed)} nets from the scratch session, {added} of them new")


def compare(arguments):
    print(f"metal_splice: reading {arguments.base}")
    base = read_def(arguments.base)
    print(f"metal_splice: reading {arguments.design}")
    design = read_def(arguments.design)
    changed = {key(name) for name in read_nets(arguments.nets)}
    problems = []

    # Compare everything outside NETS
    for part in ("head", "tail"):
        if base[part] != design[part]:
            place = "before NETS" if part == "head" else "after NETS"
            line = first_difference(base[part], design[part])
            problems.append(f"{arguments.design} differs from the base {place}, first at line {line} of that part")

    # Compare the nets outside the change
    base_names = set(base["names"])
    missing = [name for name in base["names"] if name not in design["entries"]]
    extra = [name for name in design["names"] if name not in base_names and name not in changed]
    differing = [name for name in base["names"]
                 if name not in changed and name in design["entries"]
                 and base["entries"][name] != design["entries"][name]]
    for label, found in (("missing from the design", missing),
                         ("new and not in the change", extra),
                         ("outside the change and not byte-equal to the base", differing)):
        if found:
            shown = ", ".join(found[:10]) + (" and more" if len(found) > 10 else "")
            problems.append(f"{len(found)} nets {label}: {shown}")
    unchanged = [name for name in changed if name in base["entries"]
                 and name in design["entries"] and base["entries"][name] == design["entries"][name]]
    held = len(base_names - changed)
    if arguments.figure:
        print(f"FIGURE {arguments.figure} {len(differing) + len(missing)}")
    print(f"metal_splice: {held - len(differing) - len(missing)} of {held} held nets byte-equal to the base, "
          f"{len(unchanged)} changed nets left as they were")
    if problems:
        fail(problems)
    print("metal_splice: every line outside the changed nets equals the base DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice", help="put the changed nets of the scratch DEF into the base DEF")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--scratch", required=True)
    splice_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="hold a DEF to the base outside the changed nets")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--design", required=True)
    compare_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    compare_parser.add_argument("--figure", help="name of the figure that counts the differing nets")
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
