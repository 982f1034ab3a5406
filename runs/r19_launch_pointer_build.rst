r19, isu_top r13 and f12: the build of the start-pointer change
===============================================================

The warp launch's start pointer now moves on past the last partition that a
round granted (``170eb79``). The change is in the spine only. We built both
levels once, in steps, in one clean clone under the machine's cache, on eight
threads (``NUM_CORES`` 8), on 2026-12-22 and 23, and judged them with the
release bars. The machine was new, so the build folder started empty.

========================================================= ============= ======= ========
Step                                                      Clock (UTC)   Minutes Commit
========================================================= ============= ======= ========
Partition, synthesis to views (detailed route 38)         22:41 - 00:00 79      ``bfb7a89``
Top synthesis                                             22:49         1       ``170eb79``
Top, floorplan to the third ECO round (detailed route 17) 00:01 - 01:01 60      ``d936d13``
Partition sign-off, first run: FAIL (gatesim)             00:01 - 00:29 28      ``d936d13``
Partition sign-off, ``--release``: PASS                   02:08 - 02:20 12      ``8e2adba``
Flat run, ``scan_en`` timing, scan flush, bad cases       02:08 - 02:26 18      ``8e2adba``
Top sign-off, ``--release``: PASS                         02:20 - 02:45 25      ``8e2adba``
Target checks and hand-off views, with bad cases          02:45 - 02:47 2       ``8e2adba``
========================================================= ============= ======= ========

The partition's inputs are the same at all four commits: its synthesis of
``170eb79`` equals that of ``bfb7a89`` but for source paths (42,929 cells in
the flow's report), since Yosys keeps only the modules below ``isu_subcore``.
The commits after ``170eb79`` change documents, the README and the bench, and
the layout reads none of them. A ``make signoff`` of ``8e2adba`` in one piece
was not run. The hand-off views were written twice: the first ``MANIFEST``
noted uncommitted changes, which were the layout pictures that ``make
top-picture`` had just written into the clone; with those restored, ``make
handoff handoff-check-bad`` passed again and its ``MANIFEST`` names
``8e2adba``.

Partition
---------

Every partition database equals that of r14 to r18 by SHA-1:

============================================== =================
Result                                         r14 to r19
============================================== =================
``2_floorplan.odb``                            4c83f8874e7f
``3_place.odb``                                c45f6d7da68f
``4_cts.odb``                                  6f5579ef7a56
``5_1_grt.odb``                                f69472ba64cb
``5_route.odb``                                476d74255512
``6_final.odb``, after the ECO                 ebdb8e20b021
============================================== =================

The GDS was not compared with r16's, whose five drc draws cover 98 of the
176 windows.

The first sign-off of the partition failed, and had no lock beside the clone
(lock not applicable)::

  FAIL  gatesim      22 of 24 items passed, 576 s
          fail synth/test=exit_reuse: fails from seed1, seed3, ones: BENCH FAIL cycle 7157: store role 1: only 4 of 20 stores stayed queued 10 cycles past their exit
          fail final/test=exit_reuse: fails from seed1, seed3, ones: (the same)
  SIGNOFF FAIL isu_subcore (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The failing item is the bench's own guard that its store-role case really
holds stores in the queue past their exit, not a check of the design's
outputs. The RTL bench gave 13 of 20 from a zero start and 4 of 20 from
Verilator's random starts (seeds 1 and 3 and all ones); the RTL before the
pointer change gave 15 and 12. With one stream warp per partition, the
single-warp store blocks of role 1 locked to one phase of the stream, and in
the phase that those start states chose each store left the queue 9 cycles
after its exit. A start state of the design thus sets which phase the bench
sees; we did not find which register does it. ``8e2adba`` runs the store roles
under light execution busy, so that the phases vary; the check and its bar of
8 are unchanged. Role 1 then gave 12 of 20 from a zero start and 9 to 11 of 20
from the four starts of gatesim, on both netlists. The margin over the bar is
one store.

The second run, with the lock beside the clone (``make subcore-signoff``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 570 s
  PASS  drc          3 of 3 items passed, 637 s
          note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 648 s
  PASS  mutants      2 of 2 items passed, 724 s
  figures: bench_issue_per_kcycle=950 synth_cells=42923 die_area_um2=17096 core_area_um2=16809 cell_area_um2=6383 wire_length_um=3.1681e+05 power_mw=48.413 period_ns=1.111 setup_slack_ns=0.023075 hold_slack_ns=0.009151 timed_endpoints=29468 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS isu_subcore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r18's. The survivors are 2, 91, 92, 101 and 110, as before.

Top
---

The top's netlist is new, so every top database differs from isu_top r12's:

============================================== =================
Result                                         isu_top r13
============================================== =================
``2_floorplan.odb``                            e4c69c37a35b
``3_place.odb``                                4e566dd7e97b
``4_cts.odb``                                  f5090c973c0f
``5_1_grt.odb``                                b28d6a2d8d67
``5_route.odb``                                f5292c95d90e
``6_final.odb``, functional ECO                fd617daadaef
``6_final.odb``, shift-mode ECO                0e89bafecf55
``6_final.odb``, port strips' VSS ECO          28f77dc56f34
GDS                                            3b202eb89de7
============================================== =================

The flow's synthesis gives 13,817 cells (sign-off's count 13,813, against
14,033 before). The clock-tree stage put 8 delay buffers on the ``clk`` root
(mean 469.6 ps against the partition flops' 469.3 ps at SS) and 9 on the
``axi_clk`` root. Global routing left no overflow; detailed routing ended
with no marker. The three ECO rounds ran as in the Makefile: the functional
round routed 79 nets again, the shift-mode round 4, and the strip round
carried 60 M7 pieces and added 30 V7 arrays.

Top sign-off (``make top-signoff``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  slack        30 of 30 items passed, 43 s
  PASS  gatesim      24 of 24 items passed, 336 s
  PASS  lvs          7 of 7 items passed, 449 s
  PASS  ir           2 of 2 items passed, 458 s
  PASS  mutants      2 of 2 items passed, 972 s
          note: survivor 101 (control): rtl/isu_miss_unit.sv:139: 'state[0] != FREE' stuck at 1, in the logic of u_subcore3.u_fetch.u_miss.next_line_held
  PASS  drc          3 of 3 items passed, 1477 s
          note: the deck ran on 185 of the die's 924 windows; --seed draws others
          note: 173592 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_issue_per_kcycle=950 synth_cells=13813 die_area_um2=90040 core_area_um2=88865 cell_area_um2=2411.5 wire_length_um=2.3702e+05 power_mw=203.53 period_ns=1.111 setup_slack_ns=0.04338 hold_slack_ns=0.010847 timed_endpoints=15594 exceptions=6 excepted_endpoints=4 max_delays_ns=6.4186
  SIGNOFF PASS isu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst slack: func setup +43.4 ps (SS, ``rst_n`` to a release-event port
register), func hold +11.2 ps (FF, ``launch_data[52]``), shift setup +98.8 ps
(SS), shift hold +10.8 ps (FF, ``s_axi_araddr[10]``). IR drop 1.05% VDD and
1.32% VSS. The drc markers lie in no judged rule, and none is an M8 spacing
marker. The structure check passed with the unread-input waiver that names
``s_axi_wdata`` bits 6 to 31 one by one.

Flat timing (f12), ``scan_en`` timing and scan flush::

  flat isu_top func SS: setup 23.0 ps, hold 18.2 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top func FF: setup 146.3 ps, hold 11.8 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift SS: setup 98.1 ps, hold 18.2 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift FF: setup 144.8 ps, hold 11.8 ps, 30864 clock sinks, 0 loaded nets without parasitics
  PASS  insertion isu_top SS clk: 509.5 ps at u_fill_router.fill_data_west[206]$_DFF_P_/CLK (limit 595 ps), over 30786 sinks
  PASS  insertion isu_top SS axi_clk: 491.5 ps at u_axi_slave.write_address[3]$_DFFE_PP_/CLK (limit 714 ps), over 78 sinks
  PASS  skew isu_top SS: 36.9 ps (limit 100 ps), 441.3 ps at u_subcore1/u_counters.value[2][78]$_SDFF_PP0_/CLK to 478.2 ps at u_fill_router.fill_data_west[206]$_DFF_P_/CLK, over 30864 sinks
  PASS  skew isu_top FF: 30.4 ps (limit 100 ps), ...
  PASS  flat setup from scan_en shift SS: +5085.4 ps (limit 0), from build/checks/scan_enable/slow
  PASS  flat hold from scan_en shift FF: +18.0 ps (limit 0), from build/checks/scan_enable/fast
  flat FAIL: no timed path from scan_en                      (scan-enable-sta-bad, as planted)
  SCAN SHIFT PASS: 8 chains, 1830 cycles, 7508 bits checked, no mismatch     (isu_subcore)
  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31344 bits checked, no mismatch    (isu_top)
  SCAN-SHIFT-BAD PASS: chain 5 failed as planted (output follows latency 3855 inverted), the other chains passed
  SCAN-SHIFT-BAD PASS: chain 2 failed as planted (output stuck at 1), the other chains passed

Against f11: func setup +23.0 ps for +16.3, skew 36.9 ps for 60.7 at SS,
``scan_en`` hold +18.0 ps for +69.6 at FF. The spine registers now lie at 449.6
to 478.2 ps at SS (mean 460.2), about 10 ps under the clock-tree stage's
estimate instead of 20, so the latest ``clk`` sink is now a west fill register
and their late end lies 18 ps above the clock budget's spine window of 420 to
460 ps (a split of the plan, not a target). The east and west partition pins
lie 3.3 ps apart (8.7 in f10).

Target checks and hand-off::

  PASS  hold buffers isu_subcore: 2.78% of cell area (limit under 10%), 2435 buffers of 177.5 um2 in 6,383.0 um2
  PASS  hold buffers isu_top: 7.80% of cell area (limit under 10%), 2576 buffers of 188.0 um2 in 2,411.5 um2
  PASS  SLVT share isu_subcore: 12.65% of 46117 cells (limit 25%)
  PASS  SLVT share isu_top: 7.46% of 17906 cells (limit 25%)
  PASS  feed points VDD: 156 of 156 partition M6 pins joined to M7 (limit: all)
  PASS  feed points VSS: 160 of 160 partition M6 pins joined to M7 (limit: all)
  PASS  ir total VDD: 1.370% = 0.315% partition + 1.055% top (limit 2.0%)
  PASS  ir total VSS: 1.624% = 0.300% partition + 1.324% top (limit 2.0%)
  target-checks-bad: every check failed on its planted fault
  PASS  handoff lef ports: 1122 signal pins with the directions of the 1122 port bits of build/handoff.new/isu_top/isu_top.v
  PASS  handoff lef size: SIZE 321.894 BY 279.720 um equals the die of build/isu_top/final.odb
  PASS  handoff liberty isu_top_slow.lib: 43 ports (23 buses) ... (typical and fast alike)
  handoff-check-bad: the check failed on every planted fault

The hand-off set is 294 MB in 37 files; its ``MANIFEST`` names ``8e2adba``
and the partition views' commit ``170eb79``, and has the SHA-256
``13065a8038ade69bba2940327d7894b3cf5be0ad1e4010e83d5efec5da42e265``.

The pictures ``isu_top_floorplan.png``, ``isu_top_placed.png`` and
``isu_top_final.png`` (``make top-picture``) now show isu_top r13.

Not run or not checked here
---------------------------

* ``make signoff`` of one commit in one piece; the build ran in steps across
  the commits above.
* drc on other windows of the new top GDS: 185 of 924 windows were drawn, and
  the draws of seeds 2 to 4 were made on the earlier GDS only.
* The start state that fixes the store-role phase was not found.
* The build ran once, at eight threads only.
