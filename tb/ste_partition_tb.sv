// Self-checking bench of one ste_partition, driven as the top drives it
module ste_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ste_pkg::*;
  import ste_model_pkg::*;
  import ste_tb_pkg::*;

  // ports
  logic                core_clk;
  logic                rst_n;
  logic                treq_valid;
  logic                treq_ready;
  logic [TREQ_W-1:0]   treq_data;
  logic                tile_valid;
  logic                tile_ready;
  logic [63:0]         tile_data;
  logic                tile_last;
  logic                tile_config;
  logic                tile_error;
  logic                disp_valid;
  logic                disp_ready;
  logic [DISP_W-1:0]   disp_data;
  logic                center_valid;
  logic                center_ready;
  logic [CENTER_W-1:0] center_data;
  logic                frame_start;
  logic                frame_done;
  logic                scan_en;
  logic                test_mode;
  logic [3:0]          scan_in;
  logic [3:0]          scan_out;

  ste_partition dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .treq_valid(treq_valid),
    .treq_ready(treq_ready),
    .treq_data(treq_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_config(tile_config),
    .tile_error(tile_error),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .center_valid(center_valid),
    .center_ready(center_ready),
    .center_data(center_data),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The first request of a frame must be offered within this many cycles of frame_start,
  // while treq_ready is held low for longer than that.
  localparam int FIRST_REQUEST_CYCLES = 24;
  localparam int START_HOLD_CYCLES = 64;
  localparam int DONE_CYCLES = 4;
  localparam int EMPTY_DONE_CYCLES = 24;
  localparam longint CYCLE_LIMIT = 100000;

  // run settings
  int seed;
  bit verbose;
  real period_ns;
  ste_random rng;
  ste_random ready_rng;
  ste_random grant_rng;
  ste_random junk_rng;

  // frame under test
  ste_config_t cfg;
  int partition_index;
  int frame_number;
  ste_frame previous_frame;
  ste_frame current_frame;
  ste_point_t points[$];
  bit center_taken[$];

  // bookkeeping
  longint cycle;
  bit running;
  bit checking;
  bit frame_open;
  bit done_seen;
  int errors;
  int requests_total;
  int kernel_next;
  int search_next;
  int result_next;
  int outstanding;
  int results_total;
  longint frame_start_cycle;
  longint last_result_cycle;
  longint ready_low_until;
  longint stretch_until;
  bit request_held;
  logic [TREQ_W-1:0] held_request;
  bit result_held;
  logic [DISP_W-1:0] held_result;
  bit frame_done_before;

  // work for the port drivers
  logic [63:0] config_queue[$];
  logic [31:0] answer_word[$];
  longint answer_due[$];
  logic [CENTER_W-1:0] center_queue[$];
  longint center_due[$];
  bit tile_busy;

  // reporting

  function automatic void mismatch(string text);
    errors++;
    $display("mismatch at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    $display("info: seed %0d: %0d cycles, %0d requests, %0d results checked", seed, cycle,
             requests_total, results_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endfunction

  // clock and static inputs from time 0
  initial begin
    core_clk = 1'b0;
    rst_n = 1'b0;
    treq_ready = 1'b0;
    tile_valid = 1'b0;
    tile_data = '0;
    tile_last = 1'b0;
    tile_config = 1'b0;
    tile_error = 1'b0;
    disp_ready = 1'b0;
    center_valid = 1'b0;
    center_data = '0;
    frame_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // points of the frame

  function automatic int point_of(int column, int row);
    foreach (points[index]) begin
      if (points[index].column == column && points[index].row == row) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [CENTER_W-1:0] center_word(int index);
    return {5'(points[index].column), 5'(points[index].row), 7'(points[index].oz),
            5'(points[index].ox)};
  endfunction

  function automatic logic [31:0] kernel_word(int index, int tag);
    return request_word(partition_index, KIND_KERNEL, cfg.session, frame_number, tag,
                        points[index].kernel_z, points[index].kernel_x);
  endfunction

  function automatic logic [31:0] search_word(int index, int tag);
    return request_word(partition_index, KIND_SEARCH, cfg.session, frame_number, tag,
                        points[index].search_z, points[index].search_x);
  endfunction

  // raw result of one point searched about (oz, ox)
  function automatic ste_point_t expected_point(int column, int row, int oz, int ox);
    ste_point_t point;
    int r2[LAGS];
    longint vk;
    point.column = column;
    point.row = row;
    point.index = MAX_ROWS * column + row;
    point.oz = oz;
    point.ox = ox;
    point.kernel_z = axial_position(cfg, row);
    point.kernel_x = lateral_position(cfg, column);
    point.search_z = int'(sign_extend(longint'(point.kernel_z + oz - 12), AXIAL_W));
    point.search_x = int'(sign_extend(longint'(point.kernel_x + ox - 4), LATERAL_W));
    vk = correlation_map(previous_frame, current_frame, point.kernel_z, point.kernel_x,
                         point.search_z, point.search_x, r2);
    peak_and_interpolation(r2, vk, point);
    return point;
  endfunction

  // Centers follow the motion to within a sample, and some are far off so that peaks land on
  // the border and the displacement clamps.
  function automatic void build_points(ste_motion motion);
    int oz;
    int ox;
    int column_b;
    points.delete();
    center_taken.delete();
    for (int column_a = partition_index; column_a < columns_of(cfg); column_a += 8) begin
      column_b = column_a + 4;
      for (int row = 0; row < rows_of(cfg); row++) begin
        for (int column = column_a; column <= column_b; column += 4) begin
          if (column < columns_of(cfg)) begin
            if (rng.chance(15)) begin
              oz = rng.range(-32, 32);
              ox = rng.range(-8, 8);
            end else begin
              oz = int'(clamp((motion.offset_z + 32) >>> 6, -32, 32)) + rng.range(-1, 1);
              ox = int'(clamp((motion.offset_x + 32) >>> 6, -8, 8)) + rng.range(-1, 1);
            end
            points.push_back(expected_point(column, row, oz, ox));
            center_taken.push_back(1'b0);
          end
        end
      end
    end
  endfunction

  // configuration beats

  function automatic logic [63:0] first_beat();
    logic [63:0] beat;
    beat = '0;
    beat[1:0] = 2'(partition_index);
    beat[13:8] = 6'(cfg.grid_columns);
    beat[21:16] = 6'(cfg.grid_rows);
    beat[26:24] = 3'(cfg.session);
    beat[28] = cfg.stress;
    beat[31:30] = 2'(frame_number);
    return beat;
  endfunction

  function automatic logic [63:0] second_beat();
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd1;
    beat[11:0] = 12'(cfg.z0);
    beat[25:16] = 10'(cfg.x0);
    beat[39:32] = 8'(cfg.sz);
    beat[47:40] = 8'(cfg.sx);
    return beat;
  endfunction

  function automatic logic [63:0] unknown_beat();
    logic [63:0] beat;
    beat = rng.next64();
    beat[63:60] = 4'(rng.range(2, 15));
    return beat;
  endfunction

  // Every frame puts an odd number of beats of other indexes after the second beat, so a bit
  // that such a beat toggled would stay changed.
  function automatic void queue_configuration();
    int after;
    if (rng.chance(50)) begin
      config_queue.push_back(unknown_beat());
    end
    config_queue.push_back(first_beat());
    if (rng.chance(50)) begin
      config_queue.push_back(unknown_beat());
    end
    config_queue.push_back(second_beat());
    after = rng.chance(50) ? 1 : 3;
    repeat (after) config_queue.push_back(unknown_beat());
  endfunction

  // request port

  function automatic void take_request(logic [TREQ_W-1:0] data);
    logic [31:0] word;
    logic [31:0] expected;
    int tag;
    word = {2'(partition_index), data};
    tag = requests_total % 4;
    if (!frame_open) begin
      mismatch($sformatf("request %08h outside a frame", word));
    end
    if (outstanding >= 2) begin
      mismatch($sformatf("request %08h with %0d requests outstanding", word, outstanding));
    end
    if (int'(word[23:22]) != tag) begin
      mismatch($sformatf("request %08h carries tag %0d where %0d is due", word, word[23:22], tag));
    end
    if (word[29] == 1'b0) begin
      if (kernel_next >= points.size()) begin
        mismatch($sformatf("kernel request %08h after the last kernel", word));
      end else begin
        expected = kernel_word(kernel_next, tag);
        if (word != expected) begin
          mismatch($sformatf("kernel request %08h where %08h (point %0d) is due", word, expected,
                             points[kernel_next].index));
        end
        kernel_next++;
      end
    end else begin
      if (search_next >= points.size()) begin
        mismatch($sformatf("search request %08h after the last search tile", word));
      end else begin
        expected = search_word(search_next, tag);
        if (!center_taken[search_next]) begin
          mismatch($sformatf("search request %08h before the center of point %0d", word,
                             points[search_next].index));
        end
        if (word != expected) begin
          mismatch($sformatf("search request %08h where %08h (point %0d) is due", word, expected,
                             points[search_next].index));
        end
        search_next++;
      end
    end
    if (verbose) begin
      $display("info: cycle %0d: request %08h, %0d outstanding", cycle, word, outstanding + 1);
    end
    requests_total++;
    outstanding++;
    answer_word.push_back(word);
    answer_due.push_back(cycle + (rng.chance(10) ? rng.range(80, 300) : rng.range(1, 40)));
  endfunction

  // result port

  function automatic void queue_center(int index, longint due);
    center_queue.push_back(center_word(index));
    center_due.push_back(due);
  endfunction

  function automatic void take_result(logic [DISP_W-1:0] data);
    ste_point_t point;
    int next;
    int delay;
    if (!frame_open || result_next >= points.size()) begin
      mismatch($sformatf("result %011h beyond the frame's points", data));
      return;
    end
    point = points[result_next];
    if (int'(data[41:32]) != point.index ||
        int'(sign_extend(longint'(data[31:20]), DZ_W)) != point.raw_dz ||
        int'(sign_extend(longint'(data[19:10]), DX_W)) != point.raw_dx ||
        int'(data[9:0]) != point.quality) begin
      mismatch($sformatf("result point %0d dz %0d dx %0d quality %0d where point %0d dz %0d dx %0d quality %0d is due",
                         data[41:32], int'(sign_extend(longint'(data[31:20]), DZ_W)),
                         int'(sign_extend(longint'(data[19:10]), DX_W)), data[9:0], point.index,
                         point.raw_dz, point.raw_dx, point.quality));
    end
    if (verbose) begin
      $display("info: cycle %0d: result %011h", cycle, data);
    end
    result_next++;
    results_total++;
    last_result_cycle = cycle;

    // the next center of the column, as the top sends it once this point is regularized
    next = point_of(point.column, point.row + 1);
    if (next < 0) begin
      next = point_of(point.column + 8, 0);
    end
    if (next >= 0) begin
      delay = rng.chance(15) ? rng.range(30, 200) : rng.range(4, 12);
      queue_center(next, cycle + delay);
    end
  endfunction

  // port monitor, on the values that the partition samples at this edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      mismatch($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (checking) begin
      // requests
      if (request_held && (!treq_valid || treq_data != held_request)) begin
        mismatch($sformatf("request %08h withdrawn or changed before its transfer", held_request));
      end
      request_held = treq_valid && !treq_ready;
      held_request = treq_data;
      if (treq_valid && treq_ready) begin
        take_request(treq_data);
      end
      if (frame_open && points.size() > 0 && cycle == frame_start_cycle + FIRST_REQUEST_CYCLES &&
          kernel_next == 0 && !treq_valid) begin
        mismatch($sformatf("no request offered %0d cycles after frame_start with treq_ready low",
                           FIRST_REQUEST_CYCLES));
      end

      // tiles
      if (tile_valid && tile_ready && tile_last && !tile_config) begin
        outstanding--;
      end

      // centers
      if (center_valid && center_ready) begin
        int index;
        index = point_of(int'(center_data[21:17]), int'(center_data[16:12]));
        if (index >= 0) begin
          center_taken[index] = 1'b1;
        end
      end

      // results
      if (result_held && (!disp_valid || disp_data != held_result)) begin
        mismatch($sformatf("result %011h withdrawn or changed before its transfer", held_result));
      end
      result_held = disp_valid && !disp_ready;
      held_result = disp_data;
      if (disp_valid && disp_ready) begin
        take_result(disp_data);
      end

      // frame done
      if (frame_done) begin
        if (frame_done_before) begin
          mismatch("frame_done longer than one cycle");
        end else if (!frame_open || done_seen) begin
          mismatch("frame_done outside a frame");
        end else if (result_next != points.size()) begin
          mismatch($sformatf("frame_done after %0d of %0d results", result_next, points.size()));
        end else if (points.size() > 0 && cycle > last_result_cycle + DONE_CYCLES) begin
          mismatch($sformatf("frame_done %0d cycles after the last result",
                             cycle - last_result_cycle));
        end
        done_seen = 1'b1;
      end
      if (frame_open && !done_seen && points.size() == 0 &&
          cycle == frame_start_cycle + EMPTY_DONE_CYCLES) begin
        mismatch("no frame_done for a partition without points");
      end
      frame_done_before = frame_done;
    end
  end

  // request ready: long low stretches at random, and low over every frame start
  always @(negedge core_clk) begin
    if (!running || cycle < ready_low_until) begin
      treq_ready = 1'b0;
    end else if (cycle < stretch_until) begin
      treq_ready = 1'b0;
    end else if (ready_rng.chance(2)) begin
      stretch_until = cycle + ready_rng.range(20, 250);
      treq_ready = 1'b0;
    end else begin
      treq_ready = ready_rng.chance(70);
    end
  end

  // result grant: one cycle, from disp_valid, never twice in a row
  always @(negedge core_clk) begin
    disp_ready = running && disp_valid && !disp_ready && grant_rng.chance(60);
  end

  // center port
  initial begin
    while (!running) begin
      @(negedge core_clk);
    end
    forever begin
      @(negedge core_clk);
      if (center_queue.size() > 0 && center_due[0] <= cycle) begin
        center_valid = 1'b1;
        center_data = center_queue[0];
        while (!center_ready) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
        void'(center_queue.pop_front());
        void'(center_due.pop_front());
        center_valid = 1'b0;
        center_data = CENTER_W'(junk_rng.next64());
      end
    end
  end

  // tile port: configuration beats first, then the tiles that are due, in random order

  task automatic drive_beat(logic [63:0] data, bit last, bit config_beat);
    tile_valid = 1'b1;
    tile_data = data;
    tile_last = last;
    tile_config = config_beat;
    tile_error = 1'b0;
    while (!tile_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    tile_valid = 1'b0;
    tile_data = junk_rng.next64();
    tile_last = 1'b0;
    tile_config = 1'b0;
  endtask

  task automatic send_answer(int position);
    logic [31:0] word;
    logic [63:0] beats[$];
    word = answer_word[position];
    answer_word.delete(position);
    answer_due.delete(position);
    tile_beats(word, previous_frame, current_frame, beats);
    foreach (beats[index]) begin
      if (index > 0 && rng.chance(20)) begin
        repeat (rng.range(1, 6)) @(negedge core_clk);
      end
      drive_beat(beats[index], index == beats.size() - 1, 1'b0);
    end
  endtask

  initial begin
    int due[$];
    tile_busy = 1'b0;
    while (!running) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    forever begin
      if (config_queue.size() > 0) begin
        tile_busy = 1'b1;
        drive_beat(config_queue.pop_front(), 1'b1, 1'b1);
        tile_busy = 1'b0;
      end else begin
        due.delete();
        foreach (answer_due[index]) begin
          if (answer_due[index] <= cycle) begin
            due.push_back(index);
          end
        end
        if (due.size() > 0) begin
          tile_busy = 1'b1;
          send_answer(due[rng.range(0, due.size() - 1)]);
          tile_busy = 1'b0;
        end else begin
          @(negedge core_clk);
        end
      end
    end
  end

  // one frame, as the top runs it

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic run_frame(int partition, int grid_columns, int grid_rows, int number);
    ste_motion motion;
    int height;
    int width;

    // geometry and envelope frames
    partition_index = partition;
    frame_number = number;
    cfg = config_reset();
    cfg.grid_columns = grid_columns;
    cfg.grid_rows = grid_rows;
    cfg.z0 = rng.range(-6, 40);
    cfg.x0 = rng.range(-6, 20);
    cfg.sz = rng.range(6, 24);
    cfg.sx = rng.range(3, 10);
    cfg.session = rng.range(0, 7);
    cfg.stress = rng.chance(30);
    height = 96;
    width = 128;
    previous_frame = speckle_frame(height, width, rng);
    motion = new(rng.range(-200, 200), rng.range(-120, 120), rng.range(-40, 40),
                 rng.range(-40, 40), height / 2, width / 2);
    current_frame = moved_frame(previous_frame, motion, 2, rng);
    build_points(motion);
    kernel_next = 0;
    search_next = 0;
    result_next = 0;
    done_seen = 1'b0;
    $display("info: frame %0d: partition %0d, grid %0d x %0d, %0d points, origin (%0d, %0d), spacing (%0d, %0d), stress %0d",
             number, partition, grid_columns, grid_rows, points.size(), cfg.z0, cfg.x0, cfg.sz,
             cfg.sx, cfg.stress);

    // configuration beats, then frame_start with treq_ready held low
    ready_low_until = cycle + 1000000;
    queue_configuration();
    while (config_queue.size() > 0 || tile_busy) begin
      @(negedge core_clk);
    end
    wait_cycles(rng.range(0, 3));
    frame_open = 1'b1;
    frame_start = 1'b1;
    frame_start_cycle = cycle + 1;
    ready_low_until = frame_start_cycle + START_HOLD_CYCLES;
    wait_cycles(1);
    frame_start = 1'b0;

    // the first centers of the column pair
    foreach (points[index]) begin
      if (points[index].row == 0 && points[index].column < 8) begin
        queue_center(index, cycle + rng.range(2, 8));
      end
    end

    while (!done_seen && !(points.size() == 0 && cycle > frame_start_cycle + EMPTY_DONE_CYCLES)) begin
      @(negedge core_clk);
    end
    wait_cycles(rng.range(10, 40));
    frame_open = 1'b0;

    if (kernel_next != points.size() || search_next != points.size() ||
        result_next != points.size() || outstanding != 0 || center_queue.size() != 0) begin
      mismatch($sformatf("frame %0d ended with %0d kernels, %0d search tiles and %0d results of %0d, %0d outstanding, %0d centers unsent",
                         number, kernel_next, search_next, result_next, points.size(),
                         outstanding, center_queue.size()));
    end
  endtask

  // scenario
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = new(longint'(seed));
    ready_rng = new(longint'(seed) + 1000);
    grant_rng = new(longint'(seed) + 2000);
    junk_rng = new(longint'(seed) + 3000);
    cycle = 0;
    running = 1'b0;
    checking = 1'b0;
    frame_open = 1'b0;
    done_seen = 1'b0;
    errors = 0;
    requests_total = 0;
    results_total = 0;
    kernel_next = 0;
    search_next = 0;
    result_next = 0;
    outstanding = 0;
    frame_start_cycle = 0;
    last_result_cycle = 0;
    ready_low_until = 0;
    stretch_until = 0;
    request_held = 1'b0;
    held_request = '0;
    result_held = 1'b0;
    held_result = '0;
    frame_done_before = 1'b0;
    partition_index = 0;
    frame_number = 0;
    cfg = config_reset();

    // reset from time 0; ports are judged once the synchronized reset is released
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    running = 1'b1;
    checking = 1'b1;

    // two points a column, a second partition index with a column that runs alone, then no point
    run_frame(0, 8, 2, 0);
    begin
      int partition;
      partition = rng.range(1, 3);
      run_frame(partition, partition + 8 + rng.range(1, 3), 2, 1);
    end
    run_frame(3, 3, 2, 2);
    finish_run();
  end

endmodule
