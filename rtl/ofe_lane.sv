// Matching lane.
// In phase g of every cell the lane works on displacement k = g LANES + LANE.
// It takes the previous-frame cell for k from the window, sums the absolute
// differences of both masses against the current cell and adds them into the
// accumulator of phase g, in three stages (select, difference, accumulate).
// The accumulators restart at the first cell of each block, starting from the
// penalty on the first cell row of a block row, and hold the block's row sums
// in the cycle that sums_valid is high.
module ofe_lane
  import ofe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  match_active,
  input  logic [2:0]                            match_phase,
  input  logic [1:0]                            cell_column,
  input  logic [1:0]                            cell_row,
  input  logic [WINDOW*WINDOW*16-1:0]           win_data,
  input  logic [WINDOW-1:0]                     win_col_valid,
  input  logic [15:0]                           cur_data,

  input  logic [WINDOW*8-1:0]                   penalty_x,
  input  logic [WINDOW*8-1:0]                   penalty_y,

  output logic [CYCLES_PER_CELL*COST_BITS-1:0]  sums,
  output logic                                  sums_valid
);

  localparam int C = CYCLES_PER_CELL;

  function automatic int displacement(input int phase);
    return phase * LANES + LANE;
  endfunction

  function automatic bit used(input int phase);
    return displacement(phase) < DISPLACEMENTS;
  endfunction

  // Window position of the previous-frame cell for displacement k is 80 - k
  function automatic int position(input int phase);
    return used(phase) ? DISPLACEMENTS - 1 - displacement(phase) : 0;
  endfunction

  function automatic int dx_index(input int phase);
    return used(phase) ? displacement(phase) % WINDOW : 0;
  endfunction

  function automatic int dy_index(input int phase);
    return used(phase) ? displacement(phase) / WINDOW : 0;
  endfunction

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Select
  logic [15:0] window_cell;

  always_comb begin
    window_cell = '0;
    for (int g = 0; g < C; g++) begin
      if (used(g) && match_phase == 3'(g)) begin
        window_cell = win_col_valid[position(g) % WINDOW] ? win_data[16*position(g) +: 16] : '0;
      end
    end
  end

  logic        select_valid;
  logic [15:0] select_previous;
  logic [15:0] select_current;
  logic [2:0]  select_phase;
  logic        select_first;
  logic        select_last;
  logic        select_penalty_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= match_active;
    end
  end

  always_ff @(posedge clk) begin
    select_previous <= window_cell;
    select_current <= cur_data;
    select_phase <= match_phase;
    select_first <= cell_column == 2'd0;
    select_last <= cell_column == 2'd3;
    select_penalty_row <= cell_row == 2'd0;
  end

  // Difference and penalty
  logic [8:0] distance;

  assign distance = {1'b0, absolute_difference(select_current[15:8], select_previous[15:8])}
                  + {1'b0, absolute_difference(select_current[7:0], select_previous[7:0])};

  logic [7:0] penalty_dx;
  logic [7:0] penalty_dy;

  always_comb begin
    penalty_dx = '0;
    penalty_dy = '0;
    for (int g = 0; g < C; g++) begin
      if (used(g) && select_phase == 3'(g)) begin
        penalty_dx = penalty_x[8*dx_index(g) +: 8];
        penalty_dy = penalty_y[8*dy_index(g) +: 8];
      end
    end
  end

  logic        difference_valid;
  logic [8:0]  difference_distance;
  logic [8:0]  difference_start;
  logic [2:0]  difference_phase;
  logic        difference_first;
  logic        difference_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_distance <= distance;
    difference_start <= select_penalty_row ? {1'b0, penalty_dx} + {1'b0, penalty_dy} : '0;
    difference_phase <= select_phase;
    difference_first <= select_first;
    difference_last <= select_last;
  end

  // Accumulate
  logic [COST_BITS-1:0] accumulator [C];
  logic [COST_BITS-1:0] accumulator_phase;
  logic [COST_BITS-1:0] accumulator_next;

  always_comb begin
    accumulator_phase = '0;
    for (int g = 0; g < C; g++) begin
      if (used(g) && difference_phase == 3'(g)) begin
        accumulator_phase = accumulator[g];
      end
    end
  end

  assign accumulator_next = (difference_first ? COST_BITS'(difference_start) : accumulator_phase)
                          + COST_BITS'(difference_distance);

  always_ff @(posedge clk) begin
    for (int g = 0; g < C; g++) begin
      if (used(g) && difference_valid && difference_phase == 3'(g)) begin
        accumulator[g] <= accumulator_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= difference_valid && difference_last && difference_phase == 3'(C - 1);
    end
  end

  always_comb begin
    for (int g = 0; g < C; g++) begin
      sums[COST_BITS*g +: COST_BITS] = used(g) ? accumulator[g] : '0;
    end
  end

endmodule
