// Output record FIFO, eight entries in flops.
// An entry is reserved for every search request that passes the arbiter and for the status record, and
// the count of reserved and occupied entries never passes eight. A search tile that ends with an error
// gives its entry back. Each entry also keeps the frame's gated count beside its record, which only a
// status record reads; it has its own array so that the record entries keep their layout.
module ste_output_fifo #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             scan_en,
  // the top's reset port, read only by the assertions
  input  logic             reset_port_n,
  input  logic             reserve,
  input  logic             reserve_status,
  input  logic             release_entry,
  output logic             room,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic [10:0]      write_gated,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic [10:0]      read_gated,
  input  logic             read_pop
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0][10:0]      gated_q;
  logic [2:0]                  write_pointer_q;
  logic [2:0]                  read_pointer_q;
  logic [3:0]                  count_q;
  logic [3:0]                  reserved_q;
  logic [DEPTH-1:0]            entry_load;

  // entries, a record and its gated count behind one gate
  for (genvar w = 0; w < DEPTH; w++) begin : gen_entry
    logic entry_clk;

    assign entry_load[w] = write_valid & (write_pointer_q == 3'(w));

    ste_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(entry_load[w]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[w] <= '0;
        gated_q[w] <= '0;
      end else begin
        entry_q[w] <= write_data;
        gated_q[w] <= write_gated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (read_pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + {3'd0, write_valid} - {3'd0, read_pop};
    end
  end

  // reserved or occupied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + {3'd0, reserve} + {3'd0, reserve_status} - {3'd0, release_entry} - {3'd0, read_pop};
    end
  end

  assign room = ~reserved_q[3];

  assign read_valid = count_q != 4'd0;
  assign read_data = entry_q[read_pointer_q];
  assign read_gated = gated_q[read_pointer_q];

  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) write_valid |-> (count_q != 4'd8 || read_pop))
    else $error("output FIFO overflow");
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) (reserve || reserve_status) |-> room)
    else $error("output FIFO reserved beyond its size");
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) !(reserve && reserve_status))
    else $error("two reservations in one cycle");
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) read_pop |-> read_valid)
    else $error("output FIFO underflow");

endmodule
