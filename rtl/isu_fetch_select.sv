// Per-warp program counters and the choice of the warp that fetches next.
module isu_fetch_select #(
  parameter int WARPS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic [3:0]         start_warp,
  input  logic [50:0]        start_pc,
  input  logic               exit_valid,
  input  logic [3:0]         exit_warp,
  input  logic               last_issue_valid,
  input  logic [3:0]         last_issue_warp,
  input  logic [3*WARPS-1:0] buf_count,

  // fetches in flight, one bit per warp and stage
  input  logic [WARPS-1:0]   stage1_warps,
  input  logic [WARPS-1:0]   stage2_warps,
  input  logic [WARPS-1:0]   write_warps,
  input  logic               hold,

  input  logic               write_valid,         // buffer write, moves the warp's PC on
  input  logic [3:0]         write_warp,
  input  logic [50:0]        write_next_pc,
  input  logic               jump_valid,
  input  logic               redirect_valid,
  input  logic [3:0]         redirect_warp,
  input  logic               redirect_wait,       // wait for one beat of one line buffer
  input  logic               redirect_wait_free,  // wait until a line buffer is free
  input  logic               redirect_buffer,
  input  logic [1:0]         redirect_beat,
  input  logic [7:0]         beat_ready,          // buffer x 4 + beat
  input  logic [1:0]         buffer_free,

  output logic               select_valid,
  output logic [3:0]         select_warp,
  output logic [50:0]        select_pc,           // oldest unwritten fetch of the warp
  output logic [1:0]         select_offset,       // its fetches in flight
  output logic [WARPS-1:0]   active,
  output logic [WARPS-1:0]   waiting
);

  localparam int PAIRS = WARPS * (WARPS - 1) / 2;

  // EVENT DECODE
  logic [WARPS-1:0] start_hit;
  logic [WARPS-1:0] exit_hit;
  logic [WARPS-1:0] write_hit;
  logic [WARPS-1:0] jump_hit;
  logic [WARPS-1:0] redirect_hit;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      start_hit[w] = start_valid && start_warp == 4'(w);
      exit_hit[w] = exit_valid && exit_warp == 4'(w);
      write_hit[w] = write_valid && write_warp == 4'(w);
      jump_hit[w] = jump_valid && write_warp == 4'(w);
      redirect_hit[w] = redirect_valid && redirect_warp == 4'(w);
    end
  end

  // WARP STATE
  // A warp's PC is the address of its oldest fetch not yet written to the buffer, so its
  // next fetch is PC + fetches in flight, added in the first fetch stage. A redirect then
  // leaves the PC as it is.
  logic [50:0]      pc [WARPS];
  logic [1:0]       in_flight [WARPS];
  logic [WARPS-1:0] wait_free;
  logic [WARPS-1:0] wait_buffer;
  logic [1:0]       wait_beat [WARPS];
  logic [PAIRS-1:0] later;                // pair (i, j), i > j: warp i started after warp j

  // CANDIDATES
  logic [WARPS-1:0] wake;
  logic [WARPS-1:0] room;
  logic [WARPS-1:0] candidate;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      wake[w] = wait_free[w] ? |buffer_free : beat_ready[{wait_buffer[w], wait_beat[w]}];
      in_flight[w] = 2'(stage1_warps[w]) + 2'(stage2_warps[w]) + 2'(write_warps[w]);
      room[w] = {1'b0, buf_count[3 * w +: 3]} + {2'b00, in_flight[w]} < 4'd4;
      candidate[w] = active[w] && (!waiting[w] || wake[w]) && room[w] && !hold
                     && !start_hit[w] && !exit_hit[w] && !jump_hit[w];
    end
  end

  // START ORDER
  logic [WARPS-1:0] newer [WARPS];        // newer[w][j]: warp w started after warp j, or w == j
  logic [WARPS-1:0] youngest;

  for (genvar w = 0; w < WARPS; w++) begin : g_order
    for (genvar j = 0; j < WARPS; j++) begin : g_pair
      if (w > j) begin : g_below
        assign newer[w][j] = later[w * (w - 1) / 2 + j];
      end else if (w < j) begin : g_above
        assign newer[w][j] = !later[j * (j - 1) / 2 + w];
      end else begin : g_self
        assign newer[w][j] = 1'b1;
      end
    end
    assign youngest[w] = candidate[w] && (&(~candidate | newer[w]));
  end

  // SELECT
  logic [15:0]      candidate_wide;
  logic             follow;
  logic [WARPS-1:0] chosen;

  assign candidate_wide = 16'(candidate);
  assign follow = last_issue_valid && candidate_wide[last_issue_warp];

  always_comb begin
    chosen = follow ? WARPS'(1) << last_issue_warp : youngest;
    select_warp = 4'd0;
    select_pc = '0;
    select_offset = 2'd0;
    for (int w = 0; w < WARPS; w++) begin
      if (chosen[w]) begin
        select_warp = select_warp | 4'(w);
        select_pc = select_pc | pc[w];
        select_offset = select_offset | in_flight[w];
      end
    end
  end

  assign select_valid = |chosen;

  // UPDATE
  // A start and a buffer write never load PCs in one cycle, so one shared value serves both.
  logic [50:0] load_pc;

  assign load_pc = start_valid ? start_pc : write_next_pc;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (start_hit[w] || write_hit[w]) begin
        pc[w] <= load_pc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      waiting <= '0;
      wait_free <= '0;
      wait_buffer <= '0;
      for (int w = 0; w < WARPS; w++) begin
        wait_beat[w] <= 2'd0;
      end
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (start_hit[w]) begin
          active[w] <= 1'b1;
        end else if (exit_hit[w]) begin
          active[w] <= 1'b0;
        end
        if (start_hit[w] || exit_hit[w]) begin
          waiting[w] <= 1'b0;
        end else if (redirect_hit[w] && (redirect_wait || redirect_wait_free)) begin
          waiting[w] <= 1'b1;
          wait_free[w] <= redirect_wait_free;
          wait_buffer[w] <= redirect_buffer;
          wait_beat[w] <= redirect_beat;
        end else if (wake[w]) begin
          waiting[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later <= '0;
    end else if (start_valid) begin
      for (int i = 1; i < WARPS; i++) begin
        for (int j = 0; j < i; j++) begin
          if (start_warp == 4'(i)) begin
            later[i * (i - 1) / 2 + j] <= 1'b1;
          end else if (start_warp == 4'(j)) begin
            later[i * (i - 1) / 2 + j] <= 1'b0;
          end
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

  select_one_warp: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0(chosen));

  load_one_source: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(start_valid && write_valid));

  select_with_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !select_valid || active[select_warp] && room[select_warp]);

endmodule
