import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import isu_model as isu
from isu_model import encode, IsuModel, trace_warp, unpack_operation

CODE = 0x4000               # instruction address of the first program, line aligned
OTHER_CODE = 0x8000
WAIT = encode(stall=15)     # lets the first lines settle in the L0 before a case starts


# BENCH
class Bench:
    """Drives IsuModel with an L1 that answers every request from one image."""

    def __init__(self, image, warps=16, fill_latency=3):
        self.model = IsuModel(warps)
        self.image = image
        self.fill_latency = fill_latency
        self.lines = []             # (first beat cycle, line)
        self.launches = []
        self.busy = {}              # (partition, cycle) -> exec_busy bits
        self.events = {}            # cycle -> release_event
        self.operations = [[] for _ in range(isu.PARTITIONS)]
        self.axi = {}
        self.outputs = {}
        self.cycle = 0
        for _ in range(4):
            self.step(rst_n=0, s_axi_aresetn=0)
        self.reset_end = self.cycle

    def step(self, **overrides):
        inputs = {"rst_n": 1, "s_axi_aresetn": 1, "fetch_req_ready": 1}
        if self.lines and self.cycle >= self.lines[0][0]:
            first, line = self.lines[0]
            beat = self.cycle - first
            inputs["fill_valid"] = 1
            inputs["fill_data"] = isu.fill_beats(self.image, line)[beat]
            if beat == 3:
                self.lines.pop(0)
        if self.launches:
            inputs["launch_valid"] = 1
            inputs["launch_data"] = self.launches[0]
        for index in range(isu.PARTITIONS):
            inputs[f"exec_busy{index}"] = self.busy.get((index, self.cycle), 0)
        inputs["release_event"] = self.events.get(self.cycle, 0)
        inputs.update(self.axi)
        inputs.update(overrides)

        outputs = self.model.step(inputs)
        if outputs["fetch_req_valid"] and inputs["fetch_req_ready"]:
            start = max(self.cycle + self.fill_latency,
                        self.lines[-1][0] + 4 if self.lines else 0)
            self.lines.append((start, outputs["fetch_req_addr"]))
        if outputs["launch_ready"] and inputs.get("launch_valid"):
            self.launches.pop(0)
        for index in range(isu.PARTITIONS):
            value = outputs[f"issue_op{index}"]
            if value >> 139:
                self.operations[index].append((self.cycle, unpack_operation(value)))
        self.outputs = outputs
        self.cycle += 1
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def launch(self, start_pc, warps, tag=0):
        self.launches.append(isu.pack_launch(start_pc, warps, tag))

    def axi_read(self, address):
        self.axi = {"s_axi_arvalid": 1, "s_axi_araddr": address}
        for _ in range(20):
            outputs = self.step()
            if outputs["axi_phase"] and outputs["s_axi_arready"]:
                break
        else:
            raise AssertionError("read address not accepted")
        self.axi = {"s_axi_rready": 1}
        for _ in range(20):
            outputs = self.step()
            if outputs["axi_phase"] and outputs["s_axi_rvalid"]:
                self.axi = {}
                return outputs["s_axi_rdata"]
        raise AssertionError("no read data")

    def axi_write(self, address, data):
        self.axi = {"s_axi_awvalid": 1, "s_axi_awaddr": address, "s_axi_wvalid": 1,
                    "s_axi_wdata": data, "s_axi_wstrb": 0xF}
        for _ in range(20):
            outputs = self.step()
            if outputs["axi_phase"] and outputs["s_axi_awready"] and outputs["s_axi_wready"]:
                break
        else:
            raise AssertionError("write not accepted")
        self.axi = {"s_axi_bready": 1}
        for _ in range(20):
            outputs = self.step()
            if outputs["axi_phase"] and outputs["s_axi_bvalid"]:
                self.axi = {}
                return
        raise AssertionError("no write response")

    def run_until_idle(self, limit):
        """Steps until every block has ended, or fails at limit cycles."""
        for _ in range(limit):
            self.step()
            if (not any(block.live for block in self.model.blocks) and not self.launches
                    and self.model.launch_register is None):
                return
        raise AssertionError(f"blocks still live after {limit} cycles")

    def warp_instructions(self, partition, warp):
        return [op.instruction for _, op in self.operations[partition] if op.warp == warp]


# PORT RULES
def port_rule_errors(operations, busy=None):
    """Bank, interval and busy violations in one partition's (port cycle, operation) list."""
    errors = []
    reads = {}
    last_port = {}
    for cycle, operation in operations:
        for index in range(3):
            offset = operation.read_slots[index]
            if offset:
                key = (cycle + offset, isu.source_bank(operation.instruction, index))
                if key in reads:
                    errors.append(f"bank {key[1]} read twice in cycle {key[0]}")
                reads[key] = True
        unit = isu.unit(operation.instruction)
        if isu.UNIT_INTERVAL[unit] == 2 and last_port.get(unit) == cycle - 1:
            errors.append(f"unit {unit} at the port in cycles {cycle - 1} and {cycle}")
        last_port[unit] = cycle
        if busy is not None and (busy.get(cycle - 5, 0) >> unit) & 1:
            errors.append(f"unit {unit} at the port in cycle {cycle} against exec_busy")
    return errors


def fixed_latency_delays(bench, partition):
    """Select to port delay of every fixed-latency operation of a partition."""
    selects = [entry for entry in bench.model.partitions[partition].select_log
               if not isu.var_latency(entry[3])]
    ports = [(cycle, op) for cycle, op in bench.operations[partition] if not op.var_latency]
    assert len(selects) >= len(ports)
    return [port[0] - select[0] for select, port in zip(selects, ports)]


def program(*instructions, base=CODE):
    return {base + offset: word for offset, word in enumerate(instructions)}


def tagged(address, word):
    """The instruction with its own address in the payload, so each one is unique."""
    return word | (address << 64)


def tag_image(image):
    return {address: tagged(address, word) for address, word in image.items()}


# FUNCTIONAL TRACE
class TraceTest(unittest.TestCase):
    def test_loop(self):
        image = program(encode(), encode(), encode(kind=isu.KIND_JUMP, jump_offset=-1))
        trace = trace_warp(image, CODE, 8)
        self.assertEqual(trace, [CODE, CODE + 1, CODE + 2, CODE + 1, CODE + 2,
                                 CODE + 1, CODE + 2, CODE + 1])

    def test_exit(self):
        image = program(encode(), encode(kind=isu.KIND_JUMP, jump_offset=2), encode(),
                        encode(kind=isu.KIND_EXIT), encode())
        self.assertEqual(trace_warp(image, CODE, 100), [CODE, CODE + 1, CODE + 3])

    def test_decode(self):
        word = encode(stall=9, yield_flag=1, wr_barrier=3, rd_barrier=5, wait_mask=0x21,
                      unit=7, var_latency=1, sources=(1, None, 0), kind=isu.KIND_JUMP,
                      jump_offset=-300)
        self.assertEqual(isu.decode(word), isu.Control(9, 1, 3, 5, 0x21, 7, 1, (1, None, 0),
                                                       isu.KIND_JUMP, -300))


# CYCLE MODEL
class PortRuleCheckTest(unittest.TestCase):
    def test_checker_flags_bad_input(self):
        first = unpack_operation(isu.pack_operation(0, 0, (1, 0, 0), encode(unit=4, sources=(0,))))
        second = unpack_operation(isu.pack_operation(1, 0, (0, 0, 0), encode(unit=4)))
        third = unpack_operation(isu.pack_operation(2, 0, (2, 0, 0), encode(sources=(0,))))
        errors = port_rule_errors([(9, third), (10, first), (11, second)], {6: 1 << 4})
        self.assertEqual(len(errors), 3, errors)


class ReadSlotTest(unittest.TestCase):
    def test_two_warps_one_bank(self):
        three_bank0 = encode(stall=1, sources=(0, 0, 0))
        image = tag_image(program(WAIT, WAIT, WAIT, encode(kind=isu.KIND_BLOCK_BARRIER),
                                  three_bank0, three_bank0, three_bank0,
                                  encode(kind=isu.KIND_EXIT)))
        bench = Bench(image)
        bench.launch(CODE, 8)
        bench.run_until_idle(400)
        for partition in range(isu.PARTITIONS):
            self.assertEqual(port_rule_errors(bench.operations[partition]), [])
            delays = fixed_latency_delays(bench, partition)
            self.assertEqual(set(delays), {4})
            selects = [entry[0] for entry in bench.model.partitions[partition].select_log
                       if isu.sources(entry[3]) == (0, 0, 0)]
            self.assertEqual(len(selects), 6)
            gaps = [later - earlier for earlier, later in zip(selects, selects[1:])]
            self.assertEqual(set(gaps), {3})
            for warp in (0, 1):
                expected = [image[a] for a in trace_warp(image, CODE, 100)]
                self.assertEqual(bench.warp_instructions(partition, warp), expected)


class VariableLatencyTest(unittest.TestCase):
    # A leaves in its own allocate cycle beside B, whose three reads of bank 0 still fit behind it.
    image = tag_image(program(
        WAIT, WAIT, WAIT,
        encode(stall=1, unit=4, var_latency=1, sources=(0,)),
        encode(stall=1, unit=0, sources=(0, 0, 0)),
        encode(stall=15, unit=4, var_latency=1, sources=(0,)),
        encode(kind=isu.KIND_EXIT)))
    # D reads three sources of bank 0 right behind E, which holds them, so D waits in the queue.
    queued_image = tag_image(program(
        WAIT, WAIT, WAIT,
        encode(stall=1, unit=0, sources=(0, 0, 0)),
        encode(stall=15, unit=4, var_latency=1, sources=(0, 0, 0)),
        encode(kind=isu.KIND_EXIT)))

    def run_case(self, image, busy_cycle=None):
        bench = Bench(image)
        if busy_cycle is not None:
            bench.busy[(0, busy_cycle)] = 1 << 4
        bench.launch(CODE, 1)
        bench.run_until_idle(300)
        busy = {cycle: bits for (partition, cycle), bits in bench.busy.items()}
        self.assertEqual(port_rule_errors(bench.operations[0], busy), [])
        selects = {entry[2] - CODE: entry[0] for entry in bench.model.partitions[0].select_log}
        ports = {op.instruction >> 64: cycle for cycle, op in bench.operations[0]}
        return selects, ports

    def test_leave_beside_fixed(self):
        selects, ports = self.run_case(self.image)
        self.assertEqual([selects[4] - selects[3], selects[5] - selects[3]], [1, 2])
        self.assertEqual(len(ports), 7)
        self.assertEqual([ports[CODE + n] - selects[n] for n in (3, 4, 5)], [4, 4, 4])

    def test_queue_waits_for_bank(self):
        selects, ports = self.run_case(self.queued_image)
        self.assertEqual(selects[4] - selects[3], 1)
        self.assertEqual(ports[CODE + 3] - selects[3], 4)
        # E's reads take the port cycle plus 1 to 3, so D's three fit once E's last read has passed.
        self.assertEqual(ports[CODE + 4] - selects[4], 6)

    def test_queue_against_busy(self):
        _, first = self.run_case(self.queued_image)
        queued_port = first[CODE + 4]
        selects, ports = self.run_case(self.queued_image, busy_cycle=queued_port - 5)
        self.assertEqual(selects[4] - selects[3], 1)
        self.assertEqual(ports[CODE + 4], queued_port + 1)

    def test_no_leave_before_same_interval_unit(self):
        image = tag_image(program(WAIT, WAIT, WAIT, encode(stall=1, unit=4, var_latency=1),
                                  encode(stall=15, unit=4), encode(kind=isu.KIND_EXIT)))
        selects, ports = self.run_case(image)
        self.assertEqual(ports[CODE + 4] - selects[4], 4)
        self.assertEqual(ports[CODE + 3] - ports[CODE + 4], 2)

    def test_waiting_head_holds_fixed_latency(self):
        stream = [encode(stall=1, unit=1, sources=(0, 0)) for _ in range(20)]
        image = tag_image(program(WAIT, WAIT, WAIT, encode(stall=1, unit=4, var_latency=1, sources=(0, 0, 0)),
                                  *stream, encode(kind=isu.KIND_EXIT)))
        bench = Bench(image)
        bench.launch(CODE, 1)
        bench.run_until_idle(300)
        self.assertEqual(port_rule_errors(bench.operations[0]), [])
        selects = {entry[2]: entry[0] for entry in bench.model.partitions[0].select_log}
        ports = {op.instruction >> 64: cycle for cycle, op in bench.operations[0]}
        # Selected in s and queued from s + 3 behind a stream whose two reads of bank 0 per operation
        # never leave room for three. Its head wait reaches 8 in s + 11, and select then holds until
        # the head leaves in s + 15, once the stream's reads have drained.
        queued = selects[CODE + 3]
        self.assertEqual(ports[CODE + 3] - queued, 17)
        held = [cycle for cycle in selects.values() if queued + 11 <= cycle < queued + 15]
        self.assertEqual(held, [])
        self.assertIn(queued + 15, selects.values())


class ExecBusyTest(unittest.TestCase):
    def test_busy_stops_port_five_cycles_later(self):
        body = [encode(stall=1) for _ in range(15)] + [encode(kind=isu.KIND_JUMP, jump_offset=-15)]
        image = tag_image(program(*body))
        baseline = Bench(image)
        baseline.launch(CODE, 1)
        baseline.run(200)
        ports = [cycle for cycle, _ in baseline.operations[0]]
        # One warp alone issues at most four instructions in five cycles.
        raised = next(cycle for cycle in ports if cycle > 120 and
                      all(c in ports for c in range(cycle, cycle + 4))) - 4

        bench = Bench(image)
        bench.launch(CODE, 1)
        for cycle in range(raised, 400):
            bench.busy[(0, cycle)] = 1
        bench.run(200)
        after = [cycle for cycle, _ in bench.operations[0]]
        self.assertIn(raised + 4, after)
        self.assertEqual([cycle for cycle in after if cycle >= raised + 5], [])
        self.assertEqual(after, [cycle for cycle in ports if cycle <= raised + 4])


class CounterTest(unittest.TestCase):
    def test_two_releases_and_saturation(self):
        image = tag_image(program(
            WAIT, WAIT,
            encode(stall=1, wr_barrier=1),
            encode(stall=2, wr_barrier=1),
            encode(stall=1, wait_mask=1 << 1),
            encode(stall=2, wr_barrier=1),
            encode(stall=1, wait_mask=1 << 1),
            encode(kind=isu.KIND_EXIT)))
        bench = Bench(image)
        bench.launch(CODE, 1)
        partition = bench.model.partitions[0]
        pair = isu.pack_release_pair(isu.pack_release(0, 1), isu.pack_release(0, 1))

        while len(partition.select_log) < 4:
            bench.step()
        bench.run(3)
        self.assertEqual(partition.warp[0].counters[1], 2)
        bench.events[bench.cycle] = pair
        bench.run(5)
        self.assertEqual(partition.warp[0].counters[1], 0)
        self.assertEqual(bench.axi_read(0x008), 0)

        while len(partition.select_log) < 6:
            bench.step()
        bench.run(3)
        self.assertEqual(partition.warp[0].counters[1], 1)
        bench.events[bench.cycle] = pair
        bench.run(5)
        self.assertEqual(partition.warp[0].counters[1], 0)
        self.assertEqual(bench.axi_read(0x008), 1 << 2)
        bench.axi_write(0x008, 1 << 2)
        self.assertEqual(bench.axi_read(0x008), 0)
        bench.run_until_idle(200)
        self.assertEqual(len(bench.operations[0]), 8)

    def test_saturation_at_63(self):
        body = [encode(stall=1, wr_barrier=2) for _ in range(7)] + \
            [encode(kind=isu.KIND_JUMP, jump_offset=-7)]
        bench = Bench(tag_image(program(*body)))
        bench.launch(CODE, 1)
        partition = bench.model.partitions[0]
        while sum(isu.wr_barrier(entry[3]) == 2 for entry in partition.select_log) < 63:
            bench.step()
        bench.run(2)
        self.assertEqual(partition.warp[0].counters[2], 63)
        self.assertEqual(bench.model.error, 0)
        while sum(isu.wr_barrier(entry[3]) == 2 for entry in partition.select_log) < 64:
            bench.step()
        bench.run(2)
        self.assertEqual(partition.warp[0].counters[2], 63)
        self.assertEqual(bench.axi_read(0x008), 1 << 2)


class ReleaseLatencyTest(unittest.TestCase):
    def test_event_to_port(self):
        image = tag_image(program(
            WAIT, WAIT,
            encode(stall=2, wr_barrier=0),
            encode(stall=1, wait_mask=1),
            encode(kind=isu.KIND_EXIT)))
        bench = Bench(image)
        bench.launch(CODE, 1)
        partition = bench.model.partitions[0]
        while len(partition.select_log) < 3:
            bench.step()
        bench.run(10)
        event_cycle = bench.cycle
        bench.events[event_cycle] = isu.pack_release_pair(isu.pack_release(0, 0))
        bench.run_until_idle(200)
        ports = {op.instruction >> 64: cycle for cycle, op in bench.operations[0]}
        self.assertEqual(ports[CODE + 3], event_cycle + 8)

    def test_read_barrier_released_after_window(self):
        image = tag_image(program(
            WAIT, WAIT,
            encode(stall=2, rd_barrier=3, sources=(0, 1)),
            encode(stall=1, wait_mask=1 << 3),
            encode(kind=isu.KIND_EXIT)))
        bench = Bench(image)
        bench.launch(CODE, 1)
        bench.run_until_idle(200)
        ports = {op.instruction >> 64: cycle for cycle, op in bench.operations[0]}
        self.assertEqual(ports[CODE + 3] - ports[CODE + 2], 8)


class ExitTest(unittest.TestCase):
    def test_queued_store_keeps_slot(self):
        # The store reads three sources of bank 1 behind an operation that holds them, so it is
        # queued, and the busy unit then keeps it there past the exit.
        bank_fill = encode(stall=1, sources=(1, 1, 1))
        store = encode(stall=1, unit=6, var_latency=1, sources=(1, 1, 1))
        image = tag_image(program(WAIT, bank_fill, store, encode(kind=isu.KIND_EXIT)))
        image.update(tag_image(program(encode(stall=1), encode(kind=isu.KIND_EXIT),
                                       base=OTHER_CODE)))
        bench = Bench(image, warps=1)
        bench.launch(CODE, 1)
        bench.launch(OTHER_CODE, 4)
        partition = bench.model.partitions[0]
        while len(partition.select_log) < 3:
            bench.step()
        busy_end = bench.cycle + 100
        for cycle in range(bench.cycle, busy_end):
            bench.busy[(0, cycle)] = 1 << 6
        bench.run(80)
        self.assertEqual(len(partition.queue), 1)
        self.assertEqual(bench.axi_read(0x010) & 1, 1)
        self.assertEqual(len(bench.operations[0]), 3)
        bench.run_until_idle(300)

        sequence = [op.instruction >> 64 for _, op in bench.operations[0]]
        self.assertEqual(sequence, [CODE, CODE + 1, CODE + 3, CODE + 2, OTHER_CODE, OTHER_CODE + 1])
        store_port = bench.operations[0][3][0]
        self.assertGreaterEqual(store_port, busy_end + 5)
        self.assertEqual(port_rule_errors(bench.operations[0]), [])

    def test_exit_while_new_warp_waits(self):
        body = [encode(stall=1) for _ in range(23)] + [encode(kind=isu.KIND_EXIT)]
        image = tag_image(program(*body))
        image.update(tag_image(program(encode(stall=1), encode(stall=1),
                                       encode(kind=isu.KIND_EXIT), base=OTHER_CODE)))
        bench = Bench(image)
        bench.launch(CODE, 1)
        partition = bench.model.partitions[0]
        while len(partition.select_log) < 12:
            bench.step()
        bench.launch(OTHER_CODE, 5)
        bench.run_until_idle(400)
        self.assertEqual(bench.warp_instructions(0, 0),
                         [image[a] for a in trace_warp(image, CODE, 100)])
        for partition, warp in ((0, 1), (1, 0), (2, 0), (3, 0), (1, 1)):
            self.assertEqual(bench.warp_instructions(partition, warp),
                             [image[a] for a in trace_warp(image, OTHER_CODE, 100)])


class ResetTest(unittest.TestCase):
    def test_core_reset_in_traffic(self):
        body = [encode(stall=1) for _ in range(20)] + [encode(kind=isu.KIND_EXIT)]
        image = tag_image(program(*body))
        bench = Bench(image)
        bench.launch(CODE, 8)
        bench.run(60)
        self.assertTrue(bench.model.issue_count[0])
        # Both are registers, so they are low from the first edge that samples the reset.
        for cycle in range(4):
            outputs = bench.step(rst_n=0)
            if cycle:
                self.assertEqual((outputs["fetch_req_valid"], outputs["launch_ready"]), (0, 0))
            bench.lines.clear()
        self.assertEqual([bench.axi_read(0x010), bench.axi_read(0x040)], [0, 0])
        bench.launch(CODE, 1)
        bench.run_until_idle(300)
        self.assertEqual(bench.axi_read(0x040), len(body))

    def test_axi_reset_alone(self):
        bench = Bench(program(encode(kind=isu.KIND_EXIT)))
        bench.axi_write(0x004, 0)
        bench.launch(CODE, 1)
        bench.run(80)
        self.assertEqual(bench.operations[0], [])
        # The readies are registers, so they are low from the first axi_clk edge in reset.
        for cycle in range(8):
            outputs = bench.step(s_axi_aresetn=0)
            if cycle >= 2:
                self.assertEqual(outputs["s_axi_arready"] | outputs["s_axi_awready"], 0)
        self.assertEqual(bench.axi_read(0x004), 0x1F)
        bench.run_until_idle(100)
        self.assertEqual(len(bench.operations[0]), 1)

    def test_launch_larger_than_subsystem(self):
        bench = Bench(program(encode(kind=isu.KIND_EXIT)), warps=12)
        bench.launch(CODE, 64)
        bench.launch(CODE, 48)
        bench.run_until_idle(600)
        self.assertEqual(bench.axi_read(0x008), 1 << 1)
        self.assertEqual([len(ops) for ops in bench.operations], [12] * 4)


class LaunchTest(unittest.TestCase):
    def test_pointer_moves_past_last_partition_used(self):
        """Plainview-ISU interface, Thread-block launch: with partition 1 full, a block of four starts
        local warp 0 of partitions 0, 2 and 3, and then local warp 1 of partition 0."""
        short = CODE
        long = CODE + 16
        image = program(encode(), encode(kind=isu.KIND_EXIT))
        image.update(program(*([encode()] * 8), encode(kind=isu.KIND_EXIT), base=long))
        bench = Bench(tag_image(image), warps=12)
        bench.launch(short, 4)
        bench.launch(long, 4)
        bench.run_until_idle(600)
        bench.axi_write(0x004, 0x1D)
        bench.launch(short, 48)
        bench.run(300)
        self.assertEqual(bench.axi_read(0x010), 0x22222222)
        before = [len(ops) for ops in bench.operations]
        bench.launch(long, 4)
        bench.run(200)
        warps = sorted((partition, op.warp) for partition in range(isu.PARTITIONS)
                       for _, op in bench.operations[partition][before[partition]:] if op.instruction >> 64 == long)
        self.assertEqual(warps, [(0, 0), (0, 1), (2, 0), (3, 0)])


if __name__ == "__main__":
    unittest.main()
