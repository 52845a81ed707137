diff -ruN a/rtl/top/apb_regs.v b/rtl/top/apb_regs.v
--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -21,13 +21,14 @@
     output reg  [4:0]  comp_width,
     output reg  [3:0]  group_prbs,
     output reg  [4:0]  scale_shift,
+    output reg  [34:0] layer_shifts,
 
     input  wire        load_busy,
     input  wire        sync_wait,
     input  wire        config_wait,
-    input  wire [14:0] core_config,
+    input  wire [49:0] core_config,
     input  wire [3:0]  applied_prbs,
-    input  wire [4:0]  applied_shift,
+    input  wire [39:0] applied_shift,
     input  wire [15:0] malformed_count,
     input  wire [15:0] early_count
 );
@@ -35,38 +36,59 @@
     `include "ulcomb_defs.vh"
 
     localparam [15:0] ID_CODE = 16'h554C;
-    localparam [7:0]  REVISION = 8'h01;
+    localparam [7:0]  REVISION = 8'h02;
 
     // address decode
-    wire [2:0] index = apb_paddr[4:2];
-    wire       mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
-    wire       writable = (index == 3'd1) | (index == 3'd2) | (index == 3'd3);
+    wire [3:0] index = apb_paddr[5:2];
+    wire       mapped = (apb_paddr[11:6] == 6'd0) & (index <= 4'd11) & (apb_paddr[1:0] == 2'd0);
+    wire       writable = (index == 4'd1) | (index == 4'd2) | (index == 4'd3) |
+                          (index == 4'd8) | (index == 4'd9);
     wire       allowed = mapped & (writable | ~apb_pwrite);
     wire       write = apb_psel & apb_penable & apb_pwrite & apb_pready & allowed;
 
     // write data bits that hold no field
-    wire unused_write_bits = &{1'b0, apb_pwdata[31:9], apb_pwdata[7:5]};
+    wire unused_write_bits = &{1'b0, apb_pwdata[31:29], apb_pwdata[23:21],
+                               apb_pwdata[15:13], apb_pwdata[7:5]};
+
+    // fields of a written LSHIFT word
+    wire [19:0] write_shifts = {apb_pwdata[28:24], apb_pwdata[20:16], apb_pwdata[12:8], apb_pwdata[4:0]};
 
     // status
-    wire [14:0] apb_config = {scale_shift, group_prbs, comp_method, comp_width};
+    reg  [19:0] held_shifts;
+    reg         lshift_held;
+    wire [49:0] apb_config = {layer_shifts, scale_shift, group_prbs, comp_method, comp_width};
     wire        config_match = ~config_wait & (core_config == apb_config);
     wire        early_seen = early_count != 16'd0;
     wire        malformed_seen = malformed_count != 16'd0;
 
+    // A read of 0x028 keeps layers 4 to 7 of the status copy that it returns.
+    // Read data is loaded at every edge of a transfer but the one that
+    // completes it, so the capture is loaded at the same edges.
+    reg  [19:0] captured_shifts;
+    wire        capture = apb_psel & ~apb_pwrite & (apb_paddr == 12'h028) & ~(apb_penable & apb_pready);
+
     reg [31:0] read_value;
 
     always @(*) begin
         case (index)
-            3'd0: read_value = {ID_CODE, REVISION, LANES[7:0]};
-            3'd1: read_value = {23'd0, comp_method, 3'd0, comp_width};
-            3'd2: read_value = {28'd0, group_prbs};
-            3'd3: read_value = {27'd0, scale_shift};
-            3'd4: read_value = {22'd0, malformed_seen, early_seen, 4'd0,
+            4'd0: read_value = {ID_CODE, REVISION, LANES[7:0]};
+            4'd1: read_value = {23'd0, comp_method, 3'd0, comp_width};
+            4'd2: read_value = {28'd0, group_prbs};
+            4'd3: read_value = {27'd0, scale_shift};
+            4'd4: read_value = {22'd0, malformed_seen, early_seen, 3'd0, lshift_held,
                                 config_match, config_wait, sync_wait, load_busy};
-            3'd5: read_value = {16'd0, malformed_count};
-            3'd6: read_value = {16'd0, early_count};
-            default: read_value = {3'd0, applied_shift, 4'd0, applied_prbs,
-                                   7'd0, core_config[5], 3'd0, core_config[4:0]};
+            4'd5: read_value = {16'd0, malformed_count};
+            4'd6: read_value = {16'd0, early_count};
+            4'd7: read_value = {3'd0, applied_shift[4:0], 4'd0, applied_prbs,
+                                7'd0, core_config[5], 3'd0, core_config[4:0]};
+            4'd8: read_value = {3'd0, held_shifts[19:15], 3'd0, held_shifts[14:10],
+                                3'd0, held_shifts[9:5], 3'd0, held_shifts[4:0]};
+            4'd9: read_value = {3'd0, layer_shifts[34:30], 3'd0, layer_shifts[29:25],
+                                3'd0, layer_shifts[24:20], 3'd0, layer_shifts[19:15]};
+            4'd10: read_value = {3'd0, applied_shift[19:15], 3'd0, applied_shift[14:10],
+                                 3'd0, applied_shift[9:5], 3'd0, applied_shift[4:0]};
+            default: read_value = {3'd0, captured_shifts[19:15], 3'd0, captured_shifts[14:10],
+                                   3'd0, captured_shifts[9:5], 3'd0, captured_shifts[4:0]};
         endcase
     end
 
@@ -85,21 +107,58 @@
         end
     end
 
+    always @(posedge pclk) begin
+        if (!reset_n)
+            captured_shifts <= 20'd0;
+        else if (capture)
+            captured_shifts <= applied_shift[39:20];
+    end
+
     // configuration registers
     always @(posedge pclk) begin
         if (!reset_n) begin
             comp_method <= 1'b0;
             comp_width <= 5'd9;
             group_prbs <= 4'd5;
-            scale_shift <= 5'd10;
         end else if (write) begin
             case (index)
-                3'd1: begin
+                4'd1: begin
                     comp_method <= apb_pwdata[8];
                     comp_width <= apb_pwdata[4:0];
                 end
-                3'd2: group_prbs <= apb_pwdata[3:0];
-                default: scale_shift <= apb_pwdata[4:0];
+                4'd2: group_prbs <= apb_pwdata[3:0];
+                default: ;
+            endcase
+        end
+    end
+
+    // Layer shifts. SCALE sets every layer and the held word, LSHIFT0 only
+    // fills the held word, and LSHIFT1 commits the held word with its own.
+    // Without a waiting LSHIFT0 the held word equals layers 0 to 3.
+    always @(posedge pclk) begin
+        if (!reset_n) begin
+            scale_shift <= 5'd10;
+            layer_shifts <= {7{5'd10}};
+            held_shifts <= {4{5'd10}};
+            lshift_held <= 1'b0;
+        end else if (write) begin
+            case (index)
+                4'd3: begin
+                    scale_shift <= apb_pwdata[4:0];
+                    layer_shifts <= {7{apb_pwdata[4:0]}};
+                    held_shifts <= {4{apb_pwdata[4:0]}};
+                    lshift_held <= 1'b0;
+                end
+                4'd8: begin
+                    held_shifts <= write_shifts;
+                    lshift_held <= 1'b1;
+                end
+                4'd9: begin
+                    scale_shift <= held_shifts[4:0];
+                    layer_shifts <= {write_shifts, held_shifts[19:5]};
+                    lshift_held <= 1'b0;
+                end
+                default: ;
             endcase
         end
     end
diff -ruN a/rtl/top/cfg_sync.v b/rtl/top/cfg_sync.v
--- a/rtl/top/cfg_sync.v
+++ b/rtl/top/cfg_sync.v
@@ -9,16 +9,16 @@
 // reset the first transfer it sees may have been loaded before APB was
 // written, so the core acknowledges it and takes the next one.
 module cfg_sync (
-    input  wire        pclk,
-    input  wire        apb_reset_n,
-    input  wire [14:0] apb_config,
-    output reg  [58:0] apb_status,
-
-    input  wire        clk,
-    input  wire        core_reset_n,
-    output reg  [14:0] core_config,
-    output reg         core_config_valid,
-    input  wire [58:0] core_status
+    input  wire         pclk,
+    input  wire         apb_reset_n,
+    input  wire [49:0]  apb_config,
+    output reg  [128:0] apb_status,
+
+    input  wire         clk,
+    input  wire         core_reset_n,
+    output reg  [49:0]  core_config,
+    output reg          core_config_valid,
+    input  wire [128:0] core_status
 );
 
     reg        config_ack;
@@ -27,7 +27,7 @@
 
     // configuration, pclk side
     reg        config_toggle;
-    reg [14:0] config_hold;
+    reg [49:0] config_hold;
     wire       config_returned;
     wire       config_free = config_returned == config_toggle;
 
@@ -63,7 +63,7 @@
             config_ack <= 1'b0;
             config_primed <= 1'b0;
             core_config_valid <= 1'b0;
-            core_config <= 15'd0;
+            core_config <= 50'd0;
         end else if (config_seen != config_ack) begin
             config_ack <= config_seen;
             config_primed <= 1'b1;
@@ -75,10 +75,10 @@
     end
 
     // status, clk side
-    reg        status_toggle;
-    reg [58:0] status_hold;
-    wire       status_returned;
-    wire       status_free = status_returned == status_toggle;
+    reg         status_toggle;
+    reg [128:0] status_hold;
+    wire        status_returned;
+    wire        status_free = status_returned == status_toggle;
 
     sync_bit u_status_ack_sync (
         .clk (clk),
@@ -110,7 +110,7 @@
     always @(posedge pclk) begin
         if (!apb_reset_n) begin
             status_ack <= 1'b0;
-            apb_status <= 59'd0;
+            apb_status <= 129'd0;
         end else if (status_seen != status_ack) begin
             status_ack <= status_seen;
             apb_status <= status_hold;
diff -ruN a/rtl/top/out_fmt.v b/rtl/top/out_fmt.v
--- a/rtl/top/out_fmt.v
+++ b/rtl/top/out_fmt.v
@@ -1,10 +1,11 @@
 // Output formatter at the east end of the strip
 //
 // Takes the final partial sums from the last partition, shifts each half
-// right by the vector's SCALE.SHIFT with rounding half up, saturates it to
-// 16 bits and drives the layer stream. The symbol mark and shift of every
-// vector wait in a small FIFO, written when the framer accepts the vector
-// and read when its layer 0 comes back.
+// right by its layer's shift with rounding half up, saturates it to 16 bits
+// and drives the layer stream. The symbol mark and eight layer shifts of
+// every vector wait in a small FIFO, written when the framer accepts the
+// vector and read when its layer 0 comes back. The shift for each sum is
+// picked as the sum is captured, so the shifter starts from a register.
 module out_fmt (
     input  wire        clk,
     input  wire        reset_n,
@@ -16,7 +17,7 @@
 
     input  wire        vector_push,
     input  wire        vector_symbol,
-    input  wire [4:0]  vector_shift,
+    input  wire [39:0] vector_shift,
 
     output reg  [31:0] lyr_data,
     output reg         lyr_valid,
@@ -35,18 +36,21 @@
     end
 
     // vector FIFO, written from the west end
-    reg       push;
-    reg       push_symbol;
-    reg [4:0] push_shift;
-    reg [5:0] vector_entry [0:3];
-    reg [1:0] write_index;
-    reg [1:0] read_index;
+    reg        push;
+    reg        push_symbol;
+    reg [39:0] push_shift;
+    reg [5:0]  vector_entry [0:3];
+    reg [34:0] layer_entry [0:3];
+    reg [1:0]  write_index;
+    reg [1:0]  read_index;
 
     always @(posedge clk) begin
         push_symbol <= vector_symbol;
         push_shift <= vector_shift;
-        if (push)
-            vector_entry[write_index] <= {push_symbol, push_shift};
+        if (push) begin
+            vector_entry[write_index] <= {push_symbol, push_shift[4:0]};
+            layer_entry[write_index] <= push_shift[39:5];
+        end
     end
 
     always @(posedge clk) begin
@@ -56,12 +60,31 @@
             push <= vector_push;
     end
 
-    // sum capture
+    // sum capture with its shift and symbol mark
     reg        sum_valid;
     reg [2:0]  sum_layer;
     reg [63:0] sum_data;
+    reg [4:0]  sum_shift;
+    reg        sum_first;
+    reg [34:0] held_shift;
+    reg [4:0]  layer_shift;
+    wire [5:0] head = vector_entry[read_index];
+    wire       head_layer = psum_valid & (psum_layer == 3'd0);
     wire       sum_clk;
 
+    always @(*) begin
+        case (psum_layer)
+            3'd0: layer_shift = head[4:0];
+            3'd1: layer_shift = held_shift[4:0];
+            3'd2: layer_shift = held_shift[9:5];
+            3'd3: layer_shift = held_shift[14:10];
+            3'd4: layer_shift = held_shift[19:15];
+            3'd5: layer_shift = held_shift[24:20];
+            3'd6: layer_shift = held_shift[29:25];
+            default: layer_shift = held_shift[34:30];
+        endcase
+    end
+
     clock_gate u_sum_gate (
         .clk     (clk),
         .en      (psum_valid),
@@ -71,6 +94,8 @@
 
     always @(posedge sum_clk) begin
         sum_data <= psum_data;
+        sum_shift <= layer_shift;
+        sum_first <= head_layer & head[5];
     end
 
     always @(posedge clk) begin
@@ -78,14 +103,10 @@
     end
 
     // shift with the round bit kept below the result
-    reg  [4:0]  held_shift;
-    wire [5:0]  head = vector_entry[read_index];
-    wire        head_layer = sum_valid & (sum_layer == 3'd0);
-    wire [4:0]  shift = head_layer ? head[4:0] : held_shift;
     wire signed [32:0] i_extended = {sum_data[31:0], 1'b0};
     wire signed [32:0] q_extended = {sum_data[63:32], 1'b0};
-    wire signed [32:0] i_shifted = i_extended >>> shift;
-    wire signed [32:0] q_shifted = q_extended >>> shift;
+    wire signed [32:0] i_shifted = i_extended >>> sum_shift;
+    wire signed [32:0] q_shifted = q_extended >>> sum_shift;
 
     always @(posedge clk) begin
         if (!active) begin
@@ -103,7 +124,7 @@
 
     always @(posedge clk) begin
         if (head_layer)
-            held_shift <= head[4:0];
+            held_shift <= layer_entry[read_index];
     end
 
     // round and saturate
@@ -125,7 +146,7 @@
         round_i <= i_shifted;
         round_q <= q_shifted;
         round_layer <= sum_layer;
-        round_first <= head_layer & head[5];
+        round_first <= sum_first;
     end
 
     always @(posedge clk) begin
diff -ruN a/rtl/top/smp_framer.v b/rtl/top/smp_framer.v
--- a/rtl/top/smp_framer.v
+++ b/rtl/top/smp_framer.v
@@ -4,8 +4,8 @@
 // partition with their PRB group. A vector is accepted when it starts at
 // least one vector time after the previous accepted start, once the first
 // configuration has arrived and a vector marked with fft_symbol has been
-// seen. Early starts are dropped and counted. The symbol mark and the output
-// shift of each accepted vector are handed to the output formatter.
+// seen. Early starts are dropped and counted. The symbol mark and the layer
+// shifts of each accepted vector are handed to the output formatter.
 module smp_framer (
     input  wire         clk,
     input  wire         reset_n,
@@ -18,7 +18,7 @@
 
     input  wire         config_valid,
     input  wire [3:0]   config_prbs,
-    input  wire [4:0]   config_shift,
+    input  wire [39:0]  config_shift,
 
     output reg  [127:0] smp_data,
     output reg          smp_valid,
@@ -27,10 +27,10 @@
 
     output reg          vector_push,
     output reg          vector_symbol,
-    output reg  [4:0]   vector_shift,
+    output reg  [39:0]  vector_shift,
 
     output reg  [3:0]   applied_prbs,
-    output reg  [4:0]   applied_shift,
+    output reg  [39:0]  applied_shift,
     output reg  [15:0]  early_count
 );
 
@@ -122,7 +122,7 @@
     always @(posedge clk) begin
         if (!reset_n) begin
             applied_prbs <= 4'd0;
-            applied_shift <= 5'd0;
+            applied_shift <= 40'd0;
         end else if (accept & pin_symbol) begin
             applied_prbs <= config_prbs;
             applied_shift <= config_shift;
diff -ruN a/rtl/top/ulcomb_top.v b/rtl/top/ulcomb_top.v
--- a/rtl/top/ulcomb_top.v
+++ b/rtl/top/ulcomb_top.v
@@ -57,24 +57,28 @@
     end
 
     // registers and handshakes
-    wire        comp_method;
-    wire [4:0]  comp_width;
-    wire [3:0]  group_prbs;
-    wire [4:0]  scale_shift;
-    wire [58:0] apb_status;
-    wire [58:0] core_status;
-    wire [14:0] core_config;
-    wire        config_valid;
-
-    wire        load_busy;
-    wire        sync_wait;
-    wire [3:0]  applied_prbs;
-    wire [4:0]  applied_shift;
-    wire [15:0] malformed_count;
-    wire [15:0] early_count;
-
-    assign core_status = {early_count, malformed_count, applied_shift, applied_prbs,
-                          core_config, ~config_valid, sync_wait, load_busy};
+    wire         comp_method;
+    wire [4:0]   comp_width;
+    wire [3:0]   group_prbs;
+    wire [4:0]   scale_shift;
+    wire [34:0]  layer_shifts;
+    wire [128:0] apb_status;
+    wire [128:0] core_status;
+    wire [49:0]  core_config;
+    wire         config_valid;
+
+    wire         load_busy;
+    wire         sync_wait;
+    wire [3:0]   applied_prbs;
+    wire [39:0]  applied_shift;
+    wire [15:0]  malformed_count;
+    wire [15:0]  early_count;
+
+    // The status keeps the release 1.0 layout in bits 58:0. The applied and
+    // received shifts of layers 1 to 7 follow above it.
+    assign core_status = {core_config[49:15], applied_shift[39:5],
+                          early_count, malformed_count, applied_shift[4:0], applied_prbs,
+                          core_config[14:0], ~config_valid, sync_wait, load_busy};
 
     apb_regs u_apb_regs (
         .pclk            (pclk),
@@ -91,12 +95,13 @@
         .comp_width      (comp_width),
         .group_prbs      (group_prbs),
         .scale_shift     (scale_shift),
+        .layer_shifts    (layer_shifts),
         .load_busy       (apb_status[0]),
         .sync_wait       (apb_status[1]),
         .config_wait     (apb_status[2]),
-        .core_config     (apb_status[17:3]),
+        .core_config     ({apb_status[128:94], apb_status[17:3]}),
         .applied_prbs    (apb_status[21:18]),
-        .applied_shift   (apb_status[26:22]),
+        .applied_shift   ({apb_status[93:59], apb_status[26:22]}),
         .malformed_count (apb_status[42:27]),
         .early_count     (apb_status[58:43])
     );
@@ -104,7 +109,7 @@
     cfg_sync u_cfg_sync (
         .pclk              (pclk),
         .apb_reset_n       (apb_reset_n),
-        .apb_config        ({scale_shift, group_prbs, comp_method, comp_width}),
+        .apb_config        ({layer_shifts, scale_shift, group_prbs, comp_method, comp_width}),
         .apb_status        (apb_status),
         .clk               (clk),
         .core_reset_n      (core_reset_n),
@@ -253,7 +258,7 @@
     wire [5:0]   west_group;
     wire         vector_push;
     wire         vector_symbol;
-    wire [4:0]   vector_shift;
+    wire [39:0]  vector_shift;
 
     smp_framer u_smp_framer (
         .clk           (clk),
@@ -265,7 +270,7 @@
         .fft_symbol    (fft_symbol),
         .config_valid  (config_valid),
         .config_prbs   (core_config[9:6]),
-        .config_shift  (core_config[14:10]),
+        .config_shift  (core_config[49:10]),
         .smp_data      (west_data),
         .smp_valid     (west_valid),
         .smp_first     (west_first),
