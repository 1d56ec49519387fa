--- a/tb/ofe_bench_pkg.sv
+++ b/tb/ofe_bench_pkg.sv
@@ -12,7 +12,7 @@
   localparam bit [11:0] ADDR_PENALTY = 12'h014;
   localparam bit [11:0] ADDR_FRAME_COUNT = 12'h018;
 
-  localparam bit [31:0] ID_VALUE = 32'h4F46_4531;
+  localparam bit [31:0] ID_VALUE = 32'h4F46_4532;
 
   localparam bit [31:0] CTRL_ENABLE = 32'h1;
   localparam bit [31:0] CTRL_CONTINUOUS = 32'h2;
@@ -25,6 +25,7 @@
 
   localparam bit [31:0] IRQ_FRAME_DONE = 32'h1;
   localparam bit [31:0] IRQ_CORE_RESET = 32'h2;
+  localparam bit [31:0] IRQ_OVERRUN = 32'h4;
 
   function automatic bit mapped(bit [11:0] address);
     return address[11:2] <= 10'd6;
--- a/tb/tb_ofe.sv
+++ b/tb/tb_ofe.sv
@@ -151,6 +151,13 @@
   int apb_transfers;
   real apb_action_time;
 
+  // irq edges, and the frame-end edge of the overrun test
+  int irq_rises;
+  int irq_falls;
+  real irq_rise_time;
+  real release_time;
+  int done_edge;
+
   // Failure report
   task automatic fail(string message);
     errors++;
@@ -223,6 +230,13 @@
     end
   end
 
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_time = $realtime;
+  end
+
+  always @(negedge irq) irq_falls++;
+
   // Scoreboard
   function automatic string describe(bit [15:0] word);
     return $sformatf("%04h (dx %0d, dy %0d, conf %0d)", word, signed_nibble(word[15:12]),
@@ -870,6 +884,7 @@
 
     wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, count, 40);
     wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 10);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN);
     wait_irq(1'b1);
     irq_after_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, 1'b1, 1'b0);
     wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
@@ -968,7 +983,7 @@
     write_reg(ADDR_PENALTY, 32'h5);
     expect_reg(ADDR_PENALTY, 32'h5);
     write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h7);
     write_reg(ADDR_IRQ_ENABLE, 32'h0);
     expect_reg(ADDR_IRQ_ENABLE, 32'h0);
     write_reg(ADDR_CTRL, 32'hFFFF_FFF3);
@@ -1041,6 +1056,7 @@
     wait_completed(2);
     wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 2, 40);
     wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 10);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
     wait_irq(1'b1);
     wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
     expect_reg(ADDR_CTRL, CTRL_ENABLE);
@@ -1079,6 +1095,7 @@
     write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
     wait_completed(3);
     wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 3, 40);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN);
   endtask
 
   // rst_n alone in mid-traffic, across the clk cycle, and after 30,000 beats
@@ -1650,6 +1667,197 @@
     expect_idle(500);
   endtask
 
+  // Overrun test. Each frame holds its last flow word and releases it at a
+  // known pclk edge, and FRAME_DONE is then set a fixed number of edges after
+  // the release, because clk is exactly twice pclk and the path is the same
+  // every time. The first frame finds that number from irq, and later frames
+  // aim a read or write of IRQ_STATUS at it.
+  function automatic int edges_after_release(real event_time);
+    return int'((event_time - release_time) / pclk_period);
+  endfunction
+
+  task automatic start_held_frame(ofe_grid grid);
+    sink_hold_last = 1;
+    source_push(grid);
+    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START | CTRL_PRIOR_CLEAR);
+  endtask
+
+  // The last word is released at pclk edge P + 2. An access started at edge
+  // P + n acts at edge P + n + 2, which is n edges after the release.
+  task automatic held_frame_end(int access_edge, bit write, bit [31:0] data, output bit [31:0] read_data);
+    int completed;
+    completed = frames_completed;
+    read_data = 0;
+    wait_last_word_waiting();
+    @(posedge pclk);
+    fork
+      begin
+        wait_pclk(2);
+        release_time = $realtime;
+        sink_hold_last = 0;
+      end
+      begin
+        if (access_edge >= 0) begin
+          wait_pclk(access_edge);
+          if (write) write_reg(ADDR_IRQ_STATUS, data);
+          else read_reg(ADDR_IRQ_STATUS, read_data);
+        end
+      end
+    join
+    wait_completed(completed + 1);
+  endtask
+
+  task automatic expect_aimed(string what);
+    int access;
+    access = edges_after_release(apb_action_time);
+    $display("%s: access edge %0d after the release, FRAME_DONE set at edge %0d", what, access, done_edge);
+    if (access != done_edge) begin
+      fail($sformatf("%s missed the edge that sets FRAME_DONE (edge %0d, not %0d)", what, access, done_edge));
+    end
+  endtask
+
+  // irq rises one pclk after the set edge
+  task automatic expect_irq_rise(string what, int rises);
+    int set_edge;
+    for (int i = 0; i < 40 && irq_rises == rises; i++) @(posedge pclk);
+    if (irq_rises != rises + 1) begin
+      fail($sformatf("%s: irq rose %0d times after the frame end, expected once", what, irq_rises - rises));
+      return;
+    end
+    set_edge = edges_after_release(irq_rise_time) - 1;
+    $display("%s: irq rose one edge after edge %0d", what, set_edge);
+    if (set_edge != done_edge) begin
+      fail($sformatf("%s: set at edge %0d after the release, the first frame gave %0d", what, set_edge, done_edge));
+    end
+  endtask
+
+  // A write of FRAME_DONE that acted one edge early would clear it and let
+  // the frame end set it again, which shows as a one-cycle drop of irq. One
+  // that acted late clears a bit for good.
+  task automatic expect_irq_held(string what, int falls);
+    wait_pclk(4);
+    if (irq_falls != falls || irq !== 1'b1) fail($sformatf("%s: irq dropped around the frame end", what));
+  endtask
+
+  task automatic test_overrun();
+    ofe_grid frame;
+    bit [31:0] data;
+    int rises;
+    int falls;
+    stalls_off();
+    scene.choose_kinds(150, 150, 100);
+    frame = scene.make(40);
+    power_on_reset();
+    penalty_shadow = 0;
+    prior_clear_pending = 0;
+
+    // Revision 2 fields with no frame end
+    expect_reg(ADDR_ID, ID_VALUE);
+    write_reg(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
+    expect_reg(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
+    write_reg(ADDR_IRQ_STATUS, IRQ_OVERRUN);
+    expect_reg(ADDR_IRQ_STATUS, 0);
+    if (irq !== 1'b0) fail("irq is 1 with IRQ_STATUS at 0");
+    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
+
+    // Frame end with FRAME_DONE clear, which finds the set edge
+    rises = irq_rises;
+    start_held_frame(frame);
+    held_frame_end(-1, 0, 0, data);
+    for (int i = 0; i < 40 && irq_rises == rises; i++) @(posedge pclk);
+    if (irq_rises == rises) begin
+      fail("irq did not rise after the first frame end");
+      finish_run();
+    end
+    done_edge = edges_after_release(irq_rise_time) - 1;
+    $display("FRAME_DONE set at pclk edge %0d after the release of the last word", done_edge);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_reg(ADDR_FRAME_COUNT, 1);
+
+    // Frame end with FRAME_DONE set and no write, with irq from OVERRUN alone
+    irq_after_write(ADDR_IRQ_ENABLE, IRQ_OVERRUN, 1'b1, 1'b0);
+    rises = irq_rises;
+    start_held_frame(frame);
+    held_frame_end(-1, 0, 0, data);
+    expect_irq_rise("overrun", rises);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN);
+    expect_reg(ADDR_FRAME_COUNT, 2);
+    irq_after_write(ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b0);
+    irq_after_write(ADDR_IRQ_ENABLE, IRQ_OVERRUN, 1'b0, 1'b1);
+    irq_after_write(ADDR_IRQ_STATUS, IRQ_OVERRUN, 1'b1, 1'b0);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+
+    // Write of 1 to OVERRUN at the edge that sets it
+    rises = irq_rises;
+    falls = irq_falls;
+    start_held_frame(frame);
+    held_frame_end(done_edge, 1, IRQ_OVERRUN, data);
+    expect_aimed("write of OVERRUN");
+    expect_irq_rise("write of OVERRUN", rises);
+    expect_irq_held("write of OVERRUN", falls);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN);
+    expect_reg(ADDR_FRAME_COUNT, 3);
+
+    // Write of 1 to FRAME_DONE and OVERRUN at the frame end
+    irq_after_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_OVERRUN, 1'b1, 1'b1);
+    falls = irq_falls;
+    start_held_frame(frame);
+    held_frame_end(done_edge, 1, IRQ_FRAME_DONE | IRQ_OVERRUN, data);
+    expect_aimed("write of FRAME_DONE and OVERRUN");
+    expect_irq_held("write of FRAME_DONE and OVERRUN", falls);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_reg(ADDR_FRAME_COUNT, 4);
+
+    // Read whose access edge sets OVERRUN, which is left set for the APB reset
+    irq_after_write(ADDR_IRQ_ENABLE, IRQ_OVERRUN, 1'b1, 1'b0);
+    rises = irq_rises;
+    start_held_frame(frame);
+    held_frame_end(done_edge, 0, 0, data);
+    expect_aimed("read of IRQ_STATUS");
+    expect_irq_rise("read of IRQ_STATUS", rises);
+    if (data !== IRQ_FRAME_DONE) begin
+      fail($sformatf("IRQ_STATUS read %h at the edge that sets OVERRUN, expected %h", data, IRQ_FRAME_DONE));
+    end
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN);
+    expect_reg(ADDR_FRAME_COUNT, 5);
+
+    // presetn alone in mid-frame, at its minimum length
+    start_held_frame(frame);
+    wait_words(200);
+    apb_reset_pulse(6.1, 8, 9.3);
+    wait_pclk(6);
+    if (irq !== 1'b0) fail("irq is 1 after presetn");
+    expect_reg(ADDR_IRQ_STATUS, 0);
+    expect_reg(ADDR_IRQ_ENABLE, 0);
+    expect_reg(ADDR_FRAME_COUNT, 0);
+    expect_reg(ADDR_CTRL, 0);
+    expect_reg(ADDR_STATUS, STATUS_BUSY);
+    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_OVERRUN);
+
+    // Its frame end finds FRAME_DONE at 0
+    held_frame_end(-1, 0, 0, data);
+    wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 20);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_reg(ADDR_FRAME_COUNT, 1);
+    wait_irq(1'b1);
+    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
+
+    // Write of 1 to FRAME_DONE at the frame end: no OVERRUN
+    falls = irq_falls;
+    start_held_frame(frame);
+    held_frame_end(done_edge, 1, IRQ_FRAME_DONE, data);
+    expect_aimed("write of FRAME_DONE");
+    expect_irq_held("write of FRAME_DONE", falls);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
+    expect_reg(ADDR_FRAME_COUNT, 2);
+
+    irq_after_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_OVERRUN, 1'b1, 1'b0);
+    expect_reg(ADDR_IRQ_STATUS, 0);
+    sink_hold_last = 0;
+    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
+    expect_idle(500);
+  endtask
+
   initial begin
     // Every variable is set here, so that a random start state of the bench is harmless
     errors = 0;
@@ -1695,6 +1903,11 @@
     last_prdata = 32'h0;
     apb_transfers = 0;
     apb_action_time = 0.0;
+    irq_rises = 0;
+    irq_falls = 0;
+    irq_rise_time = 0.0;
+    release_time = 0.0;
+    done_edge = 0;
     current_frame = null;
     source_grid = null;
     restart_grid = null;
@@ -1754,6 +1967,7 @@
             "reset_sweep": test_reset_sweep();
             "frame_end": test_frame_end();
             "ctrl_late": test_ctrl_late();
+            "overrun": test_overrun();
             default: fail($sformatf("unknown test %s", test_name.substr(first, i - 1)));
           endcase
           first = i + 1;
