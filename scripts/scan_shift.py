#!/usr/bin/env python3
# usage: scripts/scan_shift.py tile|top place|final [--selftest] [--full]

import os
import re
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SRAM_MODEL = ROOT / "tb/fakeram7_256x256.sv"
BENCH = ROOT / "tests/scan_shift_tb.sv"

LEVELS = {
    "tile": dict(module="akepa_tile", chains=4, results="SCAN_SHIFT_TILE_RESULTS",
                 default="build/flow/akepa_tile/results/asap7/akepa_tile/base"),
    "top": dict(module="akepa", chains=41, results="SCAN_SHIFT_TOP_RESULTS",
                default="build/flow/akepa/results/asap7/akepa/base"),
}
TILE = "akepa_tile"
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")

# inputs that matter while shifting
# D of a scan flop and ENA of a clock gate are left out, because scan_en and test_mode override
# them. Cells that only feed such pins are dropped from the simulated netlist and the pins may
# float, so a flop or gate that misses scan_en or test_mode takes an unknown or wrong value and
# fails the run rather than passing.
SHIFT_INPUTS = {"scan": {"SI", "SE", "CLK"}, "gate": {"SE", "CLK"},
                TILE: {"clk", "scan_en", "test_mode", "scan_in"}}

OVERLAP = 64
MARGIN = 256


class Failure(Exception):
    pass


def log_tail(path, lines=5):
    try:
        return "".join(Path(path).read_text(errors="replace").splitlines(True)[-lines:]).rstrip()
    except OSError:
        return ""


# netlist reading

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w])",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield match.group(1), match.start(1), match.end(1)


class Cell:
    __slots__ = ("master", "name", "pins", "spans", "start", "end")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name, text, start):
        self.name = name
        self.text = text
        self.start = start
        self.end = None
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    module = None
    statement = []
    for token in tokens(text):
        if module is None:
            if token[0] == "module":
                statement = [token]
                module = "header"
            continue
        if token[0] == "endmodule" and not statement:
            module.end = token[2]
            modules[module.name] = module
            module = None
            continue
        statement.append(token)
        if token[0] != ";":
            continue
        if module == "header":
            module = Module(identifier(statement[1][0]), text, statement[0][1])
        else:
            read_statement(module, statement, path)
        statement = []
    if module is not None:
        raise Failure(f"{path}: module without endmodule")
    return modules


def read_statement(module, statement, path):
    words = [token[0] for token in statement]
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        position = 1
        bounds = None
        if words[1] == "[":
            bounds = (int(words[2]), int(words[4]))
            position = 6
        for word in words[position:-1]:
            if word == ",":
                continue
            name = identifier(word)
            module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
        return
    if kind == "assign":
        equals = words.index("=")
        left, _ = expression(module, words, 1)
        right, _ = expression(module, words, equals + 1)
        if len(left) != len(right):
            raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
        module.assigns.append((left, right))
        return
    if words[1] == "#":
        raise Failure(f"{path}: parameters on instance of {kind} are not read")
    cell = Cell(kind, identifier(words[1]), statement[0][1])
    cell.end = statement[-1][2]
    if words[2] != "(":
        raise Failure(f"{path}: unreadable statement at {kind} {words[1]}")
    position = 3
    while words[position] == ".":
        pin = words[position + 1]
        if words[position + 2] != "(":
            raise Failure(f"{path}: unreadable pin {pin} of {cell.name}")
        if words[position + 3] == ")":
            cell.pins[pin] = []
            position += 4
        else:
            bits, after = expression(module, words, position + 3)
            cell.pins[pin] = bits
            cell.spans[pin] = (statement[position + 3][1], statement[after - 1][2])
            if words[after] != ")":
                raise Failure(f"{path}: unreadable pin {pin} of {cell.name}")
            position = after + 1
        if words[position] == ",":
            position += 1
    if words[position:] != [")", ";"]:
        raise Failure(f"{path}: unreadable connection list of {cell.name}")
    module.cells.append(cell)


# A connection reads as its bits, most significant first: a bus bit is (name, index), an escaped
# name keeps its brackets as a scalar, and a constant bit is None.
def expression(module, words, position):
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while True:
            part, position = expression(module, words, position)
            bits += part
            if words[position] == ",":
                position += 1
            elif words[position] == "}":
                return bits, position + 1
            else:
                raise Failure(f"unreadable concatenation near {word}")
    constant = re.match(r"^(\d*)'", word)
    if constant:
        return [None] * int(constant.group(1) or 1), position + 1
    if word[0].isdigit():
        return [None], position + 1
    name = identifier(word)
    if words[position + 1] == "[":
        high = int(words[position + 2])
        if words[position + 3] == ":":
            low = int(words[position + 4])
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)], position + 6
        return [(name, high)], position + 4
    bounds = module.ranges.get(name)
    if bounds:
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)], position + 1
    return [name], position + 1


# cell models

def model_outputs(files):
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*)",
                                           match.group(2)):
                names |= {name for name in re.split(r"[\s,]+", declaration.group(1))
                          if name and name not in ("input", "output", "inout", "logic", "wire", "reg")}
            outputs[match.group(1)] = names
    return outputs


def role(master):
    if SCAN_FLOP.match(master):
        return "scan"
    if CLOCK_GATE.match(master):
        return "gate"
    return master


# connectivity

class Netlist:
    def __init__(self, module, outputs, submodules):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in port_bits(module, name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for number, cell in enumerate(module.cells):
            if cell.master in submodules:
                directions = submodules[cell.master].ports
                is_output = lambda pin, directions=directions: directions.get(pin) == "output"
            elif cell.master in outputs:
                is_output = lambda pin, names=outputs[cell.master]: pin in names
            else:
                raise Failure(f"no model for cell {cell.master} ({cell.name})")
            for pin, bits in cell.pins.items():
                output = is_output(pin)
                for place, bit in enumerate(bits):
                    if bit is None:
                        continue
                    if output:
                        self.drivers[bit] = ("cell", number, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", number, pin, place))
        for number, (left, right) in enumerate(module.assigns):
            for place, (target, source) in enumerate(zip(left, right)):
                if target is not None:
                    self.drivers[target] = ("assign", number, place)
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", number, place))


def port_bits(module, name):
    bounds = module.ranges.get(name)
    if not bounds:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def bit_index(module, pin, place):
    bounds = module.ranges.get(pin)
    if not bounds:
        return None
    high, low = bounds
    return high - place if high >= low else high + place


# scan cone

def reduce(netlist, roots, chains):
    module = netlist.module
    kept = set()
    pending = []

    def keep(number):
        if number in kept:
            return
        kept.add(number)
        cell = module.cells[number]
        wanted = SHIFT_INPUTS.get(role(cell.master))
        for pin, bits in cell.pins.items():
            if wanted is None or pin in wanted:
                pending.extend(bit for bit in bits if bit is not None)

    for number, cell in enumerate(module.cells):
        if role(cell.master) in roots:
            keep(number)
    pending.extend(("scan_out", chain) for chain in chains)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "cell":
            keep(driver[1])
        elif driver[0] == "assign":
            source = module.assigns[driver[1]][1][driver[2]]
            if source is not None:
                pending.append(source)

    dropped = sorted((cell.start, cell.end) for number, cell in enumerate(module.cells) if number not in kept)
    pieces = []
    position = module.start
    for start, end in dropped:
        pieces.append(module.text[position:start])
        position = end
    pieces.append(module.text[position:module.end])
    return "".join(pieces) + "\n", len(kept), len(module.cells)


# chain trace

def trace(netlist, chain, tile_chains, instances):
    module = netlist.module
    bit = ("scan_in", chain)
    length = 0
    inversions = 0
    flops = []
    visited = set()
    where = f"scan_in[{chain}]"
    while True:
        ends = []
        pending = [(bit, 0)]
        while pending:
            net, inverted = pending.pop()
            for load in netlist.loads.get(net, []):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        ends.append(("out", net, inverted))
                    continue
                if load[0] == "assign":
                    target = module.assigns[load[1]][0][load[2]]
                    if target is not None:
                        pending.append((target, inverted))
                    continue
                _, number, pin, place = load
                cell = module.cells[number]
                if PASS_THROUGH.match(cell.master) and pin == "A":
                    if cell.pins.get("Y", [None])[0] is not None:
                        pending.append((cell.pins["Y"][0], inverted ^ bool(INVERTING.match(cell.master))))
                elif SCAN_FLOP.match(cell.master) and pin == "SI":
                    ends.append(("flop", number, inverted))
                elif cell.master == TILE and pin == "scan_in":
                    ends.append(("tile", number, inverted, bit_index(instances, pin, place)))
        if not ends:
            return None, None, flops, f"chain stops after {where}"
        if len(ends) > 1:
            return None, None, flops, f"chain forks after {where}"
        end = ends[0]
        inversions += end[2]
        if end[0] == "out":
            if end[1] != ("scan_out", chain):
                return None, None, flops, f"chain ends at scan_out[{end[1][1]}]"
            return length, inversions % 2, flops, None
        number = end[1]
        if number in visited:
            return None, None, flops, f"chain loops at {module.cells[number].name}"
        visited.add(number)
        cell = module.cells[number]
        if end[0] == "flop":
            length += 1
            inversions += 1
            flops.append(cell.name)
            outputs = cell.pins.get("QN", [])
            where = cell.name
        else:
            inner = end[3]
            tile_length, tile_inversions, _, error = tile_chains[inner]
            if error:
                return None, None, flops, f"{cell.name} chain {inner}: {error}"
            length += tile_length
            inversions += tile_inversions
            bits = cell.pins.get("scan_out", [])
            outputs = [bit for place, bit in enumerate(bits) if bit_index(instances, "scan_out", place) == inner]
            where = f"{cell.name} scan_out[{inner}]"
        if not outputs or outputs[0] is None:
            return None, None, flops, f"nothing on the output of {where}"
        bit = outputs[0]


# runs

def run(command, log, deadline, limit, what):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise Failure(f"time-out of {limit:.0f} s before {what}")
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=remaining).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"time-out of {limit:.0f} s in {what}, see {log}")
    except OSError as error:
        raise Failure(f"{what} did not start: {error}")
    if status != 0:
        raise Failure(f"{what} exited with {status}, see {log}\n{log_tail(log)}")


def netlist_file(level, stage, build):
    results = Path(os.environ.get(LEVELS[level]["results"], LEVELS[level]["default"]))
    module = LEVELS[level]["module"]
    if stage == "final":
        path = results / "6_final.v"
        if not path.is_file():
            raise Failure(f"routed netlist {path} not found")
        return path
    database = results / "3_place.odb"
    if not database.is_file():
        raise Failure(f"placed database {database} not found")
    path = build / f"{module}_place.v"
    script = build / f"write_{module}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {path}\n")
    if path.exists():
        path.unlink()
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], build / f"write_{module}.log",
        time.monotonic() + 600, 600, "openroad")
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"openroad wrote no netlist, see {build / f'write_{module}.log'}")
    return path


def cell_models(build):
    models = sorted(KIT.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT / "empty.v"]
    for model in models:
        if not model.is_file():
            raise Failure(f"kit cell model {model} not found")
    (build / "cells").mkdir(exist_ok=True)
    copies = []
    for model in models:
        text = model.read_text()
        flavors = ("L", "SL")
        # The sequential models lose their timing checks, the gates that only feed them and the
        # delayed copies of their inputs, which more than halves the run time. Icarus ignores the
        # checks anyway, and the function gates are kept as written.
        if "_SEQ_" in model.name:
            text = re.sub(r"\bmodule \w+ \(.*?\bendmodule\b", without_timing, text, flags=re.S)
            flavors = ("R",) + flavors
        # The kit has RVT models only, so the LVT and SLVT cells get renamed copies.
        for flavor in flavors:
            copy = build / "cells" / f"{model.stem}_{flavor}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            copies.append(copy)
    return [model for model in models if "_SEQ_" not in model.name] + copies


def without_timing(match):
    module = match.group(0)
    timing = re.search(r"\n\s*// Timing\n.*?\bendspecify\b", module, re.S)
    if not timing:
        return module
    function = module[:timing.start()]
    if "// Function" not in function or re.search(r"\b(adacond|int_twire)", function):
        raise Failure(f"unexpected layout of the kit model {module.split('(')[0]}")
    inputs = re.split(r"[\s,]+", re.search(r"\binput\s+([^;]*);", module).group(1).strip())
    name = r"delayed_(?:" + "|".join(inputs) + r")\b"
    function = re.sub(rf"\n\s*wire\s+{name}(\s*,\s*{name})*\s*;", "", function)
    function = re.sub(r"\bdelayed_(" + "|".join(inputs) + r")\b", r"\1", function)
    if re.search(r"\bdelayed_\w+\b(?<!__bar)", function):
        raise Failure(f"unexpected layout of the kit model {module.split('(')[0]}")
    # Each flop output gets 100 ps, and clock gates none. Without it a flop whose clock passes
    # through more buffers of a built tree takes, in the same time step, the value that the flop
    # before it has just launched, and the chain reads short.
    outputs = re.split(r"[\s,]+", re.search(r"\boutput\s+([^;]*);", module).group(1).strip())
    for output in outputs if "altos_dff (" in function else []:
        function, count = re.subn(rf"\b(buf|not)\s*\(\s*{output}\s*,", rf"\1 #0.1 ({output},", function)
        if count != 1:
            raise Failure(f"unexpected layout of the kit model {module.split('(')[0]}")
    return function + module[timing.end():]


class Level:
    def __init__(self, level, modules, path, outputs, tile=None):
        name = LEVELS[level]["module"]
        if name not in modules:
            raise Failure(f"{path} holds no module {name}")
        self.module = modules[name]
        self.path = path
        for port in ("scan_in", "scan_out"):
            if len(port_bits(self.module, port)) != LEVELS[level]["chains"]:
                raise Failure(f"{path}: {port} is not {LEVELS[level]['chains']} bits wide")
        submodules = {TILE: tile.module} if tile else {}
        self.netlist = Netlist(self.module, outputs, submodules)
        tile_chains = tile.chains if tile else None
        self.chains = [trace(self.netlist, chain, tile_chains, tile.module if tile else None)
                       for chain in range(LEVELS[level]["chains"])]
        self.flops = sum(1 for cell in self.module.cells if SCAN_FLOP.match(cell.master))
        self.tiles = sum(1 for cell in self.module.cells if cell.master == TILE)
        if tile:
            self.flops += self.tiles * tile.flops
        on_chains = set()
        for _, _, flops, _ in self.chains:
            on_chains.update(flops)
        self.off_chains = [cell.name for cell in self.module.cells
                           if SCAN_FLOP.match(cell.master) and cell.name not in on_chains]
        if tile:
            self.off_chains += [f"{TILE}/{name}" for name in tile.off_chains]


def mutate(target, chain, kind, copy):
    flops = target.chains[chain][2]
    if target.chains[chain][3] or len(flops) < 3:
        raise Failure(f"selftest: chain {chain} cannot be traced ({target.chains[chain][3]})")
    names = {cell.name: cell for cell in target.module.cells}
    middle = names[flops[len(flops) // 2]]
    following = names[flops[len(flops) // 2 + 1]]
    if kind == "data":
        changed, source = middle, middle.spans["D"]
        note = f"SI of {middle.name} moved to its D net"
    else:
        changed, source = following, middle.spans["SI"]
        note = f"SI of {following.name} moved to the SI net of {middle.name}, which cuts that flop out"
    text = target.module.text
    start, end = changed.spans["SI"]
    # the space ends an escaped name
    Path(copy).write_text(text[:start] + text[source[0]:source[1]] + " " + text[end:])
    return note


def load(level, stage, build, outputs, mutant=None):
    tile_path = mutant if mutant and level == "tile" else netlist_file("tile", stage, build)
    tile = Level("tile", read_netlist(tile_path), tile_path, outputs)
    if level == "tile":
        return tile, [tile]
    top_path = mutant or netlist_file("top", stage, build)
    top = Level("top", read_netlist(top_path), top_path, outputs, tile)
    if top.tiles != 8:
        raise Failure(f"{top_path} holds {top.tiles} instances of {TILE}, not 8")
    return top, [tile, top]


def simulate(part, netlists, cycles, level, build, models, deadline, limit):
    name, chains, _ = part
    bench = build / f"scan_shift_{name}.vvp"
    parameters = {"TOP": int(level == "top"), "FIRST": chains[0], "LAST": chains[-1], "CYCLES": cycles,
                  "OVERLAP": OVERLAP}
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(bench)]
    for parameter, value in parameters.items():
        command += ["-P", f"scan_shift_tb.{parameter}={value}"]
    command += [str(BENCH), *map(str, netlists), str(SRAM_MODEL), *map(str, models)]
    run(command, build / f"build_{name}.log", deadline, limit, "iverilog")
    log = build / f"run_{name}.log"
    run(["vvp", "-n", str(bench)], log, deadline, limit, "vvp")

    measured = {}
    finished = False
    line_format = re.compile(r"^chain (\d+) clock +(clk|ring_clk) delay (-?\d+) polarity (-?\d+) last_unknown (-?\d+)$")
    for line in log.read_text().splitlines():
        found = line_format.match(line)
        if found:
            chain, clock, delay, polarity, last_unknown = found.groups()
            measured[int(chain)] = (clock, int(delay), int(polarity), int(last_unknown))
        elif line == f"shifted {cycles} cycles per clock":
            finished = True
        elif not re.match(r"^\S+: \$finish called at \d+", line):
            raise Failure(f"unparsed line in {log}: {line}")
    if not finished or sorted(measured) != list(chains):
        raise Failure(f"bench ended without every chain of {name}, see {log}")
    return measured


def check(level, stage, build, full, limit, mutant=None):
    started = time.monotonic()
    deadline = started + limit
    models = cell_models(build)
    outputs = model_outputs(models + [SRAM_MODEL])
    target, levels = load(level, stage, build, outputs, mutant)
    tile = levels[0]

    # parts
    # The top runs as two benches at once: the tiles' chains, and the chains of the top's own
    # flops with the tiles left out. Each covers every flop of its side, and the tiles' part
    # stops after their shorter chains.
    if level == "tile" or full:
        parts = [(level, range(len(target.chains)), {"scan", "gate", TILE}, target.flops)]
    else:
        inside = target.tiles * tile.flops
        parts = [("tiles", range(0, 32), {TILE}, inside),
                 ("core", range(32, 41), {"scan", "gate"}, target.flops - inside)]

    if full:
        netlists = {parts[0][0]: [part.path for part in levels]}
        print("simulated: the netlists as written")
    else:
        reduced = build / f"{TILE}_scan.v"
        text, kept, total = reduce(tile.netlist, {"scan", "gate"}, range(len(tile.chains)))
        reduced.write_text(f"// generated by scripts/scan_shift.py: {TILE} without the cells outside the shift cone\n"
                           + text)
        print(f"simulated: {TILE}, {kept} of {total} cells in the shift cone")
        netlists = {parts[0][0]: [reduced]} if level == "tile" else {}
        for name, chains, roots, _ in parts if level == "top" else []:
            path = build / f"akepa_scan_{name}.v"
            text, kept, total = reduce(target.netlist, roots, chains)
            path.write_text(f"// generated by scripts/scan_shift.py: akepa without the cells outside the shift "
                            f"cone of chains {chains[0]} to {chains[-1]}\n" + text)
            netlists[name] = [reduced, path]
            print(f"simulated: akepa for chains {chains[0]} to {chains[-1]}, {kept} of {total} cells in the shift cone")

    # benches
    benches = []
    # A chain that could not be traced is taken as long as the longest traced one, because the
    # chains of a domain are cut to equal lengths.
    for name, chains, roots, flops in parts:
        lengths = [target.chains[chain][0] for chain in chains if target.chains[chain][0] is not None]
        cycles = max(lengths) if lengths else 2 * -(-flops // len(chains))
        benches.append(((name, chains, roots), netlists[name], cycles + MARGIN))
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = [pool.submit(simulate, part, files, cycles, level, build, models, deadline, limit)
                for part, files, cycles in benches]
        measured = {}
        for result in runs:
            measured.update(result.result())
    elapsed = time.monotonic() - started

    # results
    results = {}
    passed = True
    on_chains = 0
    print(f"{'port':<14}{'clock':<10}{'length':>7}  {'output':<10}result")
    for chain, (length, inversions, _, error) in enumerate(target.chains):
        clock, delay, polarity, last_unknown = measured[chain]
        reasons = []
        if error:
            reasons.append(error)
        if delay < 0:
            reasons.append(f"no copy of scan_in[{chain}] at any delay")
            if last_unknown >= (length or 0):
                reasons.append(f"last X at cycle {last_unknown}")
        else:
            on_chains += delay
            if length is not None and delay != length:
                reasons.append(f"{length} flops traced")
            if inversions is not None and polarity != inversions:
                reasons.append("inverted" if polarity else "not inverted")
        results[chain] = (delay, reasons)
        passed &= not reasons
        shown = str(delay) if delay >= 0 else "-"
        sense = {0: "true", 1: "inverted"}.get(polarity, "-")
        verdict = "PASS" if not reasons else "FAIL (" + ", ".join(reasons) + ")"
        print(f"scan_out[{chain}]".ljust(14) + f"{clock:<10}{shown:>7}  {sense:<10}{verdict}")

    print(f"scan flops: {target.flops} in the netlist, {on_chains} on the chains measured")
    if on_chains != target.flops:
        passed = False
    if target.off_chains and not any(error for _, _, _, error in target.chains):
        passed = False
        print(f"on no chain: {len(target.off_chains)} flops, first {', '.join(target.off_chains[:5])}")
    print(f"run time: {elapsed:.0f} s, " + ", ".join(f"{cycles} cycles for {name}" for (name, _, _), _, cycles in benches))
    return passed, results, on_chains, target.flops


def main():
    arguments = sys.argv[1:]
    level = next((word for word in arguments if word in LEVELS), None)
    stage = next((word for word in arguments if word in ("place", "final")), None)
    selftest = "--selftest" in arguments
    full = "--full" in arguments
    unknown = [word for word in arguments if word not in (*LEVELS, "place", "final", "--selftest", "--full")]
    os.chdir(ROOT)
    build = Path(os.environ.get("SCAN_SHIFT_BUILD", "build/checks/scan_shift"))
    limit = float(os.environ.get("SCAN_SHIFT_TIME_LIMIT", "300"))
    try:
        if unknown or not level or not stage:
            raise Failure("usage: scripts/scan_shift.py tile|top place|final [--selftest] [--full]")
        for tool in ("iverilog", "vvp") + (("openroad",) if stage == "place" else ()):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise Failure(f"{tool} not found")
        build = build / level / stage
        build.mkdir(parents=True, exist_ok=True)

        if not selftest:
            passed, _, _, _ = check(level, stage, build, full, limit)
            print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
            return 0 if passed else 1

        # Each copy breaks one chain of the level's own netlist. A moved SI must show in the shift
        # itself, and a flop cut out of its chain in the count of flops.
        chain = 1 if level == "tile" else 33
        models = cell_models(build)
        target, _ = load(level, stage, build, model_outputs(models + [SRAM_MODEL]))
        outcomes = []
        for kind in ("data", "bypass"):
            folder = build / f"selftest_{kind}"
            folder.mkdir(exist_ok=True)
            copy = folder / f"{LEVELS[level]['module']}_{kind}.v"
            note = mutate(target, chain, kind, copy)
            print(f"selftest: {note}")
            passed, results, on_chains, flops = check(level, stage, folder, full, limit, mutant=copy)
            caught = results[chain][0] < 0 if kind == "data" else on_chains != flops
            outcomes.append(not passed and caught)
            print(f"selftest: broken run {'failed' if not passed else 'passed'}, chain {chain} "
                  f"{'caught' if caught else 'not caught'}")
        if all(outcomes):
            print("SCAN SHIFT PASS (selftest: both broken netlists failed)")
            return 0
        print("SCAN SHIFT FAIL (selftest: a broken netlist was not caught)")
        return 1
    except Failure as error:
        print(f"FAIL scan_shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
