// Allocate stage with the register-bank read-slot table, the variable-latency queue and the transport register.
module isu_allocate
  import isu_pkg::*;
#(
  parameter int WARPS = SUBCORE_WARPS
) (
  input  logic clk,
  input  logic rst_n,

  // CONTROL STAGE
  input  logic                     ctrl_valid,
  input  logic                     ctrl_fixed,
  input  logic [WARP_BITS-1:0]     ctrl_warp,
  input  logic [CONTROL_WIDTH-1:0] ctrl_fields,
  input  logic [1:0][1:0]          ctrl_bank_reads,

  // BODY FROM THE BUFFER MACROS
  input  logic [INSTR_WIDTH-1:0]   read_body,

  // UNIT BUSY, PIN VALUE OF THE PREVIOUS CYCLE
  input  logic [NUM_UNITS-1:0]     exec_busy,

  // SELECT TERMS
  output logic [1:0]               slot_room_two,
  output logic [1:0]               slot_room_three,
  output logic                     queue_room,
  output logic                     fixed_hold,

  // TRANSPORT STAGE
  output logic [OP_WIDTH-1:0]      transport_op,

  // PORT STAGE
  input  logic [OP_WIDTH-1:0]      port_op,

  // READ BARRIER RELEASE
  output logic                         window_release_valid,
  output logic [WARP_BITS-1:0]         window_release_warp,
  output logic [BARRIER_SEL_WIDTH-1:0] window_release_barrier,

  // WARPS WITH WORK AFTER SELECT
  output logic [WARPS-1:0]         pipe_busy
);

  // ALLOCATE STAGE REGISTER
  logic                     alloc_valid;
  logic                     alloc_fixed;
  logic [WARP_BITS-1:0]     alloc_warp;
  logic [CONTROL_WIDTH-1:0] alloc_fields;
  logic [1:0][1:0]          alloc_bank_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_fixed <= 1'b0;
    end else begin
      alloc_valid <= ctrl_valid;
      alloc_fixed <= ctrl_fixed;
    end
  end

  always_ff @(posedge clk) begin
    alloc_warp <= ctrl_warp;
    alloc_fields <= ctrl_fields;
    alloc_bank_reads <= ctrl_bank_reads;
  end

  // UNIT BUSY DELAY
  // The queue decides in cycle d-1 whether its head leaves in d. It needs the
  // pin value of cycle d-3, which is one register behind the port register.
  logic [NUM_UNITS-1:0] exec_busy_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_busy_late <= '0;
    end else begin
      exec_busy_late <= exec_busy;
    end
  end

  // VARIABLE-LATENCY QUEUE
  logic                     leave;
  logic                     leave_ready;
  logic                     leave_ready_next;
  logic [1:0][1:0]          leave_bank_reads_next;
  logic [WARP_BITS-1:0]     leave_warp;
  logic [CONTROL_WIDTH-1:0] leave_fields;
  logic [1:0][1:0]          leave_bank_reads;
  logic [INSTR_WIDTH-1:0]   leave_body;
  logic [WARPS-1:0]         queue_warps;
  logic [1:0][1:0]          table_fill;
  logic [1:0][1:0]          table_next;
  logic                     claim_valid;
  logic [UNIT_WIDTH-1:0]    claim_unit;
  logic                     ctrl_fits_after;

  isu_var_queue #(
    .WARPS (WARPS)
  ) u_var_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .alloc_valid           (alloc_valid),
    .alloc_warp            (alloc_warp),
    .alloc_fields          (alloc_fields),
    .read_body             (read_body),
    .ctrl_valid            (ctrl_valid),
    .ctrl_fixed            (ctrl_fixed),
    .ctrl_warp             (ctrl_warp),
    .ctrl_fields           (ctrl_fields),
    .ctrl_fits_after       (ctrl_fits_after),
    .table_next            (table_next),
    .transport_next_valid  (claim_valid),
    .transport_next_unit   (claim_unit),
    .exec_busy_late        (exec_busy_late),
    .leave                 (leave),
    .leave_ready           (leave_ready),
    .leave_ready_next      (leave_ready_next),
    .leave_bank_reads_next (leave_bank_reads_next),
    .leave_warp            (leave_warp),
    .leave_fields          (leave_fields),
    .leave_bank_reads      (leave_bank_reads),
    .leave_body            (leave_body),
    .queue_room            (queue_room),
    .fixed_hold            (fixed_hold),
    .queue_warps           (queue_warps)
  );

  // CLAIMING OPERATION
  // At most one operation takes read slots per cycle: the fixed-latency one
  // in allocate, or else the queue head that leaves.
  logic [WARP_BITS-1:0]     claim_warp;
  logic [CONTROL_WIDTH-1:0] claim_fields;
  logic [1:0][1:0]          claim_bank_reads;
  logic [INSTR_WIDTH-1:0]   claim_body;

  assign claim_valid = alloc_fixed || leave;
  assign claim_warp = alloc_fixed ? alloc_warp : leave_warp;
  assign claim_fields = alloc_fixed ? alloc_fields : leave_fields;
  assign claim_bank_reads = alloc_fixed ? alloc_bank_reads : leave_bank_reads;
  assign claim_body = alloc_fixed ? read_body : leave_body;
  assign claim_unit = claim_fields[UNIT_LSB +: UNIT_WIDTH];

  // READ-SLOT TABLE
  // Claims always fill a bank's window from its earliest free cycle, so the
  // table of a bank is the number of cycles taken from p+1 onwards, where p is
  // the port cycle of an operation in allocate now (0 to 2).
  function automatic logic [1:0] drain(input logic [1:0] fill, input logic [1:0] reads);
    logic [2:0] total;
    total = {1'b0, fill} + {1'b0, reads};
    drain = total == 3'd0 ? 2'd0 : 2'(total - 3'd1);
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      table_next[b] = drain(table_fill[b], claim_valid ? claim_bank_reads[b] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fill <= '0;
    end else begin
      table_fill <= table_next;
    end
  end

  logic [5:0] claim_slots;

  always_comb begin
    logic [1:0][1:0] taken;
    taken = table_fill;
    claim_slots = '0;
    for (int i = 0; i < 3; i++) begin
      logic bank;
      bank = claim_fields[SRC0_BANK_BIT + 2*i];
      if (claim_fields[SRC0_USED_BIT + 2*i]) begin
        claim_slots[2*i +: 2] = taken[bank] + 2'd1;
        taken[bank] = taken[bank] + 2'd1;
      end
    end
  end

  // ROOM FOR A SELECT NOW
  // An operation selected in cycle t reaches allocate in t+2, behind the claim
  // made in t and the claim of the operation in control. Both cases are
  // prepared in t-1 from the next table, the operation entering allocate and
  // the next queue candidate, and only the control-stage claim is added in t.
  // The candidate's claim is counted even when a fixed-latency operation in
  // control keeps it in the queue, which leaves this term off the leave test.
  logic [1:0][1:0] room_base;
  logic [1:0]      room_two_free;
  logic [1:0]      room_three_free;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0] first_reads;
      logic [1:0] free_fill;
      first_reads = ctrl_bank_reads[b];
      if (leave_ready_next) begin
        first_reads = first_reads | leave_bank_reads_next[b];
      end
      free_fill = drain(drain(table_next[b], first_reads), 2'd0);
      if (!rst_n) begin
        room_base[b] <= '0;
        room_two_free[b] <= 1'b1;
        room_three_free[b] <= 1'b1;
      end else begin
        room_base[b] <= drain(table_next[b], first_reads);
        room_two_free[b] <= free_fill <= 2'd1;
        room_three_free[b] <= free_fill == 2'd0;
      end
    end
  end

  logic [1:0][2:0] fixed_fill;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fixed_fill[b] = {1'b0, room_base[b]} + {1'b0, ctrl_bank_reads[b]};
      if (ctrl_fixed) begin
        slot_room_two[b] = fixed_fill[b] <= 3'd2;
        slot_room_three[b] = fixed_fill[b] <= 3'd1;
      end else begin
        slot_room_two[b] = room_two_free[b];
        slot_room_three[b] = room_three_free[b];
      end
    end
  end

  // LEAVE BESIDE A FIXED-LATENCY OPERATION
  // A candidate that leaves while a fixed-latency operation is in control
  // reaches the port one cycle ahead of it, so that operation must still find
  // its read slots after the candidate's claim and must not follow it on the
  // same interval-2 unit.
  logic [UNIT_WIDTH-1:0] leave_unit;
  logic [UNIT_WIDTH-1:0] ctrl_unit;

  assign leave_unit = leave_fields[UNIT_LSB +: UNIT_WIDTH];
  assign ctrl_unit = ctrl_fields[UNIT_LSB +: UNIT_WIDTH];
  assign ctrl_fits_after = fixed_fill[0] <= 3'd3 && fixed_fill[1] <= 3'd3
                        && !(UNIT_INTERVAL_TWO[leave_unit] && leave_unit == ctrl_unit);

  // TRANSPORT REGISTER
  logic transport_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_op[OP_WARP_LSB +: WARP_BITS] <= claim_warp;
    transport_op[OP_VAR_LATENCY_BIT] <= !alloc_fixed;
    transport_op[OP_READ_SLOTS_LSB +: 6] <= claim_slots;
    transport_op[INSTR_WIDTH-1:0] <= claim_body;
  end

  assign transport_op[OP_VALID_BIT] = transport_valid;

  // READ WINDOW
  // An operation at the port in cycle p reads in p+1 to p+3. Its read barrier
  // is released at the end of p+3.
  logic [2:0]                        window_valid;
  logic [2:0][WARP_BITS-1:0]         window_warp;
  logic [2:0][BARRIER_SEL_WIDTH-1:0] window_barrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[1:0], port_op[OP_VALID_BIT]};
    end
  end

  always_ff @(posedge clk) begin
    window_warp <= {window_warp[1:0], port_op[OP_WARP_LSB +: WARP_BITS]};
    window_barrier <= {window_barrier[1:0], port_op[RD_BARRIER_LSB +: BARRIER_SEL_WIDTH]};
  end

  assign window_release_valid = window_valid[2];
  assign window_release_warp = window_warp[2];
  assign window_release_barrier = window_barrier[2];

  // WARPS WITH WORK AFTER SELECT
  always_comb begin
    pipe_busy = queue_warps;
    for (int w = 0; w < WARPS; w++) begin
      if (ctrl_valid && ctrl_warp == WARP_BITS'(w)) begin
        pipe_busy[w] = 1'b1;
      end
      if (alloc_valid && alloc_warp == WARP_BITS'(w)) begin
        pipe_busy[w] = 1'b1;
      end
      if (transport_valid && transport_op[OP_WARP_LSB +: WARP_BITS] == WARP_BITS'(w)) begin
        pipe_busy[w] = 1'b1;
      end
      if (port_op[OP_VALID_BIT] && port_op[OP_WARP_LSB +: WARP_BITS] == WARP_BITS'(w)) begin
        pipe_busy[w] = 1'b1;
      end
      for (int k = 0; k < 3; k++) begin
        if (window_valid[k] && window_warp[k] == WARP_BITS'(w)) begin
          pipe_busy[w] = 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  // A random start can leave the registered reset high or pulse it for a cycle, so the checks wait for a
  // reset of at least two cycles.
  logic reset_held = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_check
    slots_fit_window: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !claim_valid || {1'b0, table_fill[b]} + {1'b0, claim_bank_reads[b]} <= 3'd3);
  end

  for (genvar b = 0; b < 2; b++) begin : g_room
    logic [1:0] first_reads;
    logic [2:0] room_fill;
    assign first_reads = alloc_bank_reads[b] | (leave_ready ? leave_bank_reads[b] : 2'd0);
    assign room_fill = {1'b0, drain(table_fill[b], first_reads)} + {1'b0, ctrl_bank_reads[b]};
    room_prepared: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      slot_room_two[b] == (room_fill <= 3'd2) && slot_room_three[b] == (room_fill <= 3'd1));
  end

  leave_needs_candidate: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !leave || !alloc_fixed);

endmodule
