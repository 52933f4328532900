import argparse
import csv
import glob
import os
import re
import sys

PARTITIONS = ("cme_lane", "cme_flow")


class Failure(Exception):
    pass


def sheet_resistance(platform, layer):
    """Ohms a square: the platform's wire resistance a micron times the layer's minimum width."""
    with open(os.path.join(platform, "setRC.tcl")) as stream:
        rc = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+)", stream.read())
    tech = glob.glob(os.path.join(platform, "lef", "*tech*.lef"))
    if not rc or len(tech) != 1:
        raise Failure(f"no wire resistance or no single technology LEF for {layer} under {platform}")
    with open(tech[0]) as stream:
        width = re.search(rf"^LAYER {layer}\s*$.*?^\s*WIDTH ([0-9.]+) ;", stream.read(), re.M | re.S)
    if not width:
        raise Failure(f"no width for {layer} in {tech[0]}")
    return float(rc[1]) * 1e3 * float(width[1])


def nominal_volts(platform):
    libs = glob.glob(os.path.join(platform, "lib", "NLDM", "*SEQ_RVT_TT*.lib*"))
    if not libs:
        raise Failure(f"no typical Liberty under {platform}")
    with open(libs[0]) as stream:
        volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", stream.read())
    if not volts:
        raise Failure(f"{libs[0]} has no nom_voltage")
    return float(volts[1])


def supply_stripes(lef_path):
    """{net: (layer, stripe width)} of a partition's supply pins on their highest layer."""
    with open(lef_path) as stream:
        text = stream.read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    stripes = {}
    for net, body in re.findall(r"PIN (\S+)\s+DIRECTION INOUT ;\s+USE (?:POWER|GROUND) ;(.*?)END \1", text, re.S):
        layers = re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", body)
        if not layers:
            raise Failure(f"{lef_path}: supply pin {net} has no shapes")
        layer, rects = layers[-1]
        widths = {round(min(float(x2) - float(x1), float(y2) - float(y1)), 4)
                  for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects)}
        if len(widths) != 1:
            raise Failure(f"{lef_path}: {net} stripes on {layer} are not of one width: {sorted(widths)}")
        stripes[net] = (layer, widths.pop())
    if not size or not stripes:
        raise Failure(f"{lef_path} has no size or no supply pins")
    return (float(size[1]), float(size[2])), stripes


def placed_partitions(def_path):
    """{instance: (master, x0, y0)} in microns."""
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (" + "|".join(PARTITIONS) + r") \+ FIXED \( (-?\d+) (-?\d+) \)",
                                         text, re.M):
        found[name] = (master, int(x) / int(units[1]), int(y) / int(units[1]))
    if not units or not found:
        raise Failure(f"{def_path} places no partition")
    return found


def read_voltages(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or not {"Instance", "X location", "Y location", "Voltage"} <= rows[0].keys():
        raise Failure(f"{path} has no instance, location and voltage columns")
    return rows


def read_segments(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    segments = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise Failure(f"{path} has no segment table")
        for line in reader:
            if len(line) != 7:
                raise Failure(f"{path}: cannot read {line}")
            segments.append((line[0], float(line[1]), float(line[2]), line[3], float(line[4]), float(line[5]),
                             float(line[6])))
    return segments


def rail_drops(ir_dir, def_path, build, platform, rail, ground):
    """The drop of the top's own cells and, for each partition, at the top's vias nearest to the
    node where the solver feeds the partition's current into its supply stripes."""
    volts = nominal_volts(platform)
    rest = 0.0 if ground else volts
    placed = placed_partitions(def_path)
    rows = read_voltages(os.path.join(ir_dir, f"{rail}.voltage.csv"))
    segments = read_segments(os.path.join(ir_dir, f"{rail}.current.csv"))

    cells = [abs(float(row["Voltage"]) - rest) for row in rows if row["Instance"] not in placed]
    if not cells:
        raise Failure(f"{rail}.voltage.csv lists no cell of the top")
    results = {"top cells": 100 * max(cells) / volts}

    for instance, (master, x0, y0) in sorted(placed.items()):
        (width, height), stripes = supply_stripes(os.path.join(build, master, f"{master}.lef"))
        if rail not in stripes:
            raise Failure(f"{master} has no supply pin {rail}")
        layer, stripe_width = stripes[rail]
        ohms = sheet_resistance(platform, layer) / stripe_width
        nodes = [row for row in rows if row["Instance"] == instance]
        if len(nodes) != 1:
            raise Failure(f"{rail}.voltage.csv has {len(nodes)} nodes for {instance}")
        node_x, node_volts = float(nodes[0]["X location"]), float(nodes[0]["Voltage"])
        ends = []
        for layer_a, xa, ya, layer_b, xb, yb, amps in segments:
            if layer_a != layer or layer_b != layer or ya != yb or not y0 <= ya <= y0 + height:
                continue
            if abs(xa - node_x) < 5e-4 or abs(xb - node_x) < 5e-4:
                # Current flows from the via into the node on a supply and out of it on ground.
                step = amps * ohms * abs(xb - xa)
                ends.append(node_volts - step if ground else node_volts + step)
        if not ends:
            raise Failure(f"no {layer} segment leaves the {rail} node of {instance} at x {node_x}")
        results[instance] = (100 * abs(node_volts - rest) / volts, 100 * max(abs(end - rest) for end in ends) / volts,
                             len(ends))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/cme_top/ir")
    parser.add_argument("--def", dest="def_path", default="build/cme_top/final/cme_top.def")
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--limit", type=float, default=1.75)
    arguments = parser.parse_args()
    worst = 0.0
    try:
        for rail, ground in (("VDD", False), ("VSS", True)):
            results = rail_drops(arguments.ir, arguments.def_path, arguments.build, arguments.platform, rail, ground)
            for name, figures in results.items():
                if name == "top cells":
                    print(f"  {rail} top cells: {figures:.3f}%")
                    worst = max(worst, figures)
                    continue
                at_node, at_vias, count = figures
                print(f"  {rail} {name}: {at_node:.3f}% at its feed node, {at_vias:.3f}% at the {count} nearest vias")
                worst = max(worst, at_vias)
    except Failure as error:
        print(f"FAIL partition-drop: {error}")
        return 1
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"{verdict} partition-drop: worst {worst:.3f}% against {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
