"""Union of the DRC windows that sign-off's draws have covered on one layout.

On this kit sign-off's DRC runs the deck on a draw of the die's windows, a square grid of
equal windows, and keeps each window's shapes in drc/windowN.gds of its folder; its note
gives the size of the draw and of the grid. The files do not name their window, so this
script places each one from the vias that it holds: a window's shapes are those that touch
it, so the middle of its vias (2% trimmed at each end for pins of macros beside it) lies
in the window. A via centre further than 0.45 of a window from its cell's middle, or two
files of one draw on one cell, stops the script.

Every folder must hold a report whose DRC check passed on the same GDS as the others
(the report's input hash); a folder that lacks it, or a note or file that does not read as
expected, stops the script with an error. Draws with the same set of windows are counted
once.

With --def (the layout's DEF) and --lef (the macros' LEF), it also says what the windows
that no draw took hold: their standard cells (fill, taps and decaps left out, counted where
their origin lies) and how many lie half or more over a macro.

Runs with the KLayout Python module:
    $PYTHON_EXE scripts/drc_windows.py [--jobs N] [--map FILE] [--def DEF --lef LEF ...] FOLDER...
"""

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defparse  # noqa: E402

GDS_INPUT = "build/flow/views/mmse_engine.gds"
NOTE = re.compile(r"^the deck ran on (\d+) of the die's (\d+) windows")
# V0 to V8 and the local interconnect cut: small shapes that lie where they touch
CUT_LAYERS = (17, 18, 21, 25, 35, 45, 55, 65, 75, 85)
TRIM = 50
LIMIT = 0.45
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FEW_CELLS = 20


class Failure(Exception):
    pass


def read_folder(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure("%s: no report.json" % folder)
    with open(path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        raise Failure("%s: the report has no drc check" % folder)
    if drc.get("status") != "pass":
        raise Failure("%s: the drc check did not pass (%s)" % (folder, drc.get("status")))
    gds = report.get("inputs", {}).get(GDS_INPUT)
    if not gds:
        raise Failure("%s: the report names no hash of %s" % (folder, GDS_INPUT))
    notes = [NOTE.match(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        raise Failure("%s: %d notes give the draw's size, one expected" % (folder, len(notes)))
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
    side = math.isqrt(total)
    if side * side != total:
        raise Failure("%s: %d windows are not a square grid" % (folder, total))
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != drawn:
        raise Failure("%s: %d window files for a draw of %d" % (folder, len(files), drawn))
    return gds, side, sorted(files)


def place(job):
    import klayout.db as db

    path, side = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if die.left != 0 or die.bottom != 0 or die.width() != die.height():
        raise Failure("%s: the top cell's box %s is not a square die at the origin" % (path, die))
    pitch = die.width() / side
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUT_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            xs.append((box.left + box.right) / 2)
            ys.append((box.bottom + box.top) / 2)
            shapes.next()
    if len(xs) < TRIM:
        raise Failure("%s: %d vias, too few to place the window" % (path, len(xs)))
    xs.sort()
    ys.sort()
    cut = len(xs) // TRIM
    x = (xs[cut] + xs[-1 - cut]) / 2 / pitch
    y = (ys[cut] + ys[-1 - cut]) / 2 / pitch
    column, row = min(int(x), side - 1), min(int(y), side - 1)
    offset = max(abs(x - column - 0.5), abs(y - row - 0.5))
    if offset > LIMIT:
        raise Failure("%s: the vias' middle lies %.2f of a window from its cell's middle"
                      % (path, offset))
    return column, row, round(die.width(), 3)


def contents(def_path, lef_paths, pitch, side, die):
    """Standard cells per window, and each window's share under a macro."""
    design = defparse.read_def(def_path)
    units = float(design.units)
    width = (design.die[2] - design.die[0]) / units
    if abs(width - die) > 0.001:
        raise Failure("%s: die %.3f um, the windows' %.3f um" % (def_path, width, die))
    sizes = defparse.lef_sizes(lef_paths)
    cells = {}
    macros = []
    for name, (master, location) in design.components.items():
        if location is None:
            raise Failure("%s: %s is not placed" % (def_path, name))
        x, y, orient = location[0] / units, location[1] / units, location[2]
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, x + w, y + h))
        elif not master.startswith(PHYSICAL):
            key = (min(int(x // pitch), side - 1), min(int(y // pitch), side - 1))
            cells[key] = cells.get(key, 0) + 1
    if not macros:
        raise Failure("%s: no macro of the LEF files is placed" % def_path)

    def under_macro(column, row):
        x0, y0 = column * pitch, row * pitch
        area = 0.0
        for a0, b0, a1, b1 in macros:
            area += max(0.0, min(a1, x0 + pitch) - max(a0, x0)) * \
                max(0.0, min(b1, y0 + pitch) - max(b0, y0))
        return area / (pitch * pitch)

    return cells, under_macro


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--map", help="write the map of draws per window to this file")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF")
    parser.add_argument("--lef", action="append", default=[], help="a macro LEF file (repeat)")
    args = parser.parse_args()

    folders = [read_folder(folder) for folder in args.folders]
    hashes = sorted(set(gds for gds, _, _ in folders))
    if len(hashes) != 1:
        raise Failure("the folders judged %d different GDS files" % len(hashes))
    sides = sorted(set(side for _, side, _ in folders))
    if len(sides) != 1:
        raise Failure("the folders' grids differ: %s" % sides)
    side = sides[0]

    jobs = [(path, side) for _, _, files in folders for path in files]
    with multiprocessing.Pool(args.jobs) as pool:
        placed = pool.map(place, jobs)
    dies = sorted(set(die for _, _, die in placed))
    if len(dies) != 1:
        raise Failure("the window files give %d die sizes" % len(dies))

    draws = []
    start = 0
    for folder, (_, _, files) in zip(args.folders, folders):
        cells = [(column, row) for column, row, _ in placed[start:start + len(files)]]
        start += len(files)
        if len(set(cells)) != len(cells):
            raise Failure("%s: two window files lie on one window" % folder)
        draws.append((folder, frozenset(cells)))

    seen = {}
    union = set()
    print("drc_windows: GDS %s, die %.3f um, %d x %d windows of %.3f um"
          % (hashes[0][:12], dies[0], side, side, dies[0] / side))
    for folder, cells in draws:
        if cells in seen:
            print("drc_windows: %s draws the windows of %s again" % (folder, seen[cells]))
            continue
        seen[cells] = folder
        new = len(cells - union)
        union |= cells
        print("drc_windows: %s: %d windows, %d not in an earlier draw, union %d"
              % (folder, len(cells), new, len(union)))
    print("drc_windows: %d distinct draws cover %d of %d windows (%.1f%%)"
          % (len(seen), len(union), side * side, 100.0 * len(union) / (side * side)))

    if args.def_path:
        cells, under_macro = contents(args.def_path, args.lef, dies[0] / side, side, dies[0])
        total = sum(cells.values())
        for name, group in (("covered", union),
                            ("not covered", set((c, r) for c in range(side) for r in range(side)) - union)):
            held = sorted(cells.get(cell, 0) for cell in group)
            print("drc_windows: %s: %d windows with %d of %d standard cells (%.1f%%); %d hold fewer "
                  "than %d, %d lie half or more over a macro, the fullest holds %d"
                  % (name, len(group), sum(held), total, 100.0 * sum(held) / total,
                     sum(1 for n in held if n < FEW_CELLS), FEW_CELLS,
                     sum(1 for cell in group if under_macro(*cell) >= 0.5), held[-1] if held else 0))

    if args.map:
        count = {}
        for cells in seen:
            for cell in cells:
                count[cell] = count.get(cell, 0) + 1
        with open(args.map, "w") as handle:
            handle.write("# Draws per DRC window ('.' none, 9 for nine or more); north at the top,\n"
                         "# column 0 on the west. Written by scripts/drc_windows.py.\n")
            for row in range(side - 1, -1, -1):
                line = "".join(str(min(count.get((column, row), 0), 9)) if (column, row) in count
                               else "." for column in range(side))
                handle.write("%2d %s\n" % (row, line))
            handle.write("   " + "".join(str(column % 10) for column in range(side)) + "\n")
        print("drc_windows: map in %s" % args.map)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("drc_windows: FAIL %s" % failure, file=sys.stderr)
        sys.exit(1)
