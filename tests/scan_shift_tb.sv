`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 7;
  localparam real PERIOD = 40.0;
  localparam real PCLK_OFFSET = 13.0;
  localparam int REPORT_LIMIT = 4;

  // Walking one, 0011, walking zero, then a one before a long run of zeros
  localparam int SEQUENCE_BITS = 64 + 32 + 64 + 16;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Shift clocks at 25 MHz
  // pclk runs at the same rate with its own phase, as the two clocks are unrelated.
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2 + PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Shift sequence
  logic [SEQUENCE_BITS-1:0] sequence_bits;

  initial begin
    int index;
    index = 0;
    for (int group = 0; group < 8; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        sequence_bits[index++] = (bit_index == group);
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      sequence_bits[index++] = bit_index[1];
    end
    for (int group = 0; group < 8; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        sequence_bits[index++] = (bit_index != group);
      end
    end
    sequence_bits[index++] = 1'b1;
    while (index < SEQUENCE_BITS) begin
      sequence_bits[index++] = 1'b0;
    end
  end

  // Each chain starts at its own point of the sequence, so that two chains
  // that exchange flops never carry the same bits.
  function automatic logic chain_bit(int chain, int cycle);
    if (cycle < 0 || cycle >= SEQUENCE_BITS) return 1'b0;
    return sequence_bits[(cycle + 23 * chain) % SEQUENCE_BITS];
  endfunction

  // Chain lengths
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d given", chain);
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Compare of one shift cycle
  // The bit applied before edge k reaches scan_out after edge k + length - 1,
  // so it is read just before edge k + length.
  task automatic compare(int chain, int cycle);
    int applied;
    logic expected;
    applied = cycle - length[chain];
    if (applied < 0 || applied >= SEQUENCE_BITS) return;
    expected = chain_bit(chain, applied);
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      if (first_error[chain] < 0) first_error[chain] = cycle;
      if (errors[chain] <= REPORT_LIMIT) begin
        $display("chain %0d: shift cycle %0d, bit %0d of the sequence: scan_out %b, expected %b",
                 chain, cycle, applied, scan_out[chain], expected);
      end
    end
  endtask

  function automatic int longest(int first, int last);
    int result;
    result = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] > result) result = length[chain];
    end
    return result;
  endfunction

  // Shift on clk
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the capturing edge.
  bit clk_done = 1'b0;

  initial begin
    int cycles;
    #1;
    cycles = longest(0, CLK_CHAINS - 1) + SEQUENCE_BITS;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CLK_CHAINS; chain++) begin
        compare(chain, cycle);
        scan_in[chain] = chain_bit(chain, cycle);
      end
    end
    clk_done = 1'b1;
  end

  // Shift on pclk
  bit pclk_done = 1'b0;

  initial begin
    int cycles;
    #1;
    cycles = length[CHAINS - 1] + SEQUENCE_BITS;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge pclk);
      compare(CHAINS - 1, cycle);
      scan_in[CHAINS - 1] = chain_bit(CHAINS - 1, cycle);
    end
    pclk_done = 1'b1;
  end

  // Verdict
  initial begin
    int passed;
    int failed;
    wait (clk_done && pclk_done);
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = (chain < CLK_CHAINS) ? "clk" : "pclk";
      if (errors[chain] == 0 && checked[chain] == SEQUENCE_BITS) begin
        passed++;
        $display("PASS chain %0d (%s): %0d flops, %0d bits out after %0d shift cycles",
                 chain, clock_name, length[chain], checked[chain], length[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d (%s): %0d flops, %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, clock_name, length[chain], errors[chain], checked[chain], first_error[chain]);
      end
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
