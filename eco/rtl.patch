diff -ruN a/rtl/xbr_apb_regs.sv b/rtl/xbr_apb_regs.sv
--- a/rtl/xbr_apb_regs.sv
+++ b/rtl/xbr_apb_regs.sv
@@ -26,7 +26,8 @@
   output logic [7:0]            clkstop_en,
   output logic [9:0]            ing_threshold,
   output logic [4:0]            eg_threshold,
-  input  logic [7:0]            clkstop
+  input  logic [7:0]            clkstop,
+  input  logic [7:0]            clkstop_request
 );
 
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(NUM_PORTS), 8'(ROUTE_DEPTH)};
@@ -39,6 +40,7 @@
   logic         sel_ing_threshold;
   logic         sel_eg_threshold;
   logic         sel_status;
+  logic         sel_clkstop_seen;
   logic         sel_counter;
   logic         sel_route;
   logic         read_only;
@@ -54,6 +56,9 @@
   logic [1:0]   target_tile;
   logic [7:0]   target_addr;
 
+  logic [7:0]   clkstop_seen;
+  logic [7:0]   seen_clear;
+
   logic [31:0]  spine_rdata;
   logic [15:0]  tile_rdata;
 
@@ -66,6 +71,7 @@
   assign sel_ing_threshold = (byte_addr == ADDR_ING_THRESHOLD);
   assign sel_eg_threshold  = (byte_addr == ADDR_EG_THRESHOLD);
   assign sel_status        = (byte_addr == ADDR_STATUS);
+  assign sel_clkstop_seen  = (byte_addr == ADDR_CLKSTOP_SEEN);
 
   // Counters fill 0x100 to 0x15C, as three groups of eight ports.
   assign sel_counter  = (byte_addr[11:7] == ADDR_RX_OVERRUN[11:7]) && (byte_addr[6:5] != 2'd3);
@@ -80,7 +86,7 @@
   assign read_only    = sel_id || sel_config || sel_status;
   assign bad_out_chan = sel_route && (int'(reg_wdata[6:0]) >= ROUTE_DEPTH);
 
-  assign error = !(sel_id || sel_config || sel_clkstop_en || sel_ing_threshold || sel_eg_threshold || sel_status || sel_counter || sel_route) || (reg_write && (read_only || bad_out_chan));
+  assign error = !(sel_id || sel_config || sel_clkstop_en || sel_ing_threshold || sel_eg_threshold || sel_status || sel_clkstop_seen || sel_counter || sel_route) || (reg_write && (read_only || bad_out_chan));
 
   assign tile_access = !error && (sel_counter || sel_route);
   assign spine_write = reg_start && reg_write && !error;
@@ -105,6 +111,17 @@
     end
   end
 
+  // CLOCK STOP HISTORY
+  // A request in the same cycle as a clearing write wins, so no stop is lost.
+  assign seen_clear = (spine_write && sel_clkstop_seen) ? reg_wdata[7:0] : 8'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clkstop_seen <= 8'd0;
+    else
+      clkstop_seen <= (clkstop_seen & ~seen_clear) | clkstop_request;
+  end
+
   always_comb begin
     spine_rdata = 32'd0;
     if (sel_id)
@@ -119,6 +136,8 @@
       spine_rdata = {27'd0, eg_threshold};
     if (sel_status)
       spine_rdata = {24'd0, clkstop};
+    if (sel_clkstop_seen)
+      spine_rdata = {24'd0, clkstop_seen};
   end
 
   // TILE BUSES
diff -ruN a/rtl/xbr_credit_aggregator.sv b/rtl/xbr_credit_aggregator.sv
--- a/rtl/xbr_credit_aggregator.sv
+++ b/rtl/xbr_credit_aggregator.sv
@@ -12,19 +12,23 @@
   input  logic [NUM_PORTS-1:0]                clkstop_en,
 
   // TOWARD THE BOARD
-  output logic [NUM_PORTS-1:0]                clkstop
+  output logic [NUM_PORTS-1:0]                clkstop,
+  output logic [NUM_PORTS-1:0]                clkstop_request   // next value of clkstop
 );
 
   // A device is never stopped while its own egress is above threshold,
   // because it must keep returning transmit credits to drain it.
+  always_comb begin
+    for (int d = 0; d < NUM_PORTS; d++) begin
+      clkstop_request[d] = clkstop_en[d] && !eg_above[d] && (ing_stop[d] || |(eg_above & voq_busy[d]));
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       clkstop <= '1;
-    else begin
-      for (int d = 0; d < NUM_PORTS; d++) begin
-        clkstop[d] <= clkstop_en[d] && !eg_above[d] && (ing_stop[d] || |(eg_above & voq_busy[d]));
-      end
-    end
+    else
+      clkstop <= clkstop_request;
   end
 
 endmodule
diff -ruN a/rtl/xbr_pkg.sv b/rtl/xbr_pkg.sv
--- a/rtl/xbr_pkg.sv
+++ b/rtl/xbr_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDR_ING_THRESHOLD = 12'h00C;
   localparam logic [11:0] ADDR_EG_THRESHOLD  = 12'h010;
   localparam logic [11:0] ADDR_STATUS        = 12'h014;
+  localparam logic [11:0] ADDR_CLKSTOP_SEEN  = 12'h018;
   localparam logic [11:0] ADDR_RX_OVERRUN    = 12'h100;   // + 4 * port
   localparam logic [11:0] ADDR_RX_UNROUTED   = 12'h120;   // + 4 * port
   localparam logic [11:0] ADDR_TX_BAD_CREDIT = 12'h140;   // + 4 * port
diff -ruN a/rtl/xbr_top.sv b/rtl/xbr_top.sv
--- a/rtl/xbr_top.sv
+++ b/rtl/xbr_top.sv
@@ -126,6 +126,7 @@
   logic [3:0][15:0]      cfg_rdata;
 
   logic [7:0]            clkstop_en;
+  logic [7:0]            clkstop_request;
   logic [9:0]            ing_threshold;
   logic [4:0]            eg_threshold;
 
@@ -494,8 +495,9 @@
     .ing_stop   (ing_stop),
     .voq_busy   (voq_busy),
     .eg_above   (eg_above),
-    .clkstop_en (clkstop_en),
-    .clkstop    (clkstop)
+    .clkstop_en      (clkstop_en),
+    .clkstop         (clkstop),
+    .clkstop_request (clkstop_request)
   );
 
   // REGISTERS
@@ -517,8 +519,9 @@
     .cfg_rdata     (cfg_rdata),
     .clkstop_en    (clkstop_en),
     .ing_threshold (ing_threshold),
-    .eg_threshold  (eg_threshold),
-    .clkstop       (clkstop)
+    .eg_threshold    (eg_threshold),
+    .clkstop         (clkstop),
+    .clkstop_request (clkstop_request)
   );
 
   xbr_cdc_bridge u_cdc_bridge (
