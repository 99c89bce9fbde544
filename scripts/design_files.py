"""Readers for the settings, LEF, DEF and netlist files that the checks share."""

import re
import sys


class CheckError(Exception):
    """An input that can't be read or understood. The check fails on it."""


class Check:
    """Collects violations and prints the verdict in one format for every check."""

    def __init__(self, name):
        self.name = name
        self.violations = []

    def violation(self, message):
        self.violations.append(message)

    def finish(self, summary):
        if self.violations:
            for message in self.violations:
                print(f"{self.name}: FAIL: {message}")
            print(f"{self.name}: FAIL, {len(self.violations)} violation(s)")
            sys.exit(1)
        print(f"{self.name}: PASS: {summary}")
        sys.exit(0)

    def run(self, body):
        # Anything that stops the check before its verdict is a failure, a crash included.
        try:
            body(self)
        except CheckError as error:
            print(f"{self.name}: ERROR: {error}")
            sys.exit(2)
        except SystemExit:
            raise
        except Exception as error:
            print(f"{self.name}: ERROR: crashed with {type(error).__name__}: {error}")
            sys.exit(2)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# Flow settings
# Only plain assignments are read. A value that make would expand is refused rather than guessed.
def read_settings(path, names):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        match = re.match(r"^([A-Za-z_]\w*)\s*[:?]?=\s*(.*)$", text)
        if match and match.group(1) in names:
            value = match.group(2).strip()
            if "$" in value:
                raise CheckError(f"{path}:{number}: {match.group(1)} is not a plain value: {value}")
            values[match.group(1)] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} does not set {', '.join(missing)}")
    return values


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.layers = []
        self.macros = {}
        self.sites = {}


def read_lefs(paths):
    """Routing layers in stack order, sites, and every macro with its size and pins."""
    library = Library()
    layers = library.layers
    macros = library.macros
    if not paths:
        raise CheckError("no LEF file given")
    for path in paths:
        site = None
        layer = None
        macro = None
        pin = None
        in_port = False
        in_obs = False
        port_layer = None
        for line_number, raw in enumerate(read_text(path).splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            where = f"{path}:{line_number}"
            if site is not None:
                if key == "SIZE":
                    library.sites[site] = (number(words[1], where), number(words[3], where))
                elif key == "END":
                    site = None
                continue
            if macro is None:
                if key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif layer and key == "TYPE" and len(words) >= 2 and words[1] == "ROUTING":
                    layers.append(layer)
                elif key == "END" and layer and len(words) == 2 and words[1] == layer:
                    layer = None
                elif key == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if pin is None and not in_obs:
                if key == "CLASS":
                    macro.cell_class = words[1]
                elif key == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{where}: cannot parse '{line}'")
                    macro.width = number(words[1], where)
                    macro.height = number(words[3], where)
                elif key == "PIN" and len(words) == 2:
                    pin = Pin(words[1])
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and len(words) == 2 and words[1] == macro.name:
                    if macro.width is None:
                        raise CheckError(f"{path}: macro {macro.name} has no SIZE")
                    macros[macro.name] = macro
                    macro = None
                continue
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                continue
            if key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "LAYER" and in_port:
                port_layer = words[1]
            elif key == "RECT" and in_port:
                values = [number(word, where) for word in words[1:5]]
                pin.rects.append((port_layer, *values))
            elif key == "END" and len(words) == 1 and in_port:
                in_port = False
            elif key == "END" and len(words) == 2 and words[1] == pin.name:
                macro.pins[pin.name] = pin
                pin = None
        if macro is not None:
            raise CheckError(f"{path}: macro {macro.name} has no END")
    return library


# DEF
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.layers = []
        self.x = None
        self.y = None


class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []

    def core(self, library):
        """The core is the box around the rows, in DEF units."""
        if not self.rows:
            raise CheckError("the DEF has no ROW")
        boxes = row_boxes(self, library)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    """Joins each '- ...' entry of a DEF section up to its closing ';'."""
    entry = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            entry = text
        elif entry is not None:
            entry += " " + text
        else:
            continue
        if entry.endswith(";"):
            yield entry
            entry = None


COMPONENT = re.compile(r"^- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
# A component without a location: UNPLACED, or no placement at all
UNPLACED = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ UNPLACED)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
NET_HEAD = re.compile(r"- \S+(?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*(?: ;)?")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "BLOCKAGES"), keep_unplaced=False, strict_nets=False):
    """keep_unplaced keeps an unplaced component (status UNPLACED, no location) for the caller to
    judge instead of refusing the DEF; strict_nets refuses a net whose connections cannot be read."""
    known = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
             "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "STYLES"}
    design = Def()
    seen = set()
    text = read_text(path)
    lines = text.splitlines()
    if not any(line.startswith("END DESIGN") for line in lines[-5:]):
        raise CheckError(f"{path} has no END DESIGN, so it is cut short")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        word = line.split(" ", 1)[0]
        if word == "UNITS":
            design.units = int(line.split()[3])
        elif word == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4:
                raise CheckError(f"{path}:{index + 1}: cannot parse '{line}'")
            design.die = tuple(values)
        elif word == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not match:
                raise CheckError(f"{path}:{index + 1}: cannot parse '{line}'")
            design.rows.append((match.group(1), *[int(value) for value in match.groups()[1:]]))
        elif word in known:
            end = index + 1
            while end < len(lines) and not lines[end].startswith(f"END {word}"):
                end += 1
            if end == len(lines):
                raise CheckError(f"{path}: section {word} has no END")
            if word in sections:
                seen.add(word)
                body = lines[index + 1:end]
                if word == "COMPONENTS":
                    read_components(design, body, path, keep_unplaced)
                elif word == "PINS":
                    read_pins(design, body, path)
                elif word == "NETS":
                    read_nets(design, body, path if strict_nets else None)
                elif word == "BLOCKAGES":
                    design.blockages = list(statements(body))
            index = end
        index += 1
    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    for section in sections:
        if section != "BLOCKAGES" and section not in seen:
            raise CheckError(f"{path} has no {section} section")
    return design


def read_components(design, body, path, keep_unplaced=False):
    for entry in statements(body):
        match = COMPONENT.match(entry)
        if not match:
            unplaced = UNPLACED.match(entry)
            if unplaced and keep_unplaced:
                name, master = unplaced.groups()
                design.components[unescape(name)] = Component(unescape(name), master, "UNPLACED", None, None, None)
                continue
            if re.match(r"^- \S+ \S+", entry) and " + UNPLACED" in entry:
                raise CheckError(f"{path}: component is unplaced: {entry[:120]}")
            raise CheckError(f"{path}: cannot parse component '{entry[:120]}'")
        name, master, status, x, y, orient = match.groups()
        design.components[unescape(name)] = Component(unescape(name), master, status, int(x), int(y), orient)


def read_pins(design, body, path):
    for entry in statements(body):
        name = entry.split()[1]
        pin = DefPin(unescape(name))
        words = entry.split()
        for position, word in enumerate(words):
            if word == "NET":
                pin.net = unescape(words[position + 1])
            elif word == "DIRECTION":
                pin.direction = words[position + 1]
            elif word == "USE":
                pin.use = words[position + 1]
            elif word == "SPECIAL":
                pin.special = True
        pin.layers = re.findall(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            pin.x, pin.y = int(placed.group(1)), int(placed.group(2))
        if not pin.layers:
            raise CheckError(f"{path}: pin {pin.name} has no layer")
        design.pins[pin.name] = pin


def read_nets(design, body, strict_path=None):
    for entry in statements(body):
        name = unescape(entry.split()[1])
        head = entry.split(" + ", 1)[0]
        if strict_path and not NET_HEAD.fullmatch(head):
            raise CheckError(f"{strict_path}: cannot parse the connections of net '{head[:120]}'")
        design.nets[name] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]


def row_boxes(design, library):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise CheckError(f"site {site} of the DEF's rows is in no LEF")
        width, height = (round(value * design.units) for value in library.sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


# Netlist
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
                    "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    """Modules defined in the file, and every instance as (module, master, name)."""
    modules = []
    instances = []
    current = None
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            match = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", stripped)
            current = unescape(match.group(1))
            modules.append(current)
            continue
        if stripped.startswith("endmodule"):
            current = None
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in NETLIST_KEYWORDS and current is not None:
            instances.append((current, match.group(1), unescape(match.group(2))))
    if not modules:
        raise CheckError(f"{path} defines no module")
    return modules, instances
