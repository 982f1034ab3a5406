// Instruction buffer of four entries per warp, control fields in flops and bodies in two macros.
module isu_ibuf
  import isu_pkg::*;
#(
  parameter int WARPS = SUBCORE_WARPS
) (
  input  logic clk,
  input  logic rst_n,

  // FETCH WRITES
  input  logic                   write_valid,
  input  logic [WARP_BITS-1:0]   write_warp,
  input  logic [INSTR_WIDTH-1:0] write_instr,
  input  logic [WARPS-1:0]       warp_live,

  // START, SELECT AND EXIT
  input  logic                   start_valid,
  input  logic [WARP_BITS-1:0]   start_warp,
  input  logic [WARPS-1:0]       pop,

  // HEADS
  output logic [WARPS-1:0]                    head_valid,
  output logic [WARPS-1:0][CONTROL_WIDTH-1:0] head_fields,
  output logic [WARPS-1:0][1:0]               head_entry,
  output logic [WARPS-1:0][UNIT_WIDTH-1:0]    head_unit,
  output logic [WARPS-1:0][NUM_COUNTERS-1:0]  head_wait_mask,
  output logic [WARPS-1:0]                    head_var,
  output logic [WARPS-1:0][1:0][1:0]          head_bank_reads,
  output logic [3*WARPS-1:0]                  buf_count,

  // BODY READ IN THE CONTROL STAGE
  input  logic                   read_valid,
  input  logic [WARP_BITS-1:0]   read_warp,
  input  logic [1:0]             read_entry,
  output logic [INSTR_WIDTH-1:0] read_body
);

  logic [2:0] count [WARPS];
  logic [1:0] head [WARPS];                      // macro row of the oldest entry
  logic [CONTROL_WIDTH-1:0] control [WARPS][4];  // oldest entry first

  logic [WARPS-1:0] write_hit;
  logic [WARPS-1:0] start_hit;
  logic [1:0] write_entry;

  // WRITE DECODE
  always_comb begin
    write_entry = '0;
    for (int w = 0; w < WARPS; w++) begin
      write_hit[w] = write_valid && write_warp == WARP_BITS'(w) && warp_live[w];
      start_hit[w] = start_valid && start_warp == WARP_BITS'(w);
      if (write_hit[w]) begin
        write_entry = head[w] + count[w][1:0];
      end
    end
  end

  // ENTRY COUNT AND MACRO HEAD
  // Both next counts are formed ahead of the late select, which only picks
  // one. Selecting an exit empties the buffer.
  logic [2:0] count_keep [WARPS];
  logic [2:0] count_pop [WARPS];

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      count_keep[w] = count[w] + {2'b00, write_hit[w]};
      if (control[w][0][KIND_LSB +: KIND_WIDTH] == KIND_EXIT) begin
        count_pop[w] = '0;
      end else begin
        count_pop[w] = count_keep[w] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (!rst_n || start_hit[w]) begin
        count[w] <= '0;
      end else if (pop[w]) begin
        count[w] <= count_pop[w];
      end else begin
        count[w] <= count_keep[w];
      end
      if (!rst_n) begin
        head[w] <= '0;
      end else if (pop[w]) begin
        head[w] <= head[w] + 2'd1;
      end
    end
  end

  // CONTROL FIELDS
  // The control fields shift towards entry 0 on every select, so the head is
  // always a flop. A write lands behind the last valid entry after the shift.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      for (int i = 0; i < 4; i++) begin
        logic [CONTROL_WIDTH-1:0] shifted;
        shifted = i < 3 ? control[w][i + 1] : control[w][i];
        if (pop[w]) begin
          if (write_hit[w] && count[w] == 3'(i + 1)) begin
            control[w][i] <= write_instr[CONTROL_WIDTH-1:0];
          end else begin
            control[w][i] <= shifted;
          end
        end else if (write_hit[w] && count[w] == 3'(i)) begin
          control[w][i] <= write_instr[CONTROL_WIDTH-1:0];
        end
      end
    end
  end

  // HEADS
  // The bank read counts are registered from the entry that will be the head
  // in the next cycle, so select does not count sources.
  function automatic logic [1:0][1:0] bank_reads(input logic [CONTROL_WIDTH-1:0] fields);
    for (int b = 0; b < 2; b++) begin
      bank_reads[b] = 2'(fields[SRC0_USED_BIT] && fields[SRC0_BANK_BIT] == b[0])
                    + 2'(fields[SRC1_USED_BIT] && fields[SRC1_BANK_BIT] == b[0])
                    + 2'(fields[SRC2_USED_BIT] && fields[SRC2_BANK_BIT] == b[0]);
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      logic [CONTROL_WIDTH-1:0] next_head;
      if (pop[w]) begin
        next_head = count[w] >= 3'd2 ? control[w][1] : write_instr[CONTROL_WIDTH-1:0];
      end else begin
        next_head = count[w] != 3'd0 ? control[w][0] : write_instr[CONTROL_WIDTH-1:0];
      end
      head_bank_reads[w] <= bank_reads(next_head);
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic [CONTROL_WIDTH-1:0] fields;
      fields = control[w][0];
      head_valid[w] = count[w] != 3'd0;
      head_fields[w] = fields;
      head_entry[w] = head[w];
      head_unit[w] = fields[UNIT_LSB +: UNIT_WIDTH];
      head_wait_mask[w] = fields[WAIT_MASK_LSB +: NUM_COUNTERS];
      head_var[w] = fields[VAR_LATENCY_BIT];
      buf_count[3*w +: 3] = count[w];
    end
  end

  // BODY MACROS
  // The macros are written in the cycle of the fetch write and read at the
  // earliest two cycles later in the control stage, so no row is read and
  // written in one cycle.
  logic [5:0] write_row;
  logic [5:0] read_row;

  assign write_row = {write_warp, write_entry};
  assign read_row = {read_warp, read_entry};

  isu_ibuf_ram u_ram_low (
    .rclk      (clk),
    .ren_in    (read_valid),
    .raddr_in  (read_row),
    .rdata_out (read_body[63:0]),
    .wclk      (clk),
    .wen_in    (|write_hit),
    .waddr_in  (write_row),
    .wdata_in  (write_instr[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  isu_ibuf_ram u_ram_high (
    .rclk      (clk),
    .ren_in    (read_valid),
    .raddr_in  (read_row),
    .rdata_out (read_body[127:64]),
    .wclk      (clk),
    .wen_in    (|write_hit),
    .waddr_in  (write_row),
    .wdata_in  (write_instr[127:64]),
    .wmask_in  ({64{1'b1}})
  );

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

  for (genvar w = 0; w < WARPS; w++) begin : g_check
    buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !write_hit[w] || count[w] < 3'd4);
    buffer_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !pop[w] || count[w] != 3'd0);
    head_reads_match: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !head_valid[w] || head_bank_reads[w] == bank_reads(head_fields[w]));
  end

endmodule
