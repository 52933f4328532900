import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

LEVELS = ("cme_top", "cme_lane", "cme_flow")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")


def simulate(name, sources, work, timeout):
    """Runs the bench on one view; returns a problem or None, and a summary."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "four_state_tb"] + sources + [BENCH],
                              cwd=folder, capture_output=True, text=True)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()] or ["failed"]
        return f"{name}: iverilog: {errors[0]}", ""
    try:
        run = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: the simulation ran past {timeout} s", ""
    with open(os.path.join(folder, "bench.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    summary = re.search(r"^FOURSTATE checked (\d+) unknown (\d+) reads (\d+) timeouts (\d+)$", run.stdout, re.M)
    if not summary:
        return f"{name}: the simulation did not finish; see {folder}/bench.log", ""
    checked, unknown, reads, timeouts = map(int, summary.groups())
    text = f"{name} {checked} cycles, {reads} reads"
    for line in re.findall(r"^(?:UNKNOWN|TIMEOUT|READ) .*$", run.stdout, re.M)[:6]:
        print(f"  {name}: {line}")
    if unknown or timeouts or reads != 5 or checked < 800:
        return f"{name}: {unknown} cycles with an unknown control output, {timeouts} reads timed out", text
    return None, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="rtl,netlist")
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    problems, ran = [], []
    os.makedirs(work, exist_ok=True)
    try:
        memory = os.path.join(root, "sim/fakeram_256x128.v")
        for view in arguments.views.split(","):
            if view == "rtl":
                with open(os.path.join(root, "design.json")) as stream:
                    sources = [os.path.join(root, path) for path in json.load(stream)["files"]]
                gate = os.path.join(work, "clock_gate.v")
                with open(gate, "w") as stream:
                    stream.write(cell_models.CLOCK_GATE.format(name="ICGx1_ASAP7_75t_R"))
                sources += [memory, gate]
            elif view == "netlist":
                sources = [os.path.abspath(os.path.join(arguments.build, level, "final", f"{level}.v")) for level in LEVELS]
                if not [path for path in sources if not os.path.exists(path)]:
                    sources.append(cell_models.write_models(work, cell_models.masters_in(sources)))
                sources.append(memory)
            else:
                raise ValueError(f"unknown view {view}")
            if missing := [path for path in sources if not os.path.exists(path)]:
                problems.append(f"{view}: {missing[0]} is missing")
                continue
            problem, text = simulate(view, sources, work, arguments.timeout)
            if problem:
                problems.append(problem)
            if text:
                ran.append(text)
    except Exception as error:
        problems.append(str(error))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL four-state: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        return 1
    print(f"PASS four-state: no unknown control output after reset ({'; '.join(ran)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
