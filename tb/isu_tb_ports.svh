  // PORT COMPARE WITH THE REFERENCE MODEL
  localparam int PORT_SETUP_LINES = 4096;
  localparam int PORT_PIN_LINES = 16384;
  localparam int PORT_EVENT_LINES = 65536;

  localparam logic [7:0] RECORD_HEADER = 8'h01;
  localparam logic [7:0] RECORD_CODE = 8'h02;
  localparam logic [7:0] RECORD_LAUNCH = 8'h03;
  localparam logic [7:0] RECORD_AXI = 8'h04;

  localparam logic [3:0] EVENT_LAUNCH_READY = 4'd0;
  localparam logic [3:0] EVENT_LAUNCH = 4'd1;
  localparam logic [3:0] EVENT_FETCH = 4'd2;
  localparam logic [3:0] EVENT_FILL = 4'd3;
  localparam logic [3:0] EVENT_STRAY = 4'd4;
  localparam logic [3:0] EVENT_RELEASE = 4'd5;
  localparam logic [3:0] EVENT_ISSUE = 4'd6;      // 6 to 9, one per partition
  localparam logic [3:0] EVENT_AW = 4'd10;
  localparam logic [3:0] EVENT_W = 4'd11;
  localparam logic [3:0] EVENT_B = 4'd12;
  localparam logic [3:0] EVENT_AR = 4'd13;
  localparam logic [3:0] EVENT_R = 4'd14;

  typedef logic [143:0] port_event_t;             // kind in 143:140, value in 139:0

  typedef struct {
    int due;
    logic [11:0] event_bits;
  } scripted_release_t;

  logic [191:0] port_setup_file [PORT_SETUP_LINES];
  logic [71:0] port_pin_file [PORT_PIN_LINES];
  logic [63:0] port_event_file [PORT_EVENT_LINES];

  bit port_phase_active;                          // scripted sources drive the ports
  int port_cycles;
  int port_l1_latency;
  int port_release_latency;
  int port_warps;
  logic [127:0] port_image [longint];
  logic [127:0] port_code [$];
  int port_launch_cycle [$];
  logic [63:0] port_launch_word [$];
  int port_axi_cycle [$];
  logic port_axi_write [$];
  logic [11:0] port_axi_address [$];
  logic [31:0] port_axi_data [$];
  int port_pin_count;
  int port_event_count;

  // VECTORS
  function automatic bit port_load(string scenario);
    logic [191:0] record;
    for (int index = 0; index < PORT_SETUP_LINES; index++)
      port_setup_file[index] = '1;
    for (int index = 0; index < PORT_PIN_LINES; index++)
      port_pin_file[index] = '1;
    for (int index = 0; index < PORT_EVENT_LINES; index++)
      port_event_file[index] = '1;
    $readmemh($sformatf("tb/vectors/port_%s_setup.hex", scenario), port_setup_file);
    $readmemh($sformatf("tb/vectors/port_%s_pins.hex", scenario), port_pin_file);
    $readmemh($sformatf("tb/vectors/port_%s_events.hex", scenario), port_event_file);

    port_cycles = 0;
    port_image.delete();
    port_code.delete();
    port_launch_cycle.delete();
    port_launch_word.delete();
    port_axi_cycle.delete();
    port_axi_write.delete();
    port_axi_address.delete();
    port_axi_data.delete();
    for (int index = 0; index < PORT_SETUP_LINES && port_setup_file[index][191:184] != 8'hFF; index++) begin
      record = port_setup_file[index];
      case (record[191:184])
        RECORD_HEADER: begin
          port_cycles = int'(record[31:0]);
          port_l1_latency = int'(record[47:32]);
          port_release_latency = int'(record[63:48]);
          port_warps = int'(record[71:64]);
        end
        RECORD_CODE: begin
          port_image[longint'(record[183:128])] = record[127:0];
          port_code.push_back(record[127:0]);
        end
        RECORD_LAUNCH: begin
          port_launch_cycle.push_back(int'(record[159:128]));
          port_launch_word.push_back(record[63:0]);
        end
        RECORD_AXI: begin
          port_axi_cycle.push_back(int'(record[159:128]));
          port_axi_write.push_back(record[76]);
          port_axi_address.push_back(record[75:64]);
          port_axi_data.push_back(record[31:0]);
        end
        default: begin
          fail($sformatf("port compare %s: setup record %0d has unknown type %h", scenario, index, record[191:184]));
          return 1'b0;
        end
      endcase
    end

    port_pin_count = 0;
    for (int index = 0; index < PORT_PIN_LINES && port_pin_file[index] != '1; index++)
      port_pin_count += int'(port_pin_file[index][71:56]);
    port_event_count = 0;
    while (port_event_count < PORT_EVENT_LINES && port_event_file[port_event_count] != '1)
      port_event_count++;

    if (port_cycles == 0 || port_code.size() == 0 || port_event_count == 0) begin
      fail($sformatf("port compare %s: no vectors under tb/vectors (%0d cycles, %0d instructions, %0d events)",
                     scenario, port_cycles, port_code.size(), port_event_count));
      return 1'b0;
    end
    if (port_pin_count != port_cycles) begin
      fail($sformatf("port compare %s: the pins cover %0d cycles, the header gives %0d", scenario, port_pin_count,
                     port_cycles));
      return 1'b0;
    end
    if (port_warps != warps_per_partition) begin
      fail($sformatf("port compare %s: the vectors are for %0d warps per partition, the design has %0d", scenario,
                     port_warps, warps_per_partition));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic port_event_t port_expected(logic [63:0] word, string scenario);
    logic [43:0] payload;
    logic [3:0] kind;
    logic [139:0] value;
    logic [127:0] instruction;
    int index;
    kind = word[47:44];
    payload = word[43:0];
    value = '0;
    case (kind)
      EVENT_LAUNCH: begin
        index = int'(payload);
        if (index < port_launch_word.size())
          value[63:0] = port_launch_word[index];
        else
          fail($sformatf("port compare %s: event %h names launch %0d of %0d", scenario, word, payload,
                         port_launch_word.size()));
      end
      EVENT_FETCH: value[48:0] = {payload[43], 5'b0, payload[42:0]};
      EVENT_FILL: value[49:0] = {payload[43:42], 6'b0, payload[41:0]};
      EVENT_ISSUE, EVENT_ISSUE + 4'd1, EVENT_ISSUE + 4'd2, EVENT_ISSUE + 4'd3: begin
        index = int'(payload[15:0]);
        if (index < port_code.size()) begin
          instruction = port_code[index];
          value = {1'b1, payload[26:16], instruction};
        end else
          fail($sformatf("port compare %s: event %h names instruction %0d of %0d", scenario, word, payload[15:0],
                         port_code.size()));
      end
      default: value[43:0] = payload;
    endcase
    return {kind, value};
  endfunction

  function automatic string port_describe(input port_event_t events [$]);
    string names [15];
    string text;
    names = '{"launch_ready", "launch", "fetch", "fill", "stray", "release", "issue0", "issue1", "issue2", "issue3",
              "aw", "w", "b", "ar", "r"};
    text = "";
    foreach (events[index])
      text = {text, index == 0 ? "" : "; ", $sformatf("%s %0h", names[events[index][143:140]], events[index][139:0])};
    return events.size() == 0 ? "nothing" : text;
  endfunction

  // SCRIPTED SOURCES
  // The L1, the memory pipeline, the launch source and the AXI4-Lite master of the compare bench: fills
  // return a fixed latency after the request in the cycles that the pins allow, every write barrier at
  // the port is released a fixed latency later, and the master moves only at axi_clk edges.
  function automatic logic [255:0] port_beat(longint line, int number);
    longint address;
    logic [127:0] low;
    logic [127:0] high;
    // A conditional reads both of its arms in the simulator, and a read of a missing key adds it, with a
    // random value under random initialisation, so each key is read only after exists().
    address = line * 8 + 2 * number;
    low = '0;
    high = '0;
    if (port_image.exists(address))
      low = port_image[address];
    if (port_image.exists(address + 1))
      high = port_image[address + 1];
    return {high, low};
  endfunction

  task automatic port_drive_idle();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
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
    s_axi_awprot = 3'b000;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = 3'b000;
    s_axi_rready = 1'b1;
  endtask

  // PHASE
  // Both resets are held for the hand-over and stay low into the first cycles of the vectors, so the
  // design starts from its reset state as the model does.
  task automatic port_compare(string scenario);
    longint request_line [$];
    int request_due [$];
    int beat;
    scripted_release_t releases [$];
    logic [11:0] axi_write_address;
    logic [31:0] axi_write_data;
    logic [11:0] axi_read_address;
    bit aw_pending;
    bit w_pending;
    bit b_pending;
    bit ar_pending;
    bit r_pending;
    bit last_launch_ready;
    int launch_next;
    int pin_index;
    int pin_left;
    int event_index;
    int operations;
    int events;
    bit differ;
    port_event_t rtl_events [$];
    port_event_t model_events [$];

    if (!port_load(scenario))
      return;
    @(posedge clk);
    port_phase_active = 1'b1;
    watchdog_limit = now + port_cycles + 100;
    repeat (10) begin
      @(negedge clk);
      port_drive_idle();
    end

    beat = 0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    b_pending = 1'b0;
    ar_pending = 1'b0;
    r_pending = 1'b0;
    axi_write_address = '0;
    axi_write_data = '0;
    axi_read_address = '0;
    last_launch_ready = 1'b0;
    launch_next = 0;
    pin_index = 0;
    pin_left = int'(port_pin_file[0][71:56]);
    event_index = 0;
    operations = 0;
    events = 0;
    differ = 1'b0;

    for (int cycle = 0; cycle < port_cycles; cycle++) begin
      logic [4:0] flags;
      logic [31:0] lanes;
      logic [11:0] injected;
      bit sending;
      int taken;
      @(negedge clk);
      if (pin_left == 0) begin
        pin_index++;
        pin_left = int'(port_pin_file[pin_index][71:56]);
      end
      pin_left--;
      flags = port_pin_file[pin_index][52:48];
      lanes = port_pin_file[pin_index][47:16];
      injected = port_pin_file[pin_index][11:0];

      // drive
      rst_n = flags[3];
      s_axi_aresetn = flags[2];
      fetch_req_ready = flags[1];
      for (int part = 0; part < 4; part++)
        exec_busy[part] = lanes[8 * part +: 8];
      rtl_events.delete();
      if (!rst_n) begin
        request_line.delete();
        request_due.delete();
        beat = 0;
        releases.delete();
      end
      fill_valid = 1'b0;
      sending = 1'b0;
      if (request_line.size() > 0 && request_due[0] <= cycle && flags[0]) begin
        fill_valid = 1'b1;
        sending = 1'b1;
        fill_data = port_beat(request_line[0], beat);
      end
      if (flags[4] && request_line.size() == 0) begin
        fill_valid = 1'b1;
        fill_data = '0;
        rtl_events.push_back({EVENT_STRAY, 140'h0});
      end
      if (injected != 0)
        releases.push_back('{cycle, injected});
      release_event = '0;
      taken = 0;
      for (int index = 0; index < releases.size() && taken < 2; index++) begin
        if (releases[index].due <= cycle) begin
          release_event[12 * taken +: 12] = releases[index].event_bits;
          releases.delete(index);
          index--;
          taken++;
        end
      end
      launch_valid = rst_n && launch_next < port_launch_cycle.size() && port_launch_cycle[launch_next] <= cycle;
      launch_data = launch_valid ? port_launch_word[launch_next] : '0;
      s_axi_awvalid = aw_pending;
      s_axi_awaddr = axi_write_address;
      s_axi_wvalid = w_pending;
      s_axi_wdata = axi_write_data;
      s_axi_arvalid = ar_pending;
      s_axi_araddr = axi_read_address;

      // sample
      #(period_ns / 4.0);
      if (cycle == 0 || launch_ready != last_launch_ready)
        rtl_events.push_back({EVENT_LAUNCH_READY, 139'h0, launch_ready});
      last_launch_ready = launch_ready;
      if (launch_valid && launch_ready) begin
        rtl_events.push_back({EVENT_LAUNCH, 76'h0, launch_data});
        launch_next++;
      end
      if (fetch_req_valid) begin
        rtl_events.push_back({EVENT_FETCH, 91'h0, fetch_req_ready, fetch_req_addr});
        if (fetch_req_ready) begin
          request_line.push_back(longint'(fetch_req_addr));
          request_due.push_back(cycle + port_l1_latency);
        end
      end
      if (sending) begin
        rtl_events.push_back({EVENT_FILL, 90'h0, 2'(beat), 48'(request_line[0])});
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(request_line.pop_front());
          void'(request_due.pop_front());
        end
      end
      if (release_event != 0)
        rtl_events.push_back({EVENT_RELEASE, 116'h0, release_event});
      for (int part = 0; part < 4; part++) begin
        if (rst_n && issue_op[part][OP_VALID_BIT]) begin
          rtl_events.push_back({EVENT_ISSUE + 4'(part), issue_op[part]});
          if (issue_op[part][7:5] < 3'd6)
            releases.push_back('{cycle + port_release_latency + int'(issue_op[part][97:96]),
                                 {1'b1, issue_op[part][OP_WARP_LSB +: 4], 2'(part), issue_op[part][7:5], 2'b00}});
        end
      end

      // AXI4-Lite master
      if (axi_phase && s_axi_aresetn) begin
        if (s_axi_awvalid && s_axi_awready) begin
          rtl_events.push_back({EVENT_AW, 128'h0, s_axi_awaddr});
          aw_pending = 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          rtl_events.push_back({EVENT_W, 108'h0, s_axi_wdata});
          w_pending = 1'b0;
        end
        if (s_axi_bvalid) begin
          rtl_events.push_back({EVENT_B, 138'h0, s_axi_bresp});
          b_pending = 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          rtl_events.push_back({EVENT_AR, 128'h0, s_axi_araddr});
          ar_pending = 1'b0;
        end
        if (s_axi_rvalid) begin
          rtl_events.push_back({EVENT_R, 106'h0, s_axi_rresp, s_axi_rdata});
          r_pending = 1'b0;
        end
        if (!aw_pending && !w_pending && !b_pending && !ar_pending && !r_pending
            && port_axi_cycle.size() > 0 && port_axi_cycle[0] <= cycle) begin
          if (port_axi_write[0]) begin
            aw_pending = 1'b1;
            w_pending = 1'b1;
            b_pending = 1'b1;
            axi_write_address = port_axi_address[0];
            axi_write_data = port_axi_data[0];
          end else begin
            ar_pending = 1'b1;
            r_pending = 1'b1;
            axi_read_address = port_axi_address[0];
          end
          void'(port_axi_cycle.pop_front());
          void'(port_axi_write.pop_front());
          void'(port_axi_address.pop_front());
          void'(port_axi_data.pop_front());
        end
      end

      // compare
      model_events.delete();
      while (event_index < port_event_count && int'(port_event_file[event_index][63:48]) == cycle) begin
        model_events.push_back(port_expected(port_event_file[event_index], scenario));
        event_index++;
      end
      rtl_events.sort();
      model_events.sort();
      differ = rtl_events.size() != model_events.size();
      foreach (rtl_events[index])
        if (!differ && rtl_events[index] !== model_events[index])
          differ = 1'b1;
      if (differ) begin
        fail($sformatf("port compare %s, cycle %0d: the RTL gives %s, the model gives %s", scenario, cycle,
                       port_describe(rtl_events), port_describe(model_events)));
        break;
      end
      events += rtl_events.size();
      foreach (rtl_events[index])
        if (rtl_events[index][143:140] >= EVENT_ISSUE && rtl_events[index][143:140] < EVENT_AW)
          operations++;
    end

    if (!differ && event_index != port_event_count)
      fail($sformatf("port compare %s: %0d expected events lie past the last cycle", scenario,
                     port_event_count - event_index));
    if (operations == 0)
      fail($sformatf("port compare %s: no operation was compared", scenario));
    $display("port compare %s: %0d cycles, %0d events and %0d operations matched", scenario, port_cycles,
             events, operations);
  endtask
