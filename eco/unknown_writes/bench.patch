diff --git a/model/ste_model_pkg.sv b/model/ste_model_pkg.sv
index 2473d9a..a0bf7ac 100644
--- a/model/ste_model_pkg.sv
+++ b/model/ste_model_pkg.sv
@@ -213,6 +213,10 @@ package ste_model_pkg;
     return cfg;
   endfunction
 
+  function automatic bit known_address(int address);
+    return (address >= REG_GRID && address <= REG_MODE) || address == REG_START;
+  endfunction
+
   // applies one register write; returns 1 for START
   function automatic bit config_write(inout ste_config_t cfg, int address, logic [31:0] data);
     case (address)
@@ -724,6 +728,16 @@ package ste_model_pkg;
       return (word[29] == 1'b0) ? KERNEL_BEATS : SEARCH_BEATS;
     endfunction
 
+    // a write to none of the registers is counted like a dropped packet
+    function void write_beat(logic [63:0] data);
+      beat_event = BEAT_WRITE;
+      write_address = int'(data[47:32]);
+      write_data = data[31:0];
+      if (!known_address(write_address)) begin
+        count_drop();
+      end
+    endfunction
+
     // one accepted beat
     function void beat(logic [63:0] data, bit last, logic [1:0] user);
       int position;
@@ -743,9 +757,7 @@ package ste_model_pkg;
             count_drop();
             state = last ? PACKET_NONE : PACKET_DROP;
           end else if (user[0]) begin
-            beat_event = BEAT_WRITE;
-            write_address = int'(data[47:32]);
-            write_data = data[31:0];
+            write_beat(data);
             state = last ? PACKET_NONE : PACKET_CONFIG;
           end else if (find_outstanding(data[31:0], position) &&
                        outstanding[position][31:30] == data[31:30]) begin
@@ -763,9 +775,7 @@ package ste_model_pkg;
           end
         end
         PACKET_CONFIG: begin
-          beat_event = BEAT_WRITE;
-          write_address = int'(data[47:32]);
-          write_data = data[31:0];
+          write_beat(data);
           state = last ? PACKET_NONE : PACKET_CONFIG;
         end
         PACKET_TILE: begin
diff --git a/tb/ste_tb.sv b/tb/ste_tb.sv
index e236158..a0f39cb 100644
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -195,6 +195,7 @@ module ste_tb;
   ste_packet host_queue[$];
   ste_packet stale[$];
   bit stale_armed;
+  ste_frame blank_frame;
   ste_packet current_packet;
   bit packet_open;
   int beat_position;
@@ -209,6 +210,21 @@ module ste_tb;
   int stale_sent;
   int injected[6];
   longint last_activity;
+  int reset_countdown;
+  int beats_left_at_reset;
+  int core_resets;
+
+  // cut tiles and the count of the unknown-write run
+  typedef struct {
+    int leading;
+    int idle;
+    int data_beats;
+    bit cut_unknown;
+  } ste_cut_t;
+  ste_cut_t cut_plan[$];
+  int count_tally;
+  int unsettled_counts;
+  int sent[string];
 
   // results
   int errors;
@@ -334,6 +350,13 @@ module ste_tb;
       injected[kind] = 0;
     end
     last_activity = 0;
+    reset_countdown = -1;
+    beats_left_at_reset = 0;
+    core_resets = 0;
+    cut_plan.delete();
+    count_tally = 0;
+    unsettled_counts = 0;
+    sent.delete();
     iq_judging = 1'b0;
     iq_checked = 0;
 
@@ -369,6 +392,8 @@ module ste_tb;
   function automatic void core_reset(int edges);
     rst_n = 1'b0;
     core_reset_left = edges;
+    core_resets++;
+    beats_left_at_reset = packet_open ? current_packet.length() - beat_position : 0;
     frames.delete();
     parser.reset();
     model.reset();
@@ -449,6 +474,14 @@ module ste_tb;
       end
     end
 
+    // rst_n falls after the beats of this edge, which the design has already taken
+    if (reset_countdown == 0) begin
+      core_reset(4);
+    end
+    if (reset_countdown >= 0) begin
+      reset_countdown--;
+    end
+
     drive_source();
     drive_readies();
 
@@ -632,9 +665,11 @@ module ste_tb;
     foreach (parser.ended_word[index]) begin
       key = parser.ended_word[index] & ~32'h00C0_0000;
       if (request_frame.exists(parser.ended_word[index])) begin
-        if (!parser.ended_good[index]) begin
-          foreach (frames[number]) begin
-            if (frames[number].number == request_frame[parser.ended_word[index]]) begin
+        foreach (frames[number]) begin
+          if (frames[number].number == request_frame[parser.ended_word[index]]) begin
+            if (parser.ended_good[index]) begin
+              frames[number].drops_low = parser.dropped;
+            end else begin
               frames[number].credits.push_back(key);
             end
           end
@@ -660,11 +695,17 @@ module ste_tb;
         reset_at_config_beat = -1;
         core_reset(4);
       end
+      if (beat_position == current_packet.reset_after) begin
+        reset_countdown = current_packet.reset_delay;
+      end
       if (beat_position >= current_packet.length()) begin
         packet_open = 1'b0;
         if (ready_rng.chance(gap_percent)) begin
           gap_left = ready_rng.range(1, 4);
         end
+        if (current_packet.idle_after > 0) begin
+          gap_left = current_packet.idle_after;
+        end
       end
     end
   endfunction
@@ -684,6 +725,7 @@ module ste_tb;
       return;
     end
     frame = new(frames_started, model.run(shadow, previous, current), previous, current);
+    frame.drops_low = parser.dropped;
     frames_started++;
     frames.push_back(frame);
     $display("info: frame %0d started at cycle %0d: %0d x %0d points, session %0d, previous-valid %0b, gated %0d",
@@ -775,7 +817,18 @@ module ste_tb;
         mismatch($sformatf("frame %0d: %0d points lack a kernel or search request",
                            frame.number, frame.missing_requests()));
       end
+      // The record is written after the frame's last input, when every count made before
+      // it is complete. A count made after that may or may not be in it, so the count
+      // must lie between the two.
       drops = frame.drops_fixed ? frame.drops : parser.dropped;
+      if (frame.drops_low != drops) begin
+        unsettled_counts++;
+        $display("info: frame %0d: drop count stepped from %0d to %0d after the last input of the frame",
+                 frame.number, frame.drops_low, drops);
+        if (int'(data[31:16]) >= frame.drops_low && int'(data[31:16]) <= drops) begin
+          drops = int'(data[31:16]);
+        end
+      end
       expected = status_word(frame.result.number, drops, frame.result.count(),
                              frame.result.gated());
       if (data !== expected) begin
@@ -811,6 +864,11 @@ module ste_tb;
     int length;
     bit cut;
 
+    if (cut_plan.size() > 0) begin
+      cut_tile(answer, cut_plan.pop_front());
+      return;
+    end
+
     good = tile_packet(answer.word, answer.previous, answer.current);
     if (junk_high_bits) begin
       good.data[0][63:32] = 32'(rng.next64());
@@ -2239,6 +2297,376 @@ module ste_tb;
     wait_completed(6);
   endtask
 
+  // unknown-address writes
+
+  function automatic void note(string kind, int count);
+    if (!sent.exists(kind)) begin
+      sent[kind] = 0;
+    end
+    sent[kind] += count;
+  endfunction
+
+  function automatic void tally(int count);
+    count_tally = (count_tally + count > 65535) ? 65535 : count_tally + count;
+  endfunction
+
+  function automatic int unknown_address();
+    int address;
+    if (rng.chance(40)) begin
+      return UNKNOWN_ADDRESS[rng.range(0, 7)];
+    end
+    do begin
+      address = rng.range(0, 65535);
+    end while (known_address(address));
+    return address;
+  endfunction
+
+  // GRID keeps no column and MODE stays clear, so the frames of the count checks are empty
+  function automatic logic [31:0] register_value(int address);
+    logic [31:0] value;
+    value = 32'(rng.next64());
+    if (address == REG_GRID) begin
+      value[5:0] = 6'd0;
+    end
+    if (address == REG_MODE) begin
+      value[0] = 1'b0;
+    end
+    return value;
+  endfunction
+
+  function automatic ste_packet write_packet(int address[$]);
+    logic [31:0] value[$];
+    int unknown;
+    unknown = 0;
+    foreach (address[index]) begin
+      value.push_back(register_value(address[index]));
+      if (!known_address(address[index])) begin
+        unknown++;
+      end
+    end
+    tally(unknown);
+    note((address.size() == 1) ? "unknown writes in one-beat packets" :
+         "unknown writes in many-beat packets", unknown);
+    note("register writes", address.size() - unknown);
+    return config_packet(address, value, rng, 1'b1);
+  endfunction
+
+  // a configuration packet from a pattern of U (unknown address) and K (register)
+  function automatic ste_packet writes(string pattern);
+    int address[$];
+    for (int index = 0; index < pattern.len(); index++) begin
+      address.push_back((pattern[index] == "U") ? unknown_address() : rng.range(REG_GRID, REG_MODE));
+    end
+    return write_packet(address);
+  endfunction
+
+  // one-beat stray packets back to back
+  function automatic ste_packet strays(int count);
+    ste_packet packet;
+    packet = new("stray");
+    for (int beat = 0; beat < count; beat++) begin
+      packet.add(64'(rng.next64()), 1'b1, 2'b00);
+    end
+    tally(count);
+    note("stray packets", count);
+    return packet;
+  endfunction
+
+  // one stray packet of several beats, ended by tlast or by the next first beat
+  function automatic ste_packet stray_run(int length, bit with_last);
+    ste_packet packet;
+    packet = new("stray run");
+    for (int beat = 0; beat < length; beat++) begin
+      packet.add(64'(rng.next64()), with_last && beat == length - 1, 2'b00);
+    end
+    tally(1);
+    note("stray packets", 1);
+    return packet;
+  endfunction
+
+  // a header that no request is waiting for, alone or with a kernel's data beats
+  function automatic ste_packet unmatched(int length);
+    ste_packet packet;
+    logic [31:0] word;
+    word = 32'(rng.next64());
+    packet = new($sformatf("tile %08h unmatched", word));
+    for (int beat = 0; beat < length; beat++) begin
+      packet.add((beat == 0) ? {32'h0, word} : 64'(rng.next64()), beat == length - 1,
+                 (beat == 0) ? 2'b10 : 2'b00);
+    end
+    tally(1);
+    note("unmatched headers", 1);
+    return packet;
+  endfunction
+
+  function automatic void send(ste_packet packet, int idle);
+    packet.idle_after = idle;
+    stream_queue.push_back(packet);
+  endfunction
+
+  // unknown writes ahead of a tile that a configuration packet cuts
+  function automatic void cut_tile(ste_answer answer, ste_cut_t cut);
+    ste_packet good;
+    ste_packet packet;
+    string pattern;
+    good = tile_packet(answer.word, answer.previous, answer.current);
+    if (cut.leading > 0) begin
+      pattern = "";
+      repeat (cut.leading) pattern = {pattern, "U"};
+      send(writes(pattern), cut.idle);
+    end
+    packet = new({good.label, " cut"});
+    for (int beat = 0; beat <= cut.data_beats; beat++) begin
+      packet.add(good.data[beat], 1'b0, good.user[beat]);
+    end
+    send(packet, 0);
+    send(writes(cut.cut_unknown ? "U" : "K"), 0);
+    tally(1);
+    note("tiles cut by a first beat", 1);
+  endfunction
+
+  task automatic wait_stream_idle();
+    while (stream_queue.size() > 0 || host_queue.size() > 0 || packet_open || gap_left > 0) begin
+      @(stepped);
+    end
+    wait_cycles(4);
+  endtask
+
+  // The model must count what the case sent, and an empty frame's status record then
+  // brings out the count of the design.
+  task automatic expect_count(string label);
+    wait_stream_idle();
+    if (parser.dropped != count_tally) begin
+      mismatch($sformatf("bench: %s: the model counts %0d, the case sent %0d", label,
+                         parser.dropped, count_tally));
+    end
+    $display("info: %s: drop count %0d", label, count_tally);
+    host_start(blank_frame, blank_frame);
+    wait_completed(frames_completed + 1);
+  endtask
+
+  // rst_n some cycles after a beat of the packet; what is left of the packet follows
+  task automatic reset_in(string kind, ste_packet packet, int after, int delay);
+    int resets;
+    resets = core_resets;
+    packet.reset_after = after;
+    packet.reset_delay = delay;
+    send(packet, 0);
+    while (core_resets == resets) begin
+      @(stepped);
+    end
+    count_tally = 0;
+    note(kind, 1);
+    wait_released();
+  endtask
+
+  task automatic run_unknown_writes();
+    ste_frame envelope[2];
+    ste_motion motion;
+    ste_config_t cfg;
+    ste_packet packet;
+    ste_cut_t cut;
+    int address[$];
+    int base[7];
+    int runs[5];
+    int length;
+    string pattern;
+    string text;
+
+    blank_frame = flat_frame(8, 8, 0);
+    count_tally = 0;
+
+    // every register alone, then all seven in one packet that ends with START
+    for (int target = REG_GRID; target <= REG_MODE; target++) begin
+      address = {target};
+      send(write_packet(address), 0);
+    end
+    expect_count("every register written alone");
+    address = {REG_GRID, REG_ORIGIN, REG_SPACING, REG_QUALITY, REG_SESSION, REG_MODE, REG_START};
+    start_previous.push_back(blank_frame);
+    start_current.push_back(blank_frame);
+    send(write_packet(address), 0);
+    wait_completed(frames_completed + 1);
+
+    // unknown writes alone and among register writes
+    for (int index = 0; index < 12; index++) begin
+      send(writes("U"), 0);
+    end
+    for (int index = 0; index < 20; index++) begin
+      length = rng.range(2, 8);
+      pattern = "";
+      for (int beat = 0; beat < length; beat++) begin
+        pattern = {pattern, rng.chance(50) ? "U" : "K"};
+      end
+      send(writes(pattern), 0);
+    end
+    send(writes("UUUUUUUUUUUUUUUU"), 0);
+    send(writes("KUKUKUKUKU"), 0);
+    expect_count("unknown writes among register writes");
+
+    // Next to a stray packet. A drop is counted one cycle after its beat and an unknown
+    // write two, so a drop on the beat after the write meets it, and a drop two beats
+    // later, or after one idle cycle, comes one cycle after it.
+    send(writes("U"), 0);
+    send(strays(1), 0);
+    note("stray beats in the cycle of an unknown write's count", 1);
+    send(strays(1), 0);
+    send(writes("U"), 0);
+    send(writes("U"), 0);
+    send(stray_run(3, 1'b1), 0);
+    note("stray beats in the cycle of an unknown write's count", 1);
+    send(writes("UK"), 0);
+    send(strays(1), 0);
+    note("stray beats one cycle after an unknown write's count", 1);
+    send(writes("U"), 1);
+    send(strays(1), 0);
+    note("stray beats one cycle after an unknown write's count", 1);
+    send(stray_run(2, 1'b0), 0);
+    send(writes("UU"), 0);
+    send(strays(2), 0);
+    note("stray beats in the cycle of an unknown write's count", 1);
+    expect_count("unknown writes next to stray packets");
+
+    // next to a tile header that matches no request
+    send(writes("U"), 0);
+    send(unmatched(KERNEL_BEATS), 0);
+    send(writes("U"), 0);
+    send(unmatched(1), 0);
+    note("unmatched headers in the cycle of an unknown write's count", 2);
+    send(writes("UK"), 0);
+    send(unmatched(KERNEL_BEATS), 0);
+    send(writes("U"), 1);
+    send(unmatched(KERNEL_BEATS), 0);
+    note("unmatched headers one cycle after an unknown write's count", 2);
+    send(writes("U"), 2);
+    send(unmatched(1), 0);
+    send(unmatched(KERNEL_BEATS), 0);
+    send(writes("KKU"), 0);
+    expect_count("unknown writes next to unmatched headers");
+
+    // long runs of drops behind an unknown write, so its count waits
+    runs = '{2, 3, 5, 8, 16};
+    foreach (runs[index]) begin
+      send(writes("U"), 0);
+      send(strays(runs[index]), 0);
+    end
+    send(writes("UUU"), 0);
+    send(strays(6), 0);
+    send(writes("KU"), 0);
+    for (int index = 0; index < 4; index++) begin
+      send(unmatched(1), 0);
+    end
+    note("drop runs behind an unknown write", 7);
+    expect_count("drop runs behind unknown writes");
+
+    // A frame with points after writes to every address one bit away from a register,
+    // which change nothing. Its tiles are cut by configuration packets, with unknown
+    // writes before the tile and in the packet that cuts it. The header lies between a
+    // leading write and the cut, and the partition takes a beat at most every other
+    // cycle, so we sweep the leading writes, idle cycles and data beats to bring the
+    // two counts as close as they can come.
+    envelope[0] = speckle_frame(96, 96, rng);
+    motion = new(40, -20, 0, 0, 0, 0);
+    envelope[1] = moved_frame(envelope[0], motion, 3, rng);
+    cfg = geometry(4, 2, 24, 16, 16, 12, 0, 5, 1'b0);
+    host_configure(cfg);
+    base = '{REG_GRID, REG_ORIGIN, REG_SPACING, REG_QUALITY, REG_SESSION, REG_MODE, REG_START};
+    foreach (base[index]) begin
+      address.delete();
+      for (int position = 0; position < 16; position++) begin
+        if (!known_address(base[index] ^ (1 << position))) begin
+          address.push_back(base[index] ^ (1 << position));
+        end
+      end
+      note("one-bit neighbours of a register", address.size());
+      host_queue.push_back(write_packet(address));
+    end
+    for (int leading = 0; leading <= 2; leading++) begin
+      for (int idle = 0; idle <= ((leading > 0) ? 1 : 0); idle++) begin
+        for (int data_beats = 0; data_beats <= 3; data_beats++) begin
+          for (int cutter = 0; cutter < 2; cutter++) begin
+            cut.leading = leading;
+            cut.idle = idle;
+            cut.data_beats = data_beats;
+            cut.cut_unknown = cutter == 1;
+            cut_plan.push_back(cut);
+          end
+        end
+      end
+    end
+    host_start(envelope[0], envelope[1]);
+    wait_completed(frames_completed + 1);
+    if (cut_plan.size() > 0) begin
+      mismatch($sformatf("bench: %0d tile cuts not sent", cut_plan.size()));
+      cut_plan.delete();
+    end
+    address = {REG_GRID};
+    send(write_packet(address), 0);
+    expect_count("one-bit neighbours and cut tiles");
+
+    // The count stops at 65,535. Stray packets take it to 65,531, then drops and unknown
+    // writes meet below the limit, at 65,534 and at 65,535.
+    packet = new("stray fill");
+    length = 65531 - count_tally;
+    for (int beat = 0; beat < length; beat++) begin
+      packet.add(64'(beat), 1'b1, 2'b00);
+    end
+    tally(length);
+    send(packet, 0);
+    expect_count("stray packets up to 65,531");
+    send(writes("U"), 0);
+    send(strays(1), 0);
+    note("drops meeting an unknown write below 65,535", 1);
+    expect_count("drop and unknown write at 65,531");
+    send(writes("U"), 0);
+    expect_count("unknown write at 65,533");
+    send(writes("U"), 0);
+    send(strays(1), 0);
+    note("drops meeting an unknown write at 65,534", 1);
+    expect_count("drop and unknown write at 65,534");
+    send(writes("U"), 0);
+    send(strays(1), 0);
+    send(writes("UUUUUU"), 0);
+    send(writes("U"), 0);
+    send(strays(4), 0);
+    send(unmatched(KERNEL_BEATS), 0);
+    note("drops meeting an unknown write at 65,535", 2);
+    expect_count("unknown writes and drops at 65,535");
+
+    // rst_n inside a packet of unknown writes; the rest of it is one stray packet
+    for (int delay = 0; delay < 3; delay++) begin
+      reset_in("resets inside a packet of unknown writes", writes("UKUUUKUU"), 3, delay);
+      if (beats_left_at_reset > 0) begin
+        tally(1);
+      end
+      expect_count($sformatf("rst_n %0d cycles after beat 3 of a packet of unknown writes", delay));
+    end
+
+    // rst_n right after an unknown write, before its count and after it
+    for (int delay = 0; delay < 4; delay++) begin
+      reset_in("resets right after an unknown write", writes("U"), 1, delay);
+      expect_count($sformatf("rst_n %0d cycles after an unknown write", delay));
+    end
+
+    // rst_n while the count of an unknown write waits behind stray packets
+    for (int delay = 0; delay < 3; delay++) begin
+      send(writes("U"), 0);
+      reset_in("resets while a count waits behind drops", strays(12), 3, delay);
+      tally(beats_left_at_reset);
+      expect_count($sformatf("rst_n %0d cycles after stray 3 behind an unknown write", delay));
+    end
+
+    text = "";
+    foreach (sent[kind]) begin
+      text = {text, (text.len() > 0) ? ", " : "", $sformatf("%0d %s", sent[kind], kind)};
+    end
+    $display("info: sent %s", text);
+    if (unsettled_counts > 0) begin
+      mismatch($sformatf("bench: %0d status records read while the drop count could still step",
+                         unsettled_counts));
+    end
+  endtask
+
   // end of a run
 
   function automatic void finish_run();
@@ -2278,6 +2706,7 @@ module ste_tb;
       "patterns": run_patterns();
       "full": run_full();
       "gated": run_gated();
+      "unknown_writes": run_unknown_writes();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/ste_tb_pkg.sv b/tb/ste_tb_pkg.sv
index 12f0808..f7ad58b 100644
--- a/tb/ste_tb_pkg.sv
+++ b/tb/ste_tb_pkg.sv
@@ -156,8 +156,16 @@ package ste_tb_pkg;
     logic [1:0] user[$];
     string label;
 
+    // idle cycles after the packet, and rst_n a number of cycles after one of its beats
+    int idle_after;
+    int reset_after;
+    int reset_delay;
+
     function new(string label);
       this.label = label;
+      idle_after = 0;
+      reset_after = -1;
+      reset_delay = 0;
     endfunction
 
     function void add(logic [63:0] beat, bit is_last, logic [1:0] beat_user);
@@ -224,6 +232,7 @@ package ste_tb_pkg;
     int gated;
     bit drops_fixed;
     int drops;
+    int drops_low;
     longint first_result[PARTITIONS];
     longint record_cycle[$];
 
@@ -237,6 +246,7 @@ package ste_tb_pkg;
       gated = 0;
       drops_fixed = 1'b0;
       drops = 0;
+      drops_low = 0;
       foreach (kernel_asked[index]) begin
         kernel_asked[index] = 1'b0;
         search_asked[index] = 1'b0;
