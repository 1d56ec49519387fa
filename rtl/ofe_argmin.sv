// Best and second-best displacement of every block.
// Each cycle a line of final costs (ten, plus cost 80 with line 0) goes through
// a pipelined tournament that keeps the winner and the lowest cost among the
// others, and a running merge over the block's eight lines gives the block's
// result. Ties between equal costs are broken by a fixed rank of the
// displacements (smaller |dx| + |dy| first, then lower k), so every compare
// has a strict winner.
module ofe_argmin
  import ofe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 frame_start,

  input  logic                                 line_valid,
  input  logic [2:0]                           line_index,
  input  logic [COSTS_PER_LINE*COST_BITS-1:0]  line_costs,
  input  logic [COST_BITS-1:0]                 line_cost_80,

  output logic                                 result_valid,
  output logic [5:0]                           result_row,
  output logic [5:0]                           result_col,
  output logic [3:0]                           result_dx,
  output logic [3:0]                           result_dy,
  output logic [7:0]                           result_conf
);

  localparam int INPUTS = COSTS_PER_LINE + 1;
  localparam int LAST_LINE = LINES_PER_BLOCK - 1;

  // One more bit than a cost, so that a missing input loses to every cost
  localparam logic [COST_BITS:0] MISSING = {1'b1, {COST_BITS{1'b0}}};

  typedef struct packed {
    logic [COST_BITS:0] cost;
    logic [6:0]         rank;
    logic [COST_BITS:0] second;
  } group_t;

  // Rank tables
  function automatic int offset_sum(input int k);
    int dx;
    int dy;
    dx = k % WINDOW - RANGE;
    dy = k / WINDOW - RANGE;
    return (dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy);
  endfunction

  function automatic int rank_of(input int k);
    int rank;
    rank = 0;
    for (int other = 0; other < DISPLACEMENTS; other++) begin
      if (offset_sum(other) < offset_sum(k) || (offset_sum(other) == offset_sum(k) && other < k)) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic logic [127:0][6:0] rank_table();
    rank_table = '0;
    for (int k = 0; k < DISPLACEMENTS; k++) begin
      rank_table[k] = 7'(rank_of(k));
    end
  endfunction

  // {dx, dy} of the displacement with each rank
  function automatic logic [127:0][7:0] vector_table();
    vector_table = '0;
    for (int k = 0; k < DISPLACEMENTS; k++) begin
      vector_table[rank_of(k)] = {4'(k % WINDOW - RANGE), 4'(k / WINDOW - RANGE)};
    end
  endfunction

  localparam logic [127:0][6:0] RANK = rank_table();
  localparam logic [127:0][7:0] VECTOR = vector_table();

  function automatic logic [COST_BITS:0] lower(input logic [COST_BITS:0] a, input logic [COST_BITS:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic group_t merge(input group_t a, input group_t b);
    logic a_wins;
    a_wins = a.cost < b.cost || (a.cost == b.cost && a.rank < b.rank);
    merge.cost = a_wins ? a.cost : b.cost;
    merge.rank = a_wins ? a.rank : b.rank;
    merge.second = a_wins ? lower(a.second, b.cost) : lower(b.second, a.cost);
  endfunction

  // Inputs of one line
  group_t single [INPUTS];

  always_comb begin
    for (int j = 0; j < COSTS_PER_LINE; j++) begin
      single[j].cost = {1'b0, line_costs[COST_BITS*j +: COST_BITS]};
      single[j].rank = RANK[COSTS_PER_LINE*line_index + j];
      single[j].second = MISSING;
    end
    single[COSTS_PER_LINE].cost = (line_index == 3'd0) ? {1'b0, line_cost_80} : MISSING;
    single[COSTS_PER_LINE].rank = RANK[DISPLACEMENTS-1];
    single[COSTS_PER_LINE].second = MISSING;
  end

  // Tournament, one level a stage
  logic [4:0] stage_valid;
  logic [3:0] stage_first;
  logic [4:0] stage_last;
  group_t     level_1 [6];
  group_t     level_2 [3];
  group_t     level_3 [2];
  group_t     level_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[2:0], line_index == 3'd0};
    stage_last <= {stage_last[3:0], line_index == 3'(LAST_LINE)};

    for (int p = 0; p < 5; p++) begin
      level_1[p] <= merge(single[2*p], single[2*p+1]);
    end
    level_1[5] <= single[COSTS_PER_LINE];

    for (int p = 0; p < 3; p++) begin
      level_2[p] <= merge(level_1[2*p], level_1[2*p+1]);
    end

    level_3[0] <= merge(level_2[0], level_2[1]);
    level_3[1] <= level_2[2];

    level_4 <= merge(level_3[0], level_3[1]);
  end

  // Running result over the block's lines
  group_t block_best;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      block_best <= stage_first[3] ? level_4 : merge(block_best, level_4);
    end
  end

  // Result
  logic [COST_BITS-1:0] margin;
  logic [11:0]          block_count;

  assign margin = block_best.second[COST_BITS-1:0] - block_best.cost[COST_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      block_count <= '0;
    end else begin
      result_valid <= stage_valid[4] && stage_last[4];
      if (frame_start) begin
        block_count <= '0;
      end else if (result_valid) begin
        block_count <= block_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    result_row <= block_count[11:6];
    result_col <= block_count[5:0];
    result_dx <= VECTOR[block_best.rank][7:4];
    result_dy <= VECTOR[block_best.rank][3:0];
    result_conf <= (margin > 12'd255) ? 8'd255 : margin[7:0];
  end

endmodule
