Revision 1.1: IRQ_STATUS and IRQ_ENABLE bit 2 (overrun), ID 0x4B43_0101

diff --git a/rtl/kcal_ahb.sv b/rtl/kcal_ahb.sv
--- a/rtl/kcal_ahb.sv
+++ b/rtl/kcal_ahb.sv
@@ -396,7 +396,7 @@ module kcal_ahb (
     .rst_n            (rst_n),
     .write_enable     (reg_write),
     .write_index      (reg_write_index),
-    .write_data       (wdata_q[1:0]),
+    .write_data       (wdata_q[2:0]),
     .read_index       (addr_q[5:2]),
     .read_data        (reg_read_data),
     .ctrl_update      (ctrl_update),
diff --git a/rtl/kcal_regs.sv b/rtl/kcal_regs.sv
--- a/rtl/kcal_regs.sv
+++ b/rtl/kcal_regs.sv
@@ -6,7 +6,7 @@ module kcal_regs (
 
   input  logic                             write_enable,
   input  logic [3:0]                       write_index,
-  input  logic [1:0]                       write_data,
+  input  logic [2:0]                       write_data,
   input  logic [3:0]                       read_index,
   output logic [31:0]                      read_data,
 
@@ -28,7 +28,7 @@ module kcal_regs (
 
   import kcal_pkg::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B43_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4B43_0101;
 
   localparam logic [3:0] INDEX_ID         = 4'd0;
   localparam logic [3:0] INDEX_STATUS     = 4'd1;
@@ -44,15 +44,15 @@ module kcal_regs (
 
   localparam logic [EVENT_WIDTH-1:0] REJECT_EVENTS = ~(EVENT_WIDTH'(1) << EVENT_ACCEPT);
 
-  logic [1:0]                   irq_status;
-  logic [1:0]                   irq_status_next;
-  logic [1:0]                   irq_enable;
-  logic [1:0]                   irq_enable_next;
+  logic [2:0]                   irq_status;
+  logic [2:0]                   irq_status_next;
+  logic [2:0]                   irq_enable;
+  logic [2:0]                   irq_enable_next;
   logic [COUNTERS-1:0][15:0]    count;
   logic [COUNTERS-1:0][15:0]    count_next;
   logic [EVENT_WIDTH-1:0]       smp_hits;
   logic [EVENT_WIDTH-1:0]       core_hits;
-  logic [1:0]                   irq_set;
+  logic [2:0]                   irq_set;
 
   logic                         ctrl_shadow;
   logic                         quiet;
@@ -68,6 +68,7 @@ module kcal_regs (
 
   assign irq_set[0] = smp_hits[EVENT_ACCEPT] || core_hits[EVENT_ACCEPT];
   assign irq_set[1] = (|(smp_hits & REJECT_EVENTS)) || (|(core_hits & REJECT_EVENTS));
+  assign irq_set[2] = smp_hits[EVENT_OVERRUN] || core_hits[EVENT_OVERRUN];
 
   // interrupt status and enable
   assign write_irq_status = write_enable && (write_index == INDEX_IRQ_STATUS);
@@ -162,10 +163,10 @@ module kcal_regs (
         read_data[2] = core_in_reset;
       end
       INDEX_IRQ_STATUS: begin
-        read_data[1:0] = irq_status_next;
+        read_data[2:0] = irq_status_next;
       end
       INDEX_IRQ_ENABLE: begin
-        read_data[1:0] = irq_enable_next;
+        read_data[2:0] = irq_enable_next;
       end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
