import random

import isu_model
import programs
from programs import UNIT_FP32_A, UNIT_FP32_B, UNIT_FP64, UNIT_INTEGER, UNIT_LOAD_STORE, \
    UNIT_SPECIAL, line_base

WARPS = 12
PARTITIONS = 4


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


def plant(model):
    # Bad case: launch_ready one cycle late at the model's port.
    original = model.step
    held = {"launch_ready": 0}

    def late(inputs):
        outputs = original(inputs)
        held["launch_ready"], outputs["launch_ready"] = outputs["launch_ready"], held["launch_ready"]
        return outputs

    model.step = late


# SLOT-FREE SCENARIO
# Every round starts from a core reset. Parked warps take every warp slot but one, a target block of one
# warp takes that slot, and a launch of one warp waits for it. The parked warps wait on SB5, whose release
# is due long after the round ends, so only the target's exit can free a slot.
ROUND_CYCLES = 200
RESET_CYCLES = 6
LAUNCH_OFFSET = 10
PARK_LATENCY = 1000
PAD_LIMIT = 12
BUSY_WINDOW = 14
LOAD_STORE_BUSY = 1 << UNIT_LOAD_STORE
VARIANTS = ("fixed", "queued_load", "store", "after_other", "idle")


def build_slot_free_program():
    program = programs.Program("slot_free", 1301)
    starts = {}

    program.at(line_base(0x3200))
    starts["parked"] = program.address
    program.op(stall=2, unit=UNIT_INTEGER, wr_barrier=5, sources=(0, None, None))
    program.op(stall=1, unit=UNIT_INTEGER, wait_mask=1 << 5)
    program.exit()
    starts["waiter"] = program.address
    program.op(stall=1, unit=UNIT_FP32_A, sources=(1, None, None))
    program.exit()

    # Parked warps of a round whose target must exit right after another warp's select run a few
    # operations first, so that the target's partition selects other warps around its exit.
    program.at(line_base(0x3201))
    starts["streaming"] = program.address
    for unit in (UNIT_FP32_A, UNIT_INTEGER, UNIT_FP32_B):
        program.op(stall=1, unit=unit, sources=(None, 1, None))
    program.op(stall=2, unit=UNIT_INTEGER, wr_barrier=5, sources=(0, None, None))
    program.op(stall=1, unit=UNIT_INTEGER, wait_mask=1 << 5)
    program.exit()

    # Each tail follows PAD_LIMIT pad operations, so that a round can start its target up to that many
    # instructions ahead of the tail.
    tails = {
        "fixed": [dict(stall=1, unit=UNIT_FP32_A, sources=(0, 1, 1), rd_barrier=1)],
        "queued_load": [dict(stall=1, unit=UNIT_INTEGER, sources=(0, 0, 0)),
                        dict(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))],
        "after_other": [dict(stall=1, unit=UNIT_INTEGER, sources=(1, None, None))],
        "idle": [dict(stall=6, unit=UNIT_FP64, sources=(0, 1, None), rd_barrier=2)],
    }
    # A store tail puts the store alone in queue entry 0 to 3. Loads that read three sources of bank 0
    # wait for their bank, so all but the first of a group enter the queue and move its head on, and they
    # have left before the store comes. The store reads three sources of bank 0 right behind a fixed-latency
    # operation that reads three of them too, so it cannot leave in its own allocate cycle.
    load = dict(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
    bank_fill = dict(stall=1, unit=UNIT_INTEGER, sources=(0, 0, 0))
    store = dict(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
    pause = dict(stall=12, unit=UNIT_FP32_B, sources=(None, 1, None))
    for entry in range(4):
        tails[f"store_e{entry}"] = [load] * (entry + 1) * bool(entry) + [pause] * bool(entry) + [bank_fill, store]

    # Each tail fills one line of its own, so that no fetch miss falls between its instructions.
    line = 0x3202
    for name, tail in tails.items():
        program.at(line_base(line + 2) - PAD_LIMIT)
        for _ in range(PAD_LIMIT):
            program.op(stall=1, unit=UNIT_FP32_B, sources=(None, 1, None))
        starts[name] = program.address
        for fields in tail:
            program.op(**fields)
        program.exit()
        line += 3
    return program, starts


def slot_free_rounds():
    """Target slot and tail of every round: each local warp of each partition in turn, twice over, then a
    store in each queue entry for each local warp of partition 0."""
    plan = []
    for sweep in range(2):
        for local in range(WARPS):
            for part in range(PARTITIONS):
                variant = VARIANTS[(local * PARTITIONS + part + 2 * sweep) % len(VARIANTS)]
                plan.append((part, local, variant, f"store_e{len(plan) % 4}" if variant == "store" else variant))
    for local in range(WARPS):
        for entry in range(4):
            plan.append((0, local, "store", f"store_e{entry}"))
    return [{"part": part, "local": local, "variant": variant, "tail": tail, "pad": 0, "busy_after": None}
            for part, local, variant, tail in plan]


def build_slot_free(rounds=None):
    program, starts = build_slot_free_program()
    rounds = rounds if rounds is not None else slot_free_rounds()
    cycles = ROUND_CYCLES * len(rounds)
    stimulus = {"cycles": cycles, "l1_latency": 2, "release_latency": PARK_LATENCY,
                "image": program.images[0], "rounds": rounds, "starts": starts}
    launches = []
    flags = []
    busy = [0] * cycles
    tag = 0
    for number, entry in enumerate(rounds):
        first = number * ROUND_CYCLES
        # start order from a reset: partition 0 to 3, then the next local warp
        before = PARTITIONS * entry["local"] + entry["part"]
        after = PARTITIONS * WARPS - before - 1
        parked = starts["streaming"] if entry["variant"].startswith("after_other") else starts["parked"]
        plan = [(parked, before), (starts[entry["tail"]] - entry["pad"], 1), (parked, after),
                (starts["waiter"], 1)]
        for start, count in plan:
            if count:
                tag = tag % 127 + 1
                launches.append((first + LAUNCH_OFFSET, isu_model.pack_launch(start, count, tag)))
        entry["first"] = first
        entry["waiter_index"] = len(launches) - 1
        if entry["busy_after"] is not None:
            for cycle in range(first + entry["busy_after"], first + entry["busy_after"] + BUSY_WINDOW):
                busy[cycle] |= LOAD_STORE_BUSY << (8 * entry["part"])
        for cycle in range(first, first + ROUND_CYCLES):
            in_reset = cycle - first < RESET_CYCLES or cycle < 8
            aresetn = int(cycle >= 8)
            flags.append((int(not in_reset) << 3) | (aresetn << 2) | 0b11)
    # CONTROL turns the next-line prefetch off, which halves the fill traffic of a round.
    axi = [(8, 1, 0x004, 0x0F), (30, 0, 0x004, 0), (cycles - 40, 0, 0x040, 0)]
    stimulus.update(launches=launches, axi=axi, flags=flags,
                    busy=busy, injected=[0] * cycles)
    return stimulus


# MODEL OBSERVATION
def watch_partitions(model):
    """Log of (cycle, partition, local warp) for every done at the partition pins, and of queue entries.

    Each partition's queue is tracked as the RTL's ring of four entries: an operation that leaves in its
    allocate cycle takes no entry, and the ring's head returns to entry 0 at a core reset."""
    log = {"done": [], "entry": {}}
    for index, partition in enumerate(model.partitions):
        step = partition.step
        allocate = partition._allocate
        ring = {"head": 0, "count": 0}

        def observe(pins, step=step, index=index, partition=partition, ring=ring):
            if not pins.get("rst_n", 1):
                ring.update(head=0, count=0)
            outputs = step(pins)
            if outputs["done_valid"]:
                log["done"].append((partition.cycle - 1, index, outputs["done_warp"]))
            return outputs

        def allocate_watch(t, leaving, allocate=allocate, partition=partition, index=index, ring=ring):
            entering = partition.allocate_stage
            allocate(t, leaving)
            left = leaving is not None
            if left and ring["count"]:
                ring["head"] = (ring["head"] + 1) % 4
                ring["count"] -= 1
            if entering is not None and not entering.fixed and not (left and leaving[0] is entering):
                log["entry"][(index, entering.warp, entering.select_cycle)] = (ring["head"] + ring["count"]) % 4
                ring["count"] += 1

        partition.step = observe
        partition._allocate = allocate_watch
    return log


def delay_done(model, part):
    # The planted fault: partition part reports every free slot one cycle late.
    partition = model.partitions[part]
    step = partition.step
    held = {"done_valid": 0, "done_warp": 0}

    def late(pins):
        outputs = step(pins)
        for key in held:
            held[key], outputs[key] = outputs[key], held[key]
        return outputs

    partition.step = late


def round_facts(stimulus, trace, log, selects):
    """Per round: the target's done, the waiter's transfer and the variant's own conditions."""
    # launches are taken in the order of the stimulus
    launch_cycles = [int(line.split()[1]) for line in trace if line.split()[2] == "launch"]
    facts = []
    for entry in stimulus["rounds"]:
        first, last = entry["first"], entry["first"] + ROUND_CYCLES
        part, local = entry["part"], entry["local"]
        # a done in the first cycles of a round still belongs to the round before
        dones = [(cycle, index, warp) for cycle, index, warp in log["done"]
                 if first + RESET_CYCLES + 3 <= cycle < last]
        waiter = launch_cycles[entry["waiter_index"]] if entry["waiter_index"] < len(launch_cycles) else None
        target = [cycle for cycle, index, warp in dones if (index, warp) == (part, local)]
        earlier = [done for done in dones if waiter is not None and done[0] < waiter
                   and (done[1], done[2]) != (part, local)]
        # the waiter takes the target's local warp once it is started
        end = waiter if waiter is not None else last
        own = [(cycle, address) for cycle, warp, address, _ in selects[part] if first <= cycle < end and warp == local]
        others = [cycle for cycle, warp, _, _ in selects[part] if first <= cycle < end and warp != local]
        facts.append({"target_done": target[0] if target else None, "waiter": waiter, "earlier": earlier,
                      "own": own, "others": others})
    return facts


def variant_holds(entry, fact, stimulus, log):
    """Whether the round's tail did what its variant names."""
    own = fact["own"]
    if not own or fact["target_done"] is None:
        return False
    exit_cycle = own[-1][0]
    variant = entry["variant"]
    if variant == "after_other_missed":
        return True
    if variant == "after_other":
        return exit_cycle - 1 in fact["others"]
    if variant == "idle":
        return not any(exit_cycle - 4 <= cycle < exit_cycle for cycle in fact["others"]) \
            and own[-2][0] <= exit_cycle - 4
    if variant == "fixed":
        return own[-2][0] == exit_cycle - 1
    if variant == "queued_load":
        return (entry["part"], entry["local"], own[-2][0]) in log["entry"]
    store_select = own[-2][0]
    return (entry["part"], entry["local"], store_select) in log["entry"] and \
        fact["target_done"] > exit_cycle + 10


def try_round(entry, opening):
    """Model facts of one round run on its own, behind the scenario's opening round when it is another.

    Every round starts from a core reset, and CONTROL keeps its value across it, so a round behaves the
    same on its own as in the whole scenario. The whole scenario is checked again afterwards."""
    rounds = [dict(entry)] if entry is opening else [dict(opening), dict(entry)]
    stimulus = build_slot_free(rounds)
    model = isu_model.IsuModel(WARPS)
    log = watch_partitions(model)
    trace, _ = run_model(stimulus, model)
    facts = round_facts(stimulus, trace, log, [partition.select_log for partition in model.partitions])
    return rounds[-1], facts[-1], stimulus, log


def settle_round(entry, opening):
    """Place a round's tail so that it does what its variant names.

    A store round gets a busy window on the load and store unit from the cycle after its store is
    selected, so the store waits in the queue after the exit has passed. A round whose tail does not do
    what its variant names starts its target one pad instruction earlier."""
    for pad in range(PAD_LIMIT + 1):
        entry.update(pad=pad, busy_after=None)
        built, fact, stimulus, log = try_round(entry, opening)
        if entry["variant"] == "store" and len(fact["own"]) >= 2:
            entry["busy_after"] = fact["own"][-2][0] + 1 - built["first"]
            built, fact, stimulus, log = try_round(entry, opening)
        if variant_holds(built, fact, stimulus, log):
            return
    if entry["variant"] != "after_other":
        raise ValueError(f"round at partition {entry['part']} local warp {entry['local']}: no start of the "
                         f"{entry['tail']} tail does what it names")
    # No start puts another warp's select right before the exit, so the round keeps the streaming
    # neighbours and takes the fixed-latency tail instead.
    entry.update(variant="after_other_missed", tail="fixed", pad=0, busy_after=None)


def settle_slot_free():
    """The slot-free stimulus with every round's tail placed, its model trace and the round facts."""
    rounds = slot_free_rounds()
    for entry in rounds:
        settle_round(entry, rounds[0])
    stimulus = build_slot_free(rounds)
    model = isu_model.IsuModel(WARPS)
    log = watch_partitions(model)
    trace, _ = run_model(stimulus, model)
    facts = round_facts(stimulus, trace, log, [partition.select_log for partition in model.partitions])
    for entry, fact in zip(rounds, facts):
        if not variant_holds(entry, fact, stimulus, log):
            raise ValueError(f"round at partition {entry['part']} local warp {entry['local']}: the "
                             f"{entry['variant']} tail behaves differently in the whole scenario")
    return stimulus, trace, facts, log


def check_slot_free(stimulus, trace, facts, log):
    """Every round must be bound by its target's slot: the waiting launch is taken a fixed number of
    cycles after the target's done, no other slot is freed before it, and a model that reports the
    target's partition's dones one cycle late takes the waiting launch exactly one cycle later."""
    delays = set()
    for entry, fact in zip(stimulus["rounds"], facts):
        where = f"round at partition {entry['part']} local warp {entry['local']}"
        if fact["target_done"] is None or fact["waiter"] is None:
            raise ValueError(f"{where}: the target never freed its slot or the waiting launch was not taken")
        if fact["earlier"]:
            raise ValueError(f"{where}: other slots were freed first: {fact['earlier']}")
        delays.add(fact["waiter"] - fact["target_done"])
        if fact["waiter"] >= entry["first"] + ROUND_CYCLES - 30:
            raise ValueError(f"{where}: the waiting launch was taken too close to the round's end")
    if len(delays) != 1:
        raise ValueError(f"the delay from the target's done to the waiting launch varies: {sorted(delays)}")
    for part in range(PARTITIONS):
        model = isu_model.IsuModel(WARPS)
        delay_done(model, part)
        planted, _ = run_model(stimulus, model)
        moved = round_facts(stimulus, planted, {"done": [], "entry": {}},
                            [partition.select_log for partition in model.partitions])
        for entry, fact, late in zip(stimulus["rounds"], facts, moved):
            expected = fact["waiter"] + (1 if entry["part"] == part else 0)
            if late["waiter"] != expected:
                raise ValueError(f"round at partition {entry['part']} local warp {entry['local']}: a done one "
                                 f"cycle late in partition {part} moved the waiting launch from cycle "
                                 f"{fact['waiter']} to {late['waiter']}")
    entries = {}
    for entry, fact in zip(stimulus["rounds"], facts):
        if entry["variant"] == "store":
            slot = log["entry"][(entry["part"], entry["local"], fact["own"][-2][0])]
            entries.setdefault(slot, set()).add((entry["part"], entry["local"]))
    return delays.pop(), entries


# SCENARIOS BY NAME
def scenario_stimulus(name):
    if name == "slot_free":
        stimulus, _, _, _ = settle_slot_free()
        return stimulus
    for scenario in SCENARIOS:
        if scenario[0] == name:
            return build_stimulus(*scenario[1:])
    raise KeyError(name)


# BENCH VECTORS
# Expected port events, one 64-bit word each: cycle in bits 63:48, kind in 47:44, and a payload that the
# bench widens again. An operation carries its warp, flag and read slots and the index of its instruction
# in the setup file, whose words the bench reads back.
EVENT_KINDS = {"launch_ready": 0, "launch": 1, "fetch": 2, "fill": 3, "stray": 4, "release": 5,
               "issue0": 6, "issue1": 7, "issue2": 8, "issue3": 9,
               "aw": 10, "w": 11, "b": 12, "ar": 13, "r": 14}
RECORD_HEADER = 0x01
RECORD_CODE = 0x02
RECORD_LAUNCH = 0x03
RECORD_AXI = 0x04


def event_words(stimulus, trace):
    code_index = {word: index for index, (_, word) in enumerate(sorted(stimulus["image"].items()))}
    launch_index = {}
    for index, (_, word) in enumerate(stimulus["launches"]):
        launch_index.setdefault(word, index)
    taken = 0
    words = []
    for line in trace:
        _, cycle, name, *fields = line.split()
        cycle = int(cycle)
        values = [int(field, 16) for field in fields]
        if name == "launch":
            payload = taken
            if launch_index.get(values[0]) is None or stimulus["launches"][taken][1] != values[0]:
                raise ValueError(f"launch in cycle {cycle} is not the next one of the stimulus")
            taken += 1
        elif name == "fetch":
            if values[0] >> 43:
                raise ValueError(f"line {values[0]:x} does not fit the event word")
            payload = (values[1] << 43) | values[0]
        elif name == "fill":
            if values[0] >> 42:
                raise ValueError(f"line {values[0]:x} does not fit the event word")
            payload = (values[1] << 42) | values[0]
        elif name.startswith("issue"):
            operation = values[0]
            instruction = operation & isu_model.INSTRUCTION_MASK
            if instruction not in code_index or not (operation >> 139) & 1:
                raise ValueError(f"operation {operation:x} in cycle {cycle} is not in the image")
            payload = (((operation >> 128) & 0x7FF) << 16) | code_index[instruction]
        elif name == "r":
            payload = (values[1] << 32) | values[0]
        else:
            payload = values[0] if values else 0
        if cycle >> 16 or payload >> 44:
            raise ValueError(f"event {line} does not fit the event word")
        words.append((cycle << 48) | (EVENT_KINDS[name] << 44) | payload)
    return sorted(words)


def setup_words(stimulus):
    words = [(RECORD_HEADER << 184) | (WARPS << 64) | (stimulus["release_latency"] << 48)
             | (stimulus["l1_latency"] << 32) | stimulus["cycles"]]
    for address, word in sorted(stimulus["image"].items()):
        words.append((RECORD_CODE << 184) | (address << 128) | word)
    for cycle, word in stimulus["launches"]:
        words.append((RECORD_LAUNCH << 184) | (cycle << 128) | word)
    for cycle, write, address, data in stimulus["axi"]:
        words.append((RECORD_AXI << 184) | (cycle << 128) | (write << 76) | (address << 64) | data)
    return words


def pin_words(stimulus):
    """Runs of equal pins: count in bits 71:56, flags in 52:48, exec_busy3 to 0 in 47:16, injected event in
    11:0."""
    runs = []
    for flag, lanes, event in zip(stimulus["flags"], stimulus["busy"], stimulus["injected"]):
        pins = (flag << 48) | (lanes << 16) | event
        if runs and runs[-1][1] == pins and runs[-1][0] < 0xFFFF and not event:
            runs[-1][0] += 1
        else:
            runs.append([1, pins])
    return [(count << 56) | pins for count, pins in runs]


def write_port_vectors(name, stimulus, trace, out_dir, header):
    files = {"setup": (setup_words(stimulus), 48), "pins": (pin_words(stimulus), 18),
             "events": (event_words(stimulus, trace), 16)}
    for suffix, (words, digits) in files.items():
        lines = [header] + [f"{word:0{digits}x}" for word in words] + ["f" * digits]
        (out_dir / f"port_{name}_{suffix}.hex").write_text("\n".join(lines) + "\n")
    return {suffix: len(words) for suffix, (words, _) in files.items()}
