// Tile request arbiter.
// Each partition's requests land in a two-entry skid buffer. We pick one request a cycle, round robin from
// the partition after the last winner, put the partition index into bits 31:30 and pass it to the output
// register, itself the main entry of a skid buffer, so that req_ready reaches only its load enable and the
// ready flop. A search request passes only when it can reserve an output FIFO entry for its result, so
// back-pressure on the output stream stalls the partitions before a point starts, never inside the
// regularization loop. A request that transferred is reported one cycle later for the parser's table.
module ste_request_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             scan_en,
  input  logic [3:0]       treq_valid,
  output logic [3:0]       treq_ready,
  input  logic [3:0][29:0] treq_data,
  output logic             req_valid,
  input  logic             req_ready,
  output logic [31:0]      req_data,
  input  logic             room,
  output logic             reserve,
  output logic             sent_valid,
  output logic [31:0]      sent_word
);

  logic [3:0]       pending;
  logic [3:0]       passable;
  logic [3:0][29:0] pending_data;
  logic [3:0]       pop;
  logic [1:0]       last_q;
  logic [1:0]       winner;
  logic             found;
  logic             take;
  logic             output_ready;
  logic             sent_valid_q;
  logic [31:0]      sent_word_q;
  logic             sent_clk;

  // skid buffer a partition
  for (genvar k = 0; k < 4; k++) begin : gen_input
    ste_skid_buffer #(
      .WIDTH(30)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .gate_rst_n(gate_rst_n),
      .scan_en(scan_en),
      .in_valid(treq_valid[k]),
      .in_ready(treq_ready[k]),
      .in_data(treq_data[k]),
      .out_valid(pending[k]),
      .out_ready(pop[k]),
      .out_data(pending_data[k])
    );
  end

  // round robin
  for (genvar k = 0; k < 4; k++) begin : gen_passable
    assign passable[k] = pending[k] & (~pending_data[k][29] | room);
  end

  always_comb begin
    found = 1'b0;
    winner = last_q;
    for (int i = 1; i <= 4; i++) begin
      if (!found && passable[2'(last_q + 2'(i))]) begin
        found = 1'b1;
        winner = 2'(last_q + 2'(i));
      end
    end
  end

  assign take = found & output_ready;
  assign reserve = take & pending_data[winner][29];

  always_comb begin
    pop = '0;
    pop[winner] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (take) begin
      last_q <= winner;
    end
  end

  // output register
  ste_skid_buffer #(
    .WIDTH(32)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .in_valid(found),
    .in_ready(output_ready),
    .in_data({winner, pending_data[winner]}),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data(req_data)
  );

  // transferred request, for the parser's table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= req_valid & req_ready;
    end
  end

  // The copy of req_data is clocked only while req_valid is high. req_data changes only on edges that leave
  // req_valid high, so the copy still equals req_data of the cycle before, and req_ready stays off the gate.
  ste_clock_gate u_sent_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(req_valid),
    .scan_en(scan_en),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_word_q <= '0;
    end else begin
      sent_word_q <= req_data;
    end
  end

  assign sent_valid = sent_valid_q;
  assign sent_word = sent_word_q;

endmodule
