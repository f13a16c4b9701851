#!/usr/bin/env python3
"""Port timing figures of the block's timing models, per interface group and corner, as a reStructuredText table"""

import argparse
import hashlib
import os
import re
import sys

# Interface groups by prefix and direction, and whether the models must time them. The models are extracted in
# functional mode with scan_mode held low, so the scan ports have no arcs and are timed only in shift mode.
GROUPS = [
    ("clocks", r"clk_", "input", True),
    ("PHY inputs", r"phy_", "input", True),
    ("PHY outputs", r"phy_", "output", True),
    ("host inputs", r"host_", "input", True),
    ("host outputs", r"host_", "output", True),
    ("register port inputs", r"reg_", "input", True),
    ("register port outputs", r"reg_", "output", True),
    ("resets", r"rst_", "input", True),
    ("scan and test inputs", r"scan_", "input", False),
    ("scan outputs", r"scan_", "output", False),
]

# Timing types read
CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TYPES = {"rising_edge": "clock-to-output"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint"}
# Library-level groups with nothing needed here
LIBRARY_GROUPS = {"lu_table_template", "type", "operating_conditions", "power_lut_template", "wire_load",
                  "wire_load_selection", "output_current_template", "normalized_driver_waveform"}
TIME_UNITS = {"1ps": "ps", "1ns": "ns", "10ps": "10 ps", "100ps": "100 ps"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def label(self):
        return f"{self.name}({', '.join(self.args)})"


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"line {line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    tokens = tokenize(text)
    count = len(tokens)
    root = Group("(file)", [], 1)
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= count or tokens[index][0] != value:
            where = tokens[index][1] if index < count else tokens[-1][1]
            found = tokens[index][0] if index < count else "end of file"
            raise SyntaxError(f"line {where}: '{value}' expected, '{found}' found")
        index += 1

    while index < count:
        token, line = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise SyntaxError(f"line {line}: '}}' closes no group")
            stack.pop()
            index += 1
            if index < count and tokens[index][0] == ";":
                index += 1
            continue
        name = token
        index += 1
        if index >= count:
            raise SyntaxError(f"line {line}: '{name}' ends the file")
        if tokens[index][0] == ":":
            index += 1
            parts = []
            while index < count and tokens[index][0] not in (";", "}") and tokens[index][1] == line:
                parts.append(unquote(tokens[index][0]))
                index += 1
            if index < count and tokens[index][0] == ";":
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
        elif tokens[index][0] == "(":
            index += 1
            args = []
            while index < count and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(unquote(tokens[index][0]))
                index += 1
            expect(")")
            if index < count and tokens[index][0] == "{":
                index += 1
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < count and tokens[index][0] == ";":
                    index += 1
                stack[-1].complex.append((name, args))
        else:
            raise SyntaxError(f"line {line}: '{name}' is followed by '{tokens[index][0]}'")
    if len(stack) > 1:
        raise SyntaxError(f"group {stack[-1].label()} of line {stack[-1].line} is not closed")
    return root


def numbers(strings, where):
    values = []
    for string in strings:
        for item in string.split(","):
            item = item.strip()
            if item:
                try:
                    values.append(float(item))
                except ValueError:
                    raise ValueError(f"{where}: '{item}' is not a number")
    return values


class Model:
    def __init__(self, path):
        self.path = path
        self.ok = False
        self.ports = {}
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
            return
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        text = data.decode("utf-8", errors="replace")
        self.first_line = text.split("\n", 1)[0].strip()
        try:
            root = parse(text)
        except SyntaxError as error:
            fail(f"{path}: unparsed: {error}")
            return
        libraries = [group for group in root.groups if group.name == "library"]
        if len(libraries) != 1 or len(root.groups) != 1:
            fail(f"{path}: unparsed group: the file holds {len(root.groups)} top-level groups, not one library")
            return
        library = libraries[0]
        self.name = library.args[0] if library.args else "?"
        unit = library.attributes.get("time_unit")
        if unit not in TIME_UNITS:
            fail(f"{path}: time_unit is '{unit}', not one of {', '.join(sorted(TIME_UNITS))}")
            return
        self.unit = TIME_UNITS[unit]
        self.voltage = library.attributes.get("nom_voltage", "?")
        self.temperature = library.attributes.get("nom_temperature", "?")
        self.templates = {}
        cells = []
        for group in library.groups:
            if group.name == "cell":
                cells.append(group)
            elif group.name == "lu_table_template":
                variables = [group.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
                self.templates[group.args[0]] = (self.indices(group), variables)
            elif group.name not in LIBRARY_GROUPS:
                fail(f"{path}: unparsed group {group.label()} at line {group.line} in library {self.name}")
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells, not one")
            return
        cell = cells[0]
        self.cell = cell.args[0] if cell.args else "?"
        for group in cell.groups:
            if group.name == "pin":
                self.read_pin(group, group.attributes.get("direction"))
            elif group.name == "bus":
                for member in group.groups:
                    if member.name != "pin":
                        fail(f"{path}: unparsed group {member.label()} at line {member.line} in {group.label()}")
                        continue
                    self.read_pin(member, member.attributes.get("direction", group.attributes.get("direction")))
            else:
                fail(f"{path}: unparsed group {group.label()} at line {group.line} in cell {self.cell}")
        self.ok = True

    @staticmethod
    def indices(group):
        found = {}
        for name, args in group.complex:
            if name.startswith("index_"):
                found[name] = numbers(args, f"{group.label()} {name}")
        return found

    def read_pin(self, pin, direction):
        name = pin.args[0] if pin.args else "?"
        if direction not in ("input", "output", "inout"):
            fail(f"{self.path}: pin {name} at line {pin.line} has direction '{direction}'")
            return
        arcs = []
        for group in pin.groups:
            if group.name != "timing":
                fail(f"{self.path}: unparsed group {group.label()} at line {group.line} in pin {name}")
                continue
            arc = self.read_timing(name, group)
            if arc:
                arcs.append(arc)
        self.ports[name] = {"direction": direction, "arcs": arcs}

    def read_timing(self, pin, timing):
        kind = timing.attributes.get("timing_type", "combinational")
        where = f"{self.path}: timing group of pin {pin} at line {timing.line}"
        if kind not in CONSTRAINT_TYPES and kind not in DELAY_TYPES and kind not in CLOCK_TYPES:
            fail(f"{where}: unparsed group, timing_type '{kind}' is not read by this script")
            return None
        related = timing.attributes.get("related_pin")
        if related is None and kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            fail(f"{where}: unparsed group, timing_type {kind} without related_pin")
            return None
        values = []
        unloaded = []
        for table in timing.groups:
            if table.name not in TABLE_GROUPS:
                fail(f"{where}: unparsed group {table.label()} at line {table.line}")
                return None
            if kind in DELAY_TYPES and table.name not in ("cell_rise", "cell_fall"):
                continue
            if kind in CONSTRAINT_TYPES and table.name not in ("rise_constraint", "fall_constraint"):
                continue
            table_values = self.read_table(table, where)
            if table_values is None:
                return None
            values.extend(table_values[0])
            unloaded.extend(table_values[1])
        if not values:
            fail(f"{where}: unparsed group, timing_type {kind} has no table that this script reads")
            return None
        return {"type": kind, "related": related or pin, "values": values, "unloaded": unloaded,
                "line": timing.line}

    def read_table(self, table, where):
        template = table.args[0] if table.args else ""
        values = [args for name, args in table.complex if name == "values"]
        if len(values) != 1:
            fail(f"{where}: unparsed group {table.label()}, {len(values)} values attributes")
            return None
        try:
            found = numbers(values[0], f"{table.label()}")
            own = self.indices(table)
        except ValueError as error:
            fail(f"{where}: unparsed group: {error}")
            return None
        if template == "scalar":
            return found, found
        if template not in self.templates:
            fail(f"{where}: unparsed group {table.label()}, no template '{template}'")
            return None
        axes, variables = self.templates[template]
        axes = dict(axes)
        axes.update(own)
        sizes = [len(axes.get(f"index_{axis}", [])) for axis in (1, 2, 3)]
        sizes = sizes[:sum(1 for size in sizes if size)]
        expected = 1
        for size in sizes:
            expected *= size
        if not sizes or len(found) != expected:
            fail(f"{where}: unparsed group {table.label()}, {len(found)} values where its indices give {expected}")
            return None
        # The smallest load index is the port's own capacitance, so it stands for no load outside the block
        if "total_output_net_capacitance" not in variables[:len(sizes)]:
            return found, found
        load_axis = variables.index("total_output_net_capacitance")
        unloaded = []
        for position, value in enumerate(found):
            coordinates = []
            rest = position
            for size in reversed(sizes):
                coordinates.insert(0, rest % size)
                rest //= size
            if coordinates[load_axis] == 0:
                unloaded.append(value)
        return found, unloaded


def group_of(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern, group_direction, timed in GROUPS:
        if re.match(pattern, base) and direction == group_direction:
            return name
    return None


def port_sort_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def ports_text(ports):
    buses = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(port, [])
    parts = []
    for base in sorted(buses):
        bits = buses[base]
        parts.append(f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``")
    return ", ".join(parts)


def number(value):
    return f"{value:.1f}"


def extreme(models, group_ports, kinds, pick, field="values"):
    # {related clock: {corner: (value, port)}} over the whole tables, or over their smallest load index
    found = {}
    for corner, model in models:
        for port in group_ports:
            for arc in model.ports.get(port, {}).get("arcs", []):
                if arc["type"] not in kinds or not arc[field]:
                    continue
                value = pick(arc[field])
                best = found.setdefault(arc["related"], {}).get(corner)
                better = best is None or (value > best[0] if pick is max else value < best[0])
                if better or (value == best[0] and port_sort_key(port) < port_sort_key(best[1])):
                    found[arc["related"]][corner] = (value, port)
    return found


def cell(entry):
    if entry is None:
        return "none in the model"
    value, port = entry
    return f"{number(value)} (``{port}``)"


def write_table(lines, header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for item in row[1:]:
            lines.append(f"     - {item}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("slow", help="Liberty model of the slow corner")
    parser.add_argument("fast", help="Liberty model of the fast corner")
    parser.add_argument("--out", default="doc/model_figures.rst", help="reStructuredText file to write")
    options = parser.parse_args()

    slow = Model(options.slow)
    fast = Model(options.fast)
    # Groups are checked on every model that could be read, to report all problems in one run
    models = [(corner, model) for corner, model in (("slow", slow), ("fast", fast)) if model.ok]
    if slow.ok and fast.ok:
        if slow.unit != fast.unit:
            fail(f"the models' time units differ: {slow.unit} in {slow.path}, {fast.unit} in {fast.path}")
        if set(slow.ports) != set(fast.ports):
            fail(f"the models' ports differ: {len(set(slow.ports) ^ set(fast.ports))} ports are in one model only")

    members = {name: [] for name, _, _, _ in GROUPS}
    for corner, model in models:
        for port, entry in model.ports.items():
            group = group_of(port, entry["direction"])
            if group is None:
                fail(f"{model.path}: port {port} ({entry['direction']}) falls in no group")
            elif port not in members[group]:
                members[group].append(port)

    for name, pattern, direction, timed in GROUPS:
        ports = members[name]
        if not ports:
            if models:
                fail(f"group {name} holds no port of the models")
            continue
        for corner, model in models:
            arcs = sum(len(model.ports.get(port, {}).get("arcs", [])) for port in ports)
            if timed and arcs == 0:
                fail(f"{model.path}: group {name} ({len(ports)} port{'' if len(ports) == 1 else 's'}) has no arcs")
    if failures or len(models) != 2:
        print(f"FAIL model-figures: {len(failures)} problems, {options.out} not written")
        return 1

    unit = slow.unit
    lines = [
        f".. Generated file: written by scripts/model_figures.py (make model-figures) from {slow.path} and "
        f"{fast.path}. Do not edit.",
        "",
        f"Figures of the block's timing models, in {unit} (the models' ``time_unit``), counted from the clock "
        "edge at the block's clock pin. Setup and hold are the largest value over the whole table of every "
        "arc of the group (every slew index, rise and fall). Clock-to-output is given as the largest and the "
        "smallest over the whole table (every clock slew and load index, rise and fall), and as the largest at "
        "the smallest load index, which is the port's own capacitance, so no load outside the block. The port "
        "that sets each figure is named.",
        "",
    ]
    corner_rows = []
    for corner, model in models:
        corner_rows.append([corner, f"``{model.path}``", f"``{model.name}``",
                            f"{model.voltage} V, {model.temperature} C", f"``{model.sha256[:16]}``"])
    write_table(lines, ["corner", "model", "library", "nominal", "SHA-256 (first 16 digits)"], corner_rows)

    group_rows = []
    input_rows = []
    output_rows = []
    untimed = []
    for name, pattern, direction, timed in GROUPS:
        ports = sorted(members[name], key=port_sort_key)
        group_rows.append([name, direction, str(len(ports)), ports_text(ports)])
        if name == "clocks":
            continue
        if direction == "input":
            setup = extreme(models, ports, {"setup_rising"}, max)
            hold = extreme(models, ports, {"hold_rising"}, max)
            clocks = sorted(set(setup) | set(hold))
            if not clocks:
                untimed.append(name)
                continue
            for clock in clocks:
                row = [name, f"``{clock}``"]
                for corner, _ in models:
                    row.append(cell(setup.get(clock, {}).get(corner)))
                    row.append(cell(hold.get(clock, {}).get(corner)))
                input_rows.append(row)
        else:
            largest = extreme(models, ports, set(DELAY_TYPES), max)
            unloaded = extreme(models, ports, set(DELAY_TYPES), max, "unloaded")
            smallest = extreme(models, ports, set(DELAY_TYPES), min)
            if not largest:
                untimed.append(name)
                continue
            for clock in sorted(largest):
                row = [name, f"``{clock}``"]
                for corner, _ in models:
                    row.append(cell(largest[clock].get(corner)))
                    row.append(cell(unloaded.get(clock, {}).get(corner)))
                    row.append(cell(smallest[clock].get(corner)))
                output_rows.append(row)

    lines.append("Interface groups, by prefix and direction:")
    lines.append("")
    write_table(lines, ["group", "direction", "ports", "names"], group_rows)
    lines.append(f"Inputs: largest setup and hold constraint ({unit}) against the related clock")
    lines.append("")
    write_table(lines, ["group", "clock", "setup, slow", "hold, slow", "setup, fast", "hold, fast"], input_rows)
    lines.append(f"Outputs: clock-to-output delay ({unit}) from the related clock")
    lines.append("")
    write_table(lines, ["group", "clock", "largest, slow", "largest unloaded, slow", "smallest, slow",
                        "largest, fast", "largest unloaded, fast", "smallest, fast"], output_rows)

    clock_rows = []
    for port in sorted(members["clocks"], key=port_sort_key):
        row = [f"``{port}``"]
        timed_clock = False
        for corner, model in models:
            arcs = model.ports[port]["arcs"]
            shortest = [min(arc["values"]) for arc in arcs if arc["type"] == "min_clock_tree_path"]
            longest = [max(arc["values"]) for arc in arcs if arc["type"] == "max_clock_tree_path"]
            period = [max(arc["values"]) for arc in arcs if arc["type"] == "minimum_period"]
            timed_clock = timed_clock or bool(arcs)
            row.append(f"{number(min(shortest))} to {number(max(longest))}" if shortest and longest else "none")
            row.append(number(max(period)) if period else "none")
        if timed_clock:
            clock_rows.append(row)
        else:
            untimed.append(f"``{port}``")
    lines.append(f"Clock pins: clock tree path from the pin to the registers, shortest to longest over the "
                 f"table, and minimum period ({unit})")
    lines.append("")
    write_table(lines, ["clock", "tree path, slow", "minimum period, slow", "tree path, fast",
                        "minimum period, fast"], clock_rows)
    lines.append("Setup and hold say \"none in the model\" where the constraints cut that check (hold of the "
                 "register port and reset inputs). No arcs in either model, which are extracted in functional "
                 "mode: " + ", ".join(untimed) + ".")
    lines.append("")

    text = "\n".join(lines)
    directory = os.path.dirname(options.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(options.out + ".tmp", "w", newline="\n") as handle:
        handle.write(text)
    os.replace(options.out + ".tmp", options.out)
    print(f"PASS model-figures: {options.out} from {slow.path} and {fast.path}: {len(input_rows)} input rows, "
          f"{len(output_rows)} output rows, {len(clock_rows)} clocks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # anything the checks above did not foresee still ends in a FAIL line
        print(f"FAIL model-figures: {type(error).__name__}: {error}")
        sys.exit(1)
