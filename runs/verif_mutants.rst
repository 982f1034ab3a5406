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
* ``isu_fetch_select.sv`` line 162, the wait-for-a-free-buffer flag of one
  warp loaded on the wrong cycles (top 109). The warp then waits on a beat of
  the other buffer instead of a free buffer. It shows only when that buffer
  holds beats while both buffers stay busy, which needs a line requested after
  a paused one to be missed by the youngest warp. No case does this yet.
* ``isu_warp_status.sv`` line 153, one age-matrix bit toggling (partition 14),
  ``isu_allocate.sv`` line 286, one read-window term inverted (partition 111),
  ``isu_l0_cache.sv`` line 161, one set's valid bit kept through the copy
  (partition 31), and ``isu_var_queue.sv`` line 185, one queue entry left out
  of the slot-free test (partition 105). Each delays or advances an event by a
  cycle or two, or needs a queued operation of an exited warp behind another
  one when its slot is given again. No case shows them at the ports yet.

Not run
-------

Coverage, gate-level simulation and the other sign-off checks were not run
here. The local trace builds did not enable Verilator's assertions.
