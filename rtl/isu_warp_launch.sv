// Thread-block launch: block slot allocation, warp starts and warp release.
module isu_warp_launch
  import isu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    launch_valid,
  input  logic [63:0]             launch_data,
  output logic                    launch_ready,      // west port register

  input  logic [15:0]             slot_live,
  output logic                    alloc_valid,
  output logic [3:0]              alloc_slot,
  output logic [6:0]              alloc_warps,
  output logic [6:0]              alloc_tag,
  output logic                    launch_oversize,

  output logic [3:0]              start_valid,
  output logic [WARP_BITS-1:0]    start_warp [4],
  output logic [3:0]              start_slot,
  output logic [PC_WIDTH-1:0]     start_pc,

  input  logic [3:0]              done_valid,
  input  logic [WARP_BITS-1:0]    done_warp [4],
  output logic [3:0]              done_slot_valid,
  output logic [3:0]              done_slot [4],

  output logic [63:0]             warp_live
);

  localparam int WARPS = SUBCORE_WARPS;
  localparam int CAPACITY = 4 * WARPS;
  localparam int LOCAL_WARPS = 1 << WARP_BITS;
  localparam logic [63:0] WARP_EXISTS = {64{1'b1}} >> (64 - CAPACITY);   // SM warps below 4 x WARPS

  // WEST PORT REGISTERS
  logic        launch_valid_west;
  logic [63:0] launch_data_west;
  logic        taken;
  logic        taken_q;

  assign taken = launch_valid && launch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_west <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      launch_valid_west <= launch_valid;
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    launch_data_west <= launch_data;
  end

  // DESCRIPTOR
  logic [PC_WIDTH-1:0] descriptor_pc;
  logic [5:0]          descriptor_warps_minus1;
  logic [6:0]          descriptor_tag;
  logic                oversize;

  assign descriptor_pc = launch_data_west[50:0];
  assign descriptor_warps_minus1 = launch_data_west[56:51];
  assign descriptor_tag = launch_data_west[63:57];
  assign oversize = ({1'b0, descriptor_warps_minus1} >= 7'(CAPACITY));

  // ACCEPTANCE
  // launch_ready rises only for an offered launch that fits, one cycle after
  // it is seen at the west register. The offer cannot change before the
  // transfer, and free warps and slots only grow while nothing is starting.
  logic [6:0] free_count_q;
  logic       starting_q;
  logic [2:0] started_q;
  logic       fits;
  logic       accept;

  assign fits = ({1'b0, descriptor_warps_minus1} < free_count_q) && !(&slot_live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ready <= 1'b0;
    end else begin
      launch_ready <= launch_valid_west && (fits || oversize)
                      && !starting_q && (started_q == 3'd0) && !taken_q && !taken;
    end
  end

  assign accept = taken_q && !oversize;
  assign launch_oversize = taken_q && oversize;

  // SLOT ALLOCATION
  always_comb begin
    alloc_slot = 4'd0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (!slot_live[slot]) begin
        alloc_slot = slot[3:0];
      end
    end
  end

  assign alloc_valid = accept;
  assign alloc_warps = {1'b0, descriptor_warps_minus1} + 7'd1;
  assign alloc_tag = descriptor_tag;

  // FREE WARP CANDIDATES
  // Each partition keeps its next free warp in a register. The two choices for
  // the following cycle, with and without this cycle's start, are found from
  // the registered live mask in parallel with the grant, which then only
  // selects between them. A full priority search after the grant does not fit
  // in one cycle.
  logic [WARP_BITS-1:0] candidate_q [4];
  logic [3:0]           candidate_valid_q;
  logic [WARP_BITS-1:0] lowest_free [4];
  logic [3:0]           any_free;
  logic [WARP_BITS-1:0] lowest_other [4];
  logic [3:0]           any_other;
  logic [3:0]           grant;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      logic [LOCAL_WARPS-1:0] free_mask;
      logic [LOCAL_WARPS-1:0] other_mask;
      for (int local_warp = 0; local_warp < LOCAL_WARPS; local_warp++) begin
        free_mask[local_warp] = (local_warp < WARPS) && !warp_live[local_warp * 4 + partition];
      end
      other_mask = free_mask & ~(LOCAL_WARPS'(1) << candidate_q[partition]);
      any_free[partition] = |free_mask;
      any_other[partition] = |other_mask;
      lowest_free[partition] = '0;
      lowest_other[partition] = '0;
      for (int local_warp = LOCAL_WARPS - 1; local_warp >= 0; local_warp--) begin
        if (free_mask[local_warp]) begin
          lowest_free[partition] = local_warp[WARP_BITS-1:0];
        end
        if (other_mask[local_warp]) begin
          lowest_other[partition] = local_warp[WARP_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 4'b0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        candidate_valid_q[partition] <= grant[partition] ? any_other[partition] : any_free[partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      candidate_q[partition] <= grant[partition] ? lowest_other[partition] : lowest_free[partition];
    end
  end

  // START COMMANDS
  // Up to one warp per partition and cycle, taken in turn from start_ptr_q.
  // The pointer then moves on past the last partition granted, so that
  // consecutive warps of a block go to consecutive partitions also when a
  // partition without a free warp is passed over.
  logic [6:0] remaining_q;
  logic [1:0] start_ptr_q;
  logic [1:0] next_ptr;
  logic [2:0] started;

  always_comb begin
    logic [2:0] earlier;
    earlier = 3'd0;
    grant = 4'b0;
    next_ptr = start_ptr_q;
    for (int position = 0; position < 4; position++) begin
      logic [1:0] partition;
      partition = start_ptr_q + position[1:0];
      grant[partition] = starting_q && candidate_valid_q[partition] && ({4'b0, earlier} < remaining_q);
      earlier = earlier + {2'b0, candidate_valid_q[partition]};
      if (grant[partition]) begin
        next_ptr = partition + 2'd1;
      end
    end
    started = {2'b0, grant[0]} + {2'b0, grant[1]} + {2'b0, grant[2]} + {2'b0, grant[3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting_q <= 1'b0;
      remaining_q <= 7'd0;
      start_ptr_q <= 2'd0;
    end else if (accept) begin
      starting_q <= 1'b1;
      remaining_q <= alloc_warps;
    end else if (starting_q) begin
      starting_q <= (remaining_q != {4'b0, started});
      remaining_q <= remaining_q - {4'b0, started};
      start_ptr_q <= next_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      start_slot <= alloc_slot;
      start_pc <= descriptor_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 4'b0;
      started_q <= 3'd0;
    end else begin
      start_valid <= grant;
      started_q <= started;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      start_warp[partition] <= candidate_q[partition];
    end
  end

  // WARP STATE
  // A warp is live from its start to its done. The allocator only picks warps
  // whose live bit is already clear, so a done frees its warp for the next cycle.
  // free_count_q takes starts and dones from registers one cycle late, which
  // acceptance allows for by waiting a cycle after the last start.
  logic [3:0]  warp_slot [64];
  logic [3:0]  done_hit;
  logic [63:0] live_set;
  logic [63:0] live_clear;
  logic [2:0]  done_count_q;

  always_comb begin
    live_set = '0;
    live_clear = '0;
    for (int partition = 0; partition < 4; partition++) begin
      done_hit[partition] = done_valid[partition] && warp_live[{done_warp[partition], partition[1:0]}];
      if (grant[partition]) begin
        live_set[{candidate_q[partition], partition[1:0]}] = 1'b1;
      end
      if (done_hit[partition]) begin
        live_clear[{done_warp[partition], partition[1:0]}] = 1'b1;
      end
    end
  end

  assign done_count_q = {2'b0, done_slot_valid[0]} + {2'b0, done_slot_valid[1]}
                        + {2'b0, done_slot_valid[2]} + {2'b0, done_slot_valid[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_live <= '0;
      free_count_q <= 7'(CAPACITY);
    end else begin
      warp_live <= ((warp_live & ~live_clear) | live_set) & WARP_EXISTS;
      free_count_q <= free_count_q + {4'b0, done_count_q} - {4'b0, started_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (grant[partition] && WARP_EXISTS[{candidate_q[partition], partition[1:0]}]) begin
        warp_slot[{candidate_q[partition], partition[1:0]}] <= start_slot;
      end
    end
  end

  // DONE TO BLOCK SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_slot_valid <= 4'b0;
    end else begin
      done_slot_valid <= done_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      done_slot[partition] <= warp_slot[{done_warp[partition], partition[1:0]}];
    end
  end

  // ASSERTIONS
  free_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    7'(CAPACITY - $countones(warp_live)) == free_count_q - {4'b0, started_q} + {4'b0, done_count_q});


  for (genvar partition = 0; partition < 4; partition++) begin : gen_partition_check
    done_only_live: assert property (@(posedge clk) disable iff (!rst_n)
      !done_valid[partition] || warp_live[{done_warp[partition], 2'(partition)}]);

    start_only_free: assert property (@(posedge clk) disable iff (!rst_n)
      !grant[partition] || !warp_live[{candidate_q[partition], 2'(partition)}]);
  end

  accepted_launch_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !accept || fits);

  no_start_outside_launch: assert property (@(posedge clk) disable iff (!rst_n)
    !starting_q || (remaining_q != 7'd0));

endmodule
