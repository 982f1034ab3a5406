Plainview-ISU interface
=======================

Plainview-ISU is the warp issue subsystem of one streaming multiprocessor. The
top level ``isu_top`` holds the spine logic and four instances of the hardened
partition ``isu_subcore`` (``u_subcore0`` to ``u_subcore3``). Each partition
fetches, buffers and issues one warp instruction per cycle to its register file
and lanes. Dependencies between instructions are resolved from control fields
that the compiler sets in every instruction. There is no hardware scoreboard.

Every port is synchronous to the rising edge of ``clk`` (1.111 ns), except the
AXI4-Lite port, which is synchronous to ``axi_clk`` (``clk`` divided by two).
A cycle number below counts ``clk`` cycles. "Cycle c at a port" means the value
that the port carries in cycle c and that is sampled at the edge that ends
cycle c.

Clocks and resets
-----------------

========================= ====== =====================================================
Port                      Dir    Function
========================= ====== =====================================================
``clk``                   in     Core clock, 900 MHz
``rst_n``                 in     Core reset, active low, synchronous to ``clk``
``s_axi_aresetn``         in     AXI4-Lite reset, active low, synchronous to ``axi_clk``
``axi_phase``             out    High in the ``clk`` cycle that ends with a rising
                                 edge of ``axi_clk``
``scan_en``               in     Scan shift enable
``scan_in[7:0]``          in     Scan chain inputs
``scan_out[7:0]``         out    Scan chain outputs
========================= ====== =====================================================

``rst_n`` is the multiprocessor's core reset. The L1 instruction cache and the
memory pipeline share it, so no fill beat or release event that belongs to
work from before a core reset arrives after it.

``rst_n`` must be held low for at least 4 cycles. ``s_axi_aresetn`` must be held
low for at least 4 ``axi_clk`` cycles.

``rst_n`` is registered in the spine and again at each partition pin, so the
partitions enter and leave reset two cycles after the spine. ``issue_op`` can
still carry an operation in the first two cycles after ``rst_n`` falls, and
its value is not defined while ``rst_n`` is low. ``launch_ready``,
``fetch_req_valid`` and every AXI4-Lite ready and valid are registered. They are
low from the first edge of their clock that samples their reset low until the
reset ends, and no transfer is taken at an edge that samples its reset low. The
sources of launches and AXI4-Lite transfers share these resets, so they hold
their valid low while the reset is low.

While ``s_axi_aresetn`` is low, the AXI4-Lite registers return to their
defaults, the partitions see the default ``CONTROL`` value as from a write that
completes at the first ``axi_clk`` edge that samples the reset, and the core
runs on. ``s_axi_aresetn`` reaches the ``axi_clk`` divider through a two-flop
``clk`` synchronizer. The divider is reset only while both resets are low, and
the clock gate then passes every edge, so ``axi_clk`` runs at the ``clk`` rate
and ``axi_phase`` is high in every cycle. The AXI4-Lite registers are held in
reset until ``axi_clk`` divides again and all leave reset on one divided edge.
While ``rst_n`` alone is low, ``axi_clk`` keeps dividing and reads of the
``clk``-domain registers return their reset values.

Top-level ports
---------------

All top inputs and outputs except the ``issue_op*`` and ``exec_busy*`` groups
are at the west end of the spine.

============================ ===== ====== ==============================================
Port                         Width Dir    Function
============================ ===== ====== ==============================================
``fill_valid``               1     in     L1 fill beat valid
``fill_data``                256   in     L1 fill beat (two instructions)
``fetch_req_valid``          1     out    L0 miss request to the L1
``fetch_req_addr``           48    out    Line address (instruction address bits 50:3)
``fetch_req_ready``          1     in     L1 accepts the request
``release_event``            24    in     Two release events, bits 11:0 and 23:12
``launch_valid``             1     in     Thread-block launch valid
``launch_data``              64    in     Launch descriptor
``launch_ready``             1     out    Launch accepted
``issue_op0`` .. ``3``       140   out    Issued operation of partition 0 to 3
``exec_busy0`` .. ``3``      8     in     Execution unit busy, one bit per unit
``s_axi_*``                        both   AXI4-Lite slave, 12-bit address, 32-bit data
============================ ===== ====== ==============================================

Instruction addresses
~~~~~~~~~~~~~~~~~~~~~

An instruction is 128 bits (16 bytes). An instruction address is 51 bits: a
48-bit line address (bits 50:3) and a 3-bit slot within the 128-byte line
(bits 2:0). Program counters and jump targets are instruction addresses.

Fill and fetch request
~~~~~~~~~~~~~~~~~~~~~~

A request is transferred in a cycle where ``fetch_req_valid`` and
``fetch_req_ready`` are both high. While ``fetch_req_valid`` is high and
``fetch_req_ready`` is low, ``fetch_req_valid`` and ``fetch_req_addr`` hold. The L1 returns every
requested line as four beats on ``fill_valid``/``fill_data``, in request order,
beat 0 first. Beat k holds instruction slot 2k in bits 127:0 and slot 2k+1 in
bits 255:128. Beats of one line need not be in consecutive cycles. There is no
ready on the fill port: the subsystem accepts a beat in any cycle. The first
beat of a line may arrive in the cycle after the request transfer, or later. A
beat belongs to the requests transferred in its own cycle or earlier. A beat
with none of them outstanding is dropped and sets ``ERROR[0]``; a beat in the
cycle of the only request's transfer is taken as that line's first beat.

Release events
~~~~~~~~~~~~~~

====== ========= ===========================================================
Bits   Field     Meaning
====== ========= ===========================================================
11     valid     The event is present
10:5   warp      Multiprocessor warp number. Bits 1:0 select the partition,
                 bits 5:2 are the partition's local warp
4:2    counter   Barrier counter SB0 to SB5 (values 6 and 7 are ignored)
1:0    count     The counter is released by count + 1
====== ========= ===========================================================

Both events of a cycle are applied. An event at the west port in cycle c is
applied to its counter at the end of cycle c + 3, so that an instruction that
waits on the counter can be selected in cycle c + 4 and reach ``issue_op`` in
cycle c + 8.

Thread-block launch
~~~~~~~~~~~~~~~~~~~

A launch is transferred in a cycle where ``launch_valid`` and ``launch_ready``
are both high. Once ``launch_valid`` is high, the source holds it and
``launch_data`` unchanged until the transfer.

``launch_ready`` is raised only for a launch that is offered and fits. A launch
offered from cycle c, with a free block slot, enough free warps and no launch
still starting, sees ``launch_ready`` high in cycle c + 2. After a transfer in
cycle t, ``launch_ready`` stays low until the block's last start command has
left, and rises again at the earliest in cycle t + 4 + r, where r is the number
of start rounds of the block.

A launch of more than 4 x ``WARPS`` warps sees ``launch_ready`` with the same
timing as any other (c + 2, not while a block is starting), whatever the free
slots and warps. It starts nothing, and sets ``ERROR[1]`` two cycles after its
transfer.

Start commands leave in rounds of one warp per partition and cycle, the first
round in cycle t + 2. The partitions are taken in turn from a start pointer, and
each partition that has a free warp starts its lowest free local warp until the
block is complete. The pointer then moves on past the last partition used, so
consecutive warps of a block, and the first warp of the next block, go to
consecutive partitions. ``rst_n`` sets the pointer to partition 0. A start
command reaches the partition pins two cycles after its round, and the warp's
first fetch is selected two cycles later, in t + 6 for the first round. When that
fetch misses and the miss arbiter is idle, its line request is at
``fetch_req_valid`` in cycle t + 13.

====== ============= ========================================================
Bits   Field         Meaning
====== ============= ========================================================
50:0   start_pc      Instruction address of the first instruction
56:51  warps_minus1  Number of warps in the block, less one (1 to 64 warps)
63:57  tag           Block tag, shown in the block status registers
====== ============= ========================================================

Issued operation
~~~~~~~~~~~~~~~~

``issue_opN`` carries one operation of partition N. There is no backpressure:
the register file and lanes take every operation in the cycle that it
appears.

======== ============ =====================================================
Bits     Field        Meaning
======== ============ =====================================================
139      valid        An operation is present
138:135  warp         Local warp of the partition (multiprocessor warp number
                      is local warp x 4 + N)
134      var_latency  Copy of the instruction's variable-latency flag
133:128  read_slots   Two bits per source: 129:128 source 0, 131:130 source
                      1, 133:132 source 2. Value k (1 to 3) means that the
                      register file reads the source in port cycle p + k,
                      where p is the cycle in which the operation is at the
                      port. Zero means that the source is not used
127:0    instruction  The instruction, unchanged
======== ============ =====================================================

Each register bank has one read port. No two sources of any operations of one
partition are given the same bank in the same cycle.

Execution busy
~~~~~~~~~~~~~~

``exec_busyN[u]`` high in cycle c tells partition N that unit u can take no
operation that reaches the port in cycle c + 5. An operation for unit u appears
at ``issue_opN`` in cycle p only if ``exec_busyN[u]`` was low in cycle p - 5.
A unit must accept every other operation.

Instruction format
------------------

The issue logic reads the control fields below. All other bits pass through
unchanged.

======== ============== ==================================================
Bits     Field          Meaning
======== ============== ==================================================
3:0      stall          Stall count
4        yield          Yield
7:5      wr_barrier     Write barrier select (0 to 5: SB0 to SB5, 6 and 7:
                        none)
10:8     rd_barrier     Read barrier select (as above)
16:11    wait_mask      Bit k set: wait until SBk is zero
19:17    unit           Execution unit
20       var_latency    Variable-latency operation
21       src0_used      Source 0 is read
22       src0_bank      Register bank of source 0
23       src1_used
24       src1_bank
25       src2_used
26       src2_bank
28:27    kind           0 plain, 1 jump, 2 exit, 3 block barrier
47:32    jump_offset    Signed jump offset in instructions, from the jump's
                        own address (kind 1 only)
======== ============== ==================================================

Bits 28:0 are the control fields that the partition keeps in flops for every
buffered instruction.

Execution units
~~~~~~~~~~~~~~~

==== ====================== ===================
Unit Name                   Initiation interval
==== ====================== ===================
0    integer                1
1    FP32 A                 1
2    FP32 B                 1
3    branch and uniform     1
4    special function       2
5    FP64                   2
6    load and store         1
7    tensor                 2
==== ====================== ===================

Two operations for a unit with an interval of 2 never reach ``issue_opN`` in
consecutive cycles.

Partition ports (``isu_subcore``)
---------------------------------

Every partition port is registered inside the partition, next to its pin.

Spine edge:

========================== ===== ==== =============================================
Port                       Width Dir  Function
========================== ===== ==== =============================================
``clk``, ``rst_n``         1     in
``scan_en``                1     in
``scan_in``, ``scan_out``  8     in,  Chain k of the partition
                                 out
``fill_valid``             1     in   Fill beat for this partition
``fill_data``              256   in   Fill beat
``miss_valid``             1     out  One-cycle miss request
``miss_addr``              48    out  Line address
``miss_prefetch``          1     out  The request is a next-line prefetch
``release_event``          20    in   Two events, bits 9:0 and 19:10, each
                                      {valid, warp[3:0], counter[2:0], count[1:0]}
``start_valid``            1     in   Start a warp
``start_warp``             4     in   Local warp
``start_slot``             4     in   Block slot of the warp
``start_pc``               51    in   Start PC (one bus shared by all partitions)
``done_valid``             1     out  A warp slot is free again
``done_warp``              4     out
``arrive_valid``           1     out  A warp arrived at a block barrier
``arrive_slot``            4     out  Its block slot
``bar_release_valid``      1     in   Release the block barrier of a slot
``bar_release_slot``       4     in
``issue_enable``           1     in   Selection allowed
``prefetch_enable``        1     in   Next-line prefetch allowed
``stat_issue``             1     out  An operation was selected
``error_counter``          1     out  A barrier counter saturated (one cycle)
========================== ===== ==== =============================================

Outer edge:

========================== ===== ==== =============================================
``issue_op``               140   out  Issued operation
``exec_busy``              8     in   Execution unit busy
========================== ===== ==== =============================================

``stat_issue`` and ``arrive_valid`` are raised from the control stage, so they
are at the pins two cycles after the select. ``ISSUE_COUNTn`` counts an
operation selected in cycle s from cycle s + 4. ``error_counter`` is high at
the pin two cycles after the update that saturated.

A next-line prefetch for a fetch selected in cycle f is made only if
``prefetch_enable`` is high at the pin in f + 1, which also frees the fetch slot
of f + 3, and again in f + 4.

A partition has at most two miss requests outstanding (one per line buffer),
so the spine keeps a two-entry queue for each partition and needs no ready.
Fill beats for a partition arrive in the order of its requests, four beats a
line.

``miss_addr`` and ``miss_prefetch`` change only in a cycle in which
``miss_valid`` is high, and they are 0 after a reset until the first request,
so the long wires to the spine toggle once per request.

``rst_n`` and ``start_valid`` are registered alike at the pins, so a start is
taken in every cycle in which ``rst_n`` is high at the pin, the first cycle
after a reset included.

AXI4-Lite registers
-------------------

Unmapped addresses read as zero and ignore writes. Address bits 1:0 are
ignored. Every response is OKAY.
Every writable bit lies in byte 0, so a write acts only when ``s_axi_wstrb[0]``
is set. The protection bits are ignored. A read is taken at one ``axi_clk``
edge and its data is returned at the next: the register is sampled in the
``clk`` cycle that ends with that edge, and ``s_axi_rvalid`` rises with it, so
the data is transferred two edges after the address at the earliest. A write
completes one ``axi_clk`` edge after both its address and its data have been
taken: the register is written at that edge and ``s_axi_bvalid`` rises with it.
A ``CONTROL`` write that completes at the edge ending ``clk`` cycle e acts on
issue select and on the next-line prefetch from cycle e + 3.

A ``WARP_LIVE`` bit is set from the cycle after its start round and cleared two
cycles after its done at the partition pins. ``BLOCK_LIVE`` and ``BLOCK_SLOTn``
are set two cycles after the launch transfer, with the live count at the block
size, and the count drops, and the slot clears, four cycles after a done at the
partition pins. A slot's live count is the block's size from its transfer, so a
barrier waits for every warp of the block, started or not. An ``ERROR`` bit is
set two cycles after its event (the beat at the west port, the
``error_counter`` pulse at the partition pins, the launch transfer).
``MISS_COUNTn`` and ``PREFETCH_COUNTn`` count a request from two cycles after it
is at the partition pins.

======= ================ ==== ======= ==============================================
Offset  Name             Kind Domain  Contents
======= ================ ==== ======= ==============================================
0x000   ID               RO   clk     [31:16] 0x15A0, [15:8] WARPS, [7:0] 0x01
0x004   CONTROL          RW   axi_clk [3:0] issue enable per partition (reset 0xF),
                                      [4] prefetch enable (reset 1)
0x008   ERROR            W1C  clk     [0] fill beat with no request,
                                      [1] launch larger than the subsystem,
                                      [5:2] counter saturation, partition 0 to 3
0x00C   BLOCK_LIVE       RO   clk     [15:0] block slot live
0x010   WARP_LIVE_LO     RO   clk     Multiprocessor warps 31:0 live
0x014   WARP_LIVE_HI     RO   clk     Multiprocessor warps 63:32 live
0x040   ISSUE_COUNT0     RO   clk     Operations selected by partition 0 (wraps)
0x044   MISS_COUNT0      RO   clk     Demand miss requests of partition 0
0x048   PREFETCH_COUNT0  RO   clk     Prefetch requests of partition 0
0x050   ISSUE_COUNT1     RO   clk     Partition 1 (MISS_COUNT1 at 0x054, PREFETCH_COUNT1
                                      at 0x058), partition 2 at 0x060, 3 at 0x070
0x080+  BLOCK_SLOTn      RO   clk     Slot n at 0x080 + 4n: [6:0] tag, [14:8] live
                                      warps, [31] live
======= ================ ==== ======= ==============================================

Partition behaviour
-------------------

This section gives the rules that the bench and the reference model check at
the ports. Cycle numbers are relative to the select cycle s of one operation.

Pipeline
~~~~~~~~

=========== ============== ===================================================
Cycle       Stage          Work
=========== ============== ===================================================
s           select         Eligibility of every warp, choice of one warp, stall
                           counter and yield loaded
s + 1       control        Barrier counters incremented (seen by select from
                           s + 2), body read from the buffer macros
s + 2       allocate       Read slots recorded, or the operation enters the
                           variable-latency queue
s + 3       transport      Operation register toward the outer edge
s + 4       port           Operation at ``issue_op``
=========== ============== ===================================================

A fixed-latency operation reaches the port exactly 4 cycles after select. A
variable-latency operation leaves the queue in cycle d (d >= s + 2) and reaches
the port in cycle d + 2.

Eligibility
~~~~~~~~~~~

A warp is eligible in cycle t when all of these hold:

* it has been started, has not issued an exit, and is not waiting at a block
  barrier;
* its buffer head is valid;
* ``issue_enable`` is high;
* t >= s + max(stall, 1), where s is the cycle in which the warp was last
  selected and stall that instruction's stall count, and t != s + 1 if that
  instruction had yield set;
* every counter that the head's wait mask names is zero in cycle t;
* the head's unit is free: ``exec_busy[unit]`` was low in cycle t - 1 at the
  partition pin, and, for a unit with an interval of 2, the fixed-latency
  operation in control, which reaches the port in cycle t + 3, is not for the
  same unit (a queue head for that unit stays behind the selected operation,
  below);
* a fixed-latency head fits the read-slot table as it will stand in cycle
  t + 2, counting the claims of the operations then in control and allocate
  and of the queue head if it is ready in cycle t (below), whether or not it
  leaves;
* a variable-latency head finds room in the queue, counting the operations in
  control and allocate that will enter it;
* a fixed-latency head is not held back by the queue (below).

The warp selected in cycle t - 1 is selected again if it is eligible.
Otherwise the youngest eligible warp, by start order, is selected. The policy
gives no fairness guarantee: an old warp can wait for as long as younger
warps stay eligible.

Within one warp, fixed-latency operations reach the port in program order and
variable-latency operations in order among themselves, but a fixed-latency
operation can reach the port before an older variable-latency operation of
the same warp.

Read slots
~~~~~~~~~~

Each used source takes its bank's earliest free cycle in the window p + 1 to
p + 3 of its operation's port cycle p, in source order 0, 1, 2.

Variable-latency queue
~~~~~~~~~~~~~~~~~~~~~~

The queue holds four operations, which leave in order. The head is ready in
cycle d when:

* allocate holds no fixed-latency operation, since that one takes the
  transport stage;
* its sources fit the read-slot table for port cycle d + 2;
* ``exec_busy[unit]`` was low in cycle d - 3 at the partition pin;
* for a unit with an interval of 2, no operation for that unit is at the port
  in cycle d + 1.

A ready head leaves in cycle d unless control holds a fixed-latency operation
that would then lose its place. That operation reaches the port in d + 3, one
cycle behind the head, so the head stays when the operation's sources no
longer fit the table for port cycle d + 3 once the head's claims are added, or
when both are for the same unit with an interval of 2. An operation in
allocate that meets an empty queue is tested as the head in that cycle, so it
can leave without taking an entry.

When control holds a fixed-latency operation and the head is ready, select
counts the head's claims although the head may stay, and then places the
sources of the operation in control behind them. If a source of that
operation then finds no free cycle in its bank, a fixed-latency head with two
or three reads in that bank is not eligible, and one with a single read there
is.

While the queue is full, or its head has waited 8 cycles or more, select takes
no fixed-latency operation. The hold ends in a cycle in which the head leaves
while control holds no fixed-latency operation, so select can take a
fixed-latency operation in that cycle. A head that leaves beside a
fixed-latency operation ends the hold from the next cycle, if the queue is then
neither full nor held by its new head. The wait is counted from the first cycle
in which the operation is the queue's head, which is the cycle after it enters
an empty queue from allocate or the cycle after the head before it leaves. The
hold therefore starts in the ninth cycle at the head.

Barrier counters
~~~~~~~~~~~~~~~~

Each warp has six 6-bit counters SB0 to SB5. In the control stage of an
operation its write barrier and its read barrier counters are incremented (by
2 when both name the same counter). The read barrier is released by the
partition at the end of cycle p + 3, where p is the operation's port cycle, so
that select sees the release in cycle p + 4. A release event at the west port
in cycle c is applied at the end of cycle c + 3. All increments and releases of
one cycle are summed. A result below zero is held at zero, and one above 63 at
63. Both set the partition's counter saturation error bit.

Exit and block barrier
~~~~~~~~~~~~~~~~~~~~~~

An exit instruction is issued like any other. The warp then selects nothing
more, stops fetching and discards its younger buffer entries. An exit selected
in cycle X drops the warp's fetches selected from X - 1 on. The fetch at the
compare in X goes on and can still request its line. The exit ends the warp's
wait on a line buffer. Its slot is reported free (``done_valid``) only when all
six of its counters are zero and it has no operation in control, allocate, the
queue, transport, the port register or a read window, and no fetch in flight.

A block barrier instruction is issued like any other and reports an arrival
for the warp's block slot. The warp then selects nothing until the spine
releases that slot. When the last warp of a block to arrive is selected in
cycle s, every warp of the block can be selected again from cycle s + 9. The
spine sends one release a cycle. Barriers that complete in the same cycle are
released in turn, in slot order starting after the slot released last, each a
cycle after the one before.

Meeting requests
----------------

Where two requests meet on one resource or address, the outcome is as
follows.

=================================================== ===========================================
Case                                                Outcome
=================================================== ===========================================
Two release events on one counter in one cycle      Both apply, their counts are summed
A release and an increment of one counter           Summed with the read-window release, then
in one cycle                                        held to 0 to 63
A counter released below 0 or raised above 63       Held at 0 or 63, and ERROR bit 2 + N is set
A release event for a warp that is not live         Applied like any other (held at 0 and
                                                    flagged)
A release event at the pin in the cycle of its      Applied as for a warp that is not live
warp's start
Two warps missing on one line                       One fetch reaches the tag compare per cycle,
                                                    so the second finds the line pending and
                                                    waits on its line buffer
A miss on a line pending in a line buffer           The warp waits for the beat it needs and
                                                    then reads the line buffer
A third missing line while both line buffers are    The warp waits for a free line buffer and
busy                                                fetches again
A fill copy and a fetch on one way                  The copy write wins. A fetch that hits the
                                                    way whose row is being written, or whose
                                                    tag read meets the copy's tag write and
                                                    that hits no other way or line buffer, is
                                                    fetched again. Any other fetch goes on as
                                                    a hit or a miss
A fill beat in the cycle of the miss request of     The beat is taken by the oldest waiting
its buffer                                          buffer from the cycle after its request
A buffer write and a read of one row                Never in one cycle: a written entry is
                                                    selected at the earliest in the next cycle
                                                    and its body is read in control
A start and a buffer write of another warp in one   The write is refused and fetched again
cycle
A queued and a selected operation wanting one       The selected fixed-latency operation. The
read slot                                           queue head leaves beside one in control only
                                                    when that one keeps its read slots
An exit and a late release                          The slot stays taken until all six counters
                                                    of the warp are zero
A barrier arrival and an exit in one block          Both are counted before the arrivals are
                                                    compared with the live warps, so an exit
                                                    can complete a barrier. When the last warp
                                                    exits, the slot is freed with no release
Several warps freed in one cycle                    ``done_valid`` reports one a cycle, lowest
                                                    local warp first
A launch and a done on one warp slot                The warp is started only after its done.
                                                    A done at the partition pins in cycle y
                                                    counts its warp as free for start rounds
                                                    from y + 3 and for ``launch_ready`` from
                                                    y + 4 at the earliest. The block slot of
                                                    the block's last done counts as free for
                                                    ``launch_ready`` from y + 5 at the
                                                    earliest
Block barriers that complete in one cycle           The spine sends one release a cycle, in
                                                    slot order starting after the slot
                                                    released last, each a cycle after the one
                                                    before
An AXI4-Lite write and read of one register at      The read returns the old value
one ``axi_clk`` edge
A write-one-to-clear and a new error event in one   The error wins and the bit stays set. The
cycle                                               clear acts once, in the first ``clk`` cycle
                                                    after its ``axi_clk`` edge
=================================================== ===========================================

Fetch select
------------

Each cycle fetch select takes one warp of the partition. It keeps the warp
that issued last, which is the warp selected for issue in the previous cycle,
while that warp can fetch and has a free buffer entry, and otherwise takes the
youngest warp, by start order, that can. A warp that waits on a line buffer, has
exited or has no free entry takes no fetch slot. A warp whose jump is written to
the buffer in cycle X takes no fetch slot in X. A warp whose fetch misses,
waits, is fetched again or is refused in X can still take the slot in X, and
that fetch is dropped.

A fetch selected in cycle f reads the tag and data ways in f + 1, is compared in
f + 2 and is written to the instruction buffer at the end of f + 3, so select
can take the instruction from f + 4. A fetch that misses is dropped together
with the warp's younger fetches in flight, and the warp fetches again from the
missing address once it is woken.

A demand miss found in f + 2 takes a free line buffer, and its request is at
the partition's ``miss_valid`` in f + 4. With the miss arbiter idle it is at
``fetch_req_valid`` in f + 7. When both line buffers were free and prefetch is
enabled, fetch select takes no warp in f + 3, the next line is looked up in the
tag ways in f + 4 and f + 5, and unless it is cached or already held, or a
demand miss found before the lookup ends has taken the other buffer, its
request follows the demand request three cycles later.

A fill beat at the west port in cycle b is taken by its line buffer in b + 3. A
warp that waits for that beat can be fetched again from b + 4, so its
instruction can be selected in b + 8 and reach ``issue_op`` in b + 12. A full
line buffer is copied into a way one slot per cycle over 8 cycles, starting two
cycles after its last beat is taken. Copies run one at a time. A buffer that
fills while the other buffer's copy runs starts its copy two cycles after that
copy's last row. Until the copy ends, the line is read from the line buffer. The
buffer is free, and no longer holds the line, from the cycle after the copy's
last row.

L0 replacement
--------------

Each partition's L0 holds 64 lines in 32 sets of two ways. The set is line
address bits 4:0. A line is installed in an invalid way of its set, otherwise
in the way used less recently. The victim is chosen, and its valid bit cleared,
in the cycle before the first row is written. An install counts as a use at its
last row, a hit at its compare. A line is requested from the
L1 only when it is in neither way of its set and in no line buffer. A line that
has been filled is therefore requested again only after another line of its set
has replaced it, or after a core reset. The next-line prefetch keeps the same
rule.

Single-warp rate
----------------

A warp's entries are counted from its fetch select until the cycle after its
select, so one warp alone issues at most four instructions in five cycles. Fetch
follows the issuing warp, so with few warps the others' buffers can run dry. On
straight code held in the L0, two warps issue about 0.91 instructions per cycle
and three to eight warps 0.95 to 0.98.
