// Self-checking testbench of one ste_partition, driven as the top drives it
module ste_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ste_pkg::*;
  import ste_model_pkg::*;
  import ste_tb_pkg::*;
  import ste_mbist_tb_pkg::*;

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
  logic                mbist_start;
  logic                mbist_done;
  logic                mbist_fail;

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
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // The first request of a frame must be offered within this many cycles of frame_start,
  // while treq_ready is held low for longer than that.
  localparam int FIRST_REQUEST_CYCLES = 24;
  localparam int START_HOLD_CYCLES = 64;
  localparam int DONE_CYCLES = 4;
  localparam int EMPTY_DONE_CYCLES = 24;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_LIMIT = 20000;
  localparam longint VIRUS_CYCLES = 49900;

  // Self-test, counted from the edge after which mbist_start rises: the input flop, the start
  // taken at edge 0 one edge later, BIST_EN at edge 1 and its first sample at edge 2, and
  // mbist_done at edge P + 6.
  localparam int MBIST_BUDGET = 100000;
  localparam int MBIST_SAMPLE = 4;
  localparam int MBIST_CYCLES = 2 + LEVEL_OPERATIONS + 6;

  // zero-sum texture for a single row
  localparam int TEXTURE_ROW[8] = '{5, -3, 9, -7, 2, -6, 4, -4};

  // a kernel whose variance vk = 716431 makes the mantissa ratio of an exact match at gain 5
  // come out one above 1.0
  localparam int GAIN_KERNEL[64] = '{7, 32, 28, 14, 24, 13, 49, 44, 43, 42, 34, 16, 12, 22, 7, 27,
                                     16, 46, 43, 17, 5, 36, 38, 30, 25, 23, 30, 27, 37, 43, 35, 10,
                                     49, 17, 16, 23, 27, 39, 5, 35, 1, 12, 33, 13, 38, 44, 17, 5,
                                     22, 33, 34, 17, 50, 19, 31, 46, 21, 24, 15, 32, 23, 7, 34, 0};

  // run settings
  string test_name;
  int seed;
  bit verbose;
  real period_ns;
  longint cycle_limit;
  longint stop_cycle;
  ste_random rng;
  ste_random ready_rng;
  ste_random grant_rng;
  ste_random junk_rng;

  // stimulus knobs
  bit ready_held;
  bit grant_held;
  int grant_stall_percent;
  int answer_low;
  int answer_high;
  int answer_slow_percent;
  int gap_percent;
  int center_low;
  int center_high;
  int center_slow_percent;
  int far_percent;
  int error_percent;
  bit idle_junk;
  bit predict_offsets;
  bit centers_ahead;
  bit [1:0] config_beats;
  int plan_oz[int];
  int plan_ox[int];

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
  bit reset_judged;
  bit frame_open;
  bit frame_running;
  bit done_seen;
  int epoch;
  int errors;
  int frames_total;
  int requests_total;
  int retries_total;
  int errors_sent;
  int config_total;
  int tag_next;
  int kernel_next;
  int search_next;
  int result_next;
  int outstanding;
  int results_total;
  int resets_total;
  longint frame_start_cycle;
  longint last_result_cycle;
  longint last_activity;
  longint ready_low_until;
  longint stretch_until;
  longint grant_stall_until;
  bit request_held;
  logic [TREQ_W-1:0] held_request;
  logic [TREQ_W-1:0] last_request;
  bit result_held;
  logic [DISP_W-1:0] held_result;
  logic [DISP_W-1:0] last_result;
  bit frame_done_before;
  bit releasing;
  int since_release;

  // memory self-test
  bit mbist_requested;
  longint mbist_start_cycle;
  realtime mbist_start_edge;
  longint mbist_hold_from;
  longint mbist_done_cycle;
  bit mbist_fail_seen;

  // work for the port drivers
  logic [63:0] config_queue[$];
  logic [31:0] answer_word[$];
  longint answer_due[$];
  logic [31:0] retry_words[$];
  logic [CENTER_W-1:0] center_queue[$];
  longint center_due[$];
  bit tile_busy;
  bit sending_search;
  int beat_position;

  // reporting

  function automatic void mismatch(string text);
    errors++;
    $display("mismatch at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("info: test %s seed %0d: %0d cycles, %0d frames, %0d requests (%0d repeated), %0d results checked, %0d resets",
             test_name, seed, cycle, frames_total, requests_total, retries_total, results_total,
             resets_total);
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
    mbist_start = 1'b0;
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

  // Centers come from a plan, from the prediction of a first frame (the regularized point
  // above), or follow the motion to within a sample with some far off.
  function automatic void build_points(ste_motion motion);
    int oz;
    int ox;
    int column_b;
    int index;
    int qe;
    ste_point_t point;
    int above_z[MAX_COLUMNS];
    int above_x[MAX_COLUMNS];
    points.delete();
    center_taken.delete();
    for (int column_a = partition_index; column_a < columns_of(cfg); column_a += 8) begin
      column_b = column_a + 4;
      for (int row = 0; row < rows_of(cfg); row++) begin
        for (int column = column_a; column <= column_b; column += 4) begin
          if (column < columns_of(cfg)) begin
            index = MAX_ROWS * column + row;
            if (plan_oz.exists(index)) begin
              oz = plan_oz[index];
              ox = plan_ox[index];
            end else if (predict_offsets) begin
              oz = (row == 0) ? 0 : int'(clamp(center_offset(above_z[column]), -32, 32));
              ox = (row == 0) ? 0 : int'(clamp(center_offset(above_x[column]), -8, 8));
            end else if (rng.chance(far_percent)) begin
              oz = rng.range(-32, 32);
              ox = rng.range(-8, 8);
            end else begin
              oz = int'(clamp((motion.offset_z + 32) >>> 6, -32, 32)) + rng.range(-1, 1);
              ox = int'(clamp((motion.offset_x + 32) >>> 6, -8, 8)) + rng.range(-1, 1);
            end
            point = expected_point(column, row, oz, ox);
            qe = (point.quality >= cfg.quality_min) ? point.quality : 0;
            above_z[column] = blend(qe, point.raw_dz, row > 0, above_z[column]);
            above_x[column] = blend(qe, point.raw_dx, row > 0, above_x[column]);
            points.push_back(point);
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
    if (config_beats[0]) begin
      config_queue.push_back(first_beat());
    end
    if (rng.chance(50)) begin
      config_queue.push_back(unknown_beat());
    end
    if (config_beats[1]) begin
      config_queue.push_back(second_beat());
    end
    after = rng.chance(50) ? 1 : 3;
    repeat (after) config_queue.push_back(unknown_beat());
  endfunction

  // request port

  function automatic void take_request(logic [TREQ_W-1:0] data);
    logic [31:0] word;
    logic [31:0] expected;
    int repeated;
    word = {2'(partition_index), data};
    if (!frame_open) begin
      mismatch($sformatf("request %08h outside a frame", word));
    end
    if (outstanding >= 2) begin
      mismatch($sformatf("request %08h with %0d requests outstanding", word, outstanding));
    end
    if (int'(word[23:22]) != tag_next) begin
      mismatch($sformatf("request %08h carries tag %0d where %0d is due", word, word[23:22],
                         tag_next));
    end

    // a tile that ended with tile_error is asked for again with the next tag
    repeated = -1;
    foreach (retry_words[index]) begin
      if (repeated < 0 && (retry_words[index] & ~32'h00C0_0000) == (word & ~32'h00C0_0000)) begin
        repeated = index;
      end
    end
    if (repeated >= 0) begin
      retry_words.delete(repeated);
      retries_total++;
    end else if (word[29] == 1'b0) begin
      if (kernel_next >= points.size()) begin
        mismatch($sformatf("kernel request %08h after the last kernel", word));
      end else begin
        expected = kernel_word(kernel_next, tag_next);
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
        expected = search_word(search_next, tag_next);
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
    tag_next = (tag_next + 1) % 4;
    requests_total++;
    outstanding++;
    answer_word.push_back(word);
    if (rng.chance(answer_slow_percent)) begin
      answer_due.push_back(cycle + rng.range(80, 300));
    end else begin
      answer_due.push_back(cycle + rng.range(answer_low, answer_high));
    end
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
    if (next >= 0 && !centers_ahead) begin
      delay = rng.chance(center_slow_percent) ? rng.range(30, 200) : rng.range(center_low, center_high);
      queue_center(next, cycle + delay);
    end

    // the peak finder waits with a finished point while the grant is withheld
    if (grant_stall_percent > 0 && rng.chance(grant_stall_percent)) begin
      grant_stall_until = cycle + rng.range(1500, 3000);
    end
  endfunction

  // reset window: every output low while rst_n is low, readies up on the edge after the release

  function automatic int release_edges();
    return test_mode ? 1 : 3;
  endfunction

  function automatic void check_reset_window();
    if (!rst_n) begin
      if (reset_judged && (treq_valid !== 1'b0 || treq_data !== '0 || tile_ready !== 1'b0 ||
                           disp_valid !== 1'b0 || disp_data !== '0 || center_ready !== 1'b0 ||
                           frame_done !== 1'b0)) begin
        mismatch($sformatf("outputs in reset: treq %b %08h, tile_ready %b, disp %b %011h, center_ready %b, frame_done %b",
                           treq_valid, treq_data, tile_ready, disp_valid, disp_data, center_ready,
                           frame_done));
      end
      releasing = 1'b1;
      since_release = 0;
    end else if (releasing) begin
      since_release++;
      if (since_release <= release_edges() && (tile_ready || center_ready)) begin
        mismatch($sformatf("ready %0d edges after the release of rst_n", since_release - 1));
      end else if (since_release > release_edges()) begin
        if (reset_judged && (!tile_ready || !center_ready)) begin
          mismatch($sformatf("readies low %0d edges after the release of rst_n", since_release - 1));
        end
        releasing = 1'b0;
      end
    end
  endfunction

  // Self-test ports in every run. While rst_n is low done and fail are low. Without a start
  // since rst_n they stay low; from edge 0 of a test until rst_n every core output is 0, and
  // once done has risen, done and fail hold until rst_n or the next start.
  function automatic void check_mbist_ports();
    if (!rst_n) begin
      if (reset_judged && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
        mismatch($sformatf("mbist_done %b mbist_fail %b while rst_n is low", mbist_done, mbist_fail));
      end
      return;
    end
    if (!mbist_requested) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        mismatch($sformatf("mbist_done %b mbist_fail %b without a self-test since rst_n",
                           mbist_done, mbist_fail));
      end
      return;
    end

    if (cycle >= mbist_hold_from &&
        (treq_valid !== 1'b0 || treq_data !== '0 || tile_ready !== 1'b0 || disp_valid !== 1'b0 ||
         disp_data !== '0 || center_ready !== 1'b0 || frame_done !== 1'b0)) begin
      mismatch($sformatf("self-test, %0d cycles after the start: treq %b %08h, tile_ready %b, disp %b %011h, center_ready %b, frame_done %b",
                         cycle - mbist_start_cycle, treq_valid, treq_data, tile_ready, disp_valid,
                         disp_data, center_ready, frame_done));
    end
    if (cycle == mbist_hold_from && mbist_done) begin
      mismatch("self-test: mbist_done not cleared at edge 0 of the test");
    end

    if (mbist_done_cycle < 0) begin
      if (cycle > mbist_hold_from && mbist_done) begin
        mbist_done_cycle = cycle;
        mbist_fail_seen = mbist_fail;
      end
    end else if (!mbist_done || mbist_fail != mbist_fail_seen) begin
      mismatch($sformatf("self-test: mbist_done %b mbist_fail %b, %0d cycles after done rose with fail %b",
                         mbist_done, mbist_fail, cycle - mbist_done_cycle, mbist_fail_seen));
      mbist_fail_seen = mbist_fail;
    end
  endfunction

  // port monitor, on the values that the partition samples at this edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      mismatch($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      finish_run();
    end
    if (frame_open && cycle > last_activity + IDLE_LIMIT) begin
      mismatch($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
    if (checking) begin
      check_reset_window();
      check_mbist_ports();
    end
    if (checking && rst_n) begin
      // outputs hold their last transfer while not valid
      if (!treq_valid && treq_data !== last_request) begin
        mismatch($sformatf("treq_data %08h changed to %08h without treq_valid", last_request,
                           treq_data));
      end
      if (!disp_valid && disp_data !== last_result) begin
        mismatch($sformatf("disp_data %011h changed to %011h without disp_valid", last_result,
                           disp_data));
      end

      // requests
      if (request_held && (!treq_valid || treq_data != held_request)) begin
        mismatch($sformatf("request %08h withdrawn or changed before its transfer", held_request));
      end
      request_held = treq_valid && !treq_ready;
      held_request = treq_data;
      if (treq_valid && treq_ready) begin
        take_request(treq_data);
        last_request = treq_data;
        last_activity = cycle;
      end
      if (frame_open && points.size() > 0 && cycle == frame_start_cycle + FIRST_REQUEST_CYCLES &&
          kernel_next == 0 && !treq_valid) begin
        mismatch($sformatf("no request offered %0d cycles after frame_start with treq_ready low",
                           FIRST_REQUEST_CYCLES));
      end

      // tiles and configuration beats
      if (tile_valid && tile_ready) begin
        last_activity = cycle;
        if (tile_config) begin
          config_total++;
        end else if (tile_last) begin
          outstanding--;
        end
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
        last_result = disp_data;
        last_activity = cycle;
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
    if (ready_held) begin
      treq_ready = running;
    end else if (!running || cycle < ready_low_until) begin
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
    if (grant_held) begin
      disp_ready = running;
    end else if (cycle < grant_stall_until) begin
      disp_ready = 1'b0;
    end else begin
      disp_ready = running && disp_valid && !disp_ready && grant_rng.chance(60);
    end
  end

  // center port
  initial begin
    int center_epoch;
    while (!running) begin
      @(negedge core_clk);
    end
    forever begin
      @(negedge core_clk);
      if (center_queue.size() > 0 && center_due[0] <= cycle && rst_n) begin
        center_epoch = epoch;
        center_valid = 1'b1;
        center_data = center_queue[0];
        while (!center_ready && epoch == center_epoch) begin
          @(negedge core_clk);
        end
        if (epoch == center_epoch) begin
          @(negedge core_clk);
        end
        if (epoch == center_epoch) begin
          void'(center_queue.pop_front());
          void'(center_due.pop_front());
          center_valid = 1'b0;
          center_data = CENTER_W'(junk_rng.next64());
        end
      end
    end
  end

  // tile port: configuration beats first, then the tiles that are due, in random order

  function automatic void idle_tile_inputs();
    tile_valid = 1'b0;
    tile_data = junk_rng.next64();
    tile_last = idle_junk ? junk_rng.chance(50) : 1'b0;
    tile_config = idle_junk ? junk_rng.chance(50) : 1'b0;
    tile_error = idle_junk ? junk_rng.chance(50) : 1'b0;
  endfunction

  // A reset drops tile_valid and moves the epoch on; the beat is then abandoned.
  task automatic drive_beat(logic [63:0] data, bit last, bit config_beat, bit bad, int beat_epoch,
                            output bit sent);
    sent = 1'b0;
    if (epoch != beat_epoch) begin
      return;
    end
    tile_valid = 1'b1;
    tile_data = data;
    tile_last = last;
    tile_config = config_beat;
    tile_error = bad;
    while (!tile_ready && epoch == beat_epoch) begin
      @(negedge core_clk);
    end
    if (epoch != beat_epoch) begin
      return;
    end
    @(negedge core_clk);
    if (epoch != beat_epoch) begin
      return;
    end
    sent = 1'b1;
    idle_tile_inputs();
  endtask

  // A bad tile ends early, or at its last beat, with tile_last and tile_error.
  task automatic send_answer(int position);
    logic [31:0] word;
    logic [63:0] beats[$];
    int cut;
    int answer_epoch;
    bit sent;
    answer_epoch = epoch;
    word = answer_word[position];
    answer_word.delete(position);
    answer_due.delete(position);
    tile_beats(word, previous_frame, current_frame, beats);
    cut = -1;
    if (error_percent > 0 && rng.chance(error_percent)) begin
      cut = rng.chance(30) ? rng.range(0, 1) : rng.range(2, beats.size() - 1);
      retry_words.push_back(word);
      errors_sent++;
    end
    sending_search = word[29];
    foreach (beats[index]) begin
      if (cut >= 0 && index > cut) begin
        break;
      end
      if (index > 0 && rng.chance(gap_percent)) begin
        repeat (rng.range(1, 6)) @(negedge core_clk);
      end
      beat_position = index;
      drive_beat(beats[index], index == beats.size() - 1 || index == cut, 1'b0, index == cut,
                 answer_epoch, sent);
      if (!sent) begin
        break;
      end
    end
    beat_position = -1;
  endtask

  initial begin
    int due[$];
    bit sent;
    tile_busy = 1'b0;
    while (!running) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    forever begin
      if (config_queue.size() > 0) begin
        tile_busy = 1'b1;
        drive_beat(config_queue[0], 1'b1, 1'b1, 1'b0, epoch, sent);
        if (sent) begin
          void'(config_queue.pop_front());
        end
        tile_busy = 1'b0;
        if (!sent) begin
          @(negedge core_clk);
        end
      end else begin
        due.delete();
        foreach (answer_due[index]) begin
          if (answer_due[index] <= cycle) begin
            due.push_back(index);
          end
        end
        if (due.size() > 0 && rst_n) begin
          tile_busy = 1'b1;
          send_answer(due[rng.range(0, due.size() - 1)]);
          tile_busy = 1'b0;
        end else begin
          @(negedge core_clk);
        end
      end
    end
  end

  // frames

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic ste_config_t geometry(int columns, int rows, int z0, int x0, int sz, int sx,
                                           int quality_min, int session, bit stress);
    ste_config_t result;
    result = config_reset();
    result.grid_columns = columns;
    result.grid_rows = rows;
    result.z0 = z0;
    result.x0 = x0;
    result.sz = sz;
    result.sx = sx;
    result.quality_min = quality_min;
    result.session = session;
    result.stress = stress;
    return result;
  endfunction

  // one frame as the top runs it; a reset or the end of the run cuts it short
  task automatic play_frame();
    int frame_epoch;
    bit empty;
    frame_running = 1'b1;
    frame_epoch = epoch;
    kernel_next = 0;
    search_next = 0;
    result_next = 0;
    done_seen = 1'b0;
    frames_total++;
    $display("info: frame %0d at cycle %0d: partition %0d, grid %0d x %0d, %0d points, origin (%0d, %0d), spacing (%0d, %0d), session %0d, stress %0d",
             frame_number, cycle, partition_index, cfg.grid_columns, cfg.grid_rows, points.size(),
             cfg.z0, cfg.x0, cfg.sz, cfg.sx, cfg.session, cfg.stress);

    // configuration beats, then frame_start with treq_ready held low
    ready_low_until = cycle + 1000000;
    queue_configuration();
    while ((config_queue.size() > 0 || tile_busy) && epoch == frame_epoch) begin
      @(negedge core_clk);
    end
    if (epoch == frame_epoch) begin
      wait_cycles(rng.range(0, 3));
    end
    if (epoch != frame_epoch) begin
      frame_running = 1'b0;
      return;
    end
    frame_open = 1'b1;
    frame_start = 1'b1;
    frame_start_cycle = cycle + 1;
    last_activity = cycle;
    ready_low_until = frame_start_cycle + START_HOLD_CYCLES;
    wait_cycles(1);
    frame_start = 1'b0;

    // the first centers of the column pair, or every center of the frame in point order
    foreach (points[index]) begin
      if (centers_ahead || (points[index].row == 0 && points[index].column < 8)) begin
        queue_center(index, cycle + rng.range(2, 8));
      end
    end

    empty = (points.size() == 0);
    while (!done_seen && !(empty && cycle > frame_start_cycle + EMPTY_DONE_CYCLES) &&
           epoch == frame_epoch && cycle < stop_cycle) begin
      @(negedge core_clk);
    end
    if (epoch != frame_epoch || cycle >= stop_cycle) begin
      frame_running = 1'b0;
      return;
    end
    wait_cycles(rng.range(10, 40));
    if (epoch != frame_epoch) begin
      frame_running = 1'b0;
      return;
    end
    frame_open = 1'b0;

    if (kernel_next != points.size() || search_next != points.size() ||
        result_next != points.size() || outstanding != 0 || center_queue.size() != 0 ||
        retry_words.size() != 0) begin
      mismatch($sformatf("frame %0d ended with %0d kernels, %0d search tiles and %0d results of %0d, %0d outstanding, %0d centers unsent, %0d tiles not asked again",
                         frame_number, kernel_next, search_next, result_next, points.size(),
                         outstanding, center_queue.size(), retry_words.size()));
    end
    frame_running = 1'b0;
  endtask

  // Frames are queued as jobs and played one at a time by the frame player, so a reset can
  // cut one short from the scenario.
  class frame_job;
    int partition;
    int number;
    ste_config_t cfg;
    ste_frame previous;
    ste_frame current;
    ste_motion motion;
    bit [1:0] beats;
  endclass

  frame_job jobs[$];

  // a frame of speckle moved by a random motion, on a random geometry
  function automatic void random_job(int partition, int grid_columns, int grid_rows, int number);
    frame_job job;
    int height;
    int width;
    job = new();
    job.partition = partition;
    job.number = number;
    job.beats = config_beats;
    job.cfg = config_reset();
    job.cfg.grid_columns = grid_columns;
    job.cfg.grid_rows = grid_rows;
    job.cfg.z0 = rng.range(-6, 40);
    job.cfg.x0 = rng.range(-6, 20);
    job.cfg.sz = rng.range(6, 24);
    job.cfg.sx = rng.range(3, 10);
    job.cfg.session = rng.range(0, 7);
    job.cfg.stress = rng.chance(30);
    height = 96;
    width = 128;
    job.previous = speckle_frame(height, width, rng);
    job.motion = new(rng.range(-200, 200), rng.range(-120, 120), rng.range(-40, 40),
                     rng.range(-40, 40), height / 2, width / 2);
    job.current = moved_frame(job.previous, job.motion, 2, rng);
    jobs.push_back(job);
  endfunction

  // a frame of given envelopes and geometry
  function automatic void given_job(int partition, ste_config_t frame_cfg, ste_frame previous,
                                    ste_frame current, int number);
    frame_job job;
    job = new();
    job.partition = partition;
    job.number = number;
    job.beats = config_beats;
    job.cfg = frame_cfg;
    job.previous = previous;
    job.current = current;
    job.motion = new(0, 0, 0, 0, 0, 0);
    jobs.push_back(job);
  endfunction

  // frame player
  initial begin
    frame_job job;
    while (!running) begin
      @(negedge core_clk);
    end
    forever begin
      if (jobs.size() > 0) begin
        job = jobs.pop_front();
        partition_index = job.partition;
        frame_number = job.number;
        cfg = job.cfg;
        previous_frame = job.previous;
        current_frame = job.current;
        config_beats = job.beats;
        build_points(job.motion);
        play_frame();
      end else begin
        @(negedge core_clk);
      end
    end
  end

  task automatic wait_frames();
    while (jobs.size() > 0 || frame_running) begin
      @(negedge core_clk);
    end
  endtask

  // rst_n alone, asserted on a falling clock edge; what the partition held is lost
  function automatic void assert_reset();
    rst_n = 1'b0;
    mbist_requested = 1'b0;
    mbist_done_cycle = -1;
    epoch++;
    resets_total++;
    frame_open = 1'b0;
    frame_start = 1'b0;
    tile_busy = 1'b0;
    idle_tile_inputs();
    center_valid = 1'b0;
    config_queue.delete();
    answer_word.delete();
    answer_due.delete();
    retry_words.delete();
    center_queue.delete();
    center_due.delete();
    outstanding = 0;
    tag_next = 0;
    request_held = 1'b0;
    result_held = 1'b0;
    last_request = '0;
    last_result = '0;
    frame_done_before = 1'b0;
    grant_stall_until = 0;
    $display("info: rst_n asserted at cycle %0d, test_mode %0b", cycle, test_mode);
  endfunction

  task automatic pulse_reset(int length);
    assert_reset();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // test_mode changes only while rst_n is asserted
  task automatic change_test_mode(bit value);
    assert_reset();
    wait_cycles(3);
    test_mode = value;
    $display("info: test_mode %0b at cycle %0d", value, cycle);
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(6);
  endtask

  // runs

  // two points a column, a second partition index with a column that runs alone, then no point
  task automatic run_random();
    int partition;
    random_job(0, 8, 2, 0);
    wait_frames();
    partition = rng.range(1, 3);
    random_job(partition, partition + 8 + rng.range(1, 3), 2, 1);
    wait_frames();
    random_job(3, 3, 2, 2);
    wait_frames();
  endtask

  // The power virus: stress mode, full-swing random tiles of one 8 x 24 point frame that
  // outlasts the run, every tile answered at once and every handshake ready.
  task automatic run_virus();
    ste_frame previous;
    ste_frame current;
    ready_held = 1'b1;
    grant_held = 1'b1;
    answer_low = 1;
    answer_high = 1;
    answer_slow_percent = 0;
    gap_percent = 0;
    center_low = 6;
    center_high = 6;
    center_slow_percent = 0;
    stop_cycle = VIRUS_CYCLES;
    previous = uniform_frame(280, 100, rng);
    current = uniform_frame(280, 100, rng);
    for (int column = 0; column < 8; column++) begin
      for (int row = 0; row < 24; row++) begin
        plan_oz[MAX_ROWS * column + row] = rng.range(-3, 3);
        plan_ox[MAX_ROWS * column + row] = rng.range(-2, 2);
      end
    end
    given_job(1, geometry(8, 24, 16, 8, 10, 9, 0, 2, 1'b1), previous, current, 0);
    wait_frames();
    if (cycle < VIRUS_CYCLES) begin
      mismatch($sformatf("virus frame ended at cycle %0d", cycle));
    end
    $display("info: virus ended at cycle %0d with %0d results", cycle, results_total);
    $display("FIGURE virus_end_ns %0.3f", $realtime);
  endtask

  // flat, saturated and binary tiles, whole-sample shifts to every border, faint speckle,
  // a textured row, a gain that saturates the ratio and a peak on the last lag
  task automatic run_patterns();
    ste_frame base;
    ste_frame previous;
    ste_frame current;
    ste_frame periodic;
    ste_frame binary;
    ste_frame fine;
    ste_frame faint;
    ste_frame faint_moved;
    ste_motion motion;
    int low;
    int shift_z[8];
    int shift_x[8];
    int number;
    number = 0;
    predict_offsets = 1'b1;

    // flat, saturated and shifted to every border
    base = speckle_frame(72, 208, rng);
    binary = new(72, 208);
    foreach (binary.sample[index]) begin
      binary.sample[index] = rng.chance(50) ? 8'd255 : 8'd0;
    end
    previous = new(72, 208);
    current = new(72, 208);
    shift_z = '{0, 2, 0, 5, 12, -12, 0, 0};
    shift_x = '{0, 1, 0, -3, 0, 0, 4, -4};
    for (int column = 0; column < 8; column++) begin
      low = 24 * column;
      case (column)
        0: begin
          fill_band(previous, low, low + 24, 90);
          fill_band(current, low, low + 24, 90);
        end
        1: begin
          copy_band(previous, binary, low, low + 24, 0, 0);
          copy_band(current, binary, low, low + 24, shift_z[column], shift_x[column]);
        end
        2: begin
          fill_band(previous, low, low + 24, 255);
          copy_band(current, base, low, low + 24, 0, 0);
        end
        default: begin
          copy_band(previous, base, low, low + 24, 0, 0);
          copy_band(current, base, low, low + 24, shift_z[column], shift_x[column]);
        end
      endcase
    end
    for (int partition = 0; partition < 4; partition++) begin
      given_job(partition, geometry(8, 3, 12, 8, 16, 24, 0, 4, 1'b0), previous, current, number++);
    wait_frames();
    end

    // corners, beyond the window, a flat window, a periodic tie and half samples
    periodic = new(8, 3);
    foreach (periodic.sample[index]) begin
      periodic.sample[index] = byte'(rng.range(0, 255));
    end
    previous = new(72, 208);
    current = new(72, 208);
    shift_z = '{12, -12, 12, -12, 15, 0, 0, 0};
    shift_x = '{4, -4, -4, 4, 6, 0, 0, 0};
    for (int column = 0; column < 8; column++) begin
      low = 24 * column - 4;
      case (column)
        5: begin
          copy_band(previous, base, low, low + 24, 0, 0);
          fill_band(current, low, low + 24, 200);
        end
        6: begin
          for (int z = 0; z < 72; z++) begin
            for (int x = low; x < low + 24; x++) begin
              previous.set(z, x, periodic.at(z % 8, x % 3));
              current.set(z, x, periodic.at(z % 8, x % 3));
            end
          end
        end
        7: begin
          copy_band(previous, base, low, low + 24, 0, 0);
          for (int z = 0; z < 72; z++) begin
            for (int x = low; x < low + 24; x++) begin
              current.set(z, x, (base.at(z, x) + base.at(z - 1, x - 1) + 1) / 2);
            end
          end
        end
        default: begin
          copy_band(previous, base, low, low + 24, 0, 0);
          copy_band(current, base, low, low + 24, shift_z[column], shift_x[column]);
        end
      endcase
    end
    for (int partition = 0; partition < 4; partition++) begin
      given_job(partition, geometry(8, 3, 14, 4, 15, 24, 200, 5, 1'b0), previous, current,
                number++);
    wait_frames();
    end

    // motion growing row by row to the clamps, and a gain of 5 whose mantissas give 16385
    // before the saturation
    previous = speckle_frame(172, 204, rng);
    current = new(172, 204);
    for (int z = 0; z < 172; z++) begin
      for (int x = 160; x < 204; x++) begin
        previous.set(z, x, previous.at(z, x) / 5);
      end
    end
    for (int index = 0; index < 64; index++) begin
      previous.set(58 + index % 8, 174 + index / 8, GAIN_KERNEL[index]);
    end
    for (int z = 0; z < 172; z++) begin
      for (int x = 0; x < 204; x++) begin
        current.set(z, x, previous.at(z, x));
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        int center;
        int shift_axial;
        int shift_lateral;
        shift_axial = (column == 0) ? 11 * (row + 1) : ((column == 1) ? -11 * (row + 1) : 0);
        shift_lateral = (column == 2) ? 3 * (row + 1) : ((column == 3) ? -3 * (row + 1) : 0);
        center = 10 + 48 * row + ((column == 0) ? 11 * row : ((column == 1) ? -11 * row : 0));
        for (int z = center - 14; z < center + 22; z++) begin
          for (int x = 40 * column; x < 40 * column + 40; x++) begin
            current.set(z, x, previous.at(z - shift_axial, x - shift_lateral));
          end
        end
      end
    end
    for (int z = 0; z < 172; z++) begin
      for (int x = 160; x < 204; x++) begin
        current.set(z, x, 5 * previous.at(z - 2, x - 1));
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      given_job(partition, geometry(5, 3, 10, 14, 48, 40, 0, 6, 1'b0), previous, current,
                number++);
    wait_frames();
    end

    // speckle of a few grey levels, and a flat band with one textured row
    fine = speckle_frame(90, 208, rng);
    faint = new(90, 208);
    for (int z = 0; z < 90; z++) begin
      for (int x = 0; x < 208; x++) begin
        faint.set(z, x, 128 + (fine.at(z, x) - 128) / ((z < 30) ? 48 : ((z < 50) ? 20 : 6)));
      end
    end
    motion = new(40, -25, 0, 0, 0, 0);
    faint_moved = moved_frame(faint, motion, 1, rng);
    previous = new(90, 208);
    current = new(90, 208);
    shift_z = '{0, 0, 2, -3, 0, 0, 5, 1};
    shift_x = '{0, 0, 1, 2, 0, 0, -1, 0};
    for (int column = 0; column < 8; column++) begin
      low = 24 * column;
      case (column)
        0, 1, 5: begin
          copy_band(previous, faint, low, low + 24, 0, 0);
          copy_band(current, faint_moved, low, low + 24, 0, 0);
        end
        4: begin
          fill_band(previous, low, low + 24, 128);
          fill_band(current, low, low + 24, 128);
        end
        default: begin
          copy_band(previous, fine, low, low + 24, 0, 0);
          copy_band(current, fine, low, low + 24, shift_z[column], shift_x[column]);
        end
      endcase
    end

    // The textured row is the kernel's last, so the window one axial lag above the
    // match is flat. It sums to zero, so no other row offset correlates.
    for (int row = 0; row < 3; row++) begin
      for (int v = 0; v < 8; v++) begin
        previous.set(16 + 20 * row + 7, 104 + v, 128 + TEXTURE_ROW[v]);
        current.set(16 + 20 * row + 10, 105 + v, 128 + TEXTURE_ROW[v]);
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      given_job(partition, geometry(8, 3, 16, 8, 20, 24, 0, 2, 1'b0), previous, current,
                number++);
    wait_frames();
    end

    // The kernel itself at lag (12, 4), the point's last lag, and a noisy copy at lag (0, 0).
    // The last lag must win, which leaves quality 0.
    previous = speckle_frame(80, 64, rng);
    current = speckle_frame(80, 64, rng);
    for (int column = 0; column < 2; column++) begin
      for (int u = 0; u < 8; u++) begin
        for (int v = 0; v < 8; v++) begin
          int value;
          value = previous.at(30 + u, 10 + 30 * column + v);
          current.set(42 + u, 14 + 30 * column + v, value);
          value += rng.range(-8, 8);
          current.set(30 + u, 10 + 30 * column + v, (value < 0) ? 0 : ((value > 255) ? 255 : value));
        end
      end
    end
    for (int partition = 0; partition < 2; partition++) begin
      given_job(partition, geometry(2, 1, 30, 10, 8, 30, 0, 3, 1'b0), previous, current,
                number++);
    wait_frames();
    end

    run_sweep(number);
    run_curvature(number + 4);
    run_bright(number + 5);
  endtask

  // Whole-sample shifts with centers chosen so that the peak walks over every axial and
  // lateral lag, in bands of decreasing contrast, and centers at the limits so that the
  // displacement clamps.
  task automatic run_sweep(int number);
    ste_frame fine;
    ste_frame previous;
    ste_frame current;
    int divisor[8];
    int shift_z[8];
    int shift_x[8];
    int low;
    int lag_z;
    int lag_x;
    int index;
    fine = speckle_frame(200, 208, rng);
    previous = new(200, 208);
    current = new(200, 208);
    divisor = '{1, 40, 3, 12, 6, 24, 2, 60};
    shift_z = '{3, -2, 40, 1, -40, 4, 0, 2};
    shift_x = '{1, 0, 10, -1, -10, 2, 0, -2};
    for (int column = 0; column < 8; column++) begin
      low = 24 * column;
      for (int z = 0; z < 200; z++) begin
        for (int x = low; x < low + 24; x++) begin
          previous.set(z, x, 128 + (fine.at(z, x) - 128) / divisor[column]);
          current.set(z, x, 128 + (fine.at(z - shift_z[column], x - shift_x[column]) - 128) /
                                  divisor[column] + ((column % 2 == 1) ? rng.range(-1, 1) : 0));
        end
      end
    end
    plan_oz.delete();
    plan_ox.delete();
    for (int column = 0; column < 8; column++) begin
      for (int row = 0; row < 8; row++) begin
        index = MAX_ROWS * column + row;
        if (column == 2 || column == 4) begin
          // limits of the center, so dz and dx clamp
          plan_oz[index] = (column == 2) ? 32 - (row % 3) : -32 + (row % 3);
          plan_ox[index] = (column == 2) ? 8 - (row % 2) : -8 + (row % 2);
        end else begin
          lag_z = -12 + ((3 * row + 7 * column) % 25);
          lag_x = -4 + ((row + 2 * column) % 9);
          plan_oz[index] = shift_z[column] - lag_z;
          plan_ox[index] = shift_x[column] - lag_x;
        end
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      given_job(partition, geometry(8, 8, 20, 8, 20, 24, 0, 7, 1'b0), previous, current,
                number++);
    wait_frames();
    end
    plan_oz.delete();
    plan_ox.delete();
  endtask

  // r2 of lag (i, j) alone, by the model's arithmetic
  function automatic int lag_r2(ste_frame previous, ste_frame current, int kernel_z, int kernel_x,
                                int search_z, int search_x, int i, int j);
    longint kernel;
    longint sample;
    longint sk;
    longint qk;
    longint lane;
    longint window;
    longint squares;
    sk = 0;
    qk = 0;
    lane = 0;
    window = 0;
    squares = 0;
    for (int u = 0; u < KERNEL_SIZE; u++) begin
      for (int v = 0; v < KERNEL_SIZE; v++) begin
        kernel = previous.at(kernel_z + u, kernel_x + v);
        sample = current.at(search_z + i + 12 + u, search_x + j + 4 + v);
        sk += kernel;
        qk += kernel * kernel;
        lane += kernel * sample;
        window += sample;
        squares += sample * sample;
      end
    end
    return squared_ncc(64 * lane - sk * window, 64 * qk - sk * sk, 64 * squares - window * window);
  endfunction

  // A kernel that varies along one axis only is matched exactly at lag (ip, jp) and at every
  // later lag along the other axis, so r2 saturates there. The lag before (ip, jp) on that axis
  // differs in one sample, which is moved until r2 there is 16383: the curvature of the axis is
  // then 1, the smallest that still interpolates, and the fraction is +32.
  function automatic bit flat_curvature(ste_frame previous, ste_frame current, int kernel_z,
                                        int kernel_x, int oz, int ox, int ip, int jp,
                                        bit lateral);
    int search_z;
    int search_x;
    int profile[KERNEL_SIZE];
    int line[TILE_AXIAL];
    int start;
    int first;
    int along;
    int across;
    int value;
    int r2[LAGS];
    int lag_before;
    int lag_after;
    ste_point_t point;
    search_z = kernel_z + oz - 12;
    search_x = kernel_x + ox - 4;
    start = lateral ? ip + 12 : jp + 4;
    first = lateral ? jp + 4 : ip + 12;
    lag_before = lateral ? lag_index(ip, jp - 1) : lag_index(ip - 1, jp);
    lag_after = lateral ? lag_index(ip, jp + 1) : lag_index(ip + 1, jp);

    for (int attempt = 0; attempt < 8; attempt++) begin
      foreach (profile[k]) begin
        profile[k] = rng.range(20, 235);
      end
      foreach (line[t]) begin
        line[t] = (t >= start && t < start + KERNEL_SIZE) ? profile[t - start] : rng.range(20, 235);
      end
      for (int u = 0; u < KERNEL_SIZE; u++) begin
        for (int v = 0; v < KERNEL_SIZE; v++) begin
          previous.set(kernel_z + u, kernel_x + v, profile[lateral ? u : v]);
        end
      end
      for (int a = 0; a < TILE_AXIAL; a++) begin
        for (int b = 0; b < TILE_LATERAL; b++) begin
          along = lateral ? a : b;
          across = lateral ? b : a;
          value = (across >= first - 1) ? line[along] : rng.range(20, 235);
          current.set(search_z + a, search_x + b, value);
        end
      end

      // one sample of the line before the match
      for (int delta = 1; delta <= 30; delta++) begin
        for (int w = 0; w < KERNEL_SIZE; w++) begin
          for (int sign = -1; sign <= 1; sign += 2) begin
            value = profile[w] + sign * delta;
            if (lateral) begin
              current.set(search_z + start + w, search_x + first - 1, value);
            end else begin
              current.set(search_z + first - 1, search_x + start + w, value);
            end
            if (value >= 0 && value <= 255 &&
                lag_r2(previous, current, kernel_z, kernel_x, search_z, search_x,
                       lateral ? ip : ip - 1, lateral ? jp - 1 : jp) == 16383) begin
              point.oz = oz;
              point.ox = ox;
              point.vk = correlation_map(previous, current, kernel_z, kernel_x, search_z,
                                         search_x, r2);
              peak_and_interpolation(r2, point.vk, point);
              if (point.ip == ip && point.jp == jp && point.quality > 0 &&
                  2 * r2[lag_index(ip, jp)] - r2[lag_before] - r2[lag_after] == 1) begin
                return 1'b1;
              end
            end
            if (lateral) begin
              current.set(search_z + start + w, search_x + first - 1, profile[w]);
            end else begin
              current.set(search_z + first - 1, search_x + start + w, profile[w]);
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // a curvature of 1 in each axis, lateral in column 2 and axial in column 6
  task automatic run_curvature(int number);
    ste_frame previous;
    ste_frame current;
    int peak_z[4];
    int peak_x[4];
    int column;
    int row;
    previous = speckle_frame(120, 200, rng);
    current = speckle_frame(120, 200, rng);
    peak_z = '{-2, 5, 3, -10};
    peak_x = '{1, -3, -1, 2};
    plan_oz.delete();
    plan_ox.delete();
    for (int index = 0; index < 4; index++) begin
      column = (index < 2) ? 2 : 6;
      row = index % 2;
      plan_oz[MAX_ROWS * column + row] = 3 * row - 1;
      plan_ox[MAX_ROWS * column + row] = 1 - row;
      if (!flat_curvature(previous, current, 30 + 40 * row, 10 + 25 * column, 3 * row - 1,
                          1 - row, peak_z[index], peak_x[index], index < 2)) begin
        mismatch($sformatf("no tile with a curvature of 1 for point (%0d, %0d)", column, row));
      end
    end
    given_job(2, geometry(7, 2, 30, 10, 40, 25, 0, 6, 1'b0), previous, current, number);
    wait_frames();
    plan_oz.delete();
    plan_ox.delete();
  endtask

  // Speckle near full scale, so the window sum of squares Qs passes 2^21, with the peak on the
  // axial lags -9 to -7 and 4 to 6.
  task automatic run_bright(int number);
    ste_frame fine;
    ste_frame previous;
    ste_frame current;
    int lag_z[8];
    int lag_x[8];
    int index;
    fine = speckle_frame(160, 160, rng);
    previous = new(160, 160);
    current = new(160, 160);
    for (int z = 0; z < 160; z++) begin
      for (int x = 0; x < 160; x++) begin
        previous.set(z, x, 200 + (fine.at(z, x) - 128) / 3);
        current.set(z, x, 200 + (fine.at(z - 5, x - 1) - 128) / 3);
      end
    end
    lag_z = '{-8, 5, -9, 6, -7, 4, -8, 5};
    lag_x = '{-3, 0, 2, 3, -2, 1, 0, -1};
    plan_oz.delete();
    plan_ox.delete();
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < 4; row++) begin
        index = MAX_ROWS * (1 + 4 * slot) + row;
        plan_oz[index] = 5 - lag_z[4 * slot + row];
        plan_ox[index] = 1 - lag_x[4 * slot + row];
      end
    end
    given_job(1, geometry(6, 4, 20, 10, 30, 20, 0, 1, 1'b0), previous, current, number);
    wait_frames();
    plan_oz.delete();
    plan_ox.delete();
  endtask

  // geometry: tiles across every frame edge, odd and fewer than four columns, one point,
  // empty grids, more than 32 columns, and three column pairs
  task automatic run_grid();
    ste_frame envelope[8];
    ste_motion motion;
    int number;
    predict_offsets = 1'b1;
    answer_low = 1;
    answer_high = 12;
    answer_slow_percent = 0;
    envelope[0] = speckle_frame(48, 40, rng);
    for (int index = 1; index < 8; index++) begin
      motion = new(rng.range(-80, 80), rng.range(-50, 50), 0, 0, 0, 0);
      envelope[index] = moved_frame(envelope[index - 1], motion, 2, rng);
    end
    number = 0;

    // three columns of five rows across every edge of a 48 x 40 frame, corners included
    given_job(0, geometry(3, 5, -6, -5, 12, 20, 16, 1, 1'b0), envelope[0], envelope[1], number++);
    wait_frames();
    given_job(2, geometry(3, 5, -6, -5, 12, 20, 16, 1, 1'b0), envelope[1], envelope[2], number++);
    wait_frames();

    // a new grid, one column pair
    given_job(0, geometry(5, 3, 30, -3, 9, 8, 16, 2, 1'b0), envelope[2], envelope[3], number++);
    wait_frames();

    // one point, then a partition past the last column
    given_job(0, geometry(1, 1, 30, -3, 9, 8, 16, 2, 1'b0), envelope[3], envelope[4], number++);
    wait_frames();
    given_job(1, geometry(1, 1, 30, -3, 9, 8, 16, 2, 1'b0), envelope[3], envelope[4], number++);
    wait_frames();

    // empty frames: no column with 40 rows, then no row
    given_job(0, geometry(0, 40, 30, -3, 9, 8, 16, 2, 1'b0), envelope[4], envelope[5], number++);
    wait_frames();
    given_job(3, geometry(5, 0, 30, -3, 9, 8, 16, 2, 1'b0), envelope[4], envelope[5], number++);
    wait_frames();

    // 37 columns act as 32: four column pairs
    given_job(3, geometry(37, 1, 10, -3, 0, 1, 0, 3, 1'b0), envelope[5], envelope[6], number++);
    wait_frames();

    // 18 columns in two rows: the third column pair has one column
    given_job(0, geometry(18, 2, 12, 2, 14, 2, 0, 4, 1'b0), envelope[6], envelope[7], number++);
    wait_frames();
    given_job(1, geometry(18, 2, 12, 2, 14, 2, 0, 4, 1'b1), envelope[6], envelope[7], number++);
    wait_frames();

    // negative positions past the origin row and column
    given_job(1, geometry(6, 4, -40, -30, 14, 6, 16, 5, 1'b0), envelope[7], envelope[0], number++);
    wait_frames();

    // rows past 2047 and columns past 511 wrap to negative positions
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 9; column += 4) begin
        plan_oz[MAX_ROWS * column + row] = rng.range(-6, 6);
        plan_ox[MAX_ROWS * column + row] = rng.range(-3, 3);
      end
    end
    given_job(0, geometry(9, 3, 1990, 480, 80, 11, 0, 6, 1'b0), envelope[0], envelope[1], number++);
    wait_frames();
    plan_oz.delete();
    plan_ox.delete();
  endtask

  task automatic wait_results(int count);
    int target;
    target = results_total + count;
    while (results_total < target) begin
      @(negedge core_clk);
    end
  endtask

  // rst_n alone in mid-tile, in mid-configuration and with the lanes busy, a beat offered in
  // the first cycle after the release, registers left at their reset values, and frames in
  // test_mode with the synchronizer bypassed
  task automatic run_reset();
    ste_frame envelope[4];
    ste_motion motion;
    int beats;
    envelope[0] = speckle_frame(90, 120, rng);
    for (int index = 1; index < 4; index++) begin
      motion = new(rng.range(-90, 90), rng.range(-40, 40), rng.range(-60, 60), 0, 45, 60);
      envelope[index] = moved_frame(envelope[index - 1], motion, 3, rng);
    end
    predict_offsets = 1'b1;
    answer_slow_percent = 0;

    // mid search tile, with the lanes busy
    given_job(1, geometry(8, 3, 20, 10, 14, 12, 32, 3, 1'b0), envelope[0], envelope[1], 0);
    wait_results(2);
    while (!(sending_search && beat_position >= 30)) begin
      @(negedge core_clk);
    end
    pulse_reset(RESET_CYCLES);
    wait_frames();
    given_job(1, geometry(8, 3, 20, 10, 14, 12, 32, 4, 1'b0), envelope[0], envelope[1], 0);
    wait_frames();

    // mid configuration, then the next frame's first beat in the first cycle after the release
    beats = config_total;
    given_job(2, geometry(8, 2, 18, 6, 16, 11, 0, 5, 1'b1), envelope[1], envelope[2], 1);
    while (config_total == beats || config_queue.size() == 0) begin
      @(negedge core_clk);
    end
    pulse_reset(RESET_CYCLES + 1);
    wait_frames();
    given_job(2, geometry(8, 2, 18, 6, 16, 11, 0, 6, 1'b1), envelope[1], envelope[2], 1);
    wait_frames();

    // with the lanes and the normalizer busy, between two points
    given_job(0, geometry(5, 2, 24, 12, 15, 13, 0, 7, 1'b1), envelope[2], envelope[3], 2);
    wait_results(1);
    wait_cycles(rng.range(200, 900));
    pulse_reset(RESET_CYCLES);
    wait_frames();

    // registers at their reset values: only the first beat, then only the second
    config_beats = 2'b01;
    given_job(3, geometry(8, 2, 0, 0, 0, 0, 0, 1, 1'b0), envelope[2], envelope[3], 3);
    wait_frames();
    pulse_reset(RESET_CYCLES + 2);
    wait_cycles(6);
    config_beats = 2'b10;
    given_job(0, geometry(0, 0, 26, 10, 15, 12, 0, 0, 1'b0), envelope[2], envelope[3], 0);
    wait_frames();
    config_beats = 2'b11;

    // test_mode: the reset port passes the synchronizer
    change_test_mode(1'b1);
    given_job(2, geometry(7, 2, 16, 8, 12, 10, 0, 2, 1'b0), envelope[0], envelope[1], 0);
    wait_frames();
    given_job(1, geometry(7, 2, 16, 8, 12, 10, 0, 3, 1'b0), envelope[1], envelope[2], 1);
    wait_results(1);
    wait_cycles(rng.range(100, 600));
    pulse_reset(RESET_CYCLES);
    wait_frames();
    given_job(1, geometry(7, 2, 16, 8, 12, 10, 0, 4, 1'b0), envelope[1], envelope[2], 1);
    wait_frames();
    change_test_mode(1'b0);
    given_job(3, geometry(8, 2, 20, 6, 13, 9, 0, 5, 1'b0), envelope[2], envelope[3], 2);
    wait_frames();
  endtask

  // tiles that end with tile_error, results held by a withheld grant, idle inputs at random
  task automatic run_errors();
    error_percent = 25;
    grant_stall_percent = 20;
    idle_junk = 1'b1;
    random_job(2, 8, 3, 0);
    wait_frames();
    random_job(0, 5, 3, 1);
    wait_frames();
    $display("info: %0d tiles ended with tile_error", errors_sent);
  endtask

  // Every center is offered at frame start in point order, so each is taken as soon as the
  // partition has asked for the search tile of the slot's previous point, ahead of its result.
  task automatic run_centers();
    centers_ahead = 1'b1;
    answer_slow_percent = 30;
    random_job(1, 10, 3, 0);
    wait_frames();
    random_job(3, 8, 2, 1);
    wait_frames();
  endtask

  // memory self-test

  // Arms the faults (the SRAM models clear their faulty arrays at once) and raises
  // mbist_start at a falling edge.
  task automatic start_mbist(site_faults_t plan);
    arm(plan);
    begin_test();
    wait_cycles(2);
    mbist_start = 1'b1;
    mbist_requested = 1'b1;
    mbist_start_cycle = cycle;
    mbist_start_edge = $realtime - period_ns / 2.0;
    mbist_hold_from = cycle + 3;
    mbist_done_cycle = -1;
  endtask

  // Waits for mbist_done and judges the port, the four macros' BIST pins and, at the RTL,
  // the result registers.
  task automatic finish_mbist(string label, site_faults_t plan);
    bit fail_due;
    int figure;
    int sample;
    first_fail_t due;
    string checked;
    while (mbist_done_cycle < 0 && cycle < mbist_start_cycle + MBIST_BUDGET) begin
      @(negedge core_clk);
    end
    if (mbist_done_cycle < 0) begin
      mismatch($sformatf("%s: no mbist_done within %0d cycles", label, MBIST_BUDGET));
      return;
    end
    figure = int'(mbist_done_cycle - 1 - mbist_start_cycle);
    $display("FIGURE mbist_cycles %0d", figure);
    if (figure != MBIST_CYCLES) begin
      mismatch($sformatf("%s: mbist_done rose %0d cycles after mbist_start, %0d due", label,
                         figure, MBIST_CYCLES));
    end

    fail_due = 1'b0;
    for (int site = 0; site < 4; site++) begin
      if (plan[site].kind != NO_FAULT) begin
        fail_due = 1'b1;
      end
    end
    if (mbist_fail_seen != fail_due) begin
      mismatch($sformatf("%s: mbist_fail %b with mbist_done, %b due", label, mbist_fail_seen,
                         fail_due));
    end

    for (int site = 0; site < 4 && sites_bound() > 0; site++) begin
      if (!registered[site]) begin
        mismatch($sformatf("%s: no macro at site %0d", label, site));
        continue;
      end
      sample = $rtoi((rise_time[site] - mbist_start_edge) / period_ns + 0.5);
      if (rises[site] != 1 || high_samples[site] != LEVEL_OPERATIONS + 4) begin
        mismatch($sformatf("%s: %s: BIST_EN rose %0d times and was high for %0d samples, once and %0d due",
                           label, site_path[site], rises[site], high_samples[site],
                           LEVEL_OPERATIONS + 4));
      end else if (sample != MBIST_SAMPLE) begin
        mismatch($sformatf("%s: %s: first BIST_EN sample %0d edges after mbist_start, %0d due",
                           label, site_path[site], sample, MBIST_SAMPLE));
      end

      if (!reader_seen[0]) begin
        continue;
      end
      if (plan[site].kind == NO_FAULT) begin
        if (result_fail[site]) begin
          mismatch($sformatf("%s: %s flagged without a fault (address %0d pass %0d M%0d)", label,
                             site_path[site], result_address[site], result_pass[site],
                             result_element[site]));
        end
        continue;
      end
      due = predict(site_kind[site], plan[site]);
      if (!due.found) begin
        mismatch($sformatf("%s: bench: the reference finds no failure for %s", label,
                           fault_name(plan[site])));
      end else if (!result_fail[site] || result_address[site] != due.address ||
                   result_pass[site] != due.pass || result_element[site] != due.element) begin
        mismatch($sformatf("%s: %s with %s: fail %b address %0d pass %0d M%0d, address %0d pass %0d M%0d due",
                           label, site_path[site], fault_name(plan[site]), result_fail[site],
                           result_address[site], result_pass[site], result_element[site],
                           due.address, due.pass, due.element));
      end else begin
        $display("info: %s: site %0d (%s) %s: first failure at address %0d, pass %0d, M%0d",
                 label, site, kind_name(site_kind[site]), fault_name(plan[site]), due.address,
                 due.pass, due.element);
      end
    end
    checked = reader_seen[0] ? "result registers read" : "no result reader, port alone";
    $display("info: %s: mbist_done after %0d cycles, mbist_fail %b; %s", label, figure,
             mbist_fail_seen, checked);
  endtask

  function automatic void expect_quiet(string label);
    for (int site = 0; site < 4; site++) begin
      if (rises[site] != 0) begin
        mismatch($sformatf("%s: %s: BIST_EN rose", label, site_path[site]));
      end
    end
  endfunction

  task automatic expect_no_test(string label, int idle);
    begin_test();
    wait_cycles(idle);
    expect_quiet(label);
  endtask

  // rst_n in mid-test: BIST_EN falls at once and nothing starts again
  task automatic abort_mbist(string label, int idle);
    int frozen[4];
    assert_reset();
    for (int site = 0; site < 4; site++) begin
      frozen[site] = high_samples[site];
    end
    wait_cycles(2);
    for (int site = 0; site < 4; site++) begin
      if (high_samples[site] != frozen[site]) begin
        mismatch($sformatf("%s: %s: BIST_EN still high after rst_n", label, site_path[site]));
      end
      frozen[site] = high_samples[site];
    end
    wait_cycles(RESET_CYCLES - 2);
    rst_n = 1'b1;
    wait_cycles(idle);
    for (int site = 0; site < 4; site++) begin
      if (rises[site] > 1 || high_samples[site] != frozen[site] ||
          high_samples[site] >= LEVEL_OPERATIONS + 4) begin
        mismatch($sformatf("%s: %s: %0d rises and %0d samples of BIST_EN after the abort", label,
                           site_path[site], rises[site], high_samples[site]));
      end
    end
  endtask

  // One test with a second rising edge in it and a beat offered, a second test after done,
  // an abort by rst_n, a start held high through a reset, then a frame.
  task automatic run_mbist();
    site_faults_t none;
    none = no_faults();
    if (sites_bound() > 0) begin
      $display("info: BIST pins watched at %0d macros", sites_bound());
    end else begin
      $display("info: BIST pins not watched, no bench modules in the macros; ports alone");
    end
    start_mbist(none);
    wait_cycles(8);
    config_queue.push_back(first_beat());
    wait_cycles(3000);
    mbist_start = 1'b0;
    wait_cycles(12);
    mbist_start = 1'b1;
    finish_mbist("test with a second start", none);
    wait_cycles(300);

    mbist_start = 1'b0;
    wait_cycles(6);
    start_mbist(none);
    finish_mbist("test after done", none);
    wait_cycles(40);

    // rst_n in mid-test with mbist_start still high: the start is not taken again
    mbist_start = 1'b0;
    wait_cycles(6);
    start_mbist(none);
    wait_cycles(4000);
    abort_mbist("rst_n in mid-test", 2000);
    mbist_start = 1'b0;
    wait_cycles(10);

    // mbist_start raised while rst_n is low
    assert_reset();
    wait_cycles(2);
    mbist_start = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    expect_no_test("start held high through rst_n", 600);
    mbist_start = 1'b0;
    wait_cycles(10);

    pulse_reset(RESET_CYCLES);
    wait_cycles(6);
    disarm();
    random_job(1, 8, 2, 0);
    wait_frames();
  endtask

  // a start clears every result register that a reader reports
  function automatic void expect_results_clear(string label);
    string text;
    text = "";
    for (int slot = 0; slot < 1; slot++) begin
      if (!reader_seen[slot]) begin
        continue;
      end
      for (int site = 0; site < 4; site++) begin
        if (result_fail[site] || result_address[site] != 0 || result_pass[site] != 0 ||
            result_element[site] != 0) begin
          text = {text, $sformatf(" %0d (fail %b address %0d pass %0d M%0d)", site,
                                  result_fail[site], result_address[site], result_pass[site],
                                  result_element[site])};
        end
      end
    end
    if (text.len() > 0) begin
      mismatch($sformatf("%s: result registers not cleared by the start at sites%s", label, text));
    end
  endfunction

  // The records have no reset, so the chip can unload them after one: after rst_n
  // every record that a reader reports still holds the first failure of the last test.
  function automatic void expect_results_kept(string label, site_faults_t plan);
    first_fail_t due;
    for (int slot = 0; slot < 1; slot++) begin
      if (!reader_seen[slot]) begin
        continue;
      end
      for (int site = 0; site < 4; site++) begin
        if (plan[site].kind == NO_FAULT) begin
          if (result_fail[site]) begin
            mismatch($sformatf("%s: %s flagged without a fault", label, site_path[site]));
          end
          continue;
        end
        due = predict(site_kind[site], plan[site]);
        if (!result_fail[site] || result_address[site] != due.address ||
            result_pass[site] != due.pass || result_element[site] != due.element) begin
          mismatch($sformatf("%s: %s: fail %b address %0d pass %0d M%0d, address %0d pass %0d M%0d kept due",
                             label, site_path[site], result_fail[site], result_address[site],
                             result_pass[site], result_element[site], due.address, due.pass,
                             due.element));
        end
      end
    end
  endfunction

  // Faults in every kind of the partition's macros, one a macro and test, then a test
  // without faults
  task automatic run_mbist_faults();
    site_faults_t plan[$];
    int tests;
    string missing;
    missing = hooks_missing(0, 4);
    if (missing.len() > 0) begin
      mismatch($sformatf("mbist_faults: no faults can be injected:%s", missing));
      return;
    end
    tests = fault_tests(1'b0, plan);
    plan.push_back(no_faults());
    foreach (plan[test]) begin
      pulse_reset(RESET_CYCLES);
      wait_cycles(6);
      if (test > 0) begin
        expect_results_kept($sformatf("after rst_n, test %0d", test), plan[test - 1]);
      end
      start_mbist(plan[test]);
      wait_cycles(20);
      expect_results_clear($sformatf("test %0d, 20 cycles after its start", test + 1));
      finish_mbist((test < tests) ? $sformatf("fault test %0d of %0d", test + 1, tests) :
                                    "test without faults", plan[test]);
      mbist_start = 1'b0;
      disarm();
      wait_cycles(4);
    end
    pulse_reset(RESET_CYCLES);
    wait_cycles(6);
    expect_results_kept("after rst_n, the last test", plan[plan.size() - 1]);
  endtask

  // scenario
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = new(longint'(seed));
    ready_rng = new(longint'(seed) + 1000);
    grant_rng = new(longint'(seed) + 2000);
    junk_rng = new(longint'(seed) + 3000);
    cycle_limit = (test_name == "virus") ? 50000 : 400000;
    stop_cycle = cycle_limit + 1;
    ready_held = 1'b0;
    grant_held = 1'b0;
    grant_stall_percent = 0;
    answer_low = 1;
    answer_high = 40;
    answer_slow_percent = 10;
    gap_percent = 20;
    center_low = 4;
    center_high = 12;
    center_slow_percent = 15;
    far_percent = 15;
    error_percent = 0;
    idle_junk = 1'b0;
    predict_offsets = 1'b0;
    centers_ahead = 1'b0;
    config_beats = 2'b11;
    cycle = 0;
    running = 1'b0;
    checking = 1'b0;
    reset_judged = 1'b0;
    frame_open = 1'b0;
    frame_running = 1'b0;
    done_seen = 1'b0;
    epoch = 0;
    errors = 0;
    frames_total = 0;
    requests_total = 0;
    retries_total = 0;
    errors_sent = 0;
    config_total = 0;
    tag_next = 0;
    results_total = 0;
    resets_total = 0;
    kernel_next = 0;
    search_next = 0;
    result_next = 0;
    outstanding = 0;
    frame_start_cycle = 0;
    last_result_cycle = 0;
    last_activity = 0;
    ready_low_until = 0;
    stretch_until = 0;
    grant_stall_until = 0;
    request_held = 1'b0;
    held_request = '0;
    last_request = '0;
    result_held = 1'b0;
    held_result = '0;
    last_result = '0;
    frame_done_before = 1'b0;
    releasing = 1'b0;
    since_release = 0;
    sending_search = 1'b0;
    beat_position = -1;
    partition_index = 0;
    frame_number = 0;
    cfg = config_reset();
    mbist_requested = 1'b0;
    mbist_start_cycle = 0;
    mbist_start_edge = 0.0;
    mbist_hold_from = 0;
    mbist_done_cycle = -1;
    mbist_fail_seen = 1'b0;

    // reset from time 0; ports are judged once the synchronized reset is released
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    running = 1'b1;
    checking = 1'b1;
    reset_judged = 1'b1;
    watching = 1'b1;

    case (test_name)
      "random": run_random();
      "virus": run_virus();
      "patterns": run_patterns();
      "grid": run_grid();
      "reset": run_reset();
      "errors": run_errors();
      "centers": run_centers();
      "mbist": run_mbist();
      "mbist_faults": run_mbist_faults();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    if (test_name.substr(0, 4) != "mbist") begin
      expect_quiet(test_name);
    end

    // with the bench modules bound, each of the four macros has one, at a site of its own
    for (int site = 0; site < 4; site++) begin
      if (sites_bound() > 0 && !registered[site]) begin
        mismatch($sformatf("no macro at self-test site %0d", site));
      end
    end
    if (ste_mbist_tb_pkg::errors > 0) begin
      mismatch($sformatf("%0d self-test mismatches", ste_mbist_tb_pkg::errors));
    end
    finish_run();
  end

endmodule
