// Top-level testbench of the occupancy-flow engine
module tb_ofe;

  timeunit 1ns;
  timeprecision 1ps;

  import ofe_model::*;
  import ofe_bench::*;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic grid_valid;
  logic [31:0] grid_data;
  logic grid_ready;
  logic flow_valid;
  logic [15:0] flow_data;
  logic flow_ready;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [7:0] scan_out;

  ofe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .grid_valid(grid_valid),
    .grid_data(grid_data),
    .grid_ready(grid_ready),
    .flow_valid(flow_valid),
    .flow_data(flow_data),
    .flow_ready(flow_ready),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Inputs change this long after the clock edge, so that no process reads
  // them in the edge's own time step
  localparam real DRIVE_DELAY = 1.0;

  // Next values of the inputs
  logic grid_valid_next;
  logic [31:0] grid_data_next;
  logic flow_ready_next;
  logic psel_next;
  logic penable_next;
  logic pwrite_next;
  logic [11:0] paddr_next;
  logic [31:0] pwdata_next;

  // Run settings
  string test_name;
  int unsigned seed;
  real clk_period;
  real pclk_period;
  real pclk_phase;
  real watchdog_ms;
  int frame_goal;
  bit trace_apb;

  // Checking state
  int errors;
  bit checking;
  bit ports_enabled;
  real clk_rise_time;
  real pclk_rise_time;
  longint unsigned clk_cycle;
  longint unsigned pclk_cycle;

  // Reference
  ofe_reference reference;
  ofe_scene scene;
  ofe_random random;
  ofe_expected current_frame;
  ofe_grid cached_grids [$];
  ofe_result cached_results [$];
  int next_lambdas [$];
  int penalty_shadow;
  bit prior_clear_pending;
  int frames_started;
  int frames_completed;
  int frames_cut;
  int words_total;
  longint unsigned first_beat_cycle [$];
  real first_beat_time;
  real frame_end_time;

  // Grid source
  ofe_spells source_spells;
  ofe_grid source_grid;
  ofe_grid source_queue [$];
  int source_beat;
  bit offered_spare;
  bit restart_request;
  bit source_stale;
  ofe_grid restart_grid;
  int beats_total;

  // Tracker sink
  ofe_spells sink_spells;
  bit sink_hold_last;
  bit last_flow_valid;
  bit last_flow_ready;
  logic [15:0] last_flow_data;
  bit          last_flow_checked;
  int stall_cycles;
  int stall_beats;
  int longest_stall;
  int most_stall_beats;

  // Core reset tracking
  // A domain enters and leaves reset just after the third edge of its clock
  localparam int RESET_EDGES = 3;

  int core_low_edges;
  int core_high_edges;
  int core_last_low_run;
  bit core_ever_reset;
  bit flow_quiet;

  // APB reset tracking and monitor
  int apb_low_edges;
  int apb_high_edges;
  int apb_last_low_run;
  bit apb_ever_reset;
  bit apb_acted;
  bit apb_acted_write;
  logic [11:0] apb_acted_address;
  logic [31:0] last_prdata;
  int apb_transfers;
  real apb_action_time;

  // Failure report
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    $display("frames started %0d, completed %0d, cut by reset %0d, words %0d, beats %0d, APB transfers %0d",
             frames_started, frames_completed, frames_cut, words_total, beats_total, apb_transfers);
    $display("longest tracker stall %0d cycles, at most %0d beats taken during one", longest_stall,
             most_stall_beats);
    if (errors == 0 && current_frame == null) begin
      $display("BENCH PASS");
    end else begin
      if (current_frame != null && errors == 0) begin
        $display("BENCH FAIL: frame %0d unfinished at the end of the run", current_frame.number);
      end
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    #2.0;
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #2.0;
    #(pclk_phase);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Watchdog
  initial begin
    #1.0;
    #(watchdog_ms * 1.0e6);
    fail($sformatf("watchdog: %s still running after %0.1f ms", test_name, watchdog_ms));
    finish_run();
  end

  // Outputs change only at rising edges of their own clock
  always @(grid_ready or flow_valid or flow_data) begin
    if (checking && $realtime != clk_rise_time) begin
      fail($sformatf("core port output changed between clk edges (grid_ready %b flow_valid %b)",
                     grid_ready, flow_valid));
    end
  end

  always @(pready or prdata or pslverr or irq) begin
    if (checking && $realtime != pclk_rise_time) begin
      fail($sformatf("APB output changed between pclk edges (pready %b pslverr %b irq %b)",
                     pready, pslverr, irq));
    end
  end

  // Scoreboard
  function automatic string describe(bit [15:0] word);
    return $sformatf("%04h (dx %0d, dy %0d, conf %0d)", word, signed_nibble(word[15:12]),
                     signed_nibble(word[11:8]), word[7:0]);
  endfunction

  // Frames restarted after a reset repeat the same grid with zero priors, so
  // those results are kept rather than computed again
  function automatic ofe_result expected_result(ofe_grid grid, int lambda);
    ofe_result result;
    if (!reference.prior_valid) begin
      foreach (cached_results[i]) begin
        if (cached_grids[i] == grid && cached_results[i].lambda == lambda) return cached_results[i];
      end
    end
    result = reference.run(grid, lambda);
    if (!result.used_priors) begin
      cached_grids.push_back(grid);
      cached_results.push_back(result);
    end
    return result;
  endfunction

  task automatic frame_begins(ofe_grid grid);
    string lambdas;
    string priors;
    if (current_frame != null) begin
      fail($sformatf("frame %0d took its first beat before frame %0d ended (%0d words of it received)",
                     frames_started, current_frame.number, current_frame.received));
      current_frame = null;
    end
    if (next_lambdas.size() == 0) next_lambdas.push_back(penalty_shadow);
    if (prior_clear_pending) begin
      reference.prior_clear();
      prior_clear_pending = 0;
    end
    current_frame = new();
    current_frame.number = frames_started;
    lambdas = "";
    foreach (next_lambdas[i]) begin
      current_frame.candidates.push_back(expected_result(grid, next_lambdas[i]));
      lambdas = {lambdas, $sformatf(" %0d", next_lambdas[i])};
    end
    next_lambdas.delete();
    if (first_beat_cycle.size() == 0) first_beat_time = $realtime;
    first_beat_cycle.push_back(clk_cycle);
    flow_quiet = 0;
    for (int i = 1; i < current_frame.candidates.size(); i++) begin
      int differ;
      differ = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        if (current_frame.candidates[i].words[b] != current_frame.candidates[0].words[b]) differ++;
      end
      lambdas = {lambdas, $sformatf(" (%0d words differ)", differ)};
    end
    priors = reference.prior_valid ? "valid" : "zero";
    $display("frame %0d starts at cycle %0d, lambda%s, priors %s", frames_started, clk_cycle, lambdas, priors);
    frames_started++;
  endtask

  task automatic word_accepted(bit [15:0] word);
    ofe_result survivors [$];
    int block;
    words_total++;
    if (current_frame == null) begin
      fail($sformatf("flow word %04h accepted with no frame in progress", word));
      return;
    end
    block = current_frame.received;
    foreach (current_frame.candidates[i]) begin
      if (current_frame.candidates[i].words[block] == word) survivors.push_back(current_frame.candidates[i]);
    end
    if (survivors.size() == 0) begin
      current_frame.mismatches++;
      if (current_frame.mismatches == 1) begin
        fail($sformatf("frame %0d block %0d (row %0d, col %0d): got %s, expected %s (lambda %0d, priors %s)",
                       current_frame.number, block, block / BLOCKS_PER_ROW, block % BLOCKS_PER_ROW,
                       describe(word), describe(current_frame.candidates[0].words[block]),
                       current_frame.candidates[0].lambda,
                       current_frame.candidates[0].used_priors ? "used" : "zero"));
        for (int i = 1; i < current_frame.candidates.size(); i++) begin
          $display("  or %s with lambda %0d", describe(current_frame.candidates[i].words[block]),
                   current_frame.candidates[i].lambda);
        end
      end
    end else begin
      current_frame.candidates = survivors;
    end
    current_frame.received++;
    if (current_frame.received == BLOCKS) begin
      if (current_frame.mismatches != 0) begin
        $display("frame %0d: %0d of %0d words wrong", current_frame.number, current_frame.mismatches, BLOCKS);
      end
      reference.commit(current_frame.candidates[0]);
      $display("frame %0d ends at cycle %0d (lambda %0d)", current_frame.number, clk_cycle,
               current_frame.candidates[0].lambda);
      frames_completed++;
      frame_end_time = $realtime;
      current_frame = null;
    end
  endtask

  task automatic beat_taken();
    beats_total++;
    if (offered_spare) begin
      fail("grid beat taken while no frame should be taking beats");
      return;
    end
    if (source_stale) begin
      fail("grid beat taken after a core reset, before the next frame was started");
      return;
    end
    if (source_beat == 0) frame_begins(source_grid);
    source_beat++;
    if (source_beat == CELLS) begin
      source_beat = 0;
      source_grid = (source_queue.size() != 0) ? source_queue.pop_front() : null;
    end
  endtask

  // Transfers on both streams, port checks in the clk domain
  always @(posedge clk) begin
    bit quiet;
    bit source_on;
    bit sink_on;
    clk_cycle++;

    // Core reset edges
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_last_low_run = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end
    quiet = (!rst_n && core_low_edges >= RESET_EDGES + 1) || (rst_n && core_last_low_run >= 2 && core_high_edges <= RESET_EDGES + 1);

    if (checking) begin
      if (quiet && grid_ready !== 1'b0) fail("grid_ready is not 0 while the core is in reset");
      if ((quiet || flow_quiet) && flow_valid !== 1'b0) fail("flow_valid is not 0 after a core reset");
      if (core_ever_reset && !quiet) begin
        if ($isunknown(grid_ready) || $isunknown(flow_valid)) fail("grid_ready or flow_valid unknown");
        if (flow_valid === 1'b1 && $isunknown(flow_data)) fail("flow_data unknown while flow_valid");
        if (last_flow_valid && !last_flow_ready && (flow_valid !== 1'b1 || flow_data !== last_flow_data)) begin
          fail($sformatf("flow word %04h withdrawn or changed before the tracker took it", last_flow_data));
        end
        if (!last_flow_valid && last_flow_checked && flow_valid !== 1'b1 && flow_data !== last_flow_data) begin
          fail($sformatf("flow_data moved from %04h to %04h while flow_valid was 0", last_flow_data, flow_data));
        end
      end
    end

    // Tracker side first, so a frame ends before the next one may start
    if (ports_enabled && flow_valid === 1'b1 && flow_ready) word_accepted(flow_data);
    if (ports_enabled && grid_valid && grid_ready === 1'b1) begin
      beat_taken();
      if (!flow_ready) stall_beats++;
    end

    // Long tracker stalls must stop the engine
    if (!flow_ready) begin
      stall_cycles++;
      if (stall_cycles > longest_stall) longest_stall = stall_cycles;
      if (stall_beats > most_stall_beats) most_stall_beats = stall_beats;
      if (stall_beats > 4 * 1024) begin
        fail($sformatf("engine took %0d beats during a tracker stall of %0d cycles", stall_beats,
                       stall_cycles));
        stall_beats = 0;
      end
    end else begin
      stall_cycles = 0;
      stall_beats = 0;
    end

    last_flow_checked = checking && core_ever_reset && !quiet;
    last_flow_valid = (flow_valid === 1'b1) && !quiet;
    last_flow_ready = flow_ready;
    last_flow_data = flow_data;

    // Core logic enters reset after this edge, and the frame in progress is lost
    if (!rst_n && core_low_edges == RESET_EDGES) begin
      if (current_frame != null) begin
        string lambdas;
        lambdas = "";
        foreach (current_frame.candidates[i]) begin
          lambdas = {lambdas, $sformatf(" %0d", current_frame.candidates[i].lambda)};
        end
        $display("frame %0d cut by core reset after %0d words, lambda%s", current_frame.number,
                 current_frame.received, lambdas);
        frames_cut++;
        current_frame = null;
      end
      reference.core_reset();
      core_ever_reset = 1;
      source_stale = 1;
    end
    if (!rst_n && core_low_edges == RESET_EDGES + 1) flow_quiet = 1;

    // Source for the next cycle
    source_on = source_spells.step();
    if (!ports_enabled) begin
      grid_valid_next = 1'b0;
    end else if (restart_request) begin
      source_queue.delete();
      source_grid = restart_grid;
      source_beat = 0;
      restart_request = 0;
      source_stale = 0;
      grid_valid_next = 1'b0;
    end else if (source_grid == null && source_queue.size() != 0) begin
      source_grid = source_queue.pop_front();
      source_beat = 0;
      grid_valid_next = 1'b0;
    end else if (grid_valid && grid_ready !== 1'b1) begin
      grid_valid_next = 1'b1;
    end else if (source_on && source_grid != null) begin
      grid_valid_next = 1'b1;
      grid_data_next = source_grid.beats[source_beat];
      offered_spare = 0;
    end else if (source_on) begin
      // Spare beats keep grid_valid high between frames, and the engine must take none
      grid_valid_next = 1'b1;
      grid_data_next = random.next();
      offered_spare = 1;
    end else begin
      grid_valid_next = 1'b0;
    end

    // Tracker for the next cycle
    sink_on = sink_spells.step();
    if (!ports_enabled) begin
      flow_ready_next = 1'b0;
    end else if (sink_hold_last && current_frame != null && current_frame.received == BLOCKS - 1) begin
      flow_ready_next = 1'b0;
    end else begin
      flow_ready_next = sink_on;
    end
  end

  // APB monitor for one wait state on every transfer and quiet outputs in reset
  always @(posedge pclk) begin
    bit quiet;
    bit live;
    pclk_cycle++;

    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      if (apb_high_edges == 0) apb_last_low_run = apb_low_edges;
      apb_low_edges = 0;
      if (apb_high_edges < 1000000) apb_high_edges++;
    end
    quiet = (!presetn && apb_low_edges >= RESET_EDGES + 1) || (presetn && apb_last_low_run >= 2 && apb_high_edges <= RESET_EDGES + 1);
    live = apb_ever_reset && ((presetn && apb_high_edges >= RESET_EDGES + 1) || (!presetn && apb_low_edges <= RESET_EDGES - 1));

    if (checking) begin
      if (quiet) begin
        if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0 || irq !== 1'b0) begin
          fail($sformatf("APB outputs not 0 in reset (pready %b pslverr %b prdata %h irq %b)",
                         pready, pslverr, prdata, irq));
        end
      end else if (apb_ever_reset) begin
        if (apb_acted) begin
          if (pready !== 1'b1) begin
            fail($sformatf("no pready in the third cycle of the transfer to %03h", apb_acted_address));
          end else if (pslverr !== !mapped(apb_acted_address)) begin
            fail($sformatf("pslverr %b for offset %03h", pslverr, apb_acted_address));
          end
        end else if (pready !== 1'b0) begin
          fail("pready without a transfer in its access phase");
        end
        if (prdata !== last_prdata && !(apb_acted && !apb_acted_write)) begin
          fail($sformatf("prdata changed from %h to %h without a read", last_prdata, prdata));
        end
        if ($isunknown(irq)) fail("irq unknown");
      end
    end

    if (trace_apb) begin
      $display("pclk %0d: presetn %b psel %b penable %b pwrite %b paddr %03h", pclk_cycle, presetn, psel,
               penable, pwrite, paddr);
      $display("  pready %b pslverr %b prdata %h irq %b live %b quiet %b", pready, pslverr, prdata, irq,
               live, quiet);
    end
    apb_acted = live && psel && penable && pready !== 1'b1;
    if (apb_acted) begin
      apb_acted_write = pwrite;
      apb_acted_address = paddr;
      apb_action_time = $realtime;
    end
    last_prdata = prdata;
    if (!presetn && apb_low_edges == RESET_EDGES) apb_ever_reset = 1;
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    grid_valid = grid_valid_next;
    grid_data = grid_data_next;
    flow_ready = flow_ready_next;
  end

  always @(posedge pclk) begin
    #(DRIVE_DELAY);
    psel = psel_next;
    penable = penable_next;
    pwrite = pwrite_next;
    paddr = paddr_next;
    pwdata = pwdata_next;
  end

  // APB master
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int waited;
    if ($realtime != pclk_rise_time) @(posedge pclk);
    psel_next = 1'b1;
    penable_next = 1'b0;
    pwrite_next = write;
    paddr_next = address;
    pwdata_next = write ? data : random.next();
    @(posedge pclk);
    penable_next = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB transfer to %03h never completed", address));
        break;
      end
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    psel_next = 1'b0;
    penable_next = 1'b0;
    apb_transfers++;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== !mapped(address)) fail($sformatf("write to %03h answered pslverr %b", address, error));
    if (address == ADDR_PENALTY) penalty_shadow = data[3:0];
    if (address == ADDR_CTRL && data[3]) prior_clear_pending = 1;
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== !mapped(address)) fail($sformatf("read of %03h answered pslverr %b", address, error));
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic poll_reg(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int max_reads,
                          output bit [31:0] data);
    for (int i = 0; i < max_reads; i++) begin
      read_reg(address, data);
      if ((data & mask) == expected) return;
    end
    fail($sformatf("register %03h still %h after %0d reads, waiting for %h under mask %h",
                   address, data, max_reads, expected, mask));
  endtask

  task automatic wait_reg(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int max_reads = 100);
    bit [31:0] data;
    poll_reg(address, mask, expected, max_reads, data);
  endtask

  // Waits on the streams
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_completed(int count, int max_cycles = 1500000);
    int waited;
    waited = 0;
    while (frames_completed < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("frame %0d did not complete within %0d cycles", count - 1, max_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_started(int count, int max_cycles = 1500000);
    int waited;
    waited = 0;
    while (frames_started < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("frame %0d did not start within %0d cycles", count - 1, max_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_words(int count, int max_cycles = 400000);
    int waited;
    waited = 0;
    while (current_frame == null || current_frame.received < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%0d flow words of a frame not seen within %0d cycles", count, max_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(int count, int max_cycles = 400000);
    int waited;
    waited = 0;
    while (source_beat < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%0d beats of a frame not taken within %0d cycles", count, max_cycles));
        finish_run();
      end
    end
  endtask

  // The source and tracker start again at a frame boundary
  task automatic source_restart(ofe_grid grid);
    @(posedge clk);
    restart_grid = grid;
    restart_request = 1;
    @(posedge clk);
  endtask

  task automatic source_push(ofe_grid grid);
    source_queue.push_back(grid);
    if (source_grid == null) source_stale = 0;
  endtask

  // No beat may be taken for a while, and grid_ready stays low
  task automatic expect_idle(int cycles);
    int beats;
    beats = beats_total;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (grid_ready !== 1'b0) begin
        fail("grid_ready is 1 while no frame runs");
        return;
      end
    end
    if (beats_total != beats) fail("beats taken while no frame runs");
  endtask

  // Resets
  task automatic core_reset_pulse(real assert_offset, int low_cycles, real release_offset);
    @(posedge clk);
    #(assert_offset);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(release_offset);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real assert_offset, int low_cycles, real release_offset);
    @(posedge pclk);
    #(assert_offset);
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #(release_offset);
    presetn = 1'b1;
    penalty_shadow = 0;
    prior_clear_pending = 0;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(10);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    wait_clk(6);
    wait_pclk(2);
    #(pclk_period * 0.61);
    presetn = 1'b1;
    wait_pclk(6);
    ports_enabled = 1;
  endtask

  // After a core reset the interrupt is read and cleared, and a frame is
  // started again unless a START that survived the reset has already done so
  task automatic recover_core(bit [31:0] control);
    bit [31:0] status;
    wait_pclk(60);
    expect_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET, IRQ_CORE_RESET);
    write_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET);
    read_reg(ADDR_STATUS, status);
    if (status[1]) fail("STATUS.CORE_RESET still 1 after the core left reset");
    if (!status[0] && source_beat == 0 && current_frame == null) begin
      write_reg(ADDR_CTRL, control);
    end else begin
      $display("a START kept through the reset started the frame");
    end
  endtask

  // Stalls
  task automatic stalls_off();
    source_spells.configure(0, 1, 1, 1, 1, 0);
    sink_spells.configure(0, 1, 1, 1, 1, 0);
  endtask

  task automatic stalls_light();
    source_spells.configure(200, 60, 6, 20, 200, 50);
    sink_spells.configure(200, 60, 6, 20, 200, 50);
  endtask


  // Reads and writes around events
  task automatic irq_after_write(bit [11:0] address, bit [31:0] data, bit old_level, bit new_level);
    write_reg(address, data);
    if (irq !== old_level) fail($sformatf("irq changed in the cycle of the write to %03h", address));
    @(posedge pclk);
    if (irq !== new_level) begin
      fail($sformatf("irq is %b one cycle after the write to %03h, expected %b", irq, address, new_level));
    end
  endtask

  task automatic wait_irq(bit level, int max_cycles = 20);
    for (int i = 0; i < max_cycles; i++) begin
      @(posedge pclk);
      if (irq === level) return;
    end
    fail($sformatf("irq did not become %b", level));
  endtask

  task automatic wait_last_word_waiting();
    int waited;
    waited = 0;
    while (!(current_frame != null && current_frame.received == BLOCKS - 1 && flow_valid === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 1500000) begin
        fail("the last flow word of the frame never came");
        finish_run();
      end
    end
  endtask

  // Back-to-back STATUS reads from a START write to the end of its frame
  task automatic busy_poll(int frame);
    bit [31:0] status;
    int reads;
    int after_end;
    reads = 0;
    after_end = 0;
    forever begin
      read_reg(ADDR_STATUS, status);
      reads++;
      if (frames_completed <= frame || apb_action_time <= frame_end_time) begin
        if (!status[0]) begin
          fail($sformatf("STATUS.BUSY read 0 after the START write, before frame %0d ended", frame));
          wait_completed(frame + 1);
        end
      end else if (!status[0]) begin
        break;
      end else begin
        after_end++;
        if (after_end > 40) begin
          fail("STATUS.BUSY still 1 long after the frame ended");
          break;
        end
      end
    end
    repeat (8) begin
      read_reg(ADDR_STATUS, status);
      if (status[0]) fail("STATUS.BUSY read 1 again with no frame");
    end
    $display("STATUS.BUSY read 1 in %0d back-to-back reads during frame %0d", reads - 1, frame);
  endtask

  // A core reset with STATUS read back-to-back across it
  task automatic core_reset_polled(real assert_offset, int low_cycles, real release_offset);
    bit stop;
    bit seen;
    bit [31:0] status;
    stop = 0;
    seen = 0;
    status = 0;
    fork
      begin
        core_reset_pulse(assert_offset, low_cycles, release_offset);
        stop = 1;
      end
      begin
        while (!stop) begin
          read_reg(ADDR_STATUS, status);
          if (status[1]) seen = 1;
        end
        repeat (10) read_reg(ADDR_STATUS, status);
        if (status[1]) fail("STATUS.CORE_RESET still 1 after the core reset ended");
      end
    join
    if (!seen) fail($sformatf("STATUS.CORE_RESET never read 1 during a core reset of %0d cycles", low_cycles));
  endtask

  task automatic expect_core_reset_seen();
    wait_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET, IRQ_CORE_RESET, 20);
    wait_irq(1'b1);
    irq_after_write(ADDR_IRQ_STATUS, IRQ_CORE_RESET, 1'b1, 1'b0);
  endtask

  // Back-to-back frames with the source always valid and the tracker always ready
  task automatic test_workload();
    ofe_grid frames [$];
    longint unsigned frame_cycles;
    int count;
    count = (frame_goal < 2) ? 2 : frame_goal;
    stalls_off();
    scene.choose_kinds(150, 150, 100);
    for (int i = 0; i < count; i++) begin
      frames.push_back(scene.make(40));
      scene.drift();
    end
    power_on_reset();

    write_reg(ADDR_PENALTY, 2);
    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    foreach (frames[i]) source_push(frames[i]);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    wait_started(count);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    wait_completed(count);

    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, count, 40);
    wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 10);
    wait_irq(1'b1);
    irq_after_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, 1'b1, 1'b0);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_idle(2000);

    frame_cycles = first_beat_cycle[1] - first_beat_cycle[0];
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE workload_from_ns %0d", longint'(first_beat_time));
    $display("FIGURE workload_to_ns %0d", longint'(frame_end_time));
    if (frame_cycles > 200000) fail($sformatf("frames start %0d cycles apart, over 200000", frame_cycles));
  endtask

  // Random stalls on both streams, short and long spells
  task automatic test_stalls();
    ofe_grid frames [$];
    int count;
    count = frame_goal;
    if (seed % 2 == 1) begin
      source_spells.configure(300, 40, 8, 200, 2000, 30);
      sink_spells.configure(350, 40, 12, 3000, 8000, 6);
    end else begin
      source_spells.configure(150, 200, 4, 500, 4000, 60);
      sink_spells.configure(200, 80, 30, 6000, 20000, 12);
    end
    scene.choose_kinds(200, 200, 150);
    for (int i = 0; i < count; i++) begin
      frames.push_back(scene.make(40));
      scene.drift();
    end
    power_on_reset();

    write_reg(ADDR_PENALTY, seed % 16);
    foreach (frames[i]) source_push(frames[i]);
    if (seed % 2 == 1) begin
      // Continuous mode, stopped by clearing ENABLE during the last frame
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
      wait_started(count, 3000000);
      write_reg(ADDR_CTRL, 32'h0);
    end else begin
      // Single frames, each further one started by a START written during the one before
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
      for (int i = 1; i < count; i++) begin
        wait_started(i, 3000000);
        wait_words(100, 3000000);
        write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
      end
    end
    wait_completed(count, 3000000);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, count, 40);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_idle(2000);
  endtask

  // Register map, access types, interrupt and PENALTY written around frame starts
  task automatic test_apb();
    bit [11:0] unmapped [5];
    ofe_grid first;
    ofe_grid second;
    stalls_off();
    scene.choose_kinds(100, 150, 100);
    first = scene.make(40);
    scene.drift();
    second = scene.make(40);
    unmapped = '{12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
    power_on_reset();

    // Reset values, also through byte offsets within a register
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 0);
    expect_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_IRQ_STATUS, 0);
    expect_reg(ADDR_IRQ_ENABLE, 0);
    expect_reg(ADDR_PENALTY, 0);
    expect_reg(ADDR_FRAME_COUNT, 0);
    expect_reg(12'h003, ID_VALUE);
    expect_reg(12'h016, 0);

    // Unmapped offsets answer pslverr, read 0 and ignore writes
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 0);
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0);
    end

    // Read-only registers ignore writes without error
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_FRAME_COUNT, 0);

    // Read-write fields, with reserved bits reading 0
    write_reg(ADDR_PENALTY, 32'hFFFF_FFFF);
    expect_reg(ADDR_PENALTY, 32'hF);
    write_reg(ADDR_PENALTY, 32'h5);
    expect_reg(ADDR_PENALTY, 32'h5);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_CTRL, 32'hFFFF_FFF3);
    expect_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
    write_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_PENALTY, 32'h5);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_idle(200);

    // Pending bits are held while the core is in reset, and writing 0 leaves them
    @(posedge clk);
    #4.1;
    rst_n = 1'b0;
    wait_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 20);
    expect_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET);
    if (irq !== 1'b0) fail("irq is 1 with IRQ_ENABLE at 0");
    write_reg(ADDR_CTRL, CTRL_START);
    expect_reg(ADDR_CTRL, CTRL_START);
    expect_reg(ADDR_STATUS, STATUS_BUSY | STATUS_CORE_RESET | STATUS_START_PENDING);
    write_reg(ADDR_CTRL, CTRL_PRIOR_CLEAR);
    expect_reg(ADDR_CTRL, CTRL_START | CTRL_PRIOR_CLEAR);
    write_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, CTRL_START | CTRL_PRIOR_CLEAR);
    @(posedge clk);
    #7.7;
    rst_n = 1'b1;

    // With ENABLE at 0 the core takes both bits and drops the START
    wait_reg(ADDR_CTRL, 32'hF, 32'h0, 40);
    wait_reg(ADDR_STATUS, 32'h7, 32'h0, 40);
    expect_idle(1000);

    // IRQ_STATUS is write-one-to-clear, and irq follows a write one cycle later
    expect_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET);
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    expect_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET);
    write_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET);
    irq_after_write(ADDR_IRQ_ENABLE, IRQ_CORE_RESET, 1'b0, 1'b1);
    irq_after_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE, 1'b1, 1'b0);
    irq_after_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_CORE_RESET, 1'b0, 1'b1);
    irq_after_write(ADDR_IRQ_STATUS, IRQ_CORE_RESET, 1'b1, 1'b0);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);

    // PENALTY written just before and just after the START that starts a frame
    next_lambdas = '{3, 9};
    source_push(first);
    source_push(second);
    write_reg(ADDR_PENALTY, 3);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    write_reg(ADDR_PENALTY, 9);
    wait_started(1);

    // PENALTY written just before and just after the end of the frame, which
    // starts the next one in continuous mode
    sink_hold_last = 1;
    wait_last_word_waiting();
    write_reg(ADDR_PENALTY, 12);
    next_lambdas = '{12, 6};
    sink_hold_last = 0;
    write_reg(ADDR_PENALTY, 6);
    wait_started(2);
    wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 20);
    wait_irq(1'b1);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 1, 20);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    irq_after_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, 1'b1, 1'b0);

    wait_completed(2);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 2, 40);
    wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 10);
    wait_irq(1'b1);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_reg(ADDR_CTRL, CTRL_ENABLE);
    expect_idle(1000);
  endtask

  // Empty regions with lambda 0 and 15, evidence on the frame edges, PRIOR_CLEAR
  task automatic test_edges();
    ofe_grid sparse_first;
    ofe_grid sparse_second;
    ofe_grid textured;
    stalls_off();
    scene.choose_kinds(700, 600, 100);
    sparse_first = scene.make(6);
    scene.drift();
    sparse_second = scene.make(6);
    scene.drift();
    scene.choose_kinds(0, 0, 200);
    textured = scene.make(40);
    power_on_reset();

    source_push(sparse_first);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    busy_poll(0);

    write_reg(ADDR_PENALTY, 15);
    source_push(sparse_second);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_completed(2);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);

    write_reg(ADDR_CTRL, CTRL_PRIOR_CLEAR);
    wait_reg(ADDR_CTRL, CTRL_PRIOR_CLEAR, 0, 40);
    expect_idle(200);
    source_push(textured);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_completed(3);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 3, 40);
  endtask

  // rst_n alone in mid-traffic, across the clk cycle, and after 30,000 beats
  task automatic test_reset_core();
    ofe_grid first;
    ofe_grid cut;
    ofe_grid last;
    real offsets [5];
    offsets = '{0.9, 3.1, 5.6, 8.2, 11.7};
    stalls_light();
    scene.choose_kinds(150, 150, 100);
    first = scene.make(40);
    scene.drift();
    cut = scene.make(40);
    scene.drift();
    last = scene.make(40);
    power_on_reset();

    write_reg(ADDR_PENALTY, 4);
    write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
    source_push(first);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_completed(1);
    wait_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, 20);
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);

    for (int i = 0; i < 5; i++) begin
      source_restart(cut);
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
      wait_words(8 + 11 * i);
      core_reset_polled(offsets[i], 20 + 3 * i, offsets[(i + 2) % 5]);
      expect_core_reset_seen();
      expect_reg(ADDR_IRQ_STATUS, 0);
      expect_reg(ADDR_PENALTY, 4);
      expect_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
      expect_reg(ADDR_CTRL, CTRL_ENABLE);
      expect_reg(ADDR_FRAME_COUNT, 1);
      expect_idle(300);
    end

    source_restart(cut);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_beats(30000);
    core_reset_polled(4.4, 24, 7.1);
    expect_core_reset_seen();
    expect_reg(ADDR_FRAME_COUNT, 1);

    source_restart(last);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_completed(2);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 2, 40);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_idle(500);
  endtask

  // presetn alone in mid-frame, with accesses started in each of the first cycles after it
  task automatic apb_reset_then_access(real assert_offset, int low_cycles, real release_offset,
                                       int start_edge, bit write);
    bit [31:0] data;
    apb_reset_pulse(assert_offset, low_cycles, release_offset);
    @(posedge pclk);
    repeat (start_edge) @(posedge pclk);
    if (write) begin
      write_reg(ADDR_PENALTY, start_edge + 1);
      expect_reg(ADDR_PENALTY, start_edge + 1);
    end else begin
      read_reg(ADDR_ID, data);
      if (data !== ID_VALUE) fail($sformatf("ID read %h right after presetn", data));
      expect_reg(ADDR_PENALTY, 0);
    end
  endtask

  task automatic apb_reset_in_flight(real assert_offset, int low_cycles, real release_offset, int variant);
    bit done;
    bit [31:0] data;
    done = 0;
    data = 0;
    if (variant == 0) begin
      // A read whose access phase meets the reset
      @(posedge pclk);
      fork
        begin
          read_reg(ADDR_ID, data);
          done = 1;
        end
      join_none
      #(assert_offset);
      presetn = 1'b0;
      repeat (low_cycles) @(posedge pclk);
      #(release_offset);
      presetn = 1'b1;
    end else if (variant == 1) begin
      // A read whose setup cycle falls in reset
      @(posedge pclk);
      #(assert_offset);
      presetn = 1'b0;
      repeat (low_cycles) @(posedge pclk);
      fork
        begin
          read_reg(ADDR_ID, data);
          done = 1;
        end
      join_none
      #(release_offset);
      presetn = 1'b1;
    end else begin
      // A write that completes just as the reset arrives, and is then lost
      @(posedge pclk);
      fork
        begin
          write_reg(ADDR_IRQ_ENABLE, 32'h3);
          done = 1;
          data = ID_VALUE;
        end
      join_none
      @(posedge pclk);
      #(assert_offset);
      presetn = 1'b0;
      repeat (low_cycles) @(posedge pclk);
      #(release_offset);
      presetn = 1'b1;
    end
    penalty_shadow = 0;
    wait (done);
    if (data !== ID_VALUE) fail($sformatf("ID read %h across presetn", data));
    expect_reg(ADDR_PENALTY, 0);
  endtask

  task automatic test_reset_apb();
    ofe_grid frame;
    real offsets [11];
    offsets = '{1.3, 7.9, 13.7, 19.2, 24.1, 4.4, 10.6, 16.2, 21.8, 2.9, 12.4};
    stalls_light();
    scene.choose_kinds(150, 150, 100);
    frame = scene.make(40);
    power_on_reset();

    write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
    core_reset_pulse(5.3, 12, 2.2);
    wait_reg(ADDR_IRQ_STATUS, IRQ_CORE_RESET, IRQ_CORE_RESET, 20);
    wait_irq(1'b1);

    write_reg(ADDR_PENALTY, 6);
    source_push(frame);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    wait_started(1);

    for (int i = 0; i < 11; i++) begin
      wait_beats(3000 + 5200 * i);
      if (i < 8) begin
        apb_reset_then_access(offsets[i], 4 + i % 3, offsets[(i + 4) % 11] * 0.9, i % 4, i >= 4);
      end else begin
        apb_reset_in_flight(offsets[i] * 0.5, 4 + i % 3, offsets[(i + 3) % 11] * 0.9, i - 8);
      end
      expect_reg(ADDR_CTRL, 0);
      expect_reg(ADDR_IRQ_ENABLE, 0);
      expect_reg(ADDR_IRQ_STATUS, 0);
      expect_reg(ADDR_FRAME_COUNT, 0);
      expect_reg(ADDR_STATUS, STATUS_BUSY);
      if (irq !== 1'b0) fail("irq is 1 after presetn");
    end

    wait_completed(1);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 1, 40);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    expect_reg(ADDR_CTRL, 0);
    expect_idle(3000);
  endtask

  // Both resets at their minimum length from a random start, alone and together,
  // then writes made while rst_n is held
  task automatic test_reset_min();
    ofe_grid frame;
    ofe_grid last;
    real core_minimum;
    real apb_minimum;
    core_minimum = 8 * clk_period;
    apb_minimum = 4 * pclk_period;
    stalls_light();
    scene.choose_kinds(150, 150, 100);
    frame = scene.make(40);
    scene.drift();
    last = scene.make(40);

    // Both held from time 0 for exactly their minimum length
    #(100.0 - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);
    ports_enabled = 1;
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 0);
    expect_reg(ADDR_IRQ_ENABLE, 0);
    expect_reg(ADDR_PENALTY, 0);
    expect_reg(ADDR_FRAME_COUNT, 0);
    wait_reg(ADDR_STATUS, 32'h7, 0, 10);
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_CORE_RESET);
    expect_reg(ADDR_IRQ_STATUS, 0);
    expect_idle(300);

    // presetn alone at its minimum in mid-frame
    write_reg(ADDR_PENALTY, 3);
    source_push(frame);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_words(20);
    @(posedge pclk);
    #7.3;
    presetn = 1'b0;
    #(apb_minimum);
    presetn = 1'b1;
    penalty_shadow = 0;
    wait_pclk(1);
    expect_reg(ADDR_PENALTY, 0);
    expect_reg(ADDR_CTRL, 0);
    expect_reg(ADDR_FRAME_COUNT, 0);
    expect_reg(ADDR_STATUS, STATUS_BUSY);
    write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);

    // rst_n alone at its minimum in mid-frame
    wait_words(60);
    @(posedge clk);
    #3.3;
    rst_n = 1'b0;
    #(core_minimum);
    rst_n = 1'b1;
    expect_core_reset_seen();

    // Both at their minimum in mid-frame
    source_restart(frame);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_words(30);
    @(posedge clk);
    #5.1;
    rst_n = 1'b0;
    #3.0;
    presetn = 1'b0;
    #(core_minimum - 3.0);
    rst_n = 1'b1;
    #(apb_minimum - core_minimum + 3.0);
    presetn = 1'b1;
    penalty_shadow = 0;
    wait_pclk(8);
    expect_reg(ADDR_CTRL, 0);
    expect_reg(ADDR_PENALTY, 0);
    expect_reg(ADDR_FRAME_COUNT, 0);
    wait_reg(ADDR_STATUS, 32'h7, 0, 10);
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_CORE_RESET);
    expect_idle(300);

    // Writes while rst_n is held with presetn released take effect at its release
    @(posedge clk);
    #2.6;
    rst_n = 1'b0;
    wait_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 20);
    write_reg(ADDR_PENALTY, 5);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    expect_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    expect_reg(ADDR_STATUS, STATUS_BUSY | STATUS_CORE_RESET | STATUS_START_PENDING);
    source_restart(last);
    @(posedge clk);
    #9.4;
    rst_n = 1'b1;
    wait_started(frames_started + 1, 2000);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    wait_completed(1);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 1, 40);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_idle(500);
  endtask

  // Resets swept over the snapshot handshake that takes a START
  task automatic test_reset_sweep();
    ofe_grid frame;
    ofe_grid last;
    int core_steps;
    int apb_steps;
    if (!$value$plusargs("core_steps=%d", core_steps)) core_steps = 20;
    if (!$value$plusargs("apb_steps=%d", apb_steps)) apb_steps = 12;
    stalls_off();
    scene.choose_kinds(150, 150, 100);
    frame = scene.make(40);
    scene.drift();
    last = scene.make(40);
    power_on_reset();
    write_reg(ADDR_PENALTY, 7);
    write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);

    for (int i = 0; i < core_steps; i++) begin
      real delay;
      int lead;
      delay = 2.0 * pclk_period - 60.0 + 13.1 * i + 6.55 * ((seed + 1) % 2);
      lead = 0;
      while (delay < 0.0) begin
        lead++;
        delay += pclk_period;
      end
      source_restart(frame);
      @(posedge pclk);
      fork
        begin
          repeat (lead) @(posedge pclk);
          write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
        end
        begin
          #(delay);
          rst_n = 1'b0;
          wait_clk(4);
          source_restart(frame);
          wait_clk(4);
          #(0.3 * clk_period);
          rst_n = 1'b1;
        end
      join
      recover_core(CTRL_ENABLE | CTRL_START);
      wait_words(64);
      core_reset_pulse(2.0, 10, 4.0);
      expect_core_reset_seen();
    end

    for (int i = 0; i < apb_steps; i++) begin
      real delay;
      real reset_time;
      int lead;
      bit [31:0] status;
      delay = 2.0 * pclk_period - 60.0 + 11.3 * i + 5.65 * ((seed + 1) % 2);
      lead = 0;
      while (delay < 0.0) begin
        lead++;
        delay += pclk_period;
      end
      source_restart(frame);
      reset_time = 1.0e9;
      @(posedge pclk);
      fork
        // A START that acts after the reset meets PENALTY at its reset value
        begin
          repeat (lead) @(posedge pclk);
          write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
          next_lambdas.delete();
          next_lambdas.push_back((apb_action_time <= reset_time + 2.0 * pclk_period) ? 7 : 0);
        end
        begin
          #(delay);
          reset_time = $realtime;
          presetn = 1'b0;
          #(5.0 * pclk_period);
          presetn = 1'b1;
        end
      join
      wait_pclk(60);
      expect_reg(ADDR_PENALTY, 0);
      write_reg(ADDR_PENALTY, 7);
      write_reg(ADDR_IRQ_ENABLE, IRQ_CORE_RESET);
      read_reg(ADDR_STATUS, status);
      if (!status[0] && source_beat == 0 && current_frame == null) begin
        write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
      end else begin
        $display("a frame started before the START of the recovery");
      end
      wait_words(64);
      core_reset_pulse(2.0, 10, 4.0);
      expect_core_reset_seen();
    end

    source_restart(last);
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_completed(1);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 1, 40);
  endtask

  // Resets at the end of a frame, where the next one starts
  task automatic test_frame_end();
    ofe_grid frames [4];
    bit [31:0] count;
    bit [31:0] status;
    int core_delay;
    int apb_delay;
    int completed;
    core_delay = 1 + (seed * 7) % 16;
    apb_delay = seed % 4;
    stalls_off();
    scene.choose_kinds(150, 150, 100);
    foreach (frames[i]) begin
      frames[i] = scene.make(40);
      scene.drift();
    end
    power_on_reset();
    write_reg(ADDR_PENALTY, 5);
    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_CORE_RESET);

    // rst_n while the last word of the frame waits, so the frame ends without FRAME_DONE
    if (seed % 2 == 1) begin
      source_push(frames[0]);
      sink_hold_last = 1;
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
      wait_last_word_waiting();
      wait_clk(3);
      @(posedge clk);
      #4.7;
      rst_n = 1'b0;
      wait_clk(4);
      sink_hold_last = 0;
      source_restart(frames[1]);
      wait_clk(6);
      #3.1;
      rst_n = 1'b1;
      if (frames_completed != 0) fail("the frame cut at its last word was counted as complete");
      recover_core(CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
      expect_reg(ADDR_FRAME_COUNT, 0);
      expect_reg(ADDR_IRQ_STATUS, 0);
      completed = 1;
    end else begin
      source_push(frames[1]);
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
      completed = 1;
    end

    // rst_n a few cycles after the last word, while the next frame is being started
    source_push(frames[2]);
    wait_completed(completed);
    wait_clk(core_delay);
    @(posedge clk);
    #2.2;
    rst_n = 1'b0;
    wait_clk(4);
    source_restart(frames[2]);
    wait_clk(5);
    #1.9;
    rst_n = 1'b1;
    recover_core(CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_START);
    read_reg(ADDR_FRAME_COUNT, count);
    if (count > completed) fail($sformatf("FRAME_COUNT %0d after %0d complete frames", count, completed));
    write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    source_push(frames[3]);

    // presetn a few pclk cycles after the last word. The next frame starts with the
    // snapshot taken before the reset, or the core stops and is started again.
    wait_completed(completed + 1);
    wait_pclk(apb_delay);
    @(posedge pclk);
    #6.6;
    presetn = 1'b0;
    wait_pclk(5);
    #3.3;
    presetn = 1'b1;
    wait_pclk(60);
    expect_reg(ADDR_PENALTY, 0);
    write_reg(ADDR_PENALTY, 5);
    read_reg(ADDR_STATUS, status);
    if (!status[0] && source_beat == 0 && current_frame == null) begin
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    end else begin
      $display("the frame after the APB reset started from the earlier snapshot");
    end
    wait_completed(completed + 2);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    read_reg(ADDR_FRAME_COUNT, count);
    if (count < 1 || count > 2) begin
      fail($sformatf("FRAME_COUNT %0d after the APB reset and one more frame", count));
    end
    expect_idle(500);
  endtask

  // CTRL written at every pclk offset around the snapshot that follows a
  // frame end. The write sets CONTINUOUS and PRIOR_CLEAR, so one that reaches
  // the snapshot starts the next frame at once with zero priors, and one that
  // misses it leaves the core idle until the bench writes START.
  task automatic test_ctrl_late();
    ofe_grid frames [$];
    bit [31:0] late;
    int steps;
    int started;
    int completed;
    int missed;
    if (!$value$plusargs("late_steps=%d", steps)) steps = 7;
    late = CTRL_ENABLE | CTRL_CONTINUOUS | CTRL_PRIOR_CLEAR;
    stalls_off();
    scene.choose_kinds(150, 150, 100);
    for (int i = 0; i <= steps; i++) begin
      frames.push_back(scene.make(40));
      scene.drift();
    end
    power_on_reset();
    penalty_shadow = 0;
    prior_clear_pending = 0;
    started = frames_started;
    completed = frames_completed;

    write_reg(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    write_reg(ADDR_PENALTY, 9);
    source_push(frames[0]);
    sink_hold_last = 1;
    write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
    wait_started(started + 1);
    missed = -1;

    for (int step = 0; step < steps; step++) begin
      real action_time;
      bit direct;
      string outcome;

      // Settings of the next frame, written long before this one ends
      write_reg(ADDR_PENALTY, 2 + (step * 5) % 14);
      source_push(frames[step + 1]);
      wait_last_word_waiting();

      // Last word released at pclk edge P + 2, CTRL written at edge P + 2 + step
      @(posedge pclk);
      fork
        begin
          wait_pclk(2);
          sink_hold_last = 0;
        end
        begin
          wait_pclk(step);
          write_reg(ADDR_CTRL, late);
          action_time = apb_action_time;
        end
      join
      wait_completed(completed + step + 1);
      sink_hold_last = 1;
      wait_pclk(60);
      direct = frames_started > started + step + 1;
      outcome = direct ? "the next frame started from the frame-end snapshot" : "the core stopped";
      $display("offset %0d, CTRL written %0.1f ns after the last word of frame %0d: %s", step,
               action_time - frame_end_time, frames_completed - 1, outcome);

      // Frame end
      expect_reg(ADDR_FRAME_COUNT, step + 1);
      expect_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
      if (irq !== 1'b1) fail($sformatf("irq is 0 after frame %0d ended", frames_completed - 1));
      irq_after_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, 1'b1, 1'b0);

      // Either the whole write reached the snapshot or none of it did
      if (direct) begin
        if (missed >= 0) begin
          fail($sformatf("CTRL write at offset %0d reached the frame-end snapshot, one at offset %0d had missed it",
                         step, missed));
        end
        expect_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_CONTINUOUS);
        expect_reg(ADDR_STATUS, STATUS_BUSY);
      end else begin
        if (action_time < frame_end_time) fail("CTRL written before the last flow word missed the frame-end snapshot");
        if (missed < 0) missed = step;
        wait_reg(ADDR_CTRL, 32'hF, CTRL_ENABLE | CTRL_CONTINUOUS, 20);
        expect_reg(ADDR_STATUS, 0);
        expect_idle(200);
        write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_START);
        wait_started(started + step + 2, 2000);
        expect_reg(ADDR_STATUS, STATUS_BUSY);
      end
      write_reg(ADDR_CTRL, CTRL_ENABLE);
    end

    // The sweep must cross the copy and go on past it
    if (missed < 0 || missed > steps - 2) begin
      fail($sformatf("the sweep does not reach two offsets past the frame-end snapshot (first miss %0d of %0d)",
                     missed, steps));
    end
    $display("CTRL writes at offsets 0 to %0d reached the frame-end snapshot, %0d to %0d missed it", missed - 1,
             missed, steps - 1);

    sink_hold_last = 0;
    wait_completed(completed + steps + 1);
    wait_reg(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, steps + 1, 40);
    wait_reg(ADDR_STATUS, STATUS_BUSY, 0, 40);
    expect_reg(ADDR_CTRL, CTRL_ENABLE);
    expect_idle(500);
  endtask

  initial begin
    // Every variable is set here, so that a random start state of the bench is harmless
    errors = 0;
    checking = 0;
    ports_enabled = 0;
    clk_cycle = 0;
    pclk_cycle = 0;
    clk_rise_time = -1.0;
    pclk_rise_time = -1.0;
    penalty_shadow = 0;
    prior_clear_pending = 0;
    frames_started = 0;
    frames_completed = 0;
    frames_cut = 0;
    words_total = 0;
    beats_total = 0;
    frame_end_time = 0.0;
    first_beat_time = 0.0;
    source_beat = 0;
    offered_spare = 0;
    restart_request = 0;
    source_stale = 0;
    sink_hold_last = 0;
    last_flow_valid = 0;
    last_flow_ready = 0;
    last_flow_data = 16'h0;
    stall_cycles = 0;
    stall_beats = 0;
    longest_stall = 0;
    most_stall_beats = 0;
    core_low_edges = 0;
    core_high_edges = 1000000;
    core_last_low_run = 0;
    core_ever_reset = 0;
    flow_quiet = 0;
    apb_low_edges = 0;
    apb_high_edges = 1000000;
    apb_last_low_run = 0;
    apb_ever_reset = 0;
    apb_acted = 0;
    apb_acted_write = 0;
    apb_acted_address = 12'h0;
    last_prdata = 32'h0;
    apb_transfers = 0;
    apb_action_time = 0.0;
    current_frame = null;
    source_grid = null;
    restart_grid = null;
    rst_n = 1'b0;
    presetn = 1'b0;
    grid_valid = 1'b0;
    grid_data = 32'h0;
    flow_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
    grid_valid_next = 1'b0;
    grid_data_next = 32'h0;
    flow_ready_next = 1'b0;
    psel_next = 1'b0;
    penable_next = 1'b0;
    pwrite_next = 1'b0;
    paddr_next = 12'h0;
    pwdata_next = 32'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    if (!$value$plusargs("pclk_ns=%f", pclk_period)) pclk_period = 25.0;
    if (!$value$plusargs("watchdog_ms=%f", watchdog_ms)) watchdog_ms = 40.0;
    if (!$value$plusargs("frames=%d", frame_goal)) frame_goal = 1;
    trace_apb = $test$plusargs("trace_apb");
    pclk_phase = 3.7;
    $timeformat(-9, 3, " ns", 12);

    reference = new();
    random = new(seed);
    scene = new(seed * 7 + 3);
    source_spells = new(seed * 11 + 5);
    sink_spells = new(seed * 13 + 9);

    #2.0;
    checking = 1;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    // A run may hold several tests, separated by commas, one after the other
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          case (test_name.substr(first, i - 1))
            "workload": test_workload();
            "stalls": test_stalls();
            "apb": test_apb();
            "edges": test_edges();
            "reset_core": test_reset_core();
            "reset_apb": test_reset_apb();
            "reset_min": test_reset_min();
            "reset_sweep": test_reset_sweep();
            "frame_end": test_frame_end();
            "ctrl_late": test_ctrl_late();
            default: fail($sformatf("unknown test %s", test_name.substr(first, i - 1)));
          endcase
          first = i + 1;
        end
      end
    end
    finish_run();
  end

endmodule
