// Stimulus for the engine's testbench: random numbers, grid scenes, stall spells
package ofe_bench;

  import ofe_model::*;

  // Register offsets and fields
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_PENALTY = 12'h014;
  localparam bit [11:0] ADDR_FRAME_COUNT = 12'h018;

  localparam bit [31:0] ID_VALUE = 32'h4F46_4531;

  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_CONTINUOUS = 32'h2;
  localparam bit [31:0] CTRL_START = 32'h4;
  localparam bit [31:0] CTRL_PRIOR_CLEAR = 32'h8;

  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h2;
  localparam bit [31:0] STATUS_START_PENDING = 32'h4;

  localparam bit [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam bit [31:0] IRQ_CORE_RESET = 32'h2;

  function automatic bit mapped(bit [11:0] address);
    return address[11:2] <= 10'd6;
  endfunction

  // A frame that the engine is working on, with the results it may give
  class ofe_expected;
    int number;
    ofe_result candidates [$];
    int received;
    int mismatches;

    function new();
      number = 0;
      received = 0;
      mismatches = 0;
    endfunction
  endclass

  // xorshift32, the same sequence in every simulator
  class ofe_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return int'(next() % 1000) < per_mille;
    endfunction
  endclass

  // Synthetic grids. The frame is cut into 4 x 4 tiles of 64 x 64 cells. Each
  // tile moves by its own vector between the previous and the current frame,
  // and some inner tiles are left empty (all masses 0).
  class ofe_scene;
    localparam int TILES_PER_ROW = 4;
    localparam int TILE_SIZE = GRID_SIZE / TILES_PER_ROW;
    localparam int TILES = TILES_PER_ROW * TILES_PER_ROW;

    localparam int KIND_TEXTURE = 0;
    localparam int KIND_FLAT = 1;
    localparam int KIND_EMPTY = 2;
    localparam int KIND_SPARSE = 3;

    ofe_random random;
    int tile_dx [TILES];
    int tile_dy [TILES];
    int tile_kind [TILES];
    byte unsigned occ [CELLS];
    byte unsigned free [CELLS];

    function new(int unsigned seed);
      random = new(seed);
      for (int t = 0; t < TILES; t++) begin
        tile_dx[t] = random.range(-RANGE, RANGE);
        tile_dy[t] = random.range(-RANGE, RANGE);
        tile_kind[t] = KIND_TEXTURE;
      end
    endfunction

    // Vectors drift a little from frame to frame, so priors matter
    function void drift();
      for (int t = 0; t < TILES; t++) begin
        if (random.chance(300)) tile_dx[t] = random.range(-RANGE, RANGE);
        if (random.chance(300)) tile_dy[t] = random.range(-RANGE, RANGE);
      end
    endfunction

    // Edge tiles always carry evidence, inner tiles may be empty
    function void choose_kinds(int empty_per_mille, int sparse_per_mille, int flat_per_mille);
      for (int t = 0; t < TILES; t++) begin
        int row;
        int col;
        bit inner;
        row = t / TILES_PER_ROW;
        col = t % TILES_PER_ROW;
        inner = row > 0 && row < TILES_PER_ROW - 1 && col > 0 && col < TILES_PER_ROW - 1;
        if (inner && random.chance(empty_per_mille)) tile_kind[t] = KIND_EMPTY;
        else if (random.chance(sparse_per_mille)) tile_kind[t] = KIND_SPARSE;
        else if (random.chance(flat_per_mille)) tile_kind[t] = KIND_FLAT;
        else tile_kind[t] = KIND_TEXTURE;
      end
    endfunction

    function void set_mass(int x, int y, int occ_mass, int free_mass);
      if (x >= 0 && x < GRID_SIZE && y >= 0 && y < GRID_SIZE) begin
        occ[y * GRID_SIZE + x] = occ_mass[7:0];
        free[y * GRID_SIZE + x] = free_mass[7:0];
      end
    endfunction

    function void blob(int centre_x, int centre_y, int radius);
      int base;
      base = random.range(120, 230);
      for (int y = centre_y - radius; y <= centre_y + radius; y++) begin
        for (int x = centre_x - radius; x <= centre_x + radius; x++) begin
          if ((x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y) <= radius * radius) begin
            int occ_mass;
            occ_mass = base + random.range(-25, 25);
            if (occ_mass > 255) occ_mass = 255;
            set_mass(x, y, occ_mass, random.range(0, 255 - occ_mass));
          end
        end
      end
    endfunction

    function int tile_of(int x, int y);
      return (y / TILE_SIZE) * TILES_PER_ROW + x / TILE_SIZE;
    endfunction

    // Masses of the previous frame
    function void paint_previous(int blobs);
      for (int y = 0; y < GRID_SIZE; y++) begin
        for (int x = 0; x < GRID_SIZE; x++) begin
          int kind;
          kind = tile_kind[tile_of(x, y)];
          if (kind == KIND_TEXTURE) begin
            int occ_mass;
            occ_mass = random.range(0, 40);
            set_mass(x, y, occ_mass, random.range(100, 255 - occ_mass));
          end else if (kind == KIND_FLAT) begin
            set_mass(x, y, 10, 200);
          end else begin
            set_mass(x, y, 0, 0);
          end
        end
      end

      // Objects, four of them across the frame edges
      blob(random.range(10, 245), 0, random.range(3, 9));
      blob(random.range(10, 245), GRID_SIZE - 1, random.range(3, 9));
      blob(0, random.range(10, 245), random.range(3, 9));
      blob(GRID_SIZE - 1, random.range(10, 245), random.range(3, 9));
      for (int i = 0; i < blobs; i++) begin
        int x;
        int y;
        x = random.range(0, GRID_SIZE - 1);
        y = random.range(0, GRID_SIZE - 1);
        if (tile_kind[tile_of(x, y)] != KIND_EMPTY) blob(x, y, random.range(2, 12));
      end
    endfunction

    // One frame: the previous masses and the same content moved by each tile's vector
    function ofe_grid make(int blobs);
      ofe_grid grid;
      grid = new();
      paint_previous(blobs);
      for (int y = 0; y < GRID_SIZE; y++) begin
        for (int x = 0; x < GRID_SIZE; x++) begin
          int tile;
          int source_x;
          int source_y;
          int occ_mass;
          int free_mass;
          int position;
          tile = tile_of(x, y);
          source_x = x - tile_dx[tile];
          source_y = y - tile_dy[tile];
          position = y * GRID_SIZE + x;
          if (tile_kind[tile] == KIND_EMPTY) begin
            occ_mass = 0;
            free_mass = 0;
          end else if (source_x >= 0 && source_x < GRID_SIZE && source_y >= 0 && source_y < GRID_SIZE) begin
            occ_mass = occ[source_y * GRID_SIZE + source_x];
            free_mass = free[source_y * GRID_SIZE + source_x];
            if (random.chance(80)) begin
              occ_mass = occ_mass + random.range(-6, 6);
              if (occ_mass < 0) occ_mass = 0;
              if (occ_mass > 255) occ_mass = 255;
            end
          end else begin
            occ_mass = random.range(0, 60);
            free_mass = random.range(0, 150);
          end
          grid.beats[position] = {occ_mass[7:0], free_mass[7:0], occ[position], free[position]};
        end
      end
      return grid;
    endfunction
  endclass

  // On and off spells of a stream handshake
  class ofe_spells;
    ofe_random random;
    int short_off_max;
    int long_off_min;
    int long_off_max;
    int long_per_mille;
    int on_max;
    int off_per_mille;
    bit on;
    int remaining;

    function new(int unsigned seed);
      random = new(seed);
      on = 1;
      remaining = 0;
      off_per_mille = 0;
      short_off_max = 1;
      long_off_min = 1;
      long_off_max = 1;
      long_per_mille = 0;
      on_max = 1;
    endfunction

    function void configure(int off_chance, int on_spell_max, int short_max, int long_min,
                            int long_max, int long_chance);
      off_per_mille = off_chance;
      on_max = on_spell_max;
      short_off_max = short_max;
      long_off_min = long_min;
      long_off_max = long_max;
      long_per_mille = long_chance;
      on = 1;
      remaining = 0;
    endfunction

    // Level for the next cycle
    function bit step();
      if (off_per_mille == 0) begin
        on = 1;
        return 1;
      end
      if (remaining > 0) begin
        remaining--;
        return on;
      end
      if (on && random.chance(off_per_mille)) begin
        on = 0;
        if (random.chance(long_per_mille)) remaining = random.range(long_off_min, long_off_max);
        else remaining = random.range(1, short_off_max);
      end else begin
        on = 1;
        remaining = random.range(1, on_max);
      end
      remaining--;
      return on;
    endfunction
  endclass

endpackage
