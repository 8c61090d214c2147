Fixes to revision 3 of Sawatch-PNC, applied by make lowpower-source to a copy of revision 3

A core write that waits for the crossing launches with the write data held at its first data-phase edge,
and the table SRAM's enable is held low in shift, as the buffer banks' are.

--- a/rtl/pnc_cdc.sv
+++ b/rtl/pnc_cdc.sv
@@ -57,7 +57,9 @@
   logic          launch_access;
   logic          push_needed;
 
-  // Held request, not reset
+  // Held request and write data, not reset
+  logic [31:0]   held_write_data;
+  logic [31:0]   access_write_data;
   logic          request_config;
   logic          request_table;
   logic          request_write;
@@ -142,6 +144,16 @@
     end
   end
 
+  // Hold the write data at the first data-phase edge. A waiting access launches from this copy, because the
+  // master may drive other data once a fabric reset has reached it and before the reset reaches the channel.
+  always_ff @(posedge gclk) begin
+    if (access_start & access_channel & access_write) begin
+      held_write_data <= write_data;
+    end
+  end
+
+  assign access_write_data = access_waiting ? held_write_data : write_data;
+
   // Load the held request with the request edge
   always_ff @(posedge gclk) begin
     if (launch_push) begin
@@ -154,7 +166,7 @@
       request_table <= access_address[12];
       request_write <= access_write;
       request_address <= access_address[11:2];
-      request_data <= {write_data, table_words};
+      request_data <= {access_write_data, table_words};
     end
   end
 
--- a/rtl/pnc_tapgen.sv
+++ b/rtl/pnc_tapgen.sv
@@ -267,10 +267,11 @@
     end
   end
 
-  // Write data comes straight from the crossing's held register, stable while the request is high
+  // Write data comes straight from the crossing's held register, stable while the request is high.
+  // The enable is held low in shift, so that the chain's value at ram_ce never clocks the macro.
   pnc_sram_256x128 u_table (
     .clk   (clk),
-    .ce    (ram_ce),
+    .ce    (ram_ce & !scan_en),
     .we    (ram_we),
     .addr  (ram_address),
     .wdata (table_write_data),
