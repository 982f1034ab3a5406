// Greedy-then-youngest issue select and the control stage register.
module isu_select
  import isu_pkg::*;
#(
  parameter int WARPS = SUBCORE_WARPS
) (
  input  logic clk,
  input  logic rst_n,

  // WARPS AND HEADS
  input  logic [WARPS-1:0]                    warp_ready,
  input  logic [WARPS-1:0][WARPS-1:0]         younger,
  input  logic [WARPS-1:0]                    head_valid,
  input  logic [WARPS-1:0][CONTROL_WIDTH-1:0] head_fields,
  input  logic [WARPS-1:0][1:0]               head_entry,
  input  logic [WARPS-1:0][UNIT_WIDTH-1:0]    head_unit,
  input  logic [WARPS-1:0][NUM_COUNTERS-1:0]  head_wait_mask,
  input  logic [WARPS-1:0]                    head_var,
  input  logic [WARPS-1:0][1:0][1:0]          head_bank_reads,
  input  logic [WARPS-1:0][NUM_COUNTERS-1:0]  counter_zero,

  // PARTITION TERMS
  input  logic                 issue_enable,
  input  logic [NUM_UNITS-1:0] exec_busy,
  input  logic [1:0]           slot_room_two,
  input  logic [1:0]           slot_room_three,
  input  logic                 queue_room,
  input  logic                 fixed_hold,

  // CHOICE
  output logic [WARPS-1:0] grant,

  // CONTROL STAGE
  output logic                     ctrl_valid,
  output logic                     ctrl_fixed,
  output logic [WARP_BITS-1:0]     ctrl_warp,
  output logic [1:0]               ctrl_entry,
  output logic [CONTROL_WIDTH-1:0] ctrl_fields,
  output logic [1:0][1:0]          ctrl_bank_reads
);

  logic [WARPS-1:0] ctrl_onehot;
  logic [WARPS-1:0] eligible;
  logic [WARPS-1:0] youngest;
  logic [NUM_UNITS-1:0] unit_blocked;
  logic greedy;

  // UNIT AVAILABILITY
  // An interval-2 unit is blocked for one select when the fixed-latency
  // operation in control uses it, because that one reaches the port a cycle
  // ahead of anything selected now. The blocking is registered with the
  // control stage from the granted head.
  logic [NUM_UNITS-1:0] interval_busy;
  logic [NUM_UNITS-1:0] interval_next;

  always_comb begin
    interval_next = '0;
    for (int w = 0; w < WARPS; w++) begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        if (UNIT_INTERVAL_TWO[u] && grant[w] && !head_var[w] && head_unit[w] == UNIT_WIDTH'(u)) begin
          interval_next[u] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_busy <= '0;
    end else begin
      interval_busy <= interval_next;
    end
  end

  assign unit_blocked = exec_busy | interval_busy;

  // ELIGIBILITY
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic wait_clear;
      logic unit_free;
      logic slots_fit;
      logic room;
      logic [1:0][1:0] reads;
      reads = head_bank_reads[w];
      wait_clear = (head_wait_mask[w] & ~counter_zero[w]) == '0;
      unit_free = !unit_blocked[head_unit[w]];
      slots_fit = 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (reads[b] == 2'd3 && !slot_room_three[b]) begin
          slots_fit = 1'b0;
        end
        if (reads[b] == 2'd2 && !slot_room_two[b]) begin
          slots_fit = 1'b0;
        end
      end
      if (head_var[w]) begin
        room = queue_room;
      end else begin
        room = slots_fit && !fixed_hold;
      end
      eligible[w] = warp_ready[w] && head_valid[w] && issue_enable && wait_clear && unit_free && room;
    end
  end

  // ARBITRATION
  // The warp selected last cycle keeps the slot while eligible. Otherwise
  // the youngest eligible warp wins, from the age matrix.
  always_comb begin
    for (int i = 0; i < WARPS; i++) begin
      logic overtaken;
      overtaken = 1'b0;
      for (int j = 0; j < WARPS; j++) begin
        logic [WARPS-1:0] row;
        row = younger[j];
        if (j != i && eligible[j] && row[i]) begin
          overtaken = 1'b1;
        end
      end
      youngest[i] = eligible[i] && !overtaken;
    end
    greedy = |(eligible & ctrl_onehot);
    grant = greedy ? ctrl_onehot : youngest;
  end

  // CONTROL STAGE REGISTER
  // ctrl_bank_reads holds the read slots that the operation will claim in
  // allocate, so it is zero for a variable-latency operation.
  logic [WARP_BITS-1:0]     select_warp;
  logic [1:0]               select_entry;
  logic [CONTROL_WIDTH-1:0] select_fields;
  logic [1:0][1:0]          select_bank_reads;

  always_comb begin
    select_warp = '0;
    select_entry = '0;
    select_fields = '0;
    select_bank_reads = '0;
    for (int w = 0; w < WARPS; w++) begin
      if (grant[w]) begin
        select_warp = select_warp | WARP_BITS'(w);
        select_entry = select_entry | head_entry[w];
        select_fields = select_fields | head_fields[w];
        if (!head_var[w]) begin
          select_bank_reads = select_bank_reads | head_bank_reads[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      ctrl_fixed <= 1'b0;
      ctrl_onehot <= '0;
    end else begin
      ctrl_valid <= |grant;
      ctrl_fixed <= |(grant & ~head_var);
      ctrl_onehot <= grant;
    end
  end

  always_ff @(posedge clk) begin
    ctrl_warp <= select_warp;
    ctrl_entry <= select_entry;
    ctrl_fields <= select_fields;
    ctrl_bank_reads <= select_bank_reads;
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

  // The rules are checked again from the head fields and the raw state,
  // apart from the eligibility vector that the arbitration uses.
  always_comb begin
    if (rst_n) begin
      select_onehot: assert ($onehot0(grant));
    end
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_check
    logic [CONTROL_WIDTH-1:0] fields;
    logic [UNIT_WIDTH-1:0] unit;
    assign fields = head_fields[w];
    assign unit = fields[UNIT_LSB +: UNIT_WIDTH];
    select_eligible_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !grant[w] || head_valid[w] && warp_ready[w] && issue_enable);
    select_eligible_wait: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !grant[w] || (fields[WAIT_MASK_LSB +: NUM_COUNTERS] & ~counter_zero[w]) == '0);
    select_eligible_unit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !grant[w] || !exec_busy[unit]);
    select_eligible_interval: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(grant[w] && UNIT_INTERVAL_TWO[unit] && ctrl_valid && !ctrl_fields[VAR_LATENCY_BIT])
      || ctrl_fields[UNIT_LSB +: UNIT_WIDTH] != unit);
    select_eligible_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(grant[w] && !fields[VAR_LATENCY_BIT]) || !fixed_hold);
    select_eligible_queue: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(grant[w] && fields[VAR_LATENCY_BIT]) || queue_room);
  end

endmodule
