// History buffer: previous-frame and current-frame rows around the matched cell
//
// We keep previous-frame rows y-4 to y+4 and current-frame rows y to y+4 in four
// SRAMs, two cells a word, as circular row buffers, and build one window column
// for every slot. Each word is read once per pair of slots: the odd slot reads
// ahead buffers 4 to 8 and the current-frame pair for the next pair of slots,
// the even slot reads buffers 0 to 3 for itself, and the odd cells wait in
// flops. A column leaves on column_load three cycles after its slot_start,
// whatever the number of cycles per cell, so the window sees a fixed delay.
module ofe_history
  import ofe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   frame_start,
  input  logic                   beat_take,
  input  logic                   fill_write,
  input  logic [31:0]            beat_data,
  input  logic                   slot_start,
  input  logic                   slot_active,
  input  logic [2:0]             slot_phase,
  input  logic [16:0]            slot_n,
  input  logic                   slot_beat,
  output logic                   column_load,
  output logic [16:0]            column_slot,
  output logic [WINDOW*16-1:0]   column_data,
  output logic [15:0]            column_current
);

  // Buffer layout
  // Previous-frame row r sits in buffer b = r mod 9, in SRAM b mod 4 at words
  // 128 (b div 4) and up. Current-frame row r sits in buffer c = r mod 5, in
  // SRAM 1 + (c div 2) at words 256 + 128 (c mod 2) and up. SRAM 0 carries no
  // current-frame row because it already holds three previous-frame buffers,
  // and this way no SRAM is read more than twice in a slot.
  localparam int SRAMS = 4;
  localparam int PREV_BUFFERS = WINDOW;
  localparam int CURRENT_BUFFERS = RANGE + 1;
  localparam int LAST_X = GRID_SIZE - 1;
  localparam int MEMORY_ROWS = WINDOW - 1;

  // Buffers in one-hot form, buffer 8 wrapping to buffer 0
  function automatic logic [PREV_BUFFERS-1:0] next_buffers(input logic [PREV_BUFFERS-1:0] buffers);
    return {buffers[PREV_BUFFERS-2:0], buffers[PREV_BUFFERS-1]};
  endfunction

  function automatic logic [3:0] buffer_index(input logic [PREV_BUFFERS-1:0] buffer);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < PREV_BUFFERS; b++) begin
      if (buffer[b]) begin
        index = index | 4'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] next_current_buffer(input logic [2:0] buffer);
    if (buffer == 3'(CURRENT_BUFFERS - 1)) begin
      return 3'd0;
    end
    return buffer + 3'd1;
  endfunction

  // Slot fields
  logic [7:0] slot_x;
  logic [8:0] slot_y;
  logic       slot_odd;
  logic       slot_last;

  assign slot_x = slot_n[7:0];
  assign slot_y = slot_n[16:8];
  assign slot_odd = slot_n[0];
  assign slot_last = slot_active && (slot_phase == 3'(CYCLES_PER_CELL - 1));

  // Row state of the current slot
  // row_written is the buffer of row y+4. row_needed marks the buffers that
  // hold rows y-4 to y+3 inside the frame, so it never includes row_written.
  localparam logic [PREV_BUFFERS-1:0] FIRST_WRITTEN = PREV_BUFFERS'(1) << RANGE;
  localparam logic [PREV_BUFFERS-1:0] FIRST_NEEDED = FIRST_WRITTEN - PREV_BUFFERS'(1);

  logic [PREV_BUFFERS-1:0] row_written;
  logic [PREV_BUFFERS-1:0] row_needed;
  logic [2:0]              row_current_buffer;
  logic [PREV_BUFFERS-1:0] next_written;
  logic [PREV_BUFFERS-1:0] next_needed;

  assign next_written = next_buffers(row_written);
  assign next_needed = (row_needed | ((slot_y < 9'(GRID_SIZE - RANGE)) ? row_written : '0)) & ~next_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written <= FIRST_WRITTEN;
      row_needed <= FIRST_NEEDED;
      row_current_buffer <= 3'(RANGE);
    end else if (frame_start) begin
      row_written <= FIRST_WRITTEN;
      row_needed <= FIRST_NEEDED;
      row_current_buffer <= 3'(RANGE);
    end else if (slot_last && (slot_x == 8'(LAST_X))) begin
      row_written <= next_written;
      row_needed <= next_needed;
      row_current_buffer <= next_current_buffer(row_current_buffer);
    end
  end

  // Pair of slots that this slot reads for
  logic                    pair_wrap;
  logic [PREV_BUFFERS-1:0] pair_needed;
  logic [6:0]              pair_word;

  assign pair_wrap = slot_odd && (slot_x == 8'(LAST_X));
  assign pair_needed = pair_wrap ? next_needed : row_needed;
  assign pair_word = slot_x[7:1] + {6'd0, slot_odd};

  // Current-frame pair of cells n-3 and n-2, read in odd slot n
  logic [6:0] current_read_word;
  logic [2:0] current_read_buffer;
  logic [1:0] current_read_sram;
  logic       current_read_valid;

  assign current_read_word = 7'((slot_x - 8'(LEAD_SLOTS - 1)) >> 1);
  assign current_read_buffer = (slot_x == 8'd1) ? row_current_buffer : next_current_buffer(row_current_buffer);
  assign current_read_sram = 2'd1 + current_read_buffer[2:1];
  assign current_read_valid = (slot_n >= 17'(LEAD_SLOTS - 1)) && (slot_n <= 17'(CELLS + 1));

  // Read schedule
  logic [SRAMS-1:0] read_request;
  logic [8:0]       read_target [SRAMS];

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      read_request[s] = 1'b0;
      read_target[s] = {2'd0, pair_word};
    end

    if (slot_start && !slot_odd) begin
      for (int s = 0; s < SRAMS; s++) begin
        read_request[s] = pair_needed[s];
        read_target[s] = {2'd0, pair_word};
      end
    end

    if (slot_start && slot_odd) begin
      for (int s = 0; s < SRAMS; s++) begin
        read_request[s] = pair_needed[s + SRAMS];
        read_target[s] = {2'd1, pair_word};
      end
    end

    if (slot_active && (slot_phase == 3'd1) && slot_odd) begin
      read_request[0] = pair_needed[2 * SRAMS];
      read_target[0] = {2'd2, pair_word};
      for (int s = 1; s < SRAMS; s++) begin
        if (current_read_sram == 2'(s)) begin
          read_request[s] = current_read_valid;
          read_target[s] = {1'b1, current_read_buffer[0], current_read_word};
        end
      end
    end
  end

  logic [SRAMS-1:0] read_enable;
  logic [8:0]       read_address [SRAMS];
  logic [2:1]       read_pending;
  logic [2:1]       read_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_pending <= '0;
      read_returned <= '0;
    end else begin
      read_enable <= read_request;
      read_pending <= read_enable[2:1];
      read_returned <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SRAMS; s++) begin
      if (read_request[s]) begin
        read_address[s] <= read_target[s];
      end
    end
  end

  // Fill beats
  logic [9:0] fill_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (frame_start) begin
      fill_count <= '0;
    end else if (beat_take && fill_write) begin
      fill_count <= fill_count + 10'd1;
    end
  end

  // Beat to store
  logic       beat_fill;
  logic [7:0] beat_x;
  logic [3:0] beat_prev_buffer;
  logic [2:0] beat_current_buffer;
  logic       pair_complete;

  assign beat_fill = beat_take && fill_write;
  assign beat_x = beat_fill ? fill_count[7:0] : slot_x;
  assign beat_prev_buffer = beat_fill ? {2'd0, fill_count[9:8]} : buffer_index(row_written);
  assign beat_current_buffer = beat_fill ? {1'b0, fill_count[9:8]} : row_current_buffer;
  assign pair_complete = beat_take && beat_x[0];

  // Even cell of the pair, and the previous-frame part of the odd one
  // A slot without a beat stages zeros, because row y+4 is then outside the frame.
  logic [31:0] staged_beat;
  logic [15:0] odd_prev;

  always_ff @(posedge clk) begin
    if (beat_fill && !beat_x[0]) begin
      staged_beat <= beat_data;
    end else if (slot_start && !slot_odd) begin
      staged_beat <= beat_take ? beat_data : '0;
    end
    if (slot_start && slot_odd) begin
      odd_prev <= beat_take ? beat_data[15:0] : '0;
    end
  end

  // The current-frame word is written a cycle after the previous-frame word,
  // because both can fall in one SRAM.
  logic        current_pending;
  logic [31:0] current_pending_data;
  logic [8:0]  current_pending_address;
  logic [1:0]  current_pending_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_pending <= 1'b0;
    end else begin
      current_pending <= pair_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      current_pending_data <= {beat_data[31:16], staged_beat[31:16]};
      current_pending_address <= {1'b1, beat_current_buffer[0], beat_x[7:1]};
      current_pending_sram <= 2'd1 + beat_current_buffer[2:1];
    end
  end

  // Write schedule
  logic [SRAMS-1:0] write_request;
  logic [8:0]       write_target [SRAMS];
  logic [31:0]      write_word [SRAMS];

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      write_request[s] = 1'b0;
      write_target[s] = current_pending_address;
      write_word[s] = current_pending_data;
      if (pair_complete && (beat_prev_buffer[1:0] == 2'(s))) begin
        write_request[s] = 1'b1;
        write_target[s] = {beat_prev_buffer[3:2], beat_x[7:1]};
        write_word[s] = {beat_data[15:0], staged_beat[15:0]};
      end else if (current_pending && (current_pending_sram == 2'(s))) begin
        write_request[s] = 1'b1;
      end
    end
  end

  logic [SRAMS-1:0] write_enable;
  logic [8:0]       write_address [SRAMS];
  logic [31:0]      write_data [SRAMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SRAMS; s++) begin
      if (write_request[s]) begin
        write_address[s] <= write_target[s];
        write_data[s] <= write_word[s];
      end
    end
  end

  // Memories
  logic [31:0] read_data [SRAMS];

  ofe_sram u_sram_0 (
    .clk     (clk),
    .wr_en   (write_enable[0]),
    .wr_addr (write_address[0]),
    .wr_data (write_data[0]),
    .wr_mask (4'hf),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address[0]),
    .rd_data (read_data[0])
  );

  ofe_sram u_sram_1 (
    .clk     (clk),
    .wr_en   (write_enable[1]),
    .wr_addr (write_address[1]),
    .wr_data (write_data[1]),
    .wr_mask (4'hf),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address[1]),
    .rd_data (read_data[1])
  );

  ofe_sram u_sram_2 (
    .clk     (clk),
    .wr_en   (write_enable[2]),
    .wr_addr (write_address[2]),
    .wr_data (write_data[2]),
    .wr_mask (4'hf),
    .rd_en   (read_enable[2]),
    .rd_addr (read_address[2]),
    .rd_data (read_data[2])
  );

  ofe_sram u_sram_3 (
    .clk     (clk),
    .wr_en   (write_enable[3]),
    .wr_addr (write_address[3]),
    .wr_data (write_data[3]),
    .wr_mask (4'hf),
    .rd_en   (read_enable[3]),
    .rd_addr (read_address[3]),
    .rd_data (read_data[3])
  );

  // Slot pipeline
  // Phase 0 reads return three cycles after the slot starts and phase 1 reads four.
  logic [3:1] even_delay;
  logic [4:1] odd_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_delay <= '0;
      odd_delay <= '0;
    end else begin
      even_delay <= {even_delay[2:1], slot_start && !slot_odd};
      odd_delay <= {odd_delay[3:1], slot_start && slot_odd};
    end
  end

  // Read-ahead and odd-cell registers
  logic ahead_clk;
  logic last_clk;
  logic hold_clk;

  ofe_clock_gate u_ahead_gate (
    .clk       (clk),
    .enable    (odd_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (ahead_clk)
  );

  ofe_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (odd_delay[4]),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  ofe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (even_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [31:0] ahead_word [SRAMS];
  logic [31:0] ahead_last;
  logic [31:0] current_word;
  logic [15:0] hold_cell [SRAMS];

  always_ff @(posedge ahead_clk) begin
    for (int s = 0; s < SRAMS; s++) begin
      ahead_word[s] <= read_data[s];
    end
  end

  always_ff @(posedge last_clk) begin
    ahead_last <= read_data[0];
    if (read_returned[1]) begin
      current_word <= read_data[1];
    end else if (read_returned[2]) begin
      current_word <= read_data[2];
    end else begin
      current_word <= read_data[3];
    end
  end

  always_ff @(posedge hold_clk) begin
    for (int s = 0; s < SRAMS; s++) begin
      hold_cell[s] <= read_data[s][31:16];
    end
  end

  // Column counter
  // load_base is the buffer of window row 0 and load_rows marks the window
  // rows 0 to 7 that lie inside the frame, both for the row being loaded.
  localparam logic [PREV_BUFFERS-1:0] FIRST_BASE = PREV_BUFFERS'(1) << (RANGE + 1);
  localparam logic [MEMORY_ROWS-1:0] FIRST_ROWS = ~((MEMORY_ROWS'(1) << RANGE) - MEMORY_ROWS'(1));

  logic                    load_odd;
  logic [16:0]             load_slot;
  logic [PREV_BUFFERS-1:0] load_base;
  logic [MEMORY_ROWS-1:0]  load_rows;

  assign column_load = even_delay[3] || odd_delay[3];
  assign load_odd = odd_delay[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot <= '0;
      load_base <= FIRST_BASE;
      load_rows <= FIRST_ROWS;
    end else if (frame_start) begin
      load_slot <= '0;
      load_base <= FIRST_BASE;
      load_rows <= FIRST_ROWS;
    end else if (column_load) begin
      assert (load_slot[0] == load_odd)
        else $error("ofe_history: column %0d out of step with the slots", load_slot);
      load_slot <= load_slot + 17'd1;
      if (load_slot[7:0] == 8'(LAST_X)) begin
        load_base <= next_buffers(load_base);
        load_rows <= {load_slot[16:8] < 9'(GRID_SIZE - RANGE), load_rows[MEMORY_ROWS-1:1]};
      end
    end
  end

  // Column assembly
  // Even columns take buffers 0 to 3 straight from the read registers.
  logic [15:0] buffer_cell [PREV_BUFFERS];

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      buffer_cell[s] = load_odd ? hold_cell[s] : read_data[s][15:0];
      buffer_cell[s + SRAMS] = load_odd ? ahead_word[s][31:16] : ahead_word[s][15:0];
    end
    buffer_cell[2 * SRAMS] = load_odd ? ahead_last[31:16] : ahead_last[15:0];
  end

  always_comb begin
    for (int row = 0; row < MEMORY_ROWS; row++) begin
      column_data[16*row +: 16] = '0;
      for (int b = 0; b < PREV_BUFFERS; b++) begin
        if (load_rows[row] && load_base[(b + PREV_BUFFERS - row) % PREV_BUFFERS]) begin
          column_data[16*row +: 16] = column_data[16*row +: 16] | buffer_cell[b];
        end
      end
    end
    column_data[16*MEMORY_ROWS +: 16] = load_odd ? odd_prev : staged_beat[15:0];
  end

  assign column_slot = load_slot;
  assign column_current = load_odd ? current_word[31:16] : current_word[15:0];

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

  // Interface rules
  // An unknown reset at power-up must not fire the checks.
  always_ff @(posedge clk) begin
    if (&checks_armed) begin
      assert (!beat_take || fill_write || (slot_start && slot_beat))
        else $error("ofe_history: beat taken outside the fill and slot phase 0");
      assert (!(slot_start && slot_beat) || beat_take)
        else $error("ofe_history: slot %0d takes no beat", slot_n);
      assert (!(pair_complete && current_pending))
        else $error("ofe_history: two word writes in one cycle");
    end
  end

endmodule
