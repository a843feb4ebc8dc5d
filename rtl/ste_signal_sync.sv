// Two-flop synchronizer of an asynchronous level, with its reset value as a parameter
module ste_signal_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signal_in,
  output logic signal_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= signal_in;
      stage2_q <= stage1_q;
    end
  end

  assign signal_sync = stage2_q;

endmodule
