#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_arc_shift.py : timing model with one delay arc moved
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def shift_values(line, shift):
    def moved(match):
        numbers = [float(text) + shift for text in match.group(1).split(",")]
        return '"' + ",".join("%.2f" % number for number in numbers) + '"'
    return re.sub(r'"([-0-9.,e+]+)"', moved, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("pin", help="output pin of the arc")
    parser.add_argument("related", help="related pin of the arc")
    parser.add_argument("shift", type=float, help="ps added to every cell_rise and cell_fall value")
    args = parser.parse_args()

    pin_head = 'pin("%s")' % args.pin
    in_pin = False
    in_arc = False
    in_table = False
    moved = 0
    with open(args.liberty) as source, open(args.output, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("pin("):
                in_pin = text.startswith(pin_head)
                in_arc = False
            elif in_pin and text.startswith("timing()"):
                in_arc = False
            elif in_pin and text == 'related_pin : "%s";' % args.related:
                in_arc = True
            elif in_arc and re.match(r"cell_(rise|fall)\(", text):
                in_table = True
            elif in_table and text.startswith("}"):
                in_table = False
                moved += 1
            elif in_table:
                line = shift_values(line, args.shift)
            target.write(line)

    if moved == 0:
        sys.exit("liberty_arc_shift: no arc from %s to %s" % (args.related, args.pin))
    print("liberty_arc_shift: %s to %s, %d tables moved by %+.1f ps"
          % (args.related, args.pin, moved, args.shift))


if __name__ == "__main__":
    main()
