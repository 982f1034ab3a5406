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

Both levels are **signed off**. The partition `isu_subcore` passes its whole
sign-off run (run r13, `SIGNOFF PASS isu_subcore`, 28 checks), and the top
`isu_top`, routed to GDS with the partition's hand-off views and finished by
a scripted ECO, passes its whole run on the final database (isu_top r07,
`SIGNOFF PASS isu_top`, 29 checks, the partition's run r13 among them).

![isu_top routed: four partitions around the spine](runs/isu_top_final.png)

## Targets and results

Figures come from the runs named in the last column, made on commits up to
`bdb72a7`. Run names refer to the records under `runs/` (r01 to r13 for the
partition, isu_top r01 to r07 for the top, f01 to f07 for flat timing).
Figures that pass through the memories rest on their typical-only Liberty
views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Issue rate, workload (per partition per 1,000 cycles) | at least 950 | 950 | r13 (bench run `workload`) |
| Bench runs on the RTL | all pass | 12 of 12, and 3 of 3 in the second bench | r13, `make function` |
| Line and branch coverage | 90% | 99.8% lines, 99.8% branches | r13 |
| Mutants caught at the top, main bench alone (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | `runs/verif_mutants.rst` |
| Mutants caught at the partition (all / control) | 26 of 30 / 14 of 20 | 27 of 30 / 15 of 20 | r13 |
| Partition cells at synthesis, `WARPS` = 12 | planned 24,000, at most 72,000 | 43,043 | r13 |
| Spine cells at synthesis | planned 14,000 | 14,033 | isu_top r01 |
| Partition outline | about 1.5:1, 53% at synthesis | 159.894 x 106.92 um die, 1.50:1, 52.98% | `runs/targets.rst` |
| Partition setup / hold, extracted, both modes, SS, TT, FF | 0 ps | +32.6 ps / +7.6 ps | r13 |
| Partition DRC, LVS, router markers, electrical | clean | pass | r13 |
| Partition IR drop | 0.5% | 0.32% VDD, 0.30% VSS | r13 |
| Partition power, workload, TT (estimate) | | 48.4 mW | r13 |
| Partition clock latency from its pin / skew, SS | 280 ps budget | 211.1 ps mean / 25.7 ps | r10 |
| Top setup / hold, sign-off, func, SS, TT, FF | 0 ps | +63.9 ps / +9.3 ps | isu_top r07 |
| Top setup / hold, sign-off, shift | 0 ps | +86.0 ps / +2.0 ps | isu_top r07 |
| Top global route overflow / router markers | 0 / 0 | 0 / 0 | isu_top r05 |
| Top DRC, LVS | clean | pass (185 of 924 windows, as sign-off draws them) | isu_top r07 |
| Top IR drop, fed at 182 bumps on M9 | 1.5% | 1.05% VDD, 1.32% VSS | isu_top r06, r07 (worst rail) |
| IR drop of both levels together | 2% | 1.37% VDD, 1.62% VSS | `runs/targets.rst` |
| Channel between partitions of a row | at most 10 um | 0.378 um | `runs/targets.rst` |
| Spine height | about 60 um | 61.56 um | isu_top r02 |
| Flat setup / hold, extracted, both levels, func / shift, SS and FF | 0 ps | +32.6 / +11.6 ps, +84.1 / +11.6 ps | f07 |
| Insertion delay from `clk` / flat skew, SS | 595 ps (714 behind the divider) / 100 ps | 501.1 ps (520.4 ps behind it) / 58.1 ps | f07 |
| `scan_en` edges at the shift clock, flat, setup / hold, SS and FF | 0 ps | +4,944 / +33.2 ps | f08 |
| SLVT share | at most 25% per level | 9.0% partition, 11.4% spine | `runs/targets.rst` |
| Hold buffers | under 10% of cell area per level | 2.5% partition, 8.3% spine | `runs/targets.rst` |
| Scan chains flushed, routed netlists after the ECO | every bit at `scan_out` | 8 of 8 chains, 3,852 and 3,856 flops | `runs/scan_shift.rst` |
| Four-state run: control outputs known after reset | no X | passed | `make fourstate` |

## Building

The tools are those of the machine: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and
Python 3. Build outputs go to `build/`, which can be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make test` | The test command, which CI runs: model tests and the model compare with its planted fault; lock, design, bench, coverage and mutants; the four-state run and its spoiled cases; the partition through placement with its floorplan and flow-gate checks; the early sign-off of both levels |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make model` | The reference model's own tests |
| `make model-compare`, `make model-compare-bad` | The model against the RTL, cycle by cycle at the ports of `isu_top`, and a planted model fault that must be caught |
| `make signoff` | Both levels from the RTL to GDS, the whole sign-off of each, flat timing, the target checks with their planted faults and the scan flush (about three hours on eight threads, outside CI) |
| `make subcore-place` ... `subcore-final`, `subcore-views`, `subcore-signoff` | The partition by stage, its hand-off views (one corner a session) and its whole sign-off |
| `make top-place` ... `top-final`, `top-eco`, `top-signoff` | The top by stage, with the partition's views |
| `make flat-sta`, `make target-checks`, `make target-checks-bad` | Flat timing across both levels, the targets that `signoff` does not measure, and their planted faults |
| `make scan-enable-sta`, `make scan-enable-sta-bad` | Flat timing of `scan_en` edges at the shift clock, and the held case that must find no path |
| `make scan-shift`, `make scan-shift-bad` | A flush of every scan chain of the routed netlists, and the broken-chain cases that must fail |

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
| `doc/` | The plan, the interface, the design review and the integration notes |
| `runs/` | The run table, run records, report excerpts and pictures |

## Open items

Every sign-off check that fails stands in `signoff/pending` with its figure.
Beyond that list, these are known and open:

- Shift-mode hold at FF has only +2.0 ps of margin in the top's sign-off
  (isu_top r07), and +11.6 ps in flat timing (f07).
- The sign-off's drc ran on 185 of the top's 924 windows, as it draws them.
  Other draws were not run.
- Both sign-off modes hold `scan_en`. Its edges are timed only by our own
  flat run at the shift clock (f08, `make scan-enable-sta`: setup +4,944 ps,
  hold +33.2 ps at FF). Its buffer trees take about 930 ps at SS, so
  `scan_en` cannot switch within a functional cycle, and there is no at-speed
  capture mode.
- Two 0.2 um M8 pieces 40 nm apart in each port strip break M8.S.6 and
  M8.S.8, rules that the sign-off does not judge (isu_top r05). They are the
  only feed of the strip's rows, whose port buffers lose their supply without
  them (isu_top r07), so a fix needs a change of the grid or the rows.
- The RTL was frozen at `7e32109`. One change followed, to assertions only
  (`e119215` and `dff8973`): the partition's checks wait for a first reset, because the
  top's gate-level runs from random starts failed before the registered reset
  arrived. Synthesis removes the arming flop with the assertions.
- The Statement of Work puts the spine scan segment at the start of each top
  chain. It is at the end, behind `u_subcore3`, because the equivalence check
  compares every input of a hardened block and cannot be told that the
  partition's `scan_in` pins are inserted (Plainview-ISU plan, Scan).
- The locked limits give the memories' power as `power.macro_mw`, which
  `signoff` adds to their own Liberty power. The partition's drop is therefore
  computed with 30.4 mW of memory power against the 10.0 mW that the
  Statement of Work gives, and passes with it.
- The workload meets its goal of 950 with no margin. The two select slots that
  each held variable-latency operation still costs follow from the queue's
  drain rule (design review S1).
- Survivors: one top mutant (15) is caught only by the second bench, and one
  (101, `next_line_held`) has no input that reaches it. At the partition,
  mutants 14, 31, 105, 110 and 111 survive (`runs/verif_mutants.rst`).
- One warp alone issues at most four instructions in five cycles, because its
  buffer entries are counted from fetch select until the cycle after select.
- The partition maps to 43,043 cells at `WARPS` = 12 against the plan's
  24,000, mostly enable multiplexers in front of flops (ASAP7 has no enable
  flop).
- The scan flush is two-state and zero-delay, and the project has no capture
  mode. The four-state run leaves out the RTL's concurrent assertions, which
  Icarus cannot read.
- The reference model matches the RTL in every cycle at the ports of `isu_top`
  in three 4,200-cycle scenarios (`make model-compare`,
  `runs/model_compare.rst`). Its spine and fetch front end now follow the
  RTL's register stages, whose delays the contract did not fix before and now
  states, so in those parts the compare checks those delays rather than an
  independent reading. `WARPS` other than 12, AXI4-Lite back-pressure and
  overlapping transfers, and the scan ports are not compared.
