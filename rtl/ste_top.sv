// Erdre-STE top level: input parser, request arbiter, regularizer, track stores, output stream and the
// four correlation partitions, with the I/Q bus passing through on its own clock
module ste_top (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         iq_clk,
  input  logic         iq_rst_n,
  input  logic [127:0] iq_in_data,
  output logic [127:0] iq_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic core_rst_n;
  logic core_held_rst_n;

  // memory self-test
  logic       mbist_start_sync;
  logic       mbist_start_level;
  logic       mbist_starting;
  logic       mbist_hold;
  logic       top_done;
  logic       top_fail;
  logic [3:0] partition_done;
  logic [3:0] partition_fail;
  logic [3:0] partition_done_q;
  logic [3:0] partition_fail_q;
  logic       all_done;
  logic       mbist_done_q;
  logic       mbist_fail_q;
  logic       bist_enable;
  logic       bist_clock_enable;
  logic [1:0] bist_access;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_invert;
  logic       bist_alternate;
  logic       expect_invert;
  logic       expect_alternate;
  logic [1:0] bist_mismatch;

  // partition ports
  logic [3:0]       treq_valid;
  logic [3:0]       treq_ready;
  logic [3:0][29:0] treq_data;
  logic [3:0]       tile_valid;
  logic [3:0]       tile_ready;
  logic [3:0][63:0] tile_data;
  logic [3:0]       tile_last;
  logic [3:0]       tile_config;
  logic [3:0]       tile_error;
  logic [3:0]       disp_valid;
  logic [3:0]       disp_ready;
  logic [3:0][41:0] disp_data;
  logic [3:0]       center_valid;
  logic [3:0]       center_ready;
  logic [3:0][21:0] center_data;
  logic [3:0]       frame_start;
  logic [3:0]       frame_done;
  logic [15:0]      partition_scan_out;

  // settings
  logic [5:0]  columns;
  logic [5:0]  rows;
  logic [11:0] origin_z;
  logic [9:0]  origin_x;
  logic [7:0]  spacing_z;
  logic [7:0]  spacing_x;
  logic [9:0]  quality_minimum;
  logic [2:0]  session;
  logic        stress;
  logic        previous_valid;

  // control between the blocks
  logic        sent_valid;
  logic [31:0] sent_word;
  logic        write_valid;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        beats_start;
  logic        beats_done;
  logic        frame_begin;
  logic        regularizer_idle;
  logic        status_request;
  logic        status_done;
  logic [15:0] frame_number;
  logic        room;
  logic        reserve;
  logic        release_entry;
  logic [15:0] dropped;
  logic        swap;

  // track store and output path
  logic        store_write;
  logic [9:0]  store_write_point;
  logic [31:0] store_write_data;
  logic        store_read;
  logic        store_read_keep;
  logic [8:0]  store_read_word;
  logic [63:0] store_read_data;
  logic        record_valid;
  logic [43:0] record_data;
  logic [10:0] record_gated;
  logic        fifo_valid;
  logic [43:0] fifo_data;
  logic [10:0] fifo_gated;
  logic        fifo_pop;
  logic        output_ready;
  logic [59:0] output_word;
  logic [59:0] stream_word;

  // the functional logic stays in reset from a self-test start until rst_n
  ste_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(mbist_hold),
    .rst_sync_n(core_rst_n),
    .rst_held_n(core_held_rst_n)
  );

  // Self-test start. The synchronizer and the edge detector reset to 1, so that a start that is high when
  // the reset ends is not taken as an edge.
  ste_signal_sync #(
    .RESET_VALUE(1'b1)
  ) u_mbist_start_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .signal_in(mbist_start),
    .signal_sync(mbist_start_sync)
  );

  ste_mbist #(
    .MEMORIES(2),
    .ADDRESS_W(9),
    .PASSES(2)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .start_level(mbist_start_sync),
    .start(mbist_starting),
    .start_previous(mbist_start_level),
    .hold(mbist_hold),
    .done(top_done),
    .fail(top_fail),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .bist_swap(),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch)
  );

  // partitions' results, then the level's
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_done_q <= '0;
      partition_fail_q <= '0;
    end else if (mbist_starting) begin
      partition_done_q <= '0;
      partition_fail_q <= '0;
    end else begin
      partition_done_q <= partition_done;
      partition_fail_q <= partition_fail;
    end
  end

  assign all_done = top_done & (&partition_done_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 1'b0;
    end else if (mbist_starting) begin
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 1'b0;
    end else begin
      mbist_done_q <= all_done;
      mbist_fail_q <= all_done & (top_fail | (|partition_fail_q));
    end
  end

  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;

  ste_packet_parser u_parser (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .sent_valid(sent_valid),
    .sent_word(sent_word),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .beats_start(beats_start),
    .beats_done(beats_done),
    .columns(columns),
    .rows(rows),
    .session(session),
    .stress(stress),
    .frame_number(frame_number[1:0]),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_config(tile_config),
    .tile_error(tile_error),
    .release_entry(release_entry),
    .dropped(dropped)
  );

  ste_request_arbiter u_request_arbiter (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .treq_valid(treq_valid),
    .treq_ready(treq_ready),
    .treq_data(treq_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .room(room),
    .reserve(reserve),
    .sent_valid(sent_valid),
    .sent_word(sent_word)
  );

  ste_config u_config (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .columns(columns),
    .rows(rows),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .quality_minimum(quality_minimum),
    .session(session),
    .stress(stress),
    .previous_valid(previous_valid),
    .beats_start(beats_start),
    .beats_done(beats_done),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .frame_begin(frame_begin),
    .regularizer_idle(regularizer_idle),
    .status_request(status_request),
    .status_done(status_done),
    .frame_number(frame_number),
    .swap(swap)
  );

  ste_regularizer u_regularizer (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .reset_port_n(rst_n),
    .columns(columns),
    .rows(rows),
    .quality_minimum(quality_minimum),
    .previous_valid(previous_valid),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .center_valid(center_valid),
    .center_ready(center_ready),
    .center_data(center_data),
    .frame_begin(frame_begin),
    .idle(regularizer_idle),
    .status_request(status_request),
    .status_frame(frame_number),
    .status_dropped(dropped),
    .status_done(status_done),
    .room(room),
    .reserve(reserve),
    .store_write(store_write),
    .store_write_point(store_write_point),
    .store_write_data(store_write_data),
    .store_read(store_read),
    .store_read_keep(store_read_keep),
    .store_read_word(store_read_word),
    .store_read_data(store_read_data),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_gated(record_gated)
  );

  ste_track_store u_track_store (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .sram_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stress(stress),
    .swap(swap),
    .write_valid(store_write),
    .write_point(store_write_point),
    .write_data(store_write_data),
    .read_valid(store_read),
    .read_keep(store_read_keep),
    .read_word(store_read_word),
    .read_data(store_read_data),
    .bist_enable(bist_enable),
    .bist_clock_enable(bist_clock_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_invert(bist_invert),
    .bist_alternate(bist_alternate),
    .expect_invert(expect_invert),
    .expect_alternate(expect_alternate),
    .bist_mismatch(bist_mismatch)
  );

  ste_output_fifo #(
    .WIDTH(44)
  ) u_output_fifo (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .reset_port_n(rst_n),
    .reserve(reserve),
    .reserve_status(status_done),
    .release_entry(release_entry),
    .room(room),
    .write_valid(record_valid),
    .write_data(record_data),
    .write_gated(record_gated),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_gated(fifo_gated),
    .read_pop(fifo_pop)
  );

  // output register: the gated count (tdata[58:48]) in bits 59:49, the record kind in bit 48 (tdata[62] and
  // tlast), tdata[47:0] below it
  assign fifo_pop = fifo_valid & output_ready;
  assign output_word = fifo_data[43] ? {fifo_gated, 1'b1, fifo_data[42:27], fifo_data[26:11], 5'd0, fifo_data[10:0]}
                                     : {11'd0, 1'b0, 6'd0, fifo_data[41:0]};

  ste_skid_buffer #(
    .WIDTH(60)
  ) u_output (
    .clk(core_clk),
    .rst_n(core_held_rst_n),
    .gate_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(fifo_valid),
    .in_ready(output_ready),
    .in_data(output_word),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data(stream_word)
  );

  // tdata[63] and tdata[61:59] are 0 in both records
  assign m_axis_tdata = {1'b0, stream_word[48], 3'd0, stream_word[59:49], stream_word[47:0]};
  assign m_axis_tlast = stream_word[48];

  // partitions
  ste_partition u_partition_0 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .treq_valid(treq_valid[0]),
    .treq_ready(treq_ready[0]),
    .treq_data(treq_data[0]),
    .tile_valid(tile_valid[0]),
    .tile_ready(tile_ready[0]),
    .tile_data(tile_data[0]),
    .tile_last(tile_last[0]),
    .tile_config(tile_config[0]),
    .tile_error(tile_error[0]),
    .disp_valid(disp_valid[0]),
    .disp_ready(disp_ready[0]),
    .disp_data(disp_data[0]),
    .center_valid(center_valid[0]),
    .center_ready(center_ready[0]),
    .center_data(center_data[0]),
    .frame_start(frame_start[0]),
    .frame_done(frame_done[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(partition_scan_out[3:0]),
    .mbist_start(mbist_start_level),
    .mbist_done(partition_done[0]),
    .mbist_fail(partition_fail[0])
  );

  ste_partition u_partition_1 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .treq_valid(treq_valid[1]),
    .treq_ready(treq_ready[1]),
    .treq_data(treq_data[1]),
    .tile_valid(tile_valid[1]),
    .tile_ready(tile_ready[1]),
    .tile_data(tile_data[1]),
    .tile_last(tile_last[1]),
    .tile_config(tile_config[1]),
    .tile_error(tile_error[1]),
    .disp_valid(disp_valid[1]),
    .disp_ready(disp_ready[1]),
    .disp_data(disp_data[1]),
    .center_valid(center_valid[1]),
    .center_ready(center_ready[1]),
    .center_data(center_data[1]),
    .frame_start(frame_start[1]),
    .frame_done(frame_done[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(partition_scan_out[7:4]),
    .mbist_start(mbist_start_level),
    .mbist_done(partition_done[1]),
    .mbist_fail(partition_fail[1])
  );

  ste_partition u_partition_2 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .treq_valid(treq_valid[2]),
    .treq_ready(treq_ready[2]),
    .treq_data(treq_data[2]),
    .tile_valid(tile_valid[2]),
    .tile_ready(tile_ready[2]),
    .tile_data(tile_data[2]),
    .tile_last(tile_last[2]),
    .tile_config(tile_config[2]),
    .tile_error(tile_error[2]),
    .disp_valid(disp_valid[2]),
    .disp_ready(disp_ready[2]),
    .disp_data(disp_data[2]),
    .center_valid(center_valid[2]),
    .center_ready(center_ready[2]),
    .center_data(center_data[2]),
    .frame_start(frame_start[2]),
    .frame_done(frame_done[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(partition_scan_out[11:8]),
    .mbist_start(mbist_start_level),
    .mbist_done(partition_done[2]),
    .mbist_fail(partition_fail[2])
  );

  ste_partition u_partition_3 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .treq_valid(treq_valid[3]),
    .treq_ready(treq_ready[3]),
    .treq_data(treq_data[3]),
    .tile_valid(tile_valid[3]),
    .tile_ready(tile_ready[3]),
    .tile_data(tile_data[3]),
    .tile_last(tile_last[3]),
    .tile_config(tile_config[3]),
    .tile_error(tile_error[3]),
    .disp_valid(disp_valid[3]),
    .disp_ready(disp_ready[3]),
    .disp_data(disp_data[3]),
    .center_valid(center_valid[3]),
    .center_ready(center_ready[3]),
    .center_data(center_data[3]),
    .frame_start(frame_start[3]),
    .frame_done(frame_done[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(partition_scan_out[15:12]),
    .mbist_start(mbist_start_level),
    .mbist_done(partition_done[3]),
    .mbist_fail(partition_fail[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out = {4'd0, partition_scan_out};

  ste_iq_passthrough u_iq_passthrough (
    .iq_clk(iq_clk),
    .iq_rst_n(iq_rst_n),
    .test_mode(test_mode),
    .iq_in_data(iq_in_data),
    .iq_out_data(iq_out_data)
  );

  // Regularization loop: the center of the next point of the slot reaches the partition's pins within
  // 10 edges of the edge on which disp_valid rose with the result. The window is spelt out with $past,
  // and the property is applied to each partition by name, because not every simulator in use takes a
  // cycle-delay range or $past inside a generate loop.
  logic [3:0]      loop_start;
  logic [3:0]      disp_held;
  logic [3:0][9:0] loop_point;

  for (genvar k = 0; k < 4; k++) begin : gen_loop
    logic next_row;
    logic next_column;

    assign next_row = {1'b0, disp_data[k][36:32]} + 6'd1 < rows;
    assign next_column = {1'b0, disp_data[k][41:37]} + 6'd8 < columns;
    assign loop_start[k] = disp_valid[k] & (next_row | next_column);
    assign disp_held[k] = disp_valid[k] & ~disp_ready[k];
    assign loop_point[k] = next_row ? {disp_data[k][41:37], disp_data[k][36:32] + 5'd1} : {disp_data[k][41:37] + 5'd8, 5'd0};
  end

  property loop_closes(logic start, logic held, logic [9:0] point, logic valid, logic [9:0] center);
    @(posedge core_clk) disable iff (!rst_n || !core_held_rst_n)
      $past(start, 10) && !$past(held, 11) && $past(core_held_rst_n, 1) && $past(core_held_rst_n, 2)
      && $past(core_held_rst_n, 3) && $past(core_held_rst_n, 4) && $past(core_held_rst_n, 5)
      && $past(core_held_rst_n, 6) && $past(core_held_rst_n, 7) && $past(core_held_rst_n, 8)
      && $past(core_held_rst_n, 9) && $past(core_held_rst_n, 10)
      |-> (valid && center == $past(point, 10))
       || ($past(valid, 1) && $past(center, 1) == $past(point, 10))
       || ($past(valid, 2) && $past(center, 2) == $past(point, 10))
       || ($past(valid, 3) && $past(center, 3) == $past(point, 10))
       || ($past(valid, 4) && $past(center, 4) == $past(point, 10))
       || ($past(valid, 5) && $past(center, 5) == $past(point, 10))
       || ($past(valid, 6) && $past(center, 6) == $past(point, 10))
       || ($past(valid, 7) && $past(center, 7) == $past(point, 10))
       || ($past(valid, 8) && $past(center, 8) == $past(point, 10))
       || ($past(valid, 9) && $past(center, 9) == $past(point, 10));
  endproperty

  assert property (loop_closes(loop_start[0], disp_held[0], loop_point[0], center_valid[0], center_data[0][21:12]))
    else $error("center late at partition 0");
  assert property (loop_closes(loop_start[1], disp_held[1], loop_point[1], center_valid[1], center_data[1][21:12]))
    else $error("center late at partition 1");
  assert property (loop_closes(loop_start[2], disp_held[2], loop_point[2], center_valid[2], center_data[2][21:12]))
    else $error("center late at partition 2");
  assert property (loop_closes(loop_start[3], disp_held[3], loop_point[3], center_valid[3], center_data[3][21:12]))
    else $error("center late at partition 3");

endmodule
