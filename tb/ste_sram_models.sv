// Bench models of the SRAM macros, with the faults of ste_sram_fault_pkg

// BIST_EN selects every input of a port, the clock included
module ste_sram_select #(
  parameter int ADDRESS_W = 8,
  parameter int WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDRESS_W-1:0] addr,
  input  logic [WIDTH-1:0]     din,
  input  logic [WIDTH-1:0]     bm,
  input  logic                 bist_clk,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDRESS_W-1:0] bist_addr,
  input  logic [WIDTH-1:0]     bist_din,
  input  logic [WIDTH-1:0]     bist_bm,
  output logic                 port_clk,
  output logic                 port_men,
  output logic                 port_wen,
  output logic                 port_ren,
  output logic [ADDRESS_W-1:0] port_addr,
  output logic [WIDTH-1:0]     port_din,
  output logic [WIDTH-1:0]     port_bm
);

  assign port_clk = bist_en ? bist_clk : clk;
  assign port_men = bist_en ? bist_men : men;
  assign port_wen = bist_en ? bist_wen : wen;
  assign port_ren = bist_en ? bist_ren : ren;
  assign port_addr = bist_en ? bist_addr : addr;
  assign port_din = bist_en ? bist_din : din;
  assign port_bm = bist_en ? bist_bm : bm;

  // The datasheet allows no operation in the cycle before and the cycle after a
  // change of BIST_EN. A change at a clock edge is checked. One between edges
  // comes from an asynchronous reset, which may spoil the word under access.
  // The check starts once BIST_EN has been low at eight edges in a row, since
  // a start from a random state may change it at the first edges, before any
  // reset; a test starts at least ten edges after a reset.
  realtime last_edge = -1.0;
  bit last_operation = 1'b0;
  bit after_change = 1'b0;
  int idle_edges = 0;

  always @(posedge clk) begin
    if (after_change && port_men === 1'b1) begin
      $error("%m: an operation in the cycle after BIST_EN changed");
    end
    after_change = 1'b0;
    last_operation = port_men === 1'b1;
    last_edge = $realtime;
    if (idle_edges < 8) begin
      idle_edges = (bist_en === 1'b0) ? idle_edges + 1 : 0;
    end
  end

  always @(bist_en) begin
    if (idle_edges >= 8 && $realtime == last_edge) begin
      if (last_operation) begin
        $error("%m: an operation in the cycle before BIST_EN changed");
      end
      after_change = 1'b1;
    end
  end

endmodule

// Array of a macro with one or two ports. A write merges the data under the bit
// mask, a write with REN also returns the written word, and the read data holds
// until the next read. The two ports share the array without conflict handling.
// The faults are those of the site that the instance path names.
module ste_sram_array #(
  parameter int ADDRESS_W = 8,
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDRESS_W-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_din,
  input  logic [WIDTH-1:0]     a_bm,
  output logic [WIDTH-1:0]     a_dout,
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDRESS_W-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_din,
  input  logic [WIDTH-1:0]     b_bm,
  output logic [WIDTH-1:0]     b_dout
);

  import ste_sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDRESS_W;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] a_read_data;
  logic [WIDTH-1:0] b_read_data;

  int site = -1;
  fault_t fault = fault_at(-1);
  bit faulty = 1'b0;

  initial begin
    site = hook($sformatf("%m"));
  end

  // The bench arms between clock edges, so the cleared array is in place before
  // the next operation. The bench's reference starts from this array.
  always @(generation) begin
    fault = fault_at(site);
    faulty = fault.kind != NO_FAULT;
    if (faulty) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= WIDTH'(faulty_word(fault, word, '0, '0));
      end
    end
  end

  function automatic logic [WIDTH-1:0] stored(logic [ADDRESS_W-1:0] address,
                                             logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] word;
    word = (memory[address] & ~mask) | (data & mask);
    if (faulty) begin
      word = WIDTH'(faulty_word(fault, int'(address), 64'(memory[address]), 64'(word)));
    end
    return word;
  endfunction

  // second word that a faulty write changes, or -1
  function automatic int also_written(logic [ADDRESS_W-1:0] address, logic [WIDTH-1:0] word,
                                      output logic [WIDTH-1:0] other_word);
    int neighbour;
    other_word = word;
    neighbour = int'(address) + 1;
    if (!faulty) begin
      return -1;
    end else if (fault.kind == ALIAS && int'(address) == fault.address) begin
      return fault.other;
    end else if (fault.kind == ALIAS && int'(address) == fault.other) begin
      return fault.address;
    end else if (fault.kind == COUPLING && int'(address) == fault.address && neighbour < WORDS &&
               memory[address][fault.bit_index] != word[fault.bit_index]) begin
      other_word = memory[neighbour] ^ (WIDTH'(1) << fault.bit_index);
      return neighbour;
    end
    return -1;
  endfunction

  function automatic logic [WIDTH-1:0] read_out(logic [WIDTH-1:0] word, fault_kind_t stuck);
    logic [WIDTH-1:0] value;
    value = word;
    if (faulty && fault.kind == stuck) begin
      value[fault.bit_index] = fault.value;
    end
    return value;
  endfunction

  // port A
  always @(posedge a_clk) begin
    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] other_word;
    int other;
    if (a_men && a_wen) begin
      word = stored(a_addr, a_din, a_bm);
      memory[a_addr] <= word;
      other = also_written(a_addr, word, other_word);
      if (other >= 0) begin
        memory[other] <= other_word;
      end
      if (a_ren) begin
        a_read_data <= read_out(word, READ_A_STUCK);
      end
    end else if (a_men && a_ren) begin
      a_read_data <= read_out(memory[a_addr], READ_A_STUCK);
    end
  end

  // port B
  if (TWO_PORT) begin : g_port_b
    always @(posedge b_clk) begin
      logic [WIDTH-1:0] word;
      logic [WIDTH-1:0] other_word;
      int other;
      if (b_men && b_wen) begin
        word = stored(b_addr, b_din, b_bm);
        memory[b_addr] <= word;
        other = also_written(b_addr, word, other_word);
        if (other >= 0) begin
          memory[other] <= other_word;
        end
        if (b_ren) begin
          b_read_data <= read_out(word, READ_B_STUCK);
        end
      end else if (b_men && b_ren) begin
        b_read_data <= read_out(memory[b_addr], READ_B_STUCK);
      end
    end
  end

  assign a_dout = a_read_data;
  assign b_dout = b_read_data;

endmodule

// kernel strip
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [31:0]  A_DIN,
  input  logic [31:0]  A_BM,
  input  logic         A_DLY,
  output logic [31:0]  A_DOUT,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [31:0]  A_BIST_DIN,
  input  logic [31:0]  A_BIST_BM
);

  logic          a_clk;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [7:0]    a_addr;
  logic [31:0]   a_din;
  logic [31:0]   a_bm;

  ste_sram_select #(.ADDRESS_W(8), .WIDTH(32)) u_select_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN),
    .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM), .port_clk(a_clk), .port_men(a_men),
    .port_wen(a_wen), .port_ren(a_ren), .port_addr(a_addr), .port_din(a_din),
    .port_bm(a_bm)
  );

  ste_sram_array #(.ADDRESS_W(8), .WIDTH(32), .TWO_PORT(1'b0)) u_array (
    .a_clk(a_clk), .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr),
    .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0),
    .b_din('0), .b_bm('0), .b_dout()
  );

endmodule

// search tile
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [31:0]  A_DIN,
  input  logic [31:0]  A_BM,
  input  logic         A_DLY,
  output logic [31:0]  A_DOUT,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [31:0]  A_BIST_DIN,
  input  logic [31:0]  A_BIST_BM,
  input  logic         B_CLK,
  input  logic         B_MEN,
  input  logic         B_WEN,
  input  logic         B_REN,
  input  logic [7:0]   B_ADDR,
  input  logic [31:0]  B_DIN,
  input  logic [31:0]  B_BM,
  input  logic         B_DLY,
  output logic [31:0]  B_DOUT,
  input  logic         B_BIST_CLK,
  input  logic         B_BIST_EN,
  input  logic         B_BIST_MEN,
  input  logic         B_BIST_WEN,
  input  logic         B_BIST_REN,
  input  logic [7:0]   B_BIST_ADDR,
  input  logic [31:0]  B_BIST_DIN,
  input  logic [31:0]  B_BIST_BM
);

  logic          a_clk;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [7:0]    a_addr;
  logic [31:0]   a_din;
  logic [31:0]   a_bm;

  logic          b_clk;
  logic          b_men;
  logic          b_wen;
  logic          b_ren;
  logic [7:0]    b_addr;
  logic [31:0]   b_din;
  logic [31:0]   b_bm;

  ste_sram_select #(.ADDRESS_W(8), .WIDTH(32)) u_select_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN),
    .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM), .port_clk(a_clk), .port_men(a_men),
    .port_wen(a_wen), .port_ren(a_ren), .port_addr(a_addr), .port_din(a_din),
    .port_bm(a_bm)
  );

  ste_sram_select #(.ADDRESS_W(8), .WIDTH(32)) u_select_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .addr(B_ADDR), .din(B_DIN),
    .bm(B_BM), .bist_clk(B_BIST_CLK), .bist_en(B_BIST_EN), .bist_men(B_BIST_MEN),
    .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN), .bist_addr(B_BIST_ADDR),
    .bist_din(B_BIST_DIN), .bist_bm(B_BIST_BM), .port_clk(b_clk), .port_men(b_men),
    .port_wen(b_wen), .port_ren(b_ren), .port_addr(b_addr), .port_din(b_din),
    .port_bm(b_bm)
  );

  ste_sram_array #(.ADDRESS_W(8), .WIDTH(32), .TWO_PORT(1'b1)) u_array (
    .a_clk(a_clk), .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr),
    .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_clk(b_clk), .b_men(b_men), .b_wen(b_wen), .b_ren(b_ren), .b_addr(b_addr),
    .b_din(b_din), .b_bm(b_bm), .b_dout(B_DOUT)
  );

endmodule

// running sums
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [47:0]  A_DIN,
  input  logic [47:0]  A_BM,
  input  logic         A_DLY,
  output logic [47:0]  A_DOUT,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [47:0]  A_BIST_DIN,
  input  logic [47:0]  A_BIST_BM
);

  logic          a_clk;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [7:0]    a_addr;
  logic [47:0]   a_din;
  logic [47:0]   a_bm;

  ste_sram_select #(.ADDRESS_W(8), .WIDTH(48)) u_select_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN),
    .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM), .port_clk(a_clk), .port_men(a_men),
    .port_wen(a_wen), .port_ren(a_ren), .port_addr(a_addr), .port_din(a_din),
    .port_bm(a_bm)
  );

  ste_sram_array #(.ADDRESS_W(8), .WIDTH(48), .TWO_PORT(1'b0)) u_array (
    .a_clk(a_clk), .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr),
    .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0),
    .b_din('0), .b_bm('0), .b_dout()
  );

endmodule

// correlation map
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [15:0]  A_DIN,
  input  logic [15:0]  A_BM,
  input  logic         A_DLY,
  output logic [15:0]  A_DOUT,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [15:0]  A_BIST_DIN,
  input  logic [15:0]  A_BIST_BM
);

  logic          a_clk;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [7:0]    a_addr;
  logic [15:0]   a_din;
  logic [15:0]   a_bm;

  ste_sram_select #(.ADDRESS_W(8), .WIDTH(16)) u_select_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN),
    .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM), .port_clk(a_clk), .port_men(a_men),
    .port_wen(a_wen), .port_ren(a_ren), .port_addr(a_addr), .port_din(a_din),
    .port_bm(a_bm)
  );

  ste_sram_array #(.ADDRESS_W(8), .WIDTH(16), .TWO_PORT(1'b0)) u_array (
    .a_clk(a_clk), .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr),
    .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0),
    .b_din('0), .b_bm('0), .b_dout()
  );

endmodule

// track stores
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [8:0]   A_ADDR,
  input  logic [63:0]  A_DIN,
  input  logic [63:0]  A_BM,
  input  logic         A_DLY,
  output logic [63:0]  A_DOUT,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [8:0]   A_BIST_ADDR,
  input  logic [63:0]  A_BIST_DIN,
  input  logic [63:0]  A_BIST_BM
);

  logic          a_clk;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [8:0]    a_addr;
  logic [63:0]   a_din;
  logic [63:0]   a_bm;

  ste_sram_select #(.ADDRESS_W(9), .WIDTH(64)) u_select_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN),
    .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM), .port_clk(a_clk), .port_men(a_men),
    .port_wen(a_wen), .port_ren(a_ren), .port_addr(a_addr), .port_din(a_din),
    .port_bm(a_bm)
  );

  ste_sram_array #(.ADDRESS_W(9), .WIDTH(64), .TWO_PORT(1'b0)) u_array (
    .a_clk(a_clk), .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr),
    .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_clk(1'b0), .b_men(1'b0), .b_wen(1'b0), .b_ren(1'b0), .b_addr('0),
    .b_din('0), .b_bm('0), .b_dout()
  );

endmodule
