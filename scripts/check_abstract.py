#!/usr/bin/env python3
"""Every routed wire of a partition lies where its abstract blocks the top's router."""
import argparse
import re
import sys


def read_obstructions(lef_path, design):
    text = open(lef_path).read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not macro:
        raise SystemExit(f"FAIL abstract: no MACRO {design} in {lef_path}")
    body = macro.group(1)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obs:
        raise SystemExit(f"FAIL abstract: {lef_path} has no OBS section")
    rects = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            rects.setdefault(layer, [])
        elif words[0] == "RECT" and layer:
            rects[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            raise SystemExit(f"FAIL abstract: unparsed OBS line: {line.strip()}")
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin_layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                pin_layer = words[1]
            elif words[:1] == ["RECT"] and pin_layer:
                pins.append((pin_layer, tuple(float(value) for value in words[1:5])))
    return rects, pins


def route_points(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL abstract: {def_path} has no NETS section")
    for net in text[start:end].split(";"):
        name = re.search(r"-\s+(\S+)", net)
        if not name:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*?)(?=\bNEW\b|$)", net, re.S):
            layer = segment.group(1)
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                yield name.group(1), layer, x / units, y / units
    return


def inside(rects, x, y, tolerance=1e-3):
    return any(x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance
               for x0, y0, x1, y1 in rects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    obstructions, pins = read_obstructions(args.lef, args.design)
    outside = {}
    points = 0
    for net, layer, x, y in route_points(args.def_path):
        points += 1
        if inside(obstructions.get(layer, []), x, y):
            continue
        if inside([rect for pin_layer, rect in pins if pin_layer == layer], x, y):
            continue
        outside.setdefault(layer, []).append((net, x, y))
    if points == 0:
        print(f"FAIL abstract {args.design}: no routed wire in {args.def_path}")
        return 1
    if outside:
        for layer, found in sorted(outside.items()):
            net, x, y = found[0]
            print(f"FAIL abstract {args.design}: {len(found)} wire points on {layer} outside the blocked area, "
                  f"first {net} at ({x:.3f}, {y:.3f})")
        return 1
    print(f"PASS abstract {args.design}: {points} wire points, all inside the abstract's blocked area or a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
