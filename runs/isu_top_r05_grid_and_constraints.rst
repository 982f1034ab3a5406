isu_top r05: the denser partition grid, the via spacing and the scan constraints
================================================================================

The top was built again from its floorplan on the delivered partition views,
on eight threads, to clear the drc, ir and slack failures of run r04 and the
inconsistencies that the flat runs f04 found::

  make -o build/isu_top/synth.v top-floorplan top-place top-cts top-grt top-route top-final

The spine netlist of r04 was kept (``-o``). Only the partition's RTL had
changed since, and the top synthesizes the partition as a black box. The
changes below touch the grid, the constraints, the scan stitch and the make
targets, none of them the netlist.

Grid
----

Via spacing. The 23,045 V6 markers of r04 lay in the spine's stacked vias from
the M2 rails to the M7 straps (``add_pdn_connect -layers {M2 M7}``), whose V6
arrays were pdngen's defaults with cuts 34 nm apart. That connection now takes
``-cut_pitch {0.34 0.08}`` like the M6 to M7 connections, so every V6 array in
the grid is spread. In the new floorplan database we counted 72,384 V6 cuts
and no two neighbours in a row or column closer than 45 nm (r04's floorplan:
80,160 cuts, 41,160 pairs closer).

Drop. In r04 the worst drop lay in the middle of each partition, and four
times the bumps had taken it only from 2.0% to 1.4%. The grid over the
partitions was therefore made denser instead of the bump array:

* M7 straps over the partitions at 5.4 um instead of 10.8 um, each strap
  crossing all 39 VDD or 40 VSS M6 supply pins of the partition.
* M8 pairs over the partitions at 5.4 um as well. Each pair must centre on a
  VDD and a VSS M6 pin, which lie 2.3 um apart, so the M8 width there is
  1.1 um instead of 1.6 um (41% of the area in M8 instead of 30%).

The spine grid, the M9 pairs and the 182 bumps (16 um pads) are unchanged. A
trial with the new grid drawn on r04's routed database (``--only power,ir``,
204 mW) read 1.05% on VDD and 1.32% on VSS, against 1.61% and 1.74% in r04.

M8 slivers. The two 0.2 um M8 pieces, 40 nm apart, along the core's bottom
edge (and their twins along the top edge) are not the first core stripe
clipped. They stay where they are whatever the M8 offset (1.0 and 2.22 um
were tried), and carry V7 and V8 arrays 0.2 um tall. pdngen puts them into
the 1.08 um port strip between the core edge and each partition row, which
has no other feed from M9. Two M8 wires cannot stand in that strip at
M8.S.8's 1 um spacing, so they were left as they are. They fall in the rules
that stock blocks break too, which the sign-off does not judge.

Constraints
-----------

* The shift constraints now bound ``s_axi_aresetn`` to the divider's
  synchronizer with ``set_max_delay -ignore_clock_latency`` (4.2 ns after the
  mean clock arrival, 4.641 ns on this layout) and no hold check, as the
  functional constraints do. The crossing is asynchronous in every mode. In
  r04 shift mode timed it as a plain input, and it missed hold by 9.2 ps at
  FF.
* The functional constraints hold ``scan_en`` at 0, as the partition's do. The
  flat run f04 had read -400 ps of setup on ``scan_en`` into the partitions,
  whose own views take it as held.
* The flow reads ``constraints/isu_top_flow.sdc``, which sources the
  functional constraints and frees ``scan_en`` again. Placement then buffers
  the scan enable tree, which the tree step needs (``FLW-0977`` stopped the
  first attempt of this run, where the held ``scan_en`` had gone unbuffered),
  and the repairs after the tree still cover the scan enable paths.
* ``make top-floorplan`` copies the flow SDC over the synthesis copy that the
  flow reads, so a change of constraints needs no new synthesis.

Scan nets and make targets
--------------------------

The scan stitch names the nets that it creates ``scan_out_<chain>_q<n>``. With
the inner net renamed (r04's fix), the port buffers' nets are now named after
their ports (``scan_out[0]`` and so on) like every other port, where r04 had
``scan_out[0]1074``.

The top flow takes the partition views from ``build/isu_subcore/views``, which
``make subcore-views`` writes, and no target depends on
``build/isu_top/partition_r08`` any more. A rehearsal on an earlier routed
partition names it on the command line
(``PARTITION_ROUTED=build/isu_top/partition_r08``), and ``make top-views`` then
writes views from it into ``build/isu_top/views``.

Clock tree and routing
----------------------

The tree balanced as in r04::

  [INFO FLW-0976] 0 delay buffers on the partition trunk.
  [INFO FLW-0975] 8 delay buffers on the clk root: mean 462.3 ps against 460.1 ps at SS.
  [INFO FLW-0979] 3 delay buffers ahead of the clock gate, enable slack 25.5 ps.
  [INFO FLW-0975] 10 delay buffers on the axi_clk root: mean 461.5 ps against 460.1 ps at SS.

Functional repair after the tree stopped early with four hold buffers
(``RSZ-0064``), as in r04, and the shift-mode pass inserted 407
buffers at 333 endpoints. Global routing had no overflow (M2 18.3%, M4 19.7%,
M7 0.0% used), and detailed routing converged to no violation in seven passes
(5,417 in the first). The flow's final report, with ``scan_en`` free and
both corners loaded, counted 18,333 spine cells (2,443.7 um2), 2,767 hold
buffers (201.7 um2, 8.3% of the spine cell area) and 2,096 SLVT cells (11.4%).
It also read -69.9 ps of hold from ``scan_en`` to the AXI4-Lite registers'
scan enables, a path that both sign-off modes hold constant.

The whole flow from the floorplan to the GDS took about 39 minutes.

Whole sign-off run
------------------

``signoff run signoff/isu_top.toml -j 8 --out build/signoff/isu_top`` ran on
the routed database before any ECO, drc included, in 37 minutes (the ECO ran
beside it). Its verdict::

  SIGNOFF FAIL isu_top (not signed off): 28 passed; failed: electrical, record;
  not applicable: frozen, antenna, rebuilt, faults

  FAIL  electrical  fail slew/func/SS: 7 pins over; worst place3428/Y 0.3781 ns (at most 0.32), place3570/Y 0.3698 ns (at most 0.32)
  FAIL  record      fail excepted_endpoints: 4, recorded as 2 (within 0.02)
                    fail exceptions: 6, recorded as 3 (within 0.02)
                    fail max_delays_ns: 6.4271, recorded as 1.7975 (within 0.036)
                    fail setup_slack_ns: 0.063954, recorded as 0.033788 (within 0.0222)
                    fail timed_endpoints: 15594, recorded as 18443 (within 369)
  PASS  drc         3 of 3 items passed, 2174 s
                    note: the deck ran on 185 of the die's 924 windows; --seed draws others
                    note: 168773 markers lie in 20 rules that stock blocks break too, and are not judged
  PASS  ir          drop 1.05% on VDD, 1.32% on VSS (at most 1.5)

The four failures of r04 are gone: no V6 marker is left, the drop passes,
shift-mode hold is +2.2 ps at FF, and gatesim passes. Note that the run read
the partition's RTL as it stood in the checkout, with changes not yet
committed. The record check fails because the constraints changed what is
timed and excepted (the held ``scan_en`` takes 2,849 endpoints out of the
functional mode, and the shift exception pair adds three exceptions and
4.64 ns of bound), so the recorded figures must be written again. The two M8
slivers of each port strip are still marked (``M8.S.6`` and ``M8.S.8``, two
each) among the rules that are not judged.

ECO
---

``make top-eco`` was run as its two flow commands, with the copy to
``build/isu_top/final.odb`` and ``final.gds`` made once the sign-off above had
cut its DRC windows::

  [INFO RSZ-0034] Found 80 slew violations.
  [INFO RSZ-0039] Resized 26 instances.
  [INFO RSZ-0038] Inserted 4 buffers in 68 nets.
  [INFO RSZ-0046] Found 50 endpoints with hold violations.
  [INFO FLW-0990] 76 nets to route again.
  [INFO DRT-0199]   Number of violations = 390.
  [INFO DRT-0199]   Number of violations = 0.

The round took 23 minutes with its report and GDS. A sign-off run on the ECO
database without drc (``--only`` every other check, ``--out
build/signoff/isu_top_eco``) then failed only the record::

  SIGNOFF FAIL isu_top (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, faults; not run: drc

Figures
-------

Slack is the sign-off's, in ps, with extracted parasitics and each corner timed
alone. The column after the ECO is from the run without drc. Hold
buffers and SLVT cells are the flow's counts before any ECO.

===================================== ================= ================= =================
Figure                                r04, after ECO    r05, before ECO   r05, after ECO
===================================== ================= ================= =================
Setup, func, SS / TT / FF             +33.8 / +108.4 /  +64.0 / +119.1 /  +63.9 / +119.1 /
                                      +127.5            +138.2            +138.1
Hold, func, SS / TT / FF              +22.7 / +16.9 /   +24.3 / +16.3 /   +24.1 / +16.3 /
                                      +8.4              +9.2              +9.3
Setup, shift, SS / TT / FF            +5,472.8 /        +85.8 / +120.8 /  +86.0 / +120.9 /
                                      +5,589.0 /        +139.1            +139.1
                                      +5,644.6
Hold, shift, SS / TT / FF             -3.6 / -6.4 /     +25.4 / +12.0 /   +25.5 / +11.7 /
                                      -9.2              +2.2              +2.0
Setup TNS, every mode and corner      0                 0                 0
Slew over the limit, SS               0                 7 pins            0
Global route overflow                 0                 0                 0
Judged DRC markers                    23,045 (V6)       0                 not run
Stock-rule markers, not judged        223,159           168,773           not run
Static drop, VDD / VSS                1.61% / 1.74%     1.05% / 1.32%     1.05% / 1.32%
Clock latency, worst mean, SS         497.5             486.6             486.6
Clock skew                            52.8              57.7              58.1
Port skew                             42.0              48.3              48.8
Hold buffers, share of spine area     2,594, 7.8%       2,767, 8.3%       2,767 + ECO
SLVT cells                            2,110, 11.6%      2,096, 11.4%      2,096 + ECO
Spine cell area                       2,432.7 um2       2,443.9 um2       2,445.6 um2
Spine cells                           18,158            18,337            18,351
===================================== ================= ================= =================

The worst shift-mode setup path is now the bounded ``s_axi_aresetn`` path to
the synchronizer, so the shift setup figure dropped from the 10 ns period's
margin to the bound's. In r04 the worst functional setup path ran from
``scan_en``, which the functional mode now holds.

What failed or went unchecked
-----------------------------

* No whole run passed on one database. The run with drc was on the layout
  before the ECO and failed electrical (seven slew pins at SS, which the ECO
  repaired) and record. The run on the ECO database left drc out. The ECO
  rerouted 76 nets and moved no grid shape, but its wires were not checked by
  the deck.
* Record. The figures were not written (``--record``), since no run passed
  whole. The next whole run on the ECO database should record them.
* The two 0.2 um M8 slivers 40 nm apart in each port strip remain (see Grid).
* The flow's own two-corner timing, with ``scan_en`` free, reads -69.9 ps of
  hold from ``scan_en`` to the AXI4-Lite scan enables. Neither sign-off mode
  times a ``scan_en`` transition, since functional mode holds it at 0 and shift
  mode at 1.
* Flat timing of both netlists (f-series) was not run on this layout, so the
  -400 ps on ``scan_en`` and the 32 nets without parasitics of f04 are expected
  to be gone but were not checked.
* The grid was checked before placement by counting V6 neighbours in the
  floorplan database. The kit's deck on a small window was not run on it.
