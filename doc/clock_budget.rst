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

Measured by flat run f04: the routed top isu_top r04 with the delivered
partition views in all four places, the pairing that the top was routed
with. Latencies count from the ``clk`` port.

========================== ============ ======================= =======================
Sinks                      Budget (ps)  SS (ps)                 FF (ps)
========================== ============ ======================= =======================
``u_subcore0`` clock pin   210 to 230   274.1                   165.1
``u_subcore1`` clock pin   210 to 230   262.4                   154.4
``u_subcore2`` clock pin   210 to 230   274.2                   165.2
``u_subcore3`` clock pin   210 to 230   262.6                   154.6
``u_subcore0`` flops       460 to 540   463.4 (453.5 to 479.1)  279.8 (273.0 to 291.7)
``u_subcore1`` flops       460 to 540   451.4 (441.4 to 467.1)  269.0 (262.2 to 280.9)
``u_subcore2`` flops       460 to 540   463.5 (453.6 to 479.3)  279.9 (273.1 to 291.8)
``u_subcore3`` flops       460 to 540   451.6 (441.6 to 467.3)  269.2 (262.4 to 281.1)
Spine registers (2,770)    470 to 530   458.4 (448.4 to 468.3)  268.6 (261.8 to 276.3)
AXI4-Lite registers (78)   470 to 530   498.0 (495.0 to 501.6)  284.0 (281.4 to 287.4)
========================== ============ ======================= =======================

The 24 memories, at SS, each against the 460 to 540 ps budget of partition
sinks:

================================= ============== ============== ============== ==============
Memory clock pin                  ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
================================= ============== ============== ============== ==============
``u_data_way0.u_ram/clk``         472.0          460.0          472.2          460.2
``u_data_way1.u_ram/clk``         467.3          455.2          467.4          455.4
``u_tag_way0.u_ram/clk``          475.0          463.0          475.2          463.2
``u_tag_way1.u_ram/clk``          469.8          457.8          470.0          458.0
``u_ram_high.u_macro/rclk, wclk`` 479.7, 479.8   467.7, 467.8   479.9, 480.0   467.9, 468.0
``u_ram_low.u_macro/rclk, wclk``  474.0, 474.0   462.0, 462.0   474.2, 474.2   462.2, 462.2
================================= ============== ============== ============== ==============

And at FF:

================================= ============== ============== ============== ==============
Memory clock pin                  ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
================================= ============== ============== ============== ==============
``u_data_way0.u_ram/clk``         284.7          273.9          284.8          274.1
``u_data_way1.u_ram/clk``         281.3          270.5          281.4          270.7
``u_tag_way0.u_ram/clk``          285.9          275.1          286.0          275.3
``u_tag_way1.u_ram/clk``          282.3          271.5          282.4          271.7
``u_ram_high.u_macro/rclk, wclk`` 287.3, 287.4   276.5, 276.6   287.4, 287.5   276.7, 276.8
``u_ram_low.u_macro/rclk, wclk``  284.4, 284.3   273.6, 273.6   284.5, 284.5   273.8, 273.7
================================= ============== ============== ============== ==============

Against the targets:

=================================== ========== ========== ==========
Figure                              SS         FF         Limit
=================================== ========== ========== ==========
Insertion, latest ``clk`` sink      511.0 ps   310.7 ps   595 ps
Insertion, latest ``axi_clk`` sink  533.7 ps   305.2 ps   714 ps
Skew over all 30,864 sinks          60.2 ps    30.0 ps    100 ps
=================================== ========== ========== ==========

Both targets are met at both corners. The latest ``clk`` sink is a buffer
control flop of ``u_subcore2`` (``u_ibuf.control[1][32]``), and the latest
``axi_clk`` sink is ``u_axi_slave.s_axi_rdata[22]``. The insertion figures are
late arrivals, so they stand about 5% above the midway figures of the tables.

The sinks do not sit in the planned windows, and they need not. The top brings
``clk`` to the partition pins 30 to 45 ps later than planned, and the sinks
then lie between 441 and 502 ps at SS. The east pair (``u_subcore1`` and
``3``) is clocked 12 ps before the west pair, and the AXI4-Lite registers
40 ps after the spine registers. Those two offsets make the 60.2 ps of skew.
The top routed against r08's views (run f02) gave 51.6 ps and 496.1 ps.

The rebuilt top r05 (run f06, ``runs/flat_timing.rst``) gives 501.4 ps of
``clk`` insertion, 520.3 ps behind the divider and 57.7 ps of skew at SS, and
309.4 ps, 296.5 ps and 42.2 ps at FF. The per-sink tables above are those of
f04 and were not refreshed for r05.
