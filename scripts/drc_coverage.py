"""Windows of the die that sign-off's DRC draws checked on one layout.

The deck checks 40 of the die's 200 windows (20 columns by 10 rows) a draw.
Each draw must have run on the held final DEF (the input hash of the DEF
beside the GDS in its report) and its deck must have passed; the windows it checked are read back from the
window layouts it left. A window layout holds whole cells and wires that
touch its window, so shapes reach a few microns into the neighbours and
long wires far beyond; its window is the one whose centre, 3 um in from each
edge, wholly contains shapes, five times more than any other.

For a release on an earlier layout, the second form lists every window with
the cells and routing elements that changed between the two final DEFs, and
where it was checked: changed windows only by draws on the new layout's GDS,
unchanged ones also by the earlier layout's draws, as that layout's table
lists them. It fails while a changed window has no draw on the new GDS, and
names the seeds that reach those windows, since a seed draws the same
windows on any layout.

usage: drc_coverage.py HASHES FINAL.def OUT.rst LABEL=RUN_FOLDER ...
       drc_coverage.py --changes OLD=START.def NEW=FINAL.def EARLIER.rst OUT.rst
                       [--lef FILE ...] [--earlier-layout DEF] [LABEL=RUN_FOLDER ...]
"""

import hashlib
import json
import multiprocessing
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from drc_windows import COLUMNS, ROWS, changed_windows, describe, take_option  # noqa: E402

BOUNDARY_LAYER = 235
MARGIN_NM = 3000


def window_of(path, width, height):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = db.Region()
    shapes.merged_semantics = False
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != BOUNDARY_LAYER:
            layer = db.Region(top.begin_shapes_rec(index))
            layer.merged_semantics = False
            shapes += layer
    shapes.merged_semantics = False
    scale = 1000 * layout.dbu

    # whole cells reach a few microns beyond their window, so only the
    # windows under the bounding box of the short shapes are candidates
    limit = round(MARGIN_NM / scale)
    short = shapes.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False)
    box = (short if not short.is_empty() else shapes).bbox()
    columns = range(max(0, int(box.left * scale * COLUMNS // width)),
                    min(COLUMNS - 1, int(box.right * scale * COLUMNS // width)) + 1)
    rows = range(max(0, int(box.bottom * scale * ROWS // height)),
                 min(ROWS - 1, int(box.top * scale * ROWS // height)) + 1)
    counts = {}
    for column in columns:
        for row in rows:
            centre = db.Box(round((column * width / COLUMNS + MARGIN_NM) / scale),
                            round((row * height / ROWS + MARGIN_NM) / scale),
                            round(((column + 1) * width / COLUMNS - MARGIN_NM) / scale),
                            round(((row + 1) * height / ROWS - MARGIN_NM) / scale))
            count = shapes.inside(db.Region(centre)).count()
            if count:
                counts[(column, row)] = count
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked or (len(ranked) > 1 and ranked[1][1] * 5 > ranked[0][1]):
        raise SystemExit(f"{path}: no single window holds the shapes ({ranked[:2]})")
    return ranked[0][0]


def drawn_windows(folder, width, height):
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise SystemExit(f"{drc}: no such folder")
    names = sorted(name for name in os.listdir(drc) if name.startswith("window") and name.endswith(".gds"))
    if not names:
        raise SystemExit(f"{drc}: no window layouts")
    windows = {window_of(os.path.join(drc, name), width, height) for name in names}
    if len(windows) != len(names):
        raise SystemExit(f"{drc}: {len(names)} window layouts but {len(windows)} distinct windows")
    return windows


class DrawError(Exception):
    pass


def guarded(function, *arguments):
    # A SystemExit in a pool worker ends the worker and leaves the pool
    # waiting for ever, so the message comes back as an exception instead.
    try:
        return function(*arguments)
    except SystemExit as error:
        raise DrawError(str(error)) from None


def read_draws(function, jobs):
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        try:
            return pool.starmap(guarded, [(function, *job) for job in jobs])
        except DrawError as error:
            raise SystemExit(str(error))


def held_hash(hashes, final):
    with open(hashes) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 2 and fields[1] == final:
                return fields[0]
    raise SystemExit(f"{hashes}: no hash for {final}")


def die_size(final):
    with open(final) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return numbers[2], numbers[3]
    raise SystemExit(f"{final}: no DIEAREA")


def drawn_layout(label, folder):
    try:
        with open(os.path.join(folder, "report.json")) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise SystemExit(f"{label}: {folder}/report.json not read ({error})")

    # a full run also lists the frozen start, so the drawn layout is the DEF
    # beside the GDS
    inputs = report.get("inputs", {})
    drawn = [path[:-4] + ".def" for path in inputs if path.endswith(".gds")]
    if len(drawn) != 1 or drawn[0] not in inputs:
        raise SystemExit(f"{label}: the report names no single GDS with its DEF ({sorted(inputs)})")
    return report, drawn[0], inputs[drawn[0]]


def read_draw(label, folder, final, expected, width, height):
    report, drawn, built = drawn_layout(label, folder)
    if (drawn, built) != (final, expected):
        raise SystemExit(f"{label}: drawn on {drawn} with hash {built[:16]}, not on the held {final}")
    drc = report.get("checks", {}).get("drc")
    if drc is None or drc.get("status") != "pass":
        raise SystemExit(f"{label}: the deck did not pass ({drc and drc.get('status')})")
    violations = drc["figures"]["drc_violations"]["value"]
    return drawn_windows(folder, width, height), violations


def main(hashes, final, output, *runs):
    if not runs:
        raise SystemExit("no draws given")
    expected = held_hash(hashes, final)
    width, height = die_size(final)

    jobs = [(*run.split("=", 1), final, expected, width, height) for run in runs]
    results = read_draws(read_draw, jobs)
    draws = [(job[0], windows, violations) for job, (windows, violations) in zip(jobs, results)]

    reached = {}
    for label, windows, _ in draws:
        for window in windows:
            reached.setdefault(window, []).append(label)
    every = [(column, row) for row in range(ROWS) for column in range(COLUMNS)]
    missing = [window for window in every if window not in reached]

    lines = [
        f".. Generated by scripts/drc_coverage.py from {len(draws)} DRC draws on the final DEF",
        f"   {expected[:16]}. Do not edit.",
        "",
        f"{len(reached)} of the die's {len(every)} windows were checked by at least one draw"
        + (", and none was missed." if not missing else
           ". Not reached: " + ", ".join(f"{column},{row}" for column, row in missing) + "."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Draw",
        "     - Windows",
        "     - New windows",
        "     - Violations",
    ]
    seen = set()
    for label, windows, violations in draws:
        lines += [
            f"   * - {label}",
            f"     - {len(windows)}",
            f"     - {len(windows - seen)}",
            f"     - {violations}",
        ]
        seen |= windows
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Window (column, row)",
        "     - Area (um)",
        "     - Drawn by",
    ]
    for column, row in every:
        x1, x2 = column * width / COLUMNS / 1000, (column + 1) * width / COLUMNS / 1000
        y1, y2 = row * height / ROWS / 1000, (row + 1) * height / ROWS / 1000
        lines += [
            f"   * - {column}, {row}",
            f"     - {x1:.2f}, {y1:.2f} to {x2:.2f}, {y2:.2f}",
            f"     - {', '.join(reached.get((column, row), ['not reached']))}",
        ]
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(draws)} draws reached {len(reached)} of {len(every)} windows"
          + ("" if not missing else "; not reached: " + " ".join(f"{c},{r}" for c, r in missing)))
    return 1 if missing else 0


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise SystemExit(f"{path}: not read ({error})")
    return digest.hexdigest()


def read_earlier(path):
    """The layout hash, the checked windows and each draw's windows of a table
    written by the first form."""
    try:
        with open(path) as text:
            lines = text.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"{path}: not read ({error})")
    match = re.search(r"DRC draws on the final DEF\s+([0-9a-f]{16})\. Do not edit\.", "\n".join(lines[:3]))
    if not match:
        raise SystemExit(f"{path}: not a table of drc_coverage.py (no layout hash in its first lines)")
    checked = {}
    for index, line in enumerate(lines):
        window = re.fullmatch(r"   \* - (\d+), (\d+)", line)
        if not window:
            continue
        cell = re.fullmatch(r"     - (.+)", lines[index + 2]) if index + 2 < len(lines) else None
        if not cell:
            raise SystemExit(f"{path}: line {index + 3}: no draws for window {line.strip()}")
        key = (int(window.group(1)), int(window.group(2)))
        if key in checked:
            raise SystemExit(f"{path}: window {key} listed twice")
        labels = cell.group(1).split(", ")
        checked[key] = [] if labels == ["not reached"] else labels
    every = {(column, row) for row in range(ROWS) for column in range(COLUMNS)}
    if set(checked) != every:
        raise SystemExit(f"{path}: {len(checked)} windows listed, not the die's {len(every)}")
    seeds = {}
    for window, labels in checked.items():
        for label in labels:
            seeds.setdefault(label, set()).add(window)
    return match.group(1), checked, seeds


def read_new_draw(label, folder, expected, width, height):
    report, drawn, built = drawn_layout(label, folder)
    if built != expected:
        raise SystemExit(f"{label}: drawn on {drawn} with hash {built[:16]}, not on the new layout ({expected[:16]})")
    drc = report.get("checks", {}).get("drc")
    if drc is None or drc.get("status") != "pass":
        raise SystemExit(f"{label}: the deck did not pass ({drc and drc.get('status')})")
    violations = drc["figures"]["drc_violations"]["value"]
    return drawn_windows(folder, width, height), violations


def windows_text(windows):
    return " ".join(f"{column},{row}" for column, row in sorted(windows))


def seed_advice(missing, seeds, drawn):
    """Draws, in order, that reach the windows still missing, and the windows
    that no known draw reaches."""
    left = set(missing)
    picked = []
    candidates = {label: windows for label, windows in seeds.items() if label not in drawn}
    while left:
        order = sorted(candidates, key=lambda label: (-len(candidates[label] & left),
                                                      int(label[4:]) if label[4:].isdigit() else -1))
        if not order or not candidates[order[0]] & left:
            break
        picked.append((order[0], candidates[order[0]] & left))
        left -= candidates.pop(order[0])
    return picked, left


def release(old, new, earlier, output, runs, lef_paths, earlier_layout=None):
    for spec in (old, new):
        if "=" not in spec:
            raise_usage(spec)
    (old_name, start), (new_name, final) = old.split("=", 1), new.split("=", 1)
    changes = changed_windows(start, final, lef_paths)
    width, height = changes["width"], changes["height"]
    cells, elements = changes["cells"], changes["elements"]
    changed = set(cells) | set(elements)

    # the earlier table must have been drawn on the start, or on the layout
    # named in its place when the script is tried on older releases
    earlier_hash, earlier_checked, seeds = read_earlier(earlier)
    start_hash = file_hash(start)
    compared = start_hash if earlier_layout is None else file_hash(earlier_layout)
    if not compared.startswith(earlier_hash):
        raise SystemExit(f"{earlier}: drawn on the layout {earlier_hash}, not on "
                         f"{earlier_layout or start} ({compared[:16]})")
    there = "there" if earlier_layout is None else f"on the GDS of {earlier_layout}"
    earlier_gds = f"release {old_name}'s GDS" if earlier_layout is None else f"the GDS of {earlier_layout}"

    final_hash = file_hash(final)
    jobs = []
    for run in runs:
        if "=" not in run:
            raise_usage(run)
        jobs.append((*run.split("=", 1), final_hash, width, height))
    results = read_draws(read_new_draw, jobs)
    draws = [(job[0], windows, violations) for job, (windows, violations) in zip(jobs, results)]

    # The windows read back from a draw depend on what the window layouts
    # hold, and the default draw and seed 4 were seen to reach other windows
    # on release 1.4's GDS than on release 1.2's. The table takes what each
    # draw reached here, so a difference is reported, and the advice below
    # may then name a seed that misses a window.
    for label, windows, _ in draws:
        if label in seeds and seeds[label] != windows:
            print(f"{label} reached other windows on release {new_name}'s GDS than on the earlier layout: "
                  f"{windows_text(windows ^ seeds[label])}")
        seeds[label] = windows

    reached = {}
    for label, windows, _ in draws:
        for window in windows:
            reached.setdefault(window, []).append(label)
    every = [(column, row) for row in range(ROWS) for column in range(COLUMNS)]
    missing = [window for window in every if window in changed and window not in reached]
    unchecked = [window for window in every if window not in changed and window not in reached
                 and not earlier_checked[window]]

    if missing:
        verdict = (f"{len(missing)} of them have no draw on release {new_name}'s GDS: "
                   + ", ".join(f"{column},{row}" for column, row in missing) + ".")
    else:
        verdict = f"every one of them was checked on release {new_name}'s GDS."
    lines = [
        f".. Generated by scripts/drc_coverage.py from the final DEFs of release {old_name}",
        f"   ({start_hash[:16]}) and release {new_name} ({final_hash[:16]}), {len(draws)} DRC draws",
        f"   on release {new_name}'s GDS and {earlier}. Do not edit.",
        "",
        f"{len(changed)} of the die's {len(every)} windows hold shapes that changed between release "
        f"{old_name} and release {new_name}, from {describe(changes)}, and {verdict}",
        f"Of the unchanged windows, {sum(1 for window in every if window not in changed and window in reached)} "
        f"were checked on release {new_name}'s GDS and the others on {earlier_gds}"
        + (", but for " + ", ".join(f"{column},{row}" for column, row in unchecked) + ", which no draw reached."
           if unchecked else "."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Draw",
        "     - Windows",
        "     - Changed windows",
        "     - Violations",
    ]
    for label, windows, violations in draws:
        lines += [
            f"   * - {label}",
            f"     - {len(windows)}",
            f"     - {len(windows & changed)}",
            f"     - {violations}",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Window (column, row)",
        "     - Area (um)",
        "     - Changed cells",
        "     - Changed routing elements",
        "     - Checked",
    ]
    for window in every:
        column, row = window
        if window in reached:
            checked = f"on release {new_name}'s GDS by {', '.join(reached[window])}"
        elif window in changed:
            checked = f"changed, no draw on release {new_name}'s GDS"
        elif earlier_checked[window]:
            checked = f"unchanged since release {old_name}, checked {there} by {', '.join(earlier_checked[window])}"
        else:
            checked = "not reached"
        x1, x2 = column * width / COLUMNS / 1000, (column + 1) * width / COLUMNS / 1000
        y1, y2 = row * height / ROWS / 1000, (row + 1) * height / ROWS / 1000
        lines += [
            f"   * - {column}, {row}",
            f"     - {x1:.2f}, {y1:.2f} to {x2:.2f}, {y2:.2f}",
            f"     - {cells.get(window, 0)}",
            f"     - {elements.get(window, 0)}",
            f"     - {checked}",
        ]
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"{describe(changes)} lie in {len(changed)} windows: {windows_text(changed)}")
    for label, windows, _ in draws:
        print(f"{label}: {len(windows)} windows, {len(windows & changed)} changed: {windows_text(windows & changed)}")
    if not missing:
        print(f"every changed window was checked on release {new_name}'s GDS")
        return 0
    print(f"no draw on release {new_name}'s GDS for {len(missing)} changed windows: {windows_text(missing)}")
    picked, unreachable = seed_advice(missing, seeds, {label for label, _, _ in draws})
    for label, windows in picked:
        print(f"  {label} reaches {windows_text(windows)}")
    numbers = [label[4:] for label, _ in picked if label.startswith("seed")]
    if numbers:
        print(f"seeds to draw: {' '.join(numbers)}")
    if any(not label.startswith("seed") for label, _ in picked):
        print("and the default draw: " + " ".join(label for label, _ in picked if not label.startswith("seed")))
    if unreachable:
        print(f"no known draw reaches {windows_text(unreachable)}")
    return 1


def raise_usage(text):
    raise SystemExit(f"{text}: not NAME=PATH\n" + __doc__.strip().split("\n\n")[-1])


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--changes"]:
        lefs = take_option(arguments, "--lef")
        earlier_layout = take_option(arguments, "--earlier-layout")
        if len(arguments) < 5 or len(earlier_layout) > 1:
            raise SystemExit(__doc__.strip().split("\n\n")[-1])
        sys.exit(release(*arguments[1:5], arguments[5:], lefs, earlier_layout[0] if earlier_layout else None))
    if len(arguments) < 4:
        raise SystemExit(__doc__.strip().split("\n\n")[-1])
    sys.exit(main(*arguments))
