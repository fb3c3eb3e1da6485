#!/usr/bin/env python3
# ==========================================================================
# scan_shift_sim.py
# Scan shift simulation of every chain of a level
# ==========================================================================

# Usage: scripts/scan_shift_sim.py --level rfe_shard|rfe [--stage 5_place]
#          [--netlist FILE] [--shard-netlist FILE] [--damage CASE]
# With --damage the case's edits are made to a copy of the level's netlist,
# and the run passes only if exactly the chains that the case names fail.

import argparse
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("KIT", "/opt/orfs/flow/platforms/asap7"))
PARTITION = "rfe_shard"
CHAINS = {"rfe_shard": 10, "rfe": 50}
FLAVOURS = ("R", "L", "SL")
RAMS = ("fakeram_256x128", "fakeram_256x64")


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.aliases = {}
        self.loads = {}


class Parser:
    def __init__(self, text):
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
                       if not match.group().startswith(("//", "/*"))]
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token, offset = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at offset {offset}")
        self.index += 1
        return token

    def offset(self):
        return self.tokens[self.index - 1][1]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(self.take()))
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for source_bit, target_bit in zip(source, target):
                    module.aliases.setdefault(source_bit, []).append(target_bit)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.take())
            if kind != "wire":
                module.ports[name] = kind
            if width:
                module.widths[name] = width
            if self.take() == ";":
                return

    def instance(self, module, cell):
        start = self.offset()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, self.name(self.take()), start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        instance.end = self.offset() + 1
        module.by_name[instance.name] = len(module.instances)
        module.instances.append(instance)

    # Bits of an expression, most significant first; constants are None
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token or token.isdigit():
            return [None] * int(token.split("'")[0])
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        elif name in module.widths:
            high, low = module.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token


def read_modules(text):
    modules = Parser(text).modules()
    for module in modules.values():
        for index, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                for position, net in enumerate(bits):
                    if net is not None:
                        module.loads.setdefault(net, []).append((index, pin, len(bits) - 1 - position))
    return modules


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

def cell_kind(cell):
    if re.match(r"SDF[HL]x\w*_ASAP7", cell):
        return "flop"
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"INV\w*_ASAP7", cell):
        return "inverter"
    return "other"


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    # Scan stages that a net reaches through buffers and inverters
    def next_stages(self, module, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, invert = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match and module.ports.get("scan_out") == "output":
                found.append(("port", invert, int(match.group(1))))
            for target in module.aliases.get(current, ()):
                pending.append((target, invert))
            for index, pin, bit in module.loads.get(current, ()):
                instance = module.instances[index]
                kind = cell_kind(instance.cell)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", invert, index))
                elif kind in ("buffer", "inverter") and pin == "A":
                    for output in instance.pins.get("Y", []):
                        if output is not None:
                            pending.append((output, invert ^ (kind == "inverter")))
                elif instance.cell == PARTITION and pin == "scan_in":
                    found.append(("partition", invert, index, bit))
        return found

    # Flops, inversion parity and end port of the chain on scan_in[chain]
    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key not in self.cache:
            self.cache[key] = self.walk(module_name, chain)
        return self.cache[key]

    def walk(self, module_name, chain):
        module = self.modules[module_name]
        flops = []
        parity = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            stages = self.next_stages(module, net)
            if not stages:
                raise ChainError(f"open after {len(flops)} flops, at net {net}")
            if len(stages) > 1:
                raise ChainError(f"forks after {len(flops)} flops, at net {net}")
            kind, invert, *where = stages[0]
            parity ^= invert
            if kind == "port":
                return flops, parity, where[0]
            if tuple(where) in visited:
                raise ChainError(f"loops back after {len(flops)} flops, at net {net}")
            visited.add(tuple(where))
            instance = module.instances[where[0]]
            if kind == "flop":
                flops.append(instance.name)
                inverting = "QN" in instance.pins
                parity ^= inverting
                outputs = instance.pins.get("QN" if inverting else "Q", [])
            else:
                try:
                    inner, inner_parity, inner_end = self.trace(PARTITION, where[1])
                except ChainError as error:
                    raise ChainError(f"{instance.name}: {error}") from None
                flops.extend(f"{instance.name}/{flop}" for flop in inner)
                parity ^= inner_parity
                bits = instance.pins.get("scan_out", [])
                outputs = bits[len(bits) - 1 - inner_end:][:1]
            net = outputs[0] if outputs else None
            if net is None:
                raise ChainError(f"open after {len(flops)} flops, at the output of {instance.name}")

    def all_flops(self, module_name):
        flops = []
        for instance in self.modules[module_name].instances:
            if cell_kind(instance.cell) == "flop":
                flops.append(instance.name)
            elif instance.cell == PARTITION:
                flops.extend(f"{instance.name}/{flop}" for flop in self.all_flops(PARTITION))
        return flops


def trace_chains(modules, level, count):
    tracer = Tracer(modules)
    traces = {}
    problems = {}
    for chain in range(count):
        try:
            flops, parity, end = tracer.trace(level, chain)
        except ChainError as error:
            problems[chain] = str(error)
            continue
        if end != chain:
            problems[chain] = f"ends at scan_out[{end}] after {len(flops)} flops"
        else:
            traces[chain] = (flops, parity)

    # Every scan flop on exactly one chain, once all chains trace
    if problems:
        return traces, problems, None
    chained = {}
    for flops, parity in traces.values():
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1
    every_flop = tracer.all_flops(level)
    missing = sum(1 for flop in every_flop if flop not in chained)
    repeated = sum(1 for count in chained.values() if count > 1)
    coverage = f"{len(every_flop)} scan flops, {missing} on no chain, {repeated} on more than one"
    return traces, problems, (coverage, missing + repeated == 0)


# --------------------------------------------------------------------------
# Damage cases
# --------------------------------------------------------------------------

def read_case(path):
    edits = []
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap_si" and len(words) == 5:
            edits.append(("swap_si", int(words[1]), int(words[2]), int(words[3]), int(words[4])))
        elif words[0] == "tie" and len(words) == 5 and words[4] in ("0", "1"):
            edits.append(("tie", int(words[1]), int(words[2]), words[3], words[4]))
        elif words[0] == "expect" and len(words) == 3 and words[2] in ("trace", "shift"):
            expected[int(words[1])] = words[2]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return edits, expected


def connect(instance_text, name, pin, value):
    pattern = re.compile(r"(\.%s\s*\()\s*([^()]*?)\s*(\))" % re.escape(pin))
    match = pattern.search(instance_text)
    if not match:
        raise ValueError(f"{name} has no pin {pin}")
    # An escaped name ends at white space
    if value.startswith("\\"):
        value += " "
    edited = instance_text[:match.start(2)] + value + instance_text[match.end(2):]
    return edited, match.group(2)


def damage_netlist(text, module, traces, edits):
    def flop(chain, position):
        flops = traces[chain][0] if chain in traces else []
        if not 1 <= position <= len(flops) or "/" in flops[position - 1]:
            raise ValueError(f"chain {chain} has no flop {position} of its own")
        instance = module.instances[module.by_name[flops[position - 1]]]
        return instance, edited.get(instance, text[instance.start:instance.end])

    edited = {}
    for edit in edits:
        if edit[0] == "swap_si":
            first, first_text = flop(edit[1], edit[2])
            second, second_text = flop(edit[3], edit[4])
            first_net = connect(first_text, first.name, "SI", "")[1]
            second_net = connect(second_text, second.name, "SI", "")[1]
            edited[first] = connect(first_text, first.name, "SI", second_net)[0]
            edited[second] = connect(second_text, second.name, "SI", first_net)[0]
        else:
            target, target_text = flop(edit[1], edit[2])
            edited[target] = connect(target_text, target.name, edit[3], f"1'b{edit[4]}")[0]

    pieces = []
    cursor = 0
    for instance in sorted(edited, key=lambda item: item.start):
        pieces.append(text[cursor:instance.start])
        pieces.append(edited[instance])
        cursor = instance.end
    pieces.append(text[cursor:])
    return "".join(pieces)


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# The kit's flops and latches are sequential UDPs. Verilator evaluates those
# as combinational logic, so a flop behind a clock gate takes its
# neighbour's new value in the same edge. The run-time copy replaces them by
# modules that update on the edge.
UDP_MODELS = """\
// Generated by scripts/scan_shift_sim.py
module scan_sim_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module scan_sim_latch (output reg q, input v, input clk, input d);
  always @* if (clk) q = d;
endmodule
"""

UDP_DEFINITION = re.compile(r"`ifdef _udp_def_\w+.*?`endif\n", re.S)


def patch_sequential(text):
    text = UDP_DEFINITION.sub("", text)
    text = re.sub(r"\n\s*specify\b.*?endspecify", "", text, flags=re.S)
    kept = [text[:text.index("`timescale")]]
    for body in re.findall(r"`timescale.*?`endcelldefine\n", text, flags=re.S):
        body = re.sub(r"^\s*altos_dff_err\b.*\n", "", body, flags=re.M)
        body = re.sub(r"^(\s*)altos_dff \(", r"\1scan_sim_dff u_state (", body, flags=re.M)
        body = re.sub(r"^(\s*)altos_latch \(", r"\1scan_sim_latch u_state (", body, flags=re.M)

        # Set and reset flops have no replacement and are left out
        if "altos_" in body:
            continue

        # The timing checks drove the delayed inputs
        delayed = re.search(r"wire (delayed_[^;]*);", body)
        if delayed:
            names = [name.strip() for name in delayed.group(1).split(",")]
            assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
            body = body.replace(delayed.group(0), delayed.group(0) + "\n" + assigns, 1)
        kept.append(body)
    return "".join(kept)


def prepare_cells(folder):
    folder.mkdir(parents=True, exist_ok=True)
    stdcell = KIT / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    rams = [KIT / "verilog" / f"{ram}.v" for ram in RAMS]
    if not any("_SEQ_" in path.name for path in sources):
        raise FileNotFoundError(f"no cell models in {stdcell}")
    for path in sources + rams:
        if not path.exists():
            raise FileNotFoundError(f"no model {path}")
    udp = folder / "scan_sim_udp.v"
    udp.write_text(UDP_MODELS)
    files = [udp]

    # The kit has models of the RVT cells only; the other flavours share them
    for source in sources:
        text = source.read_text()
        text = patch_sequential(text) if "_SEQ_" in source.name else UDP_DEFINITION.sub("", text)
        for flavour in FLAVOURS:
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(target)
    return files + rams + sorted((ROOT / "models").glob("*.sv"))


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

# Resets are driven asserted: the shift mode must hold them inactive itself
def write_bench(path, module, chains, cycles):
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out", "scan_clk"):
            value = port
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port:<12}({value})")
    path.write_text(f"""\
// Generated by scripts/scan_shift_sim.py
`timescale 1ns/1ps
module scan_shift_tb;

  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];
  logic [{chains - 1}:0] scan_in;
  wire  [{chains - 1}:0] scan_out;
  logic scan_clk;
  integer observed;

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    observed = $fopen("observed.txt", "w");
    scan_clk = 1'b0;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #2;
      $fwrite(observed, "%b\\n", scan_out);
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $fwrite(observed, "done\\n");
    $fclose(observed);
    $finish;
  end

endmodule
""")


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            return str(error)

        # A time-out ends the whole group, since Verilator leaves its compiler jobs behind
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout} s"
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    return None if status == 0 else f"exit status {status}"


def simulate(folder, top, sources, patterns, cycles, args):
    chains = len(patterns)
    with open(folder / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    write_bench(folder / "scan_shift_tb.sv", top, chains, cycles)

    # Verilator spends minutes in its scoped DFG pass on the top; without
    # it the top compiles in half the time
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-fno-dfg-scoped",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj"), "-o", "scan_shift_tb"]
    command += [str(path) for path in sources] + [str(folder / "scan_shift_tb.sv")]
    started = time.monotonic()
    error = run(command, folder / "compile.log", args.compile_timeout)
    compile_time = time.monotonic() - started
    # Verilator skips a build whose inputs are unchanged, so a broken one must not stay
    if error:
        shutil.rmtree(folder / "obj", ignore_errors=True)
        return None, f"compile failed ({error}), see {shown(folder / 'compile.log')}"

    started = time.monotonic()
    (folder / "observed.txt").unlink(missing_ok=True)
    error = run([str(folder / "obj" / "scan_shift_tb")], folder / "run.log", args.run_timeout, cwd=folder)
    run_time = time.monotonic() - started
    if error:
        return None, f"simulation failed ({error}), see {shown(folder / 'run.log')}"
    observed = folder / "observed.txt"
    lines = observed.read_text().split() if observed.exists() else []
    if len(lines) != cycles + 1 or lines[-1] != "done" or any(len(line) != chains for line in lines[:-1]):
        return None, f"simulation output incomplete, see {shown(observed)}"
    print(f"scan_sim: {cycles} shift cycles, compile {compile_time:.0f} s, run {run_time:.1f} s")
    return [[int(line[chains - 1 - chain]) for line in lines[:-1]] for chain in range(chains)], None


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--stage", default="5_place")
    parser.add_argument("--netlist")
    parser.add_argument("--shard-netlist")
    parser.add_argument("--damage")
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--compile-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=120)
    args = parser.parse_args()

    started = time.monotonic()
    count = CHAINS[args.level]
    netlist = pathlib.Path(args.netlist or ROOT / "build" / args.level / f"{args.stage}.v")
    shard_netlist = pathlib.Path(args.shard_netlist or ROOT / "build" / PARTITION / f"{args.stage}.v")
    netlists = [shard_netlist, netlist] if args.level == "rfe" else [netlist]
    folder = ROOT / "build" / "scan_sim" / (args.level + ("_damage" if args.damage else ""))
    folder.mkdir(parents=True, exist_ok=True)
    print(f"scan_sim: {args.level} from {', '.join(shown(path) for path in netlists)}")

    problems = {chain: "not traced" for chain in range(count)}
    traces = {}
    results = {}
    message = None
    expected = {}

    # Netlists and chains
    try:
        missing = [path for path in netlists if not path.is_file()]
        if missing:
            raise ValueError(f"missing netlist {missing[0]}")
        modules = {}
        for path in netlists:
            modules.update(read_modules(path.read_text()))
        for name in ([args.level, PARTITION] if args.level == "rfe" else [args.level]):
            if name not in modules:
                raise ValueError(f"no module {name} in the netlists")
        top = modules[args.level]
        if top.widths.get("scan_in") != (count - 1, 0) or top.widths.get("scan_out") != (count - 1, 0):
            raise ValueError(f"{args.level} has no scan_in[{count - 1}:0] and scan_out[{count - 1}:0]")
        traces, problems, coverage = trace_chains(modules, args.level, count)

        if args.damage:
            edits, expected = read_case(pathlib.Path(args.damage))
            if problems or not coverage[1]:
                raise ValueError("the undamaged netlist fails its trace")
            damaged = folder / "netlist.v"
            damaged.write_text(damage_netlist(netlist.read_text(), top, traces, edits))
            print(f"scan_sim: {len(edits)} edits from {args.damage} in {shown(damaged)}")
            netlists[-1] = damaged
            modules.update(read_modules(damaged.read_text()))
            top = modules[args.level]
            traces, problems, coverage = trace_chains(modules, args.level, count)
    except (ValueError, IndexError, OSError) as error:
        message = f"netlist: {error}"
        coverage = None

    if coverage:
        print(f"scan_sim: {coverage[0]}")
        if not coverage[1]:
            message = "scan flops off the chains"

    # Shift
    if traces and not message:
        longest = max(len(flops) for flops, parity in traces.values())
        cycles = longest + args.margin
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for cycle in range(cycles)] for chain in range(count)]
        try:
            sources = prepare_cells(ROOT / "build" / "scan_sim" / "cells") + netlists
            outputs, message = simulate(folder, top, sources, patterns, cycles, args)
        except (FileNotFoundError, OSError) as error:
            outputs, message = None, f"cell models: {error}"
        for chain, (flops, parity) in traces.items():
            if outputs is None:
                continue
            length = len(flops)
            wrong = [cycle for cycle in range(cycles - length)
                     if outputs[chain][cycle + length] != patterns[chain][cycle] ^ parity]
            results[chain] = (length, parity, cycles - length, wrong)

    # Report
    failures = {}
    for chain in range(count):
        if chain in problems:
            failures[chain] = "trace"
            print(f"FAIL chain {chain:2d}  {problems[chain]}")
            continue
        flops, parity = traces[chain]
        polarity = "inverting" if parity else "true"
        if chain not in results:
            failures[chain] = "shift"
            print(f"FAIL chain {chain:2d}  length {len(flops):4d}  {polarity:9s}  not simulated")
            continue
        length, parity, checked, wrong = results[chain]
        if wrong:
            failures[chain] = "shift"
            print(f"FAIL chain {chain:2d}  length {length:4d}  {polarity:9s}  "
                  f"{len(wrong)} of {checked} bits wrong, first shifted in at cycle {wrong[0]}")
        else:
            print(f"PASS chain {chain:2d}  length {length:4d}  {polarity:9s}  {checked} bits")

    elapsed = time.monotonic() - started
    if args.damage:
        if failures == expected:
            print(f"scan_sim_test: PASS (damaged {args.level} rejected on {describe(failures)}, {elapsed:.0f} s)")
            return 0
        print(f"scan_sim_test: FAIL (failed {describe(failures)}, expected {describe(expected)}"
              + (f"; {message}" if message else "") + ")")
        return 1
    if message or failures:
        print(f"scan_sim {args.level}: FAIL ({message or f'{len(failures)} of {count} chains failed'}, "
              f"{elapsed:.0f} s)")
        return 1
    print(f"scan_sim {args.level}: PASS ({count} chains, {elapsed:.0f} s)")
    return 0


def shown(path):
    path = pathlib.Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def describe(failures):
    if not failures:
        return "no chain"
    return ", ".join(f"chain {chain} {kind}" for chain, kind in sorted(failures.items()))


if __name__ == "__main__":
    sys.exit(main())
