// Search window: 9 x 9 previous-frame cells around the matched cell
//
// Each column from the history shifts in on the right, so after the column of
// slot n is loaded the window is centred on cell n-4. The window registers run
// on a clock that is gated open once a slot. The cell is matched in the C
// cycles after the load, which are cycles 4 to C+3 after its slot_start.
module ofe_window
  import ofe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            column_load,
  input  logic [16:0]                     column_slot,
  input  logic [WINDOW*16-1:0]            column_data,
  input  logic [15:0]                     column_current,
  output logic                            match_active,
  output logic [2:0]                      match_phase,
  output logic [7:0]                      match_x,
  output logic [7:0]                      match_y,
  output logic [WINDOW*WINDOW*16-1:0]     win_data,
  output logic [WINDOW-1:0]               win_col_valid,
  output logic [15:0]                     cur_data
);

  // Columns x-4 to x+4 that lie inside the frame
  function automatic logic [WINDOW-1:0] columns_in_frame(input logic [7:0] x);
    logic [8:0] frame_column;
    for (int col = 0; col < WINDOW; col++) begin
      frame_column = {1'b0, x} + 9'(col);
      columns_in_frame[col] = (frame_column >= 9'(RANGE)) && (frame_column < 9'(GRID_SIZE + RANGE));
    end
  endfunction

  logic [15:0] matched_cell;

  assign matched_cell = column_slot[15:0] - 16'(LEAD_SLOTS);

  // Window registers
  logic window_clk;

  ofe_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (column_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int row = 0; row < WINDOW; row++) begin
      for (int col = 0; col < WINDOW - 1; col++) begin
        win_data[16*(WINDOW*row + col) +: 16] <= win_data[16*(WINDOW*row + col + 1) +: 16];
      end
      win_data[16*(WINDOW*row + WINDOW - 1) +: 16] <= column_data[16*row +: 16];
    end
    match_x <= matched_cell[7:0];
    match_y <= matched_cell[15:8];
    win_col_valid <= columns_in_frame(matched_cell[7:0]);
    cur_data <= column_current;
  end

  // Match phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_active <= 1'b0;
      match_phase <= '0;
    end else if (column_load) begin
      assert (!match_active || (match_phase == 3'(CYCLES_PER_CELL - 1)))
        else $error("ofe_window: column load during cell %0d,%0d", match_x, match_y);
      match_active <= (column_slot >= 17'(LEAD_SLOTS));
      match_phase <= '0;
    end else if (match_active) begin
      if (match_phase == 3'(CYCLES_PER_CELL - 1)) begin
        match_active <= 1'b0;
        match_phase <= '0;
      end else begin
        match_phase <= match_phase + 3'd1;
      end
    end
  end

endmodule
