diff --git a/rtl/part/psum_add.v b/rtl/part/psum_add.v
index 1d73400..1b77f94 100644
--- a/rtl/part/psum_add.v
+++ b/rtl/part/psum_add.v
@@ -1,11 +1,19 @@
-// Partial-sum add of the middle stage, I and Q wrapping in 32 bits
+// Partial-sum add of the middle stage, I and Q each saturating to 32-bit two's complement
 module psum_add (
     input  wire [63:0] partial,
     input  wire [63:0] own,
     output wire [63:0] sum
 );
 
-    assign sum[31:0]  = partial[31:0] + own[31:0];
-    assign sum[63:32] = partial[63:32] + own[63:32];
+    wire [32:0] sum_i;
+    wire [32:0] sum_q;
+
+    // sign-extended 33-bit sums, which cannot overflow
+    assign sum_i = {partial[31], partial[31:0]} + {own[31], own[31:0]};
+    assign sum_q = {partial[63], partial[63:32]} + {own[63], own[63:32]};
+
+    // The two top bits differ only on overflow, and the top bit is then the sign of the limit.
+    assign sum[31:0]  = (sum_i[32] == sum_i[31]) ? sum_i[31:0] : {sum_i[32], {31{~sum_i[32]}}};
+    assign sum[63:32] = (sum_q[32] == sum_q[31]) ? sum_q[31:0] : {sum_q[32], {31{~sum_q[32]}}};
 
 endmodule
