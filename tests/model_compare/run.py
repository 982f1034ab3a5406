#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import isu_model  # noqa: E402
import programs  # noqa: E402
from programs import UNIT_FP32_A, UNIT_INTEGER, UNIT_LOAD_STORE, UNIT_SPECIAL, line_base  # noqa: E402

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_RAMS = ["fakeram_256x128", "fakeram_32x46"]
WARPS = 12
TRACE_LINE = re.compile(r"^T (\d+) (\w+)((?: [0-9a-fA-F]+)*)$")


class CompareError(Exception):
    pass


# PROGRAM
def build_program():
    program = programs.Program("model_compare", 1201)
    rng = program.rng

    program.at(line_base(0x3000))
    program.label("straight", entry=True)
    for _ in range(30):
        program.op(stall=rng.choice((1, 1, 2, 3)), unit=rng.choice((0, 1, 2, 3, 4, 5, 7)),
                   sources=tuple(rng.choice((None, 0, 1)) for _ in range(3)),
                   yield_flag=int(rng.random() < 0.1))
    program.exit()

    program.at(line_base(0x3010))
    program.label("loads", entry=True)
    writer = programs.CodeWriter(program, var_share=0.45)
    writer.block(24)
    program.jump(program.address + 11)
    program.at(program.address + 10)
    writer.block(30)
    program.exit(wait_mask=writer.flush_mask())

    program.at(line_base(0x3030))
    program.label("barrier", entry=True)
    writer = programs.CodeWriter(program, var_share=0.3)
    writer.block(10)
    program.barrier(stall=1, wait_mask=writer.flush_mask())
    writer.block(10)
    program.exit(wait_mask=writer.flush_mask())

    # Three lines of one L0 set, visited twice, so that lines are replaced and fetched again.
    first = line_base(0x3040)
    second = line_base(0x3060)
    third = line_base(0x3080)
    program.at(first)
    program.label("conflict", entry=True)
    writer = programs.CodeWriter(program, var_share=0.2)
    writer.block(6)
    program.jump(second)
    program.at(second)
    writer.block(6)
    program.jump(third)
    program.at(third)
    writer.block(6)
    program.jump(first + 7)
    program.at(first + 7)
    program.op(stall=1, unit=UNIT_INTEGER, sources=(0, None, None))
    program.jump(second + 7)
    program.at(second + 7)
    program.op(stall=1, unit=UNIT_FP32_A, sources=(1, None, None))
    program.exit(wait_mask=writer.flush_mask())

    program.at(line_base(0x30A0))
    program.label("queue", entry=True)
    for index in range(40):
        if index % 3 == 1:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
        else:
            program.op(stall=1, unit=rng.choice((UNIT_INTEGER, UNIT_SPECIAL)), sources=(rng.getrandbits(1), None, None))
    program.exit()
    return program


# STIMULUS
SCENARIOS = (
    # name, seed, L1 latency, release latency, last cycle of the ideal L1 and idle lanes,
    # longest exec_busy burst
    ("steady", 7, 6, 9, 1500, 1),
    ("tight", 11, 1, 3, 0, 1),
    ("bursts", 23, 3, 12, 0, 12),
)


def build_stimulus(seed, l1_latency, release_latency, ideal_until, longest_busy):
    program = build_program()
    rng = random.Random(seed)
    labels = dict(program.labels)
    cycles = 4200
    stimulus = {"cycles": cycles, "l1_latency": l1_latency, "release_latency": release_latency,
                "image": program.images[0]}

    plan = [(20, "straight", 1), (20, "straight", 4), (300, "loads", 16), (300, "barrier", 8),
            (900, "conflict", 12), (1200, "queue", 8), (1500, "loads", 24), (1500, "barrier", 12),
            (2100, "conflict", 20), (2100, "queue", 12), (2800, "loads", 16), (2800, "straight", 8),
            (3000, "straight", 64), (3000, "barrier", 16), (3400, "conflict", 12), (3400, "queue", 4)]
    stimulus["launches"] = [(cycle, isu_model.pack_launch(labels[name], count, tag))
                            for tag, (cycle, name, count) in enumerate(plan, start=1)]

    stimulus["axi"] = [(100, 0, 0x000, 0), (400, 1, 0x004, 0x1B), (460, 1, 0x004, 0x1F),
                       (1000, 1, 0x004, 0x0F), (1400, 1, 0x004, 0x1F),
                       (1700, 0, 0x040, 0), (1700, 0, 0x044, 0), (1700, 0, 0x048, 0), (1700, 0, 0x054, 0),
                       (1700, 0, 0x008, 0), (1700, 0, 0x00C, 0), (1700, 0, 0x010, 0), (1700, 0, 0x080, 0),
                       (1800, 1, 0x008, 0x3F), (1800, 0, 0x008, 0), (2598, 0, 0x040, 0),
                       (2606, 0, 0x040, 0), (2606, 0, 0x010, 0), (3050, 1, 0x004, 0x15),
                       (3060, 0, 0x004, 0), (3060, 0, 0x0C4, 0), (3060, 0, 0x014, 0),
                       (3110, 0, 0x004, 0), (3110, 0, 0x008, 0), (3300, 0, 0x070, 0), (3300, 0, 0x044, 0),
                       (3900, 0, 0x040, 0), (3900, 0, 0x050, 0), (3900, 0, 0x060, 0), (3900, 0, 0x070, 0)]

    # Ideal L1 and idle lanes up to ideal_until, then a slow L1 and busy lanes. A core reset and
    # an AXI4-Lite reset come later. Flag bit 4 asks for a fill beat with no request in flight.
    flags = []
    busy = []
    injected = []
    bursts = [[0] * 8 for _ in range(4)]        # cycles left of each unit's busy burst
    for cycle in range(cycles):
        rst_n = int(cycle >= 8 and not 2600 <= cycle < 2606)
        aresetn = int(cycle >= 8 and not 3100 <= cycle < 3110)
        if cycle < ideal_until:
            ready, beat_ok, lanes = 1, 1, 0
        else:
            ready = int(rng.random() < 0.8)
            beat_ok = int(rng.random() < 0.75)
            lanes = 0
            for part in range(4):
                if rng.random() < 0.04:
                    bursts[part][rng.randrange(8)] = rng.randint(1, longest_busy)
                for unit in range(8):
                    if bursts[part][unit]:
                        bursts[part][unit] -= 1
                        lanes |= 1 << (8 * part + unit)
        stray = int(cycle in (1300, 2606, 3700))
        flags.append((stray << 4) | (rst_n << 3) | (aresetn << 2) | (ready << 1) | beat_ok)
        busy.append(lanes)
        injected.append(0)
    injected[600] = isu_model.pack_release(63, 1)
    injected[601] = isu_model.pack_release(45, 2, 4)
    stimulus.update(flags=flags, busy=busy, injected=injected)
    return stimulus


def write_stimulus(stimulus, path):
    lines = [f"cycles {stimulus['cycles']} {stimulus['l1_latency']} {stimulus['release_latency']}"]
    for address, word in sorted(stimulus["image"].items()):
        lines.append(f"code {address:x} {word:032x}")
    for cycle, word in stimulus["launches"]:
        lines.append(f"launch {cycle} {word:016x}")
    for cycle, write, address, data in stimulus["axi"]:
        lines.append(f"axi {cycle} {write} {address:x} {data:x}")
    for flag, lanes, event in zip(stimulus["flags"], stimulus["busy"], stimulus["injected"]):
        lines.append(f"pins {flag:x} {lanes:x} {event:x}")
    path.write_text("\n".join(lines) + "\n")


# MODEL SIDE
def run_model(stimulus, model):
    """The bench's sources around the model, cycle by cycle, in the order that the bench uses."""
    image = stimulus["image"]
    launches = list(stimulus["launches"])
    axi_ops = list(stimulus["axi"])
    requests = []
    beat = 0
    releases = []
    trace = []
    owners = {}
    last_ready = None
    axi = {"aw": 0, "w": 0, "b": 0, "ar": 0, "r": 0, "awaddr": 0, "wdata": 0, "araddr": 0}

    for now in range(stimulus["cycles"]):
        flag = stimulus["flags"][now]
        rst_n = (flag >> 3) & 1
        inputs = {"rst_n": rst_n, "s_axi_aresetn": (flag >> 2) & 1, "fetch_req_ready": (flag >> 1) & 1,
                  "s_axi_bready": 1, "s_axi_rready": 1, "s_axi_wstrb": 0xF}
        for part in range(4):
            inputs[f"exec_busy{part}"] = (stimulus["busy"][now] >> (8 * part)) & 0xFF
        if not rst_n:
            requests.clear()
            beat = 0
            releases.clear()
        fill_valid = 0
        if requests and requests[0][1] <= now and flag & 1:
            fill_valid = 1
            inputs["fill_data"] = isu_model.fill_beats(image, requests[0][0])[beat]
        stray = int(bool(flag & 0x10 and not requests))
        inputs["fill_valid"] = fill_valid | stray
        if stray:
            inputs["fill_data"] = 0
            trace.append(f"T {now} stray 0")
        if stimulus["injected"][now]:
            releases.append((now, stimulus["injected"][now]))
        event = 0
        taken = 0
        for entry in list(releases):
            if taken == 2:
                break
            if entry[0] <= now:
                event |= entry[1] << (12 * taken)
                releases.remove(entry)
                taken += 1
        inputs["release_event"] = event
        launch_valid = int(bool(rst_n and launches and launches[0][0] <= now))
        inputs["launch_valid"] = launch_valid
        inputs["launch_data"] = launches[0][1] if launch_valid else 0
        inputs.update(s_axi_awvalid=axi["aw"], s_axi_awaddr=axi["awaddr"], s_axi_wvalid=axi["w"],
                      s_axi_wdata=axi["wdata"], s_axi_arvalid=axi["ar"], s_axi_araddr=axi["araddr"])

        owner = model.head[0] if getattr(model, "head", None) is not None else None
        outputs = model.step(inputs)

        if outputs["launch_ready"] != last_ready:
            trace.append(f"T {now} launch_ready {outputs['launch_ready']}")
        last_ready = outputs["launch_ready"]
        if launch_valid and outputs["launch_ready"]:
            trace.append(f"T {now} launch {launches[0][1]:016x}")
            launches.pop(0)
        if outputs["fetch_req_valid"]:
            ready = inputs["fetch_req_ready"]
            trace.append(f"T {now} fetch {outputs['fetch_req_addr']:012x} {ready}")
            if ready:
                requests.append((outputs["fetch_req_addr"], now + stimulus["l1_latency"]))
                owners[now] = owner
        if fill_valid:
            trace.append(f"T {now} fill {requests[0][0]:016x} {beat}")
            beat += 1
            if beat == 4:
                beat = 0
                requests.pop(0)
        if event:
            trace.append(f"T {now} release {event:06x}")
        for part in range(4):
            value = outputs[f"issue_op{part}"]
            if rst_n and (value >> 139) & 1:
                trace.append(f"T {now} issue{part} {value:035x}")
                barrier = (value >> 5) & 7
                if barrier < 6:
                    warp = ((value >> 135) & 0xF) * 4 + part
                    releases.append((now + stimulus["release_latency"] + ((value >> 96) & 3),
                                     isu_model.pack_release(warp, barrier)))

        if outputs["axi_phase"] and inputs["s_axi_aresetn"]:
            if axi["aw"] and outputs["s_axi_awready"]:
                trace.append(f"T {now} aw {axi['awaddr']:03x}")
                axi["aw"] = 0
            if axi["w"] and outputs["s_axi_wready"]:
                trace.append(f"T {now} w {axi['wdata']:08x}")
                axi["w"] = 0
            if outputs["s_axi_bvalid"]:
                trace.append(f"T {now} b {outputs['s_axi_bresp']}")
                axi["b"] = 0
            if axi["ar"] and outputs["s_axi_arready"]:
                trace.append(f"T {now} ar {axi['araddr']:03x}")
                axi["ar"] = 0
            if outputs["s_axi_rvalid"]:
                trace.append(f"T {now} r {outputs['s_axi_rdata']:08x} {outputs['s_axi_rresp']}")
                axi["r"] = 0
            if not any(axi[key] for key in ("aw", "w", "b", "ar", "r")) and axi_ops and axi_ops[0][0] <= now:
                _, write, address, data = axi_ops.pop(0)
                if write:
                    axi.update(aw=1, w=1, b=1, awaddr=address, wdata=data)
                else:
                    axi.update(ar=1, r=1, araddr=address)
    return trace, owners


# RTL SIDE
def run_tool(command, timeout, log_path, cwd=None):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, cwd=cwd)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log_path.write_text(" ".join(command) + f"\ntimed out after {timeout} s\n")
        raise CompareError(f"{command[0]} timed out after {timeout} s")
    log_path.write_text(" ".join(command) + "\n" + output)
    return process.returncode, output


def corrected_kit_ram(name, out_dir):
    # The kit model ORs a write into the old word, which would merge a replaced L0 line with the
    # line before it, so the copy writes the word and drops the specify block.
    source = FLOW_HOME / "platforms/asap7/verilog" / f"{name}.v"
    if not source.is_file():
        raise CompareError(f"kit model {source} is missing")
    text = source.read_text()
    text, specify_count = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "", text, flags=re.S)
    text, write_count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if specify_count != 1 or write_count != 1:
        raise CompareError(f"kit model {source} no longer has the expected write or specify block")
    target = out_dir / f"{name}.v"
    target.write_text(text)
    return target


def build_bench(out_dir, threads):
    if shutil.which("verilator") is None:
        raise CompareError("verilator is not installed")
    src_dir = out_dir / "src"
    src_dir.mkdir(parents=True, exist_ok=True)
    files = sorted((ROOT / "rtl/pkg").glob("*.sv")) + sorted((ROOT / "rtl").glob("*.sv"))
    files += sorted((ROOT / "rtl/macros").glob("*.v"))
    files += [corrected_kit_ram(name, src_dir) for name in KIT_RAMS]
    files += [ROOT / "tb/models/ICGx1_ASAP7_75t_R.v", ROOT / "tests/model_compare/compare_tb.sv"]
    for path in files:
        if not path.is_file():
            raise CompareError(f"{path} is missing")
    binary = out_dir / "obj/Vcompare_tb"
    if binary.is_file() and all(path.stat().st_mtime < binary.stat().st_mtime for path in files
                                if path.parent != src_dir):
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "compare_tb", "--Mdir", str(out_dir / "obj"), "-j", str(threads),
               "-I" + str(ROOT / "rtl/pkg"), "-I" + str(ROOT / "rtl")] + [str(path) for path in files]
    status, output = run_tool(command, 1200, out_dir / "build.log", cwd=ROOT)
    if status != 0 or not binary.is_file():
        errors = [line for line in output.splitlines() if "%Error" in line]
        raise CompareError(f"verilator build failed: {errors[0] if errors else 'exit status ' + str(status)}")
    return binary


def run_bench(binary, out_dir):
    status, output = run_tool([str(binary), f"+dir={out_dir}"], 600, out_dir / "bench.log", cwd=ROOT)
    if status != 0 or "COMPARE DONE" not in output:
        raise CompareError(f"bench run failed (exit status {status}), see {out_dir / 'bench.log'}")
    if "COMPARE FAIL" in output:
        raise CompareError(next(line for line in output.splitlines() if "COMPARE FAIL" in line))
    return [line for line in output.splitlines() if line.startswith("T ")]


# COMPARE
def parse(trace, side):
    events = []
    for line in trace:
        match = TRACE_LINE.match(line.strip())
        if not match:
            raise CompareError(f"{side} trace line not understood: {line}")
        values = tuple(int(field, 16) for field in match.group(3).split())
        events.append((int(match.group(1)), match.group(2), values))
    return events


def show(event):
    if event is None:
        return "nothing"
    cycle, name, values = event
    return f"cycle {cycle} {name} " + " ".join(f"{value:x}" for value in values)


def compare(rtl_trace, model_trace):
    """Events of each side, the cycles whose events differ, and the first such cycle with its events."""
    rtl_events = parse(rtl_trace, "RTL")
    model_events = parse(model_trace, "model")
    by_cycle = {}
    for side, events in ((0, rtl_events), (1, model_events)):
        for event in events:
            by_cycle.setdefault(event[0], ([], []))[side].append(event)
    differing = [cycle for cycle in sorted(by_cycle) if sorted(by_cycle[cycle][0]) != sorted(by_cycle[cycle][1])]
    first = None
    if differing:
        cycle = differing[0]
        first = (cycle, sorted(by_cycle[cycle][0]), sorted(by_cycle[cycle][1]))
    return rtl_events, model_events, differing, first


def first_by_kind(rtl_events, model_events):
    """First cycle at which each kind of event differs."""
    kinds = {}
    for side, events in ((0, rtl_events), (1, model_events)):
        for cycle, name, values in events:
            kind = name.rstrip("0123") if name.startswith("issue") else name
            kinds.setdefault(kind, ([], []))[side].append((cycle, name, values))
    result = {}
    for kind, (rtl, model) in sorted(kinds.items()):
        rtl.sort()
        model.sort()
        for index in range(max(len(rtl), len(model))):
            left = rtl[index] if index < len(rtl) else None
            right = model[index] if index < len(model) else None
            if left != right:
                result[kind] = min(event[0] for event in (left, right) if event is not None)
                break
    return result


def refetch_errors(events, owners):
    """Line requests that come again before another line of their L0 set has been filled.

    Each partition has its own L0 of 32 sets and two ways, so a line leaves it only when another
    line of its set is installed there, or at a core reset. owners gives the partition of each
    request by cycle; fills follow the requests in order, four beats to a line."""
    errors = []
    last_request = {}
    filled = {}
    order = []
    for cycle, name, values in sorted(events):
        if name == "reset":
            last_request.clear()
            order.clear()
        elif name == "fill":
            line, beat = values
            if beat == 3:
                partition = order.pop(0)
                filled.setdefault((partition, line & 31), []).append((cycle, line))
        elif name == "fetch" and values[1]:
            line = values[0]
            partition = owners[cycle]
            order.append(partition)
            key = (partition, line)
            if key in last_request:
                since = last_request[key]
                others = [other for when, other in filled.get((partition, line & 31), [])
                          if when > since and other != line]
                if not others:
                    errors.append(f"partition {partition} requested line {line:x} in cycle {since} "
                                  f"and again in cycle {cycle}")
            last_request[key] = cycle
    return errors


def plant(model):
    # Bad case: launch_ready one cycle late at the model's port.
    original = model.step
    held = {"launch_ready": 0}

    def late(inputs):
        outputs = original(inputs)
        held["launch_ready"], outputs["launch_ready"] = outputs["launch_ready"], held["launch_ready"]
        return outputs

    model.step = late


def run_scenario(name, seed, l1_latency, release_latency, ideal_until, longest_busy, binary, out_dir,
                 planted=False):
    stimulus = build_stimulus(seed, l1_latency, release_latency, ideal_until, longest_busy)
    scenario_dir = out_dir / name
    scenario_dir.mkdir(parents=True, exist_ok=True)
    write_stimulus(stimulus, scenario_dir / "stimulus.txt")
    rtl_trace = run_bench(binary, scenario_dir)
    model_trace, owners = run_model(stimulus, isu_model.IsuModel(WARPS))
    stimulus["owners"] = owners
    (scenario_dir / "rtl_trace.txt").write_text("\n".join(rtl_trace) + "\n")
    (scenario_dir / "model_trace.txt").write_text("\n".join(model_trace) + "\n")
    planted_trace = None
    if planted:
        model = isu_model.IsuModel(WARPS)
        plant(model)
        planted_trace, _ = run_model(stimulus, model)
    return stimulus, rtl_trace, model_trace, planted_trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/model_compare"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bad", action="store_true",
                        help="plant a one-cycle fault in the model, which must be caught")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    label = "model-compare-bad" if args.bad else "model-compare"

    try:
        binary = build_bench(out_dir, args.threads)
        runs = [(scenario[0],) + run_scenario(*scenario, binary, out_dir, planted=args.bad)
                for scenario in SCENARIOS]
    except (CompareError, AssertionError, KeyError) as error:
        print(f"{label} FAIL: {error}")
        return 1

    if args.bad:
        # The planted fault counts as caught only when it shows before the first mismatch of
        # the model as it stands.
        name, stimulus, rtl_trace, model_trace, planted_trace = runs[0]
        _, _, clean_differing, _ = compare(rtl_trace, model_trace)
        _, _, differing, first = compare(rtl_trace, planted_trace)
        limit = clean_differing[0] if clean_differing else stimulus["cycles"]
        if first is None or first[0] >= limit:
            print(f"{label} FAIL: the planted fault was not seen before cycle {limit} of {name}")
            return 1

        # The L0 check must also flag a request repeated one cycle after the first.
        rtl_events = parse(rtl_trace, "RTL")
        request = next(event for event in rtl_events if event[1] == "fetch" and event[2][1])
        repeated = (request[0] + 1, "fetch", request[2])
        owners = dict(stimulus["owners"])
        owners[repeated[0]] = owners[request[0]]
        if not refetch_errors(rtl_events + [repeated], owners):
            print(f"{label} FAIL: a repeated line request was not flagged")
            return 1
        print(f"{name}: repeated request for line {request[2][0]:x} in cycle {repeated[0]} flagged")
        cycle, rtl_events, model_events = first
        print(f"{name}: planted fault seen in cycle {cycle}")
        print("  RTL:   " + ("; ".join(show(event) for event in rtl_events) or "nothing"))
        print("  model: " + ("; ".join(show(event) for event in model_events) or "nothing"))
        print(f"{label} PASS")
        return 0

    failed = False
    for name, stimulus, rtl_trace, model_trace, _ in runs:
        rtl_events, model_events, differing, first = compare(rtl_trace, model_trace)
        issued = sum(1 for event in rtl_events if event[1].startswith("issue"))
        print(f"{name}: {stimulus['cycles']} cycles compared, {len(rtl_events)} RTL events "
              f"({issued} operations), {len(model_events)} model events, {len(differing)} cycles differ")
        if issued == 0:
            print(f"{name}: the RTL trace has no operations")
            failed = True
        if first is not None:
            failed = True
            cycle, rtl_first, model_first = first
            print(f"  first mismatch in cycle {cycle}")
            print("    RTL:   " + ("; ".join(show(event) for event in rtl_first) or "nothing"))
            print("    model: " + ("; ".join(show(event) for event in model_first) or "nothing"))
            kinds = first_by_kind(rtl_events, model_events)
            print("  first differing cycle by event: " + ", ".join(f"{kind} {cycle}" for kind, cycle in kinds.items()))
        resets = [(cycle, "reset", ()) for cycle, flag in enumerate(stimulus["flags"])
                  if not flag & 8 and cycle and stimulus["flags"][cycle - 1] & 8]
        # The partition of each request is the model's, which is exact while the traces match.
        refetched = refetch_errors(rtl_events + resets, stimulus["owners"])
        taken = [(stimulus["owners"].get(event[0]), event[2][0]) for event in rtl_events
                 if event[1] == "fetch" and event[2][1]]
        print(f"  {len(taken)} line requests, {len(taken) - len(set(taken))} of them for a line "
              f"requested before, {len(refetched)} for a line still in the L0")
        for error in refetched[:5]:
            print("    " + error)
        failed = failed or bool(refetched)
    print(f"{label} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
