// Update lane: neighbor table, cell state array and the in-place update pipeline.
module lane
  import clu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 bist_mode,
  input  logic [1:0]                           part_id,

  input  logic                                 busy,
  input  logic                                 mode_load,
  input  logic                                 mode_iterate,
  input  logic                                 mode_split,
  input  logic                                 issue_valid,
  input  logic [5:0]                           issue_cell,

  input  logic [ENERGY_W-1:0]                  threshold,
  input  logic [31:0]                          energy_pins,
  input  logic                                 capture_odd,
  input  logic                                 capture_even,

  output logic [LANE_CELLS-1:0][RANK_W+LABEL_W-1:0] array,
  input  logic [CELLS-1:0][RANK_W+LABEL_W-1:0] snapshot,
  input  logic [15:0][RANK_W+LABEL_W-1:0]      north,   // boundary rows by {module, column}
  input  logic [15:0][RANK_W+LABEL_W-1:0]      south,

  output logic [31:0]                          halo_north,
  output logic [31:0]                          halo_south,
  output logic                                 changed,
  output logic                                 record_valid,
  output logic [5:0]                           record_cell,
  output logic [31:0]                          record,

  output logic                                 table_free,
  input  logic                                 table_read,
  input  logic                                 table_write,
  input  logic [5:0]                           table_addr,
  input  logic [63:0]                          table_wdata,
  output logic [63:0]                          table_word,

  input  logic                                 bist_men,
  input  logic                                 bist_wen,
  input  logic                                 bist_ren,
  input  logic [5:0]                           bist_addr,
  input  logic [63:0]                          bist_din,
  output logic [63:0]                          table_dout
);

  localparam int KEY_W = RANK_W + LABEL_W;
  localparam int CANDIDATES = 7;                  // six neighbors, then the cell itself
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam logic [6:0] BASE = 7'(LANE * LANE_CELLS);
  // A third lane reads its energies one cycle early and delays them once more.
  localparam bit EARLY_LOAD = (LANE >= 2);

  // The key {rank, ~label} orders candidates: higher rank, then lower label, wins.
  typedef logic [KEY_W-1:0] key_t;

  function automatic key_t pick_local(input logic [CELLS-1:0][KEY_W-1:0] cells, input logic [6:0] index);
    return index[6] ? cells[7'd64 + {2'd0, index[4:0]}] : cells[{1'b0, index[5:0]}];
  endfunction

  // At two lanes an index of 48 and above aliases to the top 16 cells, so no read runs off the array.
  function automatic logic [KEY_W:0] pick_cell(input logic [LANE_CELLS-1:0][KEY_W:0] cells, input logic [5:0] index);
    if (LANE_CELLS > 32) begin
      return index[5] ? cells[6'd32 + {2'd0, index[3:0]}] : cells[{1'b0, index[4:0]}];
    end
    return cells[index[4:0]];
  endfunction

  function automatic int pair_index(input int first, input int other);
    return first * (2 * CANDIDATES - first - 1) / 2 + other - first - 1;
  endfunction

  // LANE CLOCK
  // The lane clock runs while an event is in flight and for table reads between events. It also
  // runs during reset, so that the valid flags are reset where rst_n never falls in simulation.
  logic        lane_clk;
  logic        read_issued;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!rst_n || busy || table_read || read_issued),
    .test_enable (scan_en),
    .clk_gated   (lane_clk)
  );

  // TABLE
  logic        table_men;
  logic        table_ren;
  logic        table_wen;
  logic [5:0]  table_port_addr;
  logic        word_clk;

  assign table_free = !issue_valid;
  assign table_men = issue_valid || table_read || table_write;
  assign table_ren = issue_valid || table_read;
  assign table_wen = table_write;
  assign table_port_addr = issue_valid ? issue_cell : table_addr;

  sram_1p_64x64 u_table (
    .clk       (clk),
    .men       (table_men),
    .wen       (table_wen),
    .ren       (table_ren),
    .addr      (table_port_addr),
    .din       (table_wdata),
    .dout      (table_dout),
    .bist_en   (bist_mode),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= table_ren;
    end
  end

  clock_gate u_word_gate (
    .clk         (lane_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .clk_gated   (word_clk)
  );

  // The read data arrives late in the cycle, so it is only registered here.
  always_ff @(posedge word_clk) begin
    table_word <= table_dout;
  end

  // PIPELINE CONTROL
  logic       read_valid;
  logic       select_valid;
  logic       compare_valid;
  logic       last_valid;
  logic       record_stage_valid;
  logic [5:0] select_cell;
  logic [5:0] compare_cell;
  logic [5:0] last_cell;
  logic [5:0] record_stage_cell;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      compare_valid <= 1'b0;
      last_valid <= 1'b0;
      record_stage_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      select_valid <= read_valid;
      compare_valid <= select_valid;
      last_valid <= compare_valid;
      record_stage_valid <= last_valid && mode_split;
      record_valid <= record_stage_valid;
    end
  end

  logic [5:0] read_cell;

  always_ff @(posedge lane_clk) begin
    read_cell <= issue_cell;
    select_cell <= read_cell;
    compare_cell <= select_cell;
    last_cell <= compare_cell;
    record_stage_cell <= last_cell;
    record_cell <= record_stage_cell;
  end

  // STATE ARRAY
  logic [LANE_CELLS-1:0] nonzero;
  logic                  write_back;
  key_t                  new_key;
  logic                  new_nonzero;
  logic                  nonzero_clk;

  assign write_back = last_valid && (mode_load || mode_iterate);

  for (genvar entry = 0; entry < LANE_CELLS; entry++) begin : g_cell
    logic cell_clk;
    key_t value;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write_back && (last_cell == 6'(entry))),
      .test_enable (scan_en),
      .clk_gated   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      value <= new_key;
    end

    assign array[entry] = value;
  end

  clock_gate u_nonzero_gate (
    .clk         (lane_clk),
    .enable      (last_valid && mode_load),
    .test_enable (scan_en),
    .clk_gated   (nonzero_clk)
  );

  always_ff @(posedge nonzero_clk) begin
    for (int entry = 0; entry < LANE_CELLS; entry++) begin
      if (last_cell == 6'(entry)) begin
        nonzero[entry] <= new_nonzero;
      end
    end
  end

  // SELECT
  // The own partition is this lane's array in its own range and the snapshot elsewhere.
  logic [CELLS-1:0][KEY_W-1:0] own;

  always_comb begin
    own = snapshot;
    for (int entry = 0; entry < LANE_CELLS; entry++) begin
      own[BASE + 7'(entry)] = array[entry];
    end
  end

  logic [1:0]                   north_part;
  logic [CANDIDATES-1:0][KEY_W-1:0] select_key;
  logic [CANDIDATES-2:0]        select_near1;
  logic [CANDIDATES-2:0]        select_near2;
  logic                         self_active;
  logic                         self_nonzero;

  assign north_part = part_id - 2'd1;

  for (genvar slot = 0; slot < CANDIDATES - 1; slot++) begin : g_neighbor
    logic [9:0] entry;
    logic [3:0] halo_index;
    logic       is_own;
    key_t       halo_state;
    key_t       state;
    logic       valid;

    assign entry = table_word[10 * slot +: 10];
    assign halo_index = {entry[6:0] >= 7'd48, entry[2:0]};   // module and column
    assign is_own = (entry[8:7] == part_id);
    assign halo_state = (entry[8:7] == north_part) ? north[halo_index] : south[halo_index];
    assign state = is_own ? pick_local(own, entry[6:0]) : halo_state;

    // Results still in flight are forwarded: distance 1 into the last stage, 2 into compare.
    always_comb begin
      valid = !entry[9];
      select_near1[slot] = mode_iterate && compare_valid && valid && is_own && (entry[6:0] == BASE + {1'b0, compare_cell});
      select_near2[slot] = mode_iterate && last_valid && valid && is_own && (entry[6:0] == BASE + {1'b0, last_cell});
      select_key[slot] = (valid && !select_near1[slot] && !select_near2[slot] && (state[KEY_W-1:LABEL_W] != '0)) ? state : '0;
    end
  end

  key_t self_key;

  logic [LANE_CELLS-1:0][KEY_W:0] cell_state;

  always_comb begin
    for (int entry = 0; entry < LANE_CELLS; entry++) begin
      cell_state[entry] = {nonzero[entry], array[entry]};
    end
    {self_nonzero, self_key} = pick_cell(cell_state, select_cell);
    self_active = (self_key[KEY_W-1:LABEL_W] != '0);
    select_key[CANDIDATES-1] = self_active ? self_key : '0;
  end

  // Select to compare registers
  logic [CANDIDATES-1:0][KEY_W-1:0] compare_key;
  logic                         compare_near2;
  logic                         compare_near1;
  key_t                         compare_self;
  logic                         compare_active;
  logic                         compare_nonzero;
  logic [1:0]                   compare_export;

  always_ff @(posedge lane_clk) begin
    compare_key <= select_key;
    compare_near2 <= |select_near2;
    compare_near1 <= |select_near1;
    compare_self <= self_key;
    compare_active <= self_active;
    compare_nonzero <= self_nonzero;
    compare_export <= table_word[61:60];
  end

  // COMPARE
  // The result of cell i-2 is an eighth candidate, taken from the write-back register, so no
  // multiplexer sits in front of the comparators.
  key_t                         wb_key;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0]        above_forward;
  logic [CANDIDATES-1:0]        winner;
  logic                         forward_best;
  logic [PAIRS-1:0]             pair_beats;
  key_t                         best;

  always_comb begin
    // One comparator per pair; a tie goes to the lower slot, so exactly one slot wins.
    beats = '1;
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int other = first + 1; other < CANDIDATES; other++) begin
        beats[first][other] = (compare_key[first] >= compare_key[other]);
        beats[other][first] = !beats[first][other];
      end
    end

    for (int slot = 0; slot < CANDIDATES; slot++) begin
      above_forward[slot] = !compare_near2 || (compare_key[slot] >= wb_key);
    end
    forward_best = !(|above_forward);

    best = forward_best ? wb_key : '0;
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      winner[slot] = (&beats[slot]) && above_forward[slot];
      if (winner[slot]) begin
        best = best | compare_key[slot];
      end
    end

    for (int first = 0; first < CANDIDATES; first++) begin
      for (int other = first + 1; other < CANDIDATES; other++) begin
        pair_beats[pair_index(first, other)] = beats[first][other];
      end
    end
  end

  // Compare to last registers
  key_t                         last_best;
  key_t                         last_self;
  logic                         last_active;
  logic                         last_near1;
  logic                         last_nonzero;
  logic [1:0]                   last_export;
  logic [CANDIDATES-1:0][KEY_W-1:0] split_key;
  logic [PAIRS-1:0]             split_beats;

  logic split_clk;

  clock_gate u_split_gate (
    .clk         (lane_clk),
    .enable      (mode_split),
    .test_enable (scan_en),
    .clk_gated   (split_clk)
  );

  always_ff @(posedge lane_clk) begin
    last_best <= best;
    last_self <= compare_self;
    last_active <= compare_active;
    last_near1 <= compare_near1;
    last_export <= compare_export;
  end

  always_ff @(posedge split_clk) begin
    last_nonzero <= compare_nonzero;
    split_key <= compare_key;
    split_beats <= pair_beats;
  end

  // LOAD ENERGIES
  // Both halves of an input queue word are ranked as the word arrives, so the last stage only
  // picks one of them.
  logic [31:0]                 load_word;
  logic                        load_clk;
  logic [1:0][RANK_W-1:0]      half_rank;
  logic [1:0][RANK_W:0]        half_state;    // {nonzero, rank if active}
  logic [1:0][RANK_W:0]        load_state;

  if (EARLY_LOAD) begin : g_early_load
    logic early_clk;

    clock_gate u_early_gate (
      .clk         (lane_clk),
      .enable      (capture_even),
      .test_enable (scan_en),
      .clk_gated   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      load_word <= energy_pins;
    end
  end else begin : g_load
    logic unused_capture;

    assign unused_capture = capture_even;
    assign load_word = energy_pins;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [ENERGY_W-1:0] energy;

    assign energy = load_word[16 * half +: ENERGY_W];

    rank_encode u_rank (
      .energy (energy),
      .rank   (half_rank[half])
    );

    assign half_state[half] = {energy != '0, (energy >= threshold) ? half_rank[half] : '0};
  end

  clock_gate u_load_gate (
    .clk         (lane_clk),
    .enable      (capture_odd),
    .test_enable (scan_en),
    .clk_gated   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_state <= half_state;
  end

  // LAST: LOAD AND ITERATION
  logic forward_wins;
  logic iterate_changed;

  always_comb begin
    forward_wins = last_near1 && (wb_key > last_best);
    if (mode_load) begin
      new_key = {load_state[last_cell[0]][RANK_W-1:0], ~{part_id, BASE + {1'b0, last_cell}}};
    end else if (!last_active) begin
      new_key = last_self;
    end else if (forward_wins) begin
      new_key = wb_key;
    end else begin
      new_key = last_best;
    end
    new_nonzero = load_state[last_cell[0]][RANK_W];
    iterate_changed = last_active && (forward_wins ? (wb_key != last_self) : (last_best != last_self));
  end

  // Write-back registers, also the halo slots
  logic       wb_valid;
  logic [5:0] wb_cell;
  logic [6:0] wb_local;
  logic [1:0] wb_export;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      changed <= 1'b0;
    end else begin
      wb_valid <= write_back;
      changed <= write_back && mode_iterate && iterate_changed;
    end
  end

  always_ff @(posedge lane_clk) begin
    wb_key <= new_key;
    wb_cell <= last_cell;
    wb_export <= last_export;
  end

  assign wb_local = BASE + {1'b0, wb_cell};
  assign halo_north = {wb_valid && wb_export[0], wb_local, ~wb_key[LABEL_W-1:0], wb_key[KEY_W-1:LABEL_W], 7'd0};
  assign halo_south = {wb_valid && wb_export[1], wb_local, ~wb_key[LABEL_W-1:0], wb_key[KEY_W-1:LABEL_W], 7'd0};

  // LAST: SPLIT
  // The second is the best candidate whose label differs from the first's.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] split_matrix;
  logic [CANDIDATES-1:0]        eligible;
  logic [CANDIDATES-1:0]        second_pick;
  key_t                         second;

  always_comb begin
    split_matrix = '1;
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int other = first + 1; other < CANDIDATES; other++) begin
        split_matrix[first][other] = split_beats[pair_index(first, other)];
        split_matrix[other][first] = !split_beats[pair_index(first, other)];
      end
    end

    for (int slot = 0; slot < CANDIDATES; slot++) begin
      eligible[slot] = (split_key[slot] != '0) && (split_key[slot][LABEL_W-1:0] != last_best[LABEL_W-1:0]);
    end

    second = '0;
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      second_pick[slot] = eligible[slot] && (&(split_matrix[slot] | ~eligible));
      if (second_pick[slot]) begin
        second = second | split_key[slot];
      end
    end
  end

  // Last to record registers
  key_t record_first;
  key_t record_second;
  logic record_nonzero;

  always_ff @(posedge split_clk) begin
    record_first <= last_best;
    record_second <= second;
    record_nonzero <= last_nonzero;
  end

  // RECORD
  logic [RANK_W-1:0] difference;
  logic [5:0]        frac_index;
  logic [FRAC_W-1:0] fraction;
  logic              clustered;
  logic              shared;

  assign difference = record_first[KEY_W-1:LABEL_W] - record_second[KEY_W-1:LABEL_W];
  assign frac_index = (difference[RANK_W-1:6] != '0) ? 6'd63 : difference[5:0];

  frac_table u_frac (
    .difference (frac_index),
    .fraction   (fraction)
  );

  assign clustered = record_nonzero && (record_first != '0);
  assign shared = clustered && (record_second != '0);

  logic [25:0] record_bits;

  always_ff @(posedge split_clk) begin
    record_bits <= {shared, clustered, fraction, ~record_second[LABEL_W-1:0], ~record_first[LABEL_W-1:0]};
  end

  assign record = {6'd0, record_bits};

endmodule
