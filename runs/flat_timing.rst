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

Both levels
-----------

Not run. The top was placed but not routed when this record was written, so
there was no ``isu_top`` netlist and SPEF after routing to time. The table
for both levels stays empty until then.

===== ====== ============ ============ ======================== ============
Mode  Corner Setup (ps)   Hold (ps)    Insertion, latest (ps)   Skew (ps)
===== ====== ============ ============ ======================== ============
func  SS     not run      not run      not run                  not run
func  FF     not run      not run      not run                  not run
shift SS     not run      not run
shift FF     not run      not run
===== ====== ============ ============ ======================== ============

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
