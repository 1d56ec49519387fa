// Behavioural model of the kit's clock gate with test enable, for the
// project's own quick simulations (sign-off builds its own from Liberty).
// The latch is open while CLK is low.
// verilator lint_off LATCH
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
