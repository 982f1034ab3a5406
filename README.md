# Plainview-ISU

Plainview-ISU is the warp issue subsystem of one GPU streaming multiprocessor,
built in SystemVerilog for the ASAP7 PDK at 900 MHz (1.111 ns). The top level
`isu_top` holds a spine of shared logic (L0 miss arbiter, fill distribution,
release-event router, thread-block launch and AXI4-Lite registers) and four
copies of the hardened partition `isu_subcore`, two north of the spine and a
mirrored pair south of it. Each partition fetches through its own 8 KB L0
instruction cache, buffers four instructions per warp and issues one warp
instruction per cycle. Dependencies come from control fields that the compiler
sets in every instruction, with no hardware scoreboard.

The current RTL is **not signed off**. Its last change (`84d950f`) lets the
head of the variable-latency queue leave beside a fixed-latency operation in
control, which raises the workload's issue rate from 930 to 962 per partition
per 1,000 cycles (the lowest of the bench's four draws, goal 950), and every
function check passes on it. The partition was laid out again from it (r20,
`runs/r20_queue_leave_build.rst`): its routed database misses setup by 9.5 ps
and the slew limit at a few pins, and its scripted repair round, which closes
both in its own timing, stops in its reroute with the router's DRT-1231 error.
The top was not laid out again on that partition, so no sign-off, flat run or
hand-off exists for the current RTL. Each of these misses stands in
`signoff/pending`.

The last signed-off state is release 1.1, commit `8e2adba` (Plainview-ISU
release 1.1, in `doc/`), which has the queue rule from before. Its build, in
steps in one clean clone on eight threads (`runs/r19_launch_pointer_build.rst`),
passed `SIGNOFF PASS isu_subcore` and `SIGNOFF PASS isu_top` with the release
bars and the specification's lock compared (r19, isu_top r13), the flat run
across both levels (f12), the `scan_en` timing, the scan flush, the target
checks and the hand-off views. Under the bench's present workload run its
issue rate is 930, a miss of the goal of 950 (r20).

![isu_top routed: four partitions around the spine](runs/isu_top_final.png)

## Targets and results

Figures come from the runs named in the last column. The first rows, down to
the partition's cells at synthesis, are of the current RTL (`1fcd792`, r20).
Every layout figure below them is of release 1.1 and its RTL: the partition's
were made on commits up to `0a2487e` (r14, r15) and stand for r16 to r19,
which rebuilt and judged the same databases, and the top's come from isu_top
r13 and flat run f12 (layout `170eb79`, sign-off `8e2adba`). Run names refer
to the records under `runs/` (r01 to r20 for the partition, isu_top r01 to
r13 for the top, f01 to f12 for flat timing).
Figures that pass through the memories rest on their typical-only Liberty
views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Issue rate per partition per 1,000 cycles, the lowest of four draws of the bench's `workload` run, each over 8,000 cycles: `WARPS` = 12 warps in each partition, all running, on one 198-instruction loop held in the L0 (60, 70 and 65 operations joined by two forward jumps and a jump back), stall counts of 1 for 60% of the operations, 2 for 20%, 3 for 10%, 0 and 4 for 5% each, 0 to 3 sources in random banks, units drawn as integer 30%, FP32 A and B 20% each, branch 10%, special function 10%, FP64 5% and tensor 5%, exactly 6 variable-latency loads and stores (3%) whose write barriers the bench releases 10 to 50 cycles after issue and 4 fixed-latency write barriers (2%) released 2 to 8 cycles after issue, each waited on 1 to 10 operations later, no yield bits, light execution busy (a unit turns busy for 1 to 4 cycles with a chance of 0.2% a cycle) and the L1 ready in 90% of cycles | at least 950 | 962 (draws 983, 962, 988, 981; lowest partition 959); release 1.1: 930, a miss | r20 (bench run `workload`) |
| Bench runs on the RTL, and on both netlists from four starts | all pass | 12 of 12, 3 of 3 in the second bench and 3 of 3 in the partition bench; gate level not run on the current RTL (24 of 24 at each level in release 1.1) | r20; isu_top r13, r19 |
| Line and branch coverage | 90% | 99.8% lines, 99.8% branches | r20 |
| Model against RTL at the ports of `isu_top`, cycle by cycle | no mismatch | 0 of 3 x 4,200 cycles differ; in the main bench, 4,200 and 28,800 cycles match | r20, `runs/model_compare.rst` |
| Mutants caught at the top, main bench alone (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | r20 (`make function`) |
| Mutants caught at the partition, main bench alone (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20, and 18 of 20 with the partition bench (survivors 2, 92, 101) | r20, `runs/verif_mutants.rst` |
| Partition cells at synthesis, `WARPS` = 12 | at most 72,000 | 42,835 (42,923 in release 1.1, the plan's figure, Plainview-ISU plan, Size) | r20, r14 |
| Spine cells at synthesis | planned 14,000 | 14,033 | isu_top r01 |
| Partition outline | about 1.5:1, 53% at synthesis | 159.894 x 106.92 um die, 1.50:1, 52.93% | `runs/targets.rst` |
| Frozen outline, die area | at most 17,100 um2 partition, 90,100 um2 top | 17,095.9 um2, 90,040.2 um2 | r17, isu_top r13 |
| Partition setup / hold, extracted, both modes, SS, TT, FF | 0 ps | +23.1 ps / +9.2 ps | r14, r19 |
| Partition DRC, LVS, router markers, electrical | clean | pass (DRC on 98 of 176 windows in five draws) | r14, r16, r19 |
| Partition IR drop | 0.5% | 0.32% VDD, 0.30% VSS | r14, r19 |
| Partition power, workload, TT (estimate) | | 48.4 mW | r14, r19 |
| Partition sinks' clock latency from the partition pin, SS | 180 to 215 ps (Plainview-ISU clock budget, Budget) | 182.1 to 213.7 ps; skew inside the partition 30.3 ps | f12; r14 (routed report) |
| Top setup / hold, sign-off, func, SS, TT, FF | 0 ps | +43.4 ps / +11.2 ps | isu_top r13 |
| Top setup / hold, sign-off, shift | 0 ps | +98.8 ps / +10.8 ps | isu_top r13 |
| Top global route overflow / router markers | 0 / 0 | 0 / 0 | isu_top r13 |
| Top DRC, LVS | clean | pass (185 of 924 windows, as sign-off draws them, no judged marker and no M8 spacing marker) | isu_top r13 |
| Top IR drop, fed at 182 bumps on M9 | 1.5% | 1.05% VDD, 1.32% VSS | isu_top r13 |
| IR drop of both levels together | 2% | 1.37% VDD, 1.62% VSS | r19 and isu_top r13, `make target-checks` |
| Channel between partitions of a row | at most 10 um | 0.378 um | `runs/targets.rst` |
| Spine height | about 60 um | 61.56 um | isu_top r02 |
| Flat setup / hold, extracted, both levels, func / shift, SS and FF | 0 ps | +23.0 / +11.8 ps, +98.1 / +11.8 ps | f12 |
| Insertion delay from `clk` / flat skew, SS | 595 ps (714 behind the divider) / 100 ps | 509.5 ps (491.5 ps behind it) / 36.9 ps | f12 |
| `scan_en` edges at the shift clock, flat, setup / hold, SS and FF | 0 ps | +5,085 / +18.0 ps | f12 |
| SLVT share | at most 25% per level | 12.7% partition, 7.5% spine | r19 and isu_top r13, `make target-checks` |
| Hold buffers | under 10% of cell area per level | 2.8% partition, 7.8% spine | r19 and isu_top r13, `make target-checks` |
| Scan chains flushed, routed netlists | every bit at `scan_out` | 8 of 8 chains, 3,852 and 3,856 flops | isu_top r13 (`make scan-shift`), `runs/scan_shift.rst` |
| Four-state run: control outputs known after reset | no X | passed | `make fourstate` |

## Building

The tools are those of the machine: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and
Python 3. Build outputs go to `build/`, which can be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make test` | The test command, which CI runs: model tests and the model compare with its planted fault; lock, design, bench, coverage and mutants; the four-state run and its spoiled cases; the partition through placement with its floorplan and flow-gate checks; the early sign-off of both levels; the runner's planted fault (`make ci-steps-bad`) |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make model` | The reference model's own tests |
| `make model-compare`, `make model-compare-bad` | The model against the RTL, cycle by cycle at the ports of `isu_top`, and a planted model fault that must be caught |
| `make signoff` | Both levels from the RTL to GDS with their ECO rounds, the whole sign-off of each with the release bars, flat timing, the `scan_en` timing, the target checks with their planted faults, the scan flush and the hand-off views (5 h 24 min on eight threads in the release build r18; about 2.5 hours in steps for r19 on a faster machine; outside CI). On the current RTL with the flow settings before `d080a4b` it stopped in the partition's repair round (`subcore-eco`, DRT-1231, r20) |
| `make subcore-place` ... `subcore-final`, `subcore-eco`, `subcore-views`, `subcore-signoff` | The partition by stage, its repair round on the routed database, its hand-off views (one corner a session) and its whole sign-off |
| `make top-place` ... `top-final`, `top-eco`, `top-signoff` | The top by stage, with the partition's views; `top-eco` runs a functional and a shift-mode repair round and the port strips' VSS round |
| `make flat-sta`, `make target-checks`, `make target-checks-bad` | Flat timing across both levels, the targets that `signoff` does not measure, and their planted faults |
| `make scan-enable-sta`, `make scan-enable-sta-bad` | Flat timing of `scan_en` edges at the shift clock, and the held case that must find no path |
| `make scan-shift`, `make scan-shift-bad` | A flush of every scan chain of the routed netlists, and the broken-chain cases that must fail |
| `make handoff`, `make handoff-check`, `make handoff-check-bad` | The views that chip integration receives, in `build/handoff` with a manifest: for both levels GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, with the clock budget and the flat reports; the check of the top's abstract and Liberty against its netlist and die, and its planted faults |

CI runs `make test`, which runs its steps in lanes side by side: the model
tests and the model compare, the function checks, the four-state runs, the
partition through placement, the top's synthesis and early sign-off, and the
runner's planted fault. Once the partition is placed, its floorplan check,
both planted-fault checks and its early sign-off run side by side, since each
only reads the placed database and writes files of its own. The function checks
get four cores and the top's early sign-off two, which keeps CI near eight busy
threads. Each step writes its log to `build/ci/`. The logs are printed in step
order at the end, followed by the failing steps and one summary line, and a
step runs even when an earlier one failed.

In clean clones on the shared build machine, CI took 42.5 minutes with one
step after another and 27.3 minutes in lanes, beside other runs. The
partition's synthesis and placement set the time. A clean clone of `e6ae24f`
with an empty HOME passed 13 of 13 steps in 28 minutes beside the sign-off
runs of isu_top r11, and one of `086a95e` on an otherwise idle machine in 17
minutes, 16.2 of them in the partition's synthesis and placement. A clean clone of `037edd8`, the
release note's commit, passed 13 of 13 steps in 23.5 minutes with no other
run on the machine, one of `f7cac13` in 17 minutes beside the partition's
layout on eight threads (r19), and one of `ecd06c8`, the records of release
1.1, in 15 minutes on an otherwise idle machine. A clean clone of `0361062`,
with the queue change, passed 13 of 13 steps in 19.4 minutes beside the
partition's repair rounds of r20, and one of `d080a4b`, with the partition's
new margins, in 14.3 minutes beside the partition's placement.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file, with the shared package in `rtl/pkg` and the buffer macro's simulation model in `rtl/macros` |
| `tb/` | The self-checking top-level testbench and its vectors |
| `model/` | The Python reference model, its tests and the vector generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | The flow scripts of each level over OpenROAD-flow-scripts |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `tests/` | The project's own checks (floorplan, four-state run) and their spoiled cases |
| `doc/` | The plan, the interface, the design review, the clock budget, the integration notes and the release note |
| `runs/` | The run table, run records, report excerpts and pictures |

## Open items

Every sign-off check that fails stands in `signoff/pending` with its figure.
Beyond that list, these are known and open. Items that name r19, isu_top r13
or f12 are of release 1.1.

- The current RTL has no closed layout (r20). The partition's routed
  database misses setup by 9.5 ps on the L0 read into the instruction buffer
  and the slew limit at 2 pins at SS and 12 at FF. Its repair round reaches
  +11.2 ps, but the router stops in its second pass with DRT-1231 on a scan-in
  pin far from every changed cell, with the round as it built release 1.1 and
  with four changes to it; the cause was not found. The top, the flat run and
  the hand-off were not built on it. `d080a4b` raises the partition's setup
  margin before routing to 30 ps and adds a 10% slew margin, so that the
  repair round has less to do, and lets a round that changed nothing skip the
  router; a build with it had not ended when this was written.

- The floorplan stage carries only the port strips' VDD pieces to the
  partition grid. The VSS pieces, whose via enclosure reaches 27 nm past the
  core edge, are carried by the third ECO round on the routed database
  (isu_top r13). A rebuild should take them at the floorplan.
- The flat skew is 36.9 ps of 100 at SS (f12), from a partition flop at
  441.3 ps to the west fill register at 478.2 ps. The spine registers lie at
  449.6 to 478.2 ps, whose late end is 18 ps above their window in the clock
  budget (a split of the plan, not a target), and the west partition pins are
  clocked 3.3 ps after the east ones because of coupling on the west branch of
  the trunk (Plainview-ISU clock budget, East and west). A double-spacing rule
  on the trunk was not tried.
- The top's worst sign-off hold is +10.8 ps (shift, FF, isu_top r13).
- The sign-off's drc ran on 185 of the top's 924 windows of isu_top r13's GDS,
  as it draws them, with no judged marker and no M8 spacing marker. Three
  further draws (seeds 2 to 4) were made on the earlier GDS of isu_top r11
  only. The partition's passed on five draws, 98 of its 176 windows (r16), of
  a GDS written from the database that r19 rebuilt bit for bit; the GDS files
  were not compared. The other windows were not drawn.
- Both sign-off modes hold `scan_en`. Its edges are timed only by our own
  flat run at the shift clock (f12, `make scan-enable-sta`: setup
  +5,085 ps at SS, hold +18.0 ps at FF). Its buffer trees take about 930 ps at SS (f08), so
  `scan_en` cannot switch within a functional cycle, and there is no at-speed
  capture mode.
- The RTL was frozen at `7e32109`. Three changes followed. The first, to
  assertions only (`e119215` and `dff8973`), makes the partition's checks wait
  for a first reset, because the top's gate-level runs from random starts
  failed before the registered reset arrived; the mapped netlist still changed
  (43,043 to 42,923 cells), so the partition was rebuilt (r14). The second
  (`170eb79`) mends the warp launch's start pointer (Plainview-ISU interface,
  Thread-block launch), in the spine only (isu_top r13). The third (`84d950f`)
  lets the head of the variable-latency queue leave beside a fixed-latency
  operation in control that keeps its read slots (Plainview-ISU interface,
  Variable-latency queue; design review S4), because loops that fit the stated
  workload issued 924 to 942 operations per partition per 1,000 cycles. Its
  layout is not closed (r20, above).
- The bench's guard in exit_reuse that each store role keeps at least 8 of 20
  stores queued 10 cycles past their exit holds by one store for role 1, with
  one stream warp per partition: 9 to 12 of 18 or 19 on the RTL from zero,
  all-ones and random starts (`1fcd792`, `runs/r20_queue_leave_build.rst`); roles
  2 to 11 give 17 to 24. Which start-state register fixes the phase of role 1
  was not found.
- The spine scan segment stands at the end of each top chain, behind
  `u_subcore3`, where our plan as first written put it at the start (the
  Statement of Work sets no chain order). It moved because the equivalence check
  compares every input of a hardened block and cannot be told that the
  partition's `scan_in` pins are inserted (Plainview-ISU plan, Scan).
- The locked limits give the memories' power as `power.macro_mw`, which
  `signoff` adds to their own Liberty power. The partition's drop is therefore
  computed with 30.4 mW of memory power against the 10.0 mW that the
  Statement of Work gives, and passes with it.
- On the current RTL the workload's goal of 950 is met by the lowest of four
  draws at 962, and by 32 further draws of a loop written to the same terms at 957 to 994
  (`runs/r20_queue_leave_build.rst`). The lowest partition of any of the
  bench's draws gives 959, and one of the further draws 949 in one partition
  (957 over the four).
- Survivors: at the top, mutant 101 (`next_line_held`), which no input
  reaches. At the partition, mutant 2 (equivalent, but the sign-off's proof
  does not finish), mutant 91, which r19's proof settled as equivalent where
  earlier runs' did not finish, and 92 and 101 (no input reaches them). Mutant 110
  (`miss_addr` loaded in every cycle) shows only at the partition's own pins,
  and is caught by the partition bench `tb/part/isu_subcore_tb.sv`, a second
  extra bench of the partition's sign-off, which does not count at a release.
  The main bench alone still catches 16 of 20 control mutants. Mutant 111 and the
  queue-entry faults of earlier draws are caught by the port compare in the
  main bench on hand-made faulty copies, but were not drawn again
  (`runs/verif_mutants.rst`).
- One warp alone issues at most four instructions in five cycles, because its
  buffer entries are counted from fetch select until the cycle after select.
- The partition maps to 42,923 cells at `WARPS` = 12, about 1.8 times the
  first estimate of 24,000, mostly enable multiplexers in front of flops
  (ASAP7 has no enable flop, Plainview-ISU plan, Size).
- CI took 17 and 23.5 minutes in clean clones on an otherwise idle machine
  (`086a95e`, `037edd8`), against its aim of 20, and 27 to 28 minutes beside
  other runs, since the partition's synthesis
  and placement set its time.
- The top's Liberty views carry no arcs for the AXI4-Lite ports, no shift mode
  and clock-tree figures that leave out the partitions' trees, so the
  integrator takes those figures from the flat run (Plainview-ISU integration
  notes, Hand-off views).
- The scan flush is two-state and zero-delay, and the project has no capture
  mode. The four-state run leaves out the RTL's concurrent assertions, which
  Icarus cannot read.
- The reference model matches the RTL in every cycle at the ports of `isu_top`
  in three 4,200-cycle scenarios (`make model-compare`,
  `runs/model_compare.rst`). Its spine and fetch front end now follow the
  RTL's register stages, whose delays the contract did not fix before and now
  states, so in those parts the compare checks those delays rather than an
  independent reading. `WARPS` other than 12, AXI4-Lite back-pressure and
  overlapping transfers, and the scan ports are not compared. The main bench
  replays two of these compares from the model's vectors (the bursts scenario
  and a 28,800-cycle slot-free scenario, at the end of its var_queue run). Its
  scripted sources repeat those of the compare bench in SystemVerilog.
- `make signoff` was shown to repeat exactly at eight threads only (r15, r16,
  the release build r18, and the partition of r19). It was not run in one
  piece for release 1.1. In the release build one intermediate file, the
  top's global-route database, differs from isu_top r10's by hash, with the
  same DEF, route guides and access-point count; every later database is
  equal.
