// Warp issue subsystem: spine logic and four sub-core partitions.
module isu_top
  import isu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          s_axi_aresetn,
  output logic                          axi_phase,

  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  input  logic                          fill_valid,
  input  logic [FILL_WIDTH-1:0]         fill_data,
  output logic                          fetch_req_valid,
  output logic [LINE_ADDR_WIDTH-1:0]    fetch_req_addr,
  input  logic                          fetch_req_ready,

  input  logic [2*TOP_EVENT_WIDTH-1:0]  release_event,

  input  logic                          launch_valid,
  input  logic [63:0]                   launch_data,
  output logic                          launch_ready,

  output logic [OP_WIDTH-1:0]           issue_op0,
  output logic [OP_WIDTH-1:0]           issue_op1,
  output logic [OP_WIDTH-1:0]           issue_op2,
  output logic [OP_WIDTH-1:0]           issue_op3,
  input  logic [NUM_UNITS-1:0]          exec_busy0,
  input  logic [NUM_UNITS-1:0]          exec_busy1,
  input  logic [NUM_UNITS-1:0]          exec_busy2,
  input  logic [NUM_UNITS-1:0]          exec_busy3,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    s_axi_awprot,     // not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    s_axi_arprot,     // not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp
);

  // AXI4-LITE CLOCK AND RESET
  logic axi_clk;
  logic axi_edge;
  logic axi_reset_n;

  isu_axi_clock u_axi_clock (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .axi_clk       (axi_clk),
    .axi_phase     (axi_phase),
    .axi_edge      (axi_edge),
    .axi_reset_n   (axi_reset_n)
  );

  // PARTITION-SIDE SIGNALS
  logic [2*PART_EVENT_WIDTH-1:0] routed_event [4];
  logic [2*PART_EVENT_WIDTH-1:0] part_release_event [4];
  logic [3:0]                    start_valid;
  logic [WARP_BITS-1:0]          start_warp [4];
  logic [3:0]                    start_slot;
  logic [PC_WIDTH-1:0]           start_pc;
  logic                          bar_release_valid;
  logic [3:0]                    bar_release_slot;
  logic [3:0]                    issue_enable;
  logic                          prefetch_enable;

  logic [3:0]                    part_rst_n;
  logic [3:0]                    part_start_valid;
  logic [WARP_BITS-1:0]          part_start_warp [4];
  logic [3:0]                    part_start_slot [4];
  logic [3:0]                    part_bar_release_valid;
  logic [3:0]                    part_bar_release_slot [4];
  logic [3:0]                    part_issue_enable;
  logic [3:0]                    part_prefetch_enable;
  logic [3:0]                    part_fill_valid;
  logic [FILL_WIDTH-1:0]         part_fill_data;

  logic [3:0]                    pin_miss_valid;
  logic [LINE_ADDR_WIDTH-1:0]    pin_miss_addr [4];
  logic [3:0]                    pin_miss_prefetch;
  logic [3:0]                    pin_done_valid;
  logic [WARP_BITS-1:0]          pin_done_warp [4];
  logic [3:0]                    pin_arrive_valid;
  logic [3:0]                    pin_arrive_slot [4];
  logic [3:0]                    pin_stat_issue;
  logic [3:0]                    pin_error_counter;

  logic [3:0]                    miss_valid;
  logic [LINE_ADDR_WIDTH-1:0]    miss_addr [4];
  logic [3:0]                    miss_prefetch;
  logic [3:0]                    done_valid;
  logic [WARP_BITS-1:0]          done_warp [4];
  logic [3:0]                    arrive_valid;
  logic [3:0]                    arrive_slot [4];
  logic [3:0]                    stat_issue;
  logic [3:0]                    error_counter;

  for (genvar partition = 0; partition < 4; partition++) begin : gen_port
    isu_partition_port u_port (
      .clk                  (clk),
      .rst_n                (rst_n),
      .release_event_in     (routed_event[partition]),
      .start_valid_in       (start_valid[partition]),
      .start_warp_in        (start_warp[partition]),
      .start_slot_in        (start_slot),
      .bar_release_valid_in (bar_release_valid),
      .bar_release_slot_in  (bar_release_slot),
      .issue_enable_in      (issue_enable[partition]),
      .prefetch_enable_in   (prefetch_enable),
      .subcore_rst_n        (part_rst_n[partition]),
      .release_event        (part_release_event[partition]),
      .start_valid          (part_start_valid[partition]),
      .start_warp           (part_start_warp[partition]),
      .start_slot           (part_start_slot[partition]),
      .bar_release_valid    (part_bar_release_valid[partition]),
      .bar_release_slot     (part_bar_release_slot[partition]),
      .issue_enable         (part_issue_enable[partition]),
      .prefetch_enable      (part_prefetch_enable[partition]),
      .miss_valid_in        (pin_miss_valid[partition]),
      .miss_addr_in         (pin_miss_addr[partition]),
      .miss_prefetch_in     (pin_miss_prefetch[partition]),
      .done_valid_in        (pin_done_valid[partition]),
      .done_warp_in         (pin_done_warp[partition]),
      .arrive_valid_in      (pin_arrive_valid[partition]),
      .arrive_slot_in       (pin_arrive_slot[partition]),
      .stat_issue_in        (pin_stat_issue[partition]),
      .error_counter_in     (pin_error_counter[partition]),
      .miss_valid           (miss_valid[partition]),
      .miss_addr            (miss_addr[partition]),
      .miss_prefetch        (miss_prefetch[partition]),
      .done_valid           (done_valid[partition]),
      .done_warp            (done_warp[partition]),
      .arrive_valid         (arrive_valid[partition]),
      .arrive_slot          (arrive_slot[partition]),
      .stat_issue           (stat_issue[partition]),
      .error_counter        (error_counter[partition])
    );
  end

  // RELEASE EVENTS
  isu_event_router u_event_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .release_event   (release_event),
    .partition_event (routed_event)
  );

  // MISSES AND FILLS
  logic       order_pop;
  logic       order_empty;
  logic [1:0] order_partition;
  logic       fill_orphan;

  isu_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .order_pop       (order_pop),
    .order_empty     (order_empty),
    .order_partition (order_partition)
  );

  isu_fill_router u_fill_router (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fill_valid           (fill_valid),
    .fill_data            (fill_data),
    .order_empty          (order_empty),
    .order_partition      (order_partition),
    .order_pop            (order_pop),
    .fill_orphan          (fill_orphan),
    .partition_fill_valid (part_fill_valid),
    .partition_fill_data  (part_fill_data)
  );

  // WARP LAUNCH AND BLOCK BARRIERS
  logic [15:0] slot_live;
  logic [6:0]  slot_tag [16];
  logic [6:0]  slot_warps [16];
  logic        alloc_valid;
  logic [3:0]  alloc_slot;
  logic [6:0]  alloc_warps;
  logic [6:0]  alloc_tag;
  logic        launch_oversize;
  logic [3:0]  done_slot_valid;
  logic [3:0]  done_slot [4];
  logic [63:0] warp_live;

  isu_warp_launch u_warp_launch (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch_valid    (launch_valid),
    .launch_data     (launch_data),
    .launch_ready    (launch_ready),
    .slot_live       (slot_live),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_warps     (alloc_warps),
    .alloc_tag       (alloc_tag),
    .launch_oversize (launch_oversize),
    .start_valid     (start_valid),
    .start_warp      (start_warp),
    .start_slot      (start_slot),
    .start_pc        (start_pc),
    .done_valid      (done_valid),
    .done_warp       (done_warp),
    .done_slot_valid (done_slot_valid),
    .done_slot       (done_slot),
    .warp_live       (warp_live)
  );

  isu_block_slots u_block_slots (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_warps       (alloc_warps),
    .alloc_tag         (alloc_tag),
    .done_valid        (done_slot_valid),
    .done_slot         (done_slot),
    .arrive_valid      (arrive_valid),
    .arrive_slot       (arrive_slot),
    .slot_live         (slot_live),
    .slot_tag          (slot_tag),
    .slot_warps        (slot_warps),
    .bar_release_valid (bar_release_valid),
    .bar_release_slot  (bar_release_slot)
  );

  // AXI4-LITE REGISTERS
  logic [11:2] read_address;
  logic [31:0] core_read_data;
  logic [5:0]  error_clear;

  isu_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .read_address    (read_address),
    .core_read_data  (core_read_data),
    .issue_enable    (issue_enable),
    .prefetch_enable (prefetch_enable),
    .error_clear     (error_clear)
  );

  // Every response is OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  isu_status_regs u_status_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_edge        (axi_edge),
    .fill_orphan     (fill_orphan),
    .launch_oversize (launch_oversize),
    .error_counter   (error_counter),
    .error_clear     (error_clear),
    .stat_issue      (stat_issue),
    .miss_valid      (miss_valid),
    .miss_prefetch   (miss_prefetch),
    .slot_live       (slot_live),
    .slot_tag        (slot_tag),
    .slot_warps      (slot_warps),
    .warp_live       (warp_live),
    .read_address    (read_address),
    .read_data       (core_read_data)
  );

  // PARTITIONS
  // Scan chain k runs scan_in[k], u_subcore0 to u_subcore3, scan_out[k]. The
  // spine segment is stitched in behind u_subcore3, ahead of scan_out[k], after
  // synthesis.
  logic [7:0] scan_link [3];

  isu_subcore u_subcore0 (
    .clk               (clk),
    .rst_n             (part_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_link[0]),
    .fill_valid        (part_fill_valid[0]),
    .fill_data         (part_fill_data),
    .miss_valid        (pin_miss_valid[0]),
    .miss_addr         (pin_miss_addr[0]),
    .miss_prefetch     (pin_miss_prefetch[0]),
    .release_event     (part_release_event[0]),
    .start_valid       (part_start_valid[0]),
    .start_warp        (part_start_warp[0]),
    .start_slot        (part_start_slot[0]),
    .start_pc          (start_pc),
    .done_valid        (pin_done_valid[0]),
    .done_warp         (pin_done_warp[0]),
    .arrive_valid      (pin_arrive_valid[0]),
    .arrive_slot       (pin_arrive_slot[0]),
    .bar_release_valid (part_bar_release_valid[0]),
    .bar_release_slot  (part_bar_release_slot[0]),
    .issue_enable      (part_issue_enable[0]),
    .prefetch_enable   (part_prefetch_enable[0]),
    .stat_issue        (pin_stat_issue[0]),
    .error_counter     (pin_error_counter[0]),
    .issue_op          (issue_op0),
    .exec_busy         (exec_busy0)
  );

  isu_subcore u_subcore1 (
    .clk               (clk),
    .rst_n             (part_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[0]),
    .scan_out          (scan_link[1]),
    .fill_valid        (part_fill_valid[1]),
    .fill_data         (part_fill_data),
    .miss_valid        (pin_miss_valid[1]),
    .miss_addr         (pin_miss_addr[1]),
    .miss_prefetch     (pin_miss_prefetch[1]),
    .release_event     (part_release_event[1]),
    .start_valid       (part_start_valid[1]),
    .start_warp        (part_start_warp[1]),
    .start_slot        (part_start_slot[1]),
    .start_pc          (start_pc),
    .done_valid        (pin_done_valid[1]),
    .done_warp         (pin_done_warp[1]),
    .arrive_valid      (pin_arrive_valid[1]),
    .arrive_slot       (pin_arrive_slot[1]),
    .bar_release_valid (part_bar_release_valid[1]),
    .bar_release_slot  (part_bar_release_slot[1]),
    .issue_enable      (part_issue_enable[1]),
    .prefetch_enable   (part_prefetch_enable[1]),
    .stat_issue        (pin_stat_issue[1]),
    .error_counter     (pin_error_counter[1]),
    .issue_op          (issue_op1),
    .exec_busy         (exec_busy1)
  );

  isu_subcore u_subcore2 (
    .clk               (clk),
    .rst_n             (part_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[1]),
    .scan_out          (scan_link[2]),
    .fill_valid        (part_fill_valid[2]),
    .fill_data         (part_fill_data),
    .miss_valid        (pin_miss_valid[2]),
    .miss_addr         (pin_miss_addr[2]),
    .miss_prefetch     (pin_miss_prefetch[2]),
    .release_event     (part_release_event[2]),
    .start_valid       (part_start_valid[2]),
    .start_warp        (part_start_warp[2]),
    .start_slot        (part_start_slot[2]),
    .start_pc          (start_pc),
    .done_valid        (pin_done_valid[2]),
    .done_warp         (pin_done_warp[2]),
    .arrive_valid      (pin_arrive_valid[2]),
    .arrive_slot       (pin_arrive_slot[2]),
    .bar_release_valid (part_bar_release_valid[2]),
    .bar_release_slot  (part_bar_release_slot[2]),
    .issue_enable      (part_issue_enable[2]),
    .prefetch_enable   (part_prefetch_enable[2]),
    .stat_issue        (pin_stat_issue[2]),
    .error_counter     (pin_error_counter[2]),
    .issue_op          (issue_op2),
    .exec_busy         (exec_busy2)
  );

  isu_subcore u_subcore3 (
    .clk               (clk),
    .rst_n             (part_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[2]),
    .scan_out          (scan_out),
    .fill_valid        (part_fill_valid[3]),
    .fill_data         (part_fill_data),
    .miss_valid        (pin_miss_valid[3]),
    .miss_addr         (pin_miss_addr[3]),
    .miss_prefetch     (pin_miss_prefetch[3]),
    .release_event     (part_release_event[3]),
    .start_valid       (part_start_valid[3]),
    .start_warp        (part_start_warp[3]),
    .start_slot        (part_start_slot[3]),
    .start_pc          (start_pc),
    .done_valid        (pin_done_valid[3]),
    .done_warp         (pin_done_warp[3]),
    .arrive_valid      (pin_arrive_valid[3]),
    .arrive_slot       (pin_arrive_slot[3]),
    .bar_release_valid (part_bar_release_valid[3]),
    .bar_release_slot  (part_bar_release_slot[3]),
    .issue_enable      (part_issue_enable[3]),
    .prefetch_enable   (part_prefetch_enable[3]),
    .stat_issue        (pin_stat_issue[3]),
    .error_counter     (pin_error_counter[3]),
    .issue_op          (issue_op3),
    .exec_busy         (exec_busy3)
  );

endmodule
