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

We split the targets as in Plainview-ISU plan, Clocks. A partition is one
hardened layout, so its tree and the latency of each of its sinks from its
clock pin are the same in all four copies. Only the arrival at each copy's
clock pin differs.

=========================================== =========== ======== =============
Sinks                                       Budget (ps) Spread   Window (ps)
=========================================== =========== ======== =============
Partition clock pins, from the ``clk`` port 220         ±10      210 to 230
Partition sinks, from the partition pin     280         ±30      250 to 310
Partition flops and memories, from the port 500         ±40      460 to 540
Spine and west port registers               500         ±30      470 to 530
AXI4-Lite registers                         500         ±30      470 to 530
=========================================== =========== ======== =============

The windows keep every sink between 460 and 540 ps, which leaves 55 ps under
the insertion limit and 20 ps of the skew limit for the mirrored pair and for
extraction.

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

Measured by flat run f05 (the delivered partition timed alone, with its own
constraints), from the partition's ``clk`` pin.

====================================== ======== ======================= =======================
Sinks                                  Budget   SS (ps)                 FF (ps)
====================================== ======== ======================= =======================
6,996 flops                            250-310  211.1 (201.2 to 226.9)  124.5 (117.7 to 136.4)
``u_data_way0.u_ram/clk``              250-310  219.8                   129.5
``u_data_way1.u_ram/clk``              250-310  215.0                   126.0
``u_tag_way0.u_ram/clk``               250-310  222.8                   130.6
``u_tag_way1.u_ram/clk``               250-310  217.6                   127.0
``u_ram_high.u_macro/rclk``, ``wclk``  250-310  227.4, 227.6            132.1, 132.1
``u_ram_low.u_macro/rclk``, ``wclk``   250-310  221.8, 221.7            129.1, 129.1
====================================== ======== ======================= =======================

These figures count from the ``clk`` port through the ``BUFx4`` driving cell
that the partition's SDC assumes, which brings the clock to the input of the
root buffer (``clkbuf_0_clk``) about 21 ps after the port at SS. Flat, the
top's own buffer drives the pin.

The memories lie 4 to 17 ps after the flops' mean at SS, within the spread of
the flops themselves. The skew over all 7,004 sinks is 26.4 ps at SS and 18.7
ps at FF. The partition r08 (run f01) had a mean of 205.4 ps and 30.4 ps of
skew.

The partition's tree is about 70 ps shorter than its 280 ps budget at SS. Only
the flat figures are targets, so this needs no change inside the partition.
The top takes up part of the difference at the partition pins (see below).

Both levels
-----------

Measured by flat run f07: the routed top after its ECO (isu_top r05 and r06)
with the delivered partition views in all four places. Latencies count from
the ``clk`` port. The tables are printed by ``tests/targets/clock_table.py``
from the run's ``func_slow`` and ``func_fast`` folders.

======================== =========== ====================== ======================
Sinks                    Budget (ps) SS (ps)                FF (ps)
======================== =========== ====================== ======================
``u_subcore0`` clock pin 210 to 230  264.5                  163.6
``u_subcore1`` clock pin 210 to 230  256.6                  156.2
``u_subcore2`` clock pin 210 to 230  264.4                  163.5
``u_subcore3`` clock pin 210 to 230  256.8                  156.3
``u_subcore0`` flops     460 to 540  453.9 (444.0 to 469.7) 278.3 (271.5 to 290.2)
``u_subcore1`` flops     460 to 540  445.5 (435.6 to 461.3) 270.7 (263.9 to 282.6)
``u_subcore2`` flops     460 to 540  453.8 (443.9 to 469.6) 278.2 (271.4 to 290.1)
``u_subcore3`` flops     460 to 540  445.7 (435.8 to 461.5) 270.9 (264.1 to 282.8)
Spine registers (2,770)  470 to 530  438.8 (430.8 to 447.2) 253.9 (247.9 to 260.1)
AXI4-Lite registers (78) 470 to 530  486.6 (484.2 to 488.9) 277.0 (274.8 to 279.3)
======================== =========== ====================== ======================

The 24 memories, at SS, each against the 460 to 540 ps budget of partition
sinks:

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 462.6          454.2          462.5          454.4
``u_l0_cache.u_data_way1.u_ram/clk`` 457.8          449.4          457.7          449.6
``u_l0_cache.u_tag_way0.u_ram/clk``  465.6          457.2          465.5          457.4
``u_l0_cache.u_tag_way1.u_ram/clk``  460.4          452.0          460.3          452.2
``u_ram_high.u_macro/rclk, wclk``    470.3, 470.4   461.9, 462.0   470.1, 470.3   462.1, 462.2
``u_ram_low.u_macro/rclk, wclk``     464.6, 464.6   456.2, 456.2   464.5, 464.4   456.4, 456.4
==================================== ============== ============== ============== ==============

And at FF:

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 283.3          275.7          283.2          275.8
``u_l0_cache.u_data_way1.u_ram/clk`` 279.8          272.2          279.7          272.4
``u_l0_cache.u_tag_way0.u_ram/clk``  284.4          276.8          284.3          277.0
``u_l0_cache.u_tag_way1.u_ram/clk``  280.8          273.2          280.7          273.4
``u_ram_high.u_macro/rclk, wclk``    285.9, 285.9   278.3, 278.3   285.8, 285.8   278.4, 278.5
``u_ram_low.u_macro/rclk, wclk``     282.9, 282.9   275.3, 275.3   282.8, 282.8   275.5, 275.4
==================================== ============== ============== ============== ==============

Against the targets:

=================================== ========== ========== ==========
Figure                              SS         FF         Limit
=================================== ========== ========== ==========
Insertion, latest ``clk`` sink      501.1 ps   309.1 ps   595 ps
Insertion, latest ``axi_clk`` sink  520.4 ps   296.5 ps   714 ps
Skew over all 30,864 sinks          58.1 ps    42.3 ps    100 ps
=================================== ========== ========== ==========

Both targets are met at both corners. The latest ``clk`` sink is a buffer
control flop of ``u_subcore0`` (``u_ibuf.control[1][32]``), and the latest
``axi_clk`` sink is ``u_axi_slave.write_address[10]``. The insertion figures
are late arrivals, so they stand about 5% above the midway figures of the
tables.

The sinks do not sit in the planned windows, and they need not. The top brings
``clk`` to the partition pins 27 to 35 ps later than planned, and the sinks
then lie between 431 and 489 ps at SS. The east pair (``u_subcore1`` and
``3``) is clocked 8 ps before the west pair, the spine registers 7 to 15 ps before
the partition flops, and the AXI4-Lite registers 48 ps after the spine
registers. The spread from the earliest spine register to the latest
AXI4-Lite register makes the 58.1 ps of skew. The top r04 (run f04) gave
60.2 ps and 511.0 ps, and the top routed against r08's views (run f02) gave
51.6 ps and 496.1 ps.
