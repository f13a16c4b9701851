#!/usr/bin/env python3
"""Picture of a functional ECO: the die, the macros and the start's cells in grey, the patch's logic in red and
its new registers in yellow, drawn from the final DEF and the ECO's list of changes."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print("FAIL eco picture: " + text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give each master's size")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

    added = set()
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])
    if not added:
        fail("no added cell in %s" % args.changes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("risle_ll")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "patch", "register"], 1)}
    units = 1000
    in_components = False
    counts = {"patch": 0, "register": 0}
    for line in open(args.def_file):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.strip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail("no size for %s" % master)
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            scale = 1000.0 / units
            x0, y0 = int(int(x) * scale), int(int(y) * scale)
            box = db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000))
            if master.startswith("fake"):
                kind = "macro"
            elif name in added:
                kind = "register" if master.startswith("SDF") else "patch"
                counts[kind] += 1
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
    if not counts["patch"] or not counts["register"]:
        fail("the DEF holds %d patch cells and %d new registers" % (counts["patch"], counts["register"]))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("risle_ll")
    styles = {"die": ("#808080", 1, False), "macro": ("#9acd32", 0, True), "cell": ("#404040", 0, True),
              "patch": ("#ff3030", 0, True), "register": ("#ffff00", 0, True)}
    for number, name in enumerate(["die", "macro", "cell", "patch", "register"], 1):
        color, width, filled = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * layout.top_cell().bbox().height() / layout.top_cell().bbox().width())
    view.save_image(args.out, args.width, height)
    print("PASS eco picture: %s, %d patch cells and %d new registers drawn" % (args.out, counts["patch"], counts["register"]))


if __name__ == "__main__":
    main()
