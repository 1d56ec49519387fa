package ofe_pkg;

  // Frame and block geometry
  localparam int GRID_SIZE = 256;
  localparam int CELLS = GRID_SIZE * GRID_SIZE;
  localparam int BLOCK_SIZE = 4;
  localparam int BLOCKS_PER_ROW = GRID_SIZE / BLOCK_SIZE;
  localparam int BLOCKS = BLOCKS_PER_ROW * BLOCKS_PER_ROW;

  // Search window
  localparam int RANGE = 4;
  localparam int WINDOW = 2 * RANGE + 1;
  localparam int DISPLACEMENTS = WINDOW * WINDOW;

  // Matching lanes
  localparam int LANES = 41;
  localparam int CYCLES_PER_CELL = (DISPLACEMENTS + LANES - 1) / LANES;

  // Fill: input rows and columns ahead of the matching cell
  localparam int FILL_BEATS = RANGE * GRID_SIZE;
  localparam int LEAD_SLOTS = RANGE;
  localparam int SLOTS = CELLS + LEAD_SLOTS;

  // Costs
  localparam int COST_BITS = 12;
  localparam int COST_MAX = (1 << COST_BITS) - 1;
  localparam int COSTS_PER_LINE = 10;
  localparam int LINES_PER_BLOCK = 8;

  // Flow FIFO
  localparam int FLOW_FIFO_DEPTH = 8;

endpackage
