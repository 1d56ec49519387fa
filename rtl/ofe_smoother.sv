// Confidence-weighted 3 x 3 smoothing of the block vectors.
// Results shift into a line of two block rows and three entries, each row padded with an empty
// column, so every shift brings in one column of three blocks and completes block (R-1, C-1).
// We keep the sums of the last three columns and divide them in a short pipeline. The last block
// row is shifted out against an empty row after the frame's last result.
module ofe_smoother
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        result_valid,
  input  logic [5:0]  result_row,
  input  logic [5:0]  result_col,
  input  logic [3:0]  result_dx,
  input  logic [3:0]  result_dy,
  input  logic [7:0]  result_conf,
  output logic        prior_wr_en,
  output logic [11:0] prior_wr_block,
  output logic [3:0]  prior_wr_dx,
  output logic [3:0]  prior_wr_dy,
  output logic        push,
  output logic [15:0] push_data,
  output logic        defer_word,
  output logic        flush_claim,
  input  logic        flush_credit_ok
);

  localparam int LAST = BLOCKS_PER_ROW - 1;
  localparam int PAD_COL = BLOCKS_PER_ROW;
  localparam int FLUSH_ROW = BLOCKS_PER_ROW;
  localparam int IDLE_ROW = BLOCKS_PER_ROW + 1;
  localparam int ROW_LENGTH = BLOCKS_PER_ROW + 1;
  localparam int LINE_LENGTH = 2 * ROW_LENGTH + 1;

  // Shift position
  // Row 64 is the empty row that flushes the last block row, and row 65 means idle.
  logic [6:0] shift_row;
  logic [6:0] shift_col;
  logic       pad_shift;
  logic       flush_shift;
  logic       shift;
  logic       flushing;

  assign flushing = (shift_row == 7'(FLUSH_ROW));
  assign pad_shift = (shift_row < 7'(FLUSH_ROW)) && (shift_col == 7'(PAD_COL));
  assign flush_shift = flushing && ((shift_col == '0) || flush_credit_ok);
  assign flush_claim = flushing && (shift_col != '0) && flush_credit_ok;
  assign shift = result_valid || pad_shift || flush_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_row <= 7'(IDLE_ROW);
      shift_col <= '0;
    end else if (frame_start) begin
      shift_row <= '0;
      shift_col <= '0;
    end else if (shift) begin
      if (shift_col == 7'(PAD_COL)) begin
        shift_row <= shift_row + 7'd1;
        shift_col <= '0;
      end else begin
        shift_col <= shift_col + 7'd1;
      end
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

  // Result order
  always_ff @(posedge clk) begin
    if (&checks_armed && result_valid) begin
      assert (!pad_shift && !flushing && shift_row != 7'(IDLE_ROW))
        else $error("ofe_smoother: result at row %0d column %0d while padding or idle", shift_row, shift_col);
      assert ({1'b0, result_row} == shift_row && {1'b0, result_col} == shift_col)
        else $error("ofe_smoother: result (%0d, %0d) out of raster order", result_row, result_col);
    end
  end

  // Block line
  // One clock gate covers the whole line, which moves only on a shift.
  logic        line_clk;
  logic [15:0] line_in;
  logic [15:0] line [LINE_LENGTH];

  assign line_in = result_valid ? {result_dx, result_dy, result_conf} : '0;

  ofe_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= line_in;
    for (int i = 1; i < LINE_LENGTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  // Row 63 words can only follow block (62, 63), so they wait for the flush. Their credit is
  // handed back as their results arrive and claimed again word by word in the flush, because
  // holding it would stall the slots that still have to produce row 63.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_word <= 1'b0;
    end else begin
      defer_word <= shift && (shift_row == 7'(LAST)) && (shift_col != '0);
    end
  end

  // Column stage
  logic       column_valid;
  logic [6:0] column_row;
  logic [6:0] column_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= shift;
    end
  end

  always_ff @(posedge clk) begin
    column_row <= shift_row;
    column_col <= shift_col;
  end

  // Rows above the frame hold stale entries and are left out. Padding entries are zero.
  logic        use_middle;
  logic        use_top;
  logic [15:0] tap [3];

  assign use_middle = (column_row != '0);
  assign use_top = (column_row > 7'd1);
  assign tap[0] = line[0];
  assign tap[1] = use_middle ? line[ROW_LENGTH] : '0;
  assign tap[2] = use_top ? line[2*ROW_LENGTH] : '0;

  // Products
  logic               product_valid;
  logic               product_emit;
  logic [11:0]        product_block;
  logic [15:0]        product_own;
  logic [7:0]         product_w [3];
  logic signed [10:0] product_x [3];
  logic signed [10:0] product_y [3];
  logic [5:0]         own_row;
  logic [5:0]         own_col;

  // Row and column 64 wrap to 63 here
  assign own_row = column_row[5:0] - 6'd1;
  assign own_col = column_col[5:0] - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_emit <= 1'b0;
    end else begin
      product_valid <= column_valid;
      product_emit <= column_valid && (column_row != '0) && (column_col != '0);
    end
  end

  always_ff @(posedge clk) begin
    product_block <= {own_row, own_col};
    product_own <= line[ROW_LENGTH + 1];
    for (int i = 0; i < 3; i++) begin
      product_w[i] <= tap[i][7:0];
      product_x[i] <= $signed(tap[i][15:12]) * $signed({1'b0, tap[i][7:0]});
      product_y[i] <= $signed(tap[i][11:8]) * $signed({1'b0, tap[i][7:0]});
    end
  end

  // Sums of the last three columns
  logic               sums_clk;
  logic [9:0]         sums_w [3];
  logic signed [12:0] sums_x [3];
  logic signed [12:0] sums_y [3];

  ofe_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums_w[0] <= 10'(product_w[0]) + 10'(product_w[1]) + 10'(product_w[2]);
    sums_x[0] <= 13'(product_x[0]) + 13'(product_x[1]) + 13'(product_x[2]);
    sums_y[0] <= 13'(product_y[0]) + 13'(product_y[1]) + 13'(product_y[2]);
    for (int i = 1; i < 3; i++) begin
      sums_w[i] <= sums_w[i-1];
      sums_x[i] <= sums_x[i-1];
      sums_y[i] <= sums_y[i-1];
    end
  end

  // Block (R-1, C-1) after the shift of (R, C)
  logic        total_valid;
  logic [11:0] total_block;
  logic [15:0] total_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_emit;
    end
  end

  always_ff @(posedge clk) begin
    total_block <= product_block;
    total_own <= product_own;
  end

  // Nine-block sums
  logic              magnitude_valid;
  logic [11:0]       magnitude_block;
  logic [15:0]       magnitude_own;
  logic [11:0]       weight;
  logic signed [14:0] weighted_x;
  logic signed [14:0] weighted_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_block <= total_block;
    magnitude_own <= total_own;
    weight <= 12'(sums_w[0]) + 12'(sums_w[1]) + 12'(sums_w[2]);
    weighted_x <= 15'(sums_x[0]) + 15'(sums_x[1]) + 15'(sums_x[2]);
    weighted_y <= 15'(sums_y[0]) + 15'(sums_y[1]) + 15'(sums_y[2]);
  end

  // Rounded quotient as floor((2|n| + W) / 2W), counted against the steps 2W, 4W, 6W and 8W
  logic        divide_valid;
  logic [11:0] divide_block;
  logic [15:0] divide_own;
  logic [11:0] divide_weight;
  logic [13:0] divide_weight_6;
  logic [14:0] dividend_x;
  logic [14:0] dividend_y;
  logic        negative_x;
  logic        negative_y;
  logic [13:0] magnitude_x;
  logic [13:0] magnitude_y;

  assign magnitude_x = weighted_x[14] ? 14'(-weighted_x) : 14'(weighted_x);
  assign magnitude_y = weighted_y[14] ? 14'(-weighted_y) : 14'(weighted_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    divide_block <= magnitude_block;
    divide_own <= magnitude_own;
    divide_weight <= weight;
    divide_weight_6 <= {weight, 2'b00} + {1'b0, weight, 1'b0};
    dividend_x <= {magnitude_x, 1'b0} + 15'(weight);
    dividend_y <= {magnitude_y, 1'b0} + 15'(weight);
    negative_x <= weighted_x[14];
    negative_y <= weighted_y[14];
  end

  logic [14:0] step_2;
  logic [14:0] step_4;
  logic [14:0] step_6;
  logic [14:0] step_8;
  logic [2:0]  quotient_x;
  logic [2:0]  quotient_y;
  logic [3:0]  smooth_dx;
  logic [3:0]  smooth_dy;

  assign step_2 = {2'b00, divide_weight, 1'b0};
  assign step_4 = {1'b0, divide_weight, 2'b00};
  assign step_6 = {1'b0, divide_weight_6};
  assign step_8 = {divide_weight, 3'b000};

  assign quotient_x = 3'(dividend_x >= step_2) + 3'(dividend_x >= step_4) + 3'(dividend_x >= step_6) + 3'(dividend_x >= step_8);
  assign quotient_y = 3'(dividend_y >= step_2) + 3'(dividend_y >= step_4) + 3'(dividend_y >= step_6) + 3'(dividend_y >= step_8);

  // A block whose neighbours all have zero confidence keeps its own vector
  always_comb begin
    if (divide_weight == '0) begin
      smooth_dx = divide_own[15:12];
      smooth_dy = divide_own[11:8];
    end else begin
      smooth_dx = negative_x ? -{1'b0, quotient_x} : {1'b0, quotient_x};
      smooth_dy = negative_y ? -{1'b0, quotient_y} : {1'b0, quotient_y};
    end
  end

  // Word out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {smooth_dx, smooth_dy, divide_own[7:0]};
    prior_wr_block <= divide_block;
  end

  assign prior_wr_en = push;
  assign prior_wr_dx = push_data[15:12];
  assign prior_wr_dy = push_data[11:8];

endmodule
