#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import isu_model  # noqa: E402
from port_scenarios import SCENARIOS, WARPS, build_stimulus, plant, run_model  # noqa: E402

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_RAMS = ["fakeram_256x128", "fakeram_32x46"]
TRACE_LINE = re.compile(r"^T (\d+) (\w+)((?: [0-9a-fA-F]+)*)$")


class CompareError(Exception):
    pass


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
