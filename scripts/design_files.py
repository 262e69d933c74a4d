"""LEF, DEF and netlist readers for the project's checks"""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


class InputError(Exception):
    pass


def cannot_run(check, message):
    print(f"FAIL: {check} cannot run: {message}", flush=True)
    sys.exit(2)


def tool_command(name):
    """Return a tool command from the environment or the tools' make include"""
    if os.environ.get(name, "").strip():
        return os.environ[name].strip()
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/checks.mk", f"print-{name}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read {name} from tools/checks.mk: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        raise InputError(f"tools/checks.mk gives no {name}: {result.stderr.strip()}")
    return result.stdout.strip()


def open_text(path):
    try:
        return open(path, encoding="ascii", errors="strict").read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# LEF macros

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical_only(self):
        # Fill, decap, tap and end cells carry no logic
        return self.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or self.kind.startswith("ENDCAP")

    @property
    def signal_pins(self):
        return [pin for pin, use in self.pins.items() if use not in ("POWER", "GROUND")]


def read_lef_masters(paths):
    """Return the macros of the LEF files by name, with class, size and pins"""
    masters = {}
    for path in paths:
        text = open_text(path)
        macro = None
        pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = Master(words[1])
                continue
            if macro is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.kind is None or macro.width is None:
                    raise InputError(f"{path}:{number}: macro {macro.name} has no CLASS or SIZE")
                masters[macro.name] = macro
                macro = None
                continue
            if pin is None:
                if words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: cannot read SIZE of {macro.name}")
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro.pins[pin] = "SIGNAL"
            else:
                if words[0] == "USE" and len(words) >= 2:
                    macro.pins[pin] = words[1]
                elif words[0] == "DIRECTION" and len(words) >= 2:
                    macro.directions[pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} has no END")
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters


def read_lef_sites(paths):
    """Return the width and height of every LEF site by name"""
    sites = {}
    for path in paths:
        site = None
        for number, line in enumerate(open_text(path).splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site is not None and words and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read SIZE of site {site}")
                sites[site] = (float(words[1]), float(words[3]))
                site = None
    return sites


# DEF

class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []

    def microns(self, value):
        return value / self.units


DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS"}


def def_statements(text, path):
    """Yield the statements of a DEF, each as a list of words"""
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        # Section ends carry no semicolon
        if re.fullmatch(r"\s*END\s+\w+\s*", line):
            if words:
                raise InputError(f"{path}:{number}: statement {' '.join(words[:6])} has no semicolon")
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path, want_components=True):
    """Read the outline, rows and components of a DEF"""
    text = open_text(path)
    design = Def()
    section = None
    ended = False
    for words in def_statements(text, path):
        if not words:
            continue
        if ended:
            raise InputError(f"{path}: text after END DESIGN: {' '.join(words[:6])}")
        if section is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-" or len(words) < 3:
                    raise InputError(f"{path}: cannot read component {' '.join(words[:6])}")
                status = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                design.components.append((words[1], words[2], status))
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            ended = True
        elif keyword == "COMPONENTS" or keyword in DEF_SECTIONS:
            section = keyword
        elif keyword == "DESIGN":
            design.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                raise InputError(f"{path}: cannot read UNITS {' '.join(words)}")
            design.units = int(words[3])
        elif keyword == "DIEAREA":
            points = [int(word) for word in words[1:] if word not in ("(", ")")]
            if len(points) != 4:
                raise InputError(f"{path}: the die is not a rectangle ({len(points) // 2} points)")
            design.die = tuple(points)
        elif keyword == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                raise InputError(f"{path}: cannot read {' '.join(words)}")
            design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                int(words[11]), int(words[12]) if len(words) > 12 else 0))
        elif keyword in DEF_HEADER:
            pass
        else:
            raise InputError(f"{path}: unknown statement {' '.join(words[:6])}")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def verilog_tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = []
        self.instances = []
        self.assigns = []
        self.widths = {}

    def bits(self, expression):
        """Return the single-bit nets of a connection, most significant first"""
        kind = expression[0]
        if kind == "constant":
            value = expression[1]
            if "'" not in value:
                raise InputError(f"unsized constant {value} in a connection")
            size, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower().lstrip("s")]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        name = expression[1]
        if kind == "range":
            high, low = expression[2], expression[3]
        elif self.widths.get(name) is None:
            return [name]
        else:
            high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top):
    """Read the ports, instances and assigns of one module of a flat netlist"""
    tokens = list(verilog_tokens(open_text(path), path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: the netlist ends inside module {top}")
        token = tokens[position]
        position += 1
        return token

    def expect(value):
        kind, word = take()
        if word != value:
            raise InputError(f"{path}: expected {value!r} in module {top}, found {word!r}")

    def expression():
        # A net, a bit of a bus, a constant or a concatenation of them
        kind, word = take()
        if word == "{":
            parts = [expression()]
            while True:
                kind, word = take()
                if word == "}":
                    return ("concat", parts)
                if word != ",":
                    raise InputError(f"{path}: cannot read a concatenation near {word!r}")
                parts.append(expression())
        if kind == "number":
            return ("constant", word)
        if kind not in ("name", "escaped"):
            raise InputError(f"{path}: cannot read a connection near {word!r}")
        net = word
        if position >= len(tokens) or tokens[position][1] != "[":
            return ("net", net)
        take()
        kind, high = take()
        kind, word = take()
        if word == ":":
            kind, low = take()
            expect("]")
            return ("range", net, int(high), int(low))
        if word != "]":
            raise InputError(f"{path}: cannot read a bit select of {net}")
        return ("bit", net, int(high))

    while position < len(tokens):
        kind, word = take()
        if word != "module":
            continue
        kind, name = take()
        if name != top:
            continue
        netlist = Netlist(top)
        # Skip the header, whose port order the declarations repeat
        depth = 0
        while True:
            kind, word = take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                break
        while True:
            kind, word = take()
            if word == "endmodule":
                return netlist
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                direction = word
                width = None
                kind, word = take()
                if word == "[":
                    kind, high = take()
                    expect(":")
                    kind, low = take()
                    expect("]")
                    width = (int(high), int(low))
                    kind, word = take()
                names = [word]
                while True:
                    kind, word = take()
                    if word == ";":
                        break
                    if word != ",":
                        raise InputError(f"{path}: cannot read the declaration of {names[0]}")
                    kind, word = take()
                    names.append(word)
                for declared in names:
                    netlist.widths[declared] = width
                if direction in ("input", "output", "inout"):
                    for port in names:
                        netlist.ports.append((port, direction, width))
                continue
            if word == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                netlist.assigns.append((left, right))
                continue
            if kind not in ("name", "escaped"):
                raise InputError(f"{path}: cannot read a statement of {top} that starts with {word!r}")
            master = word
            kind, word = take()
            if word == "#":
                raise InputError(f"{path}: instance of {master} has parameters, which a netlist must not")
            instance = word
            expect("(")
            pins = {}
            kind, word = take()
            while word != ")":
                if word != ".":
                    raise InputError(f"{path}: instance {instance} connects pins by order")
                kind, pin = take()
                expect("(")
                if tokens[position][1] == ")":
                    take()
                    pins[pin] = None
                else:
                    pins[pin] = expression()
                    expect(")")
                kind, word = take()
                if word == ",":
                    kind, word = take()
            expect(";")
            netlist.instances.append((master, instance, pins))
    raise InputError(f"{path}: no module {top}")


# Simulation

def design_rtl_files():
    """Return the RTL files that design.json lists, in order"""
    import glob
    import json
    try:
        design = json.loads(open_text(ROOT / "design.json"))
    except ValueError as error:
        raise InputError(f"cannot read design.json: {error}")
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))) or [str(ROOT / pattern)]:
            if path not in files:
                files.append(path)
    return files


def cell_models(work, lef_paths=()):
    """Write the kit's cell models for both threshold voltages of the netlists into work"""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = pathlib.Path(platform) / "verilog" / "stdcell"
    # The kit models only the RVT cells. The LVT and SLVT cells have the same
    # function, so the models are renamed into two copies. Their primitives
    # stand behind include guards, so the copies share them. dff.v is a
    # two-state stand-in for another simulator and is left out.
    sources = sorted(path for path in folder.glob("*.v") if path.name != "dff.v")
    if not sources:
        raise InputError(f"no cell models in {folder}")
    text = "".join(open_text(path) for path in sources)
    models = []
    for flavour in ("L", "SL"):
        path = pathlib.Path(work) / f"cells_{flavour}.v"
        path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        models.append(str(path))

    # Give fill, decap and tap cells that the kit does not model an empty
    # module, since a routed netlist lists them too
    if lef_paths:
        modelled = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
        physical = [name for name, master in read_lef_masters(lef_paths).items()
                    if master.is_physical_only and re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", name) not in modelled]
        path = pathlib.Path(work) / "cells_physical.v"
        path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
        models.append(str(path))
    return models


def simulate(check, command_name, top, files, work, log_name, timeout):
    """Run the simulator on a file list and return its exit code and log lines"""
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = tool_command(command_name).format(top=top, files=file_list)
    log = work / f"{log_name}.log"
    print(f"{check}: simulating {top}, log in {log}", flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command.split(), cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot_run(check, f"the simulation ran past {timeout} s")
    except OSError as error:
        cannot_run(check, f"cannot start the simulator: {error}")
    return result.returncode, log.read_text(errors="replace").splitlines()
