Top bench of the changed design: it reads the cases of the patched copy unless
+cases=DIR names another folder, and +then=NAME,NAME plays further cases in the
same run, each after both resets.

--- a/tb/ulcomb_top_tb.sv
+++ b/tb/ulcomb_top_tb.sv
@@ -1,5 +1,6 @@
 `timescale 1ns/1ps
-// Self-checking top-level bench driven by the cases of one folder, tests/cases unless +cases=DIR
+// Self-checking top-level bench driven by the cases of one folder, the changed design's copy of
+// tests/cases unless +cases=DIR
 module ulcomb_top_tb;
 
   // After rst_n falls, outputs may still appear for this many cycles.
@@ -131,8 +132,12 @@
   logic [43:0]  expect_mem  [0:EXPECT_WORDS-1];
   logic [31:0]  cand_mem    [0:CAND_WORDS-1];
 
-  string case_root = "tests/cases";
+  // The changed design reads the cases of its patched copy, where the model
+  // wrote every expected value with saturating partial sums.
+  string case_root = "build/ulcomb_part_eco/source/tests/cases";
   string test_name;
+  string cases_run;
+  string further_cases = "";
   int    errors = 0;
   bit    checking = 1'b0;
 
@@ -155,6 +160,43 @@
       $display("BENCH FAIL %s: cannot read %s", test_name, path);
   endtask
 
+  task automatic load_case();
+    bit ok;
+    foreach (program_mem[i]) program_mem[i] = {8'hFF, 88'h0};
+    load_file("prog.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/prog.hex"}, program_mem);
+    load_file("beats.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/beats.hex"}, beat_mem);
+    load_file("pool.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/pool.hex"}, pool_mem);
+    load_file("slots.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/slots.hex"}, slot_mem);
+    load_file("exp.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/exp.hex"}, expect_mem);
+    load_file("cand.hex", ok);
+    if (!ok) $finish;
+    $readmemh({case_root, "/", test_name, "/cand.hex"}, cand_mem);
+  endtask
+
+  // Next name of a comma-separated list, which loses it
+  function automatic string next_case(inout string list);
+    string name;
+    name = list;
+    list = "";
+    for (int k = 0; k < name.len(); k++)
+      if (name[k] == ",") begin
+        list = name.substr(k + 1, name.len() - 1);
+        name = name.substr(0, k - 1);
+        break;
+      end
+    return name;
+  endfunction
+
   // Core cycle count and watchdog
   longint now = 0;
   longint watchdog = 400000;
@@ -527,9 +569,69 @@
     #0.05;
   endtask
 
+  // Both resets from time 0, or from the end of the last case, APB released first
+  task automatic release_resets();
+    repeat (4) @(posedge pclk);
+    #0.5;
+    presetn = 1'b1;
+    wait_clk(16);
+    rst_n = 1'b0;
+    wait_clk(8);
+    rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    checking = 1'b1;
+  endtask
+
+  // Drain, then a quiet stretch with nothing unexpected
+  task automatic drain_case();
+    while (slot_next < slot_end || beat_index < 15 || pending_time.size() > 0)
+      wait_clk(1);
+    wait_clk(64);
+    $display("%s: %0d vectors sent, %0d layer samples checked, %0d cycles",
+             test_name, vectors_sent, samples_checked, now);
+  endtask
+
+  // A further case starts from both resets, as at time 0, because its model
+  // starts from the reset values of both domains. Weights of the last case
+  // stay in the banks, where a case expects only what it loaded itself.
+  task automatic start_next_case();
+    checking = 1'b0;
+    test_mode = 1'b0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    core_resets++;
+    core_reset_at = now;
+    core_in_reset = 1'b1;
+    watchdog = now + 400000;
+
+    test_name = next_case(further_cases);
+    cases_run = {cases_run, ",", test_name};
+    load_case();
+
+    // bench state of a new run
+    slot_next = 0;
+    slot_end = 0;
+    filler_on = 1'b0;
+    beat_next = 0;
+    beat_end = 0;
+    idle_left = -1;
+    drop_packet = 1'b0;
+    ready_high = 1'b0;
+    stalls = 0;
+    cand_writes = '{0, 0};
+    cand_span = '{4, 4};
+    cand_floor = '{0, 0};
+    cand_states = '{0, 0};
+    cand_middle = '{1'b0, 1'b0};
+    figure_on = 1'b0;
+    vectors_sent = 0;
+    samples_checked = 0;
+
+    release_resets();
+  endtask
+
   // Program
   initial begin
-    bit          ok;
     logic [95:0] word;
     logic [7:0]  code;
     logic [23:0] a;
@@ -545,36 +647,10 @@
       $finish;
     end
     void'($value$plusargs("cases=%s", case_root));
-    foreach (program_mem[i]) program_mem[i] = {8'hFF, 88'h0};
-    load_file("prog.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/prog.hex"}, program_mem);
-    load_file("beats.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/beats.hex"}, beat_mem);
-    load_file("pool.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/pool.hex"}, pool_mem);
-    load_file("slots.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/slots.hex"}, slot_mem);
-    load_file("exp.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/exp.hex"}, expect_mem);
-    load_file("cand.hex", ok);
-    if (!ok) $finish;
-    $readmemh({case_root, "/", test_name, "/cand.hex"}, cand_mem);
-
-    // Both resets from time 0, APB released first
-    repeat (4) @(posedge pclk);
-    #0.5;
-    presetn = 1'b1;
-    wait_clk(16);
-    rst_n = 1'b0;
-    wait_clk(8);
-    rst_n = 1'b1;
-    core_in_reset = 1'b0;
-    checking = 1'b1;
+    void'($value$plusargs("then=%s", further_cases));
+    cases_run = test_name;
+    load_case();
+    release_resets();
 
     pc = 0;
     forever begin
@@ -585,7 +661,14 @@
       b = word[63:32];
       c = word[31:0];
       case (code)
-        OP_END: break;
+        // the end of a case, or the start of the next one
+        OP_END: begin
+          if (further_cases.len() == 0)
+            break;
+          drain_case();
+          start_next_case();
+          pc = 0;
+        end
 
         OP_WATCHDOG: watchdog = now + longint'(b);
 
@@ -774,16 +857,11 @@
       endcase
     end
 
-    // Drain, then a quiet stretch with nothing unexpected
-    while (slot_next < slot_end || beat_index < 15 || pending_time.size() > 0)
-      wait_clk(1);
-    wait_clk(64);
-    $display("%s: %0d vectors sent, %0d layer samples checked, %0d cycles",
-             test_name, vectors_sent, samples_checked, now);
+    drain_case();
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %s: %0d errors", test_name, errors);
+      $display("BENCH FAIL %s: %0d errors", cases_run, errors);
     $finish;
   end
 
