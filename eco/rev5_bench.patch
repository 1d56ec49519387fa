--- a/tb/tb_ofe.sv
+++ b/tb/tb_ofe.sv
@@ -1246,10 +1246,11 @@
     for (int i = 0; i < 11; i++) begin
       wait_beats(3000 + 5200 * i);
       if (i < 8) begin
-        apb_reset_then_access(offsets[i], 4 + i % 3, offsets[(i + 4) % 11] * 0.9, i % 4, i >= 4);
+        apb_reset_then_access(offsets[i], 8 + i % 3, offsets[(i + 4) % 11] * 0.9, i % 4, i >= 4);
       end else begin
-        apb_reset_in_flight(offsets[i] * 0.5, 4 + i % 3, offsets[(i + 3) % 11] * 0.9, i - 8);
+        apb_reset_in_flight(offsets[i] * 0.5, 8 + i % 3, offsets[(i + 3) % 11] * 0.9, i - 8);
       end
+      expect_low_run("presetn", apb_last_low_run, 8 + i % 3);
       expect_reg(ADDR_CTRL, 0);
       expect_reg(ADDR_IRQ_ENABLE, 0);
       expect_reg(ADDR_IRQ_STATUS, 0);
@@ -1266,6 +1267,11 @@
     expect_idle(3000);
   endtask
 
+  // A reset pulse that has just ended was low for exactly the given number of edges
+  task automatic expect_low_run(string name, int edges, int expected);
+    if (edges != expected) fail($sformatf("%s was low for %0d edges of its clock, not %0d", name, edges, expected));
+  endtask
+
   // Both resets at their minimum length from a random start, alone and together,
   // then writes made while rst_n is held
   task automatic test_reset_min();
@@ -1274,7 +1280,7 @@
     real core_minimum;
     real apb_minimum;
     core_minimum = 8 * clk_period;
-    apb_minimum = 4 * pclk_period;
+    apb_minimum = 8 * pclk_period;
     stalls_light();
     scene.choose_kinds(150, 150, 100);
     frame = scene.make(40);
@@ -1282,10 +1288,15 @@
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
@@ -1313,6 +1324,7 @@
     expect_reg(ADDR_CTRL, 0);
     expect_reg(ADDR_FRAME_COUNT, 0);
     expect_reg(ADDR_STATUS, STATUS_BUSY);
+    expect_low_run("presetn", apb_last_low_run, 8);
     write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
 
     // rst_n alone at its minimum in mid-frame
@@ -1323,6 +1335,7 @@
     #(core_minimum);
     rst_n = 1'b1;
     expect_core_reset_seen();
+    expect_low_run("rst_n", core_last_low_run, 8);
 
     // Both at their minimum in mid-frame
     source_restart(frame);
@@ -1339,6 +1352,8 @@
     presetn = 1'b1;
     penalty_shadow = 0;
     wait_pclk(8);
+    expect_low_run("rst_n", core_last_low_run, 8);
+    expect_low_run("presetn", apb_last_low_run, 8);
     expect_reg(ADDR_CTRL, 0);
     expect_reg(ADDR_PENALTY, 0);
     expect_reg(ADDR_FRAME_COUNT, 0);
@@ -1367,6 +1382,163 @@
     expect_idle(500);
   endtask
 
+  // Handshake sweep
+  // An APB reset with the core idle leaves the core waiting with its request
+  // high, so the first snapshot after the release is copied at a known pclk
+  // edge and holds no START. The START written just after it is taken by the
+  // second snapshot, whose request rises about 330 ns after the release and
+  // whose answer the core sees fall about 290 ns later. The swept pulses start
+  // one clk cycle apart from 250 ns after the release, so each domain enters
+  // reset in every cycle of that snapshot, with a few cycles to spare at each end.
+  localparam real HANDSHAKE_FIRST_NS = 250.0;
+  localparam int HANDSHAKE_POSITIONS = 32;
+  localparam int SWEEP_CORE = 0;
+  localparam int SWEEP_APB = 1;
+  localparam int SWEEP_BOTH = 2;
+
+  function automatic string sweep_name(int variant);
+    case (variant)
+      SWEEP_CORE: return "rst_n alone";
+      SWEEP_APB: return "presetn alone";
+      default: return "rst_n and presetn";
+    endcase
+  endfunction
+
+  // Outcome letters: K (a frame runs after the pulse), C (a frame took beats and was cut), L (no frame took a beat)
+  task automatic handshake_step(ofe_grid frame, int variant, int position, output string outcome);
+    real released;
+    real start_time;
+    real start_written;
+    int cut;
+
+    // Anchor and START
+    source_restart(frame);
+    apb_reset_pulse(3.9, 12, 1.5);
+    released = $realtime;
+    next_lambdas.delete();
+    next_lambdas.push_back(7);
+    cut = frames_cut;
+    start_written = 0.0;
+    start_time = 0.0;
+    fork
+      begin
+        wait_pclk(3);
+        write_reg(ADDR_PENALTY, 7);
+        write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
+        start_written = apb_action_time;
+      end
+      begin
+        #(HANDSHAKE_FIRST_NS + position * clk_period);
+        start_time = $realtime;
+        if (variant != SWEEP_APB) begin
+          rst_n = 1'b0;
+          fork
+            begin
+              wait_clk(4);
+              source_restart(frame);
+            end
+          join_none
+        end
+        if (variant != SWEEP_CORE) presetn = 1'b0;
+        if (variant == SWEEP_APB) begin
+          #(8.0 * pclk_period);
+          presetn = 1'b1;
+        end else begin
+          #(8.0 * clk_period);
+          rst_n = 1'b1;
+          if (variant == SWEEP_BOTH) begin
+            #(8.0 * pclk_period - 8.0 * clk_period);
+            presetn = 1'b1;
+          end
+        end
+        if (variant != SWEEP_CORE) begin
+          penalty_shadow = 0;
+          prior_clear_pending = 0;
+        end
+      end
+    join
+    if (start_written == 0.0 || start_written >= start_time) begin
+      fail($sformatf("START written at %0.1f ns, not before the swept reset at %0.1f ns", start_written,
+                     start_time));
+    end
+    wait_pclk(60);
+
+    // Registers after the pulse
+    if (variant != SWEEP_APB) expect_low_run("rst_n", core_last_low_run, 8);
+    if (variant != SWEEP_CORE) expect_low_run("presetn", apb_last_low_run, 8);
+    if (variant == SWEEP_CORE) begin
+      write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
+      expect_core_reset_seen();
+      expect_reg(ADDR_PENALTY, 7);
+      expect_reg(ADDR_CTRL, CTRL_ENABLE);
+    end else begin
+      expect_reg(ADDR_CTRL, 0);
+      expect_reg(ADDR_PENALTY, 0);
+      expect_reg(ADDR_IRQ_ENABLE, 0);
+      expect_reg(ADDR_IRQ_STATUS, 0);
+    end
+    expect_reg(ADDR_FRAME_COUNT, 0);
+
+    // A frame that runs is checked for its first block row and then cut
+    if (current_frame != null) begin
+      outcome = "K";
+      expect_reg(ADDR_STATUS, STATUS_BUSY);
+      wait_words(64);
+      if (current_frame.mismatches != 0) begin
+        fail($sformatf("handshake sweep, %s at %0.1f ns after the release: %0d wrong words in the first block row",
+                       sweep_name(variant), start_time - released, current_frame.mismatches));
+      end
+      if (variant != SWEEP_CORE) write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
+      core_reset_pulse(2.0, 10, 4.0);
+      expect_core_reset_seen();
+    end else begin
+      outcome = (frames_cut != cut) ? "C" : "L";
+      wait_reg(ADDR_STATUS, 32'h7, 0, 10);
+      expect_idle(100);
+    end
+    $display("handshake sweep, %s at %0.1f ns after the release: %s", sweep_name(variant), start_time - released,
+             outcome);
+  endtask
+
+  // Each reset at its minimum over every cycle of the snapshot that takes a START.
+  // The first position comes before the request rises and the last after the
+  // core has seen the answer fall, so the outcomes at both ends are fixed. Once
+  // a position gives the last outcome, every later one must give it too.
+  task automatic handshake_sweep(ofe_grid frame);
+    for (int variant = SWEEP_CORE; variant <= SWEEP_BOTH; variant++) begin
+      string outcomes;
+      string first;
+      string last;
+      int settled;
+      outcomes = "";
+      for (int position = 0; position < HANDSHAKE_POSITIONS; position++) begin
+        string outcome;
+        handshake_step(frame, variant, position, outcome);
+        outcomes = {outcomes, outcome};
+      end
+      $display("handshake sweep, %s: %s", sweep_name(variant), outcomes);
+
+      first = (variant == SWEEP_CORE) ? "K" : "L";
+      last = (variant == SWEEP_APB) ? "K" : "C";
+      settled = HANDSHAKE_POSITIONS;
+      for (int position = HANDSHAKE_POSITIONS - 1; position >= 0; position--) begin
+        if (outcomes.substr(position, position) != last) break;
+        settled = position;
+      end
+      if (outcomes.substr(0, 0) != first || settled == HANDSHAKE_POSITIONS) begin
+        fail($sformatf("handshake sweep with %s does not reach across the snapshot (%s)", sweep_name(variant),
+                       outcomes));
+      end
+      for (int position = 0; position < settled; position++) begin
+        if (outcomes.substr(position, position) == last) begin
+          fail($sformatf("handshake sweep with %s: outcome %s at position %0d, then others (%s)",
+                         sweep_name(variant), last, position, outcomes));
+          break;
+        end
+      end
+    end
+  endtask
+
   // Resets swept over the snapshot handshake that takes a START
   task automatic test_reset_sweep();
     ofe_grid frame;
@@ -1442,11 +1614,12 @@
           #(delay);
           reset_time = $realtime;
           presetn = 1'b0;
-          #(5.0 * pclk_period);
+          #(8.0 * pclk_period);
           presetn = 1'b1;
         end
       join
       wait_pclk(60);
+      expect_low_run("presetn", apb_last_low_run, 8);
       expect_reg(ADDR_PENALTY, 0);
       write_reg(ADDR_PENALTY, 7);
       write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
@@ -1461,6 +1634,9 @@
       expect_core_reset_seen();
     end
 
+    handshake_sweep(frame);
+    write_reg(ADDR_PENALTY, 7);
+
     source_restart(last);
     write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
     wait_completed(1);
@@ -1539,10 +1715,11 @@
     @(posedge pclk);
     #6.6;
     presetn = 1'b0;
-    wait_pclk(5);
+    wait_pclk(8);
     #3.3;
     presetn = 1'b1;
     wait_pclk(60);
+    expect_low_run("presetn", apb_last_low_run, 8);
     expect_reg(ADDR_PENALTY, 0);
     write_reg(ADDR_PENALTY, 5);
     read_reg(ADDR_STATUS, status);
