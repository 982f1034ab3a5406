Flat timing
===========

Sign-off times the top with each partition as its Liberty view, so it never
sees a path that runs through both levels with both levels' wires, nor the
arrival of the top's clock at a partition flop. We time the whole subsystem
flat for that. ``make flat-sta`` reads the final netlists of the top and the
partition, links ``isu_top``, reads the top's SPEF and the partition's SPEF
once for each of ``u_subcore0`` to ``u_subcore3`` (``read_spef -path``), and
applies ``constraints/isu_top_func.sdc`` or ``isu_top_shift.sdc``. Each mode
and corner runs in its own ``sta`` session on two threads, because with two
corners loaded a generated clock's latency mixes them. SS takes the slow
Liberty of all three threshold flavors, FF the fast, and the memories their
typical view with the SDC's 10% derate. ASAP7 has one extraction rule set, so
both corners read the same SPEF.

The same script times one level alone (``FLAT_DESIGN=isu_subcore``) with that
level's own SDC. ``tests/targets/flat_timing.py`` judges the runs: setup and
hold slack at least 0 in every mode and corner, and in ``func`` the clock
insertion delay and the skew over every flop and memory clock pin (see
Plainview-ISU clock budget). A run also fails when any net that drives a load
has no parasitics, since a SPEF whose names miss the netlist would otherwise
pass with too good a slack. With an empty SPEF the partition's FF hold went
from +9.5 ps to -26.4 ps, and 45,757 nets were counted.

f01: the routed partition r08 alone
-----------------------------------

Before the top was routed we ran the script on the partition r08
(``build/isu_top/partition_r08``: ``6_final.v``, ``6_final.spef``) to prove
it against sign-off's own timing of the same layout (run r09)::

  make flat-sta FLAT_DESIGN=isu_subcore FLAT_PARTITION_READY= \
    FLAT_PARTITION_NETLIST=build/isu_top/partition_r08/6_final.v \
    FLAT_PARTITION_SPEF=build/isu_top/partition_r08/6_final.spef \
    FLAT_OUT=build/checks/flat/isu_subcore_r08

The four sessions took 2 minutes together. Every figure is within 0.1 ps of
r09's.

===== ====== ============== ============= =============== ==============
Mode  Corner Setup (ps)     Hold (ps)     r09 setup (ps)  r09 hold (ps)
===== ====== ============== ============= =============== ==============
func  SS     +7.3           +35.8         +7.3            +35.8
func  FF     +312.5         +9.5          +312.6          +9.5
shift SS     +5,661.6       +20.7         +5,661.6        +20.7
shift FF     +5,801.5       +9.0          +5,801.6        +9.1
===== ====== ============== ============= =============== ==============

The worst setup path is the one r09 names, from the L0 probe register through
the tag compare to the buffer write register::

  Startpoint: u_fetch.u_l0_cache.probe_check$_SDFF_PN0_
  Endpoint: u_fetch.buf_write_instr[61]$_DFFE_PP_
                        1245.2   data required time
                       -1237.9   data arrival time
                           7.3   slack (MET)

The worst hold at FF is at the data inputs of the low buffer macro
(``u_ibuf.u_ram_low.u_macro/wdata_in``), as in r09. The clock reaches the
7,004 sinks (6,996 flops and eight memory clock pins) at 205.4 ps mean and
30.4 ps skew at SS, 121.2 ps and 20.1 ps at FF.

=========================== ========== ========== ==========
Figure                      SS         FF         Limit
=========================== ========== ========== ==========
Insertion, latest sink      240.9 ps   142.2 ps   595 ps
Skew over all sinks         30.4 ps    20.1 ps    100 ps
=========================== ========== ========== ==========

The latest sink is the clock pin of tag way 0 at both corners. These are the
partition's own figures from its clock pin, not the flat targets, which count
from the top's ``clk`` port.

f02: the routed top r03 with r08
--------------------------------

The top isu_top r03 was routed with abstracts written from r08, so we timed
it with r08's netlist and SPEF in all four places::

  make flat-sta FLAT_PARTITION_READY= \
    FLAT_PARTITION_NETLIST=build/isu_top/partition_r08/6_final.v \
    FLAT_PARTITION_SPEF=build/isu_top/partition_r08/6_final.spef

Each session linked 30,864 clock sinks and left no loaded net without
parasitics. The four took 9.5 minutes together.

===== ====== ============= ========== ================== ========== ==================
Mode  Corner Setup (ps)    Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                    setup / hold (ps)
===== ====== ============= ========== ================== ========== ==================
func  SS     -103,801.4    +17.0      496.1 (595)        51.6       -103,801.4 / +46.4
func  FF     -114,454.0    +9.4       302.7 (595)        33.1       -114,454.0 / +12.7
shift SS     +5,474.7      -37.1                                    +5,542.4 / +46.4
shift FF     +5,595.9      -20.1                                    +5,696.2 / +12.7
===== ====== ============= ========== ================== ========== ==================

The flat run fails in both modes. The clock targets are met: the latest sink
is 496.1 ps from the ``clk`` port at SS (506.7 ps of 714 on ``axi_clk``), and
the skew over all sinks is 51.6 ps. Plainview-ISU clock budget gives each
partition's and memory's latency from this run.

Setup in func
~~~~~~~~~~~~~

Every failing setup path ends at a scan-enable pin inside a partition::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_subcore3/u_counters.value[2][88]$_SDFF_PP0_
    7031 8513.1  413.9  230.1 1435.9 v place3886/Y (BUFx10_ASAP7_75t_L)
              240534.8 80048.3 81484.2 v u_subcore3/u_counters.value[2][88]$_SDFF_PP0_/SE
                            -103801.4   slack (VIOLATED)

In r08 ``scan_en`` reaches all 6,997 scan-enable pins of a partition as one
unbuffered net (the electrical miss of r09). The partition's own functional
SDC holds ``scan_en`` at 0, so neither the partition's sign-off nor its
Liberty view ever timed that net.
The top's functional SDC leaves ``scan_en`` free, so flat timing is the first
to drive 8.5 pF through it. The same net also makes the AXI4-Lite registers'
scan-enable pins miss by 1,537.7 ps. The rebuilt partition has a ``scan_en``
buffer tree, which removes the cause.

To see what lies behind it we ran func once more at each corner with
``FLAT_EXTRA_SDC`` holding ``scan_en`` at 0, a diagnostic only:

====== ============ ============ =============================================
Corner Setup (ps)   Hold (ps)    Worst path
====== ============ ============ =============================================
SS     +7.3         +22.2        setup inside the partition, as in f01
FF     +148.3       +9.4         hold at ``u_ram_low`` write data, as in f01
====== ============ ============ =============================================

The worst paths of both corners are then the partition's own, at the figures
that f01 gave alone. The flat FF hold at the buffer macro is 0.1 ps worse
than the partition alone. Across the partition pins hold is at least
+12.7 ps, on ``exec_busy0`` through the port strip.

Hold in shift
~~~~~~~~~~~~~

Both corners miss on one path::

  Startpoint: s_axi_aresetn (input port clocked by clk)
  Endpoint: u_axi_clock.u_aresetn_sync.first_stage$_DFF_P_
                             485.3   data required time
                            -448.2   data arrival time
                             -37.1   slack (VIOLATED)

The functional SDC removes the hold check into the first stage of the
``s_axi_aresetn`` synchronizer, with its reason, but the shift SDC does not.
The top's own sign-off of r03 reports the same miss (-35.1 ps at SS, -28.4 ps
at FF), so it is not a flat effect. It belongs to the top's constraints or
hold repair.

f03: the routed top r03 with the rebuilt partition
--------------------------------------------------

Once the rebuilt partition's views were written (``READY`` of 21:11, with its
``scan_en`` buffer tree) we ran ``make flat-sta`` with every input at its
default. The top is still r03, routed against r08's abstracts, so its wires
end at r08's pin positions and its trunk is balanced to r08's latency. The
pairing is not a design that will be built, but it shows what the new
partition changes.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     -386.4       +14.6      498.7 (595)        44.9       -386.4 / +43.1
func  FF     -56.8        +5.3       307.1 (595)        36.8       -56.8 / +5.3
shift SS     +5,469.7     -32.3                                    +5,540.7 / +43.1
shift FF     +5,592.2     -16.9                                    +5,694.2 / +5.3
===== ====== ============ ========== ================== ========== ==================

The buffer tree takes the func miss from -103.8 ns to -386.4 ps, but the
path still fails. It starts at the ``scan_en`` port with 555 ps of input
delay, runs through three spine buffers to the partition pin and then through
the partition's five tree levels::

    4   35.0   51.9   64.3 1425.4 v u_subcore1/scan_enable_root_0/Y (BUFx12_ASAP7_75t_R)
   27   38.9  126.1   88.6 1769.1 v u_subcore1/scan_enable_1_249/Y (BUFx4_ASAP7_75t_R)
              149.7   30.0 1799.1 v u_subcore1/u_counters.value[1][139]$_SDFF_PP0_/SE
                           -386.4   slack (VIOLATED)

The partition gives ``scan_en`` no budget in func, since its SDC holds it at
0, while the top's functional SDC times it as a 555 ps input. Either the top
also holds ``scan_en`` in func, with a written reason, since shift mode times
the tree at 10 ns, or the port gets a budget that the two trees can meet.
This is a constraint decision for the top.

The hold across the pins at FF fell from +12.7 to +5.3 ps, on ``exec_busy0``
into its port register. The port strip's delay was sized against r08's clock,
and the new partition's tree reaches the port register later. It still
passes, but with less margin than the 4 to 6 ps that flat timing can cost
inside a block. The shift-mode hold miss at the synchronizer is the same as
in f02.

f04: the routed top r04 with the delivered partition
----------------------------------------------------

The top r04 was routed against the delivered partition's views, so
``make flat-sta`` with every input at its default times the design as it will
be built. The four sessions took 10 minutes.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     -400.7       -13.4      511.0 (595)        60.2       -400.7 / +46.4
func  FF     -66.8        -0.2       310.7 (595)        30.0       -66.8 / +24.4
shift SS     +5,484.1     -6.4                                     +5,595.1 / +46.4
shift FF     +5,639.1     -4.8                                     +5,777.1 / +24.4
===== ====== ============ ========== ================== ========== ==================

Three faults remain:

* Setup in func fails on the ``scan_en`` paths into the partitions' tree, as
  in f03 (-400.7 ps at ``u_subcore3/u_counters.value[1][139]``).
* Hold in func now fails on ``scan_en`` into the spine's scan-enable pins
  (-13.4 ps at ``u_fill_router.partition_fill_data[59]``). Both leave func timing if the
  top's functional SDC holds ``scan_en`` as the partition's does.
* Hold in shift at the ``s_axi_aresetn`` synchronizer is down from -37.1 to
  -6.4 ps, and still fails.

The run also fails its parasitics check: 32 loaded nets have none. They are
the eight ``scan_out`` nets and the nets around them (``output1075`` to
``1082``, ``place3669`` to ``3675``, ``u_subcore3/output705`` to ``712``).
The top's netlist names the output buffers' nets ``\scan_out[0]1074`` and so
on, and its SPEF writes ``scan_out[0]1074`` without escaping the brackets, so
``sta`` reads it as a different name. Only scan paths are affected, but the
shift figures above lack those wires. Paths across the partition pins hold at
+24.4 ps at FF, up from +5.3 ps in f03.

f05: the delivered partition alone
----------------------------------

``make flat-sta FLAT_DESIGN=isu_subcore FLAT_RUNS="func_slow func_fast"`` on
the delivered views gave setup +32.6 ps and hold +34.9 ps at SS, and +283.2
and +11.6 ps at FF. The setup equals the partition's sign-off r11. Its clock
latencies are in Plainview-ISU clock budget.

Two dry runs proved the script on the top before it was routed. Each wrote the
top database out as Verilog, read no top SPEF and put the r08 partition in all
four places.

* On the placed top, whose clock was still one unbuffered net, a session took
  13 minutes and up to 17 GB, 6 minutes of it in the SDC's measure of the mean
  arrival of about 37,000 clock pins.
* On the top after its clock tree (``4_0_balanced.odb``), one session took 2
  minutes and 3 GB. It found the four partition clock pins (the loads
  ``u_subcoreN/clkbuf_0_clk/A``) and 30,864 sinks, 78 of them on ``axi_clk``.

Without the top's wires the second run's figures are not results, and its
slack is dominated by the unbuffered ``scan_en`` net of the spine. Its clock
arrivals are an early warning only: at SS the partition flops arrived at
339 ps, the spine registers at 399 ps and the AXI4-Lite registers at 521 ps, a
spread of 193 ps against the 100 ps limit.

f06: the routed top r05 with the delivered partition
----------------------------------------------------

The top r05 holds ``scan_en`` at 0 in its functional constraints, as the
partition does, bounds the ``s_axi_aresetn`` synchronizer input in shift mode
as in func, and names the scan stitch's nets without brackets. ``make flat-sta``
with every input at its default (the top's ``6_final.v`` and SPEF of 23:58,
the delivered partition views) passed every item in about 14 minutes on a
loaded machine.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     +32.6        +32.3      501.4 (595)        57.7       +205.8 / +58.0
func  FF     +138.2       +11.6      309.4 (595)        42.2       +347.7 / +19.5
shift SS     +84.1        +32.3                                    +5,596.1 / +58.0
shift FF     +137.5       +11.6                                    +5,777.8 / +19.5
===== ====== ============ ========== ================== ========== ==================

No loaded net is without parasitics. The latest ``axi_clk`` sink arrives at
520.3 ps at SS against its 714 ps limit. The worst func setup and hold are the
partition's own paths, as in f05, and the paths across the partition pins
keep at least 19.5 ps of hold at FF.


f07: the top after its ECO with the delivered partition
-------------------------------------------------------

The ECO of isu_top r05 resized 26 cells and added 4 buffers, and the sign-off
runs of r06 judged that database. ``make flat-sta`` now reads the ECO's
``6_final.v`` and SPEF by default (``build/isu_top/results/asap7/isu_top/eco``),
with the delivered partition views in all four places. Every item passed.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     +32.6        +32.3      501.1 (595)        58.1       +206.1 / +58.2
func  FF     +138.1       +11.6      309.1 (595)        42.3       +347.8 / +19.5
shift SS     +84.1        +32.3                                    +5,596.1 / +58.2
shift FF     +137.4       +11.6                                    +5,777.8 / +19.5
===== ====== ============ ========== ================== ========== ==================

The latest ``axi_clk`` sink arrives at 520.4 ps at SS (296.5 ps at FF) against
its 714 ps limit. The figures move by at most 0.4 ps from f06. As before, the
worst setup and hold are inside the partitions, and the ECO touched none of
them. Flat timing reads 11.6 ps of hold in shift mode at FF, where the
sign-off's run on the partition's Liberty views reads 2.0 ps (isu_top r06).

f08: ``scan_en`` transitions at the shift clock
-----------------------------------------------

Both sign-off modes hold ``scan_en`` by case analysis, 0 in func and 1 in
shift, so neither times its edges into and out of shift. ``make
scan-enable-sta`` reads the shift-mode SDC and then
``tests/targets/scan_enable_free.sdc``, which lifts that case analysis, so
``scan_en`` is timed as an input with the shift-mode port budget (4,000 ps
late and 0 ps early, from the mean clock arrival, at a 10 ns clock). The flat
script reports the paths from ``scan_en`` (``FLAT_FROM_PORTS``), and
``tests/targets/flat_timing.py`` judges them. Netlists and parasitics are
those of f07.

====== ========================== ========================== ==========================
Corner All paths, setup / hold    From ``scan_en``, setup    From ``scan_en``, hold
====== ========================== ========================== ==========================
SS     +84.1 / +32.3 ps           +4,944.1 ps                +47.7 ps
FF     +137.4 / +11.6 ps          +5,373.8 ps                +33.2 ps
====== ========================== ========================== ==========================

The worst hold from ``scan_en`` at FF ends on a spine register of the fill
router (``u_fill_router.partition_fill_data[70]``). The latest arrival at
SS, at a partition's counter flop, comes about 930 ps after the port, which
is the depth of the ``scan_en`` buffer trees of both levels. A diagnostic
run of the functional SDC at SS with ``scan_en`` lifted the same way, and
its functional budget of 555 ps, missed setup from ``scan_en`` by 103.4 ps,
at the AXI4-Lite registers (``u_axi_slave.s_axi_arready``). Its worst slack
over all paths, -499.9 ps, was not in its path reports and was not traced.
``scan_en`` therefore cannot switch within one functional cycle, and the
design has no at-speed capture mode.

``make scan-enable-sta-bad`` keeps ``scan_en`` held and must find no path
from it. It did::

  flat FAIL: no timed path from scan_en

The first version of the path search kept both searches' results before
reading them, and ``sta`` crashed, since each search frees the paths of the
one before. The script now reads each slack at once.

f09: the rebuilt top r08 with the rebuilt partition r14
-------------------------------------------------------

``make flat-sta``, ``make scan-enable-sta`` and ``make scan-enable-sta-bad``
in the clean clone, on the top after both ECO rounds (``eco_shift``) and the
views of r14. Every item passed, and the held case found no path.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     +22.3        +35.2      518.7 (595)        82.8       +212.9 / +63.1
func  FF     +145.7       +11.8      321.3 (595)        48.1       +335.3 / +23.5
shift SS     +99.3        +35.2                                    +5,656.9 / +63.1
shift FF     +145.5       +11.8                                    +5,779.3 / +23.5
===== ====== ============ ========== ================== ========== ==================

The latest ``axi_clk`` sink arrives at 546.7 ps at SS (311.1 ps at FF)
against its 714 ps limit. The skew of 82.8 ps at SS runs from a spine register
at 431.0 ps to the AXI4-Lite register ``write_strobe`` at 513.7 ps (isu_top
r08). ``scan_en`` edges at the shift clock: setup +4,987.8 ps and hold
+100.8 ps at SS, +5,354.8 ps and +74.0 ps at FF. The per-sink tables of the
clock budget still come from f07.

f10: isu_top r10 and r11 with the partition r14
-----------------------------------------------

``make flat-sta`` on isu_top r10 after its shift-mode ECO round, and
``make flat-sta``, ``make scan-enable-sta`` and ``make scan-enable-sta-bad``
again on isu_top r11, whose round adds supply shapes only. The two gave the
same figures. Every item passed, and the held case found no path.

===== ====== ============ ========== ================== ========== ==================
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)  Across the pins,
                                                                   setup / hold (ps)
===== ====== ============ ========== ================== ========== ==================
func  SS     +16.3        +35.2      514.9 (595)        60.7       +208.2 / +67.8
func  FF     +136.6       +11.8      320.5 (595)        53.5       +334.3 / +18.0
shift SS     +77.2        +35.2                                    +5,652.2 / +67.8
shift FF     +134.7       +11.8                                    +5,778.3 / +18.0
===== ====== ============ ========== ================== ========== ==================

The latest ``axi_clk`` sink arrives at 488.7 ps at SS (278.3 ps at FF). The
skew of 60.7 ps at SS runs from the spine register
``u_block_slots.arrive_count_q[0][19]`` at 422.3 ps to the line buffer flop
``u_subcore2/u_fetch.u_miss.data[1][388]`` at 482.9 ps. The AXI4-Lite
registers, which set the skew in f09, now lie at 452.7 to 458.7 ps
(Plainview-ISU clock budget). ``scan_en`` edges at the shift clock: setup
+4,985.3 ps and hold +99.8 ps at SS, +5,378.8 ps and +69.6 ps at FF.

f12: isu_top r13 with the partition r19
---------------------------------------

``make flat-sta``, ``make scan-enable-sta`` and ``make scan-enable-sta-bad`` on
isu_top r13, the layout of the start-pointer change, after its three ECO
rounds (``runs/r19_launch_pointer_build.rst``). Every item passed, and the held
case found no path. The column across the pins was not read for this run.

===== ====== ============ ========== ================== ==========
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)
===== ====== ============ ========== ================== ==========
func  SS     +23.0        +18.2      509.5 (595)        36.9
func  FF     +146.3       +11.8      309.2 (595)        30.4
shift SS     +98.1        +18.2
shift FF     +144.8       +11.8
===== ====== ============ ========== ================== ==========

The latest ``axi_clk`` sink arrives at 491.5 ps at SS (283.1 ps at FF). The
skew of 36.9 ps at SS runs from the partition flop
``u_subcore1/u_counters.value[2][78]`` at 441.3 ps to the west fill register
``u_fill_router.fill_data_west[206]`` at 478.2 ps. ``scan_en`` edges at the
shift clock: setup +5,085.4 ps and hold +18.6 ps at SS, +5,431.5 ps and
+18.0 ps at FF.

f13: isu_top r14 with the partition r22
---------------------------------------

``make flat-sta``, ``make scan-enable-sta`` and ``make scan-enable-sta-bad`` on
isu_top r14 with the partition r22, the build of release 1.2
(``runs/r22_queue_leave_release_build.rst``). Every item passed, and the held
case found no path. The column across the pins was not read for this run.

===== ====== ============ ========== ================== ==========
Mode  Corner Setup (ps)   Hold (ps)  Insertion (ps)     Skew (ps)
===== ====== ============ ========== ================== ==========
func  SS     +10.4        +15.2      497.3 (595)        40.0
func  FF     +147.3       +9.5       303.3 (595)        28.5
shift SS     +101.3       +15.2
shift FF     +145.8       +9.5
===== ====== ============ ========== ================== ==========

The latest ``axi_clk`` sink arrives at 482.0 ps at SS (278.0 ps at FF). The
skew of 40.0 ps at SS runs from the partition flop
``u_subcore1/u_counters.value[1][11]`` at 426.6 ps to the west fill register
``u_fill_router.fill_data_west[47]`` at 466.6 ps. The worst setup is the
partition's own L0 read, as in its sign-off (+10.4 ps). ``scan_en`` edges at
the shift clock: setup +5,024.6 ps and hold +26.6 ps at SS, +5,346.7 ps and
+20.2 ps at FF.
