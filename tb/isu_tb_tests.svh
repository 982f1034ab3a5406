  // SETUP
  function automatic void bench_init();
    now = -1;
    failures = 0;
    watchdog_limit = 20000;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    warps_per_partition = 16;
    warp_capacity = 64;
    core_trusted = 1'b0;
    core_reset_remaining = 8;
    core_low_cycles = 0;
    core_reset_release = NEVER;
    core_reset_count = 0;
    previous_axi_phase = 1'b0;
    both_low_until = 0;
    current_image = 0;
    image_after_reset = 0;
    last_issue_cycle = 0;
    launches_accepted = 0;
    events_sent = 0;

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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = 3'b000;
    s_axi_rready = 1'b0;

    axi_trusted = 1'b0;
    axi_reset_remaining = 8;
    axi_low_cycles = 0;
    axi_reset_release = NEVER;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    axi_writes_issued = 0;
    axi_writes_done = 0;
    axi_reads_issued = 0;
    axi_reads_done = 0;
    write_active = 1'b0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    read_active = 1'b0;
    read_address_done = 1'b0;
    previous_bvalid_held = 1'b0;
    previous_rvalid_held = 1'b0;
    axi_edges = 0;
    read_taken_edge = NEVER;
    write_taken_edge = NEVER;
    previous_bresp = '0;
    previous_rdata = '0;
    axi_drive_pending = 1'b0;

    busy_mode = BUSY_OFF;
    busy_force_start = NEVER;
    busy_force_length = 0;
    clear_lanes();
    memory_auto = 1'b1;
    memory_hold = 1'b0;
    memory_hold_slots = '0;
    port_log_on = 1'b0;
    port_phase_active = 1'b0;
    memory_fixed_min = 2;
    memory_fixed_max = 8;
    memory_var_min = 10;
    memory_var_max = 50;
    l1_ready_percent = 85;
    l1_beat_percent = 80;
    l1_latency_min = 2;
    l1_latency_max = 14;
    l1_requests = 0;
    l1_previous_valid = 1'b0;
    l1_previous_ready = 1'b0;
    l1_previous_address = '0;
    stray_beat_pending = 1'b0;
    stray_beat_data = '0;
    stray_beat_cycle = NEVER;
    for (int slot = 0; slot < SLOTS; slot++) begin
      warp_live[slot] = 1'b0;
      warp_exited[slot] = 1'b0;
      warp_broken[slot] = 1'b0;
      warp_generation[slot] = 0;
    end
  endfunction

  // Core state that a core reset clears on both sides of the ports.
  function automatic void clear_core_state();
    clear_warps();
    memory_queue.delete();
    manual_queue.delete();
    l1_queue.delete();
    l1_requests = 0;
    request_log.delete();
    request_cycle.delete();
    current_image = image_after_reset;
  endfunction

  // WAITING ON THE DESIGN
  task automatic wait_launches(int count, int timeout);
    longint limit;
    limit = now + timeout;
    while (launches_accepted < count) begin
      if (now > limit) begin
        fail($sformatf("only %0d of %0d launches accepted within %0d cycles", launches_accepted, count, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The select and fetch rules favour the youngest warps, so under a sustained load an
  // old warp may legally wait for ever. Tests on endless loops therefore only note it.
  task automatic wait_started(int count, int timeout, bit required = 1'b1);
    longint limit;
    limit = now + timeout;
    while (started_warps() < count) begin
      if (now > limit) begin
        if (!required) begin
          note($sformatf("%0d of %0d warps have issued after %0d cycles", started_warps(), count, timeout));
          return;
        end
        fail($sformatf("only %0d of %0d warps issued within %0d cycles", started_warps(), count, timeout));
        for (int slot = 0; slot < 4 * warps_per_partition; slot++)
          if (!warp_live[slot])
            note($sformatf("warp %0d (partition %0d, local warp %0d) has issued nothing", slot, slot % 4, slot / 4));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_done(int timeout);
    longint limit;
    limit = now + timeout;
    while (launch_queue.size() > 0 || !blocks_done()) begin
      if (now > limit) begin
        fail($sformatf("blocks not finished within %0d cycles: %0d warps live, %0d launches waiting",
                       timeout, live_warps(), launch_queue.size()));
        report_stuck_warps();
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet(int idle, int timeout);
    longint limit;
    limit = now + timeout;
    while (now - last_issue_cycle < idle || memory_queue.size() > 0 || manual_queue.size() > 0
           || l1_queue.size() > 0) begin
      if (now > limit) begin
        fail($sformatf("design not quiet within %0d cycles", timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_idle(int idle, int timeout);
    longint limit;
    limit = now + timeout;
    while (now - last_issue_cycle < idle) begin
      if (now > limit) begin
        fail($sformatf("operations still issuing after %0d cycles", timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_op(int label_index, longint after_cycle, output longint cycle, input int timeout);
    longint tag;
    longint limit;
    tag = label(label_index) & 64'hFFFF_FFFF;
    limit = now + timeout;
    while (!op_seen_cycle.exists(tag) || op_seen_cycle[tag] <= after_cycle) begin
      if (now > limit) begin
        fail($sformatf("instruction %h (label %0d) not at the port within %0d cycles (%0d launches accepted, %0d waiting, %0d warps started, %0d live)",
                       label(label_index), label_index, timeout, launches_accepted, launch_queue.size(),
                       started_warps(), live_warps()));
        cycle = NEVER;
        return;
      end
      @(posedge clk);
    end
    cycle = op_seen_cycle[tag];
  endtask

  function automatic bit op_seen_after(int label_index, longint after_cycle);
    longint tag;
    tag = label(label_index) & 64'hFFFF_FFFF;
    return op_seen_cycle.exists(tag) && op_seen_cycle[tag] > after_cycle;
  endfunction

  function automatic void report_stuck_warps();
    for (int slot = 0; slot < SLOTS; slot++)
      if (warp_live[slot] && !warp_broken[slot] && (!warp_exited[slot] || warp_pending[slot].size() > 0))
        note($sformatf("warp %0d: %0d operations, next %h, %0d queued operations outstanding", slot,
                       warp_operations[slot], warp_ended[slot] ? 64'h0 : trace_address(slot),
                       warp_pending[slot].size()));
  endfunction

  // REGISTER CHECKS
  task automatic read_identity();
    logic [31:0] value;
    axi_read(REG_ID, value);
    if (value[31:16] !== 16'h15A0 || value[7:0] !== 8'h01)
      fail($sformatf("ID reads %h, expected 15A0xx01", value));
    if (value[15:8] < 12 || value[15:8] > 16) begin
      fail($sformatf("ID gives %0d warps per partition, outside 12 to 16", value[15:8]));
    end else begin
      warps_per_partition = int'(value[15:8]);
      warp_capacity = 4 * warps_per_partition;
    end
  endtask

  // With nothing in flight, every counter equals the bench's own count.
  task automatic check_counters(string when);
    logic [31:0] value;
    longint demand;
    longint prefetch;
    longint total;
    total = 0;
    for (int part = 0; part < 4; part++) begin
      axi_read(REG_ISSUE_COUNT + 12'(16 * part), value);
      if (value !== 32'(issued[part]))
        fail($sformatf("%s: ISSUE_COUNT%0d reads %0d, but %0d operations reached issue_op%0d",
                       when, part, value, issued[part], part));
      axi_read(REG_MISS_COUNT + 12'(16 * part), value);
      demand = value;
      axi_read(REG_PREFETCH_COUNT + 12'(16 * part), value);
      prefetch = value;
      if (prefetch > demand)
        fail($sformatf("%s: partition %0d counts %0d prefetches but only %0d demand misses", when, part,
                       prefetch, demand));
      total += demand + prefetch;
    end
    if (total != l1_requests)
      fail($sformatf("%s: miss and prefetch counters add up to %0d, but %0d requests crossed fetch_req",
                     when, total, l1_requests));
  endtask

  task automatic read_miss_counts(output longint demand [4], output longint prefetch [4]);
    logic [31:0] value;
    for (int part = 0; part < 4; part++) begin
      axi_read(REG_MISS_COUNT + 12'(16 * part), value);
      demand[part] = value;
      axi_read(REG_PREFETCH_COUNT + 12'(16 * part), value);
      prefetch[part] = value;
    end
  endtask

  // Issue counts in traffic: at least the operations already at the port.
  task automatic check_issue_lower_bounds();
    logic [31:0] value;
    longint seen;
    for (int part = 0; part < 4; part++) begin
      seen = issued[part];
      axi_read(REG_ISSUE_COUNT + 12'(16 * part), value);
      if (longint'(value) < seen)
        fail($sformatf("ISSUE_COUNT%0d reads %0d after %0d operations had reached the port", part, value, seen));
    end
  endtask

  task automatic check_error(logic [31:0] expected, string when);
    expect_register(REG_ERROR, expected, 32'h0000_003F, when);
  endtask

  task automatic clear_error(logic [31:0] bits);
    axi_write(REG_ERROR, bits);
  endtask

  // Live blocks and warps against the bench's blocks, with no launch or exit under way.
  task automatic check_live_state(string when);
    logic [31:0] value;
    logic [31:0] slot_value;
    logic [15:0] live_mask;
    logic [63:0] warp_mask;
    logic [63:0] expected_warps;
    int matched [$];
    bit found;
    bit taken;
    axi_read(REG_BLOCK_LIVE, value);
    live_mask = value[15:0];
    if ($countones(live_mask) != live_blocks())
      fail($sformatf("%s: BLOCK_LIVE is %h, but %0d blocks are live", when, live_mask, live_blocks()));
    for (int index = 0; index < 16; index++) begin
      axi_read(REG_BLOCK_SLOT + 12'(4 * index), slot_value);
      if (slot_value[31] !== live_mask[index])
        fail($sformatf("%s: BLOCK_SLOT%0d live bit %b disagrees with BLOCK_LIVE", when, index, slot_value[31]));
      if (!slot_value[31]) begin
        if (slot_value[14:8] != 0)
          fail($sformatf("%s: BLOCK_SLOT%0d is free but shows %0d live warps", when, index, slot_value[14:8]));
        continue;
      end
      found = 1'b0;
      foreach (block_tag[block]) begin
        taken = 1'b0;
        foreach (matched[index_matched])
          if (matched[index_matched] == block)
            taken = 1'b1;
        if (taken || block_discarded[block] || block_exited[block] >= block_warps[block]
            || block_tag[block] != int'(slot_value[6:0]))
          continue;
        if (int'(slot_value[14:8]) != block_warps[block] - block_exited[block])
          continue;
        found = 1'b1;
        matched.push_back(block);
        break;
      end
      if (!found)
        fail($sformatf("%s: BLOCK_SLOT%0d reads %h, which matches no live block", when, index, slot_value));
    end

    axi_read(REG_WARP_LIVE_LO, value);
    warp_mask[31:0] = value;
    axi_read(REG_WARP_LIVE_HI, value);
    warp_mask[63:32] = value;
    expected_warps = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (warp_live[slot] && !warp_exited[slot])
        expected_warps[slot] = 1'b1;
    if ((warp_mask & expected_warps) !== expected_warps)
      fail($sformatf("%s: WARP_LIVE %h lacks warps that are issuing (%h)", when, warp_mask, expected_warps));
    if ($countones(warp_mask) != live_warps())
      fail($sformatf("%s: WARP_LIVE %h has %0d warps, but %0d are live", when, warp_mask,
                     $countones(warp_mask), live_warps()));
  endtask

  // Partitions that issued since a snapshot.
  function automatic logic [3:0] issuing_since(longint counts_before [4]);
    logic [3:0] result;
    for (int part = 0; part < 4; part++)
      result[part] = issued[part] != counts_before[part];
    return result;
  endfunction

  task automatic snapshot(output longint counts [4]);
    for (int part = 0; part < 4; part++)
      counts[part] = issued[part];
  endtask

  task automatic stop_and_check(string when);
    axi_write(REG_CONTROL, 32'h10);
    wait_quiet(200, 3000);
    for (int slot = 0; slot < SLOTS; slot++)
      if (warp_live[slot] && !warp_broken[slot] && warp_pending[slot].size() > 0)
        fail($sformatf("%s: warp %0d still owes %0d queued operations (first %h) with the design quiet",
                       when, slot, warp_pending[slot].size(), warp_pending[slot][0].address));
    check_counters(when);
  endtask

  // START OF EVERY TEST
  task automatic bring_up();
    reset_both(8);
    wait_cycles(4);
    read_identity();
    expect_register(REG_CONTROL, 32'h1F, 32'h1F, "CONTROL after reset");
    check_error(32'h0, "ERROR after reset");
  endtask

  task automatic finish_checks();
    wait_cycles(20);
    check_error(32'h0, "ERROR at the end");
  endtask

  // 1 WORKLOAD
  // Four draws of the workload loop, each in its own program image, run in turn with a core reset
  // between them. The figure is the lowest draw's issue rate, averaged over the four partitions.
  localparam int WORKLOAD_DRAWS = 4;
  localparam int WORKLOAD_LABELS = 5;
  localparam int WORKLOAD_GOAL = 950;

  task automatic test_workload();
    longint counts_start [4];
    longint counts_end [4];
    longint window_start;
    longint total;
    int window;
    int rate;
    int lowest;
    int lowest_partition;
    watchdog_limit = 24000 * WORKLOAD_DRAWS;
    busy_mode = BUSY_LIGHT;
    l1_ready_percent = 90;
    bring_up();
    lowest = 1000;
    lowest_partition = 1000;
    for (int draw = 0; draw < WORKLOAD_DRAWS; draw++) begin
      if (draw > 0) begin
        image_after_reset = draw;
        core_reset(6);
        wait_cycles(10);
        axi_write(REG_CONTROL, 32'h1F);
      end
      for (int block = 0; block < 4; block++)
        launch(WORKLOAD_LABELS * draw + block, warps_per_partition, 16 + block);
      wait_launches(4, 2000);
      wait_started(warp_capacity, 2000, 1'b0);
      wait_cycles(1000);
      check_live_state("workload");

      window = 8000;
      snapshot(counts_start);
      window_start = now;
      for (int step = 0; step < 8; step++) begin
        wait_cycles(window / 8);
        check_issue_lower_bounds();
      end
      snapshot(counts_end);
      total = 0;
      for (int part = 0; part < 4; part++) begin
        $display("workload: draw %0d, partition %0d issued %0d operations in %0d cycles", draw, part,
                 counts_end[part] - counts_start[part], now - window_start);
        total += counts_end[part] - counts_start[part];
        if (int'((counts_end[part] - counts_start[part]) * 1000 / (now - window_start)) < lowest_partition)
          lowest_partition = int'((counts_end[part] - counts_start[part]) * 1000 / (now - window_start));
      end
      rate = int'(total * 1000 / (4 * (now - window_start)));
      $display("workload: draw %0d issued %0d operations per partition per 1000 cycles", draw, rate);
      if (rate < lowest)
        lowest = rate;
      for (int slot = 0; slot < warp_capacity; slot++)
        if (!warp_live[slot] || warp_operations[slot] < 100)
          note($sformatf("draw %0d: warp %0d issued %0d operations in the whole run", draw, slot,
                         warp_live[slot] ? warp_operations[slot] : 0));
      stop_and_check($sformatf("workload draw %0d", draw));
    end
    $display("workload: lowest draw %0d, lowest partition of any draw %0d", lowest, lowest_partition);
    $display("FIGURE issue_per_kcycle %0d", lowest);
    if (lowest < WORKLOAD_GOAL)
      fail($sformatf("workload: the lowest draw issued %0d operations per partition per 1000 cycles, below %0d",
                     lowest, WORKLOAD_GOAL));
    finish_checks();
  endtask

  // 2 CORE RESET
  task automatic test_core_reset();
    int read_id [$];
    int during_id [6];
    logic [11:0] during_address [6];
    int first_read;
    logic [31:0] value;
    longint reset_start;
    watchdog_limit = 12000;
    memory_var_min = 20;
    memory_var_max = 80;
    l1_latency_min = 10;
    l1_latency_max = 40;
    bring_up();
    axi_write(REG_CONTROL, 32'h0F);

    // Short resets at other points of the loop
    for (int round = 0; round < 3; round++) begin
      for (int block = 0; block < 4; block++)
        launch(block, 4, 32 + block);
      wait_started(16, 1000);
      wait_cycles(200 + 77 * round);
      core_reset(4 + round);
      wait_cycles(3);
    end
    for (int block = 0; block < 4; block++)
      launch(block, 4, 32 + block);
    wait_started(16, 1000);

    // Traffic before the reset
    for (int step = 0; step < 30; step++) begin
      read_id.push_back(axi_read_start(REG_ISSUE_COUNT + 12'(16 * (step % 4))));
      wait_cycles(40);
    end
    image_after_reset = 1;
    reset_start = now + 1;
    core_reset_remaining = 90;
    read_id.push_back(axi_read_start(REG_MISS_COUNT));
    wait_cycles(8);

    during_address = '{REG_ISSUE_COUNT, REG_MISS_COUNT, REG_PREFETCH_COUNT, REG_WARP_LIVE_LO, REG_BLOCK_LIVE,
                       REG_CONTROL};
    foreach (during_address[index])
      during_id[index] = axi_read_start(during_address[index]);
    launch(4, warp_capacity, 40);
    while (core_reset_remaining > 1)
      @(posedge clk);
    first_read = axi_read_start(REG_CONTROL);
    axi_wait_read(first_read, value);
    if (value[4:0] !== 5'h0F)
      fail($sformatf("CONTROL reads %h in the first cycles after a core reset, expected 0F", value));
    $display("core_reset: rst_n high from cycle %0d, launch offered from that cycle and taken in %0d, read taken in %0d",
             core_reset_release, block_launch.size() > 0 ? block_launch[0] : NEVER, axi_read_accept_cycle[first_read]);
    foreach (during_id[index]) begin
      axi_wait_read(during_id[index], value);
      if (axi_read_accept_cycle[during_id[index]] <= reset_start + RESET_LAG + 2
          || axi_read_return_cycle[during_id[index]] >= core_reset_release) begin
        note($sformatf("read of %h was not wholly inside the core reset", during_address[index]));
        continue;
      end
      if (during_address[index] == REG_CONTROL) begin
        if (value[4:0] !== 5'h0F)
          fail($sformatf("CONTROL reads %h during a core reset, expected 0F", value));
      end else if (value !== 32'h0)
        fail($sformatf("register %h reads %h during a core reset, expected its reset value 0",
                       during_address[index], value));
    end
    foreach (read_id[index])
      axi_wait_read(read_id[index], value);

    wait_done(4000);
    expect_register(REG_CONTROL, 32'h0F, 32'h1F, "CONTROL after the core reset");
    wait_quiet(100, 2000);
    check_counters("core_reset");
    check_live_state("core_reset");
    finish_checks();
  endtask

  // 3 AXI RESET
  task automatic test_axi_reset();
    longint counts_start [4];
    logic [3:0] active;
    logic [31:0] value;
    int in_flight;
    int first_read;
    watchdog_limit = 12000;
    bring_up();
    for (int block = 0; block < 2; block++)
      launch(block, 2 * warps_per_partition, 48 + block);
    wait_launches(2, 2000);
    wait_started(warp_capacity, 2000, 1'b0);
    axi_write(REG_CONTROL, 32'h13);
    wait_cycles(60);
    snapshot(counts_start);
    wait_cycles(300);
    active = issuing_since(counts_start);
    if (active !== 4'b0011)
      fail($sformatf("with issue enable 0011 the partitions issuing were %b", active));

    // Reset in mid-traffic
    in_flight = axi_read_start(REG_ISSUE_COUNT);
    wait_cycles(3);
    axi_reset_remaining = 8;
    wait_cycles(6);
    snapshot(counts_start);
    while (axi_reset_remaining > 1)
      @(posedge clk);
    first_read = axi_read_start(REG_CONTROL);
    axi_wait_read(first_read, value);
    if (value[4:0] !== 5'h1F)
      fail($sformatf("CONTROL reads %h in the first axi_clk cycle after its reset, expected 1F", value));
    if (axi_read_accept_cycle[first_read] > axi_reset_release + 4)
      note($sformatf("the first read after s_axi_aresetn was taken in cycle %0d, %0d cycles after the reset",
                     axi_read_accept_cycle[first_read], axi_read_accept_cycle[first_read] - axi_reset_release));
    wait_cycles(200);
    active = issuing_since(counts_start);
    if (active !== 4'b1111)
      fail($sformatf("after s_axi_aresetn the partitions issuing were %b, expected all with default control",
                     active));
    if (!axi_read_lost.exists(in_flight))
      note("the read under way completed before s_axi_aresetn fell");

    check_issue_lower_bounds();
    stop_and_check("axi_reset");
    finish_checks();
  endtask

  // 4 COUNTERS
  task automatic expect_at(int label_index, longint expected, longint after_cycle, string what);
    longint cycle;
    wait_op(label_index, after_cycle, cycle, expected - now + 50);
    if (cycle != expected)
      fail($sformatf("%s: %h at the port in cycle %0d, expected %0d", what, label(label_index), cycle, expected));
  endtask

  task automatic expect_absent(int label_index, longint after_cycle, string what);
    if (op_seen_after(label_index, after_cycle))
      fail($sformatf("%s: %h reached the port in cycle %0d before its counter was zero", what, label(label_index),
                     op_seen_cycle[label(label_index) & 64'hFFFF_FFFF]));
  endtask

  function automatic int slot_of(int label_index);
    return op_seen_slot[label(label_index) & 64'hFFFF_FFFF];
  endfunction

  task automatic test_counters();
    longint seen;
    longint start;
    longint send;
    longint late;
    int slot;
    int error_bit;
    int write_id;
    logic [31:0] value;
    int offset_result [int];
    watchdog_limit = 24000;
    memory_auto = 1'b0;
    bring_up();

    // Double and ignored releases
    start = now;
    launch(0, 1, 1);
    wait_op(1, start, seen, 500);
    slot = slot_of(1);
    wait_cycles(12);
    send = now + 2;
    release_at(send - 1, slot, 6, 4);
    release_at(send - 1, slot, 7, 4);
    release_at(send, slot, 1, 1);
    release_at(send, slot, 1, 1);
    wait_cycles(4);
    expect_absent(2, start, "SB1 double release");
    expect_at(2, send + 8, start, "SB1 double release");
    wait_op(3, start, seen, 200);
    wait_cycles(10);
    send = now + 2;
    release_at(send, slot, 2, 3);
    expect_at(4, send + 8, start, "SB2 release of count 3");
    wait_done(400);

    // Release and increment together
    start = now;
    launch(5, 1, 2);
    wait_op(6, start, seen, 500);
    slot = slot_of(6);
    release_at(seen + 9, slot, 2, 1);
    expect_at(7, seen + 15, start, "stall count 15");
    wait_cycles(30);
    expect_absent(8, start, "release and increment in one cycle");
    send = now + 2;
    release_at(send, slot, 2, 1);
    expect_at(8, send + 8, start, "release and increment in one cycle");
    wait_done(400);

    // Saturation at 63
    start = now;
    launch(9, 1, 3);
    wait_op(10, start, seen, 800);
    slot = slot_of(10);
    error_bit = 2 + slot % 4;
    wait_cycles(20);
    check_error(32'(1) << error_bit, "after 64 increments of SB3");
    for (int index = 0; index < 8; index++) begin
      release_at(now + 2 + index, slot, 3, 4);
      release_at(now + 2 + index, slot, 3, index == 7 ? 2 : 4);
    end
    wait_cycles(40);
    expect_absent(11, start, "SB3 saturated at 63, released 62");
    send = now + 2;
    release_at(send, slot, 3, 1);
    expect_at(11, send + 8, start, "SB3 saturated at 63, released 63");
    clear_error(32'(1) << error_bit);
    check_error(32'h0, "after the write-one-to-clear");
    wait_done(400);

    // Release on a counter at zero
    start = now;
    launch(12, 1, 4);
    wait_op(13, start, seen, 500);
    slot = slot_of(13);
    error_bit = 2 + slot % 4;
    release_at(now + 2, slot, 4, 1);
    wait_op(14, start, seen, 100);
    wait_cycles(20);
    expect_absent(15, start, "SB4 after a release at zero");
    send = now + 2;
    release_at(send, slot, 4, 1);
    expect_at(15, send + 8, start, "SB4 after a release at zero");
    check_error(32'(1) << error_bit, "after a release at zero");
    clear_error(32'(1) << error_bit);
    check_error(32'h0, "after the write-one-to-clear");
    wait_done(400);

    // Release for a finished warp
    wait_cycles(40);
    release_at(now + 2, slot, 1, 2);
    wait_cycles(20);
    check_error(32'(1) << error_bit, "after a release for a warp that is not live");
    clear_error(32'(1) << error_bit);

    // Stall, yield and read barriers
    start = now;
    launch(17, 1, 6);
    wait_op(18, start, seen, 500);
    expect_at(19, seen + 1, start, "stall count 0");
    expect_at(20, seen + 3, start, "yield after stall 1");
    expect_at(21, seen + 11, start, "read barrier of a fixed-latency operation");
    wait_done(400);
    start = now;
    launch(25, 1, 7);
    wait_op(26, start, seen, 500);
    expect_at(27, seen + 8, start, "read barrier of a variable-latency operation");
    wait_done(400);

    // Select order. One-warp blocks park on SB0 in start order, their releases go out
    // while issue is disabled, and issue enable then makes all of them eligible in one
    // cycle. A parked filler block moves the one-warp blocks to the middle or the high
    // local warps, and in round 3 the oldest of them exit and their warps start again, so
    // that start order and local warp number disagree. Rounds 4 and 5 park every local warp,
    // in round 5 with local warps 0 to 5 younger than the others. While
    // a partition still holds a released warp that has not issued, that warp is eligible in
    // every cycle, so the port must not stay idle.
    for (int round = 0; round < 6; round++) begin
      int parked [$];
      int rank [int];
      int last_rank [4];
      int started_in_row [4];
      int current [4];
      int waiting [4];
      longint last_cycle [4];
      int filler;
      int singles;
      filler = round == 0 || round >= 4 ? 0 : round == 1 ? warp_capacity - 31 : warp_capacity - 15;
      singles = round == 0 ? 16 : round >= 4 ? 0 : 15;
      if (filler > 0) begin
        launch(22, filler, 120);
        wait_started(started_warps() + filler, 1000);
      end
      // Sixteen block slots hold no more than sixteen one-warp blocks, so rounds 4 and 5 start
      // blocks of one warp per partition, one after the other. In round 5 the six oldest blocks
      // then exit and six new ones take local warps 0 to 5.
      if (round >= 4) begin
        int first_block;
        first_block = block_tag.size();
        for (int index = 0; index < warps_per_partition; index++) begin
          launch(22, 4, 60 + index);
          wait_started(started_warps() + 4, 500);
        end
        for (int record = 0; record < record_slot.size(); record++)
          if (record_block[record] >= first_block) begin
            rank[record_slot[record]] = record_block[record] - first_block;
            parked.push_back(record_slot[record]);
          end
      end
      if (round == 5) begin
        int first_block;
        int kept [$];
        foreach (parked[index])
          if (rank[parked[index]] < 6)
            release_at(now + 2 + index / 2, parked[index], 0, 1);
        wait_cycles(40);
        wait_idle(40, 1000);
        foreach (parked[index])
          if (rank[parked[index]] < 6)
            rank.delete(parked[index]);
          else
            kept.push_back(parked[index]);
        parked = kept;
        wait_cycles(20);
        first_block = block_tag.size();
        for (int index = 0; index < 6; index++) begin
          launch(22, 4, 80 + index);
          wait_started(started_warps() + 4, 500);
        end
        for (int record = 0; record < record_slot.size(); record++)
          if (record_block[record] >= first_block) begin
            rank[record_slot[record]] = warps_per_partition + record_block[record] - first_block;
            parked.push_back(record_slot[record]);
          end
      end
      for (int index = 0; index < singles; index++) begin
        start = now;
        launch(22, 1, 8 + index);
        wait_op(22, start, seen, 500);
        rank[slot_of(22)] = index;
        parked.push_back(slot_of(22));
      end
      if (round == 3) begin
        for (int index = 0; index < 7; index++)
          release_at(now + 2 + index, parked[index], 0, 1);
        wait_cycles(20);
        wait_idle(40, 1000);
        for (int index = 0; index < 7; index++) begin
          rank.delete(parked[0]);
          void'(parked.pop_front());
        end
        wait_cycles(20);
        for (int index = 0; index < 7; index++) begin
          start = now;
          launch(22, 1, 40 + index);
          wait_op(22, start, seen, 500);
          rank[slot_of(22)] = singles + index;
          parked.push_back(slot_of(22));
        end
      end
      axi_write(REG_CONTROL, 32'h10);
      wait_cycles(20);
      foreach (parked[index])
        release_at(now + 2 + index / 2, parked[index], 0, 1);
      wait_cycles(parked.size() / 2 + 20);
      port_log.delete();
      port_log_on = 1'b1;
      axi_write(REG_CONTROL, 32'h1F);
      wait_cycles(10);
      wait_idle(30, 1000);
      port_log_on = 1'b0;
      for (int part = 0; part < 4; part++) begin
        last_rank[part] = 1 << 30;
        started_in_row[part] = 0;
        current[part] = -1;
        waiting[part] = 0;
        last_cycle[part] = NEVER;
      end
      foreach (parked[index])
        waiting[parked[index] % 4]++;
      foreach (port_log[index]) begin
        int part;
        int slot;
        part = port_log[index].slot % 4;
        slot = port_log[index].slot;
        if (last_cycle[part] != NEVER && port_log[index].cycle > last_cycle[part] + 1 && waiting[part] > 0)
          fail($sformatf("select order, round %0d: partition %0d issued nothing in cycles %0d to %0d, while %0d released warps had not issued",
                         round, part, last_cycle[part] + 1, port_log[index].cycle - 1, waiting[part]));
        if (port_log[index].address == (label(23) & 64'hFFFF_FFFF)) begin
          waiting[part]--;
          if (rank[slot] > last_rank[part])
            fail($sformatf("select order: warp %0d (started %0d) took its first operation after warp %0d in partition %0d, although it is younger",
                           slot, rank[slot], current[part], part));
          last_rank[part] = rank[slot];
          current[part] = slot;
          started_in_row[part] = 1;
        end else if (current[part] >= 0 && started_in_row[part] > 0 && started_in_row[part] < 4) begin
          if (slot != current[part] || port_log[index].cycle != last_cycle[part] + 1)
            fail($sformatf("select order: warp %0d issued in cycle %0d after warp %0d in partition %0d, which still had buffered instructions",
                           slot, port_log[index].cycle, current[part], part));
          started_in_row[part]++;
        end
        last_cycle[part] = port_log[index].cycle;
      end
      if (port_log.size() != 5 * parked.size())
        fail($sformatf("select order: %0d operations after issue enable, expected %0d", port_log.size(), 5 * parked.size()));
      for (int slot = 0; slot < SLOTS; slot++)
        if (warp_live[slot] && !warp_exited[slot])
          release_at(now + 2 + slot / 2, slot, 0, 1);
      wait_done(1000);
    end

    // Clear against new errors
    start = now;
    launch(16, 1, 5);
    wait_op(16, start, seen, 500);
    slot = slot_of(16);
    error_bit = 2 + slot % 4;
    // The cycle in which a write-one-to-clear acts is not visible at the ports, so events
    // are swept across it and the outcome must change exactly once, from cleared to kept.
    for (int offset = -12; offset <= 10; offset++) begin
      longint base;
      longint event_cycle;
      clear_error(32'(1) << error_bit);
      check_error(32'h0, "before a clear and an error");
      base = now;
      event_cycle = base + 14 + offset;
      release_at(event_cycle, slot, 5, 1);
      wait_cycles(14);
      write_id = axi_write_start(REG_ERROR, 32'(1) << error_bit);
      axi_wait_write(write_id);
      wait_cycles(24);
      axi_read(REG_ERROR, value);
      offset_result[int'(event_cycle - axi_write_accept_cycle[write_id])] = value[error_bit];
    end
    begin
      int first_set;
      int lowest;
      first_set = 99;
      lowest = 99;
      for (int distance = -40; distance <= 40; distance++) begin
        if (!offset_result.exists(distance))
          continue;
        if (lowest == 99)
          lowest = distance;
        if (offset_result[distance] && first_set == 99)
          first_set = distance;
        if (!offset_result[distance] && first_set != 99)
          fail($sformatf("ERROR bit %0d kept for an event %0d cycles from the clear's data transfer but not for one at %0d",
                         error_bit, first_set, distance));
      end
      if (first_set == 99 || first_set == lowest)
        fail($sformatf("a write-one-to-clear and new errors around it gave no boundary (first kept at %0d)", first_set));
      else
        $display("counters: an error whose event reaches the west port %0d cycles or later after the clear's data transfer is kept",
                 first_set);
    end
    clear_error(32'(1) << error_bit);
    release_at(now + 2, slot, 0, 1);
    wait_done(400);

    // Releases below zero on every counter of every warp, which must all stay at zero
    wait_cycles(20);
    for (int index = 0; index < 6 * warp_capacity; index++)
      release_at(now + 2 + index / 2, index / 6, index % 6, 1 + index % 4);
    wait_cycles(3 * warp_capacity + 20);
    check_error(32'h3C, "after releases below zero in every partition");
    clear_error(32'h3C);
    check_error(32'h0, "after the write-one-to-clear");
    launch(28, warp_capacity, 9);
    wait_done(1000);
    finish_checks();
  endtask

  // 5 READ SLOTS
  // Straight after bring_up the L0 caches are empty, and the reuse programs touch at most two
  // lines of any set, so no line is replaced and each partition requests each line once.
  task automatic cache_reuse();
    int requests [longint];
    launch(3, 4, 1);
    launch(2, 40, 2);
    for (int index = 0; index < 8; index++)
      launch(3, 1, 3 + index);
    launch(2, warp_capacity, 11);
    wait_done(6000);
    wait_quiet(50, 1000);
    foreach (request_log[index]) begin
      if (requests.exists(request_log[index]))
        requests[request_log[index]] += 1;
      else
        requests[request_log[index]] = 1;
    end
    foreach (requests[line])
      if (requests[line] > 4)
        fail($sformatf("cache reuse: line %h requested %0d times by four partitions, with no line of its set replaced",
                       line, requests[line]));
    $display("read_slots: %0d lines, %0d requests in the cache reuse phase", requests.size(), request_log.size());
  endtask

  task automatic test_read_slots();
    watchdog_limit = 12000;
    bring_up();
    cache_reuse();
    launch(0, 1, 1);
    wait_done(1500);
    launch(1, 12, 2);
    launch(0, 4, 3);
    wait_done(3000);
    wait_quiet(50, 1000);
    check_counters("read_slots");
    finish_checks();
  endtask

  // 6 VARIABLE-LATENCY QUEUE
  task automatic test_var_queue();
    watchdog_limit = 8000;
    busy_mode = BUSY_QUEUE;
    bring_up();
    launch(0, 1, 1);
    wait_done(1500);
    launch(0, 16, 2);
    wait_done(4000);
    wait_quiet(50, 1000);
    check_counters("var_queue");
    finish_checks();

    // Exact compare with the reference model
    port_compare("bursts");
    port_compare("slot_free");
  endtask

  // 7 EXIT AND SLOT REUSE
  // A warp issues a store with no barrier and exits while a stream of fixed-latency work and
  // loads keeps the variable-latency queue full, so that the exit reaches the port long before
  // the store. A launch of one warp per partition waits for the slot each time. A slot given
  // again while the store is queued shows as a start with the old warp's store outstanding.
  task automatic bare_store_exits();
    longint exit_tag;
    longint store_tag;
    longint exit_cycle [int];
    int overtaken;
    int longest;
    exit_tag = (label(14) + 1) & 64'hFFFF_FFFF;
    store_tag = label(14) & 64'hFFFF_FFFF;
    port_log.delete();
    port_log_on = 1'b1;
    launch(12, warp_capacity - 4, 90);
    for (int round = 0; round < 12; round++) begin
      launch(13, 4, 91 + round);
      launch(1, 4, 103 + round);
    end
    wait_done(8000);
    port_log_on = 1'b0;

    overtaken = 0;
    longest = 0;
    foreach (port_log[index]) begin
      if (port_log[index].address == exit_tag)
        exit_cycle[port_log[index].slot] = port_log[index].cycle;
      if (port_log[index].address == store_tag && exit_cycle.exists(port_log[index].slot)) begin
        if (port_log[index].cycle - exit_cycle[port_log[index].slot] >= 20)
          overtaken++;
        if (int'(port_log[index].cycle - exit_cycle[port_log[index].slot]) > longest)
          longest = int'(port_log[index].cycle - exit_cycle[port_log[index].slot]);
        exit_cycle.delete(port_log[index].slot);
      end
    end
    $display("exit_reuse: %0d of 48 stores with no barrier reached the port 20 cycles or more after their exit, at most %0d",
             overtaken, longest);
    if (overtaken < 8)
      fail($sformatf("stores with no barrier: only %0d of 48 stayed queued 20 cycles past their exit, so a slot given again early may not show",
                     overtaken));
  endtask

  // The same stores in every local warp but the lowest, which has no stream below it. Endless
  // stream warps hold the local warps below the store role, a first store block of one warp
  // per partition takes the role, and warps parked for good hold the local warps above it.
  // Twenty one-warp store launches then wait for the role's slots, so an early free in any
  // partition shows at once. The stores are younger than the stream and issue at once. A core
  // reset ends each role.
  task automatic store_roles();
    int stores;
    longint limit;
    bit done;
    memory_auto = 1'b0;
    // Light execution busy varies each store's phase against the stream. Without it the stores of
    // the lowest role locked to one phase, which the design's start state chose, and from some
    // start states only 4 of 20 stayed queued 10 cycles past their exit.
    busy_mode = BUSY_LIGHT;
    core_reset(6);
    wait_cycles(10);
    // The stream is an endless loop whose oldest warps may wait for ever behind the younger ones, so
    // the starts are only noted. The stores are counted below.
    for (int role = 1; role < warps_per_partition; role++) begin
      launch(15, 4 * role, 60);
      wait_started(4 * role, 1000, 1'b0);
      launch(13, 4, 61);
      wait_started(4 * role + 4, 1000, 1'b0);
      // Warps parked on SB0, which is never released, fill the local warps above the role.
      if (role < warps_per_partition - 1) begin
        launch(16, 4 * (warps_per_partition - 1 - role), 70);
        wait_started(4 * warps_per_partition, 1000, 1'b0);
      end
      port_log.delete();
      port_log_on = 1'b1;
      for (int index = 0; index < 20; index++)
        launch(13, 1, 62 + index % 5);
      limit = now + 3000;
      done = 1'b0;
      while (!done) begin
        done = launch_queue.size() == 0;
        stores = 0;
        foreach (block_tag[index])
          if (block_tag[index] >= 61 && block_tag[index] <= 66) begin
            stores++;
            if (block_exited[index] < block_warps[index])
              done = 1'b0;
          end
        if (stores < 21)
          done = 1'b0;
        if (now > limit) begin
          fail($sformatf("store role %0d: store blocks not finished within 3000 cycles", role));
          break;
        end
        @(posedge clk);
      end
      wait_cycles(60);
      port_log_on = 1'b0;
      // Stores that stay queued past their exit. Fewer than eight would mean that the stream
      // no longer holds the queue, so the case fails rather than pass unseen.
      begin
        longint exit_cycle [int];
        int total;
        int late;
        int longest;
        total = 0;
        late = 0;
        longest = 0;
        foreach (port_log[index]) begin
          if (port_log[index].address == ((label(14) + 1) & 64'hFFFF_FFFF))
            exit_cycle[port_log[index].slot] = port_log[index].cycle;
          if (port_log[index].address == (label(14) & 64'hFFFF_FFFF) && exit_cycle.exists(port_log[index].slot)) begin
            total++;
            if (port_log[index].cycle - exit_cycle[port_log[index].slot] >= 10)
              late++;
            if (int'(port_log[index].cycle - exit_cycle[port_log[index].slot]) > longest)
              longest = int'(port_log[index].cycle - exit_cycle[port_log[index].slot]);
            exit_cycle.delete(port_log[index].slot);
          end
        end
        $display("exit_reuse: store role %0d, %0d of %0d stores reached the port 10 cycles or more after their exit, at most %0d",
                 role, late, total, longest);
        if (late < 8)
          fail($sformatf("store role %0d: only %0d of %0d stores stayed queued 10 cycles past their exit", role, late,
                         total));
      end
      for (int record = 0; record < record_slot.size(); record++)
        if (block_tag[record_block[record]] >= 61 && block_tag[record_block[record]] <= 66
            && record_slot[record] / 4 != role)
          note($sformatf("store role %0d: a store took local warp %0d of partition %0d", role, record_slot[record] / 4,
                         record_slot[record] % 4));
      core_reset(6);
      wait_cycles(10);
    end
    memory_auto = 1'b1;
    busy_mode = BUSY_OFF;
  endtask

  task automatic test_exit_reuse();
    longint start;
    longint first_follower;
    watchdog_limit = 24000;
    memory_var_min = 60;
    memory_var_max = 140;
    bring_up();

    // Exits with queued stores
    launch(0, warp_capacity, 1);
    launch(1, 4, 2);
    wait_done(4000);

    // Exit before a missing line
    axi_write(REG_CONTROL, 32'h0F);
    l1_latency_override[line_of(label(4))] = 300;
    launch(2, warp_capacity, 3);
    launch(1, 4, 4);
    wait_done(5000);
    if (!line_done_cycle.exists(line_of(label(4))))
      note("no request for the line after the exit was seen, so no old fetch was pending");
    axi_write(REG_CONTROL, 32'h1F);

    // Exit during a first fetch
    for (int index = 0; index < 4; index++)
      l1_latency_override[line_of(label(7 + index))] = 40;
    start = now;
    launch(6, 1, 5);
    for (int index = 0; index < 4; index++)
      launch(7 + index, 1, 6 + index);
    wait_done(3000);

    // Starts among fetching warps
    launch(5, warp_capacity / 2, 30);
    for (int index = 0; index < 120; index++)
      launch(1, 1, 40 + index % 60);
    wait_done(8000);

    // Launches into freed slots
    for (int round = 0; round < 4; round++) begin
      launch(0, warp_capacity, 10 + round);
      launch(1, 8, 20 + round);
    end
    wait_done(6000);

    // Exits whose own write barrier is released late, with every slot wanted again
    memory_fixed_min = 40;
    memory_fixed_max = 80;
    launch(11, warp_capacity, 50);
    for (int index = 0; index < warp_capacity; index++)
      launch(11, 1, 51 + index % 60);
    wait_done(4000);
    memory_fixed_min = 2;
    memory_fixed_max = 8;

    // Exits past a queued store with no barrier
    bare_store_exits();
    wait_quiet(100, 2000);
    check_counters("exit_reuse");
    store_roles();
    finish_checks();
  endtask

  // 8 BLOCK BARRIERS
  task automatic test_block_barrier();
    watchdog_limit = 10000;
    memory_var_min = 5;
    memory_var_max = 90;
    bring_up();
    launch(4, 12, 1);
    launch(5, 8, 2);
    launch(6, 1, 3);
    wait_done(3000);
    launch(4, 2 * warps_per_partition, 4);
    launch(5, warps_per_partition, 5);
    launch(6, 3, 6);
    wait_done(5000);
    for (int block = 0; block < 4; block++)
      launch(block, warps_per_partition, 8 + block);
    launch(5, 8, 12);
    launch(6, 1, 13);
    wait_done(6000);
    wait_quiet(50, 1000);
    check_counters("block_barrier");
    finish_checks();
  endtask

  // 9 FETCH AND MISSES
  task automatic check_request_lines(int first_request, longint expected [$], string what);
    if (request_log.size() - first_request != expected.size()) begin
      fail($sformatf("%s: %0d line requests, expected %0d", what, request_log.size() - first_request,
                     expected.size()));
    end
    for (int index = 0; index < expected.size() && first_request + index < request_log.size(); index++)
      if (request_log[first_request + index] != expected[index])
        fail($sformatf("%s: request %0d was for line %h, expected %h", what, index,
                       request_log[first_request + index], expected[index]));
  endtask

  function automatic int count_requests(longint line);
    int count;
    count = 0;
    foreach (request_log[index])
      if (request_log[index] == line)
        count++;
    return count;
  endfunction

  function automatic int block_of_tag(int tag);
    for (int index = block_tag.size() - 1; index >= 0; index--)
      if (block_tag[index] == tag)
        return index;
    return -1;
  endfunction

  // Every warp but one per partition parks on SB0. Released, the parked warps jump into the
  // first three beats of a cold line and wait on its line buffer with no entries. The free
  // local warp then starts last, in the last beat of that line. The L1 sends the first three
  // beats of each request for the line and pauses before the last, and in that pause only the
  // youngest-warp fetch rule serves the parked warps. They must all exit before the youngest
  // warp of their partition issues, which holds only if that warp waits on the beat it needs
  // and no parked warp is made to wait for that beat by its miss. Every local warp takes the
  // youngest role in turn.
  task automatic redirect_roles();
    int first_block;
    int spacer_block;
    int last_block;
    int youngest_block;
    int youngest [4];
    longint cold;
    for (int round = 0; round < warps_per_partition; round++) begin
      memory_hold_slots = '1;
      // Each block starts in full before the next is offered, so that every partition gives
      // the spacer its lowest free warp.
      wait_cycles(20);
      first_block = block_tag.size();
      if (round > 0) begin
        launch(18 + round, 4 * round, 70);
        wait_started(started_warps() + 4 * round, 1000);
      end
      launch(17, 4, 71);
      wait_started(started_warps() + 4, 1000);
      if (round < warps_per_partition - 1) begin
        launch(18 + round, 4 * (warps_per_partition - 1 - round), 72);
        wait_started(started_warps() + 4 * (warps_per_partition - 1 - round), 1000);
      end
      spacer_block = block_of_tag(71);
      last_block = block_tag.size() - 1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (warp_live[slot] && warp_block[slot] == spacer_block && slot / 4 != round)
          note($sformatf("redirect roles, round %0d: the spacer took local warp %0d of partition %0d", round,
                         slot / 4, slot % 4));

      // The spacer exits and frees local warp round in every partition.
      for (int part = 0; part < 4; part++)
        memory_hold_slots[4 * round + part] = 1'b0;
      while (block_exited[spacer_block] < 4 && now < block_launch[spacer_block] + 1500)
        @(posedge clk);

      // The youngest warps start once every parked warp waits on the line, so that their
      // misses are the last before its first beat.
      cold = line_of(label(51 + round));
      l1_latency_override[cold] = 150;
      l1_pause_beat[cold] = 3;
      l1_pause_cycles = 250;
      memory_hold_slots = '0;
      while (count_requests(cold) < 4 && now < block_launch[spacer_block] + 3000)
        @(posedge clk);
      wait_cycles(40);
      launch(34 + round, 4, 73);
      wait_done(3000);

      youngest_block = block_of_tag(73);
      for (int part = 0; part < 4; part++)
        youngest[part] = -1;
      foreach (record_block[record])
        if (record_block[record] == youngest_block)
          youngest[record_slot[record] % 4] = record;
      foreach (record_block[record]) begin
        int part;
        if (record_block[record] < first_block || record_block[record] > last_block || record_block[record] == spacer_block)
          continue;
        part = record_slot[record] % 4;
        if (youngest[part] < 0 || record_exit[record] >= record_start[youngest[part]]) begin
          fail($sformatf("redirect roles, round %0d: parked warp %0d exited in cycle %0d, not before the youngest warp of its partition issued in cycle %0d",
                         round, record_slot[record], record_exit[record],
                         youngest[part] < 0 ? NEVER : record_start[youngest[part]]));
          break;
        end
      end
    end

    // The last youngest warp was the last to issue in its partition, and its slot must be free.
    launch(17, warp_capacity, 74);
    wait_done(2000);
  endtask

  // Every partition misses on a line whose next line is prefetched into its second line
  // buffer, and the L1 pauses that next line before its last beat. The youngest warp then
  // misses in the last beat of a third line while both buffers are busy. It must wait for a
  // free buffer, which the first line leaves long before the pause ends, and not for the
  // paused beat that its own slot would need. Warps parked on SB0 below it make every local
  // warp take the youngest role in turn, and in the first round a spacer below the first
  // warp exits to leave local warp 0 to the youngest.
  task automatic both_buffers_busy();
    longint first_line;
    longint first_done;
    longint paused_line;
    longint third_line;
    longint limit;
    int first_request;
    int parked;
    int spacer_block;
    int youngest_block;
    l1_ready_percent = 100;
    l1_pause_cycles = 60;
    for (int round = 0; round < warps_per_partition; round++) begin
      first_line = line_of(label(67 + 2 * round));
      paused_line = first_line + 1;
      third_line = line_of(label(68 + 2 * round));
      l1_latency_override[first_line] = 150;
      l1_pause_beat[paused_line] = 3;
      memory_hold_slots = '1;
      parked = round == 0 ? 4 : 4 * (round - 1);
      spacer_block = block_tag.size();
      // The slots of the last round are given back a few cycles after its exits.
      wait_cycles(30);
      if (parked > 0) begin
        launch(17, parked, 77);
        wait_started(started_warps() + parked, 1000);
        wait_cycles(20);
      end

      first_request = request_log.size();
      limit = now + 1000;
      launch(67 + 2 * round, 4, 75);
      while (request_log.size() < first_request + 8 && now < limit)
        @(posedge clk);
      for (int index = 0; index < 8; index++) begin
        if (first_request + index >= request_log.size()
            || request_log[first_request + index] != (index < 4 ? first_line : paused_line)) begin
          fail($sformatf("both buffers busy, round %0d: request %0d is not for line %h, so the case is not set up",
                         round, index, index < 4 ? first_line : paused_line));
          break;
        end
      end
      if (round == 0) begin
        memory_hold_slots = '0;
        while (block_exited[spacer_block] < 4 && now < limit)
          @(posedge clk);
        wait_cycles(30);
      end

      launch(68 + 2 * round, 4, 76);
      while (count_requests(third_line) < 4) begin
        if (line_done_cycle.exists(paused_line)) begin
          first_done = NEVER;
          if (line_done_cycle.exists(first_line))
            first_done = line_done_cycle[first_line];
          fail($sformatf("both buffers busy, round %0d: only %0d partitions requested line %h before the paused line %h ended, although the first line %h ended in cycle %0d",
                         round, count_requests(third_line), third_line, paused_line, first_line,
                         first_done));
          break;
        end
        if (now > limit) begin
          fail($sformatf("both buffers busy, round %0d: line %h requested by %0d partitions only", round, third_line,
                         count_requests(third_line)));
          break;
        end
        @(posedge clk);
      end
      youngest_block = block_of_tag(76);
      foreach (record_block[record])
        if (record_block[record] == youngest_block && record_slot[record] / 4 != round)
          note($sformatf("both buffers busy, round %0d: the youngest warp took local warp %0d of partition %0d", round,
                         record_slot[record] / 4, record_slot[record] % 4));
      memory_hold_slots = '0;
      wait_done(2000);
    end
    l1_ready_percent = 85;
  endtask

  task automatic test_fetch_miss();
    longint demand_before [4];
    longint prefetch_before [4];
    longint demand_after [4];
    longint prefetch_after [4];
    longint expected [$];
    longint line;
    int first_request;
    int slot;
    int part;
    logic [3:0] holding;
    longint seen;
    longint start;
    int repeats;
    longint total;
    watchdog_limit = 40000;
    bring_up();
    axi_write(REG_CONTROL, 32'h0F);

    // Conflict misses, prefetch off
    read_miss_counts(demand_before, prefetch_before);
    first_request = request_log.size();
    start = now;
    launch(0, 1, 1);
    wait_done(3000);
    wait_op(0, start, seen, 10);
    part = slot_of(0) % 4;
    for (int visit = 0; visit < 6; visit++)
      expected.push_back(line_of(label(0)) + 32 * (visit % 3));
    check_request_lines(first_request, expected, "conflict misses");
    read_miss_counts(demand_after, prefetch_after);
    for (int index = 0; index < 4; index++) begin
      if (demand_after[index] - demand_before[index] != (index == part ? 6 : 0))
        fail($sformatf("conflict misses: partition %0d counted %0d demand misses", index,
                       demand_after[index] - demand_before[index]));
      if (prefetch_after[index] != prefetch_before[index])
        fail($sformatf("partition %0d prefetched with prefetch disabled", index));
    end

    // Warps sharing lines
    demand_before = demand_after;
    prefetch_before = prefetch_after;
    launch(2, 5, 2);
    wait_done(3000);
    holding = '0;
    for (int index = 0; index < SLOTS; index++)
      if (warp_live[index] && block_tag[warp_block[index]] == 2)
        holding[index % 4] = 1'b1;
    read_miss_counts(demand_after, prefetch_after);
    for (int index = 0; index < 4; index++) begin
      if (demand_after[index] - demand_before[index] != (holding[index] ? 4 : 0))
        fail($sformatf("shared lines: partition %0d counted %0d demand misses for 4 lines", index,
                       demand_after[index] - demand_before[index]));
      if (prefetch_after[index] != prefetch_before[index])
        fail($sformatf("partition %0d prefetched with prefetch disabled", index));
    end

    // Next-line prefetch
    axi_write(REG_CONTROL, 32'h1F);
    demand_before = demand_after;
    prefetch_before = prefetch_after;
    first_request = request_log.size();
    launch(1, 8, 3);
    wait_done(3000);
    read_miss_counts(demand_after, prefetch_after);
    holding = '0;
    for (int index = 0; index < SLOTS; index++)
      if (warp_live[index] && block_tag[warp_block[index]] == 3)
        holding[index % 4] = 1'b1;
    if (holding != 4'b1111)
      note($sformatf("next-line prefetch ran in partitions %b only", holding));
    total = 0;
    for (int index = 0; index < 4; index++) begin
      if (holding[index] && prefetch_after[index] == prefetch_before[index])
        fail($sformatf("straight code over cold lines made no prefetch request in partition %0d", index));
      total += demand_after[index] - demand_before[index] + prefetch_after[index] - prefetch_before[index];
    end
    for (int index = first_request; index < request_log.size(); index++) begin
      // Fetch may run past the exit into the next line, which then prefetches one more.
      line = request_log[index] - line_of(label(1));
      if (line < 0 || line > 7)
        fail($sformatf("straight code: request for line %h outside its lines", request_log[index]));
      repeats = 0;
      for (int other = first_request; other < index; other++)
        if (request_log[other] == request_log[index])
          repeats++;
      if (repeats >= $countones(holding))
        fail($sformatf("straight code: line %h requested more often than once per partition", request_log[index]));
    end
    if (request_log.size() - first_request != total)
      fail("straight code: requests and counters disagree");

    // No prefetch of a cached line
    demand_before = demand_after;
    prefetch_before = prefetch_after;
    launch(50, 4, 20);
    wait_done(2000);
    read_miss_counts(demand_after, prefetch_after);
    for (int index = 0; index < SLOTS; index++)
      if (warp_live[index] && block_tag[warp_block[index]] == 20 && holding[index % 4]
          && prefetch_after[index % 4] != prefetch_before[index % 4])
        fail($sformatf("partition %0d prefetched after a miss on line %h, whose next line it holds", index % 4,
                       line_of(label(50))));

    // Jumps on every warp
    launch(3, warp_capacity, 5);
    wait_done(4000);

    // Misses queued for the line buffers
    for (int entry = 0; entry < 12; entry++)
      launch(4 + entry, warp_capacity / 12, 6 + entry);
    wait_done(5000);

    // Redirect roles
    redirect_roles();

    // A third line while both line buffers are busy
    wait_quiet(50, 2000);
    both_buffers_busy();

    // Stray fill beat
    wait_quiet(50, 2000);
    line = line_of(label(16));
    stray_beat_data = line_beat(48'(line), 0);
    stray_beat_data[95:48] = ~stray_beat_data[95:48];
    stray_beat_data[223:176] = ~stray_beat_data[223:176];
    stray_beat_pending = 1'b1;
    wait_cycles(20);
    check_error(32'h1, "after a stray fill beat");
    launch(16, 1, 4);
    wait_done(2000);
    clear_error(32'h1);
    check_error(32'h0, "after clearing the stray-beat error");

    wait_quiet(50, 1000);
    check_counters("fetch_miss");
    finish_checks();
  endtask

  // 10 AXI4-LITE REGISTERS
  task automatic test_axi_regs();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    longint counts_start [4];
    logic [3:0] active;
    int write_id;
    int read_id;
    watchdog_limit = 14000;
    bring_up();

    // Reset values
    expect_register(REG_BLOCK_LIVE, 32'h0, 32'h0000_FFFF, "BLOCK_LIVE after reset");
    expect_register(REG_WARP_LIVE_LO, 32'h0, '1, "WARP_LIVE_LO after reset");
    expect_register(REG_WARP_LIVE_HI, 32'h0, '1, "WARP_LIVE_HI after reset");
    for (int part = 0; part < 4; part++) begin
      expect_register(REG_ISSUE_COUNT + 12'(16 * part), 32'h0, '1, "ISSUE_COUNT after reset");
      expect_register(REG_MISS_COUNT + 12'(16 * part), 32'h0, '1, "MISS_COUNT after reset");
      expect_register(REG_PREFETCH_COUNT + 12'(16 * part), 32'h0, '1, "PREFETCH_COUNT after reset");
    end
    for (int index = 0; index < 16; index++)
      expect_register(REG_BLOCK_SLOT + 12'(4 * index), 32'h0, 32'h8000_7F00, "BLOCK_SLOT after reset");

    // Unmapped and read-only offsets
    unmapped = '{12'h018, 12'h03C, 12'h04C, 12'h05C, 12'h07C, 12'h0C0, 12'h100, 12'h400, 12'hFFC};
    read_only = '{REG_ID, REG_BLOCK_LIVE, REG_WARP_LIVE_LO, REG_ISSUE_COUNT, REG_MISS_COUNT, REG_BLOCK_SLOT};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0, '1, "unmapped offset");
    end
    foreach (read_only[index])
      axi_write(read_only[index], 32'hFFFF_FFFF);
    read_identity();
    expect_register(REG_BLOCK_LIVE, 32'h0, 32'h0000_FFFF, "BLOCK_LIVE after a write");
    expect_register(REG_ISSUE_COUNT, 32'h0, '1, "ISSUE_COUNT0 after a write");
    expect_register(REG_CONTROL, 32'h1F, 32'h1F, "CONTROL after writes elsewhere");

    // CONTROL write and read
    axi_write(REG_CONTROL, 32'h15);
    expect_register(REG_CONTROL, 32'h15, 32'h1F, "CONTROL written 15");
    write_id = axi_write_start(REG_CONTROL, 32'h0B);
    read_id = axi_read_start(REG_CONTROL);
    axi_wait_write(write_id);
    axi_wait_read(read_id, value);
    if (axi_read_accept_cycle[read_id] <= axi_write_accept_cycle[write_id]) begin
      if (value[4:0] !== 5'h15)
        fail($sformatf("CONTROL read at the edge of a write of 0B gave %h, expected the old 15", value));
    end else if (value[4:0] !== 5'h0B)
      fail($sformatf("CONTROL read after a write of 0B gave %h", value));
    if (axi_read_accept_cycle[read_id] != axi_write_accept_cycle[write_id])
      note("the write and the read of CONTROL were not taken at one edge");
    expect_register(REG_CONTROL, 32'h0B, 32'h1F, "CONTROL written 0B");

    // Byte 0 strobe
    axi_wait_write(axi_write_start(REG_CONTROL, 32'h1F, 4'b1110));
    expect_register(REG_CONTROL, 32'h0B, 32'h1F, "CONTROL after a write without byte 0");
    axi_wait_write(axi_write_start(REG_CONTROL, 32'h1F, 4'b0001));
    expect_register(REG_CONTROL, 32'h1F, 32'h1F, "CONTROL after a write of byte 0 alone");

    // Traffic with slow responses
    axi_bready_percent = 60;
    axi_rready_percent = 60;
    for (int block = 0; block < 4; block++)
      launch(block, 8, 64 + block);
    wait_launches(4, 2000);
    wait_started(32, 1000, 1'b0);
    wait_cycles(200);
    check_live_state("axi_regs");
    check_issue_lower_bounds();

    // Issue enable off for partition 1
    axi_write(REG_CONTROL, 32'h1D);
    wait_cycles(80);
    snapshot(counts_start);
    wait_cycles(400);
    active = issuing_since(counts_start);
    if (active !== 4'b1101)
      fail($sformatf("with issue enable 1101 the partitions issuing were %b", active));
    axi_write(REG_CONTROL, 32'h1F);
    wait_cycles(20);
    snapshot(counts_start);
    wait_cycles(400);
    active = issuing_since(counts_start);
    if (active !== 4'b1111)
      fail($sformatf("with issue enable 1111 the partitions issuing were %b", active));

    check_issue_lower_bounds();
    stop_and_check("axi_regs");
    check_live_state("axi_regs stopped");
    finish_checks();
  endtask

  // 11 EXECUTION BUSY
  task automatic test_busy();
    longint start;
    longint seen;
    longint window;
    longint cycle;
    longint after_gap;
    int slot;
    watchdog_limit = 10000;
    busy_mode = BUSY_HEAVY;
    bring_up();
    launch(0, 24, 1);
    wait_done(5000);

    // Busy windows of 1 to 8 cycles against one warp issuing back to back. Every
    // partition runs the program first, so that no L0 miss can open a gap of its own.
    busy_mode = BUSY_OFF;
    launch(1, warp_capacity, 2);
    wait_done(3000);
    for (int length = 1; length <= 8; length++) begin
      start = now;
      launch(1, 1, 2 + length);
      wait_op(1, start, seen, 500);
      slot = slot_of(1);
      window = now + 2;
      busy_force_start = window;
      busy_force_length = length;
      after_gap = NEVER;
      while (after_gap == NEVER && now < window + length + 40) begin
        @(posedge clk);
        if (last_issue_cycle >= window + 5 && issued[slot % 4] > 0)
          after_gap = last_issue_cycle;
      end
      if (after_gap != window + length + 5)
        fail($sformatf("busy for %0d cycles from %0d: first operation after it at %0d, expected %0d",
                       length, window, after_gap, window + length + 5));
      wait_done(500);
    end
    wait_quiet(50, 1000);
    check_counters("busy");
    finish_checks();
  endtask

  // 12 LAUNCH LIMITS
  // The start pointer moves on past the last partition that a round used (Plainview-ISU interface,
  // Thread-block launch). With partition 1 full of warps that cannot issue, a block of four starts
  // local warp 0 in partitions 0, 2 and 3 in its first round, the pointer comes back to partition 0,
  // and the second round starts local warp 1 of partition 0.
  task automatic start_pointer();
    logic [31:0] live_expected;
    bit slot_seen [SLOTS];
    int short_program;
    int long_program;
    int started_before;
    short_program = 18;
    long_program = 19;
    // Both programs into every L0. Each block is one full round, so the pointer is back at partition 0.
    launch(short_program, 4, 90);
    launch(long_program, 4, 91);
    wait_done(2000);
    wait_quiet(20, 1000);
    // Partition 1 stops issuing. A block of every warp fills all four partitions in full rounds, and
    // only partition 1's warps stay live.
    axi_write(REG_CONTROL, 32'h1D);
    started_before = started_warps();
    launch(short_program, warp_capacity, 92);
    wait_started(started_before + 3 * warps_per_partition, 2000);
    wait_idle(50, 2000);
    live_expected = '0;
    for (int local_warp = 0; local_warp < warps_per_partition && local_warp < 8; local_warp++)
      live_expected[local_warp * 4 + 1] = 1'b1;
    expect_register(REG_WARP_LIVE_LO, live_expected, 32'hFFFF_FFFF, "WARP_LIVE_LO with partition 1 held");
    // The block of four: its warps are named by the partition and local warp that issue its code.
    port_log.delete();
    port_log_on = 1'b1;
    started_before = started_warps();
    launch(long_program, 4, 93);
    wait_started(started_before + 4, 500);
    wait_idle(50, 2000);
    port_log_on = 1'b0;
    foreach (port_log[index])
      if (port_log[index].address == (label(long_program) & 64'hFFFF_FFFF))
        slot_seen[port_log[index].slot] = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit expected;
      expected = (slot == 0) || (slot == 2) || (slot == 3) || (slot == 4);
      if (slot_seen[slot] && !expected)
        fail($sformatf("start pointer: local warp %0d of partition %0d ran the block of four, %s", slot / 4,
                       slot % 4, "expected local warps 0 and 1 of partition 0 and local warp 0 of partitions 2 and 3"));
      if (!slot_seen[slot] && expected)
        fail($sformatf("start pointer: local warp %0d of partition %0d did not run the block of four, %s",
                       slot / 4, slot % 4,
                       "expected local warps 0 and 1 of partition 0 and local warp 0 of partitions 2 and 3"));
    end
    // Partition 1 issues again, and its warps finish.
    axi_write(REG_CONTROL, 32'h1F);
    wait_done(3000);
    wait_quiet(20, 1000);
  endtask

  task automatic test_launch_limits();
    int per_block;
    int first;
    longint start;
    watchdog_limit = 16000;
    bring_up();
    start_pointer();
    memory_hold = 1'b1;
    first = launches_accepted;
    per_block = warp_capacity / 16;

    // All sixteen block slots
    for (int entry = 0; entry < 16; entry++)
      launch(entry, per_block, 64 + entry);
    wait_launches(first + 16, 3000);
    wait_started(16 * per_block, 3000);
    wait_cycles(40);
    check_live_state("sixteen blocks");
    expect_register(REG_BLOCK_LIVE, 32'hFFFF, 32'hFFFF, "BLOCK_LIVE with sixteen blocks");
    launch(16, 1, 80);
    wait_cycles(200);
    if (launches_accepted != first + 16)
      fail("a seventeenth block was accepted while sixteen were live");
    // Half of every block exits
    memory_hold = 1'b0;
    for (int slot = 1; slot < SLOTS; slot += 2)
      memory_hold_slots[slot] = 1'b1;
    wait_cycles(150);
    wait_idle(100, 2000);
    check_live_state("half of every block exited");
    if (launches_accepted != first + 16)
      fail("a seventeenth block was accepted while sixteen were live");
    memory_hold_slots = '0;
    wait_done(3000);
    wait_quiet(50, 1000);
    check_live_state("all blocks done");

    // One block of every warp
    memory_hold = 1'b1;
    start = now;
    launch(17, warp_capacity, 127);
    wait_started(started_warps() + warp_capacity, 3000);
    wait_cycles(40);
    check_live_state("one block of every warp");
    memory_hold = 1'b0;
    wait_done(3000);

    // Oversized launch
    if (warp_capacity < 64) begin
      launch(17, 64, 100);
      wait_launches(launches_accepted + 1, 500);
      wait_cycles(100);
      check_error(32'h2, "after a launch larger than the subsystem");
      clear_error(32'h2);
    end else begin
      note("WARPS is 16, so a 64-warp launch fits and the oversized case cannot be driven");
    end
    wait_quiet(50, 1000);
    check_counters("launch_limits");
    check_live_state("launch_limits end");
    finish_checks();
  endtask

  // DISPATCH
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "counters": test_counters();
      "read_slots": test_read_slots();
      "var_queue": test_var_queue();
      "exit_reuse": test_exit_reuse();
      "block_barrier": test_block_barrier();
      "fetch_miss": test_fetch_miss();
      "axi_regs": test_axi_regs();
      "busy": test_busy();
      "launch_limits": test_launch_limits();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
