// Four-entry in-order queue of variable-latency operations behind the allocate stage.
module isu_var_queue
  import isu_pkg::*;
#(
  parameter int WARPS = SUBCORE_WARPS
) (
  input  logic clk,
  input  logic rst_n,

  // ALLOCATE STAGE
  input  logic                     alloc_valid,
  input  logic [WARP_BITS-1:0]     alloc_warp,
  input  logic [CONTROL_WIDTH-1:0] alloc_fields,
  input  logic [INSTR_WIDTH-1:0]   read_body,

  // CONTROL STAGE
  input  logic                     ctrl_valid,
  input  logic                     ctrl_fixed,
  input  logic [WARP_BITS-1:0]     ctrl_warp,
  input  logic [CONTROL_WIDTH-1:0] ctrl_fields,
  input  logic                     ctrl_fits_after,

  // NEXT-CYCLE STATE OF THE TABLE AND THE TRANSPORT STAGE
  input  logic [1:0][1:0]          table_next,
  input  logic                     transport_next_valid,
  input  logic [UNIT_WIDTH-1:0]    transport_next_unit,
  input  logic [NUM_UNITS-1:0]     exec_busy_late,

  // LEAVING OPERATION
  output logic                     leave,
  output logic                     leave_ready,
  output logic                     leave_ready_next,
  output logic [1:0][1:0]          leave_bank_reads_next,
  output logic [WARP_BITS-1:0]     leave_warp,
  output logic [CONTROL_WIDTH-1:0] leave_fields,
  output logic [1:0][1:0]          leave_bank_reads,
  output logic [INSTR_WIDTH-1:0]   leave_body,

  // SELECT TERMS
  output logic                     queue_room,
  output logic                     fixed_hold,
  output logic [WARPS-1:0]         queue_warps
);

  logic [3:0] entry_valid;
  logic [WARP_BITS-1:0] entry_warp [4];
  logic [INSTR_WIDTH-1:0] entry_body [4];
  logic [1:0] head;
  logic [2:0] count;
  logic [3:0] head_wait;

  logic candidate;
  logic ctrl_var;
  logic alloc_var;
  logic leave_entry;
  logic enter;
  logic [2:0] count_next;
  logic [1:0] tail;

  function automatic logic [1:0][1:0] bank_reads(input logic [CONTROL_WIDTH-1:0] fields);
    for (int b = 0; b < 2; b++) begin
      bank_reads[b] = 2'(fields[SRC0_USED_BIT] && fields[SRC0_BANK_BIT] == b[0])
                    + 2'(fields[SRC1_USED_BIT] && fields[SRC1_BANK_BIT] == b[0])
                    + 2'(fields[SRC2_USED_BIT] && fields[SRC2_BANK_BIT] == b[0]);
    end
  endfunction

  // LEAVE AND ENTER
  // The leave decision for cycle d is prepared in cycle d-1 from registered
  // state. In cycle d only the operation in control is tested: a fixed-latency
  // one there lets the head leave only if its own read slots and unit
  // interval still fit behind it.
  assign ctrl_var = ctrl_valid && ctrl_fields[VAR_LATENCY_BIT];
  assign alloc_var = alloc_valid && alloc_fields[VAR_LATENCY_BIT];
  assign leave = candidate && (!ctrl_fixed || ctrl_fits_after);
  assign leave_entry = leave && count != 3'd0;
  assign enter = alloc_var && !(leave && count == 3'd0);
  assign count_next = count - 3'(leave_entry) + 3'(enter);
  assign tail = head + count[1:0];
  assign leave_body = count != 3'd0 ? entry_body[head] : read_body;

  // STORAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (leave_entry) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (enter) begin
        entry_valid[tail] <= 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_warp[tail] <= alloc_warp;
      entry_body[tail] <= read_body;
    end
  end

  // HEAD WAIT
  // Counts the cycles that the operation at the head of the queue has waited
  // there, saturating at 8.
  always_ff @(posedge clk) begin
    if (!rst_n || count == 3'd0 || leave_entry) begin
      head_wait <= '0;
    end else if (head_wait != 4'd8) begin
      head_wait <= head_wait + 4'd1;
    end
  end

  // NEXT CANDIDATE
  logic next_exists;
  logic [WARP_BITS-1:0] next_warp;
  logic [CONTROL_WIDTH-1:0] next_fields;
  logic [1:0][1:0] next_reads;
  logic [UNIT_WIDTH-1:0] next_unit;
  logic next_fits;
  logic next_unit_free;

  always_comb begin
    next_exists = 1'b1;
    if (count != 3'd0 && !leave_entry) begin
      next_warp = entry_warp[head];
      next_fields = entry_body[head][CONTROL_WIDTH-1:0];
    end else if (count >= 3'd2) begin
      next_warp = entry_warp[head + 2'd1];
      next_fields = entry_body[head + 2'd1][CONTROL_WIDTH-1:0];
    end else if (enter) begin
      next_warp = alloc_warp;
      next_fields = alloc_fields;
    end else begin
      next_exists = ctrl_var;
      next_warp = ctrl_warp;
      next_fields = ctrl_fields;
    end
    next_reads = bank_reads(next_fields);
    next_unit = next_fields[UNIT_LSB +: UNIT_WIDTH];
    next_fits = 1'b1;
    for (int b = 0; b < 2; b++) begin
      if ({1'b0, table_next[b]} + {1'b0, next_reads[b]} > 3'd3) begin
        next_fits = 1'b0;
      end
    end
    next_unit_free = !exec_busy_late[next_unit];
    if (UNIT_INTERVAL_TWO[next_unit] && transport_next_valid && transport_next_unit == next_unit) begin
      next_unit_free = 1'b0;
    end
  end

  // The operation in control now is in allocate in cycle d, so a fixed one
  // there takes the transport stage and stops the leave.
  assign leave_ready_next = next_exists && !ctrl_fixed && next_fits && next_unit_free;
  assign leave_bank_reads_next = next_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= leave_ready_next;
    end
  end

  assign leave_ready = candidate;

  always_ff @(posedge clk) begin
    leave_warp <= next_warp;
    leave_fields <= next_fields;
    leave_bank_reads <= next_reads;
  end

  // SELECT TERMS
  assign queue_room = count + 3'(ctrl_var) + 3'(alloc_var) <= 3'd3;
  // The hold is lifted only by a leave that needs no fit test in this cycle,
  // to keep that test off the select path.
  assign fixed_hold = (count == 3'd4 || head_wait == 4'd8) && !(candidate && !ctrl_fixed && count != 3'd0);

  always_comb begin
    queue_warps = '0;
    for (int i = 0; i < 4; i++) begin
      for (int w = 0; w < WARPS; w++) begin
        if (entry_valid[i] && entry_warp[i] == WARP_BITS'(w)) begin
          queue_warps[w] = 1'b1;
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

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !enter || count < 3'd4 || leave_entry);
  queue_count_matches: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    count == 3'($countones(entry_valid)));
  queue_leave_no_fixed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !leave || !(alloc_valid && !alloc_fields[VAR_LATENCY_BIT]));
  queue_leave_beside_fixed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(leave && ctrl_fixed) || ctrl_fits_after);
  queue_leave_has_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !leave || count != 3'd0 || alloc_var);

endmodule
