// Frame sequencing and the core side of the snapshot handshake. A frame
// takes 1,024 fill beats and then runs slots 0 to 65,539 of C cycles each,
// every slot starting only when its beat is buffered and the flow FIFO has
// credit for the words it will cause; then it waits for the last flow word.
// Between frames the core asks the register side for a snapshot and starts
// the next frame from it.
//
// The start of a slot is decided one cycle ahead, so every slot signal comes
// from a flop. Neither condition can turn false in that cycle: a buffered beat
// is only popped by a slot start, and the flow FIFO credit only grows while no
// slot starts (the flush claims it only after the last slot).
module ofe_frame_ctrl
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,

  // Input stage
  input  logic        beat_valid,
  output logic        beat_take,
  output logic        fill_write,
  output logic        frame_open,

  // Slot signals
  output logic        frame_start,
  output logic [3:0]  frame_lambda,
  output logic        frame_prior_valid,
  output logic        slot_start,
  output logic        slot_active,
  output logic [2:0]  slot_phase,
  output logic [16:0] slot_n,
  output logic        slot_beat,

  // Flow credit
  output logic [2:0]  slot_words,
  input  logic        slot_credit_ok,
  input  logic        frame_words_done,

  // Snapshot handshake, register side
  output logic        snapshot_request,
  output logic        snapshot_frame_done,
  input  logic        snapshot_answer,
  input  logic        snapshot_enable,
  input  logic        snapshot_continuous,
  input  logic        snapshot_start,
  input  logic        snapshot_prior_clear,
  input  logic [3:0]  snapshot_lambda,

  // Levels to the register side
  output logic        busy,
  output logic        core_active
);

  localparam int PHASE_LAST = CYCLES_PER_CELL - 1;
  localparam int FILL_LAST = FILL_BEATS - 1;
  localparam int BEAT_SLOTS = CELLS - FILL_BEATS;
  localparam int SLOT_LAST = SLOTS - 1;
  localparam int REQUEST_HOLD = 8;
  localparam int BLOCK_LAST = BLOCKS_PER_ROW - 1;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    RUN,
    DRAIN,
    FLUSH,
    DONE
  } frame_state_t;

  typedef enum logic [1:0] {
    ASK_IDLE,
    ASK_WAIT,
    ASK_DECIDE,
    ASK_HOLD
  } ask_state_t;

  frame_state_t state;
  ask_state_t   ask;

  logic [9:0]  fill_count;
  logic [16:0] next_slot;
  logic [15:0] next_cell;
  logic        next_lead;
  logic        next_beat;
  logic [2:0]  hold_count;
  logic        prior_clear_seen;

  // Snapshot as taken into the core
  logic       taken_enable;
  logic       taken_continuous;
  logic       taken_start;
  logic       taken_prior_clear;
  logic [3:0] taken_lambda;

  logic fill_take;
  logic slot_free;
  logic slot_ready;
  logic slot_go;
  logic decide;
  logic start_frame;
  logic asking;

  // Fill beats
  assign fill_take = (state == FILL) & beat_valid;
  assign fill_write = fill_take;
  assign beat_take = fill_take | (slot_start & slot_beat);
  assign frame_open = (state == FILL) | (state == RUN);

  // Next slot, decided one cycle ahead
  assign slot_free = ~slot_active | (slot_phase == 3'(PHASE_LAST));
  assign slot_ready = ~next_beat | (beat_valid & ~beat_take);
  assign slot_go = ((state == RUN) | (state == DRAIN)) & slot_free & slot_ready & slot_credit_ok;

  // Snapshot decision
  assign decide = (ask == ASK_DECIDE);
  assign start_frame = decide & taken_enable & (taken_start | (snapshot_frame_done & taken_continuous));
  assign asking = (state == IDLE) | (state == DONE);

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_frame) state <= FILL;
        end
        FILL: begin
          if (fill_take && fill_count == 10'(FILL_LAST)) state <= RUN;
        end
        RUN: begin
          if (slot_go && next_slot == 17'(BEAT_SLOTS - 1)) state <= DRAIN;
        end
        DRAIN: begin
          if (slot_go && next_slot == 17'(SLOT_LAST)) state <= FLUSH;
        end
        FLUSH: begin
          if (frame_words_done) state <= DONE;
        end
        DONE: begin
          if (start_frame) begin
            state <= FILL;
          end else if (decide) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (start_frame) begin
      fill_count <= '0;
    end else if (fill_take) begin
      fill_count <= fill_count + 10'd1;
    end
  end

  // Slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_active <= 1'b0;
      slot_phase <= '0;
      slot_n <= '0;
      slot_beat <= 1'b0;
    end else if (slot_go) begin
      slot_start <= 1'b1;
      slot_active <= 1'b1;
      slot_phase <= '0;
      slot_n <= next_slot;
      slot_beat <= next_beat;
    end else begin
      slot_start <= 1'b0;
      if (slot_active) begin
        slot_phase <= slot_phase + 3'd1;
        if (slot_phase == 3'(PHASE_LAST)) slot_active <= 1'b0;
      end
    end
  end

  // Next slot and its cell (n - 4, wrapping through the lead-in)
  // These advance in the start cycle of a slot, from the slot_start flop, so
  // that the decision does not drive their carry chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
      next_cell <= '0;
      next_lead <= 1'b0;
      next_beat <= 1'b0;
    end else if (start_frame) begin
      next_slot <= '0;
      next_cell <= 16'(-LEAD_SLOTS);
      next_lead <= 1'b1;
      next_beat <= 1'b1;
    end else if (slot_start) begin
      next_slot <= next_slot + 17'd1;
      next_cell <= next_cell + 16'd1;
      if (next_slot == 17'(LEAD_SLOTS - 1)) next_lead <= 1'b0;
      if (next_slot == 17'(BEAT_SLOTS - 1)) next_beat <= 1'b0;
    end
  end

  // Flow words that the next slot will cause
  // In the start cycle of a slot the counters still point at that slot, and
  // from the cycle after at the next one, as the credit check wants.
  logic [5:0] cell_row;
  logic [5:0] cell_column;
  logic       completes_block;

  assign cell_row = next_cell[15:10];
  assign cell_column = next_cell[7:2];
  assign completes_block = ~next_lead & (next_cell[9:8] == 2'd3) & (next_cell[1:0] == 2'd3);

  always_comb begin
    slot_words = 3'd0;
    if (completes_block && cell_row != 6'd0 && cell_column != 6'd0) begin
      case ({cell_row == 6'(BLOCK_LAST), cell_column == 6'(BLOCK_LAST)})
        2'b00: slot_words = 3'd1;
        2'b01: slot_words = 3'd2;
        2'b10: slot_words = 3'd2;
        default: slot_words = 3'd4;
      endcase
    end
  end

  // Snapshot request, four-phase
  // The request is lowered exactly eight cycles after the decision, which
  // bounds how long a register-side reset must last to see it low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask <= ASK_IDLE;
      snapshot_request <= 1'b0;
      snapshot_frame_done <= 1'b0;
      hold_count <= '0;
    end else if (!rst_n_early) begin
      ask <= ASK_IDLE;
      snapshot_request <= 1'b0;
      snapshot_frame_done <= 1'b0;
      hold_count <= '0;
    end else begin
      case (ask)
        ASK_IDLE: begin
          if (asking && !snapshot_answer) begin
            ask <= ASK_WAIT;
            snapshot_request <= 1'b1;
            snapshot_frame_done <= (state == DONE);
          end
        end
        ASK_WAIT: begin
          if (snapshot_answer) ask <= ASK_DECIDE;
        end
        ASK_DECIDE: begin
          ask <= ASK_HOLD;
          hold_count <= '0;
        end
        ASK_HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (hold_count == 3'(REQUEST_HOLD - 1)) begin
            ask <= ASK_IDLE;
            snapshot_request <= 1'b0;
          end
        end
        default: ask <= ASK_IDLE;
      endcase
    end
  end

  // Snapshot capture
  // The register side holds these still while the request is high, and the
  // answer has come through a synchronizer, so they are taken without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_enable <= 1'b0;
      taken_continuous <= 1'b0;
      taken_start <= 1'b0;
      taken_prior_clear <= 1'b0;
      taken_lambda <= '0;
    end else if (ask == ASK_WAIT && snapshot_answer) begin
      taken_enable <= snapshot_enable;
      taken_continuous <= snapshot_continuous;
      taken_start <= snapshot_start;
      taken_prior_clear <= snapshot_prior_clear;
      taken_lambda <= snapshot_lambda;
    end
  end

  // Frame configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_lambda <= '0;
      frame_prior_valid <= 1'b0;
      prior_clear_seen <= 1'b0;
    end else begin
      frame_start <= start_frame;
      if (start_frame) begin
        frame_lambda <= taken_lambda;
        frame_prior_valid <= ~(prior_clear_seen | taken_prior_clear);
        prior_clear_seen <= 1'b0;
      end else if (decide) begin
        prior_clear_seen <= prior_clear_seen | taken_prior_clear;
      end
    end
  end

  // Levels to the register side
  // Busy stays high through the snapshot at the end of a frame and falls only
  // if that snapshot starts no frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      core_active <= 1'b0;
    end else if (!rst_n_early) begin
      busy <= 1'b0;
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
      if (start_frame) begin
        busy <= 1'b1;
      end else if (decide) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
