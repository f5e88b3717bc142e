--- a/tb/turmeric_tb.sv
+++ b/tb/turmeric_tb.sv
@@ -13,6 +13,12 @@
   localparam int BUS_LIMIT = 1000;
   localparam int WATCHDOG_CYCLES = 60000;
 
+  // a block with no word accepted for this long holds none in its canceller
+  localparam int DRAIN_CYCLES = 600;
+
+  localparam string CASE_ROOT = "build/clip/tests/cases/";
+  localparam logic [23:0] ID_PREFIX = 24'h544D02;
+
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
   localparam logic [11:0] ADDRESS_THRESHOLDS = 12'h008;
@@ -27,6 +33,7 @@
   localparam logic [11:0] ADDRESS_DROPPED_WORDS = 12'h02C;
   localparam logic [11:0] ADDRESS_ABANDONED_FRAMES = 12'h030;
   localparam logic [11:0] ADDRESS_FLUSHES = 12'h034;
+  localparam logic [11:0] ADDRESS_CLIPPED_SAMPLES = 12'h038;
   localparam logic [11:0] ADDRESS_ACC = 12'h100;
   localparam logic [11:0] ADDRESS_TABLE = 12'h200;
   localparam logic [11:0] ADDRESS_END = 12'hFFF;
@@ -134,6 +141,10 @@
   logic [43:0] traffic_lines [0:LINE_LIMIT-1];
   logic [35:0] candidate_words [0:CANDIDATE_LIMIT-1];
   logic [31:0] received_words [0:WORD_LIMIT-1];
+  logic [35:0] clipped_counts [0:WORD_LIMIT-1];
+  logic [15:0] frame_tails [0:FRAME_LIMIT-1];
+  logic [35:0] candidate_counts [0:LINE_LIMIT-1];
+  int input_lines = 0;
 
   // core side state
   int core_cycle = 0;
@@ -170,6 +181,7 @@
   logic hold_sof = 1'b0;
   logic [31:0] hold_data = '0;
   int in_ready_low_held = 0;
+  int accept_cycle [0:WORD_LIMIT-1];
 
   bit reset_checks = 1'b0;
   bit outputs_judged = 1'b0;
@@ -284,7 +296,7 @@
     string folder;
     bit found;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_ROOT, name, "/"};
     case_name = name;
     $readmemh({folder, "settings.hex"}, settings_lines);
     $readmemh({folder, "input.hex"}, input_words);
@@ -313,6 +325,10 @@
     if (!found) begin
       fail({"no end of stream in input.hex of ", name});
     end
+    input_lines = 0;
+    while (input_lines < WORD_LIMIT && !input_words[input_lines][131]) begin
+      input_lines++;
+    end
 
     // register changes during the stream
     found = 1'b0;
@@ -457,6 +473,9 @@
       fail("in_ready low while the block is idle");
     end
     if (in_valid && in_ready && !random_traffic) begin
+      if (stream_running && word_index < WORD_LIMIT) begin
+        accept_cycle[word_index] = core_cycle;
+      end
       word_accepted = 1'b1;
       single_pending = 1'b0;
     end
@@ -717,7 +736,7 @@
   endtask
 
   task automatic check_reset_values(input bit with_tables, input int sample);
-    for (logic [11:0] address = ADDRESS_ID + 12'd4; address <= ADDRESS_FLUSHES; address += 12'd4) begin
+    for (logic [11:0] address = ADDRESS_ID + 12'd4; address <= ADDRESS_CLIPPED_SAMPLES; address += 12'd4) begin
       register_expect(address, reset_value(address), "reset value");
     end
     for (int p = 0; p < 64; p++) begin
@@ -733,7 +752,7 @@
 
     register_read(ADDRESS_ID, value);
     subdecoders = int'(value[7:0]);
-    if (value[31:8] !== 24'h544D01 || subdecoders < 13 || subdecoders > 16) begin
+    if (value[31:8] !== ID_PREFIX || subdecoders < 13 || subdecoders > 16) begin
       fail($sformatf("ID reads %08x", value));
     end
   endtask
@@ -895,16 +914,25 @@
     int candidates;
     int matched;
     bit same;
+    bit count_matched;
+    logic [31:0] clipped;
 
     load_case(name);
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_ROOT, name, "/"};
     $readmemh({folder, "traffic.hex"}, traffic_lines);
     $readmemh({folder, "candidates.hex"}, candidate_words);
+    foreach (candidate_counts[i]) begin
+      candidate_counts[i] = '0;
+    end
+    $readmemh({folder, "candidate_clipped.hex"}, candidate_counts);
     trigger = int'(traffic_lines[0][43:32]);
     candidates = int'(traffic_lines[0][31:0]);
     if (candidates < 1 || candidates * case_words > CANDIDATE_LIMIT) begin
       fail($sformatf("%s: %0d candidates of %0d words do not fit", name, candidates, case_words));
     end
+    if (candidates >= LINE_LIMIT || !candidate_counts[candidates][35]) begin
+      fail($sformatf("%s: candidate_clipped.hex does not end after %0d counts", name, candidates));
+    end
     apply_settings();
     start_stream(pace_mode, MONITOR_COUNT);
     fork
@@ -919,20 +947,28 @@
       end
     join
 
+    // the words before the new delay clip, so the count belongs to the candidate
+    register_read(ADDRESS_CLIPPED_SAMPLES, clipped);
     matched = -1;
-    for (int candidate = 0; candidate < candidates && matched < 0; candidate++) begin
+    count_matched = 1'b0;
+    for (int candidate = 0; candidate < candidates; candidate++) begin
       same = output_index == case_words;
       for (int i = 0; i < case_words && same; i++) begin
         same = received_words[i] == candidate_words[candidate * case_words + i][31:0];
       end
-      if (same) begin
+      if (same && matched < 0) begin
         matched = candidate;
       end
+      count_matched |= same && candidate_counts[candidate][31:0] == clipped;
     end
     if (matched < 0) begin
       fail($sformatf("%s: decisions match none of the %0d candidates from word %0d on", name, candidates, trigger));
     end else begin
       $display("%s: the change took effect from word %0d", name, trigger + matched);
+      if (!count_matched) begin
+        fail($sformatf("%s: CLIPPED_SAMPLES reads %0d, the candidate from word %0d expects %0d",
+                       name, clipped, trigger + matched, candidate_counts[matched][31:0]));
+      end
     end
     check_final_values();
   endtask
@@ -1174,17 +1210,17 @@
     end
 
     // read-only and unused addresses
-    for (address = ADDRESS_ID; address <= ADDRESS_FLUSHES; address += 12'd4) begin
+    for (address = ADDRESS_ID; address <= ADDRESS_CLIPPED_SAMPLES; address += 12'd4) begin
       if (address == ADDRESS_ID || address >= ADDRESS_FRAMES_IN) begin
         register_write(address, 32'hFFFF_FFFF);
-        register_expect(address, address == ADDRESS_ID ? {24'h544D01, 8'(subdecoders)} : 32'h0, "read-only register after write");
+        register_expect(address, address == ADDRESS_ID ? {ID_PREFIX, 8'(subdecoders)} : 32'h0, "read-only register after write");
       end
     end
     for (int q = 0; q < 64; q += 9) begin
       register_write(ADDRESS_TABLE + 12'(4 * q), 32'h0000_0011);
       register_expect(ADDRESS_TABLE + 12'(4 * q), reset_value(ADDRESS_TABLE + 12'(4 * q)), "TABLE after write");
     end
-    unused_addresses = '{12'h038, 12'h03C, 12'h0FC, 12'h300, 12'h5A4, 12'h800, 12'hFFC};
+    unused_addresses = '{12'h03C, 12'h040, 12'h0FC, 12'h300, 12'h5A4, 12'h800, 12'hFFC};
     foreach (unused_addresses[i]) begin
       register_write(unused_addresses[i], 32'hFFFF_FFFF);
       register_expect(unused_addresses[i], 32'h0, "unused address");
@@ -1663,6 +1699,205 @@
     register_expect(ADDRESS_MU, reset_value(ADDRESS_MU), "MU after a fabric reset in test mode");
   endtask
 
+  // clipped-sample counts of the loaded case
+  task automatic load_clipped_counts();
+    string folder;
+
+    folder = {CASE_ROOT, case_name, "/"};
+    foreach (clipped_counts[i]) begin
+      clipped_counts[i] = '0;
+    end
+    foreach (frame_tails[i]) begin
+      frame_tails[i] = 16'hFFFF;
+    end
+    $readmemh({folder, "clipped.hex"}, clipped_counts);
+    $readmemh({folder, "tails.hex"}, frame_tails);
+    if (input_lines >= WORD_LIMIT || !clipped_counts[input_lines][35]) begin
+      fail({"clipped.hex of ", case_name, " does not end with the input"});
+    end
+    for (int f = 0; f < case_frames; f++) begin
+      if (int'(frame_tails[f]) >= input_lines) begin
+        fail($sformatf("tails.hex of %s has no input line for frame %0d", case_name, f));
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] clipped_before(input int lines);
+    return lines == 0 ? 32'h0 : clipped_counts[lines - 1][31:0];
+  endfunction
+
+  // A read of CLIPPED_SAMPLES returns the count after a whole number of input
+  // lines. It may hold every line accepted before the transfer ends. It must
+  // hold the tail of every frame that has begun to leave, because a frame is
+  // decoded from its tail's canceller output, and every line accepted at least
+  // DRAIN_CYCLES before the transfer.
+  task automatic check_clipped_read(inout logic [31:0] previous, input string what);
+    logic [31:0] value;
+    int first;
+    int last;
+    int start;
+    bit found;
+
+    start = core_cycle;
+    first = 0;
+    while (first < word_index && accept_cycle[first] <= start - DRAIN_CYCLES) begin
+      first++;
+    end
+    if (sof_seen > 0 && sof_seen <= case_frames && int'(frame_tails[sof_seen - 1]) + 1 > first) begin
+      first = int'(frame_tails[sof_seen - 1]) + 1;
+    end
+    register_read(ADDRESS_CLIPPED_SAMPLES, value);
+    last = word_index + int'(word_accepted);
+    if (last > input_lines) begin
+      last = input_lines;
+    end
+
+    found = 1'b0;
+    for (int lines = first; lines <= last && !found; lines++) begin
+      found = clipped_before(lines) == value;
+    end
+    if (!found) begin
+      fail($sformatf("%s: CLIPPED_SAMPLES reads %0d, the count after %0d to %0d lines of %s is %0d to %0d",
+                     what, value, first, last, case_name, clipped_before(first), clipped_before(last)));
+    end
+    if (value < previous) begin
+      fail($sformatf("%s: CLIPPED_SAMPLES fell from %0d to %0d", what, previous, value));
+    end
+    previous = value;
+  endtask
+
+  task automatic fabric_reset_pulse();
+    fabric_drive_point();
+    fabric_rst_n = 1'b0;
+    fabric_resets++;
+    repeat (fabric_reset_cycles) begin
+      fabric_drive_point();
+    end
+    fabric_rst_n = 1'b1;
+  endtask
+
+  // counts read during traffic, the stream already started
+  task automatic read_clipped_during_stream(input int fabric_reset_every, output int reads);
+    logic [31:0] previous;
+
+    previous = '0;
+    reads = 0;
+    fork
+      finish_stream();
+      while (!output_complete()) begin
+        if (fabric_reset_every > 0 && reads % fabric_reset_every == fabric_reset_every - 1) begin
+          fabric_reset_pulse();
+          fabric_drive_point();
+          check_clipped_read(previous, "first access after a fabric reset");
+        end else begin
+          check_clipped_read(previous, "read during traffic");
+        end
+        reads++;
+      end
+    join
+    if (reads < 20) begin
+      fail($sformatf("only %0d CLIPPED_SAMPLES reads during %s", reads, case_name));
+    end
+  endtask
+
+  task automatic run_clipping();
+    logic [31:0] previous;
+    logic [11:0] settings_addresses [0:5];
+    logic [11:0] unused_addresses [0:4];
+    int reads;
+
+    power_on_reset();
+    register_expect(ADDRESS_ID, 32'h544D_0210, "ID");
+    register_expect(ADDRESS_CLIPPED_SAMPLES, 32'h0, "CLIPPED_SAMPLES after reset");
+
+    // full-scale lanes of both signs, with fabric resets between reads
+    load_case("clip");
+    load_clipped_counts();
+    apply_settings();
+    garbage_when_idle = 1'b1;
+    start_stream(PACE_ALTERNATE, MONITOR_COMPARE);
+    read_clipped_during_stream(6, reads);
+    garbage_when_idle = 1'b0;
+    check_final_values();
+
+    // neighbours of the counter's address, with a count standing
+    settings_addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLDS, ADDRESS_LEVELS, ADDRESS_MU, ADDRESS_ECHO_DELAY1, ADDRESS_ECHO_DELAY2};
+    foreach (settings_addresses[i]) begin
+      register_expect(settings_addresses[i], written_value(settings_addresses[i], settings_value(settings_addresses[i])),
+                      "setting with a count standing");
+    end
+    unused_addresses = '{12'h03C, 12'h078, 12'h0B8, 12'h438, 12'h838};
+    foreach (unused_addresses[i]) begin
+      register_expect(unused_addresses[i], 32'h0, "unused address with a count standing");
+    end
+    register_write(ADDRESS_CLIPPED_SAMPLES, 32'h0);
+    register_expect(ADDRESS_CLIPPED_SAMPLES, final_value(ADDRESS_CLIPPED_SAMPLES), "CLIPPED_SAMPLES after a write");
+
+    // core reset in mid-traffic, the bus idle until its first access after the reset
+    core_reset_pulse();
+    wait_bus_settled();
+    load_case("clip_edges");
+    load_clipped_counts();
+    apply_settings();
+    start_stream(PACE_FULL, MONITOR_COMPARE);
+    while (sof_seen < 1) begin
+      core_control_point();
+    end
+    previous = '0;
+    check_clipped_read(previous, "read before the core reset");
+    if (previous == 0) begin
+      fail("no clipped samples counted before the core reset");
+    end
+    fork
+      core_reset_pulse();
+      begin
+        wait_core_reset_active();
+        stop_stream();
+      end
+    join
+    @(posedge fabric_clk);
+    register_expect(ADDRESS_CLIPPED_SAMPLES, 32'h0, "CLIPPED_SAMPLES at the first access after the core reset");
+    wait_core_cycles(DRAIN_CYCLES);
+    register_expect(ADDRESS_CLIPPED_SAMPLES, 32'h0, "CLIPPED_SAMPLES with the block idle after the core reset");
+
+    // the limits on both sides, with reads during traffic
+    apply_settings();
+    start_stream(PACE_FULL, MONITOR_COMPARE);
+    read_clipped_during_stream(0, reads);
+    check_final_values();
+
+    // core reset in mid-traffic of clip_edges, short offered from its first
+    // cycle and the count read at the first access after the reset
+    core_reset_pulse();
+    wait_bus_settled();
+    apply_settings();
+    start_stream(PACE_FULL, MONITOR_COMPARE);
+    while (sof_seen < 1) begin
+      core_control_point();
+    end
+    fork
+      core_reset_pulse();
+      begin
+        wait_core_reset_active();
+        stop_stream();
+        load_case("short");
+        load_clipped_counts();
+        start_stream(PACE_FULL, MONITOR_COMPARE);
+        expect_accept_after_reset = 1'b1;
+      end
+    join
+    @(posedge fabric_clk);
+    previous = '0;
+    check_clipped_read(previous, "first access after the core reset");
+    read_clipped_during_stream(0, reads);
+    check_final_values();
+
+    // every lane clipped, so the count passes 2^16
+    core_reset_pulse();
+    wait_bus_settled();
+    play_case("clip_long", PACE_FULL, 1'b1);
+  endtask
+
   initial begin
     tx_sent[0] = '0;
     tx_sent[1] = '0;
@@ -1701,6 +1936,7 @@
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "both_resets": run_both_resets();
+      "clipping": run_clipping();
       default: fail({"unknown test '", test_name, "'"});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=registers",
       "+test=core_reset",
       "+test=fabric_reset",
-      "+test=both_resets"
+      "+test=both_resets",
+      "+test=clipping"
     ]
   },
   "spec": "doc/specification.rst",
