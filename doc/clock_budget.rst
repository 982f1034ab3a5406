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

Measured by flat run f01 (the routed partition r08 timed alone, with its own
constraints), from the partition's ``clk`` pin.

====================================== ======== ======================= =======================
Sinks                                  Budget   SS (ps)                 FF (ps)
====================================== ======== ======================= =======================
6,996 flops                            250-310  205.4 (194.2 to 216.8)  121.2 (112.8 to 131.3)
``u_data_way0.u_ram/clk``              250-310  208.3                   122.4
``u_data_way1.u_ram/clk``              250-310  211.7                   124.7
``u_tag_way0.u_ram/clk``               250-310  224.6                   132.9
``u_tag_way1.u_ram/clk``               250-310  212.0                   124.3
``u_ram_high.u_macro/rclk``, ``wclk``  250-310  214.4, 214.8            124.8, 125.2
``u_ram_low.u_macro/rclk``, ``wclk``   250-310  219.0, 219.4            128.6, 128.9
====================================== ======== ======================= =======================

These figures count from the ``clk`` port through the ``BUFx4`` driving cell
that the partition's SDC assumes, which brings the clock to the input of the
root buffer (``clkbuf_0_clk``) 21 ps after the port at SS. Flat, the top's own
buffer drives the pin, and the latency is counted from that root input.

The memories lie 3 to 19 ps after the flops' mean at SS, within the spread of
the flops themselves. The skew over all 7,004 sinks is 30.4 ps at SS and 20.1
ps at FF.

The partition's tree is about 75 ps shorter than its 280 ps budget at SS. Only
the flat figures are targets, so this needs no change inside the partition.
The top takes up part of the difference at the partition pins (see below).

Both levels
-----------

Measured by flat run f02: the routed top isu_top r03 with the partition r08
in all four places, which is the partition whose views the top was routed
with. Latencies count from the ``clk`` port.

========================== ============ ======================= =======================
Sinks                      Budget (ps)  SS (ps)                 FF (ps)
========================== ============ ======================= =======================
``u_subcore0`` clock pin   210 to 230   258.9                   159.7
``u_subcore1`` clock pin   210 to 230   248.8                   151.6
``u_subcore2`` clock pin   210 to 230   258.4                   159.2
``u_subcore3`` clock pin   210 to 230   248.8                   151.6
``u_subcore0`` flops       460 to 540   446.3 (435.1 to 457.7)  272.7 (264.4 to 282.8)
``u_subcore1`` flops       460 to 540   435.3 (424.1 to 446.7)  264.6 (256.2 to 274.7)
``u_subcore2`` flops       460 to 540   445.5 (434.4 to 456.9)  272.1 (263.7 to 282.2)
``u_subcore3`` flops       460 to 540   435.4 (424.2 to 446.8)  264.7 (256.3 to 274.8)
Spine registers (2,770)    470 to 530   441.2 (433.0 to 449.6)  257.7 (251.4 to 264.2)
AXI4-Lite registers (78)   470 to 530   471.4 (467.3 to 475.8)  267.7 (264.4 to 272.0)
========================== ============ ======================= =======================

The 24 memories, at SS, each against the 460 to 540 ps budget of partition
sinks:

================================= ============== ============== ============== ==============
Memory clock pin                  ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
================================= ============== ============== ============== ==============
``u_data_way0.u_ram/clk``         449.2          438.2          448.5          438.3
``u_data_way1.u_ram/clk``         452.6          441.6          451.8          441.7
``u_tag_way0.u_ram/clk``          465.5          454.5          464.8          454.6
``u_tag_way1.u_ram/clk``          452.9          441.9          452.2          442.0
``u_ram_high.u_macro/rclk, wclk`` 455.3, 455.7   444.3, 444.7   454.6, 454.9   444.4, 444.8
``u_ram_low.u_macro/rclk, wclk``  459.9, 460.3   448.9, 449.3   459.2, 459.5   449.0, 449.4
================================= ============== ============== ============== ==============

And at FF:

================================= ============== ============== ============== ==============
Memory clock pin                  ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
================================= ============== ============== ============== ==============
``u_data_way0.u_ram/clk``         274.0          265.8          273.3          265.9
``u_data_way1.u_ram/clk``         276.3          268.2          275.7          268.2
``u_tag_way0.u_ram/clk``          284.5          276.3          283.9          276.4
``u_tag_way1.u_ram/clk``          275.9          267.7          275.2          267.8
``u_ram_high.u_macro/rclk, wclk`` 276.4, 276.8   268.2, 268.6   275.7, 276.1   268.3, 268.7
``u_ram_low.u_macro/rclk, wclk``  280.2, 280.5   272.0, 272.3   279.5, 279.8   272.1, 272.4
================================= ============== ============== ============== ==============

Against the targets:

=================================== ========== ========== ==========
Figure                              SS         FF         Limit
=================================== ========== ========== ==========
Insertion, latest ``clk`` sink      496.1 ps   302.7 ps   595 ps
Insertion, latest ``axi_clk`` sink  506.7 ps   288.9 ps   714 ps
Skew over all 30,864 sinks          51.6 ps    33.1 ps    100 ps
=================================== ========== ========== ==========

Both targets are met at both corners. The latest sink is tag way 0 of
``u_subcore0`` for ``clk`` and ``u_axi_slave.write_address[5]`` for
``axi_clk``. The insertion figures are late arrivals, so they stand about 5%
above the midway figures of the tables.

The sinks do not sit in the planned windows, and they need not. The top brings
``clk`` to the partition pins 20 to 30 ps later than planned because the
partition's own tree is 75 ps short, and every sink then lies between 424 and
476 ps at SS, about 55 ps earlier than the plan's 500 ps. The east pair
(``u_subcore1`` and ``3``) is clocked 10 ps before the west pair, and the
AXI4-Lite registers 30 ps after the spine registers, which together make most
of the 51.6 ps of skew.
