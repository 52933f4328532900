import gzip
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ("LVT", "RVT", "SLVT")


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for family, date in FAMILIES.items():
            stem = os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{date}.lib")
            path = stem if os.path.exists(stem) else stem + ".gz"
            if not os.path.exists(path):
                raise FileNotFoundError(f"Liberty file {stem}[.gz] is missing")
            files.append(path)
    return files


def cell_table():
    """Pin directions and output functions of every kit cell, from Liberty."""
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                if found := re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line):
                    cell = cells.setdefault(found[1], {"inputs": [], "outputs": [], "function": {}})
                    pin = None
                elif cell is not None and (found := re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)):
                    pin = found[1]
                elif pin and (found := re.match(r"\s*direction\s*:\s*\"?(\w+)", line)):
                    if found[1] in ("input", "output"):
                        cell[found[1] + "s"].append(pin)
                elif pin and (found := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                    cell["function"][pin] = re.sub(r"[\s()]", "", found[1])
    return cells


def kind(cells, master):
    """buffer, inverter, or None for any other cell."""
    cell = cells.get(master)
    if not cell or cell["inputs"] != ["A"] or cell["outputs"] != ["Y"]:
        return None
    return {"A": "buffer", "!A": "inverter", "A'": "inverter"}.get(cell["function"].get("Y"))


# Yosys reads no function from the integrated clock gate, so its model is written here: the
# enable is latched while the clock is low, with SE forcing it open.
CLOCK_GATE = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def masters_in(paths):
    masters = set()
    for path in paths:
        with open(path) as stream:
            masters |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", stream.read(), re.M))
    return masters


def write_models(folder, used_masters=()):
    """Verilog models of the kit's cells, clock gates and cells without pins; returns the file."""
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {target}"], check=True)
    with open(target) as stream:
        defined = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    with open(target, "a") as stream:
        gates = {f"ICGx1_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")}
        for name in sorted(gates | {master for master in used_masters if master.startswith("ICG")}):
            stream.write(CLOCK_GATE.format(name=name))
        for master in sorted(used_masters):
            if master not in defined and re.match(r"(TAPCELL|FILLER|DECAP)", master):
                stream.write(f"module {master} ();\nendmodule\n")
    return target
