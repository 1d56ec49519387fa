// Occupancy-flow engine, top level
module ofe
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Test
  // The flow stitches the scan chains between scan_in and scan_out.
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // Grid in
  input  logic        grid_valid,
  input  logic [31:0] grid_data,
  output logic        grid_ready,

  // Flow out
  output logic        flow_valid,
  output logic [15:0] flow_data,
  input  logic        flow_ready,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq
);

  localparam int C = CYCLES_PER_CELL;

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_n_early;
  logic apb_rst_n;
  logic apb_rst_n_early;

  ofe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .rst_n_early (core_rst_n_early)
  );

  ofe_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n),
    .rst_n_early (apb_rst_n_early)
  );

  // Input stage
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_take;
  logic        fill_write;
  logic        frame_open;

  // Slot signals
  logic        frame_start;
  logic [3:0]  frame_lambda;
  logic        frame_prior_valid;
  logic        slot_start;
  logic        slot_active;
  logic [2:0]  slot_phase;
  logic [16:0] slot_n;
  logic        slot_beat;
  logic [2:0]  slot_words;
  logic        slot_credit_ok;
  logic        frame_words_done;

  ofe_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_early (core_rst_n_early),
    .frame_start (frame_start),
    .frame_open  (frame_open),
    .grid_valid  (grid_valid),
    .grid_data   (grid_data),
    .grid_ready  (grid_ready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_take   (beat_take)
  );

  // History and window
  logic                          column_load;
  logic [16:0]                   column_slot;
  logic [WINDOW*16-1:0]          column_data;
  logic [15:0]                   column_current;
  logic                          match_active;
  logic [2:0]                    match_phase;
  logic [7:0]                    match_x;
  logic [7:0]                    match_y;
  logic [WINDOW*WINDOW*16-1:0]   win_data;
  logic [WINDOW-1:0]             win_col_valid;
  logic [15:0]                   cur_data;

  ofe_history u_history (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .beat_take      (beat_take),
    .fill_write     (fill_write),
    .beat_data      (beat_data),
    .slot_start     (slot_start),
    .slot_active    (slot_active),
    .slot_phase     (slot_phase),
    .slot_n         (slot_n),
    .slot_beat      (slot_beat),
    .column_load    (column_load),
    .column_slot    (column_slot),
    .column_data    (column_data),
    .column_current (column_current)
  );

  ofe_window u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .column_load    (column_load),
    .column_slot    (column_slot),
    .column_data    (column_data),
    .column_current (column_current),
    .match_active   (match_active),
    .match_phase    (match_phase),
    .match_x        (match_x),
    .match_y        (match_y),
    .win_data       (win_data),
    .win_col_valid  (win_col_valid),
    .cur_data       (cur_data)
  );

  // Matching lanes
  logic [WINDOW*8-1:0]          penalty_x;
  logic [WINDOW*8-1:0]          penalty_y;
  logic [LANES*C*COST_BITS-1:0] lane_sums;
  logic [LANES-1:0]             lane_sums_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ofe_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .match_active  (match_active),
      .match_phase   (match_phase),
      .cell_column   (match_x[1:0]),
      .cell_row      (match_y[1:0]),
      .win_data      (win_data),
      .win_col_valid (win_col_valid),
      .cur_data      (cur_data),
      .penalty_x     (penalty_x),
      .penalty_y     (penalty_y),
      .sums          (lane_sums[l*C*COST_BITS +: C*COST_BITS]),
      .sums_valid    (lane_sums_valid[l])
    );
  end

  // Cost rows and argmin
  logic                                prior_rd_en;
  logic [11:0]                         prior_rd_block;
  logic [3:0]                          prior_rd_dx;
  logic [3:0]                          prior_rd_dy;
  logic                                line_valid;
  logic [2:0]                          line_index;
  logic [COSTS_PER_LINE*COST_BITS-1:0] line_costs;
  logic [COST_BITS-1:0]                line_cost_80;

  ofe_cost u_cost (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_lambda    (frame_lambda),
    .match_active    (match_active),
    .match_phase     (match_phase),
    .match_x         (match_x),
    .match_y         (match_y),
    .lane_sums       (lane_sums),
    .lane_sums_valid (lane_sums_valid),
    .prior_rd_en     (prior_rd_en),
    .prior_rd_block  (prior_rd_block),
    .prior_rd_dx     (prior_rd_dx),
    .prior_rd_dy     (prior_rd_dy),
    .penalty_x       (penalty_x),
    .penalty_y       (penalty_y),
    .line_valid      (line_valid),
    .line_index      (line_index),
    .line_costs      (line_costs),
    .line_cost_80    (line_cost_80)
  );

  logic       result_valid;
  logic [5:0] result_row;
  logic [5:0] result_col;
  logic [3:0] result_dx;
  logic [3:0] result_dy;
  logic [7:0] result_conf;

  ofe_argmin u_argmin (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start),
    .line_valid   (line_valid),
    .line_index   (line_index),
    .line_costs   (line_costs),
    .line_cost_80 (line_cost_80),
    .result_valid (result_valid),
    .result_row   (result_row),
    .result_col   (result_col),
    .result_dx    (result_dx),
    .result_dy    (result_dy),
    .result_conf  (result_conf)
  );

  // Smoother, prior store and flow FIFO
  logic        prior_wr_en;
  logic [11:0] prior_wr_block;
  logic [3:0]  prior_wr_dx;
  logic [3:0]  prior_wr_dy;
  logic        push;
  logic [15:0] push_data;
  logic        defer_word;
  logic        flush_claim;
  logic        flush_credit_ok;

  ofe_smoother u_smoother (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .result_valid    (result_valid),
    .result_row      (result_row),
    .result_col      (result_col),
    .result_dx       (result_dx),
    .result_dy       (result_dy),
    .result_conf     (result_conf),
    .prior_wr_en     (prior_wr_en),
    .prior_wr_block  (prior_wr_block),
    .prior_wr_dx     (prior_wr_dx),
    .prior_wr_dy     (prior_wr_dy),
    .push            (push),
    .push_data       (push_data),
    .defer_word      (defer_word),
    .flush_claim     (flush_claim),
    .flush_credit_ok (flush_credit_ok)
  );

  ofe_prior u_prior (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_start       (frame_start),
    .frame_prior_valid (frame_prior_valid),
    .prior_rd_en       (prior_rd_en),
    .prior_rd_block    (prior_rd_block),
    .prior_rd_dx       (prior_rd_dx),
    .prior_rd_dy       (prior_rd_dy),
    .prior_wr_en       (prior_wr_en),
    .prior_wr_block    (prior_wr_block),
    .prior_wr_dx       (prior_wr_dx),
    .prior_wr_dy       (prior_wr_dy)
  );

  ofe_output u_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_early      (core_rst_n_early),
    .frame_start      (frame_start),
    .push             (push),
    .push_data        (push_data),
    .defer_word       (defer_word),
    .flush_claim      (flush_claim),
    .flush_credit_ok  (flush_credit_ok),
    .slot_start       (slot_start),
    .slot_words       (slot_words),
    .slot_credit_ok   (slot_credit_ok),
    .flow_valid       (flow_valid),
    .flow_data        (flow_data),
    .flow_ready       (flow_ready),
    .frame_words_done (frame_words_done)
  );

  // Frame control
  logic       core_request;
  logic       core_frame_done;
  logic       core_answer;
  logic       core_busy;
  logic       core_active;
  logic       apb_request;
  logic       apb_answer;
  logic       apb_busy;
  logic       apb_core_active;
  logic       held_enable;
  logic       held_continuous;
  logic       held_start;
  logic       held_prior_clear;
  logic [3:0] held_lambda;

  ofe_frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rst_n_early          (core_rst_n_early),
    .beat_valid           (beat_valid),
    .beat_take            (beat_take),
    .fill_write           (fill_write),
    .frame_open           (frame_open),
    .frame_start          (frame_start),
    .frame_lambda         (frame_lambda),
    .frame_prior_valid    (frame_prior_valid),
    .slot_start           (slot_start),
    .slot_active          (slot_active),
    .slot_phase           (slot_phase),
    .slot_n               (slot_n),
    .slot_beat            (slot_beat),
    .slot_words           (slot_words),
    .slot_credit_ok       (slot_credit_ok),
    .frame_words_done     (frame_words_done),
    .snapshot_request     (core_request),
    .snapshot_frame_done  (core_frame_done),
    .snapshot_answer      (core_answer),
    .snapshot_enable      (held_enable),
    .snapshot_continuous  (held_continuous),
    .snapshot_start       (held_start),
    .snapshot_prior_clear (held_prior_clear),
    .snapshot_lambda      (held_lambda),
    .busy                 (core_busy),
    .core_active          (core_active)
  );

  // Registers and crossings
  ofe_apb u_apb (
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .presetn_early        (apb_rst_n_early),
    .scan_en              (scan_en),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .irq                  (irq),
    .snapshot_request     (apb_request),
    .snapshot_frame_done  (core_frame_done),
    .snapshot_answer      (apb_answer),
    .snapshot_enable      (held_enable),
    .snapshot_continuous  (held_continuous),
    .snapshot_start       (held_start),
    .snapshot_prior_clear (held_prior_clear),
    .snapshot_lambda      (held_lambda),
    .core_busy            (apb_busy),
    .core_active          (apb_core_active)
  );

  ofe_cdc u_cdc (
    .clk             (clk),
    .pclk            (pclk),
    .core_request    (core_request),
    .core_busy       (core_busy),
    .core_active     (core_active),
    .core_answer     (core_answer),
    .apb_answer      (apb_answer),
    .apb_request     (apb_request),
    .apb_busy        (apb_busy),
    .apb_core_active (apb_core_active)
  );

endmodule
