diff -ru a/rtl/ste_output_fifo.sv b/rtl/ste_output_fifo.sv
--- a/rtl/ste_output_fifo.sv
+++ b/rtl/ste_output_fifo.sv
@@ -1,7 +1,8 @@
 // Output record FIFO, eight entries in flops.
 // An entry is reserved for every search request that passes the arbiter and for the status record, and
 // the count of reserved and occupied entries never passes eight. A search tile that ends with an error
-// gives its entry back.
+// gives its entry back. Each entry also keeps the frame's gated count beside its record, which only a
+// status record reads; it has its own array so that the record entries keep their layout.
 module ste_output_fifo #(
   parameter int WIDTH = 44
 ) (
@@ -15,14 +16,17 @@
   output logic             room,
   input  logic             write_valid,
   input  logic [WIDTH-1:0] write_data,
+  input  logic [10:0]      write_gated,
   output logic             read_valid,
   output logic [WIDTH-1:0] read_data,
+  output logic [10:0]      read_gated,
   input  logic             read_pop
 );
 
   localparam int DEPTH = 8;
 
   logic [DEPTH-1:0][WIDTH-1:0] entry_q;
+  logic [DEPTH-1:0][10:0]      gated_q;
   logic [2:0]                  write_pointer_q;
   logic [2:0]                  read_pointer_q;
   logic [3:0]                  count_q;
@@ -38,6 +42,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      gated_q <= '0;
+    end else if (write_valid) begin
+      gated_q[write_pointer_q] <= write_gated;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       write_pointer_q <= '0;
       read_pointer_q <= '0;
       count_q <= '0;
@@ -65,6 +77,7 @@
 
   assign read_valid = count_q != 4'd0;
   assign read_data = entry_q[read_pointer_q];
+  assign read_gated = gated_q[read_pointer_q];
 
   assert property (@(posedge clk) disable iff (!reset_port_n || !rst_n) write_valid |-> (count_q != 4'd8 || read_pop))
     else $error("output FIFO overflow");
diff -ru a/rtl/ste_regularizer.sv b/rtl/ste_regularizer.sv
--- a/rtl/ste_regularizer.sv
+++ b/rtl/ste_regularizer.sv
@@ -44,7 +44,8 @@
   input  logic [63:0]      store_read_data,
   // output FIFO
   output logic             record_valid,
-  output logic [43:0]      record_data
+  output logic [43:0]      record_data,
+  output logic [10:0]      record_gated
 );
 
   typedef enum logic [1:0] {
@@ -150,6 +151,7 @@
   logic [3:0]  first_columns;
 
   logic [10:0] record_count_q;
+  logic [10:0] gated_count_q;
 
   // grant: one partition a cycle, round robin. A partition in its handshake cycle still shows the
   // result being taken, so it is passed over for that cycle.
@@ -473,11 +475,25 @@
     end
   end
 
+  // records of the frame whose gated quality is 0
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gated_count_q <= '0;
+    end else begin
+      if (frame_begin) begin
+        gated_count_q <= '0;
+      end else if (sum_valid_q && sum_quality_q == 10'd0) begin
+        gated_count_q <= gated_count_q + 11'd1;
+      end
+    end
+  end
+
   assign record_valid = sum_valid_q | status_take;
   assign record_data = sum_valid_q ? {2'b00, sum_point_q, sum_z_q, sum_x_q, sum_quality_q} : {1'b1, status_frame, status_dropped, record_count_q};
 
   assign idle = ~first_busy_q & ~frame_begin & (grant_q == 4'd0) & ~capture_valid_q & ~product_valid_q & ~sum_valid_q
                 & ~offset_valid_q & ~fetch_valid_q & ~load_valid_q;
+  assign record_gated = gated_count_q;
   assign status_done = status_take;
   assign disp_ready = grant_q;
   assign center_valid = center_valid_q;
diff -ru a/rtl/ste_top.sv b/rtl/ste_top.sv
--- a/rtl/ste_top.sv
+++ b/rtl/ste_top.sv
@@ -88,12 +88,14 @@
   logic [63:0] store_read_data;
   logic        record_valid;
   logic [43:0] record_data;
+  logic [10:0] record_gated;
   logic        fifo_valid;
   logic [43:0] fifo_data;
+  logic [10:0] fifo_gated;
   logic        fifo_pop;
   logic        output_ready;
-  logic [48:0] output_word;
-  logic [48:0] stream_word;
+  logic [59:0] output_word;
+  logic [59:0] stream_word;
 
   ste_reset_sync u_core_reset_sync (
     .clk(core_clk),
@@ -210,7 +212,8 @@
     .store_read_word(store_read_word),
     .store_read_data(store_read_data),
     .record_valid(record_valid),
-    .record_data(record_data)
+    .record_data(record_data),
+    .record_gated(record_gated)
   );
 
   ste_track_store u_track_store (
@@ -239,18 +242,21 @@
     .room(room),
     .write_valid(record_valid),
     .write_data(record_data),
+    .write_gated(record_gated),
     .read_valid(fifo_valid),
     .read_data(fifo_data),
+    .read_gated(fifo_gated),
     .read_pop(fifo_pop)
   );
 
-  // output register: record kind in bit 48 (tdata[62] and tlast), tdata[47:0] below it
+  // output register: the gated count (tdata[58:48]) in bits 59:49, the record kind in bit 48 (tdata[62] and
+  // tlast), tdata[47:0] below it
   assign fifo_pop = fifo_valid & output_ready;
-  assign output_word = fifo_data[43] ? {1'b1, fifo_data[42:27], fifo_data[26:11], 5'd0, fifo_data[10:0]}
-                                     : {1'b0, 6'd0, fifo_data[41:0]};
+  assign output_word = fifo_data[43] ? {fifo_gated, 1'b1, fifo_data[42:27], fifo_data[26:11], 5'd0, fifo_data[10:0]}
+                                     : {11'd0, 1'b0, 6'd0, fifo_data[41:0]};
 
   ste_skid_buffer #(
-    .WIDTH(49)
+    .WIDTH(60)
   ) u_output (
     .clk(core_clk),
     .rst_n(core_rst_n),
@@ -262,8 +268,8 @@
     .out_data(stream_word)
   );
 
-  // tdata[63] and tdata[61:48] are 0 in both records
-  assign m_axis_tdata = {1'b0, stream_word[48], 14'd0, stream_word[47:0]};
+  // tdata[63] and tdata[61:59] are 0 in both records
+  assign m_axis_tdata = {1'b0, stream_word[48], 3'd0, stream_word[59:49], stream_word[47:0]};
   assign m_axis_tlast = stream_word[48];
 
   // partitions
