isu_top r03: clock tree against the routed partition, rehearsed to GDS
======================================================================

The top was taken from placement through clock tree, global and detailed
routing, fill and GDS (``make top-place top-cts top-grt top-route
top-final``, four threads). Its four partitions were views written by ``make
top-views`` from the routed partition of run r08 and its SPEF, one corner a
session, because the rebuilt partition had not delivered its views yet. This
run debugged the flow. Its figures across a partition pin are those of r08.

Partition views
---------------

``flow/isu_top/abstract.tcl`` now reads the routed database with its SPEF,
marks the tree as built, reads the partition SDC without its driving cell and
removes the partition's own derates before ``write_timing_model``. The clock
pin of each view carries the partition's inner latency as its clock tree
paths. We checked them against the flops of the routed partition, timed in
sessions of their own with the same SPEF:

======== ======================== ===================================
Corner   View, min and max (ps)   Routed flops, min, mean, max (ps)
======== ======================== ===================================
SS       163.4, 202.8             167.8, 178.9, 190.3
FF       100.9, 125.7             103.1, 111.5, 121.6
======== ======================== ===================================

The plan expected 280 ps and r08 measured 222 ps at placement parasitics. With
the extracted wires the mean is 179 ps. The top budgets from the view.

The first placement on these views stopped in timing-driven global placement::

  [CRITICAL RSZ-2008] buffering pin input418/Y: wire step options empty

``input418`` is the port buffer of ``scan_en``, whose partition pin carries
8,461.6 fF in the r08 view, because r08 has no scan enable tree (run r09,
electrical). The rebuilt partition has one. For this rehearsal only, the pin
was set to 2 fF in the three view files after ``make top-views``, so the top's
``scan_en`` tree in this run does not stand for the final one.

Clock tree
----------

The stock tree builder put the four partition pins on a macro tree of two
buffers with 253 um of wire to each sink, and the spine registers on a tree of
their own. It did not start the spine registers late enough to meet the
partition flops::

  [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 2770 sinks.
  [INFO CTS-0036]  inserted 11 delay buffers

==================================== ========== ==========
Stock tree, placement parasitics     SS (ps)    FF (ps)
==================================== ========== ==========
Partition pins                       416 to 440 255 to 279
Partition flops (pin plus view)      580 to 643 356 to 405
Spine ``clk`` registers, mean        249        144
AXI4-Lite registers, mean            446        415
Flat insertion                       643        418
Flat skew                            401        279
==================================== ========== ==========

Hold repair then ran out of buffers (``RSZ-0060``, 3,495 inserted).

The tree is now built in three parts (``flow/isu_top/clock.tcl`` before the
builder, ``clock_repair.tcl`` after it).

* A trunk of ``BUFx12_ASAP7_75t_L`` runs from the ``clk`` pin along the middle
  of the spine to the midpoint between the west and the east partition pins
  (x = 160.9 um), with a buffer every 80 um, and splits there into a west and
  an east branch. Each branch buffer stands between the north and the south
  pin of its pair, so all four pins see the same stages and wire. The tree
  builder is given only ``clk_spine`` and ``axi_clk`` (``CTS_ARGS``
  ``-clk_nets``), so it leaves the trunk alone.
* The spine registers hang on ``clk_spine``, fed by its own buffer beside the
  pin. After the build, delay buffers (``BUFx4_ASAP7_75t_L``) are added at its
  root one at a time until the registers' mean at SS reaches the partition
  flops' mean (pin arrival plus the middle of the view's clock tree paths).
* The AXI4-Lite clock gate is fed from the pin through its own buffer. Delay
  goes ahead of the gate only until its enables meet their setup check, and
  the rest after it, on ``axi_clk``. With both corners loaded, the flow gives
  ``axi_clk`` the slow latency up to the gate at the fast corner as well, so
  delay ahead of the gate would show as a false late arrival at FF.

The first version fed the gate straight from the pin and failed its test
enable by 219.9 ps: ``scan_en`` arrives 555 ps after the mean, and its tree
added two stages of 93 and 92 ps before the gate's 86.7 ps setup. The gate's
test enable now takes ``scan_en`` from the port buffer, and two delay buffers
ahead of the gate leave its enables 15.0 ps of slack.

::

  [INFO FLW-0976] 0 delay buffers on the partition trunk.
  [INFO FLW-0975] 8 delay buffers on the clk root: mean 445.8 ps against 447.9 ps at SS.
  [INFO FLW-0979] 2 delay buffers ahead of the clock gate, enable slack 15.0 ps.
  [INFO FLW-0975] 10 delay buffers on the axi_clk root: mean 436.5 ps against 447.9 ps at SS.

Latencies are from the ``clk`` pin, midway between early and late. Partition
flops are the pin arrival plus the view's clock tree paths, so their span is
the view's, not the flops' own (flat timing of both netlists was not run).

================================ ============== ============== ============== ==============
Sinks                            SS, tree (ps)  FF, tree (ps)  SS, routed     FF, routed
================================ ============== ============== ============== ==============
Partition pins, west pair        265.0          158.9          255.2, 254.7   155.2, 154.7
Partition pins, east pair        264.7          158.6          245.1, 245.1   147.3, 147.3
Partition flops                  428.0 to 467.9 259.5 to 284.7 408.5 to 457.9 248.2 to 281.0
Spine ``clk`` registers          440.9 to 454.8 254.5 to 264.6 433.0 to 449.6 251.4 to 264.2
AXI4-Lite registers              438.1 to 445.9 305.6 to 312.3 433.9 to 442.3 303.0 to 310.5
Flat insertion                   467.9          312.3          457.9          310.5
Flat skew                        39.8           57.8           49.5           62.3
================================ ============== ============== ============== ==============

The FF figures of the AXI4-Lite registers come from the flow's session with
both corners loaded, so they carry part of the slow latency up to the gate. The
sign-off timed each corner alone and put their mean at 471.4 ps at SS and
267.7 ps at FF, against 441.2 ps and 257.7 ps for the spine ``clk`` registers.
With those figures the flat skew is about 67 ps at SS and 33 ps at FF. The
balance at SS therefore left the AXI4-Lite registers 30 ps late, because the
flow's early arrival at the slow corner takes the fast delay up to the gate.
Insertion stays within the 595 ps target and the skew within 100 ps in both
readings.

After the tree, timing repair in the functional mode left setup at +13.0 ps
and inserted hold buffers on 893 endpoints. About 70 ps of false hold misses
at FF remained on ``clk`` to ``axi_clk`` paths (``error_clear[3]/SI``), which
the repair could not close and the sign-off did not see.

The reset bound
---------------

After the tree, the bound on ``s_axi_aresetn`` to the divider's synchronizer
failed by 513.4 ps. Its input delay counts from the mean ``axi_clk`` arrival,
and ``-ignore_clock_latency`` drops the capture clock's latency but keeps the
arrival at the reference register::

  1100.0 1747.3 ^ input external delay
    11.6 1758.9 ^ s_axi_aresetn (in)
  1300.0 1300.0   max_delay
  -513.4   slack (VIOLATED)

The bound in ``constraints/isu_top_func.sdc`` is now 1.3 ns plus the latest
mean ``axi_clk`` arrival over the loaded corners. It is unchanged before the
tree is built, where that mean is zero. After the tree the path keeps 69.2 ps.

Routing
-------

Global routing had no overflow and used M7 for 88 of 407,913 units of demand::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              585860        101624           17.35%             0 /  0 /  0
  M4              566696        121486           21.44%             0 /  0 /  0
  M7              358010            88            0.02%             0 /  0 /  0
  Total          3046169        407913           13.39%             0 /  0 /  0

Its repair fixed 76 setup endpoints and most hold endpoints, and left hold at
-29.3 ps at ``u_axi_slave.write_address[10]/SE`` in the two-corner session.
Detailed routing converged in seven passes (5,838, 858, 334, 8, 4, 4, 0
violations) and took 34 minutes of the 4-thread run with the machine shared.
Fill and the GDS followed. The partition GDS of r08 was merged, and the three
memory cells, which the kit draws empty, were allowed empty::

  [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

From the extracted SPEF (``flow/isu_top/report_final.tcl``) the routed top
had setup +30.9 ps and hold +11.5 ps at SS, and 17,701 spine cells
(2,397.6 um2). Of these, 2,174 were hold buffers (158.5 um2, 6.6% of the spine
cell area, against the 10% target), and 2,099 (11.9%) were SLVT, against the
25% target.

Sign-off on the rehearsal
-------------------------

``signoff run signoff/isu_top.toml -j 8 --only layout,timing,logic,lvs,levels``
with the r08 views named by ``-D`` took 7.2 minutes. Drc and the function
checks were left out. It failed seven checks::

  FAIL  electrical   fail slew/func/SS: 35 pins over; worst _14301_/Y 0.3874 ns (at most 0.32)
  FAIL  slack        fail hold/shift/SS: -0.035078 ns, s_axi_aresetn to u_axi_clock.u_aresetn_sync.first_stage$_DFF_P_/D
                     fail hold/shift/FF: -0.028405 ns; 23 of 7141 endpoints miss, by 0.07426 ns in all
  FAIL  equiv        fail macros: 8 of 1460 macro inputs differ from the synthesised netlist: u_subcore0/scan_in[0], ...
  FAIL  rtl          147 of 2726 registers' next states differ from the RTL
  FAIL  routing      fail shorts: 4 shorts: VSS to the obstruction of u_subcore0 on M2 at 80.811 170.644 um, ...
  FAIL  ir           fail drop/VSS: 44.481 % (at most 1.5), 311 mV at output655 (266.193, 277.56)
  FAIL  levels       fail isu_subcore: no run of its own has judged this GDS

Every functional-mode slack passed at SS, TT and FF (setup +30.9 ps, hold
+5.7 ps at FF), and so did clocks (skew 42.8 ps over the spine registers,
port skew 33.8 ps), constrained, exceptions, sdc, placement, macros, grid,
parasitics, structure, crossings and lvs.

Diagnosis and fixes, all in the next run:

* Drop. Every cell of the port-strip row beside a partition edge sat at
  311 mV on VSS. That row's VSS rail lies on the partition edge, where pdngen
  places no via, so it was fed from one end. Outside the strips the worst drop
  was 6.0 mV on VSS and 3.8 mV on VDD (0.85% and 0.54%). The row beside each
  partition edge is now left out (``MACRO_ROWS_HALO_Y`` = 0.27 um), which also
  removes the spine's rail that touched the partition obstruction at each
  clock pin (the four shorts). The power counted only the spine's 9.9 mW,
  since no run of the partition was found. The configuration now gives each
  partition 48.5 mW.
* Shift-mode hold. The flow repaired the functional mode only. In shift mode
  ``s_axi_aresetn`` is a plain input with 0 ps minimum delay, and the AXI4-Lite
  inputs count from ``clk`` rather than ``axi_clk``. A hold pass under the
  shift constraints now follows the tree, in a session of its own
  (``flow/isu_top/shift_hold.tcl``). On this run's tree it found 142 endpoints
  and inserted 191 buffers.
* Slew. Design repair now works 20% under the slew and capacitance limits.
* Equivalence. Stitching the spine segment ahead of ``u_subcore0`` rewired
  eight partition inputs, which the equivalence check compares and which
  ``[[inserted]]`` cannot name (``matches no port of the final netlist``). The
  segment now goes behind ``u_subcore3``, ahead of ``scan_out[k]``.
* RTL. The RTL of the spine changed after this run's synthesis, so the final
  netlist no longer matched it. The next run is synthesized again.
* Levels. The partition's own whole run must pass on the GDS that the top
  merges. This stays open until the rebuilt partition passes.

Run times
---------

On four threads with the machine shared: placement 5.6 min, clock tree and
repair 2.9 min, global route 1.9 min, detailed route and fill 33.6 min, final
and GDS 4.2 min.

Not checked
-----------

* Drc, the function checks (bench, coverage, mutants, gatesim) and the goals
  were not run on this layout.
* Flat timing of the two netlists was not run, so every figure across a
  partition pin rests on the r08 view.
* The IR drop counted the spine cells only, so it is not a result.
