r22, isu_top r14 and f13: the build of the queue-leave change
==============================================================

The RTL of ``84d950f`` lets the head of the variable-latency queue leave
beside a fixed-latency operation in control (``runs/r20_queue_leave_build.rst``).
r22 built both levels from it in one clean clone under the machine's cache,
with an empty build folder, on eight threads (``NUM_CORES`` 8), on 2026-12-23,
and judged them with the release bars and the specification's lock compared.
The build ran as ``make signoff`` until its first partition sign-off failed,
and then in steps.
The two commits named below differ in the partition's repair round only
(``f07e34e``, below). Between ``84d950f`` and ``7508d13`` the commits change
the bench, the flow's margins (``d080a4b``), the repair round, documents and
the pending list.

=========================================================== ============= ======= ========
Step                                                        Clock (UTC)   Minutes Commit
=========================================================== ============= ======= ========
Partition, synthesis to views (detailed route 38)           18:19 - 19:22 63      ``7508d13``
Top, synthesis to the third ECO round (isu_top r14)         19:22 - 20:31 69      ``7508d13``
Partition sign-off, ``--release``: FAIL (opens)             19:22 - 19:47 25      ``7508d13``
Partition repair round, report and views again              20:31 - 20:38 7       ``f07e34e``
Partition sign-off, ``--release``: PASS                     20:40 - 20:53 13      ``f07e34e``
Top's port-strip round and GDS again, on the new partition  20:40 - 20:53 13      ``f07e34e``
Top sign-off, ``--release``: PASS (isu_top r14)             20:53 - 21:19 26      ``f07e34e``
Flat run, ``scan_en`` timing, scan flush, bad cases (f13)   20:53 - 21:12 19      ``f07e34e``
Target checks and hand-off views, with bad cases            21:19 - 21:24 5       ``f07e34e``
Top laid out again, second clone (isu_top r15): stopped     21:00 - 21:57 57      ``f07e34e``
=========================================================== ============= ======= ========

An earlier build of the same layout inputs, r21, was made in steps in another
clone before ``7508d13`` and reached the same partition figures (placement
-2.0 ps, global route +31.8 ps, routed -3.0 ps, +10.4 ps after its repair
round); it was not judged whole, and its databases were lost with the
machine's cache, so they were not compared.

Partition
---------

======================= ============= =============== ==================
Stage (flow's timing)   r19           r20             r22
======================= ============= =============== ==================
Synthesis cells         42,929        42,835          42,835
Placement, worst setup  +73.4 ps      -6.5 ps         -2.0 ps
Global route            +31.4 ps      +13.4 ps        +31.8 ps
Detailed route          0 markers     0 markers       0 markers
Routed, worst setup     -4.9 ps       -9.5 ps         -3.0 ps (2 endpoints)
Routed, worst hold      +11.8 ps      +8.5 ps         +10.6 ps
After the repair round  +12.0 ps      +11.2 ps,       +10.4 ps, no net
                                      not rerouted    rerouted
======================= ============= =============== ==================

The margins of ``d080a4b`` (30 ps of setup and 10% of slew before routing)
took the routed miss from 9.5 ps to 3.0 ps and left no slew miss. The worst
paths are the L0 read into ``u_fetch.buf_write_instr``, as in r19 and r20.

The repair round (``make subcore-eco``) swaps threshold voltages only
(``306e29e``). It made 3 swaps (``_51083_`` to ``OA211x2_ASAP7_75t_SL``,
``_51271_`` to ``OR3x1_ASAP7_75t_SL``, ``place4710`` to
``BUFx3_ASAP7_75t_SL``) and changed no net, so it skipped the router
(``03dc7c7``). The first sign-off of its database failed::

  FAIL  lvs          6 of 7 items passed, 158 s
          fail opens: 10 of 46333 nets open: net4370 (_49393_/A2 on M1 at 75.160 36.562 um does not reach _49361_/A2), ...
  FAIL  routing      5 of 6 items passed, 696 s
          fail opens: 10 of 46331 signal nets open: ...
  SIGNOFF FAIL isu_subcore (not signed off): 26 passed; failed: routing, lvs, parasitics; ...

The 10 nets are those on the three swapped cells, and their wires were gone:
a probe of each stage of the round found them present after
``global_route -start_incremental`` and ``repair_design``, and absent after
``repair_timing``. The swaps, made while the global router tracks the
database, remove those wires, although no pin moves. Without
``global_route -start_incremental``, ``repair_timing`` crashed (signal 11).
An odb ``swapMaster`` on the routed database alone keeps every wire.
``f07e34e`` therefore lists a round's swaps when it changed no net, and
``flow/common/eco_swaps.tcl`` makes them on the source database in a session
of its own, checks that each is a threshold-voltage swap and that the number
of wired nets stays (46,325), and writes the round's database. On swap lists
with another cell size and with an unparsed line it stopped with FLW-0997 and
FLW-0995.

The partition's databases (SHA-1, first 12 digits):

============================================== =================
Result                                         r22
============================================== =================
``2_floorplan.odb``                            7ae3112b826a
``3_place.odb``                                ce5532950435
``4_cts.odb``                                  3f79b40df111
``5_1_grt.odb``                                ccb9ffd1cc48
``5_route.odb``                                d70d71ca2688
``6_final.odb``, before the repair round       a49396571d9c
``6_final.odb``, after it                      709fec4bf755
GDS                                            24a166c8f25e
============================================== =================

Partition sign-off (``make subcore-signoff``), second run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 102 s
  PASS  lvs          7 of 7 items passed, 175 s
  PASS  routing      6 of 6 items passed, 528 s
  PASS  ir           2 of 2 items passed, 603 s
  PASS  gatesim      24 of 24 items passed, 672 s
  PASS  drc          3 of 3 items passed, 675 s
          note: the deck ran on 36 of the die's 176 windows; --seed draws others
          note: 23182 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 769 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_issue_per_kcycle=962 synth_cells=42829 die_area_um2=17096 core_area_um2=16809 cell_area_um2=6413.3 wire_length_um=3.1969e+05 power_mw=48.43 period_ns=1.111 setup_slack_ns=0.01038 hold_slack_ns=0.005498 timed_endpoints=29472 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS isu_subcore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack: func setup +10.4 ps (SS, ``u_fetch.u_l0_cache.probe_check`` to
``u_fetch.buf_write_instr[11]``), func hold +10.6 ps (FF, the miss unit's fill
data into the L0 data memory), shift hold +5.5 ps (FF, ``fill_data[71]`` to
its input register). IR drop 0.31% VDD and 0.30% VSS, 48.4 mW in the workload
at TT. Mutants 29 of 30 and 17 of 20 by the main bench (survivors 2, 92, 101
and 110; 2 proved equivalent). Against r19 the setup slack fell from +23.1 ps
and the hold slack from +9.2 ps.

Top
---

The top was laid out at ``7508d13`` on the partition's views from the round's
first database, with the ten nets unwired. The views written again from the
second database differ from them by at most 1.07 ps (SS), 0.76 ps (TT) and
0.51 ps (FF) in any arc figure, and the abstract is the same. The top's
sign-off, the flat run and the hand-off read the second set. The port-strip
round and the GDS were made again on the new partition GDS.

The top's databases (SHA-1, first 12 digits):

============================================== =================
Result                                         isu_top r14
============================================== =================
``2_floorplan.odb``                            55637baaadee
``3_place.odb``                                4c5a0bc68b1d
``4_cts.odb``                                  d524594d77f4
``5_1_grt.odb``                                21c5b5848b89
``5_route.odb``                                756313ea0768
``6_final.odb``, functional ECO                5d27130b3418
``6_final.odb``, shift-mode ECO                2abae75a38a9
``6_final.odb``, port strips' VSS ECO          293c502bd2a5
GDS                                            b0979b86ad39
============================================== =================

The flow's synthesis gives 13,817 cells, as in isu_top r13 (the spine did not
change). The clock-tree stage put 8 delay buffers on the ``clk`` root (mean
467.1 ps against the partition flops' 468.5 ps at SS) and 10 on the
``axi_clk`` root. Global routing left no overflow, and detailed routing ended
with no marker. The functional round routed 72 nets again, the shift-mode
round 6, and the strip round carried 60 M7 pieces and added 30 V7 arrays.
Neither timing round swapped a cell.

Top sign-off (``make top-signoff``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 70 s
  PASS  gatesim      24 of 24 items passed, 328 s
  PASS  routing      6 of 6 items passed, 381 s
  PASS  ir           2 of 2 items passed, 443 s
  PASS  lvs          7 of 7 items passed, 504 s
  PASS  mutants      2 of 2 items passed, 1302 s
          note: survivor 101 (control): rtl/isu_miss_unit.sv:139: 'state[0] != FREE' stuck at 1, in the logic of u_subcore3.u_fetch.u_miss.next_line_held
  PASS  drc          3 of 3 items passed
          note: the deck ran on 185 of the die's 924 windows; --seed draws others
          note: 175336 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_issue_per_kcycle=962 synth_cells=13813 die_area_um2=90040 core_area_um2=88865 cell_area_um2=2411.8 wire_length_um=2.3858e+05 power_mw=203.54 period_ns=1.111 setup_slack_ns=0.026738 hold_slack_ns=0.010922 timed_endpoints=15594 exceptions=6 excepted_endpoints=4 max_delays_ns=6.4036
  SIGNOFF PASS isu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst slack: func setup +26.7 ps (SS, ``rst_n`` to
``u_status_regs.count_q[7][23]``), func hold +11.3 ps (FF, ``launch_data[56]``
to its west register), shift setup +102.0 ps (SS), shift hold +10.9 ps (FF,
``s_axi_araddr[9]``). IR drop 1.05% VDD and 1.32% VSS, 203.5 mW in the
workload at TT. Against isu_top r13 the func setup fell from +43.4 ps, on the
reset input, which the spine change did not touch.

Flat timing (f13), ``scan_en`` timing and scan flush::

  flat isu_top func SS: setup 10.4 ps, hold 15.2 ps, 30868 clock sinks, 0 loaded nets without parasitics
  flat isu_top func FF: setup 147.3 ps, hold 9.5 ps, 30868 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift SS: setup 101.3 ps, hold 15.2 ps, 30868 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift FF: setup 145.8 ps, hold 9.5 ps, 30868 clock sinks, 0 loaded nets without parasitics
  PASS  insertion isu_top SS clk: 497.3 ps at u_fill_router.fill_data_west[47]$_DFF_P_/CLK (limit 595 ps), over 30790 sinks
  PASS  insertion isu_top SS axi_clk: 482.0 ps at u_axi_slave.s_axi_rdata[22]$_SDFFE_PN0P_/CLK (limit 714 ps), over 78 sinks
  PASS  skew isu_top SS: 40.0 ps (limit 100 ps), 426.6 ps at u_subcore1/u_counters.value[1][11]$_SDFF_PP0_/CLK to 466.6 ps at u_fill_router.fill_data_west[47]$_DFF_P_/CLK, over 30868 sinks
  PASS  skew isu_top FF: 28.5 ps (limit 100 ps), ...
  PASS  flat setup from scan_en shift SS: +5024.6 ps (limit 0), from build/checks/scan_enable/slow
  PASS  flat hold from scan_en shift FF: +20.2 ps (limit 0), from build/checks/scan_enable/fast
  SCAN SHIFT PASS: 8 chains, 1830 cycles, 7509 bits checked, no mismatch     (isu_subcore)
  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31348 bits checked, no mismatch    (isu_top)
  SCAN-SHIFT-BAD PASS: chain 5 failed as planted (output follows latency 3851 inverted), the other chains passed
  SCAN-SHIFT-BAD PASS: chain 2 failed as planted (output stuck at 1), the other chains passed

The held ``scan_en`` case found no timed path, as it must. The partition now
has 6,997 scan flops, in chains of 874 and 875 flops (874 on chains 0, 2 and
5), so the top's chains hold 3,852 and 3,856 flops. Against f12: func setup
+10.4 ps for +23.0 (the partition's own L0 path), func hold +9.5 ps for
+11.8 at FF, skew 40.0 ps for 36.9 at SS. The partition clock pins now lie at
246.1 to 250.3 ps at SS, about 10 ps earlier than in f12, and under their
window of 255 to 275 ps in the clock budget.

Target checks and hand-off::

  PASS  hold buffers isu_subcore: 2.65% of cell area (limit under 10%), 2332 buffers of 170.0 um2 in 6,413.3 um2
  PASS  hold buffers isu_top: 7.83% of cell area (limit under 10%), 2590 buffers of 188.8 um2 in 2,411.8 um2
  PASS  SLVT share isu_subcore: 10.69% of 46055 cells (limit 25%)
  PASS  SLVT share isu_top: 7.58% of 17912 cells (limit 25%)
  PASS  feed points VDD: 156 of 156 partition M6 pins joined to M7 (limit: all)
  PASS  feed points VSS: 160 of 160 partition M6 pins joined to M7 (limit: all)
  PASS  ir total VDD: 1.369% = 0.315% partition + 1.055% top (limit 2.0%)
  PASS  ir total VSS: 1.623% = 0.299% partition + 1.324% top (limit 2.0%)
  target-checks-bad: every check failed on its planted fault
  PASS  gds merge: 4 copies of isu_subcore in build/isu_top/final.gds, 530275 shapes on 11 layers and 704700 instances, as in build/isu_subcore/final.gds
  PASS  handoff lef ports: 1122 signal pins with the directions of the 1122 port bits of build/handoff.new/isu_top/isu_top.v
  PASS  handoff lef size: SIZE 321.894 BY 279.720 um equals the die of build/isu_top/final.odb
  handoff-check-bad: the check failed on every planted fault

The hand-off set is 296 MB in 37 files. Its ``MANIFEST`` names ``f07e34e``
for the build and for the partition views, and has the SHA-256
``d5318210fdbc232575cb2a3d0d2483cbda75af7cb3bf6bac56006b745124fd3d``.

isu_top r15: the top again at ``f07e34e``
-----------------------------------------

To see whether ``make signoff`` of ``f07e34e`` repeats isu_top r14, the top
was laid out again in a second clone with the same partition databases and
the final views, on eight threads. Its floorplan equals r14's, but its
placement differs (``3_place.odb`` f942a772bc19), since timing-driven
placement reads the views. It routed with no marker, and its functional ECO
round (flow timing +42.3 ps setup, hold +2.9 ps mended to +10.2 ps with 2
hold buffers and 1 repair buffer, 82 nets to route again) stopped in the
router::

  [ERROR DRT-1231] Pin u_warp_launch.start_pc\[30\]$_DFFE_PP_/SI does not have access point
  Error: eco.tcl, 165 DRT-1231

This is the error that stopped the partition's reroute in r20, on a scan-in
pin that none of the rerouted nets touches. ``make signoff`` of ``f07e34e``
therefore does not finish. Its partition sign-off, run again in that clone on
the same files, passed with the same figures.

We then let the round catch the router's error, remove every signal wire
(18,961 nets) and route the top again from its global routes (``de24bc4``).
The router's passes went from 5,501 to 48 markers in four passes, reached 31
by the 17th and held there to its 64th and last::

  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0198] Complete detail routing.

The 31 markers (22 metal spacing, 5 cut spacing, 3 shorts, 1 end-of-line
keep-out) each lie between VDD and a signal or clock net, among them
``clk_spine``, ``clknet_0_axi_clk`` and ``part_fill_data[210]``, so the
supply shapes that the main route had passed were now in the way. A round
that ends with markers is worse than one that stops, so ``0f364c5`` takes
the change out again, and isu_top r15 was not judged.

Not run or not checked here
---------------------------

* ``make signoff`` of one commit in one piece did not finish (isu_top r15),
  and the release build ran in steps across ``7508d13`` and ``f07e34e``. The
  cause of DRT-1231 in the ECO reroutes was not found, and rerouting only the
  stopped pin's net, as a fix to try next, was not tried.
* drc on other windows of the new GDS files: 36 of the partition's 176 and
  185 of the top's 924 windows were drawn.
* The top's layout rests on views that differ from the final ones by up to
  1.07 ps; the top's sign-off and the flat run read the final views and the
  final netlists.
* The build ran once, at eight threads only.
