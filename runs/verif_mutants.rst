Verification: workload idle slots and mutants at both levels
=============================================================

Workload idle slots
-------------------

The workload run gave 937 issues per partition per 1,000 cycles against the
goal of 950. The per-warp counts pointed at greedy-then-youngest starvation:
the oldest warps (local warps 0 to 5 of each partition) issue 1 to 35
operations in the measured window and hold their blocks at the entry barrier
for the first 2,000 cycles. We traced it with a local Verilator build of the
main bench and a monitor bound into ``isu_subcore`` that classifies every
select cycle in the window (cycles 3,200 to 11,450). The monitor and its builds
are not part of the repository.

Starvation is not the cause. In every idle select cycle at least one started
warp had a valid head with its stall count, yield and wait mask clear, so the
starved warps do supply heads. Nearly every idle cycle was a fixed-latency
hold of the variable-latency queue:

========= ============ ========== ======== ====== =========== =============
Partition Idle selects fixed_hold Unit     Read   Variable-   Hold
                                  busy     slots  latency     episodes
                                                  selects
========= ============ ========== ======== ====== =========== =============
0         518          482        36       35     238         162
1         519          495        44       23     240         168
2         514          508        35       4      238         170
3         525          514        29       11     237         170
========= ============ ========== ======== ====== =========== =============

(Idle cycles can count under more than one blocking term.) Under the sustained
fixed-latency stream a queued variable-latency operation waits the full 8
cycles at the head. Select then takes no fixed-latency operation until control
and allocate are empty of them, which is two cycles, and the RTL kept the hold
in a third, the cycle in which the head leaves. Three slots for each of about
165 held operations make the 500 idle cycles.

========================================================== ==================
RTL                                                        issue_per_kcycle
========================================================== ==================
hold held in the cycle the head leaves (before)            937
hold ends in the cycle the head leaves (commit 7e32109)    950
select greedy-then-oldest, a trial only                    939
========================================================== ==================

The hold change is in the RTL, the contract (Plainview-ISU interface,
Variable-latency queue) and the model. The goal is met with no margin. The two
remaining slots per held operation follow from the contract's drain rule.

Mutants
-------

At the partition level the mutants were judged by the workload run alone. The
partition's ``designs/isu_subcore.json`` now lists all twelve runs of the main
bench and ``signoff/isu_subcore.toml`` lists the second bench, which reaches the
partition as ``dut.u_subcore0`` like the main bench. New bench cases answer the
survivors of both levels:

* fetch_miss, redirect roles. Every local warp in turn starts last, in the
  last beat of a cold line, while the others are parked on SB0. Released, the
  parked warps jump into the first three beats of that line, which the L1 sends
  before pausing 250 cycles. They must all exit before the youngest warp of
  their partition issues. This catches a redirect match stuck at 0, stuck at 1
  or inverted, and a wait beat that is stuck or written to another warp.
* fetch_miss, a demand miss whose next line is cached must not prefetch it.
* counters, a release below zero on every counter of every warp, then a wait
  on all six counters in every warp.
* exit_reuse, exits alone in the pipeline whose own write barrier is released
  40 to 80 cycles late, with a one-warp launch waiting for every slot.

Each new case was first seen to fail on hand-made faulty copies of the RTL
(the same changes as the survivors, at several warps and partitions). These
copies are not committed.

``signoff run signoff/isu_top.toml --only lock,design,bench,mutants -j 3`` and
``signoff run signoff/isu_subcore.toml --only mutants -j 3``:

================== ============== ============== ============== ==============
Level              All, main      All, both      Control, main  Control, both
                   bench alone    benches        bench alone    benches
================== ============== ============== ============== ==============
Top, before        27 of 30       30 of 30       13 of 20       15 of 20
Top, after         27 of 30       30 of 30       18 of 20       18 of 20
Partition, before  18 of 30       not listed     7 of 20        not listed
Partition, after   27 of 30       27 of 30       15 of 20       15 of 20
================== ============== ============== ============== ==============

The partition's figures before come from run r09, which judged the workload
run alone. The bars are 85% of 30 and 70% of 20, and a release counts the main
bench alone. All twelve runs of the main bench take 2.9 s of simulation.

Store with no barrier, and a third line with both buffers busy
---------------------------------------------------------------

Two gaps were left after that round. The exits with queued stores in
exit_reuse used a store with a write barrier, whose counter kept the slot taken
anyway, so design review R2 was not run as the review states it. Top mutant
109 survived because no case had the youngest warp miss while both line
buffers were busy and one of them held beats.

* exit_reuse, a store with no barrier. Of the 48 warps, 44 (11 per partition)
  run fixed-latency work in which one instruction in five is a load that reads
  three sources of bank 0, so the variable-latency queue stays occupied and
  drains slowly. In twelve rounds a block of one warp per partition issues a
  store with no barrier and exits, and a block of the same size waits for the
  slots. The store must reach the port before the slot is given again. The run
  prints how many stores reached the port 20 cycles or more after their exit
  (38 of 48, at most 34 cycles) and fails below 8, so that a change of the
  stream cannot drop the case unseen.
* fetch_miss, both line buffers busy. In every partition a warp misses on a
  cold line and prefetches the next one, and the L1 holds the first line for
  150 cycles and pauses the next line for 60 cycles before its last beat. The
  youngest warp then misses in the last beat of a third cold line. It must
  wait for a free buffer, which the copy of the first line frees a few cycles
  after its last beat, so all four partitions must request the third line
  before the paused line ends. A warp that waits on the paused beat instead requests it only
  after the pause. Parked warps below it give the youngest role to every local
  warp in turn, each round on lines of its own.

The mutant changes one bit of ``wait_free``, local warp 6 of partition 1 in
the sign-off's netlist. A first version of the fetch_miss case ran one round,
in which the youngest warp was local warp 1. It failed on a faulty copy that
changed the flag of every warp, but mutant 109 still survived. The rounds over
every local warp followed.

Each case was seen to fail on hand-made faulty copies of the RTL in a local
Verilator build, and to pass on the RTL as committed. The copies are not
committed.

=============================================== =========== ==========================================
Faulty copy                                     Run         Result
=============================================== =========== ==========================================
Queued operations left out of the slot-free     exit_reuse  25 failures (the bench stops at 25), the
test                                                        first "warp 45 restarted (selected by cycle
                                                            4731) before its previous warp was quiet
                                                            in cycle 4736"
Queue entry 0 left out of the slot-free test    exit_reuse  5 failures, among them "warp 39 restarted
                                                            while 1 queued operations of its previous
                                                            warp (first 00000000000073c2) never reached
                                                            the port", which is the store
Wait-for-free flag loaded as by mutant 109,     fetch_miss  12 failures, one in each round
every warp
The same, local warp 6 alone                    fetch_miss  1 failure, "both buffers busy, round 6:
                                                            only 0 partitions requested line
                                                            00000000000021a0 before the paused line
                                                            0000000000002181 ended"
=============================================== =========== ==========================================

``signoff run signoff/isu_top.toml --only lock,design,bench,mutants -j 3``:

============================================ ============ ============ ============== ==============
Bench                                        All, main    All, both    Control, main  Control, both
                                             bench alone  benches      bench alone    benches
============================================ ============ ============ ============== ==============
Before (above)                               27 of 30     30 of 30     18 of 20       18 of 20
One round of the both-buffers case           29 of 30     not kept     18 of 20       not kept
Every local warp in the youngest role        29 of 30     30 of 30     19 of 20       19 of 20
============================================ ============ ============ ============== ==============

The second row comes from the notes of a run whose report the third run
replaced. In the third run, exit_reuse catches mutant 1 (an age-matrix row of
``isu_warp_status.sv``) and fetch_miss catches mutant 2 (the reset of the
miss arbiter's priority) and mutant 109. Mutant 15 (a select age term of
partition 1) is caught by the second bench alone. The twelve runs of the main
bench now take 3.8 s of simulation in the sign-off's build, against 2.9 s
before.

Survivors
---------

* ``isu_miss_unit.sv`` line 139, ``next_line_held`` (top 101, partition 92).
  The probe is armed only when both line buffers were free, the demand takes
  buffer 0, and a prefetch needs a free buffer, so neither term of
  ``next_line_held`` can matter. No input reaches it.
* ``isu_var_queue.sv`` line 177, bit 1 of the room sum stuck at 1 (partition
  2). The compare with 3 gives the same result for every sum from 0 to 6. The
  prover did not finish.
* ``isu_warp_status.sv`` line 162, ``started`` stuck at 1 in the buffer's
  live mask (partition 101). No buffer write for a warp that is not started
  can occur.
* ``isu_miss_unit.sv`` line 261, ``miss_addr`` loaded in every cycle
  (partition 110). The spine takes it only with ``miss_valid``, so the top
  ports never show it.
* ``isu_warp_status.sv`` line 153, one age-matrix bit toggling (partition 14),
  ``isu_allocate.sv`` line 286, one read-window term inverted (partition 111),
  and ``isu_l0_cache.sv`` line 161, one set's valid bit kept through the copy
  (partition 31). Each delays or advances an event by a cycle or two. No case
  shows them at the ports yet.
* ``isu_var_queue.sv`` line 185, queue entry 2 left out of the slot-free test
  for local warp 4 alone (partition 105). The exit_reuse case with stores
  with no barrier catches the same fault on every warp or on entry 0 of every
  warp, but the store role always falls on the highest local warp (local warp
  11 at 12 warps), because the stream takes the lower ones first. The case
  needs rounds that give the store role to every local warp, as fetch_miss
  does for the youngest role, and even then catches an entry only when the
  store sits in it behind another operation. ``signoff run
  signoff/isu_subcore.toml --only mutants -j 3`` after this change still gives
  27 of 30 and 15 of 20, with the same survivors.

Not run
-------

Coverage, gate-level simulation and the other sign-off checks were not run
here. The local trace builds and the local builds of the faulty copies did not
enable Verilator's assertions. The second bench was not changed.

Partition survivors: store roles, select without idle cycles, cached lines
--------------------------------------------------------------------------

``signoff run signoff/isu_subcore.toml --only mutants -j 3`` on the RTL and
bench of this round first gave 27 of 30 and 15 of 20, with survivors 2, 14 and
31 (all) and 91, 92, 101, 105 and 110 (control). Mutant 91 (``beats[0]`` of
``isu_miss_unit.sv`` losing its reset) was proved equivalent in an earlier run,
which drew 111 (a read-window term of ``isu_allocate.sv``) in its place. This
time the proof did not finish within its minute, so 91 is a survivor and 111
is not drawn.

Mutant 31 is not the kept valid bit that the list above names. It sets bit 22
of the enable mask that is used when no install starts, so ``line_valid`` of
set 22 in the current victim way is cleared in every such cycle. A line of set
22 is lost soon after its install and is requested again.

We added three cases, each checking a rule that the contract fixes:

* exit_reuse, store roles. For every local warp from 1 to 11 in turn, endless
  stream warps hold the local warps below it. This is the fixed-latency stream
  with a load reading three sources of bank 0, looped. A first store block of
  one warp per partition takes the role's local warp, and warps parked on SB0
  for good hold the local warps above it. Twenty one-warp launches of the
  store with no barrier then wait for the role's slots, so a slot freed while
  its store is still queued shows in any partition. The existing restart check
  fails the run. A core reset ends each role. The run prints how many stores
  reached the port 10 cycles or more after their exit (12 to 24 of 20 to 24 per
  role, at most 26 cycles) and fails below 8.
* counters, select order rounds 4 and 5. Twelve blocks of one warp per
  partition park every local warp on SB0, in start order, and issue enable
  releases them together. In round 5 the six oldest blocks exit first and six
  new blocks take local warps 0 to 5, which are then younger than local warps 6
  to 11. While a partition still holds a released warp that has not issued,
  that warp is eligible, so the port may not stay idle for a cycle. Round 5 was
  added after the first sign-off runs below, for top mutant 15 (an age term of
  partition 1 stuck at 1), which only the second bench caught.
* read_slots, cache reuse. Straight after bring_up, 4 + 40 + 8 + 48 warps run
  two programs whose lines, with their next-line prefetches, take at most two
  lines of any L0 set. Lines 0xA36 and 0xA56 fall in set 22. No line is
  replaced, so each of the four partitions may request a line once, and the
  run fails on a fifth request of one line.

Each case was first seen to fail on a hand-made faulty copy of the RTL, in a
local Verilator build with the sign-off's options but ``-O0``, and passes on
the RTL as committed. One build held all copies, each switched on by a plusarg.
The copies are not committed. The sign-off's mutants failed with the same first
messages in the same cycles.

=================================================== ============ ==================================================
Faulty copy                                         Run          Result
=================================================== ============ ==================================================
Queue entry 2 left out of the slot-free test for    exit_reuse   14 failures, the first "warp 17 restarted while 1
local warp 4 (as 105)                                            queued operations of its previous warp (first
                                                                 00000000000073c2) never reached the port", in
                                                                 store role 4
Age-matrix bit of local warps 1 and 8 inverted      counters     4 failures, "select order, round 4: partition 0
after its update (as 14)                                         issued nothing in cycles 3212 to 3212, while 8
                                                                 released warps had not issued", and the same in
                                                                 partitions 1 to 3
The same                                            exit_reuse   1 failure, "only 37 of 40 warps issued within
                                                                 1000 cycles", in store role 10
``younger[6][5]`` read as 1 by select in partition  counters     25 failures, the first "select order: 180
1 alone (as top 15)                                              operations after issue enable, expected 240" in
                                                                 round 5, where partition 1 stops
Set 22 of the victim way cleared in every cycle     read_slots   2 failures, line 0xA36 requested 31 times and
without an install start (as 31)                                 line 0xA56 16 times
Read-window stage 1 of local warp 1 counted when    all twelve   passes
empty (as 111 of the earlier draw)
=================================================== ============ ==================================================

We first tried an exact compare of line requests and issue order against the
model, in a read_slots phase with an L1 that takes every request and sends the
four beats back to back six cycles later. It failed on the RTL as committed.
Counted from the first launch taken, the RTL's first line request came in
cycle 13 and the model's in cycle 8, and the first operations of partitions 0
and 1 reached the ports together in cycle 36, where the model has cycles 26
and 29. The contract fixes neither the delay from a launch to the first fetch
nor the delay from a fill to the first select, so the model is not
cycle-accurate at the ports of ``isu_top`` on these paths, and the compare was
not kept. The cases above check only rules that the contract states.

``signoff run signoff/isu_subcore.toml --only mutants -j 3`` and ``signoff run
signoff/isu_top.toml --only lock,design,bench,coverage,mutants -j 3``:

========================================= ============ ============ ============== ==============
Run                                       All, main    All, both    Control, main  Control, both
                                          bench alone  benches      bench alone    benches
========================================= ============ ============ ============== ==============
Partition, before                         27 of 30     27 of 30     15 of 20       15 of 20
Partition, three cases (91 undecided)     29 of 30     29 of 30     16 of 20       16 of 20
Partition, with round 5 (91 proved, 111   29 of 30     29 of 30     16 of 20       16 of 20
drawn)
Top, before (above)                       29 of 30     30 of 30     19 of 20       19 of 20
Top, three cases                          29 of 30     30 of 30     19 of 20       19 of 20
Top, with round 5                         30 of 30     30 of 30     19 of 20       19 of 20
========================================= ============ ============ ============== ==============

The second bench catches no partition mutant that the main bench misses. At
the top, lock, design, bench and coverage pass (lines 99.8%, branches 99.8%),
and ``bench_issue_per_kcycle`` stays at 950. The twelve runs of the main bench
take 4.8 s and 5.7 s of simulation in the sign-off's build in the two top runs,
against 3.8 s before. With round 5 the main bench catches top mutant 15 in
counters, with the faulty copy's message and cycle. The only top survivor is
101, ``state[0] != FREE`` stuck at 1 in ``next_line_held`` of partition 3,
which no input reaches for the reason given for ``next_line_held`` above. The
first attempt of the last top run stopped without a verdict during the
mutants check, and the run was repeated in full.

Survivors left:

* ``isu_var_queue.sv`` line 177, partition 2. Unchanged, see above.
* ``isu_miss_unit.sv`` line 196, ``beats[0]`` losing its reset (partition 91).
  A buffer's beat count is read only while the buffer is pending, full or being
  copied, and allocate clears it as the buffer becomes pending, so no input
  reaches the reset value. An earlier run proved it equivalent.
* ``isu_miss_unit.sv`` line 139 (partition 92) and ``isu_warp_status.sv`` line
  162 (partition 101). Unchanged, see above.
* ``isu_miss_unit.sv`` line 261, ``miss_addr`` loaded in every cycle
  (partition 110). The contract gives ``miss_addr`` as the line address of the
  one-cycle miss request (Plainview-ISU interface, Partition ports) and fixes
  no value without ``miss_valid``, and the spine's miss arbiter writes its
  queue only with ``miss_valid``. No port of ``isu_top`` shows it, so it stays
  listed and the design is unchanged.
* ``isu_allocate.sv`` line 286 (partition 111), drawn only when 91 is proved.
  The faulty copy passed every run. An empty read-window stage carries the
  warp that the control stage or the queue's next candidate held a few cycles
  before, which is 0 while nothing is selected, so the term adds busy cycles to
  local warp 1 only around its own operations and can delay its free by a few
  cycles. The contract does not fix that cycle at the ports.

Gate-level simulation was not run, nor at the partition any check but mutants.
The local builds used ``-O0`` and did not enable Verilator's assertions. The
second bench was not changed.

Exact port compare in the main bench, and the miss-address hold
---------------------------------------------------------------

The exact compare with the reference model ran only in ``make model-compare``,
outside the main bench, so the sign-off's mutants never met it. Partition
mutants such as 105 and 111 of earlier draws move the cycle in which one warp
slot is freed by a cycle or two. The contract rules that the main bench checks
do not fix that cycle, but the model does. We moved the compare into the main bench, at the
end of the var_queue run (Port compare of the reference model, In the main
bench). It replays the bursts scenario and a new slot_free scenario of 144
rounds. In each round 47 parked warps hold every slot but one, the target warp
is the last of its block and exits, and a launch of one warp waits for that
slot, so a slot freed a cycle early or late moves ``launch_ready`` and the
launch transfer.

Each faulty copy was built in a local Verilator build with the sign-off's
options (the two queue copies at ``-O0``), and the same build passes on the
RTL as committed. A fault is limited to partition 0 by a bit set in an initial
block from ``$sformatf("%m")``. The copies are not committed.

================================================ ============= ===============================================
Faulty copy                                      Run           Result
================================================ ============= ===============================================
Read window stage 1 counted with window_valid    var_queue     bursts matches in all 4,200 cycles, slot_free
inverted for local warp 1 (``isu_allocate.sv``,                fails in cycle 928 (round of partition 0, local
pipe_busy loop), partition 0                                   warp 1): "the RTL gives launch_ready 1; launch
                                                               2600000000019003, the model gives nothing"
Queue entry 2 left out of the slot-free test for var_queue     bursts matches, slot_free fails in cycle 22911
local warp 4 (as 105), partition 0                             (store round of local warp 4, entry 2): "the
                                                               RTL gives launch_ready 1; launch
                                                               8e00000000019003, the model gives nothing"
Queue entry 3 left out of the slot-free test for var_queue     bursts matches, slot_free fails in cycle 27083
local warp 9, partition 0                                      (store round of local warp 9, entry 3)
The same, with the first slot_free vectors       var_queue     passes
``launch_ready`` one cycle late (as the bad      var_queue     fails in cycle 22 of bursts: "the RTL gives
case of model-compare, ``isu_warp_launch.sv``)                 nothing, the model gives launch_ready 1; launch
                                                               200000000018000"
``miss_addr`` loaded in every cycle (as 110),    model-compare fails in the first scenario: "partition 0 in
partition 0                                                    cycle 34: miss_addr 000000003000 to
                                                               000000003001, miss_prefetch 0 to 0 without
                                                               miss_valid"
================================================ ============= ===============================================

In the first slot_free vectors the store of the entry 3 tail shared the queue
with a load of its own warp, which kept the warp busy until both had left. The
entry 3 copy passed, so every store tail now leaves its store alone in the
queue, and the vectors were written again. Only 2 of the 19 rounds meant to
end with an exit right after another warp's select found a start that does
so, and the other 17 end with the fixed-latency tail.

Partition mutant 110 (``isu_miss_unit.sv`` line 261, ``miss_addr`` loaded in
every cycle) survived because the contract fixed no value of the partition's
``miss_addr`` without ``miss_valid``. The RTL already held ``miss_addr`` and
``miss_prefetch`` between requests and reset them to 0. We wrote that rule
into the contract (Plainview-ISU interface, Partition ports) after the mutant
had shown the contract silent, and added a check of it at the four
partitions' pins. The sign-off's design check refused the check in the main
bench::

  FAIL  design       13 of 14 items passed, 10 s
          fail bench/inside: 16 places where the bench reaches inside the design: tb/isu_tb_partition_pins.svh:30 dut.u_subcore0, ...

In the second bench the check passed its three runs in a local build, but the
mutants check could not build that bench, because it simulates the design as Yosys reads
it, flattened::

  ERROR mutants      0 of 1 items passed, 370 s
          error run: the bench does not build: %Error: tb/extra/isu_extra_tb.sv:411:28: Can't find definition of 'u_subcore0' in dotted scope/variable: 'dut.u_subcore0'

No bench that the sign-off builds can therefore hold the check. It now stands
in the compare bench (``tests/model_compare/compare_tb.sv``), which ``make
model-compare`` builds from the RTL as written, in CI. Mutant 110 stays a
survivor, and the rule is checked outside the mutant bars.

``signoff run signoff/isu_top.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/top_function`` and ``signoff run
signoff/isu_subcore.toml --only mutants -j 3 --out
build/signoff/subcore_mutants``, on the final vectors:

========================================= ============ ============ ============== ==============
Run                                       All, main    All, both    Control, main  Control, both
                                          bench alone  benches      bench alone    benches
========================================= ============ ============ ============== ==============
Partition, before (above)                 29 of 30     29 of 30     16 of 20       16 of 20
Partition, with the port compare          29 of 30     29 of 30     16 of 20       16 of 20
Top, before (above)                       30 of 30     30 of 30     19 of 20       19 of 20
Top, with the port compare                30 of 30     30 of 30     19 of 20       19 of 20
========================================= ============ ============ ============== ==============

The figures did not change. The partition survivors are 2, 91, 92, 101 and
110 as before, and 111 is again not drawn because the proof of 91 did not
finish, so the read-window and queue faults above are shown by the faulty
copies only. The only top survivor is 101, ``next_line_held`` of partition 3,
as before. At the top, lock, design, bench and coverage pass (lines 99.8%,
branches 99.8%), and ``bench_issue_per_kcycle`` stays at 950. The twelve runs
of the main bench take 8.2 s of simulation in the sign-off's build, against
5.9 s in a run of design and bench on the commit before this work. The
var_queue run grows from 0.2 s to 1.5 to 2.6 s, and the rest of the
spread comes from the load on the machine. An earlier pair of runs on the
first slot_free vectors gave the same mutant and coverage figures and 6.7 s.

Gate-level simulation and the sign-off's other groups were not run. The
second bench was not changed. The port compare covers ``WARPS`` = 12 only,
like the vectors.

The first whole sign-off of the partition with the port compare (run r15)
failed gate-level simulation in var_queue from random starts 1 and 2. The
bench read its program image as ``exists(address) ? image[address] : 0``,
and the simulator reads both arms of such a conditional and adds a missing
key with a random value under random initialisation, so a fill beat carried a
random word where the program has none. The bench now reads every associative
array only after ``exists()`` (``0a2487e``). The run record r15 gives the
trace and the release runs that followed.

Partition bench at its own pins
-------------------------------

Partition mutant 110 (``isu_miss_unit.sv`` line 261, ``miss_addr`` loaded in
every cycle) survived because no bench that the sign-off builds saw the
partition's pins. We added a third bench, ``tb/part/isu_subcore_tb.sv``, which
instantiates ``isu_subcore`` alone as ``dut`` and plays the spine, the L1 and
the lanes at its pins. It stands in ``signoff/isu_subcore.toml`` as a second
``[[extra_bench]]`` with three runs:

* traffic, with prefetch enabled;
* busy, with ``exec_busy`` and ``issue_enable`` toggled at random;
* no_prefetch, with ``prefetch_enable`` low.

In each run 120 blocks of one to three warps run six small programs. These
cross line boundaries, jump forward and back, start in the middle of a line,
take four lines of L0 set 0 in turn, and wait at block barriers. The L1 answers
every request with four beats, in request order, from 1 to 6 cycles after it,
with idle cycles between beats. The release events of write barriers arrive
1 to 16 cycles after their operation, sometimes two in one cycle or two
releases in one event. A core reset cuts in when half the blocks have been
launched, and a start is offered in the first cycle with ``rst_n`` high after
each reset. Every operation is of fixed latency, so program order and
``stat_issue`` two cycles before the port are exact.

The checks are rules of the contract (Plainview-ISU interface, Partition
ports and Partition behaviour):

* ``miss_addr`` and ``miss_prefetch`` hold in every cycle without
  ``miss_valid``, and are 0 in the first cycle after each reset;
* no more than two requests are outstanding, and no line is requested while its
  fill is outstanding or again before another line of its set has been
  requested. A prefetch follows a demand request for the line before it by
  three cycles, and comes only with ``prefetch_enable`` high;
* every operation is the program word of its warp's next address, and obeys
  the stall count and yield of the operation before it, its wait mask and the
  block barrier releases. An operation that waits on a read barrier reaches the
  port at least 8 cycles after the one that raised it, and one that waits on a
  release event at least 6 cycles after the event at the pin;
* read slots take the earliest free cycle of their bank, ``exec_busy`` five
  cycles before the port is low for the unit, and interval-2 units never issue
  in consecutive cycles;
* ``arrive_valid`` comes two cycles before its barrier at the port, and
  ``stat_issue`` two cycles before every operation and never after two cycles
  of ``issue_enable`` low;
* ``done_valid`` comes once for each started warp, after its exit and after its
  counters can be zero, and ``error_counter`` stays low. A watchdog stops a run
  at 60,000 cycles and reports any warp not done 6,000 cycles after its start.

A hand-made faulty copy of the RTL in the build folder, with ``miss_addr``
loaded in every cycle, fails all three runs. traffic stops with "BENCH FAIL
cycle 17: miss_addr 000000000100 to 000000000101, miss_prefetch 0 to 0 without
miss_valid", and no_prefetch fails once, after the mid-run reset, with
"miss_addr 000000000000 to 000000000140" in cycle 2956. The copy is not
committed.

``signoff run signoff/isu_subcore.toml --only design,mutants -j 4 --out
build/signoff/part_mutants`` (5 min 52 s):

========================================= ============ ============ ============== ==============
Run                                       All, main    All, both    Control, main  Control, both
                                          bench alone  benches      bench alone    benches
========================================= ============ ============ ============== ==============
Partition, before (above)                 29 of 30     29 of 30     16 of 20       16 of 20
Partition, with the partition bench       29 of 30     29 of 30     16 of 20       17 of 20
========================================= ============ ============ ============== ==============

Mutant 110 is caught by the traffic run of the partition bench, with the
faulty copy's first message and cycle. The survivors are 2, 91, 92 and 101, for
the reasons given above. The three runs take 0.05 to 0.08 s of simulation
each. ``--only design,bench`` (2 min 38 s) passes 15 of 15 items on the main
bench with ``bench_issue_per_kcycle`` at 950, and ``--only coverage`` (3 min
34 s) gives lines 99.8% and branches 99.8%, as before.

The contract gives the timing of release events, barrier releases and
``issue_enable`` at the west port, not at the partition's pins. The bench
therefore checks them only against bounds that follow from registered pins,
and takes a select in either of the two cycles after ``issue_enable`` falls.
The contract did not say from which cycle after ``rst_n`` rises the
partition takes a start. The RTL takes one in the first cycle, and the bench
relies on that, so the contract now states it (Plainview-ISU interface,
Partition ports). The bench issues no variable-latency operation, so the queue is
left to the main bench, and it does not check select order, done order or the
fill-to-issue delay. Gate-level simulation was not run.
