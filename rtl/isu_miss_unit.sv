// L0 line buffers, miss and prefetch requests, and the copy of filled lines into the ways.
module isu_miss_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         prefetch_enable,

  // lookup, second fetch stage
  input  logic [50:0]  lookup_pc,
  output logic [1:0]   buffer_hit,        // line held and its beat arrived
  output logic [1:0]   buffer_holds,      // line held
  output logic [127:0] buffer_instr,

  // demand miss, second fetch stage
  input  logic         demand_miss,
  output logic [1:0]   buffer_free,
  output logic         free_buffer,       // buffer that a demand miss takes
  output logic [7:0]   beat_ready,        // buffer x 4 + beat

  // next-line probe
  output logic         hold_fetch,
  output logic         probe_read,
  output logic [47:0]  probe_line,
  input  logic         probe_cached,

  // line install
  output logic [4:0]   victim_set,
  input  logic         victim_way,
  output logic         install_start,
  output logic         install_write,
  output logic         install_way,
  output logic [4:0]   install_set,
  output logic [2:0]   install_slot,
  output logic [127:0] install_instr,
  output logic         install_last,
  output logic [42:0]  install_tag,

  // miss request
  output logic         miss_valid,
  output logic [47:0]  miss_addr,
  output logic         miss_prefetch
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    PENDING = 2'd1,                       // waiting for fill beats
    FULL    = 2'd2,                       // waiting for the copy
    COPY    = 2'd3
  } buffer_state_t;

  // LINE BUFFERS
  buffer_state_t state [2];
  logic [47:0]   line [2];
  logic [1:0]    beats [2];               // beats received, then pairs copied, modulo 4
  logic [1023:0] data [2];
  logic [1:0]    sent;                    // request has left
  logic          first_buffer;            // older of two pending buffers

  logic [1:0] pending;
  logic [1:0] awaiting;                   // pending and its request sent
  logic [1:0] full;
  logic       copy_active;
  logic       copy_buffer;                // buffer being copied into the ways
  logic       copy_way;
  logic [2:0] copy_slot;
  logic       copy_select;
  logic [1:0] shift;                      // buffer moves down by one beat

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending[b] = state[b] == PENDING;
      awaiting[b] = pending[b] && sent[b];
      full[b] = state[b] == FULL;
      buffer_free[b] = state[b] == FREE;
      for (int k = 0; k < 4; k++) begin
        beat_ready[4 * b + k] = state[b] == FULL || state[b] == COPY || (pending[b] && beats[b] > 2'(k));
      end
    end
  end

  // LOOKUP
  // Every beat and every copied pair shifts the buffer down by 256 bits, so a slot sits at
  // its own index less twice the shift count.
  logic [2:0] slot_position [2];

  always_comb begin
    buffer_instr = '0;
    for (int b = 0; b < 2; b++) begin
      buffer_holds[b] = state[b] != FREE && line[b] == lookup_pc[50:3];
      buffer_hit[b] = buffer_holds[b] && beat_ready[{b[0], lookup_pc[2:1]}];
      slot_position[b] = lookup_pc[2:0] - {beats[b], 1'b0};
      for (int slot = 0; slot < 8; slot++) begin
        if (buffer_hit[b] && slot_position[b] == 3'(slot)) begin
          buffer_instr = buffer_instr | data[b][128 * slot +: 128];
        end
      end
    end
  end

  // FILL
  logic fill_accept;
  logic fill_buffer;
  logic fill_last;

  // A beat in the cycle of a buffer's own request cannot belong to it and is ignored.
  assign fill_buffer = &awaiting ? first_buffer : awaiting[1];
  assign fill_accept = fill_valid && (|awaiting);
  assign fill_last = fill_accept && beats[fill_buffer] == 2'd3;

  // ALLOCATION
  logic demand_take;
  logic prefetch_take;
  logic allocate;
  logic allocate_buffer;
  logic [47:0] allocate_line;
  logic other_pending;

  assign free_buffer = !buffer_free[0];
  assign demand_take = demand_miss && (|buffer_free);
  assign allocate = demand_take || prefetch_take;
  assign allocate_buffer = free_buffer;
  assign allocate_line = demand_take ? lookup_pc[50:3] : probe_line;

  // The new line follows the other buffer's line only if that one still waits for beats.
  assign other_pending = pending[!allocate_buffer] && !(fill_last && fill_buffer == !allocate_buffer);

  // PROBE
  // A demand miss that leaves the other buffer free reads the tags of the next line two
  // cycles later. Fetch selects nothing in the cycle before, so the probe has the tag ports.
  logic probe_armed;
  logic probe_check;
  logic probe_busy;
  logic next_line_held;

  assign probe_busy = probe_armed || probe_read || probe_check;
  assign hold_fetch = probe_armed;
  assign next_line_held = (state[0] != FREE && line[0] == probe_line) || (state[1] != FREE && line[1] == probe_line);
  assign prefetch_take = probe_check && prefetch_enable && !probe_cached && !next_line_held && (|buffer_free) && !demand_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_armed <= 1'b0;
      probe_read <= 1'b0;
      probe_check <= 1'b0;
    end else begin
      probe_armed <= demand_take && prefetch_enable && (&buffer_free) && !probe_busy;
      probe_read <= probe_armed;
      probe_check <= probe_read;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_take && !probe_busy) begin
      probe_line <= lookup_pc[50:3];
    end else if (probe_armed) begin
      probe_line <= probe_line + 48'd1;
    end
  end

  // COPY
  assign copy_select = !full[0];
  assign install_start = !copy_active && (|full);
  assign victim_set = line[copy_select][4:0];
  assign install_write = copy_active;
  assign install_way = copy_way;
  assign install_set = line[copy_buffer][4:0];
  assign install_slot = copy_slot;
  assign install_instr = data[copy_buffer][128 * copy_slot[0] +: 128];
  assign install_last = copy_slot == 3'd7;
  assign install_tag = line[copy_buffer][47:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_buffer <= 1'b0;
      copy_way <= 1'b0;
      copy_slot <= 3'd0;
    end else if (install_start) begin
      copy_active <= 1'b1;
      copy_buffer <= copy_select;
      copy_way <= victim_way;
      copy_slot <= 3'd0;
    end else if (copy_active) begin
      copy_active <= !install_last;
      copy_slot <= copy_slot + 3'd1;
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      beats[0] <= 2'd0;
      beats[1] <= 2'd0;
      sent <= 2'b00;
      first_buffer <= 1'b0;
    end else begin
      sent <= pending;
      for (int b = 0; b < 2; b++) begin
        if (shift[b]) begin
          beats[b] <= beats[b] + 2'd1;
        end
        if (fill_last && fill_buffer == 1'(b)) begin
          state[b] <= FULL;
        end
        if (install_start && copy_select == 1'(b)) begin
          state[b] <= COPY;
        end
        if (copy_active && install_last && copy_buffer == 1'(b)) begin
          state[b] <= FREE;
        end
        if (allocate && allocate_buffer == 1'(b)) begin
          state[b] <= PENDING;
          beats[b] <= 2'd0;
        end
      end
      if (allocate) begin
        first_buffer <= other_pending ? !allocate_buffer : allocate_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (allocate && allocate_buffer == 1'(b)) begin
        line[b] <= allocate_line;
      end
    end
  end

  // BUFFER DATA
  // A fill beat enters at the top. A copy moves the two rows it has written to the top.
  logic [255:0] shift_in [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      shift[b] = (fill_accept && fill_buffer == 1'(b)) || (copy_active && copy_buffer == 1'(b) && copy_slot[0]);
      shift_in[b] = pending[b] ? fill_data : data[b][255:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (shift[b]) begin
        data[b] <= {shift_in[b], data[b][1023:256]};
      end
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_addr <= '0;
      miss_prefetch <= 1'b0;
    end else begin
      miss_valid <= allocate;
      if (allocate) begin
        miss_addr <= allocate_line;
        miss_prefetch <= !demand_take;
      end
    end
  end

  // ASSERTIONS
  // A random start can leave the registered reset high or pulse it for a cycle, so the checks wait for a
  // reset of at least two cycles.
  logic reset_held = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) begin
      checks_armed <= 1'b1;
    end
  end

  // Each request owns one buffer, so at most two are outstanding.
  request_owns_buffer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !miss_valid || (pending[0] && !sent[0] && line[0] == miss_addr) || (pending[1] && !sent[1] && line[1] == miss_addr));

  allocate_free_buffer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !allocate || buffer_free[allocate_buffer]);

  // The probe is armed only while both buffers are free, so no copy can be running when
  // it takes the tag ports.
  probe_without_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(probe_read && copy_active));

  line_in_one_buffer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(buffer_holds[0] && buffer_holds[1]));

endmodule
