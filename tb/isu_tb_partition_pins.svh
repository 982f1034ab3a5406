  // MISS REQUEST HOLD AT THE PARTITION PINS
  // miss_addr and miss_prefetch may change only with miss_valid, and are 0 from the fourth cycle of a
  // partition reset until the first request. The pins reach the reset value three cycles after rst_n
  // falls at the partition, so the first three cycles of a reset are not judged.
  localparam int MISS_RESET_SETTLE = 4;

  int miss_reset_run [4];
  bit miss_hold_armed [4];
  logic [47:0] miss_addr_before [4];
  logic miss_prefetch_before [4];

  function automatic void check_miss_hold(int part, logic reset_n, logic valid, logic [47:0] address,
                                          logic prefetch);
    miss_reset_run[part] = reset_n ? 0 : miss_reset_run[part] + 1;
    if (miss_reset_run[part] >= MISS_RESET_SETTLE) begin
      miss_hold_armed[part] = 1'b1;
      if (address !== '0 || prefetch !== 1'b0)
        fail($sformatf("partition %0d: miss_addr %h, miss_prefetch %b in cycle %0d of its reset, expected 0", part,
                       address, prefetch, miss_reset_run[part]));
    end else if (miss_hold_armed[part] && miss_reset_run[part] == 0 && valid !== 1'b1
                 && (address !== miss_addr_before[part] || prefetch !== miss_prefetch_before[part])) begin
      fail($sformatf("partition %0d: miss_addr %h to %h, miss_prefetch %b to %b without miss_valid", part,
                     miss_addr_before[part], address, miss_prefetch_before[part], prefetch));
    end
    miss_addr_before[part] = address;
    miss_prefetch_before[part] = prefetch;
  endfunction

  always @(negedge clk) begin
    check_miss_hold(0, dut.u_subcore0.rst_n, dut.u_subcore0.miss_valid, dut.u_subcore0.miss_addr,
                    dut.u_subcore0.miss_prefetch);
    check_miss_hold(1, dut.u_subcore1.rst_n, dut.u_subcore1.miss_valid, dut.u_subcore1.miss_addr,
                    dut.u_subcore1.miss_prefetch);
    check_miss_hold(2, dut.u_subcore2.rst_n, dut.u_subcore2.miss_valid, dut.u_subcore2.miss_addr,
                    dut.u_subcore2.miss_prefetch);
    check_miss_hold(3, dut.u_subcore3.rst_n, dut.u_subcore3.miss_valid, dut.u_subcore3.miss_addr,
                    dut.u_subcore3.miss_prefetch);
  end
