"""Windows of the DRC deck that hold the changed shapes, and the draws that
checked them.

Sign-off's deck checks 40 of the die's 200 windows (20 columns by 10 rows)
a draw. The changed shapes are the cells that were added, removed, moved or
given a new master between two DEFs (fillers and taps too), by their
outlines from the LEF views, and the routing elements that differ, net by
net. A draw's windows are read back from the window layouts it left, by the
extent of their upright (columns) and flat (rows) wires.

usage: drc_windows.py START.def FINAL.def OUT.rst [--lef FILE ...] LABEL=RUN_FOLDER ...
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "release_1_2"))
from splice import element_signature, net_entries, split_entry  # noqa: E402

COLUMNS = 20
ROWS = 10
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 32, "M6": 32, "M7": 40}
VIA_REACH = 50
# upright layers give a window's columns, flat ones its rows; a window over
# the macros may have none of the first
GDS_UPRIGHT = [(30, 0), (50, 0), (70, 0)]
GDS_FLAT = [(20, 0), (40, 0), (60, 0)]
# sections whose shapes are not placed in windows, so they must not differ
UNCOMPARED_SECTIONS = ["PINS", "SPECIALNETS", "BLOCKAGES", "FILLS"]
TURNED = {"E", "W", "FE", "FW"}


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"{path}: not read ({error})")


def section(lines, name, path):
    starts = [index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)]
    if not starts:
        return None
    if len(starts) > 1:
        raise SystemExit(f"{path}: {len(starts)} {name} sections")
    try:
        end = lines.index(f"END {name}", starts[0])
    except ValueError:
        raise SystemExit(f"{path}: {name} has no end")
    return starts[0], end


def read_components(lines, path):
    bounds = section(lines, "COMPONENTS", path)
    if bounds is None:
        raise SystemExit(f"{path}: no COMPONENTS")
    start, end = bounds
    declared = int(lines[start].split()[1])
    components = {}
    entry = ""
    for number in range(start + 1, end):
        entry += " " + lines[number].strip()
        if not entry.rstrip().endswith(";"):
            continue
        match = re.fullmatch(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b.*;",
                             entry.rstrip())
        if not match:
            raise SystemExit(f"{path}: line {number + 1}: component not read: {entry.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
        entry = ""
    if entry.strip() or len(components) != declared:
        raise SystemExit(f"{path}: COMPONENTS declares {declared} cells, {len(components)} read")
    return components


def read_def(path):
    lines = read_text(path).split("\n")
    if "END DESIGN" not in (line.strip() for line in lines[-3:]):
        raise SystemExit(f"{path}: no END DESIGN, the file is cut short")
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    units = next((line for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if die is None or units is None:
        raise SystemExit(f"{path}: no DIEAREA or UNITS")
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    if len(numbers) != 4 or numbers[:2] != [0, 0]:
        raise SystemExit(f"{path}: the die is not a rectangle from the origin: {die}")

    if section(lines, "NETS", path) is None:
        raise SystemExit(f"{path}: no NETS")
    declared = int(lines[section(lines, "NETS", path)[0]].split()[1])
    entries, _, _ = net_entries(lines)
    if len(entries) != declared:
        raise SystemExit(f"{path}: NETS declares {declared} nets, {len(entries)} read")
    routing = {}
    for name, (first, last) in entries.items():
        _, elements = split_entry(lines[first:last + 1])
        routing[name] = collections.Counter(re.sub(r"^(\+ ROUTED|NEW)\s+", "", element) for element in elements)

    others = {}
    for name in UNCOMPARED_SECTIONS:
        bounds = section(lines, name, path)
        others[name] = None if bounds is None else lines[bounds[0]:bounds[1] + 1]
    return {
        "width": numbers[2],
        "height": numbers[3],
        "units": int(units.split()[3]),
        "components": read_components(lines, path),
        "routing": routing,
        "others": others,
    }


def read_sizes(paths):
    """Cell sizes in microns by master, from the LEF views."""
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path).split("\n"), 1):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                if len(words) != 5 or words[2] != "BY":
                    raise SystemExit(f"{path}: line {number}: SIZE not read: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    if paths and not sizes:
        raise SystemExit(f"{' '.join(paths)}: no MACRO with a SIZE")
    return sizes


def element_box(element):
    signature = element_signature("NEW " + element, WIDTHS).split()
    if signature[0] == "via":
        x, y = int(signature[2]), int(signature[3])
        return x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH
    return tuple(int(value) for value in signature[2:6])


def cell_box(placement, sizes, units):
    master, x, y, orient = placement
    if master not in sizes:
        raise SystemExit(f"no LEF gives the size of {master}: add its LEF with --lef")
    width, height = (round(value * units) for value in sizes[master])
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def windows_of(box, width, height):
    x1, y1, x2, y2 = box
    columns = range(max(0, x1 * COLUMNS // width), min(COLUMNS - 1, x2 * COLUMNS // width) + 1)
    rows = range(max(0, y1 * ROWS // height), min(ROWS - 1, y2 * ROWS // height) + 1)
    return [(column, row) for column in columns for row in rows]


def changed_windows(start, final, lef_paths):
    """Changed cells and routing elements by window, and what changed."""
    before, after = read_def(start), read_def(final)
    width, height = before["width"], before["height"]
    if (width, height, before["units"]) != (after["width"], after["height"], after["units"]):
        raise SystemExit("the two layouts have different dies or units")
    for name in UNCOMPARED_SECTIONS:
        if before["others"][name] != after["others"][name]:
            raise SystemExit(f"{name} differs between the two layouts, and its shapes are not placed in windows")

    cells = collections.defaultdict(int)
    kinds = collections.Counter()
    old, new = before["components"], after["components"]
    sizes = read_sizes(lef_paths)
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        kinds["cells"] += 1
        if name not in old:
            kinds["added"] += 1
        elif name not in new:
            kinds["removed"] += 1
        else:
            if old[name][0] != new[name][0]:
                kinds["new master"] += 1
            if old[name][1:] != new[name][1:]:
                kinds["moved"] += 1
        touched = set()
        for placement in (old.get(name), new.get(name)):
            if placement is not None:
                touched.update(windows_of(cell_box(placement, sizes, before["units"]), width, height))
        for window in touched:
            cells[window] += 1

    elements = collections.defaultdict(int)
    nets = 0
    for name in sorted(set(before["routing"]) | set(after["routing"])):
        removed = before["routing"].get(name, collections.Counter()) - after["routing"].get(name, collections.Counter())
        added = after["routing"].get(name, collections.Counter()) - before["routing"].get(name, collections.Counter())
        if not removed and not added:
            continue
        nets += 1
        for element in list(removed.elements()) + list(added.elements()):
            for window in windows_of(element_box(element), width, height):
                elements[window] += 1

    return {
        "width": width,
        "height": height,
        "cells": cells,
        "elements": elements,
        "kinds": kinds,
        "nets": nets,
    }


def describe(changes):
    kinds = changes["kinds"]
    parts = [f"{kinds[kind]} {kind}" for kind in ("added", "removed", "moved") if kinds[kind]]
    if kinds["new master"]:
        parts.append(f"{kinds['new master']} with a new master")
    cells = f"{kinds['cells']} changed cells ({', '.join(parts)})" if parts else "no changed cell"
    return f"{cells} and the wiring of {changes['nets']} nets"


def drawn_windows(folder, width, height):
    import klayout.db as db

    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise SystemExit(f"{drc}: no such folder")
    names = sorted(name for name in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", name))
    if not names:
        raise SystemExit(f"{drc}: no window layouts")
    windows = set()
    for name in names:
        layout = db.Layout()
        layout.read(os.path.join(drc, name))
        top = layout.top_cell()
        extent = {}
        for key, layers in (("x", GDS_UPRIGHT), ("y", GDS_FLAT)):
            region = db.Region()
            for layer, datatype in layers:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region = db.Region(top.begin_shapes_rec(index))
                    if not region.is_empty():
                        break
            if region.is_empty():
                raise SystemExit(f"{drc}/{name}: no shapes on GDS layers {layers}")
            box = region.bbox()
            scale = layout.dbu * 1000
            extent[key] = ((box.left + box.right) / 2 * scale, (box.bottom + box.top) / 2 * scale)
        windows.add((int(extent["x"][0] * COLUMNS // width), int(extent["y"][1] * ROWS // height)))
    if len(windows) != len(names):
        raise SystemExit(f"{drc}: {len(names)} window layouts but {len(windows)} distinct windows")
    return windows


def take_option(arguments, option):
    """Remove every `option VALUE` pair from the arguments and return the values."""
    values = []
    while option in arguments:
        index = arguments.index(option)
        if index + 1 >= len(arguments):
            raise SystemExit(f"{option} needs a value")
        values.append(arguments[index + 1])
        del arguments[index:index + 2]
    return values


def main(start, final, output, *runs, lef_paths=()):
    changes = changed_windows(start, final, lef_paths)
    width, height = changes["width"], changes["height"]
    cells, elements = changes["cells"], changes["elements"]
    changed = set(cells) | set(elements)

    draws = []
    for run in runs:
        if "=" not in run:
            raise SystemExit(f"{run}: not LABEL=RUN_FOLDER")
        label, folder = run.split("=", 1)
        draws.append((label, drawn_windows(folder, width, height)))

    lines = [
        f".. Generated by scripts/drc_windows.py from the two final DEFs and {len(draws)} DRC draws.",
        "   Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Window (column, row)",
        "     - Area (um)",
        "     - Changed cells",
        "     - Changed routing elements",
        "     - Drawn by",
    ]
    open_windows = []
    for window in sorted(changed):
        column, row = window
        by = [label for label, windows in draws if window in windows]
        if not by:
            open_windows.append(window)
        x1, x2 = column * width / COLUMNS / 1000, (column + 1) * width / COLUMNS / 1000
        y1, y2 = row * height / ROWS / 1000, (row + 1) * height / ROWS / 1000
        lines += [
            f"   * - {column}, {row}",
            f"     - {x1:.2f}, {y1:.2f} to {x2:.2f}, {y2:.2f}",
            f"     - {cells.get(window, 0)}",
            f"     - {elements.get(window, 0)}",
            f"     - {', '.join(by) if by else 'not drawn'}",
        ]
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    for window in sorted(changed):
        print(f"window {window[0]},{window[1]}: {cells.get(window, 0)} changed cells, "
              f"{elements.get(window, 0)} changed routing elements")
    for label, windows in draws:
        print(f"{label}: {len(windows)} windows, {len(windows & changed)} with changed shapes: "
              + " ".join(f"{c},{r}" for c, r in sorted(windows & changed)))
    print(f"{describe(changes)} lie in {len(changed)} windows; "
          f"{len(changed) - len(open_windows)} drawn, {len(open_windows)} not drawn"
          + (": " + " ".join(f"{c},{r}" for c, r in open_windows) if open_windows else ""))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    lefs = take_option(arguments, "--lef")
    if len(arguments) < 3:
        raise SystemExit(__doc__.strip().split("\n\n")[-1])
    main(*arguments, lef_paths=lefs)
