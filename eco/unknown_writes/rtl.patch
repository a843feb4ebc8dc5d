diff --git a/rtl/ste_packet_parser.sv b/rtl/ste_packet_parser.sv
index 0028288..6945f3f 100644
--- a/rtl/ste_packet_parser.sv
+++ b/rtl/ste_packet_parser.sv
@@ -1,9 +1,10 @@
 // Input stream parser.
 // Beats come through a two-entry skid buffer. Configuration packets become register writes. A tile header
 // is forwarded only if it equals, on all 32 bits, one of the two outstanding requests of the partition it
-// names; other packets and stray beats are dropped and counted. Wrong tile lengths reach the partition as a
-// beat with tile_last and tile_error. Each tile port is one output register that is loaded only when empty,
-// which matches the partition's rate of one beat every other cycle and leaves tile_ready on the valid flop.
+// names; other packets, stray beats and writes to unknown addresses are dropped and counted. Wrong tile
+// lengths reach the partition as a beat with tile_last and tile_error. Each tile port is one output register
+// that is loaded only when empty, which matches the partition's rate of one beat every other cycle and leaves
+// tile_ready on the valid flop.
 // A search tile that ends with tile_error gives back the output FIFO entry reserved for its result.
 module ste_packet_parser (
   input  logic             clk,
@@ -113,6 +114,9 @@ module ste_packet_parser (
   logic [15:0] write_address_q;
   logic [31:0] write_data_q;
   logic [15:0] dropped_q;
+  logic        unknown_write;
+  logic        count_step;
+  logic        count_pending_q;
 
   ste_skid_buffer #(
     .WIDTH(67)
@@ -355,12 +359,30 @@ module ste_packet_parser (
         write_address_q <= beat_data[47:32];
         write_data_q <= beat_data[31:0];
       end
-      if (count_drop && dropped_q != 16'hffff) begin
+      if (count_step && dropped_q != 16'hffff) begin
         dropped_q <= dropped_q + 16'd1;
       end
     end
   end
 
+  // A write to an unknown address is counted as it leaves the write register, one cycle after its beat. When
+  // a drop is counted in that cycle, the write's count waits in count_pending_q until a cycle without a drop.
+  // A cycle that counts a drop pops no register write, so the next cycle brings no unknown write and at most
+  // one count ever waits.
+  assign unknown_write = write_valid_q & (write_address_q != 16'h0000) & (write_address_q != 16'h0001) &
+                         (write_address_q != 16'h0002) & (write_address_q != 16'h0003) &
+                         (write_address_q != 16'h0004) & (write_address_q != 16'h0005) &
+                         (write_address_q != 16'h0010);
+  assign count_step = count_drop | unknown_write | count_pending_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_pending_q <= 1'b0;
+    end else begin
+      count_pending_q <= count_drop & (unknown_write | count_pending_q) & (dropped_q != 16'hffff);
+    end
+  end
+
   assign tile_valid = tile_valid_q;
   assign tile_data = tile_data_q;
   assign tile_last = tile_last_q;
