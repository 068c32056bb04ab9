# ----------------------------------------------------------------------------
# wired_windows.py : DRC windows that hold the block's own wiring
# ----------------------------------------------------------------------------
"""Usage: wired_windows.py DEF OUT LEF...

Writes one line for each window of the deck's grid (scripts/drc_windows.py):
column, row, the number of wire and via shapes of signal nets and of special
nets in it, the share of it that macros cover, and the layers of those shapes. Signal and
special nets count, on M1 to M7 and V1 to V6. A macro's own shapes do not,
since the deck takes the SRAM as a black box.
"""

import math
import re
import sys

from drc_windows import grid

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)")


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Default wire widths, fixed vias and macro sizes, in um."""
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if "TYPE ROUTING" in body and found:
                widths[name] = float(found.group(1))
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    shapes.append((layer, [float(value) for value in rect.split()]))
            vias[name] = shapes
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if "CLASS BLOCK" in body and size:
                macros[name] = (float(size.group(1)), float(size.group(2)))
    return widths, vias, macros


def generated_via(text, units):
    """Shapes of a via that the DEF gives by a via rule, in um."""
    def numbers(key, count):
        found = re.search(key + r"((?:\s+-?\d+){%d})" % count, text)
        return [int(value) / units for value in found.group(1).split()] if found else None

    cut_width, cut_height = numbers(r"\+ CUTSIZE", 2)
    space_x, space_y = numbers(r"\+ CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers(r"\+ ENCLOSURE", 4)
    rows, columns = [int(value * units) for value in (numbers(r"\+ ROWCOL", 2) or [1 / units, 1 / units])]
    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    return [(bottom, [-half_width - bottom_x, -half_height - bottom_y, half_width + bottom_x, half_height + bottom_y]),
            (cut, [-half_width, -half_height, half_width, half_height]),
            (top, [-half_width - top_x, -half_height - top_y, half_width + top_x, half_height + top_y])]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def section(text, name):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def entries(body):
    return [entry for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def routing_shapes(entry, special, widths, rules, vias, units):
    """Boxes of a net's wires and vias, as (layer, x1, y1, x2, y2) in um."""
    if not re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", entry):
        return []
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    layer_widths = dict(widths, **rules.get(rule.group(1), {})) if rule else widths
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)[1]
    routing = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|NONDEFAULTRULE)\b", routing)[0]
    boxes = []
    for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b", routing):
        statement = re.sub(r"\+ (?:SHAPE|MASK|STYLE)\s+\S+|\bMASK \d+|\bTAPERRULE \S+|\bTAPER\b|;", " ", statement)
        words = re.findall(r"\([^()]*\)|\S+", statement)
        if not words:
            continue
        layer = words.pop(0)
        width = int(words.pop(0)) / units if special else layer_widths.get(layer, 0.0)
        previous = None
        after_via = False
        while words:
            word = words.pop(0)
            if word.startswith("("):
                values = word.strip("() ").split()
                x = previous[0] if values[0] == "*" else int(values[0]) / units
                y = previous[1] if values[1] == "*" else int(values[1]) / units
                if after_via:
                    raise SystemExit(f"wired_windows: FAIL a wire after a via in one statement is not read: "
                                     f"{statement.strip()[:120]}")
                if previous is not None:
                    extension = int(values[2]) / units if len(values) > 2 else width / 2
                    along_x = previous[1] == y
                    boxes.append((layer,
                                  min(previous[0], x) - (extension if along_x else width / 2),
                                  min(previous[1], y) - (width / 2 if along_x else extension),
                                  max(previous[0], x) + (extension if along_x else width / 2),
                                  max(previous[1], y) + (width / 2 if along_x else extension)))
                previous = (x, y)
            elif word == "RECT":
                offsets = [int(value) / units for value in words.pop(0).strip("() ").split()]
                boxes.append((layer, previous[0] + offsets[0], previous[1] + offsets[1],
                              previous[0] + offsets[2], previous[1] + offsets[3]))
            elif word == "VIRTUAL":
                values = words.pop(0).strip("() ").split()
                previous = (previous[0] if values[0] == "*" else int(values[0]) / units,
                            previous[1] if values[1] == "*" else int(values[1]) / units)
            elif word in vias and previous is not None:
                for via_layer, (x1, y1, x2, y2) in vias[word]:
                    boxes.append((via_layer, previous[0] + x1, previous[1] + y1,
                                  previous[0] + x2, previous[1] + y2))
                after_via = True
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and after_via:
                continue
            else:
                raise SystemExit(f"wired_windows: FAIL unread word {word} in: {statement.strip()[:120]}")
    return boxes


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    widths, vias, macro_sizes = read_lefs(lef_paths)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    columns, rows = grid(die[2] - die[0], die[3] - die[1])
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    # Vias and rules of the DEF
    for entry in entries(section(text, "VIAS")):
        name = entry.split()[0]
        if "+ VIARULE" in entry:
            vias[name] = generated_via(entry, units)
        else:
            vias[name] = [(layer, [int(value) / units for value in box])
                          for layer, *box in re.findall(
                              r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not vias[name]:
            raise SystemExit(f"wired_windows: FAIL via {name} has no shapes")
    rules = {}
    for entry in entries(section(text, "NONDEFAULTRULES")):
        rules[entry.split()[0]] = {layer: int(value) / units for layer, value in
                                   re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}

    # Shapes of the block's nets, counted in each window they reach
    count = {}
    special_count = {}
    layers = {}
    nets = 0
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        counter = special_count if special else count
        for entry in entries(section(text, name)):
            nets += 1
            for layer, x1, y1, x2, y2 in routing_shapes(entry, special, widths, rules, vias, units):
                if layer not in LAYERS:
                    continue
                if x2 <= die[0] or x1 >= die[2] or y2 <= die[1] or y1 >= die[3]:
                    raise SystemExit(f"wired_windows: FAIL a {layer} shape at ({x1:.3f}, {y1:.3f}) "
                                     "lies off the die")
                first_column = max(0, math.floor((x1 - die[0]) / width))
                last_column = min(columns, math.ceil((x2 - die[0]) / width))
                first_row = max(0, math.floor((y1 - die[1]) / height))
                last_row = min(rows, math.ceil((y2 - die[1]) / height))
                for column in range(first_column, last_column):
                    for row in range(first_row, last_row):
                        counter[(column, row)] = counter.get((column, row), 0) + 1
                        layers.setdefault((column, row), set()).add(layer)
    if not nets:
        raise SystemExit(f"wired_windows: FAIL {def_path} holds no nets")

    # Macro cover of each window
    cover = {}
    macros = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"),
            re.M):
        if master not in macro_sizes:
            continue
        macros += 1
        size_x, size_y = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (int(x) / units, int(y) / units, int(x) / units + size_x, int(y) / units + size_y)
        for column in range(columns):
            for row in range(rows):
                left, bottom = die[0] + column * width, die[1] + row * height
                overlap = (max(0.0, min(box[2], left + width) - max(box[0], left)) *
                           max(0.0, min(box[3], bottom + height) - max(box[1], bottom)))
                if overlap > 0:
                    cover[(column, row)] = cover.get((column, row), 0.0) + overlap / (width * height)

    # One line a window
    with open(out_path, "w") as handle:
        for column in range(columns):
            for row in range(rows):
                window = (column, row)
                held = " ".join(layer for layer in LAYERS if layer in layers.get(window, ()))
                handle.write(f"{column} {row} {count.get(window, 0)} {special_count.get(window, 0)} "
                             f"{min(1.0, cover.get(window, 0.0)):.3f} {held or '-'}\n")
    wired = set(count) | set(special_count)
    macro_only = {window for window in cover if window not in wired}
    print(f"wired_windows: {def_path}: {nets} nets, {macros} macros, {columns} x {rows} windows")
    print(f"wired_windows: {len(wired)} windows hold the block's wiring, {len(macro_only)} only a macro, "
          f"{columns * rows - len(wired) - len(macro_only)} neither, {out_path}")


if __name__ == "__main__":
    main()
