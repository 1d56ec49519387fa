// Flow FIFO in front of the tracker, with the credit that lets a cell slot start.
// The output register is the head entry of the FIFO, so flow_valid and flow_data come from flops.
// Credit is the free entries less the words owed by started slots and flush emissions. A slot may
// start only when credit covers its own words, so a push from the smoother always finds room.
module ofe_output
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        frame_start,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        defer_word,
  input  logic        flush_claim,
  output logic        flush_credit_ok,
  input  logic        slot_start,
  input  logic [2:0]  slot_words,
  output logic        slot_credit_ok,
  output logic        flow_valid,
  output logic [15:0] flow_data,
  input  logic        flow_ready,
  output logic        frame_words_done
);

  localparam int DEPTH = FLOW_FIFO_DEPTH;
  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Head register and buffer moves
  // The buffer collapses toward entry 0, which feeds the head register without a read mux.
  logic                  accept;
  logic                  head_open;
  logic                  take_buffer;
  logic                  take_push;
  logic                  write_buffer;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] write_index;
  logic [15:0]           buffer [BUFFER_DEPTH];

  assign accept = flow_valid && flow_ready;
  assign head_open = !flow_valid || accept;
  assign take_buffer = head_open && (buffer_count != '0);
  assign take_push = head_open && (buffer_count == '0) && push;
  assign write_buffer = push && !take_push;
  assign write_index = buffer_count - COUNT_BITS'(take_buffer);

  // The early reset clears the port at the edge after which the rest of the core is in reset,
  // so flow_valid never shows a short pulse there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_valid <= 1'b0;
      flow_data <= '0;
    end else if (!rst_n_early) begin
      flow_valid <= 1'b0;
      flow_data <= '0;
    end else if (head_open) begin
      flow_valid <= take_buffer || take_push;
      if (take_buffer) begin
        flow_data <= buffer[0];
      end else if (take_push) begin
        flow_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (write_buffer && write_index == COUNT_BITS'(i)) begin
        buffer[i] <= push_data;
      end else if (take_buffer && i < BUFFER_DEPTH - 1) begin
        buffer[i] <= buffer[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + COUNT_BITS'(write_buffer) - COUNT_BITS'(take_buffer);
    end
  end

  // Credit
  // Kept as its own register so that slot_credit_ok is one short compare after a flop.
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_taken;
  logic [COUNT_BITS-1:0] credit_returned;

  assign credit_taken = (slot_start ? COUNT_BITS'(slot_words) : '0) + COUNT_BITS'(flush_claim);
  assign credit_returned = COUNT_BITS'(accept) + COUNT_BITS'(defer_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= COUNT_BITS'(DEPTH);
    end else begin
      credit <= credit + credit_returned - credit_taken;
    end
  end

  assign slot_credit_ok = (credit >= COUNT_BITS'(slot_words));
  assign flush_credit_ok = (credit != '0);

  // Words of the frame taken by the tracker
  logic [11:0] word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      frame_words_done <= 1'b0;
    end else begin
      frame_words_done <= accept && (word_count == 12'(BLOCKS - 1)) && !frame_start;
      if (frame_start) begin
        word_count <= '0;
      end else if (accept) begin
        word_count <= word_count + 12'd1;
      end
    end
  end

  // Credit rules
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS:0]   owed;

  assign stored = buffer_count + COUNT_BITS'(flow_valid);
  assign owed = (COUNT_BITS+1)'(DEPTH) - (COUNT_BITS+1)'(stored) - (COUNT_BITS+1)'(credit);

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

  always_ff @(posedge clk) begin
    if (&checks_armed) begin
      assert (!push || stored != COUNT_BITS'(DEPTH))
        else $error("ofe_output: push into a full flow FIFO");
      assert (!push || !owed[COUNT_BITS] && owed != '0)
        else $error("ofe_output: push without credit");
      assert (!defer_word || !owed[COUNT_BITS] && (owed > (COUNT_BITS+1)'(push)))
        else $error("ofe_output: deferred word was not owed");
      assert (credit_taken <= credit)
        else $error("ofe_output: credit taken beyond the free entries");
      assert (!slot_start || !flush_claim)
        else $error("ofe_output: slot start during the flush");
      assert (!frame_start || (stored == '0 && credit == COUNT_BITS'(DEPTH)))
        else $error("ofe_output: frame start with words left or owed");
    end
  end

endmodule
