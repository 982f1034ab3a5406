Plainview-ISU plan
==================

Plainview-ISU is the warp issue subsystem of one streaming multiprocessor,
built on the ASAP7 PDK for a 900 MHz core clock (1.111 ns). The top level
``isu_top`` holds a spine of common logic and four instances of the hardened
partition ``isu_subcore``, two north of the spine and a mirrored pair south of
it. Each partition fetches, buffers and issues one warp instruction per cycle
to the register file and lanes that abut its outer edge.

There is no hardware scoreboard. The compiler writes a stall count, a yield
bit, two barrier selects and a wait mask into each instruction, and the
partition obeys them. The scheme follows "逆向英伟达GPU，解码芯片龙头的成功奥秘"
(Reverse-engineering NVIDIA's GPU, Semiconductor Industry Observer, May 2025),
in its sections on control bits, the issue scheduler and the front end. We
depart from it in three places, each explained below. The allocate stage does
not stall, the instruction buffer has four entries per warp instead of three,
and prefetch fetches the next line only.

Port formats, field positions, the timing seen at the ports, the eligibility
rules and the register map are fixed in Plainview-ISU interface and are not
repeated here.

Names
-----

The constraints, the flow scripts and the sign-off limits use these names.

=========== ===============================================================
Kind        Names
=========== ===============================================================
Levels      ``isu_subcore`` (instances ``u_subcore0`` to ``u_subcore3``),
            ``isu_top``
Clocks      ``clk`` (port ``clk``, 1.111 ns), ``axi_clk`` (generated at the
            top, ``clk`` divided by two, 2.222 ns, mode ``func`` only)
Modes       ``func``, ``shift`` (``clk`` at 10 ns, ``scan_en`` held high)
Resets      ``rst_n`` (core), ``s_axi_aresetn`` (AXI4-Lite), both active low
Scan        ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` at both levels
Sizing      parameter ``WARPS`` of ``isu_subcore``, 16 planned, 12 to 16
            accepted
=========== ===============================================================

Partition
---------

Pipeline
~~~~~~~~

An operation spends one cycle in each of five stages. Select picks a warp and
loads its stall counter and yield flag. Control increments the barrier counters
and reads the instruction body from the buffer macros. Allocate records the
register-bank read slots, or puts a variable-latency operation into its queue.
Transport carries the 140-bit operation register halfway to the outer edge, and
the port register beside the ``issue_op`` pins holds it in the fifth cycle.

A fixed-latency operation cannot be held in any stage after select, and it
reaches the port 4 cycles after select. Anything that could hold it (a
read-port conflict, a full queue) is settled at select as part of eligibility.
In the article the allocate stage waits for free read ports instead. At one
select per cycle two such waits add up, and an operation selected behind them
reaches the port 8 cycles after select, beyond the 6-cycle limit (Plainview-ISU
design review, R1).

Fetch
~~~~~

Each warp has a 51-bit PC. Fetch select takes one warp per cycle. It follows
the warp that issued last while that warp can fetch and has room, and otherwise
takes the youngest warp that can fetch and has room.

* A warp can fetch when it has started, has not exited and is not waiting on a
  line buffer.
* A warp has room when its buffered entries plus its fetches in flight are
  fewer than four.

Following the issuing warp keeps its buffer full while select stays on it. The
fallback keeps an exited or stalled warp from holding fetch (design review,
R3).

A jump is decoded as it is written into the buffer. The warp's PC then takes
the jump's address plus its offset, and fetches of that warp still in flight
are dropped.

The fetch loop runs as follows.

========= ==========================================================
Cycle     Work
========= ==========================================================
f         Fetch select, PC to the L0 tags and data ways
f + 1     Macro read, tag compare, way choice, instruction registered
f + 2     Buffer write, control fields into flops
f + 3     The entry can be selected
f + 4     After that select, the entry is free for fetch select
========= ==========================================================

An entry is taken at fetch select and given back when its instruction is
selected. A warp that issues back to back cycles all four entries through this
loop. The loop must therefore not grow beyond four cycles. The article finds
three entries enough for a shorter front end. Our L0 read needs a full cycle
before its result is registered, which adds one.

L0 instruction cache
~~~~~~~~~~~~~~~~~~~~

The L0 holds 8 KB in two ways of 32 sets with 128-byte lines. Each data way is
one ``fakeram_256x128`` with one instruction per row (row = set x 8 + slot).
Each tag way is one ``fakeram_32x46`` holding the 43-bit tag, with the other
three bits written as zero. The 64 valid bits and the 32 LRU bits are flops
cleared by ``rst_n``, so that no line hits after a reset whatever the macros
hold (design review, R4).

Fetch reads both tags and both data ways in the same cycle, picks the way after
the compare and registers the instruction. Fill copies have priority over fetch
for the ways.

Misses and prefetch
~~~~~~~~~~~~~~~~~~~

Misses go to two 1024-bit line buffers in flops. A demand miss on line L takes
one buffer. When the other buffer is free, prefetch is enabled and L + 1 is
neither cached nor pending, a prefetch of L + 1 takes the other buffer. A warp
that misses on a pending line waits on that buffer instead of asking again. The
tag lookup of L + 1 shares the tag read port with fetch.

Beats fill a buffer in order. Once the line is complete it is copied into the
victim way of its set, one row per cycle. The victim is an invalid way if there
is one and the LRU way otherwise. Its valid bit is cleared before the first row
is written, and the new tag is written and made valid with the last row. Until
then fetch reads the instruction straight from the line buffer.

Each buffer has at most one request outstanding, which limits a partition to
two.

Instruction buffer
~~~~~~~~~~~~~~~~~~

Each warp has four entries. The 128-bit bodies are held in two
``fakeregfile_64x64`` macros, bits 63:0 in one and 127:64 in the other, with
row = warp x 4 + entry. Fetch writes them and the control stage reads them. The
29 control bits of each entry are also kept in flops. Select then sees the
head's fields at once and the next entry's a cycle later.

An entry is freed by its select, but its body is read a cycle later in control.
Fetch select can take the freed entry in the next cycle and writes it two
cycles after that. The macro thus does not see a read and a write of one row in
the same cycle.

Stall and barrier counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each warp has a 4-bit stall counter, a yield flag and six 6-bit barrier
counters SB0 to SB5. In one cycle a barrier counter can take the write and read
barrier increments of the operation in control, two release events and the
read-window release of one operation. All of them are summed into one update,
with the saturation rules of Plainview-ISU interface, Barrier counters.

Issue select
~~~~~~~~~~~~

In each cycle select forms one eligibility bit per warp from flops and keeps
the warp it selected last cycle if that warp is eligible. Otherwise it takes
the youngest eligible warp. Start order is kept in an age matrix that is
updated when a warp starts.

The read-slot and queue conditions look ahead. For the head of each warp,
select builds the read-slot table as it will stand when that head reaches
allocate, from the current table, the claims of the operations in control and
allocate and the queue head if it is ready to leave in this cycle. This lookahead and the
16-way pick are the longest paths in the partition, and we place select next to
the head-control flops for that reason.

Control and allocate
~~~~~~~~~~~~~~~~~~~~

The allocate stage holds a table of the two banks' read ports for the next
three cycles. Each used source takes the earliest free cycle of its bank, in
source order. Select has already shown that the cycles exist, so allocate only
records them. The partition releases the read barrier of an operation at the
end of its read window.

Variable-latency queue
~~~~~~~~~~~~~~~~~~~~~~

Variable-latency operations wait in a queue of four 140-bit operations and
leave in order. The drain rule is in Plainview-ISU interface, Variable-latency
queue. The head leaves in a cycle whose allocate stage holds no fixed-latency
operation, since the transport stage takes one operation a cycle. When control
holds a fixed-latency operation, the head leaves beside it only if that
operation still finds its read slots behind the head's claims and is not for
the same interval-2 unit, so the head never takes a read slot that a selected
operation will need (design review, S1 and S4). An operation that meets an
empty queue in allocate can leave in that cycle, and a queued load or store
then costs select no slot. The head is also held to its unit's interval
against operations already on their way to the port, and to ``exec_busy``
delayed two cycles behind the copy that select uses, which gives it the same
lead time (design review, S1 and S3). When the queue is full or its head has
waited the number of cycles given there, select stops taking fixed-latency
operations until the queue moves.

The test beside the operation in control uses only registered values of
that cycle. Select's read-slot lookahead counts the head's claims whenever it is ready,
even if the test then keeps it, so that the test adds no logic to the select
path, and the hold is lifted only by a leave that needs no such test.

Note that the waiting time also counts cycles in which the head waits for
``exec_busy``. A unit that stays busy for long therefore stops all
fixed-latency issue in its partition until it frees.

Exit and block barriers
~~~~~~~~~~~~~~~~~~~~~~~

An exit stops the warp's fetch and discards its younger buffer entries. The
slot is reported free to the spine only after the warp's counters are zero and
its last operation and fetch have left the pipeline, so that no late release,
queued operation or old fetch reaches the next warp in that slot (design
review, R2).

A block barrier instruction reports an arrival to the spine and holds the warp
until the spine releases its block.

Size
~~~~

At ``WARPS`` = 12 a partition maps to 42,923 standard cells and its six
macros (run r14, on the RTL of ``dff8973``). The cells take 5,484 um² at
synthesis, and with the macros' 3,413 um² they fill 52.93% of the core
(Target checks, Clean rebuild). The synthesis of run r16, which repeats that
of r14, gives them as follows.

============================================ ====== ==========
Cells                                        Count  Area (um²)
============================================ ====== ==========
Flops (``DFFHQNx1``)                         6,996  2,040
AND-OR and OR-AND gates (AO, OA, AOI, OAI)   14,411 1,597
AND, OR, NAND and NOR gates                  12,921 1,172
XOR, XNOR and majority gates                 1,720  269
Buffers                                      3,467  256
Inverters                                    3,406  150
Tie cells                                    2      0
Total                                        42,923 5,484
============================================ ====== ==========

The flops become scan flops after synthesis (see Partition outline). The
count is under the 72,000 cells at which the sign-off's size check fails.

Our first estimate, made before the RTL, was 7,500 flops and 24,000 to 25,000
cells at ``WARPS`` = 16. The first synthesis at 16 warps (run r02) gave
51,943 cells. Its flops came close to the estimate, unit by unit:

================================ ============ ============================
Unit                             Estimate     r02
================================ ============ ============================
Line buffers and miss unit       2,048        2,261 (2,048 line buffers)
Buffer control fields            1,920        2,000
Fetch select and PCs             820          1,032
Barrier counters                 576          592
Variable-latency queue           560          559
Other registers                  1,580        1,642
Total                            about 7,500  8,086
================================ ============ ============================

The logic around them was about 2.2 times the estimate. ASAP7 has no flop with
an enable, so every register that holds its value takes a multiplexer in front
of each bit. We set ``WARPS`` to 12, the accepted value nearest the estimate,
which gave 42,885 cells and 6,996 flops (run r04). The queue change of r10 and
the assertion-only change after the RTL freeze moved the count to 42,923 (run
r14).

Spine
-----

West port registers
~~~~~~~~~~~~~~~~~~~

Every west input and output is registered beside its pin. The west end of the
spine also holds the miss arbiter, warp launch and the AXI4-Lite block.

Miss arbiter
~~~~~~~~~~~~

Each partition's one-cycle miss requests enter a two-entry queue in the spine.
The queue cannot overflow because a partition has at most two requests
outstanding. A round-robin arbiter over the four queues offers one request per
cycle on ``fetch_req``. It picks a request round robin, from the partition
after the one picked last, as soon as the register behind ``fetch_req`` has
room, and a request queued later does not overtake it. A miss at the partition
pins in cycle m is at ``fetch_req_valid`` in m + 3 when the arbiter is idle. An eight-entry order FIFO records the partition of each
transferred request, and fill beats go to the partition at its head, four beats
to a line. A beat that arrives with the FIFO empty is dropped and sets a sticky
error bit.

Fill distribution
~~~~~~~~~~~~~~~~~

The 256-bit beat is registered at the west end, again at mid-span and at each
partition's pins, with a valid bit per partition decoded from the order FIFO.
The fill port needs no ready, because each beat has a line buffer waiting for
it.

Release router
~~~~~~~~~~~~~~

Both events of a cycle are registered at the west pins, decoded by warp bits
1:0 and registered again on the partition side of the spine, beside each
partition. A partition can receive both events in one cycle. The path has the
same register count for all four partitions, so that a compiled stall count
does not depend on which partition runs the warp.

Warp launch
~~~~~~~~~~~

The spine has 16 block slots. A launch is accepted when a slot and enough warps
are free. A launch of more than 4 x ``WARPS`` warps is accepted, discarded and
flagged, so that ``launch_ready`` cannot stay low for good when ``WARPS`` is
below 16 (design review, R10).

The spine picks free warps, numbers them across the partitions and sends one
start command per partition per cycle, with the local warp and the block slot.
The start PC reaches all four partitions on one common 51-bit bus.

Each slot counts its live warps and barrier arrivals. A slot's live count is
the block's size from its transfer, so a barrier waits for every warp of the
block, started or not. When the arrivals reach the live count, the spine releases that slot's barrier in all four partitions.
An exit lowers the live count, which can also complete a barrier, and the slot
is freed with its last warp. Where requests meet, we fix the order as follows.

* An exit and an arrival of one block in the same cycle are both counted
  before the comparison.
* A freed slot or warp can be given to a launch a few cycles after its done,
  as Plainview-ISU interface, Meeting requests, counts them from the partition
  pins.
* Done, arrival and release reports from different partitions in one cycle
  are all applied in that cycle.

AXI4-Lite registers
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite interface and ``CONTROL`` are in the ``axi_clk`` domain. All
other registers are in the ``clk`` domain under ``rst_n``, because a register
on ``axi_clk`` samples only on alternate core edges and would miss half of the
one-cycle events (design review, R8). The AXI side reads them over a
synchronous, timed path.

A write to ``ERROR`` lasts two core cycles. The core side acts on it in only
one of them, so that a bit clears once. When an error sets a bit in the cycle
in which a write clears it, the set wins.

AXI4-Lite clock
~~~~~~~~~~~~~~~

``axi_clk`` is ``clk`` through an integrated clock gate that a divider flop
enables on alternate cycles. The gate passes all edges in shift mode and while
the divider is in reset, so that the AXI4-Lite registers shift and see their
reset. ``axi_phase`` comes from a flop beside its pin that toggles with the
divider. Paths between ``clk`` and ``axi_clk`` are synchronous and timed with
no exception.

Resets
------

All resets in the RTL are synchronous, because the ASAP7 scan flop has no
asynchronous reset. ``rst_n`` reaches each partition through a register on the
spine side and another at the partition's pins, and is then buffered to the
flops. A reset of one domain leaves the other running. What each reset does at
the ports is given in Plainview-ISU integration notes, Resets.

``s_axi_aresetn`` also reaches a two-flop synchronizer on ``clk``. The divider
is reset while ``rst_n`` and the synchronized ``s_axi_aresetn`` are both low.
The AXI4-Lite registers are reset by ``s_axi_aresetn`` or by a hold flop. The
hold flop is set while the synchronized reset is low and is cleared in a
``clk`` cycle that ``axi_clk`` skips. The registers therefore leave reset on a
divided edge, and all AXI readies stay low until then (design review, S2).

The hold is needed because releasing on ``s_axi_aresetn`` alone fails. With
both resets low the gate passes each ``clk`` edge, and a reset that rises 1.1
ns after one edge meets the next edge 11 ps later. The direct path is timed as
an ``axi_clk`` input like the other ``s_axi_*`` ports. The constraints bound
the synchronizer input with a maximum delay and no hold check.

Fixed latencies
---------------

Compiled stall counts assume the latencies below. The Statement of Work,
section Interfaces and floorplan, limits the first two to 6 cycles. We read its
"first dependent issue" as the cycle in which select takes the dependent
instruction, which is how the stall counts see it.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 12

   * - Path
     - Cycles
     - Limit
     - Margin
   * - Select to ``issue_op``, fixed-latency operation
     - 4
     - 6
     - 2
   * - Release event at the west port to the first dependent select
     - 4
     - 6
     - 2
   * - Release event at the west port to that operation at ``issue_op``
     - 8
     - none
     -
   * - Counter release to the select that it readies
     - 1
     - 1
     - 0

A release event at the west port in cycle 0 is registered at the west pins at
the end of cycle 0, on the partition side of the spine at the end of cycle 1,
at the partition's pins at the end of cycle 2, and applied to its counter at
the end of cycle 3. The dependent instruction can be selected in cycle 4.

A variable-latency operation has no fixed latency. Its consumers wait on
barrier counters, and the limits do not apply to it.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle of 1.5:1 whose long edges face the spine and the
register file. It is sized for 53% utilization, counting cells and macros
against the core area, at the first synthesis. Its six macros take a fixed
area.

===================== ================== ===== ============= =========== ===========
Macro                 Use                Count Size (um)     Area (um²)  Total (um²)
===================== ================== ===== ============= =========== ===========
``fakeram_256x128``   L0 data way        2     16.72 x 84    1,404.5     2,809.0
``fakeram_32x46``     L0 tag way         2     6.08 x 11.2   68.1        136.2
``fakeregfile_64x64`` instruction buffer 2     8.36 x 28     234.1       468.2
Total                                                                    3,413.3
===================== ================== ===== ============= =========== ===========

The core area, height H (short edge) and width W (long edge) follow from the
cell area A_cell::

    A_core = (A_cell + 3,413 um²) / 0.53
    H      = sqrt(A_core / 1.5)
    W      = 1.5 x H

A_cell is the synthesized standard-cell area, with plain flops. H is then
rounded up to whole rows of 0.27 um. Scan replacement comes after synthesis.
The ASAP7 scan flop (``SDFHx1``, 0.3645 um²) is 0.073 um² larger than
``DFFHQNx1`` (0.2916 um²), so the 6,996 flops add about 510 um² and placement
starts at 56%.

At ``WARPS`` = 12 the synthesis gave A_cell = 5,499 um² (run r04), so A_core is
16,815 um², H is 105.9 um and W is 158.8 um. On the site grid the core is
158.814 x 105.84 um (2,941 sites by 392 rows), inset 0.54 um in a die of
159.894 x 106.92 um.

Two bounds hold before any logic gate is counted.

* A data way stands 84 um tall from the spine edge. With its 1.08 um halo, H
  is at least 85.1 um and W at least 127.6 um.
* The 7,500 estimated flops as scan flops take 2,734 um². With the macros this
  gives A_core of at least 11,598 um², or 132 x 88 um.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Data flows from the spine edge to the outer edge.

* The two data ways stand at the short edges, flush with the core edge and the
  spine edge, with their M4 pins facing inward. The east one is placed R0 and
  the west one MY.
* The tag ways sit beside their data ways near the spine edge, with fetch and
  the line buffers between them.
* The buffer macros sit in the middle.
* Select, control, allocate and the queue lie toward the outer edge, with the
  transport register halfway between allocate and the port register.
* Port registers sit along the edge that carries their pins.

All macro pins are on M4 along one edge, and no macro is rotated. The macros
block M1 to M4, which leaves M5 and M6 for wiring over them.

The spine edge carries 425 pins and the outer edge 148, all on M5. At two
tracks a pin (0.096 um) they need 41 um and 14 um of edge. Both fit in the
middle of their edges, clear of the data ways.

Spine height
~~~~~~~~~~~~

Partitions take M1 to M6 and the top's M7 runs north to south. All east-west
top wiring therefore runs on M4 and M6 inside the spine. M2 is left to cell
access. The west-end pins use the same two layers. We count both.

======================================================= ======
East-west wiring at the west end                        Tracks
======================================================= ======
Fill data and four valid bits                           260
Start commands (4 x 9) and the common start PC (51)     87
Miss requests (4 x 50)                                  200
Release events (4 x 20)                                 80
Done, arrival and barrier release (4 x 15)              60
Enables, issue strobes and counter errors (4 x 4)       16
Scan links, ``scan_en`` and ``rst_n``                   20
Counted                                                 723
Allowed, with room for the clock trunk and detours      800
======================================================= ======

=============================================== ====
West-end pins                                   Pins
=============================================== ====
``fill_valid``, ``fill_data``                   257
``fetch_req_valid``, ``_addr``, ``_ready``      50
``release_event``                               24
``launch_valid``, ``_data``, ``_ready``         66
AXI4-Lite, five channels, and ``s_axi_aresetn`` 113
``scan_in``, ``scan_out``                       16
``clk``, ``rst_n``, ``scan_en``, ``axi_phase``  4
Total                                           530
=============================================== ====

The AXI4-Lite count includes ``AWPROT``, ``ARPROT`` and ``WSTRB``.

The ASAP7 pitches are 0.048 um on M4 and 0.064 um on M6, or 20.8 and 15.6
tracks per um of spine height. The M6 straps (see Power) block about 14% of the
M6 tracks, which leaves 13.5 and gives 34.3 tracks per um in all. Pins go on
alternate tracks, the pin placer's default spacing, which gives 17.2 pin slots
per um.

============ ====== ============= ========= ================
Height (um)  Tracks Wiring share  Pin slots Pin share
============ ====== ============= ========= ================
30           1,030  78%           515       103%
60           2,060  39%           1,030     51%
============ ====== ============= ========= ================

At 30 um the pins do not fit and the wiring leaves little room for the spine
logic on those layers. At 60 um both take about half or less, and the spine's
14,000 cells route on the rest. We take 60 um.

Die
~~~

The north pair is placed R0 with its spine edge to the south, and the south
pair MX. ``u_subcore0`` is north-west, ``u_subcore1`` north-east,
``u_subcore2`` south-west and ``u_subcore3`` south-east. The plain channel
between the two partitions of a row carries no logic and is at most 10 um wide.

The spine runs the full width of the die between the rows. A strip of four
standard-cell rows (1.08 um) between each partition's outer edge and the die
edge holds the port buffers of ``issue_op*`` and ``exec_busy*``. One row takes
the 148 buffers of a partition (0.378 um each as ``BUFx4``) at about 40% use.
The other rows take the hold delay of ``exec_busy`` (see Port budgets).

A partition origin must lie on a grid of 0.432 um in x and 2.16 um in y, so
that its pins fall on the top's M5 tracks and its rows on the top's rows in
both orientations. Nothing crosses between the two partitions of a row, so they
stand one grid step apart rather than 10 um. The floorplan (isu_top run r02)
gives:

============================== ============
Figure                         Value (um)
============================== ============
Channel between partitions     0.378
Spine height                   61.56
Port strips                    1.08 each
Die                            321.894 x 279.72
============================== ============

The spine height is the first grid step above 60 um.

Clocks
------

Tree
~~~~

``clk`` enters at the spine's west end. The top tree is a balanced trunk along
the spine to the four partition clock pins, which sit at the middle of each
spine edge, and to the spine registers. Inside each partition the tree balances
the macro clock pins with the flops. The south pair is mirrored with its tree.

The AXI4-Lite registers hang behind the clock gate. Their branch leaves the
trunk early enough to absorb the gate's delay.

Budget
~~~~~~

The targets are at most 595 ps from the ``clk`` port to any flop or macro clock
pin (714 ps behind the AXI4-Lite divider) and at most 100 ps of flat skew
across all sinks. We split them as follows.

=========================================== ============ =========
Sinks                                       Budget (ps)  Spread
=========================================== ============ =========
Partition clock pins, from the ``clk`` port 220          ±10
Partition sinks, from the partition pin     280          ±30
Partition flops, from the ``clk`` port      500          ±40
L0 data ways (2 per partition)              500          ±40
L0 tag ways (2 per partition)               500          ±40
Buffer macros (2 per partition)             500          ±40
Spine and west port registers               500          ±30
AXI4-Lite registers                         500          ±30
=========================================== ============ =========

All sinks then lie between 460 and 540 ps. That is 80 ps of skew against the
100 ps limit, and 55 ps of margin against 595 ps. The remaining 20 ps of skew
covers the mirrored pair and extraction. The AXI4-Lite registers could take 714
ps by their limit, but the flat skew limit keeps them in the same window.

This is the first budget. The windows that replaced it, and the measured
latency of every partition and of each of the 24 macros, are in Plainview-ISU
clock budget, Budget and Both levels. The macros have typical-only Liberty views.
Their clock-pin load (25 fF) and all macro latencies are therefore estimates,
and timing gives these instances a 10% derate. The read access of a
``fakeram_256x128`` is 218 ps in its typical view, or about 240 ps with that
derate. That leaves about 800 ps of the cycle for the tag compare, the way
choice and the wire to the fetch register, also an estimate.

Port registers at both levels sit close to the mean arrival of their clock,
because the port budgets count from that mean.

Port budgets
------------

Top budgets
~~~~~~~~~~~

These are the targets of the Statement of Work, section Targets, counted from
the mean clock arrival at the port registers.

================================================ ======================== ============
Ports                                            Budget                   Clock
================================================ ======================== ============
``fill_*``, ``launch_valid``, ``launch_data``    450 ps input             ``clk``
``launch_ready``                                 450 ps output            ``clk``
``fetch_req_*``                                  500 ps input and output  ``clk``
``release_event``, ``exec_busy*``                555 ps input             ``clk``
``issue_op*``                                    445 ps output            ``clk``
``s_axi_*``                                      1.1 ns input and output  ``axi_clk``
All other ports                                  555 ps                   ``clk``
All ports in shift mode                          40% of the period        ``clk``
================================================ ======================== ============

Partition budgets
~~~~~~~~~~~~~~~~~

A partition port connects either to a spine register over a short path or
through the port buffer strip to a die pin. With 33 ps of setup uncertainty a
cycle leaves 1,078 ps to share.

=============================== ================ =====================================
Partition ports                 Budget           Derivation
=============================== ================ =====================================
Spine-edge inputs               600 ps max,      The partition keeps 478 ps from pin
                                40 ps min        to port register, the spine 600 ps
Spine-edge outputs              600 ps max       The partition keeps 478 ps from port
                                                 register to pin, the spine 600 ps
``issue_op``                    500 ps output    The top's 445 ps plus 55 ps for the
                                                 buffer strip
``exec_busy``                   600 ps max,      The top's 555 ps plus 45 ps for the
                                40 ps min        buffer strip
All ports in shift mode         40% of 10 ns     4 ns outside and 6 ns inside, so
                                                 only hold is tight
=============================== ================ =====================================

A port register beside its pin needs a small part of 478 ps, and most of the
cycle goes to the spine, whose wires are long. The fill bus runs up to about W
from its mid-span register to the farthest partition pin.

The 40 ps minimum is what the partition asks of the spine for hold. The spine
meets it from its launch flop's clock-to-output at the fast corner, less any
lead of its clock over the partition's mean arrival. On ``exec_busy`` the top
budget allows 0 ps. The buffer strip must therefore add at least 40 ps at the
fast corner.

Power
-----

Partitions have M1 and M2 rails, straps on M5 and M6 and supply pins on M6. The
M6 straps come in VDD and VSS pairs of 0.288 um at a 5.4 um pitch. The top has
the same rails and straps in the spine, and an M8 and M9 mesh over the whole
die, joined to the partitions' M6 straps by via stacks through M7.

M8 runs parallel to M6, and each M8 stripe lies over an M6 strap of the same
net. Mirroring the south pair reverses the order of the nets within each strap
pair. The top therefore takes its M8 stripe positions for each row from that
row's placed partitions.

The static IR limit is 2% per rail, and the drops of the two levels add. We
give a partition 0.5% and the top 1.5%. At the typical supply of 0.7 V that is
3.5 mV inside a partition and 10.5 mV at the top. The top gets the larger share
because it carries the current of all four partitions and the spine across the
die. A partition's current reaches its rails through short strap runs instead.

============================ ====== ========== ================
Macro                        Count  mW each    mW per partition
============================ ====== ========== ================
``fakeram_256x128``          2      3.0        6.0
``fakeram_32x46``            2      0.8        1.6
``fakeregfile_64x64``        2      1.2        2.4
Total                                          10.0
============================ ====== ========== ================

The macros draw 14.3 mA per partition at 0.7 V, or 57 mA for the four. The data
ways carry 60% of it at the short edges, and the partition's straps must be
dense over them. The cell power comes from the workload run and is not yet
known.

Scan
----

All flops become scan flops after synthesis. The ASAP7 scan flop has only an
inverted output, and the chains invert. Each partition has eight chains of 874
or 875 flops (run r04). Top chain k runs from ``scan_in[k]`` through chain k of
``u_subcore0`` to ``u_subcore3``, then spine segment k, to ``scan_out[k]``. The
plan as first written put the spine segment first, and the Statement of Work
sets no chain order. We put it last because a spine
segment ahead of ``u_subcore0`` rewires the partition's ``scan_in`` pins, and
the sign-off equivalence check compares every input of a hardened block against
the synthesized netlist, with no way to name those pins as inserted. With the
segment last, only the top's ``scan_out`` ports change driver, and they are
declared as inserted (isu_top run r03). Clock gates take ``scan_en`` on their
test enable, and all registers shift on the shift clock. Memories, clock gates
and the divider sit behind wrappers.

Routing layers
--------------

=============== ======================================= ========================
Level           Signals                                 Power
=============== ======================================= ========================
``isu_subcore`` M1 to M6, pins on M5                    M1, M2 rails, M5, M6
                                                        straps, pins on M6
``isu_top``     M1 to M7, M7 north to south only, west  M8 and M9 mesh, spine
                pins on M4 and M6, north and south pins rails and straps
                on M5
=============== ======================================= ========================

RTL freeze
----------

The RTL is frozen at commit ``7e32109``, whose last change ended the queue's
fixed-latency hold in the cycle that the head leaves (a traced loss of issue
slots in the workload run). After the freeze an RTL change needs a reason from
a report, a review or a failing test. Three changes followed:

* assertions only (``e119215`` and ``dff8973``, from failing gate-level runs
  of the top), which left the function unchanged but moved the synthesized
  netlist from 43,043 to 42,923 cells, so the layouts were rebuilt (r14);
* the warp launch's start pointer (``170eb79``, a failing bench case), in the
  spine only (isu_top r13);
* the queue head's leave beside a fixed-latency operation in control
  (``84d950f``), because loops that fit the stated workload issued 924 to 942
  operations per partition per 1,000 cycles, below the goal of 950. Both
  levels were laid out again from it (r22, isu_top r14).

The floorplan at 53% gives these outlines. The measured latencies, power and
drop are in the clock budget and the run records.

================ ======================= ===========
Outline          Width x height (um)     Area (um²)
================ ======================= ===========
``isu_subcore``  159.894 x 106.92 (1.50) 17,096
``isu_top``      321.894 x 279.72        90,040
================ ======================= ===========
