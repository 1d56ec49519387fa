// Prior store: last frame's smoothed vector of every block, one byte {dx, dy} per block.
// Block b sits in byte b mod 4 of word b div 4, and words 512 to 1023 are in the second SRAM.
// The store is valid once every block of one frame has been written, and reads return zero
// while it is not, so no unwritten word is ever used.
module ofe_prior
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_prior_valid,
  input  logic        prior_rd_en,
  input  logic [11:0] prior_rd_block,
  output logic [3:0]  prior_rd_dx,
  output logic [3:0]  prior_rd_dy,
  input  logic        prior_wr_en,
  input  logic [11:0] prior_wr_block,
  input  logic [3:0]  prior_wr_dx,
  input  logic [3:0]  prior_wr_dy
);

  // Valid flag
  logic        store_valid;
  logic [11:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      write_count <= '0;
    end else if (frame_start) begin
      write_count <= '0;
      if (!frame_prior_valid) begin
        store_valid <= 1'b0;
      end
    end else if (prior_wr_en) begin
      write_count <= write_count + 12'd1;
      if (write_count == 12'(BLOCKS - 1)) begin
        store_valid <= 1'b1;
      end
    end
  end

  // Write registers beside the macros
  logic       write_en [2];
  logic [8:0] write_addr;
  logic [7:0] write_byte;
  logic [3:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en[0] <= 1'b0;
      write_en[1] <= 1'b0;
    end else begin
      write_en[0] <= prior_wr_en && !prior_wr_block[11];
      write_en[1] <= prior_wr_en && prior_wr_block[11];
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= prior_wr_block[10:2];
    write_byte <= {prior_wr_dx, prior_wr_dy};
    write_mask <= 4'b0001 << prior_wr_block[1:0];
  end

  // Read request, straight to the macros for the two-cycle latency
  logic       use_store;
  logic       read_en [2];
  logic [8:0] read_addr;

  assign use_store = store_valid && frame_prior_valid;
  assign read_en[0] = prior_rd_en && use_store && !prior_rd_block[11];
  assign read_en[1] = prior_rd_en && use_store && prior_rd_block[11];
  assign read_addr = prior_rd_block[10:2];

  // SRAMs
  logic [31:0] read_data [2];

  ofe_sram u_sram_0 (
    .clk     (clk),
    .wr_en   (write_en[0]),
    .wr_addr (write_addr),
    .wr_data ({4{write_byte}}),
    .wr_mask (write_mask),
    .rd_en   (read_en[0]),
    .rd_addr (read_addr),
    .rd_data (read_data[0])
  );

  ofe_sram u_sram_1 (
    .clk     (clk),
    .wr_en   (write_en[1]),
    .wr_addr (write_addr),
    .wr_data ({4{write_byte}}),
    .wr_mask (write_mask),
    .rd_en   (read_en[1]),
    .rd_addr (read_addr),
    .rd_data (read_data[1])
  );

  // Checks start eight cycles after reset, so that a random start state
  // before the reset has taken effect does not fire them
  logic [7:0] checks_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= '0;
    end else begin
      checks_armed <= {checks_armed[6:0], 1'b1};
    end
  end

  // Reads of block row r and writes of row r-2 or earlier never meet on one word
  always_ff @(posedge clk) begin
    if (&checks_armed) begin
      assert (!(write_en[0] && read_en[0] && write_addr == read_addr))
        else $error("ofe_prior: read and write of word %0d of the first SRAM in one cycle", read_addr);
      assert (!(write_en[1] && read_en[1] && write_addr == read_addr))
        else $error("ofe_prior: read and write of word %0d of the second SRAM in one cycle", read_addr);
    end
  end

  // Byte select two cycles on
  logic       read_used [2];
  logic       read_bank [2];
  logic [1:0] read_lane [2];
  logic [7:0] read_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_used[0] <= 1'b0;
      read_used[1] <= 1'b0;
    end else begin
      read_used[0] <= prior_rd_en && use_store;
      read_used[1] <= read_used[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= prior_rd_block[11];
    read_bank[1] <= read_bank[0];
    read_lane[0] <= prior_rd_block[1:0];
    read_lane[1] <= read_lane[0];
  end

  assign read_byte = read_data[read_bank[1]][8*read_lane[1] +: 8];
  assign prior_rd_dx = read_used[1] ? read_byte[7:4] : '0;
  assign prior_rd_dy = read_used[1] ? read_byte[3:0] : '0;

endmodule
