#!/usr/bin/env python3
import argparse
import collections
import re

parser = argparse.ArgumentParser(description="routed wire length of a DEF's signal nets per layer group and bin")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--origin", nargs=2, type=int, required=True, help="core's lower left corner in DEF units")
parser.add_argument("--bin", type=int, required=True, help="bin size in DEF units")
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layers = set(args.layers)
origin_x, origin_y = args.origin
length = collections.Counter()
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
segments = 0
in_nets = False
units = None

# ROUTES
# A routed statement lists a layer and a path of points, where * repeats a coordinate. A via name or a
# RECT or VIRTUAL shape ends the path.
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "NETS":
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        if not in_nets:
            continue
        found = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*)", line)
        if not found or found.group(1) not in layers:
            continue
        path = re.split(r"\b(?:RECT|VIRTUAL|MASK)\b", found.group(2))[0]
        previous = None
        for x_text, y_text in point.findall(path):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None and (x, y) != previous:
                if x != previous[0] and y != previous[1]:
                    raise SystemExit(f"wire_map: diagonal segment in: {line.strip()}")
                low_x, high_x = sorted((previous[0], x))
                low_y, high_y = sorted((previous[1], y))
                position = low_x if low_y == high_y else low_y
                end = high_x if low_y == high_y else high_y
                while position < end:
                    if low_y == high_y:
                        i = (position - origin_x) // args.bin
                        j = (low_y - origin_y) // args.bin
                        step = min(end, origin_x + (i + 1) * args.bin) - position
                    else:
                        i = (low_x - origin_x) // args.bin
                        j = (position - origin_y) // args.bin
                        step = min(end, origin_y + (j + 1) * args.bin) - position
                    length[i, j] += step
                    position += step
                segments += 1
            previous = (x, y)

if units is None or segments == 0:
    raise SystemExit(f"wire_map: no routed segment on {' '.join(args.layers)} in {args.def_file}")

with open(args.out, "w") as out:
    for (i, j), value in sorted(length.items()):
        out.write(f"{i} {j} {value / units:.1f}\n")
print(f"wire_map: {segments} segments on {' '.join(args.layers)} in {len(length)} bins")
