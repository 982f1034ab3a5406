import random

# INSTRUCTION FORMAT
NO_BARRIER = 7
KIND_PLAIN = 0
KIND_JUMP = 1
KIND_EXIT = 2
KIND_BARRIER = 3

UNIT_INTEGER = 0
UNIT_FP32_A = 1
UNIT_FP32_B = 2
UNIT_BRANCH = 3
UNIT_SPECIAL = 4
UNIT_FP64 = 5
UNIT_LOAD_STORE = 6
UNIT_TENSOR = 7

PC_MASK = (1 << 51) - 1


def encode(address, rng, stall=1, yield_flag=0, wr_barrier=NO_BARRIER, rd_barrier=NO_BARRIER,
           wait_mask=0, unit=UNIT_INTEGER, var_latency=0, sources=(None, None, None),
           kind=KIND_PLAIN, jump_offset=0):
    """One 128-bit instruction. Bits 127:96 carry the low 32 bits of its own address so
    that the bench can recognise it at issue_op, and the free bits are random."""
    word = stall & 0xF
    word |= (yield_flag & 1) << 4
    word |= (wr_barrier & 7) << 5
    word |= (rd_barrier & 7) << 8
    word |= (wait_mask & 0x3F) << 11
    word |= (unit & 7) << 17
    word |= (var_latency & 1) << 20
    for index, bank in enumerate(sources):
        if bank is not None:
            word |= 1 << (21 + 2 * index)
            word |= (bank & 1) << (22 + 2 * index)
    word |= (kind & 3) << 27
    word |= rng.getrandbits(3) << 29
    if kind == KIND_JUMP:
        if not -0x8000 <= jump_offset < 0x8000:
            raise ValueError(f"jump offset {jump_offset} out of range at {address:#x}")
        word |= (jump_offset & 0xFFFF) << 32
    else:
        word |= rng.getrandbits(16) << 32
    word |= rng.getrandbits(48) << 48
    word |= (address & 0xFFFFFFFF) << 96
    return word


# PROGRAM BUILDER
class Program:
    """A program image under construction, with named addresses for the bench."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.images = {0: {}}
        self.image = 0
        self.labels = []
        self.entries = []
        self.address = 0
        self.last = None

    def use_image(self, number):
        self.images.setdefault(number, {})
        self.image = number

    def at(self, address):
        self.address = address & PC_MASK

    def label(self, name, entry=False):
        """Index of a named address, in the order that the bench's label table keeps."""
        self.labels.append((name, self.address))
        if entry:
            self.entries.append((self.image, self.address, len(self.labels) - 1))
        return len(self.labels) - 1

    def op(self, **fields):
        address = self.address
        if address in self.images[self.image]:
            raise ValueError(f"{self.name}: address {address:#x} written twice")
        self.images[self.image][address] = encode(address, self.rng, **fields)
        self.last = address
        self.address = (address + 1) & PC_MASK
        return address

    def jump(self, target, stall=1, **fields):
        return self.op(kind=KIND_JUMP, jump_offset=target - self.address, stall=stall,
                       unit=UNIT_BRANCH, **fields)

    def exit(self, stall=1, **fields):
        return self.op(kind=KIND_EXIT, stall=stall, unit=UNIT_BRANCH, **fields)

    def barrier(self, stall=1, **fields):
        return self.op(kind=KIND_BARRIER, stall=stall, unit=UNIT_BRANCH, **fields)

    def fields_of(self, address):
        word = self.images[self.image][address]
        return word & ((1 << 29) - 1)

    def raise_stall(self, address, minimum):
        """Lift the stall count of an emitted instruction, keeping every other bit."""
        image = self.images[self.image]
        word = image[address]
        if word & 0xF < minimum:
            image[address] = (word & ~0xF) | minimum


# RANDOM CODE
UNIT_WEIGHTS = (26, 18, 18, 6, 7, 5, 14, 6)
STALL_CHOICES = (1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 0, 3, 4)


class CodeWriter:
    """Random straight-line code with compiler-style barriers and waits.

    Variable-latency loads set a write barrier on SB0 to SB3 and are waited on a few
    instructions later. Stores read their sources under SB4 or SB5, and a later
    instruction waits before it reuses them."""

    def __init__(self, program, var_share=0.2, source_weights=(15, 35, 35, 15), yield_share=0.05,
                 fixed_barrier_share=0.03, units=UNIT_WEIGHTS):
        self.program = program
        self.rng = program.rng
        self.var_share = var_share
        self.source_weights = source_weights
        self.yield_share = yield_share
        self.fixed_barrier_share = fixed_barrier_share
        self.units = units
        self.pending = []
        self.next_load_counter = 0
        self.next_store_counter = 4

    def sources(self, count=None, bank=None):
        rng = self.rng
        if count is None:
            count = rng.choices((0, 1, 2, 3), self.source_weights)[0]
        used = sorted(rng.sample((0, 1, 2), count))
        result = [None, None, None]
        for index in used:
            result[index] = rng.getrandbits(1) if bank is None else bank
        return tuple(result)

    def due_waits(self, distance=0):
        """Wait mask of the instruction about to be emitted, with the setters' stall fixed."""
        position = self.program.address
        mask = 0
        keep = []
        for counter, due, setter in self.pending:
            if due - distance <= position:
                mask |= 1 << counter
                if setter == self.program.last:
                    self.program.raise_stall(setter, 2)
            else:
                keep.append((counter, due, setter))
        self.pending = keep
        return mask

    def plain(self, **override):
        rng = self.rng
        unit = rng.choices(range(8), self.units)[0]
        fields = dict(stall=rng.choice(STALL_CHOICES), unit=unit, sources=self.sources())
        if rng.random() < self.yield_share:
            fields["yield_flag"] = 1
        fields.update(override)
        fields["wait_mask"] = fields.get("wait_mask", 0) | self.due_waits()
        unit = fields["unit"]
        if unit == UNIT_LOAD_STORE and "var_latency" not in override and rng.random() < self.var_share:
            fields["var_latency"] = 1
            if rng.random() < 0.7:
                counter = self.next_load_counter
                self.next_load_counter = (counter + 1) % 4
                fields["wr_barrier"] = counter
                due = self.program.address + rng.randint(3, 10)
            else:
                counter = self.next_store_counter
                self.next_store_counter = 9 - counter
                fields["rd_barrier"] = counter
                due = self.program.address + rng.randint(1, 4)
            address = self.program.op(**fields)
            self.pending.append((counter, due, address))
            return address
        if "wr_barrier" not in override and rng.random() < self.fixed_barrier_share:
            counter = self.next_load_counter
            self.next_load_counter = (counter + 1) % 4
            fields["wr_barrier"] = counter
            address = self.program.op(**fields)
            self.pending.append((counter, self.program.address + rng.randint(2, 6), address))
            return address
        return self.program.op(**fields)

    def block(self, count):
        for _ in range(count):
            self.plain()

    def flush_mask(self):
        """Every counter still outstanding, for the instruction about to be emitted."""
        mask = 0
        for counter, _, setter in self.pending:
            mask |= 1 << counter
            if setter == self.program.last:
                self.program.raise_stall(setter, 2)
        self.pending = []
        return mask


def line_base(line):
    return line * 8


# WORKLOAD
# Four draws of one loop, each in its own image at the same addresses. The bench runs them in turn
# with a core reset between them and reports the lowest issue rate.
WORKLOAD_DRAWS = 4
WORKLOAD_SEGMENTS = (60, 70, 65)
WORKLOAD_VARIABLE = 6
WORKLOAD_FIXED_BARRIERS = 4
WORKLOAD_STALLS = (1,) * 12 + (2,) * 4 + (3,) * 2 + (0, 4)
WORKLOAD_UNITS = (UNIT_INTEGER,) * 6 + (UNIT_FP32_A,) * 4 + (UNIT_FP32_B,) * 4 + (UNIT_BRANCH,) * 2 \
    + (UNIT_SPECIAL,) * 2 + (UNIT_FP64, UNIT_TENSOR)


def workload_loop(program, loop):
    """The loop at address loop: 195 operations in three segments joined by forward jumps over 5 and 1
    words, and a jump back. Exactly 6 operations are variable-latency loads or stores with a write
    barrier on SB0 to SB2 in turn, and 4 are fixed-latency operations with a write barrier on SB3 to SB5
    in turn. Each barrier is waited on 1 to 10 operations later, in the next pass for the last ones."""
    rng = program.rng
    count = sum(WORKLOAD_SEGMENTS)
    places = rng.sample(range(count), WORKLOAD_VARIABLE + WORKLOAD_FIXED_BARRIERS)
    operations = []
    for _ in range(count):
        used = rng.sample((0, 1, 2), rng.randint(0, 3))
        sources = tuple(rng.getrandbits(1) if index in used else None for index in range(3))
        operations.append(dict(stall=rng.choice(WORKLOAD_STALLS), unit=rng.choice(WORKLOAD_UNITS),
                               sources=sources))
    waits = {}
    setters = [(place, number % 3) for number, place in enumerate(sorted(places[:WORKLOAD_VARIABLE]))]
    setters += [(place, 3 + number % 3) for number, place in enumerate(sorted(places[WORKLOAD_VARIABLE:]))]
    for place, counter in setters:
        if counter < 3:
            operations[place].update(unit=UNIT_LOAD_STORE, var_latency=1)
        operations[place]["wr_barrier"] = counter
        waiter = (place + rng.randint(1, 10)) % count
        waits.setdefault(waiter, []).append((counter, place))
    for waiter, entries in waits.items():
        for counter, place in entries:
            operations[waiter]["wait_mask"] = operations[waiter].get("wait_mask", 0) | 1 << counter
            # A counter is raised in the control stage and seen by select a cycle later.
            if (place + 1) % count == waiter:
                operations[place]["stall"] = max(operations[place]["stall"], 2)

    program.at(loop)
    queue = iter(operations)
    for segment, length in enumerate(WORKLOAD_SEGMENTS):
        for _ in range(length):
            program.op(**next(queue))
        if segment == 0:
            skip = program.address + 6
            program.jump(skip, stall=2)
            program.at(skip)
        elif segment == 1:
            program.jump(program.address + 2)
            program.at(program.address + 1)
    program.jump(loop, stall=2)


def workload():
    """Every draw starts four blocks at their own stubs, which reach the loop through a block barrier."""
    program = Program("workload", 101)
    loop = line_base(0x200)
    stubs = line_base(0x220)
    rng = program.rng
    for draw in range(WORKLOAD_DRAWS):
        program.use_image(draw)
        for block in range(4):
            program.at(stubs + 8 * block)
            program.label(f"entry{block}_{draw}", entry=True)
            program.op(stall=2, unit=UNIT_INTEGER, sources=(rng.getrandbits(1), None, None))
            program.op(stall=1, unit=UNIT_FP32_A, sources=(rng.getrandbits(1), rng.getrandbits(1), None))
            program.barrier(stall=2)
            program.jump(loop)
        program.at(loop)
        program.label(f"loop{draw}")
        workload_loop(program, loop)
    return program


# CORE RESET
def core_reset():
    """A loop over six lines of one L0 set before the reset, so that misses are always in
    flight, and other code at the same addresses after it."""
    program = Program("core_reset", 202)
    writer = CodeWriter(program, var_share=0.3)
    base = line_base(0x400)
    segments = [base + 32 * 8 * index for index in range(6)]
    for block in range(4):
        program.at(base + 8 + 8 * block)
        program.label(f"entry{block}", entry=True)
        program.op(stall=1, unit=UNIT_INTEGER, sources=writer.sources(1))
        program.jump(segments[0])
    for index, segment in enumerate(segments):
        program.at(segment)
        writer.block(6)
        if index == len(segments) - 1:
            carried = writer.flush_mask()
        program.jump(segments[(index + 1) % len(segments)], stall=2)
    program.images[0][segments[0]] |= carried << 11

    program.use_image(1)
    writer = CodeWriter(program, var_share=0.3)
    program.at(segments[0])
    program.label("after_reset", entry=True)
    writer.block(7)
    program.jump(segments[1])
    for segment in segments[1:]:
        program.at(segment)
        writer.block(7)
        program.jump(segment + 32 * 8 if segment != segments[-1] else segments[0] + 8 * 40)
    program.at(segments[0] + 8 * 40)
    writer.block(4)
    program.exit(wait_mask=writer.flush_mask())
    return program


# AXI RESET
def axi_reset():
    program = Program("axi_reset", 303)
    writer = CodeWriter(program, var_share=0.25)
    base = line_base(0x600)
    for block in range(2):
        program.at(base + 8 * block)
        program.label(f"entry{block}", entry=True)
        program.op(stall=1, unit=UNIT_FP32_B, sources=writer.sources(2))
        program.jump(base + 32)
    program.at(base + 32)
    writer.block(80)
    carried = writer.flush_mask()
    program.jump(base + 32, stall=2)
    program.images[0][base + 32] |= carried << 11
    return program


# BARRIER COUNTERS
def counters():
    """Single-warp sequences whose release timing the bench sets cycle by cycle."""
    program = Program("counters", 404)
    rng = program.rng

    def filler(count):
        for _ in range(count):
            program.op(stall=1, unit=UNIT_INTEGER, sources=(rng.getrandbits(1), None, None))

    # Two events on one counter in one cycle, then one event of count 3.
    program.at(line_base(0x800))
    program.label("double", entry=True)
    program.op(stall=1, unit=UNIT_LOAD_STORE, wr_barrier=1)
    program.label("double_second")
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=1)
    filler(3)
    program.label("double_wait")
    program.op(stall=1, wait_mask=1 << 1, unit=UNIT_FP32_A)
    program.op(stall=1, unit=UNIT_LOAD_STORE, wr_barrier=2)
    program.op(stall=1, unit=UNIT_LOAD_STORE, wr_barrier=2)
    program.label("triple_last")
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=2)
    filler(2)
    program.label("triple_wait")
    program.op(stall=1, wait_mask=1 << 2, unit=UNIT_FP32_B)
    program.exit()

    # A release applied in the same cycle as an increment of the same counter.
    program.at(line_base(0x810))
    program.label("same_cycle", entry=True)
    program.op(stall=1, unit=UNIT_INTEGER)
    program.label("same_first")
    program.op(stall=15, unit=UNIT_LOAD_STORE, wr_barrier=2)
    program.label("same_second")
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=2)
    program.label("same_wait")
    program.op(stall=1, wait_mask=1 << 2, unit=UNIT_INTEGER)
    program.exit()

    # Saturation at 63, then a wait that needs exactly 63 releases.
    program.at(line_base(0x820))
    program.label("saturate", entry=True)
    for index in range(64):
        if index == 63:
            program.label("saturate_last")
        program.op(stall=1, unit=UNIT_INTEGER, wr_barrier=3)
    program.op(stall=2, unit=UNIT_INTEGER)
    program.label("saturate_wait")
    program.op(stall=1, wait_mask=1 << 3, unit=UNIT_FP32_A)
    program.exit()

    # A release on a counter at zero, then an increment and a wait.
    program.at(line_base(0x840))
    program.label("underflow", entry=True)
    program.label("underflow_first")
    program.op(stall=15, unit=UNIT_INTEGER)
    program.label("underflow_set")
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=4)
    program.label("underflow_wait")
    program.op(stall=1, wait_mask=1 << 4, unit=UNIT_INTEGER)
    program.exit()

    # A warp parked on SB0, whose other counters take underflow events.
    program.at(line_base(0x850))
    program.label("parked", entry=True)
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=0)
    program.op(stall=1, wait_mask=1 << 0, unit=UNIT_INTEGER)
    program.exit()

    # Stall 0, yield and a read barrier, in one line that has arrived before they issue.
    program.at(line_base(0x860))
    program.label("timing", entry=True)
    program.op(stall=15, unit=UNIT_INTEGER)
    program.label("timing_stall_zero")
    program.op(stall=0, unit=UNIT_FP32_A, sources=(0, None, None))
    program.label("timing_yield")
    program.op(stall=1, yield_flag=1, unit=UNIT_FP32_B)
    program.label("timing_read")
    program.op(stall=2, unit=UNIT_INTEGER, rd_barrier=5, sources=(0, 1, 0))
    program.label("timing_read_wait")
    program.op(stall=1, wait_mask=1 << 5, unit=UNIT_INTEGER)
    program.op(stall=1, unit=UNIT_INTEGER)
    program.exit()

    # Warps parked on SB0 and released together, for the order of select.
    program.at(line_base(0x870))
    program.label("order", entry=True)
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=0)
    program.label("order_wait")
    program.op(stall=1, wait_mask=1 << 0, unit=UNIT_INTEGER)
    for _ in range(3):
        program.op(stall=1, unit=UNIT_FP32_A)
    program.label("order_exit")
    program.exit()

    # The read barrier of a variable-latency operation.
    program.at(line_base(0x868))
    program.label("var_read", entry=True)
    program.op(stall=15, unit=UNIT_INTEGER)
    program.label("var_read_op")
    program.op(stall=2, unit=UNIT_LOAD_STORE, var_latency=1, rd_barrier=4, sources=(1, None, 1))
    program.label("var_read_wait")
    program.op(stall=1, wait_mask=1 << 4, unit=UNIT_INTEGER)
    program.exit()

    # A wait on every counter, after releases below zero on all of them.
    program.at(line_base(0x880))
    program.label("all_waits", entry=True)
    program.op(stall=1, wait_mask=0x3F, unit=UNIT_INTEGER)
    program.op(stall=1, unit=UNIT_FP32_A)
    program.exit()
    return program


# READ SLOTS
def read_slots():
    program = Program("read_slots", 505)
    writer = CodeWriter(program, var_share=0.0)
    rng = program.rng
    program.at(line_base(0xA00))
    program.label("single", entry=True)
    for index in range(48):
        if index % 6 == 5:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(1, 1, 1))
        elif index % 6 == 2:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
        else:
            program.op(stall=1, unit=UNIT_FP32_A, sources=(0, 0, 0))
    program.exit()

    program.at(line_base(0xA10))
    program.label("mixed", entry=True)
    for index in range(60):
        choice = rng.random()
        if choice < 0.5:
            program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(0, 0, 0))
        elif choice < 0.65:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1,
                       sources=writer.sources(3, bank=rng.getrandbits(1)))
        else:
            program.op(stall=rng.choice((1, 1, 2)), unit=rng.choice((0, 1, 2, 3)),
                       sources=writer.sources())
    program.exit()

    # Reuse of cached lines. No set of the L0 holds more than two of the lines that these two
    # programs and their next-line prefetches touch, so every partition requests each line once
    # and the warps that start later hit. Lines 0xA36 and 0xA56 fall in set 22.
    for name, first_line, length in (("reuse_mix", 0xA34, 40), ("reuse_long", 0xA54, 90)):
        program.at(line_base(first_line))
        program.label(name, entry=True)
        for index in range(length):
            if index % 7 == 4:
                program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1,
                           sources=writer.sources(rng.choice((1, 2, 3))))
            else:
                program.op(stall=rng.choice((1, 1, 2, 2, 3)), unit=rng.choice((0, 1, 2, 3, 4)),
                           sources=writer.sources())
        program.exit()
    return program


# VARIABLE-LATENCY QUEUE
def var_queue():
    program = Program("var_queue", 606)
    rng = program.rng
    program.at(line_base(0xC00))
    program.label("queue", entry=True)
    for index in range(72):
        if index % 3 == 0:
            program.op(stall=1, unit=UNIT_SPECIAL, var_latency=1,
                       sources=(0, rng.getrandbits(1), None))
        elif index % 3 == 1:
            program.op(stall=1, unit=UNIT_FP32_A, sources=(0, 0, 0))
        else:
            program.op(stall=1, unit=UNIT_INTEGER, sources=(0, 0, None))
    program.exit()
    return program


# EXIT AND SLOT REUSE
def exit_reuse():
    program = Program("exit_reuse", 707)
    rng = program.rng

    # A store queued behind a stream of fixed-latency work when the warp exits.
    program.at(line_base(0xE00))
    program.label("store_exit", entry=True)
    program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, wr_barrier=0, sources=(1, 0, None))
    for _ in range(6):
        program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(0, 0, None))
    program.jump(program.address + 9)
    program.at(program.address + 8)
    for _ in range(7):
        program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(0, 0, None))
    program.exit()

    program.at(line_base(0xE10))
    program.label("follower", entry=True)
    for _ in range(6):
        program.op(stall=1, unit=UNIT_INTEGER, sources=(rng.getrandbits(1), None, None))
    program.exit()

    # An exit in slot 7 of a line, with the next line never filled in time.
    program.at(line_base(0xE20))
    program.label("line_exit", entry=True)
    for _ in range(7 + 8):
        program.op(stall=1, unit=UNIT_FP32_B, sources=(rng.getrandbits(1), None, None))
    program.label("line_exit_last")
    program.exit()
    program.label("line_exit_next")
    for _ in range(8):
        program.op(stall=1, unit=UNIT_INTEGER)

    # Long code that keeps fetching while short blocks start around it.
    program.at(line_base(0xE80))
    program.label("long_runner", entry=True)
    for segment in range(12):
        for _ in range(rng.randint(8, 14)):
            program.op(stall=rng.choice((1, 1, 2)), unit=rng.choice((0, 1, 2)),
                       sources=(rng.getrandbits(1), None, None))
        program.jump(line_base(0xE80 + 3 * (segment + 1)))
        program.at(line_base(0xE80 + 3 * (segment + 1)))
    program.exit()

    # One warp issuing back to back, and late starters on cold lines.
    program.at(line_base(0xE30))
    program.label("runner", entry=True)
    for _ in range(40):
        program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(rng.getrandbits(1), None, None))
    program.exit()
    for starter in range(4):
        program.at(line_base(0xE40 + 2 * starter))
        program.label(f"starter{starter}", entry=True)
        for _ in range(5):
            program.op(stall=1, unit=UNIT_INTEGER)
        program.exit()

    # An exit alone in the pipeline whose own write barrier is released late.
    program.at(line_base(0xE50))
    program.label("late_exit", entry=True)
    program.op(stall=1, unit=UNIT_INTEGER, sources=(0, None, None))
    program.op(stall=8, unit=UNIT_FP32_A, sources=(1, None, None))
    program.exit(wr_barrier=3)

    # Fixed-latency work with one load in five, each reading three sources of bank 0, which
    # keeps the variable-latency queue occupied and slow to drain.
    program.at(line_base(0xE60))
    program.label("queue_stream", entry=True)
    for index in range(96):
        if index % 5 == 3:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
        else:
            program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(rng.getrandbits(1), None, None))
    program.exit()

    # A store with no barrier at all, then an exit that overtakes it.
    program.at(line_base(0xE78))
    program.label("bare_store", entry=True)
    program.op(stall=15, unit=UNIT_INTEGER)
    program.op(stall=15, unit=UNIT_INTEGER)
    program.label("bare_store_op")
    program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(1, 0, None))
    program.exit()

    # The same stream as an endless loop, which only a core reset ends. Its fixed-latency operations read
    # two sources, because a load can leave beside one that still fits its slots behind it.
    program.at(line_base(0xF00))
    program.label("queue_loop", entry=True)
    for index in range(40):
        if index % 5 == 3:
            program.op(stall=1, unit=UNIT_LOAD_STORE, var_latency=1, sources=(0, 0, 0))
        else:
            program.op(stall=1, unit=rng.choice((0, 1, 2)), sources=(rng.getrandbits(1), rng.getrandbits(1), None))
    program.jump(line_base(0xF00))

    # A warp parked on SB0 for good, to fill local warps.
    program.at(line_base(0xF08))
    program.label("parked", entry=True)
    program.op(stall=2, unit=UNIT_LOAD_STORE, wr_barrier=0)
    program.op(stall=1, wait_mask=1 << 0, unit=UNIT_INTEGER)
    program.exit()
    return program


# BLOCK BARRIERS
def block_barrier():
    program = Program("block_barrier", 808)
    writer = CodeWriter(program, var_share=0.5)
    body = line_base(0x1000)
    for block in range(4):
        program.at(line_base(0x1030) + 8 * block)
        program.label(f"stages{block}", entry=True)
        program.op(stall=1, unit=UNIT_FP32_A, sources=writer.sources(1))
        program.jump(body)
    program.at(body)
    program.label("stages", entry=True)
    for stage in range(3):
        writer.block(9)
        program.jump(program.address + 5)
        program.at(program.address + 4)
        writer.block(3)
        program.barrier(stall=1, wait_mask=writer.flush_mask())
    writer.block(6)
    program.exit(wait_mask=writer.flush_mask())

    program.at(line_base(0x1010))
    program.label("short", entry=True)
    writer = CodeWriter(program, var_share=0.5)
    writer.block(20)
    program.exit(wait_mask=writer.flush_mask())

    program.at(line_base(0x1020))
    program.label("alone", entry=True)
    program.op(stall=1, unit=UNIT_INTEGER)
    program.barrier(stall=1)
    program.op(stall=1, unit=UNIT_INTEGER)
    program.barrier(stall=2)
    program.exit()
    return program


# FETCH AND MISSES
def fetch_miss():
    program = Program("fetch_miss", 909)
    rng = program.rng

    def plain(count, stall=1):
        for _ in range(count):
            program.op(stall=stall, unit=rng.choice((0, 1, 2)), sources=(rng.getrandbits(1), None, None))

    # Three lines of one set visited twice, so that every visit misses in a 2-way set.
    first = line_base(0x7FFFFFFFF020)
    second = first + 32 * 8
    third = second + 32 * 8
    program.at(first)
    program.label("conflict", entry=True)
    plain(3)
    program.jump(second)
    program.at(second)
    plain(3)
    program.jump(third)
    program.at(third)
    plain(3)
    program.jump(first + 4)
    program.at(first + 4)
    plain(2)
    program.jump(second + 4)
    program.at(second + 4)
    plain(2)
    program.jump(third + 4)
    program.at(third + 4)
    plain(2)
    program.exit()

    # Straight code over six cold lines, for next-line prefetch.
    program.at(line_base(0x1200))
    program.label("straight", entry=True)
    plain(6 * 8 - 2)
    program.exit()

    # Several warps of one block on the same lines, with jumps across lines.
    program.at(line_base(0x1300))
    program.label("shared", entry=True)
    plain(9)
    program.jump(line_base(0x1305) + 1)
    program.at(line_base(0x1305) + 1)
    plain(5)
    program.jump(line_base(0x1302) + 2)
    program.at(line_base(0x1302) + 2)
    plain(3)
    program.exit()

    # Short forward jumps from every slot, past instructions that must never issue.
    program.at(line_base(0x1500))
    program.label("jumper", entry=True)
    for hop in range(14):
        for _ in range(rng.randint(1, 3)):
            program.op(stall=1, unit=rng.choice((0, 1, 2)))
        distance = rng.randint(2, 5)
        program.jump(program.address + distance)
        for _ in range(distance - 1):
            program.op(stall=1, unit=UNIT_TENSOR, sources=(0, 0, 0))
    program.exit()

    # Twelve programs on their own cold lines, so that misses queue for the line buffers.
    for entry in range(12):
        program.at(line_base(0x1600 + 4 * entry))
        program.label(f"pressure{entry}", entry=True)
        plain(29)
        program.exit()

    # Code that a stray fill beat imitates.
    program.at(line_base(0x1400))
    program.label("stray", entry=True)
    plain(6)
    program.exit()

    # Warps parked on SB0. Each round's copy jumps to code of its own in the first three beats
    # of a cold line, whose last beat holds the youngest warp's code. A spacer block holds one
    # warp per partition on SB0 and exits first.
    program.at(line_base(0x1720))
    program.label("spacer", entry=True)
    program.op(stall=2, unit=UNIT_LOAD_STORE, var_latency=1, wr_barrier=0, sources=(0, None, None))
    program.op(stall=1, wait_mask=1, unit=UNIT_INTEGER, sources=(1, None, None))
    program.exit()
    for round_number in range(16):
        cold = line_base(0x1900 + 32 * round_number + 24)
        program.at(line_base(0x1740 + round_number))
        program.label(f"parked{round_number}", entry=True)
        program.op(stall=2, unit=UNIT_LOAD_STORE, var_latency=1, wr_barrier=0, sources=(0, None, None))
        program.op(stall=1, wait_mask=1, unit=UNIT_INTEGER, sources=(1, None, None))
        plain(2)
        program.jump(cold)
        program.at(cold)
        plain(2, stall=2)
        program.jump(cold + 4)
        program.op(stall=1, unit=UNIT_TENSOR, sources=(0, 0, 0))
        plain(1)
        program.exit()

    # The youngest warp of each round starts in the last beat of that round's cold line.
    for round_number in range(16):
        program.at(line_base(0x1900 + 32 * round_number + 24) + 6)
        program.label(f"missing{round_number}", entry=True)
        plain(1)
        program.exit()

    # A cold line whose next line is cached by the straight code.
    program.at(line_base(0x11FF))
    program.label("before_cached", entry=True)
    plain(5)
    program.exit()
    for round_number in range(16):
        program.at(line_base(0x1900 + 32 * round_number + 24))
        program.label(f"cold{round_number}")

    # For each round, a short program on a cold line whose next line is prefetched, and a
    # third cold line entered in its last beat.
    for round_number in range(16):
        first = line_base(0x2000 + 64 * round_number)
        program.at(first)
        program.label(f"busy_first{round_number}", entry=True)
        plain(2)
        program.exit()
        program.at(first + 32 * 8 + 6)
        program.label(f"busy_third{round_number}", entry=True)
        plain(1)
        program.exit()
    return program


# AXI4-LITE REGISTERS
def axi_regs():
    program = Program("axi_regs", 1010)
    writer = CodeWriter(program, var_share=0.2)
    base = line_base(0x1600)
    for block in range(4):
        program.at(base + 8 * block)
        program.label(f"entry{block}", entry=True)
        program.op(stall=1, unit=UNIT_INTEGER, sources=writer.sources(1))
        program.jump(base + 64)
    program.at(base + 64)
    writer.block(40)
    carried = writer.flush_mask()
    program.jump(base + 64, stall=2)
    program.images[0][base + 64] |= carried << 11
    return program


# EXECUTION BUSY
def busy():
    program = Program("busy", 1111)
    writer = CodeWriter(program, var_share=0.3, units=(12, 12, 12, 12, 14, 14, 12, 12))
    program.at(line_base(0x1800))
    program.label("mixed", entry=True)
    writer.block(90)
    program.exit(wait_mask=writer.flush_mask())

    program.at(line_base(0x1820))
    program.label("directed", entry=True)
    for unit in range(8):
        for _ in range(4):
            program.op(stall=1, unit=unit, sources=(None, None, None))
    program.exit()
    return program


# LAUNCH LIMITS
def launch_limits():
    """Seventeen short programs held on a load until the bench lets the load return, and the two
    programs of the start pointer case: one instruction and an exit, and eight instructions and
    an exit."""
    program = Program("launch_limits", 1212)
    for entry in range(18):
        program.at(line_base(0x1A00 + 2 * entry))
        program.label(f"entry{entry}", entry=True)
        program.op(stall=2, unit=UNIT_LOAD_STORE, var_latency=1, wr_barrier=0, sources=(0, None, None))
        program.op(stall=1, wait_mask=1, unit=UNIT_INTEGER, sources=(1, None, None))
        program.op(stall=1, unit=UNIT_FP32_A)
        program.exit()
    for entry, length in ((18, 1), (19, 8)):
        program.at(line_base(0x1A40 + 4 * (entry - 18)))
        program.label(f"entry{entry}", entry=True)
        for _ in range(length):
            program.op(stall=1, unit=UNIT_INTEGER)
        program.exit()
    return program


TESTS = (workload, core_reset, axi_reset, counters, read_slots, var_queue, exit_reuse,
         block_barrier, fetch_miss, axi_regs, busy, launch_limits)
