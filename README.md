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

The current state is release 1.2, commit `f07e34e` (tag `v1.2`, Plainview-ISU release 1.2,
in `doc/`). Its last RTL change (`84d950f`) lets the head of the
variable-latency queue leave beside a fixed-latency operation in control,
which raises the workload's issue rate to 962 per partition per 1,000 cycles
(the lowest of the bench's four draws, goal 950). Its build, in steps in one
clean clone on eight threads (`runs/r22_queue_leave_release_build.rst`),
passed `SIGNOFF PASS isu_subcore` and `SIGNOFF PASS isu_top` with the release
bars and the specification's lock compared (r22, isu_top r14), the flat run
across both levels (f13), the `scan_en` timing, the scan flush, the target
checks and the hand-off views.

![isu_top routed: four partitions around the spine](runs/isu_top_final.png)

## Targets and results

Figures come from the runs named in the last column. The verification rows,
down to the partition's cells at synthesis, are of the RTL of `84d950f` (r20;
the bench and model commits after it change no RTL). The layout rows are of
release 1.2: the partition r22 and the top isu_top r14 with flat run f13,
laid out at `7508d13` and `f07e34e` and judged at `f07e34e`. Run names refer to
the records under `runs/` (r01 to r22 for the partition, isu_top r01 to r15
for the top, f01 to f13 for flat timing).
Figures that pass through the memories rest on their typical-only Liberty
views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Issue rate per partition per 1,000 cycles, the lowest of four draws of the bench's `workload` run, each over 8,000 cycles: `WARPS` = 12 warps in each partition, all running, on one 198-instruction loop held in the L0 (60, 70 and 65 operations joined by two forward jumps and a jump back), stall counts of 1 for 60% of the operations, 2 for 20%, 3 for 10%, 0 and 4 for 5% each, 0 to 3 sources in random banks, units drawn as integer 30%, FP32 A and B 20% each, branch 10%, special function 10%, FP64 5% and tensor 5%, exactly 6 variable-latency loads and stores (3%) whose write barriers the bench releases 10 to 50 cycles after issue and 4 fixed-latency write barriers (2%) released 2 to 8 cycles after issue, each waited on 1 to 10 operations later, no yield bits, light execution busy (a unit turns busy for 1 to 4 cycles with a chance of 0.2% a cycle) and the L1 ready in 90% of cycles | at least 950 | 962 (draws 983, 962, 988, 981; lowest partition 959) | r20 (bench run `workload`); the release runs' goal item, r22 and isu_top r14 |
| Bench runs on the RTL, and on both netlists from four starts | all pass | 12 of 12, 3 of 3 in the second bench and 3 of 3 in the partition bench; gate level 24 of 24 at each level | r20; r22, isu_top r14 |
| Line and branch coverage | 90% | 99.8% lines, 99.8% branches | r20 |
| Model against RTL at the ports of `isu_top`, cycle by cycle | no mismatch | 0 of 3 x 4,200 cycles differ; in the main bench, 4,200 and 28,800 cycles match | r20, `runs/model_compare.rst` |
| Mutants caught at the top, main bench alone (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | r20 (`make function`) |
| Mutants caught at the partition, main bench alone (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20, and 18 of 20 with the partition bench (survivors 2, 92, 101) | r20, `runs/verif_mutants.rst` |
| Partition cells at synthesis, `WARPS` = 12 | at most 72,000 | 42,835 in the flow's count, 42,829 in the sign-off's (42,923 in release 1.1, the plan's figure, Plainview-ISU plan, Size) | r20, r22, r14 |
| Spine cells at synthesis | planned 14,000 | 14,033 | isu_top r01 |
| Partition outline | about 1.5:1, 53% at synthesis | 159.894 x 106.92 um die, 1.50:1, 52.93% | `runs/targets.rst` |
| Frozen outline, die area | at most 17,100 um2 partition, 90,100 um2 top | 17,095.9 um2, 90,040.2 um2 | r17, r22, isu_top r14 |
| Partition setup / hold, extracted, both modes, SS, TT, FF | 0 ps | +10.4 ps / +5.5 ps | r22 |
| Partition DRC, LVS, router markers, electrical | clean | pass (DRC on 36 of 176 windows, as sign-off draws them) | r22 |
| Partition IR drop | 0.5% | 0.31% VDD, 0.30% VSS | r22 |
| Partition power, workload, TT (estimate) | | 48.4 mW | r22 |
| Partition sinks' clock latency from the partition pin, SS | 180 to 215 ps (Plainview-ISU clock budget, Budget) | 180.5 to 212.4 ps; skew inside the partition 30.1 ps | f13; r22 (routed report) |
| Top setup / hold, sign-off, func, SS, TT, FF | 0 ps | +26.7 ps / +11.3 ps | isu_top r14 |
| Top setup / hold, sign-off, shift | 0 ps | +102.0 ps / +10.9 ps | isu_top r14 |
| Top global route overflow / router markers | 0 / 0 | 0 / 0 | isu_top r14 |
| Top DRC, LVS | clean | pass (185 of 924 windows, as sign-off draws them, no judged marker) | isu_top r14 |
| Top IR drop, fed at 182 bumps on M9 | 1.5% | 1.05% VDD, 1.32% VSS | isu_top r14 |
| IR drop of both levels together | 2% | 1.37% VDD, 1.62% VSS | r22 and isu_top r14, `make target-checks` |
| Channel between partitions of a row | at most 10 um | 0.378 um | `runs/targets.rst` |
| Spine height | about 60 um | 61.56 um | isu_top r02 |
| Flat setup / hold, extracted, both levels, func / shift, SS and FF | 0 ps | +10.4 / +9.5 ps, +101.3 / +9.5 ps | f13 |
| Insertion delay from `clk` / flat skew, SS | 595 ps (714 behind the divider) / 100 ps | 497.3 ps (482.0 ps behind it) / 40.0 ps | f13 |
| `scan_en` edges at the shift clock, flat, setup / hold, SS and FF | 0 ps | +5,024.6 / +20.2 ps | f13 |
| SLVT share | at most 25% per level | 10.7% partition, 7.6% spine | r22 and isu_top r14, `make target-checks` |
| Hold buffers | under 10% of cell area per level | 2.7% partition, 7.8% spine | r22 and isu_top r14, `make target-checks` |
| Scan chains flushed, routed netlists | every bit at `scan_out` | 8 of 8 chains, 3,852 and 3,856 flops | isu_top r14 (`make scan-shift`), `runs/scan_shift.rst` |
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
| `make signoff` | Both levels from the RTL to GDS with their ECO rounds, the whole sign-off of each with the release bars, flat timing, the `scan_en` timing, the target checks with their planted faults, the scan flush and the hand-off views (5 h 24 min on eight threads in the release build r18; about 2.5 hours in steps for release 1.2, r22, on a faster machine; outside CI) |
| `make subcore-place` ... `subcore-final`, `subcore-eco`, `subcore-views`, `subcore-signoff` | The partition by stage, its repair round on the routed database (threshold-voltage swaps only, made on the source database when no net changes; the round with buffering and reroute that built release 1.1 runs at `8e2adba`), its hand-off views (one corner a session) and its whole sign-off |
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
new margins, in 14.3 minutes beside the partition's placement. A clean clone
of `f07e34e`, the commit of release 1.2, passed 13 of 13 steps in 15.8
minutes beside the top's layout on eight threads, and one of `884d512`, with
the records of release 1.2, in 12.7 minutes on an otherwise idle machine.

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
or f12 are of release 1.1, and were not measured again.

- The floorplan stage carries only the port strips' VDD pieces to the
  partition grid. The VSS pieces, whose via enclosure reaches 27 nm past the
  core edge, are carried by the third ECO round on the routed database
  (isu_top r14). A rebuild should take them at the floorplan.
- The flat skew is 40.0 ps of 100 at SS (f13), from the partition flop
  `u_subcore1/u_counters.value[1][11]` at 426.6 ps to the west fill register
  `u_fill_router.fill_data_west[47]` at 466.6 ps. The partition clock pins lie
  at 246.1 to 250.3 ps, under their window of 255 to 275 ps in the clock
  budget, and the east pair's flops start 8.4 ps under theirs (a split of the
  plan, not a target). The west partition pins are clocked 4.0 ps after the
  east ones (f13). On isu_top r10 that difference was traced to coupling on
  the west branch of the trunk (Plainview-ISU clock budget, East and west). A
  double-spacing rule on the trunk was not tried.
- The top's worst sign-off hold is +10.9 ps (shift, FF, at `s_axi_araddr[9]`, isu_top r14), and the partition's +5.5 ps (shift, FF, at the input `fill_data[71]`, r22).
- The sign-off's drc ran on 185 of the top's 924 windows of isu_top r14's GDS
  and on 36 of the partition's 176 windows of r22's, as it draws them, with no
  judged marker. Further draws (seeds 2 to 4 at the top, five draws and 98
  windows at the partition) were made on release 1.1's GDS only. The other
  windows of release 1.2's GDS were not drawn.
- Both sign-off modes hold `scan_en`. Its edges are timed only by our own
  flat run at the shift clock (f13, `make scan-enable-sta`: setup
  +5,024.6 ps at SS, hold +20.2 ps at FF). Its buffer trees take about 930 ps at SS (f08), so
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
  workload issued 924 to 942 operations per partition per 1,000 cycles. Both
  levels were laid out again and signed off (r22, isu_top r14).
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
  does not finish), and 92 and 101 (no input reaches them); in r22 two
  further mutants were proved equivalent. Mutant 110
  (`miss_addr` loaded in every cycle) shows only at the partition's own pins,
  and is caught by the partition bench `tb/part/isu_subcore_tb.sv`, a second
  extra bench of the partition's sign-off, which does not count at a release.
  The main bench alone catches 17 of 20 control mutants (r22). Mutant 111 and the
  queue-entry faults of earlier draws are caught by the port compare in the
  main bench on hand-made faulty copies, but were not drawn again
  (`runs/verif_mutants.rst`).
- One warp alone issues at most four instructions in five cycles, because its
  buffer entries are counted from fetch select until the cycle after select.
- The partition maps to 42,835 cells at `WARPS` = 12 (r22), about 1.8 times the
  first estimate of 24,000, mostly enable multiplexers in front of flops
  (ASAP7 has no enable flop, Plainview-ISU plan, Size).
- CI took 12.3 to 17 minutes in clean clones of the latest commits
  (`c6f1def` in 12.3 minutes, `f07e34e` in 15.8 minutes beside the top's layout on eight threads), and up to 28 minutes beside other runs, since the partition's
  synthesis and placement set its time.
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
- `make signoff` of the release commit does not finish. Release 1.2 was built
  in steps (`runs/r22_queue_leave_release_build.rst`): its top (isu_top r14)
  was laid out at `7508d13` on the partition's views written before the
  repair round's swaps were made on the source database, which differ from
  the final views by at most 1.07 ps in any arc, and it was judged on the
  final views. The top laid out again at `f07e34e` on the final views
  (isu_top r15) placed differently, and its functional ECO round stopped in
  the router with DRT-1231 (no access point on
  `u_warp_launch.start_pc[30]`'s scan-in pin), as the partition's reroute did
  in r20. A full reroute of the top from its global routes after that error
  ended with 31 markers against VDD, so the round still stops there. The
  router's cause was not found.
- `make signoff` was shown to repeat exactly at eight threads only (r15, r16,
  the release build r18, and the partition of r19).
