diff -ru a/model/ste_model_pkg.sv b/model/ste_model_pkg.sv
--- a/model/ste_model_pkg.sv
+++ b/model/ste_model_pkg.sv
@@ -283,10 +283,11 @@
     return word;
   endfunction
 
-  function automatic logic [63:0] status_word(int frames, int dropped, int records);
+  function automatic logic [63:0] status_word(int frames, int dropped, int records, int gated);
     logic [63:0] word;
     word = '0;
     word[63:62] = 2'd1;
+    word[58:48] = 11'(gated);
     word[47:32] = 16'(frames);
     word[31:16] = 16'(dropped);
     word[10:0] = 11'(records);
@@ -508,6 +509,18 @@
       return (index / MAX_ROWS) < columns && (index % MAX_ROWS) < rows;
     endfunction
 
+    // records whose gated quality qe is 0
+    function int gated();
+      int total;
+      total = 0;
+      for (int index = 0; index < POINTS; index++) begin
+        if (in_grid(index) && point[index].qe == 0) begin
+          total++;
+        end
+      end
+      return total;
+    endfunction
+
     function logic [63:0] record(int index);
       return record_word(index, point[index].dz, point[index].dx, point[index].qe);
     endfunction
diff -ru a/tb/ste_tb.sv b/tb/ste_tb.sv
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -686,9 +686,9 @@
     frame = new(frames_started, model.run(shadow, previous, current), previous, current);
     frames_started++;
     frames.push_back(frame);
-    $display("info: frame %0d started at cycle %0d: %0d x %0d points, session %0d, previous-valid %0b",
+    $display("info: frame %0d started at cycle %0d: %0d x %0d points, session %0d, previous-valid %0b, gated %0d",
              frame.number, cycle, frame.result.columns, frame.result.rows, shadow.session,
-             frame.result.previous_valid);
+             frame.result.previous_valid, frame.result.gated());
   endfunction
 
   // output stream
@@ -746,6 +746,9 @@
       frame.next_row[column] = row + 1;
       frame.received[index] = 1'b1;
       frame.records++;
+      if (data[9:0] == 10'd0) begin
+        frame.gated++;
+      end
       records_seen++;
       expected = frame.result.record(index);
       if (data !== expected) begin
@@ -773,14 +776,20 @@
                            frame.number, frame.missing_requests()));
       end
       drops = frame.drops_fixed ? frame.drops : parser.dropped;
-      expected = status_word(frame.result.number, drops, frame.result.count());
+      expected = status_word(frame.result.number, drops, frame.result.count(),
+                             frame.result.gated());
       if (data !== expected) begin
-        mismatch($sformatf("frame %0d: status %016h (frame %0d, dropped %0d, records %0d), expected %016h (frame %0d, dropped %0d, records %0d)",
-                           frame.number, data, data[47:32], data[31:16], data[10:0], expected,
-                           frame.result.number, drops, frame.result.count()));
+        mismatch($sformatf("frame %0d: status %016h (frame %0d, dropped %0d, records %0d, gated %0d), expected %016h (frame %0d, dropped %0d, records %0d, gated %0d)",
+                           frame.number, data, data[47:32], data[31:16], data[10:0], data[58:48],
+                           expected, frame.result.number, drops, frame.result.count(),
+                           frame.result.gated()));
+      end
+      if (int'(data[58:48]) != frame.gated) begin
+        mismatch($sformatf("frame %0d: status gated %0d, but %0d of its records had quality 0",
+                           frame.number, data[58:48], frame.gated));
       end
-      $display("info: frame %0d ended at cycle %0d: %0d records, dropped %0d", frame.number, cycle,
-               frame.records, drops);
+      $display("info: frame %0d ended at cycle %0d: %0d records, dropped %0d, gated %0d",
+               frame.number, cycle, frame.records, drops, data[58:48]);
       completed.push_back(frame);
       void'(frames.pop_front());
       frames_completed++;
@@ -1020,6 +1029,52 @@
     end
   endtask
 
+  task automatic wait_started(int count);
+    while (frames_started < count) begin
+      @(stepped);
+    end
+  endtask
+
+  // The model's count for the newest frame must fall in the range its case was built for,
+  // so a change of the stimulus cannot quietly turn a case into another one.
+  function automatic void expect_gated(string label, int low, int high);
+    int gated;
+    if (frames.size() == 0) begin
+      mismatch($sformatf("bench: no frame for the %s case", label));
+      return;
+    end
+    gated = frames[frames.size() - 1].result.gated();
+    if (gated < low || gated > high) begin
+      mismatch($sformatf("bench: %s frame %0d has %0d gated points, %0d to %0d intended", label,
+                         frames[frames.size() - 1].number, gated, low, high));
+    end
+  endfunction
+
+  // the status records held back by m_axis_tready must leave right after its release
+  function automatic void expect_waiting(longint released, int limit);
+    $display("info: last status record %0d cycles after the release of m_axis_tready",
+             cycle - released);
+    if (cycle - released > limit) begin
+      mismatch($sformatf("bench: status records not all waiting in the FIFO, the last came %0d cycles after the release",
+                         cycle - released));
+    end
+  endfunction
+
+  // points of the newest frame with a quality above 0 that QUALITY gates
+  function automatic int threshold_gated();
+    ste_frame_result result;
+    int total;
+    total = 0;
+    result = frames[frames.size() - 1].result;
+    for (int index = 0; index < POINTS; index++) begin
+      if (result.in_grid(index) && result.point[index].quality > 0 &&
+          result.point[index].qe == 0) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
   task automatic wait_released();
     while (!rst_n || edges_since_release < 4) begin
       @(stepped);
@@ -2064,16 +2119,124 @@
   endtask
 
   task automatic run_full();
-    ste_frame envelope[2];
+    ste_frame envelope[3];
     ste_motion motion;
     ste_config_t cfg;
+    int address[$];
+    logic [31:0] value[$];
     envelope[0] = speckle_frame(300, 168, rng);
     motion = new(80, -30, 70, 50, 150, 80);
     envelope[1] = moved_frame(envelope[0], motion, 3, rng);
-    cfg = geometry(32, 32, 12, 10, 8, 4, 80, 7, 1'b0);
+    motion = new(-40, 20, 0, 0, 0, 0);
+    envelope[2] = moved_frame(envelope[1], motion, 24, rng);
+    // a minimum of 700 gates about a quarter of the points
+    cfg = geometry(32, 32, 12, 10, 8, 4, 700, 7, 1'b0);
     host_configure(cfg);
     host_start(envelope[0], envelope[1]);
+    wait_requested();
+    expect_gated("full, some gated", 1, 1023);
+
+    // QUALITY and a held START during the frame: the next full frame gates every point
+    address = {REG_QUALITY};
+    value = {32'd1023};
+    host_write(address, value);
+    host_start(envelope[1], envelope[2]);
+    wait_started(2);
+    expect_gated("full, all gated", 1024, 1024);
+    wait_completed(2);
+  endtask
+
+  task automatic run_gated();
+    ste_frame base;
+    ste_frame moved;
+    ste_frame noisy;
+    ste_frame flat_kernel;
+    ste_motion motion;
+    ste_config_t cfg;
+    int address[$];
+    logic [31:0] value[$];
+    int records;
+    longint released;
+
+    // column 0 of grids with x0 = 12 or 16 takes its kernel from the flat band
+    base = speckle_frame(64, 112, rng);
+    motion = new(40, -20, 0, 0, 0, 0);
+    moved = moved_frame(base, motion, 2, rng);
+    noisy = moved_frame(base, motion, 24, rng);
+    flat_kernel = new(64, 112);
+    copy_band(flat_kernel, base, 0, 112, 0, 0);
+    fill_band(flat_kernel, 12, 26, 100);
+    latency_low = 1;
+    latency_high = 12;
+
+    // no point gated
+    cfg = geometry(8, 2, 20, 12, 14, 10, 32, 1, 1'b0);
+    host_configure(cfg);
+    host_start(base, moved);
+    wait_started(1);
+    expect_gated("none gated", 0, 0);
     wait_completed(1);
+
+    // Two frames whose status records wait in the output FIFO together: the flat kernel
+    // of the first is gated at minimum 0, and QUALITY and the second START are written
+    // while it runs. Eight entries hold both frames.
+    m_ready_forced_low = 1'b1;
+    cfg = geometry(3, 1, 24, 16, 0, 20, 0, 2, 1'b0);
+    host_configure(cfg);
+    host_start(flat_kernel, moved);
+    wait_requested();
+    expect_gated("some gated", 1, 2);
+    cfg = geometry(2, 1, 24, 16, 0, 40, 1023, 3, 1'b0);
+    host_configure(cfg);
+    host_start(flat_kernel, noisy);
+    wait_started(3);
+    expect_gated("all gated", 2, 2);
+    if (threshold_gated() == 0) begin
+      mismatch("bench: no point of the all-gated frame is gated by QUALITY alone");
+    end
+    while (frames[frames.size() - 1].missing_requests() > 0) begin
+      @(stepped);
+    end
+    wait_cycles(4000);
+    m_ready_forced_low = 1'b0;
+    released = cycle;
+    wait_completed(3);
+    expect_waiting(released, 10);
+
+    // two empty frames back to back under back-pressure
+    m_ready_forced_low = 1'b1;
+    address = {REG_GRID};
+    value = {32'h0000_0000};
+    host_write(address, value);
+    host_start(base, moved);
+    host_start(base, moved);
+    wait_started(5);
+    expect_gated("empty", 0, 0);
+    wait_cycles(1000);
+    m_ready_forced_low = 1'b0;
+    released = cycle;
+    wait_completed(5);
+    expect_waiting(released, 6);
+
+    // rst_n while an all-gated frame has sent some records; the next frame counts anew
+    cfg = geometry(4, 2, 20, 12, 14, 16, 1023, 4, 1'b0);
+    host_configure(cfg);
+    host_start(base, noisy);
+    wait_started(6);
+    expect_gated("all gated before the reset", 8, 8);
+    records = records_seen;
+    while (records_seen < records + 3) begin
+      @(stepped);
+    end
+    core_reset(4);
+    wait_released();
+    cfg.quality_min = 0;
+    cfg.session = 5;
+    host_configure(cfg);
+    host_start(flat_kernel, moved);
+    wait_started(7);
+    expect_gated("after the reset", 2, 2);
+    wait_completed(6);
   endtask
 
   // end of a run
@@ -2114,6 +2277,7 @@
       "grid": run_grid();
       "patterns": run_patterns();
       "full": run_full();
+      "gated": run_gated();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2131,7 +2295,7 @@
     setup();
     case (test_name)
       "virus": cycle_limit = 50000;
-      "full": cycle_limit = 600000;
+      "full": cycle_limit = 700000;
       default: cycle_limit = 200000;
     endcase
 
diff -ru a/tb/ste_tb_pkg.sv b/tb/ste_tb_pkg.sv
--- a/tb/ste_tb_pkg.sv
+++ b/tb/ste_tb_pkg.sv
@@ -221,6 +221,7 @@
     bit received[POINTS];
     int next_row[MAX_COLUMNS];
     int records;
+    int gated;
     bit drops_fixed;
     int drops;
     longint first_result[PARTITIONS];
@@ -233,6 +234,7 @@
       this.current = current;
       requested = 1'b0;
       records = 0;
+      gated = 0;
       drops_fixed = 1'b0;
       drops = 0;
       foreach (kernel_asked[index]) begin
