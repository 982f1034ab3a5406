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
the flat figures are targets, so this needs no change inside the partition. With
the top's 220 ps the partition sinks arrive near 425 ps, and the spine and
AXI4-Lite registers must then be matched to that figure instead of 500 ps. The
470 to 530 ps windows above move down with it.

Top level
---------

Not measured yet. The top is not routed, so there is no final netlist or SPEF
of ``isu_top`` to time flat. The rows below are filled in from the first flat
run of both levels, with each of the 24 memories listed by instance.

========================================= =========== ============ ============
Sinks                                     Budget (ps) SS (ps)      FF (ps)
========================================= =========== ============ ============
``u_subcore0`` to ``3`` clock pins        210 to 230  not measured not measured
``u_subcore0`` to ``3`` flops             460 to 540  not measured not measured
24 memory clock pins (32 pins)            460 to 540  not measured not measured
Spine and west port registers             470 to 530  not measured not measured
AXI4-Lite registers                       470 to 530  not measured not measured
========================================= =========== ============ ============
