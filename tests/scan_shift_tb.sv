// Scan shift through every chain of ste_partition, or of ste_top with SCAN_TOP defined
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 64;
  localparam realtime PERIOD = 40ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic in_bits [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];
  int   cycles = 2048;

  always #(PERIOD / 2) clk = ~clk;

  // shift mode: resets inactive, synchronizers bypassed, clock gates open
`ifdef SCAN_TOP
  ste_top dut (
    .core_clk(clk),
    .rst_n(1'b1),
    .req_valid(),
    .req_ready(1'b0),
    .req_data(),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(64'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .iq_clk(clk),
    .iq_rst_n(1'b1),
    .iq_in_data(128'd0),
    .iq_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );
`else
  ste_partition dut (
    .core_clk(clk),
    .rst_n(1'b1),
    .treq_valid(),
    .treq_ready(1'b0),
    .treq_data(),
    .tile_valid(1'b0),
    .tile_ready(),
    .tile_data(64'd0),
    .tile_last(1'b0),
    .tile_config(1'b0),
    .tile_error(1'b0),
    .disp_valid(),
    .disp_ready(1'b0),
    .disp_data(),
    .center_valid(1'b0),
    .center_ready(),
    .center_data(22'd0),
    .frame_start(1'b0),
    .frame_done(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );
`endif

  // one xorshift generator a chain, each with its own seed
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit shifted_by(int chain, int delay, bit inverted);
    for (int t = delay; t < cycles; t++) begin
      if (out_bits[chain][t] !== (in_bits[chain][t - delay] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  // The first delay at which a window of the output matches the input
  // start gives the chain length, and the rest of the run must then match.
  function automatic int chain_length(int chain, bit inverted);
    for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
      bit window_matches = 1;
      for (int t = 0; t < WINDOW && window_matches; t++) begin
        if (out_bits[chain][delay + t] !== (in_bits[chain][t] ^ inverted)) window_matches = 0;
      end
      if (window_matches && shifted_by(chain, delay, inverted)) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int failures;

    failures = 0;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES || cycles < 2 * WINDOW) begin
      $fatal(1, "scan: cycles=%0d is outside %0d to %0d", cycles, 2 * WINDOW, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end

    // sample before the rising edge, drive after it
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][t] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        in_bits[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length(chain, 0);
      automatic int unknown = 0;
      for (int t = 0; t < cycles; t++) begin
        if ($isunknown(out_bits[chain][t])) unknown = t + 1;
      end
      if (length > 0) begin
        $display("scan: chain %0d length %0d pass", chain, length);
        continue;
      end
      failures++;
      if (length == 0) begin
        $display("scan: chain %0d fail, no flop between scan_in and scan_out", chain);
      end else if (chain_length(chain, 1) >= 0) begin
        $display("scan: chain %0d fail, inverts (length %0d)", chain, chain_length(chain, 1));
      end else if (unknown) begin
        $display("scan: chain %0d fail, X or Z on scan_out until cycle %0d of %0d", chain, unknown, cycles);
      end else begin
        $display("scan: chain %0d fail, scan_out does not follow scan_in within %0d cycles", chain, cycles);
      end
    end

    $display("scan: %0d chains, %0d failed, %0d shift cycles", CHAINS, failures, cycles);
    if (failures) $error("scan: %0d chains failed", failures);
    $finish;
  end

endmodule
