// Bench modules bound into the SRAM models and the self-test controllers

// Watches one macro's BIST pins against the March C- reference. Samples are taken at the
// BIST clock's rising edge, as the macro takes them; sample 0 is the first with BIST_EN high
// (edge 2 of the level's test) and operation k is due at sample k + 1.
module ste_tb_macro_monitor #(
  parameter int KIND = 0,
  parameter int ADDRESS_W = 8,
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input logic                 clk,
  input logic                 a_men,
  input logic                 a_bist_en,
  input logic                 a_bist_men,
  input logic                 a_bist_wen,
  input logic                 a_bist_ren,
  input logic [ADDRESS_W-1:0] a_bist_addr,
  input logic [WIDTH-1:0]     a_bist_din,
  input logic [WIDTH-1:0]     a_bist_bm,
  input logic                 b_men,
  input logic                 b_bist_en,
  input logic                 b_bist_men,
  input logic                 b_bist_wen,
  input logic                 b_bist_ren,
  input logic [ADDRESS_W-1:0] b_bist_addr,
  input logic [WIDTH-1:0]     b_bist_din,
  input logic [WIDTH-1:0]     b_bist_bm
);

  import ste_mbist_tb_pkg::*;

  localparam memory_kind_t MEMORY = memory_kind_t'(KIND);

  int site = -1;
  bit was_high = 1'b0;
  bit enabled_before = 1'b0;
  int samples = 0;

  initial begin
    site = register_site(MEMORY, $sformatf("%m"));
  end

  function automatic void wrong(string text);
    operation_errors[site]++;
    if (operation_errors[site] <= 3) begin
      complain($sformatf("%s (site %0d, %s): %s", site_path[site], site, kind_name(MEMORY), text));
    end
  endfunction

  function automatic void check_port(string port, march_op_t op, logic men, logic wen, logic ren,
                                     logic [ADDRESS_W-1:0] address, logic [WIDTH-1:0] din,
                                     logic [WIDTH-1:0] bm, int sample);
    string text;
    string operation;
    operation = op.write ? "write" : "read";
    text = $sformatf("sample %0d, pass %0d M%0d %s of word %0d on port %s", sample, op.pass,
                     op.element, operation, op.address, port);
    if (men !== 1'b1 || int'(address) != op.address) begin
      wrong($sformatf("%s: BIST_MEN %b address %0d", text, men, address));
    end else if (op.write && (wen !== 1'b1 || din !== WIDTH'(op.data) || bm !== '1)) begin
      wrong($sformatf("%s: BIST_WEN %b data %h mask %h, data %h due", text, wen, din, bm,
                      WIDTH'(op.data)));
    end else if (!op.write && (wen !== 1'b0 || ren !== 1'b1)) begin
      wrong($sformatf("%s: BIST_WEN %b BIST_REN %b", text, wen, ren));
    end
  endfunction

  always @(posedge clk) begin
    march_op_t op;
    if (site >= 0 && watching && (a_bist_en || b_bist_en)) begin
      if (TWO_PORT && a_bist_en !== b_bist_en) begin
        wrong($sformatf("BIST_EN of port A %b, of port B %b", a_bist_en, b_bist_en));
      end
      if (!was_high) begin
        rises[site]++;
        rise_time[site] = $realtime;
        samples = 0;
        if (enabled_before) begin
          wrong("functional access in the cycle before BIST_EN rises");
        end
      end
      if (a_men || b_men) begin
        wrong($sformatf("functional access at sample %0d", samples));
      end

      if (samples >= 1 && samples <= operations_of(MEMORY)) begin
        op = march_op(MEMORY, samples - 1);
        if (op.port_b) begin
          check_port("B", op, b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm,
                     samples);
          if (a_bist_men) begin
            wrong($sformatf("port A enabled with port B at sample %0d", samples));
          end
        end else begin
          check_port("A", op, a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm,
                     samples);
          if (TWO_PORT && b_bist_men) begin
            wrong($sformatf("port B enabled with port A at sample %0d", samples));
          end
        end
      end else if (a_bist_men || (TWO_PORT && b_bist_men)) begin
        wrong($sformatf("BIST_MEN high at sample %0d, outside the operations", samples));
      end
      samples++;
      high_samples[site] = samples;
      was_high = 1'b1;
    end else begin
      if (site >= 0 && watching && was_high && (a_men || b_men)) begin
        wrong("functional access in the cycle after BIST_EN falls");
      end
      was_high = 1'b0;
    end
    enabled_before = a_men || b_men;
  end

endmodule

// macros by kind

bind RM_IHPSG13_1P_256x32_c2_bm_bist ste_tb_macro_monitor #(
  .KIND(0), .ADDRESS_W(8), .WIDTH(32), .TWO_PORT(1'b0)
) u_bench_monitor (
  .clk(A_BIST_CLK), .a_men(A_MEN), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
  .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
  .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .b_men(1'b0), .b_bist_en(1'b0),
  .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(8'd0),
  .b_bist_din(32'd0), .b_bist_bm(32'd0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist ste_tb_macro_monitor #(
  .KIND(1), .ADDRESS_W(8), .WIDTH(32), .TWO_PORT(1'b1)
) u_bench_monitor (
  .clk(A_BIST_CLK), .a_men(A_MEN), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
  .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
  .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .b_men(B_MEN), .b_bist_en(B_BIST_EN),
  .b_bist_men(B_BIST_MEN), .b_bist_wen(B_BIST_WEN), .b_bist_ren(B_BIST_REN),
  .b_bist_addr(B_BIST_ADDR), .b_bist_din(B_BIST_DIN), .b_bist_bm(B_BIST_BM)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist ste_tb_macro_monitor #(
  .KIND(2), .ADDRESS_W(8), .WIDTH(48), .TWO_PORT(1'b0)
) u_bench_monitor (
  .clk(A_BIST_CLK), .a_men(A_MEN), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
  .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
  .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .b_men(1'b0), .b_bist_en(1'b0),
  .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(8'd0),
  .b_bist_din(48'd0), .b_bist_bm(48'd0)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist ste_tb_macro_monitor #(
  .KIND(3), .ADDRESS_W(8), .WIDTH(16), .TWO_PORT(1'b0)
) u_bench_monitor (
  .clk(A_BIST_CLK), .a_men(A_MEN), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
  .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
  .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .b_men(1'b0), .b_bist_en(1'b0),
  .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(8'd0),
  .b_bist_din(16'd0), .b_bist_bm(16'd0)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist ste_tb_macro_monitor #(
  .KIND(4), .ADDRESS_W(9), .WIDTH(64), .TWO_PORT(1'b0)
) u_bench_monitor (
  .clk(A_BIST_CLK), .a_men(A_MEN), .a_bist_en(A_BIST_EN), .a_bist_men(A_BIST_MEN),
  .a_bist_wen(A_BIST_WEN), .a_bist_ren(A_BIST_REN), .a_bist_addr(A_BIST_ADDR),
  .a_bist_din(A_BIST_DIN), .a_bist_bm(A_BIST_BM), .b_men(1'b0), .b_bist_en(1'b0),
  .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(9'd0),
  .b_bist_din(64'd0), .b_bist_bm(64'd0)
);

// Copies a controller's result registers into the package. The registers exist by name in
// the RTL alone, so in a netlist the bind finds no controller and no reader reports in.
module ste_tb_mbist_reader #(
  parameter int MEMORIES = 4,
  parameter int ADDRESS_W = 8,
  parameter int PASS_W = 2
) (
  input logic                                clk,
  input logic [MEMORIES-1:0]                 fail,
  input logic [MEMORIES-1:0][ADDRESS_W-1:0] address,
  input logic [MEMORIES-1:0][PASS_W-1:0]    pass,
  input logic [MEMORIES-1:0][2:0]           element
);

  import ste_mbist_tb_pkg::*;

  int slot = -1;

  initial begin
    slot = register_reader($sformatf("%m"), MEMORIES);
  end

  always @(posedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      result_fail[sites_of(slot) + memory] = fail[memory];
      result_address[sites_of(slot) + memory] = int'(address[memory]);
      result_pass[sites_of(slot) + memory] = int'(pass[memory]);
      result_element[sites_of(slot) + memory] = int'(element[memory]);
    end
  end

endmodule

bind ste_mbist ste_tb_mbist_reader #(
  .MEMORIES(MEMORIES), .ADDRESS_W(ADDRESS_W), .PASS_W(PASS_W)
) u_bench_reader (
  .clk(clk), .fail(fail_q), .address(fail_address_q), .pass(fail_pass_q),
  .element(fail_element_q)
);
