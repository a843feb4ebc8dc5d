// Current and previous track stores, two points a word.
// The regularizer writes one half of a word of the current store with the bit mask, and the prefetch reads
// whole words of the previous store. The two swap at the end of every frame. In stress mode each store
// reads in every cycle in which it has no other access, and only the prefetch reads that are kept reach
// the read data registers. The macro wrappers take the reset that the memory self-test does not hold.
module ste_track_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        stress,
  input  logic        swap,
  input  logic        write_valid,
  input  logic [9:0]  write_point,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic        read_keep,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_clock_enable,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_invert,
  input  logic        bist_alternate,
  input  logic        expect_invert,
  input  logic        expect_alternate,
  output logic [1:0]  bist_mismatch
);

  logic        current_b_q;
  logic [63:0] word_data;
  logic [63:0] word_mask;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [63:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [63:0] b_read_data;

  // store roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_b_q <= 1'b0;
    end else if (swap) begin
      current_b_q <= ~current_b_q;
    end
  end

  // point p in word p >> 1, even points in the low half
  assign word_data = {write_data, write_data};
  assign word_mask = write_point[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // store A
  assign a_write = ~current_b_q & write_valid;
  assign a_read = current_b_q ? (read_valid | stress) : (stress & ~write_valid);
  assign a_enable = a_write | a_read;
  assign a_address = current_b_q ? read_word : write_point[9:1];

  // store B
  assign b_write = current_b_q & write_valid;
  assign b_read = current_b_q ? (stress & ~write_valid) : (read_valid | stress);
  assign b_enable = b_write | b_read;
  assign b_address = current_b_q ? write_point[9:1] : read_word;

  ste_sram_track u_store_a (
    .clk(clk),
    .rst_n(sram_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(a_enable),
    .write(a_write),
    .read(a_read),
    .keep(current_b_q & read_keep),
    .address(a_address),
    .write_data(word_data),
    .write_mask(word_mask),
    .read_data(a_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[0]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[0])
  );

  ste_sram_track u_store_b (
    .clk(clk),
    .rst_n(sram_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(b_enable),
    .write(b_write),
    .read(b_read),
    .keep(~current_b_q & read_keep),
    .address(b_address),
    .write_data(word_data),
    .write_mask(word_mask),
    .read_data(b_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access[1]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch[1])
  );

  // previous store
  assign read_data = current_b_q ? a_read_data : b_read_data;

endmodule
