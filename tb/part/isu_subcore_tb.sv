// Self-checking testbench of one isu_subcore partition, driven and judged at its own pins.
module isu_subcore_tb;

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
  localparam int WARPS = isu_pkg::SUBCORE_WARPS;

  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic fill_valid;
  logic [255:0] fill_data;
  logic miss_valid;
  logic [47:0] miss_addr;
  logic miss_prefetch;
  logic [19:0] release_event;
  logic start_valid;
  logic [3:0] start_warp;
  logic [3:0] start_slot;
  logic [50:0] start_pc;
  logic done_valid;
  logic [3:0] done_warp;
  logic arrive_valid;
  logic [3:0] arrive_slot;
  logic bar_release_valid;
  logic [3:0] bar_release_slot;
  logic issue_enable;
  logic prefetch_enable;
  logic stat_issue;
  logic error_counter;
  logic [139:0] issue_op;
  logic [7:0] exec_busy;

  isu_subcore dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_prefetch     (miss_prefetch),
    .release_event     (release_event),
    .start_valid       (start_valid),
    .start_warp        (start_warp),
    .start_slot        (start_slot),
    .start_pc          (start_pc),
    .done_valid        (done_valid),
    .done_warp         (done_warp),
    .arrive_valid      (arrive_valid),
    .arrive_slot       (arrive_slot),
    .bar_release_valid (bar_release_valid),
    .bar_release_slot  (bar_release_slot),
    .issue_enable      (issue_enable),
    .prefetch_enable   (prefetch_enable),
    .stat_issue        (stat_issue),
    .error_counter     (error_counter),
    .issue_op          (issue_op),
    .exec_busy         (exec_busy)
  );

  // INSTRUCTION AND OPERATION FIELDS
  localparam int STALL_LSB = 0;
  localparam int YIELD_BIT = 4;
  localparam int WRITE_BARRIER_LSB = 5;
  localparam int READ_BARRIER_LSB = 8;
  localparam int WAIT_MASK_LSB = 11;
  localparam int UNIT_LSB = 17;
  localparam int VAR_LATENCY_BIT = 20;
  localparam int SOURCE_USED_BIT = 21;    // source k at bit 21 + 2k, its bank at 22 + 2k
  localparam int KIND_LSB = 27;
  localparam int JUMP_OFFSET_LSB = 32;
  localparam logic [1:0] KIND_PLAIN = 2'd0;
  localparam logic [1:0] KIND_JUMP = 2'd1;
  localparam logic [1:0] KIND_EXIT = 2'd2;
  localparam logic [1:0] KIND_BARRIER = 2'd3;

  localparam int OP_VALID_BIT = 139;
  localparam int OP_WARP_LSB = 135;
  localparam int OP_VAR_LATENCY_BIT = 134;
  localparam int OP_READ_SLOTS_LSB = 128;

  // RUN STATE
  localparam longint WATCHDOG = 60000;
  localparam longint WARP_LIMIT = 6000;   // cycles from a start to its done
  localparam int RESET_CYCLES = 6;
  localparam int BLOCKS = 120;

  string test_name;
  longint now;
  int failures;
  bit verbose;
  longint unsigned random_state;
  bit prefetch_on;
  bit busy_toggle;
  bit enable_toggle;

  int reset_remaining;
  longint judge_from;                     // first cycle with rst_n high after the last reset
  bit judging;
  int resets_seen;

  int operations;
  int demand_requests;
  int prefetch_requests;
  int starts;
  int dones;
  int events_sent;
  int barrier_releases;

  // RANDOM NUMBERS
  // A generator of the bench's own, so that every run repeats whatever the simulator seeds.
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // REPORTING
  function automatic void finish_run();
    $display("%s: %0d cycles, %0d starts, %0d dones, %0d operations, %0d demand and %0d prefetch requests, %0d release events, %0d barrier releases, %0d resets",
             test_name, now, starts, dones, operations, demand_requests, prefetch_requests, events_sent,
             barrier_releases, resets_seen);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
    if (failures >= 25)
      finish_run();
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("note: cycle %0d: %s", now, message);
  endfunction

  // PROGRAM MEMORY
  // Bits 127:96 of every instruction carry its own address and bits 95:64 its complement,
  // so an operation at the port names the instruction that it must be.
  logic [127:0] memory [longint];
  longint kernel_entry [$];

  function automatic longint at(longint line, int slot);
    return line * 8 + longint'(slot);
  endfunction

  function automatic logic [127:0] stamped(longint address, logic [1:0] kind);
    logic [127:0] word;
    word = '0;
    word[KIND_LSB +: 2] = kind;
    word[95:64] = ~address[31:0];
    word[127:96] = address[31:0];
    return word;
  endfunction

  function automatic logic [127:0] random_word(longint address, logic [1:0] kind);
    logic [127:0] word;
    word = stamped(address, kind);
    word[STALL_LSB +: 4] = 4'(random_range(0, 5));
    word[YIELD_BIT] = chance(15);
    word[WRITE_BARRIER_LSB +: 3] = chance(40) ? 3'(random_range(0, 5)) : 3'(random_range(6, 7));
    word[READ_BARRIER_LSB +: 3] = chance(20) ? 3'(random_range(0, 5)) : 3'(random_range(6, 7));
    word[WAIT_MASK_LSB +: 6] = chance(35) ? 6'(random_range(1, 63)) : 6'd0;
    word[UNIT_LSB +: 3] = 3'(random_range(0, 7));
    for (int source = 0; source < 3; source++) begin
      word[SOURCE_USED_BIT + 2 * source] = chance(50);
      word[SOURCE_USED_BIT + 2 * source + 1] = chance(50);
    end
    word[31:29] = 3'(random32());
    word[63:32] = random32();
    return word;
  endfunction

  function automatic logic [127:0] word_at(longint address);
    if (memory.exists(address))
      return memory[address];
    return stamped(address, KIND_EXIT);
  endfunction

  function automatic longint next_address(longint address, logic [127:0] word);
    if (word[KIND_LSB +: 2] == KIND_JUMP)
      return address + longint'($signed(word[JUMP_OFFSET_LSB +: 16]));
    return address + 1;
  endfunction

  // Straight code from first, ending in a jump to target, or in an exit when target is negative.
  function automatic void segment(longint first, int count, longint target);
    longint address;
    logic [127:0] word;
    for (int index = 0; index < count; index++) begin
      address = first + longint'(index);
      if (memory.exists(address))
        fail($sformatf("program builder: address %h written twice", address));
      if (index < count - 1) begin
        word = random_word(address, KIND_PLAIN);
      end else if (target >= 0) begin
        word = random_word(address, KIND_JUMP);
        word[JUMP_OFFSET_LSB +: 16] = 16'(target - address);
      end else begin
        word = random_word(address, KIND_EXIT);
      end
      memory[address] = word;
    end
  endfunction

  function automatic void set_kind(longint address, logic [1:0] kind);
    logic [127:0] word;
    word = word_at(address);
    word[KIND_LSB +: 2] = kind;
    memory[address] = word;
  endfunction

  function automatic void build_programs();
    logic [127:0] word;

    // three lines in sequence
    segment(at(48'h040, 0), 22, -1);
    kernel_entry.push_back(at(48'h040, 0));

    // four lines of L0 set 0 in turn
    segment(at(48'h100, 0), 3, at(48'h120, 2));
    segment(at(48'h120, 2), 3, at(48'h140, 4));
    segment(at(48'h140, 4), 3, at(48'h160, 6));
    segment(at(48'h160, 6), 4, at(48'h100, 4));
    segment(at(48'h100, 4), 3, at(48'h120, 6));
    segment(at(48'h120, 6), 2, at(48'h140, 0));
    segment(at(48'h140, 0), 3, -1);
    kernel_entry.push_back(at(48'h100, 0));

    // block barrier in a line pair
    segment(at(48'h200, 0), 10, -1);
    set_kind(at(48'h200, 4), KIND_BARRIER);
    kernel_entry.push_back(at(48'h200, 0));

    // backward jump
    segment(at(48'h306, 0), 4, at(48'h304, 3));
    segment(at(48'h304, 3), 6, at(48'h307, 1));
    segment(at(48'h307, 1), 3, -1);
    kernel_entry.push_back(at(48'h306, 0));

    // block barrier, then an exit that waits for its own write barrier
    segment(at(48'h240, 0), 6, -1);
    set_kind(at(48'h240, 2), KIND_BARRIER);
    word = word_at(at(48'h240, 5));
    word[WRITE_BARRIER_LSB +: 3] = 3'(random_range(0, 5));
    memory[at(48'h240, 5)] = word;
    kernel_entry.push_back(at(48'h240, 0));

    // start in the middle of a line
    segment(at(48'h0A3, 5), 9, -1);
    kernel_entry.push_back(at(48'h0A3, 5));
  endfunction

  // WARPS AND BLOCK SLOTS
  bit warp_live [16];
  bit warp_exited [16];
  bit warp_waiting [16];                  // at a block barrier, not yet released
  bit warp_reported [16];
  longint warp_next [16];
  longint warp_entry [16];
  longint warp_start [16];
  longint warp_last_port [16];
  longint warp_free_from [16];
  longint warp_resume [16];               // earliest port cycle after a barrier release
  longint warp_done_earliest [16];        // earliest done cycle that its counters allow
  int warp_operations [16];
  int warp_minimum_gap [16];
  int warp_slot [16];
  int warp_previous_write [16];           // write barrier of the warp's last operation
  int owed [16][6];                       // write barrier releases not yet sent
  longint released_at [16][6];            // earliest port cycle of a waiting operation, by release events
  longint read_clear_at [16][6];          // the same, by read barriers
  longint read_clear_before [16][6];      // read_clear_at before the warp's last operation

  bit slot_used [16];
  int slot_size [16];
  int slot_live [16];
  int slot_arrived [16];
  longint slot_free_from [16];

  // L1 AND EVENT QUEUES
  typedef struct {
    longint line;
    longint ready;
    int beats;
  } request_t;

  typedef struct {
    longint due;
    int warp;
    int counter;
  } release_t;

  typedef struct {
    longint due;
    int slot;
  } barrier_t;

  typedef struct {
    int kernel;
    int warps;
  } block_t;

  request_t l1_queue [$];
  release_t event_queue [$];
  barrier_t barrier_queue [$];
  block_t block_queue [$];
  int line_stamp [longint];               // set_requests of the line's set just after its last request
  int set_requests [32];

  bit starting;
  int start_left;
  int start_kernel;
  int start_block_slot;
  int blocks_launched;

  // HISTORY RINGS
  // Indexed by cycle modulo 8. Only cycles from judge_from on are read.
  bit stat_ring [8];
  bit arrive_ring [8];
  bit arrive_taken [8];
  logic [3:0] arrive_slot_ring [8];
  bit enable_ring [8];
  logic [7:0] busy_ring [8];
  bit request_ring [8];
  bit request_prefetch_ring [8];
  longint request_line_ring [8];
  bit bank_busy [2][8];                   // read claims by bank and cycle
  longint unit_last_port [8];
  logic [47:0] last_miss_addr;
  logic last_miss_prefetch;
  longint enable_low_until;

  function automatic void clear_state();
    for (int warp = 0; warp < 16; warp++) begin
      warp_live[warp] = 1'b0;
      warp_exited[warp] = 1'b0;
      warp_waiting[warp] = 1'b0;
      warp_reported[warp] = 1'b0;
      warp_next[warp] = 0;
      warp_entry[warp] = 0;
      warp_start[warp] = 0;
      warp_last_port[warp] = 0;
      warp_free_from[warp] = 0;
      warp_resume[warp] = 0;
      warp_done_earliest[warp] = 0;
      warp_operations[warp] = 0;
      warp_minimum_gap[warp] = 1;
      warp_slot[warp] = 0;
      warp_previous_write[warp] = 7;
      for (int counter = 0; counter < 6; counter++) begin
        owed[warp][counter] = 0;
        released_at[warp][counter] = 0;
        read_clear_at[warp][counter] = 0;
        read_clear_before[warp][counter] = 0;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      slot_used[slot] = 1'b0;
      slot_size[slot] = 0;
      slot_live[slot] = 0;
      slot_arrived[slot] = 0;
      slot_free_from[slot] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      stat_ring[index] = 1'b0;
      arrive_ring[index] = 1'b0;
      arrive_taken[index] = 1'b0;
      arrive_slot_ring[index] = '0;
      request_ring[index] = 1'b0;
      request_prefetch_ring[index] = 1'b0;
      request_line_ring[index] = 0;
      bank_busy[0][index] = 1'b0;
      bank_busy[1][index] = 1'b0;
      unit_last_port[index] = -100;
    end
    for (int set = 0; set < 32; set++)
      set_requests[set] = 0;
    l1_queue.delete();
    event_queue.delete();
    barrier_queue.delete();
    line_stamp.delete();
    starting = 1'b0;
    start_left = 0;
    last_miss_addr = '0;
    last_miss_prefetch = 1'b0;
  endfunction

  // CORE RESET
  function automatic void reset_tick();
    if (reset_remaining > 0) begin
      if (rst_n !== 1'b0)
        clear_state();
      rst_n = 1'b0;
      reset_remaining--;
      judging = 1'b0;
    end else begin
      if (rst_n !== 1'b1) begin
        judge_from = now;
        resets_seen++;
        note("rst_n rises");
      end
      rst_n = 1'b1;
      judging = 1'b1;
    end
  endfunction

  // MISS REQUESTS
  function automatic void accept_request();
    longint line;
    bit prefetch;
    int set;
    int earlier;
    request_t request;

    line = longint'(miss_addr);
    prefetch = miss_prefetch;
    set = int'(line & 31);
    note($sformatf("%s request for line %h", prefetch ? "prefetch" : "demand", line));
    if (prefetch)
      prefetch_requests++;
    else
      demand_requests++;

    if (prefetch && !prefetch_enable)
      fail($sformatf("prefetch request for line %h while prefetch_enable is low", line));
    if (prefetch) begin
      earlier = int'((now - 3) & 7);
      if (now - 3 < judge_from || !request_ring[earlier] || request_prefetch_ring[earlier]
          || request_line_ring[earlier] + 1 != line)
        fail($sformatf("prefetch request for line %h without a demand request for line %h three cycles before",
                       line, line - 1));
    end

    foreach (l1_queue[index])
      if (l1_queue[index].line == line)
        fail($sformatf("line %h requested again while its fill is outstanding", line));
    if (l1_queue.size() >= 2)
      fail($sformatf("request for line %h while two requests are outstanding", line));

    // Either way of a set is replaced only by a line of the same set requested after it.
    if (line_stamp.exists(line) && line_stamp[line] == set_requests[set])
      fail($sformatf("line %h requested again with no other request of set %0d since its last one", line, set));
    set_requests[set]++;
    line_stamp[line] = set_requests[set];

    request.line = line;
    request.ready = now + longint'(random_range(1, 6));
    request.beats = 0;
    l1_queue.push_back(request);
    request_ring[now & 7] = 1'b1;
    request_prefetch_ring[now & 7] = prefetch;
    request_line_ring[now & 7] = line;
  endfunction

  function automatic void watch_miss();
    request_ring[now & 7] = 1'b0;
    if (miss_valid !== 1'b0 && miss_valid !== 1'b1) begin
      fail("miss_valid unknown");
      return;
    end

    // ADDRESS HOLD
    if (now == judge_from) begin
      if (miss_addr !== '0 || miss_prefetch !== 1'b0)
        fail($sformatf("miss_addr %h, miss_prefetch %b after the reset, not 0", miss_addr, miss_prefetch));
    end else if (miss_valid === 1'b0) begin
      if (miss_addr !== last_miss_addr || miss_prefetch !== last_miss_prefetch)
        fail($sformatf("miss_addr %h to %h, miss_prefetch %b to %b without miss_valid",
                       last_miss_addr, miss_addr, last_miss_prefetch, miss_prefetch));
    end
    last_miss_addr = miss_addr;
    last_miss_prefetch = miss_prefetch;

    if (miss_valid === 1'b1)
      accept_request();
  endfunction

  // OPERATIONS AT THE PORT
  function automatic void check_read_slots(int warp, logic [139:0] operation, logic [127:0] word);
    int bank;
    int given;
    int earliest;
    for (int source = 0; source < 3; source++) begin
      given = int'(operation[OP_READ_SLOTS_LSB + 2 * source +: 2]);
      bank = int'(word[SOURCE_USED_BIT + 2 * source + 1]);
      if (!word[SOURCE_USED_BIT + 2 * source]) begin
        if (given != 0)
          fail($sformatf("warp %0d at %h: read slot %0d for unused source %0d", warp, operation[127:96], given, source));
        continue;
      end
      earliest = 0;
      for (int delay = 3; delay >= 1; delay--)
        if (!bank_busy[bank][(now + delay) & 7])
          earliest = delay;
      if (earliest == 0)
        fail($sformatf("warp %0d at %h: source %0d finds bank %0d taken in all three read cycles",
                       warp, operation[127:96], source, bank));
      else if (given != earliest)
        fail($sformatf("warp %0d at %h: source %0d of bank %0d given read slot %0d, the earliest free one is %0d",
                       warp, operation[127:96], source, bank, given, earliest));
      if (given != 0)
        bank_busy[bank][(now + given) & 7] = 1'b1;
    end
  endfunction

  function automatic void check_unit(int warp, logic [127:0] word);
    int unit;
    unit = int'(word[UNIT_LSB +: 3]);
    if (now - 5 >= judge_from && busy_ring[(now - 5) & 7][unit])
      fail($sformatf("warp %0d: operation for unit %0d at the port, exec_busy[%0d] was high five cycles before",
                     warp, unit, unit));
    if ((unit == 4 || unit == 5 || unit == 7) && unit_last_port[unit] == now - 1)
      fail($sformatf("warp %0d: operations for unit %0d in consecutive cycles", warp, unit));
    unit_last_port[unit] = now;
  endfunction

  function automatic void check_operation(logic [139:0] operation);
    int warp;
    int gap;
    int write_barrier;
    int read_barrier;
    int pending;
    bit adjacent;
    longint clear;
    longint address;
    logic [127:0] word;
    release_t release_entry;

    operations++;
    warp = int'(operation[OP_WARP_LSB +: 4]);
    address = longint'(operation[127:96]);
    if (warp >= WARPS) begin
      fail($sformatf("issue_op names local warp %0d", warp));
      return;
    end
    if (!warp_live[warp]) begin
      fail($sformatf("issue_op for local warp %0d, which is not started (instruction at %h)", warp, address));
      return;
    end
    if (warp_exited[warp]) begin
      fail($sformatf("issue_op for warp %0d after its exit (instruction at %h)", warp, address));
      return;
    end
    word = word_at(address);
    if (operation[127:0] !== word) begin
      fail($sformatf("warp %0d: instruction %h is not the program word %h at %h", warp, operation[127:0], word, address));
      return;
    end
    if (address != warp_next[warp])
      fail($sformatf("warp %0d: instruction at %h issued where the program continues at %h", warp, address, warp_next[warp]));
    if (operation[OP_VAR_LATENCY_BIT] !== word[VAR_LATENCY_BIT])
      fail($sformatf("warp %0d at %h: var_latency %b, the instruction has %b", warp, address,
                     operation[OP_VAR_LATENCY_BIT], word[VAR_LATENCY_BIT]));

    // STALL AND YIELD
    if (warp_operations[warp] > 0) begin
      gap = int'(now - warp_last_port[warp]);
      if (gap < warp_minimum_gap[warp])
        fail($sformatf("warp %0d at %h: %0d cycles after its previous operation, which allows no fewer than %0d",
                       warp, address, gap, warp_minimum_gap[warp]));
    end

    // WAIT MASK
    // Select sees a counter raised by the operation selected one cycle before only a cycle
    // later, so that operation's barriers do not hold one that follows it at once.
    for (int counter = 0; counter < 6; counter++) begin
      if (!word[WAIT_MASK_LSB + counter])
        continue;
      adjacent = warp_operations[warp] > 0 && now - warp_last_port[warp] == 1;
      pending = owed[warp][counter];
      clear = read_clear_at[warp][counter];
      if (adjacent) begin
        if (warp_previous_write[warp] == counter)
          pending--;
        clear = read_clear_before[warp][counter];
      end
      if (clear < released_at[warp][counter])
        clear = released_at[warp][counter];
      if (pending > 0)
        fail($sformatf("warp %0d at %h waits on SB%0d, which still owes %0d release events",
                       warp, address, counter, pending));
      else if (now < clear)
        fail($sformatf("warp %0d at %h waits on SB%0d, which is zero for select only from port cycle %0d",
                       warp, address, counter, clear));
    end

    // BLOCK BARRIER
    if (warp_waiting[warp])
      fail($sformatf("warp %0d at %h issued while waiting at the block barrier of slot %0d", warp, address, warp_slot[warp]));
    else if (now < warp_resume[warp])
      fail($sformatf("warp %0d at %h issued before its barrier release allows (cycle %0d)", warp, address, warp_resume[warp]));

    check_unit(warp, word);
    check_read_slots(warp, operation, word);

    // COUNTERS RAISED
    write_barrier = int'(word[WRITE_BARRIER_LSB +: 3]);
    read_barrier = int'(word[READ_BARRIER_LSB +: 3]);
    if (write_barrier < 6) begin
      owed[warp][write_barrier]++;
      release_entry.due = now + longint'(random_range(1, 16));
      release_entry.warp = warp;
      release_entry.counter = write_barrier;
      event_queue.push_back(release_entry);
    end
    for (int counter = 0; counter < 6; counter++)
      read_clear_before[warp][counter] = read_clear_at[warp][counter];
    warp_previous_write[warp] = write_barrier;
    // The partition releases a read barrier at the end of port cycle + 3 itself.
    if (read_barrier < 6) begin
      if (read_clear_at[warp][read_barrier] < now + 8)
        read_clear_at[warp][read_barrier] = now + 8;
      if (warp_done_earliest[warp] < now + 5)
        warp_done_earliest[warp] = now + 5;
    end

    // NEXT INSTRUCTION
    warp_operations[warp]++;
    warp_last_port[warp] = now;
    warp_minimum_gap[warp] = word[STALL_LSB +: 4] > 1 ? int'(word[STALL_LSB +: 4]) : 1;
    if (word[YIELD_BIT] && warp_minimum_gap[warp] < 2)
      warp_minimum_gap[warp] = 2;
    warp_next[warp] = next_address(address, word);
    case (word[KIND_LSB +: 2])
      KIND_EXIT: warp_exited[warp] = 1'b1;
      KIND_BARRIER: begin
        warp_waiting[warp] = 1'b1;
        if (now - 2 < judge_from || !arrive_ring[(now - 2) & 7] || arrive_slot_ring[(now - 2) & 7] != 4'(warp_slot[warp]))
          fail($sformatf("warp %0d at %h: block barrier at the port without an arrival for slot %0d two cycles before",
                         warp, address, warp_slot[warp]));
        else
          arrive_taken[(now - 2) & 7] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // SPINE SIDE OUTPUTS
  function automatic void count_arrival(int slot);
    barrier_t entry;
    if (!slot_used[slot]) begin
      fail($sformatf("arrive_valid for slot %0d, which holds no block", slot));
      return;
    end
    slot_arrived[slot]++;
    if (slot_arrived[slot] == slot_size[slot]) begin
      slot_arrived[slot] = 0;
      entry.due = now + longint'(random_range(3, 12));
      entry.slot = slot;
      barrier_queue.push_back(entry);
    end
  endfunction

  function automatic void warp_done(int warp);
    if (warp >= WARPS || !warp_live[warp]) begin
      fail($sformatf("done_valid for local warp %0d, which is not started", warp));
      return;
    end
    if (!warp_exited[warp]) begin
      fail($sformatf("done_valid for warp %0d before its exit reached issue_op", warp));
      return;
    end
    for (int counter = 0; counter < 6; counter++)
      if (owed[warp][counter] > 0)
        fail($sformatf("done_valid for warp %0d while SB%0d still owes %0d release events", warp, counter, owed[warp][counter]));
    if (now < warp_done_earliest[warp])
      fail($sformatf("done_valid for warp %0d before its counters can be zero (cycle %0d)", warp, warp_done_earliest[warp]));
    note($sformatf("warp %0d done", warp));
    dones++;
    warp_live[warp] = 1'b0;
    warp_free_from[warp] = now + 1;
    slot_live[warp_slot[warp]]--;
    if (slot_live[warp_slot[warp]] == 0) begin
      slot_used[warp_slot[warp]] = 1'b0;
      slot_free_from[warp_slot[warp]] = now + 1;
    end
  endfunction

  function automatic void watch_outputs();
    int earlier;
    bit operation_valid;

    stat_ring[now & 7] = stat_issue === 1'b1;
    arrive_ring[now & 7] = arrive_valid === 1'b1;
    arrive_taken[now & 7] = 1'b0;
    arrive_slot_ring[now & 7] = arrive_slot;
    if (issue_op[OP_VALID_BIT] !== 1'b0 && issue_op[OP_VALID_BIT] !== 1'b1)
      fail("issue_op valid unknown");
    if (stat_issue !== 1'b0 && stat_issue !== 1'b1)
      fail("stat_issue unknown");
    if (error_counter !== 1'b0)
      fail($sformatf("error_counter %b, though no counter is released below 0 or raised above 63", error_counter));

    operation_valid = issue_op[OP_VALID_BIT] === 1'b1;
    if (operation_valid)
      check_operation(issue_op);

    // SELECT TO PORT
    // Every operation is of fixed latency, so stat_issue two cycles before the port marks each one.
    if (now - 2 >= judge_from) begin
      earlier = int'((now - 2) & 7);
      if (stat_ring[earlier] != operation_valid)
        fail($sformatf("stat_issue %b two cycles before, issue_op valid %b", stat_ring[earlier], operation_valid));
      if (arrive_ring[earlier] && !arrive_taken[earlier])
        fail($sformatf("arrive_valid for slot %0d two cycles before, and no block barrier at issue_op",
                       arrive_slot_ring[earlier]));
    end
    if (now - 3 >= judge_from && stat_issue === 1'b1 && !enable_ring[(now - 3) & 7] && !enable_ring[(now - 2) & 7])
      fail("stat_issue high for a select while issue_enable was low");

    if (arrive_valid === 1'b1)
      count_arrival(int'(arrive_slot));
    else if (arrive_valid !== 1'b0)
      fail("arrive_valid unknown");
    if (done_valid === 1'b1)
      warp_done(int'(done_warp));
    else if (done_valid !== 1'b0)
      fail("done_valid unknown");

    for (int warp = 0; warp < WARPS; warp++)
      if (warp_live[warp] && !warp_reported[warp] && now - warp_start[warp] > WARP_LIMIT) begin
        fail($sformatf("warp %0d started in cycle %0d at %h is not done after %0d cycles (next %h)",
                       warp, warp_start[warp], warp_entry[warp], WARP_LIMIT, warp_next[warp]));
        warp_reported[warp] = 1'b1;
      end
  endfunction

  // L1 INSTRUCTION CACHE
  function automatic logic [255:0] line_beat(longint line, int beat);
    return {word_at(at(line, 2 * beat + 1)), word_at(at(line, 2 * beat))};
  endfunction

  function automatic void l1_tick();
    request_t head;
    fill_valid = 1'b0;
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = random32();
    if (!rst_n || !judging) begin
      l1_queue.delete();
      return;
    end
    if (l1_queue.size() == 0 || l1_queue[0].ready > now || chance(20))
      return;
    head = l1_queue[0];
    fill_valid = 1'b1;
    fill_data = line_beat(head.line, head.beats);
    head.beats++;
    if (head.beats == 4)
      void'(l1_queue.pop_front());
    else
      l1_queue[0] = head;
  endfunction

  // RELEASE EVENTS
  function automatic logic [9:0] release_word(int warp, int counter, int count);
    events_sent++;
    owed[warp][counter] -= count + 1;
    if (released_at[warp][counter] < now + 6)
      released_at[warp][counter] = now + 6;
    if (warp_done_earliest[warp] < now + 3)
      warp_done_earliest[warp] = now + 3;
    return {1'b1, 4'(warp), 3'(counter), 2'(count)};
  endfunction

  function automatic void events_tick();
    int first;
    int second;
    logic [9:0] lane [2];
    bit swap;

    lane[0] = {1'b0, 9'(random32())};
    lane[1] = {1'b0, 9'(random32())};
    if (!rst_n || !judging) begin
      event_queue.delete();
      release_event = {lane[1], lane[0]};
      return;
    end
    first = -1;
    second = -1;
    foreach (event_queue[index])
      if (event_queue[index].due <= now) begin
        if (first < 0)
          first = index;
        else if (second < 0)
          second = index;
      end
    swap = chance(50);
    if (first >= 0 && second >= 0 && event_queue[first].warp == event_queue[second].warp
        && event_queue[first].counter == event_queue[second].counter && chance(50)) begin
      // Two releases of one counter as one event that counts two.
      lane[swap] = release_word(event_queue[first].warp, event_queue[first].counter, 1);
    end else begin
      if (first >= 0)
        lane[swap] = release_word(event_queue[first].warp, event_queue[first].counter, 0);
      if (second >= 0)
        lane[!swap] = release_word(event_queue[second].warp, event_queue[second].counter, 0);
    end
    if (second >= 0)
      event_queue.delete(second);
    if (first >= 0)
      event_queue.delete(first);
    release_event = {lane[1], lane[0]};
  endfunction

  // BLOCK BARRIER RELEASE
  function automatic void barrier_tick();
    int slot;
    bar_release_valid = 1'b0;
    bar_release_slot = 4'(random32());
    if (!rst_n || !judging) begin
      barrier_queue.delete();
      return;
    end
    if (barrier_queue.size() == 0 || barrier_queue[0].due > now)
      return;
    slot = barrier_queue[0].slot;
    void'(barrier_queue.pop_front());
    bar_release_valid = 1'b1;
    bar_release_slot = 4'(slot);
    barrier_releases++;
    for (int warp = 0; warp < WARPS; warp++)
      if (warp_live[warp] && warp_slot[warp] == slot && warp_waiting[warp]) begin
        warp_waiting[warp] = 1'b0;
        warp_resume[warp] = now + 5;
      end
  endfunction

  // WARP STARTS
  function automatic int free_warps();
    int count;
    count = 0;
    for (int warp = 0; warp < WARPS; warp++)
      if (!warp_live[warp] && warp_free_from[warp] <= now)
        count++;
    return count;
  endfunction

  function automatic int pick_free_warp();
    int choice;
    int seen;
    choice = random_range(0, free_warps() - 1);
    seen = 0;
    for (int warp = 0; warp < WARPS; warp++)
      if (!warp_live[warp] && warp_free_from[warp] <= now) begin
        if (seen == choice)
          return warp;
        seen++;
      end
    return -1;
  endfunction

  function automatic int pick_free_slot();
    int first;
    first = random_range(0, 15);
    for (int offset = 0; offset < 16; offset++)
      if (!slot_used[(first + offset) % 16] && slot_free_from[(first + offset) % 16] <= now)
        return (first + offset) % 16;
    return -1;
  endfunction

  function automatic void launch_tick();
    int warp;
    int slot;
    bit eager;
    block_t block;

    start_valid = 1'b0;
    start_warp = 4'(random32());
    start_slot = 4'(random32());
    start_pc = {19'(random32()), random32()};
    if (!rst_n || !judging)
      return;

    // first cycle with rst_n high
    eager = now == judge_from;
    if (!starting && block_queue.size() > 0 && (eager || chance(30))) begin
      slot = pick_free_slot();
      if (slot >= 0 && free_warps() >= block_queue[0].warps) begin
        block = block_queue.pop_front();
        blocks_launched++;
        starting = 1'b1;
        start_left = block.warps;
        start_kernel = block.kernel;
        start_block_slot = slot;
        slot_used[slot] = 1'b1;
        slot_size[slot] = block.warps;
        slot_live[slot] = 0;
        slot_arrived[slot] = 0;
      end
    end

    if (starting && (eager || chance(75))) begin
      warp = pick_free_warp();
      if (warp < 0) begin
        fail("bench: no free warp for a block that fitted");
        starting = 1'b0;
        return;
      end
      start_valid = 1'b1;
      start_warp = 4'(warp);
      start_slot = 4'(start_block_slot);
      start_pc = 51'(kernel_entry[start_kernel]);
      note($sformatf("start warp %0d slot %0d at %h", warp, start_block_slot, kernel_entry[start_kernel]));
      starts++;
      warp_live[warp] = 1'b1;
      warp_exited[warp] = 1'b0;
      warp_waiting[warp] = 1'b0;
      warp_reported[warp] = 1'b0;
      warp_next[warp] = kernel_entry[start_kernel];
      warp_entry[warp] = kernel_entry[start_kernel];
      warp_start[warp] = now;
      warp_resume[warp] = 0;
      warp_done_earliest[warp] = 0;
      warp_operations[warp] = 0;
      warp_minimum_gap[warp] = 1;
      warp_slot[warp] = start_block_slot;
      warp_previous_write[warp] = 7;
      for (int counter = 0; counter < 6; counter++) begin
        owed[warp][counter] = 0;
        released_at[warp][counter] = 0;
        read_clear_at[warp][counter] = 0;
        read_clear_before[warp][counter] = 0;
      end
      slot_live[start_block_slot]++;
      start_left--;
      if (start_left == 0)
        starting = 1'b0;
    end
  endfunction

  // ISSUE ENABLE AND EXECUTION BUSY
  function automatic void lanes_tick();
    if (!rst_n || !busy_toggle) begin
      exec_busy = '0;
    end else begin
      for (int unit = 0; unit < 8; unit++)
        if (chance(12))
          exec_busy[unit] = ~exec_busy[unit];
    end
    if (enable_toggle && rst_n) begin
      if (issue_enable && chance(2)) begin
        issue_enable = 1'b0;
        enable_low_until = now + longint'(random_range(3, 40));
      end else if (!issue_enable && now >= enable_low_until) begin
        issue_enable = 1'b1;
      end
    end else begin
      issue_enable = 1'b1;
    end
    busy_ring[now & 7] = exec_busy;
    enable_ring[now & 7] = issue_enable;
  endfunction

  // CYCLE
  // Inputs are driven and outputs sampled at the falling edge. Test tasks resume on tick,
  // after this block, so they never race it or the rising edge.
  event tick;

  always @(negedge clk) begin
    now++;
    reset_tick();
    bank_busy[0][now & 7] = 1'b0;
    bank_busy[1][now & 7] = 1'b0;
    if (judging) begin
      watch_miss();
      watch_outputs();
    end
    lanes_tick();
    l1_tick();
    events_tick();
    barrier_tick();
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

  function automatic bit drained();
    if (block_queue.size() > 0 || starting || l1_queue.size() > 0 || event_queue.size() > 0 || barrier_queue.size() > 0)
      return 1'b0;
    for (int warp = 0; warp < WARPS; warp++)
      if (warp_live[warp])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic core_reset();
    note("core reset");
    reset_remaining = RESET_CYCLES;
    cycles(RESET_CYCLES + 1);
    while (!judging)
      @(tick);
  endtask

  // TRAFFIC
  // Blocks of one to three warps run the programs until half have been launched, a core reset
  // cuts into the traffic, and the rest run to their exits.
  function automatic void plan_blocks();
    block_t block;
    for (int index = 0; index < BLOCKS; index++) begin
      block.kernel = random_range(0, kernel_entry.size() - 1);
      block.warps = random_range(1, 3);
      block_queue.push_back(block);
    end
  endfunction

  task automatic run_traffic();
    while (blocks_launched < BLOCKS / 2)
      @(tick);
    core_reset();
    while (!drained())
      @(tick);
    cycles(40);

    if (demand_requests == 0)
      fail("no demand request in the whole run");
    if (prefetch_on && prefetch_requests == 0)
      fail("prefetch_enable high and no prefetch request in the whole run");
  endtask

  // RUN
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    release_event = '0;
    start_valid = 1'b0;
    start_warp = '0;
    start_slot = '0;
    start_pc = '0;
    bar_release_valid = 1'b0;
    bar_release_slot = '0;
    issue_enable = 1'b1;
    prefetch_enable = 1'b1;
    exec_busy = '0;
    now = 0;
    failures = 0;
    judge_from = 0;
    judging = 1'b0;
    resets_seen = 0;
    operations = 0;
    demand_requests = 0;
    prefetch_requests = 0;
    starts = 0;
    dones = 0;
    events_sent = 0;
    barrier_releases = 0;
    blocks_launched = 0;
    enable_low_until = 0;
    start_kernel = 0;
    start_block_slot = 0;
    for (int index = 0; index < 8; index++) begin
      stat_ring[index] = 1'b0;
      enable_ring[index] = 1'b1;
      busy_ring[index] = '0;
    end
    clear_state();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    random_state = 64'h9E37_79B9_7F4A_7C15;
    case (test_name)
      "traffic": begin
        prefetch_on = 1'b1;
        busy_toggle = 1'b0;
        enable_toggle = 1'b0;
      end
      "busy": begin
        prefetch_on = 1'b1;
        busy_toggle = 1'b1;
        enable_toggle = 1'b1;
        random_state = 64'h2545_F491_4F6C_DD1D;
      end
      "no_prefetch": begin
        prefetch_on = 1'b0;
        busy_toggle = 1'b0;
        enable_toggle = 1'b0;
        random_state = 64'hD1B5_4A32_D192_ED03;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    prefetch_enable = prefetch_on;
    build_programs();
    plan_blocks();

    reset_remaining = 8;
    cycles(10);
    while (!judging)
      @(tick);
    run_traffic();
    finish_run();
  end

endmodule
