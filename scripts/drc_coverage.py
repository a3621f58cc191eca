"""Windows of the die that sign-off's DRC draws checked on one layout.

The deck checks 40 of the die's 200 windows (20 columns by 10 rows) a draw.
Each draw must have run on the held final DEF (its report's input hash) and
its deck must have passed; the windows it checked are read back from the
window layouts it left. A window layout holds whole cells and wires that
touch its window, so shapes reach a few microns into the neighbours and
long wires far beyond; its window is the one whose centre, 3 um in from each
edge, wholly contains shapes, five times more than any other.

usage: drc_coverage.py HASHES FINAL.def OUT.rst LABEL=RUN_FOLDER ...
"""

import json
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from drc_windows import COLUMNS, ROWS  # noqa: E402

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
    names = sorted(name for name in os.listdir(drc) if name.startswith("window") and name.endswith(".gds"))
    if not names:
        raise SystemExit(f"{drc}: no window layouts")
    windows = {window_of(os.path.join(drc, name), width, height) for name in names}
    if len(windows) != len(names):
        raise SystemExit(f"{drc}: {len(names)} window layouts but {len(windows)} distinct windows")
    return windows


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


def read_draw(label, folder, final, expected, width, height):
    with open(os.path.join(folder, "report.json")) as text:
        report = json.load(text)
    built = report.get("inputs", {}).get(final)
    if built != expected:
        raise SystemExit(f"{label}: drawn on {final} with hash {built}, not the held layout's")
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
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        results = pool.starmap(read_draw, jobs)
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


if __name__ == "__main__":
    if len(sys.argv) < 5:
        raise SystemExit(__doc__.strip().split("\n\n")[-1])
    sys.exit(main(*sys.argv[1:]))
