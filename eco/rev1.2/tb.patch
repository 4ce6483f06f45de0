Revision 1.2 bench: ID 0x4B43_0102, IRQ_SET and CTRL.irq_mask, across the resets of each domain

diff --git a/tb/kcal_tb.sv b/tb/kcal_tb.sv
--- a/tb/kcal_tb.sv
+++ b/tb/kcal_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
   localparam logic [15:0] ADDR_COUNT = 16'h0010;
+  localparam logic [15:0] ADDR_IRQ_SET = 16'h0024;
   localparam logic [15:0] ADDR_CTRL = 16'h0040;
   localparam logic [15:0] ADDR_WINDOW_START = 16'h0044;
   localparam logic [15:0] ADDR_SWEEP_LAST = 16'h0048;
@@ -46,7 +47,7 @@
   localparam logic [15:0] ADDR_PHASE_B = 16'h5000;
   localparam logic [15:0] ADDR_MAP0 = 16'h8000;
   localparam logic [15:0] ADDR_MAP1 = 16'h8800;
-  localparam logic [31:0] ID_VALUE = 32'h4B43_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_0102;
 
   // AHB response codes seen by the bench
   localparam logic [1:0] RESP_OKAY = 2'd0;
@@ -289,6 +290,9 @@
 
   logic [31:0] smp_shadow [0:127];
 
+  // CTRL.irq_mask is held in hclk, apart from the shadow
+  logic        irq_mask_value = 1'b0;
+
   function automatic logic is_smp_config(input logic [15:0] address);
     return address[1:0] == 2'b00
         && ((address >= ADDR_CTRL && address <= ADDR_COEF_SHIFT)
@@ -432,6 +436,15 @@
     return ahb_push_command(command);
   endfunction
 
+  function automatic int ahb_push_write_after(input logic [15:0] addr, input logic [31:0] data,
+                                              input real after_ns);
+    int id;
+    id = ahb_push_read_after(addr, after_ns);
+    ahb_queue[ahb_queue.size() - 1].write = 1'b1;
+    ahb_queue[ahb_queue.size() - 1].wdata = data;
+    return id;
+  endfunction
+
   function automatic int ahb_push_read(input logic [15:0] addr);
     return ahb_push(1'b1, 2'b10, 1'b0, 3'd2, addr, 32'h0);
   endfunction
@@ -449,7 +462,13 @@
     result_id[id % 4096] = id;
   endfunction
 
+  function automatic logic [31:0] ctrl_value();
+    return {30'h0, irq_mask_value, smp_shadow[ADDR_CTRL[8:2]][0]};
+  endfunction
+
   function automatic void shadow_update(input logic [15:0] addr, input logic [31:0] data);
+    if (addr == ADDR_CTRL)
+      irq_mask_value = data[1];
     if (is_smp_config(addr)) begin
       smp_shadow[addr[8:2]] = data & smp_mask(addr);
       config_ns = $realtime;
@@ -643,6 +662,187 @@
       fail($sformatf("%s: ERROR response with %0d wait states, expected 1", what, waits));
   endtask
 
+  // ERROR for a write of given data
+  task automatic expect_write_error(input logic [2:0] size, input logic [15:0] addr, input logic [31:0] data,
+                                    input string what);
+    int id;
+    logic [1:0] resp;
+    logic [31:0] unused;
+    int waits;
+    id = ahb_push(1'b1, 2'b10, 1'b1, size, addr, data);
+    ahb_wait(id, resp, unused, waits);
+    if (resp != RESP_ERROR || waits != 1)
+      fail($sformatf("%s: write of 0x%08h to 0x%04h size %0d ended with response %0d after %0d wait states, expected ERROR after 1",
+                     what, data, addr, size, resp, waits));
+  endtask
+
+  // hclk edge trace
+
+  // Record ahb_irq and ahb_hreadyout half a cycle after every hclk edge, so
+  // that interrupt timing can be checked to the edge. Entry n belongs to the
+  // n-th rising edge.
+  localparam int TRACE_EDGES = 1024;
+  real  trace_ns [0:TRACE_EDGES-1];
+  logic trace_irq [0:TRACE_EDGES-1];
+  logic trace_ready [0:TRACE_EDGES-1];
+  int   trace_count = 0;
+  real  hclk_rise_ns = 0.0;
+
+  always @(posedge hclk)
+    hclk_rise_ns = $realtime;
+
+  always @(negedge hclk) begin
+    trace_ns[trace_count % TRACE_EDGES] = hclk_rise_ns;
+    trace_irq[trace_count % TRACE_EDGES] = ahb_irq;
+    trace_ready[trace_count % TRACE_EDGES] = ahb_hreadyout;
+    trace_count++;
+  end
+
+  // trace entry of the hclk edge at a given time, or -1
+  function automatic int trace_entry(input real edge_ns);
+    for (int n = trace_count - 1; n >= 0 && n >= trace_count - TRACE_EDGES; n--)
+      if (trace_ns[n % TRACE_EDGES] > edge_ns - 0.5 && trace_ns[n % TRACE_EDGES] < edge_ns + 0.5)
+        return n;
+    return -1;
+  endfunction
+
+  // trace entry of the edge that sampled a transfer's address phase
+  function automatic int accept_entry(input int id);
+    if (accept_id[id % 4096] != id)
+      return -1;
+    return trace_entry(accept_time[id % 4096]);
+  endfunction
+
+  // ahb_irq after a traced edge, once the trace has reached it
+  task automatic irq_at(input int entry, output logic value);
+    while (trace_count <= entry)
+      @(posedge hclk);
+    if (entry < 0 || entry < trace_count - TRACE_EDGES)
+      value = 1'bx;
+    else
+      value = trace_irq[entry % TRACE_EDGES];
+  endtask
+
+  // ahb_irq must change from one value to another at a given edge
+  task automatic expect_irq_step(input int entry, input logic old_value, input logic new_value, input string what);
+    logic first;
+    logic second;
+    if (entry < 1) begin
+      fail($sformatf("bench: %s: no traced edge for the interrupt check", what));
+      return;
+    end
+    irq_at(entry - 1, first);
+    irq_at(entry, second);
+    if (first !== old_value || second !== new_value)
+      fail($sformatf("%s: ahb_irq %b then %b after two hclk edges, expected %b then %b", what, first, second,
+                     old_value, new_value));
+  endtask
+
+  // ahb_irq must hold a value over a number of edges from a given one
+  task automatic expect_irq_held(input int entry, input int edges, input logic value, input string what);
+    logic seen;
+    if (entry < 0) begin
+      fail($sformatf("bench: %s: no traced edge for the interrupt check", what));
+      return;
+    end
+    for (int n = entry; n < entry + edges; n++) begin
+      irq_at(n, seen);
+      if (seen !== value) begin
+        fail($sformatf("%s: ahb_irq %b %0d hclk edges after the first checked edge, expected %b held",
+                       what, seen, n - entry, value));
+        return;
+      end
+    end
+  endtask
+
+  // the edge after which ahb_hreadyout is high again, for a transfer with wait states
+  function automatic int ready_entry(input int id);
+    int first;
+    first = accept_entry(id);
+    if (first < 0)
+      return -1;
+    for (int n = first + 1; n < trace_count; n++)
+      if (trace_ready[n % TRACE_EDGES] === 1'b1)
+        return n;
+    return -1;
+  endfunction
+
+  // write one hclk register, check zero wait states and return the address edge
+  task automatic hclk_write(input logic [15:0] addr, input logic [31:0] data, input string what,
+                            output int entry);
+    int id;
+    logic [1:0] resp;
+    logic [31:0] unused;
+    int waits;
+    id = ahb_push_write(addr, data);
+    ahb_wait(id, resp, unused, waits);
+    entry = accept_entry(id);
+    if (resp != RESP_OKAY || waits != 0)
+      fail($sformatf("%s: write of 0x%08h to 0x%04h ended with response %0d after %0d wait states, expected OKAY with none",
+                     what, data, addr, resp, waits));
+  endtask
+
+  // write CTRL, check OKAY and return the edge at which ahb_hreadyout rose
+  task automatic ctrl_write(input logic [31:0] data, input string what, output int entry);
+    int id;
+    logic [1:0] resp;
+    logic [31:0] unused;
+    int waits;
+    id = ahb_push_write(ADDR_CTRL, data);
+    ahb_wait(id, resp, unused, waits);
+    entry = ready_entry(id);
+    if (resp != RESP_OKAY || waits == 0)
+      fail($sformatf("%s: CTRL write of 0x%08h ended with response %0d after %0d wait states", what, data, resp,
+                     waits));
+    else
+      shadow_update(ADDR_CTRL, data);
+  endtask
+
+  // Alternate IRQ_SET and a clear of the same IRQ_STATUS bit in consecutive
+  // cycles, starting with the set at the first hclk edge after a given time.
+  // Each write takes no wait state and lands at the end of the cycle after
+  // its data phase. With the bit enabled alone and no mask, ahb_irq reads 1,
+  // 0, 1, 0 from the third edge after the first address phase on; else 0.
+  task automatic irq_set_burst(input int bit_index, input int writes, input real after_ns, input logic shown,
+                               input string what, output int first_entry);
+    int ids [0:31];
+    logic [1:0] resp;
+    logic [31:0] unused;
+    int waits;
+    logic seen;
+    string names [0:1];
+    names[0] = "IRQ_SET";
+    names[1] = "IRQ_STATUS";
+    ids[0] = ahb_push_write_after(ADDR_IRQ_SET, 32'h1 << bit_index, after_ns);
+    for (int i = 1; i < writes; i++)
+      ids[i] = ahb_push_write(i % 2 == 0 ? ADDR_IRQ_SET : ADDR_IRQ_STATUS, 32'h1 << bit_index);
+    for (int i = 0; i < writes; i++) begin
+      ahb_wait(ids[i], resp, unused, waits);
+      if (resp != RESP_OKAY || waits != 0)
+        fail($sformatf("%s: %s write %0d of bit %0d ended with response %0d after %0d wait states",
+                       what, names[i % 2], i, bit_index, resp, waits));
+    end
+
+    // check that the writes went back to back, then follow the interrupt
+    first_entry = accept_entry(ids[0]);
+    for (int i = 1; i < writes; i++)
+      if (accept_entry(ids[i]) != first_entry + i) begin
+        fail($sformatf("bench: %s: write %0d of the burst not in its own cycle", what, i));
+        return;
+      end
+    irq_at(first_entry + 2, seen);
+    if (seen !== 1'b0)
+      fail($sformatf("%s: ahb_irq %b before the first IRQ_SET write landed", what, seen));
+    for (int i = 0; i < writes; i++) begin
+      irq_at(first_entry + 3 + i, seen);
+      if (seen !== (shown && i % 2 == 0)) begin
+        fail($sformatf("%s: ahb_irq %b one edge after write %0d (%s of bit %0d) landed", what, seen, i,
+                       names[i % 2], bit_index));
+        return;
+      end
+    end
+  endtask
+
   // write a list of {address, data} lines up to the sentinel
   task automatic apply_config(input int which);
     logic [63:0] line;
@@ -679,6 +879,7 @@
     ahb_resets++;
     overrun_base = 0;
     overrun_base_known = 1'b1;
+    irq_mask_value = 1'b0;
   end
 
   // clear the accepted-sweep interrupt once after the first swap
@@ -1237,13 +1438,16 @@
     logic [1:0] resp;
     logic [31:0] data;
     int waits;
+
+    // set irq_mask, which the reset must clear
+    wr(ADDR_CTRL, {30'h0, 1'b1, smp_shadow[ADDR_CTRL[8:2]][0]});
     probe = ahb_push_read(ADDR_WINDOW_START);
     ahb_wait_accepted(probe);
     @(posedge hclk);
     #(0.5);
     ahb_reset_active = 1'b1;
     ahb_hresetn = 1'b0;
-    $display("[%0.1f ns] AHB reset", $realtime);
+    $display("[%0.1f ns] AHB reset with irq_mask set", $realtime);
     repeat (4) @(posedge hclk);
     #(0.5);
     irq_enable_value = 3'b000;
@@ -1806,6 +2010,30 @@
     irq_enable_value = 3'b111;
   endtask
 
+  // With IRQ_STATUS clear and every bit enabled: IRQ_SET of all three bits
+  // under irq_mask, then the mask cleared and the bits cleared, each seen on
+  // ahb_irq at its edge, and no counter moved. CTRL.enable is written as it
+  // stands.
+  task automatic check_irq_set_masked();
+    int entry;
+    logic [31:0] enable;
+    logic [31:0] counts_before [0:4];
+    enable = smp_shadow[ADDR_CTRL[8:2]];
+    for (int i = 0; i < 5; i++)
+      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
+    ctrl_write(enable | 32'h2, "irq_mask written 1", entry);
+    hclk_write(ADDR_IRQ_SET, 32'h7, "IRQ_SET while masked", entry);
+    expect_irq_held(entry, 8, 1'b0, "IRQ_SET of every bit while masked");
+    rd_check(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS after IRQ_SET of every bit");
+    rd_check(ADDR_CTRL, enable | 32'h2, "CTRL with irq_mask set");
+    ctrl_write(enable, "irq_mask written 0", entry);
+    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after IRQ_SET of every bit");
+    hclk_write(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS clear", entry);
+    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS cleared after IRQ_SET of every bit");
+    for (int i = 0; i < 5; i++)
+      rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i], "counter after IRQ_SET of every bit");
+  endtask
+
   task automatic final_checks();
     int last_window;
     logic [11:0] smallest;
@@ -1881,6 +2109,8 @@
     if (ahb_irq !== |(status[2:0] & irq_enable_value))
       fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%08h", ahb_irq, status));
     check_irq_bits(status, 1'b1);
+    check_irq_set_masked();
+    rd_check(ADDR_ID, ID_VALUE, "ID at the end of the run");
 
     // counters clear on write
     for (int i = 0; i < 5; i++) begin
@@ -2143,6 +2373,9 @@
     rd_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
     for (int i = 0; i < 5; i++)
       rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter reset value");
+    ahb_read_resp(ADDR_IRQ_SET, data, resp, waits);
+    if (resp != RESP_OKAY || data !== 32'h0 || waits != 1)
+      fail($sformatf("IRQ_SET: response %0d, data 0x%08h, %0d wait states", resp, data, waits));
 
     smp_waits_min = 1000;
     smp_waits_max = 0;
@@ -2182,7 +2415,9 @@
       end
     end
     wr(ADDR_CTRL, 32'hFFFF_FFFE);
-    rd_check(ADDR_CTRL, 32'h0, "CTRL with bit 0 clear");
+    rd_check(ADDR_CTRL, 32'h2, "CTRL with every bit but enable written");
+    wr(ADDR_CTRL, 32'hFFFF_FFFC);
+    rd_check(ADDR_CTRL, 32'h0, "CTRL with enable and irq_mask clear");
 
     // hclk register write takes no wait state
     ahb_write_resp(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, resp, waits);
@@ -2207,6 +2442,168 @@
     $display("[%0.1f ns] register fields checked", $realtime);
   endtask
 
+  // IRQ_SET sets the IRQ_STATUS bits written 1, reads 0 and takes no wait state
+  task automatic check_irq_set();
+    int ids [0:2];
+    logic [1:0] resp;
+    logic [31:0] data;
+    int waits;
+    int entry;
+
+    // each bit alone, enabled alone, with reads right behind the write
+    for (int n = 0; n < 3; n++) begin
+      wr(ADDR_IRQ_ENABLE, 32'h1 << n);
+      ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h1 << n);
+      ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
+      ids[2] = ahb_push_read(ADDR_IRQ_SET);
+      ahb_wait(ids[0], resp, data, waits);
+      if (resp != RESP_OKAY || waits != 0)
+        fail($sformatf("IRQ_SET write of bit %0d: response %0d, %0d wait states", n, resp, waits));
+      ahb_wait(ids[1], resp, data, waits);
+      if (resp != RESP_OKAY || data !== 32'h1 << n)
+        fail($sformatf("IRQ_STATUS right behind an IRQ_SET write of bit %0d: response %0d, data 0x%08h", n, resp,
+                       data));
+      ahb_wait(ids[2], resp, data, waits);
+      if (resp != RESP_OKAY || data !== 32'h0 || waits != 1)
+        fail($sformatf("IRQ_SET read after a write: response %0d, data 0x%08h, %0d wait states", resp, data,
+                       waits));
+      expect_irq_step(accept_entry(ids[0]) + 3, 1'b0, 1'b1, $sformatf("IRQ_SET write of bit %0d, enabled", n));
+      hclk_write(ADDR_IRQ_STATUS, 32'h1 << n, "IRQ_STATUS clear", entry);
+      expect_irq_step(entry + 3, 1'b1, 1'b0, $sformatf("IRQ_STATUS bit %0d cleared", n));
+    end
+
+    // unnamed bits are ignored, a 0 leaves a bit, and nothing else moves
+    wr(ADDR_IRQ_ENABLE, 32'h0);
+    wr(ADDR_IRQ_SET, 32'hFFFF_FFF8);
+    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after IRQ_SET bits 31 to 3 were written");
+    wr(ADDR_IRQ_SET, 32'h4);
+    wr(ADDR_IRQ_SET, 32'h1);
+    rd_check(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after IRQ_SET writes of bit 2 and then bit 0");
+    wr(ADDR_IRQ_SET, 32'h0);
+    rd_check(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after an IRQ_SET write of zero");
+    wr(ADDR_IRQ_SET, 32'hFFFF_FFFF);
+    rd_check(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS after an IRQ_SET write of ones");
+    rd_check(ADDR_IRQ_SET, 32'h0, "IRQ_SET read back");
+    rd_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IRQ_SET writes");
+    rd_check(ADDR_CTRL, 32'h0, "CTRL after IRQ_SET writes");
+    rd_check(ADDR_STATUS, 32'h1, "STATUS after IRQ_SET writes");
+    for (int i = 0; i < 5; i++)
+      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter after IRQ_SET writes");
+    if (ahb_irq !== 1'b0)
+      fail("ahb_irq set by IRQ_SET with IRQ_ENABLE 0");
+
+    // set and clear of one bit back to back, in both orders
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    for (int n = 0; n < 3; n++) begin
+      wr(ADDR_IRQ_ENABLE, 32'h1 << n);
+      irq_set_burst(n, 6, $realtime, 1'b1, "IRQ_SET and clears back to back", entry);
+      rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after IRQ_SET and clears back to back");
+    end
+    ids[0] = ahb_push_write(ADDR_IRQ_STATUS, 32'h2);
+    ids[1] = ahb_push_write(ADDR_IRQ_SET, 32'h2);
+    ids[2] = ahb_push_read(ADDR_IRQ_STATUS);
+    ahb_wait(ids[2], resp, data, waits);
+    if (resp != RESP_OKAY || data !== 32'h2)
+      fail($sformatf("IRQ_STATUS after a clear and IRQ_SET of bit 1 back to back: response %0d, data 0x%08h", resp,
+                     data));
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h0);
+    $display("[%0.1f ns] IRQ_SET checked", $realtime);
+  endtask
+
+  // CTRL.irq_mask reads with CTRL.enable and holds ahb_irq low from the edge
+  // after the CTRL write completes
+  task automatic check_irq_mask();
+    int entry;
+
+    // CTRL returns enable and irq_mask
+    wr(ADDR_CTRL, 32'h3);
+    rd_check(ADDR_CTRL, 32'h3, "CTRL with enable and irq_mask written 1");
+    wr(ADDR_CTRL, 32'h1);
+    rd_check(ADDR_CTRL, 32'h1, "CTRL with enable written 1");
+    wr(ADDR_CTRL, 32'h2);
+    rd_check(ADDR_CTRL, 32'h2, "CTRL with irq_mask written 1");
+    wr(ADDR_CTRL, 32'h0);
+    rd_check(ADDR_CTRL, 32'h0, "CTRL written 0");
+
+    // mask written 1 and 0 with an enabled bit set
+    wr(ADDR_IRQ_ENABLE, 32'h2);
+    hclk_write(ADDR_IRQ_SET, 32'h2, "IRQ_SET", entry);
+    expect_irq_step(entry + 3, 1'b0, 1'b1, "IRQ_SET of an enabled bit");
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    expect_irq_step(entry + 1, 1'b1, 1'b0, "CTRL.irq_mask written 1 with IRQ_STATUS & IRQ_ENABLE not 0");
+    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS with irq_mask set");
+    ctrl_write(32'h0, "irq_mask written 0", entry);
+    expect_irq_step(entry + 1, 1'b0, 1'b1, "CTRL.irq_mask written 0 with IRQ_STATUS & IRQ_ENABLE not 0");
+    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after irq_mask was cleared");
+    ctrl_write(32'h3, "enable and irq_mask written 1", entry);
+    expect_irq_step(entry + 1, 1'b1, 1'b0, "CTRL written 3 with IRQ_STATUS & IRQ_ENABLE not 0");
+    ctrl_write(32'h1, "irq_mask written 0 with enable 1", entry);
+    expect_irq_step(entry + 1, 1'b0, 1'b1, "CTRL written 1 after 3 with IRQ_STATUS & IRQ_ENABLE not 0");
+    ctrl_write(32'h0, "enable written 0", entry);
+    expect_irq_held(entry - 2, 8, 1'b1, "CTRL written 0 with irq_mask already 0");
+
+    // IRQ_SET and IRQ_ENABLE writes while masked are recorded and held back
+    hclk_write(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS clear", entry);
+    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS cleared");
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    wr(ADDR_IRQ_ENABLE, 32'h3);
+    hclk_write(ADDR_IRQ_SET, 32'h4, "IRQ_SET while masked", entry);
+    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE while masked", entry);
+    expect_irq_held(entry - 4, 12, 1'b0, "IRQ_SET and IRQ_ENABLE written while irq_mask is 1");
+    rd_check(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after IRQ_SET while masked");
+    ctrl_write(32'h0, "irq_mask written 0", entry);
+    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after IRQ_SET while masked");
+
+    // masked and unmasked with nothing pending, or cleared before the mask returns
+    hclk_write(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS clear", entry);
+    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS bit 2 cleared");
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    ctrl_write(32'h0, "irq_mask written 0", entry);
+    expect_irq_held(entry - 2, 8, 1'b0, "irq_mask set and cleared with nothing pending");
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET while masked", entry);
+    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear while masked", entry);
+    ctrl_write(32'h0, "irq_mask written 0", entry);
+    expect_irq_held(entry - 2, 8, 1'b0, "IRQ_SET cleared before irq_mask returned to 0");
+
+    // IRQ_SET of a disabled bit, enabled later, or cleared before it is enabled
+    wr(ADDR_IRQ_ENABLE, 32'h6);
+    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET of a disabled bit", entry);
+    expect_irq_held(entry, 8, 1'b0, "IRQ_SET of bit 0 with IRQ_ENABLE bit 0 at 0");
+    rd_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after IRQ_SET of a disabled bit");
+    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 0 set", entry);
+    expect_irq_step(entry + 3, 1'b0, 1'b1, "IRQ_ENABLE bit 0 set after IRQ_SET of bit 0");
+    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear", entry);
+    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS bit 0 cleared");
+    wr(ADDR_IRQ_ENABLE, 32'h6);
+    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET of a disabled bit", entry);
+    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear", entry);
+    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 0 set", entry);
+    expect_irq_held(entry, 8, 1'b0, "IRQ_ENABLE bit 0 set after its IRQ_SET was cleared");
+
+    // enabled while masked, then unmasked
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    wr(ADDR_IRQ_ENABLE, 32'h0);
+    hclk_write(ADDR_IRQ_SET, 32'h2, "IRQ_SET while masked and disabled", entry);
+    hclk_write(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE while masked", entry);
+    expect_irq_held(entry, 8, 1'b0, "IRQ_ENABLE set while irq_mask is 1");
+    ctrl_write(32'h0, "irq_mask written 0", entry);
+    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after the bit was enabled");
+
+    // a refused CTRL write leaves the mask
+    expect_write_error(3'd1, ADDR_CTRL, 32'h2, "halfword CTRL write");
+    expect_irq_held(trace_count - 4, 8, 1'b1, "halfword CTRL write of irq_mask 1");
+    ctrl_write(32'h2, "irq_mask written 1", entry);
+    expect_write_error(3'd0, ADDR_CTRL, 32'h0, "byte CTRL write");
+    expect_irq_held(trace_count - 4, 8, 1'b0, "byte CTRL write of irq_mask 0");
+    rd_check(ADDR_CTRL, 32'h2, "CTRL after a refused write");
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h0);
+    $display("[%0.1f ns] CTRL.irq_mask checked", $realtime);
+  endtask
+
   task automatic check_bus_patterns();
     int ids [0:15];
     logic [1:0] resp;
@@ -2288,20 +2685,34 @@
     ids[0] = ahb_push_command(command);
     ids[1] = ahb_push_read(ADDR_ID);
     command.addr = ADDR_CTRL;
-    command.wdata = 32'h1;
+    command.wdata = 32'h3;
     command.other_waits = 4'd2;
     ids[2] = ahb_push_command(command);
     ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
-    for (int i = 0; i < 4; i++) begin
+    command.addr = ADDR_IRQ_SET;
+    command.wdata = 32'h7;
+    command.other_waits = 4'd1;
+    ids[4] = ahb_push_command(command);
+    ids[5] = ahb_push_read(ADDR_IRQ_STATUS);
+    for (int i = 0; i < 6; i++) begin
       ahb_wait(ids[i], resp, data, waits);
       if (resp != RESP_OKAY)
         fail($sformatf("transfer %0d next to another slave ended with response %0d", i, resp));
-      if ((i == 1 && data !== ID_VALUE) || (i == 3 && data !== 32'h0))
+      if ((i == 1 && data !== ID_VALUE) || (i == 3 && data !== 32'h0) || (i == 5 && data !== 32'h0))
         fail($sformatf("transfer %0d next to another slave read 0x%08h", i, data));
     end
     rd_check(ADDR_CTRL, 32'h0, "CTRL after a write to another slave");
 
     // error responses
+    expect_error(1'b0, 3'd2, 16'h0028, "unused hclk register word");
+    expect_write_error(3'd2, 16'h0028, 32'h7, "unused hclk register word");
+    expect_write_error(3'd2, 16'h003C, 32'h7, "unused hclk register word");
+    expect_write_error(3'd2, 16'h0026, 32'h7, "misaligned");
+    expect_write_error(3'd0, ADDR_IRQ_SET, 32'h7, "byte size");
+    expect_error(1'b0, 3'd1, ADDR_IRQ_SET, "halfword size");
+    expect_write_error(3'd0, ADDR_CTRL, 32'h2, "byte size");
+    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after refused writes");
+    rd_check(ADDR_CTRL, 32'h0, "CTRL after a refused write");
     expect_error(1'b0, 3'd2, 16'h0300, "unmapped");
     expect_error(1'b1, 3'd2, 16'h01A8, "unmapped");
     expect_error(1'b0, 3'd2, 16'h0208, "unmapped");
@@ -3167,6 +3578,265 @@
     irq_enable_value = 3'b111;
   endtask
 
+  // IRQ_SET and irq_mask across a peer reset
+
+  // One pass of check_irq_across_peer_reset: set irq_mask as given and
+  // IRQ_STATUS bit 2, then reset the domain with a read of it waiting.
+  task automatic irq_peer_reset_pass(input logic in_core, input logic mask);
+    localparam int BURST = 16;
+    logic [15:0] addr;
+    string what;
+    real period;
+    real reset_ns;
+    real release_ns;
+    int probe;
+    int ids [0:1];
+    int entry;
+    int refused;
+    logic [1:0] resp;
+    logic [31:0] data;
+    int waits;
+    addr = in_core ? ADDR_CORE_STATUS : ADDR_WINDOW_START;
+    what = $sformatf("clk_smp reset with irq_mask %b", mask);
+    if (in_core)
+      what = $sformatf("clk_core reset with irq_mask %b", mask);
+    period = in_core ? CORE_PERIOD : smp_period;
+
+    // set the mask and bit 2 with the domain running
+    ctrl_write({30'h0, mask, 1'b1}, what, entry);
+    hclk_write(ADDR_IRQ_SET, 32'h4, what, entry);
+    if (mask)
+      expect_irq_held(entry, 8, 1'b0, $sformatf("%s: IRQ_SET before the reset", what));
+    else
+      expect_irq_step(entry + 3, 1'b0, 1'b1, $sformatf("%s: IRQ_SET before the reset", what));
+
+    // assert with a read of the domain waiting
+    probe = ahb_push_read(addr);
+    ahb_wait_accepted(probe);
+    if (in_core) begin
+      @(posedge clk_core);
+      #(0.2);
+      core_rst_n = 1'b0;
+    end else begin
+      @(posedge clk_smp);
+      #(0.2);
+      smp_rst_n = 1'b0;
+    end
+    reset_ns = $realtime;
+    $display("[%0.1f ns] %s in mid-window", $realtime, what);
+    fork
+      check_probe(probe, reset_ns, what);
+    join_none
+    repeat (6) @(posedge hclk);
+    rd(ADDR_STATUS, data);
+    if (data[in_core ? 2 : 1] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h in the reset", what, data));
+
+    // CTRL is refused in a clk_smp reset and leaves the mask, and served in a clk_core reset
+    if (!in_core) begin
+      expect_write_error(3'd2, ADDR_CTRL, {30'h0, !mask, 1'b0}, what);
+      expect_irq_held(trace_count - 4, 10, !mask, $sformatf("%s: CTRL write refused", what));
+      expect_error(1'b0, 3'd2, ADDR_CTRL, what);
+    end else begin
+      ctrl_write({30'h0, !mask, 1'b1}, what, entry);
+      expect_irq_step(entry + 1, !mask, mask, $sformatf("%s: irq_mask written in the reset", what));
+      ctrl_write({30'h0, mask, 1'b1}, what, entry);
+      expect_irq_step(entry + 1, mask, !mask, $sformatf("%s: irq_mask written back in the reset", what));
+      rd_check(ADDR_CTRL, ctrl_value(), $sformatf("%s: CTRL in the reset", what));
+      expect_error(1'b0, 3'd2, ADDR_CORE_STATUS, what);
+    end
+
+    // IRQ_SET in the reset, with a read right behind
+    hclk_write(ADDR_IRQ_STATUS, 32'h4, what, entry);
+    if (!mask)
+      expect_irq_step(entry + 3, 1'b1, 1'b0, $sformatf("%s: IRQ_STATUS bit 2 cleared in the reset", what));
+    ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h4);
+    ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
+    ahb_wait(ids[0], resp, data, waits);
+    if (resp != RESP_OKAY || waits != 0)
+      fail($sformatf("%s: IRQ_SET in the reset ended with response %0d after %0d wait states", what, resp, waits));
+    ahb_wait(ids[1], resp, data, waits);
+    if (resp != RESP_OKAY || data[2] !== 1'b1)
+      fail($sformatf("%s: IRQ_STATUS right behind IRQ_SET in the reset: response %0d, data 0x%08h", what, resp,
+                     data));
+    if (!mask)
+      expect_irq_step(accept_entry(ids[0]) + 3, 1'b0, 1'b1, $sformatf("%s: IRQ_SET in the reset", what));
+    else
+      expect_irq_held(accept_entry(ids[0]), 8, 1'b0, $sformatf("%s: IRQ_SET in the reset", what));
+    hclk_write(ADDR_IRQ_STATUS, 32'h4, what, entry);
+
+    // release just after an hclk edge, with IRQ_SET and clears from the first cycle
+    while ($realtime < reset_ns + 40.0 * period)
+      @(posedge hclk);
+    @(posedge hclk);
+    #(0.5);
+    if (in_core) begin
+      core_rst_n = 1'b1;
+    end else begin
+      smp_rst_n = 1'b1;
+      reset_shadow();
+    end
+    release_ns = $realtime;
+    irq_set_burst(2, BURST, release_ns, !mask, $sformatf("%s: IRQ_SET from the release", what), entry);
+    if (entry < 0 || trace_ns[entry % TRACE_EDGES] > release_ns + HCLK_PERIOD)
+      fail($sformatf("bench: %s: IRQ_SET not in the first cycle after the release", what));
+
+    // the domain answers again, and the mask is kept
+    refused = 0;
+    ahb_read_resp(addr, data, resp, waits);
+    while (resp == RESP_ERROR && refused < 8) begin
+      refused++;
+      ahb_read_resp(addr, data, resp, waits);
+    end
+    if (resp != RESP_OKAY)
+      fail($sformatf("%s: read of 0x%04h after the reset ended with response %0d", what, addr, resp));
+    else if (in_core ? data[2:1] !== 2'b00 : data !== 32'd388)
+      fail($sformatf("%s: read of 0x%04h after the reset gave 0x%08h", what, addr, data));
+    rd_check(ADDR_CTRL, ctrl_value(), $sformatf("%s: CTRL after the reset", what));
+    rd(ADDR_IRQ_STATUS, data);
+    if (data[2] !== 1'b0 || ahb_irq !== 1'b0)
+      fail($sformatf("%s: IRQ_STATUS 0x%08h and ahb_irq %b after IRQ_SET and clears of bit 2", what, data, ahb_irq));
+    $display("[%0.1f ns] %s: IRQ_SET served from the first cycle after the release, irq_mask kept, %0d ERROR before the domain answered",
+             $realtime, what, refused);
+  endtask
+
+  // Play sweeps of the case with only IRQ_ENABLE bit 2 set and reset clk_smp
+  // or clk_core in mid-window twice, first with irq_mask set and then clear.
+  // In the reset, IRQ_SET is served with no wait state, CTRL is refused in a
+  // clk_smp reset and leaves irq_mask, and served in a clk_core reset. From
+  // the first hclk cycle after the release, IRQ_SET and clears of bit 2
+  // alternate through the domain's reset hold. The domain then answers again,
+  // and irq_mask is as it was.
+  task automatic check_irq_across_peer_reset(input logic in_core);
+    int marker;
+    int line;
+    logic playing;
+    marker = -1;
+    for (int i = 0; i < stream_length && marker < 0; i++)
+      if (stream_mem[i][12])
+        marker = i;
+    if (marker < 0 || marker + 4000 > stream_length) begin
+      fail("bench: the case has no sweeps for IRQ_SET across a peer reset");
+      return;
+    end
+    map_checks_on = 1'b0;
+    wr(ADDR_CTRL, 32'h0);
+    apply_config(1);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h4);
+    irq_enable_value = 3'b100;
+    if (in_core)
+      $display("[%0.1f ns] IRQ_SET and irq_mask across clk_core resets in mid-window", $realtime);
+    else
+      $display("[%0.1f ns] IRQ_SET and irq_mask across clk_smp resets in mid-window", $realtime);
+
+    line = 0;
+    playing = 1'b1;
+    fork
+      begin
+        stream_active = 1'b1;
+        @(posedge clk_smp);
+        while (line < 4000 && playing) begin
+          #(DRIVE_DELAY);
+          adc_valid = 1'b1;
+          adc_marker = stream_mem[marker + line][12];
+          adc_data = stream_mem[marker + line][11:0];
+          @(posedge clk_smp);
+          line++;
+        end
+        #(DRIVE_DELAY);
+        stream_idle();
+        stream_active = 1'b0;
+      end
+      begin
+        wait (line >= 600);
+        irq_peer_reset_pass(in_core, 1'b1);
+        irq_peer_reset_pass(in_core, 1'b0);
+        playing = 1'b0;
+      end
+    join
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+  endtask
+
+  // IRQ_SET across an AHB reset
+
+  // Assert ahb_hresetn in the data phase of an IRQ_SET write and offer more
+  // on the pins while it is low, with irq_mask set. Those writes are lost.
+  // An IRQ_SET write in the first cycle after the release is served, a read
+  // right behind sees it, and irq_mask reads 0.
+  task automatic check_irq_set_across_ahb_reset();
+    int ids [0:3];
+    int id;
+    real release_ns;
+    logic [1:0] resp;
+    logic [31:0] data;
+    int waits;
+    wr(ADDR_CTRL, 32'h2);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+
+    // assert in the data phase of an IRQ_SET write
+    @(posedge hclk);
+    #(DRIVE_DELAY + 0.5);
+    id = ahb_push_write(ADDR_IRQ_SET, 32'h1);
+    repeat (2) @(posedge hclk);
+    #(0.5);
+    ahb_reset_active = 1'b1;
+    ahb_hresetn = 1'b0;
+    if (accept_id[id % 4096] != id || accept_time[id % 4096] < $realtime - 1.0)
+      fail("bench: the IRQ_SET write was not in its data phase when ahb_hresetn asserted");
+    $display("[%0.1f ns] AHB reset in the data phase of an IRQ_SET write, with irq_mask set", $realtime);
+
+    // offer IRQ_SET writes on the pins while the reset is low
+    repeat (3) begin
+      @(posedge hclk);
+      #(DRIVE_DELAY + 0.5);
+      ahb_hsel = 1'b1;
+      ahb_htrans = 2'b10;
+      ahb_hwrite = 1'b1;
+      ahb_hsize = 3'd2;
+      ahb_haddr = ADDR_IRQ_SET;
+      ahb_hwdata = 32'h4;
+    end
+
+    // release with IRQ_SET in the first cycle, then reads and IRQ_ENABLE
+    @(posedge hclk);
+    #(0.5);
+    ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h2);
+    ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
+    ids[2] = ahb_push_read(ADDR_CTRL);
+    ids[3] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h2);
+    ahb_hresetn = 1'b1;
+    release_ns = $realtime;
+    irq_enable_value = 3'b000;
+    ahb_wait(ids[0], resp, data, waits);
+    ahb_reset_active = 1'b0;
+    if (accept_time[ids[0] % 4096] > release_ns + HCLK_PERIOD)
+      fail("bench: IRQ_SET after the AHB reset not in the first cycle");
+    if (resp != RESP_OKAY || waits != 0)
+      fail($sformatf("IRQ_SET in the first cycle after an AHB reset: response %0d, %0d wait states", resp, waits));
+    ahb_wait(ids[1], resp, data, waits);
+    if (resp != RESP_OKAY || data !== 32'h2)
+      fail($sformatf("IRQ_STATUS right behind the first IRQ_SET after an AHB reset: response %0d, data 0x%08h, expected 0x2",
+                     resp, data));
+    ahb_wait(ids[2], resp, data, waits);
+    if (resp != RESP_OKAY || data !== ctrl_value())
+      fail($sformatf("CTRL after an AHB reset with irq_mask set: response %0d, data 0x%08h, expected 0x%08h", resp,
+                     data, ctrl_value()));
+    ahb_wait(ids[3], resp, data, waits);
+    irq_enable_value = 3'b010;
+    expect_irq_step(accept_entry(ids[3]) + 3, 1'b0, 1'b1, "IRQ_ENABLE bit 1 after an AHB reset that cleared irq_mask");
+    $display("[%0.1f ns] IRQ_SET lost in the AHB reset and served in the first cycle after it, irq_mask cleared",
+             $realtime);
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+  endtask
+
   // STATUS.idle after an AHB reset
 
   // With the block idle for a while, hold ahb_hresetn low for 4 hclk cycles
@@ -3417,6 +4087,172 @@
     wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
   endtask
 
+  // IRQ_SET against an overrun
+
+  // A sweep with SWEEP_LAST 50 gives a late result, an overrun that sets
+  // IRQ_STATUS bits 1 and 2 at one edge with no other event near it. A short
+  // sweep with the calibration off first ends the sweep left open by the
+  // previous check, whose last sample would otherwise come 50 samples ahead
+  // of the first late sweep's and take its swap time. The first late sweep
+  // times the edge from the marker, with bit 2 enabled alone. The second comes with irq_mask set: IRQ_STATUS records it and
+  // ahb_irq stays low until the mask is cleared. The last two write IRQ_SET
+  // in every cycle across the edge, bit 2 with bit 1 enabled alone and then
+  // bit 1 with bit 2 enabled alone. The enabled bit shows the edge of the
+  // event, which must fall on one of the writes.
+  task automatic check_set_against_overrun();
+    localparam int WRITES = 20;
+    int marker;
+    int marker_entry;
+    int latency;
+    int rise;
+    int first;
+    int entry;
+    int set_bit;
+    int ids [0:WRITES-1];
+    logic [1:0] resp;
+    logic [31:0] data;
+    int waits;
+    logic seen;
+    logic [2:0] enable;
+    logic [31:0] counts_before [0:4];
+
+    marker = -1;
+    for (int i = 0; i < stream_length && marker < 0; i++)
+      if (stream_mem[i][12])
+        marker = i;
+    if (marker < 0 || marker + 1500 > stream_length) begin
+      fail("bench: the case has no sweep for IRQ_SET against an overrun");
+      return;
+    end
+    map_checks_on = 1'b0;
+    latency = -1;
+    $display("[%0.1f ns] IRQ_SET against an overrun: late results with SWEEP_LAST 50", $realtime);
+
+    // close the open sweep
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_SWEEP_LAST, 32'd50);
+    stream_active = 1'b1;
+    @(posedge clk_smp);
+    for (int i = 0; i < 100; i++) begin
+      #(DRIVE_DELAY);
+      adc_valid = 1'b1;
+      adc_marker = i == 0;
+      adc_data = stream_mem[marker + i][11:0];
+      @(posedge clk_smp);
+    end
+    #(DRIVE_DELAY);
+    stream_idle();
+    stream_active = 1'b0;
+    repeat (SWAP_MAX + 100) @(posedge clk_core);
+
+    for (int trial = 0; trial < 4; trial++) begin
+      set_bit = trial == 2 ? 2 : 1;
+      enable = trial == 2 ? 3'b010 : 3'b100;
+      wr(ADDR_CTRL, 32'h0);
+      wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
+      wr(ADDR_SWEEP_LAST, 32'd50);
+      wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
+      wr(ADDR_IRQ_STATUS, 32'h7);
+      wr(ADDR_IRQ_ENABLE, {29'h0, enable});
+      irq_enable_value = enable;
+      for (int i = 0; i < 5; i++)
+        rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
+      wr(ADDR_CTRL, trial == 1 ? 32'h3 : 32'h1);
+
+      // play the sweep while the interrupt is followed
+      marker_entry = -1;
+      rise = -1;
+      first = -1;
+      fork
+        begin
+          stream_active = 1'b1;
+          @(posedge clk_smp);
+          for (int i = 0; i < 1500; i++) begin
+            #(DRIVE_DELAY);
+            adc_valid = 1'b1;
+            adc_marker = i == 0;
+            adc_data = stream_mem[marker + i][11:0];
+            @(posedge clk_smp);
+            if (i == 0)
+              marker_entry = trace_count;
+          end
+          #(DRIVE_DELAY);
+          stream_idle();
+          stream_active = 1'b0;
+          repeat (SWAP_MAX + 100) @(posedge clk_core);
+        end
+        begin
+          wait (marker_entry >= 0);
+
+          // write IRQ_SET in every cycle from 8 edges before the expected event
+          if (trial >= 2) begin
+            while (trace_count < marker_entry + latency - 12)
+              @(posedge hclk);
+            #(DRIVE_DELAY + 0.5);
+            for (int i = 0; i < WRITES; i++)
+              ids[i] = ahb_push_write(ADDR_IRQ_SET, 32'h1 << set_bit);
+            for (int i = 0; i < WRITES; i++) begin
+              ahb_wait(ids[i], resp, data, waits);
+              if (resp != RESP_OKAY || waits != 0)
+                fail($sformatf("IRQ_SET write %0d around an overrun: response %0d, %0d wait states", i, resp,
+                               waits));
+            end
+            first = accept_entry(ids[0]);
+            if (accept_entry(ids[WRITES - 1]) != first + WRITES - 1)
+              fail("bench: the IRQ_SET writes around the overrun were not back to back");
+          end
+
+          // find the edge at which ahb_irq rises
+          if (trial != 1) begin
+            for (int n = marker_entry; rise < 0 && n < marker_entry + 4000; n++) begin
+              irq_at(n, seen);
+              if (seen === 1'b1)
+                rise = n;
+            end
+          end else
+            expect_irq_held(marker_entry, latency + 100, 1'b0, "overrun while irq_mask is 1");
+        end
+      join
+
+      // the overrun is counted as usual and sets bits 1 and 2
+      for (int i = 0; i < 5; i++)
+        rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + (i == 4 ? 1 : 0), "counter after a late result");
+      rd_check(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after a late result");
+      if (trial != 1 && rise < 0) begin
+        fail("ahb_irq did not rise for the overrun of a late result");
+        break;
+      end
+      case (trial)
+        0: begin
+          latency = rise - marker_entry;
+          $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the marker of a late result", $realtime,
+                   latency);
+        end
+        1: begin
+          ctrl_write(32'h0, "irq_mask written 0 after an overrun", entry);
+          expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after an overrun while masked");
+          $display("[%0.1f ns] overrun recorded while irq_mask was 1", $realtime);
+        end
+        default: begin
+          if (rise - marker_entry < latency - 3 || rise - marker_entry > latency + 3)
+            fail($sformatf("ahb_irq rose %0d hclk edges after the marker of a late result with IRQ_SET writes of bit %0d, %0d without",
+                           rise - marker_entry, set_bit, latency));
+          else if (rise - 1 < first + 2 || rise - 1 > first + WRITES + 1)
+            fail($sformatf("bench: the overrun landed %0d edges after the first IRQ_SET write took effect, outside the %0d writes",
+                           rise - 1 - first - 2, WRITES));
+          else
+            $display("[%0.1f ns] IRQ_SET bit %0d and an overrun landed at one edge, write %0d of %0d", $realtime,
+                     set_bit, rise - 1 - first - 2, WRITES);
+        end
+      endcase
+    end
+    wr(ADDR_CTRL, 32'h0);
+    wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
+    wr(ADDR_IRQ_STATUS, 32'h7);
+    wr(ADDR_IRQ_ENABLE, 32'h7);
+    irq_enable_value = 3'b111;
+  endtask
+
   // filter state after a clk_smp reset
 
   // A window at WINDOW_START 2 takes the quadrature of its first 13 samples
@@ -3649,6 +4485,8 @@
       limit_ns += 250000.0;
     if (test_name == "ahb_reset")
       limit_ns += 200000.0;
+    if (test_name == "overrun")
+      limit_ns += 200000.0;
     fork
       begin
         #(limit_ns);
@@ -3683,6 +4521,8 @@
     if (test_name == "ahb") begin
       check_reset_values();
       check_register_fields();
+      check_irq_set();
+      check_irq_mask();
       check_bus_patterns();
       load_basis(1'b1);
       check_basis_hazards();
@@ -3722,11 +4562,14 @@
       check_idle_after_ahb_reset();
       check_sweep_number_wrap();
       check_late_result();
+      check_irq_set_across_ahb_reset();
     end
     if (test_name == "limits")
       check_short_sweeps();
-    if (test_name == "overrun")
+    if (test_name == "overrun") begin
       make_overruns(9);
+      check_set_against_overrun();
+    end
 
     // IRQ_STATUS bit 2 is left set through the short peer resets
     if (test_name == "smp_reset" || test_name == "core_reset")
@@ -3737,10 +4580,12 @@
       check_front_end_reset();
       long_peer_reset(1'b0);
       short_ahb_reset();
+      check_irq_across_peer_reset(1'b0);
     end
     if (test_name == "core_reset") begin
       short_resets(1'b1);
       long_peer_reset(1'b1);
+      check_irq_across_peer_reset(1'b1);
     end
 
     if (test_name == "workload") begin
