// Port-only model of the fakeram_256x128 macro for shift simulation, read data held low.
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = '0;

endmodule
