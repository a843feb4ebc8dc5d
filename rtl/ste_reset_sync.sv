// Asynchronous assert, two-flop synchronized release; test_mode passes the port
module ste_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic rst_sync_n,
  output logic rst_held_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2_q;

  // also asserted while the memory self-test holds the level, but never in test_mode
  assign rst_held_n = test_mode ? rst_n : (stage2_q & ~hold);

endmodule
