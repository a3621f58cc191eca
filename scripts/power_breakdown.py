#!/usr/bin/env python3
"""Workload power of a signed-off layout by group, unit, clock tree level and slow-corner leakage.

usage: power_breakdown.py SIGNOFF_DIR NETLIST DEF OUT_DIR

The layout tool (PNR_TOOL) is run twice on DEF, with TECH_LEF and
LAYOUT_LEFS, once on the Liberty of the sign-off's power run and once on
LAYOUT_LIBS (the slow corner), THREADS threads each.
"""

import collections
import json
import math
import os
import re
import subprocess
import sys

GROUPS = ["clock", "sequential", "combinational", "macro"]
AXES = ["internal", "switching", "leakage"]
UNITS = {
    "u_window": "window",
    "u_banks": "bank loader and read",
    "u_drain": "drain",
    "u_scales": "scale FIFO",
    "u_results": "result stream",
    "u_ring": "ring segment",
    "u_config": "register node",
    "u_control": "tile control",
    "u_core_reset": "resets",
    "u_core_reset_cfg": "resets",
    "u_cfg_reset": "resets",
    "u_cfg_reset_core": "resets",
}
NAMED = [
    ("clkbuf_", "clock tree"),
    ("hold", "hold buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_in_buffer_", "port buffers"),
    ("scan_out_buffer_", "port buffers"),
    ("spare_", "spares"),
    ("scan_lockup_", "scan"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LANE = re.compile(r"^u_lane\[(\d+)\]\.(u_decode|u_mac)\.")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def milliwatts(watts):
    return watts * 1e3


# sign-off's own figures and lists

def read_report(path):
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    names = ["power_mw"] + [f"{name}_power_mw" for name in GROUPS + AXES]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header not read: {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: line {number} not read")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}: line {number} not read")
            if any(math.isnan(value) for value in values):
                fail(f"{path}: line {number} has no value")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"{path}: line {number}: total is not the sum of its parts")
            if fields[0] in instances:
                fail(f"{path}: line {number}: {fields[0]} twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_groups(path):
    members = {"sequential": set(), "clock": set()}
    clocks = {}
    finished = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in members:
                members[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks[words[1]] = (float(words[2]), int(words[3]))
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not members["sequential"] or not clocks:
        fail(f"{path}: the power check's groups were not read")
    return members, clocks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line.rstrip("\n"))
            if match:
                density[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not density:
        fail(f"{path}: no activity read")
    return density


def read_netlist(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    masters = {}
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        fail(f"{path}: no instance read")
    return masters


# the layout tool's sessions

SESSION_COMMON = """\
foreach lef [list {lefs}] {{ read_lef $lef }}
foreach lib [list {libs}] {{ read_liberty $lib }}
read_def {def_file}
set_cmd_units -time ns -capacitance pF -resistance kOhm
proc plain {{object}} {{ string map {{\\\\ {{}}}} [get_full_name $object] }}

# the activity file names the timer's own setters, in units of one second
proc sta::set_power_pin_activity {{pin density duty}} {{ set_power_activity -pins $pin -density [expr {{$density * 1e-9}}] -duty $duty }}
proc sta::set_power_input_port_activity {{port density duty}} {{ set_power_activity -input_ports $port -density [expr {{$density * 1e-9}}] -duty $duty }}
namespace eval ::so {{}}
"""

SESSION_TYPICAL = SESSION_COMMON + """\
read_spef {spef}
source {ports_sdc}
source {activity}

set out [open {result} w]
foreach inst [get_cells *] {{
    puts $out "INST [plain $inst] [get_property $inst ref_name] [sta::instance_power $inst [sta::cmd_scene]]"
}}
foreach net [get_nets *] {{
    set name [plain $net]
    foreach pin [get_pins -quiet -of_objects $net] {{
        puts $out "PIN [plain [$pin instance]] [get_property $pin lib_pin_name] [get_property $pin direction] $name"
    }}
    foreach port [get_ports -quiet -of_objects $net] {{
        puts $out "PORT [plain $port] [get_property $port direction] $name"
    }}
}}

# clock pin alone, every other pin of the registers and macros held still at its own duty.
# All duties are read before the first change, because each read after a change propagates the activity anew.
set sinks [concat [all_registers -cells] [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]]
set held {{}}
foreach inst $sinks {{
    foreach pin [get_pins -of_objects $inst] {{
        if {{[get_property $pin lib_pin_name] in {{CLK clk}}}} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }}
}}
foreach {{pin duty}} $held {{ set_power_activity -pins $pin -density 0 -duty $duty }}
foreach inst $sinks {{
    puts $out "CLOCKPIN [plain $inst] [sta::instance_power $inst [sta::cmd_scene]]"
}}
puts $out "SESSION DONE"
close $out
"""

SESSION_SLOW = SESSION_COMMON + """\
source {activity}

set out [open {result} w]
foreach inst [get_cells *] {{
    puts $out "LEAK [plain $inst] [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]"
}}
puts $out "SESSION DONE"
close $out
"""


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def run_session(name, template, out_dir, **files):
    script = os.path.join(out_dir, f"{name}.tcl")
    result = os.path.join(out_dir, f"{name}.txt")
    log = os.path.join(out_dir, f"{name}.log")
    if os.path.exists(result):
        os.remove(result)
    values = {key: tcl_list(value) if isinstance(value, list) else "{" + value + "}" for key, value in files.items()}
    with open(script, "w") as file:
        file.write(template.format(result="{" + result + "}", **values))
    command = need("PNR_TOOL").split() + ["-no_init", "-no_splash", "-threads", need("THREADS"), "-exit", script]
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=out_dir).returncode
    if status != 0:
        fail(f"{name} session exit {status}, see {log}")
    with open(result) as file:
        lines = file.read().splitlines()
    if not lines or lines[-1] != "SESSION DONE":
        fail(f"{name} session did not finish, see {log}")
    return lines[:-1]


def signoff_libraries(power_tcl):
    with open(power_tcl) as file:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", file.read(), re.M)
    if not match:
        fail(f"{power_tcl}: the power run's Liberty list was not found")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    for library in libraries:
        if not os.path.exists(library):
            fail(f"{library}: not found")
    return libraries


def parse_typical(lines):
    power = {}
    pins = []
    ports = []
    clock_pin = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "INST" and len(words) == 7:
                power[words[1]] = (words[2], *[float(value) for value in words[3:]])
            elif words[0] == "PIN" and len(words) == 5:
                pins.append(words[1:])
            elif words[0] == "PORT" and len(words) == 4:
                ports.append(words[1:])
            elif words[0] == "CLOCKPIN" and len(words) == 6:
                clock_pin[words[1]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"typical session: line {number} not read: {line[:80]}")
    return power, pins, ports, clock_pin


# connectivity

class Design:
    def __init__(self, pins, ports):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for inst, pin, direction, net in pins:
            if direction == "output":
                self.drivers[net].append((inst, pin))
                self.outputs[inst].append((pin, net))
            elif direction == "input":
                self.loads[net].append((inst, pin))
                self.inputs[inst].append((pin, net))
            else:
                fail(f"pin {inst}/{pin} is {direction}")
        self.port_nets = {}
        for port, direction, net in ports:
            if direction in ("power", "ground"):
                continue
            self.port_nets[port] = (direction, net)
            if direction == "input":
                self.drivers[net].append((None, port))
            elif direction == "output":
                self.loads[net].append((None, port))
            else:
                fail(f"port {port} is {direction}")


def named_unit(name, master):
    if PHYSICAL.match(master):
        return "fill and taps"
    lane = LANE.match(name)
    if lane:
        return f"u_lane[{lane.group(1)}].{lane.group(2)}"
    if name.startswith("u_"):
        top = name.split(".")[0]
        if top not in UNITS:
            fail(f"{name}: no unit for {top}")
        return UNITS[top]
    for prefix, unit in NAMED:
        if name.startswith(prefix):
            return unit
    return None


def nearest(start, step, anchor, through):
    """Units of the anchors at the least depth from start, and whether only scan pins were met."""
    seen = {start}
    front = [start]
    scan = False
    other = False
    while front:
        found = collections.Counter()
        following = []
        for inst in front:
            for load, pin in step(inst):
                if load is not None and pin in SCAN_PINS:
                    scan = True
                    continue
                if load in anchor:
                    found[anchor[load]] += 1
                elif load in through:
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
                    continue
                other = True
        if found:
            return found, False
        front = following
    return None, scan and not other


def majority(found):
    if not found:
        return None
    ranked = found.most_common(2)
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        return None
    return ranked[0][0]


def assign_units(instances, design):
    unit = {}
    through = set()
    for name, (master, *_values) in instances.items():
        found = named_unit(name, master)
        if found is None or found in ("hold buffers", "port buffers", "clock tree"):
            through.add(name)
        if found is not None:
            unit[name] = found
    anchor = {name: found for name, found in unit.items() if name.startswith("u_")}

    def forward(inst):
        for pin, net in design.outputs[inst]:
            yield from design.loads[net]

    def backward(inst):
        for pin, net in design.inputs[inst]:
            yield from design.drivers[net]

    rule = collections.Counter()
    for name in sorted(through - set(unit)):
        found, scan_only = nearest(name, forward, anchor, through)
        chosen = majority(found)
        if chosen:
            rule["output cone"] += 1
        elif scan_only:
            chosen = "scan"
            rule["scan pins only"] += 1
        else:
            found, _scan_only = nearest(name, backward, anchor, through)
            chosen = majority(found)
            rule["fan-in" if chosen else "unassigned"] += 1
        unit[name] = chosen or "unassigned"
    rule["fill and taps"] = sum(1 for master, *_values in instances.values() if PHYSICAL.match(master))
    rule["by name"] = len(instances) - sum(rule.values())
    return unit, rule


# clock tree

def trace_clock(port, design, masters):
    """Tree cells by depth, and the clock pins that each level drives."""
    direction, net = design.port_nets.get(port, (None, None))
    if direction != "input":
        fail(f"clock {port} is not an input port")
    cells = {}
    sinks = {}
    others = []
    front = [(net, 0, None)]
    while front:
        following = []
        for net, depth, gate in front:
            for inst, pin in design.loads[net]:
                if inst is None:
                    others.append(f"port {pin}")
                    continue
                master = masters[inst]
                outputs = design.outputs[inst]
                if master.startswith("ICG") and pin == "CLK":
                    kind = "clock gate"
                elif re.match(r"(BUF|INV|HB)", master) and len(outputs) == 1 and len(design.inputs[inst]) == 1:
                    kind = "inverter" if master.startswith("INV") else "buffer"
                elif pin in CLOCK_PINS:
                    sinks[inst] = (depth, gate)
                    continue
                else:
                    others.append(f"{inst}/{pin}")
                    continue
                if inst in cells:
                    fail(f"{inst} is reached twice from {port}")
                cells[inst] = (depth + 1, kind)
                following.append((outputs[0][1], depth + 1, inst if kind == "clock gate" else gate))
        front = following
    return cells, sinks, others


# tables

def write_tsv(path, columns, rows):
    with open(path, "w") as file:
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


def rst_table(title, columns, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(value) if str(value) != "" else "\\-"))
    return "\n".join(lines) + "\n\n"


def mw(value, digits=3):
    return f"{milliwatts(value):.{digits}f}"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    signoff_dir, netlist, def_file, out_dir = [os.path.abspath(path) for path in sys.argv[1:]]
    os.makedirs(out_dir, exist_ok=True)
    report = read_report(os.path.join(signoff_dir, "report.json"))
    instances = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))
    members, clocks = read_groups(os.path.join(signoff_dir, "power", "clocks.log"))
    tables = []

    # the power check's groups, recomputed from its instance list
    totals = collections.defaultdict(lambda: [0.0] * 4)
    for name, (master, *values) in instances.items():
        if master.startswith("fakeram"):
            group = "macro"
        elif name in members["sequential"]:
            group = "sequential"
        elif name in members["clock"]:
            group = "clock"
        else:
            group = "combinational"
        for index, value in enumerate(values):
            totals[group][index] += value
            totals["all"][index] += value
    rows = []
    for name in GROUPS:
        rows.append([name, f"{report[f'{name}_power_mw']:.4f}", f"{milliwatts(totals[name][3]):.4f}",
                     f"{milliwatts(totals[name][3]) - report[f'{name}_power_mw']:+.6f}"])
    for index, name in enumerate(AXES):
        rows.append([name, f"{report[f'{name}_power_mw']:.4f}", f"{milliwatts(totals['all'][index]):.4f}",
                     f"{milliwatts(totals['all'][index]) - report[f'{name}_power_mw']:+.6f}"])
    rows.append(["total", f"{report['power_mw']:.4f}", f"{milliwatts(totals['all'][3]):.4f}",
                 f"{milliwatts(totals['all'][3]) - report['power_mw']:+.6f}"])
    worst = max(abs(float(row[3])) for row in rows)
    if worst > 0.001:
        fail(f"the groups recomputed from instances.tsv differ from report.json by {worst:.6f} mW")
    columns = ["group", "report_mw", "recomputed_mw", "difference_mw"]
    write_tsv(os.path.join(out_dir, "groups.tsv"), columns, rows)
    tables.append(rst_table("Groups", ["Group", "Sign-off (mW)", "From the instance list (mW)", "Difference (mW)"], rows))
    split_rows = [[name] + [mw(totals[name][index]) for index in range(4)] for name in GROUPS]
    tables.append(rst_table("Groups by kind of power", ["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], split_rows))

    # the netlist, the layout and the instance list describe one design
    masters = read_netlist(netlist)
    for name, master in masters.items():
        if name not in instances:
            fail(f"{name} of the netlist is not in the instance list")
        if instances[name][0] != master:
            fail(f"{name} is {master} in the netlist and {instances[name][0]} in the instance list")
    for name, (master, *_values) in instances.items():
        if name not in masters and not PHYSICAL.match(master):
            fail(f"{name} ({master}) of the instance list is not in the netlist")

    libraries = signoff_libraries(os.path.join(signoff_dir, "power", "power.tcl"))
    lefs = [need("TECH_LEF")] + need("LAYOUT_LEFS").split()
    typical = run_session("session_typical", SESSION_TYPICAL, out_dir, lefs=lefs, libs=libraries,
                          def_file=def_file, spef=os.path.join(signoff_dir, "parasitics", "TT.spef"),
                          ports_sdc=os.path.join(signoff_dir, "power", "ports.sdc"),
                          activity=os.path.join(signoff_dir, "activity", "activity.tcl"))
    power, pins, ports, clock_pin = parse_typical(typical)

    # the session must give sign-off's own figures before it is used for more
    if set(power) != set(instances):
        fail(f"the session has {len(power)} instances and the instance list {len(instances)}")
    session_total = sum(values[4] for values in power.values())
    worst = max(abs(power[name][4] - instances[name][4]) for name in instances)
    if abs(session_total - totals["all"][3]) > 1e-3 * totals["all"][3]:
        fail(f"the session gives {milliwatts(session_total):.4f} mW against sign-off's {milliwatts(totals['all'][3]):.4f} mW")
    agreement = (f"session total {milliwatts(session_total):.4f} mW against {milliwatts(totals['all'][3]):.4f} mW, "
                 f"largest difference on one instance {worst * 1e6:.4f} uW")

    design = Design(pins, ports)
    unit, rule = assign_units(instances, design)

    # units
    by_unit = collections.defaultdict(lambda: [0, [0.0] * 4, 0, [0.0] * 4])
    for name, (master, *values) in instances.items():
        entry = by_unit[unit[name]]
        macro = master.startswith("fakeram")
        entry[2 if macro else 0] += 1
        for index, value in enumerate(values):
            entry[3 if macro else 1][index] += value

    def unit_order(name):
        lane = re.match(r"u_lane\[(\d+)\]\.(\w+)", name)
        if lane:
            return (0, int(lane.group(1)), lane.group(2))
        return (1, -sum(by_unit[name][1]) - sum(by_unit[name][3]), name)

    rows = []
    for name in sorted(by_unit, key=unit_order):
        cells, cell_power, macros, macro_power = by_unit[name]
        rows.append([name, cells, *[mw(value) for value in cell_power], macros, *[mw(value) for value in macro_power]])
    columns = ["unit", "cells", "cell_internal_mw", "cell_switching_mw", "cell_leakage_mw", "cell_total_mw",
               "macros", "macro_internal_mw", "macro_switching_mw", "macro_leakage_mw", "macro_total_mw"]
    write_tsv(os.path.join(out_dir, "units.tsv"), columns, rows)
    lanes = collections.defaultdict(lambda: [0, [0.0] * 4, 0, [0.0] * 4])
    for name, entry in by_unit.items():
        lane = re.match(r"u_lane\[\d+\]\.(\w+)", name)
        if lane:
            folded = lanes[f"u_lane[*].{lane.group(1)}"]
            folded[0] += entry[0]
            folded[2] += entry[2]
            for index in range(4):
                folded[1][index] += entry[1][index]
                folded[3][index] += entry[3][index]
    short = []
    for name in sorted(lanes) + [name for name in sorted(by_unit, key=unit_order) if not name.startswith("u_lane")]:
        cells, cell_power, macros, macro_power = lanes[name] if name in lanes else by_unit[name]
        short.append([name, cells, mw(cell_power[0]), mw(cell_power[1]), mw(cell_power[2], 4), mw(cell_power[3]),
                      macros or "", mw(macro_power[3]) if macros else ""])
    tables.append(rst_table("Units", ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Cells total (mW)",
                                      "Macros", "Macros total (mW)"], short))
    write_tsv(os.path.join(out_dir, "unit_rules.tsv"), ["rule", "cells"], sorted(rule.items()))
    write_tsv(os.path.join(out_dir, "unit_of_instance.tsv"), ["instance", "cell", "unit"],
              sorted([name, instances[name][0], unit[name]] for name in instances if not PHYSICAL.match(instances[name][0])))
    macro_rows = [[name, master, mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3])]
                  for name, (master, *values) in sorted(instances.items()) if master.startswith("fakeram")]
    write_tsv(os.path.join(out_dir, "macros.tsv"), ["instance", "cell", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], macro_rows)
    tables.append(rst_table("Macros", ["Instance", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
                            [[row[0], *row[2:]] for row in macro_rows]))

    # clock tree levels and sinks
    tree_rows = []
    sink_rows = []
    register_rows = []
    traced = set()
    for clock in sorted(clocks):
        cells, sinks, others = trace_clock(clock, design, masters)
        if others:
            fail(f"{clock} reaches pins that are neither tree cells nor clock pins: {', '.join(others[:5])}")
        traced |= set(cells)
        levels = collections.defaultdict(lambda: [0, [0.0] * 4])
        for name, (depth, kind) in cells.items():
            entry = levels[(depth, kind)]
            entry[0] += 1
            for index, value in enumerate(instances[name][1:]):
                entry[1][index] += value
        for (depth, kind), (count, values) in sorted(levels.items()):
            tree_rows.append([clock, depth, kind, count, *[mw(value) for value in values]])
        kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
        for name, (depth, gate) in sinks.items():
            master = masters[name]
            kind = "macros" if master.startswith("fakeram") else "latches" if master.startswith("DLL") else "flops"
            if name not in clock_pin:
                fail(f"{name} has no clock pin estimate")
            entry = kinds[kind]
            entry[0] += 1
            entry[1] += clock_pin[name]
            entry[2] += instances[name][1]
            entry[3].add(depth)
            if kind == "flops":
                register_rows.append([name, master, clock, gate or clock, depth, f"{clock_pin[name]:.6e}", f"{instances[name][1]:.6e}"])
        for kind, (count, pin_power, internal, depths) in sorted(kinds.items()):
            sink_rows.append([clock, kind, count, f"{min(depths)}-{max(depths)}", mw(pin_power), mw(internal),
                              f"{100 * pin_power / internal:.1f}" if internal else ""])
    clock_group = members["clock"]
    if traced != clock_group:
        fail(f"the traced tree has {len(traced)} cells and the power check's clock group {len(clock_group)}; "
             f"first differences: {sorted(traced ^ clock_group)[:5]}")
    write_tsv(os.path.join(out_dir, "tree.tsv"), ["clock", "level", "kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], tree_rows)
    tables.append(rst_table("Clock tree by level", ["Clock", "Level", "Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], tree_rows))
    write_tsv(os.path.join(out_dir, "sinks.tsv"), ["clock", "kind", "count", "levels", "clock_pin_mw", "internal_mw", "clock_pin_pct"], sink_rows)
    tables.append(rst_table("Clock pins", ["Clock", "Sinks", "Count", "Levels", "Clock pin (mW)", "Internal (mW)", "Clock pin share (%)"], sink_rows))
    # flops whose data pins and output never move cost their clock pin alone, so the estimate must give their whole internal power
    density = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    still = [row for row in register_rows if all(density.get(f"{row[0]}.{pin}", 1.0) == 0.0 for pin in ("D", "SI", "QN"))]
    if not still:
        fail("no flop with still data pins to hold the clock pin estimate to")
    estimate = sum(float(row[5]) for row in still)
    internal = sum(float(row[6]) for row in still)
    if abs(estimate - internal) > 0.01 * internal:
        fail(f"the clock pin estimate gives {milliwatts(estimate):.5f} mW on {len(still)} still flops, whose internal power is {milliwatts(internal):.5f} mW")
    still_check = f"{len(still)} flops with still D, SI and QN: clock pin estimate {milliwatts(estimate):.5f} mW, internal power {milliwatts(internal):.5f} mW"
    write_tsv(os.path.join(out_dir, "registers.tsv"), ["instance", "cell", "clock", "gate", "level", "clock_pin_w", "internal_w"], sorted(register_rows))

    # standard cells and macros at the slow corner
    slow = run_session("session_slow", SESSION_SLOW, out_dir, lefs=lefs, libs=need("LAYOUT_LIBS").split(),
                       def_file=def_file, activity=os.path.join(signoff_dir, "activity", "activity.tcl"))
    leakage = {}
    for number, line in enumerate(slow, 1):
        words = line.split()
        if len(words) != 4 or words[0] != "LEAK":
            fail(f"slow session: line {number} not read: {line[:80]}")
        leakage[words[1]] = (words[2], float(words[3]))
    if set(leakage) != set(instances):
        fail(f"the slow session has {len(leakage)} instances and the instance list {len(instances)}")
    split = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, value) in leakage.items():
        if PHYSICAL.match(master):
            continue
        vt = re.search(r"_(L|R|SL)$", master)
        kind = "macros" if master.startswith("fakeram") else {"L": "LVT cells", "R": "RVT cells", "SL": "SLVT cells"}[vt.group(1)] if vt else None
        if kind is None:
            fail(f"{name}: no Vt in {master}")
        for key in (kind, "standard cells" if kind != "macros" else None):
            if key:
                split[key][0] += 1
                split[key][1] += instances[name][3]
                split[key][2] += value
    rows = []
    for kind in ["LVT cells", "RVT cells", "SLVT cells", "standard cells", "macros"]:
        count, typical_leak, slow_leak = split[kind]
        rows.append([kind, count, f"{milliwatts(typical_leak):.4f}", f"{milliwatts(slow_leak):.4f}",
                     f"{slow_leak / typical_leak:.1f}" if typical_leak else ""])
    write_tsv(os.path.join(out_dir, "leakage.tsv"), ["kind", "cells", "typical_mw", "slow_mw", "ratio"], rows)
    tables.append(rst_table("Leakage", ["Cells", "Count", "TT 25 C (mW)", "SS 100 C (mW)", "Ratio"], rows))

    with open(os.path.join(out_dir, "tables.rst"), "w") as file:
        file.write("".join(tables))
    with open(os.path.join(out_dir, "summary.txt"), "w") as file:
        file.write(f"{agreement}\n{still_check}\n")
        file.write("cells placed by rule: " + ", ".join(f"{name} {count}" for name, count in sorted(rule.items())) + "\n")
    print(f"power breakdown: {agreement}")
    print(f"power breakdown: {still_check}")
    print("power breakdown: " + ", ".join(f"{name} {count}" for name, count in sorted(rule.items())))
    print(f"power breakdown: tables in {out_dir}")


if __name__ == "__main__":
    main()
