// 512 x 32 two-port SRAM: writes on port 0, reads on port 1.
// Read data is registered here, next to the macro, two cycles after the request.
module ofe_sram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // Read data is valid after the falling edge, so it goes straight into a flop
  always_ff @(posedge clk) begin
    rd_data <= macro_dout1;
  end

  // The macro does not define a read and a write of one word in the same cycle
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr)
        else $error("ofe_sram: read and write of address %0d in one cycle", wr_addr);
    end
  end

endmodule
