"""Write the grade's spare table from release 1.5's and release 1.7's final DEFs.

Usage: grade_spare_table.py BEFORE.def AFTER.def OUTPUT.rst
"""

import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(.+)_(flop|nand|nor|inv|ao|buf|tie)(\d*)$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H"}
KIND_ORDER = ["flop", "nand", "nor", "inv", "ao", "buf", "tie"]


def read_def(path):
    """Components (name to master), pins of each net and its routing lines."""
    components = {}
    nets = {}
    routing = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", stripped)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    routing[current] = []
                    in_routing = False
                if current is None:
                    continue
                body = stripped.rstrip(";").strip()
                if body.startswith("+ ROUTED") or body.startswith("NEW "):
                    in_routing = True
                if in_routing:
                    routing[current].append(re.sub(r"^(\+ ROUTED|NEW)\s+", "", body))
                else:
                    nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
                if stripped.endswith(";"):
                    current = None
    if not components or not nets:
        raise SystemExit(f"{path}: no components or nets read")
    return components, nets, routing


def pin_nets(nets):
    table = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            table[(inst, pin)] = net
    return table


def by_instance(pins):
    table = defaultdict(dict)
    for (inst, pin), net in pins.items():
        table[inst][pin] = net
    return table


def clock_path(flop, components, nets, pins):
    """Clock gates from the flop's clock pin back to the port, and its leaf net."""
    leaf = pins[(flop, "CLK")]
    net = leaf
    gates = []
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin in OUTPUTS]
        if not drivers:
            ports = [pin for inst, pin in nets[net] if inst == "PIN"]
            return (ports[0] if ports else "?"), gates, leaf
        inst = drivers[0][0]
        master = components[inst]
        if master.startswith("ICG"):
            gates.append(inst.rsplit(".u_icg", 1)[0])
            net = pins[(inst, "CLK")]
        else:
            net = pins[(inst, "A")]
    raise SystemExit(f"clock path of {flop} does not end")


def plain(name):
    return name.replace("\\", "")


def clock_text(path):
    port, gates, leaf = path
    if gates:
        return f"``{port}`` behind ``{plain(gates[0])}`` (``{plain(leaf)}``)"
    return f"``{port}``, ungated (``{plain(leaf)}``)"


def layers_of(lines):
    found = set()
    for line in lines:
        match = re.match(r"(M\d+)\b(.*)$", line)
        if not match:
            continue
        via = re.search(r"\)\s+(VIA\d+)", line)
        if via:
            found.add("V" + str(int(via.group(1)[3])))
        else:
            found.add(match.group(1))
    return sorted(found, key=lambda name: (name[0] == "V", int(name[1:])))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main(before_path, after_path, output):
    before_components, before_nets, before_routing = read_def(before_path)
    after_components, after_nets, after_routing = read_def(after_path)
    before_pins = pin_nets(before_nets)
    after_pins = pin_nets(after_nets)

    if before_components != after_components:
        raise SystemExit("the two layouts differ in their cells or masters")

    groups = defaultdict(list)
    for name in after_components:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((match.group(2), name))
    if len(groups) != 12:
        raise SystemExit(f"{len(groups)} spare groups, expected 12")

    # cells whose pins changed nets
    used = {}
    before_cells = by_instance(before_pins)
    after_cells = by_instance(after_pins)
    for group, cells in groups.items():
        for kind, name in cells:
            changes = []
            old_pins = before_cells.get(name, {})
            new_pins = after_cells.get(name, {})
            for pin in sorted(set(old_pins) | set(new_pins)):
                old = old_pins.get(pin)
                new = new_pins.get(pin)
                if old != new:
                    changes.append(f"{pin} from {f'``{plain(old)}``' if old else 'open'} to {f'``{plain(new)}``' if new else 'open'}")
            if changes:
                used[name] = (group, kind, changes)

    rows = []
    flop_rows = []
    for group in sorted(groups):
        cells = groups[group]
        counts = Counter(kind for kind, _ in cells)
        summary = ", ".join(f"{counts[kind]} {kind}" for kind in KIND_ORDER if counts[kind])
        flops = sorted(name for kind, name in cells if kind == "flop")
        before = sorted({clock_text(clock_path(flop, before_components, before_nets, before_pins)) for flop in flops})
        after = sorted({clock_text(clock_path(flop, after_components, after_nets, after_pins)) for flop in flops})
        in_use = sorted(plain(name) for name in used if used[name][0] == group)
        rows.append([group, str(len(cells)), summary, ", ".join(in_use) or "none"])
        flop_rows.append([group, "; ".join(before), "; ".join(after)])

    # what each used cell serves: a moved clock, or a stage of delay on the
    # way to a scan input
    def use_of(name):
        group, kind, changes = used[name]
        if kind == "flop":
            return "clock moved"
        stage = 1
        net = after_cells[name].get("Y")
        previous = [cell for cell in used if after_cells[cell].get("Y") == after_cells[name].get("A")]
        while previous:
            stage += 1
            previous = [cell for cell in used if after_cells[cell].get("Y") == after_cells[previous[0]].get("A")]
        for _ in range(len(used)):
            loads = [(inst, pin) for inst, pin in after_nets.get(net, []) if pin not in OUTPUTS]
            if len(loads) != 1:
                break
            inst, pin = loads[0]
            if inst in used and "Y" in after_cells[inst]:
                net = after_cells[inst]["Y"]
                continue
            return f"delay stage {stage} to ``{plain(inst)}/{pin}``"
        return "logic"

    use_rows = []
    for name in sorted(used):
        group, kind, changes = used[name]
        use_rows.append([f"``{plain(name)}``", after_components[name], use_of(name), "; ".join(changes)])

    wiring_rows = []
    for net in sorted(after_routing):
        old = before_routing.get(net, [])
        new = after_routing[net]
        if old == new:
            continue
        added = [line for line in new if line not in set(old)]
        removed = [line for line in old if line not in set(new)]
        wiring_rows.append([f"``{plain(net)}``", str(len(added)), ", ".join(layers_of(added)) or "none",
                            str(len(removed)), ", ".join(layers_of(removed)) or "none"])
    for net in sorted(set(before_routing) - set(after_routing)):
        wiring_rows.append([f"``{plain(net)}``", "0", "none", str(len(before_routing[net])), ", ".join(layers_of(before_routing[net]))])
    changed_layers = set()
    for row in wiring_rows:
        for column in (2, 4):
            changed_layers.update(item for item in row[column].split(", ") if item != "none")

    text = [
        "Spare cells of the grade",
        "========================",
        "",
        f"The grade carries {len(groups)} groups of spare cells, each placed with the logic whose",
        "registers it can patch. Every input of a spare gate is tied low, and each spare flop",
        "is in a scan chain. Release 1.7 changes only connections and wiring: the cells keep",
        "their masters, places and orientations. This page is written by",
        "``make doc/spares_1g2.rst`` from release 1.5's final layout and the changed one.",
        "",
        "Groups",
        "------",
        "",
    ]
    text += table(["Group", "Cells", "Kinds", "Used by release 1.7"], rows)
    text += [
        "Flop clocks",
        "-----------",
        "",
        "Each group's flops by the clock gate between them and the clock port, and the net",
        "that clocks them. Reset holds the lanes' gates (``u_lane[k].u_mac.u_gate``) and the",
        "drain's gate (``u_drain.u_gate``) open, while each partial sum's write gate",
        "(``u_drain.u_partial[k].u_gate``) is shut until that sum is written. A spare flop behind",
        "a write gate keeps its power-up state, which the equivalence check cannot take as",
        "constant, so no spare flop is left there.",
        "",
    ]
    text += table(["Group", "Release 1.5", "Release 1.7"], flop_rows)
    text += [
        "Cells used by release 1.7",
        "-------------------------",
        "",
        "The drain's flops, now ahead of the write gate, launch earlier than the flop behind",
        "that gate which the last of them feeds in its scan chain. That connection passes",
        "spare buffers of the group as delay for hold.",
        "",
    ]
    text += table(["Cell", "Master", "Use", "Pins changed"], use_rows)
    text += [
        "New wiring",
        "----------",
        "",
        "Routing elements added and removed in each changed net, with their layers (M for",
        f"wires, V for vias). Only {', '.join(sorted(changed_layers, key=lambda name: (name[0] == 'V', int(name[1:]))))} change.",
        "",
    ]
    text += table(["Net", "Added", "Layers", "Removed", "Layers"], wiring_rows)
    with open(output, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    print(f"wrote {output}: {len(groups)} groups, {len(used)} cells used, {len(wiring_rows)} nets rewired")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
