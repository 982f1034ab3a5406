// Directed top-level testbench for select order, fetch redirects and L0 fills.
module isu_extra_tb;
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
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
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
    .s_axi_awprot    (3'b000),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'b0001),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (12'h000),
    .s_axi_arprot    (3'b000),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // RUN STATE
  localparam longint WATCHDOG = 20000;
  localparam int TRUST_LAG = 3;           // cycles after rst_n rises before issue_op is judged

  string test_name;
  longint now;
  int failures;
  int reset_cycles;                       // rst_n is held low while this is above zero
  longint reset_release;
  bit trusted;                            // a core reset has acted at the ports
  bit verbose;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
  endfunction

  function automatic void finish_run();
    $display("%s: %0d cycles, %0d line requests", test_name, now, requests_total);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  // PROGRAM MEMORY
  // Bits 127:96 of every instruction carry its own address and bits 95:64 its complement,
  // so an operation at the port names the instruction that it must be.
  logic [127:0] memory [longint];
  bit program_start [longint];

  function automatic logic [127:0] instruction(longint address, logic [1:0] kind, int write_barrier,
                                               int wait_mask, int offset, int stall);
    logic [127:0] word;
    word = '0;
    word[STALL_LSB +: STALL_WIDTH] = 4'(stall);
    word[WR_BARRIER_LSB +: 3] = 3'(write_barrier);
    word[RD_BARRIER_LSB +: 3] = 3'd7;
    word[WAIT_MASK_LSB +: 6] = 6'(wait_mask);
    word[KIND_LSB +: KIND_WIDTH] = kind;
    word[JUMP_OFFSET_LSB +: JUMP_OFFSET_WIDTH] = 16'(offset);
    word[95:64] = ~address[31:0];
    word[127:96] = address[31:0];
    return word;
  endfunction

  function automatic logic [127:0] word_at(longint address);
    if (memory.exists(address))
      return memory[address];
    return instruction(address, KIND_EXIT, 7, 0, 0, 1);
  endfunction

  function automatic void plain(longint address, int stall = 1, int write_barrier = 7, int wait_mask = 0);
    memory[address] = instruction(address, KIND_PLAIN, write_barrier, wait_mask, 0, stall);
  endfunction

  function automatic void jump(longint address, longint target, int stall = 1);
    memory[address] = instruction(address, KIND_JUMP, 7, 0, int'(target - address), stall);
  endfunction

  function automatic void stop(longint address, int wait_mask = 0);
    memory[address] = instruction(address, KIND_EXIT, 7, wait_mask, 0, 1);
  endfunction

  function automatic longint next_address(longint address);
    logic [127:0] word;
    word = word_at(address);
    if (word[KIND_LSB +: KIND_WIDTH] == KIND_JUMP)
      return address + longint'($signed(word[JUMP_OFFSET_LSB +: JUMP_OFFSET_WIDTH]));
    return address + 1;
  endfunction

  function automatic longint at(longint line, int slot);
    return line * 8 + slot;
  endfunction

  // OPERATIONS AT THE PORTS
  // Every warp must issue its program in order, from a launched start address to its exit.
  bit warp_live [4][16];
  longint warp_next [4][16];
  longint first_seen [longint];           // by partition x 2^56 + address
  int seen_count [longint];               // operations of one address, all partitions
  int seen_order [4][$];                  // local warps, in the order of a watched address
  longint watched_address;
  longint issue_enabled_cycle;

  function automatic void check_operation(int part, logic [139:0] operation);
    int warp;
    longint address;
    logic [127:0] expected;
    warp = int'(operation[OP_WARP_LSB +: 4]);
    address = longint'(operation[127:96]);
    if (warp >= SUBCORE_WARPS) begin
      fail($sformatf("issue_op%0d names local warp %0d", part, warp));
      return;
    end
    if (operation[OP_VAR_LATENCY_BIT] !== 1'b0 || operation[OP_READ_SLOTS_LSB +: 6] !== 6'd0)
      fail($sformatf("issue_op%0d: flags %b and read slots %b for an instruction with neither",
                     part, operation[OP_VAR_LATENCY_BIT], operation[OP_READ_SLOTS_LSB +: 6]));
    expected = word_at(address);
    if (operation[127:0] !== expected) begin
      fail($sformatf("issue_op%0d warp %0d: instruction %h is not the program word %h at %h",
                     part, warp, operation[127:0], expected, address));
      return;
    end
    if (!warp_live[part][warp]) begin
      if (!program_start.exists(address))
        fail($sformatf("issue_op%0d: warp %0d starts at %h, which no launch names", part, warp, address));
      warp_live[part][warp] = 1'b1;
    end else if (address != warp_next[part][warp]) begin
      fail($sformatf("issue_op%0d warp %0d: %h issued where the program continues at %h",
                     part, warp, address, warp_next[part][warp]));
    end
    warp_next[part][warp] = next_address(address);
    if (expected[KIND_LSB +: KIND_WIDTH] == KIND_EXIT)
      warp_live[part][warp] = 1'b0;

    if (!first_seen.exists((longint'(part) << 56) | address))
      first_seen[(longint'(part) << 56) | address] = now;
    if (seen_count.exists(address))
      seen_count[address] += 1;
    else
      seen_count[address] = 1;
    if (address == watched_address)
      seen_order[part].push_back(warp);
  endfunction

  // L1 INSTRUCTION CACHE
  typedef struct {
    longint line;
    longint ready;
    int beats;
  } request_t;

  request_t l1_queue [$];
  int requests_of [longint];              // line requests since the last core reset
  longint requests_total;
  longint hold_line;                      // the queue stops at this line while hold_on is set
  bit hold_on;
  longint hold_until;                     // a hold that nothing lifts fails here
  string hold_reason;
  longint pause_line;                     // beat 0 of this line comes alone, then a pause
  int pause_cycles;
  int pause_count;                        // pauses ended
  longint pause_end;

  function automatic logic [255:0] line_beat(longint line, int beat);
    return {word_at(at(line, 2 * beat + 1)), word_at(at(line, 2 * beat))};
  endfunction

  function automatic void l1_tick();
    request_t request;
    fill_valid = 1'b0;
    fill_data = {8{32'hDEAD_BEEF}};
    fetch_req_ready = 1'b1;
    if (!rst_n) begin
      l1_queue.delete();
      return;
    end

    if (trusted && fetch_req_valid === 1'b1) begin
      request.line = longint'(fetch_req_addr);
      request.ready = now + 4;
      request.beats = 0;
      l1_queue.push_back(request);
      requests_total++;
      if (requests_of.exists(request.line))
        requests_of[request.line] += 1;
      else
        requests_of[request.line] = 1;
      if (verbose)
        $display("note: cycle %0d: request for line %h", now, request.line);
      // Four partitions, each with its own L0, need a line once each while it stays cached.
      if (requests_of[request.line] > 4)
        fail($sformatf("line %h requested %0d times since the core reset", request.line, requests_of[request.line]));
    end

    if (l1_queue.size() == 0 || l1_queue[0].ready > now)
      return;
    if (hold_on && l1_queue[0].line == hold_line) begin
      if (now >= hold_until) begin
        fail($sformatf("line %h still held: %s", hold_line, hold_reason));
        hold_on = 1'b0;
      end
      return;
    end
    if (l1_queue[0].line == pause_line && l1_queue[0].beats == 1) begin
      if (pause_end == 0)
        pause_end = now + pause_cycles;
      if (now < pause_end)
        return;
      pause_end = 0;
      pause_count++;
    end
    fill_valid = 1'b1;
    fill_data = line_beat(l1_queue[0].line, l1_queue[0].beats);
    l1_queue[0].beats++;
    if (l1_queue[0].beats == 4)
      void'(l1_queue.pop_front());
  endfunction

  // RELEASE EVENTS
  logic [11:0] event_queue [$];

  function automatic void release_counter(int part, int warp, int counter);
    event_queue.push_back({1'b1, 6'(warp * 4 + part), 3'(counter), 2'd0});
  endfunction

  function automatic void events_tick();
    logic [11:0] first;
    logic [11:0] second;
    first = '0;
    second = '0;
    if (rst_n && event_queue.size() > 0)
      first = event_queue.pop_front();
    if (rst_n && event_queue.size() > 0)
      second = event_queue.pop_front();
    release_event = {second, first};
  endfunction

  // LAUNCH
  longint launch_pc [$];
  int launch_warps [$];
  int launches_done;

  task automatic launch(longint pc, int warps);
    program_start[pc] = 1'b1;
    launch_pc.push_back(pc);
    launch_warps.push_back(warps);
  endtask

  function automatic void launch_tick();
    launch_valid = 1'b0;
    launch_data = '0;
    if (!rst_n || launch_pc.size() == 0)
      return;
    launch_valid = 1'b1;
    launch_data = {7'd1, 6'(launch_warps[0] - 1), 51'(launch_pc[0])};
    if (launch_ready === 1'b1 && trusted) begin
      void'(launch_pc.pop_front());
      void'(launch_warps.pop_front());
      launches_done++;
    end
  endfunction

  // AXI4-LITE WRITES
  // Handshakes are judged in a cycle whose axi_phase is high, because the edge that ends
  // it is an axi_clk edge, and valid is lowered in the cycle after.
  bit write_busy;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit axi_edge;

  function automatic void axi_tick();
    if (axi_edge) begin
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (b_fire) begin
        write_busy = 1'b0;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write response %b", s_axi_bresp));
      end
      axi_edge = 1'b0;
    end
    if (axi_phase === 1'b1 && s_axi_aresetn) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire = write_busy && !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
      axi_edge = 1'b1;
    end
  endfunction

  task automatic write_control(logic [31:0] value);
    @(tick);
    s_axi_awaddr = 12'h004;
    s_axi_wdata = value;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_busy = 1'b1;
    while (write_busy)
      @(tick);
    $display("note: cycle %0d: CONTROL written with %h", now, value);
  endtask

  // CYCLE
  // Inputs are driven and outputs sampled at the falling edge. Test tasks resume on tick,
  // after this block, so they never race it or the rising edge.
  event tick;

  always @(negedge clk) begin
    now++;
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
    end else begin
      if (!rst_n)
        reset_release = now;
      rst_n = 1'b1;
    end
    if (!rst_n) begin
      trusted = 1'b0;
    end else if (now >= reset_release + TRUST_LAG) begin
      trusted = 1'b1;
    end
    if (trusted)
      for (int part = 0; part < 4; part++)
        if (issue_op[part][OP_VALID_BIT] === 1'b1) begin
          if (verbose)
            $display("note: cycle %0d: issue_op%0d warp %0d address %h", now, part,
                     issue_op[part][OP_WARP_LSB +: 4], issue_op[part][127:96]);
          check_operation(part, issue_op[part]);
        end
    axi_tick();
    l1_tick();
    events_tick();
    launch_tick();
    if (now > WATCHDOG) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG));
      finish_run();
    end
    -> tick;
  end

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic core_reset(int count);
    reset_cycles = count;
    cycles(count + 1);
    while (!trusted)
      @(tick);
    foreach (warp_live[part, warp])
      warp_live[part][warp] = 1'b0;
    requests_of.delete();
    first_seen.delete();
    seen_count.delete();
  endtask

  task automatic wait_seen(longint address, int count);
    while (!seen_count.exists(address) || seen_count[address] < count)
      @(tick);
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      @(tick);
      busy = launch_pc.size() > 0 || event_queue.size() > 0 || l1_queue.size() > 0;
      foreach (warp_live[part, warp])
        busy |= warp_live[part][warp];
    end while (busy);
    cycles(20);
  endtask

  // SELECT ORDER
  // Parked warps hold every slot but one per partition, so each four-warp block of the
  // ordered program starts on the warp that was freed last, in a chosen order. With issue
  // disabled, every ordered warp is then made ready at once. Its first operation after
  // issue is enabled must come in reverse start order, youngest first.
  localparam longint PARK_LINE = 48'h100;
  localparam longint ORDER_LINE = 48'h108;

  task automatic select_round(bit descending);
    int park_warps [4][$];
    int start_order [4][$];
    int pick;
    longint stamp;

    first_seen.delete();
    seen_count.delete();
    watched_address = at(PARK_LINE, 0);
    foreach (seen_order[part])
      seen_order[part].delete();
    for (int block = 0; block < SUBCORE_WARPS; block++)
      launch(at(PARK_LINE, 0), 4);
    wait_seen(at(PARK_LINE, 0), 4 * SUBCORE_WARPS);
    for (int part = 0; part < 4; part++) begin
      park_warps[part] = seen_order[part];
      park_warps[part].sort();
    end

    watched_address = at(ORDER_LINE, 0);
    foreach (seen_order[part])
      seen_order[part].delete();
    for (int index = 0; index < SUBCORE_WARPS; index++) begin
      pick = descending ? SUBCORE_WARPS - 1 - index : index;
      for (int part = 0; part < 4; part++)
        release_counter(part, park_warps[part][pick], 0);
      launch(at(ORDER_LINE, 0), 4);
      wait_seen(at(ORDER_LINE, 0), 4 * (index + 1));
    end
    for (int part = 0; part < 4; part++)
      start_order[part] = seen_order[part];

    write_control(32'h10);
    cycles(8);
    for (int part = 0; part < 4; part++)
      foreach (start_order[part][index])
        release_counter(part, start_order[part][index], 1);
    cycles(60);
    watched_address = at(ORDER_LINE, 1);
    foreach (seen_order[part])
      seen_order[part].delete();
    stamp = now;
    write_control(32'h1F);
    wait_seen(at(ORDER_LINE, 1), 4 * SUBCORE_WARPS);
    if (first_seen.exists(at(ORDER_LINE, 1)) && first_seen[at(ORDER_LINE, 1)] < stamp)
      fail("an ordered warp issued before issue was enabled");

    for (int part = 0; part < 4; part++) begin
      start_order[part].reverse();
      if (seen_order[part] != start_order[part])
        fail($sformatf("partition %0d, %s starts: warps issued first in order %p, youngest first is %p",
                       part, descending ? "descending" : "ascending", seen_order[part], start_order[part]));
    end
    wait_idle();
  endtask

  task automatic test_select_order();
    plain(at(PARK_LINE, 0), 2, 0);
    stop(at(PARK_LINE, 1), 6'b000001);
    plain(at(ORDER_LINE, 0), 2, 1);
    plain(at(ORDER_LINE, 1), 1, 7, 6'b000010);
    for (int slot = 2; slot < 6; slot++)
      plain(at(ORDER_LINE, slot));
    stop(at(ORDER_LINE, 6));
    select_round(1'b0);
    select_round(1'b1);
  endtask

  // FETCH REDIRECT
  // Eleven warps per partition park on SB2 with their buffers full, and a twelfth misses on
  // a line that the L1 holds back. Released, the parked warps must fetch the rest of their
  // cached line and exit while the missing line is still held, because only the missing
  // warp waits on its line buffer.
  localparam longint HIT_LINE = 48'h200;
  localparam longint MISS_LINE = 48'h214;
  localparam longint SPLIT_LINE = 48'h230;
  localparam longint THIRD_LINE = 48'h23A;

  task automatic test_fetch_redirect();
    plain(at(HIT_LINE, 0), 2, 2);
    plain(at(HIT_LINE, 1), 1, 7, 6'b000100);
    for (int slot = 2; slot < 7; slot++)
      plain(at(HIT_LINE, slot));
    stop(at(HIT_LINE, 7));
    stop(at(MISS_LINE, 0));

    watched_address = at(HIT_LINE, 0);
    launch(at(HIT_LINE, 0), 4 * (SUBCORE_WARPS - 1));
    wait_seen(at(HIT_LINE, 0), 4 * (SUBCORE_WARPS - 1));
    cycles(30);

    hold_line = MISS_LINE;
    hold_until = now + 600;
    hold_reason = "parked warps did not finish their cached code while it was missing";
    hold_on = 1'b1;
    launch(at(MISS_LINE, 0), 4);
    while (!requests_of.exists(MISS_LINE) || requests_of[MISS_LINE] < 4)
      @(tick);
    cycles(10);
    for (int part = 0; part < 4; part++)
      foreach (seen_order[part][index])
        release_counter(part, seen_order[part][index], 2);
    wait_seen(at(HIT_LINE, 7), 4 * (SUBCORE_WARPS - 1));
    if (!hold_on)
      fail("parked warps finished only after the missing line arrived");
    hold_on = 1'b0;
    wait_idle();

    // A warp reads the first beat of a line while the rest is paused, jumps to a third
    // line while both line buffers are busy, and waits for a free buffer. The prefetched
    // next line is held, so the third line can only be requested from the buffer that the
    // first line frees after its copy.
    plain(at(SPLIT_LINE, 0));
    jump(at(SPLIT_LINE, 1), at(THIRD_LINE, 0));
    stop(at(THIRD_LINE, 0));
    pause_line = SPLIT_LINE;
    pause_cycles = 30;
    pause_count = 0;
    hold_line = SPLIT_LINE + 1;
    hold_until = now + 1500;
    hold_reason = "the third line was not requested after the first line buffer was freed";
    hold_on = 1'b1;
    launch(at(SPLIT_LINE, 0), 4);
    while (pause_count < 4) begin
      @(tick);
      if (pause_end != 0 && now == pause_end - 1
          && (!seen_count.exists(at(SPLIT_LINE, 1)) || seen_count[at(SPLIT_LINE, 1)] < pause_count + 1))
        fail("the instructions of a first beat did not issue while the rest of their line was paused");
    end
    while (hold_on && (!requests_of.exists(THIRD_LINE) || requests_of[THIRD_LINE] < 4))
      @(tick);
    hold_on = 1'b0;
    wait_idle();
  endtask

  // FILL WAYS
  // Two lines of set 0 and their next lines in set 1 fill both ways. Slow instructions make
  // the program return to each line after it has been copied, so every later fetch must hit
  // the way that holds it. The last line precedes a cached line, which must not be prefetched.
  localparam longint WAY_LINE_A = 48'h300;
  localparam longint WAY_LINE_B = 48'h320;
  localparam longint BEFORE_LINE = 48'h2FF;
  localparam longint WAIT_LINE = 48'h340;
  localparam longint ORDER_CHECK_LINE = 48'h360;

  task automatic test_fill_ways();
    longint previous;
    longint first;

    plain(at(WAY_LINE_A, 0));
    jump(at(WAY_LINE_A, 1), at(WAY_LINE_A + 1, 0));
    for (int slot = 0; slot < 4; slot++)
      plain(at(WAY_LINE_A + 1, slot), 15);
    jump(at(WAY_LINE_A + 1, 4), at(WAY_LINE_A, 4));
    plain(at(WAY_LINE_A, 4));
    jump(at(WAY_LINE_A, 5), at(WAY_LINE_B, 0));
    plain(at(WAY_LINE_B, 0));
    jump(at(WAY_LINE_B, 1), at(WAY_LINE_B + 1, 0));
    for (int slot = 0; slot < 4; slot++)
      plain(at(WAY_LINE_B + 1, slot), 15);
    jump(at(WAY_LINE_B + 1, 4), at(WAY_LINE_B, 4));
    plain(at(WAY_LINE_B, 4));
    jump(at(WAY_LINE_B, 5), at(WAY_LINE_A, 6));
    plain(at(WAY_LINE_A, 6));
    jump(at(WAY_LINE_A, 7), at(WAY_LINE_B, 6));
    plain(at(WAY_LINE_B, 6));
    jump(at(WAY_LINE_B, 7), at(WAY_LINE_A + 1, 6));
    plain(at(WAY_LINE_A + 1, 6), 15);
    jump(at(WAY_LINE_A + 1, 7), at(BEFORE_LINE, 0));
    plain(at(BEFORE_LINE, 0), 15);
    plain(at(BEFORE_LINE, 1), 15);
    stop(at(BEFORE_LINE, 2));
    launch(at(WAY_LINE_A, 0), 4);
    wait_seen(at(BEFORE_LINE, 2), 4);
    wait_idle();
    foreach (requests_of[line])
      if (requests_of[line] != 4)
        fail($sformatf("line %h requested %0d times, once for each partition expected", line, requests_of[line]));

    // One warp waits on a line buffer across a core reset. The four partitions then miss in
    // one cycle, and the round-robin order from partition 0 decides which gets its line first.
    stop(at(WAIT_LINE, 0));
    plain(at(ORDER_CHECK_LINE, 0));
    stop(at(ORDER_CHECK_LINE, 1));
    hold_line = WAIT_LINE;
    hold_until = now + 100000;
    hold_reason = "";
    hold_on = 1'b1;
    launch(at(WAIT_LINE, 0), 1);
    while (!requests_of.exists(WAIT_LINE))
      @(tick);
    cycles(20);
    core_reset(6);
    hold_on = 1'b0;
    launch(at(ORDER_CHECK_LINE, 0), 4);
    wait_seen(at(ORDER_CHECK_LINE, 1), 4);
    previous = 0;
    for (int part = 0; part < 4; part++) begin
      first = first_seen[(longint'(part) << 56) | at(ORDER_CHECK_LINE, 0)];
      if (first <= previous)
        fail($sformatf("partition %0d issued its first operation in cycle %0d, not after partition %0d (cycle %0d)",
                       part, first, part - 1, previous));
      previous = first;
    end
    wait_idle();
  endtask

  // RUN
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    release_event = '0;
    launch_valid = 1'b0;
    launch_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    for (int part = 0; part < 4; part++)
      exec_busy[part] = '0;
    now = 0;
    pause_line = -1;
    hold_line = -1;
    watched_address = -1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "select_order";

    reset_cycles = 12;
    cycles(10);
    s_axi_aresetn = 1'b1;
    while (!trusted)
      @(tick);
    cycles(20);

    case (test_name)
      "select_order": test_select_order();
      "fetch_redirect": test_fetch_redirect();
      "fill_ways": test_fill_ways();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
