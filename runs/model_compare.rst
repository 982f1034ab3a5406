Port compare of the reference model
===================================

The reference model is meant to be cycle-accurate at the ports of
``isu_top``. We hold it to the RTL with an exact compare. A Verilator bench
(``tests/model_compare/compare_tb.sv``) drives ``isu_top`` built as the
sign-off bench builds it, with the kit's memory models (write corrected, no
specify block) and the clock gate model in ``tb/models``. The runner
(``tests/model_compare/run.py``) writes the stimulus, runs the bench, feeds the
same stimulus to ``IsuModel(12)`` through a Python copy of the bench's sources,
and compares the two traces cycle by cycle::

  make model-compare        # with tests/model_compare/compare.mk included
  make model-compare-bad
  python3 tests/model_compare/run.py [--bad]

What is compared
----------------

Every cycle, both sides write one line for each of these port events:

* a change of ``launch_ready``, and every launch transfer with its descriptor;
* every cycle with ``fetch_req_valid`` high, with the address and ``fetch_req_ready``;
* every fill beat (line and beat) and every beat sent with no request in flight;
* the release events driven;
* ``issue_op0`` to ``issue_op3``, all 140 bits, in every cycle where the
  operation is valid and ``rst_n`` is high;
* every AXI4-Lite transfer (``aw``, ``w``, ``b``, ``ar``, ``r`` with its data).

The sources react to the ports in the same way on both sides: the L1 takes a
request when the stimulus raises ``fetch_req_ready`` and returns the four beats
after a fixed latency in the cycles that the stimulus allows, the memory
pipeline releases the write barrier of every operation at the port a fixed
latency later (plus bits 97:96 of the instruction), and the AXI4-Lite master
moves only at ``axi_clk`` edges. The L1 and the memory pipeline drop their work
while ``rst_n`` is low.

The runner also checks the L0 rule of the interface contract on the RTL trace:
no partition requests a line again before another line of the same L0 set has
been filled into that partition, except across a core reset. The partition of
each request comes from the model's miss arbiter, which is exact while the two
traces match.

Stimulus
--------

One program of five parts: straight code with yields, loads and stores under
write and read barriers with a forward jump, a block barrier, three lines of one
L0 set visited twice, and variable-latency operations that read three sources of
bank 0. Sixteen launches of 1 to 64 warps come between cycles 20 and 3400, among
them one of 64 warps, which is larger than the subsystem at ``WARPS`` = 12. The
AXI4-Lite master reads ID, the counters, ``ERROR``, ``BLOCK_LIVE``,
``WARP_LIVE`` and block slots, clears ``ERROR``, turns issue off for partition 2
for about 60 cycles and the next-line prefetch off for about 400 cycles, and
turns issue off for partitions 1 and 3 until the AXI4-Lite reset restores
``CONTROL``.
``rst_n`` is low for cycles 0 to 7 and 2600 to 2605, and ``s_axi_aresetn`` for
cycles 0 to 7 and 3100 to 3109. A fill beat with no request is sent in cycles
1300, 2606 and 3700 when no request is in flight, and two stray release events
come in cycles 600 and 601.

========= ==== ========== ============== ===================== ===================
Scenario  Seed L1 latency Release delay  Ideal L1, idle lanes  Longest busy burst
========= ==== ========== ============== ===================== ===================
steady    7    6          9 to 12        cycles 0 to 1499      1 cycle
tight     11   1          3 to 6         none                  1 cycle
bursts    23   3          12 to 15       none                  12 cycles
========= ==== ========== ============== ===================== ===================

Outside the ideal phase the L1 is ready in 80% of the cycles and sends a beat
in 75%, and each partition starts a busy burst on a random unit in 4% of the
cycles. Each scenario runs 4,200 cycles.

Differences found and fixed
---------------------------

Against the model as it stood (the first run), the traces parted in cycle 9,
where the RTL keeps ``launch_ready`` low until a launch is offered. The causes,
in the order in which the compare met them:

* **Launch.** The RTL registers the offer at the west port and raises
  ``launch_ready`` two cycles after it, only for a launch that fits, and again
  only after the previous block's last start round has left. Start rounds take
  the partitions in turn from a pointer that is kept from block to block, and
  each partition starts its lowest free warp. The model accepted whenever its
  launch register was empty and numbered a block's warps from the lowest free
  multiprocessor warp.
* **Spine registers.** Misses, dones, arrivals and the issue strobe pass a
  partition port register before the spine uses them, and the miss arbiter has
  a queue register and a skid register ahead of ``fetch_req_valid``, so a miss
  at the partition pin in cycle m is at ``fetch_req_valid`` in m + 3, not m + 2.
  The AXI4-Lite divider takes ``s_axi_aresetn`` through its two-flop
  synchronizer, which puts the ``axi_clk`` edges on the other phase from the
  model's. A read samples the register and raises ``s_axi_rvalid`` at the edge
  after the address, and a write is done at the edge after both halves. The
  model was one edge early for both.
* **Fetch.** The RTL fetches in four stages (select, way read, compare, buffer
  write), keeps each warp's PC at its oldest fetch not yet written, and drops
  and refetches on a miss. Fetch select follows only the warp selected in the
  previous cycle. It idles for one cycle when a demand miss arms the next-line
  probe, and the prefetch request follows the demand request three cycles
  later. During a line copy the line is read from its buffer. The model had
  three stages, followed the last selected warp however long ago, idled through
  every copy and sent the prefetch one cycle after the demand.
* **Control-stage reports.** ``stat_issue`` and ``arrive_valid`` are raised
  from the control stage, one cycle after select, so every block barrier was
  released one cycle later than in the model.
* **Queue head wait.** The RTL counts the head's wait from the cycle after the
  operation enters an empty queue. The model counted from the allocate cycle, so
  its fixed-latency hold began one cycle early.

The model now keeps the spine and the fetch front end register for register.
The issue pipeline, read slots, queue and counters kept their contract-based
form and needed only the last two fixes. Where the contract was silent, the
delays that result are now written into the interface contract, together with
the L0 replacement rule.

====================================== ================== ================== ==================
Model                                  steady             tight              bursts
====================================== ================== ================== ==================
As it stood                            3,156 / cycle 9    3,115 / cycle 9    3,191 / cycle 9
Spine and fetch front end as the RTL   1,756 / cycle 488  1,663 / cycle 353  2,016 / cycle 398
Control-stage reports, queue head wait 0                  0                  0
====================================== ================== ================== ==================

Figures are differing cycles out of 4,200 and the first differing cycle. In the
first row, the events part in this order (steady): ``launch_ready`` 9,
``launch`` 20, ``fetch`` 28, ``fill`` 34, ``issue`` 45, ``ar`` 102, ``release``
342. The last run::

  steady: 4200 cycles compared, 8540 RTL events (6414 operations), 8540 model events, 0 cycles differ
    327 line requests, 197 of them for a line requested before, 0 for a line still in the L0
  tight: 4200 cycles compared, 8585 RTL events (6415 operations), 8585 model events, 0 cycles differ
    328 line requests, 195 of them for a line requested before, 0 for a line still in the L0
  bursts: 4200 cycles compared, 8604 RTL events (6415 operations), 8604 model events, 0 cycles differ
    329 line requests, 198 of them for a line requested before, 0 for a line still in the L0
  model-compare PASS

The bad case plants a model whose ``launch_ready`` is one cycle late. It
counts as caught only when its first mismatch comes before that of the model as
it stands. The same run repeats one line request one cycle later and requires
the L0 check to flag it::

  steady: repeated request for line 3000 in cycle 36 flagged
  steady: planted fault seen in cycle 22
    RTL:   cycle 22 launch 200000000018000; cycle 22 launch_ready 1
    model: nothing
  model-compare-bad PASS

Findings
--------

No case was found where the contract is explicit and the RTL disagrees. Two
statements could be read two ways, and we wrote down the RTL's reading:

* "A read is taken at one ``axi_clk`` edge and its data is returned at the
  next." In the RTL the register is sampled and ``s_axi_rvalid`` rises at the
  next edge, so the data moves two edges after the address (address in cycle
  102, data in cycle 106 at the first read). The model had the data move at the
  next edge.
* "It keeps the warp that issued last." Fetch select in the RTL follows only the
  warp selected in the previous cycle. When no warp was selected in the previous
  cycle, it takes the youngest warp that can fetch, even if an older warp issued
  last a few cycles before.

The model's unit tests had two checks stricter than the contract (an AXI4-Lite
ready and ``fetch_req_valid`` low in the very cycle in which their reset
falls). They now start one edge later, as the contract allows. The busy test
now looks for four operations in a row instead of ten, since one warp alone
issues at most four in five cycles, and the queue hold test takes the select
cycles of the new fetch timing.

``python3 model/gen_vectors.py --out build/model_compare/vectors`` wrote 36
files identical to ``tb/vectors`` at this point, since those vectors come from
the model's functional trace only.

Not compared
------------

* Scan ports, and ``axi_phase`` other than through the cycles of the AXI4-Lite
  transfers.
* ``issue_op`` while ``rst_n`` is low and in the cycles after it falls, where
  the contract leaves it undefined.
* ``WARPS`` other than 12. The model's unit tests still run at 16.
* AXI4-Lite with ``bready`` or ``rready`` low, overlapping transfers, partial
  write strobes, or a transfer pending across an AXI4-Lite reset. The read
  meant for the first cycle after the core reset was taken two cycles later,
  since the master waits for an ``axi_clk`` edge.
* Release events with a count above 1 other than the one injected, and a
  block whose barrier is completed by an exit.
* Netlists. The compare runs on the RTL only.

The model now shares the RTL's register structure in the spine and the fetch
front end, so in those parts the compare checks the RTL against the contract
only through the delays now written into the contract, and no longer against an
independent reading of it.

In the main bench
-----------------

The compare now also runs inside the main bench, at the end of its var_queue
run, so that the sign-off's bench, coverage and mutant checks see it. The
program, stimulus and model side of the runner moved to
``model/port_scenarios.py``, which ``run.py`` imports, and
``model/gen_vectors.py`` writes each scenario's stimulus and expected port
events to ``tb/vectors/port_<scenario>_{setup,pins,events}.hex``. The bench
drives the ports from those files with sources that behave as
``compare_tb.sv``'s and stops the run at the first cycle whose events differ,
naming both sides' events. Two scenarios are compared:

* bursts, as above (4,200 cycles, 8,604 events);
* slot_free (28,800 cycles, 15,850 events), 144 rounds that each start from a
  core reset. Parked warps take 47 warp slots, a block of one warp takes the
  last one and exits, and a launch of one warp waits for exactly that slot.
  The first 96 rounds take every local warp of every partition twice, with a
  fixed-latency, queued-load, store, exit-after-another-warp or idle tail, and
  the last 48 put a store with no barrier, alone, in each of the four queue
  entries for each local warp of partition 0.

The generator checks each slot_free round on the model: no other slot is
freed before the waiting launch is taken, the launch is taken 4 cycles after
the target's done in every round, and a model whose partition reports its
dones one cycle late takes the launch exactly one cycle later in that
partition's rounds and no later in the others. Only 2 of the 19 rounds meant
to exit right after another warp's select found a start that does so. The
other 17 keep the busy neighbours and end with the fixed-latency tail.

The vectors of both scenarios take 520 KB. Their 33,000 cycles add
about 2 s to the main bench. ``make model-compare`` still runs the three
4,200-cycle scenarios through ``compare_tb.sv`` and does not run slot_free,
which the main bench covers. The scripted sources exist twice, in
``compare_tb.sv`` and in ``tb/isu_tb_ports.svh``.

``compare_tb.sv`` also checks the hold rule of ``miss_addr`` and
``miss_prefetch`` at the four partitions' pins (Plainview-ISU interface,
Partition ports) and fails the compare on a change without ``miss_valid``. It
is the only bench of the project that may reach inside ``dut``, because the
sign-off refuses a main bench that does and builds its mutants from a
flattened design.
