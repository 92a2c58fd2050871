--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -59,6 +59,10 @@
   string test_name = "";
   bit   clocks_set = 1'b0;
 
+  // The slow run takes clk three times slower, 3 ns against the fabric's 2 ns, so that a one-cycle
+  // fabric reset is too short for the core's early copy and the crossing rests on the reset flags
+  bit   slow_core = 1'b0;
+
   // Design ports
   wire        hresetn;
   wire        cap_valid;
@@ -2237,7 +2241,8 @@
     check_irq_state("summary sent across a fabric reset");
     check_reg(PACKET_COUNT, 32'h1, "after a fabric reset");
 
-    for (int parity = 0; parity < 2; parity++) begin
+    // The slow run leaves out the core resets, whose phases are set for a 1 ns clk
+    for (int parity = 0; parity < 2 && !slow_core; parity++) begin
       step(parity == 0 ? "short core reset after an odd number of transfers" :
                          "short core reset after an even number of transfers");
       u_ahb.reset_bus(2);
@@ -2250,22 +2255,24 @@
       check_reset_values("after a short core reset");
     end
 
-    step("core and fabric reset together, transfer in the first cycle after hresetn rises");
-    @(posedge clk);
-    #(0.3 * clk_period);
-    rst_n = 1'b0;
-    first_seq = u_ahb.post(1'b1, FFT_SIZE, 32'd10);
-    u_ahb.reset_bus(3, 1'b1);
-    u_ahb.wait_done(first_seq, response, data, cut);
-    if (cut || response !== ERROR)
-      fail("write with the core in reset, in the first cycle after hresetn rose, was not refused");
-    repeat (2) @(posedge clk);
-    #(0.3 * clk_period);
-    rst_n = 1'b1;
-    rise = $realtime;
-    while ($realtime < rise + 32.0 * hclk_period)
-      @(posedge hclk);
-    check_reset_values("32 hclk cycles after both resets");
+    if (!slow_core) begin
+      step("core and fabric reset together, transfer in the first cycle after hresetn rises");
+      @(posedge clk);
+      #(0.3 * clk_period);
+      rst_n = 1'b0;
+      first_seq = u_ahb.post(1'b1, FFT_SIZE, 32'd10);
+      u_ahb.reset_bus(3, 1'b1);
+      u_ahb.wait_done(first_seq, response, data, cut);
+      if (cut || response !== ERROR)
+        fail("write with the core in reset, in the first cycle after hresetn rose, was not refused");
+      repeat (2) @(posedge clk);
+      #(0.3 * clk_period);
+      rst_n = 1'b1;
+      rise = $realtime;
+      while ($realtime < rise + 32.0 * hclk_period)
+        @(posedge hclk);
+      check_reset_values("32 hclk cycles after both resets");
+    end
 
     apply_case_writes();
     reg_write(IRQ_ENABLE, 32'h01);
@@ -2284,7 +2291,7 @@
       reg_write(IRQ_STATUS, 32'h1);
       check_irq_state("cleared");
     end
-    check_reg(PACKET_COUNT, 32'h4, "four packets since the core reset");
+    check_reg(PACKET_COUNT, slow_core ? 32'h5 : 32'h4, "packets since the core reset");
     sweep_fabric_reset();
     check_quiet(1000, "reset_fabric");
   endtask
@@ -2376,6 +2383,8 @@
     // While measuring, the per-tone unit reads 32 pilots in a row before each data symbol, so some
     // reads wait for the store long after the reset. Configuration and store writes are refused
     // then, so the transfer after each reset reads a word beyond N/4 or writes IRQ_ENABLE.
+    if (slow_core)
+      return;
     step("fabric reset sweep: store reads while a packet of 47 symbols and 32 pilots is measured");
     word_address = STORE + 16'(FABRIC_BUSY_WORD * 32);
     for (int lane = 0; lane < 8; lane++) begin
@@ -2450,6 +2459,178 @@
     for (int lane = 0; lane < 8; lane++)
       check_reg(word_address + 16'(4 * lane), lane_value[lane], "after the fabric resets while measuring");
     step($sformatf("fabric reset sweep: %0d resets while measuring", busy_resets));
+    sweep_held_read();
+  endtask
+
+  // Fabric reset over a store read that the pilot pre-sweep holds
+
+  // Silent packets of one symbol with 32 pilots. The pre-sweep reads the store on 32 cycles in a
+  // row, so a store read that reaches it early waits up to 16 hclk cycles, longer than the
+  // crossing takes to align after a fabric reset. Probe packets with back-to-back reads, started
+  // a cycle later each time, find the read that waits longest. Every later packet repeats those
+  // reads, and the fabric reset comes a chosen number of cycles into the held one.
+  localparam int HELD_SAMPLES = 512;
+
+  task automatic push_silent_packet(int symbols, int samples, string tag);
+    logic [63:0] header;
+    header = '0;
+    header[63:48] = 16'(expect_pushed);
+    header[31:28] = 4'd8;
+    header[27:24] = 4'd1;
+    header[23:16] = 8'(symbols);
+    header[13:0] = 14'(samples);
+    for (int w = 0; w < 11; w++)
+      expect_words.push_back(w == 0 ? header : 64'h0);
+    expect_mask.push_back(64'hFFFF_002F_FFFF_3FFF);
+    expect_tag.push_back(tag);
+    expect_pushed++;
+    for (int n = 0; n < samples; n++)
+      u_source.push({n == samples - 1, n == 0, 36'h0});
+  endtask
+
+  // Read lane 3 of the word back to back from lead cycles after the end beat until the summary,
+  // and reset the fabric reset_cycle cycles into the first read that starts at held_start or
+  // later. A held_start below 0 reads without a reset and returns the start of the longest read.
+  task automatic held_read_packet(logic [15:0] word_address, logic [31:0] lane_value, int lead, int held_start,
+                                  int reset_cycle, int width, bit next_write, output int longest_start,
+                                  output int longest, output int next_phase, output bit cut);
+    logic [31:0] data;
+    logic [31:0] irq_enable_value;
+    logic response;
+    longint anchor;
+    int start;
+    int target;
+    int cut_seq;
+    int next_seq;
+    bit reset_done;
+    bit next_cut;
+    string what;
+    what = $sformatf("fabric reset of width %0d, %0d cycles into a held store read", width, reset_cycle);
+    longest = 0;
+    longest_start = 0;
+    next_phase = 0;
+    cut = 1'b0;
+    reset_done = held_start < 0;
+    target = summaries_checked + 1;
+    push_silent_packet(1, HELD_SAMPLES, held_start < 0 ? "silent probe packet" : what);
+    u_source.wait_sent();
+    @(posedge hclk);
+    anchor = u_ahb.edge_count;
+    repeat (lead) @(posedge hclk);
+    while (summaries_checked < target) begin
+      cut_seq = u_ahb.post(1'b0, word_address + 16'd12, 32'h0);
+      @(posedge hclk iff u_ahb.dut_phase);
+      start = int'(u_ahb.edge_count - anchor);
+      if (!reset_done && start >= held_start) begin
+        reset_done = 1'b1;
+        repeat (reset_cycle) @(posedge hclk);
+        if (next_write) begin
+          irq_enable_value = irq_enable_shadow == 6'h01 ? 32'h03 : 32'h01;
+          irq_writes_pending++;
+          next_seq = u_ahb.post(1'b1, IRQ_ENABLE, irq_enable_value);
+        end else begin
+          next_seq = u_ahb.post(1'b0, ID, 32'h0);
+        end
+        u_ahb.reset_bus(width, 1'b1);
+        u_ahb.wait_done(cut_seq, response, data, cut);
+        if (!cut && (response !== OKAY || data !== lane_value))
+          fail($sformatf("%s: the read completed with %s 0x%08h", what, response_name(response), data));
+        u_ahb.wait_done(next_seq, response, data, next_cut);
+        next_phase = u_ahb.last_phase;
+        if (next_write) begin
+          if (!next_cut && response === OKAY)
+            note_write(IRQ_ENABLE, irq_enable_value);
+          irq_writes_pending--;
+        end
+        if (next_cut || response !== OKAY)
+          fail($sformatf("%s: the %s in the first cycle after hresetn rose was refused", what,
+                         next_write ? "write" : "read"));
+        else if (!next_write && data !== ID_VALUE)
+          fail($sformatf("%s: ID read in the first cycle after hresetn rose gave 0x%08h", what, data));
+        else if (next_write)
+          check_reg(IRQ_ENABLE, irq_enable_value, what);
+        step($sformatf("%s: read from %0d cycles after the end beat %s, the %s after the reset took %0d cycles",
+                       what, start, cut ? "cut off" : "completed", next_write ? "write" : "read", next_phase));
+        continue;
+      end
+      u_ahb.wait_done(cut_seq, response, data, next_cut);
+      if (response !== OKAY || data !== lane_value)
+        fail($sformatf("%s: lane 3 read %0d cycles after the end beat gave %s 0x%08h", what, start,
+                       response_name(response), data));
+      if (u_ahb.last_phase > longest) begin
+        longest = u_ahb.last_phase;
+        longest_start = start;
+      end
+    end
+    if (!reset_done)
+      fail($sformatf("%s: no read started %0d cycles or more after the end beat", what, held_start));
+    wait_summaries(target, case_cycle_limit(), what);
+  endtask
+
+  task automatic sweep_held_read();
+    logic [15:0] word_address;
+    logic [31:0] lane_value [8];
+    int held_lead;
+    int held_start;
+    int held_phase;
+    int start;
+    int phase;
+    int next_phase;
+    int shortest_next;
+    int longest_next;
+    int resets;
+    int cut_off;
+    bit cut;
+    step("fabric reset sweep: store reads held by the pilot pre-sweep of one-symbol packets");
+    reg_write(SYMBOL_COUNT, 32'd1);
+    word_address = STORE + 16'(FABRIC_BUSY_WORD * 32);
+    for (int lane = 0; lane < 8; lane++)
+      lane_value[lane] = store_pattern(FABRIC_BUSY_WORD, lane) ^ 32'h00F0_F000;
+
+    // Find the read that the pre-sweep holds longest
+    held_phase = 0;
+    for (int lead = 0; lead < 12; lead++) begin
+      held_read_packet(word_address, lane_value[3], lead, -1, 0, 1, 1'b0, start, phase, next_phase, cut);
+      if (phase > held_phase) begin
+        held_lead = lead;
+        held_start = start;
+        held_phase = phase;
+      end
+    end
+    step($sformatf("fabric reset sweep: the read from %0d cycles after the end beat waits longest, %0d cycles",
+                   held_start, held_phase));
+    if (held_phase < 16)
+      fail($sformatf("fabric reset sweep: no store read waited 16 cycles or more for the pre-sweep (longest %0d)",
+                     held_phase));
+
+    // Reset one and two cycles wide at every cycle of the held read
+    resets = 0;
+    cut_off = 0;
+    shortest_next = 0;
+    longest_next = 0;
+    for (int width = 1; width <= 2; width++) begin
+      for (int cycle = 0; cycle < held_phase; cycle++) begin
+        held_read_packet(word_address, lane_value[3], held_lead, held_start, cycle, width, resets % 2 == 1, start,
+                         phase, next_phase, cut);
+        if (cut)
+          cut_off++;
+        if (resets == 0 || next_phase < shortest_next)
+          shortest_next = next_phase;
+        if (next_phase > longest_next)
+          longest_next = next_phase;
+        resets++;
+      end
+    end
+    for (int lane = 0; lane < 8; lane++)
+      check_reg(word_address + 16'(4 * lane), lane_value[lane], "after the fabric resets over held reads");
+
+    // A held read must keep the transfer after the reset waiting past the crossing's alignment
+    step($sformatf("fabric reset sweep: %0d resets over held reads, %0d reads cut off, the transfer after the reset took %0d to %0d cycles",
+                   resets, cut_off, shortest_next, longest_next));
+    if (cut_off == 0)
+      fail("fabric reset sweep: no held store read was cut off");
+    if (longest_next < shortest_next + 4)
+      fail("fabric reset sweep: no held read kept the transfer after the reset waiting");
   endtask
 
   // Verdict
@@ -2488,8 +2669,12 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("period_ns=%f", clk_period));
-    if (test_name == "reset_fabric")
+    if (test_name == "reset_fabric" || test_name == "reset_fabric_slow")
       hclk_phase = 0.05;
+    if (test_name == "reset_fabric_slow") begin
+      slow_core = 1'b1;
+      clk_period = 3.0 * clk_period;
+    end
     else if (test_name == "reset_core")
       hclk_phase = 0.7;
     clocks_set = 1'b1;
@@ -2507,6 +2692,7 @@
       "malformed":    run_malformed();
       "reset_core":   run_reset_core();
       "reset_fabric": run_reset_fabric();
+      "reset_fabric_slow": run_reset_fabric();
       default:        fail($sformatf("unknown run '%s'", test_name));
     endcase
     finish_run();
