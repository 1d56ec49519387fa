--- a/tb/tb_ofe.sv
+++ b/tb/tb_ofe.sv
@@ -1266,6 +1266,11 @@
     expect_idle(3000);
   endtask
 
+  // A reset pulse that has just ended was low for exactly its minimum number of edges
+  task automatic expect_low_run(string name, int edges, int minimum);
+    if (edges != minimum) fail($sformatf("%s was low for %0d edges of its clock, not %0d", name, edges, minimum));
+  endtask
+
   // Both resets at their minimum length from a random start, alone and together,
   // then writes made while rst_n is held
   task automatic test_reset_min();
@@ -1274,7 +1279,7 @@
     real core_minimum;
     real apb_minimum;
     core_minimum = 8 * clk_period;
-    apb_minimum = 4 * pclk_period;
+    apb_minimum = 8 * pclk_period;
     stalls_light();
     scene.choose_kinds(150, 150, 100);
     frame = scene.make(40);
@@ -1282,10 +1287,15 @@
     last = scene.make(40);
 
     // Both held from time 0 for exactly their minimum length
-    #(100.0 - $realtime);
+    // The core leaves reset first and asks for a snapshot, which the APB
+    // logic answers only after its own reset.
+    #(core_minimum - $realtime);
     rst_n = 1'b1;
+    #(apb_minimum - $realtime);
     presetn = 1'b1;
     wait_pclk(6);
+    expect_low_run("rst_n", core_last_low_run, 8);
+    expect_low_run("presetn", apb_last_low_run, 8);
     ports_enabled = 1;
     expect_reg(ADDR_ID, ID_VALUE);
     expect_reg(ADDR_CTRL, 0);
@@ -1313,6 +1323,7 @@
     expect_reg(ADDR_CTRL, 0);
     expect_reg(ADDR_FRAME_COUNT, 0);
     expect_reg(ADDR_STATUS, STATUS_BUSY);
+    expect_low_run("presetn", apb_last_low_run, 8);
     write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
 
     // rst_n alone at its minimum in mid-frame
@@ -1323,6 +1334,7 @@
     #(core_minimum);
     rst_n = 1'b1;
     expect_core_reset_seen();
+    expect_low_run("rst_n", core_last_low_run, 8);
 
     // Both at their minimum in mid-frame
     source_restart(frame);
@@ -1339,6 +1351,8 @@
     presetn = 1'b1;
     penalty_shadow = 0;
     wait_pclk(8);
+    expect_low_run("rst_n", core_last_low_run, 8);
+    expect_low_run("presetn", apb_last_low_run, 8);
     expect_reg(ADDR_CTRL, 0);
     expect_reg(ADDR_PENALTY, 0);
     expect_reg(ADDR_FRAME_COUNT, 0);
