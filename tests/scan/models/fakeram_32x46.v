// Port-only model of the fakeram_32x46 macro for shift simulation, read data held low.
module fakeram_32x46 (
  output [45:0]  rd_out,
  input  [4:0]   addr_in,
  input          we_in,
  input  [45:0]  wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = '0;

endmodule
