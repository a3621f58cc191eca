"""Writes the first part of release 1.4's change: the stream window's load
terms, a separately synthesized block of logic on registers only, and a
select at the input of every loop register that the load changes.

A load grants nothing, so each loop register's new next state equals its
release 1.2 input wherever u_window.load_q is low, and only the load's
value is new. The select keeps the layout's own input for every other
cycle, so the grant loop gains one gate and none of its logic is copied.
The registers that the load terms read and that release 1.2 lacks are
created here with their data input tied low; the second part of the change
(scripts/eco_cones.py) gives them their logic.

usage: eco_load_terms.py LAYOUT.v LAYOUT.def NEW_SYNTH.v LOAD_TERMS.v RESET_NET STALL_NET OUT_DIR

RESET_NET is the layout net of the window's synchronous reset (high out of
reset), and STALL_NET the layout net that is high where the window covers
the first step at a load, whose loads take the new term. The second part of the change and the
comparison after it hold the result to the new synthesis whatever nets are
given, so a wrong one costs only cells.

OUT_DIR/load_terms.tcl and OUT_DIR/load_terms.tsv are generated, in the
forms of eco_cones.py's change.tcl and change.tsv, and say so.
"""

import os
import re
import sys

PREFIX = "eco14_lt_"
SELECT = "AO22x2_ASAP7_75t_SL"
FLOP = "SDFHx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"

# load-term outputs and the registers whose inputs they select at a load
SELECTS = (
    [(f"below[{t}]", [f"u_window.below_q[{t}]"]) for t in range(1, 17)]
    + [("under_near", ["u_window.under_near_q"]), ("under_near_pushed", ["u_window.under_near_pushed_q"])]
    + [(f"level[{b}]", [f"u_window.level_q[{b}]"]) for b in range(6)]
    + [(f"head_high[{b}]", [f"u_window.head_q[{b + 3}]"]) for b in range(2)]
    + [(f"slot[{s}]", [f"u_window.slot_select_q[{c}][{s}]" for c in range(4)]) for s in range(4)]
)

# load-term inputs: the register whose inverted output each bit reads
INPUTS = (
    [("load_qn", "u_window.load_q")]
    + [(f"level_qn[{b}]", f"u_window.level_q[{b}]") for b in range(6)]
    + [(f"parse_qn[{b}]", f"u_window.parse_q[{b}]") for b in range(3)]
    + [(f"ingress_count_qn[{b}]", f"u_window.ingress_count_q[{b}]") for b in range(2)]
    + [(f"pending_words_qn[{b}]", f"u_window.pending_words_q[{b}]") for b in range(12)]
    + [(f"load_cut_qn[{b}]", f"u_window.load_cut_q[{b}]") for b in range(6)]
    + [(f"load_slot_qn[{b}]", f"u_window.load_slot_q[{b}]") for b in range(2)]
)
NEW_REGISTERS = [f"u_window.load_cut_q[{b}]" for b in range(6)] + [f"u_window.load_slot_q[{b}]" for b in range(2)]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"eco_load_terms: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def odb(name):
    """The name as the database holds it, brackets escaped."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def register(name):
    return plain(name).split("$")[0]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((cell, plain(name), {pin: plain(net) for pin, net in PIN.findall(pins)}))
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_places(path, wanted):
    places = {}
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1]
                if name in wanted:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if not match:
                        fail(f"no place for {name} in {path}")
                    places[name] = (int(match.group(1)), int(match.group(2)))
    if units is None:
        fail(f"no units in {path}")
    missing = sorted(set(wanted) - set(places))
    if missing:
        fail(f"no place in {path} for {', '.join(missing[:5])}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def main():
    if len(sys.argv) != 8:
        fail("usage: eco_load_terms.py LAYOUT.v LAYOUT.def NEW_SYNTH.v LOAD_TERMS.v RESET_NET STALL_NET OUT_DIR")
    layout_path, def_path, new_path, terms_path, reset_net, stall_net, out_dir = sys.argv[1:]

    layout = read_netlist(layout_path)
    registers = {}
    for cell, name, pins in layout:
        if "QN" in pins and ("D" in pins or "SI" in pins) and "$" in name:
            registers.setdefault(register(name), []).append((name, pins))
    for key in list(registers):
        if len(registers[key]) != 1:
            fail(f"register {key} has {len(registers[key])} instances in the layout")
    new_names = {register(name): name for cell, name, pins in read_netlist(new_path) if "$" in name}

    # the layout's nets for the load terms' inputs
    input_nets = {}
    for port, name in INPUTS:
        if name in NEW_REGISTERS:
            if name in registers:
                fail(f"{name} exists in the layout already")
            if name not in new_names:
                fail(f"{name} is not a register of the new synthesis")
            input_nets[port] = f"{odb(new_names[name])}_QN"
        else:
            if name not in registers:
                fail(f"no register {name} in the layout")
            input_nets[port] = odb(registers[name][0][1]["QN"])

    if not any(reset_net in pins.values() for _, _, pins in layout):
        fail(f"no net {reset_net} in the layout")
    input_nets["rst_n"] = odb(reset_net)
    stall_loads = [(odb(name), pin) for _, name, pins in layout for pin, net in pins.items()
                   if net == stall_net and pin not in ("Y", "QN", "CON", "SN", "Q")]
    if not stall_loads:
        fail(f"no loads on the stall net {stall_net}")

    # the selected registers and their release 1.2 inputs
    selects = []
    for output, names in SELECTS:
        old = {odb(registers[name][0][1]["D"]) for name in names if name in registers}
        if len(old) != 1 or any(name not in registers for name in names):
            fail(f"the registers of {output} are missing or do not share one input: {names}")
        selects.append((output, [odb(registers[name][0][0]) for name in names], old.pop()))

    anchors = [odb(registers[name][0][0]) for _, names in SELECTS for name in names]
    places = read_places(def_path, set(anchors) | {odb(registers["u_window.load_q"][0][0])})
    centre = (sum(places[a][0] for a in anchors) / len(anchors), sum(places[a][1] for a in anchors) / len(anchors))

    # Each register output that the terms read passes one buffer, so that
    # the loop's own nets gain a single small load.
    taps = {}
    for port, net in input_nets.items():
        if port == "rst_n" or any(port.startswith(name.split("[")[0]) for name in ("load_cut_qn", "load_slot_qn")):
            taps[port] = ("layout", net)
        else:
            taps[port] = ("tap", net)

    terms = read_netlist(terms_path)
    output_ports = {}
    cells = []
    for cell, name, pins in terms:
        connections = {}
        for pin, net in pins.items():
            if net in input_nets:
                kind, layout_net = taps[net]
                if kind == "tap":
                    connections[pin] = ("new", PREFIX + "tap_" + re.sub(r"[\[\]]", "_", net).strip("_"))
                else:
                    connections[pin] = ("layout", layout_net)
            else:
                connections[pin] = ("new", PREFIX + re.sub(r"[\[\]]", "_", net).strip("_"))
                if re.match(r"^(below|under_near|under_near_pushed|level|slot|head_high|load|covered)(\[\d+\])?$", net):
                    output_ports[net] = connections[pin][1]
        cells.append((PREFIX + name.strip("_"), cell, connections))
    for output, _, _ in selects:
        if output not in output_ports:
            fail(f"the load terms drive no net {output}")
    if "load" not in output_ports:
        fail("the load terms drive no net load")

    lines = ["# generated by scripts/eco_load_terms.py: the load terms, the selects at",
             "# the loop registers and the registers that the terms read; edit the",
             "# generator, not this file", "",
             "set block [ord::get_db_block]", "set db [ord::get_db]",
             "set units [$block getDbUnitsPerMicron]", "set instances_before [llength [$block getInsts]]", "",
             "proc lt_net {name} {", "    set net [$::block findNet $name]", "    if {$net eq \"NULL\"} {",
             "        set net [odb::dbNet_create $::block $name]", "    }", "    return $net", "}", "",
             "proc lt_existing_net {name} {", "    set net [$::block findNet $name]", "    if {$net eq \"NULL\"} {",
             "        error \"no net $name\"", "    }", "    return $net", "}", "",
             "proc lt_cell {name master x y connections} {", "    set cell_master [$::db findMaster $master]",
             "    if {$cell_master eq \"NULL\"} {", "        error \"no cell $master\"", "    }",
             "    if {[$::block findInst $name] ne \"NULL\"} {", "        error \"instance $name exists already\"", "    }",
             "    set inst [odb::dbInst_create $::block $cell_master $name]",
             "    foreach {pin kind net} $connections {",
             "        set iterm [$inst findITerm $pin]",
             "        if {$iterm eq \"NULL\"} {", "            error \"$master has no pin $pin\"", "        }",
             "        $iterm connect [expr {$kind eq \"layout\" ? [lt_existing_net $net] : [lt_net $net]}]", "    }",
             "    $inst setLocation [expr {round($x * $::units - [$cell_master getWidth] / 2.0)}] \\",
             "        [expr {round($y * $::units - [$cell_master getHeight] / 2.0)}]",
             "    $inst setPlacementStatus PLACED", "}", "",
             "proc lt_reconnect {inst_name pin old new} {", "    set inst [$::block findInst $inst_name]",
             "    if {$inst eq \"NULL\"} {", "        error \"no instance $inst_name\"", "    }",
             "    set iterm [$inst findITerm $pin]", "    set net [$iterm getNet]",
             "    if {$net eq \"NULL\" || [$net getName] ne $old} {", "        error \"$inst_name/$pin is not on $old\"", "    }",
             "    $iterm disconnect", "    $iterm connect [lt_existing_net $new]", "}", ""]
    rows = ["# generated by scripts/eco_load_terms.py",
            "record\tname\ttype\tx_um\ty_um\tendpoints\tinputs\toutputs\told_net\tnew_net\tnote"]

    def tcl_connections(connections):
        return " ".join(f"{pin} {kind} {{{net}}}" for pin, (kind, net) in sorted(connections.items()))

    def row_pins(connections, outputs):
        ins = ",".join(f"{pin}={net}:{kind}" for pin, (kind, net) in sorted(connections.items()) if pin not in outputs)
        outs = ",".join(f"{pin}={net}:{kind}" for pin, (kind, net) in sorted(connections.items()) if pin in outputs)
        return ins, outs

    count = 0
    # the registers that the terms read, tied low until the second part
    tie_net = PREFIX + "tie_low"
    lines.append(f"lt_cell {{{PREFIX}tie}} {TIE_LOW} {centre[0]:.3f} {centre[1]:.3f} {{L new {{{tie_net}}}}}")
    rows.append(f"cell\t{PREFIX}tie\t{TIE_LOW}\t{centre[0]:.3f}\t{centre[1]:.3f}\t\t\tL={tie_net}:new\t\t\t"
                "holds the new registers' data inputs until the second part of the change")
    count += 1
    for name in NEW_REGISTERS:
        instance = odb(new_names[name])
        connections = {"D": ("new", tie_net), "QN": ("new", f"{instance}_QN")}
        lines.append(f"lt_cell {{{instance}}} {FLOP} {centre[0]:.3f} {centre[1]:.3f} {{{tcl_connections(connections)}}}")
        ins, outs = row_pins(connections, {"QN"})
        rows.append(f"cell\t{instance}\t{FLOP}\t{centre[0]:.3f}\t{centre[1]:.3f}\t{name}\t{ins}\t{outs}\t\t\t"
                    "register of the load terms; clock, SE and SI for the scan stitch")
        count += 1
    for port, (kind, net) in sorted(taps.items()):
        if kind != "tap":
            continue
        tap_name = PREFIX + "tap_" + re.sub(r"[\[\]]", "_", port).strip("_")
        connections = {"A": ("layout", net), "Y": ("new", tap_name)}
        lines.append(f"lt_cell {{{tap_name}_buf}} BUFx2_ASAP7_75t_R {centre[0]:.3f} {centre[1]:.3f} {{{tcl_connections(connections)}}}")
        ins, outs = row_pins(connections, {"Y"})
        rows.append(f"cell\t{tap_name}_buf\tBUFx2_ASAP7_75t_R\t{centre[0]:.3f}\t{centre[1]:.3f}\tload terms\t{ins}\t{outs}\t\t\t"
                    "one load on the register's output for all the load terms")
        count += 1
    for name, cell, connections in cells:
        outputs = {pin for pin in connections if pin in ("Y", "CON", "SN")}
        lines.append(f"lt_cell {{{name}}} {cell} {centre[0]:.3f} {centre[1]:.3f} {{{tcl_connections(connections)}}}")
        ins, outs = row_pins(connections, outputs)
        rows.append(f"cell\t{name}\t{cell}\t{centre[0]:.3f}\t{centre[1]:.3f}\tload terms\t{ins}\t{outs}\t\t\t")
        count += 1
    # The selects read the load from nets of their own, so that the start's
    # output of load_q keeps its loads and repair can buffer the new ones.
    load_net = output_ports["load"]
    load_inverted = PREFIX + "load_n"
    connections = {"A": ("new", load_net), "Y": ("new", load_inverted)}
    lines.append(f"lt_cell {{{PREFIX}load_inv}} INVx2_ASAP7_75t_R {centre[0]:.3f} {centre[1]:.3f} {{{tcl_connections(connections)}}}")
    ins, outs = row_pins(connections, {"Y"})
    rows.append(f"cell\t{PREFIX}load_inv\tINVx2_ASAP7_75t_R\t{centre[0]:.3f}\t{centre[1]:.3f}\tselects\t{ins}\t{outs}\t\t\t")
    count += 1
    reconnected = 0
    for output, flops, old in selects:
        x = sum(places[f][0] for f in flops) / len(flops)
        y = sum(places[f][1] for f in flops) / len(flops)
        select_name = PREFIX + "select_" + re.sub(r"[\[\]]", "_", output).strip("_")
        new_net = select_name + "_Y"
        connections = {"A1": ("new", load_net), "A2": ("new", output_ports[output]),
                       "B1": ("new", load_inverted), "B2": ("layout", old), "Y": ("new", new_net)}
        lines.append(f"lt_cell {{{select_name}}} {SELECT} {x:.3f} {y:.3f} {{{tcl_connections(connections)}}}")
        ins, outs = row_pins(connections, {"Y"})
        rows.append(f"cell\t{select_name}\t{SELECT}\t{x:.3f}\t{y:.3f}\t{','.join(flops)}\t{ins}\t{outs}\t\t\t"
                    "the load's value where load_q is high, the layout's own input elsewhere")
        count += 1
        for flop in flops:
            lines.append(f"lt_reconnect {{{flop}}} D {{{old}}} {{{new_net}}}")
            rows.append(f"pin\t{flop}/D\t\t\t\t{flop}\t\t\t{old}\t{new_net}\t")
            reconnected += 1
    if "covered" not in output_ports:
        fail("the load terms drive no net covered")
    for inst, pin in stall_loads:
        lines.append(f"lt_reconnect {{{inst}}} {pin} {{{odb(stall_net)}}} {{{output_ports['covered']}}}")
        rows.append(f"pin\t{inst}/{pin}\t\t\t\twindow_short\t\t\t{odb(stall_net)}\t{output_ports['covered']}\t"
                    "the load's stall term")
        reconnected += 1
    lines += ["", f"set expected [expr {{$instances_before + {count}}}]",
              "if {[llength [$block getInsts]] != $expected} {",
              "    error \"[llength [$block getInsts]] instances after the load terms, not $expected\"", "}",
              f"puts \"load terms: {count} new cells, {reconnected} register inputs selected\""]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "load_terms.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "load_terms.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"load terms: {count} new cells ({len(cells) + 1} gates, {len(selects)} selects, {len(NEW_REGISTERS)} registers, 1 tie), "
          f"{reconnected} register inputs selected")


if __name__ == "__main__":
    main()
