#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CHAINS = 8
PARTITION = "isu_subcore"
PARTITION_INSTANCES = [f"u_subcore{index}" for index in range(4)]

CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"
MEMORY_MODELS = [ROOT / f"tests/scan/models/{name}.v"
                 for name in ["fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64"]]
TESTBENCH = ROOT / "tests/scan/scan_tb.sv"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
TRANSPARENT = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
RESULT_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(\d+)\s+(ok|FAIL, .*)$")


class CheckError(Exception):
    pass


# NETLIST READING
class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, bounds) in self.ports.items():
            if port_direction == direction:
                bits += vector_bits(name, bounds)
        return bits


def vector_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more text'} near token {self.position}, "
                             f"found {token}")
        self.position += 1
        return token

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        return names

    def reference(self, module):
        token = self.take()
        if token == "{":
            bits = self.reference(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.reference(module)
            self.take("}")
            return bits
        if "'" in token:
            return [token]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{token}[{bit}]"]
        return vector_bits(token, module.vectors.get(token))

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout"):
            self.take()
            bounds = self.bounds()
            for name in self.names():
                module.ports[name] = (keyword, bounds)
                if bounds is not None:
                    module.vectors[name] = bounds
        elif keyword == "wire":
            self.take()
            bounds = self.bounds()
            for name in self.names():
                if bounds is not None:
                    module.vectors[name] = bounds
        elif keyword == "assign":
            self.take()
            target = self.reference(module)
            self.take("=")
            source = self.reference(module)
            self.take(";")
            if len(target) != len(source):
                raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns += list(zip(target, source))
        else:
            instance = Instance(self.take(), self.take())
            self.take("(")
            while self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                first = self.peek()
                bits = [] if first == ")" else self.reference(module)
                self.take(")")
                if len(bits) == 1 and first != "{":
                    instance.pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    return Reader(path).modules()


# CHAIN TRACING
class Tracer:
    def __init__(self, module, partition_chains=None):
        self.module = module
        self.partition_chains = partition_chains
        self.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(net, []).append((instance, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target))
        self.outputs = set(module.port_bits("output"))

    def next_stages(self, start):
        # Follow buffers and inverters from the net and return every chain
        # element that they reach, with the inversions on the way.
        found = []
        pending = [(start, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and net in self.outputs:
                found.append(("port", int(match.group(1)), None, inversions))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    pending.append((pin, inversions))
                elif TRANSPARENT.match(instance.cell) and pin == "A" and "Y" in instance.pins:
                    pending.append((instance.pins["Y"], inversions + bool(INVERTING.match(instance.cell))))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", None, instance, inversions))
                elif instance.cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", int(pin[8:-1]), instance, inversions))
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = []
        seen = set()
        segments = [[self.module.name, 0]]
        while True:
            stages = self.next_stages(net)
            if len(stages) != 1:
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                names = ", ".join(stage[2].name if stage[2] else f"scan_out[{stage[1]}]" for stage in stages)
                problem = f"forks to {names}" if stages else "stops"
                raise CheckError(f"{self.module.name} chain {chain} {problem} after {where}")
            kind, index, instance, path_inversions = stages[0]
            inversions += path_inversions
            if kind == "port":
                if index != chain:
                    raise CheckError(f"{self.module.name} chain {chain} leaves at scan_out[{index}]")
                segments = [(name, count) for name, count in segments if count]
                return {"length": length, "inverted": inversions % 2, "segments": segments, "flops": flops}
            if kind == "flop":
                if instance.name in seen:
                    raise CheckError(f"{self.module.name} chain {chain} loops back to {instance.name}")
                seen.add(instance.name)
                flops.append(instance)
                segments[-1][1] += 1
                length += 1
                inversions += 1
                net = instance.pins.get("QN")
            else:
                if self.partition_chains is None:
                    raise CheckError(f"{self.module.name} chain {chain} enters {instance.name} with no "
                                     "partition netlist")
                if index != chain:
                    raise CheckError(f"{self.module.name} chain {chain} enters {instance.name} at "
                                     f"scan_in[{index}]")
                inner = self.partition_chains[chain]
                segments += [[instance.name, inner["length"]], [self.module.name, 0]]
                length += inner["length"]
                inversions += inner["inverted"]
                net = instance.pins.get(f"scan_out[{chain}]")
            if net is None:
                raise CheckError(f"{self.module.name} chain {chain} has no output net after "
                                 f"{instance.name}")


def trace_chains(module, partition_chains=None):
    tracer = Tracer(module, partition_chains)
    chains = [tracer.trace(chain) for chain in range(CHAINS)]
    if partition_chains is not None:
        for chain, description in enumerate(chains):
            order = [name for name, _ in description["segments"] if name != module.name]
            if order != PARTITION_INSTANCES:
                raise CheckError(f"{module.name} chain {chain} passes {', '.join(order) or 'no partition'}, "
                                 f"not {', '.join(PARTITION_INSTANCES)}")
    return chains


# PLANTED FAULT
def net_text(net):
    return net + " " if net.startswith("\\") else net


def break_chain(netlist, chains, chain, kind, target):
    # The fault goes on a flop in the middle of the chain's own flops. A skip
    # gives it the scan input of the flop ahead, so the chain loses one stage
    # and its polarity. A tie holds its scan input low.
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        raise CheckError(f"chain {chain} has too few flops of its own for a planted fault")
    victim = flops[len(flops) // 2]
    new_net = flops[len(flops) // 2 - 1].pins["SI"] if kind == "skip" else "1'b0"
    text = netlist.read_text()
    head = re.search(re.escape(net_text(victim.name)) + r"\s*\(", text)
    if head is None:
        raise CheckError(f"{victim.name} not found in {netlist}")
    tail = text.index(");", head.end())
    statement = text[head.end():tail]
    statement, count = re.subn(r"\.SI\([^)]*\)", f".SI({net_text(new_net)})", statement)
    if count != 1:
        raise CheckError(f"{victim.name} has {count} SI connections in {netlist}")
    target.write_text(text[:head.end()] + statement + text[tail:])
    return victim.name, new_net


# SIMULATION
def run_tool(command, timeout, log_path, cwd=None):
    # Each tool runs in its own session, so that a time-out also ends the
    # compiler processes that it starts.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, cwd=cwd)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log_path.write_text(" ".join(map(str, command)) + f"\ntimed out after {timeout} s\n")
        raise CheckError(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    log_path.write_text(" ".join(map(str, command)) + "\n" + output)
    return process.returncode, output


def liberty_files():
    files = []
    for threshold in ["RVT", "LVT", "SLVT"]:
        files += [LIB_DIR / f"asap7sc7p5t_AO_{threshold}_TT_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_INVBUF_{threshold}_TT_nldm_220122.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_OA_{threshold}_TT_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_SEQ_{threshold}_TT_nldm_220123.lib",
                  LIB_DIR / f"asap7sc7p5t_SIMPLE_{threshold}_TT_nldm_211120.lib.gz"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"kit Liberty missing: {', '.join(missing)}")
    return files


def cell_models(build, timeout):
    # Yosys turns each cell's Liberty function into a model. It leaves out the
    # clock gate, whose model comes from the bench.
    target = build / "asap7_cells.v"
    files = liberty_files()
    if target.is_file() and all(target.stat().st_mtime > path.stat().st_mtime for path in files):
        return target
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not installed")
    partial = build / f"asap7_cells.{os.getpid()}.v"
    script = "read_liberty -ignore_miss_func " + " ".join(map(str, files)) + f"; write_verilog -noattr {partial}"
    status, _ = run_tool(["yosys", "-q", "-p", script], timeout, build / "cells.log")
    if status != 0 or not partial.is_file():
        raise CheckError(f"yosys could not model the kit cells, see {build / 'cells.log'}")
    os.replace(partial, target)
    return target


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    return names


def dut_include(module, out_dir):
    driven = {"clk": "clk", "rst_n": "rst_n", "s_axi_aresetn": "rst_n", "scan_en": "scan_en",
              "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, (direction, bounds) in module.ports.items():
        if name in driven:
            lines.append(f".{name}({driven[name]})")
        elif direction == "input":
            lines.append(f".{name}('0)")
        else:
            lines.append(f".{name}()")
    for name, bounds in [("clk", None), ("scan_en", None), ("scan_in", (7, 0)), ("scan_out", (7, 0))]:
        if name not in module.ports or module.ports[name][1] != bounds:
            raise CheckError(f"{module.name} has no port {name}{'' if bounds is None else '[7:0]'}")
    text = f"{module.name} dut (\n  " + ",\n  ".join(lines) + "\n);\n"
    path = out_dir / "scan_dut.svh"
    path.write_text(text)
    return path


def simulate(args, netlists, top_module, chains, out_dir):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    for path in [CLOCK_GATE_MODEL, TESTBENCH] + MEMORY_MODELS:
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    build = args.build
    cells = cell_models(build, args.timeout)
    sources = [cells, CLOCK_GATE_MODEL] + MEMORY_MODELS + netlists
    known = defined_modules(sources)
    used = set()
    for module in args.modules.values():
        used.update(instance.cell for instance in module.instances)
    missing = sorted(used - known)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    dut_include(top_module, out_dir)

    # COMPILE
    started = time.monotonic()
    obj_dir = out_dir / "obj"
    if obj_dir.exists():
        shutil.rmtree(obj_dir)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_tb", "-I" + str(out_dir), "--Mdir", str(obj_dir), "-o", "scan_sim",
               "-CFLAGS", "-O0"] + [str(path) for path in sources] + [str(TESTBENCH)]
    status, output = run_tool(command, args.timeout, out_dir / "compile.log")
    if status != 0:
        errors = [line for line in output.splitlines() if line.startswith("%Error")]
        raise CheckError(f"verilator failed ({errors[0] if errors else f'exit status {status}'}), "
                         f"see {out_dir / 'compile.log'}")
    compile_time = time.monotonic() - started

    # SIMULATE
    started = time.monotonic()
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverted{index}={chain['inverted']}"]
    status, output = run_tool([str(obj_dir / "scan_sim")] + plusargs, args.timeout, out_dir / "sim.log")
    run_time = time.monotonic() - started
    return status, output, compile_time, run_time


def judge(output, status):
    rows = {}
    for line in output.splitlines():
        match = RESULT_ROW.match(line)
        if match:
            rows[int(match.group(1))] = {"length": int(match.group(2)), "mismatches": int(match.group(5)),
                                        "result": match.group(6)}
    passed = status == 0 and "SCAN SHIFT PASS" in output and len(rows) == CHAINS and \
        all(row["mismatches"] == 0 for row in rows.values())
    return passed, rows


def describe(chains, name):
    print(f"{name}: chains traced from scan_in to scan_out")
    for index, chain in enumerate(chains):
        parts = " + ".join(f"{segment} {length}" for segment, length in chain["segments"])
        print(f"  chain {index}: {chain['length']} flops ({parts}), "
              f"{'inverted' if chain['inverted'] else 'true'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="routed isu_subcore netlist")
    parser.add_argument("--top", type=pathlib.Path, help="isu_top netlist; without it the partition runs alone")
    parser.add_argument("--marker", type=pathlib.Path, help="file that must exist before the partition is read")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/scan")
    parser.add_argument("--name", help="folder under the build area")
    parser.add_argument("--break-chain", metavar="CHAIN:KIND",
                        help="plant a fault on one chain (KIND skip or tie) and expect exactly it to fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    name = args.name or ("top" if args.top else "partition")
    out_dir = args.build / name
    out_dir.mkdir(parents=True, exist_ok=True)
    verdict = "SCAN-SHIFT-BAD" if args.break_chain else "SCAN-SHIFT"
    try:
        if args.marker and not args.marker.is_file():
            raise CheckError(f"{args.marker} is missing, so {args.partition} is not complete")
        for path in [args.partition, args.top]:
            if path and not path.is_file():
                raise CheckError(f"netlist {path} is missing")
        started = time.monotonic()
        partition_modules = read_netlist(args.partition)
        if PARTITION not in partition_modules:
            raise CheckError(f"{args.partition} holds no module {PARTITION}")
        partition = partition_modules[PARTITION]
        partition_chains = trace_chains(partition)
        args.modules = dict(partition_modules)
        if args.top:
            top_modules = read_netlist(args.top)
            if "isu_top" not in top_modules:
                raise CheckError(f"{args.top} holds no module isu_top")
            top = top_modules["isu_top"]
            chains = trace_chains(top, partition_chains)
            args.modules.update(top_modules)
            describe(chains, f"isu_top ({args.top}, {args.partition})")
        else:
            top = partition
            chains = partition_chains
            describe(chains, f"isu_subcore ({args.partition})")
        print(f"traced in {time.monotonic() - started:.1f} s")

        netlist = args.top if args.top else args.partition
        netlists = [args.partition, args.top] if args.top else [args.partition]
        planted = None
        if args.break_chain:
            match = re.fullmatch(r"(\d+):(skip|tie)", args.break_chain)
            if not match or int(match.group(1)) >= CHAINS:
                raise CheckError(f"--break-chain takes CHAIN:skip or CHAIN:tie, not {args.break_chain}")
            planted = (int(match.group(1)), match.group(2))
            broken = out_dir / f"broken_{netlist.name}"
            victim, new_net = break_chain(netlist, chains, planted[0], planted[1], broken)
            netlists[-1] = broken
            print(f"planted fault on chain {planted[0]}: SI of {victim} now on {new_net} ({broken})")

        status, output, compile_time, run_time = simulate(args, netlists, top, chains, out_dir)
        print(output.strip())
        print(f"compiled in {compile_time:.0f} s, simulated in {run_time:.1f} s")
        passed, rows = judge(output, status)
    except CheckError as error:
        print(f"{verdict} FAIL: {error}")
        return 1

    if not planted:
        if passed:
            print(f"{verdict} PASS")
            return 0
        print(f"{verdict} FAIL: see {out_dir / 'sim.log'}")
        return 1

    # A planted fault passes only when its own chain fails in the way that the
    # fault predicts and every other chain still passes.
    chain, kind = planted
    expected = chains[chain]
    if kind == "skip":
        sign = "true" if expected["inverted"] else "inverted"
        reason = f"output follows latency {expected['length'] - 1} {sign}"
    else:
        reason = "output stuck at"
    others = [index for index, row in rows.items() if index != chain and row["mismatches"] != 0]
    problems = []
    if passed or "SCAN SHIFT FAIL" not in output:
        problems.append("the simulation did not fail")
    if len(rows) != CHAINS:
        problems.append(f"{len(rows)} result rows instead of {CHAINS}")
    if chain not in rows or rows[chain]["mismatches"] == 0 or reason not in rows[chain]["result"]:
        problems.append(f"chain {chain} does not report '{reason}'")
    if others:
        problems.append(f"chains {others} failed as well")
    if problems:
        print(f"{verdict} FAIL: " + "; ".join(problems))
        return 1
    print(f"{verdict} PASS: chain {chain} failed as planted ({rows[chain]['result'][6:]}), the other chains passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
