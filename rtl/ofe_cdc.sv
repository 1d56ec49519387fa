// Level synchronizers between the core and register clock domains
module ofe_cdc (
  input  logic clk,
  input  logic pclk,

  // Core side
  input  logic core_request,
  input  logic core_busy,
  input  logic core_active,
  output logic core_answer,

  // Register side
  input  logic apb_answer,
  output logic apb_request,
  output logic apb_busy,
  output logic apb_core_active
);

  // The synchronizers take no reset, so after a reset of either side they
  // already hold the level of the other side.

  // Core to registers
  ofe_sync u_request_sync (
    .clk   (pclk),
    .d     (core_request),
    .q     (apb_request)
  );

  ofe_sync u_busy_sync (
    .clk   (pclk),
    .d     (core_busy),
    .q     (apb_busy)
  );

  ofe_sync u_core_active_sync (
    .clk   (pclk),
    .d     (core_active),
    .q     (apb_core_active)
  );

  // Registers to core
  ofe_sync u_answer_sync (
    .clk   (clk),
    .d     (apb_answer),
    .q     (core_answer)
  );

endmodule
