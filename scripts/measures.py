import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

import partition_drop

SLVT_LIMIT_PCT = 28.0
HOLD_AREA_LIMIT_PCT = 10.0       # must stay under
TOTAL_IR_LIMIT_PCT = 2.5         # per rail, the top and the worst partition together
MACRO_BUDGET_MW = {"cme_lane": 4.0, "cme_flow": 3.0}
PARTITIONS = ("cme_lane", "cme_flow")
CORNERS = ("SS", "FF")
OUTLINE_RATIO = (2.15, 2.25)     # the top, about 2.2:1


class Failure(Exception):
    pass


def read_json(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        return json.load(stream)


def rail_drops(signoff_dir, design):
    """{rail: drop in percent of the supply}, from the items of signoff's ir check."""
    report = read_json(os.path.join(signoff_dir, design, "report.json"))
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise Failure(f"{design} ir item {item['name']} cannot be read: {item.get('text')}")
        drops[item["name"][5:]] = float(value[1])
    if not drops:
        raise Failure(f"{design} report.json has no ir drop items")
    return drops


def area_goal(design):
    with open(os.path.join("signoff", f"{design}.limits.toml"), "rb") as stream:
        goals = [goal for goal in tomllib.load(stream).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise Failure(f"signoff/{design}.limits.toml has no single die_area_um2 goal with a max")
    return float(goals[0]["max"])


def level_limit(design):
    with open(os.path.join("signoff", f"{design}.limits.toml"), "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


def macro_powers(signoff_dir, design):
    path = os.path.join(signoff_dir, design, "power", "instances.tsv")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= rows[0].keys():
        raise Failure(f"{path} has no instance, cell and total_w columns")
    try:
        return {row["instance"]: 1e3 * float(row["total_w"]) for row in rows if row["cell"] == "fakeram_256x128"}
    except ValueError as error:
        raise Failure(f"{path}: {error}")


def database_figures(design, database, signoff_dir, work, run_name=None):
    """Runs the database session once a corner, side by side; returns the MEASURE lines' fields.
    run_name is the sign-off run whose parasitics are read (the design's own by default)."""
    run_name = run_name or design
    os.makedirs(work, exist_ok=True)
    sessions = {}
    for corner in CORNERS:
        environment = dict(os.environ, DESIGN=design, MEASURE_CORNER=corner, MEASURE_DB=database,
                           MEASURE_SPEF=os.path.join(signoff_dir, run_name, "parasitics", f"{corner}.spef"))
        log = open(os.path.join(work, f"{run_name}.{corner}.log"), "w")
        sessions[corner] = (subprocess.Popen(["openroad", "-no_init", "-exit", "scripts/measures.tcl"],
                                             env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    figures = {}
    for corner, (process, log) in sessions.items():
        process.wait()
        log.close()
        with open(log.name) as stream:
            text = stream.read()
        if errors := re.findall(r"^(?:ERROR|\[ERROR).*$", text, re.M):
            raise Failure(f"{corner}: {errors[0]}")
        if process.returncode != 0:
            raise Failure(f"the {corner} session failed; see {log.name}")
        for line in re.findall(r"^MEASURE (.*)$", text, re.M):
            fields = line.split()
            if fields[0] == "clock":
                figures[tuple(fields[:3])] = fields[3:]
            else:
                figures[fields[0]] = fields[1:]
    for key in ("cells", "slvt", "hold_buffers", "buffers", "die", "placeable"):
        if key not in figures:
            raise Failure(f"the database session gave no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/checks/measures")
    # The B stepping's database lies in build/NAME/b/ and its sign-off run is NAME_b; its limits
    # here are the A stepping's.
    parser.add_argument("--stepping", choices=("a", "b"), default="a")
    arguments = parser.parse_args()
    design = arguments.design
    stepping_dir = ("b",) if arguments.stepping == "b" else ()
    run_suffix = "_b" if arguments.stepping == "b" else ""
    run_name = design + run_suffix
    rows, problems = [], []

    def row(name, value, limit, verdict):
        rows.append((name, value, limit, verdict))
        if verdict == "FAIL":
            problems.append(name)

    try:
        database = os.path.join(arguments.build, design, *stepping_dir, "final", f"{design}.odb")
        if not os.path.exists(database):
            raise Failure(f"{database} is missing")
        figures = database_figures(design, database, arguments.signoff, arguments.work, run_name)
        cells, cell_area = int(figures["cells"][0]), float(figures["cells"][1])
        placeable = float(figures["placeable"][0])
        if cells == 0 or placeable <= 0:
            raise Failure(f"no cells ({cells}) or no placeable area ({placeable})")
        width, height = (float(value) for value in figures["die"])
        goal = area_goal(design)
        row("outline", f"{width:.3f} x {height:.3f} um, {width * height:.0f} um2, {width / height:.3f}:1",
            f"<= {goal:.0f} um2", "PASS" if width * height <= goal else "FAIL")
        if design == "cme_top":
            ratio = width / height
            row("outline ratio", f"{ratio:.3f}:1", f"{OUTLINE_RATIO[0]:g} to {OUTLINE_RATIO[1]:g}",
                "PASS" if OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1] else "FAIL")
        buffers = int(figures["buffers"][0])
        row("cells", f"{cells} ({buffers} buffers, {cells - buffers} without them)", "-", "-")
        row("utilization of placeable area", f"{100 * cell_area / placeable:.1f}% ({cell_area:.0f} of {placeable:.0f} um2)", "-", "-")
        slvt = 100 * int(figures["slvt"][0]) / cells
        row("SLVT share of cells", f"{slvt:.1f}% ({figures['slvt'][0]} of {cells})", f"<= {SLVT_LIMIT_PCT:g}%",
            "PASS" if slvt <= SLVT_LIMIT_PCT else "FAIL")
        hold = 100 * float(figures["hold_buffers"][1]) / cell_area
        row("hold buffer area", f"{hold:.2f}% ({figures['hold_buffers'][0]} buffers, {float(figures['hold_buffers'][1]):.1f} um2)",
            f"< {HOLD_AREA_LIMIT_PCT:g}%", "PASS" if hold < HOLD_AREA_LIMIT_PCT else "FAIL")
        clocks = sorted(key for key in figures if isinstance(key, tuple))
        if not clocks:
            raise Failure("no clock latency was measured")
        for _, corner, clock in clocks:
            least, most, skew = figures[("clock", corner, clock)]
            row(f"clock {clock} at {corner}", f"insertion {least} to {most} ps, skew {skew} ps", "-", "-")

        # MACRO POWER
        if design in MACRO_BUDGET_MW:
            budget = MACRO_BUDGET_MW[design]
            powers = macro_powers(arguments.signoff, run_name)
            if len(powers) != 4:
                raise Failure(f"power/instances.tsv lists {len(powers)} SRAMs, not 4")
            for instance, milliwatts in sorted(powers.items()):
                row(f"power of {instance}", f"{milliwatts:.3f} mW", f"<= {budget:g} mW", "PASS" if milliwatts <= budget else "FAIL")

        # IR DROP
        # Each level's own share is judged by signoff; the sum of the top's and the worst
        # partition's drop is judged here.
        drops = rail_drops(arguments.signoff, run_name)
        for rail, drop in sorted(drops.items()):
            row(f"IR drop {rail}", f"{drop:.3f}%", f"<= {level_limit(design):g}% (signoff)", "-")
        if design == "cme_top":
            # Signoff's figure for the top is a partition's own feed node, where the solver puts
            # the partition's whole current into its supply stripes at one column. The top's drop
            # is judged here at the top's vias beside that column and at its own cells.
            partitions = {name: rail_drops(arguments.signoff, name + run_suffix) for name in PARTITIONS}
            ir_dir = os.path.join(arguments.signoff, run_name, "ir")
            top_def = os.path.join(arguments.build, design, *stepping_dir, "final", f"{design}.def")
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            for rail, drop in sorted(drops.items()):
                inner = [partition[rail] for partition in partitions.values() if rail in partition]
                if len(inner) != len(PARTITIONS):
                    raise Failure(f"a partition's report has no drop for {rail}")
                try:
                    fed = partition_drop.rail_drops(ir_dir, top_def, arguments.build, platform, rail, rail == "VSS")
                except partition_drop.Failure as error:
                    raise Failure(str(error))
                own = fed.pop("top cells")
                worst_instance = max(fed, key=lambda name: fed[name][1])
                at_vias = max(own, fed[worst_instance][1])
                row(f"IR drop {rail}, top at the partitions' vias", f"{at_vias:.3f}% ({worst_instance} "
                    f"{fed[worst_instance][1]:.3f}%, own cells {own:.3f}%)", f"<= {level_limit(design):g}%",
                    "PASS" if at_vias <= level_limit(design) else "FAIL")
                total = at_vias + max(inner)
                row(f"IR drop {rail}, top and worst partition", f"{at_vias:.3f}% + {max(inner):.3f}% = {total:.3f}%",
                    f"<= {TOTAL_IR_LIMIT_PCT:g}%", "PASS" if total <= TOTAL_IR_LIMIT_PCT else "FAIL")
    except Exception as error:
        problems.append(f"cannot measure: {error}")
        rows.append(("error", str(error), "-", "FAIL"))

    width = max(len(name) for name, *_ in rows)
    for name, value, limit, verdict in rows:
        print(f"  {name:<{width}}  {value:<48}  {limit:<20}  {verdict}")
    if problems:
        print(f"FAIL measures-{run_name}: {', '.join(problems)}")
        return 1
    print(f"PASS measures-{run_name}: {sum(1 for entry in rows if entry[3] == 'PASS')} limits met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
