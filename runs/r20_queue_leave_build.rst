r20: the queue head's leave beside a fixed-latency operation, laid out but not closed
=====================================================================================

The workload row of the README stood at 950 on one program. Loops written to
the row's own terms issued 924 to 942 operations per partition per 1,000
cycles on the RTL of release 1.1, so the goal of 950 held for that one
program only. We traced the loss to the variable-latency queue: its head left
only in a cycle with no fixed-latency operation in control or allocate, which
at full issue came only from the 8-cycle hold, so each queued load or store
cost about two select slots. ``84d950f`` lets the head leave in any cycle
whose allocate stage holds no fixed-latency operation, unless the operation in
control would lose a read slot or follow it on the same interval-2 unit
(Plainview-ISU interface, Variable-latency queue; design review S4 to S6).
Select counts the claims of a ready head whether or not it leaves, so the new
test adds no logic to the select path.

The bench's workload run now measures four draws of a generator that follows
the row (``model/programs.py``, ``workload_loop``), with a core reset between
them, and reports the lowest. It fails below 950.

The RTL passed every function check. The partition was laid out again in one
clean clone of ``84d950f`` on eight threads. Its routed database misses setup
by 9.5 ps, and its scripted repair round, which reaches +11.2 ps in its own
timing, could not finish its reroute. The top was not laid out again, and no
sign-off, flat, scan, target or hand-off step ran on the new layout. Release
1.1 stays the last signed-off state.

Workload
--------

Issue rate per partition per 1,000 cycles, over 8,000 cycles of each draw,
from the bench's workload run (RTL, Verilator, ``+verilator+seed+1``):

================================= =================== ===================
Draw                              RTL of release 1.1  ``84d950f``
================================= =================== ===================
0                                 943                 983
1                                 930                 962
2                                 943                 988
3                                 936                 981
Lowest (the figure)               930, run fails      962
Lowest partition of any draw      928                 959
================================= =================== ===================

A generator written outside the repository to the same terms gave, on the
same bench binary, 924 to 942 for eight draws on the old RTL and 957 to 994
for 32 draws on the new (one partition of the 957 draw issued 949). The
project's earlier single workload program gave 950 before and 984 after.

Function checks on the new RTL
------------------------------

=============================================== ==========================================
Check                                           Result
=============================================== ==========================================
Model tests (``make model``)                    21 of 21 pass
Model against RTL (``make model-compare``)      3 x 4,200 cycles, 0 differ; planted fault caught
Port compare in the bench (regenerated vectors) bursts and slot_free match
``make function`` (top)                         bench 15 of 15, lines 99.8%, branches 99.8%,
                                                mutants 30 of 30, control 19 of 20
Partition: design, bench, coverage, mutants     mutants 29 of 30, control 17 of 20 by the main
                                                bench alone, 18 of 20 with the partition bench
                                                (survivors 2, 92, 101)
Four-state run and its spoiled cases            pass
CI trial, clean clone of ``0361062``            13 of 13 steps in 19.4 minutes
=============================================== ==========================================

Two bench expectations moved with the rule. The exit_reuse store roles'
stream is an endless loop whose oldest warps now wait for ever behind younger
ones at the higher rate, so its start waits only note (``84d950f``), and its
fixed-latency operations read two sources (``1fcd792``), because a load of the
stream could otherwise leave beside a one-source operation and role 2 kept only
8 of 17 stores queued past their exit. On the RTL from a zero start, all ones
and nine random starts, role 1 now keeps 9 to 12 of 18 or 19, and roles 2 to 11
keep 17 to 24. The slot-free
scenario's store tails read three sources of bank 0 behind an operation that
holds them, so the store still enters the queue.

Partition layout
----------------

======================= ============= =============
Stage (flow's timing)   r19           r20
======================= ============= =============
Synthesis cells         42,929        42,835
Placement, worst setup  +73.4 ps      -6.5 ps
After the tree's repair +50.8 ps      +12.4 ps
Global route            +31.4 ps      +13.4 ps
Detailed route          0 markers     0 markers (6 passes)
Routed, worst setup     -4.9 ps       -9.5 ps (4 endpoints, TNS -14.6 ps)
Routed, worst hold      +11.8 ps      +8.5 ps
After the repair round  +12.0 ps      +11.2 ps, reroute not finished
======================= ============= =============

The worst paths at every stage are the L0 read into ``u_fetch.buf_write_instr``
(from ``u_fetch.u_l0_cache.probe_check`` and ``u_fetch.stage2_pc``), as in
r19, not the queue's logic. The placement of the changed netlist left that path
about 20 ps worse.

``signoff run --only parasitics,corners,slack,electrical,clocks`` on the routed
database, before any repair::

  FAIL  electrical   9 of 13 items passed, 108 s
          fail slew/func/SS: 2 pins over; worst output668/A 0.3334 ns (at most 0.32), _47032_/Y 0.3279 ns (at most 0.32)
          fail slew/func/FF: 12 pins over; worst _68857_/A2 0.3263 ns (at most 0.32), _67141_/B 0.3263 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 109 s
          fail setup/func/SS: -0.009457 ns (at least 0), u_fetch.stage2_pc[5]$_DFF_P_/QN to u_fetch.buf_write_instr[6]$_DFFE_PP_/D; 4 of 14526 endpoints miss, by 0.01462 ns in all

The repair round (``make subcore-eco``) inserted 2 buffers, resized 6 to 8
cells and reached +11.2 ps setup and +8.5 ps hold in its own timing. Its
reroute then stopped::

  [INFO DRT-0199]   Number of violations = 343.
  [INFO DRT-0195] Start 1st optimization iteration.
  [ERROR DRT-1231] Pin u_ibuf.control\[2\]\[52\]$_DFFE_PP_/SI does not have access point

================================================= ============ ================================
Try                                               Nets routed  Outcome
================================================= ============ ================================
The round as built release 1.1                    18           343 violations after pass 1,
                                                               DRT-1231 in pass 2
Moved cells padded by a site (``0361062``)        18           the same
VT swaps leave their wires (``46c5bc6``)          10           338, then DRT-1231
The same, repair limited to VT swaps              8            448, then DRT-1231
The same, no buffering, cloning or pin swaps      8            337, then DRT-1231
``detailed_route -no_pin_access``                 10           the router aborted (signal 6)
================================================= ============ ================================

The flop lies at (38.2, 88.8) um, about 100 um from every cell that the round
changed, and none of the routed nets touches its pin. The router's first pass
reports some 340 violations whatever the round changed, its second pass rips
up the flop's scan-in net among them and finds no access point for that pin,
which the main route had reached. We suspect that the router's pin access,
which runs again on a database whose other nets are already routed, loses the
pin's access points there, but this was not confirmed. The release 1.1 round
had 140 such violations and converged. ``4370ec8`` puts the round back as it was.

Not run or not checked here
---------------------------

* The top's layout on this partition, both levels' sign-off, the flat run, the
  ``scan_en`` timing, the scan flush, the target checks and the hand-off views.
  Each stands in ``signoff/pending``.
* The partition's gate-level runs, DRC, LVS and IR drop on the new layout.
* A partition run with the tree's repair margin raised to 30 ps and a 10% slew
  margin, which would leave the repair round less to do, was started in a clone
  at ``4370ec8`` with those values on the command line; it had not finished.
