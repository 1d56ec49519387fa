// Reference model of the occupancy-flow engine's flow words
package ofe_model;

  localparam int GRID_SIZE = 256;
  localparam int CELLS = GRID_SIZE * GRID_SIZE;
  localparam int BLOCK_SIZE = 4;
  localparam int BLOCKS_PER_ROW = GRID_SIZE / BLOCK_SIZE;
  localparam int BLOCKS = BLOCKS_PER_ROW * BLOCKS_PER_ROW;
  localparam int RANGE = 4;
  localparam int DISPLACEMENTS = (2 * RANGE + 1) * (2 * RANGE + 1);
  localparam int COST_MAX = 4095;
  localparam int CONFIDENCE_MAX = 255;

  // Previous-frame masses are kept with a zero margin of RANGE cells
  localparam int PADDED = GRID_SIZE + 2 * RANGE;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int displacement_dx(int k);
    return k % 9 - RANGE;
  endfunction

  function automatic int displacement_dy(int k);
    return k / 9 - RANGE;
  endfunction

  function automatic int saturate(int value);
    return (value > COST_MAX) ? COST_MAX : value;
  endfunction

  // Nearest integer, halves away from zero
  function automatic int round_quotient(int numerator, int denominator);
    int quotient;
    quotient = (2 * magnitude(numerator) + denominator) / (2 * denominator);
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  function automatic bit [3:0] nibble(int value);
    return value[3:0];
  endfunction

  function automatic int signed_nibble(bit [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  function automatic bit [15:0] flow_word(int dx, int dy, int confidence);
    return {nibble(dx), nibble(dy), confidence[7:0]};
  endfunction

  // Smoothed vectors of one frame, as stored in the prior store
  class ofe_vectors;
    int dx [BLOCKS];
    int dy [BLOCKS];

    function new();
      for (int b = 0; b < BLOCKS; b++) begin
        dx[b] = 0;
        dy[b] = 0;
      end
    endfunction
  endclass

  // Grid beats of one frame in raster order
  class ofe_grid;
    bit [31:0] beats [CELLS];
  endclass

  // Flow words of one frame, with the vectors that become the next priors
  class ofe_result;
    int lambda;
    bit used_priors;
    bit [15:0] words [BLOCKS];
    ofe_vectors smoothed;

    function new();
      smoothed = new();
    endfunction
  endclass

  class ofe_reference;

    // Prior store
    ofe_vectors prior;
    bit prior_valid;

    // Frame masses
    byte unsigned occ_cur [CELLS];
    byte unsigned free_cur [CELLS];
    byte unsigned occ_prev [PADDED * PADDED];
    byte unsigned free_prev [PADDED * PADDED];

    // Per-block results before smoothing
    int cost [DISPLACEMENTS];
    int raw_dx [BLOCKS];
    int raw_dy [BLOCKS];
    int confidence [BLOCKS];

    function new();
      prior = new();
      prior_valid = 0;
    endfunction

    function void core_reset();
      prior_valid = 0;
    endfunction

    function void prior_clear();
      prior_valid = 0;
    endfunction

    // Takes the result of a completed frame as the next frame's priors
    function void commit(ofe_result result);
      for (int b = 0; b < BLOCKS; b++) begin
        prior.dx[b] = result.smoothed.dx[b];
        prior.dy[b] = result.smoothed.dy[b];
      end
      prior_valid = 1;
    endfunction

    function void load(ofe_grid grid);
      for (int i = 0; i < PADDED * PADDED; i++) begin
        occ_prev[i] = 0;
        free_prev[i] = 0;
      end
      for (int y = 0; y < GRID_SIZE; y++) begin
        for (int x = 0; x < GRID_SIZE; x++) begin
          int position;
          int padded;
          position = y * GRID_SIZE + x;
          padded = (y + RANGE) * PADDED + (x + RANGE);
          occ_cur[position] = grid.beats[position][31:24];
          free_cur[position] = grid.beats[position][23:16];
          occ_prev[padded] = grid.beats[position][15:8];
          free_prev[padded] = grid.beats[position][7:0];
        end
      end
    endfunction

    // 81 saturated costs of block (r, c) into cost[]
    function void block_costs(int r, int c, int lambda, int pdx, int pdy);
      for (int k = 0; k < DISPLACEMENTS; k++) begin
        int dx;
        int dy;
        int total;
        dx = displacement_dx(k);
        dy = displacement_dy(k);
        total = 0;
        for (int i = 0; i < BLOCK_SIZE; i++) begin
          int y;
          int row_sum;
          y = BLOCK_SIZE * r + i;
          row_sum = (i == 0) ? lambda * (magnitude(dx - pdx) + magnitude(dy - pdy)) : 0;
          for (int j = 0; j < BLOCK_SIZE; j++) begin
            int x;
            int position;
            int padded;
            x = BLOCK_SIZE * c + j;
            position = y * GRID_SIZE + x;
            padded = (y - dy + RANGE) * PADDED + (x - dx + RANGE);
            row_sum += magnitude(int'(occ_cur[position]) - int'(occ_prev[padded]));
            row_sum += magnitude(int'(free_cur[position]) - int'(free_prev[padded]));
          end
          total = saturate(total + row_sum);
        end
        cost[k] = total;
      end
    endfunction

    // Lowest cost, ties to the smaller |dx| + |dy| and then the lower k
    function void pick_best(output int best_k, output int best_confidence);
      int second;
      best_k = 0;
      for (int k = 1; k < DISPLACEMENTS; k++) begin
        int length;
        int best_length;
        length = magnitude(displacement_dx(k)) + magnitude(displacement_dy(k));
        best_length = magnitude(displacement_dx(best_k)) + magnitude(displacement_dy(best_k));
        if (cost[k] < cost[best_k] || (cost[k] == cost[best_k] && length < best_length)) begin
          best_k = k;
        end
      end
      second = COST_MAX + 1;
      for (int k = 0; k < DISPLACEMENTS; k++) begin
        if (k != best_k && cost[k] < second) second = cost[k];
      end
      best_confidence = second - cost[best_k];
      if (best_confidence > CONFIDENCE_MAX) best_confidence = CONFIDENCE_MAX;
    endfunction

    // Confidence-weighted 3 x 3 average of raw_dx, raw_dy
    function void smooth(ofe_vectors smoothed);
      for (int b = 0; b < BLOCKS; b++) begin
        int r;
        int c;
        int weight_sum;
        int sum_dx;
        int sum_dy;
        r = b / BLOCKS_PER_ROW;
        c = b % BLOCKS_PER_ROW;
        weight_sum = 0;
        sum_dx = 0;
        sum_dy = 0;
        for (int nr = r - 1; nr <= r + 1; nr++) begin
          for (int nc = c - 1; nc <= c + 1; nc++) begin
            if (nr >= 0 && nr < BLOCKS_PER_ROW && nc >= 0 && nc < BLOCKS_PER_ROW) begin
              int n;
              n = nr * BLOCKS_PER_ROW + nc;
              weight_sum += confidence[n];
              sum_dx += confidence[n] * raw_dx[n];
              sum_dy += confidence[n] * raw_dy[n];
            end
          end
        end
        if (weight_sum == 0) begin
          smoothed.dx[b] = raw_dx[b];
          smoothed.dy[b] = raw_dy[b];
        end else begin
          smoothed.dx[b] = round_quotient(sum_dx, weight_sum);
          smoothed.dy[b] = round_quotient(sum_dy, weight_sum);
        end
      end
    endfunction

    // Flow words of a frame with the present prior store
    function ofe_result run(ofe_grid grid, int lambda);
      ofe_result result;
      load(grid);
      result = new();
      result.lambda = lambda;
      result.used_priors = prior_valid;
      for (int b = 0; b < BLOCKS; b++) begin
        int pdx;
        int pdy;
        int best_k;
        int best_confidence;
        pdx = prior_valid ? prior.dx[b] : 0;
        pdy = prior_valid ? prior.dy[b] : 0;
        block_costs(b / BLOCKS_PER_ROW, b % BLOCKS_PER_ROW, lambda, pdx, pdy);
        pick_best(best_k, best_confidence);
        raw_dx[b] = displacement_dx(best_k);
        raw_dy[b] = displacement_dy(best_k);
        confidence[b] = best_confidence;
      end
      smooth(result.smoothed);
      for (int b = 0; b < BLOCKS; b++) begin
        result.words[b] = flow_word(result.smoothed.dx[b], result.smoothed.dy[b], confidence[b]);
      end
      return result;
    endfunction

  endclass

endpackage
