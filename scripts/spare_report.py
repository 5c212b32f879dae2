#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

# SPARE GROUPS
KINDS = {
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R",
    "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R",
    "nor1": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
    "flop": "DFFHQNx1_ASAP7_75t_R",
}
SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)$")

# CELL CLASSES
FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)
NOT_LOGIC = ("TIEHI", "TIELO", "BUF", "HB", "INV", "CKINV")
# A kit cell without a LEF would drop out of the standard-cell area unseen, so it stops the check.
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "SPECIALNETS", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


class InputError(Exception):
    pass


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lef(path, masters):
    units = None
    master = None
    pin = None
    direction = use = None
    in_units = False
    try:
        with open(path, errors="replace") as file:
            for number, line in enumerate(file, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                keyword = tokens[0]
                if keyword == "UNITS" and master is None:
                    in_units = True
                elif in_units and keyword == "DATABASE":
                    if len(tokens) < 3 or tokens[1] != "MICRONS" or not tokens[2].isdigit():
                        raise InputError(f"{path} line {number}: cannot read {line.strip()}")
                    units = int(tokens[2])
                elif in_units and tokens[:2] == ["END", "UNITS"]:
                    in_units = False
                elif keyword == "MACRO" and len(tokens) == 2:
                    master = Master(tokens[1])
                elif master is None:
                    continue
                elif keyword == "PIN" and len(tokens) == 2:
                    pin, direction, use = tokens[1], None, None
                elif pin is not None and keyword == "DIRECTION":
                    direction = tokens[1]
                elif pin is not None and keyword == "USE":
                    use = tokens[1].rstrip(";")
                elif keyword == "END" and len(tokens) == 2 and pin is not None and tokens[1] == pin:
                    # Clock and supply pins stay off the lists: a spare flop's CLK sits on the tree.
                    if use not in ("CLOCK", "POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                        elif direction == "OUTPUT":
                            master.outputs.append(pin)
                    pin = None
                elif pin is None and keyword == "CLASS":
                    master.cell_class = tokens[1].rstrip(";")
                elif pin is None and keyword == "SIZE":
                    try:
                        master.width, master.height = float(tokens[1]), float(tokens[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: cannot read {line.strip()}")
                elif keyword == "END" and len(tokens) == 2 and pin is None and tokens[1] == master.name:
                    if master.width is None:
                        raise InputError(f"{path}: MACRO {master.name} has no SIZE")
                    masters[master.name] = master
                    master = None
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if master is not None:
        raise InputError(f"{path}: MACRO {master.name} has no END, the file is cut short")
    return units


# DEF
class Component:
    __slots__ = ("name", "master", "x", "y", "orientation")

    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.sections = set()
        self.spares = {}
        self.standard_area = 0.0
        self.logic = []
        self.not_counted = collections.Counter()
        self.unplaced = []
        self.soft_blockages = []
        self.spare_pins = {}
        self.spare_nets = {}


def statement_tokens(first, lines, where):
    tokens = first
    while not tokens or not tokens[-1].endswith(";"):
        line = next(lines, None)
        if line is None:
            raise InputError(f"{where}: the file ends inside a statement")
        tokens += line.split()
    if tokens[-1] != ";":
        tokens[-1] = tokens[-1][:-1]
        tokens.append(";")
    return tokens


def point(tokens, index, where):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return int(tokens[index + 1]), int(tokens[index + 2])
    except (IndexError, ValueError):
        raise InputError(f"{where}: expected a point ( x y ) at '{' '.join(tokens[index:index + 4])}'")


class DefReader:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.design = Design()
        self.number = 0

    def where(self):
        return f"{self.path} line {self.number}"

    def lines(self, file):
        for line in file:
            self.number += 1
            yield line

    def read(self):
        try:
            with open(self.path, errors="replace", buffering=1 << 20) as file:
                self.read_file(self.lines(file))
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")
        return self.design

    def read_file(self, lines):
        design = self.design
        for line in lines:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            keyword = tokens[0]
            if tokens[:2] == ["END", "DESIGN"]:
                return
            if keyword in ("COMPONENTS", "BLOCKAGES", "NETS"):
                declared = self.header(tokens, keyword)
                design.sections.add(keyword)
                found = {"COMPONENTS": self.read_components, "BLOCKAGES": self.read_blockages,
                         "NETS": self.read_nets}[keyword](lines)
                if found != declared:
                    raise InputError(f"{self.where()}: {keyword} declares {declared} entries, found {found}")
            elif keyword in SKIPPED_SECTIONS:
                self.skip(lines, keyword)
            elif keyword == "BEGINEXT":
                self.skip(lines, "ENDEXT")
            elif keyword in STATEMENTS:
                tokens = statement_tokens(tokens, lines, self.where())
                if keyword == "DESIGN" and len(tokens) == 3:
                    design.name = tokens[1]
                elif keyword == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5 or not tokens[3].isdigit():
                        raise InputError(f"{self.where()}: cannot read {' '.join(tokens)}")
                    design.units = int(tokens[3])
            else:
                raise InputError(f"{self.where()}: unknown statement {keyword}")
        raise InputError(f"{self.path}: no END DESIGN, the file is cut short")

    def header(self, tokens, keyword):
        if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
            raise InputError(f"{self.where()}: cannot read the {keyword} header")
        if self.design.units is None:
            raise InputError(f"{self.where()}: {keyword} comes before UNITS DISTANCE MICRONS")
        return int(tokens[1])

    def skip(self, lines, keyword):
        end = ["END", keyword] if keyword != "ENDEXT" else ["ENDEXT"]
        for line in lines:
            if line.lstrip().startswith(end[0]) and line.split()[:len(end)] == end:
                return
        raise InputError(f"{self.path}: no {' '.join(end)}, the file is cut short")

    # COMPONENTS
    def read_components(self, lines):
        found = 0
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END":
                if tokens[1:2] != ["COMPONENTS"]:
                    raise InputError(f"{self.where()}: {line.strip()} inside COMPONENTS")
                return found
            tokens = statement_tokens(tokens, lines, self.where())
            if tokens[0] != "-" or len(tokens) < 4 or tokens[2] in ("+", ";"):
                raise InputError(f"{self.where()}: cannot read component '{' '.join(tokens[:6])}'")
            found += 1
            self.component(tokens)
        raise InputError(f"{self.path}: no END COMPONENTS, the file is cut short")

    def component(self, tokens):
        design = self.design
        name, master = tokens[1], tokens[2]
        if master.startswith(FILL) or master.startswith(TAP):
            return
        spare = name.startswith(SPARE_PREFIX)
        cell = self.masters.get(master)
        if cell is None or cell.cell_class != "CORE":
            if spare or KIT_CELL.search(master):
                raise InputError(f"{self.where()}: no LEF for the master {master} of {name}")
            design.not_counted[master] += 1
            return
        if not spare and master.startswith(NOT_LOGIC):
            design.standard_area += cell.width * cell.height
            return

        location = None
        for index in range(3, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
                x, y = point(tokens, index + 2, self.where())
                if tokens[index + 6] not in ORIENTATIONS:
                    raise InputError(f"{self.where()}: {name} has no orientation")
                location = x, y, tokens[index + 6]
                break
        if location is None:
            design.unplaced.append(name)
            return
        component = Component(name, cell, *location)
        if spare:
            if name in design.spares:
                raise InputError(f"{self.where()}: component {name} appears twice")
            design.spares[name] = component
        else:
            design.standard_area += cell.width * cell.height
            design.logic.append(component)

    # BLOCKAGES
    def read_blockages(self, lines):
        found = 0
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END":
                if tokens[1:2] != ["BLOCKAGES"]:
                    raise InputError(f"{self.where()}: {line.strip()} inside BLOCKAGES")
                return found
            tokens = statement_tokens(tokens, lines, self.where())
            if tokens[0] != "-" or len(tokens) < 3 or tokens[1] not in ("LAYER", "PLACEMENT"):
                raise InputError(f"{self.where()}: cannot read blockage '{' '.join(tokens[:6])}'")
            found += 1
            if tokens[1] == "PLACEMENT" and "SOFT" in tokens:
                self.blockage_shapes(tokens)
        raise InputError(f"{self.path}: no END BLOCKAGES, the file is cut short")

    def blockage_shapes(self, tokens):
        index = 2
        shapes = 0
        while index < len(tokens) - 1:
            keyword = tokens[index]
            if keyword == "RECT":
                (x1, y1), (x2, y2) = point(tokens, index + 1, self.where()), point(tokens, index + 5, self.where())
                self.design.soft_blockages.append(
                    [(min(x1, x2), min(y1, y2)), (max(x1, x2), min(y1, y2)),
                     (max(x1, x2), max(y1, y2)), (min(x1, x2), max(y1, y2))])
                index += 9
                shapes += 1
            elif keyword == "POLYGON":
                corners = []
                index += 1
                while tokens[index] == "(":
                    corners.append(point(tokens, index, self.where()))
                    index += 4
                if len(corners) < 3:
                    raise InputError(f"{self.where()}: a blockage polygon with {len(corners)} points")
                self.design.soft_blockages.append(corners)
                shapes += 1
            else:
                index += 1
        if not shapes:
            raise InputError(f"{self.where()}: a soft blockage without RECT or POLYGON")

    # NETS
    # Only the connections are read. The routing after the first '+' is passed over line by line
    # up to the statement's semicolon, which keeps a 130 MB top within seconds.
    def read_nets(self, lines):
        found = 0
        design = self.design
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END":
                if tokens[1:2] != ["NETS"]:
                    raise InputError(f"{self.where()}: {line.strip()} inside NETS")
                return found
            if tokens[0] != "-" or len(tokens) < 2:
                raise InputError(f"{self.where()}: cannot read net '{line.strip()[:60]}'")
            found += 1
            name = tokens[1]
            connections = []
            tokens = tokens[2:]
            state = self.connections(tokens, connections)
            while state == "more":
                line = next(lines, None)
                if line is None:
                    raise InputError(f"{self.path}: the file ends inside net {name}")
                state = self.connections(line.split(), connections)
            while state == "routing":
                line = next(lines, None)
                if line is None:
                    raise InputError(f"{self.path}: the file ends inside net {name}")
                if ";" in line and line.rstrip().endswith(";"):
                    state = "done"
            if any(instance.startswith(SPARE_PREFIX) for instance, _ in connections):
                design.spare_nets[name] = connections
                for connection in connections:
                    if connection[0].startswith(SPARE_PREFIX):
                        design.spare_pins[connection] = name
        raise InputError(f"{self.path}: no END NETS, the file is cut short")

    def connections(self, tokens, connections):
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "(":
                end = index + 3
                while end < count and tokens[end] != ")":
                    end += 1
                if end >= count:
                    raise InputError(f"{self.where()}: a connection split over lines")
                connections.append((tokens[index + 1], tokens[index + 2]))
                index = end + 1
            elif token == "MUSTJOIN":
                index += 1
            elif token == ";":
                return "done"
            elif token == "+":
                return "done" if tokens[-1].endswith(";") else "routing"
            else:
                raise InputError(f"{self.where()}: cannot read '{token}' among a net's connections")
        return "more"


# GEOMETRY
def box(component, units):
    width, height = component.master.width, component.master.height
    if component.orientation in TURNED:
        width, height = height, width
    x, y = component.x / units, component.y / units
    return x, y, x + width, y + height


def centre(component, units):
    left, bottom, right, top = box(component, units)
    return (left + right) / 2, (bottom + top) / 2


def inside(x, y, corners):
    crossings = False
    previous = corners[-1]
    for current in corners:
        (x1, y1), (x2, y2) = previous, current
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
                (x2 - x1) * (y - y1) == (y2 - y1) * (x - x1):
            return True
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings = not crossings
        previous = current
    return crossings


# REPORT
class Report:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.reasons = []

    def line(self, text):
        self.lines.append(f"SPARES {self.level} {text}")
        print(self.lines[-1], flush=True)

    def miss(self, reason):
        self.reasons.append(reason)

    def finish(self, out):
        if out:
            try:
                with open(out, "w") as file:
                    file.write("\n".join(self.lines) + "\n")
                    file.write(self.verdict() + "\n")
            except OSError as error:
                self.miss(f"cannot write {out}: {error.strerror}")
        print(self.verdict())
        sys.exit(1 if self.reasons else 0)

    def verdict(self):
        if self.reasons:
            return f"SPARES {self.level} FAIL: " + "; ".join(self.reasons)
        return f"SPARES {self.level} PASS"


def level_from_argv():
    for index, argument in enumerate(sys.argv):
        if argument == "--level" and index + 1 < len(sys.argv):
            return sys.argv[index + 1]
        if argument.startswith("--level="):
            return argument.split("=", 1)[1]
    return "-"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"SPARES {level_from_argv()} FAIL: command line: {message}")
        sys.exit(1)


def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"SPARES {level_from_argv()} FAIL: the check stopped on {kind.__name__}: {value}")


sys.excepthook = crash
parser = Parser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("MIN", "MAX"), help="percent")
parser.add_argument("--max-distance", type=float, required=True, help="um")
parser.add_argument("--used-max", type=int)
parser.add_argument("--out")
args = parser.parse_args()
report = Report(args.level)

# INPUTS
try:
    masters = {}
    lef_units = [units for units in (read_lef(path, masters) for path in args.lef) if units]
    if not lef_units:
        raise InputError("no LEF gives UNITS DATABASE MICRONS")
    for master in set(KINDS.values()):
        if master not in masters:
            raise InputError(f"no LEF defines {master}")
    design = DefReader(args.def_file, masters).read()
    missing = [section for section in ("COMPONENTS", "NETS") if section not in design.sections]
    if missing:
        raise InputError(f"{args.def_file} has no {' and no '.join(missing)} section")
    # The DEF's units must divide the LEF's, or cell sizes and placements disagree.
    if any(units % design.units for units in lef_units):
        raise InputError(f"DEF units {design.units} do not divide the LEF's {lef_units[0]}")
    if design.unplaced:
        raise InputError(f"{len(design.unplaced)} unplaced cells, such as {design.unplaced[0]}")
    if not design.spares:
        raise InputError(f"{args.def_file} has no spare cells (spare_gNNN_KIND)")
    if design.standard_area <= 0:
        raise InputError(f"{args.def_file} has no standard cells beside the spares")
except InputError as error:
    report.miss(str(error))
    report.finish(args.out)

units = design.units
report.line(f"def {args.def_file}: design {design.name}, {len(design.spares)} spare cells, "
            f"{len(design.soft_blockages)} soft blockage shapes")
if design.not_counted:
    report.line("not standard cells: " + ", ".join(f"{count} {master}"
                                                   for master, count in sorted(design.not_counted.items())))

# GROUPS
groups = collections.defaultdict(dict)
for name, component in sorted(design.spares.items()):
    match = SPARE_NAME.match(name)
    if not match or match[2] not in KINDS:
        report.miss(f"cannot read the spare name {name}")
        continue
    groups[match[1]][match[2]] = component

by_master = collections.Counter()
spare_area = 0.0
for group in groups.values():
    for component in group.values():
        by_master[component.master.name] += 1
        spare_area += component.master.width * component.master.height
for master, count in sorted(by_master.items()):
    cell = masters[master]
    report.line(f"master {master} {count} cells {count * cell.width * cell.height:.3f} um2")
report.line(f"spares {sum(by_master.values())} cells {spare_area:.3f} um2 in {len(groups)} groups")

complete = []
for number, group in sorted(groups.items()):
    lacking = [kind for kind in KINDS if kind not in group]
    wrong = [f"{component.name} is {component.master.name}, not {KINDS[kind]}"
             for kind, component in group.items() if component.master.name != KINDS[kind]]
    if lacking or wrong:
        report.line(f"incomplete spare_g{number}: " + "; ".join(
            ([f"lacks {', '.join(lacking)}"] if lacking else []) + wrong))
        report.miss(f"spare_g{number} incomplete")
    else:
        complete.append(number)
report.line(f"groups {len(complete)} complete, {len(groups) - len(complete)} incomplete, {args.groups} required")
if len(complete) != args.groups:
    report.miss(f"groups {len(complete)} complete, {args.groups} required")

# AREA SHARE
share = 100.0 * spare_area / design.standard_area
low, high = args.share
report.line(f"share {share:.2f}% of {design.standard_area:.3f} um2 standard-cell area, {low:g} to {high:g}% required")
if not low <= share <= high:
    report.miss(f"share {share:.2f}% outside {low:g} to {high:g}%")

# DISTANCE TO THE NEAREST GROUP
places = []
for number, group in sorted(groups.items()):
    boxes = [box(component, units) for component in group.values()]
    places.append((f"spare_g{number}", (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                   (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))

if not places:
    report.miss("no spare group to measure from")
    report.finish(args.out)
blockages = [[(x / units, y / units) for x, y in corners] for corners in design.soft_blockages]
judged = 0
in_blockages = 0
worst = None
for component in design.logic:
    x, y = centre(component, units)
    if any(inside(x, y, corners) for corners in blockages):
        in_blockages += 1
        continue
    judged += 1
    nearest = min((px - x) ** 2 + (py - y) ** 2 for _, px, py in places)
    if worst is None or nearest > worst[0]:
        worst = nearest, component, x, y
report.line(f"logic cells {judged} judged, {in_blockages} inside soft blockages")
if worst is None:
    report.miss("no logic cell outside the soft blockages, so no distance")
else:
    distance = math.sqrt(worst[0])
    _, component, x, y = worst
    group, px, py = min(places, key=lambda place: (place[1] - x) ** 2 + (place[2] - y) ** 2)
    report.line(f"distance {distance:.2f} um from {component.name} ({component.master.name}) at ({x:.3f} {y:.3f}) "
                f"to {group} at ({px:.3f} {py:.3f}), at most {args.max_distance:g} um")
    if distance > args.max_distance:
        report.miss(f"distance {distance:.2f} um over {args.max_distance:g} um")

# USED SPARES
# A gate or flop is used once an input has left its group's tie net or its output drives a
# pin. A tie is used once its net reaches a pin outside its group.
used = 0
total = 0
for number, group in sorted(groups.items()):
    tie = group.get("tie")
    tie_net = design.spare_pins.get((tie.name, tie.master.outputs[0])) if tie and tie.master.outputs else None
    if tie and tie_net is None:
        report.miss(f"{tie.name} drives no net")
    for kind, component in group.items():
        total += 1
        pins = component.master.inputs + component.master.outputs
        nets = {pin: design.spare_pins.get((component.name, pin)) for pin in pins}
        if kind == "tie":
            own = f"{SPARE_PREFIX}{number}_"
            taken = tie_net is not None and any(not instance.startswith(own)
                                                for instance, _ in design.spare_nets[tie_net])
        else:
            taken = any(tie_net is None or nets[pin] != tie_net for pin in component.master.inputs) or \
                any(nets[pin] and len(design.spare_nets[nets[pin]]) > 1 for pin in component.master.outputs)
        if taken:
            used += 1
            report.line(f"used {component.name} ({component.master.name}) " +
                        " ".join(f"{pin}={nets[pin] or '-'}" for pin in pins))
limit = f", at most {args.used_max}" if args.used_max is not None else ""
report.line(f"free {total - used} of {total} spares, {used} used{limit}")
if args.used_max is not None and used > args.used_max:
    report.miss(f"{used} spares used, at most {args.used_max}")

report.finish(args.out)
