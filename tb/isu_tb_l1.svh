  // L1 INSTRUCTION CACHE
  typedef struct packed {
    logic [47:0] line;
    longint ready;
    int beats;
    bit paused;
  } line_request_t;

  line_request_t l1_queue [$];
  int l1_ready_percent;
  int l1_beat_percent;
  int l1_latency_min;
  int l1_latency_max;
  int l1_latency_override [longint];     // fixed latency of chosen lines
  int l1_pause_beat [longint];           // chosen lines pause before this beat
  int l1_pause_cycles;
  longint l1_requests;                   // request transfers since the last core reset
  longint request_log [$];
  longint request_cycle [$];
  longint line_done_cycle [longint];
  bit l1_previous_valid;
  bit l1_previous_ready;
  logic [47:0] l1_previous_address;
  bit stray_beat_pending;
  logic [255:0] stray_beat_data;
  longint stray_beat_cycle;

  function automatic logic [255:0] line_beat(logic [47:0] line, int beat);
    longint base;
    base = longint'(line) << 3;
    return {image_word(base + 2 * beat + 1), image_word(base + 2 * beat)};
  endfunction

  function automatic void l1_tick();
    line_request_t request;
    bit ready;
    for (int word = 0; word < 8; word++)
      fill_data[32 * word +: 32] = random32();
    fill_valid = 1'b0;
    if (!rst_n) begin
      fetch_req_ready = 1'b0;
      l1_queue.delete();
      l1_previous_valid = 1'b0;
      return;
    end

    if (core_trusted && l1_previous_valid && !l1_previous_ready
        && (fetch_req_valid !== 1'b1 || fetch_req_addr !== l1_previous_address))
      fail($sformatf("fetch request for line %h withdrawn or changed before it was accepted", l1_previous_address));
    ready = chance(l1_ready_percent);
    fetch_req_ready = ready;
    if (core_trusted && fetch_req_valid && ready) begin
      request.line = fetch_req_addr;
      request.beats = 0;
      request.paused = 1'b0;
      if (l1_latency_override.exists(longint'(fetch_req_addr)))
        request.ready = now + l1_latency_override[longint'(fetch_req_addr)];
      else
        request.ready = now + random_range(l1_latency_min, l1_latency_max);
      l1_queue.push_back(request);
      l1_requests++;
      request_log.push_back(longint'(fetch_req_addr));
      request_cycle.push_back(now);
      if (l1_queue.size() > 8)
        fail($sformatf("%0d line requests in flight, but four partitions hold at most two each", l1_queue.size()));
    end
    l1_previous_valid = core_trusted && fetch_req_valid;
    l1_previous_ready = ready;
    l1_previous_address = fetch_req_addr;

    if (l1_queue.size() > 0 && !l1_queue[0].paused && l1_pause_beat.exists(longint'(l1_queue[0].line))
        && l1_queue[0].beats == l1_pause_beat[longint'(l1_queue[0].line)]) begin
      l1_queue[0].paused = 1'b1;
      l1_queue[0].ready = now + l1_pause_cycles;
    end
    if (l1_queue.size() > 0 && l1_queue[0].ready <= now && chance(l1_beat_percent)) begin
      fill_valid = 1'b1;
      fill_data = line_beat(l1_queue[0].line, l1_queue[0].beats);
      l1_queue[0].beats++;
      if (l1_queue[0].beats == 4) begin
        line_done_cycle[longint'(l1_queue[0].line)] = now;
        void'(l1_queue.pop_front());
      end
    end else if (stray_beat_pending && l1_queue.size() == 0) begin
      fill_valid = 1'b1;
      fill_data = stray_beat_data;
      stray_beat_pending = 1'b0;
      stray_beat_cycle = now;
    end
  endfunction
