// Self-test with injected faults, then a scan unload of ste_partition, or of ste_top with UNLOAD_TOP defined
`timescale 1ns/1ps

module mbist_unload_tb;

  import ste_mbist_tb_pkg::*;

`ifdef UNLOAD_TOP
  localparam int CHAINS = 20;
  localparam int SITE_COUNT = SITES;
  localparam int MBIST_CYCLES = 10253;
`else
  localparam int CHAINS = 4;
  localparam int SITE_COUNT = 4;
  localparam int MBIST_CYCLES = 10248;
`endif
  localparam int MBIST_BUDGET = 100000;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_SHIFTS = 1200;
  localparam int WINDOW = 64;
  localparam realtime TEST_PERIOD = 8ns;
  localparam realtime IQ_PERIOD = 10ns;
  localparam realtime SHIFT_PERIOD = 40ns;

  logic              core_clk = 1'b0;
  logic              iq_free = 1'b0;
  logic              iq_clk;
  logic              rst_n = 1'b0;
  logic              iq_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic              mbist_start = 1'b0;
  logic              mbist_done;
  logic              mbist_fail;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  realtime core_half = TEST_PERIOD / 2;
  bit      shifting = 1'b0;
  longint  cycle = 0;
  int      errors = 0;
  int      shifts = 0;

  logic in_bits [CHAINS][MAX_SHIFTS];
  logic out_bits [CHAINS][MAX_SHIFTS];

  always #(core_half) core_clk = ~core_clk;
  always #(IQ_PERIOD / 2) iq_free = ~iq_free;
  always @(posedge core_clk) cycle++;

  // both chains' clocks run together at the shift rate
  assign iq_clk = shifting ? core_clk : iq_free;

`ifdef UNLOAD_TOP
  ste_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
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
    .iq_clk(iq_clk),
    .iq_rst_n(iq_rst_n),
    .iq_in_data(128'd0),
    .iq_out_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );
`else
  ste_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );
`endif

  function automatic void mismatch(string text);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic fault_t fault_of(fault_kind_t kind, int address, int other, int bit_index, bit value);
    fault_t fault;
    fault.kind = kind;
    fault.address = address;
    fault.other = other;
    fault.bit_index = bit_index;
    fault.value = value;
    return fault;
  endfunction

  // One fault a memory in some memories of every partition, none in the others. Between
  // them the first failures take every pass and the elements M1 to M3, which is all that
  // these faults can reach first.
  function automatic site_faults_t unload_plan();
    site_faults_t plan;
    plan = no_faults();
`ifdef UNLOAD_TOP
    plan[0] = fault_of(STUCK_AT_0, 37, 0, 5, 1'b0);
    plan[1] = fault_of(READ_A_STUCK, 0, 0, 30, 1'b1);
    plan[5] = fault_of(NO_FALL, 191, 0, 7, 1'b0);
    plan[6] = fault_of(COUPLING, 254, 0, 40, 1'b0);
    plan[8] = fault_of(BRIDGE, 66, 0, 20, 1'b0);
    plan[11] = fault_of(NO_RISE, 31, 0, 11, 1'b0);
    plan[12] = fault_of(STUCK_AT_1, 200, 0, 31, 1'b0);
    plan[14] = fault_of(NO_RISE, 128, 0, 47, 1'b0);
    plan[TRACK_SITE + 1] = fault_of(BRIDGE, 333, 0, 50, 1'b0);
`else
    plan[0] = fault_of(BRIDGE, 66, 0, 20, 1'b0);
    plan[1] = fault_of(READ_A_STUCK, 0, 0, 30, 1'b1);
    plan[2] = fault_of(NO_FALL, 3, 0, 24, 1'b0);
`endif
    return plan;
  endfunction

  function automatic memory_kind_t kind_at(int site);
    return memory_kind_t'((site >= TRACK_SITE) ? TRACK_STORE : site % 4);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // xorshift pattern that follows the records out of each chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    site_faults_t plan;
    first_fail_t due;
    logic [31:0] state [CHAINS];
    string missing;
    string text;
    longint start_cycle;
    longint done_cycle;
    bit fail_due;
    int cycles;

    cycles = MAX_SHIFTS;
    void'($value$plusargs("shifts=%d", cycles));
    if (cycles > MAX_SHIFTS || cycles <= WINDOW) begin
      $fatal(1, "unload: shifts=%0d is outside %0d to %0d", cycles, WINDOW + 1, MAX_SHIFTS);
    end

    // functional reset, then the self-test at 125 MHz
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    iq_rst_n = 1'b1;
    wait_cycles(6);
    missing = hooks_missing(0, SITE_COUNT);
    if (missing.len() > 0) begin
      mismatch($sformatf("no faults can be injected:%s", missing));
    end
    plan = unload_plan();
    arm(plan);
    wait_cycles(2);
    mbist_start = 1'b1;
    start_cycle = cycle;
    wait_cycles(4);
    mbist_start = 1'b0;
    done_cycle = -1;
    while (done_cycle < 0 && cycle < start_cycle + MBIST_BUDGET) begin
      @(negedge core_clk);
      if (mbist_done === 1'b1) done_cycle = cycle;
    end
    fail_due = 1'b0;
    for (int site = 0; site < SITE_COUNT; site++) begin
      fail_due |= plan[site].kind != NO_FAULT;
    end
    if (done_cycle < 0) begin
      mismatch($sformatf("no mbist_done within %0d cycles", MBIST_BUDGET));
    end else begin
      // edges from the one after mbist_start rises to the one that raises mbist_done
      $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
      $display("unload: mbist_done after %0d cycles, mbist_fail %b", done_cycle - start_cycle, mbist_fail);
      if (done_cycle - start_cycle != MBIST_CYCLES) begin
        mismatch($sformatf("mbist_done after %0d cycles, %0d due", done_cycle - start_cycle, MBIST_CYCLES));
      end
      if (mbist_fail !== fail_due) begin
        mismatch($sformatf("mbist_fail %b with mbist_done, %b due", mbist_fail, fail_due));
      end
    end

    // the records due from the March C- reference
    for (int site = 0; site < SITE_COUNT; site++) begin
      due = '{found: 1'b0, address: 0, pass: 0, element: 0};
      if (plan[site].kind != NO_FAULT) begin
        due = predict(kind_at(site), plan[site]);
        if (!due.found) begin
          mismatch($sformatf("site %0d: the reference finds no failure for %s", site, fault_name(plan[site])));
        end
      end
      $display("unload: expect site %0d fail %0d address %0d pass %0d element %0d (%s, %s)", site, due.found,
               due.address, due.pass, due.element, kind_name(kind_at(site)), fault_name(plan[site]));
    end
    disarm();

    // unload: both resets, test_mode, release, scan_en, then shift at 25 MHz
    wait_cycles(2);
    rst_n = 1'b0;
    iq_rst_n = 1'b0;
    wait_cycles(2);
    core_half = SHIFT_PERIOD / 2;
    shifting = 1'b1;
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    iq_rst_n = 1'b1;
    wait_cycles(2);
    scan_en = 1'b1;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end

    // sample before the rising edge, drive after it: sample k shows the flop k places before scan_out
    for (int t = 0; t < cycles; t++) begin
      if (t > 0) @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][t] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        in_bits[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      shifts = t + 1;
    end
    @(negedge core_clk);
    scan_en = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      for (int t = 0; t < cycles; t++) text = {text, $sformatf("%b", out_bits[chain][t])};
      $display("unload: chain %0d out %s", chain, text);
      text = "";
      for (int t = 0; t < cycles; t++) text = {text, $sformatf("%b", in_bits[chain][t])};
      $display("unload: chain %0d in %s", chain, text);
    end
    $display("unload: %0d chains, %0d shift cycles", CHAINS, shifts);

    // leave test mode as the tester does
    rst_n = 1'b0;
    iq_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    wait_cycles(2);

    if (ste_mbist_tb_pkg::errors > 0) begin
      mismatch($sformatf("%0d self-test mismatches", ste_mbist_tb_pkg::errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
