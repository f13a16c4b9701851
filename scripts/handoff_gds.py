#!/usr/bin/env python3
"""Hand-off GDS: the final GDS with every SRAM cell filled from the kit's LEF abstract"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal, InvalidOperation

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL klayout.db cannot be imported by {sys.executable}: {error}")
    sys.exit(1)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop():
    print(f"FAIL no hand-off GDS written, {len(failures)} faults")
    sys.exit(1)


# Layer map and purposes of the KLayout technology

def read_layer_map(path):
    try:
        lefdef = ElementTree.parse(path).getroot().find("reader-options/lefdef")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: cannot read the technology: {error}")
        return None, None
    if lefdef is None or lefdef.findtext("layer-map") is None:
        fail(f"{path}: no LEF/DEF layer map")
        return None, None

    text = lefdef.findtext("layer-map").strip()
    match = re.fullmatch(r"layer_map\((.*)\)", text, re.S)
    if not match:
        fail(f"{path}: layer map not understood: {text[:60]}")
        return None, None
    layers = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        parts = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parts:
            fail(f"{path}: layer map entry not understood: '{entry}'")
            continue
        layers[parts.group(1)] = (int(parts.group(2)), int(parts.group(3)))

    # The map has no obstruction purpose, so obstructions go on the drawing layer like routing
    suffixes = {
        "pin": lefdef.findtext("pins-suffix") or "",
        "label": lefdef.findtext("labels-suffix") or "",
        "obstruction": lefdef.findtext("routing-suffix") or "",
    }
    return layers, suffixes


# Technology LEF: layer names and database units

def read_tech_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: cannot read the technology LEF: {error}")
        return None, None
    names = set(re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M))
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not names or not units:
        fail(f"{path}: no layers or no database units")
        return None, None
    return names, int(units.group(1))


# Macro LEF

class Macro:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.size = None
        self.pins = []
        self.obstructions = []


class LefReader:
    SKIPPED_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
    SKIPPED_MACRO = {"CLASS", "SYMMETRY", "PROPERTY", "SITE", "SOURCE", "EEQ", "LEQ"}
    SKIPPED_PIN = {"DIRECTION", "USE", "SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                   "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.tokens.extend((token, number) for token in line.split())
        self.position = 0
        self.macros = []

    def next(self):
        if self.position >= len(self.tokens):
            raise ValueError("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        token, line = self.next()
        if token != name:
            raise ValueError(f"line {line}: END {token} closes {name}")

    def read(self):
        while self.position < len(self.tokens):
            keyword, line = self.next()
            if keyword == "MACRO":
                self.read_macro(self.next()[0])
            elif keyword == "PROPERTYDEFINITIONS":
                while self.next()[0] != "END":
                    pass
                self.expect_end("PROPERTYDEFINITIONS")
            elif keyword == "END":
                self.expect_end("LIBRARY")
            elif keyword in self.SKIPPED_TOP:
                self.statement()
            else:
                raise ValueError(f"line {line}: unparsed statement {keyword}")
        return self.macros

    def read_macro(self, name):
        macro = Macro(name, self.path)
        while True:
            keyword, line = self.next()
            if keyword == "END":
                self.expect_end(name)
                self.macros.append(macro)
                return
            if keyword == "PIN":
                self.read_pin(macro, self.next()[0])
            elif keyword == "OBS":
                macro.obstructions.extend(self.read_geometry())
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ValueError(f"line {line}: SIZE not understood")
                macro.size = (number(words[0], line), number(words[2], line))
            elif keyword in ("ORIGIN", "FOREIGN"):
                # Shapes are drawn as given, so an offset would move them off the placed outline
                words = self.statement()
                offset = words[1:3] if keyword == "FOREIGN" else words
                if any(number(word, line) != 0 for word in offset) or len(words) > 3:
                    raise ValueError(f"line {line}: {keyword} {' '.join(words)} is not handled, only a zero offset")
            elif keyword in self.SKIPPED_MACRO:
                self.statement()
            else:
                raise ValueError(f"line {line}: unparsed statement {keyword} in macro {name}")

    def read_pin(self, macro, name):
        while True:
            keyword, line = self.next()
            if keyword == "END":
                self.expect_end(name)
                return
            if keyword == "PORT":
                macro.pins.append((name, self.read_geometry()))
            elif keyword in self.SKIPPED_PIN or keyword.startswith("ANTENNA"):
                self.statement()
            else:
                raise ValueError(f"line {line}: unparsed statement {keyword} in pin {name}")

    def read_geometry(self):
        shapes = []
        layer = None
        while True:
            keyword, line = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "CLASS":
                pass
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ValueError(f"line {line}: {keyword} before any LAYER")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [number(word, line) for word in words]
                if len(values) % 2 or (keyword == "RECT" and len(values) != 4) or len(values) < 4:
                    raise ValueError(f"line {line}: {keyword} with {len(values)} coordinates")
                shapes.append((layer, keyword, values, line))
            else:
                raise ValueError(f"line {line}: unparsed statement {keyword} in a port or obstruction")


def number(word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise ValueError(f"line {line}: '{word}' is not a number") from None


def to_dbu(value, units_per_micron, where):
    scaled = value * units_per_micron
    if scaled != scaled.to_integral_value():
        fail(f"{where}: {value} is off the {1 / Decimal(units_per_micron)} um database grid")
    return int(scaled)


# Filling a macro cell

def fill_cell(layout, cell, macro, layers, suffixes, tech_layers, units_per_micron):
    def layer_index(lef_layer, purpose, where):
        if lef_layer not in tech_layers:
            fail(f"{where}: layer {lef_layer} is not in the technology LEF")
            return None
        name = lef_layer + suffixes[purpose]
        if name not in layers:
            fail(f"{where}: LEF layer {lef_layer} has no GDS layer for its {purpose}s ({name} is not in the layer map)")
            return None
        return layout.layer(db.LayerInfo(*layers[name], name))

    def shape(kind, values, where):
        points = [db.Point(to_dbu(x, units_per_micron, where), to_dbu(y, units_per_micron, where))
                  for x, y in zip(values[0::2], values[1::2])]
        if kind == "RECT":
            return db.Box(points[0], points[1])
        return db.Polygon(points)

    # The label sits on the port's last shape, where KLayout's own LEF reader puts it
    count = 0
    for pin, port in macro.pins:
        label = None
        for lef_layer, kind, values, line in port:
            where = f"{macro.path}:{line} pin {pin}"
            pin_layer = layer_index(lef_layer, "pin", where)
            if pin_layer is None:
                continue
            geometry = shape(kind, values, where)
            cell.shapes(pin_layer).insert(geometry)
            count += 1
            label = (lef_layer, geometry.bbox().center(), where)
        if label:
            label_layer = layer_index(label[0], "label", label[2])
            if label_layer is not None:
                cell.shapes(label_layer).insert(db.Text(pin, db.Trans(label[1])))

    for lef_layer, kind, values, line in macro.obstructions:
        where = f"{macro.path}:{line} obstruction"
        obstruction_layer = layer_index(lef_layer, "obstruction", where)
        if obstruction_layer is not None:
            cell.shapes(obstruction_layer).insert(shape(kind, values, where))
            count += 1

    if "BOUNDARY" in layers:
        width, height = (to_dbu(value, units_per_micron, f"{macro.path} SIZE") for value in macro.size)
        cell.shapes(layout.layer(db.LayerInfo(*layers["BOUNDARY"], "BOUNDARY"))).insert(db.Box(0, 0, width, height))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_gds")
    parser.add_argument("macro_lefs", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    layers, suffixes = read_layer_map(args.technology)
    tech_layers, lef_units = read_tech_lef(args.tech_lef)

    macros = []
    for path in args.macro_lefs:
        if not os.path.isfile(path):
            fail(f"{path}: no such macro LEF")
            continue
        try:
            found = LefReader(path).read()
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
            continue
        if not found:
            fail(f"{path}: no MACRO")
        for macro in found:
            if macro.size is None:
                fail(f"{path}: macro {macro.name} has no SIZE")
            elif not any(port for _, port in macro.pins) and not macro.obstructions:
                fail(f"{path}: macro {macro.name} has no shapes")
            else:
                macros.append(macro)

    layout = db.Layout()
    try:
        layout.read(args.final_gds)
    except RuntimeError as error:
        fail(f"{args.final_gds}: cannot read: {error}")
    else:
        if not layout.cells():
            fail(f"{args.final_gds}: no cells")
    if layers is None or tech_layers is None or not layout.cells():
        stop()

    units_per_micron = round(1 / layout.dbu)
    if abs(units_per_micron * layout.dbu - 1) > 1e-9 or units_per_micron % lef_units:
        fail(f"{args.final_gds}: database unit {layout.dbu} um does not hold the LEF grid of 1/{lef_units} um")
        stop()
    if not layout.has_cell(args.top):
        fail(f"{args.final_gds}: no top cell {args.top}")
        stop()
    top = layout.cell(args.top)
    placed = {layout.cell(index).name for index in top.called_cells()}

    # Macro cells
    for macro in macros:
        if not layout.has_cell(macro.name):
            fail(f"{args.final_gds}: macro cell {macro.name} is missing")
            continue
        cell = layout.cell(macro.name)
        if not cell.is_empty() or cell.child_cells():
            fail(f"{args.final_gds}: macro cell {macro.name} already has shapes or instances")
            continue
        if macro.name not in placed:
            fail(f"{args.final_gds}: macro cell {macro.name} is not placed under {args.top}")
            continue
        count = fill_cell(layout, cell, macro, layers, suffixes, tech_layers, units_per_micron)
        print(f"{macro.name}: {count} pin and obstruction shapes from {macro.path}, bbox {cell.dbbox()} um")

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        fail(f"cells left empty under {args.top}: {' '.join(empty)}")
    if failures:
        stop()

    # Zero timestamps, so that the same inputs give the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    partial = args.out + ".partial"
    layout.write(partial, options)
    os.replace(partial, args.out)
    print(f"PASS {args.out}: {len(macros)} macro cells filled")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL hand-off GDS script stopped: {error!r}")
        raise
