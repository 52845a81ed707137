diff -ruN a/rtl/top/apb_regs.v b/rtl/top/apb_regs.v
--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -26,6 +26,7 @@
     input  wire        load_busy,
     input  wire        sync_wait,
     input  wire        config_wait,
+    input  wire        config_current,
     input  wire [49:0] core_config,
     input  wire [3:0]  applied_prbs,
     input  wire [39:0] applied_shift,
@@ -57,7 +58,7 @@
     reg  [19:0] held_shifts;
     reg         lshift_held;
     wire [49:0] apb_config = {layer_shifts, scale_shift, group_prbs, comp_method, comp_width};
-    wire        config_match = ~config_wait & (core_config == apb_config);
+    wire        config_match = ~config_wait & config_current & (core_config == apb_config);
     wire        early_seen = early_count != 16'd0;
     wire        malformed_seen = malformed_count != 16'd0;
 
diff -ruN a/rtl/top/cfg_sync.v b/rtl/top/cfg_sync.v
--- a/rtl/top/cfg_sync.v
+++ b/rtl/top/cfg_sync.v
@@ -8,11 +8,17 @@
 // A reset of either side alone at most repeats one transfer. After a core
 // reset the first transfer it sees may have been loaded before APB was
 // written, so the core acknowledges it and takes the next one.
+//
+// config_current is high when every transfer that can still reach the core
+// carries the values APB shows, and the status copy was loaded after the hold
+// register last changed. The first copy captured after a change may predate
+// it, so we wait for the second.
 module cfg_sync (
     input  wire         pclk,
     input  wire         apb_reset_n,
     input  wire [49:0]  apb_config,
     output reg  [128:0] apb_status,
+    output wire         config_current,
 
     input  wire         clk,
     input  wire         core_reset_n,
@@ -100,6 +106,7 @@
 
     // status, pclk side
     wire status_seen;
+    wire status_capture = apb_reset_n & (status_seen != status_ack);
 
     sync_bit u_status_sync (
         .clk (pclk),
@@ -111,10 +118,24 @@
         if (!apb_reset_n) begin
             status_ack <= 1'b0;
             apb_status <= 129'd0;
-        end else if (status_seen != status_ack) begin
+        end else if (status_capture) begin
             status_ack <= status_seen;
             apb_status <= status_hold;
         end
     end
 
+    // Status copies captured since the hold register last changed value,
+    // counted to 2. A capture at the edge of the change does not count.
+    reg  [1:0] fresh_count;
+    wire       config_changed = apb_reset_n & config_free & (config_hold != apb_config);
+
+    always @(posedge pclk) begin
+        if (!apb_reset_n | config_changed)
+            fresh_count <= 2'd0;
+        else if (status_capture & ~fresh_count[1])
+            fresh_count <= fresh_count + 2'd1;
+    end
+
+    assign config_current = fresh_count[1] & (config_hold == apb_config);
+
 endmodule
diff -ruN a/rtl/top/ulcomb_top.v b/rtl/top/ulcomb_top.v
--- a/rtl/top/ulcomb_top.v
+++ b/rtl/top/ulcomb_top.v
@@ -64,6 +64,7 @@
     wire [34:0]  layer_shifts;
     wire [128:0] apb_status;
     wire [128:0] core_status;
+    wire         config_current;
     wire [49:0]  core_config;
     wire         config_valid;
 
@@ -99,6 +100,7 @@
         .load_busy       (apb_status[0]),
         .sync_wait       (apb_status[1]),
         .config_wait     (apb_status[2]),
+        .config_current  (config_current),
         .core_config     ({apb_status[128:94], apb_status[17:3]}),
         .applied_prbs    (apb_status[21:18]),
         .applied_shift   ({apb_status[93:59], apb_status[26:22]}),
@@ -111,6 +113,7 @@
         .apb_reset_n       (apb_reset_n),
         .apb_config        ({layer_shifts, scale_shift, group_prbs, comp_method, comp_width}),
         .apb_status        (apb_status),
+        .config_current    (config_current),
         .clk               (clk),
         .core_reset_n      (core_reset_n),
         .core_config       (core_config),
