// Sub-core partition that fetches, buffers and issues one warp instruction per cycle.
module isu_subcore
  import isu_pkg::*;
#(
  parameter int WARPS = isu_pkg::SUBCORE_WARPS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // SPINE EDGE
  input  logic                     fill_valid,
  input  logic [FILL_WIDTH-1:0]    fill_data,
  output logic                     miss_valid,
  output logic [LINE_ADDR_WIDTH-1:0] miss_addr,
  output logic                     miss_prefetch,
  input  logic [2*PART_EVENT_WIDTH-1:0] release_event,
  input  logic                     start_valid,
  input  logic [WARP_BITS-1:0]     start_warp,
  input  logic [3:0]               start_slot,
  input  logic [PC_WIDTH-1:0]      start_pc,
  output logic                     done_valid,
  output logic [WARP_BITS-1:0]     done_warp,
  output logic                     arrive_valid,
  output logic [3:0]               arrive_slot,
  input  logic                     bar_release_valid,
  input  logic [3:0]               bar_release_slot,
  input  logic                     issue_enable,
  input  logic                     prefetch_enable,
  output logic                     stat_issue,
  output logic                     error_counter,

  // OUTER EDGE
  output logic [OP_WIDTH-1:0]      issue_op,
  input  logic [NUM_UNITS-1:0]     exec_busy
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET REGISTER
  // The port registers reset from the pin and the logic behind them from a
  // copy delayed by one register. A transfer in the first cycle after rst_n
  // rises is captured and reaches logic that has just left reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT PORT REGISTERS
  logic                          fill_valid_q;
  logic [FILL_WIDTH-1:0]         fill_data_q;
  logic [2*PART_EVENT_WIDTH-1:0] release_event_q;
  logic                          start_valid_q;
  logic [WARP_BITS-1:0]          start_warp_q;
  logic [3:0]                    start_slot_q;
  logic [PC_WIDTH-1:0]           start_pc_q;
  logic                          bar_release_valid_q;
  logic [3:0]                    bar_release_slot_q;
  logic                          issue_enable_q;
  logic                          prefetch_enable_q;
  logic [NUM_UNITS-1:0]          exec_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      release_event_q <= '0;
      start_valid_q <= 1'b0;
      bar_release_valid_q <= 1'b0;
      issue_enable_q <= 1'b0;
      prefetch_enable_q <= 1'b0;
      exec_busy_q <= '0;
    end else begin
      fill_valid_q <= fill_valid;
      release_event_q <= release_event;
      start_valid_q <= start_valid;
      bar_release_valid_q <= bar_release_valid;
      issue_enable_q <= issue_enable;
      prefetch_enable_q <= prefetch_enable;
      exec_busy_q <= exec_busy;
    end
  end

  always_ff @(posedge clk) begin
    fill_data_q <= fill_data;
    start_warp_q <= start_warp;
    start_slot_q <= start_slot;
    start_pc_q <= start_pc;
    bar_release_slot_q <= bar_release_slot;
  end

  // FETCH FRONT END
  logic                       fetch_miss_valid;
  logic [LINE_ADDR_WIDTH-1:0] fetch_miss_addr;
  logic                       fetch_miss_prefetch;
  logic                       buf_write_valid;
  logic [WARP_BITS-1:0]       buf_write_warp;
  logic [INSTR_WIDTH-1:0]     buf_write_instr;
  logic [WARPS-1:0]           fetch_busy;
  logic [3*WARPS-1:0]         buf_count;
  logic                       exit_valid;

  logic                     ctrl_valid;
  logic                     ctrl_fixed;
  logic [WARP_BITS-1:0]     ctrl_warp;
  logic [1:0]               ctrl_entry;
  logic [CONTROL_WIDTH-1:0] ctrl_fields;
  logic [1:0][1:0]          ctrl_bank_reads;

  assign exit_valid = ctrl_valid && ctrl_fields[KIND_LSB +: KIND_WIDTH] == KIND_EXIT;

  isu_fetch #(
    .WARPS (WARPS)
  ) u_fetch (
    .clk              (clk),
    .rst_n            (reset_n),
    .fill_valid       (fill_valid_q),
    .fill_data        (fill_data_q),
    .prefetch_enable  (prefetch_enable_q),
    .start_valid      (start_valid_q),
    .start_warp       (start_warp_q),
    .start_pc         (start_pc_q),
    .miss_valid       (fetch_miss_valid),
    .miss_addr        (fetch_miss_addr),
    .miss_prefetch    (fetch_miss_prefetch),
    .buf_write_valid  (buf_write_valid),
    .buf_write_warp   (buf_write_warp),
    .buf_write_instr  (buf_write_instr),
    .fetch_busy       (fetch_busy),
    .buf_count        (buf_count),
    .last_issue_valid (ctrl_valid),
    .last_issue_warp  (ctrl_warp),
    .exit_valid       (exit_valid),
    .exit_warp        (ctrl_warp)
  );

  // WARP STATUS
  logic [WARPS-1:0]                    grant;
  logic [WARPS-1:0]                    warp_live;
  logic [WARPS-1:0]                    warp_ready;
  logic [WARPS-1:0][WARPS-1:0]         younger;
  logic [WARPS-1:0][3:0]               warp_slot;
  logic [WARPS-1:0]                    counters_idle;
  logic [WARPS-1:0]                    pipe_busy;
  logic                                slot_done_valid;
  logic [WARP_BITS-1:0]                slot_done_warp;
  logic [WARPS-1:0]                    head_valid;
  logic [WARPS-1:0][CONTROL_WIDTH-1:0] head_fields;
  logic [WARPS-1:0][1:0]               head_entry;
  logic [WARPS-1:0][UNIT_WIDTH-1:0]    head_unit;
  logic [WARPS-1:0][NUM_COUNTERS-1:0]  head_wait_mask;
  logic [WARPS-1:0]                    head_var;
  logic [WARPS-1:0][1:0][1:0]          head_bank_reads;

  isu_warp_status #(
    .WARPS (WARPS)
  ) u_warp_status (
    .clk               (clk),
    .rst_n             (reset_n),
    .start_valid       (start_valid_q),
    .start_warp        (start_warp_q),
    .start_slot        (start_slot_q),
    .grant             (grant),
    .head_fields       (head_fields),
    .bar_release_valid (bar_release_valid_q),
    .bar_release_slot  (bar_release_slot_q),
    .counters_idle     (counters_idle),
    .pipe_busy         (pipe_busy),
    .fetch_busy        (fetch_busy),
    .warp_live         (warp_live),
    .warp_ready        (warp_ready),
    .younger           (younger),
    .warp_slot         (warp_slot),
    .done_valid        (slot_done_valid),
    .done_warp         (slot_done_warp)
  );

  // INSTRUCTION BUFFER
  logic [INSTR_WIDTH-1:0] read_body;

  isu_ibuf #(
    .WARPS (WARPS)
  ) u_ibuf (
    .clk             (clk),
    .rst_n           (reset_n),
    .write_valid     (buf_write_valid),
    .write_warp      (buf_write_warp),
    .write_instr     (buf_write_instr),
    .warp_live       (warp_live),
    .start_valid     (start_valid_q),
    .start_warp      (start_warp_q),
    .pop             (grant),
    .head_valid      (head_valid),
    .head_fields     (head_fields),
    .head_entry      (head_entry),
    .head_unit       (head_unit),
    .head_wait_mask  (head_wait_mask),
    .head_var        (head_var),
    .head_bank_reads (head_bank_reads),
    .buf_count       (buf_count),
    .read_valid      (ctrl_valid),
    .read_warp       (ctrl_warp),
    .read_entry      (ctrl_entry),
    .read_body       (read_body)
  );

  // BARRIER COUNTERS
  logic [WARPS-1:0][NUM_COUNTERS-1:0]  counter_zero;
  logic                                saturate;
  logic                                window_release_valid;
  logic [WARP_BITS-1:0]                window_release_warp;
  logic [BARRIER_SEL_WIDTH-1:0]        window_release_barrier;

  isu_counters #(
    .WARPS (WARPS)
  ) u_counters (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .increment_valid        (ctrl_valid),
    .increment_warp         (ctrl_warp),
    .write_barrier          (ctrl_fields[WR_BARRIER_LSB +: BARRIER_SEL_WIDTH]),
    .read_barrier           (ctrl_fields[RD_BARRIER_LSB +: BARRIER_SEL_WIDTH]),
    .release_event          (release_event_q),
    .window_release_valid   (window_release_valid),
    .window_release_warp    (window_release_warp),
    .window_release_barrier (window_release_barrier),
    .counter_zero           (counter_zero),
    .counters_idle          (counters_idle),
    .saturate               (saturate)
  );

  // ISSUE SELECT AND CONTROL STAGE
  logic [1:0] slot_room_two;
  logic [1:0] slot_room_three;
  logic       queue_room;
  logic       fixed_hold;

  isu_select #(
    .WARPS (WARPS)
  ) u_select (
    .clk             (clk),
    .rst_n           (reset_n),
    .warp_ready      (warp_ready),
    .younger         (younger),
    .head_valid      (head_valid),
    .head_fields     (head_fields),
    .head_entry      (head_entry),
    .head_unit       (head_unit),
    .head_wait_mask  (head_wait_mask),
    .head_var        (head_var),
    .head_bank_reads (head_bank_reads),
    .counter_zero    (counter_zero),
    .issue_enable    (issue_enable_q),
    .exec_busy       (exec_busy_q),
    .slot_room_two   (slot_room_two),
    .slot_room_three (slot_room_three),
    .queue_room      (queue_room),
    .fixed_hold      (fixed_hold),
    .grant           (grant),
    .ctrl_valid      (ctrl_valid),
    .ctrl_fixed      (ctrl_fixed),
    .ctrl_warp       (ctrl_warp),
    .ctrl_entry      (ctrl_entry),
    .ctrl_fields     (ctrl_fields),
    .ctrl_bank_reads (ctrl_bank_reads)
  );

  // ALLOCATE, QUEUE AND TRANSPORT
  logic [OP_WIDTH-1:0] transport_op;
  logic [OP_WIDTH-1:0] issue_op_q;

  isu_allocate #(
    .WARPS (WARPS)
  ) u_allocate (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .ctrl_valid             (ctrl_valid),
    .ctrl_fixed             (ctrl_fixed),
    .ctrl_warp              (ctrl_warp),
    .ctrl_fields            (ctrl_fields),
    .ctrl_bank_reads        (ctrl_bank_reads),
    .read_body              (read_body),
    .exec_busy              (exec_busy_q),
    .slot_room_two          (slot_room_two),
    .slot_room_three        (slot_room_three),
    .queue_room             (queue_room),
    .fixed_hold             (fixed_hold),
    .transport_op           (transport_op),
    .port_op                (issue_op_q),
    .window_release_valid   (window_release_valid),
    .window_release_warp    (window_release_warp),
    .window_release_barrier (window_release_barrier),
    .pipe_busy              (pipe_busy)
  );

  // OUTPUT PORT REGISTERS
  logic                       miss_valid_q;
  logic [LINE_ADDR_WIDTH-1:0] miss_addr_q;
  logic                       miss_prefetch_q;
  logic                       done_valid_q;
  logic [WARP_BITS-1:0]       done_warp_q;
  logic                       arrive_valid_q;
  logic [3:0]                 arrive_slot_q;
  logic                       stat_issue_q;
  logic                       error_counter_q;
  logic                       arrive_next;
  logic [3:0]                 arrive_slot_next;

  assign arrive_next = ctrl_valid && ctrl_fields[KIND_LSB +: KIND_WIDTH] == KIND_BARRIER;

  always_comb begin
    arrive_slot_next = '0;
    for (int w = 0; w < WARPS; w++) begin
      if (ctrl_warp == WARP_BITS'(w)) begin
        arrive_slot_next = warp_slot[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      miss_prefetch_q <= 1'b0;
      done_valid_q <= 1'b0;
      done_warp_q <= '0;
      arrive_valid_q <= 1'b0;
      arrive_slot_q <= '0;
      stat_issue_q <= 1'b0;
      error_counter_q <= 1'b0;
      issue_op_q[OP_VALID_BIT] <= 1'b0;
    end else begin
      miss_valid_q <= fetch_miss_valid;
      miss_prefetch_q <= fetch_miss_prefetch;
      done_valid_q <= slot_done_valid;
      done_warp_q <= slot_done_warp;
      arrive_valid_q <= arrive_next;
      if (arrive_next) begin
        arrive_slot_q <= arrive_slot_next;
      end
      stat_issue_q <= ctrl_valid;
      error_counter_q <= saturate;
      issue_op_q[OP_VALID_BIT] <= transport_op[OP_VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    miss_addr_q <= fetch_miss_addr;
    issue_op_q[OP_VALID_BIT-1:0] <= transport_op[OP_VALID_BIT-1:0];
  end

  assign miss_valid = miss_valid_q;
  assign miss_addr = miss_addr_q;
  assign miss_prefetch = miss_prefetch_q;
  assign done_valid = done_valid_q;
  assign done_warp = done_warp_q;
  assign arrive_valid = arrive_valid_q;
  assign arrive_slot = arrive_slot_q;
  assign stat_issue = stat_issue_q;
  assign error_counter = error_counter_q;
  assign issue_op = issue_op_q;

  // ASSERTIONS
  // A random start can leave the registered reset high or pulse it for a cycle, so the checks wait for a
  // reset of at least two cycles.
  logic reset_held = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= !reset_n;
    if (!reset_n && reset_held) begin
      checks_armed <= 1'b1;
    end
  end

  // Every fixed-latency operation reaches issue_op exactly 4 cycles after
  // its select with the body of the selected entry, and nothing reaches it
  // for a unit that was busy 5 cycles before or inside an interval of 2.
  logic                     select_fixed;
  logic [WARP_BITS-1:0]     select_warp;
  logic [CONTROL_WIDTH-1:0] select_fields;

  always_comb begin
    select_fixed = 1'b0;
    select_warp = '0;
    select_fields = '0;
    for (int w = 0; w < WARPS; w++) begin
      if (grant[w]) begin
        select_fixed = !head_var[w];
        select_warp = WARP_BITS'(w);
        select_fields = head_fields[w];
      end
    end
  end

  fixed_latency_four: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !$past(select_fixed, 4)
    || issue_op_q[OP_VALID_BIT] && !issue_op_q[OP_VAR_LATENCY_BIT]
       && issue_op_q[OP_WARP_LSB +: WARP_BITS] == $past(select_warp, 4)
       && issue_op_q[CONTROL_WIDTH-1:0] == $past(select_fields, 4));

  port_fixed_from_select: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !(issue_op_q[OP_VALID_BIT] && !issue_op_q[OP_VAR_LATENCY_BIT]) || $past(select_fixed, 4));

  port_unit_not_busy: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !issue_op_q[OP_VALID_BIT] || (($past(exec_busy, 5) >> issue_op_q[UNIT_LSB +: UNIT_WIDTH]) & 8'd1) == 8'd0);

  port_unit_interval: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    !(issue_op_q[OP_VALID_BIT] && $past(issue_op_q[OP_VALID_BIT]) && UNIT_INTERVAL_TWO[issue_op_q[UNIT_LSB +: UNIT_WIDTH]])
    || $past(issue_op_q[UNIT_LSB +: UNIT_WIDTH]) != issue_op_q[UNIT_LSB +: UNIT_WIDTH]);

endmodule
