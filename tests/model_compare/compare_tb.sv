// Port trace of isu_top under a scripted L1, memory pipeline and launch source, for the exact compare with the reference model.
module compare_tb;

  // CLOCK
  logic clk = 1'b0;
  always #0.5555 clk = ~clk;

  // DESIGN PORTS
  logic rst_n;
  logic s_axi_aresetn;
  logic axi_phase;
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
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  isu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .axi_phase       (axi_phase),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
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
    .s_axi_awprot    (3'b000),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'hF),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'b000),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // STIMULUS FILES
  typedef struct {
    int due;
    logic [11:0] event_bits;
  } release_t;

  typedef struct {
    int cycle;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } axi_op_t;

  int cycles;
  int l1_latency;
  int release_latency;
  logic [127:0] image [longint];
  int launch_cycle [$];
  logic [63:0] launch_word [$];
  axi_op_t axi_ops [$];
  logic [4:0] flags [$];         // stray beat, rst_n, s_axi_aresetn, fetch_req_ready, beat allowed
  logic [31:0] busy [$];         // exec_busy3 to exec_busy0
  logic [11:0] injected [$];

  task automatic read_files(string folder);
    int file;
    int count;
    string kind;
    longint address;
    logic [127:0] word;
    int cycle;
    logic [63:0] value;
    logic [31:0] data;
    logic [4:0] line_flags;
    logic [31:0] line_busy;
    logic [11:0] event_bits;

    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $display("COMPARE FAIL: no stimulus in %s", folder);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1)
        break;
      case (kind)
        "cycles": count = $fscanf(file, "%d %d %d", cycles, l1_latency, release_latency);
        "code": begin
          count = $fscanf(file, "%h %h", address, word);
          image[address] = word;
        end
        "launch": begin
          count = $fscanf(file, "%d %h", cycle, value);
          launch_cycle.push_back(cycle);
          launch_word.push_back(value);
        end
        "axi": begin
          count = $fscanf(file, "%d %d %h %h", cycle, value, address, data);
          axi_ops.push_back('{cycle, value[0], address[11:0], data});
        end
        "pins": begin
          count = $fscanf(file, "%h %h %h", line_flags, line_busy, event_bits);
          flags.push_back(line_flags);
          busy.push_back(line_busy);
          injected.push_back(event_bits);
        end
        default: begin
          $display("COMPARE FAIL: unknown stimulus line %s", kind);
          $finish;
        end
      endcase
    end
    $fclose(file);
  endtask

  // SCRIPTED SOURCES
  longint request_line [$];
  int request_due [$];
  int beat;
  release_t releases [$];
  logic [11:0] axi_write_address;
  logic [31:0] axi_write_data;
  logic [11:0] axi_read_address;
  logic aw_pending;
  logic w_pending;
  logic b_pending;
  logic ar_pending;
  logic r_pending;

  function automatic logic [255:0] beat_data(longint line, int number);
    logic [127:0] low;
    logic [127:0] high;
    low = '0;
    high = '0;
    if (image.exists(line * 8 + 2 * number))
      low = image[line * 8 + 2 * number];
    if (image.exists(line * 8 + 2 * number + 1))
      high = image[line * 8 + 2 * number + 1];
    return {high, low};
  endfunction

  // CYCLE
  // Inputs are driven at the falling edge and outputs sampled a quarter period later, so both
  // hold the values that the rising edge ending the cycle takes.
  int now;
  logic sending;
  logic last_launch_ready;
  string folder;

  initial begin
    folder = "build/model_compare";
    void'($value$plusargs("dir=%s", folder));
    read_files(folder);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fetch_req_ready = 1'b0;
    release_event = '0;
    launch_valid = 1'b0;
    launch_data = '0;
    for (int part = 0; part < 4; part++)
      exec_busy[part] = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    axi_write_address = '0;
    axi_write_data = '0;
    axi_read_address = '0;
    beat = 0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    b_pending = 1'b0;
    ar_pending = 1'b0;
    r_pending = 1'b0;
    last_launch_ready = 1'b0;

    for (now = 0; now < cycles; now++) begin
      logic [4:0] current;
      int taken;
      @(negedge clk);
      current = now < flags.size() ? flags[now] : 5'b01111;

      // drive
      rst_n = current[3];
      s_axi_aresetn = current[2];
      fetch_req_ready = current[1];
      for (int part = 0; part < 4; part++)
        exec_busy[part] = now < busy.size() ? busy[now][8 * part +: 8] : '0;
      // the L1 and the memory pipeline share the core reset
      if (!rst_n) begin
        request_line.delete();
        request_due.delete();
        beat = 0;
        releases.delete();
      end
      fill_valid = 1'b0;
      sending = 1'b0;
      if (request_line.size() > 0 && request_due[0] <= now && current[0]) begin
        fill_valid = 1'b1;
        sending = 1'b1;
        fill_data = beat_data(request_line[0], beat);
      end
      if (current[4] && request_line.size() == 0) begin
        fill_valid = 1'b1;
        fill_data = '0;
        $display("T %0d stray 0", now);
      end
      if (now < injected.size() && injected[now] != 0)
        releases.push_back('{now, injected[now]});
      release_event = '0;
      taken = 0;
      for (int index = 0; index < releases.size() && taken < 2; index++) begin
        if (releases[index].due <= now) begin
          release_event[12 * taken +: 12] = releases[index].event_bits;
          releases.delete(index);
          index--;
          taken++;
        end
      end
      launch_valid = rst_n && launch_cycle.size() > 0 && launch_cycle[0] <= now;
      launch_data = launch_valid ? launch_word[0] : '0;
      s_axi_awvalid = aw_pending;
      s_axi_awaddr = axi_write_address;
      s_axi_wvalid = w_pending;
      s_axi_wdata = axi_write_data;
      s_axi_arvalid = ar_pending;
      s_axi_araddr = axi_read_address;

      // sample
      #0.27;
      if (now == 0 || launch_ready != last_launch_ready)
        $display("T %0d launch_ready %0d", now, launch_ready);
      last_launch_ready = launch_ready;
      if (launch_valid && launch_ready) begin
        $display("T %0d launch %h", now, launch_data);
        void'(launch_cycle.pop_front());
        void'(launch_word.pop_front());
      end
      if (fetch_req_valid) begin
        $display("T %0d fetch %h %0d", now, fetch_req_addr, fetch_req_ready);
        if (fetch_req_ready) begin
          request_line.push_back(longint'(fetch_req_addr));
          request_due.push_back(now + l1_latency);
        end
      end
      if (sending) begin
        $display("T %0d fill %h %0d", now, request_line[0], beat);
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(request_line.pop_front());
          void'(request_due.pop_front());
        end
      end
      if (release_event != 0)
        $display("T %0d release %h", now, release_event);
      for (int part = 0; part < 4; part++) begin
        if (rst_n && issue_op[part][139]) begin
          $display("T %0d issue%0d %h", now, part, issue_op[part]);
          if (issue_op[part][7:5] < 3'd6)
            releases.push_back('{now + release_latency + int'(issue_op[part][97:96]),
                                {1'b1, issue_op[part][138:135], 2'(part), issue_op[part][7:5], 2'b00}});
        end
      end

      // AXI4-Lite master
      // Its next values are driven at the following falling edge, after the axi_clk edge.
      if (axi_phase && s_axi_aresetn) begin
        if (s_axi_awvalid && s_axi_awready) begin
          $display("T %0d aw %h", now, s_axi_awaddr);
          aw_pending = 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          $display("T %0d w %h", now, s_axi_wdata);
          w_pending = 1'b0;
        end
        if (s_axi_bvalid) begin
          $display("T %0d b %0d", now, s_axi_bresp);
          b_pending = 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          $display("T %0d ar %h", now, s_axi_araddr);
          ar_pending = 1'b0;
        end
        if (s_axi_rvalid) begin
          $display("T %0d r %h %0d", now, s_axi_rdata, s_axi_rresp);
          r_pending = 1'b0;
        end
        if (!aw_pending && !w_pending && !b_pending && !ar_pending && !r_pending
            && axi_ops.size() > 0 && axi_ops[0].cycle <= now) begin
          if (axi_ops[0].write) begin
            aw_pending = 1'b1;
            w_pending = 1'b1;
            b_pending = 1'b1;
            axi_write_address = axi_ops[0].address;
            axi_write_data = axi_ops[0].data;
          end else begin
            ar_pending = 1'b1;
            r_pending = 1'b1;
            axi_read_address = axi_ops[0].address;
          end
          void'(axi_ops.pop_front());
        end
      end
    end
    $display("COMPARE DONE %0d cycles", cycles);
    $finish;
  end

  // MISS REQUEST HOLD AT THE PARTITION PINS
  // miss_addr and miss_prefetch may change only with miss_valid, and are 0 from the fourth cycle of a
  // partition reset until the first request. The pins reach the reset value three cycles after rst_n
  // falls at the partition, so the first three cycles of a reset are not judged.
  int miss_reset_run [4] = '{0, 0, 0, 0};
  bit miss_hold_armed [4] = '{0, 0, 0, 0};
  logic [47:0] miss_addr_before [4];
  logic miss_prefetch_before [4];

  function automatic void check_miss_hold(int part, logic reset_n, logic valid, logic [47:0] address,
                                          logic prefetch);
    miss_reset_run[part] = reset_n ? 0 : miss_reset_run[part] + 1;
    if (miss_reset_run[part] >= 4) begin
      miss_hold_armed[part] = 1'b1;
      if (address !== '0 || prefetch !== 1'b0)
        $display("COMPARE FAIL: partition %0d: miss_addr %h, miss_prefetch %b in cycle %0d of its reset", part,
                 address, prefetch, miss_reset_run[part]);
    end else if (miss_hold_armed[part] && miss_reset_run[part] == 0 && valid !== 1'b1
                 && (address !== miss_addr_before[part] || prefetch !== miss_prefetch_before[part])) begin
      $display("COMPARE FAIL: partition %0d in cycle %0d: miss_addr %h to %h, miss_prefetch %b to %b without miss_valid",
               part, now, miss_addr_before[part], address, miss_prefetch_before[part], prefetch);
    end
    miss_addr_before[part] = address;
    miss_prefetch_before[part] = prefetch;
  endfunction

  always @(negedge clk) begin
    check_miss_hold(0, dut.u_subcore0.rst_n, dut.u_subcore0.miss_valid, dut.u_subcore0.miss_addr,
                    dut.u_subcore0.miss_prefetch);
    check_miss_hold(1, dut.u_subcore1.rst_n, dut.u_subcore1.miss_valid, dut.u_subcore1.miss_addr,
                    dut.u_subcore1.miss_prefetch);
    check_miss_hold(2, dut.u_subcore2.rst_n, dut.u_subcore2.miss_valid, dut.u_subcore2.miss_addr,
                    dut.u_subcore2.miss_prefetch);
    check_miss_hold(3, dut.u_subcore3.rst_n, dut.u_subcore3.miss_valid, dut.u_subcore3.miss_addr,
                    dut.u_subcore3.miss_prefetch);
  end

endmodule
