import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ("FF", "SS")           # FF first, where hold is tightest
SESSION_LIMIT_S = 900
PROBLEMS_SHOWN = 10
CHECKS = ("hold", "setup")
DIRECTIONS = ("inputs", "outputs")

LINE_FORMATS = {
    "SRAM": r"SRAM (\S+)",
    "UNCERTAINTY": r"UNCERTAINTY (setup|hold) (-?[0-9.]+)",
    "PINS": r"PINS (\S+) (inputs|outputs) (\d+) (\d+) (\d+)",
    "WORST": r"WORST (\S+) (inputs|outputs) (setup|hold) (\d+) (-?[0-9.]+|-) (\S+)",
    "UNTIMED": r"UNTIMED (\S+)",
    "UNANNOTATED": r"UNANNOTATED (\S+)",
    "DONE": r"DONE (\S+)",
}


class Failure(Exception):
    pass


def func_constraints(run_name):
    path = os.path.join("signoff", f"{run_name}.toml")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path, "rb") as stream:
        modes = [mode for mode in tomllib.load(stream).get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1 or not modes[0].get("sdc"):
        raise Failure(f"{path} has no single func mode with its SDC files")
    return modes[0]["sdc"]


def run_sessions(design, database, spef_dir, sdc_files, work, run_name):
    """Starts one session a corner side by side; returns {corner: log text}."""
    sessions = {}
    for corner in CORNERS:
        log_path = os.path.join(work, f"{run_name}.{corner}.log")
        environment = dict(os.environ, DESIGN=design, SRAM_CORNER=corner, SRAM_DB=database,
                           SRAM_SPEF=os.path.join(spef_dir, f"{corner}.spef"), SRAM_SDC=" ".join(sdc_files),
                           SRAM_REPORT=os.path.join(work, f"{run_name}.{corner}.rpt"))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = open(log_path, "w")
        process = subprocess.Popen(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/sram_paths.tcl"],
                                   env=environment, stdout=log, stderr=subprocess.STDOUT)
        sessions[corner] = (process, log)
    texts = {}
    problems = []
    for corner, (process, log) in sessions.items():
        try:
            process.wait(timeout=SESSION_LIMIT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"the {corner} session ran past {SESSION_LIMIT_S} s; see {log.name}")
        log.close()
        with open(log.name) as stream:
            texts[corner] = stream.read()
        if errors := re.findall(r"^(?:ERROR|\[ERROR|Error).*$", texts[corner], re.M):
            problems.append(f"{corner}: {errors[0]}")
        elif process.returncode != 0:
            problems.append(f"the {corner} session ended with code {process.returncode}; see {log.name}")
    if problems:
        raise Failure("; ".join(problems))
    return texts


def read_session(corner, text):
    """Returns the macros, uncertainties, pin counts and worst paths of one corner's log."""
    found = {"srams": [], "uncertainty": {}, "pins": {}, "worst": {}, "untimed": [], "unannotated": [], "done": False}
    for line in text.splitlines():
        tag = line.split(" ", 1)[0]
        if tag not in LINE_FORMATS:
            continue
        match = re.fullmatch(LINE_FORMATS[tag], line.rstrip())
        if not match:
            raise Failure(f"{corner}: unparsed line: {line}")
        fields = match.groups()
        if tag == "SRAM":
            found["srams"].append(fields[0])
        elif tag == "UNCERTAINTY":
            found["uncertainty"][fields[0]] = float(fields[1])
        elif tag == "PINS":
            found["pins"][fields[:2]] = tuple(int(value) for value in fields[2:])
        elif tag == "WORST":
            # A slack that rounds to zero keeps its sign, so that -0.0000 still fails.
            slack = None if fields[4] == "-" else float(fields[4])
            found["worst"][fields[:3]] = (int(fields[3]), slack, fields[5], fields[4].startswith("-"))
        elif tag == "UNTIMED":
            found["untimed"].append(fields[0])
        elif tag == "UNANNOTATED":
            found["unannotated"].append(fields[0])
        elif fields[0] == corner:
            found["done"] = True
    if not found["done"]:
        raise Failure(f"the {corner} session did not finish its report")
    if not found["srams"]:
        raise Failure(f"{corner}: no SRAM instance found")
    for check in CHECKS:
        if check not in found["uncertainty"]:
            raise Failure(f"{corner}: no {check} uncertainty was read")
    for sram in found["srams"]:
        for direction in DIRECTIONS:
            if (sram, direction) not in found["pins"]:
                raise Failure(f"{corner}: no pin count for {sram} {direction}")
            for check in CHECKS:
                if (sram, direction, check) not in found["worst"]:
                    raise Failure(f"{corner}: no {check} result for {sram} {direction}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/checks/sram_paths")
    parser.add_argument("--stepping", choices=("a", "b"), default="a")
    arguments = parser.parse_args()
    design = arguments.design
    stepping_dir = ("b",) if arguments.stepping == "b" else ()
    run_name = design + ("_b" if arguments.stepping == "b" else "")
    name = f"sram-paths-{run_name}"
    lines = []
    problems = []

    try:
        # INPUTS
        # The SPEF must come from this database, so its digest is compared with the one that the
        # sign-off run's report lists for its input. The run's own copy of the database is
        # written again and differs in its bytes.
        database = os.path.join(arguments.build, design, *stepping_dir, "final", f"{design}.odb")
        spef_dir = os.path.join(arguments.signoff, run_name, "parasitics")
        report = os.path.join(arguments.signoff, run_name, "report.json")
        sdc_files = func_constraints(run_name)
        for path in [database, report] + [os.path.join(spef_dir, f"{corner}.spef") for corner in CORNERS] + sdc_files:
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        listed = [digest for path, digest in inputs.items() if os.path.normpath(path) == os.path.normpath(database)]
        if len(listed) != 1:
            raise Failure(f"the report of the sign-off run {run_name} lists no input {database}")
        with open(database, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        if digest != listed[0]:
            raise Failure(f"{database} is not the database of the sign-off run {run_name}, whose parasitics would be read")
        os.makedirs(arguments.work, exist_ok=True)

        # SESSIONS
        texts = run_sessions(design, database, spef_dir, sdc_files, arguments.work, run_name)
        results = {corner: read_session(corner, texts[corner]) for corner in CORNERS}
        srams = results[CORNERS[0]]["srams"]
        for corner in CORNERS[1:]:
            if sorted(results[corner]["srams"]) != sorted(srams):
                raise Failure(f"the SRAM instances at {corner} differ from those at {CORNERS[0]}")

        # TABLE
        lines.append(f"SRAM interface paths of {design}, {arguments.stepping.upper()} stepping, func mode ({' '.join(sdc_files)})")
        lines.append("Slack in ps, net of the clock uncertainty: " + ", ".join(
            f"{corner} setup {results[corner]['uncertainty']['setup']:g} ps, hold {results[corner]['uncertainty']['hold']:g} ps"
            for corner in CORNERS) + ".")
        lines.append("Inputs are the paths that end at a macro's pins; outputs, those that start at its read data.")
        lines.append("The macro's Liberty is typical only, so its figures are estimates at both corners.")
        lines.append("")
        width = max(len(sram) for sram in srams)
        lines.append(f"{'instance':<{width}}  {'side':<7}  {'corner':<6}  {'check':<5}  {'endpoints':>9}  {'slack_ps':>9}  worst endpoint")
        for sram in sorted(srams):
            for direction in DIRECTIONS:
                for corner in CORNERS:
                    for check in CHECKS:
                        count, slack, endpoint, negative = results[corner]["worst"][(sram, direction, check)]
                        shown = "-" if slack is None else f"{slack:.2f}"
                        lines.append(f"{sram:<{width}}  {direction:<7}  {corner:<6}  {check:<5}  {count:>9}  {shown:>9}  {endpoint}")
                        if count == 0:
                            problems.append(f"{sram} {direction}: no {check} endpoint at {corner}")
                        elif negative:
                            problems.append(f"{sram} {direction}: {check} slack {slack:.2f} ps at {corner} at {endpoint}")
        lines.append("")
        lines.append("Pins with a timed path, of the macro's data inputs and read data (the rest tied or unloaded):")
        for sram in sorted(srams):
            counts = [results[CORNERS[0]]["pins"][(sram, direction)] for direction in DIRECTIONS]
            lines.append(f"{sram:<{width}}  inputs {counts[0][0]} of {counts[0][2]} ({counts[0][1]} tied), "
                         f"outputs {counts[1][0]} of {counts[1][2]} ({counts[1][1]} unloaded)")
        for corner in CORNERS:
            for pin in results[corner]["untimed"]:
                problems.append(f"{pin} has no timed path at {corner} and is neither tied nor unloaded")
            for pin in results[corner]["unannotated"]:
                problems.append(f"{pin} drives a loaded net that the {corner} SPEF does not annotate")
    except Failure as error:
        problems.insert(0, str(error))

    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        lines.extend(f"  {problem}" for problem in problems[1:PROBLEMS_SHOWN])
        if len(problems) > PROBLEMS_SHOWN:
            lines.append(f"  ... {len(problems) - PROBLEMS_SHOWN} more, see the session logs in {arguments.work}")
        lines.append(f"FAIL {name}: {problems[0]}{more}")
    else:
        worst = {check: min((result["worst"][key][1], corner) for corner, result in results.items()
                            for key in result["worst"] if key[2] == check)
                 for check in CHECKS}
        lines.append(f"PASS {name}: {len(srams)} SRAMs, every interface path met at {' and '.join(CORNERS)}, worst hold "
                     f"{worst['hold'][0]:.2f} ps at {worst['hold'][1]}, worst setup {worst['setup'][0]:.2f} ps at {worst['setup'][1]}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, f"{run_name}.txt"), "w") as stream:
        stream.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
