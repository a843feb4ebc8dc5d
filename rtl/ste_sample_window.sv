// Sample window: fetches the column segments of the search tile and the kernel
// words ahead of the pass and presents, in slot cycle t = 8v + u, the kernel
// sample K[u][v] and the taps S[a0 + n + u][jj + v] with a0 = h*LANES. The
// fetch runs 9 cycles ahead of the lanes: segment words are read in fetch
// cycles 8v..8v+5, staged, and loaded into the shift register in slot cycle
// 8v - 1. A segment is cut at row 31, so the taps past it keep stale samples
// that only idle lanes see. Kernel word w is read in fetch cycle 4w + 2.
module ste_sample_window
  import ste_pkg::*;
#(
  parameter int PART_W = (PASSES_PER_COLUMN > 1) ? $clog2(PASSES_PER_COLUMN) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_rst_n,
  // the partition's reset port, read only by the assertions
  input  logic                   reset_port_n,
  input  logic                   scan_en,
  input  logic [5:0]             slot_cycle,
  input  logic                   fetch_run,
  input  logic                   fetch_half,
  input  logic [3:0]             fetch_kernel_slot,
  input  logic [3:0]             fetch_column,
  input  logic [PART_W-1:0]      fetch_part,
  input  logic                   compute_run,
  output logic                   search_read,
  output logic [7:0]             search_addr,
  input  logic [31:0]            search_data,
  output logic                   kernel_read,
  output logic [7:0]             kernel_addr,
  input  logic [31:0]            kernel_data,
  output logic [7:0]             kernel_sample,
  output logic [LANES-1:0][7:0]  taps
);

  localparam int SEG_WORDS = (LANES + 13) / 4;
  localparam int TAPS = LANES + KERNEL_SIZE - 1;

  logic [5:0]                    fetch_cycle;
  logic [6:0]                    first_row;
  logic [6:0]                    word_addr;
  logic [3:0]                    segment_word;
  logic [1:0]                    read_offset;
  logic [2:0]                    read_word_q1;
  logic [2:0]                    read_word_q2;
  logic [1:0]                    read_offset_q1;
  logic [1:0]                    read_offset_q2;
  logic                          read_q1;
  logic                          read_q2;
  logic                          window_busy;
  logic                          window_clk;
  logic [SEG_WORDS-1:0]          stage_clk;
  logic [4*SEG_WORDS-1:0][7:0]   stage_q;
  logic [1:0]                    stage_offset_q;
  logic [TAPS-1:0][7:0]          window_q;
  logic                          kernel_load;
  logic                          kernel_clk;
  logic [31:0]                   kernel_word_q;
  logic [1:0]                    next_byte;

  assign fetch_cycle = slot_cycle + 6'd9;

  // segment reads, SEG_WORDS words of column jj + v from word a0/4
  assign first_row = 7'(int'(fetch_part) * LANES);
  assign read_offset = first_row[1:0];
  assign word_addr = {fetch_column + {1'b0, fetch_cycle[5:3]}, 3'd0} + 7'(first_row[6:2]) + 7'(fetch_cycle[2:0]);

  assign segment_word = {1'b0, first_row[4:2]} + {1'b0, fetch_cycle[2:0]};
  assign search_read = fetch_run & (fetch_cycle[2:0] < 3'(SEG_WORDS)) & (segment_word < 4'd8);
  assign search_addr = {fetch_half, word_addr};

  // port B stays in the half in use and in the column of the segment
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n)
      search_read |-> search_addr[7] == fetch_half && search_addr[6:3] == fetch_column + {1'b0, fetch_cycle[5:3]})
    else $error("segment read at %h leaves its column", search_addr);

  // kernel word reads
  assign kernel_read = fetch_run & (fetch_cycle[1:0] == 2'd2);
  assign kernel_addr = {fetch_kernel_slot, fetch_cycle[5:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      read_word_q1 <= '0;
      read_word_q2 <= '0;
      read_offset_q1 <= '0;
      read_offset_q2 <= '0;
    end else begin
      read_q1 <= search_read;
      read_q2 <= read_q1;
      read_word_q1 <= fetch_cycle[2:0];
      read_word_q2 <= read_word_q1;
      read_offset_q1 <= read_offset;
      read_offset_q2 <= read_offset_q1;
    end
  end

  assign window_busy = fetch_run | compute_run;

  ste_clock_gate u_window_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(window_busy),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // staging of the next column segment, one gate a word
  for (genvar g = 0; g < SEG_WORDS; g++) begin : g_stage
    ste_clock_gate u_stage_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(window_busy & read_q2 & (read_word_q2 == 3'(g))),
      .scan_en(scan_en),
      .gated_clk(stage_clk[g])
    );

    always_ff @(posedge stage_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        stage_q[4*g+:4] <= '0;
      end else begin
        stage_q[4*g+:4] <= search_data;
      end
    end
  end

  // the offset comes with the first word of the segment
  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      stage_offset_q <= '0;
    end else begin
      stage_offset_q <= read_offset_q2;
    end
  end

  // shift register; lane n reads tap n
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else if (slot_cycle[2:0] == 3'd7) begin
      for (int k = 0; k < TAPS; k++) begin
        window_q[k] <= stage_q[int'(stage_offset_q) + k];
      end
    end else begin
      for (int k = 0; k < TAPS - 1; k++) begin
        window_q[k] <= window_q[k+1];
      end
      window_q[TAPS-1] <= 8'd0;
    end
  end

  assign taps = window_q[LANES-1:0];

  // kernel word, then one sample a cycle
  assign kernel_load = window_busy & (slot_cycle[1:0] == 2'd2);
  assign next_byte = slot_cycle[1:0] + 2'd1;

  ste_clock_gate u_kernel_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(kernel_load),
    .scan_en(scan_en),
    .gated_clk(kernel_clk)
  );

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_word_q <= '0;
    end else begin
      kernel_word_q <= kernel_data;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_sample <= '0;
    end else begin
      kernel_sample <= kernel_word_q[8*next_byte+:8];
    end
  end

endmodule
