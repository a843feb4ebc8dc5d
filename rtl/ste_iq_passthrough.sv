// I/Q bus pipeline on iq_clk, one register stage at each end of the spine
module ste_iq_passthrough (
  input  logic         iq_clk,
  input  logic         iq_rst_n,
  input  logic         test_mode,
  input  logic [127:0] iq_in_data,
  output logic [127:0] iq_out_data
);

  logic         rst_sync_n;
  logic [127:0] stage1_q;
  logic [127:0] stage2_q;

  ste_reset_sync u_reset_sync (
    .clk(iq_clk),
    .rst_n(iq_rst_n),
    .test_mode(test_mode),
    .hold(1'b0),
    .rst_sync_n(rst_sync_n),
    .rst_held_n()
  );

  // stage 1, west end
  always_ff @(posedge iq_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= iq_in_data;
    end
  end

  // stage 2, east end
  always_ff @(posedge iq_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign iq_out_data = stage2_q;

endmodule
