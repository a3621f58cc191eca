import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: unit_picture.py DEF PNG LEF...")
def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# units in drawing and legend order
UNITS = [
    ("lane_even", "#4a7fc1", "decode lanes 0, 2, 4, 6"),
    ("lane_odd", "#8fb8e6", "decode lanes 1, 3, 5, 7"),
    ("mac", "#5aa55a", "MAC row"),
    ("banks", "#e0953a", "activation banks"),
    ("drain", "#c8453c", "drain"),
    ("ring", "#8e5cb8", "reduction ring segment"),
    ("config", "#3aa8a0", "register ring node"),
    ("other", "#c9c9c9", "window, scales, control, output buffer"),
    ("spare", "#202020", "spare cell groups"),
    ("eco", "#e0209a", "table count logic (release 1.1)"),
    ("revision", "#f0b000", "spares used in release 1.2"),
    ("refill", "#00a8e8", "record-length fix (release 1.4)"),
]
# the ECO's cells are few and small, so they are drawn enlarged
ECO = re.compile(r"^(eco_|u_window\.table_flags_q|u_config\.errors(_snapshot)?\[3\])")
REFILL = re.compile(r"^(eco14_|u_window\.(load_slot_q|load_cut_q|request_count_q|word_limit_q|record_short_q|refill_error_q)"
                    r"|u_config\.errors(_snapshot)?\[4\])")
ENLARGED = {"spare": 0.4, "eco": 1.2, "revision": 1.2, "refill": 1.2}
# a spare gate whose output drives a net is in use; flops and tie cells
# always drive theirs
SPARE_GATE = re.compile(r"^spare_.+_(nand|nor|inv|ao|buf)\d+$")
LEGEND_ROWS = 6
PREFIXES = {
    "u_banks.": "banks",
    "u_drain.": "drain",
    "u_ring.": "ring",
    "u_config.": "config",
    "u_window.": "other",
    "u_scales.": "other",
    "u_control.": "other",
    "u_results.": "other",
}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIDTH_PX = 720


def lane_unit(lane, part):
    if part in ("u_mac", "mac"):
        return "mac"
    return "lane_even" if int(lane) % 2 == 0 else "lane_odd"


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare"
    if ECO.match(name):
        return "eco"
    if REFILL.match(name):
        return "refill"
    lane = re.match(r"u_lane\[(\d+)\]\.(u_decode|u_mac)\.", name)
    if lane:
        return lane_unit(*lane.groups())
    for prefix, unit in PREFIXES.items():
        if name.startswith(prefix):
            return unit
    return None


def unit_of_group(group):
    lane = re.match(r"lane(\d+)_(decode|mac)$", group)
    if lane:
        return lane_unit(*lane.groups())
    if group.startswith("ring_"):
        return "ring"
    return None


# cell sizes, output pins and macros
sizes = {}
outputs = {}
blocks = set()
for path in lef_paths:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None

# components, groups and net connections of the DEF
dbu = None
die = None
components = {}
groups = {}
nets = []
finished = set()
section = None
statement = []
with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
            elif words[0] in ("COMPONENTS", "NETS", "GROUPS"):
                section = words[0]
                statement = []
            continue
        if words[0] == "END" and words[1:2] == [section]:
            finished.add(section)
            section = None
            continue

        # a net's connections come before its first option, and its wires are skipped
        if section == "NETS":
            if words[0] == "-":
                nets.append([[], False])
                statement = words[2:]
            elif statement is not None:
                statement += words
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                nets[-1][1] = True
            if statement is not None and ("+" in statement or ";" in statement):
                stop = min(statement.index(mark) for mark in ("+", ";") if mark in statement)
                tokens = statement[:stop]
                nets[-1][0] = [(tokens[i + 1].replace("\\", ""), tokens[i + 2])
                               for i in range(0, len(tokens) - 3, 4) if tokens[i] == "("]
                statement = None
            continue

        statement = words if words[0] == "-" else statement + words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            name = statement[1].replace("\\", "")
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    components[name] = (statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        elif section == "GROUPS":
            for member in statement[2:]:
                if member.startswith("+") or member == ";":
                    break
                groups[member.replace("\\", "")] = statement[1]
        statement = []

if dbu is None or die is None or not {"COMPONENTS", "NETS"} <= finished:
    sys.exit(f"unit_picture: no units, die area, components or nets in {def_path}")
missing = sorted({master for master, *_ in components.values()} - set(sizes))
if missing:
    sys.exit(f"unit_picture: no LEF size for {', '.join(missing[:5])}")

# registers and macros by name, the regions' logic by group
driving = {inst for pairs, _ in nets for inst, pin in pairs if inst in components and pin in outputs[components[inst][0]]}
owner = {}
for name, (master, *_) in components.items():
    if PHYSICAL.match(master):
        continue
    unit = unit_of_name(name) or unit_of_group(groups.get(name, ""))
    if unit == "spare" and SPARE_GATE.match(name) and name in driving:
        unit = "revision"
    if unit:
        owner[name] = unit

# Synthesis named only the registers by their hierarchy, so every other logic
# cell takes the unit of the cells that it drives, where they agree. Clock
# nets are left out, or the tree would join every unit.
drives = {}
for pairs, is_clock in nets:
    if is_clock:
        continue
    drivers = [inst for inst, pin in pairs if inst in components and pin in outputs[components[inst][0]]]
    sinks = {inst for inst, pin in pairs if inst not in drivers}
    for driver in drivers:
        drives.setdefault(driver, set()).update(sinks)

changed = True
while changed:
    changed = False
    for name, sinks in drives.items():
        if name in owner or "PIN" in sinks:
            continue
        units = {owner.get(sink) for sink in sinks}
        if None in units:
            continue
        units -= {"shared", *ENLARGED}
        owner[name] = units.pop() if len(units) == 1 else "shared"
        changed = True

counts = {}
for unit in owner.values():
    counts[unit] = counts.get(unit, 0) + 1
print("cells by unit:", ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
empty = [unit for unit, _, _ in UNITS if not counts.get(unit)]
if empty:
    sys.exit(f"unit_picture: no cell found for {', '.join(empty)}")

# merged cell areas by unit, the macros, the die outline and lane numbers
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")
cell_layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
macro_layers = {unit: layout.layer(index + 1, 1) for index, (unit, _, _) in enumerate(UNITS)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
text_size = round(5.0 * dbu)

regions = {unit: db.Region() for unit in cell_layers}
for name, (master, x, y, orient) in components.items():
    unit = owner.get(name, "shared")
    if unit == "shared":
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master not in blocks:
        grow = round(ENLARGED.get(unit, 0.0) * dbu)
        regions[unit].insert(box.enlarged(grow, grow))
        continue
    top.shapes(macro_layers[unit]).insert(box)
    lane = re.match(r"u_lane\[(\d+)\]", name)
    if lane:
        label = db.Text(lane.group(1), db.Trans(box.center()), text_size, 0)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

# closing the gaps between a unit's cells
gap = round(0.6 * dbu)
for unit, region in regions.items():
    top.shapes(cell_layers[unit]).insert(region.merged().sized(gap).sized(-gap))

x0, y0, x1, y1 = die
top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))

# legend in two columns under the die
swatch = round(3.5 * dbu)
pitch = round(5.5 * dbu)
legend_top = y0 - round(3.0 * dbu)
for index, (unit, _, title) in enumerate(UNITS):
    left = x0 + (index // LEGEND_ROWS) * (x1 - x0) // 2
    bottom = legend_top - (index % LEGEND_ROWS + 1) * pitch
    top.shapes(cell_layers[unit]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    label = db.Text(title, db.Trans(db.Point(left + swatch + round(2.0 * dbu), bottom + swatch // 2)), text_size, 0)
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
legend_bottom = legend_top - LEGEND_ROWS * pitch - round(1.0 * dbu)

# drawing, without antialiasing so that the file keeps few colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_style(layer, fill, frame, width):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    properties.transparent = False
    properties.marked = False
    view.insert_layer(view.end_layers(), properties)


# the ECO's units are listed last, so that they are drawn over the others
for unit, colour, _ in sorted(UNITS, key=lambda entry: entry[0] in ENLARGED):
    add_style(cell_layers[unit], colour, colour, 1)
    add_style(macro_layers[unit], colour, "#303030", 1)
add_style(outline_layer, None, "#303030", 2)
add_style(text_layer, None, "#202020", 0)

target = db.DBox(x0 / dbu - 2.0, legend_bottom / dbu, x1 / dbu + 2.0, y1 / dbu + 2.0)
height_px = round(WIDTH_PX * target.height() / target.width())
view.save_image_with_options(png_path, WIDTH_PX, height_px, 1, 1, 0, target, False)
print(f"wrote {png_path}, {WIDTH_PX} by {height_px} pixels")
