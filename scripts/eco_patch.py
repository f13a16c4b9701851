#!/usr/bin/env python3
"""Functional ECO patch: the logic that a new synthesized netlist adds or changes, against a routed layout.

Registers keep their names from synthesis to layout, so the new netlist's registers are matched to the layout's
by name. Those that the layout lacks are new. Every register input, macro input and output port that a new
register reaches through logic has changed, and the patch is the fan-in cone of each such endpoint, copied from
the new netlist down to registers, macros and ports. The layout's endpoints are moved onto the copied cones,
and the logic that drove them before is swept where nothing else reads it. The result is a Tcl data file for
the ECO stage, which places, stitches, clocks and routes the patch.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fake)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PREFIX = "eco13_"
SPARE_PREFIX = "spare_"


def fail(text):
    print("FAIL eco patch: " + text)
    sys.exit(1)


# Pin directions of every cell and macro, from the LEF views

def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# Names as the layout database keeps them: an escaped Verilog name has its brackets escaped

def layout_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S).group(1)
    ports = {}
    cells = {}
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "inout", "assign"):
            if head == "assign":
                fail("%s has an assignment, which the patch does not read: %s" % (path, statement[:80]))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            fail("%s: unparsed statement '%s'" % (path, statement[:80]))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", instance.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = layout_name(bit)
            elif expression:
                pins[pin] = layout_name(expression)
        cells[layout_name(instance.group(2))] = (instance.group(1), pins)
    return ports, cells


def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            words = line.split()
            if words and words[0] == "-":
                cells[words[1]] = [words[2], {}]
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = []
            if current is None:
                continue
            if stripped.startswith("+ ") or stripped.startswith("NEW"):
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+", 1)[0]):
                nets[current].append((inst, pin))
                if inst != "PIN":
                    cells[inst][1][pin] = current
            if stripped.endswith(";") or " + " in line:
                current = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl data file for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, new_cells = read_verilog(args.netlist)
    old_cells, old_nets = read_def(args.layout)

    def is_output(master, pin):
        if pin not in directions.get(master, {}):
            fail("no direction for %s/%s" % (master, pin))
        return directions[master][pin] == "OUTPUT"

    # Drivers and loads of the new netlist
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("PIN", port)
        else:
            loads[port].append(("PIN", port))

    sequential = {name for name, (master, _) in new_cells.items() if SEQUENTIAL.match(master)}

    # Cells that the RTL instantiates by name (reset bypasses, clock controllers) stand in the layout as they
    # are, so a cone ends at them as it does at a register. Names that synthesis makes up (_123_, and
    # u_unit._123_ under a kept border) are not such names, since a rebuilt unit numbers its cells anew.
    def function(master):
        return re.sub(r"x\d*(p\d+)?[a-z]*_ASAP7_75t_\w+$", "", master)
    named = {name for name, (master, _) in new_cells.items()
             if name not in sequential and not re.search(r"(^|\.)_\d+_$", name) and name in old_cells
             and function(old_cells[name][0]) == function(master)}
    added = sorted(name for name in sequential if name not in old_cells)
    # The layout's spare cells are in no synthesized netlist, and stay as they are
    removed = sorted(name for name, (master, _) in old_cells.items()
                     if SEQUENTIAL.match(master) and name not in new_cells and not master.startswith("SDF")
                     and not name.startswith(SPARE_PREFIX))
    old_flops = {name for name, (master, _) in old_cells.items() if master.startswith("SDF")}
    gone = sorted(name for name in old_flops if name not in new_cells)
    if removed or gone:
        fail("registers of the layout missing from the netlist: %s" % ", ".join((removed + gone)[:10]))
    if not added:
        fail("the netlist adds no register")

    # Endpoints that a new register reaches through logic
    changed = set()
    seen = set()
    stack = []
    for name in added:
        master, pins = new_cells[name]
        for pin, net in pins.items():
            if is_output(master, pin):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            if inst == "PIN":
                changed.add(("PIN", pin))
            elif inst in sequential:
                if pin not in CLOCK_PINS:
                    changed.add((inst, pin))
            else:
                master, pins = new_cells[inst]
                stack.extend(out for p, out in pins.items() if is_output(master, p))
    for name in added:
        master, pins = new_cells[name]
        for pin in pins:
            if not is_output(master, pin) and pin not in CLOCK_PINS:
                changed.add((name, pin))
    ports_changed = sorted(pin for inst, pin in changed if inst == "PIN")
    if ports_changed:
        fail("output ports change, which this patch does not handle: %s" % ", ".join(ports_changed))

    # Fan-in cones of the changed endpoints, down to registers, macros and ports
    cone = set()
    leaves = set()
    stack = [new_cells[inst][1][pin] for inst, pin in changed]
    roots = {(inst, pin): new_cells[inst][1][pin] for inst, pin in changed}
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            fail("net %s of the netlist has no driver" % net)
        inst, pin = driver[net]
        if inst == "PIN" or inst in sequential or inst in named:
            leaves.add(net)
            continue
        cone.add(inst)
        master, pins = new_cells[inst]
        stack.extend(n for p, n in pins.items() if not is_output(master, p))

    # Where a leaf lies in the layout: an old register's or macro's output, or an input port's buffered net
    def layout_leaf(net):
        inst, pin = driver[net]
        if inst == "PIN":
            connected = old_nets.get(net)
            if connected is None:
                fail("input port %s has no net in the layout" % net)
            buffers = [(i, p) for i, p in connected if i != "PIN"]
            if len(buffers) == 1 and old_cells[buffers[0][0]][0].startswith("BUF"):
                return old_cells[buffers[0][0]][1]["Y"]
            return net
        if inst in added:
            return PREFIX + net
        layout_pins = old_cells[inst][1]
        if pin not in layout_pins:
            fail("%s/%s has no net in the layout" % (inst, pin))
        return layout_pins[pin]

    # Buffers that synthesis put on fanout are left out of the copy, since the loads of a copied net are only the
    # cone's; repair buffers the patch's nets where their length needs it
    through = {}
    for inst in sorted(cone):
        master, pins = new_cells[inst]
        if master.startswith("BUF"):
            through[pins["Y"]] = pins["A"]
    cone = {inst for inst in cone if not new_cells[inst][0].startswith("BUF")}

    def source(net):
        while net in through:
            net = through[net]
        return net

    net_map = {}
    for net in leaves:
        net_map[net] = layout_leaf(net)
    for name in added:
        master, pins = new_cells[name]
        for pin, net in pins.items():
            if is_output(master, pin):
                net_map[net] = PREFIX + net

    def mapped(net):
        net = source(net)
        return net_map.get(net, PREFIX + net)

    # Clock domains of the new netlist's registers, from the controller that drives their clock
    def domain_of(inst):
        master, pins = new_cells[inst]
        net = pins.get("CLK") or pins.get("clk")
        for _ in range(64):
            source, pin = driver.get(net, (None, None))
            if source is None or source == "PIN":
                return None
            if source.startswith("u_link_clock."):
                return "link"
            if source.startswith("u_host_clock."):
                return "host"
            source_master, source_pins = new_cells[source]
            inputs = [n for p, n in source_pins.items() if not is_output(source_master, p)]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    # The layout after the edits, for the sweep: loads per net
    layout_loads = collections.defaultdict(set)
    for net, connected in old_nets.items():
        for inst, pin in connected:
            if inst == "PIN" or not is_output(old_cells[inst][0], pin):
                layout_loads[net].add((inst, pin))
    reconnect = []
    for (inst, pin), root in sorted(roots.items()):
        if inst in added:
            continue
        old_net = old_cells[inst][1].get(pin)
        reconnect.append((inst, pin, old_net, mapped(root)))
        if old_net is not None:
            layout_loads[old_net].discard((inst, pin))

    # Dead logic: cells of the layout whose every output is read by nothing, repeatedly
    sweepable = re.compile(r"^(INV|BUF|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|MAJ|A2O|O2A|TIE|FA|HA)")
    swept = []
    candidates = [old_net for _, _, old_net, _ in reconnect if old_net is not None]
    while candidates:
        net = candidates.pop()
        if layout_loads[net]:
            continue
        drivers = [(i, p) for i, p in old_nets.get(net, []) if i != "PIN" and is_output(old_cells[i][0], p)]
        if any(i == "PIN" for i, _ in old_nets.get(net, [])):
            continue
        for inst, _ in drivers:
            master, pins = old_cells[inst]
            if inst in swept or not sweepable.match(master) or master.startswith("BUFx") and "clk" in inst:
                continue
            outputs = [n for p, n in pins.items() if is_output(master, p)]
            if any(layout_loads[n] for n in outputs):
                continue
            swept.append(inst)
            for p, n in pins.items():
                if not is_output(master, p):
                    layout_loads[n].discard((inst, p))
                    candidates.append(n)

    # Tcl data for the ECO stage
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (args.netlist, args.layout))
        out.write("set eco_cells {\n")
        for inst in sorted(cone):
            master, pins = new_cells[inst]
            connections = " ".join("%s {%s}" % (p, mapped(n)) for p, n in sorted(pins.items()))
            out.write("    {{%s} %s {%s}}\n" % (PREFIX + inst, master, connections))
        out.write("}\n")
        out.write("set eco_flops {\n")
        for inst in added:
            master, pins = new_cells[inst]
            domain = domain_of(inst)
            if domain is None:
                fail("new register %s is on no fast domain's clock" % inst)
            connections = " ".join("%s {%s}" % (p, mapped(n)) for p, n in sorted(pins.items())
                                   if p not in CLOCK_PINS)
            out.write("    {{%s} %s %s {%s}}\n" % (inst, master, domain, connections))
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for inst, pin, old_net, net in reconnect:
            out.write("    {{%s} %s {%s} {%s}}\n" % (inst, pin, old_net or "", net))
        out.write("}\n")
        out.write("set eco_swept {\n")
        for inst in swept:
            out.write("    {%s}\n" % inst)
        out.write("}\n")

    masters = collections.Counter(new_cells[inst][0] for inst in cone)
    flop_masters = collections.Counter(new_cells[inst][0] for inst in added)
    with open(args.report, "w") as report:
        report.write("new registers        %6d\n" % len(added))
        report.write("changed endpoints    %6d (%d on registers of the layout)\n" % (len(changed), len(reconnect)))
        report.write("cone cells copied    %6d\n" % len(cone))
        report.write("cone leaves          %6d\n" % len(leaves))
        report.write("layout cells swept   %6d\n" % len(swept))
        report.write("\nchanged endpoints on registers of the layout\n")
        for inst, pin, _, _ in reconnect:
            report.write("    %s %s\n" % (inst, pin))
        report.write("\nnew registers by cell\n")
        for master, count in sorted(flop_masters.items()):
            report.write("    %-28s %5d\n" % (master, count))
        report.write("\ncopied cells by cell\n")
        for master, count in sorted(masters.items()):
            report.write("    %-28s %5d\n" % (master, count))
        report.write("\nswept cells\n")
        for inst in swept:
            report.write("    %s %s\n" % (inst, old_cells[inst][0]))
    print("PASS eco patch: %d new registers, %d changed endpoints, %d cells copied, %d swept"
          % (len(added), len(changed), len(cone), len(swept)))


if __name__ == "__main__":
    main()
