#!/usr/bin/env python3
"""Cycles in which each register group is clocked while it holds its value.

usage: register_idle.py monitor REGISTERS.tsv MONITOR.sv
       register_idle.py table REGISTERS.tsv ACTIVITY.tcl SIM.log OUT_DIR

REGISTERS.tsv is power_breakdown.py's list of flops with their clock, gate
and clock-pin power. The monitor is bound into the testbench, and the table
reads what it printed, with the sign-off's activity file for the per-bit
figures.
"""

import collections
import os
import re
import sys

TOP = "gemv_engine_tb.dut"
CLOCKS = ["core_clk", "cfg_clk"]
FLOP = re.compile(r"^(u_.*?)(?:\[(\d+)\])?(?:\$_\w+)?$")
LANE = re.compile(r"^u_lane\[\d+\]\.")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# the sign-off's activity names a clock port's edges per second, two for each cycle
EDGES_PER_CYCLE = 2.0
# the simulator's cycle shares must stand for the sign-off's run
MOST_CLOCKED_GAP_PCT = 0.5


def fail(message):
    sys.exit(f"register_idle: {message}")


def read_registers(path):
    groups = collections.OrderedDict()
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock", "gate", "level", "clock_pin_w", "internal_w"]:
            fail(f"{path}: header not read: {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: line {number} not read")
            name, _cell, clock, gate = fields[:4]
            if not name.startswith("u_"):
                continue
            match = FLOP.match(name)
            if not match or clock not in CLOCKS:
                fail(f"{path}: line {number}: {name} on {clock} not read")
            group = groups.setdefault(match.group(1), {"clock": clock, "gate": gate, "bits": [], "pin_w": 0.0})
            if (group["clock"], group["gate"]) != (clock, gate):
                fail(f"{match.group(1)} has bits behind {group['gate']} and {gate}")
            group["bits"].append((name, match.group(2)))
            group["pin_w"] += float(fields[5])
    if not groups:
        fail(f"{path}: no register")
    return groups


def gate_path(gate):
    if gate in CLOCKS:
        return f"{TOP}.{gate}"
    if not gate.endswith(".u_icg"):
        fail(f"clock gate {gate} is not an RTL clock gate")
    return f"{TOP}.{gate[:-len('.u_icg')]}.gclk"


def write_monitor(groups, path):
    gates = sorted({group["gate"] for group in groups.values()})
    lines = ["module register_idle_monitor;", ""]
    lines.append(f"  bit fired [{len(gates)}];")
    lines.append("  longint cycles [2];")
    lines.append(f"  longint clocked [{len(groups)}];")
    lines.append(f"  longint changed [{len(groups)}];")
    lines.append(f"  longint idle [{len(groups)}];")
    lines.append(f"  longint stray [{len(groups)}];")
    for index, group in enumerate(groups.values()):
        lines.append(f"  logic [{len(group['bits']) - 1}:0] last_{index};")
    lines.append("")
    lines.append("  // clock edges, through each gate")
    for index, gate in enumerate(gates):
        lines.append(f"  always @(posedge {gate_path(gate)}) fired[{index}] = 1'b1;")
    for clock_index, clock in enumerate(CLOCKS):
        lines.append("")
        lines.append(f"  // {clock}, sampled at the falling edge after every register has taken its value")
        lines.append(f"  always @(negedge {TOP}.{clock}) begin")
        lines.append(f"    cycles[{clock_index}]++;")
        for index, (name, group) in enumerate(groups.items()):
            if group["clock"] != clock:
                continue
            bits = ", ".join(f"{TOP}.{name}" + (f"[{bit}]" if bit is not None else "") for _flop, bit in group["bits"])
            fired = f"fired[{gates.index(group['gate'])}]"
            lines.append(f"    if ({fired}) clocked[{index}]++;")
            lines.append(f"    if ({{{bits}}} !== last_{index}) begin")
            lines.append(f"      changed[{index}]++;")
            lines.append(f"      if (!{fired}) stray[{index}]++;")
            lines.append(f"    end else if ({fired}) idle[{index}]++;")
            lines.append(f"    last_{index} = {{{bits}}};")
        for index, gate in enumerate(gates):
            if groups_on(groups, gate) == clock:
                lines.append(f"    fired[{index}] = 1'b0;")
        lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    for clock_index, clock in enumerate(CLOCKS):
        lines.append(f'    $display("IDLE CYCLES {clock} %0d", cycles[{clock_index}]);')
    for index, name in enumerate(groups):
        lines.append(f'    $display("IDLE GROUP {name} %0d %0d %0d %0d", clocked[{index}], changed[{index}], idle[{index}], stray[{index}]);')
    lines.append('    $display("IDLE END");')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind gemv_engine_tb register_idle_monitor u_register_idle ();")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def groups_on(groups, gate):
    clocks = {group["clock"] for group in groups.values() if group["gate"] == gate}
    if len(clocks) != 1:
        fail(f"gate {gate} serves {sorted(clocks)}")
    return clocks.pop()


def read_log(path, groups):
    cycles = {}
    counts = {}
    ended = False
    passed = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if line.startswith("BENCH PASS"):
                passed = True
            if not words or words[0] != "IDLE":
                continue
            if words[1:2] == ["END"]:
                ended = True
            elif len(words) == 4 and words[1] == "CYCLES" and words[2] in CLOCKS:
                cycles[words[2]] = int(words[3])
            elif len(words) == 7 and words[1] == "GROUP" and words[2] in groups:
                counts[words[2]] = [int(word) for word in words[3:]]
            else:
                fail(f"{path}: line {number} not read: {line.strip()[:80]}")
    if not passed:
        fail(f"{path}: the testbench did not pass")
    if not ended or set(cycles) != set(CLOCKS) or set(counts) != set(groups):
        fail(f"{path}: the monitor's counts are incomplete ({len(counts)} of {len(groups)} groups, "
             f"{len(cycles)} of {len(CLOCKS)} clocks, {'with' if ended else 'no'} end line)")
    if min(cycles.values()) == 0:
        fail(f"{path}: a clock never ran")
    return cycles, counts


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity read")
    return activity


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def write_tsv(path, columns, rows):
    with open(path, "w") as file:
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


def rst_table(title, columns, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n\n"


def table(registers, activity_path, log, out_dir):
    groups = read_registers(registers)
    cycles, counts = read_log(log, groups)
    activity = read_activity(activity_path)
    rate = {}
    for clock in CLOCKS:
        if clock not in activity:
            fail(f"{activity_path}: no activity of {clock}")
        rate[clock] = activity[clock][0] / EDGES_PER_CYCLE

    # the simulation must cover the sign-off's workload run, cycle for cycle
    run_log = os.path.join(os.path.dirname(activity_path), "run.log")
    stated = {}
    with open(run_log) as file:
        for line in file:
            words = line.split()
            if len(words) == 5 and words[:2] == ["SIGNOFF", "clock"]:
                stated[words[2]] = int(words[4])
    for clock in CLOCKS:
        if clock not in stated:
            fail(f"{run_log}: no cycle count of {clock}")
        if abs(stated[clock] - cycles[clock]) > 1:
            fail(f"the simulation has {cycles[clock]} cycles of {clock} and the sign-off's run {stated[clock]}")

    strays = [name for name, count in counts.items() if count[3]]
    if strays:
        fail(f"{len(strays)} groups change without a clock edge, first {strays[:3]}: the gate map is wrong")

    rows = {}
    worst = (0.0, None)
    for name, group in groups.items():
        clocked, changed, idle, _stray = counts[name]
        total = cycles[group["clock"]]
        bit_clocked = []
        bit_idle = []
        for flop, _bit in group["bits"]:
            try:
                clock_edges = activity[f"{flop}.CLK"][0] / EDGES_PER_CYCLE / rate[group["clock"]]
                changes = activity[f"{flop}.QN"][0] / rate[group["clock"]]
            except KeyError:
                fail(f"{activity_path}: no activity of {flop}")
            bit_clocked.append(clock_edges)
            bit_idle.append(clock_edges - changes)
        mean_clocked = 100.0 * sum(bit_clocked) / len(bit_clocked)
        gap = abs(mean_clocked - percent(clocked, total))
        if gap > worst[0]:
            worst = (gap, name)
        cost = group["pin_w"] * idle / clocked if clocked else 0.0
        rows[name] = {
            "clock": group["clock"], "gate": group["gate"], "bits": len(group["bits"]), "cycles": total,
            "clocked": clocked, "changed": changed, "idle": idle, "pin_w": group["pin_w"], "cost_w": cost,
            "bit_clocked_pct": mean_clocked, "bit_idle_pct": 100.0 * sum(bit_idle) / len(bit_idle),
        }
    if worst[0] > MOST_CLOCKED_GAP_PCT:
        fail(f"{worst[1]} is clocked in {worst[0]:.2f} points more or fewer of its cycles than in the sign-off's run")

    # lanes folded, their counts and powers summed
    folded = collections.OrderedDict()
    for name, row in rows.items():
        key = LANE.sub("u_lane[*].", name)
        entry = folded.setdefault(key, {"clock": row["clock"], "gate": LANE.sub("u_lane[*].", row["gate"]), "lanes": 0,
                                        "bits": 0, "cycles": 0, "clocked": 0, "changed": 0, "idle": 0, "pin_w": 0.0,
                                        "cost_w": 0.0, "bit_clocked": 0.0, "bit_idle": 0.0})
        entry["lanes"] += 1
        for field in ("bits", "cycles", "clocked", "changed", "idle", "pin_w", "cost_w"):
            entry[field] += row[field]
        entry["bit_clocked"] += row["bit_clocked_pct"] * row["bits"]
        entry["bit_idle"] += row["bit_idle_pct"] * row["bits"]

    columns = ["group", "clock", "gate", "bits", "cycles", "clocked_pct", "changed_pct", "idle_pct", "idle_of_clocked_pct",
               "bit_clocked_pct", "bit_idle_pct", "clock_pin_mw", "idle_cost_mw"]

    def line(name, row, bits_clocked, bits_idle):
        return [name, row["clock"], row["gate"], row["bits"], row["cycles"], f"{percent(row['clocked'], row['cycles']):.2f}",
                f"{percent(row['changed'], row['cycles']):.2f}", f"{percent(row['idle'], row['cycles']):.2f}",
                f"{percent(row['idle'], row['clocked']):.2f}", f"{bits_clocked:.2f}", f"{bits_idle:.2f}",
                f"{row['pin_w'] * 1e3:.4f}", f"{row['cost_w'] * 1e3:.4f}"]

    ranked = sorted(rows, key=lambda name: -rows[name]["cost_w"])
    write_tsv(os.path.join(out_dir, "idle.tsv"), columns,
              [line(name, rows[name], rows[name]["bit_clocked_pct"], rows[name]["bit_idle_pct"]) for name in ranked])
    ranked_folded = sorted(folded, key=lambda name: -folded[name]["cost_w"])
    folded_rows = [line(name, folded[name], folded[name]["bit_clocked"] / folded[name]["bits"], folded[name]["bit_idle"] / folded[name]["bits"])
                   for name in ranked_folded]
    write_tsv(os.path.join(out_dir, "idle_folded.tsv"), columns, folded_rows)

    pin_total = sum(row["pin_w"] for row in rows.values())
    cost_total = sum(row["cost_w"] for row in rows.values())
    top = [[row[0], row[3], row[5], row[7], row[8], row[10], row[11], row[12]] for row in folded_rows[:25]]
    with open(os.path.join(out_dir, "idle.rst"), "w") as file:
        file.write(rst_table("Register groups by the power of idle clocking",
                             ["Group", "Bits", "Clocked (%)", "Idle (%)", "Idle of clocked (%)", "Idle per bit (%)",
                              "Clock pin (mW)", "Idle cost (mW)"], top))
    summary = (f"{len(rows)} groups ({len(folded)} with lanes folded), {cycles['core_clk']} core_clk and "
               f"{cycles['cfg_clk']} cfg_clk cycles; clock pins {pin_total * 1e3:.3f} mW, of which idle clocking "
               f"{cost_total * 1e3:.3f} mW; largest gap to the sign-off's clocked share {worst[0]:.3f} points ({worst[1]})")
    with open(os.path.join(out_dir, "idle_summary.txt"), "w") as file:
        file.write(summary + "\n")
    print(f"register idle: {summary}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "monitor":
        write_monitor(read_registers(sys.argv[2]), sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "table":
        table(*sys.argv[2:])
    else:
        sys.exit(__doc__.strip())


if __name__ == "__main__":
    main()
