diff -ru a/rtl/kcal_ahb.sv b/rtl/kcal_ahb.sv
--- a/rtl/kcal_ahb.sv
+++ b/rtl/kcal_ahb.sv
@@ -77,7 +77,7 @@
     region_t region;
     region = REGION_NONE;
     if (index[15:6] == 10'h000) begin
-      if (index[5:2] <= 4'd8) begin
+      if (index[5:2] <= 4'd9) begin
         region = REGION_HCLK;
       end
     end else if (index[15:8] == 8'h00) begin
@@ -148,6 +148,7 @@
   logic [31:0] reg_read_data;
   logic        ctrl_update;
   logic        ctrl_enable;
+  logic        irq_mask;
 
   // basis port
   logic        basis_write;
@@ -372,7 +373,8 @@
     end else if (state == STATE_BASIS) begin
       hrdata <= basis_forward ? wdata_q : basis_word;
     end else if ((state == STATE_WAIT) && finish && !dp_write) begin
-      hrdata <= chan_response[31:0];
+      // CTRL.irq_mask is held in hclk and joins the clk_smp domain's answer
+      hrdata <= chan_response[31:0] | {30'd0, ctrl_update && irq_mask, 1'b0};
     end
   end
 
@@ -401,6 +403,8 @@
     .read_data        (reg_read_data),
     .ctrl_update      (ctrl_update),
     .ctrl_enable      (ctrl_enable),
+    .ctrl_write       (dp_write),
+    .ctrl_mask        (wdata_q[1]),
     .smp_in_reset     (smp_in_reset),
     .core_in_reset    (core_in_reset),
     .smp_busy         (smp_busy),
@@ -410,6 +414,7 @@
     .core_event_valid (core_event_valid),
     .core_event_data  (core_event_data),
     .idle             (idle),
+    .irq_mask         (irq_mask),
     .irq              (irq)
   );
 
diff -ru a/rtl/kcal_regs.sv b/rtl/kcal_regs.sv
--- a/rtl/kcal_regs.sv
+++ b/rtl/kcal_regs.sv
@@ -12,6 +12,8 @@
 
   input  logic                             ctrl_update,
   input  logic                             ctrl_enable,
+  input  logic                             ctrl_write,
+  input  logic                             ctrl_mask,
   input  logic                             smp_in_reset,
   input  logic                             core_in_reset,
   input  logic                             smp_busy,
@@ -23,18 +25,20 @@
   input  logic [kcal_pkg::EVENT_WIDTH-1:0] core_event_data,
 
   output logic                             idle,
+  output logic                             irq_mask,
   output logic                             irq
 );
 
   import kcal_pkg::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B43_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h4B43_0102;
 
   localparam logic [3:0] INDEX_ID         = 4'd0;
   localparam logic [3:0] INDEX_STATUS     = 4'd1;
   localparam logic [3:0] INDEX_IRQ_STATUS = 4'd2;
   localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
   localparam logic [3:0] INDEX_COUNT      = 4'd4;
+  localparam logic [3:0] INDEX_IRQ_SET    = 4'd9;
 
   localparam int QUIET_CYCLES = 4;
 
@@ -61,6 +65,7 @@
 
   logic                         write_irq_status;
   logic                         write_irq_enable;
+  logic                         write_irq_set;
 
   // event bits of this cycle
   assign smp_hits  = smp_event_valid ? smp_event_data : '0;
@@ -73,6 +78,7 @@
   // interrupt status and enable
   assign write_irq_status = write_enable && (write_index == INDEX_IRQ_STATUS);
   assign write_irq_enable = write_enable && (write_index == INDEX_IRQ_ENABLE);
+  assign write_irq_set    = write_enable && (write_index == INDEX_IRQ_SET);
 
   always_comb begin
     irq_status_next = irq_status;
@@ -80,6 +86,11 @@
       irq_status_next = irq_status & ~write_data;
     end
     irq_status_next = irq_status_next | irq_set;
+    // IRQ_SET: a 1 sets the bit, a 0 leaves it, and an event of the same
+    // cycle sets it too
+    if (write_irq_set) begin
+      irq_status_next = irq_status_next | write_data;
+    end
   end
 
   assign irq_enable_next = write_irq_enable ? write_data : irq_enable;
@@ -107,12 +118,23 @@
     end
   end
 
-  // register the interrupt output
+  // CTRL.irq_mask is held here in hclk. It takes bit 1 of a CTRL write when
+  // the write completes, at the edge at which the clk_smp domain's answer
+  // ends the wait; a CTRL write that ends with ERROR leaves it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_mask <= 1'b0;
+    end else if (ctrl_update && ctrl_write) begin
+      irq_mask <= ctrl_mask;
+    end
+  end
+
+  // register the interrupt output, held at 0 while irq_mask is 1
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & irq_enable) && !irq_mask;
     end
   end
 
