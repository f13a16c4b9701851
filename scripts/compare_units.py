#!/usr/bin/env python3
"""Unit by unit comparison of two flat netlists whose units keep their borders, with names aside"""

import argparse
import collections
import os
import re
import sys
import time

GLUE = "glue"

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|"
                   r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|.)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
GENERATED_NAME = re.compile(r"_\d+_\Z")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)\Z")
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0",
            "supply1", "parameter", "localparam", "defparam", "always", "initial", "specify", "generate"}


class NetlistError(Exception):
    def __init__(self, message, token=None):
        super().__init__(message)
        self.token = token


def plain_name(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token, 1):
        return token[1:]
    return token


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.names = []
        self.masters = []
        self.pins = []
        self.net_index = {}
        self.net_names = []
        self.parent = []
        self.vectors = {}
        self.scalars = set()
        self.implicit = set()
        with open(path, encoding="utf-8") as source:
            text = source.read()
        self.tokens = [token for token in TOKEN.findall(text) if token]
        self.tokens.append("")
        self.position = 0
        try:
            self.read_module(top)
        except NetlistError as error:
            index = error.token if error.token is not None else self.position
            raise NetlistError(f"{self.location(text, index)}: {error}") from None
        del self.tokens
        self.resolve()

    # Tokens

    def location(self, text, index):
        count = 0
        for match in TOKEN.finditer(text):
            if match.group(1):
                if count == index:
                    start = text.rfind("\n", 0, match.start()) + 1
                    end = text.find("\n", match.start())
                    line = text[start:end if end >= 0 else len(text)].strip()
                    return f"{self.path}:{text.count(chr(10), 0, match.start()) + 1}: '{line[:120]}'"
                count += 1
        return self.path

    def next(self):
        token = self.tokens[self.position]
        if not token:
            raise NetlistError("unexpected end of file")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"'{wanted}' expected, found '{token}'", self.position - 1)

    def name(self):
        token = self.next()
        if token.startswith("\\") or (SIMPLE_NAME.match(token) and token not in KEYWORDS):
            return plain_name(token)
        raise NetlistError(f"a name expected, found '{token}'", self.position - 1)

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise NetlistError(f"a number expected, found '{token}'", self.position - 1)
        return int(token)

    # Statements

    def read_module(self, top):
        self.expect("module")
        module = self.name()
        if module != top:
            raise NetlistError(f"module {module} where {top} was expected", self.position - 1)
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise NetlistError("port declarations in the module header are not read")
                self.name()
                if self.peek() != ")":
                    self.expect(",")
            self.next()
        self.expect(";")

        while True:
            start = self.position
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif token == "assign":
                self.read_assign()
            elif token in KEYWORDS:
                raise NetlistError(f"statement '{token}' is not read", start)
            else:
                self.position = start
                self.read_instance()
        if self.peek():
            raise NetlistError("text after endmodule; only a flat netlist with one module is read")

    def read_declaration(self):
        if self.peek() == "wire":
            self.next()
        width = None
        if self.peek() == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width is None:
                self.scalars.add(name)
            elif name in self.implicit:
                raise NetlistError(f"{name} is declared a vector after its use as a net", self.position - 1)
            else:
                self.vectors[name] = width
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"',' or ';' expected, found '{token}'", self.position - 1)

    def read_assign(self):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits", self.position - 1)
            for one, other in zip(left, right):
                self.join(one, other)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"',' or ';' expected, found '{token}'", self.position - 1)

    def read_instance(self):
        start = self.position
        master = self.name()
        if self.peek() == "#":
            raise NetlistError("instance parameters are not read", self.position)
        name = self.name()
        if name.startswith("\\"):
            name = name[1:]
        if self.peek() == "[":
            raise NetlistError("instance arrays are not read", self.position)
        self.expect("(")
        pins = []
        seen = set()
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    raise NetlistError("connections by position are not read", self.position)
                self.next()
                pin = self.name()
                if pin in seen:
                    raise NetlistError(f"pin {pin} connected twice", self.position - 1)
                seen.add(pin)
                self.expect("(")
                bits = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if len(bits) == 1:
                    pins.append((pin, bits[0]))
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins.append((f"{pin}[{index}]", bit))
                if self.peek() != ",":
                    break
                self.next()
        self.expect(")")
        if self.peek() != ";":
            raise NetlistError(f"';' expected after instance {name}", start)
        self.next()
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(pins)

    # Expressions, most significant bit first

    def net(self, key):
        number = self.net_index.get(key)
        if number is None:
            number = self.net_index[key] = len(self.net_names)
            self.net_names.append(key)
            self.parent.append(number)
        return number

    def expression(self):
        token = self.next()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.next()
                bits = self.concatenation()
                self.expect("}")
                return bits * count
            return self.concatenation()
        if token[0].isdigit() or token[0] == "'":
            return self.constant(token)
        self.position -= 1
        name = self.name()
        if self.peek() == "[":
            self.next()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.next()
                low = self.number()
            self.expect("]")
            if name not in self.vectors:
                raise NetlistError(f"bit select of {name}, which is not a declared vector", self.position - 1)
            msb, lsb = self.vectors[name]
            step = 1 if msb >= lsb else -1
            if (high - low) * step < 0 or not all(min(msb, lsb) <= index <= max(msb, lsb) for index in (high, low)):
                raise NetlistError(f"select [{high}:{low}] outside {name}[{msb}:{lsb}]", self.position - 1)
            return [self.net(f"{name} [{index}]") for index in range(high, low - step, -step)]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = 1 if msb >= lsb else -1
            return [self.net(f"{name} [{index}]") for index in range(msb, lsb - step, -step)]
        if name not in self.scalars:
            self.implicit.add(name)
        return [self.net(name)]

    def concatenation(self):
        bits = self.expression()
        while self.peek() == ",":
            self.next()
            bits.extend(self.expression())
        self.expect("}")
        return bits

    def constant(self, token):
        match = CONSTANT.match(token)
        if not match or not match.group(1):
            raise NetlistError(f"constant '{token}' is not read; only sized constants are", self.position - 1)
        width = int(match.group(1))
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            if not digits.isdigit():
                raise NetlistError(f"constant '{token}' is not read", self.position - 1)
            bits = bin(int(digits))[2:]
        else:
            size = DIGIT_BITS[base]
            bits = "".join(digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size)
                           for digit in digits)
        bits = bits.replace("?", "z")
        fill = bits[0] if bits[0] in "xz" else "0"
        bits = bits.rjust(width, fill)[-width:]
        return [self.net(f"1'b{bit}") for bit in bits]

    # Nets joined by assigns

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one == other:
            return
        constants = [net for net in (one, other) if self.net_names[net].startswith("1'b")]
        if len(constants) == 2:
            raise NetlistError(f"assign ties {self.net_names[one]} to {self.net_names[other]}", self.position - 1)
        if constants and constants[0] == other:
            one, other = other, one
        self.parent[other] = one

    def resolve(self):
        roots = [self.find(net) for net in range(len(self.parent))]
        self.pins = [[(pin, roots[net]) for pin, net in pins] for pins in self.pins]
        self.net_kind = ["const " + name[3:] if name.startswith("1'b") else "net" for name in self.net_names]


def group_cells(netlist, prefixes):
    groups = collections.defaultdict(list)
    local_names = []
    for cell, name in enumerate(netlist.names):
        unit = GLUE
        dot = name.find(".")
        if prefixes is None:
            if dot > 0:
                unit = name[:dot]
        else:
            while dot > 0:
                if name[:dot] in prefixes:
                    unit = name[:dot]
                dot = name.find(".", dot + 1)
        groups[unit].append(cell)
        local_names.append(name if unit == GLUE else name[len(unit) + 1:])
    return groups, local_names


# The graph of one unit holds only the unit's own pins, so a net that leaves the unit is known by where it
# attaches inside and never by its name. Note that two unit outputs swapped at the border therefore go unseen.
class UnitGraph:
    def __init__(self, sides, anchors):
        self.cell_key = []
        self.cell_nets = []
        self.cell_names = []
        self.net_key = []
        self.net_members = []
        self.cell_split = []
        self.net_split = []
        pin_codes = {}
        for netlist, cells, local_names in sides:
            local = {}
            for cell in cells:
                index = len(self.cell_key)
                pins = sorted(netlist.pins[cell])
                order = []
                for pin, net in pins:
                    position = local.get(net)
                    if position is None:
                        position = local[net] = len(self.net_key)
                        self.net_key.append(netlist.net_kind[net])
                        self.net_members.append([])
                    code = pin_codes.setdefault(pin, len(pin_codes))
                    self.net_members[position].append((code, index))
                    order.append(position)
                self.cell_nets.append(order)
                name = local_names[cell]
                anchor = name if anchors and not GENERATED_NAME.search(name.rsplit(".", 1)[-1]) else None
                self.cell_key.append((netlist.masters[cell], tuple(pin for pin, _ in pins), anchor))
                self.cell_names.append(name)
            self.cell_split.append(len(self.cell_key))
            self.net_split.append(len(self.net_key))
        self.pin_count = max(len(pin_codes), 1)


def multisets(colours, split):
    return collections.Counter(colours[:split]), collections.Counter(colours[split:])


def agree(colours, split):
    golden, candidate = multisets(colours, split)
    return golden == candidate


# Weisfeiler-Lehman colour refinement of both netlists' cells and nets together, up to the first round in which
# the two sides' colours differ or no class splits any more
def refine(graph):
    table = {}
    cells = [table.setdefault(key, len(table)) for key in graph.cell_key]
    table = {}
    nets = [table.setdefault(key, len(table)) for key in graph.net_key]
    cell_split = graph.cell_split[0]
    net_split = graph.net_split[0]
    pin_count = graph.pin_count
    classes = None
    rounds = 0
    while True:
        if not agree(cells, cell_split) or not agree(nets, net_split):
            return rounds, cells, nets, False
        count = len(set(cells)) + len(set(nets))
        if count == classes:
            return rounds, cells, nets, True
        classes = count

        table = {}
        nets = [table.setdefault((colour, *sorted([code + pin_count * cells[cell] for code, cell in members])),
                                 len(table))
                for colour, members in zip(nets, graph.net_members)]
        table = {}
        cells = [table.setdefault((colour, *[nets[net] for net in order]), len(table))
                 for colour, order in zip(cells, graph.cell_nets)]
        rounds += 1


def compare(golden, candidate, golden_cells, candidate_cells, golden_names, candidate_names, anchors):
    graph = UnitGraph([(golden, golden_cells, golden_names), (candidate, candidate_cells, candidate_names)],
                      anchors)
    rounds, cells, nets, same = refine(graph)
    result = {"rounds": rounds, "same": same, "hint": ""}
    if same:
        return result

    golden_masters = collections.Counter(golden.masters[cell] for cell in golden_cells)
    candidate_masters = collections.Counter(candidate.masters[cell] for cell in candidate_cells)
    changes = sorted(((abs(golden_masters[master] - candidate_masters[master]), master)
                      for master in set(golden_masters) | set(candidate_masters)
                      if golden_masters[master] != candidate_masters[master]), key=lambda item: (-item[0], item[1]))
    masters = [f"{master} {golden_masters[master]}/{candidate_masters[master]}" for _, master in changes]

    # Examples are taken from the classes with cells to spare. A cell whose namesake on the other side has
    # another colour is named first, because synthesis mostly keeps the names of cells it did not change.
    split = graph.cell_split[0]
    sides = (range(split), range(split, len(cells)))
    counts = multisets(cells, split)
    lonely = [sum((counts[side] - counts[1 - side]).values()) for side in (0, 1)]
    examples = []
    for side in (1, 0):
        spare = [index for index in sides[side] if counts[side][cells[index]] > counts[1 - side][cells[index]]]
        namesakes = {graph.cell_names[index]: cells[index] for index in sides[1 - side]}
        spare.sort(key=lambda index: namesakes.get(graph.cell_names[index]) == cells[index])
        examples = [graph.cell_names[index] for index in spare[:min(3, lonely[side])]]
        if examples:
            break

    hint = []
    if masters:
        more = f" and {len(masters) - 4} more" if len(masters) > 4 else ""
        hint.append("masters " + ", ".join(masters[:4]) + more)
    if any(lonely):
        hint.append(f"{lonely[0]} and {lonely[1]} cells without partner at round {rounds}"
                    + (f" (such as {', '.join(examples)})" if examples else ""))
    else:
        counts = multisets(nets, graph.net_split[0])
        hint.append(f"{sum((counts[0] - counts[1]).values())} and {sum((counts[1] - counts[0]).values())} nets "
                    f"without partner at round {rounds}")
    result["hint"] = "; ".join(hint)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--same", default="",
                        help="units expected identical, separated by commas; 'all' for every unit and the glue")
    parser.add_argument("--units", help="unit prefixes separated by commas, instead of those found in the names")
    parser.add_argument("--top", default="risle_ll")
    parser.add_argument("--no-anchors", action="store_true", help="leave RTL instance names out of the colours")
    parser.add_argument("--report", help="file for the table of every unit")
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    start = time.time()
    netlists = []
    for path in (args.golden, args.candidate):
        try:
            netlists.append(Netlist(path, args.top))
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL units-compare: cannot read {path}: {error}")
            return 2
        except NetlistError as error:
            print(f"FAIL units-compare: {error}")
            return 2
    golden, candidate = netlists
    read_time = time.time() - start

    prefixes = set(filter(None, args.units.split(","))) if args.units else None
    golden_groups, golden_names = group_cells(golden, prefixes)
    candidate_groups, candidate_names = group_cells(candidate, prefixes)
    units = sorted(set(golden_groups) | set(candidate_groups), key=lambda unit: (unit == GLUE, unit))

    same = list(dict.fromkeys(unit for unit in args.same.split(",") if unit))
    if "all" in same:
        same = units
    for unit in same:
        if unit not in units:
            units.append(unit)

    rows = []
    lines = []
    failed = []
    for unit in same + [unit for unit in units if unit not in same]:
        expected = unit in same
        golden_cells = golden_groups.get(unit, [])
        candidate_cells = candidate_groups.get(unit, [])
        counts = f"{len(golden_cells)} and {len(candidate_cells)} cells"
        if len(candidate_cells) == 1:
            counts = counts[:-1]
        rounds = ""
        if not golden_cells or not candidate_cells:
            where = "either netlist" if not golden_cells and not candidate_cells else \
                "the golden netlist" if not golden_cells else "the candidate netlist"
            result, hint = "missing", f"not in {where}"
            text = f"{hint} ({counts})"
        else:
            comparison = compare(golden, candidate, golden_cells, candidate_cells, golden_names,
                                 candidate_names, not args.no_anchors)
            rounds = str(comparison["rounds"])
            if comparison["same"]:
                result, hint = "identical", ""
                text = f"identical, {len(golden_cells)} cell" + ("s" if len(golden_cells) > 1 else "")
            else:
                result, hint = "different", comparison["hint"]
                text = f"{counts} differ: {hint}"
        if expected and result != "identical":
            failed.append(unit)
        state = "INFO" if not expected else "PASS" if result == "identical" else "FAIL"
        lines.append(f"{state} {unit}: {text}")
        rows.append((unit, str(len(golden_cells)), str(len(candidate_cells)),
                     "identical" if expected else "-", result, rounds, hint))

    if failed:
        summary = f"FAIL units-compare: units expected identical that differ: {' '.join(failed)}"
    elif not same:
        summary = "INFO units-compare: no unit is expected identical, so none was checked"
    else:
        summary = f"PASS units-compare: {len(same)} unit{'s' if len(same) > 1 else ''} identical as expected"
    for line in lines + [summary]:
        print(line)

    if args.report:
        headings = ("unit", "golden", "candidate", "expected", "result", "rounds", "hint")
        widths = [max(len(row[column]) for row in rows + [headings]) for column in range(6)]
        with open(args.report, "w") as report:
            report.write(f"Golden:    {args.golden} ({len(golden.names)} cells)\n")
            report.write(f"Candidate: {args.candidate} ({len(candidate.names)} cells)\n")
            report.write(f"RTL instance names as anchors: {'no' if args.no_anchors else 'yes'}\n")
            report.write("Counts in the hints are golden/candidate.\n")
            report.write(f"Time: {read_time:.1f} s to read, {time.time() - start - read_time:.1f} s to compare\n\n")
            for row in [headings] + rows:
                report.write("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[6] + "\n")
            report.write("\n" + summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
