// L0 instruction cache ways with their valid and replacement bits.
module isu_l0_cache (
  input  logic         clk,
  input  logic         rst_n,

  // fetch read, first fetch stage
  input  logic         read_valid,
  input  logic [7:0]   read_row,          // set x 8 + slot

  // lookup, second fetch stage
  input  logic         lookup_valid,
  input  logic [47:0]  lookup_line,
  output logic [1:0]   way_hit,
  output logic [1:0]   way_data_ok,
  output logic         tags_known,
  output logic [127:0] hit_instr,

  // next-line probe
  input  logic         probe_read,
  input  logic [47:0]  probe_line,
  output logic         probe_cached,

  // line install
  input  logic [4:0]   victim_set,
  output logic         victim_way,
  input  logic         install_start,     // clears the victim's valid bit
  input  logic         install_write,
  input  logic         install_way,
  input  logic [4:0]   install_set,
  input  logic [2:0]   install_slot,
  input  logic [127:0] install_instr,
  input  logic         install_last,
  input  logic [42:0]  install_tag
);

  // STATE
  logic [31:0] line_valid [2];
  logic [31:0] replace_way;               // way to replace next, per set

  // PORT ARBITRATION
  logic [1:0]   data_write;
  logic [1:0]   data_enable;
  logic [7:0]   data_row [2];
  logic [1:0]   tag_write;
  logic [1:0]   tag_enable;
  logic [4:0]   tag_set [2];
  logic [127:0] data_out [2];
  logic [42:0]  tag_out [2];

  // Install writes take the port from a fetch read in the same cycle.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      data_write[way] = install_write && install_way == 1'(way);
      data_enable[way] = data_write[way] || read_valid;
      data_row[way] = data_write[way] ? {install_set, install_slot} : read_row;
      tag_write[way] = data_write[way] && install_last;
      tag_enable[way] = tag_write[way] || probe_read || read_valid;
      if (tag_write[way]) begin
        tag_set[way] = install_set;
      end else if (probe_read) begin
        tag_set[way] = probe_line[4:0];
      end else begin
        tag_set[way] = read_row[7:3];
      end
    end
  end

  // MACROS
  isu_l0_data_ram u_data_way0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .row        (data_row[0]),
    .write_data (install_instr),
    .read_data  (data_out[0])
  );

  isu_l0_data_ram u_data_way1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .row        (data_row[1]),
    .write_data (install_instr),
    .read_data  (data_out[1])
  );

  isu_l0_tag_ram u_tag_way0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .set_index  (tag_set[0]),
    .write_tag  (install_tag),
    .read_tag   (tag_out[0])
  );

  isu_l0_tag_ram u_tag_way1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .set_index  (tag_set[1]),
    .write_tag  (install_tag),
    .read_tag   (tag_out[1])
  );

  // READ RESULT FLAGS
  // Macro outputs are used only in the cycle after a read of that macro.
  logic [1:0] tag_read_done;
  logic [1:0] data_read_done;
  logic       probe_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_done <= 2'b00;
      data_read_done <= 2'b00;
      probe_check <= 1'b0;
    end else begin
      tag_read_done <= {2{read_valid}} & ~tag_write;
      data_read_done <= {2{read_valid}} & ~data_write;
      probe_check <= probe_read;
    end
  end

  // TAG COMPARE
  // The probe uses the lookup comparators. Its check cycle never holds a fetch, because
  // no fetch read the tags in the probe cycle.
  logic [47:0] compare_line;
  logic [4:0]  lookup_set;
  logic [1:0]  way_match;

  assign compare_line = probe_check ? probe_line : lookup_line;
  assign lookup_set = lookup_line[4:0];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_match[way] = line_valid[way][compare_line[4:0]] && tag_out[way] == compare_line[47:5];
      way_hit[way] = tag_read_done[way] && way_match[way];
    end
  end

  assign way_data_ok = data_read_done;
  assign tags_known = &tag_read_done;
  assign hit_instr = way_hit[1] ? data_out[1] : data_out[0];
  assign probe_cached = probe_check && (|way_match);

  // REPLACEMENT
  assign victim_way = !line_valid[0][victim_set] ? 1'b0 : !line_valid[1][victim_set] ? 1'b1 : replace_way[victim_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[0] <= '0;
      line_valid[1] <= '0;
      replace_way <= '0;
    end else begin
      if (lookup_valid && (way_hit[0] && way_data_ok[0])) begin
        replace_way[lookup_set] <= 1'b1;
      end
      if (lookup_valid && (way_hit[1] && way_data_ok[1])) begin
        replace_way[lookup_set] <= 1'b0;
      end
      if (install_start) begin
        line_valid[victim_way][victim_set] <= 1'b0;
      end
      if (install_write && install_last) begin
        line_valid[install_way][install_set] <= 1'b1;
        replace_way[install_set] <= !install_way;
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

  probe_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(probe_read && read_valid));

  install_invalid_line: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !install_write || !line_valid[install_way][install_set]);

  probe_check_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !probe_check || tag_read_done == 2'b00);

  line_in_one_way: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(way_hit[0] && way_hit[1]));

endmodule
