r18, isu_top r12 and f11: the release build in one clean clone
================================================================

We cloned ``7fc1b00`` into an empty folder under the machine's cache and ran
``make signoff`` there once, without a stop, on eight threads (``NUM_CORES``
8), from 01:59 to 07:24 UTC on 2026-12-22. The build folder was empty, no
file was linked in from an earlier build, and the specification's lock stood
beside the clone, so both sign-off runs compared it. The order is that of the
Makefile: the partition from the RTL to its views; the partition's sign-off
beside the top's layout; the top's sign-off beside the flat run, the
``scan_en`` timing and the scan flush; then the target checks and the
hand-off views, each with its planted faults. Beside the build, two further
drc draws of the top ran on three threads each in another clone (seeds 3 and
4, below), so the machine was not idle.

=================================================== ============= =======
Step                                                Clock (UTC)   Minutes
=================================================== ============= =======
Partition, synthesis to views (detailed route 71)   01:59 - 04:25 146
Partition sign-off, ``--release``                   04:25 - 04:46 21
Top, synthesis to the third ECO round (route 45)    04:25 - 06:33 128
Top sign-off, ``--release``                         06:33 - 07:21 48
Flat run, ``scan_en`` timing, scan flush, bad cases 06:33 - 07:08 35
Target checks and hand-off views, with bad cases    07:21 - 07:24 3
=================================================== ============= =======

The whole build took 5 h 24 min, against about 6.5 hours for the same steps
in separate runs (r16, isu_top r10 and r11), with other work on the machine
then.

Databases
---------

Every routed database equals the one signed off before, the partition's r14
(rebuilt by r15 and r16) and the top's isu_top r11 (isu_top r10 with its third
ECO round):

============================================== ================= =================
Result                                         Before            r18, isu_top r12
============================================== ================= =================
Partition ``2_floorplan.odb``                  4c83f8874e7f      4c83f8874e7f
Partition ``3_place.odb``                      c45f6d7da68f      c45f6d7da68f
Partition ``4_cts.odb``                        6f5579ef7a56      6f5579ef7a56
Partition ``5_1_grt.odb``                      f69472ba64cb      f69472ba64cb
Partition ``5_route.odb``                      476d74255512      476d74255512
Partition ``6_final.odb``, after the ECO       ebdb8e20b021      ebdb8e20b021
Partition GDS, record dates zeroed             03966774ddbb      03966774ddbb
Top ``2_floorplan.odb``                        68ad45cad9c2      68ad45cad9c2
Top ``3_place.odb``                            915044a5d7e8      915044a5d7e8
Top ``4_cts.odb``                              cb1f52fceb02      cb1f52fceb02
Top ``5_1_grt.odb``                            see below         2b8417d7f738
Top ``5_route.odb``                            719545ce7309      719545ce7309
Top ``6_final.odb``, functional ECO            3ef1a084b53b      3ef1a084b53b
Top ``6_final.odb``, shift-mode ECO            a014543d24e0      a014543d24e0
Top ``6_final.odb``, port strips' VSS ECO      210ce84b2c89      210ce84b2c89
Top GDS, record dates zeroed                   b5d55441089b      b5d55441089b
============================================== ================= =================

The figures are the first 12 hex digits of each file's SHA-1, and "before" is
the clone of r16 for the partition and that of isu_top r10 and r11 for the
top. The top's global-route database of isu_top r10 has another hash
(``0b98ec0e2d14``), but the DEF written from both, the route guides of every
net and the count of pin access points are the same, the logs differ only in
paths and run times, and the routed database that follows is equal. We did
not find which field differs. The SPEF files differ only in their ``*DATE``
line, and the partition's Liberty views of all three corners are equal.

Verdicts
--------

Partition (``make subcore-signoff``, 21 minutes)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1158 s
          note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_issue_per_kcycle=950 synth_cells=42923 die_area_um2=17096 core_area_um2=16809 cell_area_um2=6383 wire_length_um=3.1681e+05 power_mw=48.413 period_ns=1.111 setup_slack_ns=0.023075 hold_slack_ns=0.009151 timed_endpoints=29468 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS isu_subcore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r17's. The lock check, which r17 could not run in its clone,
passed here. The survivors are 2, 91, 92, 101 and 110, as before.

Top (``make top-signoff``)::

  signoff run signoff/isu_top.toml --release -j 8 --out build/signoff/isu_top
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 92 s
  PASS  ir           2 of 2 items passed, 798 s
  PASS  lvs          7 of 7 items passed, 986 s
  PASS  mutants      2 of 2 items passed, 1239 s
          note: survivor 101 (control): rtl/isu_miss_unit.sv:139: 'state[0] != FREE' stuck at 1, in the logic of u_subcore3.u_fetch.u_miss.next_line_held
  PASS  drc          3 of 3 items passed, 2872 s
          note: the deck ran on 185 of the die's 924 windows; --seed draws others
          note: 173486 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_issue_per_kcycle=950 synth_cells=14033 die_area_um2=90040 core_area_um2=88865 cell_area_um2=2419 wire_length_um=2.3566e+05 power_mw=203.45 period_ns=1.111 setup_slack_ns=0.041725 hold_slack_ns=0.010365 timed_endpoints=15594 exceptions=6 excepted_endpoints=4 max_delays_ns=6.3941
  SIGNOFF PASS isu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal isu_top r11's: setup +41.7 ps, hold +10.4 ps, IR drop 1.05%
VDD and 1.32% VSS, 203.5 mW, die 90,040 um2. The lock check passed here, and
the levels check read r18's report. The drc draw is that of r11 with the same
markers, since the GDS is the same.

Flat timing (f11), ``scan_en`` timing and scan flush::

  flat isu_top func SS: setup 16.3 ps, hold 35.2 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top func FF: setup 136.6 ps, hold 11.8 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift SS: setup 77.2 ps, hold 35.2 ps, 30864 clock sinks, 0 loaded nets without parasitics
  flat isu_top shift FF: setup 134.7 ps, hold 11.8 ps, 30864 clock sinks, 0 loaded nets without parasitics
  PASS  insertion isu_top SS clk: 514.9 ps at u_subcore2/u_fetch.u_miss.data[1][388]$_DFFE_PP_/CLK (limit 595 ps), over 30786 sinks
  PASS  insertion isu_top SS axi_clk: 488.7 ps at u_axi_slave.write_strobe$_DFFE_PP_/CLK (limit 714 ps), over 78 sinks
  PASS  skew isu_top SS: 60.7 ps (limit 100 ps), 422.3 ps at u_block_slots.arrive_count_q[0][19]$_SDFF_PN0_/CLK to 482.9 ps at u_subcore2/u_fetch.u_miss.data[1][388]$_DFFE_PP_/CLK, over 30864 sinks
  PASS  skew isu_top FF: 53.5 ps (limit 100 ps), ...
  PASS  flat setup from scan_en shift SS: +4985.3 ps (limit 0), from build/checks/scan_enable/slow
  PASS  flat hold from scan_en shift FF: +69.6 ps (limit 0), from build/checks/scan_enable/fast
  flat FAIL: no timed path from scan_en                      (scan-enable-sta-bad, as planted)
  SCAN SHIFT PASS: 8 chains, 1830 cycles, 7508 bits checked, no mismatch     (isu_subcore)
  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31344 bits checked, no mismatch    (isu_top)
  SCAN-SHIFT-BAD PASS: chain 5 failed as planted (output follows latency 3855 inverted), the other chains passed
  SCAN-SHIFT-BAD PASS: chain 2 failed as planted (output stuck at 1), the other chains passed

Every figure equals f10's (runs/flat_timing.rst).

Target checks and hand-off::

  PASS  hold buffers isu_subcore: 2.78% of cell area (limit under 10%), 2435 buffers of 177.5 um2 in 6,383.0 um2
  PASS  hold buffers isu_top: 7.50% of cell area (limit under 10%), 2490 buffers of 181.5 um2 in 2,419.0 um2
  PASS  SLVT share isu_subcore: 12.65% of 46117 cells (limit 25%)
  PASS  SLVT share isu_top: 11.54% of 17944 cells (limit 25%)
  PASS  feed points VDD: 156 of 156 partition M6 pins joined to M7 (limit: all)
  PASS  feed points VSS: 160 of 160 partition M6 pins joined to M7 (limit: all)
  PASS  ir total VDD: 1.370% = 0.315% partition + 1.055% top (limit 2.0%)
  PASS  ir total VSS: 1.624% = 0.300% partition + 1.324% top (limit 2.0%)
  target-checks-bad: every check failed on its planted fault
  PASS  gds merge: 4 copies of isu_subcore in build/isu_top/final.gds, 527157 shapes on 11 layers and 701503 instances, as in build/isu_subcore/final.gds
  PASS  handoff lef ports: 1122 signal pins with the directions of the 1122 port bits of build/handoff.new/isu_top/isu_top.v
  PASS  handoff lef size: SIZE 321.894 BY 279.720 um equals the die of build/isu_top/final.odb
  PASS  handoff liberty isu_top_slow.lib: 43 ports (23 buses) with the directions and bus ranges of build/handoff.new/isu_top/isu_top.v
  PASS  handoff liberty isu_top_typical.lib: 43 ports (23 buses) ...
  PASS  handoff liberty isu_top_fast.lib: 43 ports (23 buses) ...
  handoff-check-bad: the check failed on every planted fault

The target checks (every line passed; the excerpt leaves out the outline,
channel, flat and feed-share lines) equal those of isu_top r11. The hand-off
set is 294 MB in 37 files with its manifest, whose first line names commit
``7fc1b00``; the manifest's own SHA-256 is ``a6e117391d2e...``. Against the set
of isu_top r11 (manifest ``df495c7``), only the GDS and SPEF files (record
dates and ``*DATE`` lines) and the clock budget, which was derived again after
``df495c7``, have other hashes.

Further drc draws of the top
----------------------------

The release GDS equals that of isu_top r11 with record dates zeroed, so drc
draws of r11's GDS stand for it. Beside the build we ran the sign-off's drc
on it with seeds 3 and 4 (``signoff run signoff/isu_top.toml --only drc
--seed N -j 3``, each with its own ``--out``). Both passed with no judged
marker, in 96 and 97 minutes:

==== ======= =========== ============= ============================================
Seed Windows New windows Strip windows Markers of rules that stock blocks break
==== ======= =========== ============= ============================================
own  185     185         16            173,486 (18 rules), no M8.S marker
2    185     74          20            167,279 (17 rules), no M8.S marker
3    185     57          12            175,202 (17 rules), no M8.S marker
4    185     56          18            172,789 (17 rules), no M8.S marker
==== ======= =========== ============= ============================================

Together the four draws cover 372 of the 924 windows and 41 of the 66 windows
on the port strips. As before, we read each window off the extent of its
clipped M2 and M3 shapes on the grid of 33 by 28 windows (our own reading of
the sign-off's window files, in which one window of each of seeds 2, 3 and 4
fell in a grid cell that the same draw had already counted).

Not run or not checked here
---------------------------

* The build ran once, at eight threads only.
* drc ran on 36 of the partition's 176 windows in this build (98 in five
  draws, r16) and on 372 of the top's 924 windows in four draws.
* The clone's results were compared by hash and by the figures of its logs,
  not by a second sign-off of the main build folder.
