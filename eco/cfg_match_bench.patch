Top bench run cfg_match, after eco/lshift_bench.patch: writes an intermediate
COMP, GROUP or SCALE and then the value in force again, 0 to 3 idle pclk cycles
apart at a swept pclk phase, polls STATUS until CFG_MATCH, and checks that the
next section's weight, the next symbol's group and its per-layer shifts use the
values that APB shows. It logs the most pclk cycles from the end of the last
write to the first STATUS read with CFG_MATCH.

--- a/tb/ulcomb_top_tb.sv
+++ b/tb/ulcomb_top_tb.sv
@@ -66,9 +66,19 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // A run may stretch one high phase of pclk to move its edges against clk.
+  real pclk_stretch = 0.0;
+
   initial begin
     #1.3;
-    forever #5.0 pclk = ~pclk;
+    forever begin
+      #5.0;
+      if (pclk && pclk_stretch > 0.0) begin
+        #(pclk_stretch);
+        pclk_stretch = 0.0;
+      end
+      pclk = ~pclk;
+    end
   end
 
   // Ports
@@ -613,6 +623,508 @@
                        pair_low[index], pair_high[index]));
   endtask
 
+  // Run cfg_match: each try writes an intermediate value and then the value
+  // in force again, polls STATUS until CFG_MATCH and only then sends the
+  // section or symbol that must use the value in force.
+  localparam int CFG_TRIES = 40;
+  localparam int CFG_PHASES = 10;
+  localparam int CFG_POLLS = 50;
+
+  // Status copies can be 16 pclk cycles old.
+  localparam int CFG_SETTLE = 20;
+
+  // Edges of both clocks
+  realtime clk_rise = 0.0;
+  realtime clk_period_seen = 0.0;
+  real     pclk_phase_seen = 0.0;
+  longint  pclk_count = 0;
+
+  always @(posedge clk) begin
+    clk_period_seen = $realtime - clk_rise;
+    clk_rise = $realtime;
+  end
+
+  always @(posedge pclk) begin
+    real phase;
+    pclk_count <= pclk_count + 1;
+    if (clk_period_seen > 0.0) begin
+      phase = ($realtime - clk_rise) / clk_period_seen;
+      pclk_phase_seen = phase - $floor(phase);
+    end
+  end
+
+  // Waits for a rising edge of pclk and moves the next one to the given
+  // fraction of a clk period after a rising edge of clk
+  task automatic move_pclk(real fraction);
+    realtime next_edge;
+    real     offset;
+    @(posedge pclk);
+    next_edge = $realtime + 10.0;
+    offset = (clk_rise + fraction * clk_period_seen - next_edge) / clk_period_seen;
+    pclk_stretch = (offset - $floor(offset)) * clk_period_seen;
+    @(posedge pclk);
+    #0.5;
+  endtask
+
+  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
+    logic [31:0] read_data;
+    logic        error;
+    apb_transfer(1'b1, address, data, read_data, error);
+    if (error)
+      fail($sformatf("APB write %03h: pslverr 1, expected 0", address));
+  endtask
+
+  task automatic cfg_read(logic [11:0] address, output logic [31:0] value);
+    logic error;
+    apb_transfer(1'b0, address, 32'h0, value, error);
+    if (error)
+      fail($sformatf("APB read %03h: pslverr 1, expected 0", address));
+  endtask
+
+  // STATUS reads back to back until one bit shows the value; reads is -1 if
+  // it never does
+  task automatic poll_status(int status_bit, bit value, string what, output int reads,
+                             input int limit = CFG_POLLS);
+    logic [31:0] status;
+    reads = 0;
+    do begin
+      cfg_read(12'h010, status);
+      reads++;
+      if (status[status_bit] == value)
+        return;
+    end while (reads < limit);
+    fail($sformatf("%s: STATUS %08h after %0d reads, expected bit %0d at %0d", what, status, reads,
+                   status_bit, value));
+    reads = -1;
+  endtask
+
+  // Sections
+  bit         section_bits [$];
+  logic [7:0] section_bytes [$];
+
+  task automatic put_bits(int value, int width);
+    for (int index = width - 1; index >= 0; index--)
+      section_bits.push_back(value[index]);
+  endtask
+
+  task automatic queue_beats();
+    int          count;
+    logic [79:0] beat;
+    count = (section_bytes.size() + 7) / 8;
+    for (int index = 0; index < count; index++) begin
+      beat = '0;
+      for (int lane = 0; lane < 8; lane++)
+        if (8 * index + lane < section_bytes.size()) begin
+          beat[8 * lane +: 8] = section_bytes[8 * index + lane];
+          beat[64 + lane] = 1'b1;
+        end else begin
+          beat[8 * lane +: 8] = 8'hA5;
+        end
+      beat[72] = index == count - 1;
+      beat_mem[beat_end + index] = beat;
+    end
+    beat_end += count;
+    section_bytes.delete();
+  endtask
+
+  // Header and the payload bits so far, padded to a whole byte
+  task automatic send_section(int layer, int antenna, int antennas, int group, int groups);
+    int         length;
+    logic [7:0] byte_value;
+    while (section_bits.size() % 8 != 0)
+      section_bits.push_back(1'b0);
+    length = 8 + section_bits.size() / 8;
+    section_bytes.push_back(8'(length >> 8));
+    section_bytes.push_back(8'(length));
+    section_bytes.push_back(8'(layer));
+    section_bytes.push_back(8'(antenna));
+    section_bytes.push_back(8'(antennas - 1));
+    section_bytes.push_back(8'(group));
+    section_bytes.push_back(8'(groups - 1));
+    section_bytes.push_back(8'h00);
+    for (int index = 0; index < section_bits.size(); index += 8) begin
+      for (int offset = 0; offset < 8; offset++)
+        byte_value[7 - offset] = section_bits[index + offset];
+      section_bytes.push_back(byte_value);
+    end
+    section_bits.delete();
+    queue_beats();
+  endtask
+
+  task automatic load_wait(string what, int limit = CFG_POLLS);
+    int reads;
+    while (beat_next < beat_end)
+      wait_clk(1);
+    repeat (CFG_SETTLE) @(posedge pclk);
+    #0.5;
+    poll_status(0, 1'b0, what, reads, limit);
+  endtask
+
+  // Weights of groups 0 and 1, loaded as 5-bit mantissas at exponent 7, so
+  // that each weight is 8 times its mantissa
+  int weight_i [64][8][2];
+  int weight_q [64][8][2];
+
+  function automatic int mantissa();
+    int value;
+    do
+      value = int'($urandom_range(31)) - 16;
+    while (value > -2 && value < 2);
+    return value;
+  endfunction
+
+  function automatic logic [15:0] format_half(longint value, int shift);
+    if (shift > 0)
+      value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
+    if (value > 32767)
+      value = 32767;
+    else if (value < -32768)
+      value = -32768;
+    return value[15:0];
+  endfunction
+
+  // Layer sample of a vector with one antenna's sample and 0 elsewhere
+  function automatic logic [31:0] layer_value(int sample_i, int sample_q, int weight_real,
+                                              int weight_imag, int shift);
+    longint sum_i;
+    longint sum_q;
+    sum_i = (longint'(sample_i) * weight_real - longint'(sample_q) * weight_imag) >>> 1;
+    sum_q = (longint'(sample_i) * weight_imag + longint'(sample_q) * weight_real) >>> 1;
+    return {format_half(sum_q, shift), format_half(sum_i, shift)};
+  endfunction
+
+  // Layer samples: seen, expected, and what the intermediate value would give
+  logic [31:0] layer_seen [$];
+  logic [31:0] layer_expect [$];
+  logic [31:0] layer_other [$];
+  bit          layer_capture = 1'b0;
+
+  always @(negedge clk)
+    if (layer_capture && lyr_valid)
+      layer_seen.push_back(lyr_data);
+
+  // One symbol of vectors, each with one antenna's sample and 0 elsewhere,
+  // sent and flowed out. The bench's checker sees them as unchecked records
+  // and still checks their timing, layers and lyr_first.
+  task automatic send_vectors(int count, int antenna, int sample_i, int sample_q);
+    for (int beat = 0; beat < 16; beat++) begin
+      pool_mem[beat] = '0;
+      if (antenna % 16 == beat)
+        pool_mem[beat][32 * (antenna / 16) +: 32] = {16'(sample_q), 16'(sample_i)};
+    end
+    for (int index = 0; index < count; index++)
+      slot_mem[slot_end + index] = {24'd0, 7'd0, 1'b1, 8'd0, 8'd1, 3'd0, index == 0, 12'd0};
+    layer_seen.delete();
+    layer_capture = 1'b1;
+    slot_end += count;
+    while (slot_next < slot_end || beat_index < 15)
+      wait_clk(1);
+    while (pending_time.size() > 0)
+      wait_clk(1);
+    layer_capture = 1'b0;
+  endtask
+
+  function automatic string layer_difference(string other_name);
+    string note;
+    if (layer_seen.size() != layer_expect.size())
+      return $sformatf("%0d layer samples, expected %0d", layer_seen.size(), layer_expect.size());
+    foreach (layer_expect[index])
+      if (layer_seen[index] !== layer_expect[index]) begin
+        note = layer_seen[index] === layer_other[index] ? {" (", other_name, ")"} : "";
+        return $sformatf("layer %0d of vector %0d: lyr_data %08h%s, expected %08h", index % 8, index / 8,
+                         layer_seen[index], note, layer_expect[index]);
+      end
+    return "";
+  endfunction
+
+  // Tries of one case
+  string case_name;
+  string case_first;
+  int    case_wrong;
+  int    case_latency;
+  int    case_first_read;
+  int    latency_most = 0;
+
+  task automatic case_begin(string name);
+    case_name = name;
+    case_first = "";
+    case_wrong = 0;
+    case_latency = 0;
+    case_first_read = 0;
+  endtask
+
+  task automatic try_start(int try_index, output int gap);
+    watchdog = now + 100000;
+    gap = try_index % 4;
+    move_pclk((real'((try_index / 4) % CFG_PHASES) + 0.5) / real'(CFG_PHASES));
+  endtask
+
+  // CFG_MATCH after the last write, in pclk cycles from the edge that ends
+  // the write to the edge that ends the first STATUS read showing it. Half
+  // the tries start polling one cycle later, since back-to-back reads alone
+  // would only give even counts.
+  task automatic match_wait(int stagger, output int cycles);
+    longint written;
+    int     reads;
+    written = pclk_count;
+    repeat (stagger) @(posedge pclk);
+    poll_status(3, 1'b1, {case_name, " CFG_MATCH"}, reads);
+    cycles = int'(pclk_count - written);
+    if (reads == 1)
+      case_first_read++;
+    if (cycles > case_latency)
+      case_latency = cycles;
+  endtask
+
+  task automatic try_end(int try_index, int gap, real phase, int cycles, string problem);
+    if (problem == "")
+      return;
+    case_wrong++;
+    $display("%s try %0d (gap %0d, pclk phase %0.2f, CFG_MATCH after %0d pclk cycles): %s", case_name,
+             try_index, gap, phase, cycles, problem);
+    if (case_first == "")
+      case_first = $sformatf("try %0d: %s", try_index, problem);
+  endtask
+
+  task automatic case_end();
+    $display("%s: %0d tries, %0d wrong, %0d with CFG_MATCH at the first STATUS read", case_name, CFG_TRIES,
+             case_wrong, case_first_read);
+    $display("%s: CFG_MATCH at most %0d pclk cycles after the last write", case_name, case_latency);
+    if (case_latency > latency_most)
+      latency_most = case_latency;
+    if (case_wrong > 0)
+      fail($sformatf("%s: %0d of %0d tries wrong, first %s", case_name, case_wrong, CFG_TRIES, case_first));
+  endtask
+
+  // GROUP 2 and back to 1, then a symbol of 13 vectors, whose last lies in PRB 1
+  task automatic cfg_case_group();
+    int          gap;
+    int          cycles;
+    int          antenna;
+    real         phase;
+    logic [31:0] value;
+    case_begin("GROUP");
+    for (int try_index = 0; try_index < CFG_TRIES; try_index++) begin
+      try_start(try_index, gap);
+      cfg_write(12'h008, 32'h2);
+      phase = pclk_phase_seen;
+      repeat (gap) @(posedge pclk);
+      cfg_write(12'h008, 32'h1);
+      match_wait((try_index / 4 + try_index) % 2, cycles);
+
+      antenna = int'($urandom_range(63));
+      layer_expect.delete();
+      layer_other.delete();
+      for (int index = 0; index < 13 * 8; index++) begin
+        layer_expect.push_back(layer_value(2, 0, weight_i[antenna][index % 8][index / 8 / 12],
+                                           weight_q[antenna][index % 8][index / 8 / 12], 0));
+        layer_other.push_back(layer_value(2, 0, weight_i[antenna][index % 8][0],
+                                          weight_q[antenna][index % 8][0], 0));
+      end
+      send_vectors(13, antenna, 2, 0);
+      try_end(try_index, gap, phase, cycles, layer_difference("group 0's weights"));
+    end
+
+    repeat (CFG_SETTLE) @(posedge pclk);
+    #0.5;
+    cfg_read(12'h01C, value);
+    if (value[19:16] != 4'd1)
+      fail($sformatf("APPLIED %08h after the GROUP tries, expected PRBS 1", value));
+    case_end();
+  endtask
+
+  // SCALE 0, then the shifts in force as a pair, as a driver that writes SCALE
+  // before the pair would. Until LSHIFT1 commits the pair every layer's
+  // committed shift is 0.
+  task automatic cfg_case_shifts();
+    int          gap;
+    int          cycles;
+    int          antenna;
+    real         phase;
+    logic [31:0] value;
+    logic [31:0] high;
+    cfg_write(12'h020, 32'h05040302);
+    cfg_write(12'h024, 32'h09080706);
+    poll_status(3, 1'b1, "LSHIFT setup CFG_MATCH", cycles);
+    case_begin("LSHIFT");
+    for (int try_index = 0; try_index < CFG_TRIES; try_index++) begin
+      try_start(try_index, gap);
+      cfg_write(12'h00C, 32'h0);
+      phase = pclk_phase_seen;
+      repeat (gap) @(posedge pclk);
+      cfg_write(12'h020, 32'h05040302);
+      cfg_write(12'h024, 32'h09080706);
+      match_wait((try_index / 4 + try_index) % 2, cycles);
+
+      antenna = int'($urandom_range(63));
+      layer_expect.delete();
+      layer_other.delete();
+      for (int layer = 0; layer < 8; layer++) begin
+        layer_expect.push_back(layer_value(64, 0, weight_i[antenna][layer][0], weight_q[antenna][layer][0],
+                                           layer + 2));
+        layer_other.push_back(layer_value(64, 0, weight_i[antenna][layer][0], weight_q[antenna][layer][0], 0));
+      end
+      send_vectors(1, antenna, 64, 0);
+      try_end(try_index, gap, phase, cycles, layer_difference("shift 0"));
+    end
+
+    repeat (CFG_SETTLE) @(posedge pclk);
+    #0.5;
+    cfg_read(12'h028, value);
+    cfg_read(12'h02C, high);
+    if (value != 32'h05040302 || high != 32'h09080706)
+      fail($sformatf("applied shifts %08h %08h after the LSHIFT tries, expected 05040302 09080706",
+                     value, high));
+    case_end();
+  endtask
+
+  // COMP 0x00A and back to 0x009, then a section of one antenna in group 0
+  // that is well formed at 9 and at 10 bits with one length. Every try takes
+  // another antenna, so no try reads a weight that an earlier one wrote.
+  task automatic cfg_case_comp();
+    int          gap;
+    int          cycles;
+    int          antenna;
+    int          layer;
+    int          parse_i [2];
+    int          parse_q [2];
+    real         phase;
+    logic [23:0] payload;
+    logic [31:0] value;
+    // SCALE also clears the per-layer shifts that the case before leaves.
+    cfg_write(12'h004, 32'h009);
+    cfg_write(12'h00C, 32'h0);
+    poll_status(3, 1'b1, "COMP setup CFG_MATCH", cycles);
+    case_begin("COMP");
+    for (int try_index = 0; try_index < CFG_TRIES; try_index++) begin
+      try_start(try_index, gap);
+      cfg_write(12'h004, 32'h00A);
+      phase = pclk_phase_seen;
+      repeat (gap) @(posedge pclk);
+      cfg_write(12'h004, 32'h009);
+      match_wait((try_index / 4 + try_index) % 2, cycles);
+
+      // exponent 4, so that the weight is the mantissa, then I and Q at 9
+      // bits and 2 bits of padding
+      antenna = (37 * try_index + 11) % 64;
+      layer = int'($urandom_range(7));
+      do begin
+        payload = {4'd4, 18'($urandom()), 2'b00};
+        parse_i[0] = int'($signed(payload[19:11]));
+        parse_q[0] = int'($signed(payload[10:2]));
+        parse_i[1] = int'($signed(payload[19:10]));
+        parse_q[1] = int'($signed(payload[9:0]));
+      end while ((parse_i[0] == parse_i[1] && parse_q[0] == parse_q[1])
+                 || (parse_i[0] == weight_i[antenna][layer][0] && parse_q[0] == weight_q[antenna][layer][0]));
+      put_bits(int'(payload), 24);
+      send_section(layer, antenna, 1, 0, 1);
+      load_wait({case_name, " LOAD_BUSY"});
+      weight_i[antenna][layer][0] = parse_i[0];
+      weight_q[antenna][layer][0] = parse_q[0];
+
+      layer_expect.delete();
+      layer_other.delete();
+      for (int other = 0; other < 8; other++) begin
+        layer_expect.push_back(layer_value(2, 0, weight_i[antenna][other][0], weight_q[antenna][other][0], 0));
+        if (other == layer)
+          layer_other.push_back(layer_value(2, 0, parse_i[1], parse_q[1], 0));
+        else
+          layer_other.push_back(layer_expect[$]);
+      end
+      send_vectors(1, antenna, 2, 0);
+      try_end(try_index, gap, phase, cycles, layer_difference("the 10-bit parse"));
+    end
+
+    cfg_read(12'h01C, value);
+    if ((value & 32'h11F) != 32'h009)
+      fail($sformatf("APPLIED %08h after the COMP tries, expected METHOD 0 and WIDTH 9", value));
+    cfg_read(12'h014, value);
+    if (value != 0)
+      fail($sformatf("MALFORMED %0d after the COMP tries, expected 0", value));
+    case_end();
+  endtask
+
+  task automatic cfg_match_run();
+    logic [31:0] value;
+    logic [7:0]  revision;
+    int          reads;
+    int          antenna;
+    int          layer;
+    int          group;
+    watchdog = now + 100000;
+    for (int index = 0; index < 8; index++)
+      expect_mem[index] = '0;
+
+    cfg_read(12'h000, value);
+    lanes = int'(value[7:0]);
+    revision = value[15:8];
+    if (value[31:16] != 16'h554C || (lanes != 4 && lanes != 8)) begin
+      fail($sformatf("ID %08h, expected 554C in 31:16 and 4 or 8 lanes", value));
+      return;
+    end
+    period = 128 / lanes;
+    step = period / 8;
+    latency = 36 + 16 / lanes;
+    $display("ID %08h: %0d lanes, revision %02h", value, lanes, revision);
+
+    // block floating point at 5 bits, one PRB a group, no shift
+    cfg_write(12'h004, 32'h005);
+    cfg_write(12'h008, 32'h1);
+    cfg_write(12'h00C, 32'h0);
+    poll_status(3, 1'b1, "setup CFG_MATCH", reads);
+
+    // one-beat packet that ends the discard after the core reset
+    for (int index = 0; index < 8; index++)
+      section_bytes.push_back(8'h5A);
+    queue_beats();
+    while (beat_next < beat_end)
+      wait_clk(1);
+    repeat (CFG_SETTLE) @(posedge pclk);
+    #0.5;
+    poll_status(1, 1'b0, "setup SYNC_WAIT", reads);
+
+    // every antenna and layer in groups 0 and 1, one section a layer
+    for (int index = 0; index < 64 * 8 * 2; index++) begin
+      antenna = index % 64;
+      group = index / 64 % 2;
+      layer = index / 128;
+      weight_i[antenna][layer][group] = 8 * mantissa();
+      weight_q[antenna][layer][group] = 8 * mantissa();
+      while (group == 1 && weight_i[antenna][layer][1] == weight_i[antenna][layer][0]
+             && weight_q[antenna][layer][1] == weight_q[antenna][layer][0])
+        weight_q[antenna][layer][1] = 8 * mantissa();
+      if (antenna == 0)
+        put_bits(7, 4);
+      put_bits(weight_i[antenna][layer][group] / 8, 5);
+      put_bits(weight_q[antenna][layer][group] / 8, 5);
+      if (index % 128 == 127)
+        send_section(layer, 0, 64, 0, 2);
+    end
+    // The parse takes about 11,000 cycles of clk, some 400 STATUS reads.
+    load_wait("setup LOAD_BUSY", 2000);
+    cfg_read(12'h014, value);
+    if (value != 0)
+      fail($sformatf("MALFORMED %0d after the weight load, expected 0", value));
+
+    cfg_case_group();
+    // Per-layer shifts exist from revision 0x02 on.
+    if (revision >= 8'h02)
+      cfg_case_shifts();
+    else
+      $display("LSHIFT: no per-layer shifts at revision %02h", revision);
+    cfg_case_comp();
+    $display("FIGURE cfg_match_pclk_cycles %0d", latency_most);
+  endtask
+
+  // The run cfg_match drives the ports from its own task and reads no case,
+  // so its program is a bare end.
+  task automatic load_program();
+    if (test_name == "cfg_match")
+      program_mem[0] = {OP_END, 88'h0};
+    else
+      load_case();
+  endtask
+
   // Both resets from time 0, or from the end of the last case, APB released first
   task automatic release_resets();
     repeat (4) @(posedge pclk);
@@ -650,7 +1162,7 @@
 
     test_name = next_case(further_cases);
     cases_run = {cases_run, ",", test_name};
-    load_case();
+    load_program();
 
     // bench state of a new run
     slot_next = 0;
@@ -673,6 +1185,8 @@
     samples_checked = 0;
 
     release_resets();
+    if (test_name == "cfg_match")
+      cfg_match_run();
   endtask
 
   // Program
@@ -694,8 +1208,10 @@
     void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("then=%s", further_cases));
     cases_run = test_name;
-    load_case();
+    load_program();
     release_resets();
+    if (test_name == "cfg_match")
+      cfg_match_run();
 
     pc = 0;
     forever begin
