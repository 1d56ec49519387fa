`timescale 1ns / 1ps

// Control outputs of the RTL after reset, from an all-X start
module four_state_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 25.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 300;
  localparam int REPORT_LIMIT = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        grid_valid = 1'b0;
  logic [31:0] grid_data = '0;
  logic        grid_ready;
  logic        flow_valid;
  logic [15:0] flow_data;
  logic        flow_ready = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  ofe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .grid_valid (grid_valid),
    .grid_data  (grid_data),
    .grid_ready (grid_ready),
    .flow_valid (flow_valid),
    .flow_data  (flow_data),
    .flow_ready (flow_ready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq)
  );

  // Clocks
  // pclk starts at a phase drawn from the seed, as the clocks are unrelated.
  real pclk_phase;

  initial begin
    pclk_phase = real'($urandom_range(999)) * PCLK_PERIOD / 1000.0;
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
      end
    join_none
  end

  // Reset pulses of exactly the minimum length
  // Both resets are low from time 0, as at power-up. Later pulses start at a
  // drawn point of their clock's cycle.
  task automatic pulse_core_reset(bit at_start);
    if (!at_start) begin
      #(real'($urandom_range(999)) * CLK_PERIOD / 1000.0);
      rst_n = 1'b0;
    end
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(bit at_start);
    if (!at_start) begin
      #(real'($urandom_range(999)) * PCLK_PERIOD / 1000.0);
      presetn = 1'b0;
    end
    #(RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // Output checks
  localparam int OUTPUTS = 7;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "grid_ready", "flow_valid", "flow_data", "pready", "pslverr", "irq", "prdata"
  };

  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  task automatic sample(int index, logic [31:0] value, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (unknown[index] <= REPORT_LIMIT) begin
        $display("%0.2f ns: %s is %h", $realtime, OUTPUT_NAMES[index], value);
      end
    end
  endtask

  // Core outputs are read at clk edges, register outputs at pclk edges
  always @(posedge clk) begin
    if (core_checking) begin
      sample(0, 32'(grid_ready), $isunknown(grid_ready));
      sample(1, 32'(flow_valid), $isunknown(flow_valid));
      sample(2, 32'(flow_data), $isunknown(flow_data));
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      sample(3, 32'(pready), $isunknown(pready));
      sample(4, 32'(pslverr), $isunknown(pslverr));
      sample(5, 32'(irq), $isunknown(irq));
      sample(6, prdata, $isunknown(prdata));
    end
  end

  // Sequence
  initial begin
    int passed;
    int failed;

    // Both resets from the start
    // Each domain's outputs are checked from the end of its own pulse on.
    fork
      begin
        pulse_core_reset(1'b1);
        core_checking = 1'b1;
      end
      begin
        pulse_apb_reset(1'b1);
        apb_checking = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Core reset alone
    pulse_core_reset(1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // APB reset alone
    pulse_apb_reset(1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Both again, starting in different cycles
    fork
      pulse_core_reset(1'b0);
      begin
        repeat ($urandom_range(RESET_CYCLES)) @(posedge clk);
        pulse_apb_reset(1'b0);
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Verdict
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed++;
        $display("PASS %s: known at all %0d samples", OUTPUT_NAMES[index], samples[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown at %0d of %0d samples", OUTPUT_NAMES[index], unknown[index],
                 samples[index]);
      end
    end
    $display("outputs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
