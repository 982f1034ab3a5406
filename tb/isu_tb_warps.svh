  // WARPS, BLOCKS AND PROGRAM ORDER
  localparam int SLOTS = 64;
  localparam longint EPOCHS = 65536;

  // One instruction of a warp's trace, taken in program order.
  typedef struct packed {
    int position;
    longint address;
    longint select_low;                  // earliest select that stall counts and yields allow
    logic [5:0][31:0] increments_before; // counter increments of all older instructions
    logic [5:0][31:0] previous_increments;
    bit previous_hidden;                 // the previous instruction's increments may be unseen at select
    int epoch;                           // block barriers before this instruction
  } scanned_t;

  typedef struct packed {
    longint visible;                     // first select cycle that sees the release
    int counter;
    int amount;
  } visible_release_t;

  bit warp_live [SLOTS];
  bit warp_exited [SLOTS];
  bit warp_broken [SLOTS];
  bit warp_ended [SLOTS];
  int warp_generation [SLOTS];
  int warp_record [SLOTS];
  int warp_block [SLOTS];
  int warp_trace [SLOTS];
  int warp_position [SLOTS];
  int warp_sequence [SLOTS];
  logic [5:0][31:0] warp_increments [SLOTS];
  logic [5:0][31:0] warp_last_increments [SLOTS];
  longint warp_last_select [SLOTS];
  bit warp_last_exact [SLOTS];
  int warp_last_gap [SLOTS];
  int warp_barriers [SLOTS];
  int warp_checked_epoch [SLOTS];
  longint warp_quiet [SLOTS];            // last cycle of a read window or release of the warp
  scanned_t warp_pending [SLOTS][$];     // variable-latency instructions not yet at the port
  logic [5:0][31:0] warp_released [SLOTS];
  logic [5:0][31:0] warp_release_total [SLOTS];
  logic [5:0] warp_counter_modelled [SLOTS];
  visible_release_t warp_release_queue [SLOTS][$];
  int warp_operations [SLOTS];

  int record_slot [$];
  int record_block [$];
  longint record_exit [$];
  longint record_start [$];              // first operation at the port
  longint arrival_cycle [longint];       // key: record x EPOCHS + barrier number

  int block_tag [$];
  longint block_start [$];
  int block_image [$];
  int block_warps [$];
  int block_started [$];
  int block_exited [$];
  longint block_launch [$];
  bit block_discarded [$];
  int block_member [longint];            // key: block x 64 + start order

  typedef struct packed {
    longint cycle;
    int slot;
    longint address;
  } port_entry_t;

  longint issued [4];                    // operations at each port since the last core reset
  bit port_log_on;
  port_entry_t port_log [$];
  longint last_issue_cycle;
  longint op_seen_cycle [longint];       // by the address tag in bits 127:96
  int op_seen_slot [longint];
  int image_after_reset;

  // FIELDS
  function automatic logic [5:0][31:0] increments_of(logic [127:0] word);
    logic [5:0][31:0] result;
    result = '0;
    if (word[7:5] < 6)
      result[word[7:5]] += 1;
    if (word[10:8] < 6)
      result[word[10:8]] += 1;
    return result;
  endfunction

  function automatic int gap_of(logic [127:0] word);
    int gap;
    gap = (word[3:0] == 0) ? 1 : int'(word[3:0]);
    if (word[4] && gap < 2)
      gap = 2;
    return gap;
  endfunction

  function automatic longint trace_address(int slot);
    return trace_words[trace_base[warp_trace[slot]] + warp_position[slot]];
  endfunction

  // PROGRAM ORDER
  function automatic scanned_t scan_next(int slot, bit exact, longint select_cycle);
    scanned_t entry;
    logic [127:0] word;
    logic [5:0][31:0] increments;
    int trace;
    trace = warp_trace[slot];
    entry.position = warp_position[slot];
    entry.address = trace_address(slot);
    word = image_word(entry.address);
    entry.increments_before = warp_increments[slot];
    entry.previous_increments = warp_last_increments[slot];
    entry.epoch = warp_barriers[slot];
    if (warp_sequence[slot] == 0) begin
      entry.select_low = NEVER;
      entry.previous_hidden = 1'b0;
    end else begin
      entry.select_low = warp_last_select[slot] + warp_last_gap[slot];
      if (exact && warp_last_exact[slot])
        entry.previous_hidden = (select_cycle - warp_last_select[slot]) < 2;
      else
        entry.previous_hidden = warp_last_gap[slot] < 2;
    end

    increments = increments_of(word);
    for (int counter = 0; counter < 6; counter++) begin
      warp_increments[slot][counter] += increments[counter];
      if (longint'(warp_increments[slot][counter]) - longint'(warp_release_total[slot][counter]) > 63)
        warp_counter_modelled[slot][counter] = 1'b0;
    end
    warp_last_increments[slot] = increments;
    warp_last_exact[slot] = exact;
    warp_last_select[slot] = exact ? select_cycle : entry.select_low;
    warp_last_gap[slot] = gap_of(word);
    if (word[28:27] == KIND_BARRIER)
      warp_barriers[slot]++;
    warp_sequence[slot]++;
    warp_position[slot]++;
    if (warp_position[slot] >= trace_length[trace]) begin
      if (trace_loop[trace] >= 0)
        warp_position[slot] = trace_loop[trace];
      else
        warp_ended[slot] = 1'b1;
    end
    return entry;
  endfunction

  // RELEASES SEEN BY SELECT
  function automatic void record_release(int slot, int generation, int counter, int amount, longint visible);
    visible_release_t release_entry;
    if (!warp_live[slot] || generation != warp_generation[slot])
      return;
    release_entry.visible = visible;
    release_entry.counter = counter;
    release_entry.amount = amount;
    warp_release_queue[slot].push_back(release_entry);
    warp_release_total[slot][counter] += amount;
    if (visible - 1 > warp_quiet[slot])
      warp_quiet[slot] = visible - 1;
  endfunction

  function automatic void advance_releases(int slot, longint select_cycle);
    while (warp_release_queue[slot].size() > 0 && warp_release_queue[slot][0].visible <= select_cycle) begin
      warp_released[slot][warp_release_queue[slot][0].counter] += warp_release_queue[slot][0].amount;
      void'(warp_release_queue[slot].pop_front());
    end
  endfunction

  // WARP START
  // The first operation of a warp at the port is its first instruction, or a later one
  // that overtook variable-latency instructions still in the queue.
  function automatic bit could_start(int trace, logic [31:0] tag);
    longint address;
    if (trace < 0)
      return 1'b0;
    for (int position = 0; position < trace_length[trace]; position++) begin
      address = trace_words[trace_base[trace] + position];
      if (address[31:0] == tag)
        return 1'b1;
      if (!image_word(address)[VAR_LATENCY_BIT])
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit start_warp(int slot, logic [127:0] instruction);
    int block;
    int trace;
    int record;
    if (warp_live[slot]) begin
      if (warp_pending[slot].size() > 0)
        fail($sformatf("warp %0d restarted while %0d queued operations of its previous warp (first %h) never reached the port",
                       slot, warp_pending[slot].size(), warp_pending[slot][0].address));
      if (now - 4 <= warp_quiet[slot])
        fail($sformatf("warp %0d restarted (selected by cycle %0d) before its previous warp was quiet in cycle %0d",
                       slot, now - 4, warp_quiet[slot]));
      if (memory_pending_for(slot, warp_generation[slot]))
        fail($sformatf("warp %0d restarted while releases for its previous warp were still due", slot));
    end

    block = -1;
    foreach (block_tag[index]) begin
      if (!block_discarded[index] && block_started[index] < block_warps[index] && block_image[index] == current_image
          && could_start(find_trace(block_image[index], block_start[index]), instruction[127:96])) begin
        block = index;
        break;
      end
    end
    warp_live[slot] = 1'b1;
    warp_exited[slot] = 1'b0;
    warp_pending[slot].delete();
    warp_release_queue[slot].delete();
    warp_generation[slot]++;
    if (block < 0) begin
      fail($sformatf("warp %0d issued %h, which starts no launched block", slot, instruction));
      warp_broken[slot] = 1'b1;
      return 1'b0;
    end
    if (now - 4 <= block_launch[block])
      fail($sformatf("warp %0d of block %0d selected before the launch was accepted in cycle %0d",
                     slot, block, block_launch[block]));
    trace = find_trace(block_image[block], block_start[block]);
    if (trace < 0) begin
      fail($sformatf("no expected trace for start address %h", block_start[block]));
      warp_broken[slot] = 1'b1;
      return 1'b0;
    end

    record = record_slot.size();
    record_slot.push_back(slot);
    record_block.push_back(block);
    record_exit.push_back(NEVER);
    record_start.push_back(now);
    block_member[longint'(block) * 64 + block_started[block]] = record;
    block_started[block]++;

    warp_record[slot] = record;
    warp_block[slot] = block;
    warp_trace[slot] = trace;
    warp_broken[slot] = 1'b0;
    warp_ended[slot] = 1'b0;
    warp_position[slot] = 0;
    warp_sequence[slot] = 0;
    warp_increments[slot] = '0;
    warp_last_increments[slot] = '0;
    warp_last_select[slot] = NEVER;
    warp_last_exact[slot] = 1'b0;
    warp_last_gap[slot] = 1;
    warp_barriers[slot] = 0;
    warp_checked_epoch[slot] = 0;
    warp_quiet[slot] = NEVER;
    warp_released[slot] = '0;
    warp_release_total[slot] = '0;
    warp_counter_modelled[slot] = '1;
    warp_operations[slot] = 0;
    return 1'b1;
  endfunction

  // BLOCK BARRIERS
  function automatic void check_block_barrier(int slot, int epoch);
    int block;
    int record;
    longint key;
    block = warp_block[slot];
    if (block_started[block] < block_warps[block]) begin
      fail($sformatf("warp %0d passed block barrier %0d before all %0d warps of its block had started",
                     slot, epoch, block_warps[block]));
      return;
    end
    for (int member = 0; member < block_warps[block]; member++) begin
      record = block_member[longint'(block) * 64 + member];
      if (record_exit[record] != NEVER && record_exit[record] < now)
        continue;
      key = longint'(record) * EPOCHS + epoch;
      if (arrival_cycle.exists(key) && arrival_cycle[key] < now)
        continue;
      fail($sformatf("warp %0d passed block barrier %0d before warp %0d of its block had arrived or exited",
                     slot, epoch, record_slot[record]));
      return;
    end
  endfunction

  // ORDER AND DEPENDENCY CHECKS OF ONE INSTRUCTION
  function automatic void check_entry(int slot, scanned_t entry, logic [127:0] instruction);
    longint select_high;
    longint remaining;
    select_high = now - 4;
    if (select_high < entry.select_low)
      fail($sformatf("warp %0d: %h at the port in cycle %0d, selected by %0d, but stall count and yield allow select from %0d",
                     slot, entry.address, now, select_high, entry.select_low));
    advance_releases(slot, select_high);
    for (int counter = 0; counter < 6; counter++) begin
      if (!instruction[WAIT_MASK_LSB + counter] || !warp_counter_modelled[slot][counter])
        continue;
      remaining = longint'(entry.increments_before[counter]) - longint'(warp_released[slot][counter]);
      if (entry.previous_hidden)
        remaining -= longint'(entry.previous_increments[counter]);
      if (remaining > 0)
        fail($sformatf("warp %0d: %h waits on SB%0d but reached the port in cycle %0d with the counter at %0d or more at select",
                       slot, entry.address, counter, now, remaining));
    end
    if (entry.epoch > warp_checked_epoch[slot]) begin
      check_block_barrier(slot, entry.epoch);
      warp_checked_epoch[slot] = entry.epoch;
    end
  endfunction

  // ONE OPERATION AT A PORT
  function automatic void match_operation(int part, int slot, logic [139:0] operation);
    logic [127:0] instruction;
    logic [127:0] expected;
    scanned_t entry;
    bit exited_queue_op;
    instruction = operation[127:0];
    if (operation[OP_VAR_LATENCY_BIT] !== instruction[VAR_LATENCY_BIT])
      fail($sformatf("issue_op%0d: variable-latency flag %b differs from instruction bit 20 (%b)",
                     part, operation[OP_VAR_LATENCY_BIT], instruction[VAR_LATENCY_BIT]));

    exited_queue_op = warp_live[slot] && warp_exited[slot] && warp_pending[slot].size() > 0 && instruction[VAR_LATENCY_BIT]
                      && instruction == image_word(warp_pending[slot][0].address);
    if (!warp_live[slot] || (warp_exited[slot] && !exited_queue_op)) begin
      if (!start_warp(slot, instruction))
        return;
    end
    if (warp_broken[slot])
      return;

    if (instruction[VAR_LATENCY_BIT]) begin
      if (warp_pending[slot].size() > 0) begin
        entry = warp_pending[slot].pop_front();
      end else begin
        if (warp_ended[slot]) begin
          fail($sformatf("warp %0d issued %h after the end of its program", slot, instruction));
          warp_broken[slot] = 1'b1;
          return;
        end
        entry = scan_next(slot, 1'b0, 0);
      end
    end else begin
      while (!warp_ended[slot] && image_word(trace_address(slot))[VAR_LATENCY_BIT])
        warp_pending[slot].push_back(scan_next(slot, 1'b0, 0));
      if (warp_ended[slot]) begin
        fail($sformatf("warp %0d issued %h after the end of its program", slot, instruction));
        warp_broken[slot] = 1'b1;
        return;
      end
      entry = scan_next(slot, 1'b1, now - 4);
    end

    expected = image_word(entry.address);
    if (instruction !== expected) begin
      fail($sformatf("warp %0d (partition %0d): expected %h (instruction %h), got %h",
                     slot, part, entry.address, expected, instruction));
      warp_broken[slot] = 1'b1;
      return;
    end
    check_entry(slot, entry, instruction);

    warp_operations[slot]++;
    if (now + 3 > warp_quiet[slot])
      warp_quiet[slot] = now + 3;
    case (instruction[28:27])
      KIND_EXIT: begin
        warp_exited[slot] = 1'b1;
        record_exit[warp_record[slot]] = now;
        block_exited[warp_block[slot]]++;
      end
      KIND_BARRIER:
        arrival_cycle[longint'(warp_record[slot]) * EPOCHS + entry.epoch + 1] = now;
      default: ;
    endcase
    if (instruction[10:8] < 6)
      record_release(slot, warp_generation[slot], int'(instruction[10:8]), 1, now + 4);
    if (instruction[7:5] < 6)
      memory_schedule(slot, warp_generation[slot], int'(instruction[7:5]), instruction[VAR_LATENCY_BIT]);
  endfunction

  function automatic void process_operation(int part, logic [139:0] operation);
    int local_warp;
    int slot;
    longint tag;
    local_warp = int'(operation[OP_WARP_LSB +: 4]);
    slot = local_warp * 4 + part;
    tag = longint'(operation[127:96]);
    lane_check(part, operation);
    issued[part]++;
    last_issue_cycle = now;
    op_seen_cycle[tag] = now;
    op_seen_slot[tag] = slot;
    if (port_log_on)
      port_log.push_back('{now, slot, tag});
    if (local_warp >= warps_per_partition) begin
      fail($sformatf("issue_op%0d names local warp %0d, but the partition holds %0d warps",
                     part, local_warp, warps_per_partition));
      return;
    end
    match_operation(part, slot, operation);
  endfunction

  // BLOCK STATE
  function automatic int live_blocks();
    int count;
    count = 0;
    foreach (block_tag[index])
      if (!block_discarded[index] && block_exited[index] < block_warps[index])
        count++;
    return count;
  endfunction

  function automatic int live_warps();
    int count;
    count = 0;
    foreach (block_tag[index])
      if (!block_discarded[index])
        count += block_warps[index] - block_exited[index];
    return count;
  endfunction

  function automatic int started_warps();
    int count;
    count = 0;
    foreach (block_tag[index])
      count += block_started[index];
    return count;
  endfunction

  function automatic bit blocks_done();
    foreach (block_tag[index])
      if (!block_discarded[index] && block_exited[index] < block_warps[index])
        return 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (warp_live[slot] && warp_pending[slot].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_warps();
    for (int slot = 0; slot < SLOTS; slot++) begin
      warp_live[slot] = 1'b0;
      warp_exited[slot] = 1'b0;
      warp_broken[slot] = 1'b0;
      warp_pending[slot].delete();
      warp_release_queue[slot].delete();
    end
    record_slot.delete();
    record_block.delete();
    record_exit.delete();
    record_start.delete();
    arrival_cycle.delete();
    block_tag.delete();
    block_start.delete();
    block_image.delete();
    block_warps.delete();
    block_started.delete();
    block_exited.delete();
    block_launch.delete();
    block_discarded.delete();
    block_member.delete();
    for (int part = 0; part < 4; part++)
      issued[part] = 0;
  endfunction
