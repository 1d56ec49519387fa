--- a/rtl/ofe_apb.sv
+++ b/rtl/ofe_apb.sv
@@ -39,7 +39,7 @@
   input  logic        core_active
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_4532;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
@@ -53,8 +53,8 @@
   logic        ctrl_continuous;
   logic        start_pending;
   logic        prior_clear_pending;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic [3:0]  lambda;
   logic [31:0] frame_count;
   logic        frame_done_taken;
@@ -112,7 +112,7 @@
         ctrl_enable <= pwdata[0];
         ctrl_continuous <= pwdata[1];
       end
-      if (word == ADDR_IRQ_ENABLE) irq_enable <= pwdata[1:0];
+      if (word == ADDR_IRQ_ENABLE) irq_enable <= pwdata[2:0];
       if (word == ADDR_PENALTY) lambda <= pwdata[3:0];
     end
   end
@@ -208,11 +208,15 @@
   end
 
   // Interrupt status, set wins over clear
-  logic [1:0] irq_set;
-  logic [1:0] irq_clear;
-
-  assign irq_set = {core_reset_event, frame_end};
-  assign irq_clear = (write && word == ADDR_IRQ_STATUS) ? pwdata[1:0] : 2'b00;
+  // A frame end overruns when FRAME_DONE is still set and no write clears it
+  // in the same cycle.
+  logic [2:0] irq_set;
+  logic [2:0] irq_clear;
+  logic       overrun;
+
+  assign irq_clear = (write && word == ADDR_IRQ_STATUS) ? pwdata[2:0] : 3'b000;
+  assign overrun = frame_end & irq_status[0] & ~irq_clear[0];
+  assign irq_set = {overrun, core_reset_event, frame_end};
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
@@ -231,8 +235,8 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {28'd0, prior_clear_pending, start_pending, ctrl_continuous, ctrl_enable};
       ADDR_STATUS: read_value = {29'd0, start_pending, status_core_reset, status_busy};
-      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
+      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDR_PENALTY: read_value = {28'd0, lambda};
       ADDR_FRAME_COUNT: read_value = frame_count;
       default: read_value = '0;
