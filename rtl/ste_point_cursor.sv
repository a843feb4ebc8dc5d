// Walks the partition's points in processing order: column pairs, row by row,
// slot A then slot B. Also keeps the grid position of the current point.
module ste_point_cursor
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_rst_n,
  input  logic                 scan_en,
  input  logic                 restart,
  input  logic                 step,
  input  logic [1:0]           partition,
  input  logic [3:0]           owned_columns,
  input  logic [5:0]           rows,
  input  logic [AXIAL_W-1:0]   origin_z,
  input  logic [LATERAL_W-1:0] origin_x,
  input  logic [7:0]           spacing_z,
  input  logic [7:0]           spacing_x,
  output logic [4:0]           column,
  output logic [4:0]           row,
  output logic                 slot,
  output logic [AXIAL_W-1:0]   axial,
  output logic [LATERAL_W-1:0] lateral
);

  logic [1:0]           pair_q;
  logic [LATERAL_W-1:0] lateral_a_q;
  logic [LATERAL_W-1:0] lateral_b_q;
  logic [LATERAL_W-1:0] first_lateral;
  logic                 has_partner;
  logic [LATERAL_W-1:0] pair_step;
  logic                 next_row;
  logic                 next_pair;
  logic                 row_clk;
  logic                 pair_clk;

  // x(k) = x0 + k sx, and columns k + 4 and k + 8 further on
  assign first_lateral = origin_x
                       + (partition[0] ? LATERAL_W'(spacing_x) : '0)
                       + (partition[1] ? LATERAL_W'({spacing_x, 1'b0}) : '0);
  assign pair_step = LATERAL_W'({spacing_x, 3'd0});
  assign has_partner = ({pair_q, 1'b1} < owned_columns[2:0]) | owned_columns[3];

  // a step leaves slot A for B, else moves to the next row, else to the next pair
  assign next_row = step & (slot | ~has_partner);
  assign next_pair = next_row & ({1'b0, row} + 6'd1 >= rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else if (restart) begin
      slot <= 1'b0;
    end else if (step) begin
      slot <= ~next_row;
    end
  end

  ste_clock_gate u_row_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(restart | next_row),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      axial <= '0;
    end else if (restart || next_pair) begin
      row <= '0;
      axial <= origin_z;
    end else begin
      row <= row + 5'd1;
      axial <= axial + AXIAL_W'(spacing_z);
    end
  end

  ste_clock_gate u_pair_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(restart | next_pair),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      lateral_a_q <= '0;
      lateral_b_q <= '0;
    end else if (restart) begin
      pair_q <= '0;
      lateral_a_q <= first_lateral;
      lateral_b_q <= first_lateral + LATERAL_W'({spacing_x, 2'd0});
    end else begin
      pair_q <= pair_q + 2'd1;
      lateral_a_q <= lateral_a_q + pair_step;
      lateral_b_q <= lateral_b_q + pair_step;
    end
  end

  assign column = {pair_q, slot, partition};
  assign lateral = slot ? lateral_b_q : lateral_a_q;

endmodule
