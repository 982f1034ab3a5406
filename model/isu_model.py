"""Reference model of Plainview-ISU, written from the interface contract and the plan.

Where the contract leaves a latency open, the model takes the register stages of
the RTL, so that a port-level compare can hold it to the RTL cycle for cycle. The
interface contract gives the resulting delays.

=============================  ==================================================
Spine                          Every west input and output and every partition
                               port is a register. Launch acceptance, start
                               commands, the miss arbiter with its skid
                               register, the fill router and the block slots
                               are kept register for register.
Fetch                          Fetch select, way read, tag compare and buffer
                               write take one cycle each (FetchFront). The line
                               buffers, the next-line probe and the copy into
                               the ways follow the same registers.
Issue                          Select, control, allocate and transport as the
                               contract gives them.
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
        self.outstanding = 0            # operations from select to the end of the read window


# FETCH FRONT END
class FetchFront:
    """Fetch select, the L0 ways and the two line buffers, kept register for register.

    A fetch is selected in cycle f, reads the ways in f + 1, is compared in f + 2 and is
    written to the instruction buffer at the end of f + 3."""

    FREE, PENDING, FULL, COPY = range(4)

    def __init__(self, warps):
        self.warps = warps
        self.reset()

    def reset(self):
        warps = self.warps
        # fetch select
        self.pc = getattr(self, "pc", [0] * warps)
        self.active = [0] * warps
        self.waiting = [0] * warps
        self.wait_free = [0] * warps
        self.wait_buffer = [0] * warps
        self.wait_beat = [0] * warps
        self.order = [0] * warps
        self.order_count = 0

        # pipeline
        self.stage1 = None              # (warp, base, offset)
        self.stage2 = None              # (warp, pc)
        self.write_valid = 0
        self.write_warp = 0
        self.write_pc = getattr(self, "write_pc", 0)
        self.write_instr = getattr(self, "write_instr", 0)

        # L0 ways; their contents and tags survive a reset, the valid and LRU bits do not
        if not hasattr(self, "data"):
            self.data = [[0] * 256 for _ in range(2)]
            self.tag = [[0] * 32 for _ in range(2)]
            self.data_out = [0, 0]
            self.tag_out = [0, 0]
        self.line_valid = [[0] * 32 for _ in range(2)]
        self.replace_way = [0] * 32
        self.tag_read_done = [0, 0]
        self.data_read_done = [0, 0]
        self.l0_probe_check = 0

        # line buffers
        self.state = [self.FREE, self.FREE]
        self.line = getattr(self, "line", [0, 0])
        self.beats = [0, 0]
        self.slots = getattr(self, "slots", [[0] * 8, [0] * 8])
        self.sent = [0, 0]
        self.first_buffer = 0
        self.probe_armed = 0
        self.probe_read = 0
        self.probe_check = 0
        self.probe_line = getattr(self, "probe_line", 0)
        self.copy_active = 0
        self.copy_buffer = 0
        self.copy_way = 0
        self.copy_slot = 0
        self.miss_valid = 0
        self.miss_addr = 0
        self.miss_prefetch = 0

    def busy(self, warp):
        """fetch_busy: waiting on a line buffer or a fetch in the pipeline."""
        return bool(self.waiting[warp]
                    or (self.stage1 is not None and self.stage1[0] == warp)
                    or (self.stage2 is not None and self.stage2[0] == warp)
                    or (self.write_valid and self.write_warp == warp))

    def step(self, start, fill, prefetch_enable, counts, last_issue, exit_warp, live):
        """One cycle. start is (warp, pc) or None, fill the beat or None, counts the buffer
        entries of each warp, last_issue and exit_warp the warp in control or None. Returns
        the buffer write (warp, address, instruction) of this cycle or None, and the miss
        register's next value (valid, line, prefetch)."""
        warps = self.warps
        start_warp = start[0] if start is not None else None

        # buffer write
        buf_write = (self.write_valid and start is None
                     and not (exit_warp is not None and exit_warp == self.write_warp))
        write_kind = kind(self.write_instr)
        jump_valid = buf_write and write_kind == KIND_JUMP
        write_next_pc = (jump_target(self.write_pc, self.write_instr) if write_kind == KIND_JUMP
                         else (self.write_pc + 1) & PC_MASK)

        # line buffers
        pending = [state == self.PENDING for state in self.state]
        awaiting = [pending[b] and self.sent[b] for b in (0, 1)]
        full = [state == self.FULL for state in self.state]
        buffer_free = [state == self.FREE for state in self.state]
        beat_ready = [[self.state[b] in (self.FULL, self.COPY) or (pending[b] and self.beats[b] > k)
                       for k in range(4)] for b in (0, 1)]

        # tag compare of stage 2
        stage2_live = (self.stage2 is not None
                       and not self._drop_early(self.stage2[0], start_warp, exit_warp, jump_valid))
        lookup_pc = self.stage2[1] if self.stage2 is not None else 0
        lookup_line = line_address(lookup_pc)
        compare_line = self.probe_line if self.l0_probe_check else lookup_line
        way_match = [bool(self.line_valid[way][compare_line & 31]) and self.tag_out[way] == compare_line >> 5
                     for way in (0, 1)]
        way_hit = [bool(self.tag_read_done[way]) and way_match[way] for way in (0, 1)]
        tags_known = all(self.tag_read_done)
        hit_instr = self.data_out[1] if way_hit[1] else self.data_out[0]
        probe_cached = self.l0_probe_check and any(way_match)
        buffer_holds = [self.state[b] != self.FREE and self.line[b] == lookup_line for b in (0, 1)]
        buffer_hit = [buffer_holds[b] and beat_ready[b][line_slot(lookup_pc) // 2] for b in (0, 1)]
        data_ok = list(self.data_read_done)
        cache_hit = any(way_hit[way] and data_ok[way] for way in (0, 1))
        fetch_hit = cache_hit or any(buffer_hit)
        line_missing = tags_known and not any(way_hit) and not any(buffer_holds)
        redirect = stage2_live and not fetch_hit
        demand_miss = redirect and line_missing
        free_buffer = 0 if buffer_free[0] else 1
        redirect_wait = redirect and (any(buffer_holds) or (line_missing and any(buffer_free)))
        redirect_wait_free = demand_miss and not any(buffer_free)
        redirect_buffer = int(buffer_holds[1]) if any(buffer_holds) else free_buffer

        # fill, miss and prefetch
        fill_buffer = self.first_buffer if all(awaiting) else int(awaiting[1])
        fill_accept = fill is not None and any(awaiting)
        fill_last = fill_accept and self.beats[fill_buffer] == 3
        demand_take = demand_miss and any(buffer_free)
        probe_busy = self.probe_armed or self.probe_read or self.probe_check
        next_line_held = any(self.state[b] != self.FREE and self.line[b] == self.probe_line for b in (0, 1))
        prefetch_take = (self.probe_check and prefetch_enable and not probe_cached and not next_line_held
                         and any(buffer_free) and not demand_take)
        allocate = demand_take or prefetch_take
        allocate_buffer = free_buffer
        allocate_line = lookup_line if demand_take else self.probe_line
        other_pending = pending[1 - allocate_buffer] and not (fill_last and fill_buffer == 1 - allocate_buffer)

        # copy into the ways
        copy_select = 0 if full[0] else 1
        install_start = not self.copy_active and any(full)
        victim_set = self.line[copy_select] & 31
        victim_way = (0 if not self.line_valid[0][victim_set] else
                      1 if not self.line_valid[1][victim_set] else self.replace_way[victim_set])
        install_set = self.line[self.copy_buffer] & 31
        install_last = self.copy_slot == 7

        # fetch select
        stage_warps = [self.stage1[0] if self.stage1 else None, self.stage2[0] if self.stage2 else None,
                       self.write_warp if self.write_valid else None]
        candidates = []
        in_flight = [0] * warps
        for warp in range(warps):
            in_flight[warp] = sum(1 for stage in stage_warps if stage == warp)
            wake = (any(buffer_free) if self.wait_free[warp]
                    else beat_ready[self.wait_buffer[warp]][self.wait_beat[warp]])
            if (self.active[warp] and (not self.waiting[warp] or wake) and counts[warp] + in_flight[warp] < 4
                    and not self.probe_armed and warp != start_warp and warp != exit_warp
                    and not (jump_valid and self.write_warp == warp)):
                candidates.append(warp)
        if last_issue is not None and last_issue in candidates:
            chosen = last_issue
        else:
            chosen = max(candidates, key=lambda warp: self.order[warp]) if candidates else None

        def drop_any(warp):
            return (self._drop_early(warp, start_warp, exit_warp, jump_valid)
                    or (redirect and self.stage2[0] == warp))

        drop_stage1 = self.stage1 is not None and drop_any(self.stage1[0])
        drop_chosen = chosen is not None and drop_any(chosen)

        # NEXT STATE
        written = None
        if buf_write and live[self.write_warp]:
            written = (self.write_warp, self.write_pc, self.write_instr)

        # L0 rams and their flags
        read_valid = self.stage1 is not None
        read_row = ((self.stage1[1] + self.stage1[2]) & 0xFF) if read_valid else 0
        data_write = [self.copy_active and self.copy_way == way for way in (0, 1)]
        tag_write = [data_write[way] and install_last for way in (0, 1)]
        install_instr = self.slots[self.copy_buffer][self.copy_slot]
        for way in (0, 1):
            if data_write[way]:
                row = install_set * 8 + self.copy_slot
                self.data_out[way] = self.data[way][row]
                self.data[way][row] = install_instr
            elif read_valid:
                self.data_out[way] = self.data[way][read_row]
            if tag_write[way] or self.probe_read or read_valid:
                index = install_set if tag_write[way] else (self.probe_line & 31 if self.probe_read
                                                            else read_row >> 3)
                self.tag_out[way] = self.tag[way][index]
                if tag_write[way]:
                    self.tag[way][index] = self.line[self.copy_buffer] >> 5
        self.tag_read_done = [int(read_valid and not tag_write[way]) for way in (0, 1)]
        self.data_read_done = [int(read_valid and not data_write[way]) for way in (0, 1)]
        self.l0_probe_check = self.probe_read
        lookup_set = lookup_line & 31
        for way in (0, 1):
            if stage2_live and way_hit[way] and data_ok[way]:
                self.replace_way[lookup_set] = 1 - way
        if install_start:
            self.line_valid[victim_way][victim_set] = 0
        if self.copy_active and install_last:
            self.line_valid[self.copy_way][install_set] = 1
            self.replace_way[install_set] = 1 - self.copy_way

        # line buffers
        miss = (int(allocate), allocate_line, int(not demand_take))
        if demand_take and not probe_busy:
            probe_line = lookup_line
        elif self.probe_armed:
            probe_line = (self.probe_line + 1) & ((1 << 48) - 1)
        else:
            probe_line = self.probe_line
        self.probe_check = self.probe_read
        self.probe_read = self.probe_armed
        self.probe_armed = int(bool(demand_take and prefetch_enable and all(buffer_free) and not probe_busy))
        self.probe_line = probe_line
        shift = [(fill_accept and fill_buffer == b) or (self.copy_active and self.copy_buffer == b
                                                         and self.copy_slot & 1) for b in (0, 1)]
        if fill_accept:
            beat = self.beats[fill_buffer]
            self.slots[fill_buffer][2 * beat] = fill & INSTRUCTION_MASK
            self.slots[fill_buffer][2 * beat + 1] = (fill >> 128) & INSTRUCTION_MASK
        copy_next = (self.copy_active, self.copy_buffer, self.copy_way, self.copy_slot)
        if install_start:
            copy_next = (1, copy_select, victim_way, 0)
        elif self.copy_active:
            copy_next = (int(not install_last), self.copy_buffer, self.copy_way, (self.copy_slot + 1) & 7)
        self.sent = [int(value) for value in pending]
        for b in (0, 1):
            if shift[b]:
                self.beats[b] = (self.beats[b] + 1) & 3
            if fill_last and fill_buffer == b:
                self.state[b] = self.FULL
            if install_start and copy_select == b:
                self.state[b] = self.COPY
            if self.copy_active and install_last and self.copy_buffer == b:
                self.state[b] = self.FREE
            if allocate and allocate_buffer == b:
                self.state[b] = self.PENDING
                self.beats[b] = 0
                self.line[b] = allocate_line
                self.slots[b] = [0] * 8
        if allocate:
            self.first_buffer = (1 - allocate_buffer) if other_pending else allocate_buffer
        self.copy_active, self.copy_buffer, self.copy_way, self.copy_slot = copy_next
        self.miss_valid = miss[0]
        if allocate:
            self.miss_addr, self.miss_prefetch = miss[1], miss[2]

        # pipeline
        write_warp = self.write_warp
        stage2_warp = self.stage2[0] if self.stage2 is not None else None
        if fetch_hit and stage2_live:
            self.write_instr = (self._buffer_instr(buffer_hit, lookup_pc) if any(buffer_hit)
                                else hit_instr)
        self.write_valid = int(bool(stage2_live and fetch_hit))
        self.write_warp = self.stage2[0] if self.stage2 is not None else self.write_warp
        self.write_pc = lookup_pc
        stage2 = None
        if self.stage1 is not None and not drop_stage1:
            stage2 = (self.stage1[0], (self.stage1[1] + self.stage1[2]) & PC_MASK)
        stage1 = None
        if chosen is not None and not drop_chosen:
            stage1 = (chosen, self.pc[chosen], in_flight[chosen])
        self.stage2 = stage2
        self.stage1 = stage1

        # fetch select state
        for warp in range(warps):
            wake = (any(buffer_free) if self.wait_free[warp]
                    else beat_ready[self.wait_buffer[warp]][self.wait_beat[warp]])
            if warp == start_warp:
                self.pc[warp] = start[1] & PC_MASK
            elif buf_write and write_warp == warp:
                self.pc[warp] = write_next_pc
            if warp == start_warp:
                self.active[warp] = 1
            elif warp == exit_warp:
                self.active[warp] = 0
            if warp == start_warp or warp == exit_warp:
                self.waiting[warp] = 0
            elif redirect and stage2_warp == warp and (redirect_wait or redirect_wait_free):
                self.waiting[warp] = 1
                self.wait_free[warp] = int(bool(redirect_wait_free))
                self.wait_buffer[warp] = redirect_buffer
                self.wait_beat[warp] = line_slot(lookup_pc) // 2
            elif wake:
                self.waiting[warp] = 0
        if start_warp is not None and start_warp < warps:
            self.order_count += 1
            self.order[start_warp] = self.order_count
        return written, miss

    def _drop_early(self, warp, start_warp, exit_warp, jump_valid):
        return ((start_warp is not None and (start_warp == warp or (self.write_valid and self.write_warp == warp)))
                or (exit_warp is not None and exit_warp == warp)
                or (jump_valid and self.write_warp == warp))

    def _buffer_instr(self, buffer_hit, address):
        holder = 0 if buffer_hit[0] else 1
        return self.slots[holder][line_slot(address)]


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
        if hasattr(self, "front"):
            self.front.reset()
        else:
            self.front = FetchFront(self.warps)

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

        counts = [len(state.entries) for state in self.warp]
        control_stage = self.control_stage
        candidate = self._queue_candidate(t)
        leaving = self._queue_head_leaving(candidate, t)
        chosen = self._select(t, registered, candidate)
        done_warp = self._done_candidate()

        self._update_counters(t, registered)
        self._allocate(t, leaving)
        next_out = {"miss_valid": 0, "miss_addr": 0, "miss_prefetch": 0, "done_valid": 0,
                    "done_warp": 0, "arrive_valid": 0, "arrive_slot": 0,
                    "stat_issue": 0, "error_counter": self._counter_error}
        # The issue count and a barrier arrival are reported from the control stage.
        if control_stage is not None:
            next_out["stat_issue"] = 1
            if control_stage.control.kind == KIND_BLOCK_BARRIER:
                next_out.update(arrive_valid=1, arrive_slot=self.warp[control_stage.warp].block_slot)
        if chosen is not None:
            self._issue(t, chosen, next_out)
        front = self.front
        next_out.update(miss_valid=front.miss_valid, miss_addr=front.miss_addr,
                        miss_prefetch=front.miss_prefetch)
        start = ((registered.get("start_warp", 0), registered.get("start_pc", 0))
                 if registered.get("start_valid", 0) else None)
        fill = registered.get("fill_data", 0) if registered.get("fill_valid", 0) else None
        in_control = control_stage.warp if control_stage is not None else None
        exit_warp = in_control if control_stage is not None and control_stage.control.kind == KIND_EXIT else None
        written, _ = front.step(start, fill, registered.get("prefetch_enable", 0), counts, in_control,
                                exit_warp, [state.started for state in self.warp])
        if written is not None:
            number, address, instruction = written
            state = self.warp[number]
            if state.started and not state.exited:
                state.entries.append((address, instruction))
                assert len(state.entries) <= BUFFER_ENTRIES, "instruction buffer overflow"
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

    def _queue_candidate(self, t):
        """The queue head with its read slots and claims when it may leave in cycle t, else None.

        The operation in allocate must not be fixed-latency, since that one takes the
        transport stage. The operation in control is judged by _queue_head_leaving."""
        head = self._queue_head()
        if head is None:
            return None
        if self.allocate_stage is not None and self.allocate_stage.fixed:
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

    def _queue_head_leaving(self, candidate, t):
        """The candidate when it leaves in cycle t: a fixed-latency operation in control
        must still find its read slots behind it and must not follow it on an interval-2 unit."""
        if candidate is None:
            return None
        behind = self.control_stage
        if behind is None or not behind.fixed:
            return candidate
        head, _, keys = candidate
        if UNIT_INTERVAL[head.control.unit] == 2 and behind.control.unit == head.control.unit:
            return None
        slots, _ = place_sources(self.claims | keys, behind.control.sources, t + 3)
        if slots is None:
            return None
        return candidate

    # ISSUE SELECT
    def _select(self, t, registered, candidate):
        if not registered.get("issue_enable", 0):
            return None
        # The candidate's claims are counted whether or not it leaves, as in the RTL. Behind
        # a fixed-latency operation in control that keeps it, the banks can then count more
        # claims than the window holds, and the fit of a new operation is judged by counts.
        trial = set(self.claims)
        if self.allocate_stage is not None and self.allocate_stage.fixed:
            slots, keys = place_sources(trial, self.allocate_stage.control.sources, t + 2)
            trial |= keys
        elif candidate is not None:
            trial |= candidate[2]
        overfull = None
        control_fixed = self.control_stage is not None and self.control_stage.fixed
        if control_fixed:
            sources = self.control_stage.control.sources
            slots, keys = place_sources(trial, sources, t + 3)
            if slots is None:
                assert candidate is not None, "operation in control lost its read slots"
                overfull = [sum(1 for cycle, bank in trial if bank == b and cycle >= t + 4)
                            + sum(1 for bank in sources if bank == b) for b in (0, 1)]
            else:
                trial |= keys

        held = not (candidate is not None and not control_fixed) and (
            len(self.queue) == QUEUE_ENTRIES or (self.queue and t - self.queue[0].head_since >= 8))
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
            if overfull is not None:
                for b in (0, 1):
                    reads = sum(1 for bank in control.sources if bank == b)
                    if reads >= 2 and overfull[b] > 4 - reads:
                        return False
                return True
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
                    operation.head_since = t + 1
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
            if any(state.counters) or state.outstanding or self.front.busy(number):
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


# SPINE
class BlockSlot:
    def __init__(self):
        self.live = False
        self.tag = 0
        self.warps = 0                  # live warps
        self.waiting = 0                # warps still to arrive at the barrier
        self.done_count = 0             # dones of the last cycle, registered
        self.arrive_count = 0           # arrivals of the last cycle, registered


class IsuModel:
    """isu_top, stepped once per clk cycle with a dict of its input ports.

    The spine is kept register for register, with every west port and every partition
    port registered as the contract and the integration notes give them."""

    ID_VALUE = 0x15A0 << 16

    def __init__(self, warps=16):
        assert 1 <= warps <= 16
        self.warps = warps
        self.cycle = 0
        self.partitions = [Partition(warps, index) for index in range(PARTITIONS)]
        self.aresetn_sync = [0, 0]
        self.divider = 1
        self.phase = 1
        self.hold = 1
        self.subcore_rst_n = [0] * PARTITIONS
        self._reset_axi()
        self._reset_core()

    def _reset_core(self):
        # west port registers
        self.launch_valid_west = 0
        self.launch_data_west = getattr(self, "launch_data_west", 0)
        self.taken_q = 0
        self.launch_ready = 0
        self.fill_valid_west = 0
        self.fill_data_west = getattr(self, "fill_data_west", 0)
        self.event_west = 0

        # fill router
        self.fill_beat = 0
        self.part_fill_valid = [0] * PARTITIONS
        self.part_fill_data = getattr(self, "part_fill_data", 0)

        # miss arbiter
        self.miss_queues = [[] for _ in range(PARTITIONS)]
        self.arbiter_priority = 0
        self.head = None                # (partition, line) at fetch_req_*
        self.skid = None
        self.fill_order = []

        # warp launch
        self.starting = 0
        self.remaining = 0
        self.start_pointer = 0
        self.started_q = 0
        self.free_count = PARTITIONS * self.warps
        self.candidate = [0] * PARTITIONS
        self.candidate_valid = [0] * PARTITIONS
        self.start_valid = [0] * PARTITIONS
        self.start_warp = getattr(self, "start_warp", [0] * PARTITIONS)
        self.start_slot = getattr(self, "start_slot", 0)
        self.start_pc = getattr(self, "start_pc", 0)
        self.warp_live = 0
        self.warp_slot = getattr(self, "warp_slot", [0] * 64)
        self.done_slot_valid = [0] * PARTITIONS
        self.done_slot = getattr(self, "done_slot", [0] * PARTITIONS)

        # block slots
        self.blocks = getattr(self, "blocks", None) or [BlockSlot() for _ in range(BLOCK_SLOTS)]
        for block in self.blocks:
            block.live = False
            block.done_count = 0
            block.arrive_count = 0
        self.release_pending = 0
        self.release_pointer = 0
        self.bar_release_valid = 0
        self.bar_release_slot = getattr(self, "bar_release_slot", 0)

        # partition ports, spine side
        self.port_in = [{"release_event": 0, "start_valid": 0, "bar_release_valid": 0,
                         "start_warp": 0, "start_slot": 0, "bar_release_slot": 0,
                         "issue_enable": 0, "prefetch_enable": 0}
                        for _ in range(PARTITIONS)] if not hasattr(self, "port_in") else self.port_in
        for port in self.port_in:
            port.update(release_event=port["release_event"] & ~((1 << 9) | (1 << 19)),
                        start_valid=0, bar_release_valid=0)
        self.port_out = [{"miss_valid": 0, "miss_addr": 0, "miss_prefetch": 0, "done_valid": 0,
                          "done_warp": 0, "arrive_valid": 0, "arrive_slot": 0, "stat_issue": 0,
                          "error_counter": 0} for _ in range(PARTITIONS)] \
            if not hasattr(self, "port_out") else self.port_out
        for port in self.port_out:
            port.update(miss_valid=0, done_valid=0, arrive_valid=0, stat_issue=0, error_counter=0)

        # status registers
        self.error = 0
        self.issue_count = [0] * PARTITIONS
        self.miss_count = [0] * PARTITIONS
        self.prefetch_count = [0] * PARTITIONS

    def _reset_axi(self):
        self.issue_enable = 0xF
        self.prefetch_enable = 1
        self.error_clear = 0
        self.address_held = 0
        self.data_held = 0
        self.write_address = getattr(self, "write_address", 0)
        self.write_data = getattr(self, "write_data", 0)
        self.write_strobe = getattr(self, "write_strobe", 0)
        self.awready = 0
        self.wready = 0
        self.bvalid = 0
        self.read_held = 0
        self.arready = 0
        self.rvalid = 0
        self.rdata = 0
        self.read_address = getattr(self, "read_address", 0)

    @property
    def launch_register(self):
        """The launch in hand, from its transfer to its last start, or None."""
        busy = self.taken_q or self.starting or self.started_q
        return (self.launch_data_west,) if busy else None

    @property
    def control(self):
        return self.issue_enable | (self.prefetch_enable << 4)

    # PORTS
    def step(self, inputs):
        rst_n = inputs.get("rst_n", 1)
        aresetn = inputs.get("s_axi_aresetn", 1)
        aresetn_sync = self.aresetn_sync[1]
        axi_reset_n = aresetn and not self.hold
        axi_edge = self.divider

        outputs = {
            "fetch_req_valid": int(self.head is not None),
            "fetch_req_addr": 0 if self.head is None else self.head[1],
            "launch_ready": self.launch_ready,
            "axi_phase": self.phase,
            "s_axi_awready": self.awready,
            "s_axi_wready": self.wready,
            "s_axi_bvalid": self.bvalid,
            "s_axi_bresp": 0,
            "s_axi_arready": self.arready,
            "s_axi_rvalid": self.rvalid,
            "s_axi_rdata": self.rdata,
            "s_axi_rresp": 0,
            "scan_out": 0,
        }

        # partitions, on the values at their pins in this cycle
        reported = []
        for index, partition in enumerate(self.partitions):
            port = self.port_in[index]
            pins = dict(port)
            pins.update(rst_n=self.subcore_rst_n[index], fill_valid=self.part_fill_valid[index],
                        fill_data=self.part_fill_data, start_pc=self.start_pc,
                        exec_busy=inputs.get(f"exec_busy{index}", 0))
            reported.append(partition.step(pins))
            outputs[f"issue_op{index}"] = reported[index]["issue_op"]

        # the AXI4-Lite side reads the core registers as they stand in this cycle
        core_read = self.read_register(self.read_address << 2)
        self._spine(inputs, reported, rst_n, axi_edge)
        if axi_edge:
            self._axi_edge(inputs, axi_reset_n, core_read)

        # AXI4-Lite clock
        divider_reset = not rst_n and not aresetn_sync
        if not aresetn_sync:
            self.hold = 1
        elif not self.divider:
            self.hold = 0
        self.phase = 1 if divider_reset else int(not self.divider)
        self.divider = 1 if divider_reset else int(not self.divider)
        self.aresetn_sync = [aresetn, self.aresetn_sync[0]]
        self.subcore_rst_n = [rst_n] * PARTITIONS
        self.cycle += 1
        return outputs

    def _spine(self, inputs, reported, rst_n, axi_edge):
        capacity = PARTITIONS * self.warps
        ports = self.port_out

        # miss arbiter
        take = self.head is not None and inputs.get("fetch_req_ready", 0)
        grant = None
        if self.skid is None:
            for offset in range(PARTITIONS):
                index = (self.arbiter_priority + offset) % PARTITIONS
                if self.miss_queues[index]:
                    grant = (index, self.miss_queues[index][0])
                    break

        # fill router
        deliver = self.fill_valid_west and bool(self.fill_order)
        orphan = self.fill_valid_west and not self.fill_order
        part_fill_valid = [0] * PARTITIONS
        if deliver:
            part_fill_valid[self.fill_order[0]] = 1

        # warp launch
        descriptor = unpack_launch(self.launch_data_west)
        oversize = descriptor[1] - 1 >= capacity
        live_slots = sum(1 << n for n, block in enumerate(self.blocks) if block.live)
        fits = descriptor[1] - 1 < self.free_count and live_slots != 0xFFFF
        accept = self.taken_q and not oversize
        launch_oversize = self.taken_q and oversize
        alloc_slot = next((n for n in range(BLOCK_SLOTS) if not (live_slots >> n) & 1), 0)
        taken = inputs.get("launch_valid", 0) and self.launch_ready

        free_masks = []
        for index in range(PARTITIONS):
            free_masks.append([local < self.warps and not (self.warp_live >> (local * 4 + index)) & 1
                               for local in range(16)])
        launch_grant = [0] * PARTITIONS
        earlier = 0
        next_pointer = self.start_pointer
        for position in range(PARTITIONS):
            index = (self.start_pointer + position) % PARTITIONS
            launch_grant[index] = int(self.starting and self.candidate_valid[index] and earlier < self.remaining)
            earlier += self.candidate_valid[index]
            if launch_grant[index]:
                next_pointer = (index + 1) % PARTITIONS
        started = sum(launch_grant)
        launch_ready = int(self.launch_valid_west and (fits or oversize) and not self.starting
                           and self.started_q == 0 and not self.taken_q and not taken)

        done_hit = [int(ports[index]["done_valid"] and
                        (self.warp_live >> (ports[index]["done_warp"] * 4 + index)) & 1)
                    for index in range(PARTITIONS)]

        # block slots
        barrier_done = []
        for block in self.blocks:
            warps_after = block.warps - block.done_count
            waiting_after = block.waiting - block.done_count - block.arrive_count
            barrier_done.append(block.live and waiting_after == 0 and warps_after != 0)
        release_any = self.release_pending != 0
        release_slot = self.release_pointer
        if release_any:
            release_slot = next(n % 16 for n in range(self.release_pointer, self.release_pointer + 16)
                                if (self.release_pending >> (n % 16)) & 1)

        # status registers
        error_set = int(orphan) | (int(launch_oversize) << 1)
        for index in range(PARTITIONS):
            error_set |= ports[index]["error_counter"] << (2 + index)

        prior = {"start_valid": self.start_valid, "start_warp": self.start_warp,
                 "start_slot": self.start_slot, "bar_release_valid": self.bar_release_valid,
                 "bar_release_slot": self.bar_release_slot}
        if not rst_n:
            self._reset_core()
            for index in range(PARTITIONS):
                self.port_in[index].update(issue_enable=(self.issue_enable >> index) & 1,
                                           prefetch_enable=self.prefetch_enable)
            return

        # NEXT STATE
        # status registers
        if not axi_edge:
            self.error = (self.error & ~self.error_clear) | error_set
        else:
            self.error |= error_set
        for index in range(PARTITIONS):
            if ports[index]["stat_issue"]:
                self.issue_count[index] = (self.issue_count[index] + 1) & 0xFFFFFFFF
            if ports[index]["miss_valid"]:
                if ports[index]["miss_prefetch"]:
                    self.prefetch_count[index] = (self.prefetch_count[index] + 1) & 0xFFFFFFFF
                else:
                    self.miss_count[index] = (self.miss_count[index] + 1) & 0xFFFFFFFF

        # block slots
        slot_next = []
        for number, block in enumerate(self.blocks):
            if accept and alloc_slot == number:
                slot_next.append((True, descriptor[2], descriptor[1], descriptor[1]))
            elif block.live:
                live = block.warps != block.done_count
                waiting = (block.warps - block.done_count if barrier_done[number]
                           else block.waiting - block.done_count - block.arrive_count)
                slot_next.append((live, block.tag, block.warps - block.done_count, waiting))
            else:
                slot_next.append((False, block.tag, block.warps, block.waiting))
        for number, block in enumerate(self.blocks):
            block.live, block.tag, block.warps, block.waiting = slot_next[number]
            block.done_count = sum(1 for index in range(PARTITIONS)
                                   if self.done_slot_valid[index] and self.done_slot[index] == number)
            block.arrive_count = sum(1 for index in range(PARTITIONS)
                                     if ports[index]["arrive_valid"] and ports[index]["arrive_slot"] == number)
        pick = (1 << release_slot) if release_any else 0
        self.release_pending = (self.release_pending & ~pick) | sum(1 << n for n, done in enumerate(barrier_done) if done)
        if release_any:
            self.release_pointer = (release_slot + 1) % 16
        bar_release_valid = int(release_any)
        bar_release_slot = release_slot

        # warp launch
        done_count = sum(self.done_slot_valid)
        self.free_count = self.free_count + done_count - self.started_q
        done_slot = [self.warp_slot[ports[index]["done_warp"] * 4 + index] for index in range(PARTITIONS)]
        for index in range(PARTITIONS):
            number = self.candidate[index] * 4 + index
            if launch_grant[index] and number < capacity:
                self.warp_slot[number] = self.start_slot
        live_set = 0
        live_clear = 0
        for index in range(PARTITIONS):
            if launch_grant[index]:
                live_set |= 1 << (self.candidate[index] * 4 + index)
            if done_hit[index]:
                live_clear |= 1 << (ports[index]["done_warp"] * 4 + index)
        start_warp = list(self.candidate)
        for index in range(PARTITIONS):
            mask = free_masks[index]
            if launch_grant[index]:
                mask = [free and local != self.candidate[index] for local, free in enumerate(mask)]
            self.candidate_valid[index] = int(any(mask))
            self.candidate[index] = next((local for local, free in enumerate(mask) if free), 0)
        self.warp_live = ((self.warp_live & ~live_clear) | live_set) & ((1 << capacity) - 1)
        if accept:
            self.start_slot = alloc_slot
            self.start_pc = descriptor[0]
        if accept:
            self.starting = 1
            self.remaining = descriptor[1]
        elif self.starting:
            self.starting = int(self.remaining != started)
            self.remaining -= started
            self.start_pointer = next_pointer
        start_valid = launch_grant
        self.started_q = started
        self.done_slot_valid = done_hit
        self.done_slot = done_slot

        # miss arbiter
        if grant is not None:
            self.miss_queues[grant[0]].pop(0)
            self.arbiter_priority = (grant[0] + 1) % PARTITIONS
        if take:
            self.fill_order.append(self.head[0])
        if self.head is None or take:
            self.head = self.skid if self.skid is not None else grant
            self.skid = None
        elif grant is not None:
            self.skid = grant
        for index in range(PARTITIONS):
            if ports[index]["miss_valid"]:
                self.miss_queues[index].append(ports[index]["miss_addr"])
                assert len(self.miss_queues[index]) <= 2, "partition exceeded two misses"

        # fill router
        if deliver:
            self.fill_beat += 1
            if self.fill_beat == 4:
                self.fill_beat = 0
                self.fill_order.pop(0)
        self.part_fill_valid = part_fill_valid
        self.part_fill_data = self.fill_data_west
        self.fill_valid_west = inputs.get("fill_valid", 0)
        self.fill_data_west = inputs.get("fill_data", 0)

        # release router
        routed = [0] * PARTITIONS
        for half in range(2):
            event = (self.event_west >> (12 * half)) & 0xFFF
            for index in range(PARTITIONS):
                valid = (event >> 11) & 1 and ((event >> 5) & 3) == index
                field = (int(valid) << 9) | (((event >> 7) & 0xF) << 5) | (event & 0x1F)
                routed[index] |= field << (10 * half)
        self.event_west = inputs.get("release_event", 0)

        # west launch registers
        self.taken_q = int(bool(taken))
        self.launch_valid_west = inputs.get("launch_valid", 0)
        self.launch_data_west = inputs.get("launch_data", 0)
        self.launch_ready = launch_ready

        # partition ports
        for index in range(PARTITIONS):
            self.port_in[index] = {
                "release_event": routed[index], "start_valid": prior["start_valid"][index],
                "start_warp": prior["start_warp"][index], "start_slot": prior["start_slot"],
                "bar_release_valid": prior["bar_release_valid"],
                "bar_release_slot": prior["bar_release_slot"],
                "issue_enable": (self.issue_enable >> index) & 1, "prefetch_enable": self.prefetch_enable}
            self.port_out[index] = {key: reported[index][key] for key in ports[index]}
        self.start_valid = start_valid
        self.start_warp = start_warp
        self.bar_release_valid = bar_release_valid
        self.bar_release_slot = bar_release_slot

    # AXI4-LITE
    def read_register(self, address, rst_n=1):
        """A core register as the AXI4-Lite side reads it in this cycle."""
        address &= 0xFFC
        if address == 0x000:
            return self.ID_VALUE | (self.warps << 8) | 1
        if address == 0x004:
            return self.control
        if address == 0x008:
            return self.error
        if address == 0x00C:
            return sum(1 << n for n, block in enumerate(self.blocks) if block.live)
        if address == 0x010:
            return self.warp_live & 0xFFFFFFFF
        if address == 0x014:
            return self.warp_live >> 32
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
            if block.live:
                return (1 << 31) | ((block.warps & 0x7F) << 8) | block.tag
        return 0

    def _axi_edge(self, inputs, axi_reset_n, core_read):
        if not axi_reset_n:
            self._reset_axi()
            return
        address_take = inputs.get("s_axi_awvalid", 0) and self.awready
        data_take = inputs.get("s_axi_wvalid", 0) and self.wready
        bready = inputs.get("s_axi_bready", 0)
        rready = inputs.get("s_axi_rready", 0)
        do_write = self.address_held and self.data_held and (not self.bvalid or bready)
        read_take = inputs.get("s_axi_arvalid", 0) and self.arready

        if do_write and self.write_strobe and self.write_address == 0x004:
            self.issue_enable = self.write_data & 0xF
            self.prefetch_enable = (self.write_data >> 4) & 1
        if do_write and self.write_strobe and self.write_address == 0x008:
            self.error_clear = self.write_data & 0x3F
        else:
            self.error_clear = 0
        if self.read_held:
            self.rdata = self.control if self.read_address == 1 else core_read
        rvalid = int(self.read_held or (self.rvalid and not rready))
        self.arready = int(not read_take and not self.read_held and not (self.rvalid and not rready))
        self.rvalid = rvalid
        self.read_held = int(bool(read_take))
        if read_take:
            self.read_address = (inputs.get("s_axi_araddr", 0) >> 2) & 0x3FF

        self.address_held = int(bool(address_take or (self.address_held and not do_write)))
        self.data_held = int(bool(data_take or (self.data_held and not do_write)))
        self.awready = int(not self.address_held)
        self.wready = int(not self.data_held)
        self.bvalid = int(bool(do_write or (self.bvalid and not bready)))
        if address_take:
            self.write_address = inputs.get("s_axi_awaddr", 0) & 0xFFC
        if data_take:
            self.write_data = inputs.get("s_axi_wdata", 0) & 0x3F
            self.write_strobe = inputs.get("s_axi_wstrb", 0xF) & 1
