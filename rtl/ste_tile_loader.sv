// Tile loader: requests the kernels ahead in point order and the search tile
// of each point once its center is known, with at most two requests
// outstanding, and writes the incoming beats into the kernel strip ring and
// the free search half. A tile that ends with tile_error is asked for again
// under a new tag. Centers are held per slot until their request is made.
module ste_tile_loader
  import ste_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_rst_n,
  // the partition's reset port, read only by the assertions
  input  logic                  reset_port_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,
  input  logic                  beat_last,
  input  logic                  beat_config,
  input  logic                  beat_error,
  input  logic                  center_valid,
  output logic                  center_ready,
  input  logic [CENTER_W-1:0]   center_data,
  output logic                  config_write,
  input  logic                  restart,
  input  logic                  frame_active,
  input  logic [8:0]            total_points,
  input  logic [1:0]            partition,
  input  logic [3:0]            owned_columns,
  input  logic [5:0]            rows,
  input  logic [SESSION_W-1:0]  session,
  input  logic [FRAME_TAG_W-1:0] frame_tag,
  input  logic [AXIAL_W-1:0]    origin_z,
  input  logic [LATERAL_W-1:0]  origin_x,
  input  logic [7:0]            spacing_z,
  input  logic [7:0]            spacing_x,
  output logic                  treq_valid,
  input  logic                  treq_ready,
  output logic [TREQ_W-1:0]     treq_data,
  output logic                  search_write,
  output logic [7:0]            search_addr,
  output logic [31:0]           search_data,
  input  logic                  kernel_busy,
  output logic                  kernel_write,
  output logic [7:0]            kernel_addr,
  output logic [31:0]           kernel_data,
  output logic [15:0]           kernel_ready,
  output logic [1:0]            half_ready,
  output logic [1:0][POINT_W-1:0]    half_point,
  output logic [1:0][OFFSET_Z_W-1:0] half_offset_z,
  output logic [1:0][OFFSET_X_W-1:0] half_offset_x,
  input  logic                  release_point,
  input  logic                  release_half,
  input  logic [3:0]            release_kernel_slot
);

  typedef enum logic [1:0] {
    FREE,
    PENDING,
    OUTSTANDING
  } entry_state_t;

  // request entries
  entry_state_t [1:0]          entry_state_q;
  logic [1:0]                  entry_kind_q;
  logic [1:0][3:0]             entry_dest_q;
  logic [1:0][AXIAL_W-1:0]     entry_axial_q;
  logic [1:0][LATERAL_W-1:0]   entry_lateral_q;
  logic [1:0][TAG_W-1:0]       entry_tag_q;
  logic [TAG_W-1:0]            tag_q;

  // resources
  logic [15:0]                 kernel_used_q;
  logic [1:0]                  half_used_q;
  logic [8:0]                  kernel_seq_q;
  logic [8:0]                  search_seq_q;
  logic [15:0]                 kernel_taken;
  logic [15:0]                 kernel_filled;
  logic [15:0]                 kernel_released;
  logic                        used_clk;
  logic                        ready_clk;

  // centers, one per slot
  logic [1:0]                  center_held_q;
  logic [1:0][CENTER_W-1:0]    center_q;

  // cursors
  logic [4:0]                  kernel_column;
  logic [4:0]                  kernel_row;
  logic                        kernel_slot;
  logic [AXIAL_W-1:0]          kernel_axial;
  logic [LATERAL_W-1:0]        kernel_lateral;
  logic [4:0]                  search_column;
  logic [4:0]                  search_row;
  logic                        search_slot;
  logic [AXIAL_W-1:0]          search_axial;
  logic [LATERAL_W-1:0]        search_lateral;

  // allocation and issue
  logic                        free_entry;
  logic                        any_free;
  logic                        kernel_eligible;
  logic                        search_eligible;
  logic                        allocate_kernel;
  logic                        allocate_search;
  logic [CENTER_W-1:0]         center;
  logic [AXIAL_W-1:0]          request_axial;
  logic [LATERAL_W-1:0]        request_lateral;
  logic                        issue;
  logic                        issue_entry;
  logic                        treq_load;

  // beats
  logic                        in_tile_q;
  logic                        current_q;
  logic [5:0]                  beat_count_q;
  logic                        word_q;
  logic                        header;
  logic                        data_beat;
  logic                        bad_end;
  logic                        current_kind;
  logic [3:0]                  current_dest;
  logic                        write_ok;
  logic                        beat_done;
  logic                        tile_done;
  logic [1:0]                  header_match;
  logic                        header_entry;
  logic [31:0]                 word;

  ste_point_cursor u_kernel_cursor (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .restart(restart),
    .step(allocate_kernel),
    .partition(partition),
    .owned_columns(owned_columns),
    .rows(rows),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .column(kernel_column),
    .row(kernel_row),
    .slot(kernel_slot),
    .axial(kernel_axial),
    .lateral(kernel_lateral)
  );

  ste_point_cursor u_search_cursor (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .restart(restart),
    .step(allocate_search),
    .partition(partition),
    .owned_columns(owned_columns),
    .rows(rows),
    .origin_z(origin_z),
    .origin_x(origin_x),
    .spacing_z(spacing_z),
    .spacing_x(spacing_x),
    .column(search_column),
    .row(search_row),
    .slot(search_slot),
    .axial(search_axial),
    .lateral(search_lateral)
  );

  // allocation: the kernel of the next search point first, then the search tile, then kernels ahead
  assign any_free = (entry_state_q[0] == FREE) | (entry_state_q[1] == FREE);
  assign free_entry = (entry_state_q[0] != FREE);
  assign kernel_eligible = frame_active & (kernel_seq_q < total_points) & ~kernel_used_q[kernel_seq_q[3:0]];
  assign search_eligible = frame_active & (search_seq_q < total_points) & ~half_used_q[search_seq_q[0]]
                         & center_held_q[search_slot];
  assign allocate_kernel = any_free & kernel_eligible & ((kernel_seq_q <= search_seq_q) | ~search_eligible);
  assign allocate_search = any_free & search_eligible & ~allocate_kernel;

  assign center = center_q[search_slot];
  assign request_axial = search_axial + AXIAL_W'($signed(center[11:5])) - AXIAL_W'(12);
  assign request_lateral = search_lateral + LATERAL_W'($signed(center[4:0])) - LATERAL_W'(4);

  // the expected point of the slot
  // The assertions are held off by the reset port itself, because the
  // synchronized reset is unknown until the first clock edge.
  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n)
      allocate_search |-> center[21:17] == search_column && center[16:12] == search_row)
    else $error("center (%0d, %0d) where (%0d, %0d) was expected",
                center[21:17], center[16:12], search_column, search_row);

  // issue of a pending entry into the request register
  assign issue_entry = (entry_state_q[0] != PENDING);
  assign issue = (entry_state_q[0] == PENDING) | (entry_state_q[1] == PENDING);
  assign treq_load = issue & (~treq_valid | treq_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      treq_valid <= 1'b0;
      treq_data <= '0;
      tag_q <= '0;
    end else if (treq_load) begin
      treq_valid <= 1'b1;
      treq_data <= {entry_kind_q[issue_entry], session, frame_tag, tag_q,
                    entry_axial_q[issue_entry], entry_lateral_q[issue_entry]};
      tag_q <= tag_q + TAG_W'(1);
    end else if (treq_ready) begin
      treq_valid <= 1'b0;
    end
  end

  // beats: configuration, header, then two words a data beat
  assign header = beat_valid & ~beat_config & ~in_tile_q;
  assign data_beat = beat_valid & ~beat_config & in_tile_q;
  assign bad_end = beat_last & beat_error;
  assign config_write = beat_valid & beat_config;
  assign current_kind = entry_kind_q[current_q];
  assign current_dest = entry_dest_q[current_q];
  assign write_ok = data_beat & ~bad_end & (current_kind | ~kernel_busy);
  assign beat_done = write_ok & word_q;
  assign tile_done = beat_done & beat_last;
  assign beat_ready = config_write | header | (data_beat & bad_end) | beat_done;

  for (genvar e = 0; e < 2; e++) begin : g_match
    assign header_match[e] = (entry_state_q[e] == OUTSTANDING)
                           & (beat_data[TREQ_W-1:0] == {entry_kind_q[e], session, frame_tag, entry_tag_q[e],
                                                        entry_axial_q[e], entry_lateral_q[e]});
  end
  assign header_entry = ~header_match[0];

  assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) header |-> header_match != 2'b00)
    else $error("tile header %h matches no outstanding request", beat_data[29:0]);

  assign word = word_q ? beat_data[63:32] : beat_data[31:0];
  assign search_write = write_ok & current_kind;
  assign search_addr = {current_dest[0], beat_count_q, word_q};
  assign search_data = word;
  assign kernel_write = write_ok & ~current_kind;
  assign kernel_addr = {current_dest, beat_count_q[2:0], word_q};
  assign kernel_data = word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tile_q <= 1'b0;
      current_q <= 1'b0;
      beat_count_q <= '0;
      word_q <= 1'b0;
    end else if (header) begin
      in_tile_q <= ~beat_last;
      current_q <= header_entry;
      beat_count_q <= '0;
      word_q <= 1'b0;
    end else if (data_beat && bad_end) begin
      in_tile_q <= 1'b0;
    end else if (write_ok) begin
      word_q <= ~word_q;
      if (word_q) begin
        beat_count_q <= beat_count_q + 6'd1;
        if (beat_last) begin
          in_tile_q <= 1'b0;
        end
      end
    end
  end

  // request entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = (allocate_kernel | allocate_search) & (free_entry == 1'(e));

    ste_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_kind_q[e] <= 1'b0;
        entry_dest_q[e] <= '0;
        entry_axial_q[e] <= '0;
        entry_lateral_q[e] <= '0;
      end else begin
        entry_kind_q[e] <= allocate_search;
        entry_dest_q[e] <= allocate_search ? {3'd0, search_seq_q[0]} : kernel_seq_q[3:0];
        entry_axial_q[e] <= allocate_search ? request_axial : kernel_axial;
        entry_lateral_q[e] <= allocate_search ? request_lateral : kernel_lateral;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state_q[e] <= FREE;
        entry_tag_q[e] <= '0;
      end else begin
        if (entry_load) begin
          entry_state_q[e] <= PENDING;
        end
        if (treq_load && issue_entry == 1'(e)) begin
          entry_state_q[e] <= OUTSTANDING;
          entry_tag_q[e] <= tag_q;
        end
        // a bad tile is asked for again
        if (header && header_entry == 1'(e) && beat_last) begin
          entry_state_q[e] <= PENDING;
        end
        if (data_beat && bad_end && current_q == 1'(e)) begin
          entry_state_q[e] <= PENDING;
        end
        if (tile_done && current_q == 1'(e)) begin
          entry_state_q[e] <= FREE;
        end
      end
    end
  end

  // sequence numbers and search halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_used_q <= '0;
      half_ready <= '0;
      kernel_seq_q <= '0;
      search_seq_q <= '0;
    end else if (restart) begin
      half_used_q <= '0;
      half_ready <= '0;
      kernel_seq_q <= '0;
      search_seq_q <= '0;
    end else begin
      if (allocate_kernel) begin
        kernel_seq_q <= kernel_seq_q + 9'd1;
      end
      if (allocate_search) begin
        half_used_q[search_seq_q[0]] <= 1'b1;
        search_seq_q <= search_seq_q + 9'd1;
      end
      if (tile_done && current_kind) begin
        half_ready[current_dest[0]] <= 1'b1;
      end
      if (release_point) begin
        half_used_q[release_half] <= 1'b0;
        half_ready[release_half] <= 1'b0;
      end
    end
  end

  // point and center offset of each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    ste_clock_gate u_half_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(~restart & allocate_search & (search_seq_q[0] == 1'(h))),
      .scan_en(scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_point[h] <= '0;
        half_offset_z[h] <= '0;
        half_offset_x[h] <= '0;
      end else begin
        half_point[h] <= {search_column, search_row};
        half_offset_z[h] <= center[11:5];
        half_offset_x[h] <= center[4:0];
      end
    end
  end

  // kernel ring slots, where a release wins over a set in the same cycle
  assign kernel_taken = allocate_kernel ? 16'(1) << kernel_seq_q[3:0] : '0;
  assign kernel_filled = (tile_done & ~current_kind) ? 16'(1) << current_dest : '0;
  assign kernel_released = release_point ? 16'(1) << release_kernel_slot : '0;

  ste_clock_gate u_used_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(restart | allocate_kernel | release_point),
    .scan_en(scan_en),
    .gated_clk(used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_used_q <= '0;
    end else if (restart) begin
      kernel_used_q <= '0;
    end else begin
      kernel_used_q <= (kernel_used_q | kernel_taken) & ~kernel_released;
    end
  end

  ste_clock_gate u_ready_gate (
    .clk(clk),
    .rst_n(gate_rst_n),
    .enable(restart | (tile_done & ~current_kind) | release_point),
    .scan_en(scan_en),
    .gated_clk(ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_ready <= '0;
    end else if (restart) begin
      kernel_ready <= '0;
    end else begin
      kernel_ready <= (kernel_ready | kernel_filled) & ~kernel_released;
    end
  end

  // centers: column c goes to slot c[2]
  assign center_ready = center_valid & ~center_held_q[center_data[19]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_held_q <= '0;
    end else begin
      if (allocate_search) begin
        center_held_q[search_slot] <= 1'b0;
      end
      if (center_ready) begin
        center_held_q[center_data[19]] <= 1'b1;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_center
    logic center_clk;

    ste_clock_gate u_center_gate (
      .clk(clk),
      .rst_n(gate_rst_n),
      .enable(center_ready & (center_data[19] == 1'(c))),
      .scan_en(scan_en),
      .gated_clk(center_clk)
    );

    always_ff @(posedge center_clk or negedge rst_n) begin
      if (!rst_n) begin
        center_q[c] <= '0;
      end else begin
        center_q[c] <= center_data;
      end
    end
  end

endmodule
