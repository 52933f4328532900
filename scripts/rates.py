"""Decoded bytes a cycle with short segments, from the RTL at LANE_CONTEXTS 8 and 2.

Builds the bench (tb/cme_tb.sv) with Verilator once for each setting, LANE_CONTEXTS set in a copy
of cme_pkg in the work folder, runs its rates test over a grid of flow counts and segment lengths,
on a fresh engine and once every cache slot has held a flow, and writes one row a run. A run that
does not build, does not end with BENCH PASS or prints no RATE line fails the whole measurement.

    python3 scripts/rates.py --work build/rates --out runs/short_segments.csv \
        --table runs/short_segments_table.rst -j 8

--settings, --flows, --lengths and --seeds narrow the grid (comma lists).
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import cell_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SETTINGS = (8, 2)
FLOWS = (4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 64)
LENGTHS = (8, 10, 12, 13, 14, 15, 16, 20, 24, 32, 48, 64)
SEEDS = (1, 2, 3)
RATE = re.compile(r"^RATE flows (\d+) bytes (\d+) fill (\d+) lane_contexts (\d+): ([0-9.]+) decoded bytes a cycle$")
FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
         "--exe", "--top-module", "cme_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique"]


def build(work, contexts, threads):
    folder = os.path.join(work, f"lc{contexts}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    sources = []
    for path in design["files"]:
        if os.path.basename(path) == "cme_pkg.sv":
            with open(os.path.join(ROOT, path)) as stream:
                text = stream.read()
            text, count = re.subn(r"localparam int LANE_CONTEXTS = \d+;", f"localparam int LANE_CONTEXTS = {contexts};",
                                  text)
            if count != 1:
                raise RuntimeError("cme_pkg.sv: no single LANE_CONTEXTS line to set")
            path = os.path.join(folder, "cme_pkg.sv")
            with open(path, "w") as stream:
                stream.write(text)
            sources.append(path)
        else:
            sources.append(os.path.join(ROOT, path))
    gate = os.path.join(folder, "clock_gate.v")
    with open(gate, "w") as stream:
        stream.write(cell_models.CLOCK_GATE.format(name="ICGx1_ASAP7_75t_R"))
    sources = [os.path.join(ROOT, "sim/fakeram_256x128.v"), gate] + sources + \
        [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    command = ["verilator"] + FLAGS + ["--Mdir", os.path.join(folder, "obj"), "-j", str(threads),
                                       "-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "tb")] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command + ["--build"], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RuntimeError(f"LANE_CONTEXTS {contexts}: Verilator build failed, see {folder}/build.log")
    return os.path.join(folder, "obj", "bench")


def run(binary, contexts, flows, length, fill, seed, work):
    name = f"lc{contexts}_f{flows}_b{length}_fill{fill}_s{seed}"
    log = os.path.join(work, "logs", name + ".log")
    with open(log, "w") as stream:
        done = subprocess.run([binary, f"+verilator+seed+{seed}", "+test=rates", f"+flows={flows}",
                               f"+bytes={length}", f"+fill={fill}", f"+seed={seed}"],
                              stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as stream:
        lines = stream.read().splitlines()
    rates = [RATE.match(line) for line in lines]
    rates = [match for match in rates if match]
    passed = "BENCH PASS" in lines
    if done.returncode != 0 or not passed or len(rates) != 1:
        return name, None, f"{name}: rc {done.returncode}, {'BENCH PASS' if passed else 'no BENCH PASS'}, " \
                           f"{len(rates)} RATE lines ({log})"
    got = rates[0].groups()
    if (int(got[0]), int(got[1]), int(got[2]), int(got[3])) != (flows, length, fill, contexts):
        return name, None, f"{name}: the RATE line names another run: {rates[0].group(0)}"
    return name, (contexts, flows, length, fill, seed, got[4]), None


def numbers(text):
    return tuple(int(value) for value in text.split(","))


def write_table(path, rows, settings, flow_counts, lengths, seeds):
    """The lowest rate over the seeds, one table for each setting and start."""
    lowest, spread = {}, set()
    for contexts, flows, length, fill, seed, value in rows:
        key = (contexts, fill, flows, length)
        if key in lowest and abs(lowest[key] - float(value)) > 0.0005:
            spread.add(key)
        lowest[key] = min(lowest.get(key, 9.0), float(value))
    with open(path, "w") as stream:
        stream.write(".. generated by scripts/rates.py from runs/short_segments.csv; do not edit\n\n")
        stream.write("Decoded bytes a cycle with short segments\n")
        stream.write("=========================================\n\n")
        stream.write("Body segments of the length in the first row, the flows of the first column served in turn,\n"
                     "the west pins never idle, every flow with a way-0 index of its own; decoded bytes a cycle\n"
                     "(CNT_BYTES) over 3,000 cycles after 1,500, the lowest over seeds "
                     + ", ".join(str(seed) for seed in seeds) + ".\n"
                     "A star marks a cell whose seeds differ by more than 0.0005.\n")
        for contexts in settings:
            for fill in (0, 1):
                start = "once every cache slot has held a flow" if fill else "on a fresh engine"
                stream.write(f"\n``LANE_CONTEXTS`` {contexts}, {start}:\n\n")
                stream.write(".. list-table::\n   :header-rows: 1\n\n")
                stream.write("   * - flows\n" + "".join(f"     - {length} B\n" for length in lengths))
                for flows in flow_counts:
                    stream.write(f"   * - {flows}\n")
                    for length in lengths:
                        key = (contexts, fill, flows, length)
                        cell = f"{lowest[key]:.2f}{'*' if key in spread else ''}" if key in lowest else "not run"
                        stream.write(f"     - {cell}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default="build/rates")
    parser.add_argument("--out", default="runs/short_segments.csv")
    parser.add_argument("--table", default="runs/short_segments_table.rst")
    parser.add_argument("--settings", type=numbers, default=SETTINGS)
    parser.add_argument("--flows", type=numbers, default=FLOWS)
    parser.add_argument("--lengths", type=numbers, default=LENGTHS)
    parser.add_argument("--seeds", type=numbers, default=SEEDS)
    parser.add_argument("-j", type=int, default=8)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    binaries = {contexts: build(work, contexts, arguments.j) for contexts in arguments.settings}
    jobs = [(contexts, flows, length, fill, seed) for contexts in arguments.settings for fill in (0, 1)
            for flows in arguments.flows for length in arguments.lengths for seed in arguments.seeds]
    rows, problems = [], []
    with concurrent.futures.ThreadPoolExecutor(arguments.j) as pool:
        futures = [pool.submit(run, binaries[job[0]], *job, work) for job in jobs]
        for future in futures:
            _, row, problem = future.result()
            if problem:
                problems.append(problem)
            else:
                rows.append(row)
    with open(arguments.out, "w") as stream:
        stream.write("# generated by scripts/rates.py from the bench's rates test; do not edit\n")
        stream.write("lane_contexts,flows,bytes,fill,seed,decoded_bytes_per_cycle\n")
        for row in sorted(rows, key=lambda row: (-row[0], row[3], row[1], row[2], row[4])):
            stream.write(",".join(str(value) for value in row) + "\n")
    write_table(arguments.table, rows, arguments.settings, arguments.flows, arguments.lengths, arguments.seeds)
    for problem in problems:
        print("FAIL rates: " + problem)
    print(f"rates: {len(rows)} of {len(jobs)} runs measured, written to {arguments.out} and {arguments.table}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
