package clu_stim;

  import clu_pkg::*;
  import clu_model::*;

  localparam int COLUMNS = 16;
  localparam int ROWS = 24;

  // GEOMETRY
  function automatic int cell_at(int x, int y);
    return 96 * (y / 6) + 48 * (x / 8) + 8 * (y % 6) + (x % 8);
  endfunction

  function automatic int hex_neighbors(int x, int y, output int nx [6], output int ny [6]);
    int dx [6];
    int dy [6] = '{0, 0, -1, -1, 1, 1};
    int count = 0;
    if (y % 2 == 0)
      dx = '{-1, 1, -1, 0, -1, 0};
    else
      dx = '{-1, 1, 0, 1, 0, 1};
    for (int n = 0; n < 6; n++) begin
      int cx = x + dx[n];
      int cy = y + dy[n];
      if (cx >= 0 && cx < COLUMNS && cy >= 0 && cy < ROWS) begin
        nx[count] = cx;
        ny[count] = cy;
        count++;
      end
    end
    return count;
  endfunction

  // TABLES
  function automatic bit [63:0] table_entry(int neighbors [$]);
    bit [63:0] word = '0;
    for (int s = 0; s < 6; s++)
      if (s < neighbors.size())
        word[10 * s +: 10] = {1'b0, cell_number(neighbors[s] / 96, neighbors[s] % 96)};
      else
        word[10 * s +: 10] = 10'h200;
    return word;
  endfunction

  function automatic bit [63:0] entry_of(config_t cfg, int cell_index);
    return cfg.table_word[cell_index / 96][(cell_index % 96) / LANE_CELLS][(cell_index % 96) % LANE_CELLS];
  endfunction

  function automatic void put_entry(ref config_t cfg, input int cell_index, input bit [63:0] word);
    cfg.table_word[cell_index / 96][(cell_index % 96) / LANE_CELLS][(cell_index % 96) % LANE_CELLS] = word;
  endfunction

  // Set export flags on every cell that a cell of another partition lists.
  function automatic void set_exports(ref config_t cfg);
    /* verilator no_inline_task */
    for (int c = 0; c < REGION_CELLS; c++)
      put_entry(cfg, c, entry_of(cfg, c) & ~(64'h3 << 60));
    for (int c = 0; c < REGION_CELLS; c++) begin
      bit [63:0] word = entry_of(cfg, c);
      for (int s = 0; s < 6; s++)
        if (!word[10 * s + 9]) begin
          int other = 96 * int'(word[10 * s + 7 +: 2]) + int'(word[10 * s +: 7]);
          int reader = c / 96;
          if (other / 96 == reader + 1)
            put_entry(cfg, other, entry_of(cfg, other) | (64'h1 << 60));
          if (other / 96 == reader - 1)
            put_entry(cfg, other, entry_of(cfg, other) | (64'h1 << 61));
        end
    end
  endfunction

  function automatic config_t hex_table();
    /* verilator no_inline_task */
    config_t cfg;
    int none [$];
    for (int c = 0; c < REGION_CELLS; c++)
      put_entry(cfg, c, table_entry(none));
    for (int p = 0; p < PARTS; p++)
      cfg.threshold[p] = 16'h0010;
    for (int c = 0; c < COLUMNS * ROWS; c++) begin
      int x = c % COLUMNS;
      int y = c / COLUMNS;
      int nx [6];
      int ny [6];
      int neighbors [$];
      int count = hex_neighbors(x, y, nx, ny);
      for (int n = 0; n < count; n++)
        neighbors.push_back(cell_at(nx[n], ny[n]));
      put_entry(cfg, cell_at(x, y), table_entry(neighbors));
    end
    set_exports(cfg);
    return cfg;
  endfunction

  // Same-lane chains at distances 1 to 4, with the hex links that cross partitions kept.
  function automatic config_t forwarding_table();
    /* verilator no_inline_task */
    config_t cfg = hex_table();
    for (int c = 0; c < REGION_CELLS; c++) begin
      int p = c / 96;
      int i = c % 96;
      int lane_first = (i / LANE_CELLS) * LANE_CELLS;
      int neighbors [$];
      int distances [$];
      bit [63:0] word = entry_of(cfg, c);
      case ({p[1:0], i / LANE_CELLS == 0})
        3'b001: distances = '{1};
        3'b000: distances = '{2};
        3'b011: distances = '{3};
        3'b010: distances = '{4};
        3'b101: distances = '{1, 2, 3, 4};
        3'b100: distances = '{4, 3, -1, -5};
        default: distances = '{2, 4, -3};
      endcase
      for (int s = 0; s < 6; s++)
        if (!word[10 * s + 9] && int'(word[10 * s + 7 +: 2]) != p)
          neighbors.push_back(96 * int'(word[10 * s + 7 +: 2]) + int'(word[10 * s +: 7]));
      foreach (distances[d]) begin
        int j = i - distances[d];
        if (j >= lane_first && j < lane_first + LANE_CELLS && neighbors.size() < 6)
          neighbors.push_back(96 * p + j);
      end
      put_entry(cfg, c, table_entry(neighbors));
    end
    set_exports(cfg);
    return cfg;
  endfunction

  // Turn the six neighbor fields of each word by the cell's own index, so that the in-lane
  // neighbors of the forwarding table land in every field.
  function automatic config_t rotate_neighbors(config_t cfg);
    /* verilator no_inline_task */
    for (int c = 0; c < REGION_CELLS; c++) begin
      bit [63:0] word = entry_of(cfg, c);
      bit [119:0] twice = {word[59:0], word[59:0]};
      word[59:0] = twice[10 * (c % 6) +: 60];
      put_entry(cfg, c, word);
    end
    return cfg;
  endfunction

  // FIXED EVENTS
  function automatic bit [15:0] energy_for_rank(int rank, bit fill_low);
    int msb = rank / 16;
    int scaled = 16 + rank % 16;
    bit [15:0] energy;
    if (msb < 4)
      return 16'(scaled >> (4 - msb));
    energy = 16'(scaled << (msb - 4));
    if (fill_low)
      energy |= 16'((1 << (msb - 4)) - 1);
    return energy;
  endfunction

  // Rank rises by eight a row and by one every second column, so every label moves one cell an
  // iteration against the update order and every lane still changes in iteration 8. The cells end
  // with 96 labels, of which 64 are kept, and most cells are shared. The bits below the
  // rank alternate between 0101 and 1010 patterns from cell to cell and from event to event.
  function automatic event_t virus_event(bit phase);
    /* verilator no_inline_task */
    event_t evt;
    for (int c = 0; c < COLUMNS * ROWS; c++) begin
      int x = c % COLUMNS;
      int y = c / COLUMNS;
      int rank = 64 + 8 * y + x / 2;
      bit [15:0] fill = (x + y + int'(phase)) % 2 == 1 ? 16'h5555 : 16'hAAAA;
      evt.energy[cell_at(x, y)] = energy_for_rank(rank, 0) | (fill & 16'((1 << (rank / 16 - 4)) - 1));
    end
    return evt;
  endfunction

  // Rank falls along one lane of every partition, and the other cells are empty, so a label
  // crosses the lane in one iteration only through the in-place forwarding.
  function automatic event_t lane_ramp_event(int lane);
    /* verilator no_inline_task */
    event_t evt;
    evt.energy = '{default: 0};
    for (int c = 0; c < REGION_CELLS; c++)
      if (c % 96 / LANE_CELLS == lane)
        evt.energy[c] = energy_for_rank(255 - 3 * (c % 96 % LANE_CELLS), 0);
    return evt;
  endfunction

  function automatic event_t block_event(int x_first, int x_last, int y_first, int y_last, bit [15:0] energy);
    /* verilator no_inline_task */
    event_t evt;
    evt.energy = '{default: 0};
    for (int y = y_first; y <= y_last; y++)
      for (int x = x_first; x <= x_last; x++)
        evt.energy[cell_at(x, y)] = energy;
    return evt;
  endfunction

  // RANDOM EVENTS
  // Own generator, so that a seed gives the same events in every simulator.
  class stimulus;

    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
      if (state == 0)
        state = 32'h1;
      repeat (4)
        void'(random32());
    endfunction

    function bit [31:0] random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function void add_energy(ref event_t evt, input int cell_index, input int energy);
      int total = int'(evt.energy[cell_index]) + energy;
      evt.energy[cell_index] = total > 65535 ? 16'hFFFF : 16'(total);
    endfunction

    // A shower: seed, a ring of a tenth to a third of it, a faint second ring.
    function void add_cluster(ref event_t evt, input int x, input int y, input int seed_energy);
      int nx [6];
      int ny [6];
      int count = hex_neighbors(x, y, nx, ny);
      add_energy(evt, cell_at(x, y), seed_energy);
      for (int n = 0; n < count; n++) begin
        int mx [6];
        int my [6];
        int outer = hex_neighbors(nx[n], ny[n], mx, my);
        add_energy(evt, cell_at(nx[n], ny[n]), seed_energy * random_range(10, 33) / 100);
        for (int m = 0; m < outer; m++)
          if (random_below(3) == 0)
            add_energy(evt, cell_at(mx[m], my[m]), seed_energy * random_range(1, 4) / 100);
      end
    endfunction

    function event_t sparse_event(int clusters, int noise_percent);
      event_t evt;
      evt.energy = '{default: 0};
      for (int k = 0; k < clusters; k++) begin
        int x = random_below(COLUMNS);
        int y = random_below(ROWS);
        int energy = random_below(4) == 0 ? random_range(30000, 65535) : random_range(800, 20000);
        // Bias some seeds onto partition and lane boundaries.
        if (random_below(3) == 0)
          y = 6 * random_range(1, 3) - random_below(2);
        if (random_below(4) == 0)
          x = 7 + random_below(2);
        add_cluster(evt, x, y, energy);
        // A close neighbor cluster shares the cells between the two seeds.
        if (random_below(2) == 0) begin
          int nx [6];
          int ny [6];
          int mx [6];
          int my [6];
          int count = hex_neighbors(x, y, nx, ny);
          int pick = random_below(count);
          int outer = hex_neighbors(nx[pick], ny[pick], mx, my);
          int second = random_below(outer);
          if (cell_at(mx[second], my[second]) != cell_at(x, y))
            add_cluster(evt, mx[second], my[second], energy * random_range(30, 90) / 100);
        end
      end
      for (int c = 0; c < REGION_CELLS; c++)
        if (evt.energy[c] == 0 && random_below(100) < noise_percent)
          evt.energy[c] = 16'(random_range(1, 15));
      return evt;
    endfunction

    // One-cell-wide columns cut at each partition's last row, with shared cells below threshold between them.
    function event_t stripe_event(int variant);
      event_t evt;
      evt.energy = '{default: 0};
      for (int c = 0; c < COLUMNS * ROWS; c++) begin
        int x = c % COLUMNS;
        int y = c / COLUMNS;
        if (y % 6 == 5)
          continue;
        if (x % 2 == 0)
          evt.energy[cell_at(x, y)] = 16'(y % 6 == (x / 2 + variant) % 5 ? random_range(20000, 40000)
                                                                         : random_range(2000, 9000));
        else
          evt.energy[cell_at(x, y)] = 16'(random_range(1, 15));
      end
      return evt;
    endfunction

    // Seeds on even columns of even rows never touch each other.
    function event_t isolated_event(int seeds, bit shared_cells);
      event_t evt;
      int candidates [$];
      evt.energy = '{default: 0};
      for (int c = 0; c < COLUMNS * ROWS; c++)
        if (c % 2 == 0 && (c / COLUMNS) % 2 == 0)
          candidates.push_back(cell_at(c % COLUMNS, c / COLUMNS));
      while (candidates.size() > seeds)
        candidates.delete(random_below(candidates.size()));
      foreach (candidates[k])
        evt.energy[candidates[k]] = random_below(4) == 0 ? 16'd5000 : 16'(random_range(100, 65535));
      if (shared_cells)
        for (int c = 0; c < COLUMNS * ROWS; c++)
          if (c % 2 == 1 && c % COLUMNS != COLUMNS - 1 && (c / COLUMNS) % 2 == 0 && random_below(3) == 0)
            evt.energy[cell_at(c % COLUMNS, c / COLUMNS)] = 16'(random_range(1, 15));
      return evt;
    endfunction

    // Vertical chains whose rank rises downward: a chain of n cells settles in iteration n - 1.
    function event_t chain_event(int lengths [$]);
      event_t evt;
      evt.energy = '{default: 0};
      foreach (lengths[k]) begin
        int top = random_below(ROWS - lengths[k] + 1);
        for (int r = 0; r < lengths[k]; r++)
          evt.energy[cell_at(2 * k, top + r)] = energy_for_rank(80 + 7 * r, 0);
      end
      return evt;
    endfunction

    // A cluster of 0xFFFF over lane 1 of partitions 1 to 3 and two rows of partition 2's lane 0.
    // Seeds with faint cells around them fill the rest, so a long run of other labels comes
    // between the cluster's first contributions and its last, and every sum saturates.
    function event_t split_cluster_event();
      event_t evt;
      evt.energy = '{default: 0};
      for (int c = 0; c < COLUMNS * ROWS; c++) begin
        int x = c % COLUMNS;
        int y = c / COLUMNS;
        bit seed = x % 2 == 0 && y % 2 == 0;
        if ((y >= 6 && x >= 8) || (y >= 12 && y <= 13))
          evt.energy[cell_at(x, y)] = 16'hFFFF;
        else if (y <= 5 || (y <= 10 && x <= 6) || (y >= 15 && x <= 6))
          evt.energy[cell_at(x, y)] = seed ? 16'(random_range(100, 65535)) : 16'd5;
      end
      return evt;
    endfunction

    // Seeds on one colour of a three-colouring of the hexagonal grid, faint cells on the other
    // two. A faint cell touches three seeds and gives shares to the best two, so each of the 128
    // seed labels comes back up to six times, across boundary rows too, and about half of them
    // are dropped. Over the three colourings every cell is a seed once.
    function event_t lattice_event(int colour);
      event_t evt;
      for (int c = 0; c < COLUMNS * ROWS; c++) begin
        int x = c % COLUMNS;
        int y = c / COLUMNS;
        int q = x - y / 2 + 2 * ROWS;               // axial column, kept positive
        bit seed = (q - y + 3 * ROWS) % 3 == colour;
        evt.energy[cell_at(x, y)] = seed ? 16'(random_range(100, 65535)) : 16'(random_range(1, 15));
      end
      return evt;
    endfunction

    // Links to cells of the other lanes of the own partition fill the free slots of a table. The
    // targets come in turn from a shuffled list of the partition's cells, so that every cell is
    // read through the snapshot by some cell of another lane.
    function config_t add_cross_lane_links(config_t cfg);
      for (int p = 0; p < PARTS; p++) begin
        int order [CELLS];
        int next = 0;
        foreach (order[i])
          order[i] = i;
        for (int i = CELLS - 1; i > 0; i--) begin
          int j = random_below(i + 1);
          int swapped = order[i];
          order[i] = order[j];
          order[j] = swapped;
        end
        for (int i = 0; i < CELLS; i++) begin
          bit [63:0] word = entry_of(cfg, 96 * p + i);
          int neighbors [$];
          for (int s = 0; s < 6; s++)
            if (!word[10 * s + 9])
              neighbors.push_back(96 * int'(word[10 * s + 7 +: 2]) + int'(word[10 * s +: 7]));
          while (neighbors.size() < 6) begin
            int target = order[next % CELLS];
            next++;
            if (target / LANE_CELLS != i / LANE_CELLS)
              neighbors.push_back(96 * p + target);
          end
          put_entry(cfg, 96 * p + i, table_entry(neighbors) | (word & (64'h3 << 60)));
        end
      end
      return cfg;
    endfunction

    // Ranks spread evenly over the active range, where uniform energies would give mostly ranks
    // above 192.
    function event_t rank_spread_event(int active_percent);
      event_t evt;
      for (int c = 0; c < REGION_CELLS; c++)
        evt.energy[c] = random_below(100) < active_percent ? energy_for_rank(random_range(64, 255), random_below(2) == 1)
                                                            : 16'(random_below(16));
      return evt;
    endfunction

    function event_t random_event(int active_percent);
      event_t evt;
      for (int c = 0; c < REGION_CELLS; c++)
        evt.energy[c] = random_below(100) < active_percent ? 16'(random_range(16, 65535)) : 16'(random_below(16));
      return evt;
    endfunction

  endclass

endpackage
