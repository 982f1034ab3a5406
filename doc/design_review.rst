Plainview-ISU design review
===========================

The plan was reviewed before any design work, from the Statement of Work and
the plan alone. Each fault below was shown with a concrete case. The cases
covered area and pin counts against the floorplan, timing budgets across the
levels and corners, the clock and power plans, and the hazards of the design.
R1 to R12 come from that review. S1 to S3 come from a second review of the plan
once R1 to R12 had been fixed. S4 is the change of the queue's drain rule after
the RTL freeze, and S5 and S6 come from a review of that change made from the
Statement of Work, the plan and the interface alone. No requirement was
relaxed for any row.

The last column names the run or test that covers each row. Bench runs are
those of the top-level testbench (``+test=NAME``). Model tests are in the
reference model's suite (``make model``). Every bench run, RTL assertion and
model test named below exists and passed in the runs of this landing. A row
marked planned has no run in the repository yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Three fixed-latency operations are selected in consecutive cycles, each
       with three sources in bank 0. The first books bank 0 for three cycles
       and the second waits two cycles in allocate. The third, already
       selected, waits behind it and then two more cycles, and reaches
       the port 8 cycles after select against a limit of 6.
     - serious
     - Read-slot fit and queue room are part of eligibility, and no stage
       after select holds an operation. Select to port is 4 cycles. The queue
       drains only into read slots that no selected fixed-latency operation
       needs.
     - Bench run read_slots. RTL assertion fixed_latency_four. Model test test_two_warps_one_bank.
   * - R2
     - A warp issues a store with no barrier and then exits while other warps
       keep the variable-latency queue from draining. Its counters were zero and the
       slot was freed. A new warp took the slot and wrote a register, and the
       old store left the queue later under the same warp number. An exit at
       the end of a line whose next line is still missing did the same
       through a pending fetch.
     - serious
     - A slot is freed only when its counters are zero and the warp has
       nothing in control, allocate, the queue or a read window, and no fetch
       in flight (the exit ends the warp's wait on a line buffer).
     - Bench run exit_reuse, both cases with a launch waiting for the slot. Model test test_queued_store_keeps_slot.
   * - R3
     - A warp that issues every cycle never fills its buffer, and fetch keeps
       following it. It exits while a newly started warp has no entry yet.
       Fetch still follows the exited warp, and nothing is fetched or issued
       again.
     - serious
     - Fetch follows the last issuing warp only while it can fetch and has
       room, and otherwise takes the youngest warp that can.
     - Bench run exit_reuse under the bench watchdog. Model test
       test_exit_while_new_warp_waits.
   * - R4
     - The valid bit was stored in the tag macro, which no reset clears. After
       ``rst_n`` a first fetch can hit on a stale or random tag, and a
       four-state simulation shows an unknown ``issue_op`` valid.
     - serious
     - The valid and LRU bits are flops cleared by ``rst_n``.
     - Four-state Icarus simulation. Bench run core_reset, which
       loads different code at the same addresses across a core reset.
   * - R5
     - A request for partition 2 is accepted, ``rst_n`` pulses, partition 0
       misses, and the old fill arrives and is installed as partition 0's
       line. A release event from before the reset decrements a new warp's
       counter.
     - serious
     - ``rst_n`` is the multiprocessor's core reset, which also resets the L1
       instruction cache and the memory pipeline, so no such fill or event
       exists. The integration notes state this. A beat with no request in
       flight is dropped and flagged.
     - Bench run core_reset, with the L1 and memory-pipeline models reset in
       mid-traffic and a stray beat after the reset. Model test
       test_core_reset_in_traffic.
   * - R6
     - The phase of ``axi_clk`` depended on which reset ended first, and the
       master could not see it. A transfer could get 11 ps instead of
       1.1 ns. A divider held in reset with its gate closed also stopped
       ``axi_clk``, and the AXI4-Lite registers never saw a reset edge.
     - serious
     - The ``axi_phase`` output gives the phase. The gate passes all edges
       while the divider is in reset.
     - Bench run axi_reset, with the master clocked from ``axi_phase`` and an
       access in the first ``axi_clk`` cycle after each reset.
       Four-state Icarus simulation.
   * - R7
     - The west end carries 530 pins. A 30 um spine gives 515 pin slots on M4
       and M6, and the 800 tracks of east-west wiring, which can use no other
       layer, take 78% of the tracks on those layers before any spine logic.
     - serious
     - The spine is 60 um high and the start PC is one common bus. Plainview-ISU
       plan, Spine height, gives the count.
     - Pin placement in the top floorplan, and a global route with no
       overflow (isu_top run r02).
   * - R8
     - A counter clocked by ``axi_clk`` samples a one-cycle issue strobe on
       alternate core edges, so 100 issues count as 50.
     - moderate
     - Counters and sticky bits are in the ``clk`` domain and read over the
       synchronous path.
     - Bench run counters, against the bench's count of issued
       operations.
   * - R9
     - An operation selected in cycle s reaches the port in s + 4, so
       ``exec_busy`` raised by the lanes on seeing it reaches select in s + 6
       at the earliest. A unit with an interval of 2 receives two operations
       back to back.
     - moderate
     - The partition enforces each unit's interval itself. ``exec_busy``
       covers longer unavailability, with a stated lead time (S3).
     - Bench run busy, with a lane model that checks the interval.
       RTL assertion port_unit_interval. The model's port-rule
       check of the interval, applied in the model's queue tests.
   * - R10
     - At ``WARPS`` = 12 the subsystem holds 48 warps. A 64-warp launch is
       never accepted and ``launch_ready`` stays low for good.
     - moderate
     - Such a launch is accepted, discarded and flagged. At ``WARPS`` = 16 the
       field cannot exceed the capacity.
     - Bench run launch_limits at ``WARPS`` below 16. Model test
       test_launch_larger_than_subsystem.
   * - R11
     - The control fields are 29 bits, so 64 entries need about 1,920 flops
       and not 1,500, and the stall counters and yield flags add 80 more. The
       outline drawn from the old estimate is too small for 53%.
     - moderate
     - The estimate is corrected, and the outline is sized from the first
       synthesis.
     - First synthesis cell count (run r02), and the floorplan utilization
       check (``make subcore-check``).
   * - R12
     - With port budgets counted from the clock port, port registers clocked
       at 550 ps miss the 500 ps fetch request budget by 127 ps.
     - not a fault
     - Sign-off counts port budgets from the mean clock arrival at the port
       registers, so the tree latency cancels. What remains, port registers
       close to their clock's mean arrival, is in the plan.
     - Sign-off clock and timing checks at the top, and the flat timing run
       (both planned).
   * - S1
     - Two queued variable-latency operations for a unit with an interval of
       2 leave the queue one cycle apart, because a fixed-latency operation
       held bank 0 and delayed the first. The unit receives the second inside
       its interval and loses it. ``exec_busy`` was checked only at select.
     - serious
     - The queue head leaves only when allocate holds no fixed-latency
       operation, its sources fit, its unit's interval holds against
       operations at or on their way to the port, and ``exec_busy``, delayed
       to the same lead time as at select, is low. A fixed-latency operation
       in control must keep its read slots and interval behind the head (S4).
       While the queue is full or its head has waited 8 cycles, select takes
       no fixed-latency operation.
     - Bench run var_queue. RTL assertions queue_no_overflow and
       queue_leave_no_fixed. Model tests test_queue_waits_for_bank,
       test_queue_against_busy and test_waiting_head_holds_fixed_latency.
   * - S2
     - With both resets low the gate passes each ``clk`` edge. When
       ``s_axi_aresetn`` rises 1.1 ns after an edge, it meets the next edge
       11 ps later, and the AXI4-Lite registers leave reset on a full-rate
       clock that timing treats as half-rate.
     - serious
     - ``s_axi_aresetn`` reaches the divider's reset through a two-flop
       synchronizer on ``clk``. The AXI4-Lite registers are held in reset,
       with all readies low, until ``axi_clk`` is dividing, and are released
       on one divided edge.
     - Bench run axi_reset. Four-state Icarus simulation.
       Model test test_axi_reset_alone.
   * - S3
     - ``exec_busy`` had no stated lead time, although four cycles of
       operations are already on their way to the port. A unit could not
       know which operations it must still accept.
     - moderate
     - Plainview-ISU interface, Execution busy, now states that
       ``exec_busy[u]`` high in cycle c stops operations for unit u from port
       cycle c + 5, and that the unit accepts all that arrive before.
     - Bench runs busy and var_queue. RTL assertion
       port_unit_not_busy. Model test
       test_busy_stops_port_five_cycles_later.
   * - S4
     - Loops written to the stated workload issue 924 to 942 operations per
       partition per 1,000 cycles, against the goal of 950. A queued load or
       store leaves only in a cycle with no fixed-latency operation in control
       or allocate, which at full issue comes only from the 8-cycle hold, so
       each costs about two select slots.
     - serious
     - The head leaves in any cycle whose allocate stage holds no
       fixed-latency operation, unless the operation in control would lose
       a read slot or follow it on the same interval-2 unit. Select counts
       the claims of a ready head whether or not it leaves.
     - Bench run workload, four draws, failing below 950 (lowest draw 930
       before the change, 962 after). Model tests test_leave_beside_fixed and
       test_no_leave_before_same_interval_unit. RTL assertions
       queue_leave_beside_fixed and slots_fit_window.
   * - S5
     - The first text of the change did not say how select counts a bank in
       which the operation in control finds no cycle behind a ready head that
       then stays. Read as room, it double-books a bank: A (two reads of bank
       1, port 11) takes 12 and 13; head H, ready in cycle 10, would take 14
       and 15; F (three reads, selected in 9) then stays ahead of H; G (two
       reads, selected in 10, port 14) is taken, and after F takes 14 to 16,
       G's second source finds no cycle.
     - moderate
     - The interface now states that such a bank makes a head with two or
       three reads in it ineligible, which the RTL and the model already did.
     - Model against RTL, cycle by cycle, at the ports of ``isu_top``. RTL
       assertion room_prepared.
   * - S6
     - The plan called the read-slot lookahead a room term. Read as the queue's
       room, a full queue whose ready head stays beside a fixed-latency
       operation takes a fifth operation two cycles later.
     - minor
     - The plan's term is now the read-slot lookahead. Queue room counts only
       the queue and the operations in control and allocate, as the interface
       states.
     - RTL assertion queue_no_overflow. Bench run var_queue.
