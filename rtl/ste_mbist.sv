// March C- self-test of one level's SRAMs through their BIST inputs.
// A rising edge of the start level holds the level's functional logic in reset, raises BIST_EN, and then
// runs the six elements over every word of all memories side by side, once per pass and background.
// Each wrapper compares its own read register and returns a one-bit mismatch two edges after the read,
// and the first mismatch of a memory records the address, pass and element of that read.
module ste_mbist #(
  parameter int                  MEMORIES = 4,
  parameter int                  ADDRESS_W = 8,
  parameter int                  PASSES = 4,
  // memories that also run passes 2 and 3
  parameter logic [MEMORIES-1:0] LATE_MEMORIES = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 start_level,
  output logic                 start,
  output logic                 start_previous,
  output logic                 hold,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_enable,
  output logic                 bist_clock_enable,
  output logic [MEMORIES-1:0]  bist_access,
  output logic                 bist_write,
  output logic [ADDRESS_W-1:0] bist_address,
  output logic                 bist_invert,
  output logic                 bist_alternate,
  output logic                 bist_swap,
  output logic                 expect_invert,
  output logic                 expect_alternate,
  input  logic [MEMORIES-1:0]  bist_mismatch
);

  localparam int PASS_W = (PASSES > 2) ? 2 : 1;

  logic                                previous_q;
  logic                                hold_q;
  logic                                done_q;
  logic                                fail_out_q;
  logic                                test_clk;
  logic [MEMORIES-1:0]                 result_clk;

  // sequencer
  logic                                running_q;
  logic                                enable_q;
  logic                                active_q;
  logic [1:0]                          tail_q;
  logic [PASS_W-1:0]                   pass_q;
  logic [2:0]                          element_q;
  logic                                phase_q;
  logic [ADDRESS_W-1:0]                address_q;
  logic                                late_pass;
  logic                                down;
  logic                                two_operations;
  logic                                last_word;
  logic                                word_done;
  logic                                element_done;
  logic                                turn;
  logic                                pass_done;
  logic                                test_done;
  logic                                open;
  logic                                lead;
  logic                                finish;

  // each read's place, kept until its comparison
  logic [ADDRESS_W-1:0]                address1_q;
  logic [PASS_W-1:0]                   pass1_q;
  logic [2:0]                          element1_q;
  logic [ADDRESS_W-1:0]                address2_q;
  logic [PASS_W-1:0]                   pass2_q;
  logic [2:0]                          element2_q;

  // Results. Only a scan unload reads them, so the registers are marked to stay through synthesis.
  (* keep *)
  logic [MEMORIES-1:0]                 fail_q;
  (* keep *)
  logic [MEMORIES-1:0][ADDRESS_W-1:0]  fail_address_q;
  (* keep *)
  logic [MEMORIES-1:0][PASS_W-1:0]     fail_pass_q;
  (* keep *)
  logic [MEMORIES-1:0][2:0]            fail_element_q;

  // start on a rising edge of the level while no test runs
  assign start = start_level & ~previous_q & ~running_q;
  assign start_previous = previous_q;

  // The edge detector resets to 1, so a start level that is already high when the reset ends starts
  // nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= 1'b1;
    end else begin
      previous_q <= start_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else if (start) begin
      hold_q <= 1'b1;
    end
  end

  assign hold = hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_out_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
      fail_out_q <= 1'b0;
    end else if (finish) begin
      done_q <= 1'b1;
      fail_out_q <= |fail_q;
    end
  end

  assign done = done_q;
  assign fail = fail_out_q;

  // sequencer, stopped while idle
  ste_clock_gate u_test_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start | running_q),
    .scan_en(scan_en),
    .gated_clk(test_clk)
  );

  // operation decode
  if (PASSES > 2) begin : gen_late_passes
    assign late_pass = pass_q[1];
  end else begin : gen_early_passes
    assign late_pass = 1'b0;
  end

  assign down = (element_q == 3'd3) | (element_q == 3'd4);
  assign two_operations = (element_q != 3'd0) & (element_q != 3'd5);
  assign last_word = down ? (address_q == '0) : (&address_q);
  assign word_done = ~two_operations | phase_q;
  assign element_done = word_done & last_word;
  assign turn = element_done & ((element_q == 3'd2) | (element_q == 3'd4));
  assign pass_done = element_done & (element_q == 3'd5);
  assign test_done = pass_done & (pass_q == PASS_W'(PASSES - 1));

  // steps around the operations
  assign open = running_q & ~enable_q & (tail_q == 2'd0);
  assign lead = enable_q & ~active_q & (tail_q == 2'd0);
  assign finish = running_q & ~enable_q & (tail_q == 2'd3);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      enable_q <= 1'b0;
      active_q <= 1'b0;
      tail_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      enable_q <= 1'b0;
      active_q <= 1'b0;
      tail_q <= '0;
    end else if (open) begin
      enable_q <= 1'b1;
    end else if (lead) begin
      active_q <= 1'b1;
    end else if (active_q) begin
      if (test_done) begin
        active_q <= 1'b0;
        tail_q <= 2'd1;
      end
    end else if (finish) begin
      running_q <= 1'b0;
      tail_q <= '0;
    end else if (tail_q == 2'd3) begin
      enable_q <= 1'b0;
    end else if (tail_q != 2'd0) begin
      tail_q <= tail_q + 2'd1;
    end
  end

  // word, element and pass counters
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
    end else if (start) begin
      pass_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
    end else if (active_q) begin
      phase_q <= two_operations & ~phase_q;
      if (word_done & ~turn) begin
        address_q <= down ? address_q - ADDRESS_W'(1) : address_q + ADDRESS_W'(1);
      end
      if (element_done) begin
        element_q <= (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
      end
      if (pass_done) begin
        pass_q <= pass_q + PASS_W'(1);
      end
    end
  end

  // operation to the macros
  assign bist_enable = enable_q & ~scan_en & ~test_mode;
  assign bist_clock_enable = running_q;
  assign bist_write = (element_q == 3'd0) | phase_q;
  assign bist_address = address_q;
  assign bist_invert = phase_q ^ ((element_q == 3'd2) | (element_q == 3'd4));
  assign bist_alternate = pass_q[0];
  assign bist_swap = late_pass;

  for (genvar m = 0; m < MEMORIES; m++) begin : gen_access
    assign bist_access[m] = active_q & (~late_pass | LATE_MEMORIES[m]);
  end

  // read in the cycle of the read register, compared in the next
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      address1_q <= '0;
      pass1_q <= '0;
      element1_q <= '0;
      address2_q <= '0;
      pass2_q <= '0;
      element2_q <= '0;
    end else begin
      address1_q <= address_q;
      pass1_q <= pass_q;
      element1_q <= element_q;
      address2_q <= address1_q;
      pass2_q <= pass1_q;
      element2_q <= element1_q;
    end
  end

  // reads are r0 in M1, M3 and M5, r1 in M2 and M4
  assign expect_invert = (element2_q == 3'd2) | (element2_q == 3'd4);
  assign expect_alternate = pass2_q[0];

  // First mismatch of each memory. The records have no reset, since the chip
  // unloads them after a reset, so their gates follow the enable alone, also
  // in reset: a start clears a record and a first mismatch loads it.
  for (genvar m = 0; m < MEMORIES; m++) begin : gen_result
    ste_clock_gate u_result_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(start | (bist_mismatch[m] & ~fail_q[m])),
      .scan_en(scan_en),
      .gated_clk(result_clk[m])
    );

    always_ff @(posedge result_clk[m]) begin
      if (start) begin
        fail_q[m] <= 1'b0;
        fail_address_q[m] <= '0;
        fail_pass_q[m] <= '0;
        fail_element_q[m] <= '0;
      end else begin
        fail_q[m] <= 1'b1;
        fail_address_q[m] <= address2_q;
        fail_pass_q[m] <= pass2_q;
        fail_element_q[m] <= element2_q;
      end
    end
  end

  // The macros take no operation in the cycle before and the cycle after a
  // change of BIST_EN.
  bist_enable_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
      (enable_q != $past(enable_q)) |-> (!active_q && !$past(active_q))
  );

endmodule
