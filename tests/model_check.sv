// Hand-worked cases for the reference model
module model_check;

  import ofe_model::*;

  ofe_reference reference;
  ofe_grid grid;
  ofe_result result;
  int errors;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit [31:0] beat(int occ_cur, int free_cur, int occ_prev, int free_prev);
    return {occ_cur[7:0], free_cur[7:0], occ_prev[7:0], free_prev[7:0]};
  endfunction

  task automatic expect_int(string what, int got, int expected);
    if (got !== expected) begin
      $display("MODEL CHECK FAIL: %s: got %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // Every block of the frame, or only blocks at least margin blocks inside it
  task automatic expect_words(string what, ofe_result frame, bit [15:0] expected, int margin);
    int wrong;
    wrong = 0;
    for (int r = margin; r < BLOCKS_PER_ROW - margin; r++) begin
      for (int c = margin; c < BLOCKS_PER_ROW - margin; c++) begin
        if (frame.words[r * BLOCKS_PER_ROW + c] !== expected) begin
          if (wrong == 0) begin
            $display("MODEL CHECK FAIL: %s: block (%0d, %0d) word %04h, expected %04h",
                     what, r, c, frame.words[r * BLOCKS_PER_ROW + c], expected);
          end
          wrong++;
        end
      end
    end
    if (wrong != 0) errors++;
  endtask

  // Vector of blocks in a rectangle, with a confidence above zero
  task automatic expect_motion(string what, ofe_result frame, int dx, int dy,
                               int first_row, int last_row, int first_col, int last_col);
    int wrong;
    wrong = 0;
    for (int r = first_row; r <= last_row; r++) begin
      for (int c = first_col; c <= last_col; c++) begin
        bit [15:0] word;
        word = frame.words[r * BLOCKS_PER_ROW + c];
        if (signed_nibble(word[15:12]) != dx || signed_nibble(word[11:8]) != dy || word[7:0] == 0) begin
          if (wrong == 0) begin
            $display("MODEL CHECK FAIL: %s: block (%0d, %0d) word %04h, expected (%0d, %0d)",
                     what, r, c, word, dx, dy);
          end
          wrong++;
        end
      end
    end
    if (wrong != 0) errors++;
  endtask

  // Random texture in the previous frame, moved by (dx, dy) into the current one
  task automatic textured_motion(int dx, int dy);
    byte unsigned occ [CELLS];
    byte unsigned free [CELLS];
    for (int i = 0; i < CELLS; i++) begin
      occ[i] = next_random() % 200;
      free[i] = next_random() % (255 - occ[i]);
    end
    for (int y = 0; y < GRID_SIZE; y++) begin
      for (int x = 0; x < GRID_SIZE; x++) begin
        int source_x;
        int source_y;
        int position;
        int source;
        source_x = x - dx;
        source_y = y - dy;
        position = y * GRID_SIZE + x;
        source = source_y * GRID_SIZE + source_x;
        if (source_x >= 0 && source_x < GRID_SIZE && source_y >= 0 && source_y < GRID_SIZE) begin
          grid.beats[position] = beat(occ[source], free[source], occ[position], free[position]);
        end else begin
          grid.beats[position] = beat(next_random() % 100, next_random() % 100, occ[position], free[position]);
        end
      end
    end
  endtask

  task automatic clear_grid();
    for (int i = 0; i < CELLS; i++) grid.beats[i] = 0;
  endtask

  task automatic check_rounding();
    expect_int("round(5 / 2)", round_quotient(5, 2), 3);
    expect_int("round(-5 / 2)", round_quotient(-5, 2), -3);
    expect_int("round(1 / 2)", round_quotient(1, 2), 1);
    expect_int("round(-1 / 2)", round_quotient(-1, 2), -1);
    expect_int("round(-7 / 2)", round_quotient(-7, 2), -4);
    expect_int("round(4 / 3)", round_quotient(4, 3), 1);
    expect_int("round(5 / 3)", round_quotient(5, 3), 2);
    expect_int("round(-5 / 3)", round_quotient(-5, 3), -2);
    expect_int("round(1 / 3)", round_quotient(1, 3), 0);
    expect_int("round(0 / 7)", round_quotient(0, 7), 0);
    expect_int("round(-1020 / 255)", round_quotient(-1020, 255), -4);
  endtask

  task automatic check_argmin();
    int best_k;
    int best_confidence;

    // All equal, giving (0, 0) and confidence 0
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 0;
    reference.pick_best(best_k, best_confidence);
    expect_int("argmin of zeros", best_k, 40);
    expect_int("confidence of zeros", best_confidence, 0);

    // Equal length 8 at k = 0 and k = 80, so the lower k wins
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 900;
    reference.cost[80] = 100;
    reference.cost[0] = 100;
    reference.pick_best(best_k, best_confidence);
    expect_int("tie of corners", best_k, 0);
    expect_int("confidence of tie", best_confidence, 0);

    // (0, -1) is k = 31 and (-1, 0) is k = 39, both of length 1, against (3, 3) of length 6
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 900;
    reference.cost[39] = 50;
    reference.cost[31] = 50;
    reference.cost[70] = 50;
    reference.pick_best(best_k, best_confidence);
    expect_int("tie of length 1", best_k, 31);

    // Shorter wins over lower k
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 900;
    reference.cost[2] = 50;
    reference.cost[49] = 50;
    reference.pick_best(best_k, best_confidence);
    expect_int("tie by length", best_k, 49);

    // Confidence is capped at 255
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 4095;
    reference.cost[17] = 3;
    reference.pick_best(best_k, best_confidence);
    expect_int("single minimum", best_k, 17);
    expect_int("capped confidence", best_confidence, 255);

    // Second-lowest is over the other displacements only
    for (int k = 0; k < DISPLACEMENTS; k++) reference.cost[k] = 4095;
    reference.cost[60] = 200;
    reference.cost[12] = 230;
    reference.pick_best(best_k, best_confidence);
    expect_int("minimum at 60", best_k, 60);
    expect_int("confidence 30", best_confidence, 30);
  endtask

  task automatic check_smoothing();
    ofe_vectors smoothed;
    smoothed = new();

    // No weight anywhere: every block keeps its own vector
    for (int b = 0; b < BLOCKS; b++) begin
      reference.raw_dx[b] = int'(next_random() % 9) - 4;
      reference.raw_dy[b] = int'(next_random() % 9) - 4;
      reference.confidence[b] = 0;
    end
    reference.smooth(smoothed);
    for (int b = 0; b < BLOCKS; b++) begin
      expect_int("unweighted dx", smoothed.dx[b], reference.raw_dx[b]);
      expect_int("unweighted dy", smoothed.dy[b], reference.raw_dy[b]);
    end

    // Two weights of 1 at dx 2 and 3 give 5 / 2, which rounds to 3
    for (int b = 0; b < BLOCKS; b++) begin
      reference.raw_dx[b] = 0;
      reference.raw_dy[b] = 0;
      reference.confidence[b] = 0;
    end
    reference.raw_dx[10 * 64 + 10] = 2;
    reference.confidence[10 * 64 + 10] = 1;
    reference.raw_dx[10 * 64 + 11] = 3;
    reference.confidence[10 * 64 + 11] = 1;
    reference.raw_dy[10 * 64 + 11] = -3;
    reference.raw_dy[10 * 64 + 10] = -2;
    reference.smooth(smoothed);
    expect_int("smoothed dx at (10, 10)", smoothed.dx[10 * 64 + 10], 3);
    expect_int("smoothed dy at (10, 10)", smoothed.dy[10 * 64 + 10], -3);
    expect_int("smoothed dx at (10, 12)", smoothed.dx[10 * 64 + 12], 3);
    expect_int("smoothed dx at (10, 13)", smoothed.dx[10 * 64 + 13], 0);
    expect_int("smoothed dx at (9, 9)", smoothed.dx[9 * 64 + 9], 2);
    expect_int("smoothed dy at (9, 9)", smoothed.dy[9 * 64 + 9], -2);

    // Corner block with three neighbours, (4 * 3 + 0 * 1) / 4 = 3
    reference.raw_dx[0] = 0;
    reference.confidence[0] = 1;
    reference.raw_dx[65] = 4;
    reference.confidence[65] = 3;
    reference.smooth(smoothed);
    expect_int("corner dx", smoothed.dx[0], 3);
    expect_int("corner neighbour dx", smoothed.dx[1], 3);
  endtask

  task automatic check_frames();

    // Empty frame, lambda 0
    clear_grid();
    result = reference.run(grid, 0);
    expect_words("empty, lambda 0", result, 16'h0000, 0);

    // Empty frame with lambda 15 and no priors, where (0, 0) beats its neighbours by 15
    result = reference.run(grid, 15);
    expect_words("empty, lambda 15", result, 16'h000F, 0);

    // Priors of (2, -1) pull an empty frame there
    for (int b = 0; b < BLOCKS; b++) begin
      result.smoothed.dx[b] = 2;
      result.smoothed.dy[b] = -1;
    end
    reference.commit(result);
    result = reference.run(grid, 15);
    expect_words("empty, priors (2, -1)", result, 16'h2F0F, 0);
    result = reference.run(grid, 0);
    expect_words("empty, priors, lambda 0", result, 16'h0000, 0);
    reference.prior_clear();
    result = reference.run(grid, 15);
    expect_words("empty after prior clear", result, 16'h000F, 0);

    // Texture moving right by one cell
    textured_motion(1, 0);
    result = reference.run(grid, 0);
    expect_motion("texture moving (+1, 0)", result, 1, 0, 1, 62, 1, 62);

    textured_motion(0, 2);
    result = reference.run(grid, 0);
    expect_motion("texture moving (0, +2)", result, 0, 2, 1, 62, 1, 62);

    textured_motion(-3, 4);
    result = reference.run(grid, 3);
    expect_motion("texture moving (-3, +4)", result, -3, 4, 2, 61, 1, 62);

    // An object at x = 10 in the previous frame and x = 11 in the current one
    clear_grid();
    for (int y = 100; y < 124; y++) begin
      for (int x = 8; x < 40; x++) begin
        int occ;
        int free;
        occ = 60 + next_random() % 190;
        free = next_random() % (256 - occ);
        grid.beats[y * GRID_SIZE + x][15:0] = {occ[7:0], free[7:0]};
        grid.beats[y * GRID_SIZE + x + 1][31:16] = {occ[7:0], free[7:0]};
      end
    end
    result = reference.run(grid, 0);
    expect_motion("object moving (+1, 0)", result, 1, 0, 26, 29, 3, 8);

    // Saturation, with every displacement of an inner block costing over 4,095
    for (int i = 0; i < CELLS; i++) begin
      int occ;
      occ = next_random() % 40;
      grid.beats[i] = beat(255, 0, occ, 255 - occ);
    end
    reference.prior_clear();
    result = reference.run(grid, 0);
    expect_words("saturated costs", result, 16'h0000, 2);
  endtask

  initial begin
    errors = 0;
    random_state = 32'h1234_5678;
    reference = new();
    grid = new();
    check_rounding();
    check_argmin();
    check_smoothing();
    check_frames();
    if (errors == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL: %0d cases", errors);
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
