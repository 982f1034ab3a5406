Plainview-ISU integration notes
===============================

Plainview-ISU is one hard block, ``isu_top``, per streaming multiprocessor. It
takes instruction fills, release events and thread-block launches at the west
end of its spine and answers AXI4-Lite there. It drives issued operations off
its north and south edges into the register files and lanes that abut it, and
takes their execution-busy bits on the same edges. These notes give what the
chip must provide and what it can rely on. Port formats and cycle rules are in
Plainview-ISU interface and are not repeated here.

The figures come from the build of release 1.2 (Plainview-ISU release 1.2):
the partition r22, the top isu_top r14, laid out on it and judged by its own
release run, and flat run f13 over both levels. Figures at SS are at 0.63 V
and 100 C.

Placement
---------

The block is a rectangle of 321.894 x 279.72 um (isu_top r02). Its west edge
faces the L1 instruction cache and the memory pipeline. The register files and
lanes of partitions 0 and 1 abut the north edge, and those of partitions 2 and
3 the south edge. The east edge has no pins.

================================ ============================== ==================
Part                             Place and orientation          Size (um)
================================ ============================== ==================
``u_subcore0``                   north-west, R0                 159.894 x 106.92
``u_subcore1``                   north-east, R0                 159.894 x 106.92
``u_subcore2``                   south-west, MX                 159.894 x 106.92
``u_subcore3``                   south-east, MX                 159.894 x 106.92
Spine                            between the two rows           61.56 high
Port strips                      along the north and south edge 1.08 high
Channel between the partitions   between west and east          0.378 wide
================================ ============================== ==================

All figures are from isu_top r02. The north pair faces the spine with its south
edge. The south pair is the same layout mirrored about the x axis, and both
rows stand at the same x positions, so the pins of ``issue_op2`` and
``issue_op3`` lie at the same x positions as those of ``issue_op0`` and
``issue_op1``. The port strips hold the port buffers of ``issue_op*`` and
``exec_busy*`` (296 in each strip) and the hold delay of ``exec_busy*``.

Layers and pins
---------------

The block uses every layer from M1 to M9, and no layer over it is free for chip
signals.

======== ======================================================================
Layer    Use
======== ======================================================================
M1 to M6 Signals and rails of the partitions and the spine, straps on M5 and M6
M7       Top signals, north to south only, and supply straps
M8       Supply mesh over the spine and the partition rows
M9       Supply mesh over the whole die, which is the block's supply pins
======== ======================================================================

.. list-table::
   :header-rows: 1
   :widths: 28 40 10 22

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West, spine end
     - All ports but ``issue_op*`` and ``exec_busy*``
     - 530
     - 343 on M4, 187 on M6
   * - North, over ``u_subcore0`` and ``u_subcore1``
     - ``issue_op0``, ``exec_busy0``, ``issue_op1``, ``exec_busy1``
     - 296
     - M5
   * - South, under ``u_subcore2`` and ``u_subcore3``
     - ``issue_op2``, ``exec_busy2``, ``issue_op3``, ``exec_busy3``
     - 296
     - M5

The pin counts and layers are those of isu_top r02. ``clk`` is on M6 at the
middle of the west edge (y = 139.92 um). Each ``issue_op`` and ``exec_busy``
pin lies straight across the port strip from the partition pin that it connects
to, with the same size.

The port strips carry no M8. Their rows reach the supply through M7 pieces
that run over the partition edge to the partition grid's M8 stripes
(isu_top r10 to r14). Up to isu_top r09 each strip held two 0.2 um M8 pieces
40 nm apart, which break M8.S.6 and M8.S.8.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. Its supply
pins are the M9 stripes, pairs of 1.6 um at a 10.8 um pitch over the whole die
(isu_top r02, r04). Under them the M8 mesh and via stacks through M7 reach the
M6 straps of the partitions.

The sign-off feeds the M9 stripes at 182 flip-chip bumps with 16 um pads, each
rail on an array of 21.6 um across and 43.2 um up, with neighbouring bumps 24.1
um apart (isu_top r04). The points are the power sources of the top's sign-off
configuration. The chip must land its bumps at those points, or at more of
them, because the drop below was computed from them. The figure does not carry
over to another bump array. Fed along the whole length of its stripes, for
example, the top shows almost no drop (Target checks).

The specification limits the static drop to 2% per rail, and the plan shares it
as 0.5% inside a partition and 1.5% at the top (Plainview-ISU plan, Power). The
sign-off counts both from the bumps. None of the 2% is kept for the chip, and
the drop in the chip's grid and package down to the bumps comes on top of these
figures.

====== ============== =================== ======= ===== ================
Rail   Partition r22  Top, isu_top r14    Both    Limit Left under 2%
====== ============== =================== ======= ===== ================
VDD    0.315%         1.055%              1.369%  2%    0.631%
VSS    0.299%         1.324%              1.623%  2%    0.377%
====== ============== =================== ======= ===== ================

The sums are those of ``make target-checks`` on r22 and isu_top r14, which
adds the unrounded figures. Where the chip counts the block's drop against the
same 2%, it is left 0.63% on VDD and 0.38% on VSS, about 4.4 mV and 2.6 mV at
the typical 0.7 V.

In the workload run the block draws 203.5 mW at TT (isu_top r14), each
partition 48.4 mW (r22). The power and the drop are estimates (see Memory
views).

Clocks
------

``clk`` enters at the middle of the west edge. The top's tree runs a trunk of
``BUFx12`` cells along the spine to the four partition clock pins, and the
spine registers hang on a branch of their own, delayed to meet the partition
flops (isu_top r03). Each partition's own tree balances its flops with its
memory clock pins (Plainview-ISU clock budget). The constraints assume that
every input, ``clk`` among them, is driven by a ``BUFx4_ASAP7_75t_R`` and that
every output drives 10 fF.

Port budgets count from the mean arrival of their clock at the registers of the
top level, and not from the ``clk`` pin (the sign-off's convention). For
``clk`` these are the 2,770 spine registers, the west port registers among
them, and for ``axi_clk`` the AXI4-Lite registers. The partitions' flops, among
them the port registers of ``issue_op*`` and ``exec_busy*``, are not part of
that mean. Flat run f13 (isu_top r14) measured these latencies from the
``clk`` pin, midway between the early and the late arrival.

======================================== ======================== ======================
Sinks                                    SS (ps)                  FF (ps)
======================================== ======================== ======================
Partition clock pins, west pair          250.1                    151.8
Partition clock pins, east pair          246.1                    148.4
Spine registers (2,770)                  453.1 (440.2 to 466.6)   268.3 (259.7 to 277.9)
Partition flops, west pair               445.4 (430.8 to 460.8)   270.9 (259.2 to 284.0)
Partition flops, east pair               441.2 (426.6 to 456.6)   267.4 (255.7 to 280.5)
AXI4-Lite registers (78, ``axi_clk``)    450.6 (448.0 to 452.8)   259.4 (256.8 to 261.5)
======================================== ======================== ======================

Each pair is given by ``u_subcore0`` and ``u_subcore1``, and ``u_subcore2`` and
``u_subcore3`` lie within 0.4 ps of them. Against the targets, counted at the
late arrival:

==================================== ========== ========== ==========
Figure                               SS         FF         Limit
==================================== ========== ========== ==========
Insertion, latest ``clk`` sink       497.3 ps   303.3 ps   595 ps
Insertion, latest ``axi_clk`` sink   482.0 ps   278.0 ps   714 ps
Skew over all 30,868 sinks           40.0 ps    28.5 ps    100 ps
==================================== ========== ========== ==========

The skew at the top's port registers is 13.5 ps at SS (isu_top r14).

The chip should clock its own registers on each interface near that mean, about
453 ps after the ``clk`` pin at SS and 268 ps at FF on every ``clk`` interface,
the north and south edges included. Any difference comes out of the chip's side
of the budget.

Port budgets
------------

The budgets are the specification's (Plainview-ISU plan, Port budgets). An
input budget is the time after the mean clock arrival by which the input must
be stable at the pin. An output budget is the time that the chip may take from
the pin to its own register, setup included. The minimum delay is 0 ps on every
port in both modes. An input must therefore not change before the mean clock
arrival, and an output does not change before it.

.. list-table::
   :header-rows: 1
   :widths: 22 36 8 14 20

   * - Interface
     - Ports
     - Dir
     - Clock
     - Budget
   * - L1 instruction fill
     - ``fill_valid``, ``fill_data``
     - in
     - ``clk``
     - 450 ps
   * - Fetch request
     - ``fetch_req_valid``, ``fetch_req_addr``
     - out
     - ``clk``
     - 500 ps
   * -
     - ``fetch_req_ready``
     - in
     - ``clk``
     - 500 ps
   * - Release events
     - ``release_event``
     - in
     - ``clk``
     - 555 ps
   * - Thread-block launch
     - ``launch_valid``, ``launch_data``
     - in
     - ``clk``
     - 450 ps
   * -
     - ``launch_ready``
     - out
     - ``clk``
     - 450 ps
   * - Issued operations
     - ``issue_op0`` to ``issue_op3``
     - out
     - ``clk``
     - 445 ps
   * - Execution busy
     - ``exec_busy0`` to ``exec_busy3``
     - in
     - ``clk``
     - 555 ps
   * - AXI4-Lite
     - ``s_axi_*``, ``s_axi_aresetn``
     - both
     - ``axi_clk``
     - 1.1 ns
   * - AXI4-Lite phase
     - ``axi_phase``
     - out
     - ``clk``
     - 555 ps
   * - Core reset
     - ``rst_n``
     - in
     - ``clk``
     - 555 ps
   * - Scan
     - ``scan_in``
     - in
     - ``clk``
     - 555 ps
   * -
     - ``scan_out``
     - out
     - ``clk``
     - 555 ps
   * - Shift mode
     - every port but ``clk``
     - both
     - ``clk`` at 10 ns
     - 4 ns

``scan_en`` is held low in the functional mode and high in the shift mode.
Neither mode times its edges (see Scan).

The top's sign-off met every budget in both modes at SS, TT and FF, with +26.7
ps of setup and +11.3 ps of hold in func and +102.0 ps and +10.9 ps in shift
(isu_top r14). Flat timing across both levels gave +10.4 ps and +9.5 ps in
func and +101.3 ps and +9.5 ps in shift (f13). The slack of each interface is
not recorded separately.

AXI4-Lite
---------

``axi_clk`` is made inside the block by gating ``clk`` on alternate cycles.
``axi_phase`` is high in the ``clk`` cycle that ends with a rising edge of
``axi_clk``. The AXI4-Lite master runs on ``clk`` and uses ``axi_phase`` to
find the ``axi_clk`` edges. It drives and samples the ``s_axi_*`` signals and
``s_axi_aresetn`` only at a ``clk`` edge that ends a cycle in which
``axi_phase`` is high.

The 1.1 ns budgets count from the mean arrival of ``axi_clk`` at the AXI4-Lite
registers, 450.6 ps after the ``clk`` pin at SS and 259.4 ps at FF (f13),
2.5 ps before the spine registers' mean at SS. The master's registers should
be clocked near it.

While both resets are low, ``axi_clk`` runs at the rate of ``clk`` and
``axi_phase`` is high in every cycle. No transfer takes place then, because all
AXI readies are low. In shift mode ``axi_clk`` follows ``clk`` edge for edge.

Fill and fetch requests
-----------------------

The block has at most eight line requests outstanding, two per partition. The
L1 can hold off a request with ``fetch_req_ready``. The fill port has no ready,
and the block accepts a beat in any cycle. Lines must return in request order
with their beats in order, and gaps between beats are allowed. A beat belongs
to the requests transferred in its own cycle or earlier. A beat with none of
them outstanding is dropped and sets ``ERROR[0]``; a beat in the cycle of the
only request's transfer is taken as that line's first beat. Prefetches look
the same as demand requests at the port.

Release events
--------------

The block releases read barriers itself, at the end of each operation's read
window. The chip sends release events for write barriers only. For each issued
operation whose write barrier names a counter (SB0 to SB5), the register file
or memory pipeline sends one release of that counter at writeback. The count
field lets one event release up to four writebacks of one counter, and the two
events of a cycle may name the same counter. Releasing more than was set is a
chip fault. The counter stops at zero and a sticky error bit is set.

Execution busy
--------------

``exec_busyN[u]`` stops operations for unit u five cycles after it rises
(Plainview-ISU interface, Execution busy). A unit must therefore accept the
operations that reach it in the four cycles after it raises busy, at most four,
or two for a unit with an interval of 2. A unit with an interval of 2 does not
need busy to space its operations, because the block does that.

Note that a long busy on a unit that takes variable-latency operations can hold
the head of the variable-latency queue. Fixed-latency issue in that partition
then stops too until busy falls.

Issued operations
-----------------

``issue_opN`` comes from a port register of partition N and reaches its pins
through the port strip. It has no backpressure. The register file and lanes
take each operation in the cycle in which it appears, and the register file
reads each source in the cycle that its read slot gives. No two sources of one
bank get the same cycle. The read barrier is released after the read window, so
a source read later than its slot can see a newer value. Fields other than
valid carry no meaning while valid is low.

Resets
------

``rst_n`` is the multiprocessor's core reset. The chip must apply the same
reset to the L1 instruction cache and the memory pipeline, so that no fill beat
or release event that belongs to work from before a reset arrives after it. A
fill beat with no request outstanding is dropped and flagged, but a stale
release event cannot be told from a new one and would corrupt a counter. The
launch source and the AXI4-Lite master must share the resets of their ports and
hold their valids low while those are low. The minimum reset lengths are in
Plainview-ISU interface, Clocks and resets.

A reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - ``rst_n`` low alone
     - ``s_axi_aresetn`` low alone
     - Both low
   * - Core logic
     - Held in reset
     - Runs on, with the default ``CONTROL`` values
     - Held in reset
   * - ``launch_ready``, ``fetch_req_valid``
     - Low
     - Unaffected
     - Low
   * - ``issue_op*``
     - Not defined. An operation can still appear in the first two cycles
       after ``rst_n`` falls.
     - Unaffected
     - Not defined
   * - Fill beats, release events, ``exec_busy*``
     - Ignored
     - Unaffected
     - Ignored
   * - AXI4-Lite port
     - Answers. Core registers read as their reset values, and writes to
       ``ERROR`` have no effect. ``CONTROL`` keeps its value.
     - All readies low, registers at their defaults
     - All readies low
   * - Core counters and sticky errors
     - Held at reset values
     - Keep counting and keep their values
     - Held at reset values
   * - ``axi_clk``
     - Keeps dividing
     - Keeps dividing
     - Runs at the ``clk`` rate

The register file and lanes must therefore ignore ``issue_op*`` while ``rst_n``
is low. Note that a lone AXI4-Lite reset returns ``CONTROL`` to its defaults,
which enables issue in all four partitions again. A core reset alone keeps the
issue and prefetch enables that software last wrote.

Either reset can be asserted and released alone, in either order. At power-up
both resets should be low together, because the divider is reset only while
both are low. Otherwise ``axi_phase`` starts at an unknown level in a
four-state simulation of the chip. The project's own four-state run starts with
both resets low.

No port accepts a transfer while the logic behind it is in reset. Once a reset
ends, each port accepts a transfer as soon as its ready is high. The AXI
readies rise a few ``clk`` cycles after ``s_axi_aresetn`` rises, on an
``axi_clk`` edge, so the master must wait for ready rather than count cycles.

Scan
----

The block has eight scan chains, and each runs through the four partitions and
the spine.

============= ============================================================= ====== ============
Chains        Path from ``scan_in[k]`` to ``scan_out[k]``                   Flops  Polarity
============= ============================================================= ====== ============
0, 2, 5       chain k of ``u_subcore0`` to ``u_subcore3`` (874 each), then  3,852  not inverted
              spine segment k (356)
1, 3, 4, 6, 7 chain k of ``u_subcore0`` to ``u_subcore3`` (875 each), then  3,856  not inverted
              spine segment k (356)
============= ============================================================= ====== ============

The chains are those of the routed netlists of r22 and isu_top r14, which the
project's scan flush passed with no mismatch (``make scan-shift``, isu_top
r14). The spine segment lies at the end of each chain for the reason given in
Plainview-ISU plan, Scan. The memories are not on the chains. The AXI4-Lite
clock gate passes every edge in shift mode, and its registers shift with the
others.

Scan shift runs with ``clk`` at 10 ns and ``scan_en`` held high. The design has
no capture mode and no at-speed test. ``scan_en`` must be low in functional
operation, and its edges are timed only at the shift clock, with +5,024.6 ps of
setup at SS and +20.2 ps of hold at FF (f13). Its buffer trees take about 930
ps at SS (f08), so ``scan_en`` cannot switch within a functional cycle.

Memory views
------------

The memories of each partition (two each of ``fakeram_256x128``,
``fakeram_32x46`` and ``fakeregfile_64x64``) have a typical Liberty view only.
Timing at SS and FF uses it with a 10% derate. Every port of the block and of
each partition is registered beside its pin, so no path that the chip times
starts or ends at a memory. These figures rest on the typical views and are
estimates:

* the setup and hold margins of the paths into and out of the memories,
  inside the partitions
* the latencies of the memory clock pins (Plainview-ISU clock budget)
* the power of the block and of each partition, of which the memories take
  30.33 mW per partition, 20.33 mW of it their Liberty power (Target checks,
  Clean rebuild)
* every static drop given under Power

The kit draws the memory cells empty, and the block's GDS carries them empty
(isu_top r03).

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff``.

=============== ===============================================================
View            Contents
=============== ===============================================================
Abstract LEF    The outline, pins and routing blockages of ``isu_top``
Liberty         Timing views of ``isu_top`` at SS, TT and FF
Netlists        The final netlists of both levels
SPEF            The extracted parasitics of both levels
SDC             The block's constraints, one file for each mode (``func`` and
                ``shift``)
GDS             The assembled layout, with the partitions merged
Manifest        The list of the files in the set
=============== ===============================================================

The views are written from the final database in one session for each
corner, in the functional mode, with nominal arcs (no derate, no uncertainty
and no driving cell). The integrator must take these from the flat figures
instead of the views:

* ``axi_clk`` exists only at the clock gate's output inside the block, so the
  Liberty view carries no generated clock and no arc on the ``s_axi_*``
  ports, only their capacitance. The AXI4-Lite ports are timed by their 1.1 ns
  budgets from the ``axi_clk`` edge, every second ``clk`` edge, which reaches
  the AXI4-Lite registers 450.6 ps after the ``clk`` pin at SS and 259.4 ps at
  FF (f13).
* ``s_axi_aresetn`` has only a setup arc to ``clk``, from the block's own
  1.3 ns bound to its synchronizer, and no hold arc. It is asynchronous to the
  chip.
* The clock-tree figures of the ``clk`` pin stop at the partition clock pins
  and leave out the partitions' own trees and the ``axi_clk`` sinks. The
  latencies under Clocks are the ones to use. The port arcs themselves carry
  the block's internal tree.
* ``scan_en`` has no arc, and the shift mode is not in the views. Its edges are
  timed as given under Scan.
* The memories' doubled derate is not in the arcs.

The partition's own views, the abstract and Liberty of ``isu_subcore``, are
in the set as the top's sign-off and the flat run read them. The top's layout
read an earlier set from the same routed partition, written before its repair
round's three swaps were made, whose arcs differ from these by at most
1.07 ps. Its LEF leaves 0.54 um open along
its west and east edges on M1 to M6, and its Liberty gives VDD and VSS as plain
inputs. The top's abstract covers M1 to M7 over the whole die and gives the M8
and M9 stripes as its supply pins.

The memory macros are empty cells in both GDS files, because the kit has no
layout for them, so the chip's DRC and LVS must take them as black boxes.

The sign-off's DRC ran on 185 of the top's 924 windows (isu_top r14) and on 36
of the partition's 176 windows (r22), with no judged marker, and the rest of
the GDS was not checked by the deck. The earlier draws of more windows (98 of
the partition's 176 over five draws, r16) were made on release 1.1's GDS
only. ASAP7 has no LVS deck, and LVS traced the metal and vias to the cells'
pins without extracting devices (r12).
