#!/usr/bin/env python3
"""Split a partition's supply pin shapes for the spread drop check.

Usage: ir_spread_lef.py IN.lef OUT.lef SEGMENT_UM

Each rectangle of the VDD and VSS pins is cut along its length into pieces
of at most SEGMENT_UM, and each piece becomes a port of its own. The drop
analysis puts a hardened block's current on one node of each port, so the
cut spreads the partition's current along its straps, as its cells draw it.
A SEGMENT_UM of 0 writes every rectangle as one port, uncut.

The script stops with an error on a LEF without a MACRO, without VDD or VSS
pin rectangles, or with a line of a supply pin that it does not read.
"""
import math
import re
import sys

SUPPLY_PINS = ("VDD", "VSS")


def split_rect(x1, y1, x2, y2, segment):
    """Cut a rectangle along its longer side into pieces of at most segment."""
    if segment <= 0:
        return [(x1, y1, x2, y2)]
    horizontal = (x2 - x1) >= (y2 - y1)
    length = (x2 - x1) if horizontal else (y2 - y1)
    count = max(1, math.ceil(length / segment - 1e-9))
    step = length / count
    pieces = []
    for index in range(count):
        start = round((x1 if horizontal else y1) + index * step, 3)
        end = round((x1 if horizontal else y1) + (index + 1) * step, 3)
        if index == count - 1:
            end = x2 if horizontal else y2
        pieces.append((start, y1, end, y2) if horizontal else (x1, start, x2, end))
    return pieces


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, segment = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(source).read().splitlines()
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit(f"ir_spread_lef: {source} holds no MACRO")
    out = []
    counts = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*PIN (\S+)\s*$", line)
        if not match or match.group(1) not in SUPPLY_PINS:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        # Read the pin up to its END, keeping its header and gathering the
        # rectangles of each layer
        header = [line]
        rects = []
        layer = None
        index += 1
        while not re.match(rf"^\s*END {name}\s*$", lines[index]):
            text = lines[index].strip()
            if text.startswith(("DIRECTION", "USE", "SHAPE")):
                header.append(lines[index])
            elif text in ("PORT", "END"):
                pass
            elif text.startswith("LAYER"):
                layer = text.split()[1]
            elif text.startswith("RECT"):
                numbers = [float(value) for value in text.replace(";", "").split()[1:]]
                if len(numbers) != 4 or layer is None:
                    sys.exit(f"ir_spread_lef: unread rectangle in pin {name}: {text}")
                rects.append((layer, *numbers))
            else:
                sys.exit(f"ir_spread_lef: unread line in pin {name}: {text}")
            index += 1
        if not rects:
            sys.exit(f"ir_spread_lef: pin {name} has no rectangle")
        out.extend(header)
        pieces = 0
        for layer, x1, y1, x2, y2 in rects:
            for piece in split_rect(x1, y1, x2, y2, segment):
                out.append("    PORT")
                out.append(f"      LAYER {layer} ;")
                out.append("        RECT  %.3f %.3f %.3f %.3f ;" % piece)
                out.append("    END")
                pieces += 1
        out.append(lines[index])
        counts[name] = (len(rects), pieces)
        index += 1
    for name in SUPPLY_PINS:
        if name not in counts:
            sys.exit(f"ir_spread_lef: {source} has no pin {name}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for name, (rects, pieces) in counts.items():
        print(f"ir_spread_lef: {name}: {rects} rectangles written as {pieces} ports of at most {segment} um")


if __name__ == "__main__":
    main()
