"""Reference model of Plainview-ISU, written from the interface contract and the plan.

Where the contract leaves a latency open, the model makes the choices below. A
check that compares port cycles with the model should rely only on the rules
that the contract fixes.

Model choices

=============================  ==================================================
Partition inputs               Registered at the pin. A value at the pin in cycle
                               q acts at the end of cycle q + 1 (start, block
                               release, fill beat, release event, enables).
Fetch pipeline                 Fetch select, tag and way read in f. Compare and
                               instruction register in f + 1. Buffer write at the
                               end of f + 2, so select can take it in f + 3.
Line copy                      A complete line buffer is copied in the 8 cycles
                               after its last beat is written. Fetch select
                               idles in those cycles, since the ways are busy.
Miss request                   ``miss_valid`` in f + 2 for a demand miss found in
                               f + 1. Its prefetch follows one cycle later.
Miss arbiter                   A miss at the partition pin in cycle m can be at
                               ``fetch_req_*`` from cycle m + 2.
Fill path                      A beat at the west port in cycle c is at the
                               partition pin in c + 2.
Launch                         A launch transferred in c is examined in c + 1.
                               Start commands leave one round per cycle, the
                               first at the partition pins in c + 2.
                               ``launch_ready`` is high while the launch register
                               is empty, and it empties with the last start.
Barrier release                The spine releases a slot in the cycle after it
                               has seen the last arrival or exit. The release is
                               at the partition pins one cycle later.
Slot free                      ``done_valid`` at the pin one cycle after the exit
                               conditions hold, lowest local warp first.
Issue and prefetch enable      A CONTROL write at an ``axi_clk`` edge reaches the
                               partition pins two cycles after that edge.
AXI4-Lite slave                Readies are registers in the ``axi_clk`` domain. A
                               write needs both address and data held and no
                               response pending. Reads give the core registers
                               as they stand in the cycle that ends with the
                               accepting edge.
=============================  ==================================================
"""

from typing import NamedTuple

# FIELD POSITIONS
STALL_LSB = 0
YIELD_BIT = 4
WR_BARRIER_LSB = 5
RD_BARRIER_LSB = 8
WAIT_MASK_LSB = 11
UNIT_LSB = 17
VAR_LATENCY_BIT = 20
SOURCE_USED_BITS = (21, 23, 25)
SOURCE_BANK_BITS = (22, 24, 26)
KIND_LSB = 27
JUMP_OFFSET_LSB = 32

KIND_PLAIN = 0
KIND_JUMP = 1
KIND_EXIT = 2
KIND_BLOCK_BARRIER = 3

NO_BARRIER = 7
COUNTERS = 6
COUNTER_MAX = 63
BUFFER_ENTRIES = 4
QUEUE_ENTRIES = 4
BLOCK_SLOTS = 16
PARTITIONS = 4

PC_MASK = (1 << 51) - 1
INSTRUCTION_MASK = (1 << 128) - 1

UNIT_INTERVAL = (1, 1, 1, 1, 2, 2, 1, 2)
UNIT_NAMES = ("integer", "FP32 A", "FP32 B", "branch and uniform", "special function",
              "FP64", "load and store", "tensor")


# CONTROL FIELDS
class Control(NamedTuple):
    stall: int
    yield_flag: int
    wr_barrier: int
    rd_barrier: int
    wait_mask: int
    unit: int
    var_latency: int
    sources: tuple          # bank of each source, None when unused
    kind: int
    jump_offset: int        # signed, in instructions


def stall(instruction):
    return (instruction >> STALL_LSB) & 0xF


def yield_flag(instruction):
    return (instruction >> YIELD_BIT) & 1


def wr_barrier(instruction):
    return (instruction >> WR_BARRIER_LSB) & 7


def rd_barrier(instruction):
    return (instruction >> RD_BARRIER_LSB) & 7


def wait_mask(instruction):
    return (instruction >> WAIT_MASK_LSB) & 0x3F


def unit(instruction):
    return (instruction >> UNIT_LSB) & 7


def var_latency(instruction):
    return (instruction >> VAR_LATENCY_BIT) & 1


def source_used(instruction, index):
    return (instruction >> SOURCE_USED_BITS[index]) & 1


def source_bank(instruction, index):
    return (instruction >> SOURCE_BANK_BITS[index]) & 1


def sources(instruction):
    return tuple(source_bank(instruction, i) if source_used(instruction, i) else None
                 for i in range(3))


def kind(instruction):
    return (instruction >> KIND_LSB) & 3


def jump_offset(instruction):
    raw = (instruction >> JUMP_OFFSET_LSB) & 0xFFFF
    return raw - 0x10000 if raw & 0x8000 else raw


def jump_target(address, instruction):
    return (address + jump_offset(instruction)) & PC_MASK


def unit_interval(unit_number):
    return UNIT_INTERVAL[unit_number]


def barrier_counter(select):
    """Counter named by a barrier select, or None for 6 and 7."""
    return select if select < COUNTERS else None


def decode(instruction):
    return Control(stall(instruction), yield_flag(instruction), wr_barrier(instruction),
                   rd_barrier(instruction), wait_mask(instruction), unit(instruction),
                   var_latency(instruction), sources(instruction), kind(instruction),
                   jump_offset(instruction))


def encode(stall=1, yield_flag=0, wr_barrier=NO_BARRIER, rd_barrier=NO_BARRIER, wait_mask=0,
           unit=0, var_latency=0, sources=(), kind=KIND_PLAIN, jump_offset=0, payload=0):
    """Build an instruction. sources lists the bank of each used source, None for unused.
    payload fills bits 127:64 and is otherwise ignored by the issue logic."""
    word = (stall & 0xF) << STALL_LSB
    word |= (yield_flag & 1) << YIELD_BIT
    word |= (wr_barrier & 7) << WR_BARRIER_LSB
    word |= (rd_barrier & 7) << RD_BARRIER_LSB
    word |= (wait_mask & 0x3F) << WAIT_MASK_LSB
    word |= (unit & 7) << UNIT_LSB
    word |= (var_latency & 1) << VAR_LATENCY_BIT
    for index, bank in enumerate(sources):
        if bank is not None:
            word |= 1 << SOURCE_USED_BITS[index]
            word |= (bank & 1) << SOURCE_BANK_BITS[index]
    word |= (kind & 3) << KIND_LSB
    word |= (jump_offset & 0xFFFF) << JUMP_OFFSET_LSB
    word |= (payload & ((1 << 64) - 1)) << 64
    return word


# FUNCTIONAL TRACE
def trace_warp(image, start_pc, limit):
    """Instruction addresses that one warp executes, in order.

    Jumps are followed, the trace ends after an exit or after limit instructions.
    An address missing from image raises KeyError, because the warp would run
    into code that the program does not define."""
    trace = []
    address = start_pc & PC_MASK
    while len(trace) < limit:
        if address not in image:
            raise KeyError(f"no instruction at address {address:#x}")
        instruction = image[address]
        trace.append(address)
        instruction_kind = kind(instruction)
        if instruction_kind == KIND_EXIT:
            break
        if instruction_kind == KIND_JUMP:
            address = jump_target(address, instruction)
        else:
            address = (address + 1) & PC_MASK
    return trace


# ADDRESSES AND FILL BEATS
def line_address(address):
    return address >> 3


def line_slot(address):
    return address & 7


def fill_beats(image, line):
    """The four 256-bit beats of one line as the L1 returns them, missing slots as zero."""
    beats = []
    for beat in range(4):
        low = image.get(line * 8 + 2 * beat, 0) & INSTRUCTION_MASK
        high = image.get(line * 8 + 2 * beat + 1, 0) & INSTRUCTION_MASK
        beats.append(low | (high << 128))
    return beats


# ISSUED OPERATION
class IssuedOperation(NamedTuple):
    valid: int
    warp: int
    var_latency: int
    read_slots: tuple       # per source, 0 for none or 1 to 3
    instruction: int


def pack_operation(warp, var_latency_flag, read_slots, instruction):
    slots = 0
    for index, value in enumerate(read_slots):
        slots |= (value & 3) << (2 * index)
    return (1 << 139) | ((warp & 0xF) << 135) | ((var_latency_flag & 1) << 134) \
        | (slots << 128) | (instruction & INSTRUCTION_MASK)


def unpack_operation(value):
    slots = (value >> 128) & 0x3F
    return IssuedOperation((value >> 139) & 1, (value >> 135) & 0xF, (value >> 134) & 1,
                           tuple((slots >> (2 * i)) & 3 for i in range(3)),
                           value & INSTRUCTION_MASK)


def bank_reads(value, port_cycle):
    """(cycle, bank) of every register-file read that an operation at the port asks for."""
    operation = unpack_operation(value)
    reads = []
    for index in range(3):
        offset = operation.read_slots[index]
        if offset:
            reads.append((port_cycle + offset, source_bank(operation.instruction, index)))
    return reads


# RELEASE EVENTS AND LAUNCH DESCRIPTOR
def pack_release(warp, counter, count=1):
    """One 12-bit release event. warp is the multiprocessor warp, count is 1 to 4."""
    return (1 << 11) | ((warp & 0x3F) << 5) | ((counter & 7) << 2) | ((count - 1) & 3)


def pack_release_pair(first=0, second=0):
    return (first & 0xFFF) | ((second & 0xFFF) << 12)


def pack_launch(start_pc, warps, tag=0):
    return (start_pc & PC_MASK) | (((warps - 1) & 0x3F) << 51) | ((tag & 0x7F) << 57)


def unpack_launch(value):
    return value & PC_MASK, ((value >> 51) & 0x3F) + 1, (value >> 57) & 0x7F


# CYCLE MODEL HELPERS
class Operation:
    __slots__ = ("warp", "address", "instruction", "control", "select_cycle", "port_cycle",
                 "read_slots", "head_since")

    def __init__(self, warp, address, instruction, select_cycle):
        self.warp = warp
        self.address = address
        self.instruction = instruction
        self.control = decode(instruction)
        self.select_cycle = select_cycle
        self.port_cycle = None
        self.read_slots = (0, 0, 0)
        self.head_since = None

    @property
    def fixed(self):
        return not self.control.var_latency


def place_sources(claims, source_banks, port_cycle):
    """Earliest free read cycle of each source in order, as (slots, new claims), or (None, None)."""
    taken = set()
    slots = []
    for bank in source_banks:
        if bank is None:
            slots.append(0)
            continue
        for offset in (1, 2, 3):
            key = (port_cycle + offset, bank)
            if key not in claims and key not in taken:
                taken.add(key)
                slots.append(offset)
                break
        else:
            return None, None
    return tuple(slots), taken


class WarpState:
    def __init__(self):
        self.started = False
        self.exited = False
        self.barrier_wait = False
        self.block_slot = 0
        self.order = 0
        self.pc = 0
        self.entries = []               # (address, instruction), head first
        self.ready_cycle = 0            # stall count done
        self.yield_cycle = None         # the one cycle a yield blocks
        self.counters = [0] * COUNTERS
        self.fetch_wait = None          # ("beat", buffer, beat) or ("free",)
        self.outstanding = 0            # operations from select to the end of the read window


class LineBuffer:
    def __init__(self):
        self.busy = False
        self.line = 0
        self.beats = 0
        self.slots = [0] * 8


class Partition:
    """One isu_subcore, stepped once per clk cycle with the values at its pins."""

    def __init__(self, warps=16, index=0):
        self.warps = warps
        self.index = index
        self.cycle = 0
        self.select_log = []            # (cycle, warp, address, instruction)
        self.start_log = []             # (cycle, warp, start address)
        self.reset()

    def reset(self):
        self.registered = {}
        self.busy_history = {}
        self.warp = [WarpState() for _ in range(self.warps)]
        self.start_order = 0
        self.last_selected = None
        self.last_select_cycle = None

        # ISSUE PIPELINE
        self.control_stage = None
        self.allocate_stage = None
        self.queue = []
        self.port_schedule = {}
        self.reading = []
        self.claims = set()

        # FETCH
        self.fetch_stage1 = None        # (warp, address)
        self.fetch_stage2 = None        # (warp, address, instruction)
        self.tags = [[0, 0] for _ in range(32)]
        self.valid = [[False, False] for _ in range(32)]
        self.lru = [0] * 32             # way to replace next
        self.ways = [[[0] * 8 for _ in range(32)] for _ in range(2)]
        self.buffers = [LineBuffer(), LineBuffer()]
        self.fill_order = []            # buffers in request order, awaiting beats
        self.copy_order = []            # complete buffers, oldest first
        self.copy_buffer = None
        self.copy_way = 0
        self.copy_row = 0
        self.requests = []              # (line, prefetch) not yet sent

        # OUTPUT REGISTERS
        self.out = {"miss_valid": 0, "miss_addr": 0, "miss_prefetch": 0, "done_valid": 0,
                    "done_warp": 0, "arrive_valid": 0, "arrive_slot": 0, "stat_issue": 0,
                    "error_counter": 0}

    # PORTS
    def outputs(self):
        result = dict(self.out)
        operation = self.port_schedule.get(self.cycle)
        result["issue_op"] = 0 if operation is None else pack_operation(
            operation.warp, operation.control.var_latency, operation.read_slots,
            operation.instruction)
        result["scan_out"] = 0
        return result

    def step(self, pins):
        outputs = self.outputs()
        if not pins.get("rst_n", 1):
            self.reset()
            self.cycle += 1
            return outputs
        t = self.cycle
        registered = self.registered
        self.busy_history[t] = pins.get("exec_busy", 0) & 0xFF
        self.busy_history.pop(t - 8, None)

        leaving = self._queue_head_leaving(t)
        chosen = self._select(t, registered, leaving)
        copying = self._copy_active()
        fetch_choice = None if copying else self._fetch_select()
        done_warp = self._done_candidate()

        self._update_counters(t, registered)
        self._allocate(t, leaving)
        next_out = {"miss_valid": 0, "miss_addr": 0, "miss_prefetch": 0, "done_valid": 0,
                    "done_warp": 0, "arrive_valid": 0, "arrive_slot": 0,
                    "stat_issue": 0, "error_counter": self._counter_error}
        if chosen is not None:
            self._issue(t, chosen, next_out)
        self._fetch(t, registered, fetch_choice)
        self._fill(registered)
        self._copy_step(copying)

        if self.requests:
            line, prefetch = self.requests.pop(0)
            next_out.update(miss_valid=1, miss_addr=line, miss_prefetch=int(prefetch))
        if done_warp is not None:
            next_out.update(done_valid=1, done_warp=done_warp)
            self.warp[done_warp] = WarpState()

        if registered.get("start_valid", 0):
            self._start(registered.get("start_warp", 0), registered.get("start_slot", 0),
                        registered.get("start_pc", 0))
        if registered.get("bar_release_valid", 0):
            for state in self.warp:
                if state.barrier_wait and state.block_slot == registered.get("bar_release_slot", 0):
                    state.barrier_wait = False

        self.out = next_out
        self.registered = dict(pins)
        self.cycle += 1
        return outputs

    # VARIABLE-LATENCY QUEUE
    def _queue_head(self):
        if self.queue:
            return self.queue[0]
        if self.allocate_stage is not None and not self.allocate_stage.fixed:
            return self.allocate_stage
        return None

    def _queue_head_leaving(self, t):
        """The queue head with its read slots and claims when it leaves in cycle t, else None."""
        head = self._queue_head()
        if head is None:
            return None
        for stage in (self.control_stage, self.allocate_stage):
            if stage is not None and stage.fixed:
                return None
        control = head.control
        if (self.busy_history.get(t - 3, 0) >> control.unit) & 1:
            return None
        if UNIT_INTERVAL[control.unit] == 2:
            ahead = self.port_schedule.get(t + 1)
            if ahead is not None and ahead.control.unit == control.unit:
                return None
        slots, keys = place_sources(self.claims, control.sources, t + 2)
        if slots is None:
            return None
        return head, slots, keys

    # ISSUE SELECT
    def _select(self, t, registered, leaving):
        if not registered.get("issue_enable", 0):
            return None
        trial = set(self.claims)
        if self.allocate_stage is not None and self.allocate_stage.fixed:
            slots, keys = place_sources(trial, self.allocate_stage.control.sources, t + 2)
            trial |= keys
        elif leaving is not None:
            trial |= leaving[2]
        if self.control_stage is not None and self.control_stage.fixed:
            slots, keys = place_sources(trial, self.control_stage.control.sources, t + 3)
            assert slots is not None, "operation in control lost its read slots"
            trial |= keys

        held = leaving is None and (len(self.queue) == QUEUE_ENTRIES or (
            self.queue and t - self.queue[0].head_since >= 8))
        queue_load = len(self.queue) + sum(
            1 for stage in (self.control_stage, self.allocate_stage)
            if stage is not None and not stage.fixed)
        busy = self.busy_history.get(t - 1, 0)

        def eligible(number):
            state = self.warp[number]
            if not state.started or state.exited or state.barrier_wait or not state.entries:
                return False
            if t < state.ready_cycle or t == state.yield_cycle:
                return False
            control = decode(state.entries[0][1])
            for counter in range(COUNTERS):
                if (control.wait_mask >> counter) & 1 and state.counters[counter]:
                    return False
            if (busy >> control.unit) & 1:
                return False
            if UNIT_INTERVAL[control.unit] == 2:
                ahead = self.control_stage
                if ahead is not None and ahead.fixed and ahead.control.unit == control.unit:
                    return False
            if control.var_latency:
                return queue_load + 1 <= QUEUE_ENTRIES
            if held:
                return False
            slots, keys = place_sources(trial, control.sources, t + 4)
            return slots is not None

        if self.last_select_cycle == t - 1 and eligible(self.last_selected):
            return self.last_selected
        best = None
        for number in range(self.warps):
            if eligible(number) and (best is None or
                                     self.warp[number].order > self.warp[best].order):
                best = number
        return best

    def _issue(self, t, number, next_out):
        state = self.warp[number]
        address, instruction = state.entries.pop(0)
        operation = Operation(number, address, instruction, t)
        control = operation.control
        state.ready_cycle = t + max(control.stall, 1)
        state.yield_cycle = t + 1 if control.yield_flag else None
        state.outstanding += 1
        if control.kind == KIND_EXIT:
            state.exited = True
            state.entries.clear()
        elif control.kind == KIND_BLOCK_BARRIER:
            state.barrier_wait = True
            next_out.update(arrive_valid=1, arrive_slot=state.block_slot)
        next_out["stat_issue"] = 1
        self.last_selected = number
        self.last_select_cycle = t
        self.control_stage = operation
        self.select_log.append((t, number, address, instruction))

    # ALLOCATE
    def _allocate(self, t, leaving):
        operation = self.allocate_stage
        self.allocate_stage = self.control_stage
        self.control_stage = None
        if operation is not None:
            if operation.fixed:
                slots, keys = place_sources(self.claims, operation.control.sources, t + 2)
                assert slots is not None, "fixed-latency operation found no read slot"
                self._send(operation, t + 2, slots, keys)
            else:
                if not self.queue:
                    operation.head_since = t
                self.queue.append(operation)
                assert len(self.queue) <= QUEUE_ENTRIES, "variable-latency queue overflow"
        if leaving is not None:
            head, slots, keys = leaving
            assert self.queue and self.queue[0] is head
            self.queue.pop(0)
            if self.queue:
                self.queue[0].head_since = t + 1
            self._send(head, t + 2, slots, keys)
        for cycle, bank in [key for key in self.claims if key[0] <= t]:
            self.claims.discard((cycle, bank))

    def _send(self, operation, port_cycle, slots, keys):
        assert port_cycle not in self.port_schedule, "two operations for one port cycle"
        assert not (keys & self.claims), "register bank read twice in one cycle"
        operation.port_cycle = port_cycle
        operation.read_slots = slots
        self.claims |= keys
        self.port_schedule[port_cycle] = operation
        self.reading.append(operation)

    # BARRIER COUNTERS
    def _update_counters(self, t, registered):
        delta = {}
        events = registered.get("release_event", 0)
        for half in range(2):
            event = (events >> (10 * half)) & 0x3FF
            if not (event >> 9) & 1:
                continue
            number = (event >> 5) & 0xF
            counter = (event >> 2) & 7
            if number < self.warps and counter < COUNTERS:
                key = (number, counter)
                delta[key] = delta.get(key, 0) - ((event & 3) + 1)

        for operation in [op for op in self.reading if op.port_cycle + 3 == t]:
            self.reading.remove(operation)
            self.warp[operation.warp].outstanding -= 1
            counter = barrier_counter(operation.control.rd_barrier)
            if counter is not None:
                key = (operation.warp, counter)
                delta[key] = delta.get(key, 0) - 1
        self.port_schedule.pop(t - 1, None)

        operation = self.control_stage
        if operation is not None:
            for select in (operation.control.wr_barrier, operation.control.rd_barrier):
                counter = barrier_counter(select)
                if counter is not None:
                    key = (operation.warp, counter)
                    delta[key] = delta.get(key, 0) + 1

        self._counter_error = 0
        for (number, counter), change in delta.items():
            value = self.warp[number].counters[counter] + change
            if value < 0 or value > COUNTER_MAX:
                self._counter_error = 1
                value = min(max(value, 0), COUNTER_MAX)
            self.warp[number].counters[counter] = value

    # EXIT
    def _done_candidate(self):
        for number, state in enumerate(self.warp):
            if not (state.started and state.exited):
                continue
            if any(state.counters) or state.outstanding or state.fetch_wait is not None:
                continue
            in_fetch = [stage for stage in (self.fetch_stage1, self.fetch_stage2)
                        if stage is not None and stage[0] == number]
            if in_fetch:
                continue
            return number
        return None

    def _start(self, number, block_slot, start_pc):
        if number >= self.warps:
            return
        state = WarpState()
        state.started = True
        state.block_slot = block_slot
        state.pc = start_pc & PC_MASK
        state.counters = self.warp[number].counters
        self.start_order += 1
        state.order = self.start_order
        self.warp[number] = state
        self.start_log.append((self.cycle, number, state.pc))

    # FETCH
    def _fetch_select(self):
        def can_fetch(number):
            state = self.warp[number]
            if not state.started or state.exited or state.fetch_wait is not None:
                return False
            in_flight = sum(1 for stage in (self.fetch_stage1, self.fetch_stage2)
                            if stage is not None and stage[0] == number)
            return len(state.entries) + in_flight < BUFFER_ENTRIES

        if self.last_selected is not None and can_fetch(self.last_selected):
            return self.last_selected
        best = None
        for number in range(self.warps):
            if can_fetch(number) and (best is None or
                                      self.warp[number].order > self.warp[best].order):
                best = number
        return best

    def _lookup(self, address):
        """Instruction at address from the ways or a line buffer, with the buffer that holds it."""
        line = line_address(address)
        row = line & 31
        tag = line >> 5
        for way in (0, 1):
            if self.valid[row][way] and self.tags[row][way] == tag:
                self.lru[row] = 1 - way
                return self.ways[way][row][line_slot(address)], None
        for index, buffer in enumerate(self.buffers):
            if buffer.busy and buffer.line == line:
                if buffer.beats > line_slot(address) // 2:
                    return buffer.slots[line_slot(address)], index
                return None, index
        return None, None

    def _cached(self, line):
        row = line & 31
        return any(self.valid[row][way] and self.tags[row][way] == line >> 5 for way in (0, 1))

    def _fetch(self, t, registered, choice):
        flushed = set()

        # buffer write
        stage = self.fetch_stage2
        self.fetch_stage2 = None
        if stage is not None:
            number, address, instruction = stage
            state = self.warp[number]
            if state.started and not state.exited:
                state.entries.append((address, instruction))
                assert len(state.entries) <= BUFFER_ENTRIES, "instruction buffer overflow"
                if kind(instruction) == KIND_JUMP:
                    state.pc = jump_target(address, instruction)
                    flushed.add(number)

        # tag compare and miss
        stage = self.fetch_stage1
        self.fetch_stage1 = None
        if stage is not None and stage[0] not in flushed:
            number, address = stage
            state = self.warp[number]
            if state.started and not state.exited:
                instruction, holder = self._lookup(address)
                if instruction is not None:
                    self.fetch_stage2 = (number, address, instruction)
                else:
                    flushed.add(number)
                    state.pc = address
                    if holder is not None:
                        state.fetch_wait = ("beat", holder, line_slot(address) // 2)
                    else:
                        state.fetch_wait = self._miss(line_address(address),
                                                      line_slot(address) // 2,
                                                      registered.get("prefetch_enable", 0))

        # fetch select
        if choice is not None and choice not in flushed:
            state = self.warp[choice]
            self.fetch_stage1 = (choice, state.pc)
            state.pc = (state.pc + 1) & PC_MASK

    def _miss(self, line, beat, prefetch_enable):
        free = [index for index, buffer in enumerate(self.buffers) if not buffer.busy]
        if not free:
            return ("free",)
        demand = free[0]
        self._claim_buffer(demand, line, False)
        following = (line + 1) & ((1 << 48) - 1)
        if (prefetch_enable and len(free) == 2 and not self._cached(following)
                and not any(buffer.busy and buffer.line == following for buffer in self.buffers)):
            self._claim_buffer(free[1], following, True)
        return ("beat", demand, beat)

    def _claim_buffer(self, index, line, prefetch):
        buffer = self.buffers[index]
        buffer.busy = True
        buffer.line = line
        buffer.beats = 0
        buffer.slots = [0] * 8
        self.fill_order.append(index)
        self.requests.append((line, prefetch))

    # FILL AND COPY
    def _fill(self, registered):
        if not registered.get("fill_valid", 0) or not self.fill_order:
            return
        index = self.fill_order[0]
        buffer = self.buffers[index]
        data = registered.get("fill_data", 0)
        buffer.slots[2 * buffer.beats] = data & INSTRUCTION_MASK
        buffer.slots[2 * buffer.beats + 1] = (data >> 128) & INSTRUCTION_MASK
        buffer.beats += 1
        for state in self.warp:
            wait = state.fetch_wait
            if wait is not None and wait[0] == "beat" and wait[1] == index \
                    and wait[2] < buffer.beats:
                state.fetch_wait = None
        if buffer.beats == 4:
            self.fill_order.pop(0)
            self.copy_order.append(index)

    def _copy_active(self):
        return self.copy_buffer is not None or bool(self.copy_order)

    def _copy_step(self, active):
        if not active:
            return
        if self.copy_buffer is None:
            self.copy_buffer = self.copy_order.pop(0)
            row = self.buffers[self.copy_buffer].line & 31
            invalid = [way for way in (0, 1) if not self.valid[row][way]]
            self.copy_way = invalid[0] if invalid else self.lru[row]
            self.valid[row][self.copy_way] = False
            self.copy_row = 0
        buffer = self.buffers[self.copy_buffer]
        row = buffer.line & 31
        self.ways[self.copy_way][row][self.copy_row] = buffer.slots[self.copy_row]
        self.copy_row += 1
        if self.copy_row == 8:
            self.tags[row][self.copy_way] = buffer.line >> 5
            self.valid[row][self.copy_way] = True
            self.lru[row] = 1 - self.copy_way
            buffer.busy = False
            self.copy_buffer = None
            for state in self.warp:
                if state.fetch_wait == ("free",):
                    state.fetch_wait = None


# SPINE
class BlockSlot:
    def __init__(self):
        self.live = False
        self.tag = 0
        self.live_warps = 0
        self.arrivals = 0


class IsuModel:
    """isu_top, stepped once per clk cycle with a dict of its input ports."""

    ID_VALUE = 0x15A0 << 16

    def __init__(self, warps=16):
        assert 1 <= warps <= 16
        self.warps = warps
        self.cycle = 0
        self.partitions = [Partition(warps, index) for index in range(PARTITIONS)]
        self.divider = 0
        self._reset_axi()
        self._reset_core()

    def _reset_core(self):
        self.fill_west = (0, 0)
        self.fill_mid = [0] * PARTITIONS
        self.fill_mid_data = 0
        self.fill_order = []
        self.fill_beat = 0
        self.release_west = 0
        self.release_east = [0] * PARTITIONS
        self.miss_queues = [[] for _ in range(PARTITIONS)]
        self.arbiter_next = 0
        self.fetch_request = None       # (partition, line)
        self.launch_register = None     # (start_pc, warps, tag)
        self.launch_rounds = None       # start commands still to send
        self.launch_ready = 0
        self.start = [None] * PARTITIONS
        self.start_pc = 0
        self.bar_release = None
        self.issue_enable = [0] * PARTITIONS
        self.prefetch_enable = 0
        self.blocks = [BlockSlot() for _ in range(BLOCK_SLOTS)]
        self.warp_block = {}            # multiprocessor warp -> block slot
        self.error = 0
        self.issue_count = [0] * PARTITIONS
        self.miss_count = [0] * PARTITIONS
        self.prefetch_count = [0] * PARTITIONS
        self.pending_clear = 0
        self.clear_request = 0

    def _reset_axi(self):
        self.control = 0x1F
        self.aw_address = None
        self.w_data = None
        self.bvalid = 0
        self.rvalid = 0
        self.rdata = 0
        self.awready = 0
        self.wready = 0
        self.arready = 0

    # PORTS
    def step(self, inputs):
        c = self.cycle
        rst_n = inputs.get("rst_n", 1)
        aresetn = inputs.get("s_axi_aresetn", 1)
        divider_reset = not rst_n and not aresetn
        phase = 1 if divider_reset else self.divider

        outputs = {
            "fetch_req_valid": int(self.fetch_request is not None and bool(rst_n)),
            "fetch_req_addr": 0 if self.fetch_request is None else self.fetch_request[1],
            "launch_ready": int(self.launch_ready and bool(rst_n)),
            "axi_phase": phase,
            "s_axi_awready": self.awready & aresetn,
            "s_axi_wready": self.wready & aresetn,
            "s_axi_bvalid": self.bvalid,
            "s_axi_bresp": 0,
            "s_axi_arready": self.arready & aresetn,
            "s_axi_rvalid": self.rvalid,
            "s_axi_rdata": self.rdata,
            "s_axi_rresp": 0,
            "scan_out": 0,
        }

        # partitions
        reported = []
        for index, partition in enumerate(self.partitions):
            start = self.start[index]
            pins = {
                "rst_n": rst_n,
                "fill_valid": self.fill_mid[index],
                "fill_data": self.fill_mid_data,
                "release_event": self.release_east[index],
                "start_valid": int(start is not None),
                "start_warp": 0 if start is None else start[0],
                "start_slot": 0 if start is None else start[1],
                "start_pc": self.start_pc,
                "bar_release_valid": int(self.bar_release is not None),
                "bar_release_slot": self.bar_release or 0,
                "issue_enable": self.issue_enable[index],
                "prefetch_enable": self.prefetch_enable,
                "exec_busy": inputs.get(f"exec_busy{index}", 0),
            }
            reported.append(partition.step(pins))
            outputs[f"issue_op{index}"] = reported[index]["issue_op"]

        # The AXI side reads the clk-domain registers as they stand in this cycle, and a
        # CONTROL write or an ERROR clear reaches the core only in the next cycle.
        control = self.control
        if phase:
            self._axi_edge(inputs, aresetn, rst_n)
        if rst_n:
            self._spine(inputs, reported, outputs, control)
        else:
            self._reset_core()
        self.pending_clear = self.clear_request
        self.clear_request = 0
        self.divider = 0 if divider_reset else 1 - self.divider
        self.cycle += 1
        return outputs

    def _spine(self, inputs, reported, outputs, control):
        # fetch request and miss arbiter
        if self.fetch_request is not None and inputs.get("fetch_req_ready", 0):
            self.fill_order.append(self.fetch_request[0])
            self.fetch_request = None
        if self.fetch_request is None:
            for offset in range(PARTITIONS):
                index = (self.arbiter_next + offset) % PARTITIONS
                if self.miss_queues[index]:
                    self.fetch_request = (index, self.miss_queues[index].pop(0))
                    self.arbiter_next = (index + 1) % PARTITIONS
                    break
        for index, pins in enumerate(reported):
            if pins["miss_valid"]:
                self.miss_queues[index].append(pins["miss_addr"])
                assert len(self.miss_queues[index]) <= 2, "partition exceeded two misses"
                if pins["miss_prefetch"]:
                    self.prefetch_count[index] = (self.prefetch_count[index] + 1) & 0xFFFFFFFF
                else:
                    self.miss_count[index] = (self.miss_count[index] + 1) & 0xFFFFFFFF

        # fill distribution
        raised = 0
        valid, data = self.fill_west
        self.fill_mid = [0] * PARTITIONS
        if valid:
            if self.fill_order:
                self.fill_mid[self.fill_order[0]] = 1
                self.fill_mid_data = data
                self.fill_beat += 1
                if self.fill_beat == 4:
                    self.fill_order.pop(0)
                    self.fill_beat = 0
            else:
                raised |= 1
        self.fill_west = (inputs.get("fill_valid", 0), inputs.get("fill_data", 0))

        # release router
        self.release_east = [0] * PARTITIONS
        for half in range(2):
            event = (self.release_west >> (12 * half)) & 0xFFF
            if (event >> 11) & 1:
                warp = (event >> 5) & 0x3F
                routed = (1 << 9) | ((warp >> 2) << 5) | (event & 0x1F)
                self.release_east[warp & 3] |= routed << (10 * half)
        self.release_west = inputs.get("release_event", 0)

        # warp exits and barrier arrivals
        releasing = None
        for number, block in enumerate(self.blocks):
            if block.live and block.arrivals and block.arrivals == block.live_warps:
                releasing = number
                block.arrivals = 0
                break
        self.bar_release = releasing
        for index, pins in enumerate(reported):
            if pins["arrive_valid"]:
                self.blocks[pins["arrive_slot"]].arrivals += 1
            if pins["done_valid"]:
                warp = pins["done_warp"] * PARTITIONS + index
                block = self.blocks[self.warp_block.pop(warp)]
                block.live_warps -= 1
                if block.live_warps == 0:
                    block.live = False
                    block.arrivals = 0

        # launch
        self.start = [None] * PARTITIONS
        if self.launch_register is not None and self.launch_rounds is None:
            start_pc, count, tag = self.launch_register
            if count > PARTITIONS * self.warps:
                raised |= 2
                self.launch_register = None
            else:
                free_slots = [n for n, block in enumerate(self.blocks) if not block.live]
                free_warps = [w for w in range(PARTITIONS * self.warps)
                              if w not in self.warp_block]
                if free_slots and len(free_warps) >= count:
                    slot = free_slots[0]
                    block = self.blocks[slot]
                    block.live = True
                    block.tag = tag
                    block.live_warps = count
                    block.arrivals = 0
                    per_partition = [[] for _ in range(PARTITIONS)]
                    for warp in free_warps[:count]:
                        self.warp_block[warp] = slot
                        per_partition[warp % PARTITIONS].append(warp // PARTITIONS)
                    rounds = max(len(column) for column in per_partition)
                    self.launch_rounds = [
                        [(column[k], slot) if k < len(column) else None
                         for column in per_partition] for k in range(rounds)]
                    self.start_pc = start_pc
        if self.launch_rounds is not None:
            self.start = self.launch_rounds.pop(0)
            if not self.launch_rounds:
                self.launch_rounds = None
                self.launch_register = None
        if outputs["launch_ready"] and inputs.get("launch_valid", 0):
            self.launch_register = unpack_launch(inputs.get("launch_data", 0))
        self.launch_ready = int(self.launch_register is None)

        # control, errors and counters
        self.issue_enable = [(control >> index) & 1 for index in range(PARTITIONS)]
        self.prefetch_enable = (control >> 4) & 1
        for index, pins in enumerate(reported):
            if pins["error_counter"]:
                raised |= 1 << (2 + index)
            if pins["stat_issue"]:
                self.issue_count[index] = (self.issue_count[index] + 1) & 0xFFFFFFFF
        self.error = self.error & ~self.pending_clear | raised

    # AXI4-LITE
    def read_register(self, address, rst_n=1):
        address &= 0xFFC
        if address == 0x000:
            return self.ID_VALUE | (self.warps << 8) | 1
        if address == 0x004:
            return self.control
        if not rst_n:
            return 0
        if address == 0x008:
            return self.error
        if address == 0x00C:
            return sum(1 << n for n, block in enumerate(self.blocks) if block.live)
        if address in (0x010, 0x014):
            base = 0 if address == 0x010 else 32
            return sum(1 << (w - base) for w in self.warp_block if base <= w < base + 32)
        if 0x040 <= address < 0x080:
            index = (address - 0x040) >> 4
            register = (address >> 2) & 3
            if register == 0:
                return self.issue_count[index]
            if register == 1:
                return self.miss_count[index]
            if register == 2:
                return self.prefetch_count[index]
            return 0
        if 0x080 <= address < 0x0C0:
            block = self.blocks[(address - 0x080) >> 2]
            return (block.live << 31) | ((block.live_warps & 0x3F) << 8) | block.tag
        return 0

    def _axi_edge(self, inputs, aresetn, rst_n):
        if not aresetn:
            self._reset_axi()
            return
        if self.bvalid and inputs.get("s_axi_bready", 0):
            self.bvalid = 0
        if self.rvalid and inputs.get("s_axi_rready", 0):
            self.rvalid = 0
        if self.awready and inputs.get("s_axi_awvalid", 0):
            self.aw_address = inputs.get("s_axi_awaddr", 0) & 0xFFC
        if self.wready and inputs.get("s_axi_wvalid", 0):
            self.w_data = (inputs.get("s_axi_wdata", 0) & 0xFFFFFFFF,
                           inputs.get("s_axi_wstrb", 0xF) & 0xF)
        if self.aw_address is not None and self.w_data is not None and not self.bvalid:
            self._write_register(self.aw_address, *self.w_data)
            self.aw_address = None
            self.w_data = None
            self.bvalid = 1
        if self.arready and inputs.get("s_axi_arvalid", 0):
            self.rdata = self.read_register(inputs.get("s_axi_araddr", 0), rst_n)
            self.rvalid = 1
        self.awready = int(self.aw_address is None)
        self.wready = int(self.w_data is None)
        self.arready = int(not self.rvalid)

    def _write_register(self, address, data, strobe):
        mask = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
        if address == 0x004:
            self.control = (self.control & ~mask | data & mask) & 0x1F
        elif address == 0x008:
            self.clear_request = data & mask & 0x3F
