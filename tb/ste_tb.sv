// Self-checking bench of ste_top: host, tile source and strain block
module ste_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ste_pkg::*;
  import ste_model_pkg::*;
  import ste_tb_pkg::*;
  import ste_mbist_tb_pkg::*;

  // ports
  logic core_clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [31:0] req_data;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic iq_clk;
  logic iq_rst_n;
  logic [127:0] iq_in_data;
  logic [127:0] iq_out_data;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  ste_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .iq_clk(iq_clk),
    .iq_rst_n(iq_rst_n),
    .iq_in_data(iq_in_data),
    .iq_out_data(iq_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings; test_name may list several runs, which follow each other after a reset
  string test_name;
  string run_name;
  string run_names[$];
  int seed;
  real period_ns;
  longint cycle_limit;

  ste_random rng;
  ste_random ready_rng;
  ste_random iq_rng;

  // addresses that no register decodes, some aliasing a register under a partial decode
  localparam int UNKNOWN_ADDRESS[8] = '{'h0006, 'h0007, 'h000F, 'h0011, 'h0110,
                                        'h1000, 'h8004, 'hFFFF};

  // a kernel whose variance vk = 716431 makes the mantissa ratio of an exact match at gain 5
  // come out one above 1.0
  localparam int GAIN_KERNEL[64] = '{7, 32, 28, 14, 24, 13, 49, 44, 43, 42, 34, 16, 12, 22, 7, 27,
                                     16, 46, 43, 17, 5, 36, 38, 30, 25, 23, 30, 27, 37, 43, 35, 10,
                                     49, 17, 16, 23, 27, 39, 5, 35, 1, 12, 33, 13, 38, 44, 17, 5,
                                     22, 33, 34, 17, 50, 19, 31, 46, 21, 24, 15, 32, 23, 7, 34, 0};

  // zero-sum texture for a single row
  localparam int TEXTURE_ROW[8] = '{5, -3, 9, -7, 2, -6, 4, -4};

  // stimulus knobs
  int req_ready_percent;
  int m_ready_percent;
  bit m_ready_forced_low;
  int gap_percent;
  int latency_low;
  int latency_high;
  bit random_order;
  int error_percent;
  bit junk_high_bits;
  bit iq_toggle;
  bit verbose;
  int slow_partition;
  int slow_latency;
  int slot_b_latency;
  bit req_ready_forced_low;

  // clocks
  initial begin
    core_clk = 1'b0;
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // iq_clk is asynchronous: 10 ns with an odd phase
  initial begin
    iq_clk = 1'b0;
    #3.1;
    forever begin
      #5.0;
      iq_clk = ~iq_clk;
    end
  end

  // sampled at each core_clk edge
  logic seen_rst_n;
  logic seen_req_valid;
  logic seen_req_ready;
  logic [31:0] seen_req_data;
  logic seen_s_valid;
  logic seen_s_ready;
  logic [63:0] seen_s_data;
  logic seen_s_last;
  logic [1:0] seen_s_user;
  logic seen_m_valid;
  logic seen_m_ready;
  logic [63:0] seen_m_data;
  logic seen_m_last;
  logic seen_mbist_done;
  logic seen_mbist_fail;

  always_ff @(posedge core_clk) begin
    seen_rst_n <= rst_n;
    seen_req_valid <= req_valid;
    seen_req_ready <= req_ready;
    seen_req_data <= req_data;
    seen_s_valid <= s_axis_tvalid;
    seen_s_ready <= s_axis_tready;
    seen_s_data <= s_axis_tdata;
    seen_s_last <= s_axis_tlast;
    seen_s_user <= s_axis_tuser;
    seen_m_valid <= m_axis_tvalid;
    seen_m_ready <= m_axis_tready;
    seen_m_data <= m_axis_tdata;
    seen_m_last <= m_axis_tlast;
    seen_mbist_done <= mbist_done;
    seen_mbist_fail <= mbist_fail;
  end

  // state of the core side
  longint cycle;
  event stepped;
  bit judging;
  int reset_samples;
  int edges_since_release;
  int core_reset_left;
  ste_packet packet_at_release;
  bit release_packet;

  logic last_req_valid;
  logic last_req_ready;
  logic [31:0] last_req_data;
  logic last_m_valid;
  logic last_m_ready;
  logic [63:0] last_m_data;
  logic last_m_last;
  logic last_s_valid;
  logic last_s_ready;
  logic [63:0] last_s_data;
  logic last_s_last;
  logic [1:0] last_s_user;

  ste_engine_model model;
  ste_parser_model parser;
  ste_config_t shadow;
  ste_tb_frame frames[$];
  ste_tb_frame completed[$];
  int frames_started;
  int frames_completed;
  int records_seen;
  int requests_seen;
  int tag_next[PARTITIONS];
  int request_frame[logic [31:0]];

  // START pairs of envelope frames, one for each START write
  ste_frame start_previous[$];
  ste_frame start_current[$];

  // tile source and host
  ste_answer pending[$];
  ste_packet stream_queue[$];
  ste_packet host_queue[$];
  ste_packet stale[$];
  bit stale_armed;
  ste_frame blank_frame;
  ste_packet current_packet;
  bit packet_open;
  int beat_position;
  int gap_left;
  int hold_requests_of;
  ste_answer held[$];
  bit burst_open;
  longint burst_cycle;
  logic [31:0] burst[$];
  int reset_at_search_beat;
  int reset_at_config_beat;
  int stale_sent;
  int injected[6];
  longint last_activity;
  int reset_countdown;
  int beats_left_at_reset;
  int core_resets;

  // cut tiles and the count of the unknown-write run
  typedef struct {
    int leading;
    int idle;
    int data_beats;
    bit cut_unknown;
  } ste_cut_t;
  ste_cut_t cut_plan[$];
  int count_tally;
  int unsettled_counts;
  int sent[string];

  // results
  int errors;
  bit finished;

  // memory self-test
  localparam int MBIST_BUDGET = 100000;
  // Counted from the edge after which mbist_start rises: two synchronizer flops, the start
  // taken at edge 0 one edge later, BIST_EN at edge 1 and the top's first BIST_EN sample at
  // edge 2. The partitions start two edges after the top, and their mbist_done (edge P + 6
  // of their own) reaches the port through the top's input flop and output flop.
  localparam int MBIST_TOP_SAMPLE = 5;
  localparam int MBIST_PARTITION_SAMPLE = 7;
  localparam int MBIST_CYCLES = 3 + LEVEL_OPERATIONS + 10;
  bit mbist_requested;
  longint mbist_start_cycle;
  realtime mbist_start_edge;
  longint mbist_hold_from;
  longint mbist_done_cycle;
  bit mbist_fail_seen;
  bit reset_values_taken;
  logic [31:0] reset_req_data;
  logic [63:0] reset_m_data;
  logic reset_m_last;

  function automatic void mismatch(string text);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  // I/Q reference: two stages behind a two-flop synchronizer
  logic [1:0] iq_sync;
  logic [127:0] iq_stage1;
  logic [127:0] iq_stage2;
  bit iq_judging;
  longint iq_checked;

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      iq_sync <= 2'b00;
    end else begin
      iq_sync <= {iq_sync[0], 1'b1};
    end
  end

  always_ff @(posedge iq_clk or negedge iq_rst_n) begin
    if (!iq_rst_n) begin
      iq_stage1 <= '0;
      iq_stage2 <= '0;
    end else if (iq_sync[1] || test_mode) begin
      iq_stage1 <= iq_in_data;
      iq_stage2 <= iq_stage1;
    end
  end

  always @(negedge iq_clk) begin
    if (iq_judging && !finished) begin
      iq_checked++;
      if (iq_out_data !== iq_stage2) begin
        mismatch($sformatf("iq_out_data %032h, expected %032h", iq_out_data, iq_stage2));
      end
    end
    if (iq_toggle) begin
      iq_in_data = ~iq_in_data;
    end else begin
      iq_in_data = {iq_rng.next64(), iq_rng.next64()};
    end
  end

  // setup

  task automatic setup();
    string name;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    name = "";
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        run_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(position, position)};
      end
    end
    run_name = run_names[0];
    iq_rng = new(longint'(seed) + 2000);
    cycle_limit = 200000;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    judging = 1'b0;
    reset_samples = 0;
    edges_since_release = 0;
    core_reset_left = 0;
    packet_at_release = null;
    release_packet = 1'b0;
    iq_judging = 1'b0;
    iq_checked = 0;
    fresh_run();

    last_req_valid = 1'b0;
    last_req_ready = 1'b0;
    last_req_data = '0;
    last_m_valid = 1'b0;
    last_m_ready = 1'b0;
    last_m_data = '0;
    last_m_last = 1'b0;
    last_s_valid = 1'b0;
    last_s_ready = 1'b0;
    last_s_data = '0;
    last_s_last = 1'b0;
    last_s_user = '0;

    // every input driven from time 0
    rst_n = 1'b1;
    iq_rst_n = 1'b1;
    req_ready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    iq_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    mbist_requested = 1'b0;
    mbist_start_cycle = 0;
    mbist_start_edge = 0.0;
    mbist_hold_from = 0;
    mbist_done_cycle = -1;
    mbist_fail_seen = 1'b0;
    reset_values_taken = 1'b0;
  endtask

  // Knobs, draws and bookkeeping of one run. A later run of a list starts from the same
  // draws as it would alone.
  function automatic void fresh_run();
    rng = new(longint'(seed));
    ready_rng = new(longint'(seed) + 1000);

    req_ready_percent = 100;
    m_ready_percent = 100;
    m_ready_forced_low = 1'b0;
    gap_percent = 0;
    latency_low = 2;
    latency_high = 6;
    random_order = 1'b0;
    error_percent = 0;
    junk_high_bits = 1'b0;
    iq_toggle = 1'b0;
    slow_partition = -1;
    slow_latency = 0;
    slot_b_latency = 0;
    req_ready_forced_low = 1'b0;

    model = new();
    parser = new();
    shadow = config_reset();
    frames.delete();
    completed.delete();
    frames_started = 0;
    frames_completed = 0;
    records_seen = 0;
    requests_seen = 0;
    foreach (tag_next[partition]) begin
      tag_next[partition] = 0;
    end
    request_frame.delete();
    start_previous.delete();
    start_current.delete();
    pending.delete();
    stream_queue.delete();
    host_queue.delete();
    stale.delete();
    stale_armed = 1'b0;
    current_packet = null;
    packet_open = 1'b0;
    beat_position = 0;
    gap_left = 0;
    hold_requests_of = -1;
    held.delete();
    burst_open = 1'b0;
    burst_cycle = 0;
    burst.delete();
    reset_at_search_beat = -1;
    reset_at_config_beat = -1;
    stale_sent = 0;
    foreach (injected[kind]) begin
      injected[kind] = 0;
    end
    last_activity = 0;
    reset_countdown = -1;
    beats_left_at_reset = 0;
    core_resets = 0;
    cut_plan.delete();
    count_tally = 0;
    unsettled_counts = 0;
    sent.delete();
  endfunction

  // core reset: rst_n falls now and rises after the given number of edges
  function automatic void core_reset(int edges);
    rst_n = 1'b0;
    core_reset_left = edges;
    core_resets++;
    mbist_requested = 1'b0;
    mbist_done_cycle = -1;
    beats_left_at_reset = packet_open ? current_packet.length() - beat_position : 0;
    frames.delete();
    parser.reset();
    model.reset();
    shadow = config_reset();
    foreach (tag_next[partition]) begin
      tag_next[partition] = 0;
    end
    request_frame.delete();
    start_previous.delete();
    start_current.delete();
    host_queue.delete();

    // answers not yet on the stream arrive after the reset, as stale responses
    foreach (held[index]) begin
      stale.push_back(tile_packet(held[index].word, held[index].previous, held[index].current));
    end
    held.delete();
    foreach (pending[index]) begin
      stale.push_back(tile_packet(pending[index].word, pending[index].previous,
                                  pending[index].current));
    end
    pending.delete();
    foreach (stream_queue[index]) begin
      if (stream_queue[index].user[0][0] == 1'b0) begin
        stale.push_back(stream_queue[index]);
      end
    end
    stream_queue.delete();
    stale_armed = 1'b0;
    $display("info: rst_n asserted at cycle %0d for %0d cycles, %0d stale answers", cycle, edges,
             stale.size());
  endfunction

  // one edge of core_clk, seen 1 ns after it

  task automatic step();
    bit in_reset_window;
    cycle++;

    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        if (release_packet) begin
          host_queue.push_back(packet_at_release);
          release_packet = 1'b0;
        end
      end
    end

    // reset window: rst_n low at the edge or the synchronizer still releasing
    if (!seen_rst_n) begin
      reset_samples++;
      edges_since_release = 0;
      if (reset_samples >= 2) begin
        judging = 1'b1;
      end
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    in_reset_window = !seen_rst_n || edges_since_release <= release_edges();

    if (judging) begin
      check_protocol(in_reset_window);
      check_mbist_ports();
      if (!in_reset_window) begin
        if (seen_req_valid && seen_req_ready) begin
          take_request(seen_req_data);
          last_activity = cycle;
        end
        if (seen_s_valid && seen_s_ready) begin
          take_beat(seen_s_data, seen_s_last, seen_s_user);
          last_activity = cycle;
        end
        if (seen_m_valid && seen_m_ready) begin
          take_output(seen_m_data, seen_m_last);
          last_activity = cycle;
        end
      end
    end

    // rst_n falls after the beats of this edge, which the design has already taken
    if (reset_countdown == 0) begin
      core_reset(4);
    end
    if (reset_countdown >= 0) begin
      reset_countdown--;
    end

    drive_source();
    drive_readies();

    if (cycle >= cycle_limit) begin
      mismatch($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end
    if (frames.size() > 0 && cycle - last_activity > 40000) begin
      mismatch($sformatf("watchdog: no transfer for 40000 cycles, frame %0d open",
                         frames[0].number));
      finish_run();
    end
  endtask

  // edges from the rst_n rise to the core's release; test_mode bypasses the synchronizers
  function automatic int release_edges();
    return test_mode ? 1 : 3;
  endfunction

  // valid/ready rules on the three streams
  function automatic void check_protocol(bit in_reset_window);
    if (in_reset_window) begin
      if (seen_s_ready) begin
        mismatch("s_axis_tready high while the core is in reset");
      end
      if (seen_req_valid) begin
        mismatch("req_valid high while the core is in reset");
      end
      if (seen_m_valid) begin
        mismatch("m_axis_tvalid high while the core is in reset");
      end
    end else begin
      if (edges_since_release == release_edges() + 1 && !seen_s_ready) begin
        mismatch("s_axis_tready did not rise on the first edge after the reset release");
      end
      if (edges_since_release > release_edges() + 1) begin
        if (last_req_valid && !last_req_ready) begin
          assert (seen_req_valid && seen_req_data == last_req_data)
          else mismatch($sformatf("req_valid dropped or req_data changed before the transfer (%08h -> %0b %08h)",
                                  last_req_data, seen_req_valid, seen_req_data));
        end
        if (last_m_valid && !last_m_ready) begin
          assert (seen_m_valid && seen_m_data == last_m_data && seen_m_last == last_m_last)
          else mismatch($sformatf("m_axis_tvalid dropped or data changed before the transfer (%016h -> %0b %016h)",
                                  last_m_data, seen_m_valid, seen_m_data));
        end
        if (last_s_valid && !last_s_ready) begin
          assert (seen_s_valid && seen_s_data == last_s_data && seen_s_last == last_s_last &&
                  seen_s_user == last_s_user)
          else mismatch("bench: s_axis beat withdrawn before the transfer");
        end
      end
    end
    last_req_valid = seen_req_valid;
    last_req_ready = seen_req_ready;
    last_req_data = seen_req_data;
    last_m_valid = seen_m_valid;
    last_m_ready = seen_m_ready;
    last_m_data = seen_m_data;
    last_m_last = seen_m_last;
    last_s_valid = seen_s_valid;
    last_s_ready = seen_s_ready;
    last_s_data = seen_s_data;
    last_s_last = seen_s_last;
    last_s_user = seen_s_user;
  endfunction

  // Self-test ports in every run. While rst_n is low done and fail are low and the core
  // outputs show their reset values. Without a start since rst_n they stay low; from edge 0
  // of a test until rst_n the core outputs stand at their reset values, and once done has
  // risen, done and fail hold until rst_n or the next start.
  function automatic void check_mbist_ports();
    if (!seen_rst_n) begin
      if (reset_samples >= 2) begin
        if (seen_mbist_done || seen_mbist_fail) begin
          mismatch($sformatf("mbist_done %b mbist_fail %b while rst_n is low", seen_mbist_done,
                             seen_mbist_fail));
        end
        reset_req_data = seen_req_data;
        reset_m_data = seen_m_data;
        reset_m_last = seen_m_last;
        reset_values_taken = 1'b1;
      end
      return;
    end
    if (!mbist_requested) begin
      if (seen_mbist_done || seen_mbist_fail) begin
        mismatch($sformatf("mbist_done %b mbist_fail %b without a self-test since rst_n",
                           seen_mbist_done, seen_mbist_fail));
      end
      return;
    end

    if (cycle >= mbist_hold_from) begin
      if (seen_s_ready || seen_req_valid || seen_m_valid) begin
        mismatch($sformatf("self-test: s_axis_tready %b req_valid %b m_axis_tvalid %b, %0d cycles after the start",
                           seen_s_ready, seen_req_valid, seen_m_valid, cycle - mbist_start_cycle));
      end
      if (reset_values_taken && (seen_req_data !== reset_req_data ||
                                 seen_m_data !== reset_m_data || seen_m_last !== reset_m_last)) begin
        mismatch($sformatf("self-test: req_data %08h m_axis_tdata %016h m_axis_tlast %b, reset values %08h %016h %b",
                           seen_req_data, seen_m_data, seen_m_last, reset_req_data, reset_m_data,
                           reset_m_last));
      end
    end
    if (cycle == mbist_hold_from && seen_mbist_done) begin
      mismatch("self-test: mbist_done not cleared at edge 0 of the test");
    end

    if (mbist_done_cycle < 0) begin
      if (cycle > mbist_hold_from && seen_mbist_done) begin
        mbist_done_cycle = cycle;
        mbist_fail_seen = seen_mbist_fail;
      end
    end else if (!seen_mbist_done || seen_mbist_fail != mbist_fail_seen) begin
      mismatch($sformatf("self-test: mbist_done %b mbist_fail %b, %0d cycles after done rose with fail %b",
                         seen_mbist_done, seen_mbist_fail, cycle - mbist_done_cycle,
                         mbist_fail_seen));
      mbist_fail_seen = seen_mbist_fail;
    end
  endfunction

  // requests

  function automatic string request_text(logic [31:0] word);
    return $sformatf("%08h (partition %0d, %s, session %0d, frame %0d, tag %0d, axial %0d, lateral %0d)",
                     word, word[31:30], word[29] ? "search" : "kernel", word[28:26], word[25:24],
                     word[23:22],
                     sign_extend(longint'(word[21:10]), AXIAL_W),
                     sign_extend(longint'(word[9:0]), LATERAL_W));
  endfunction

  function automatic void take_request(logic [31:0] word);
    int partition;
    int matched;
    ste_answer answer;
    partition = int'(word[31:30]);
    requests_seen++;
    if (burst_open) begin
      if (burst.size() == 0 || cycle == burst_cycle + 1) begin
        burst.push_back(word);
        burst_cycle = cycle;
      end else begin
        burst_open = 1'b0;
      end
    end
    if (verbose) begin
      $display("trace: cycle %0d request %s", cycle, request_text(word));
    end

    if (int'(word[23:22]) != tag_next[partition]) begin
      mismatch($sformatf("request %s: tag %0d expected", request_text(word),
                         tag_next[partition]));
    end
    tag_next[partition] = (int'(word[23:22]) + 1) % 4;

    parser.request(word);
    if (parser.outstanding_of(partition) > 2) begin
      mismatch($sformatf("request %s: partition %0d has %0d requests outstanding",
                         request_text(word), partition, parser.outstanding_of(partition)));
    end

    matched = -1;
    foreach (frames[index]) begin
      if (matched < 0 && frames[index].take_request(word)) begin
        matched = index;
      end
    end
    if (matched < 0) begin
      if (frames.size() == 0) begin
        mismatch($sformatf("request %s while no frame runs", request_text(word)));
      end else begin
        mismatch($sformatf("request %s matches no tile of frame %0d (session %0d, frame bits %0d); open:%s",
                           request_text(word), frames[0].number, frames[0].result.cfg.session,
                           frames[0].result.number % 4, frames[0].expected_requests(partition, 6)));
        answer = new();
        answer.word = word;
        answer.previous = frames[0].previous;
        answer.current = frames[0].current;
        answer.due = cycle + latency_low;
        pending.push_back(answer);
      end
      return;
    end

    // a request of the next frame: the frame before has ended inside
    for (int index = 0; index < matched; index++) begin
      if (frames[index].missing_requests() > 0) begin
        mismatch($sformatf("request %s of frame %0d while frame %0d still lacks %0d tiles",
                           request_text(word), frames[matched].number, frames[index].number,
                           frames[index].missing_requests()));
      end
      if (!frames[index].drops_fixed) begin
        frames[index].drops_fixed = 1'b1;
        frames[index].drops = parser.dropped;
      end
    end

    if (!frames[matched].requested && stale.size() > 0) begin
      stale_armed = 1'b1;
    end
    frames[matched].requested = 1'b1;
    request_frame[word] = frames[matched].number;

    answer = new();
    answer.word = word;
    answer.previous = frames[matched].previous;
    answer.current = frames[matched].current;
    answer.due = cycle + rng.range(latency_low, latency_high);
    if (partition == slow_partition) begin
      answer.due += slow_latency;
    end
    if (word[29] && frames[matched].asked_point >= 0 &&
        (frames[matched].asked_point / MAX_ROWS / PARTITIONS) % 2 == 1) begin
      answer.due += slot_b_latency;
    end
    if (hold_requests_of == partition) begin
      held.push_back(answer);
      hold_requests_of = -1;
    end else begin
      pending.push_back(answer);
    end
  endfunction

  // input stream beats as the parser sees them

  function automatic void take_beat(logic [63:0] data, bit last, logic [1:0] user);
    logic [31:0] key;
    if (verbose) begin
      $display("trace: cycle %0d beat %016h last %0b user %02b (%s, beat %0d of %0d)", cycle, data, last, user,
               packet_open ? current_packet.label : "none", beat_position,
               packet_open ? current_packet.length() : 0);
    end
    parser.beat(data, last, user);

    foreach (parser.ended_word[index]) begin
      key = parser.ended_word[index] & ~32'h00C0_0000;
      if (request_frame.exists(parser.ended_word[index])) begin
        foreach (frames[number]) begin
          if (frames[number].number == request_frame[parser.ended_word[index]]) begin
            if (parser.ended_good[index]) begin
              frames[number].drops_low = parser.dropped;
            end else begin
              frames[number].credits.push_back(key);
            end
          end
        end
        request_frame.delete(parser.ended_word[index]);
      end
    end

    if (parser.beat_event == BEAT_WRITE) begin
      if (config_write(shadow, parser.write_address, parser.write_data)) begin
        start_written();
      end
    end

    // source side: the beat has gone
    if (packet_open) begin
      beat_position++;
      if (current_packet.label.substr(0, 3) == "tile" && current_packet.data[0][29] &&
          beat_position == reset_at_search_beat) begin
        reset_at_search_beat = -1;
        core_reset(4);
      end else if (current_packet.user[0][0] && beat_position == reset_at_config_beat) begin
        reset_at_config_beat = -1;
        core_reset(4);
      end
      if (beat_position == current_packet.reset_after) begin
        reset_countdown = current_packet.reset_delay;
      end
      if (beat_position >= current_packet.length()) begin
        packet_open = 1'b0;
        if (ready_rng.chance(gap_percent)) begin
          gap_left = ready_rng.range(1, 4);
        end
        if (current_packet.idle_after > 0) begin
          gap_left = current_packet.idle_after;
        end
      end
    end
  endfunction

  function automatic void start_written();
    ste_tb_frame frame;
    ste_frame previous;
    ste_frame current;
    if (start_previous.size() == 0) begin
      mismatch("bench: START without envelope frames");
      return;
    end
    previous = start_previous.pop_front();
    current = start_current.pop_front();
    if (frames.size() >= 2) begin
      $display("info: START at cycle %0d while a frame is held, not counted", cycle);
      return;
    end
    frame = new(frames_started, model.run(shadow, previous, current), previous, current);
    frame.drops_low = parser.dropped;
    frames_started++;
    frames.push_back(frame);
    $display("info: frame %0d started at cycle %0d: %0d x %0d points, session %0d, previous-valid %0b, gated %0d",
             frame.number, cycle, frame.result.columns, frame.result.rows, shadow.session,
             frame.result.previous_valid, frame.result.gated());
  endfunction

  // output stream

  function automatic string point_text(ste_tb_frame frame, int index);
    ste_point_t point;
    point = frame.result.point[index];
    return $sformatf("center (%0d, %0d), peak (%0d, %0d) r2 %0d, fraction (%0d, %0d), quality %0d, raw (%0d, %0d), previous-valid %0b",
                     point.oz, point.ox, point.ip, point.jp, point.rp, point.fz, point.fx,
                     point.quality, point.raw_dz, point.raw_dx, frame.result.previous_valid);
  endfunction

  function automatic void take_output(logic [63:0] data, bit last);
    ste_tb_frame frame;
    logic [63:0] expected;
    int index;
    int column;
    int row;
    int drops;

    if (frames.size() == 0) begin
      mismatch($sformatf("record %016h while no frame runs", data));
      return;
    end
    frame = frames[0];
    if (verbose) begin
      $display("trace: cycle %0d record %016h last %0b", cycle, data, last);
    end

    if (data[63:62] == 2'd0) begin
      if (last) begin
        mismatch($sformatf("frame %0d: tlast on displacement record %016h", frame.number, data));
      end
      index = int'(data[41:32]);
      column = index / MAX_ROWS;
      row = index % MAX_ROWS;
      if (!frame.result.in_grid(index)) begin
        mismatch($sformatf("frame %0d: record %016h for point (%0d, %0d) outside the grid",
                           frame.number, data, column, row));
        return;
      end
      if (frame.received[index]) begin
        mismatch($sformatf("frame %0d: second record for point (%0d, %0d)", frame.number,
                           column, row));
        return;
      end
      if (row != frame.next_row[column]) begin
        mismatch($sformatf("frame %0d: point (%0d, %0d) arrived before row %0d of its column",
                           frame.number, column, row, frame.next_row[column]));
      end
      if (verbose) begin
        $display("trace: frame %0d point (%0d, %0d): %s", frame.number, column, row,
                 point_text(frame, index));
      end
      frame.next_row[column] = row + 1;
      frame.received[index] = 1'b1;
      frame.records++;
      if (data[9:0] == 10'd0) begin
        frame.gated++;
      end
      records_seen++;
      expected = frame.result.record(index);
      if (data !== expected) begin
        mismatch($sformatf("frame %0d point (%0d, %0d): dz %0d dx %0d quality %0d, expected dz %0d dx %0d quality %0d (%016h vs %016h); model: %s",
                           frame.number, column, row, sign_extend(longint'(data[31:20]), DZ_W),
                           sign_extend(longint'(data[19:10]), DX_W), data[9:0],
                           frame.result.point[index].dz, frame.result.point[index].dx,
                           frame.result.point[index].qe, data, expected,
                           point_text(frame, index)));
      end
      if (frame.first_result[column % PARTITIONS] < 0) begin
        frame.first_result[column % PARTITIONS] = cycle;
      end
      frame.record_cycle.push_back(cycle);
    end else if (data[63:62] == 2'd1) begin
      if (!last) begin
        mismatch($sformatf("frame %0d: status record without tlast", frame.number));
      end
      if (frame.records != frame.result.count()) begin
        mismatch($sformatf("frame %0d: status record after %0d of %0d records", frame.number,
                           frame.records, frame.result.count()));
      end
      if (frame.missing_requests() > 0) begin
        mismatch($sformatf("frame %0d: %0d points lack a kernel or search request",
                           frame.number, frame.missing_requests()));
      end
      // The record is written after the frame's last input, when every count made before
      // it is complete. A count made after that may or may not be in it, so the count
      // must lie between the two.
      drops = frame.drops_fixed ? frame.drops : parser.dropped;
      if (frame.drops_low != drops) begin
        unsettled_counts++;
        $display("info: frame %0d: drop count stepped from %0d to %0d after the last input of the frame",
                 frame.number, frame.drops_low, drops);
        if (int'(data[31:16]) >= frame.drops_low && int'(data[31:16]) <= drops) begin
          drops = int'(data[31:16]);
        end
      end
      expected = status_word(frame.result.number, drops, frame.result.count(),
                             frame.result.gated());
      if (data !== expected) begin
        mismatch($sformatf("frame %0d: status %016h (frame %0d, dropped %0d, records %0d, gated %0d), expected %016h (frame %0d, dropped %0d, records %0d, gated %0d)",
                           frame.number, data, data[47:32], data[31:16], data[10:0], data[58:48],
                           expected, frame.result.number, drops, frame.result.count(),
                           frame.result.gated()));
      end
      if (int'(data[58:48]) != frame.gated) begin
        mismatch($sformatf("frame %0d: status gated %0d, but %0d of its records had quality 0",
                           frame.number, data[58:48], frame.gated));
      end
      $display("info: frame %0d ended at cycle %0d: %0d records, dropped %0d, gated %0d",
               frame.number, cycle, frame.records, drops, data[58:48]);
      completed.push_back(frame);
      void'(frames.pop_front());
      frames_completed++;
    end else begin
      mismatch($sformatf("frame %0d: record %016h of unknown kind", frame.number, data));
    end
  endfunction

  // tile source

  // the packets of one answer, with an error now and then in the error run
  function automatic void queue_answer(ste_answer answer);
    ste_packet good;
    ste_packet packet;
    logic [31:0] junk;
    int position;
    int expected_last;
    int kind;
    int length;
    bit cut;

    if (cut_plan.size() > 0) begin
      cut_tile(answer, cut_plan.pop_front());
      return;
    end

    good = tile_packet(answer.word, answer.previous, answer.current);
    if (junk_high_bits) begin
      good.data[0][63:32] = 32'(rng.next64());
      for (int beat = 1; beat < good.length(); beat++) begin
        good.user[beat][0] = rng.chance(50);
      end
    end
    expected_last = answer.word[29] ? SEARCH_BEATS : KERNEL_BEATS;
    if (!rng.chance(error_percent)) begin
      stream_queue.push_back(good);
      return;
    end

    kind = rng.range(0, 4);
    injected[kind]++;
    case (kind)
      // tlast early
      0: begin
        packet = new({good.label, " truncated"});
        length = rng.chance(30) ? 1 : rng.range(2, expected_last);
        for (int beat = 0; beat < length; beat++) begin
          packet.add(good.data[beat], beat == length - 1, good.user[beat]);
        end
        stream_queue.push_back(packet);
      end
      // the expected last beat lacks tlast; half of these never send tlast, so the
      // next packet's first beat ends them
      1: begin
        cut = rng.chance(50);
        if (cut) begin
          injected[5]++;
        end
        packet = new({good.label, cut ? " overlong, cut" : " overlong"});
        length = expected_last + 1 + rng.range(1, 3);
        for (int beat = 0; beat < length; beat++) begin
          packet.add((beat <= expected_last) ? good.data[beat] : 64'(rng.next64()),
                     beat == length - 1 && !cut, (beat == 0) ? 2'b10 : 2'b00);
        end
        stream_queue.push_back(packet);
      end
      // wrong session or tag, then the real answer
      2: begin
        junk = answer.word;
        do begin
          case (rng.range(0, 2))
            0: junk[28:26] = junk[28:26] ^ 3'(rng.range(1, 7));
            1: junk[25:24] = junk[25:24] ^ 2'(rng.range(1, 3));
            default: junk[23:22] = junk[23:22] ^ 2'(rng.range(1, 3));
          endcase
        end while (parser.find_outstanding(junk, position));
        packet = tile_packet(junk, answer.previous, answer.current);
        packet.label = {packet.label, " unmatched"};
        stream_queue.push_back(packet);
        stream_queue.push_back(good);
      end
      // beats without a first beat, then the real answer
      3: begin
        packet = new("stray");
        length = rng.range(1, 3);
        for (int beat = 0; beat < length; beat++) begin
          packet.add(64'(rng.next64()), beat == length - 1 && rng.chance(60), 2'b00);
        end
        stream_queue.push_back(packet);
        stream_queue.push_back(good);
      end
      // a first beat inside the open tile: a write to an unknown address
      default: begin
        packet = new({good.label, " interrupted"});
        length = rng.range(1, expected_last);
        for (int beat = 0; beat < length; beat++) begin
          packet.add(good.data[beat], 1'b0, good.user[beat]);
        end
        stream_queue.push_back(packet);
        packet = new("configuration");
        packet.add(config_beat(UNKNOWN_ADDRESS[rng.range(0, 7)], 32'(rng.next64())), 1'b1,
                   2'b11);
        stream_queue.push_back(packet);
      end
    endcase
  endfunction

  function automatic void drive_source();
    int choice;
    int due_count;

    // stale answers go out once the new frame has asked for its first tile
    if (stale_armed) begin
      foreach (stale[index]) begin
        stream_queue.push_front(stale[stale.size() - 1 - index]);
      end
      stale_sent += stale.size();
      stale.delete();
      stale_armed = 1'b0;
    end

    // answers whose latency has passed
    due_count = 0;
    foreach (pending[index]) begin
      if (pending[index].due <= cycle) begin
        due_count++;
      end
    end
    if (due_count > 0 && stream_queue.size() == 0) begin
      choice = random_order ? rng.range(0, due_count - 1) : 0;
      foreach (pending[index]) begin
        if (pending[index].due <= cycle) begin
          if (choice == 0) begin
            queue_answer(pending[index]);
            pending.delete(index);
            break;
          end
          choice--;
        end
      end
    end

    // next packet: the host first
    if (!packet_open && gap_left == 0) begin
      if (host_queue.size() > 0) begin
        current_packet = host_queue.pop_front();
        packet_open = 1'b1;
        beat_position = 0;
      end else if (stream_queue.size() > 0) begin
        current_packet = stream_queue.pop_front();
        packet_open = 1'b1;
        beat_position = 0;
      end
    end
    if (gap_left > 0) begin
      gap_left--;
    end

    if (packet_open) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current_packet.data[beat_position];
      s_axis_tlast = current_packet.last[beat_position];
      s_axis_tuser = current_packet.user[beat_position];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
      s_axis_tuser = '0;
    end
  endfunction

  function automatic void drive_readies();
    if (ready_rng.chance(25)) begin
      req_ready = ready_rng.chance(req_ready_percent);
    end
    if (req_ready_percent >= 100) begin
      req_ready = 1'b1;
    end
    if (req_ready_forced_low) begin
      req_ready = 1'b0;
    end
    if (m_ready_forced_low) begin
      m_axis_tready = 1'b0;
    end else if (m_ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (ready_rng.chance(25)) begin
      m_axis_tready = ready_rng.chance(m_ready_percent);
    end
  endfunction

  // host

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  function automatic void host_write(int address[$], logic [31:0] value[$]);
    host_queue.push_back(config_packet(address, value, rng, junk_high_bits));
  endfunction

  function automatic ste_packet configure_packet(ste_config_t cfg);
    int address[$];
    logic [31:0] value[$];
    address.push_back(REG_GRID);
    address.push_back(REG_ORIGIN);
    address.push_back(REG_SPACING);
    address.push_back(REG_QUALITY);
    address.push_back(REG_SESSION);
    address.push_back(REG_MODE);
    value.push_back({18'h0, 6'(cfg.grid_rows), 2'b00, 6'(cfg.grid_columns)});
    value.push_back({6'h0, 10'(cfg.x0), 4'h0, 12'(cfg.z0)});
    value.push_back({16'h0, 8'(cfg.sx), 8'(cfg.sz)});
    value.push_back(32'(cfg.quality_min));
    value.push_back(32'(cfg.session));
    value.push_back(32'(cfg.stress));
    return config_packet(address, value, rng, junk_high_bits);
  endfunction

  function automatic void host_configure(ste_config_t cfg);
    host_queue.push_back(configure_packet(cfg));
  endfunction

  function automatic void host_start(ste_frame previous, ste_frame current);
    int address[$];
    logic [31:0] value[$];
    start_previous.push_back(previous);
    start_current.push_back(current);
    address.push_back(REG_START);
    value.push_back(32'(rng.next64()));
    host_write(address, value);
  endfunction

  task automatic wait_requested();
    while (frames.size() == 0 || !frames[frames.size() - 1].requested) begin
      @(stepped);
    end
  endtask

  task automatic wait_completed(int count);
    while (frames_completed < count) begin
      @(stepped);
    end
  endtask

  task automatic wait_started(int count);
    while (frames_started < count) begin
      @(stepped);
    end
  endtask

  // The model's count for the newest frame must fall in the range its case was built for,
  // so a change of the stimulus cannot quietly turn a case into another one.
  function automatic void expect_gated(string label, int low, int high);
    int gated;
    if (frames.size() == 0) begin
      mismatch($sformatf("bench: no frame for the %s case", label));
      return;
    end
    gated = frames[frames.size() - 1].result.gated();
    if (gated < low || gated > high) begin
      mismatch($sformatf("bench: %s frame %0d has %0d gated points, %0d to %0d intended", label,
                         frames[frames.size() - 1].number, gated, low, high));
    end
  endfunction

  // the status records held back by m_axis_tready must leave right after its release
  function automatic void expect_waiting(longint released, int limit);
    $display("info: last status record %0d cycles after the release of m_axis_tready",
             cycle - released);
    if (cycle - released > limit) begin
      mismatch($sformatf("bench: status records not all waiting in the FIFO, the last came %0d cycles after the release",
                         cycle - released));
    end
  endfunction

  // points of the newest frame with a quality above 0 that QUALITY gates
  function automatic int threshold_gated();
    ste_frame_result result;
    int total;
    total = 0;
    result = frames[frames.size() - 1].result;
    for (int index = 0; index < POINTS; index++) begin
      if (result.in_grid(index) && result.point[index].quality > 0 &&
          result.point[index].qe == 0) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic wait_released();
    while (!rst_n || edges_since_release < 4) begin
      @(stepped);
    end
  endtask

  task automatic iq_reset(int iq_cycles);
    @(posedge iq_clk);
    #1;
    iq_rst_n = 1'b0;
    repeat (iq_cycles) @(posedge iq_clk);
    #1;
    iq_rst_n = 1'b1;
    $display("info: iq_rst_n pulsed for %0d iq_clk cycles, released at %0.3f ns", iq_cycles,
             $realtime);
  endtask

  // both resets are low while test_mode changes, so no reset net can glitch
  task automatic change_test_mode(bit value);
    core_reset(8);
    iq_rst_n = 1'b0;
    wait_cycles(3);
    test_mode = value;
    $display("info: test_mode %0b at cycle %0d", value, cycle);
    wait_cycles(3);
    @(posedge iq_clk);
    #1;
    iq_rst_n = 1'b1;
    wait_released();
  endtask

  function automatic ste_config_t geometry(int columns, int rows, int z0, int x0, int sz, int sx,
                                           int quality_min, int session, bit stress);
    ste_config_t cfg;
    cfg = config_reset();
    cfg.grid_columns = columns;
    cfg.grid_rows = rows;
    cfg.z0 = z0;
    cfg.x0 = x0;
    cfg.sz = sz;
    cfg.sx = sx;
    cfg.quality_min = quality_min;
    cfg.session = session;
    cfg.stress = stress;
    return cfg;
  endfunction

  // the mean point time of a partition in steady state, -1 without records
  function automatic longint point_cycles();
    longint span;
    longint first;
    longint last;
    longint spans;
    longint counted;
    int records;
    spans = 0;
    counted = 0;
    foreach (completed[index]) begin
      first = -1;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (completed[index].first_result[partition] > first) begin
          first = completed[index].first_result[partition];
        end
      end
      if (completed[index].record_cycle.size() == 0) begin
        continue;
      end
      last = completed[index].record_cycle[completed[index].record_cycle.size() - 1];
      records = 0;
      for (int position = 0; position < completed[index].record_cycle.size(); position++) begin
        if (completed[index].record_cycle[position] > first) begin
          records++;
        end
      end
      if (records > 0) begin
        span = last - first;
        $display("info: frame %0d: %0d records in %0d cycles after the last first result, %0d cycles a point",
                 completed[index].number, records, span, 4 * span / records);
        spans += 4 * span;
        counted += records;
      end
    end
    return (counted > 0) ? (spans + counted / 2) / counted : -1;
  endfunction

  function automatic void report_point_cycles();
    longint cycles;
    cycles = point_cycles();
    if (cycles >= 0) begin
      $display("FIGURE point_cycles %0d", cycles);
    end else begin
      mismatch("no steady-state records for point_cycles");
    end
  endfunction

  // runs

  task automatic run_workload();
    ste_frame envelope[3];
    ste_motion motion;
    ste_config_t cfg;
    envelope[0] = speckle_frame(160, 112, rng);
    motion = new(102, -45, 90, 40, 70, 50);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    motion = new(-70, 30, -60, 30, 70, 50);
    envelope[2] = moved_frame(envelope[1], motion, 3, rng);
    cfg = geometry(8, 8, 24, 12, 12, 10, 96, 5, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    host_start(envelope[1], envelope[2]);
    wait_completed(2);
    report_point_cycles();
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic run_virus();
    ste_frame envelope[6];
    ste_config_t cfg;
    int frame;
    longint iq_cycles;
    longint iq_changed;
    iq_toggle = 1'b1;

    // frames of 8 x 24 points outlast the run, so no partition waits at a frame change
    foreach (envelope[index]) begin
      envelope[index] = uniform_frame(280, 100, rng);
    end
    cfg = geometry(8, 24, 16, 8, 10, 9, 0, 2, 1'b1);

    // bits of iq_out_data that change in each iq_clk cycle, once the pipeline is full
    iq_cycles = 0;
    iq_changed = 0;
    fork
      begin
        logic [127:0] seen_out;
        int filled;
        filled = 0;
        forever begin
          @(negedge iq_clk);
          if (filled >= 3) begin
            iq_cycles++;
            iq_changed += $countones(iq_out_data ^ seen_out);
          end else if (iq_sync[1]) begin
            filled++;
          end
          seen_out = iq_out_data;
        end
      end
    join_none

    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    frame = 1;
    while (cycle < 49900) begin
      if (frames.size() == 1 && frames[0].requested && frame < 5 && host_queue.size() == 0 &&
          start_previous.size() == 0) begin
        host_start(envelope[frame], envelope[frame + 1]);
        frame++;
      end
      @(stepped);
    end
    $display("info: virus ended at cycle %0d with %0d records", cycle, records_seen);
    $display("FIGURE virus_end_ns %0.3f", $realtime);
    $display("FIGURE virus_iq_toggle %0.4f", real'(iq_changed) / real'(128 * (iq_cycles > 0 ? iq_cycles : 1)));
    if (iq_cycles == 0 || iq_changed != 128 * iq_cycles) begin
      mismatch($sformatf("virus: %0d of %0d I/Q output bits toggled", iq_changed, 128 * iq_cycles));
    end
  endtask

  task automatic run_reset_core();
    int records;
    ste_frame envelope[7];
    ste_motion motion;
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];
    envelope[0] = speckle_frame(90, 120, rng);
    for (int index = 1; index < 7; index++) begin
      motion = new(rng.range(-90, 90), rng.range(-40, 40), rng.range(-60, 60), 0, 45, 60);
      envelope[index] = moved_frame(envelope[index - 1], motion, 3, rng);
    end
    latency_low = 1;
    latency_high = 30;
    random_order = 1'b1;

    // mid search tile: the source keeps its beats and sends the rest after the reset
    cfg = geometry(8, 3, 20, 10, 14, 12, 32, 3, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    while (records_seen < 3) begin
      @(stepped);
    end
    hold_requests_of = 1;
    while (held.size() == 0) begin
      @(stepped);
    end
    reset_at_search_beat = 30;
    while (reset_at_search_beat >= 0) begin
      @(stepped);
    end
    wait_released();
    cfg.session = 4;
    host_configure(cfg);
    host_start(envelope[1], envelope[2]);
    wait_completed(frames_completed + 1);

    // mid configuration packet
    host_start(envelope[2], envelope[3]);
    wait_requested();
    records = records_seen;
    while (records_seen < records + 3) begin
      @(stepped);
    end
    address = {REG_QUALITY, REG_MODE, REG_SPACING, REG_ORIGIN, REG_SESSION, REG_GRID};
    value = {32'd100, 32'd1, 32'h0000_0C0C, 32'h0000_0000, 32'd7, 32'h0000_0505};
    host_write(address, value);
    reset_at_config_beat = 3;
    while (reset_at_config_beat >= 0) begin
      @(stepped);
    end
    wait_released();
    cfg.session = 6;
    host_configure(cfg);
    host_start(envelope[3], envelope[4]);
    wait_completed(frames_completed + 1);

    // idle, with a configuration beat offered in the first cycle after the reset
    wait_cycles(50);
    core_reset(4);
    cfg = geometry(5, 3, 18, 14, 16, 15, 0, 1, 1'b0);
    packet_at_release = configure_packet(cfg);
    release_packet = 1'b1;
    start_previous.push_back(envelope[4]);
    start_current.push_back(envelope[5]);
    packet_at_release.add(config_beat(REG_START, 32'h0), 1'b1, 2'b01);
    packet_at_release.last[packet_at_release.length() - 2] = 1'b0;
    records = frames_completed;
    wait_released();
    wait_completed(records + 1);
    $display("info: %0d stale answers sent", stale_sent);
  endtask

  task automatic run_reset_iq();
    ste_frame envelope[7];
    ste_motion motion;
    ste_config_t cfg;
    envelope[0] = speckle_frame(100, 120, rng);
    for (int index = 1; index < 7; index++) begin
      motion = new(rng.range(-90, 90), rng.range(-40, 40), 0, 0, 0, 0);
      envelope[index] = moved_frame(envelope[index - 1], motion, 4, rng);
    end
    latency_low = 1;
    latency_high = 20;
    random_order = 1'b1;
    cfg = geometry(8, 3, 22, 16, 15, 12, 48, 2, 1'b0);

    // iq_rst_n alone, three times in a frame
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    for (int pulse = 0; pulse < 3; pulse++) begin
      wait_cycles(rng.range(100, 1200));
      iq_reset(4);
    end
    wait_completed(1);

    // both resets together at a random point of the next frame
    host_start(envelope[1], envelope[2]);
    wait_requested();
    wait_cycles(rng.range(300, 4000));
    fork
      core_reset(4);
      iq_reset(4);
    join
    wait_released();
    cfg.session = 5;
    host_configure(cfg);
    host_start(envelope[2], envelope[3]);
    wait_completed(frames_completed + 1);

    // test mode: a frame with iq_rst_n alone, then rst_n alone in mid-frame
    change_test_mode(1'b1);
    cfg.session = 6;
    host_configure(cfg);
    host_start(envelope[3], envelope[4]);
    wait_requested();
    wait_cycles(rng.range(100, 1200));
    iq_reset(4);
    wait_completed(frames_completed + 1);
    host_start(envelope[4], envelope[5]);
    wait_requested();
    wait_cycles(rng.range(300, 3000));
    core_reset(4);
    wait_released();
    cfg.session = 7;
    host_configure(cfg);
    host_start(envelope[4], envelope[5]);
    wait_completed(frames_completed + 1);

    // back to func
    change_test_mode(1'b0);
    cfg.session = 1;
    host_configure(cfg);
    host_start(envelope[5], envelope[6]);
    wait_completed(frames_completed + 1);
  endtask

  task automatic run_backpressure();
    int requests;
    int records;
    ste_frame envelope[3];
    ste_motion motion;
    ste_config_t cfg;
    envelope[0] = speckle_frame(120, 112, rng);
    motion = new(40, 20, 30, -20, 60, 50);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    envelope[2] = moved_frame(envelope[1], motion, 3, rng);
    req_ready_percent = 50;
    m_ready_percent = 40;
    gap_percent = 20;
    latency_low = 0;
    latency_high = 60;
    random_order = 1'b1;
    cfg = geometry(8, 4, 20, 10, 14, 11, 64, 6, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    host_start(envelope[1], envelope[2]);
    while (records_seen < 6) begin
      @(stepped);
    end

    // long enough for the FIFO to fill and the partitions to wait
    m_ready_forced_low = 1'b1;
    requests = requests_seen;
    wait_cycles(9000);
    $display("info: %0d requests while m_axis_tready was held low for 9000 cycles",
             requests_seen - requests);
    m_ready_forced_low = 1'b0;
    m_ready_percent = 100;
    records = records_seen;
    wait_cycles(100);
    $display("info: %0d records in the first 100 cycles after the release", records_seen - records);
    m_ready_percent = 40;
    wait_completed(2);

    held_starts();
    tile_latency();
  endtask

  task automatic run_errors();
    ste_frame envelope[3];
    ste_frame lookalike[2];
    ste_motion motion;
    ste_config_t cfg;
    ste_packet flood;
    logic [31:0] word;
    int address[$];
    logic [31:0] value[$];

    // tile data that equals the words of another partition's outstanding requests
    lookalike[0] = speckle_frame(64, 48, rng);
    motion = new(30, -20, 0, 0, 0, 0);
    lookalike[1] = moved_frame(lookalike[0], motion, 3, rng);
    cfg = geometry(2, 1, 20, 8, 10, 16, 0, 5, 1'b0);
    for (int tag = 0; tag < 4; tag++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == KIND_KERNEL) begin
          word = request_word(1, kind, cfg.session, frames_started, tag, cfg.z0, cfg.x0 + cfg.sx);
        end else begin
          word = request_word(1, kind, cfg.session, frames_started, tag, cfg.z0 - 12,
                              cfg.x0 + cfg.sx - 4);
        end
        // low half of beat 33 + 8 tag + 4 kind of column 0's search tile
        for (int n = 0; n < 4; n++) begin
          lookalike[1].set(cfg.z0 - 12 + n, cfg.x0 - 4 + 8 + 2 * tag + kind, int'(word[8 * n +: 8]));
        end
      end
    end
    slow_partition = 1;
    slow_latency = 1500;
    host_configure(cfg);
    host_start(lookalike[0], lookalike[1]);
    wait_completed(1);
    slow_partition = -1;

    envelope[0] = speckle_frame(100, 112, rng);
    motion = new(-50, 25, 0, 0, 0, 0);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    envelope[2] = moved_frame(envelope[1], motion, 3, rng);
    error_percent = 35;
    gap_percent = 10;
    latency_low = 0;
    latency_high = 40;
    random_order = 1'b1;
    junk_high_bits = 1'b1;
    cfg = geometry(8, 3, 20, 10, 16, 11, 0, 3, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    host_start(envelope[1], envelope[2]);
    wait_completed(3);
    $display("info: injected %0d truncated, %0d overlong (%0d cut by a first beat), %0d unmatched, %0d stray, %0d interrupted; dropped %0d",
             injected[0], injected[1], injected[5], injected[2], injected[3], injected[4],
             parser.dropped);

    // the drop count stops at 65,535: single-beat stray packets between frames
    error_percent = 0;
    flood = new("stray flood");
    for (int beat = 0; beat < 65600; beat++) begin
      flood.add(64'(beat), 1'b1, 2'b00);
    end
    stream_queue.push_back(flood);
    while (stream_queue.size() > 0 || packet_open) begin
      @(stepped);
    end
    $display("info: %0d dropped after the stray packets", parser.dropped);
    address = {REG_GRID};
    value = {32'h0000_0104};
    host_write(address, value);
    host_start(envelope[1], envelope[2]);
    wait_completed(4);

    // and stays there: an unmatched header
    word = request_word(2, KIND_SEARCH, 0, 3, 1, 0, 0);
    flood = tile_packet(word, envelope[1], envelope[2]);
    flood.label = {flood.label, " unmatched"};
    stream_queue.push_back(flood);
    host_start(envelope[1], envelope[2]);
    wait_completed(5);
  endtask

  task automatic run_wrap();
    ste_frame blank;
    ste_frame envelope[2];
    ste_motion motion;
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];
    int empty_frames;

    // 65,539 frames take about 1.12 million cycles
    cycle_limit = 1300000;

    // frame numbers 0 to 65,535, then 0 and 1 again
    empty_frames = 65538;
    blank = flat_frame(8, 8, 0);
    envelope[0] = speckle_frame(100, 120, rng);
    motion = new(60, -25, 50, 30, 50, 60);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);

    // status records from frame 65,534 on
    fork
      forever begin
        @(stepped);
        if (seen_m_valid && seen_m_ready && seen_m_last && frames_completed > 65534) begin
          $display("info: status record %016h of frame %0d: frame field %0d, records %0d",
                   seen_m_data, frames_completed - 1, seen_m_data[47:32], seen_m_data[10:0]);
        end
      end
    join_none

    // Empty frames back to back: each START is written while the frame before runs, so
    // it is held. Finished frames are dropped to bound the memory, since the bench
    // keeps every one.
    address = {REG_GRID};
    value = {32'h0000_0800};
    host_write(address, value);
    while (frames_started < empty_frames) begin
      if (frames.size() < 2 && host_queue.size() == 0 && start_previous.size() == 0) begin
        host_start(blank, blank);
      end
      if (completed.size() > 4) begin
        void'(completed.pop_front());
      end
      @(stepped);
    end

    // the first frame with points after the wrap
    while (frames.size() >= 2 || start_previous.size() > 0) begin
      @(stepped);
    end
    cfg = geometry(8, 2, 20, 10, 14, 12, 32, 3, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_completed(empty_frames + 1);
    if (completed[$].result.number != 2 || completed[$].records != 16) begin
      mismatch($sformatf("bench: last frame is number %0d with %0d records, 2 with 16 intended",
                         completed[$].result.number, completed[$].records));
    end
  endtask

  // Round robin from the partition after the last winner. The first two words of a burst
  // were taken into the output register while req_ready was low, before every partition had
  // asked, so the order is checked from the third word on, and a partition counts as waiting
  // while it has a word later in the burst.
  function automatic void check_round_robin(string label);
    bit waiting[PARTITIONS];
    int count[PARTITIONS];
    int expected;
    string order;
    order = "";
    foreach (count[partition]) begin
      count[partition] = 0;
    end
    foreach (burst[index]) begin
      count[int'(burst[index][31:30])]++;
      order = {order, $sformatf(" %0d%s", burst[index][31:30], burst[index][29] ? "S" : "K")};
    end
    $display("info: %s: burst of %0d requests:%s", label, burst.size(), order);
    foreach (count[partition]) begin
      if (count[partition] != 2) begin
        mismatch($sformatf("%s: partition %0d asked for %0d tiles while req_ready was low, its first kernel and search tile expected",
                           label, partition, count[partition]));
      end
    end
    for (int position = 2; position < burst.size(); position++) begin
      foreach (waiting[partition]) begin
        waiting[partition] = 1'b0;
      end
      for (int later = position; later < burst.size(); later++) begin
        waiting[int'(burst[later][31:30])] = 1'b1;
      end
      expected = -1;
      for (int offset = 1; offset <= PARTITIONS && expected < 0; offset++) begin
        if (waiting[(int'(burst[position - 1][31:30]) + offset) % PARTITIONS]) begin
          expected = (int'(burst[position - 1][31:30]) + offset) % PARTITIONS;
        end
      end
      if (int'(burst[position][31:30]) != expected) begin
        mismatch($sformatf("%s: request %0d of the burst from partition %0d, expected partition %0d after partition %0d",
                           label, position, burst[position][31:30], expected,
                           burst[position - 1][31:30]));
      end
    end
  endfunction

  // req_ready low from before START until every partition has asked for its first kernel
  // and search tile, then the burst after the release
  task automatic held_start(string label, ste_frame previous, ste_frame current);
    int started;
    started = frames_started;
    req_ready_forced_low = 1'b1;
    host_start(previous, current);
    while (frames_started == started) begin
      @(stepped);
    end
    wait_cycles(300);
    burst.delete();
    burst_open = 1'b1;
    req_ready_forced_low = 1'b0;
    while (burst.size() == 0 || cycle <= burst_cycle + 1) begin
      @(stepped);
    end
    burst_open = 1'b0;
    check_round_robin(label);
  endtask

  // four frames of one point a partition, each partition in turn answered last
  task automatic held_starts();
    ste_frame envelope[5];
    ste_motion motion;
    ste_config_t cfg;
    envelope[0] = speckle_frame(48, 64, rng);
    for (int index = 1; index < 5; index++) begin
      motion = new(rng.range(-90, 90), rng.range(-60, 60), 0, 0, 0, 0);
      envelope[index] = moved_frame(envelope[index - 1], motion, 3, rng);
    end
    req_ready_percent = 100;
    m_ready_percent = 100;
    gap_percent = 0;
    latency_low = 12;
    latency_high = 40;
    random_order = 1'b0;
    slow_latency = 800;
    cfg = geometry(4, 1, 16, 10, 8, 12, 0, 2, 1'b0);
    host_configure(cfg);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      slow_partition = partition;
      held_start($sformatf("start %0d", partition), envelope[partition], envelope[partition + 1]);
      wait_completed(frames_completed + 1);
    end
    slow_partition = -1;
  endtask

  task automatic track_frames();
    int shift_z[12];
    int shift_x[12];
    ste_frame envelope[4];
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];

    // whole-sample motion of each column's band, chosen so that columns 8 apart differ by
    // 4 or more laterally and the two slots of a partition differ axially
    shift_z = '{4, -3, 6, -5, -4, 5, -6, 2, 6, -4, 3, -2};
    shift_x = '{3, 3, -3, 3, -2, 2, -3, 1, -3, -3, 1, -3};
    envelope[0] = speckle_frame(64, 288, rng);
    for (int index = 1; index < 4; index++) begin
      envelope[index] = new(64, 288);
      for (int column = 0; column < 12; column++) begin
        copy_band(envelope[index], envelope[index - 1], 24 * column, 24 * column + 24,
                  shift_z[column], shift_x[column]);
      end
      for (int z = 0; z < 64; z++) begin
        for (int x = 0; x < 288; x++) begin
          envelope[index].set(z, x, envelope[index].at(z, x) + rng.range(-6, 6));
        end
      end
    end
    latency_low = 2;
    latency_high = 10;

    // three frames of one grid, read from both stores
    cfg = geometry(12, 1, 24, 8, 16, 24, 0, 3, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_completed(frames_completed + 1);

    // The search tiles of slot B come late, so each partition's third column gets its
    // center, and asks for its tile, before the point of slot B starts.
    slot_b_latency = 3000;
    host_start(envelope[1], envelope[2]);
    expect_previous_valid();
    wait_completed(frames_completed + 1);
    slot_b_latency = 0;

    // every record gated: the blend gives the previous-frame values themselves
    address = {REG_QUALITY};
    value = {32'd1023};
    host_write(address, value);
    host_start(envelope[2], envelope[3]);
    expect_previous_valid();
    wait_completed(frames_completed + 1);
  endtask

  // The frame just written to START must use the previous frame's values, as its case
  // intends. Nothing else waits in the host queue.
  task automatic expect_previous_valid();
    int started;
    started = frames_started;
    while (frames_started == started) begin
      @(stepped);
    end
    if (!frames[frames.size() - 1].result.previous_valid) begin
      mismatch($sformatf("bench: frame %0d without previous-valid", frames_started - 1));
    end
  endtask

  // Every tile is answered 500 cycles after its request, the source latency that the
  // point-time target assumes. The lane array then never waits for a tile.
  task automatic tile_latency();
    ste_frame envelope[2];
    ste_motion motion;
    ste_config_t cfg;
    longint cycles;
    envelope[0] = speckle_frame(120, 112, rng);
    motion = new(60, -30, 50, 30, 50, 50);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    latency_low = 500;
    latency_high = 500;
    cfg = geometry(8, 4, 24, 12, 12, 10, 96, 5, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    completed.delete();
    wait_completed(frames_completed + 1);
    cycles = point_cycles();
    $display("info: %0d cycles a point with a source latency of 500 cycles", cycles);
    if (cycles != PASSES * 64) begin
      mismatch($sformatf("%0d cycles a point with a source latency of 500 cycles, %0d expected",
                         cycles, PASSES * 64));
    end
  endtask

  // The first pass of a point works lateral lag -4, and an exact match at lateral lag -3
  // takes it as the neighbour of its interpolation. The texture is smooth laterally, so
  // that neighbour moves the fraction. One frame a lane, each with a new origin, so the
  // point of every partition starts on an idle lane array and is searched about its grid
  // position. Lane 0 is left out: its lag lies on the axial border, where a match has
  // quality 0 and shows nothing.
  task automatic lane_frames();
    ste_frame smooth;
    ste_frame previous;
    ste_frame current;
    ste_config_t cfg;
    int value;
    smooth = uniform_frame(64, 160, rng);
    previous = new(64, 160);
    for (int z = 0; z < 64; z++) begin
      for (int x = 0; x < 160; x++) begin
        value = 0;
        for (int k = 0; k < 4; k++) begin
          value += smooth.at(z, x + k);
        end
        previous.set(z, x, value / 4);
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      int started;
      current = new(64, 160);
      for (int z = 0; z < 64; z++) begin
        for (int x = 0; x < 160; x++) begin
          current.set(z, x, previous.at(z + 12 - lane, x + 3));
        end
      end
      cfg = geometry(4, 1, 20 + lane, 16, 8, 32, 0, 1, 1'b0);
      started = frames_started;
      host_configure(cfg);
      host_start(previous, current);
      while (frames_started == started) begin
        @(stepped);
      end
      for (int column = 0; column < PARTITIONS; column++) begin
        ste_point_t point;
        point = frames[frames.size() - 1].result.point[MAX_ROWS * column];
        if (point.ip != lane - 12 || point.jp != -3 || point.quality == 0) begin
          mismatch($sformatf("bench: lane %0d: point (%0d, 0) peaks at (%0d, %0d) with quality %0d",
                             lane, column, point.ip, point.jp, point.quality));
        end
      end
      wait_completed(frames_completed + 1);
    end
  endtask

  // Blends that land exactly half-way. Both rows of a column show the same texture, moved
  // axially by whole samples 8 apart, so both match exactly with quality 1023 and the same
  // fraction. Row 1 then blends raw0 + 512 with raw0 at weight 1023, and
  // 1023 (raw0 + 512) + raw0 + 512 is a multiple of 1024. The textures are drawn until
  // column 0's raw dz is odd and column 1's even.
  task automatic half_way_blends();
    ste_frame previous;
    ste_frame current;
    ste_config_t cfg;
    cfg = geometry(2, 2, 20, 16, 40, 40, 0, 1, 1'b0);
    previous = uniform_frame(96, 96, rng);
    current = uniform_frame(96, 96, rng);
    for (int column = 0; column < 2; column++) begin
      ste_engine_model probe;
      ste_frame_result result;
      ste_frame texture;
      int raw;
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        texture = speckle_frame(16, 16, rng);
        for (int row = 0; row < 2; row++) begin
          for (int z = 0; z < 16; z++) begin
            for (int x = 0; x < 16; x++) begin
              previous.set(16 + 40 * row + z, 12 + 40 * column + x, texture.at(z, x));
              current.set(13 + 48 * row + z, 13 + 40 * column + x, texture.at(z, x));
            end
          end
        end
        probe = new();
        result = probe.run(cfg, previous, current);
        raw = result.point[MAX_ROWS * column + 1].raw_dz;
        found = result.point[MAX_ROWS * column].qe == 1023 &&
                result.point[MAX_ROWS * column + 1].qe == 1023 &&
                raw == result.point[MAX_ROWS * column].raw_dz + 512 &&
                (raw & 1) == ((column == 0) ? 1 : 0);
      end
      if (!found) begin
        mismatch($sformatf("bench: no texture for the half-way blend of column %0d", column));
      end
    end
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(frames_completed + 1);
  endtask

  task automatic run_exact();
    lane_frames();
    half_way_blends();
  endtask

  task automatic run_grid();
    ste_frame envelope[8];
    ste_motion motion;
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];
    envelope[0] = speckle_frame(48, 40, rng);
    for (int index = 1; index < 8; index++) begin
      motion = new(rng.range(-80, 80), rng.range(-50, 50), 0, 0, 0, 0);
      envelope[index] = moved_frame(envelope[index - 1], motion, 2, rng);
    end
    latency_low = 1;
    latency_high = 12;

    // three columns of five rows across every edge of a 48 x 40 frame, corners included
    cfg = geometry(3, 5, -6, -5, 12, 20, 16, 1, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();

    // two STARTs during the frame: one more frame
    host_start(envelope[1], envelope[2]);
    host_start(envelope[1], envelope[2]);
    wait_completed(2);

    // grid change: previous-valid clear
    cfg = geometry(5, 3, 30, -3, 9, 8, 16, 2, 1'b0);
    host_configure(cfg);
    host_start(envelope[2], envelope[3]);
    wait_completed(3);

    // one point
    address = {REG_GRID};
    value = {32'h0000_0101};
    host_write(address, value);
    host_start(envelope[3], envelope[4]);
    wait_completed(4);

    // empty frames: no column with 40 rows, then no row
    value = {32'h0000_2800};
    host_write(address, value);
    host_start(envelope[4], envelope[5]);
    wait_completed(5);
    value = {32'h0000_0005};
    host_write(address, value);
    host_start(envelope[4], envelope[5]);
    wait_completed(6);

    // 37 columns act as 32
    cfg = geometry(37, 1, 10, -3, 0, 1, 0, 3, 1'b0);
    host_configure(cfg);
    host_start(envelope[5], envelope[6]);
    wait_completed(7);

    // 18 columns in two rows: partition 0 ends on a column pair with one column
    cfg = geometry(18, 2, 12, 2, 14, 2, 0, 4, 1'b0);
    host_configure(cfg);
    host_start(envelope[6], envelope[7]);
    wait_completed(8);

    track_frames();
  endtask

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
    ste_config_t cfg;
    int low;
    int shift_z[8];
    int shift_x[8];

    // first set: flat, saturated and shifted to every border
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
      low = 8 + 24 * column - 8;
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
    cfg = geometry(8, 3, 12, 8, 16, 24, 0, 4, 1'b0);
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(1);

    // second set: corners, beyond the window, flat window, a periodic tie, half samples
    periodic = new(8, 3);
    foreach (periodic.sample[index]) begin
      periodic.sample[index] = byte'(rng.range(0, 255));
    end
    previous = new(72, 208);
    current = new(72, 208);
    shift_z = '{12, -12, 12, -12, 15, 0, 0, 0};
    shift_x = '{4, -4, -4, 4, 6, 0, 0, 0};
    for (int column = 0; column < 8; column++) begin
      low = 4 + 24 * column - 8;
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
    cfg = geometry(8, 3, 14, 4, 15, 24, 200, 5, 1'b0);
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(2);

    // third set: motion growing row by row to the clamps, and a gain of 5 whose
    // mantissas give 16385 before the saturation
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
    cfg = geometry(5, 3, 10, 14, 48, 40, 0, 6, 1'b0);
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(3);

    // fourth set: speckle of a few grey levels, and a flat band with one textured row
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
      low = 8 + 24 * column - 8;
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
    cfg = geometry(8, 3, 16, 8, 20, 24, 0, 2, 1'b0);
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(4);

    // fifth set: the kernel itself at lag (12, 4), the point's last lag, and a noisy copy
    // at lag (0, 0). The last lag must win, which leaves quality 0.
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
    cfg = geometry(2, 1, 30, 10, 8, 30, 0, 3, 1'b0);
    host_configure(cfg);
    host_start(previous, current);
    wait_completed(5);

  endtask

  task automatic run_full();
    ste_frame envelope[3];
    ste_motion motion;
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];
    envelope[0] = speckle_frame(300, 168, rng);
    motion = new(80, -30, 70, 50, 150, 80);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    motion = new(-40, 20, 0, 0, 0, 0);
    envelope[2] = moved_frame(envelope[1], motion, 24, rng);
    // a minimum of 700 gates about a quarter of the points
    cfg = geometry(32, 32, 12, 10, 8, 4, 700, 7, 1'b0);
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_requested();
    expect_gated("full, some gated", 1, 1023);

    // QUALITY and a held START during the frame: the next full frame gates every point
    address = {REG_QUALITY};
    value = {32'd1023};
    host_write(address, value);
    host_start(envelope[1], envelope[2]);
    wait_started(2);
    expect_gated("full, all gated", 1024, 1024);
    wait_completed(2);
  endtask

  task automatic run_gated();
    ste_frame base;
    ste_frame moved;
    ste_frame noisy;
    ste_frame flat_kernel;
    ste_motion motion;
    ste_config_t cfg;
    int address[$];
    logic [31:0] value[$];
    int records;
    longint released;

    // column 0 of grids with x0 = 12 or 16 takes its kernel from the flat band
    base = speckle_frame(64, 112, rng);
    motion = new(40, -20, 0, 0, 0, 0);
    moved = moved_frame(base, motion, 2, rng);
    noisy = moved_frame(base, motion, 24, rng);
    flat_kernel = new(64, 112);
    copy_band(flat_kernel, base, 0, 112, 0, 0);
    fill_band(flat_kernel, 12, 26, 100);
    latency_low = 1;
    latency_high = 12;

    // no point gated
    cfg = geometry(8, 2, 20, 12, 14, 10, 32, 1, 1'b0);
    host_configure(cfg);
    host_start(base, moved);
    wait_started(1);
    expect_gated("none gated", 0, 0);
    wait_completed(1);

    // Two frames whose status records wait in the output FIFO together: the flat kernel
    // of the first is gated at minimum 0, and QUALITY and the second START are written
    // while it runs. Eight entries hold both frames.
    m_ready_forced_low = 1'b1;
    cfg = geometry(3, 1, 24, 16, 0, 20, 0, 2, 1'b0);
    host_configure(cfg);
    host_start(flat_kernel, moved);
    wait_requested();
    expect_gated("some gated", 1, 2);
    cfg = geometry(2, 1, 24, 16, 0, 40, 1023, 3, 1'b0);
    host_configure(cfg);
    host_start(flat_kernel, noisy);
    wait_started(3);
    expect_gated("all gated", 2, 2);
    if (threshold_gated() == 0) begin
      mismatch("bench: no point of the all-gated frame is gated by QUALITY alone");
    end
    while (frames[frames.size() - 1].missing_requests() > 0) begin
      @(stepped);
    end
    wait_cycles(4000);
    m_ready_forced_low = 1'b0;
    released = cycle;
    wait_completed(3);
    expect_waiting(released, 10);

    // two empty frames back to back under back-pressure
    m_ready_forced_low = 1'b1;
    address = {REG_GRID};
    value = {32'h0000_0000};
    host_write(address, value);
    host_start(base, moved);
    host_start(base, moved);
    wait_started(5);
    expect_gated("empty", 0, 0);
    wait_cycles(1000);
    m_ready_forced_low = 1'b0;
    released = cycle;
    wait_completed(5);
    expect_waiting(released, 6);

    // rst_n while an all-gated frame has sent some records; the next frame counts anew
    cfg = geometry(4, 2, 20, 12, 14, 16, 1023, 4, 1'b0);
    host_configure(cfg);
    host_start(base, noisy);
    wait_started(6);
    expect_gated("all gated before the reset", 8, 8);
    records = records_seen;
    while (records_seen < records + 3) begin
      @(stepped);
    end
    core_reset(4);
    wait_released();
    cfg.quality_min = 0;
    cfg.session = 5;
    host_configure(cfg);
    host_start(flat_kernel, moved);
    wait_started(7);
    expect_gated("after the reset", 2, 2);
    wait_completed(6);
  endtask

  // unknown-address writes

  function automatic void note(string kind, int count);
    if (!sent.exists(kind)) begin
      sent[kind] = 0;
    end
    sent[kind] += count;
  endfunction

  function automatic void tally(int count);
    count_tally = (count_tally + count > 65535) ? 65535 : count_tally + count;
  endfunction

  function automatic int unknown_address();
    int address;
    if (rng.chance(40)) begin
      return UNKNOWN_ADDRESS[rng.range(0, 7)];
    end
    do begin
      address = rng.range(0, 65535);
    end while (known_address(address));
    return address;
  endfunction

  // GRID keeps no column and MODE stays clear, so the frames of the count checks are empty
  function automatic logic [31:0] register_value(int address);
    logic [31:0] value;
    value = 32'(rng.next64());
    if (address == REG_GRID) begin
      value[5:0] = 6'd0;
    end
    if (address == REG_MODE) begin
      value[0] = 1'b0;
    end
    return value;
  endfunction

  function automatic ste_packet write_packet(int address[$]);
    logic [31:0] value[$];
    int unknown;
    unknown = 0;
    foreach (address[index]) begin
      value.push_back(register_value(address[index]));
      if (!known_address(address[index])) begin
        unknown++;
      end
    end
    tally(unknown);
    note((address.size() == 1) ? "unknown writes in one-beat packets" :
         "unknown writes in many-beat packets", unknown);
    note("register writes", address.size() - unknown);
    return config_packet(address, value, rng, 1'b1);
  endfunction

  // a configuration packet from a pattern of U (unknown address) and K (register)
  function automatic ste_packet writes(string pattern);
    int address[$];
    for (int index = 0; index < pattern.len(); index++) begin
      address.push_back((pattern[index] == "U") ? unknown_address() : rng.range(REG_GRID, REG_MODE));
    end
    return write_packet(address);
  endfunction

  // one-beat stray packets back to back
  function automatic ste_packet strays(int count);
    ste_packet packet;
    packet = new("stray");
    for (int beat = 0; beat < count; beat++) begin
      packet.add(64'(rng.next64()), 1'b1, 2'b00);
    end
    tally(count);
    note("stray packets", count);
    return packet;
  endfunction

  // one stray packet of several beats, ended by tlast or by the next first beat
  function automatic ste_packet stray_run(int length, bit with_last);
    ste_packet packet;
    packet = new("stray run");
    for (int beat = 0; beat < length; beat++) begin
      packet.add(64'(rng.next64()), with_last && beat == length - 1, 2'b00);
    end
    tally(1);
    note("stray packets", 1);
    return packet;
  endfunction

  // a header that no request is waiting for, alone or with a kernel's data beats
  function automatic ste_packet unmatched(int length);
    ste_packet packet;
    logic [31:0] word;
    word = 32'(rng.next64());
    packet = new($sformatf("tile %08h unmatched", word));
    for (int beat = 0; beat < length; beat++) begin
      packet.add((beat == 0) ? {32'h0, word} : 64'(rng.next64()), beat == length - 1,
                 (beat == 0) ? 2'b10 : 2'b00);
    end
    tally(1);
    note("unmatched headers", 1);
    return packet;
  endfunction

  function automatic void send(ste_packet packet, int idle);
    packet.idle_after = idle;
    stream_queue.push_back(packet);
  endfunction

  // unknown writes ahead of a tile that a configuration packet cuts
  function automatic void cut_tile(ste_answer answer, ste_cut_t cut);
    ste_packet good;
    ste_packet packet;
    string pattern;
    good = tile_packet(answer.word, answer.previous, answer.current);
    if (cut.leading > 0) begin
      pattern = "";
      repeat (cut.leading) pattern = {pattern, "U"};
      send(writes(pattern), cut.idle);
    end
    packet = new({good.label, " cut"});
    for (int beat = 0; beat <= cut.data_beats; beat++) begin
      packet.add(good.data[beat], 1'b0, good.user[beat]);
    end
    send(packet, 0);
    send(writes(cut.cut_unknown ? "U" : "K"), 0);
    tally(1);
    note("tiles cut by a first beat", 1);
  endfunction

  task automatic wait_stream_idle();
    while (stream_queue.size() > 0 || host_queue.size() > 0 || packet_open || gap_left > 0) begin
      @(stepped);
    end
    wait_cycles(4);
  endtask

  // The model must count what the case sent, and an empty frame's status record then
  // brings out the count of the design.
  task automatic expect_count(string label);
    wait_stream_idle();
    if (parser.dropped != count_tally) begin
      mismatch($sformatf("bench: %s: the model counts %0d, the case sent %0d", label,
                         parser.dropped, count_tally));
    end
    $display("info: %s: drop count %0d", label, count_tally);
    host_start(blank_frame, blank_frame);
    wait_completed(frames_completed + 1);
  endtask

  // rst_n some cycles after a beat of the packet; what is left of the packet follows
  task automatic reset_in(string kind, ste_packet packet, int after, int delay);
    int resets;
    resets = core_resets;
    packet.reset_after = after;
    packet.reset_delay = delay;
    send(packet, 0);
    while (core_resets == resets) begin
      @(stepped);
    end
    count_tally = 0;
    note(kind, 1);
    wait_released();
  endtask

  task automatic run_unknown_writes();
    ste_frame envelope[2];
    ste_motion motion;
    ste_config_t cfg;
    ste_packet packet;
    ste_cut_t cut;
    int address[$];
    int base[7];
    int runs[5];
    int length;
    string pattern;
    string text;

    blank_frame = flat_frame(8, 8, 0);
    count_tally = 0;

    // every register alone, then all seven in one packet that ends with START
    for (int target = REG_GRID; target <= REG_MODE; target++) begin
      address = {target};
      send(write_packet(address), 0);
    end
    expect_count("every register written alone");
    address = {REG_GRID, REG_ORIGIN, REG_SPACING, REG_QUALITY, REG_SESSION, REG_MODE, REG_START};
    start_previous.push_back(blank_frame);
    start_current.push_back(blank_frame);
    send(write_packet(address), 0);
    wait_completed(frames_completed + 1);

    // unknown writes alone and among register writes
    for (int index = 0; index < 12; index++) begin
      send(writes("U"), 0);
    end
    for (int index = 0; index < 20; index++) begin
      length = rng.range(2, 8);
      pattern = "";
      for (int beat = 0; beat < length; beat++) begin
        pattern = {pattern, rng.chance(50) ? "U" : "K"};
      end
      send(writes(pattern), 0);
    end
    send(writes("UUUUUUUUUUUUUUUU"), 0);
    send(writes("KUKUKUKUKU"), 0);
    expect_count("unknown writes among register writes");

    // Next to a stray packet. A drop is counted one cycle after its beat and an unknown
    // write two, so a drop on the beat after the write meets it, and a drop two beats
    // later, or after one idle cycle, comes one cycle after it.
    send(writes("U"), 0);
    send(strays(1), 0);
    note("stray beats in the cycle of an unknown write's count", 1);
    send(strays(1), 0);
    send(writes("U"), 0);
    send(writes("U"), 0);
    send(stray_run(3, 1'b1), 0);
    note("stray beats in the cycle of an unknown write's count", 1);
    send(writes("UK"), 0);
    send(strays(1), 0);
    note("stray beats one cycle after an unknown write's count", 1);
    send(writes("U"), 1);
    send(strays(1), 0);
    note("stray beats one cycle after an unknown write's count", 1);
    send(stray_run(2, 1'b0), 0);
    send(writes("UU"), 0);
    send(strays(2), 0);
    note("stray beats in the cycle of an unknown write's count", 1);
    expect_count("unknown writes next to stray packets");

    // next to a tile header that matches no request
    send(writes("U"), 0);
    send(unmatched(KERNEL_BEATS), 0);
    send(writes("U"), 0);
    send(unmatched(1), 0);
    note("unmatched headers in the cycle of an unknown write's count", 2);
    send(writes("UK"), 0);
    send(unmatched(KERNEL_BEATS), 0);
    send(writes("U"), 1);
    send(unmatched(KERNEL_BEATS), 0);
    note("unmatched headers one cycle after an unknown write's count", 2);
    send(writes("U"), 2);
    send(unmatched(1), 0);
    send(unmatched(KERNEL_BEATS), 0);
    send(writes("KKU"), 0);
    expect_count("unknown writes next to unmatched headers");

    // long runs of drops behind an unknown write, so its count waits
    runs = '{2, 3, 5, 8, 16};
    foreach (runs[index]) begin
      send(writes("U"), 0);
      send(strays(runs[index]), 0);
    end
    send(writes("UUU"), 0);
    send(strays(6), 0);
    send(writes("KU"), 0);
    for (int index = 0; index < 4; index++) begin
      send(unmatched(1), 0);
    end
    note("drop runs behind an unknown write", 7);
    expect_count("drop runs behind unknown writes");

    // A frame with points after writes to every address one bit away from a register,
    // which change nothing. Its tiles are cut by configuration packets, with unknown
    // writes before the tile and in the packet that cuts it. The header lies between a
    // leading write and the cut, and the partition takes a beat at most every other
    // cycle, so we sweep the leading writes, idle cycles and data beats to bring the
    // two counts as close as they can come.
    envelope[0] = speckle_frame(96, 96, rng);
    motion = new(40, -20, 0, 0, 0, 0);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    cfg = geometry(4, 2, 24, 16, 16, 12, 0, 5, 1'b0);
    host_configure(cfg);
    base = '{REG_GRID, REG_ORIGIN, REG_SPACING, REG_QUALITY, REG_SESSION, REG_MODE, REG_START};
    foreach (base[index]) begin
      address.delete();
      for (int position = 0; position < 16; position++) begin
        if (!known_address(base[index] ^ (1 << position))) begin
          address.push_back(base[index] ^ (1 << position));
        end
      end
      note("one-bit neighbours of a register", address.size());
      host_queue.push_back(write_packet(address));
    end
    for (int leading = 0; leading <= 2; leading++) begin
      for (int idle = 0; idle <= ((leading > 0) ? 1 : 0); idle++) begin
        for (int data_beats = 0; data_beats <= 3; data_beats++) begin
          for (int cutter = 0; cutter < 2; cutter++) begin
            cut.leading = leading;
            cut.idle = idle;
            cut.data_beats = data_beats;
            cut.cut_unknown = cutter == 1;
            cut_plan.push_back(cut);
          end
        end
      end
    end
    host_start(envelope[0], envelope[1]);
    wait_completed(frames_completed + 1);
    if (cut_plan.size() > 0) begin
      mismatch($sformatf("bench: %0d tile cuts not sent", cut_plan.size()));
      cut_plan.delete();
    end
    address = {REG_GRID};
    send(write_packet(address), 0);
    expect_count("one-bit neighbours and cut tiles");

    // The count stops at 65,535. Stray packets take it to 65,531, then drops and unknown
    // writes meet below the limit, at 65,534 and at 65,535.
    packet = new("stray fill");
    length = 65531 - count_tally;
    for (int beat = 0; beat < length; beat++) begin
      packet.add(64'(beat), 1'b1, 2'b00);
    end
    tally(length);
    send(packet, 0);
    expect_count("stray packets up to 65,531");
    send(writes("U"), 0);
    send(strays(1), 0);
    note("drops meeting an unknown write below 65,535", 1);
    expect_count("drop and unknown write at 65,531");
    send(writes("U"), 0);
    expect_count("unknown write at 65,533");
    send(writes("U"), 0);
    send(strays(1), 0);
    note("drops meeting an unknown write at 65,534", 1);
    expect_count("drop and unknown write at 65,534");
    send(writes("U"), 0);
    send(strays(1), 0);
    send(writes("UUUUUU"), 0);
    send(writes("U"), 0);
    send(strays(4), 0);
    send(unmatched(KERNEL_BEATS), 0);
    note("drops meeting an unknown write at 65,535", 2);
    expect_count("unknown writes and drops at 65,535");

    // rst_n inside a packet of unknown writes; the rest of it is one stray packet
    for (int delay = 0; delay < 3; delay++) begin
      reset_in("resets inside a packet of unknown writes", writes("UKUUUKUU"), 3, delay);
      if (beats_left_at_reset > 0) begin
        tally(1);
      end
      expect_count($sformatf("rst_n %0d cycles after beat 3 of a packet of unknown writes", delay));
    end

    // rst_n right after an unknown write, before its count and after it
    for (int delay = 0; delay < 4; delay++) begin
      reset_in("resets right after an unknown write", writes("U"), 1, delay);
      expect_count($sformatf("rst_n %0d cycles after an unknown write", delay));
    end

    // rst_n while the count of an unknown write waits behind stray packets
    for (int delay = 0; delay < 3; delay++) begin
      send(writes("U"), 0);
      reset_in("resets while a count waits behind drops", strays(12), 3, delay);
      tally(beats_left_at_reset);
      expect_count($sformatf("rst_n %0d cycles after stray 3 behind an unknown write", delay));
    end

    text = "";
    foreach (sent[kind]) begin
      text = {text, (text.len() > 0) ? ", " : "", $sformatf("%0d %s", sent[kind], kind)};
    end
    $display("info: sent %s", text);
    if (unsettled_counts > 0) begin
      mismatch($sformatf("bench: %0d status records read while the drop count could still step",
                         unsettled_counts));
    end
  endtask

  // memory self-test

  // Arms the faults (the SRAM models clear their faulty arrays at once) and raises
  // mbist_start just after an edge.
  task automatic start_mbist(site_faults_t plan);
    arm(plan);
    begin_test();
    wait_cycles(2);
    mbist_start = 1'b1;
    mbist_requested = 1'b1;
    mbist_start_cycle = cycle;
    mbist_start_edge = $realtime - 1.0;
    mbist_hold_from = cycle + 4;
    mbist_done_cycle = -1;
  endtask

  function automatic int sample_of(realtime moment);
    return $rtoi((moment - mbist_start_edge) / period_ns + 0.5);
  endfunction

  // Waits for mbist_done and judges the ports, every macro's BIST pins and, where a reader
  // reports in, the result registers.
  task automatic finish_mbist(string label, site_faults_t plan);
    bit fail_due;
    int figure;
    int sample;
    first_fail_t due;
    string checked;
    while (mbist_done_cycle < 0 && cycle < mbist_start_cycle + MBIST_BUDGET) begin
      @(stepped);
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
    foreach (plan[site]) begin
      if (plan[site].kind != NO_FAULT) begin
        fail_due = 1'b1;
      end
    end
    if (mbist_fail_seen != fail_due) begin
      mismatch($sformatf("%s: mbist_fail %b with mbist_done, %b due", label, mbist_fail_seen,
                         fail_due));
    end

    foreach (plan[site]) begin
      if (sites_bound() == 0) begin
        break;
      end
      if (!registered[site]) begin
        mismatch($sformatf("%s: no macro at site %0d", label, site));
        continue;
      end
      sample = sample_of(rise_time[site]);
      if (rises[site] != 1 || high_samples[site] != LEVEL_OPERATIONS + 4) begin
        mismatch($sformatf("%s: %s: BIST_EN rose %0d times and was high for %0d samples, once and %0d due",
                           label, site_path[site], rises[site], high_samples[site],
                           LEVEL_OPERATIONS + 4));
      end else if (sample != ((site >= TRACK_SITE) ? MBIST_TOP_SAMPLE : MBIST_PARTITION_SAMPLE)) begin
        mismatch($sformatf("%s: %s: first BIST_EN sample %0d edges after mbist_start, %0d due",
                           label, site_path[site], sample,
                           (site >= TRACK_SITE) ? MBIST_TOP_SAMPLE : MBIST_PARTITION_SAMPLE));
      end
    end

    checked = "";
    for (int slot = 0; slot < 5; slot++) begin
      if (!reader_seen[slot]) begin
        continue;
      end
      if (slot == 4) begin
        checked = {checked, " top"};
      end else begin
        checked = {checked, $sformatf(" partition_%0d", slot)};
      end
      for (int site = sites_of(slot); site < sites_of(slot) + ((slot == 4) ? 2 : 4); site++) begin
        if (plan[site].kind == NO_FAULT) begin
          if (result_fail[site]) begin
            mismatch($sformatf("%s: %s flagged without a fault (address %0d pass %0d M%0d)",
                               label, site_path[site], result_address[site], result_pass[site],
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
                   label, site, kind_name(site_kind[site]), fault_name(plan[site]),
                   due.address, due.pass, due.element);
        end
      end
    end
    if (checked.len() == 0) begin
      checked = " none";
    end
    $display("info: %s: mbist_done after %0d cycles, mbist_fail %b; result registers read of:%s; levels without a reader judged by their ports alone",
             label, figure, mbist_fail_seen, checked);
  endtask

  // BIST_EN falls at once with rst_n and nothing starts again
  task automatic expect_aborted(string label, int idle);
    int frozen[SITES];
    foreach (frozen[site]) begin
      frozen[site] = high_samples[site];
    end
    wait_cycles(2);
    foreach (frozen[site]) begin
      if (high_samples[site] != frozen[site]) begin
        mismatch($sformatf("%s: %s: BIST_EN still high after rst_n", label, site_path[site]));
      end
      frozen[site] = high_samples[site];
    end
    wait_released();
    wait_cycles(idle);
    foreach (frozen[site]) begin
      if (rises[site] > 1 || high_samples[site] != frozen[site] ||
          high_samples[site] >= LEVEL_OPERATIONS + 4) begin
        mismatch($sformatf("%s: %s: %0d rises and %0d samples of BIST_EN after the abort",
                           label, site_path[site], rises[site], high_samples[site]));
      end
    end
  endtask

  function automatic void expect_quiet(string label);
    foreach (rises[site]) begin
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

  // One test with a second rising edge in it and traffic offered, a second test after done,
  // an abort by rst_n, a start held high through a reset, then a frame.
  // One self-test after the reset and nothing else, whose activity gives the test's power
  task automatic run_mbist_power();
    start_mbist(no_faults());
    finish_mbist("test for power", no_faults());
  endtask

  task automatic run_mbist();
    site_faults_t none;
    ste_frame envelope[2];
    ste_motion motion;
    ste_config_t cfg;
    longint iq_before;
    none = no_faults();
    envelope[0] = speckle_frame(96, 112, rng);
    motion = new(70, -30, 40, 20, 48, 56);
    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
    cfg = geometry(8, 2, 20, 12, 12, 10, 64, 3, 1'b0);

    if (sites_bound() > 0) begin
      $display("info: BIST pins watched at %0d macros", sites_bound());
    end else begin
      $display("info: BIST pins not watched, no bench modules in the macros; ports alone");
    end
    iq_before = iq_checked;
    start_mbist(none);
    wait_cycles(8);
    host_configure(cfg);
    wait_cycles(3000);
    mbist_start = 1'b0;
    wait_cycles(12);
    mbist_start = 1'b1;
    finish_mbist("test with a second start", none);
    if (iq_checked - iq_before < 8000) begin
      mismatch($sformatf("self-test: %0d I/Q cycles checked during the test", iq_checked - iq_before));
    end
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
    core_reset(4);
    expect_aborted("rst_n in mid-test", 2000);
    mbist_start = 1'b0;
    wait_cycles(10);

    // mbist_start raised while rst_n is low
    core_reset(6);
    wait_cycles(2);
    mbist_start = 1'b1;
    wait_released();
    expect_no_test("start held high through rst_n", 600);
    mbist_start = 1'b0;
    wait_cycles(10);

    core_reset(4);
    wait_released();
    wait_cycles(4);
    disarm();
    host_configure(cfg);
    host_start(envelope[0], envelope[1]);
    wait_completed(frames_completed + 1);
  endtask

  // a start clears every result register that a reader reports
  function automatic void expect_results_clear(string label);
    string text;
    text = "";
    for (int slot = 0; slot < 5; slot++) begin
      if (!reader_seen[slot]) begin
        continue;
      end
      for (int site = sites_of(slot); site < sites_of(slot) + ((slot == 4) ? 2 : 4); site++) begin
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
    for (int slot = 0; slot < 5; slot++) begin
      if (!reader_seen[slot]) begin
        continue;
      end
      for (int site = sites_of(slot); site < sites_of(slot) + ((slot == 4) ? 2 : 4); site++) begin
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

  // Faults in every kind of macro, one a macro and test, then each track store alone, then a
  // test without faults
  task automatic run_mbist_faults();
    site_faults_t plan[$];
    site_faults_t lone;
    int tests;
    string missing;
    missing = hooks_missing(0, SITES);
    if (missing.len() > 0) begin
      mismatch($sformatf("mbist_faults: no faults can be injected:%s", missing));
      return;
    end
    tests = fault_tests(1'b1, plan);

    // Each track store alone with a fault, so that its own flag must raise
    // mbist_fail with every other memory passing.
    for (int store = 0; store < 2; store++) begin
      lone = no_faults();
      foreach (plan[test]) begin
        if (lone[TRACK_SITE + store].kind == NO_FAULT && plan[test][TRACK_SITE + store].kind != NO_FAULT) begin
          lone[TRACK_SITE + store] = plan[test][TRACK_SITE + store];
        end
      end
      plan.push_back(lone);
      tests++;
    end

    plan.push_back(no_faults());
    foreach (plan[test]) begin
      core_reset(4);
      wait_released();
      wait_cycles(4);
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
    core_reset(4);
    wait_released();
    expect_results_kept("after rst_n, the last test", plan[plan.size() - 1]);
  endtask

  // Between the runs of a list: rst_n, then a fresh start of the bench's draws and knobs
  task automatic next_run();
    core_reset(8);
    wait_released();
    wait_cycles(4);
    fresh_run();
  endtask

  // end of a run

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (ste_mbist_tb_pkg::errors > 0) begin
      mismatch($sformatf("%0d self-test mismatches", ste_mbist_tb_pkg::errors));
    end
    $display("info: test %s seed %0d: %0d cycles, %0d frames, %0d records, %0d I/Q cycles checked",
             test_name, seed, cycle, frames_completed, records_seen, iq_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $finish;
    end
  endfunction

  task automatic scenario();
    // reset from time 0, released on a clean edge
    wait_cycles(8);
    rst_n = 1'b1;
    wait_released();
    wait_cycles(4);

    watching = 1'b1;
    foreach (run_names[index]) begin
      run_name = run_names[index];
      if (index > 0) begin
        next_run();
      end
      begin_test();
      case (run_name)
        "workload": run_workload();
        "virus": run_virus();
        "reset_core": run_reset_core();
        "reset_iq": run_reset_iq();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "exact": run_exact();
        "wrap": run_wrap();
        "grid": run_grid();
        "patterns": run_patterns();
        "full": run_full();
        "gated": run_gated();
        "unknown_writes": run_unknown_writes();
        "mbist": run_mbist();
        "mbist_faults": run_mbist_faults();
        "mbist_power": run_mbist_power();
        default: mismatch($sformatf("unknown test %s", run_name));
      endcase

      if (run_name != "virus") begin
        if (frames.size() > 0 || host_queue.size() > 0 || start_previous.size() > 0) begin
          mismatch($sformatf("%s: %0d frames open and %0d host packets unsent at the end", run_name,
                             frames.size(), host_queue.size()));
        end
      end
      if (run_name.substr(0, 4) != "mbist") begin
        expect_quiet(run_name);
      end
    end

    // with the bench modules bound, every macro has one, each at a site of its own
    foreach (registered[site]) begin
      if (sites_bound() > 0 && !registered[site]) begin
        mismatch($sformatf("no macro at self-test site %0d", site));
      end
    end
    wait_cycles(20);
    finish_run();
  endtask

  initial begin
    setup();
    cycle_limit = 0;
    foreach (run_names[index]) begin
      case (run_names[index])
        "virus": cycle_limit += 50000;
        "full": cycle_limit += 700000;
        default: cycle_limit += 200000;
      endcase
    end

    #1;
    rst_n = 1'b0;
    iq_rst_n = 1'b0;
    fork
      scenario();
      begin
        repeat (6) @(posedge iq_clk);
        #1;
        iq_rst_n = 1'b1;
      end
      begin
        @(negedge iq_clk);
        iq_judging = 1'b1;
      end
    join_none

    forever begin
      @(posedge core_clk);
      #1;
      step();
      ->stepped;
    end
  end

endmodule
