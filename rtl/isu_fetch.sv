// Instruction fetch front end of the partition, from warp select to the buffer write.
module isu_fetch
  import isu_pkg::*;
#(
  parameter int WARPS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fill_valid,
  input  logic [255:0]       fill_data,
  input  logic               prefetch_enable,
  input  logic               start_valid,
  input  logic [3:0]         start_warp,
  input  logic [50:0]        start_pc,

  output logic               miss_valid,
  output logic [47:0]        miss_addr,
  output logic               miss_prefetch,

  output logic               buf_write_valid,
  output logic [3:0]         buf_write_warp,
  output logic [127:0]       buf_write_instr,
  output logic [WARPS-1:0]   fetch_busy,

  input  logic [3*WARPS-1:0] buf_count,
  input  logic               last_issue_valid,
  input  logic [3:0]         last_issue_warp,
  input  logic               exit_valid,
  input  logic [3:0]         exit_warp
);

  // STAGE REGISTERS
  logic         stage1_valid;
  logic [3:0]   stage1_warp;
  logic [50:0]  stage1_base;
  logic [1:0]   stage1_offset;
  logic [50:0]  stage1_pc;
  logic         stage2_valid;
  logic [3:0]   stage2_warp;
  logic [50:0]  stage2_pc;
  logic         write_valid;
  logic [3:0]   write_warp;
  logic [50:0]  write_pc;
  logic [127:0] write_instr;

  logic [WARPS-1:0] stage1_warps;
  logic [WARPS-1:0] stage2_warps;
  logic [WARPS-1:0] write_warps;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      stage1_warps[w] = stage1_valid && stage1_warp == 4'(w);
      stage2_warps[w] = stage2_valid && stage2_warp == 4'(w);
      write_warps[w] = write_valid && write_warp == 4'(w);
    end
  end

  // DISCARD
  // A start or an exit drops every fetch of its warp. A jump at the buffer write and a
  // redirect in the second stage drop the younger fetches of their warp. A start also
  // refuses the buffer write of any other warp in its cycle, because both would load a PC,
  // and that warp then loses its fetches in flight and fetches again.
  logic [15:0] drop_early;
  logic [15:0] drop_any;
  logic        jump_valid;
  logic        redirect_valid;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      drop_early[w] = (start_valid && (start_warp == 4'(w) || (write_valid && write_warp == 4'(w))))
                      || (exit_valid && exit_warp == 4'(w))
                      || (jump_valid && write_warp == 4'(w));
      drop_any[w] = drop_early[w] || (redirect_valid && stage2_warp == 4'(w));
    end
  end

  // SELECT
  logic             select_valid;
  logic [3:0]       select_warp;
  logic [50:0]      select_pc;
  logic [1:0]       select_offset;
  logic [WARPS-1:0] active;
  logic [WARPS-1:0] waiting;
  logic             hold_fetch;
  logic [50:0]      jump_target;
  logic [50:0]      write_next_pc;
  logic             redirect_wait;
  logic             redirect_wait_free;
  logic             redirect_buffer;
  logic [7:0]       beat_ready;
  logic [1:0]       buffer_free;

  isu_fetch_select #(
    .WARPS (WARPS)
  ) u_select (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_warp         (start_warp),
    .start_pc           (start_pc),
    .exit_valid         (exit_valid),
    .exit_warp          (exit_warp),
    .last_issue_valid   (last_issue_valid),
    .last_issue_warp    (last_issue_warp),
    .buf_count          (buf_count),
    .stage1_warps       (stage1_warps),
    .stage2_warps       (stage2_warps),
    .write_warps        (write_warps),
    .hold               (hold_fetch),
    .write_valid        (buf_write_valid),
    .write_warp         (write_warp),
    .write_next_pc      (write_next_pc),
    .jump_valid         (jump_valid),
    .redirect_valid     (redirect_valid),
    .redirect_warp      (stage2_warp),
    .redirect_wait      (redirect_wait),
    .redirect_wait_free (redirect_wait_free),
    .redirect_buffer    (redirect_buffer),
    .redirect_beat      (stage2_pc[2:1]),
    .beat_ready         (beat_ready),
    .buffer_free        (buffer_free),
    .select_valid       (select_valid),
    .select_warp        (select_warp),
    .select_pc          (select_pc),
    .select_offset      (select_offset),
    .active             (active),
    .waiting            (waiting)
  );

  // STAGE 1, TAG AND DATA READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_warp <= 4'd0;
    end else begin
      stage1_valid <= select_valid && !drop_any[select_warp];
      stage1_warp <= select_warp;
    end
  end

  always_ff @(posedge clk) begin
    stage1_base <= select_pc;
    stage1_offset <= select_offset;
  end

  assign stage1_pc = stage1_base + {49'd0, stage1_offset};

  // STAGE 2, COMPARE AND WAY SELECT
  logic         stage2_live;
  logic [1:0]   way_hit;
  logic [1:0]   way_data_ok;
  logic         tags_known;
  logic [127:0] hit_instr;
  logic [1:0]   buffer_hit;
  logic [1:0]   buffer_holds;
  logic [127:0] buffer_instr;
  logic         free_buffer;
  logic         cache_hit;
  logic         fetch_hit;
  logic         line_missing;
  logic         demand_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_warp <= 4'd0;
    end else begin
      stage2_valid <= stage1_valid && !drop_any[stage1_warp];
      stage2_warp <= stage1_warp;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pc <= stage1_pc;
  end

  assign stage2_live = stage2_valid && !drop_early[stage2_warp];
  assign cache_hit = |(way_hit & way_data_ok);
  assign fetch_hit = cache_hit || (|buffer_hit);
  assign line_missing = tags_known && !(|way_hit) && !(|buffer_holds);

  // A fetch that is not served is dropped with the younger fetches of its warp, which then
  // fetches again from the same address. It waits on the line buffer that holds or will
  // hold its line, or until a buffer is free. A way read lost to an install write leaves
  // the warp free to fetch again at once.
  assign redirect_valid = stage2_live && !fetch_hit;
  assign demand_miss = redirect_valid && line_missing;
  assign redirect_wait = redirect_valid && ((|buffer_holds) || (line_missing && (|buffer_free)));
  assign redirect_wait_free = demand_miss && !(|buffer_free);
  assign redirect_buffer = (|buffer_holds) ? buffer_holds[1] : free_buffer;

  // L0 CACHE AND LINE BUFFERS
  logic         probe_read;
  logic [47:0]  probe_line;
  logic         probe_cached;
  logic [4:0]   victim_set;
  logic         victim_way;
  logic         install_start;
  logic         install_write;
  logic         install_way;
  logic [4:0]   install_set;
  logic [2:0]   install_slot;
  logic [127:0] install_instr;
  logic         install_last;
  logic [42:0]  install_tag;

  isu_l0_cache u_l0_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (stage1_valid),
    .read_row      (stage1_pc[7:0]),
    .lookup_valid  (stage2_live),
    .lookup_line   (stage2_pc[50:3]),
    .way_hit       (way_hit),
    .way_data_ok   (way_data_ok),
    .tags_known    (tags_known),
    .hit_instr     (hit_instr),
    .probe_read    (probe_read),
    .probe_line    (probe_line),
    .probe_cached  (probe_cached),
    .victim_set    (victim_set),
    .victim_way    (victim_way),
    .install_start (install_start),
    .install_write (install_write),
    .install_way   (install_way),
    .install_set   (install_set),
    .install_slot  (install_slot),
    .install_instr (install_instr),
    .install_last  (install_last),
    .install_tag   (install_tag)
  );

  isu_miss_unit u_miss (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .prefetch_enable (prefetch_enable),
    .lookup_pc       (stage2_pc),
    .buffer_hit      (buffer_hit),
    .buffer_holds    (buffer_holds),
    .buffer_instr    (buffer_instr),
    .demand_miss     (demand_miss),
    .buffer_free     (buffer_free),
    .free_buffer     (free_buffer),
    .beat_ready      (beat_ready),
    .hold_fetch      (hold_fetch),
    .probe_read      (probe_read),
    .probe_line      (probe_line),
    .probe_cached    (probe_cached),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .install_start   (install_start),
    .install_write   (install_write),
    .install_way     (install_way),
    .install_set     (install_set),
    .install_slot    (install_slot),
    .install_instr   (install_instr),
    .install_last    (install_last),
    .install_tag     (install_tag),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_prefetch   (miss_prefetch)
  );

  // BUFFER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_warp <= 4'd0;
    end else begin
      write_valid <= stage2_live && fetch_hit;
      write_warp <= stage2_warp;
    end
  end

  always_ff @(posedge clk) begin
    write_pc <= stage2_pc;
    if (stage2_live && fetch_hit) begin
      write_instr <= (|buffer_hit) ? buffer_instr : hit_instr;
    end
  end

  assign buf_write_valid = write_valid && !start_valid && !(exit_valid && exit_warp == write_warp);
  assign buf_write_warp = write_warp;
  assign buf_write_instr = write_instr;

  // JUMP
  assign jump_valid = buf_write_valid && write_instr[KIND_LSB +: KIND_WIDTH] == KIND_JUMP;
  assign jump_target = write_pc + {{(PC_WIDTH - JUMP_OFFSET_WIDTH){write_instr[JUMP_OFFSET_LSB + JUMP_OFFSET_WIDTH - 1]}},
                                   write_instr[JUMP_OFFSET_LSB +: JUMP_OFFSET_WIDTH]};

  assign write_next_pc = write_instr[KIND_LSB +: KIND_WIDTH] == KIND_JUMP ? jump_target : write_pc + 51'd1;

  // BUSY
  assign fetch_busy = waiting | stage1_warps | stage2_warps | write_warps;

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

  for (genvar w = 0; w < WARPS; w++) begin : g_room_check
    fetch_within_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !active[w] || {1'b0, buf_count[3 * w +: 3]} + 4'(stage1_warps[w]) + 4'(stage2_warps[w]) + 4'(write_warps[w]) <= 4'd4);
  end

  write_running_warp: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !buf_write_valid || active[buf_write_warp]);

endmodule
