// Self-checking top-level testbench of isu_top, written from the interface contract.
module isu_top_tb;
  import isu_pkg::*;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN PORTS
  logic rst_n;
  logic s_axi_aresetn;
  logic axi_phase;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic fill_valid;
  logic [255:0] fill_data;
  logic fetch_req_valid;
  logic [47:0] fetch_req_addr;
  logic fetch_req_ready;
  logic [23:0] release_event;
  logic launch_valid;
  logic [63:0] launch_data;
  logic launch_ready;
  logic [139:0] issue_op [4];
  logic [7:0] exec_busy [4];
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  isu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .axi_phase       (axi_phase),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .release_event   (release_event),
    .launch_valid    (launch_valid),
    .launch_data     (launch_data),
    .launch_ready    (launch_ready),
    .issue_op0       (issue_op[0]),
    .issue_op1       (issue_op[1]),
    .issue_op2       (issue_op[2]),
    .issue_op3       (issue_op[3]),
    .exec_busy0      (exec_busy[0]),
    .exec_busy1      (exec_busy[1]),
    .exec_busy2      (exec_busy[2]),
    .exec_busy3      (exec_busy[3]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  `include "isu_tb_common.svh"
  `include "isu_tb_vectors.svh"
  `include "isu_tb_warps.svh"
  `include "isu_tb_lanes.svh"
  `include "isu_tb_memory.svh"
  `include "isu_tb_l1.svh"
  `include "isu_tb_launch.svh"
  `include "isu_tb_axi.svh"
  `include "isu_tb_ports.svh"
  `include "isu_tb_tests.svh"

  // CYCLE
  // Every input is driven and every output sampled at the falling edge, so that a
  // cycle's inputs and outputs are settled on both sides of the edge that ends it.
  // The port compare phase drives the ports itself, so the usual sources and their checks stand aside.
  always @(negedge clk) begin
    now = now + 1;
    if (!port_phase_active) begin
      core_reset_tick();
      axi_tick();
      watch_outputs();
      // issue_op is undefined while rst_n is low and the partitions leave reset two cycles late.
      for (int part = 0; part < 4; part++) begin
        if (core_trusted && rst_n && now >= core_reset_release + 2 && issue_op[part][OP_VALID_BIT])
          process_operation(part, issue_op[part]);
      end
      lanes_tick();
      memory_tick();
      l1_tick();
      launch_tick();
    end
    if (now > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // RUN
  initial begin
    bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors(test_name);
    run_test(test_name);
    finish_run();
  end

endmodule
