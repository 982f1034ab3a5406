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

Measured by flat run f05 (the partition r10 timed alone, with its own
constraints), from the partition's ``clk`` pin. The partition was rebuilt as
r14, whose routed report gives a mean flop latency of 217.7 ps and 30.3 ps of
skew at SS (129.8 ps and 23.3 ps at FF), and the memory clock pins 1 to 14 ps
after that mean. r14 was not timed alone in a flat run.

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

Measured by flat run f09: the top rebuilt as isu_top r08, after both its ECO
rounds, with the views of the rebuilt partition r14 in all four places.
Latencies count from the ``clk`` port. The tables are printed by
``tests/targets/clock_table.py`` from the run's ``func_slow`` and
``func_fast`` folders.

======================== =========== ====================== ======================
Sinks                    Budget (ps) SS (ps)                FF (ps)
======================== =========== ====================== ======================
``u_subcore0`` clock pin 210 to 230  273.9                  169.6
``u_subcore1`` clock pin 210 to 230  258.1                  156.2
``u_subcore2`` clock pin 210 to 230  273.9                  169.6
``u_subcore3`` clock pin 210 to 230  258.2                  156.3
``u_subcore0`` flops     460 to 540  471.0 (456.5 to 486.7) 290.1 (278.5 to 301.7)
``u_subcore1`` flops     460 to 540  456.2 (441.6 to 471.9) 277.5 (265.8 to 289.0)
``u_subcore2`` flops     460 to 540  471.1 (456.6 to 486.8) 290.2 (278.5 to 301.8)
``u_subcore3`` flops     460 to 540  456.3 (441.8 to 472.0) 277.6 (266.0 to 289.2)
Spine registers (2,770)  470 to 530  447.1 (431.0 to 462.6) 264.9 (253.7 to 277.9)
AXI4-Lite registers (78) 470 to 530  510.2 (507.4 to 513.7) 289.6 (286.9 to 293.0)
======================== =========== ====================== ======================

The 24 memories, at SS, each against the 460 to 540 ps budget of partition
sinks:

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 484.0          469.1          484.0          469.3
``u_l0_cache.u_data_way1.u_ram/clk`` 472.4          457.6          472.5          457.7
``u_l0_cache.u_tag_way0.u_ram/clk``  484.8          469.9          484.9          470.1
``u_l0_cache.u_tag_way1.u_ram/clk``  474.1          459.2          474.2          459.4
``u_ram_high.u_macro/rclk, wclk``    481.0, 481.3   466.1, 466.5   481.1, 481.4   466.3, 466.6
``u_ram_low.u_macro/rclk, wclk``     478.8, 479.0   464.0, 464.1   478.9, 479.1   464.1, 464.3
==================================== ============== ============== ============== ==============

And at FF:

==================================== ============== ============== ============== ==============
Memory clock pin                     ``u_subcore0`` ``u_subcore1`` ``u_subcore2`` ``u_subcore3``
==================================== ============== ============== ============== ==============
``u_l0_cache.u_data_way0.u_ram/clk`` 297.8          285.2          297.9          285.3
``u_l0_cache.u_data_way1.u_ram/clk`` 289.0          276.4          289.1          276.6
``u_l0_cache.u_tag_way0.u_ram/clk``  298.1          285.5          298.2          285.6
``u_l0_cache.u_tag_way1.u_ram/clk``  289.6          276.9          289.6          277.1
``u_ram_high.u_macro/rclk, wclk``    294.2, 294.5   281.5, 281.8   294.3, 294.6   281.7, 282.0
``u_ram_low.u_macro/rclk, wclk``     291.2, 291.4   278.6, 278.8   291.3, 291.5   278.7, 278.9
==================================== ============== ============== ============== ==============

Against the targets:

=================================== ========== ========== ==========
Figure                              SS         FF         Limit
=================================== ========== ========== ==========
Insertion, latest ``clk`` sink      518.7 ps   321.3 ps   595 ps
Insertion, latest ``axi_clk`` sink  546.7 ps   311.1 ps   714 ps
Skew over all 30,864 sinks          82.8 ps    48.1 ps    100 ps
=================================== ========== ========== ==========

Both targets are met at both corners. The latest ``clk`` sink is a line
buffer flop of ``u_subcore2`` (``u_fetch.u_miss.data[1][388]``), and the
latest ``axi_clk`` sink is ``u_axi_slave.write_strobe``. The insertion figures
are late arrivals, so they stand about 5% above the midway figures of the
tables.

The sinks do not sit in the planned windows, and they need not. The top brings
``clk`` to the partition pins 28 to 44 ps later than planned, and the sinks
then lie between 431 and 514 ps at SS. The east pair (``u_subcore1`` and
``3``) is clocked 15 ps before the west pair, the spine registers 9 to 24 ps
before the partition flops, and the AXI4-Lite registers 63 ps after the spine
registers. The spread from the earliest spine register to the latest
AXI4-Lite register makes the 82.8 ps of skew, 17 ps inside the limit. The top
r05 after its ECO (run f07) gave 58.1 ps and 501.1 ps, r04 (f04) 60.2 ps and
511.0 ps.
