#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
from fractions import Fraction

DEFAULT_MACROS = ["fakeram7_*", "fakeregfile_*", "rde_slice"]
SHOWN = 5

# DEF KEYWORDS
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PIN_IGNORED = {"NET", "SPECIAL", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
QUOTED = re.compile(r'"[^"]*"|\S+')

# Orientation of a pin's shapes about its placement point, as (x, y) -> (a x + b y, c x + d y).
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class DefError(Exception):
    pass


def split(line):
    tokens = QUOTED.findall(line) if '"' in line else line.split()
    if "#" in line:
        for index, token in enumerate(tokens):
            if token.startswith("#"):
                del tokens[index:]
                break
    if tokens and tokens[-1] != ";" and tokens[-1].endswith(";") and not tokens[-1].endswith("\\;"):
        tokens[-1] = tokens[-1][:-1]
        tokens.append(";")
    return tokens


def micron(value):
    text = f"{float(value):.5f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def show_point(point):
    return f"({micron(point[0])} {micron(point[1])})"


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.macros = {}
        self.components = 0


class DefReader:
    """Streams a DEF file and keeps only the outline, rows, pins and macro components."""

    def __init__(self, path, file, macro_patterns):
        self.design = Design(path)
        self.file = file
        self.patterns = macro_patterns
        self.number = 0
        self.pending = []

    def fail(self, message):
        raise DefError(f"{self.design.path} line {self.number}: {message}")

    # TOKENS
    def peek(self):
        while not self.pending:
            line = self.file.readline()
            if not line:
                return None
            self.number += 1
            self.pending = split(line)
        return self.pending

    def statement(self):
        tokens = []
        while True:
            if self.peek() is None:
                self.fail("the file ends inside a statement")
            if tokens and self.pending[0] in ("END", "-"):
                self.fail(f"statement without its semicolon: {' '.join(tokens[:6])}")
            if ";" in self.pending:
                end = self.pending.index(";")
                tokens += self.pending[:end]
                self.pending = self.pending[end + 1:]
                return tokens
            tokens += self.pending
            self.pending = []

    def skip_section(self, end):
        self.pending = []
        for line in self.file:
            self.number += 1
            if line.lstrip().startswith(end[0]) and line.split()[:len(end)] == end:
                return
        self.fail(f"no {' '.join(end)}")

    def value(self, token):
        if self.design.units is None:
            self.fail("a coordinate comes before UNITS DISTANCE MICRONS")
        try:
            return Fraction(int(token), self.design.units)
        except ValueError:
            self.fail(f"'{token}' is not a whole number")

    def point(self, tokens, index):
        if len(tokens) < index + 4 or tokens[index] != "(" or tokens[index + 3] != ")":
            self.fail(f"expected a point ( x y ) at '{' '.join(tokens[index:index + 4])}'")
        return (self.value(tokens[index + 1]), self.value(tokens[index + 2])), index + 4

    def orientation(self, tokens, index):
        if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
            self.fail(f"expected an orientation after the point, found '{' '.join(tokens[index:index + 1])}'")
        return tokens[index]

    # FILE
    def read(self):
        while True:
            tokens = self.peek()
            if tokens is None:
                self.fail("no END DESIGN, the file is cut short")
            keyword = tokens[0]
            if tokens[:2] == ["END", "DESIGN"]:
                return self.design
            if keyword in SKIPPED_SECTIONS:
                self.skip_section(["END", keyword])
            elif keyword == "BEGINEXT":
                self.skip_section(["ENDEXT"])
            elif keyword == "COMPONENTS":
                self.read_section(keyword, self.read_component)
            elif keyword == "PINS":
                self.read_section(keyword, self.read_pin)
            elif keyword in STATEMENTS:
                self.read_statement(self.statement())
            else:
                self.fail(f"unknown statement {keyword}")

    def read_statement(self, tokens):
        keyword = tokens[0]
        if keyword == "DESIGN" and len(tokens) == 2:
            self.design.name = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4 or not tokens[3].isdigit():
                self.fail(f"cannot read {' '.join(tokens)}")
            self.design.units = int(tokens[3])
        elif keyword == "DIEAREA":
            points = []
            index = 1
            while index < len(tokens):
                point, index = self.point(tokens, index)
                points.append(point)
            if len(points) < 2:
                self.fail("DIEAREA has fewer than two points")
            self.design.die = tuple(points)
        elif keyword == "ROW":
            self.read_row(tokens)

    def read_row(self, tokens):
        if len(tokens) < 6:
            self.fail(f"cannot read {' '.join(tokens)}")
        site = tokens[2]
        x, y = self.value(tokens[3]), self.value(tokens[4])
        self.orientation(tokens, 5)
        across, up, step_x, step_y = 1, 1, Fraction(0), Fraction(0)
        rest = tokens[6:]
        if rest[:1] == ["DO"]:
            if len(rest) < 4 or rest[2] != "BY" or not rest[1].isdigit() or not rest[3].isdigit():
                self.fail(f"cannot read {' '.join(tokens)}")
            across, up = int(rest[1]), int(rest[3])
            rest = rest[4:]
            if rest[:1] == ["STEP"]:
                if len(rest) < 3:
                    self.fail(f"cannot read {' '.join(tokens)}")
                step_x, step_y = self.value(rest[1]), self.value(rest[2])
                rest = rest[3:]
        if rest and rest[0] != "+":
            self.fail(f"cannot read {' '.join(tokens)}")
        # A row ends one step past its last site; the site's own size is in the LEF, not read here.
        self.design.rows.append((site, x, y, x + across * step_x, y + (up - 1) * step_y))

    def read_section(self, name, read_entry):
        header = self.statement()
        if len(header) != 2 or not header[1].isdigit():
            self.fail(f"cannot read the {name} header")
        declared = int(header[1])
        found = 0
        while True:
            tokens = self.peek()
            if tokens is None:
                self.fail(f"no END {name}")
            if tokens[:2] == ["END", name]:
                self.pending = tokens[2:]
                break
            entry = self.statement()
            if len(entry) < 2 or entry[0] != "-":
                self.fail(f"a {name} entry must start with '- name': {' '.join(entry[:6])}")
            read_entry(entry)
            found += 1
        if found != declared:
            self.fail(f"{name} declares {declared} entries, found {found}")

    # COMPONENTS
    def read_component(self, tokens):
        if len(tokens) < 3 or tokens[2] == "+":
            self.fail(f"component without a master: {' '.join(tokens[:6])}")
        self.design.components += 1
        name, master = tokens[1], tokens[2]
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.patterns):
            return
        status, location, orientation = "UNPLACED", None, None
        for index, token in enumerate(tokens):
            if token != "+" or index + 1 >= len(tokens):
                continue
            keyword = tokens[index + 1]
            if keyword in PLACEMENTS:
                location, after = self.point(tokens, index + 2)
                status, orientation = keyword, self.orientation(tokens, after)
            elif keyword == "UNPLACED":
                status = keyword
        if name in self.design.macros:
            self.fail(f"component {name} appears twice")
        self.design.macros[name] = {"master": master, "status": status, "location": location,
                                    "orientation": orientation}

    # PINS
    def read_pin(self, tokens):
        name = tokens[1]
        groups = []
        for token in tokens[2:]:
            if token == "+":
                groups.append([])
            elif groups:
                groups[-1].append(token)
            else:
                self.fail(f"pin {name}: '{token}' outside a '+' field")
        direction = "none"
        ports = [{"shapes": [], "place": None}]
        seen_port = False
        for group in groups:
            if not group:
                self.fail(f"pin {name}: empty '+' field")
            keyword = group[0]
            if keyword == "DIRECTION" and len(group) == 2:
                direction = group[1]
            elif keyword == "PORT":
                if seen_port:
                    ports.append({"shapes": [], "place": None})
                seen_port = True
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                ports[-1]["shapes"].append(self.pin_shape(name, group))
            elif keyword in PLACEMENTS:
                point, after = self.point(group, 1)
                ports[-1]["place"] = (keyword, point, self.orientation(group, after))
            elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                pass
            else:
                self.fail(f"pin {name}: cannot read '+ {' '.join(group[:4])}'")
        if name in self.design.pins:
            self.fail(f"pin {name} appears twice")
        self.design.pins[name] = {"direction": direction, "ports": ports}

    def pin_shape(self, name, group):
        kind, layer = group[0], group[1] if len(group) > 1 else None
        index = 2
        while index < len(group) and group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            index += 2
        points = []
        while index < len(group):
            point, index = self.point(group, index)
            points.append(point)
        wanted = {"LAYER": 2, "VIA": 1}.get(kind)
        if layer is None or (wanted and len(points) != wanted) or (kind == "POLYGON" and len(points) < 3):
            self.fail(f"pin {name}: cannot read '+ {' '.join(group)}'")
        return kind, layer, tuple(points)


def read_def(path, patterns):
    try:
        with open(path, errors="replace") as file:
            design = DefReader(path, file, patterns).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if design.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise DefError(f"{path}: no DIEAREA")
    if not design.rows:
        raise DefError(f"{path}: no ROW, so no core area")
    return design


# GEOMETRY
def place_points(points, place):
    if place is None:
        return points
    _, (x, y), orientation = place
    a, b, c, d = TURNS[orientation]
    return tuple((x + a * px + b * py, y + c * px + d * py) for px, py in points)


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        for kind, layer, points in port["shapes"]:
            placed = place_points(points, port["place"])
            if kind == "LAYER":
                (x1, y1), (x2, y2) = placed
                placed = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
            shapes.append((kind, layer, placed))
    return sorted(shapes)


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def pin_edge(shapes, die, placed):
    if not placed:
        return "unplaced"
    if not shapes:
        return "no shapes"
    left, bottom, right, top = bounds([point for _, _, points in shapes for point in points])
    die_left, die_bottom, die_right, die_top = bounds(die)
    edges = [edge for edge, touches in (("south", bottom <= die_bottom), ("north", top >= die_top),
                                        ("west", left <= die_left), ("east", right >= die_right)) if touches]
    return "+".join(edges) if edges else "inside"


def core_area(design):
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right = max(row[3] for row in design.rows)
    top = max(row[4] for row in design.rows)
    return (left, bottom), (right, top)


def describe_pin(design, pin):
    shapes = absolute_shapes(pin)
    placed = all(port["place"] for port in pin["ports"])
    return {
        "direction": pin["direction"],
        "layers": " ".join(sorted({layer for _, layer, _ in shapes})) or "none",
        "location": ", ".join(sorted(f"{show_point(port['place'][1])} {port['place'][2]}" if port["place"]
                                     else "unplaced" for port in pin["ports"])),
        "shape": shapes,
        "edge": pin_edge(shapes, design.die, placed),
    }


# COMPARISON
def differences(base, final, fields):
    found = []
    for field in fields:
        if base[field] != final[field]:
            if field == "shape":
                found.append("shape")
            else:
                found.append(f"{field} {base[field]} -> {final[field]}")
    return ", ".join(found)


def compare_named(base, final, fields):
    mismatches = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            mismatches.append(f"{name} missing")
        elif name not in base:
            mismatches.append(f"{name} added")
        else:
            found = differences(base[name], final[name], fields)
            if found:
                mismatches.append(f"{name} {found}")
    return len(set(base) | set(final)), mismatches


def category_line(category, compared, mismatches, note):
    text = f"{category}: {compared} compared ({note}), {len(mismatches)} mismatch{'' if len(mismatches) == 1 else 'es'}"
    if mismatches:
        text += ": " + "; ".join(mismatches[:SHOWN])
        if len(mismatches) > SHOWN:
            text += f"; and {len(mismatches) - SHOWN} more"
    print(text)
    return not mismatches


def status_counts(macros):
    counts = collections.Counter(macro["status"] for macro in macros.values())
    return " ".join(f"{status} {count}" for status, count in sorted(counts.items())) or "none"


def macro_view(macro):
    location = show_point(macro["location"]) if macro["location"] else "unplaced"
    return {"master": macro["master"], "location": location, "orientation": macro["orientation"] or "none"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--final", required=True, help="DEF of the final revision")
    parser.add_argument("--macro", action="append", metavar="PATTERN",
                        help=f"master name pattern of a macro, default {' '.join(DEFAULT_MACROS)}")
    args = parser.parse_args()
    patterns = args.macro or DEFAULT_MACROS

    try:
        base = read_def(args.base, patterns)
        final = read_def(args.final, patterns)
        if not base.pins:
            raise DefError(f"{args.base}: no pins")
        if not base.macros:
            raise DefError(f"{args.base}: no component with a master like {' '.join(patterns)}")
    except DefError as error:
        print(f"cannot judge: {error}")
        print("MATCH FAIL")
        return 1

    for role, design in (("base", base), ("final", final)):
        print(f"{role}: {design.path}, design {design.name}, {design.units} units a micron, "
              f"{len(design.pins)} pins, {len(design.macros)} macros of {design.components} components")

    passed = True

    # OUTLINE
    outline_base = {"die": " ".join(show_point(point) for point in base.die),
                    "core": " ".join(show_point(point) for point in core_area(base)),
                    "sites": " ".join(sorted({row[0] for row in base.rows}))}
    outline_final = {"die": " ".join(show_point(point) for point in final.die),
                     "core": " ".join(show_point(point) for point in core_area(final)),
                     "sites": " ".join(sorted({row[0] for row in final.rows}))}
    mismatches = [f"{field} {outline_base[field]} -> {outline_final[field]}"
                  for field in ("die", "core", "sites") if outline_base[field] != outline_final[field]]
    passed &= category_line("outline", 3, mismatches,
                            f"die {outline_base['die']}, core {outline_base['core']} from {len(base.rows)} rows "
                            f"of {outline_base['sites']}, {len(final.rows)} rows in the final")

    # PINS
    pins_base = {name: describe_pin(base, pin) for name, pin in base.pins.items()}
    pins_final = {name: describe_pin(final, pin) for name, pin in final.pins.items()}
    compared, mismatches = compare_named(pins_base, pins_final, ("direction", "layers", "location", "edge", "shape"))
    edges = collections.Counter(pin["edge"] for pin in pins_base.values())
    passed &= category_line("pins", compared, mismatches,
                            "edges in the base " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))

    # MACROS
    macros_base = {name: macro_view(macro) for name, macro in base.macros.items()}
    macros_final = {name: macro_view(macro) for name, macro in final.macros.items()}
    compared, mismatches = compare_named(macros_base, macros_final, ("master", "location", "orientation"))
    passed &= category_line("macros", compared, mismatches,
                            f"status {status_counts(base.macros)} in the base, {status_counts(final.macros)} in the final")

    print(f"MATCH {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
