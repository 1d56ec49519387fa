// Cost rows of one block row.
// The lanes' 81 row sums of a block are taken into the hand-off register, and
// the block's eight cost lines are then read, added with saturation and written
// back, one line a cycle, while the lanes work on the next block. On the last
// cell row of a block row the final costs go to the argmin instead of memory.
// We also read each block's prior here and keep the lanes' penalty tables.
module ofe_cost
  import ofe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        frame_start,
  input  logic [3:0]                                  frame_lambda,

  input  logic                                        match_active,
  input  logic [2:0]                                  match_phase,
  input  logic [7:0]                                  match_x,
  input  logic [7:0]                                  match_y,

  input  logic [LANES*CYCLES_PER_CELL*COST_BITS-1:0]  lane_sums,
  input  logic [LANES-1:0]                            lane_sums_valid,

  output logic                                        prior_rd_en,
  output logic [11:0]                                 prior_rd_block,
  input  logic [3:0]                                  prior_rd_dx,
  input  logic [3:0]                                  prior_rd_dy,

  output logic [WINDOW*8-1:0]                         penalty_x,
  output logic [WINDOW*8-1:0]                         penalty_y,

  output logic                                        line_valid,
  output logic [2:0]                                  line_index,
  output logic [COSTS_PER_LINE*COST_BITS-1:0]         line_costs,
  output logic [COST_BITS-1:0]                        line_cost_80
);

  localparam int C = CYCLES_PER_CELL;
  localparam int LINE_BITS = COSTS_PER_LINE * COST_BITS;
  localparam int LAST_BLOCK = BLOCKS_PER_ROW - 1;

  function automatic logic [COST_BITS-1:0] saturate(input logic [COST_BITS:0] value);
    return value[COST_BITS] ? COST_BITS'(COST_MAX) : value[COST_BITS-1:0];
  endfunction

  // Block end on the match bus
  logic       block_end;
  logic [2:0] end_pipe;
  logic [5:0] end_block;
  logic [1:0] end_row;

  assign block_end = match_active && match_phase == 3'(C - 1) && match_x[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pipe <= '0;
    end else begin
      end_pipe <= {end_pipe[1:0], block_end};
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      end_block <= match_x[7:2];
      end_row <= match_y[1:0];
    end
  end

  // Hand-off register
  logic                 handoff_clk;
  logic [COST_BITS-1:0] handoff [DISPLACEMENTS];

  ofe_clock_gate u_handoff_gate (
    .clk       (clk),
    .enable    (lane_sums_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    for (int k = 0; k < DISPLACEMENTS; k++) begin
      handoff[k] <= lane_sums[COST_BITS*((k % LANES)*C + k / LANES) +: COST_BITS];
    end
  end

  // Line read (issue stage)
  logic       issue_active;
  logic       issue_read;
  logic [2:0] issue_line;
  logic [5:0] issue_block;
  logic [1:0] issue_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_read <= 1'b0;
      issue_line <= '0;
    end else if (end_pipe[1]) begin
      issue_active <= 1'b1;
      issue_read <= end_row != 2'd0;
      issue_line <= '0;
    end else if (issue_active) begin
      issue_active <= issue_line != 3'd7;
      issue_read <= issue_read && issue_line != 3'd7;
      issue_line <= issue_line + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pipe[1]) begin
      issue_block <= end_block;
      issue_row <= end_row;
    end
  end

  // Line sums (select stage)
  // Line 7 is taken from the hand-off eight cycles after it loads. At two
  // cycles a cell that is the last cycle before the next block overwrites it.
  logic       select_valid;
  logic [2:0] select_line;
  logic [5:0] select_block;
  logic [1:0] select_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_active;
    end
  end

  always_ff @(posedge clk) begin
    select_line <= issue_line;
    select_block <= issue_block;
    select_row <= issue_row;
  end

  logic [COST_BITS-1:0] line_sums [COSTS_PER_LINE];

  always_ff @(posedge clk) begin
    for (int j = 0; j < COSTS_PER_LINE; j++) begin
      line_sums[j] <= handoff[COSTS_PER_LINE*select_line + j];
    end
  end

  // Add and write (update stage)
  logic       update_valid;
  logic       update_write;
  logic       update_read;
  logic       update_final;
  logic [2:0] update_line;
  logic [8:0] update_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_write <= 1'b0;
      update_final <= 1'b0;
    end else begin
      update_valid <= select_valid;
      update_write <= select_valid && select_row != 2'd3;
      update_final <= select_valid && select_row == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    update_read <= select_row != 2'd0;
    update_line <= select_line;
    update_address <= {select_block, select_line};
  end

  // Cost SRAMs, one 128-bit line across the four
  // Line m is written while line m + 2 is read, so a read and a write never
  // meet on one address.
  logic [127:0]         read_line;
  logic [127:0]         write_line;
  logic [COST_BITS-1:0] line_next [COSTS_PER_LINE];

  always_comb begin
    write_line = '0;
    for (int j = 0; j < COSTS_PER_LINE; j++) begin
      line_next[j] = saturate({1'b0, update_read ? read_line[COST_BITS*j +: COST_BITS] : '0}
                            + {1'b0, line_sums[j]});
      write_line[COST_BITS*j +: COST_BITS] = line_next[j];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_sram
    ofe_sram u_sram (
      .clk     (clk),
      .wr_en   (update_write),
      .wr_addr (update_address),
      .wr_data (write_line[32*s +: 32]),
      .wr_mask (4'hf),
      .rd_en   (issue_active && issue_read),
      .rd_addr ({issue_block, issue_line}),
      .rd_data (read_line[32*s +: 32])
    );
  end

  // Cost 80 of every block of the row, in block order
  // The 64 entries form a shift register that moves once a block, so the head
  // always holds the block being updated and no address decoder is needed.
  logic                 cost_80_clk;
  logic                 cost_80_shift;
  logic [COST_BITS-1:0] cost_80_file [BLOCKS_PER_ROW];
  logic [COST_BITS-1:0] cost_80_next;

  assign cost_80_shift = update_valid && update_line == 3'd0;
  assign cost_80_next = saturate({1'b0, update_read ? cost_80_file[0] : '0}
                               + {1'b0, handoff[DISPLACEMENTS-1]});

  ofe_clock_gate u_cost_80_gate (
    .clk       (clk),
    .enable    (cost_80_shift),
    .scan_en   (scan_en),
    .gated_clk (cost_80_clk)
  );

  always_ff @(posedge cost_80_clk) begin
    for (int b = 0; b < LAST_BLOCK; b++) begin
      cost_80_file[b] <= cost_80_file[b+1];
    end
    cost_80_file[LAST_BLOCK] <= cost_80_next;
  end

  // Final costs to the argmin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= update_final;
    end
  end

  always_ff @(posedge clk) begin
    line_index <= update_line;
    line_costs <= write_line[LINE_BITS-1:0];
    line_cost_80 <= cost_80_next;
  end

  // Prior reads
  // The prior of the next block is read at the first cell of the current one,
  // and the first block of a frame is read a few cycles after frame_start.
  logic       next_penalty_row;
  logic [5:0] next_block_row;
  logic [5:0] next_block_column;
  logic [5:0] start_pipe;
  logic       prior_request;
  logic       table_request;
  logic [1:0] prior_pipe;
  logic [3:0] prior_dx;
  logic [3:0] prior_dy;

  always_comb begin
    next_penalty_row = 1'b0;
    next_block_row = match_y[7:2];
    next_block_column = match_x[7:2] + 6'd1;
    if (match_x[7:2] == 6'(LAST_BLOCK)) begin
      next_block_row = match_y[7:2] + 6'd1;
      next_block_column = '0;
      next_penalty_row = match_y[1:0] == 2'd3 && match_y[7:2] != 6'(LAST_BLOCK);
    end else begin
      next_penalty_row = match_y[1:0] == 2'd0;
    end
  end

  assign prior_request = start_pipe[1]
                      || (match_active && match_phase == 3'd0 && match_x[1:0] == 2'd0 && next_penalty_row);
  assign table_request = start_pipe[5]
                      || (match_active && match_phase == 3'd0 && match_x[1:0] == 2'd2 && next_penalty_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      prior_rd_en <= 1'b0;
      prior_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[4:0], frame_start};
      prior_rd_en <= prior_request;
      prior_pipe <= {prior_pipe[0], prior_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    prior_rd_block <= start_pipe[1] ? '0 : {next_block_row, next_block_column};
    if (prior_pipe[1]) begin
      prior_dx <= prior_rd_dx;
      prior_dy <= prior_rd_dy;
    end
  end

  // Penalty tables
  // Entry d holds lambda |d - 4 - pdx| (and the same for dy). The distances
  // take a stage of their own ahead of the product. The tables are loaded
  // between the first cell of one block and the first cell of the next, so the
  // lanes see a stable table through the first cell of every block.
  function automatic logic [3:0] distance(input logic [4:0] offset, input logic [3:0] prior);
    logic [4:0] difference;
    difference = offset - {prior[3], prior};
    return difference[4] ? 4'(-difference) : difference[3:0];
  endfunction

  logic [3:0] distance_x [WINDOW];
  logic [3:0] distance_y [WINDOW];

  always_ff @(posedge clk) begin
    for (int d = 0; d < WINDOW; d++) begin
      distance_x[d] <= distance(5'(d - RANGE), prior_dx);
      distance_y[d] <= distance(5'(d - RANGE), prior_dy);
    end
  end

  logic table_load;
  logic table_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_load <= 1'b0;
    end else begin
      table_load <= table_request;
    end
  end

  ofe_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_load),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int d = 0; d < WINDOW; d++) begin
      penalty_x[8*d +: 8] <= frame_lambda * distance_x[d];
      penalty_y[8*d +: 8] <= frame_lambda * distance_y[d];
    end
  end

  // Interface checks
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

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

  // An unknown reset at power-up must not fire the checks
  always_ff @(posedge clk) begin
    if (checking && &checks_armed) begin
      assert (lane_sums_valid == {LANES{end_pipe[2]}})
        else $error("ofe_cost: lane row sums out of step with the match bus");
      assert (!(end_pipe[1] && issue_active && issue_line != 3'd7))
        else $error("ofe_cost: block hand-off before the last line of the previous block");
    end
  end

endmodule
