// Per-warp start, exit, block barrier, stall and age state, and the slot-free report.
module isu_warp_status
  import isu_pkg::*;
#(
  parameter int WARPS = SUBCORE_WARPS
) (
  input  logic clk,
  input  logic rst_n,

  // WARP START
  input  logic                 start_valid,
  input  logic [WARP_BITS-1:0] start_warp,
  input  logic [3:0]           start_slot,

  // SELECT
  input  logic [WARPS-1:0]                    grant,
  input  logic [WARPS-1:0][CONTROL_WIDTH-1:0] head_fields,

  // BLOCK BARRIER RELEASE
  input  logic       bar_release_valid,
  input  logic [3:0] bar_release_slot,

  // SLOT-FREE TERMS
  input  logic [WARPS-1:0] counters_idle,
  input  logic [WARPS-1:0] pipe_busy,
  input  logic [WARPS-1:0] fetch_busy,

  // STATUS
  output logic [WARPS-1:0]            warp_live,
  output logic [WARPS-1:0]            warp_ready,
  output logic [WARPS-1:0][WARPS-1:0] younger,
  output logic [WARPS-1:0][3:0]       warp_slot,

  // SLOT FREE
  output logic                 done_valid,
  output logic [WARP_BITS-1:0] done_warp
);

  logic [WARPS-1:0] started;
  logic [WARPS-1:0] exited;
  logic [WARPS-1:0] barrier_wait;
  logic [WARPS-1:0] yield_hold;
  logic [WARPS-1:0][STALL_WIDTH-1:0] stall_left;

  logic [WARPS-1:0] start_hit;
  logic [WARPS-1:0] warp_exit;
  logic [WARPS-1:0] done_hit;
  logic [WARPS-1:0] slot_free;

  // DECODE
  logic [WARPS-1:0] warp_barrier;
  logic [WARPS-1:0][STALL_WIDTH-1:0] stall_load;
  logic [WARPS-1:0] yield_load;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic [CONTROL_WIDTH-1:0] fields;
      fields = head_fields[w];
      start_hit[w] = start_valid && start_warp == WARP_BITS'(w);
      warp_exit[w] = grant[w] && fields[KIND_LSB +: KIND_WIDTH] == KIND_EXIT;
      warp_barrier[w] = grant[w] && fields[KIND_LSB +: KIND_WIDTH] == KIND_BARRIER;
      if (fields[STALL_LSB +: STALL_WIDTH] == '0) begin
        stall_load[w] = '0;
      end else begin
        stall_load[w] = fields[STALL_LSB +: STALL_WIDTH] - 1'b1;
      end
      yield_load[w] = fields[YIELD_BIT];
    end
  end

  // SLOT FREE
  // One warp is reported per cycle, lowest number first. The others stay
  // ready and are reported in later cycles.
  always_comb begin
    done_valid = 1'b0;
    done_warp = '0;
    done_hit = '0;
    for (int w = 0; w < WARPS; w++) begin
      slot_free[w] = started[w] && exited[w] && counters_idle[w] && !pipe_busy[w] && !fetch_busy[w];
    end
    for (int w = WARPS - 1; w >= 0; w--) begin
      if (slot_free[w]) begin
        done_valid = 1'b1;
        done_warp = WARP_BITS'(w);
      end
    end
    for (int w = 0; w < WARPS; w++) begin
      done_hit[w] = done_valid && done_warp == WARP_BITS'(w);
    end
  end

  // WARP FLAGS
  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (!rst_n || done_hit[w]) begin
        started[w] <= 1'b0;
        exited[w] <= 1'b0;
        barrier_wait[w] <= 1'b0;
      end else if (start_hit[w]) begin
        started[w] <= 1'b1;
        exited[w] <= 1'b0;
        barrier_wait[w] <= 1'b0;
      end else begin
        if (warp_exit[w]) begin
          exited[w] <= 1'b1;
        end
        if (warp_barrier[w]) begin
          barrier_wait[w] <= 1'b1;
        end else if (bar_release_valid && warp_slot[w] == bar_release_slot) begin
          barrier_wait[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (start_hit[w]) begin
        warp_slot[w] <= start_slot;
      end
    end
  end

  // STALL COUNT AND YIELD
  // A stall count of 0 behaves as 1, so both load zero and the warp can be
  // selected again in the next cycle.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (!rst_n || start_hit[w]) begin
        stall_left[w] <= '0;
        yield_hold[w] <= 1'b0;
      end else if (grant[w]) begin
        stall_left[w] <= stall_load[w];
        yield_hold[w] <= yield_load[w];
      end else begin
        stall_left[w] <= stall_left[w] == '0 ? '0 : stall_left[w] - 1'b1;
        yield_hold[w] <= 1'b0;
      end
    end
  end

  // AGE ORDER
  // younger[i][j] is set when warp i started after warp j. Entries of warps
  // that never started are not reset because select masks them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WARPS; i++) begin
      logic [WARPS-1:0] row;
      row = younger[i];
      for (int j = 0; j < WARPS; j++) begin
        if (start_hit[i]) begin
          row[j] = i != j;
        end else if (start_hit[j]) begin
          row[j] = 1'b0;
        end
      end
      younger[i] <= row;
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      warp_live[w] = started[w] && !exited[w];
      warp_ready[w] = started[w] && !exited[w] && !barrier_wait[w] && stall_left[w] == '0 && !yield_hold[w];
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

  for (genvar w = 0; w < WARPS; w++) begin : g_check
    grant_only_ready: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !grant[w] || started[w] && !exited[w] && !barrier_wait[w] && stall_left[w] == '0 && !yield_hold[w]);
    start_only_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !start_hit[w] || !started[w]);
  end

endmodule
