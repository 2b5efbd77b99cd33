diff -ruN a/rtl/rip_apb.v b/rtl/rip_apb.v
--- a/rtl/rip_apb.v
+++ b/rtl/rip_apb.v
@@ -22,7 +22,7 @@
   input  wire [9:0]  read_count
 );
 
-  localparam [31:0] ID = 32'h52495001;
+  localparam [31:0] ID = 32'h52495002;
 
   wire        apb_running;
   wire        ack_sync;
@@ -120,7 +120,7 @@
   // address decode
   wire [9:0] word = command_addr[11:2];
   wire aligned = (command_addr[1:0] == 2'b00);
-  wire word_valid = (word <= 10'h005) || ((word >= 10'h100) && (word < 10'h100 + ROUTE_TABLE_DEPTH));
+  wire word_valid = (word <= 10'h006) || ((word >= 10'h100) && (word < 10'h100 + ROUTE_TABLE_DEPTH));
   wire id_hit = (command_addr[15:2] == 14'h0000);
   wire adaptive_hit = (command_addr[15:2] == 14'h0001);
   wire threshold_hit = (command_addr[15:2] == 14'h0002);
diff -ruN a/rtl/rip_tile_config.v b/rtl/rip_tile_config.v
--- a/rtl/rip_tile_config.v
+++ b/rtl/rip_tile_config.v
@@ -28,8 +28,11 @@
   localparam [9:0] ROUTE_BASE = 10'h100;
 
   // configuration copy
+  // the tile's copy of adaptive is cleared while minimal_only is set, so that
+  // every head takes its minimal route and no nonminimal decision is counted
   reg        request;
   reg [22:0] command;
+  reg        minimal_only;
 
   always @(posedge clk) begin
     if (clear) begin
@@ -39,7 +42,7 @@
     end else begin
       request <= cfg_request[0];
       threshold <= cfg_threshold;
-      adaptive <= cfg_adaptive;
+      adaptive <= cfg_adaptive & ~minimal_only;
     end
   end
 
@@ -69,6 +72,15 @@
   assign table_address = offset[ADDRESS_WIDTH-1:0];
   assign table_data = data;
 
+  // control register
+  always @(posedge clk) begin
+    if (clear) begin
+      minimal_only <= 1'b0;
+    end else if (selected & write & (offset == 10'h006)) begin
+      minimal_only <= data[0];
+    end
+  end
+
   // error counts
   wire [15:0] crc_errors;
   wire [15:0] overruns;
@@ -129,6 +141,7 @@
       10'h003: read_data = discards;
       10'h004: read_data = route_misses;
       10'h005: read_data = nonmin_count;
+      10'h006: read_data = {15'd0, minimal_only};
       default: begin
         read_data = route_hit ? {8'd0, table_entry} : 16'd0;
         read_error = ~route_hit;
