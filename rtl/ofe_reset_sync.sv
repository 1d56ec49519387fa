// Reset synchronizer: both edges of the reset are taken through two flops,
// so the domain enters and leaves reset only just after a clock edge.
// rst_n_early is one cycle ahead, for flops with a synchronous reset that
// must clear at the same edge as the asynchronously reset ones.
// In test mode the port drives both outputs directly, for scan.
module ofe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;
  assign rst_n_early = test_mode ? rst_n_in : stage1;

endmodule
