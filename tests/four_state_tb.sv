// ste_top from X: minimum resets, then a small frame, with no unknown control output
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime IQ_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 2;

  logic         core_clk = 1'b0;
  logic         iq_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         iq_rst_n = 1'b1;
  logic         req_valid;
  logic         req_ready = 1'b1;
  logic [31:0]  req_data;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic [127:0] iq_in_data = '0;
  logic [127:0] iq_out_data;
  logic [19:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  int cycles = 5000;
  int core_checks = 0;
  int iq_checks = 0;
  int errors = 0;
  bit core_checking = 0;
  bit iq_checking = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(IQ_PERIOD / 2) iq_clk = ~iq_clk;

  ste_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .iq_clk(iq_clk),
    .iq_rst_n(iq_rst_n),
    .iq_in_data(iq_in_data),
    .iq_out_data(iq_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  function automatic void unknown(string name, logic [127:0] value, int width, string clock, int cycle);
    errors++;
    if (errors <= 20) begin
      $display("four-state: %s is %0h at %s cycle %0d (%0.3f ns)", name, value & ((128'd1 << width) - 1),
               clock, cycle, $realtime);
    end
  endfunction

  // core outputs, sampled between rising edges
  int core_cycle = 0;
  int requests = 0;
  int records = 0;
  int status_records = 0;
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checking) begin
      core_checks++;
      if ($isunknown(req_valid)) unknown("req_valid", req_valid, 1, "core_clk", core_cycle);
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready, 1, "core_clk", core_cycle);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid, 1, "core_clk", core_cycle);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast, 1, "core_clk", core_cycle);
      if ($isunknown(mbist_done)) unknown("mbist_done", mbist_done, 1, "core_clk", core_cycle);
      if ($isunknown(mbist_fail)) unknown("mbist_fail", mbist_fail, 1, "core_clk", core_cycle);
      if (req_valid === 1'b1 && $isunknown(req_data)) unknown("req_data", req_data, 32, "core_clk", core_cycle);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        unknown("m_axis_tdata", m_axis_tdata, 64, "core_clk", core_cycle);
      end
    end
  end

  int iq_cycle = 0;
  always @(negedge iq_clk) begin
    iq_cycle++;
    iq_in_data <= {4{32'(iq_cycle * 32'h9e3779b9)}};
    if (iq_checking) begin
      iq_checks++;
      if ($isunknown(iq_out_data)) unknown("iq_out_data", iq_out_data, 128, "iq_clk", iq_cycle);
    end
  end

  // minimum resets, each on its own clock
  initial begin
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge core_clk);
    core_checking = 1;
  end

  initial begin
    @(negedge iq_clk);
    iq_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge iq_clk);
    @(negedge iq_clk);
    iq_rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge iq_clk);
    iq_checking = 1;
  end

  // tile source: each request is answered in turn with known data
  logic [31:0] pending [$];
  logic [63:0] data_state = 64'h2545f4914f6cdd1d;

  function automatic logic [63:0] next_data();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state;
  endfunction

  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready) begin
      if (!$isunknown(req_data)) pending.push_back(req_data);
      requests++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      records++;
      if (m_axis_tlast === 1'b1) begin
        status_records++;
        if (status_records == 1) $display("four-state: first status record at core_clk cycle %0d", core_cycle);
      end
    end
  end

  task automatic send_beat(logic [63:0] data, logic [1:0] user, logic last);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  // configuration beats: GRID, ORIGIN, SPACING, QUALITY, SESSION, MODE, START
  task automatic configure_and_start();
    logic [63:0] beats [7] = '{
      {16'h0, 16'h0000, 32'h0000_0202},
      {16'h0, 16'h0001, 32'h000c_0018},
      {16'h0, 16'h0002, 32'h0000_0a0c},
      {16'h0, 16'h0003, 32'h0000_0010},
      {16'h0, 16'h0004, 32'h0000_0005},
      {16'h0, 16'h0005, 32'h0000_0000},
      {16'h0, 16'h0010, 32'h0000_0001}
    };
    foreach (beats[index]) begin
      send_beat(beats[index], {index == 0, 1'b1}, index == 6);
    end
  endtask

  task automatic answer(logic [31:0] word);
    int beats = word[29] ? 64 : 8;
    send_beat({32'h0, word}, 2'b10, 1'b0);
    for (int beat = 1; beat <= beats; beat++) begin
      send_beat(next_data(), 2'b00, beat == beats);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_checking);
    repeat (4) @(posedge core_clk);
    configure_and_start();
    forever begin
      while (pending.size() == 0) @(posedge core_clk);
      answer(pending.pop_front());
    end
  end

  initial begin
    wait (core_checking);
    while (core_cycle < cycles) @(posedge core_clk);
    @(negedge core_clk);
    $display("four-state: %0d core_clk and %0d iq_clk cycles checked, %0d requests, %0d records (%0d status)",
             core_checks, iq_checks, requests, records, status_records);
    // A control register that is X can also stall the RTL without an X
    // output, since an if or case on X takes one branch, so the frame must end.
    if (!core_checks || !iq_checks) begin
      $error("four-state: the resets never released");
    end else begin
      if (errors) $error("four-state: %0d unknown outputs", errors);
      if (!status_records) $error("four-state: the frame gave no status record");
      if (!errors && status_records) $display("four-state: pass");
    end
    $finish;
  end

endmodule
