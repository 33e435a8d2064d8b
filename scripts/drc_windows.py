#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# DRC windows checked by sign-off draws, and their coverage
# ============================================================================

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as kdb
import numpy

WINDOW_SIZE_UM = 10.0
BOUNDARY_LAYER = (235, 0)
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
DRAW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED_FOLDER = re.compile(r"^seed_(\d+)$")


class TallyError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise TallyError("cannot read %s: %s" % (path, error.strerror))
    return digest.hexdigest()


# ============================================================================
# Outline and grid
# ============================================================================

def read_outline(def_path):
    try:
        with open(def_path) as stream:
            text = stream.read()
    except OSError as error:
        raise TallyError("cannot read %s: %s" % (def_path, error.strerror))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not area:
        raise TallyError("%s: no UNITS DISTANCE MICRONS or DIEAREA" % def_path)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 2:
        raise TallyError("%s: DIEAREA has %d points" % (def_path, len(points)))
    scale = int(units.group(1))
    left = min(x for x, _ in points) / scale
    right = max(x for x, _ in points) / scale
    bottom = min(y for _, y in points) / scale
    top = max(y for _, y in points) / scale
    if right <= left or top <= bottom:
        raise TallyError("%s: empty DIEAREA" % def_path)
    return left, bottom, right, top


class Grid:
    def __init__(self, outline):
        left, bottom, right, top = outline
        self.columns = math.ceil((right - left) / WINDOW_SIZE_UM)
        self.rows = math.ceil((top - bottom) / WINDOW_SIZE_UM)
        self.x_edges = numpy.linspace(left, right, self.columns + 1)
        self.y_edges = numpy.linspace(bottom, top, self.rows + 1)

    @property
    def count(self):
        return self.columns * self.rows

    def cell_at(self, x, y):
        column = int(numpy.searchsorted(self.x_edges, x, side="right")) - 1
        row = int(numpy.searchsorted(self.y_edges, y, side="right")) - 1
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            return None
        return column, row

    def centre(self, cell):
        column, row = cell
        return ((self.x_edges[column] + self.x_edges[column + 1]) / 2, (self.y_edges[row] + self.y_edges[row + 1]) / 2)

    def box(self, cell, margin):
        column, row = cell
        return kdb.DBox(self.x_edges[column] - margin, self.y_edges[row] - margin,
                        self.x_edges[column + 1] + margin, self.y_edges[row + 1] + margin)

    def all_cells(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


# ============================================================================
# One draw
# ============================================================================

# The window file holds every shape that reaches into the window or its
# margin, whole, so each layer's box overlaps the window and long wires
# stretch their own layer's box far beyond it. The window is taken as the
# grid cell whose centre lies in the most layer boxes, which is the cell
# holding the centre of their intersection where one exists. A sparse layer
# with its few shapes in the margin can leave that intersection empty
# (window (0,6) of the tile), and costs only its one vote here. The cell must
# win alone and also hold the centre of the box of the short shapes (vias,
# fins, cell pins), which lie close around the window.
SHORT_SHAPE_UM = 1.0
WINDOW_MARGIN_UM = 0.6


def window_cell(path, grid):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise TallyError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise TallyError("%s: %d top cells, expected one" % (path, len(tops)))
    top = tops[0]

    boxes = []
    short = kdb.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        boxes.append(box)
        shapes = kdb.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        short += shapes.with_bbox_max(0, int(round(SHORT_SHAPE_UM / layout.dbu)), False).bbox()
    if not boxes:
        raise TallyError("%s: no shapes outside the boundary layer" % path)
    if short.empty():
        raise TallyError("%s: no shapes under %g um" % (path, SHORT_SHAPE_UM))

    votes = {}
    for cell in grid.all_cells():
        centre = kdb.DPoint(*grid.centre(cell))
        votes[cell] = sum(1 for box in boxes if box.contains(centre))
    most = max(votes.values())
    winners = [cell for cell, count in votes.items() if count == most]
    short_box = short.to_dtype(layout.dbu)
    short_centre = short_box.center()
    short_cell = grid.cell_at(short_centre.x, short_centre.y)

    # A window of the top that lies mostly over a tile holds only the shapes
    # of the channel beside it, so its own centre is in no layer's box and
    # the votes go to the cells along its straps. The short shapes then name
    # the cell, if their box lies within it and its margin.
    reach = WINDOW_MARGIN_UM + SHORT_SHAPE_UM
    if (len(winners) != 1 or winners[0] != short_cell) and short_cell is not None \
            and short_box.inside(grid.box(short_cell, reach)):
        winners = [short_cell]
    if len(winners) != 1:
        raise TallyError("%s: windows %s tie with %d of %d layers" % (path, cell_list(winners), most, len(boxes)))
    cell = winners[0]

    if short_cell != cell:
        raise TallyError("%s: %d of %d layers cover window (%d,%d), the short shapes' box %s lies outside it"
                         % (path, most, len(boxes), cell[0], cell[1], short_box))
    return cell


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise TallyError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise TallyError("%s: not JSON: %s" % (path, error))
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not isinstance(drc, dict) or "status" not in drc:
        raise TallyError("%s: no drc check" % path)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise TallyError("%s: no inputs" % path)
    notes = [match for match in map(DRAW_NOTE.search, drc.get("notes", [])) if match]
    if len(notes) != 1:
        raise TallyError("%s: %d drc notes on the windows drawn, expected one" % (path, len(notes)))
    return report, drc["status"], int(notes[0].group(1)), int(notes[0].group(2))


def read_draw(folder, grid, layout_hashes):
    report, status, drawn, total = read_report(folder)
    for label, digest in layout_hashes:
        if digest not in report["inputs"].values():
            raise TallyError("%s: the run did not read this %s (sha256 %s)" % (folder, label, digest[:12]))
    if total != grid.count:
        raise TallyError("%s: the drc note gives %d windows, the outline %d x %d = %d"
                         % (folder, total, grid.columns, grid.rows, grid.count))

    drc_folder = os.path.join(folder, "drc")
    files = sorted((int(WINDOW_FILE.match(os.path.basename(path)).group(1)), path)
                   for path in glob.glob(os.path.join(drc_folder, "window*.gds"))
                   if WINDOW_FILE.match(os.path.basename(path)))
    if not files:
        raise TallyError("%s: no window files" % drc_folder)

    cells = {}
    for number, path in files:
        cell = window_cell(path, grid)
        if cell in cells:
            raise TallyError("%s: window%d and window%d both map to window (%d,%d)"
                             % (drc_folder, cells[cell], number, cell[0], cell[1]))
        cells[cell] = number
    if len(cells) != drawn:
        raise TallyError("%s: %d window files map to %d windows, the drc note says %d"
                         % (drc_folder, len(files), len(cells), drawn))
    return status, sorted(cells, key=lambda cell: (cell[1], cell[0]))


# ============================================================================
# Tally
# ============================================================================

# A draw is LABEL=FOLDER or FOLDER, and a folder seed_N is labelled seed N
def split_draw(argument):
    label, separator, folder = argument.partition("=")
    if separator:
        return label, folder
    match = SEED_FOLDER.match(os.path.basename(os.path.normpath(argument)))
    return ("seed %s" % match.group(1) if match else "-"), argument


def cell_list(cells):
    return " ".join("%d,%d" % cell for cell in cells) if cells else "none"


def main():
    parser = argparse.ArgumentParser(description="Windows checked by sign-off's drc draws, and their union")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level, for its outline")
    parser.add_argument("--gds", help="final GDS that every draw must have read")
    parser.add_argument("--report", help="file that receives the tally")
    parser.add_argument("--require-pass", action="store_true", help="exit 1 when a draw's drc check did not pass")
    parser.add_argument("draws", nargs="+", metavar="[LABEL=]FOLDER", help="sign-off output folder of each draw")
    arguments = parser.parse_args()

    try:
        grid = Grid(read_outline(arguments.def_path))
        layout_hashes = [("DEF", sha256_of(arguments.def_path))]
        if arguments.gds:
            layout_hashes.append(("GDS", sha256_of(arguments.gds)))
        draws = [(label, folder) + read_draw(folder, grid, layout_hashes)
                 for label, folder in map(split_draw, arguments.draws)]
    except TallyError as error:
        print("FAIL %s" % error)
        return 1

    lines = ["die %d x %d windows, %d in all" % (grid.columns, grid.rows, grid.count), ""]
    lines.append("%-14s %-7s %-8s %-4s %s" % ("draw", "drc", "windows", "new", "folder"))
    covered = set()
    details = []
    for label, folder, status, cells in draws:
        new = sorted(set(cells) - covered, key=lambda cell: (cell[1], cell[0])) if status == "pass" else []
        covered.update(new)
        lines.append("%-14s %-7s %-8d %-4d %s" % (label, status, len(cells), len(new), folder))
        details.append("%s: checked %s" % (label, cell_list(cells)))
        details.append("%s: new %s" % (label, cell_list(new)))

    missing = [cell for cell in grid.all_cells() if cell not in covered]
    lines += ["", "windows as column,row from the lower left"] + details + [""]
    lines.append("covered %d of %d" % (len(covered), grid.count))
    lines.append("never in a passing draw (%d): %s" % (len(missing), cell_list(missing)))
    failed = [folder for _, folder, status, _ in draws if status != "pass"]
    for folder in failed:
        lines.append("FAIL drc check of %s did not pass" % folder)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if failed and arguments.require_pass else 0


if __name__ == "__main__":
    sys.exit(main())
