// Input stream parser.
// Beats come through a two-entry skid buffer. Configuration packets become register writes. A tile header
// is forwarded only if it equals, on all 32 bits, one of the two outstanding requests of the partition it
// names; other packets, stray beats and writes to unknown addresses are dropped and counted. Wrong tile
// lengths reach the partition as a beat with tile_last and tile_error. Each tile port is one output register
// that is loaded only when empty, which matches the partition's rate of one beat every other cycle and leaves
// tile_ready on the valid flop.
// A search tile that ends with tile_error gives back the output FIFO entry reserved for its result.
module ste_packet_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             scan_en,
  // input stream
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tuser,
  // requests that transferred on req_*
  input  logic             sent_valid,
  input  logic [31:0]      sent_word,
  // register writes
  output logic             write_valid,
  output logic [15:0]      write_address,
  output logic [31:0]      write_data,
  // configuration beats at frame start
  input  logic             beats_start,
  output logic             beats_done,
  input  logic [5:0]       columns,
  input  logic [5:0]       rows,
  input  logic [2:0]       session,
  input  logic             stress,
  input  logic [1:0]       frame_number,
  input  logic [11:0]      origin_z,
  input  logic [9:0]       origin_x,
  input  logic [7:0]       spacing_z,
  input  logic [7:0]       spacing_x,
  // partition tile ports
  output logic [3:0]       tile_valid,
  input  logic [3:0]       tile_ready,
  output logic [3:0][63:0] tile_data,
  output logic [3:0]       tile_last,
  output logic [3:0]       tile_config,
  output logic [3:0]       tile_error,
  // bad search tile
  output logic             release_entry,
  // drop count
  output logic [15:0]      dropped
);

  typedef enum logic [1:0] {
    DROP,
    CONFIG,
    FORWARD
  } mode_t;

  typedef enum logic [1:0] {
    BEATS_IDLE,
    BEATS_FIRST,
    BEATS_SECOND,
    BEATS_DRAIN
  } beats_t;

  logic        beat_valid;
  logic        beat_pop;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_first;
  logic        beat_config;

  // packet state
  logic        open_q;
  mode_t       mode_q;
  logic [1:0]  target_q;
  logic        search_q;
  logic [6:0]  index_q;
  logic        open_d;
  mode_t       mode_d;
  logic [1:0]  target_d;
  logic        search_d;
  logic [6:0]  index_d;
  logic        expected_last;
  logic        count_drop;
  logic        register_write;

  // outstanding requests, two a partition
  logic [3:0][1:0]       entry_valid_q;
  logic [3:0][1:0][29:0] entry_word_q;
  logic [3:0][1:0]       entry_load;
  logic [1:0]            header_partition;
  logic [1:0]            entry_hit;
  logic                  hit;
  logic                  claim;

  // tile ports
  logic [3:0]       tile_valid_q;
  logic [3:0][63:0] tile_data_q;
  logic [3:0]       tile_last_q;
  logic [3:0]       tile_config_q;
  logic [3:0]       tile_error_q;
  logic             stream_push;
  logic [1:0]       stream_port;
  logic             stream_last;
  logic             stream_error;
  logic [3:0]       push;

  // configuration beats
  beats_t      beats_q;
  logic        beats_push;
  logic [63:0] beat_first_word;
  logic [63:0] beat_second_word;
  logic        beats_done_q;
  logic        ports_free;

  logic        write_valid_q;
  logic [15:0] write_address_q;
  logic [31:0] write_data_q;
  logic        write_clk;
  logic [15:0] dropped_q;
  logic        dropped_load;
  logic        dropped_clk;
  logic        unknown_write;
  logic        count_step;
  logic        count_pending_q;

  ste_skid_buffer #(
    .WIDTH(67)
  ) u_input_skid (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .in_data({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_pop),
    .out_data({beat_first, beat_config, beat_last, beat_data})
  );

  // header match
  assign header_partition = beat_data[31:30];
  assign entry_hit[0] = entry_valid_q[header_partition][0] & (entry_word_q[header_partition][0] == beat_data[29:0]);
  assign entry_hit[1] = entry_valid_q[header_partition][1] & (entry_word_q[header_partition][1] == beat_data[29:0]);
  assign hit = |entry_hit;

  // data beats 1 to 8 of a kernel, 1 to 64 of a search tile
  assign expected_last = index_q == (search_q ? 7'd64 : 7'd8);
  assign ports_free = ~|tile_valid_q;

  // packet rules
  always_comb begin
    beat_pop = 1'b0;
    open_d = open_q;
    mode_d = mode_q;
    target_d = target_q;
    search_d = search_q;
    index_d = index_q;
    stream_push = 1'b0;
    stream_port = target_q;
    stream_last = beat_last;
    stream_error = 1'b0;
    count_drop = 1'b0;
    register_write = 1'b0;
    claim = 1'b0;
    if (beat_valid && beats_q == BEATS_IDLE) begin
      if (beat_first && open_q && mode_q == FORWARD) begin
        // a new packet cuts the tile short: close it with an error beat, then take the new packet
        if (!tile_valid_q[target_q]) begin
          stream_push = 1'b1;
          stream_last = 1'b1;
          stream_error = 1'b1;
          open_d = 1'b0;
          count_drop = 1'b1;
        end
      end else if (beat_first) begin
        if (beat_config) begin
          beat_pop = 1'b1;
          register_write = 1'b1;
          mode_d = CONFIG;
          open_d = ~beat_last;
        end else if (hit) begin
          if (!tile_valid_q[header_partition]) begin
            beat_pop = 1'b1;
            claim = 1'b1;
            stream_push = 1'b1;
            stream_port = header_partition;
            stream_error = beat_last;
            count_drop = beat_last;
            mode_d = FORWARD;
            target_d = header_partition;
            search_d = beat_data[29];
            index_d = 7'd1;
            open_d = ~beat_last;
          end
        end else begin
          beat_pop = 1'b1;
          count_drop = 1'b1;
          mode_d = DROP;
          open_d = ~beat_last;
        end
      end else if (!open_q) begin
        // stray beat
        beat_pop = 1'b1;
        count_drop = 1'b1;
        mode_d = DROP;
        open_d = ~beat_last;
      end else begin
        case (mode_q)
          CONFIG: begin
            beat_pop = 1'b1;
            register_write = 1'b1;
            open_d = ~beat_last;
          end
          FORWARD: begin
            if (!tile_valid_q[target_q]) begin
              beat_pop = 1'b1;
              stream_push = 1'b1;
              stream_last = beat_last | expected_last;
              stream_error = beat_last ^ expected_last;
              index_d = index_q + 7'd1;
              if (beat_last) begin
                open_d = 1'b0;
                count_drop = ~expected_last;
              end else if (expected_last) begin
                // no tlast on the last beat: the rest of the packet is dropped
                mode_d = DROP;
                count_drop = 1'b1;
              end
            end
          end
          default: begin
            beat_pop = 1'b1;
            open_d = ~beat_last;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      mode_q <= DROP;
      target_q <= '0;
      search_q <= 1'b0;
      index_q <= '0;
    end else begin
      open_q <= open_d;
      mode_q <= mode_d;
      target_q <= target_d;
      search_q <= search_d;
      index_q <= index_d;
    end
  end

  // outstanding-request table: a transferred request takes the first free entry of its partition
  always_comb begin
    entry_load = '0;
    if (sent_valid) begin
      if (!entry_valid_q[sent_word[31:30]][0]) begin
        entry_load[sent_word[31:30]][0] = 1'b1;
      end else if (!entry_valid_q[sent_word[31:30]][1]) begin
        entry_load[sent_word[31:30]][1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      if (claim) begin
        if (entry_hit[0]) begin
          entry_valid_q[header_partition][0] <= 1'b0;
        end else begin
          entry_valid_q[header_partition][1] <= 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 2; e++) begin
          if (entry_load[p][e]) begin
            entry_valid_q[p][e] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_table
    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic entry_clk;

      ste_clock_gate u_entry_gate (
        .clk(clk),
        .rst_n(gate_rst_n),
        .enable(entry_load[p][e]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_word_q[p][e] <= '0;
        end else begin
          entry_word_q[p][e] <= sent_word[29:0];
        end
      end
    end
  end

  // configuration beats, sent to every partition at frame start
  assign beat_first_word = {4'd0, 28'd0, frame_number, 1'b0, stress, 1'b0, session, 2'd0, rows, 2'd0, columns, 8'd0};
  assign beat_second_word = {4'd1, 12'd0, spacing_x, spacing_z, 6'd0, origin_x, 4'd0, origin_z};
  assign beats_push = ports_free & (beats_q == BEATS_FIRST || beats_q == BEATS_SECOND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_q <= BEATS_IDLE;
      beats_done_q <= 1'b0;
    end else begin
      beats_done_q <= 1'b0;
      case (beats_q)
        BEATS_IDLE: begin
          if (beats_start) begin
            beats_q <= BEATS_FIRST;
          end
        end
        BEATS_FIRST: begin
          if (ports_free) begin
            beats_q <= BEATS_SECOND;
          end
        end
        BEATS_SECOND: begin
          if (ports_free) begin
            beats_q <= BEATS_DRAIN;
          end
        end
        default: begin
          if (ports_free) begin
            beats_q <= BEATS_IDLE;
            beats_done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // tile port registers
  always_comb begin
    push = '0;
    if (beats_push) begin
      push = '1;
    end else if (stream_push) begin
      push[stream_port] = 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_port
    logic port_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_valid_q[k] <= 1'b0;
      end else if (push[k]) begin
        tile_valid_q[k] <= 1'b1;
      end else if (tile_ready[k]) begin
        tile_valid_q[k] <= 1'b0;
      end
    end

    ste_clock_gate u_port_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(push[k]),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_data_q[k] <= '0;
        tile_last_q[k] <= 1'b0;
        tile_config_q[k] <= 1'b0;
        tile_error_q[k] <= 1'b0;
      end else if (beats_push) begin
        tile_data_q[k] <= (beats_q == BEATS_FIRST) ? (beat_first_word | 64'(k)) : beat_second_word;
        tile_last_q[k] <= 1'b1;
        tile_config_q[k] <= 1'b1;
        tile_error_q[k] <= 1'b0;
      end else begin
        tile_data_q[k] <= beat_data;
        tile_last_q[k] <= stream_last;
        tile_config_q[k] <= 1'b0;
        tile_error_q[k] <= stream_error;
      end
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= register_write;
    end
  end

  ste_clock_gate u_write_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(register_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_address_q <= beat_data[47:32];
      write_data_q <= beat_data[31:0];
    end
  end

  // A write to an unknown address is counted as it leaves the write register, one cycle after its beat. When
  // a drop is counted in that cycle, the write's count waits in count_pending_q until a cycle without a drop.
  // A cycle that counts a drop pops no register write, so the next cycle brings no unknown write and at most
  // one count ever waits.
  assign unknown_write = write_valid_q & (write_address_q != 16'h0000) & (write_address_q != 16'h0001) &
                         (write_address_q != 16'h0002) & (write_address_q != 16'h0003) &
                         (write_address_q != 16'h0004) & (write_address_q != 16'h0005) &
                         (write_address_q != 16'h0010);
  assign count_step = count_drop | unknown_write | count_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending_q <= 1'b0;
    end else begin
      count_pending_q <= count_drop & (unknown_write | count_pending_q) & (dropped_q != 16'hffff);
    end
  end

  // drop count, held at its maximum
  assign dropped_load = count_step & (dropped_q != 16'hffff);

  ste_clock_gate u_dropped_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(dropped_load),
    .scan_en(scan_en),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_data = tile_data_q;
  assign tile_last = tile_last_q;
  assign tile_config = tile_config_q;
  assign tile_error = tile_error_q;
  assign write_valid = write_valid_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign beats_done = beats_done_q;
  assign release_entry = stream_push & stream_error & (claim ? beat_data[29] : search_q);
  assign dropped = dropped_q;

endmodule
