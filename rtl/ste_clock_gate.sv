// Clock gate on the kit's latch-based cell; scan_en opens it in shift
module ste_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate is held open while the reset is asserted, so that the registers
  // behind it also take their reset value on the clock's edges. A simulation
  // from a random start whose synchronized reset begins low sees no falling
  // edge of it, and a register behind a closed gate would keep its start value.
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable | ~rst_n),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
