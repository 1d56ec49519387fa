// Reset synchronizer: both edges of the reset are taken through two flops,
// so the domain enters and leaves reset only just after a clock edge.
// rst_n_early is the synchronized level, for flops with a synchronous reset
// (port handshakes and crossings); rst_n_out follows it one cycle later, for
// the asynchronous reset pins, so both kinds clear at the same edge.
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
  logic distribute;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    distribute <= stage2;
  end

  assign rst_n_out = test_mode ? rst_n_in : distribute;
  assign rst_n_early = test_mode ? rst_n_in : stage2;

endmodule
