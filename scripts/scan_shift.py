import argparse
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

CHAINS = {"cme_lane": 4, "cme_flow": 4, "cme_top": 24}
PARTITIONS = {"u_lane0": "cme_lane", "u_lane1": "cme_lane", "u_lane2": "cme_lane", "u_lane3": "cme_lane", "u_flow": "cme_flow"}
CLOCKS = ("clk", "axi_clk")
RESETS = ("rst_n", "axi_rst_n")


class Failure(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|([()\[\]{},;.:=]))")


def tokenize(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens, position, end = [], 0, len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path} line {line}: cannot read '{text[position:position + 30].strip()}'")
        tokens.append(match.group(match.lastindex))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["'x"] * int(width)
    number = int(digits, base)
    return [f"'{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    tokens = tokenize(path)
    modules, index = {}, 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        token = tokens[index]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' near token {index} ('{token}'), in {' '.join(tokens[index - 8:index + 4])}")
        index += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = expression(module)
            while take() == ",":
                bits += expression(module)
            return bits
        if "'" in token:
            return constant_bits(token)
        if index < len(tokens) and tokens[index] == "[":
            take("[")
            high = int(take())
            if tokens[index] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while index < len(tokens):
        take("module")
        name = take()
        module = modules[name] = Module(name)
        while take() != ";":
            pass
        while (word := take()) != "endmodule":
            if word in ("input", "output", "inout", "wire"):
                width = None
                if tokens[index] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    width = (high, int(take()))
                    take("]")
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise Failure(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += zip(target, source)
            else:
                name = take()
                pins = {}
                take("(")
                while tokens[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if tokens[index] == ")" else expression(module)
                    take(")")
                    if tokens[index] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (word, pins)
    return modules


# CHAIN TRACING
class Level:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.driver = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", bit)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if pin in self.outputs(master):
                    for position, bit in enumerate(bits):
                        self.driver[bit] = ("pin", name, pin, position)

    def outputs(self, master):
        if master in self.cells:
            return self.cells[master]["outputs"]
        if master in self.partitions:
            partition = self.partitions[master].module
            return [name for name, direction in partition.directions.items() if direction == "output"]
        return []

    def pin_bit(self, instance, pin, position=None):
        master, pins = self.module.instances[instance]
        if pin not in pins:
            raise Failure(f"{instance} ({master}) has no connection on {pin}")
        bits = pins[pin]
        if position is None:
            if len(bits) != 1:
                raise Failure(f"{instance}/{pin} has {len(bits)} bits")
            return bits[0]
        return bits[position]

    def through_buffers(self, bit, parity=0):
        """Follows a net back through buffers, inverters and assigns to its real driver."""
        for _ in range(1000):
            driver = self.driver.get(bit)
            if driver is None:
                raise Failure(f"net {bit} has no driver")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "pin":
                master = self.module.instances[driver[1]][0]
                kind = cell_models.kind(self.cells, master)
                if kind:
                    parity ^= kind == "inverter"
                    bit = self.pin_bit(driver[1], "A")
                    continue
            return driver, bit, parity
        raise Failure(f"net {bit} lies on a loop of buffers")

    def clock_root(self, bit):
        for _ in range(100):
            driver, bit, _ = self.through_buffers(bit)
            if driver[0] == "port":
                return re.sub(r"\[.*", "", driver[1])
            if driver[0] != "pin":
                break
            master = self.module.instances[driver[1]][0]
            if not master.startswith("ICG"):
                return f"{driver[1]} ({master})"
            bit = self.pin_bit(driver[1], "CLK")
        return f"net {bit}"

    def trace(self, chain):
        """Flops of a chain in shift order, the chain's inversion, and the clock of each flop."""
        bit = f"scan_out[{chain}]"
        flops, parity, clocks = [], 0, set()
        for _ in range(100000):
            driver, bit, parity = self.through_buffers(bit, parity)
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    raise Failure(f"chain {chain} begins at port {driver[1]}")
                return flops[::-1], parity, clocks
            if driver[0] != "pin":
                raise Failure(f"chain {chain} is driven by {driver[0]} {bit}")
            _, instance, pin, position = driver
            master = self.module.instances[instance][0]
            cell = self.cells.get(master)
            if cell and "SI" in cell["inputs"]:
                flops.append(instance.lstrip("\\").replace("\\", ""))
                parity ^= pin == "QN"
                clocks.add(self.clock_root(self.pin_bit(instance, "CLK")))
                bit = self.pin_bit(instance, "SI")
            elif master in self.partitions:
                partition = self.partitions[master]
                width = partition.module.widths.get("scan_out")
                if pin != "scan_out" or width is None:
                    raise Failure(f"chain {chain} passes through {instance}/{pin}")
                inner = width[0] - position
                if chain >= 20 or instance != list(PARTITIONS)[chain // 4] or inner != chain % 4:
                    raise Failure(f"chain {chain} passes through {instance} chain {inner}")
                if inner not in partition.traced:
                    raise Failure(f"chain {chain} passes through {instance} chain {inner}, which is broken")
                inner_flops, inner_parity, _ = partition.traced[inner]
                flops += [f"{instance}/{flop}" for flop in inner_flops[::-1]]
                parity ^= inner_parity
                clocks.add(self.clock_root(self.pin_bit(instance, "clk")))
                bit = self.pin_bit(instance, "scan_in", position)
            else:
                raise Failure(f"chain {chain} passes through {instance} ({master}) pin {pin}")
        raise Failure(f"chain {chain} does not end")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.replace(",", " ").split()
            if not fields or fields[0].startswith("#") or (number == 1 and fields[0].lower() == "chain"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path} line {number}: cannot read '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    for chain, entries in chains.items():
        positions = [position for position, _ in entries]
        if positions != list(range(positions[0], positions[0] + len(positions))) or positions[0] not in (0, 1):
            raise Failure(f"{path}: positions of chain {chain} do not count up from 0 or 1")
        chains[chain] = [name for _, name in entries]
    return chains


# SHIFT SIMULATION
def bench(module, width, cycles):
    connections = []
    for name, direction in module.directions.items():
        value = {"scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}.get(name)
        if name in CLOCKS:
            value = "shift_clock"
        elif name in RESETS:
            value = "1'b1"
        elif value is None:
            value = "" if direction == "output" else "'0"
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    return f"""module scan_bench;
  reg shift_clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{2 * width - 1}:0] vectors [0:{cycles - 1}];
  integer cycle;
  integer chain;
  integer errors = 0;

  {module.name} dut (
{joined}
  );

  initial begin
    $readmemb("vectors.txt", vectors);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = vectors[cycle][{2 * width - 1}:{width}];
      #50;
      for (chain = 0; chain < {width}; chain = chain + 1)
        if (vectors[cycle][chain] !== 1'bx && scan_out[chain] !== vectors[cycle][chain]) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], vectors[cycle][chain]);
        end
      shift_clock = 1'b1;
      #50;
      shift_clock = 1'b0;
    end
    $display("DONE %0d", errors);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/scan")
    # The B stepping's netlists lie in build/NAME/b/final/; its chains are the A stepping's, which
    # the ECO may not change.
    parser.add_argument("--stepping", choices=("a", "b"), default="a")
    arguments = parser.parse_args()
    stepping_dir = ("b",) if arguments.stepping == "b" else ()
    label = arguments.design + ("_b" if arguments.stepping == "b" else "")
    design = arguments.design
    work = os.path.join(arguments.work, design + ("_b" if arguments.stepping == "b" else ""))
    problems = []
    try:
        cells = cell_models.cell_table()
        levels = {}
        for name in (["cme_lane", "cme_flow"] if design == "cme_top" else []) + [design]:
            netlist = os.path.join(arguments.build, name, *stepping_dir, "final", f"{name}.v")
            chains_file = os.path.join(arguments.build, name, "chains.txt")
            for path in (netlist, chains_file):
                if not os.path.exists(path):
                    raise Failure(f"{path} is missing")
            modules = read_netlist(netlist)
            if name not in modules:
                raise Failure(f"{netlist} has no module {name}")
            level = Level(modules[name], cells, dict(levels))
            level.netlist, level.listed, level.traced = netlist, read_chains(chains_file), {}
            width = level.module.widths.get("scan_out")
            if not width or abs(width[0] - width[1]) + 1 != CHAINS[name] or level.module.widths.get("scan_in") != width:
                raise Failure(f"{name} must have scan_in and scan_out of {CHAINS[name]} bits")
            for chain in range(CHAINS[name]):
                try:
                    flops, parity, clocks = level.trace(chain)
                except Failure as error:
                    problems.append(f"{name} {error}")
                    continue
                wanted = "axi_clk" if name == "cme_top" and chain == 23 else "clk"
                if clocks != {wanted}:
                    problems.append(f"{name} chain {chain} is clocked by {', '.join(sorted(clocks))}, not {wanted} alone")
                own = [flop for flop in flops if flop.split("/")[0] not in PARTITIONS] if name == "cme_top" else flops
                if name == "cme_top" and chain < 20 and own:
                    problems.append(f"{name} chain {chain} holds {len(own)} flops of the top, first {own[0]}")
                listed = level.listed.get(chain)
                if listed is None and (name != "cme_top" or chain >= 20):
                    problems.append(f"{name} chain {chain} is not in chains.txt")
                elif listed is not None and name == "cme_top" and chain < 20:
                    if len(listed) != len(flops):
                        problems.append(f"{name} chain {chain}: chains.txt lists {len(listed)} flops, the netlist has {len(flops)}")
                elif listed is not None and listed != own:
                    first = next((index for index, pair in enumerate(zip(listed, own)) if pair[0] != pair[1]), min(len(listed), len(own)))
                    problems.append(f"{name} chain {chain}: chains.txt ({len(listed)} flops) and the netlist ({len(own)}) differ at position {first}")
                level.traced[chain] = (flops, parity, clocks)
            chained = {flop for flops, _, _ in level.traced.values() for flop in flops}
            scan = {instance.lstrip("\\").replace("\\", "") for instance, (master, _) in level.module.instances.items()
                    if "SI" in cells.get(master, {}).get("inputs", [])}
            plain = [instance for instance, (master, _) in level.module.instances.items()
                     if re.match(r"(DFF|DHL|DLL|SDFL)", master)]
            if len(level.traced) == CHAINS[name] and (loose := sorted(scan - chained)):
                problems.append(f"{name}: {len(loose)} scan flops are on no chain, first {loose[0]}")
            if plain:
                problems.append(f"{name}: {len(plain)} flops or latches have no scan input, first {plain[0]}")
            if extra := sorted(set(level.listed) - set(range(CHAINS[name]))):
                problems.append(f"{name} chains.txt names chains {extra}, beyond the {CHAINS[name]}")
            levels[name] = level
        top = levels[design]
        if not top.traced:
            raise Failure("no chain could be traced")

        # SHIFT PATTERNS
        # A walking one, then a random stream longer than the chain; scan_out must repeat it after
        # the chain's length, inverted where the chain holds an odd number of inversions.
        width = CHAINS[design]
        length = {chain: len(flops) for chain, (flops, _, _) in top.traced.items()}
        stimulus = {}
        for chain in range(width):
            generator = random.Random(chain)
            size = length.get(chain, 0)
            stimulus[chain] = [1] + [0] * 15 + [generator.randint(0, 1) for _ in range(size + 16)]
        cycles = max(len(stimulus[chain]) + length.get(chain, 0) for chain in range(width))
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "vectors.txt"), "w") as stream:
            for cycle in range(cycles):
                inputs, expected = [], []
                for chain in range(width):
                    pattern = stimulus[chain]
                    inputs.append(str(pattern[cycle]) if cycle < len(pattern) else "0")
                    shifted = cycle - length.get(chain, 0)
                    if chain in top.traced and 0 <= shifted < len(pattern):
                        expected.append(str(pattern[shifted] ^ top.traced[chain][1]))
                    else:
                        expected.append("x")
                stream.write("".join(inputs[::-1]) + "".join(expected[::-1]) + "\n")
        with open(os.path.join(work, "scan_bench.v"), "w") as stream:
            stream.write(bench(top.module, width, cycles))
        masters = {master for level in levels.values() for master, _ in level.module.instances.values()}
        models = cell_models.write_models(work, masters)
        sources = ["scan_bench.v", os.path.abspath(models), os.path.abspath("sim/fakeram_256x128.v")]
        sources += [os.path.abspath(level.netlist) for level in levels.values()]
        compiled = subprocess.run(["iverilog", "-g2012", "-o", "scan.vvp", "-s", "scan_bench"] + sources,
                                  cwd=work, capture_output=True, text=True)
        if compiled.returncode != 0:
            raise Failure("iverilog: " + (compiled.stderr.strip().splitlines() or ["failed"])[0])
        run = subprocess.run(["vvp", "-n", "scan.vvp"], cwd=work, capture_output=True, text=True)
        with open(os.path.join(work, "scan.log"), "w") as stream:
            stream.write(run.stdout + run.stderr)
        done = re.search(r"^DONE (\d+)$", run.stdout, re.M)
        if not done:
            raise Failure(f"the simulation did not finish; see {work}/scan.log")
        mismatches = re.findall(r"^MISMATCH.*$", run.stdout, re.M)
        if int(done[1]):
            problems.append(f"{done[1]} shifted bits differ, first: {mismatches[0] if mismatches else '?'}")
    except Exception as error:
        problems.append(str(error))
        top = None
    for problem in problems:
        print(f"  {problem}")
    if top and top.traced:
        sizes = ", ".join(f"{chain}:{len(top.traced[chain][0])}{'~' if top.traced[chain][1] else ''}" for chain in sorted(top.traced))
        print(f"  chains (length, ~ inverted): {sizes}")
    if problems:
        print(f"FAIL scan-shift-{label}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        return 1
    print(f"PASS scan-shift-{label}: {CHAINS[design]} chains shifted a walking one and a random stream")
    return 0


if __name__ == "__main__":
    sys.exit(main())
