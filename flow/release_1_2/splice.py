"""Splice the wiring of the new connections into the changed layout.

change.def is release 1.1's final layout with the new connections and its
old wires. The cut shapes listed by the routing step are taken out of their
nets, the wiring of each tap net is added to the net it taps, and rerouted
and new nets take their wiring from the scratch database.
"""

import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to its first and last line."""
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS", start)
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"    - (\S+)", lines[index])
        if not match:
            raise SystemExit(f"line {index + 1}: no net starts here: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries, start, end


def split_entry(lines):
    """Header lines (name, pins, properties) and routing lines of one net."""
    header, routing = [], []
    for line in lines:
        text = line.strip().rstrip(";").rstrip()
        if routing or text.startswith("+ ROUTED"):
            if text:
                routing.append(text)
        else:
            header.append(line.rstrip().rstrip(";").rstrip())
    return header, routing


def element_signature(text, widths):
    """The shape of one routing element, as the routing step lists it."""
    body = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
    body = re.sub(r"\bTAPER\b\s*", "", body)
    match = re.match(r"(\S+)\s+(.*)$", body)
    layer, rest = match.group(1), match.group(2)
    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", rest)
    after = re.sub(r"\([^)]*\)", "", rest).split()
    if "RECT" in rest:
        x, y = int(points[0][0]), int(points[0][1])
        dx1, dy1, dx2, dy2 = (int(value) for value in re.search(r"RECT\s*\(([^)]*)\)", rest).group(1).split())
        return f"wire {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}"
    if after and len(points) == 1:
        return f"via {after[0]} {points[0][0]} {points[0][1]}"
    if len(points) != 2 or after:
        raise SystemExit(f"routing element not read: {text}")
    x1, y1 = int(points[0][0]), int(points[0][1])
    x2 = x1 if points[1][0] == "*" else int(points[1][0])
    y2 = y1 if points[1][1] == "*" else int(points[1][1])
    half = widths[layer] // 2
    ext1 = int(points[0][2]) if points[0][2] else half
    ext2 = int(points[1][2]) if points[1][2] else half
    if y1 == y2:
        low, high = sorted([(x1, ext1), (x2, ext2)])
        return f"wire {layer} {low[0] - low[1]} {y1 - half} {high[0] + high[1]} {y1 + half}"
    low, high = sorted([(y1, ext1), (y2, ext2)])
    return f"wire {layer} {x1 - half} {low[0] - low[1]} {x1 + half} {high[0] + high[1]}"


def read_table(path):
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    return rows[1:]


def main(change_def, routed_def, cuts, taps, widths_text, output):
    widths = {}
    for item in widths_text.split(","):
        layer, width = item.split("=")
        widths[layer] = int(width)

    with open(change_def) as text:
        lines = text.read().split("\n")
    with open(routed_def) as text:
        routed_lines = text.read().split("\n")
    entries, _, _ = net_entries(lines)
    routed_entries, _, _ = net_entries(routed_lines)

    def routed_wiring(name):
        first, last = routed_entries[name]
        header, routing = split_entry(routed_lines[first:last + 1])
        if not routing:
            raise SystemExit(f"{name} has no wiring in the scratch layout")
        return header, routing

    replaced = {}
    kept_routing = {}

    # cuts, checked shape by shape against the routing step's list
    for name, count, removed in read_table(cuts):
        first, last = entries[name]
        header, routing = split_entry(lines[first:last + 1])
        if len(routing) != int(count):
            raise SystemExit(f"{name}: {len(routing)} routing elements, the routing step read {count}")
        drop = set()
        for item in removed.split(","):
            index, signature = item.split(" ", 1)
            found = element_signature(routing[int(index)], widths)
            if found != signature:
                raise SystemExit(f"{name} element {index}: {found}, the routing step cut {signature}")
            drop.add(int(index))
        kept_routing[name] = (header, [text for index, text in enumerate(routing) if index not in drop])
        print(f"cut: {name}, {len(drop)} of {len(routing)} elements")

    # taps and rerouted nets
    for name, tap_net, *_ in read_table(taps):
        if name not in kept_routing:
            first, last = entries[name]
            kept_routing[name] = split_entry(lines[first:last + 1])
        header, routing = kept_routing[name]
        _, new_routing = routed_wiring(tap_net)
        kept_routing[name] = (header, routing + new_routing)
        print(f"tap: {name}, {len(new_routing)} elements from {tap_net}")

    # new nets as the scratch layout routed them
    for name in routed_entries:
        if name.startswith("eco_tap_") or name in kept_routing:
            continue
        first, last = routed_entries[name]
        header, routing = split_entry(routed_lines[first:last + 1])
        if not routing:
            continue
        if name not in entries:
            raise SystemExit(f"{name} is routed in the scratch layout but not in the change")
        old_header, old_routing = split_entry(lines[entries[name][0]:entries[name][1] + 1])
        if old_routing:
            raise SystemExit(f"{name} is routed in both layouts")
        kept_routing[name] = (old_header, routing)
        print(f"new: {name}, {len(routing)} elements")

    for name, (header, routing) in kept_routing.items():
        text = list(header)
        for index, element in enumerate(routing):
            body = re.sub(r"^(\+ ROUTED|NEW)\s+", "", element)
            text.append(("      + ROUTED " if index == 0 else "      NEW ") + body)
        text[-1] += " ;"
        replaced[entries[name][0]] = (entries[name][1], text)

    result = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            result.extend(text)
            index = last + 1
        else:
            result.append(lines[index])
            index += 1
    with open(output, "w") as out:
        out.write("\n".join(result))
    print(f"wrote {output}: {len(replaced)} nets changed")


if __name__ == "__main__":
    main(*sys.argv[1:])
