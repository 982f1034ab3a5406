Plainview-ISU clock budget
==========================

``clk`` enters at the west end of the spine. The top tree carries it along the
spine to the clock pin of each partition, in the middle of its spine edge, and
to the spine's own registers. Inside a partition one H-tree of ``BUFx12``
reaches the flops, and each memory clock pin hangs on a copy of the leaf buffer
nearest to it, so the memories are clocked at the depth of the flops around
them. The AXI4-Lite registers are clocked by ``axi_clk``, which is ``clk``
through the divider's clock gate.

Two targets bind every sink, counted flat from the ``clk`` port:

* The insertion delay is at most 595 ps, or 714 ps for a sink behind the
  AXI4-Lite divider.
* The skew over all sinks of both levels together is at most 100 ps.

Budget
------

A partition is one hardened layout, so its tree and the latency of each of its
sinks from its clock pin are the same in all four copies. Only the arrival at
each copy's clock pin differs. The windows below are set around the tree as
built by isu_top r10 and the partition r14. The measured column is flat run
f13 (isu_top r14 with the partition r22), at SS and midway between the early
and the late arrival.

=========================================== ============ =================
Sinks                                       Window (ps)  f13, SS (ps)
=========================================== ============ =================
Partition clock pins, from the ``clk`` port 255 to 275   246.1 to 250.3
Partition sinks, from the partition pin     180 to 215   180.5 to 212.4
Partition flops and memories, from the port 435 to 490   426.6 to 462.7
Spine registers                             420 to 460   440.2 to 466.6
AXI4-Lite registers                         445 to 470   448.0 to 452.8
=========================================== ============ =================

The partition window is the sum of the pin window and the window inside the
partition. Every sink then lies between 420 and 490 ps, a spread of 70 ps,
which leaves 30 ps of the 100 ps skew limit for the difference between the
runs of the flow and for the chip's own variation. In f13 the partition clock
pins lie 4.7 to 8.9 ps under their window and the earliest partition flops
8.4 ps under theirs, while the sinks inside the partition stay within their
own window. The spine registers' late end lies 6.6 ps above their window.
Every sink still lies between 426.6 and 466.6 ps (40.0 ps of skew). The
insertion limit is counted at the late arrival, which f13 puts at 1.066 times
the midway figure for the latest sink (497.3 ps against 466.6 ps). A sink at
490 ps would arrive at about 522 ps, 73 ps under the 595 ps limit. The
``axi_clk`` sinks have 714 ps, so their margin is larger still.

The windows replace the first budget of the plan (pins at 210 to 230 ps and
every sink at 460 to 540 ps). When they were set, the top's trunk of
``BUFx12`` cells took about 260 to 270 ps to the partition pins, 40 ps more
than planned, while the partition's tree was about 70 ps shorter than planned.
In f13 the trunk takes 246.1 to 250.3 ps. The spine and the AXI4-Lite
registers are balanced at the clock-tree stage against the mean of the
partition flops, with placement parasitics. Routing left the spine registers
about 20 ps earlier than that estimate in f10, about 10 ps earlier in f12
(mean 460.2 ps against 469.6 ps) and about 16 ps earlier in f13 (mean
453.1 ps against 469.2 ps).

East and west
~~~~~~~~~~~~~

The trunk splits at the midpoint between the west and the east pins, and both
branches carry the same buffers and about 80 um of M4. The west pins are still
clocked later than the east ones, by 15.8 ps in f09, 8.7 ps in f10, 3.3 ps in
f12 and 4.0 ps in f13. On isu_top r10 we traced this to the west branch's
larger coupling capacitance, which extraction counts as load, since the flow
times no crosstalk.

* In isu_top r08 the trunk stages ran along the spine's middle line, and the
  west branch ran back beside the stages' own M4 wire on the next track for
  about 75 um. It took 7.4 fF of coupling from that net alone.
* From isu_top r10 the stages stand 5.4 um north of the branches. The west
  branch now carries about 10.8 fF against the east branch's 7.2 fF. 2.5 fF of
  the difference is coupling to one spine signal net (``net3216``), which the
  router laid on the next M4 track for 23 um. The clock net from the port to
  the spine root also runs on the next track for 12.6 um (x = 80.9 to 93.5 um).

These wires were read on isu_top r10's layout; those of isu_top r14 were not
read.

A non-default rule with double spacing on the trunk nets would remove the
rest. It was not tried.

How we measure
--------------

Figures come from ``make flat-sta``, which times the final netlists with their
extracted parasitics in ``sta`` (``flow/sta/flat.tcl``, one mode and corner a
session). A latency is the rising-edge clock arrival at the pin, midway between
the early and the late arrival, so that the 5% derates cancel. The insertion
check in ``tests/targets/flat_timing.py`` uses the late arrival instead, which
is the worse one. The arrival at a partition clock pin is read at the loads of
its clock net just inside the pin. Each figure below is the mean over its
group, with the earliest and latest sink in brackets.

The memories have typical-only Liberty views, so their clock-pin loads and
every latency that passes near them are estimates.

Partition
---------

Measured by flat run f05 (the partition r10 timed alone, with its own
constraints), from the partition's ``clk`` pin. The partition was rebuilt as
r22, whose routed report gives a mean flop latency of 216.5 ps and 30.1 ps of
skew at SS (128.8 ps and 24.8 ps at FF), and the memory clock pins 3 to 17 ps
after that mean at SS (from 1 ps before it to 12 ps after it at FF). r22 was
not timed alone in a flat run.

====================================== ======================= =======================
Sinks                                  SS (ps)                 FF (ps)
====================================== ======================= =======================
6,996 flops                            211.1 (201.2 to 226.9)  124.5 (117.7 to 136.4)
``u_data_way0.u_ram/clk``              219.8                   129.5
``u_data_way1.u_ram/clk``              215.0                   126.0
``u_tag_way0.u_ram/clk``               222.8                   130.6
``u_tag_way1.u_ram/clk``               217.6                   127.0
``u_ram_high.u_macro/rclk``, ``wclk``  227.4, 227.6            132.1, 132.1
``u_ram_low.u_macro/rclk``, ``wclk``   221.8, 221.7            129.1, 129.1
====================================== ======================= =======================

These figures count from the ``clk`` port through the ``BUFx4`` driving cell
that the partition's SDC assumes, which brings the clock to the input of the
root buffer (``clkbuf_0_clk``) about 21 ps after the port at SS. Flat, the
top's own buffer drives the pin. The window for the partition's sinks is the
one of the Budget table, 180 to 215 ps from the partition pin, where the flat
run measures them (180.5 to 212.4 ps at SS in f13).

The memories lie 4 to 17 ps after the flops' mean at SS, within the spread of
the flops themselves. The skew over all 7,004 sinks is 26.4 ps at SS and 18.7
ps at FF. The partition r08 (run f01) had a mean of 205.4 ps and 30.4 ps of
skew.

Only the flat figures are targets. The top's trunk takes up the partition
tree's shortfall against the plan's first budget at the partition pins (see
below).

Both levels
-----------

Measured by flat run f13: the top rebuilt as isu_top r14, after its three ECO
rounds, with the views of the partition r22 in all four places. Latencies
count from the ``clk`` port. The tables are printed by
``tests/targets/clock_table.py`` from the run's ``func_slow`` and
``func_fast`` folders.

======================== =========== ====================== ======================
Sinks                    Budget (ps) SS (ps)                FF (ps)
======================== =========== ====================== ======================
``u_subcore0`` clock pin 255 to 275  250.1                  151.8
``u_subcore1`` clock pin 255 to 275  246.1                  148.4
``u_subcore2`` clock pin 255 to 275  250.3                  152.0
``u_subcore3`` clock pin 255 to 275  246.2                  148.4
``u_subcore0`` flops     435 to 490  445.4 (430.8 to 460.8) 270.9 (259.2 to 284.0)
``u_subcore1`` flops     435 to 490  441.2 (426.6 to 456.6) 267.4 (255.7 to 280.5)
``u_subcore2`` flops     435 to 490  445.8 (431.1 to 461.1) 271.2 (259.5 to 284.2)
``u_subcore3`` flops     435 to 490  441.5 (426.8 to 456.8) 267.6 (255.9 to 280.7)
Spine registers (2,770)  420 to 460  453.1 (440.2 to 466.6) 268.3 (259.7 to 277.9)
AXI4-Lite registers (78) 445 to 470  450.6 (448.0 to 452.8) 259.4 (256.8 to 261.5)
======================== =========== ====================== ======================

Memory clock pins at SS (ps):

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 457.6          453.4          457.9          453.6
``u_l0_cache.u_data_way1.u_ram/clk`` 448.5          444.3          448.8          444.5
``u_l0_cache.u_tag_way0.u_ram/clk``  462.4          458.2          462.7          458.4
``u_l0_cache.u_tag_way1.u_ram/clk``  449.2          445.0          449.5          445.2
``u_ram_high.u_macro/rclk, wclk``    461.7, 462.1   457.5, 458.0   462.0, 462.5   457.7, 458.2
``u_ram_low.u_macro/rclk, wclk``     450.7, 451.2   446.5, 447.0   451.0, 451.6   446.7, 447.3
==================================== ============== ============== ============== ==============

Memory clock pins at FF (ps):

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 279.0          275.5          279.2          275.7
``u_l0_cache.u_data_way1.u_ram/clk`` 270.4          266.9          270.7          267.1
``u_l0_cache.u_tag_way0.u_ram/clk``  282.6          279.1          282.9          279.3
``u_l0_cache.u_tag_way1.u_ram/clk``  270.4          266.9          270.6          267.1
``u_ram_high.u_macro/rclk, wclk``    278.7, 279.1   275.3, 275.7   279.0, 279.4   275.5, 275.8
``u_ram_low.u_macro/rclk, wclk``     271.3, 271.8   267.9, 268.4   271.6, 272.1   268.1, 268.6
==================================== ============== ============== ============== ==============

Against the targets, with the same figures of f12 (release 1.1, isu_top r13
with the partition r19):

=================================== ============== ============== ==========
Figure                              f12, SS / FF   f13, SS / FF   Limit
=================================== ============== ============== ==========
Insertion, latest ``clk`` sink      509.5 / 309.2  497.3 / 303.3  595 ps
Insertion, latest ``axi_clk`` sink  491.5 / 283.1  482.0 / 278.0  714 ps
Skew over all sinks                 36.9 / 30.4    40.0 / 28.5    100 ps
AXI4-Lite registers, mean           458.5 / 263.5  450.6 / 259.4
Spine registers, mean               460.2 / 271.5  453.1 / 268.3
=================================== ============== ============== ==========

f13 counts 30,868 sinks against the 30,864 of f12, with 6,997 flops in each
partition of r22. Both targets are met at both corners. The latest ``clk``
sink at SS is the west fill register ``u_fill_router.fill_data_west[47]`` at
466.6 ps, and the skew at SS runs from the partition flop
``u_subcore1/u_counters.value[1][11]`` at 426.6 ps to it.

Up to isu_top r08 the AXI4-Lite registers were clocked 63 ps after the spine
registers and set the skew. The flow balanced their root against the mean of
the partition flops as OpenSTA gave it with both corners loaded, and OpenSTA
then gives ``axi_clk`` one source latency at the clock gate's output for both
corners, 161.0 ps on the tree of r16 where the ``clk`` arrival at the gate's
input and the gate's own delay make 205.2 ps at SS. The mean was read 44 ps
short, and about two delay buffers too many went on the root. From isu_top r10 the
flow counts the ``axi_clk`` latencies from the gate's output within their own
clock and adds the true arrival there (``flow/isu_top/clock_report.tcl``). The
registers now lie close to the spine registers' mean (f13: 450.6 ps against
453.1 ps at SS).
