// Lane array: lane n works axial lag -12 + h*LANES + n of the pass and idles
// past lag 12. The kernel sample is broadcast and lane n reads window tap n.
// The products of pass cycle t are summed in cycle t+1, so the last sum of a
// pass lands in the holding registers in slot cycle 0 of the next slot.
module ste_lane_array
  import ste_pkg::*;
#(
  parameter int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_rst_n,
  input  logic                       scan_en,
  input  logic [5:0]                 slot_cycle,
  input  logic                       compute_run,
  input  logic [PART_W-1:0]          compute_part,
  input  logic [7:0]                 kernel_sample,
  input  logic [LANES-1:0][7:0]      taps,
  output logic [LANES-1:0][21:0]     sums
);

  logic [LANES-1:0] mac_enable;
  logic [LANES-1:0] acc_enable_q;
  logic             first;
  logic             last;

  assign first = (slot_cycle == 6'd1);
  assign last = (slot_cycle == 6'd0);

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    // idle lanes stay gated
    assign mac_enable[n] = compute_run & (int'(compute_part) * LANES + n <= AXIAL_LAGS - 1);

    ste_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .gate_rst_n(gate_rst_n),
      .scan_en(scan_en),
      .mac_enable(mac_enable[n]),
      .acc_enable(acc_enable_q[n]),
      .first(first),
      .last(last),
      .kernel_sample(kernel_sample),
      .tap(taps[n]),
      .sum(sums[n])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable_q <= '0;
    end else begin
      acc_enable_q <= mac_enable;
    end
  end

endmodule
