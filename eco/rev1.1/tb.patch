Revision 1.1 bench: ID 0x4B43_0101, IRQ_STATUS and IRQ_ENABLE bit 2 (overrun)

diff --git a/tb/kcal_tb.sv b/tb/kcal_tb.sv
--- a/tb/kcal_tb.sv
+++ b/tb/kcal_tb.sv
@@ -46,7 +46,7 @@
   localparam logic [15:0] ADDR_PHASE_B = 16'h5000;
   localparam logic [15:0] ADDR_MAP0 = 16'h8000;
   localparam logic [15:0] ADDR_MAP1 = 16'h8800;
-  localparam logic [31:0] ID_VALUE = 32'h4B43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_0101;
 
   // AHB response codes seen by the bench
   localparam logic [1:0] RESP_OKAY = 2'd0;
@@ -655,13 +655,27 @@
 
   // interrupt bookkeeping
 
-  logic [1:0] irq_enable_value;
+  logic [2:0] irq_enable_value;
   logic       irq_cleared;
   int         swaps_since_ahb_reset;
   int         swaps_at_clear;
   logic       irq_step_request;
   logic       ahb_reset_active;
 
+  // IRQ_STATUS bit 2 is set exactly while COUNT_OVERRUN is above overrun_base,
+  // the count at which the bench last saw the bit cleared.
+  int         overrun_base = 0;
+  logic       overrun_base_known = 1'b1;
+  int         ahb_resets = 0;
+  logic       overrun_checks_on = 1'b0;
+  logic       overrun_check_busy = 1'b0;
+
+  always @(negedge ahb_hresetn) begin
+    ahb_resets++;
+    overrun_base = 0;
+    overrun_base_known = 1'b1;
+  end
+
   // clear the accepted-sweep interrupt once after the first swap
   initial begin
     logic [31:0] status;
@@ -700,7 +714,7 @@
             fail($sformatf("IRQ_STATUS bit 0 not cleared by writing one: 0x%08h", status));
           @(posedge hclk);
           @(posedge hclk);
-          if (resp == RESP_OKAY && ahb_irq !== |(status[1:0] & irq_enable_value))
+          if (resp == RESP_OKAY && ahb_irq !== |(status[2:0] & irq_enable_value))
             fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%08h and IRQ_ENABLE %b", ahb_irq, status,
                            irq_enable_value));
           $display("[%0.1f ns] interrupt of the first accepted sweep seen and cleared", $realtime);
@@ -928,6 +942,10 @@
             automatic int which = active_sweep;
             check_last_resid(which);
           join_none
+          fork
+            automatic int which = active_sweep;
+            check_overrun_bit(which);
+          join_none
         end
         -> swap_event;
       end else if (core_rst_n === 1'b1) begin
@@ -950,6 +968,10 @@
                 bank_sweep[!track_bank] = -1;
               $display("[%0.1f ns] sweep %0d (number %0d): no swap, outcome %0d as expected",
                        $realtime, s, sweep_number[s], sweep_outcome[s]);
+              fork
+                automatic int which = s;
+                check_overrun_bit(which);
+              join_none
               if (sweep_outcome[s] == OUTCOME_RESID) begin
                 fork
                   automatic int which = s;
@@ -1219,10 +1241,10 @@
     $display("[%0.1f ns] AHB reset", $realtime);
     repeat (4) @(posedge hclk);
     #(0.5);
-    irq_enable_value = 2'b00;
+    irq_enable_value = 3'b000;
     irq_cleared = 1'b0;
     swaps_since_ahb_reset = 0;
-    first = ahb_push_write(ADDR_IRQ_ENABLE, 32'h3);
+    first = ahb_push_write(ADDR_IRQ_ENABLE, 32'h7);
     second = ahb_push_read(ADDR_IRQ_ENABLE);
     third = ahb_push_read(ADDR_WINDOW_START);
     ahb_hresetn = 1'b1;
@@ -1233,10 +1255,10 @@
       fail("bench: first transfer after the AHB reset not in the first cycle");
     if (resp != RESP_OKAY)
       fail($sformatf("first transfer after the AHB reset ended with response %0d", resp));
-    irq_enable_value = 2'b11;
+    irq_enable_value = 3'b111;
     ahb_reset_active = 1'b0;
     ahb_wait(second, resp, data, waits);
-    if (resp != RESP_OKAY || data !== 32'h3)
+    if (resp != RESP_OKAY || data !== 32'h7)
       fail($sformatf("IRQ_ENABLE after the AHB reset: response %0d, data 0x%08h", resp, data));
     ahb_wait(third, resp, data, waits);
     if (resp != RESP_OKAY || data !== smp_shadow[ADDR_WINDOW_START[8:2]])
@@ -1543,6 +1565,96 @@
       last_resid_checks++;
   endtask
 
+  // A read for the overrun bookkeeping. It gives up rather than queue behind
+  // a bench action or across an AHB reset, which would move the first transfer
+  // after that reset.
+  task automatic overrun_read(input logic [15:0] addr, input int resets, output logic [31:0] data,
+                              output logic ok);
+    logic [1:0] resp;
+    int waits;
+    ok = 1'b0;
+    data = 32'h0;
+    if (!overrun_checks_on || ahb_reset_active || action_busy || action_queue.size() > 0
+        || ahb_resets != resets)
+      return;
+    ahb_read_resp(addr, data, resp, waits);
+    ok = resp == RESP_OKAY && ahb_resets == resets;
+  endtask
+
+  // A little after each sweep is decided, hold IRQ_STATUS bits 1 and 2 to
+  // COUNT_OVERRUN read on both sides of the status. Then write one to bit 2
+  // and take a new base, but only from a clear that no overrun met.
+  task automatic check_overrun_bit(input int sweep);
+    localparam logic [15:0] ADDR_COUNT_OVERRUN = ADDR_COUNT + 16'h10;
+    int resets;
+    logic ok;
+    logic clean;
+    logic [31:0] count_before;
+    logic [31:0] status;
+    logic [31:0] count_after;
+    logic [31:0] unused;
+    int id;
+    logic [1:0] resp;
+    int waits;
+
+    while (overrun_check_busy)
+      @(posedge hclk);
+    overrun_check_busy = 1'b1;
+    repeat (40) @(posedge hclk);
+    resets = ahb_resets;
+
+    overrun_read(ADDR_COUNT_OVERRUN, resets, count_before, ok);
+    if (ok)
+      overrun_read(ADDR_IRQ_STATUS, resets, status, ok);
+    if (ok)
+      overrun_read(ADDR_COUNT_OVERRUN, resets, count_after, ok);
+    if (!ok) begin
+      overrun_check_busy = 1'b0;
+      return;
+    end
+    if (overrun_base_known && int'(count_before) > overrun_base && status[2] !== 1'b1)
+      fail($sformatf("after sweep %0d: COUNT_OVERRUN %0d, %0d when IRQ_STATUS bit 2 was cleared, but IRQ_STATUS 0x%08h",
+                     sweep, count_before, overrun_base, status));
+    if (overrun_base_known && status[2] === 1'b1 && int'(count_after) <= overrun_base)
+      fail($sformatf("after sweep %0d: IRQ_STATUS 0x%08h with no overrun counted since bit 2 was cleared (COUNT_OVERRUN %0d)",
+                     sweep, status, count_after));
+    if (count_before != 0 && status[1] !== 1'b1)
+      fail($sformatf("after sweep %0d: COUNT_OVERRUN %0d but IRQ_STATUS 0x%08h", sweep, count_before, status));
+    if (status[2] === 1'b0 && count_after == count_before) begin
+      overrun_base = int'(count_after);
+      overrun_base_known = 1'b1;
+    end
+
+    // clear bit 2 alone; an overrun between the two counts makes the clear count for nothing
+    clean = status[2] !== 1'b1;
+    for (int tries = 0; tries < 4 && !clean; tries++) begin
+      overrun_read(ADDR_COUNT_OVERRUN, resets, count_before, ok);
+      if (!ok || action_busy || action_queue.size() > 0)
+        break;
+      overrun_base_known = 1'b0;
+      id = ahb_push_write(ADDR_IRQ_STATUS, 32'h4);
+      ahb_wait(id, resp, unused, waits);
+      overrun_read(ADDR_IRQ_STATUS, resets, status, ok);
+      if (ok)
+        overrun_read(ADDR_COUNT_OVERRUN, resets, count_after, ok);
+      if (!ok || resp != RESP_OKAY)
+        break;
+      if (status[1] !== 1'b1)
+        fail($sformatf("after sweep %0d: writing one to IRQ_STATUS bit 2 left 0x%08h", sweep, status));
+      if (count_after == count_before) begin
+        clean = 1'b1;
+        if (status[2] !== 1'b0)
+          fail($sformatf("after sweep %0d: IRQ_STATUS 0x%08h after writing one to bit 2, no overrun since",
+                         sweep, status));
+        overrun_base = int'(count_after);
+        overrun_base_known = 1'b1;
+        $display("[%0.1f ns] after sweep %0d: IRQ_STATUS bit 2 cleared at COUNT_OVERRUN %0d", $realtime,
+                 sweep, overrun_base);
+      end
+    end
+    overrun_check_busy = 1'b0;
+  endtask
+
   // common steps
 
   task automatic load_basis(input logic check_waits);
@@ -1618,8 +1730,9 @@
   task automatic start_calibration();
     apply_config(1);
     wr(ADDR_CTRL, 32'h1);
-    wr(ADDR_IRQ_ENABLE, 32'h3);
-    irq_enable_value = 2'b11;
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+    overrun_checks_on = 1'b1;
   endtask
 
   // wait until every sweep is decided and the last map has been read in full
@@ -1646,13 +1759,55 @@
     repeat (64) @(posedge hclk);
   endtask
 
+  // Walk the interrupt from a known IRQ_STATUS with no event pending: each
+  // enable bit alone, a write of zero, bits 0 and 1 cleared with bit 2 kept
+  // and masked, then bit 2 cleared alone unless it is to stay set.
+  task automatic check_irq_bits(input logic [31:0] status, input logic clear_overrun);
+    for (int i = 0; i < 3; i++) begin
+      wr(ADDR_IRQ_ENABLE, 32'h1 << i);
+      repeat (2) @(posedge hclk);
+      if (ahb_irq !== status[i])
+        fail($sformatf("ahb_irq %b with IRQ_ENABLE 0x%08h and IRQ_STATUS 0x%08h", ahb_irq, 32'h1 << i,
+                       status));
+    end
+    wr(ADDR_IRQ_STATUS, 32'h0);
+    rd_check(ADDR_IRQ_STATUS, status, "IRQ_STATUS after writing zero");
+    wr(ADDR_IRQ_STATUS, 32'h3);
+    rd_check(ADDR_IRQ_STATUS, status & 32'h4, "IRQ_STATUS after writing ones to bits 0 and 1");
+    repeat (2) @(posedge hclk);
+    if (ahb_irq !== status[2])
+      fail($sformatf("ahb_irq %b with IRQ_STATUS bit 2 at %b and enabled alone", ahb_irq, status[2]));
+
+    // bit 2 masked, then enabled again
+    wr(ADDR_IRQ_ENABLE, 32'h3);
+    repeat (2) @(posedge hclk);
+    if (ahb_irq !== 1'b0)
+      fail($sformatf("ahb_irq %b with IRQ_STATUS bit 2 at %b and masked, bits 0 and 1 clear", ahb_irq,
+                     status[2]));
+    wr(ADDR_IRQ_ENABLE, 32'h4);
+    repeat (2) @(posedge hclk);
+    if (ahb_irq !== status[2])
+      fail($sformatf("ahb_irq %b after IRQ_ENABLE bit 2 was set again, IRQ_STATUS bit 2 at %b", ahb_irq,
+                     status[2]));
+
+    if (clear_overrun) begin
+      wr(ADDR_IRQ_STATUS, 32'h4);
+      rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing one to bit 2");
+      repeat (2) @(posedge hclk);
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq still set after IRQ_STATUS was cleared");
+    end
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+  endtask
+
   task automatic final_checks();
     int last_window;
     logic [11:0] smallest;
     logic [31:0] data;
     logic [31:0] status;
     int rejects;
-    logic [1:0] expected_irq;
+    logic [2:0] expected_irq;
 
     if (track_ready && active_sweep >= 0 && entries_read < 1024)
       fail($sformatf("map of sweep %0d was read at only %0d entries", active_sweep, entries_read));
@@ -1705,31 +1860,22 @@
                  $realtime, data, last_window, residual_peak(last_window, 2));
     end
 
-    // interrupt status against the counters
+    // interrupt status against the counters; bit 2 counts overruns since the bench last cleared it
+    if (!overrun_base_known)
+      fail("bench: no clear of IRQ_STATUS bit 2 without an overrun against it, so bit 2 cannot be predicted");
     rejects = int'(counts_mem[1]) + int'(counts_mem[2]) + int'(counts_mem[3]) + int'(counts_mem[4]);
+    expected_irq[2] = int'(counts_mem[4]) > overrun_base;
     expected_irq[1] = rejects > 0;
     expected_irq[0] = irq_cleared ? int'(counts_mem[0]) > swaps_at_clear : counts_mem[0] > 0;
     if (race_trials > 0)
       expected_irq[0] = 1'b0;
     rd(ADDR_IRQ_STATUS, status);
-    if (status !== {30'h0, expected_irq})
-      fail($sformatf("IRQ_STATUS 0x%08h, expected 0x%08h", status, {30'h0, expected_irq}));
-    if (ahb_irq !== |(status[1:0] & irq_enable_value))
+    if (status !== {29'h0, expected_irq})
+      fail($sformatf("IRQ_STATUS 0x%08h, expected 0x%08h (%0d overruns, %0d when bit 2 was last cleared)",
+                     status, {29'h0, expected_irq}, counts_mem[4], overrun_base));
+    if (ahb_irq !== |(status[2:0] & irq_enable_value))
       fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%08h", ahb_irq, status));
-    wr(ADDR_IRQ_ENABLE, 32'h1);
-    repeat (2) @(posedge hclk);
-    if (ahb_irq !== status[0])
-      fail($sformatf("ahb_irq %b with only the accepted-sweep interrupt enabled", ahb_irq));
-    wr(ADDR_IRQ_ENABLE, 32'h2);
-    repeat (2) @(posedge hclk);
-    if (ahb_irq !== status[1])
-      fail($sformatf("ahb_irq %b with only the rejected-sweep interrupt enabled", ahb_irq));
-    wr(ADDR_IRQ_STATUS, 32'h3);
-    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
-    repeat (2) @(posedge hclk);
-    if (ahb_irq !== 1'b0)
-      fail("ahb_irq still set after IRQ_STATUS was cleared");
-    wr(ADDR_IRQ_ENABLE, 32'h3);
+    check_irq_bits(status, 1'b1);
 
     // counters clear on write
     for (int i = 0; i < 5; i++) begin
@@ -1800,6 +1946,146 @@
       fail("ahb_irq not set after the added sweep was aborted");
   endtask
 
+  // overruns made by the bench
+
+  int overrun_latency = -1;
+
+  // Count the hclk edges from the marker of an overrun to ahb_irq, with only
+  // IRQ_ENABLE bit 2 set, and clear the bit again if asked.
+  task automatic time_overrun(input logic clear);
+    int edges;
+    edges = 0;
+    if (ahb_irq !== 1'b0)
+      fail("ahb_irq set before an overrun with only IRQ_ENABLE bit 2 set");
+    while (ahb_irq !== 1'b1 && edges < 100) begin
+      @(posedge hclk);
+      edges++;
+    end
+    if (ahb_irq !== 1'b1)
+      fail("ahb_irq not set within 100 hclk cycles of the marker that makes an overrun");
+    overrun_latency = edges;
+    $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the marker of the overrun", $realtime, edges);
+    if (clear) begin
+      wr(ADDR_IRQ_STATUS, 32'h4);
+      repeat (2) @(posedge hclk);
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq still set after writing one to IRQ_STATUS bit 2");
+    end
+  endtask
+
+  // Write one to IRQ_STATUS bit 2 a given number of hclk edges after the
+  // marker of an overrun. The overrun must never be lost: the bit is still
+  // set afterwards, or ahb_irq was seen high before the write cleared it.
+  task automatic race_overrun(input int offset);
+    logic seen;
+    int id;
+    logic [1:0] resp;
+    logic [31:0] data;
+    int waits;
+    seen = 1'b0;
+    if (ahb_irq !== 1'b0)
+      fail("bench: ahb_irq already set when an overrun is raced");
+    fork
+      begin
+        repeat (40) begin
+          @(posedge hclk);
+          if (ahb_irq === 1'b1)
+            seen = 1'b1;
+        end
+      end
+      begin
+        repeat (offset) @(posedge hclk);
+        #(DRIVE_DELAY + 0.5);
+        id = ahb_push_write(ADDR_IRQ_STATUS, 32'h4);
+        ahb_wait(id, resp, data, waits);
+      end
+    join
+    rd(ADDR_IRQ_STATUS, data);
+    if (data[2] !== 1'b1 && !seen)
+      fail($sformatf("overrun lost to an IRQ_STATUS write %0d hclk cycles after its marker", offset + 2));
+    $display("[%0.1f ns] IRQ_STATUS bit 2 cleared %0d hclk cycles after the marker of an overrun: %b afterwards, ahb_irq %0s",
+             $realtime, offset + 2, data[2], seen ? "seen high" : "low");
+    wr(ADDR_IRQ_STATUS, 32'h4);
+  endtask
+
+  // Make overruns with the 64-sample rule. At WINDOW_START 15 a window ends
+  // 1,039 samples after its marker, and the gate rejects it at AMP_FLOOR
+  // 0xFFF. A marker on the next sample asks for a window 16 samples after
+  // that one, which is skipped as an overrun, and a marker 60 samples later
+  // starts the next pair. The first overrun gives the latency to ahb_irq, the
+  // next ones each race a clear of bit 2, and the last leaves IRQ_STATUS at
+  // 0x4 with bits 0 and 1 cleared.
+  task automatic make_overruns(input int races);
+    localparam int SECOND_MARKER = 1040;
+    localparam int PAIR_LENGTH = 1100;
+    int pairs;
+    logic [31:0] count;
+    int polls;
+    pairs = races == 0 ? 1 : races + 2;
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_WINDOW_START, 32'd15);
+    wr(ADDR_AMP_FLOOR, 32'hFFF);
+    for (int i = 0; i < 5; i++)
+      wr(16'(ADDR_COUNT + 4 * i), 32'h0);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h4);
+    irq_enable_value = 3'b100;
+    wr(ADDR_CTRL, 32'h1);
+    $display("[%0.1f ns] %0d overruns by the 64-sample rule, %0d of them raced by a clear of IRQ_STATUS bit 2",
+             $realtime, pairs, races);
+
+    // play the pairs, and time or race each overrun from its marker
+    stream_active = 1'b1;
+    @(posedge clk_smp);
+    for (int pair = 0; pair < pairs; pair++) begin
+      for (int i = 0; i < PAIR_LENGTH; i++) begin
+        #(DRIVE_DELAY);
+        adc_valid = 1'b1;
+        adc_marker = i == 0 || i == SECOND_MARKER;
+        adc_data = stream_mem[i % stream_length][11:0];
+        @(posedge clk_smp);
+        if (i == SECOND_MARKER && pair == 0) begin
+          fork
+            time_overrun(races > 0);
+          join_none
+        end else if (i == SECOND_MARKER && pair <= races) begin
+          fork
+            automatic int offset = overrun_latency - 9 + pair;
+            race_overrun(offset);
+          join_none
+        end
+      end
+    end
+    for (int i = 0; i < 200; i++) begin
+      #(DRIVE_DELAY);
+      adc_valid = 1'b1;
+      adc_marker = 1'b0;
+      adc_data = stream_mem[i % stream_length][11:0];
+      @(posedge clk_smp);
+    end
+    #(DRIVE_DELAY);
+    stream_idle();
+    stream_active = 1'b0;
+
+    // wait for the last gate rejection, then check the counters
+    count = 32'h0;
+    polls = 0;
+    while (count != pairs && polls < 100) begin
+      rd(ADDR_COUNT + 16'h4, count);
+      polls++;
+    end
+    for (int i = 0; i < 5; i++)
+      rd_check(16'(ADDR_COUNT + 4 * i), (i == 1 || i == 4) ? pairs : 0, "counter after the overruns");
+    rd_check(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after the overruns");
+    if (ahb_irq !== 1'b1)
+      fail("ahb_irq not set after the overruns with only IRQ_ENABLE bit 2 set");
+    check_irq_bits(32'h6, 1'b0);
+
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_WINDOW_START, 32'd388);
+    wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
+  endtask
+
   // With the window disabled, sweeps of 100 samples take SWEEP_LAST down to 3
   // and then to 0, where every marker is its own sweep's last sample, and a
   // burst of markers on consecutive samples follows. Nothing may be counted
@@ -1895,7 +2181,7 @@
     ahb_write_resp(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, resp, waits);
     if (resp != RESP_OKAY || waits != 0)
       fail($sformatf("IRQ_ENABLE write: response %0d, %0d wait states", resp, waits));
-    rd_check(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE with all bits written");
+    rd_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE with all bits written");
     wr(ADDR_IRQ_ENABLE, 32'h0);
 
     // writes to read-only registers are ignored
@@ -1956,7 +2242,7 @@
     // back-to-back writes and reads, hclk and clk_smp registers mixed
     ids[0] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h1);
     ids[1] = ahb_push_read(ADDR_IRQ_ENABLE);
-    ids[2] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h2);
+    ids[2] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h4);
     ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
     ids[4] = ahb_push_write(ADDR_WINDOW_START, 32'd100);
     ids[5] = ahb_push_write(ADDR_SWEEP_LAST, 32'd1000);
@@ -1973,7 +2259,7 @@
       ahb_wait(ids[i], resp, data, waits);
       if (resp != RESP_OKAY)
         fail($sformatf("back-to-back transfer %0d ended with response %0d", i, resp));
-      if ((i == 1 && data !== 32'h1) || (i == 3 && data !== 32'h2) || (i == 6 && data !== 32'd100)
+      if ((i == 1 && data !== 32'h1) || (i == 3 && data !== 32'h4) || (i == 6 && data !== 32'd100)
           || (i == 7 && data !== ID_VALUE) || (i == 8 && data !== 32'd1000)
           || (i == 10 && data !== 32'd3) || (i == 12 && data !== 32'h0)
           || (i == 13 && data !== 32'h0) || (i == 14 && data !== ID_VALUE))
@@ -1990,7 +2276,7 @@
     command.size = 3'd2;
     command.burst = 3'b000;
     command.addr = ADDR_IRQ_ENABLE;
-    command.wdata = 32'h3;
+    command.wdata = 32'h7;
     command.other_waits = 4'd3;
     ids[0] = ahb_push_command(command);
     ids[1] = ahb_push_read(ADDR_ID);
@@ -2028,7 +2314,7 @@
     // good transfers right behind ERROR responses
     ids[0] = ahb_push(1'b1, 2'b10, 1'b0, 3'd2, 16'h0300, 32'h0);
     ids[1] = ahb_push_read(ADDR_ID);
-    ids[2] = ahb_push(1'b1, 2'b10, 1'b1, 3'd1, ADDR_IRQ_ENABLE, 32'h3);
+    ids[2] = ahb_push(1'b1, 2'b10, 1'b1, 3'd1, ADDR_IRQ_ENABLE, 32'h7);
     ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
     for (int i = 0; i < 4; i++) begin
       ahb_wait(ids[i], resp, data, waits);
@@ -2344,6 +2630,9 @@
     for (int i = 0; i < 5; i++)
       rd_check(16'(ADDR_COUNT + 4 * i), event_registers[i], what);
     rd_check(ADDR_IRQ_STATUS, event_registers[5], what);
+    if (ahb_irq !== |(event_registers[5][2:0] & irq_enable_value))
+      fail($sformatf("%s: ahb_irq %b with IRQ_STATUS 0x%08h and IRQ_ENABLE %b", what, ahb_irq,
+                     event_registers[5], irq_enable_value));
   endtask
 
   // The first read of a domain after its short reset may end with ERROR while
@@ -2532,6 +2821,9 @@
     logic [1:0] resp;
     logic [31:0] data;
     int waits;
+    rd(ADDR_IRQ_STATUS, data);
+    if (data[2] !== 1'b1)
+      fail($sformatf("bench: IRQ_STATUS 0x%08h before the short AHB reset, bit 2 not set", data));
     if (smp_transfers % 2 == 1)
       rd(ADDR_CTRL, data);
     wr(ADDR_WINDOW_START, 32'd700);
@@ -2548,7 +2840,7 @@
     first = ahb_push_read(ADDR_WINDOW_START);
     ahb_hresetn = 1'b1;
     release_ns = $realtime;
-    irq_enable_value = 2'b00;
+    irq_enable_value = 3'b000;
     ahb_wait(first, resp, data, waits);
     ahb_reset_active = 1'b0;
     if (accept_time[first % 4096] > release_ns + HCLK_PERIOD)
@@ -2607,7 +2899,7 @@
     wr(ADDR_WINDOW_START, 32'd15);
     for (int i = 0; i < 5; i++)
       wr(16'(ADDR_COUNT + 4 * i), 32'h0);
-    wr(ADDR_IRQ_STATUS, 32'h3);
+    wr(ADDR_IRQ_STATUS, 32'h7);
     wr(ADDR_CTRL, 32'h1);
     $display("[%0.1f ns] counter saturation: short sweeps at WINDOW_START 15", $realtime);
 
@@ -2650,7 +2942,7 @@
     ahb_next_id = 0;
     action_busy = 1'b0;
     ahb_reset_active = 1'b0;
-    irq_enable_value = 2'b00;
+    irq_enable_value = 3'b000;
     irq_cleared = 1'b0;
     swaps_since_ahb_reset = 0;
     swaps_at_clear = 0;
@@ -2737,6 +3029,9 @@
     wait_for_outcomes();
     while (action_busy || action_queue.size() > 0)
       @(posedge hclk);
+    overrun_checks_on = 1'b0;
+    while (overrun_check_busy)
+      @(posedge hclk);
     $display("[%0.1f ns] every sweep decided; %0d swaps, %0d to %0d clk_core cycles after the last sample",
              $realtime, swaps_seen, best_swap, worst_swap);
     $display("[%0.1f ns] LAST_RESID matched after %0d residual passes", $realtime, last_resid_checks);
@@ -2758,6 +3053,12 @@
     end
     if (test_name == "limits")
       check_short_sweeps();
+    if (test_name == "overrun")
+      make_overruns(6);
+
+    // IRQ_STATUS bit 2 is left set through the short peer resets
+    if (test_name == "smp_reset" || test_name == "core_reset")
+      make_overruns(0);
     if (test_name == "smp_reset") begin
       short_resets(1'b0);
       check_sweep_after_short_resets();
