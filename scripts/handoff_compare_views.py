#!/usr/bin/env python3
# ============================================================================
# handoff_compare_views.py
# Abstract LEF and Liberty of two releases compared
# ============================================================================

import argparse
import bisect
import pathlib
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TABLE_GROUPS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
                "fall_transition": "transition", "rise_constraint": "constraint", "fall_constraint": "constraint"}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
LARGE_PS = 0.1
EDGES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def lef_statements(path):
    """Statements of a LEF file as lists of words"""
    statements = []
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])

        # Block openers and END lines carry no semicolon
        if not words and tokens and ";" not in tokens and tokens[0] in ("END", "PORT", "OBS", "UNITS", "MACRO", "PIN"):
            statements.append(tokens)
            continue
        for token in tokens:
            if token != ";":
                words.append(token)
            elif words:
                statements.append(words)
                words = []
            else:
                raise Unreadable(f"{path}: empty statement")
    if words:
        raise Unreadable(f"{path}: statement not closed at the end: {' '.join(words[:6])}")
    return statements


def lef_shape(words, path):
    """A RECT or POLYGON as a tuple of rounded coordinates"""
    kind = words[0]
    numbers = words[1:]
    if numbers and numbers[0] == "MASK":
        numbers = numbers[2:]
    try:
        coordinates = tuple(round(float(number), 4) for number in numbers)
    except ValueError:
        raise Unreadable(f"{path}: bad {kind}: {' '.join(words)}")
    if kind == "RECT" and len(coordinates) != 4 or kind == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2):
        raise Unreadable(f"{path}: bad {kind}: {' '.join(words)}")
    return kind, coordinates


def lef_geometry(statements, index, path, block):
    """Shapes of a PORT or OBS block up to its END, as (layer, kind, coordinates)"""
    shapes = []
    layer = None
    while index < len(statements):
        words = statements[index]
        index += 1
        if words == ["END"]:
            return shapes, index
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{path}: {words[0]} before any LAYER")
            shapes.append((layer,) + lef_shape(words, path))
        elif words[0] == "VIA":
            shapes.append(("via " + words[-1], "VIA", tuple(round(float(value), 4) for value in words[1:3])))
        elif words[0] in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            raise Unreadable(f"{path}: unknown statement in {block}: {' '.join(words)}")
    raise Unreadable(f"{path}: file ends inside {block}")


def read_lef(path):
    """Macros of a LEF file with size, class, pins and obstructions"""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    statements = lef_statements(path)
    macros = {}
    index = 0
    ended = False
    while index < len(statements):
        words = statements[index]
        index += 1
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if words == ["UNITS"]:
            while index < len(statements) and statements[index] != ["END", "UNITS"]:
                index += 1
            index += 1
            continue
        if words == ["END", "LIBRARY"]:
            ended = True
            break
        if words[0] != "MACRO" or len(words) != 2:
            raise Unreadable(f"{path}: unknown statement: {' '.join(words)}")
        name = words[1]
        macro = {"class": "", "size": None, "foreign": "", "origin": "", "pins": {}, "obstructions": []}
        while True:
            if index >= len(statements):
                raise Unreadable(f"{path}: file ends inside MACRO {name}")
            words = statements[index]
            index += 1
            if words == ["END", name]:
                break
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: bad SIZE of {name}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif words[0] == "ORIGIN":
                macro["origin"] = " ".join(words[1:])
            elif words[0] in ("SYMMETRY", "SITE", "PROPERTY"):
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": "", "use": "", "shape": "", "shapes": []}
                while True:
                    if index >= len(statements):
                        raise Unreadable(f"{path}: file ends inside PIN {words[1]}")
                    line = statements[index]
                    index += 1
                    if line == ["END", words[1]]:
                        break
                    if line[0] == "DIRECTION":
                        pin["direction"] = " ".join(line[1:])
                    elif line[0] == "USE":
                        pin["use"] = line[1]
                    elif line[0] == "SHAPE":
                        pin["shape"] = line[1]
                    elif line == ["PORT"]:
                        shapes, index = lef_geometry(statements, index, path, f"PORT of {words[1]}")
                        pin["shapes"].extend(shapes)
                    elif line[0].startswith("ANTENNA") or line[0] in ("TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                        continue
                    else:
                        raise Unreadable(f"{path}: unknown statement in PIN {words[1]}: {' '.join(line)}")
                pin["shapes"].sort()
                macro["pins"][words[1]] = pin
            elif words == ["OBS"]:
                shapes, index = lef_geometry(statements, index, path, "OBS")
                macro["obstructions"].extend(shapes)
            else:
                raise Unreadable(f"{path}: unknown statement in MACRO {name}: {' '.join(words)}")
        if macro["size"] is None:
            raise Unreadable(f"{path}: MACRO {name} has no SIZE")
        macro["obstructions"].sort()
        macros[name] = macro
    if not ended:
        raise Unreadable(f"{path}: no END LIBRARY")
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    return macros


def row(view, item, what, before, after, change=None, unit="", note=""):
    return (view, item, what, before, after, change, unit, note)


def presence(view, item, before, after):
    return row(view, item, "present", "yes" if before else "no", "yes" if after else "no")


def pin_edges(shapes, size):
    """Edges of the outline that a pin touches, with its place along each"""
    width, height = size
    edges = {}
    for layer, kind, coordinates in shapes:
        if kind == "VIA":
            continue
        xs, ys = coordinates[0::2], coordinates[1::2]
        centre_x = round((min(xs) + max(xs)) / 2, 4)
        centre_y = round((min(ys) + max(ys)) / 2, 4)
        for edge, touches, along in (("west", min(xs) <= 0, centre_y), ("east", max(xs) >= width, centre_y),
                                     ("south", min(ys) <= 0, centre_x), ("north", max(ys) >= height, centre_x)):
            if touches:
                edges[edge] = min(edges.get(edge, along), along)
    return edges


def pin_order(macro):
    """Pins of each edge from its low end, west and east from the south, south and north from the west"""
    order = {edge: [] for edge in EDGES}
    inside = 0
    for name, pin in macro["pins"].items():
        edges = pin_edges(pin["shapes"], macro["size"])
        if not edges:
            inside += 1
        for edge, along in edges.items():
            order[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}, inside


def edge_places(macro):
    """Edges of the outline with their place, west and south at the origin"""
    width, height = macro["size"]
    return {"west": 0.0, "east": width, "south": 0.0, "north": height}


def shape_sizes(shapes):
    """Layer and extent of each shape, wherever it lies"""
    sizes = []
    for layer, kind, coordinates in shapes:
        if kind == "VIA":
            sizes.append((layer, kind))
            continue
        xs, ys = coordinates[0::2], coordinates[1::2]
        sizes.append((layer, kind, round(max(xs) - min(xs), 4), round(max(ys) - min(ys), 4), len(coordinates)))
    return sorted(sizes)


def layer_names(shapes):
    return " ".join(sorted({shape[0] for shape in shapes})) or "none"


def placement_rows(name, old, new, placed):
    """Pins of each edge and how far their places moved along it, in um"""
    places_old, places_new = edge_places(old), edge_places(new)
    rows = []
    for edge in EDGES + ("inside",):
        pins = [entry for entry in placed if entry[1] == edge]
        if not pins:
            continue
        resized = sum(entry[5] for entry in pins)
        if edge == "inside":
            moved = sum(entry[4] for entry in pins)
            rows.append([name, edge, f"{len(pins):,}", "", "", f"{moved:,}", "", "", "", f"{resized:,}"])
            continue
        shifts = [(round(after - before, 4), pin) for pin, _, before, after, _, _ in pins]
        moved = [(shift, pin) for shift, pin in shifts if shift != 0.0]
        low = f"{min(shift for shift, _ in moved):+g}" if moved else ""
        high = f"{max(shift for shift, _ in moved):+g}" if moved else ""
        largest = max(moved, key=lambda item: (abs(item[0]), item[1]))[1] if moved else ""
        rows.append([name, edge, f"{len(pins):,}", f"{places_old[edge]:g}", f"{places_new[edge]:g}",
                     f"{len(moved):,}", low, high, largest, f"{resized:,}"])
    return rows


def compare_lef(before, after, names, differences, failures, outline_listed=False, placement=None):
    """Differences of two LEF files, and what is equal. The pins and their order must match, and so must the
    outline unless it is listed."""
    equal = []
    for name in sorted(set(before) | set(after)):
        if name not in after or name not in before:
            differences.append(presence("LEF", f"macro {name}", name in before, name in after))
            failures.append(f"macro {name} only in {names[0] if name in before else names[1]}")
            continue
        old, new = before[name], after[name]
        parts = []
        size_old, size_new = ("{:g} x {:g}".format(*macro["size"]) for macro in (old, new))
        if old["size"] == new["size"]:
            parts.append(f"size {size_old} um")
        else:
            width, height = (round(b - a, 4) for a, b in zip(old["size"], new["size"]))
            differences.append(row("LEF", f"macro {name}", "size", size_old, size_new, max(width, height, key=abs), "um",
                                   f"width {width:+g}, height {height:+g} um"))
            if not outline_listed:
                failures.append(f"outline of {name}: {size_old} against {size_new} um")
        for field in ("class", "foreign", "origin"):
            if old[field] != new[field]:
                differences.append(row("LEF", f"macro {name}", field, old[field] or "none", new[field] or "none"))
                failures.append(f"{field} of {name}: {old[field] or 'none'} against {new[field] or 'none'}")
            elif field == "class":
                parts.append(f"class {old[field] or 'none'}")

        # Pins
        pins_equal = 0
        shapes = 0
        placed = []
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"] or pin not in old["pins"]:
                differences.append(presence("LEF", f"pin {pin}", pin in old["pins"], pin in new["pins"]))
                failures.append(f"pin {pin} only in {names[0] if pin in old['pins'] else names[1]}")
                continue
            first, second = old["pins"][pin], new["pins"][pin]
            same = True
            for field in ("direction", "use", "shape"):
                if first[field] != second[field]:
                    differences.append(row("LEF", f"pin {pin}", field, first[field] or "none", second[field] or "none"))
                    failures.append(f"{field} of pin {pin}: {first[field] or 'none'} against {second[field] or 'none'}")
                    same = False
            layers_before, layers_after = layer_names(first["shapes"]), layer_names(second["shapes"])
            edges_before = pin_edges(first["shapes"], old["size"])
            edges_after = pin_edges(second["shapes"], new["size"])
            if layers_before != layers_after:
                differences.append(row("LEF", f"pin {pin}", "layers", layers_before, layers_after))
                failures.append(f"layers of pin {pin}: {layers_before} against {layers_after}")
                same = False
            if set(edges_before) != set(edges_after):
                sides = [" ".join(sorted(edges)) or "inside" for edges in (edges_before, edges_after)]
                differences.append(row("LEF", f"pin {pin}", "edges", *sides))
                failures.append(f"edges of pin {pin}: {sides[0]} against {sides[1]}")
                same = False
            if outline_listed:
                if same:
                    resized = shape_sizes(first["shapes"]) != shape_sizes(second["shapes"])
                    shapes_moved = first["shapes"] != second["shapes"]
                    for edge in sorted(edges_before) or ["inside"]:
                        placed.append((pin, edge, edges_before.get(edge), edges_after.get(edge),
                                       shapes_moved, resized))
                    if not shapes_moved:
                        pins_equal += 1
                        shapes += len(first["shapes"])
                continue
            if same and first["shapes"] != second["shapes"]:
                apart = len(set(first["shapes"]) ^ set(second["shapes"]))
                note = f"{apart} shapes in one view only"
                for edge in sorted(edges_before):
                    shift = round(edges_after[edge] - edges_before[edge], 4)
                    if shift:
                        note += f", {shift:+g} um along the {edge} edge"
                differences.append(row("LEF", f"pin {pin}", "shapes", f"{len(first['shapes'])} on {layers_before}",
                                       f"{len(second['shapes'])} on {layers_after}", note=note))
                failures.append(f"shapes of pin {pin}: {note}")
                same = False
            if same:
                pins_equal += 1
                shapes += len(first["shapes"])
        total = len(set(old["pins"]) | set(new["pins"]))
        if outline_listed:
            kept = len({entry[0] for entry in placed})
            parts.append(f"{kept:,} of {total:,} pins with direction, use, layers and edges, "
                         f"{pins_equal:,} of them with equal shapes ({shapes:,} shapes)")
            if placement is not None:
                moved = len({entry[0] for entry in placed if entry[4]})
                placement.append((name, size_old, size_new, placement_rows(name, old, new, placed), moved))
        else:
            parts.append(f"{pins_equal:,} of {total:,} pins with direction, use, layers, edges and shapes "
                         f"({shapes:,} shapes)")

        # Pin order along each edge
        order_old, inside_old = pin_order(old)
        order_new, inside_new = pin_order(new)
        counts = []
        for edge in EDGES:
            first, second = order_old[edge], order_new[edge]
            if first == second:
                if first:
                    counts.append(f"{edge} {len(first):,}")
                continue
            place = next((index for index, (a, b) in enumerate(zip(first, second)) if a != b),
                         min(len(first), len(second)))
            seen = [order[place] if place < len(order) else "end" for order in (first, second)]
            differences.append(row("LEF", f"pin order {edge}", "order", f"{len(first)} pins", f"{len(second)} pins",
                                   note=f"first apart at place {place + 1}: {seen[0]} against {seen[1]}"))
            failures.append(f"pin order on the {edge} edge: apart from place {place + 1} "
                            f"({seen[0]} against {seen[1]})")
        inside = f", {inside_old:,} inside" if inside_old == inside_new else ""
        parts.append(f"pin order on each edge ({', '.join(counts) or 'no edge pins'}{inside})")

        # Obstructions are listed, because the layers that the abstract bloats
        # follow the cells used, but they do not fail the comparison.
        if old["obstructions"] == new["obstructions"]:
            layers = {shape[0] for shape in old["obstructions"]}
            parts.append(f"obstructions ({len(old['obstructions'])} shapes on {len(layers)} layers)")
        else:
            removed = len(set(old["obstructions"]) - set(new["obstructions"]))
            added = len(set(new["obstructions"]) - set(old["obstructions"]))
            apart = {shape[0] for shape in old["obstructions"]} ^ {shape[0] for shape in new["obstructions"]}
            note = f"{removed} only in {names[0]}, {added} only in {names[1]}"
            if apart:
                note += ", layers in one view only " + " ".join(sorted(apart))
            differences.append(row("LEF", f"macro {name}", "obstructions", f"{len(old['obstructions'])} shapes",
                                   f"{len(new['obstructions'])} shapes", note=note))
        equal.append(f"macro {name}: " + ", ".join(parts))
    return equal


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|(.)', re.S)


def liberty_tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    if "/*" in text:
        raise Unreadable(f"{path}: comment not closed")
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}: line {line}: unexpected character {match.group(1)!r}")
        word = match.group(0)
        if not word.isspace():
            tokens.append(word)
    return tokens


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_liberty(path):
    """The library group of a Liberty file, parsed in full"""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: file ends early" + (f", {expected!r} expected" if expected else ""))
        word = tokens[position]
        if expected and word != expected:
            raise Unreadable(f"{path}: {expected!r} expected at token {position}, found {word!r}")
        position += 1
        return word

    def group_body(group):
        while True:
            word = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise Unreadable(f"{path}: unexpected {word!r} at token {position} in {group.kind}({group.name()})")
            following = take()
            if following == ":":
                value = []
                while True:
                    part = take()
                    if part == ";":
                        break
                    if part in "{}":
                        raise Unreadable(f"{path}: attribute {word} not closed in {group.kind}({group.name()})")
                    value.append(part)
                group.attributes[word] = unquote(" ".join(value))
            elif following == "(":
                arguments = []
                while True:
                    part = take()
                    if part == ")":
                        break
                    if part == ",":
                        continue
                    if part in "{};:":
                        raise Unreadable(f"{path}: bad arguments of {word} in {group.kind}({group.name()})")
                    arguments.append(unquote(part))
                after = take()
                if after == "{":
                    child = Group(word, arguments)
                    group_body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(word, []).append(arguments)
                else:
                    raise Unreadable(f"{path}: ';' or '{{' expected after {word}(...), found {after!r}")
            else:
                raise Unreadable(f"{path}: ':' or '(' expected after {word!r}, found {following!r}")

    take("library")
    take("(")
    name = unquote(take())
    take(")")
    take("{")
    library = Group("library", [name])
    group_body(library)
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return library


def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"{path}: bad numbers in {where}: {text[:60]}")


def table_of(group, templates, path, where):
    """Indices and values of one lookup table"""
    template = group.name()
    indices = []
    if template != "scalar":
        if template not in templates:
            raise Unreadable(f"{path}: {where} uses unknown template {template}")
        indices = list(templates[template])
    for axis in (1, 2, 3):
        key = f"index_{axis}"
        if key in group.complex:
            while len(indices) < axis:
                indices.append([])
            indices[axis - 1] = numbers(",".join(group.complex[key][0]), path, where)
    if "values" not in group.complex:
        raise Unreadable(f"{path}: {where} has no values")
    rows = [numbers(row, path, where) for row in group.complex["values"][0]]
    if len(indices) > 2:
        raise Unreadable(f"{path}: {where} has more than two indices")
    shape = [len(index) for index in indices]
    if template == "scalar" or not shape:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Unreadable(f"{path}: {where} is scalar with {sum(len(row) for row in rows)} values")
    elif len(shape) == 1:
        if len(rows) != 1 or len(rows[0]) != shape[0]:
            raise Unreadable(f"{path}: {where} has {sum(len(row) for row in rows)} values for {shape[0]} indices")
    elif len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise Unreadable(f"{path}: {where} has values that do not fit {shape[0]} x {shape[1]} indices")
    return indices, rows


def interpolate(index, values, point):
    """Linear interpolation along one axis, extrapolated beyond its ends as timers do"""
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    fraction = (point - low) / (high - low) if high != low else 0.0
    return values[at] + fraction * (values[at + 1] - values[at])


def resample(table, indices):
    """Values of a table at other index points"""
    own, rows = table
    if not own:
        return rows
    if len(own) == 1:
        return [[interpolate(own[0], rows[0], point) for point in indices[0]]]
    columns = [[interpolate(own[0], [row[column] for row in rows], point) for point in indices[0]]
               for column in range(len(own[1]))]
    return [[interpolate(own[1], [column[row] for column in columns], point) for point in indices[1]]
            for row in range(len(indices[0]))]


def common_points(first, second):
    """Index points of both tables that lie inside both ranges, on each axis"""
    if len(first) != len(second):
        raise Unreadable("tables with different numbers of indices")
    points = []
    for own, other in zip(first, second):
        low, high = max(min(own), min(other)), min(max(own), max(other))
        inside = sorted({point for point in own + other if low <= point <= high})
        if not inside:
            return first
        points.append(inside)
    return points


def largest_change(first, second):
    """Largest change of a table and where, with both values there"""
    indices, rows = first
    moved = second[0] != indices

    # Where the indices differ, both tables are read at the points that lie
    # inside both ranges. Extrapolated far beyond the newer table's last load,
    # an output's transition grew by hundreds of ps that no load there reaches.
    if moved:
        points = common_points(indices, second[0])
        rows, other = resample(first, points), resample(second, points)
    else:
        other = second[1]
    if len(other) != len(rows) or any(len(a) != len(b) for a, b in zip(rows, other)):
        raise Unreadable("tables of different shapes")
    # Changes are rounded to 1e-6, because the subtraction of two-decimal values
    # leaves float error that would count a change of 0.1 ps as above 0.1 ps.
    best = (0.0, rows[0][0], other[0][0])
    for row, row_other in zip(rows, other):
        for old, new in zip(row, row_other):
            change = round(new - old, 6)
            if abs(change) > abs(best[0]):
                best = (change, old, new)
    return best + (moved,)


def time_scale(library, path):
    unit = library.attributes.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns)", unit)
    if not match:
        raise Unreadable(f"{path}: time unit {unit} not understood")
    return float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def capacitance_scale(library, path):
    unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    if len(unit) != 2 or unit[1].lower() not in ("ff", "pf"):
        raise Unreadable(f"{path}: capacitance unit {unit} not understood")
    return float(unit[0]) * (1.0 if unit[1].lower() == "ff" else 1000.0)


def read_model(path):
    """Cells of a Liberty file: area, pins, and arcs with their tables in ps"""
    library = read_liberty(path)
    scale = time_scale(library, path)
    farads = capacitance_scale(library, path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.name()] = [numbers(",".join(index[0]), path, f"template {template.name()}")
                                      for key, index in sorted(template.complex.items()) if key.startswith("index_")]
    cells = {}
    for cell in library.children("cell"):
        pins = {}
        groups = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
        for pin in groups:
            name = pin.name()
            if name in pins:
                raise Unreadable(f"{path}: pin {name} of {cell.name()} twice")
            capacitance = {}
            for key in CAPACITANCES:
                if key in pin.attributes:
                    try:
                        capacitance[key] = float(pin.attributes[key]) * farads
                    except ValueError:
                        raise Unreadable(f"{path}: bad {key} of pin {name}")
            arcs = {}
            for timing in pin.children("timing"):
                key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""),
                       " ".join(f"{field} {timing.attributes[field]}" for field in ("when", "sdf_cond")
                                if field in timing.attributes))
                if key in arcs:
                    raise Unreadable(f"{path}: arc {arc_name(name, key)} of {cell.name()} twice")
                tables = {}
                for table in timing.groups:
                    if table.kind not in TABLES:
                        continue
                    indices, rows = table_of(table, templates, path, f"{table.kind} of {arc_name(name, key)}")
                    tables[table.kind] = (indices, [[value * scale for value in row] for row in rows])
                arcs[key] = tables
            pins[name] = {"direction": pin.attributes.get("direction", ""), "clock": pin.attributes.get("clock", ""),
                          "capacitance": capacitance, "arcs": arcs}
        try:
            area = float(cell.attributes.get("area", "nan"))
        except ValueError:
            raise Unreadable(f"{path}: bad area of {cell.name()}")
        cells[cell.name()] = {"area": area, "pins": pins}
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return cells


def arc_name(pin, key):
    related, kind, sense, condition = key
    words = [f"{related} -> {pin}" if related else pin, kind, sense, condition]
    return " ".join(word for word in words if word)


def compare_liberty(corner, before, after, differences, failures, arcs_seen, names):
    """Differences of two Liberty files of one corner, and what is equal. The pins must match."""
    equal = []
    for cell in sorted(set(before) | set(after)):
        if cell not in before or cell not in after:
            differences.append(presence(corner, f"cell {cell}", cell in before, cell in after))
            failures.append(f"{corner}: cell {cell} only in {names[0] if cell in before else names[1]}")
            continue
        old, new = before[cell], after[cell]
        parts = []
        if old["area"] == new["area"]:
            parts.append(f"area {old['area']:,.3f} um2")
        else:
            differences.append(row(corner, f"cell {cell}", "area", f"{old['area']:.3f}", f"{new['area']:.3f}",
                                   new["area"] - old["area"], "um2"))

        pins_equal = 0
        arcs_total = 0
        arcs_equal = 0
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in old["pins"] or pin not in new["pins"]:
                differences.append(presence(corner, f"pin {pin}", pin in old["pins"], pin in new["pins"]))
                failures.append(f"{corner}: pin {pin} only in {names[0] if pin in old['pins'] else names[1]}")
                continue
            first, second = old["pins"][pin], new["pins"][pin]
            same = True
            for field in ("direction", "clock"):
                if first[field] != second[field]:
                    differences.append(row(corner, f"pin {pin}", field, first[field] or "none", second[field] or "none"))
                    failures.append(f"{corner}: {field} of pin {pin}: {first[field] or 'none'} against "
                                    f"{second[field] or 'none'}")
                    same = False
            changed = [key for key in CAPACITANCES if first["capacitance"].get(key) != second["capacitance"].get(key)]
            if changed:
                note = "" if len(changed) == len(CAPACITANCES) else "only " + ", ".join(changed)
                old_values = [first["capacitance"].get(key) for key in changed]
                new_values = [second["capacitance"].get(key) for key in changed]
                if None in old_values or None in new_values:
                    differences.append(row(corner, f"pin {pin}", "capacitance", fmt(old_values[0]), fmt(new_values[0]),
                                           note=note))
                else:
                    largest = max(range(len(changed)), key=lambda at: abs(new_values[at] - old_values[at]))
                    differences.append(row(corner, f"pin {pin}", "capacitance", fmt(old_values[largest]),
                                           fmt(new_values[largest]), new_values[largest] - old_values[largest], "fF",
                                           note))
                same = False
            pins_equal += same

            for key in sorted(set(first["arcs"]) | set(second["arcs"])):
                arcs_total += 1
                name = arc_name(pin, key)
                if key not in first["arcs"] or key not in second["arcs"]:
                    differences.append(presence(corner, f"arc {name}", key in first["arcs"], key in second["arcs"]))
                    continue
                tables_old, tables_new = first["arcs"][key], second["arcs"][key]
                if set(tables_old) != set(tables_new):
                    differences.append(row(corner, f"arc {name}", "tables", " ".join(sorted(tables_old)) or "none",
                                           " ".join(sorted(tables_new)) or "none"))
                    continue
                worst = None
                groups = {}
                for kind in TABLES:
                    if kind not in tables_old:
                        continue
                    try:
                        change = largest_change(tables_old[kind], tables_new[kind])
                    except Unreadable:
                        raise Unreadable(f"{kind} of {name} at {corner}: tables cannot be matched")
                    if worst is None or abs(change[0]) > abs(worst[1][0]):
                        worst = (kind, change)
                    group = TABLE_GROUPS[kind]
                    if abs(change[0]) >= abs(groups.get(group, 0.0)):
                        groups[group] = change[0]
                for group, change in groups.items():
                    arcs_seen.append((corner, pin, key[1], group, change, name))
                if worst is None or (worst[1][0] == 0.0 and not worst[1][3]):
                    arcs_equal += 1
                    continue
                kind, (change, old_value, new_value, moved) = worst
                differences.append(row(corner, f"arc {name}", kind, f"{old_value:.2f}", f"{new_value:.2f}", change,
                                       "ps", "indices differ" if moved else ""))
        total = len(set(old["pins"]) | set(new["pins"]))
        parts.append(f"{pins_equal:,} of {total:,} pins with direction and capacitance")
        parts.append(f"{arcs_equal:,} of {arcs_total:,} arcs with equal tables")
        equal.append(f"cell {cell}: " + ", ".join(parts))
    return equal


def fmt(value):
    return "none" if value is None else f"{value:.4f}"


# ============================================================================
# Report
# ============================================================================

def order(line):
    """Rows without a figure first, then area, capacitance and timing, each largest first"""
    change, unit = line[5], line[6]
    if change is None:
        return (0, 0.0)
    return ({"ps": 3, "fF": 2}.get(unit, 1), -abs(change))


def table_lines(headings, table, right):
    sizes = [max(len(heading), *(len(cells[index]) for cells in table)) for index, heading in enumerate(headings)]
    lines = []
    for cells in [headings] + table:
        text = "  ".join(f"{cell:>{size}}" if index in right else f"{cell:<{size}}"
                         for index, (cell, size) in enumerate(zip(cells, sizes)))
        lines.append(("  " + text + ("  " + cells[len(headings)] if len(cells) > len(headings) else "")).rstrip())
    return lines


def difference_lines(rows, names):
    table = [[line[0], line[1], line[2], line[3], line[4],
              f"{line[5]:+.3f} {line[6]}" if line[5] is not None else "", line[7]] for line in rows]
    return table_lines(["view", "item", "table or field", names[0], names[1], "difference"], table, (3, 4, 5))


def arc_type_lines(views, arcs_seen):
    """Count and largest change of each timing type and table, per corner"""
    table = []
    for view, _ in views:
        types = {}
        for corner, pin, kind, group, change, name in arcs_seen:
            if corner == view:
                types.setdefault((kind, group), []).append((change, name))
        for (kind, group), changes in sorted(types.items()):
            largest = max(changes, key=lambda item: abs(item[0]))
            moved = sum(change != 0.0 for change, _ in changes)
            table.append([view, kind, group, f"{len(changes):,}", f"{moved:,}",
                          f"{sum(abs(change) > LARGE_PS for change, _ in changes):,}",
                          f"{largest[0]:+.3f}" if moved else "0", largest[1] if moved else ""])
    return table_lines(["view", "arc type", "table", "arcs", "changed", f"above {LARGE_PS}", "largest", "arc"],
                       table, (3, 4, 5, 6))


def port_lines(arcs_seen, count):
    """Ports whose delays or constraints moved most at any corner"""
    ports = {}
    for corner, pin, kind, group, change, name in arcs_seen:
        if change == 0.0 or group == "transition":
            continue
        entry = ports.setdefault(pin, {"largest": (0.0, "", ""), "changed": set()})
        entry["changed"].add(name)
        if abs(change) > abs(entry["largest"][0]):
            entry["largest"] = (change, corner, name)
    ranked = sorted(ports.items(), key=lambda item: (-abs(item[1]["largest"][0]), item[0]))
    table = [[pin, f"{entry['largest'][0]:+.3f}", entry["largest"][1], f"{len(entry['changed']):,}",
              entry["largest"][2]]
             for pin, entry in ranked[:count]]
    lines = table_lines(["port", "largest", "view", "arcs changed", "arc"], table, (1, 3))
    if len(ranked) > count:
        rest = max(abs(entry["largest"][0]) for _, entry in ranked[count:])
        lines.append(f"  and {len(ranked) - count:,} ports more, none above {rest:.3f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("CORNER", "BEFORE", "AFTER"))
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--outline", choices=("equal", "listed"), default="equal")
    parser.add_argument("--level", default="")
    parser.add_argument("--rows", type=int, default=40)
    parser.add_argument("--ports", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.lef and not args.liberty:
        sys.exit("compare: no views given")

    names = args.names
    differences = []
    failures = []
    arcs_seen = []
    equal = []
    placement = []
    listed = args.outline == "listed"
    try:
        if args.lef:
            before, after = (read_lef(path) for path in args.lef)
            equal += [("LEF", line) for line in compare_lef(before, after, names, differences, failures, listed,
                                                            placement)]
        for corner, first, second in args.liberty:
            before, after = read_model(first), read_model(second)
            equal += [(corner, line) for line in compare_liberty(corner, before, after, differences, failures,
                                                                 arcs_seen, names)]
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        sys.exit(f"compare: cannot read {error}")

    # ------------------------------------------------------------------------
    # Files compared
    # ------------------------------------------------------------------------
    views = ([("LEF", args.lef)] if args.lef else []) + [(corner, [a, b]) for corner, a, b in args.liberty]
    width = max(len(view) for view, _ in views)
    level = f" ({args.level})" if args.level else ""
    lines = [f"Views of {names[0]} against {names[1]}{level}", ""]
    for view, paths in views:
        lines.append(f"  {view:<{width}}  {names[0]:<6} {paths[0]}")
        lines.append(f"  {'':<{width}}  {names[1]:<6} {paths[1]}")

    # ------------------------------------------------------------------------
    # Equal, then timing by view, arc type and port
    # ------------------------------------------------------------------------
    lines += ["", "Equal", ""]
    lines += [f"  {view:<{width}}  {line}" for view, line in equal] or ["  nothing"]

    # ------------------------------------------------------------------------
    # Outline and pin places, where they may change
    # ------------------------------------------------------------------------
    if placement:
        lines += ["", "Outline and pin positions, in um", ""]
        lines += table_lines(["macro", names[0], names[1], "verdict"],
                             [[name, size_old, size_new, "equal" if size_old == size_new else "listed"]
                              for name, size_old, size_new, *_ in placement], ())
        lines += [""]
        lines += table_lines(["macro", "edge", "pins", f"edge in {names[0]}", f"edge in {names[1]}", "moved along",
                              "least shift", "most shift", "pin moved most", "resized"],
                             [entry for _, _, _, rows, _ in placement for entry in rows], (2, 3, 4, 5, 6, 7, 9))
        lines += ["", "  Shifts run along the edge, from the south on the west and east edges and from the west",
                  "  on the south and north edges. Inside pins count as moved where any shape moved."]

    timing = [line for line in differences if line[6] == "ps"]
    if timing:
        lines += ["", "Arcs whose tables changed, in ps", ""]
        table = []
        for view, _ in views:
            changes = [line for line in timing if line[0] == view]
            if not changes:
                continue
            largest = max(changes, key=lambda line: abs(line[5]))
            table.append([view, f"{len(changes)}", f"{sum(abs(line[5]) > LARGE_PS for line in changes)}",
                          f"{largest[5]:+.3f}", largest[1].removeprefix("arc ")])
        lines += table_lines(["view", "arcs", f"above {LARGE_PS}", "largest", "arc"], table, (1, 2, 3))
    if arcs_seen:
        lines += ["", "Largest change by arc type, in ps", ""]
        lines += arc_type_lines(views, arcs_seen)
    if timing:
        lines += ["", "Ports that moved most, by the largest change of a delay or constraint, in ps", ""]
        lines += port_lines(arcs_seen, args.ports)

    # ------------------------------------------------------------------------
    # Differences: all without a figure and in area, the largest of the rest
    # ------------------------------------------------------------------------
    counts = ", ".join(f"{view} {sum(line[0] == view for line in differences)}" for view, _ in views)
    lines += ["", f"Differences, largest first ({counts})", ""]
    if differences:
        ordered = sorted(differences, key=order)
        fixed = [line for line in ordered if line[6] not in ("ps", "fF")]
        shown = list(fixed)
        rest = []
        for unit, what in (("fF", "pins"), ("ps", "arcs")):
            rows = [line for line in ordered if line[6] == unit]
            shown += rows[:args.rows]
            if len(rows) > args.rows:
                largest = max(abs(line[5]) for line in rows[args.rows:])
                rest.append(f"  and {len(rows) - args.rows:,} {what} more in {unit}, none above {largest:.3f} {unit}")
        lines += difference_lines(shown, names) + rest
    else:
        lines.append("  none")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    abstract = "pins with their layers and edges and pin order of the abstract" if listed \
        else "outline, pins with their layers, edges and places, and pin order of the abstract"
    checked = ([abstract] if args.lef else []) + (["pins of the models"] if args.liberty else [])
    lines += ["", "Verdict", ""]
    if failures:
        lines += [f"  FAIL {failure}" for failure in failures[:args.rows]]
        if len(failures) > args.rows:
            lines.append(f"  and {len(failures) - args.rows:,} failures more")
        lines.append(f"  FAIL {len(failures):,} differences where {' and '.join(checked)} must be equal")
    else:
        lines.append(f"  PASS {' and '.join(checked)} equal")
    if listed and args.lef:
        moved = sum(entry[4] for entry in placement)
        changed = [name for name, size_old, size_new, *_ in placement if size_old != size_new]
        lines.append(f"  LISTED outline {'changed for ' + ', '.join(changed) if changed else 'equal'}, "
                     f"{moved:,} pins with shapes moved")

    text = "\n".join(lines).rstrip() + "\n"
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text, end="")
    if failures:
        sys.exit(f"compare: {len(failures):,} differences in {' and '.join(checked)}")


if __name__ == "__main__":
    main()
