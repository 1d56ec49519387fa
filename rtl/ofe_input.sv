// Grid input: a two-entry skid buffer behind the grid port. grid_ready comes
// from a flop and is raised only while the frame is taking beats, fewer than
// 65,536 beats of the frame have been accepted, and the buffer has room for one
// more beat even if nothing is popped. The head entry drives beat_data
// directly, so the history buffer sees a flop.
module ofe_input
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        frame_start,
  input  logic        frame_open,
  input  logic        grid_valid,
  input  logic [31:0] grid_data,
  output logic        grid_ready,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  input  logic        beat_take
);

  logic        tail_valid;
  logic [31:0] tail_data;
  logic        push_last;
  logic [15:0] counted;
  logic        one_left;
  logic        all_accepted;

  logic push;
  logic pop;
  logic head_valid_next;
  logic tail_valid_next;
  logic all_accepted_next;

  assign push = grid_valid & grid_ready;
  assign pop = beat_take & beat_valid;

  // Occupancy after this edge
  always_comb begin
    head_valid_next = beat_valid;
    tail_valid_next = tail_valid;
    if (!beat_valid) begin
      head_valid_next = push;
    end else if (!tail_valid) begin
      head_valid_next = push | ~pop;
      tail_valid_next = push & ~pop;
    end else if (pop) begin
      tail_valid_next = 1'b0;
    end
  end

  // Beats of this frame
  // The counter adds the push of the cycle before, so that grid_valid drives
  // no carry chain. The grid port only sees the one_left flag, which is
  // computed ahead for both outcomes of the push.
  logic [16:0] accepted;

  assign accepted = {1'b0, counted} + 17'(push_last);
  assign all_accepted_next = ~frame_start & (all_accepted | (push & one_left));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_last <= 1'b0;
      counted <= '0;
      one_left <= 1'b0;
      all_accepted <= 1'b0;
    end else begin
      push_last <= push;
      all_accepted <= all_accepted_next;
      if (frame_start) begin
        counted <= '0;
        one_left <= 1'b0;
      end else begin
        counted <= accepted[15:0];
        one_left <= push ? (accepted == 17'(CELLS - 2)) : (accepted == 17'(CELLS - 1));
      end
    end
  end

  // Valid flags and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tail_valid <= 1'b0;
      grid_ready <= 1'b0;
    end else begin
      beat_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      grid_ready <= rst_n_early & frame_open & ~all_accepted_next & ~tail_valid_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!beat_valid || (!tail_valid && pop)) begin
      beat_data <= grid_data;
    end else if (tail_valid && pop) begin
      beat_data <= tail_data;
    end
    if (beat_valid && !tail_valid && !pop) begin
      tail_data <= grid_data;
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

  // Handshake rules
  always_ff @(posedge clk) begin
    if (&checks_armed) begin
      assert (!(push && tail_valid))
        else $error("ofe_input: beat accepted with both entries full");
      assert (!(beat_take && !beat_valid))
        else $error("ofe_input: beat taken from an empty buffer");
    end
  end

endmodule
