package clu_model;

  import clu_pkg::*;

  // SIZES
  localparam int REGION_CELLS = PARTS * CELLS;
  localparam int TABLE_WORDS = 64;
  localparam int MAX_CLUSTERS = 64;
  localparam int MAX_BEATS = MAX_CLUSTERS + 1;
  localparam int MAX_CONTRIBUTIONS = 2 * CELLS + 1;   // two per shared cell and the terminator

  localparam bit [22:0] ESUM_MAX = 23'h7FFFFF;
  localparam bit [15:0] POSITION_MAX = 16'hFFFF;

  // SPLIT FRACTION
  localparam bit [5:0] FRAC [64] = '{
    6'd32, 6'd33, 6'd33, 6'd34, 6'd35, 6'd35, 6'd36, 6'd37,
    6'd37, 6'd38, 6'd39, 6'd39, 6'd40, 6'd41, 6'd41, 6'd42,
    6'd43, 6'd43, 6'd44, 6'd44, 6'd45, 6'd46, 6'd46, 6'd47,
    6'd47, 6'd48, 6'd48, 6'd49, 6'd49, 6'd50, 6'd50, 6'd51,
    6'd51, 6'd52, 6'd52, 6'd52, 6'd53, 6'd53, 6'd54, 6'd54,
    6'd54, 6'd55, 6'd55, 6'd55, 6'd56, 6'd56, 6'd56, 6'd57,
    6'd57, 6'd57, 6'd57, 6'd58, 6'd58, 6'd58, 6'd58, 6'd59,
    6'd59, 6'd59, 6'd59, 6'd59, 6'd60, 6'd60, 6'd60, 6'd60
  };

  // TYPES
  typedef struct {
    bit [63:0] table_word [PARTS][LANES][TABLE_WORDS];
    bit [15:0] threshold [PARTS];
  } config_t;

  typedef struct {
    bit [15:0] energy [REGION_CELLS];           // region cell c = 96 * part + local
  } event_t;

  typedef struct {
    int        beats;                           // header and clusters
    bit [63:0] beat [MAX_BEATS];
    bit        unsettled;
    bit        overflow;
    int        kept;
    int        dropped;
    int        dropped_repeats;                 // contributions to a label already dropped
    int        contributions;
  } result_t;

  typedef struct packed {
    bit [8:0] label;
    bit [7:0] rank;
  } state_t;

  // CELL NUMBERS AND GEOMETRY
  function automatic bit [8:0] cell_number(int part, int local_index);
    return 9'((part << 7) | local_index);
  endfunction

  function automatic int column_of(int local_index);
    int module_index = local_index / 48;
    int k = local_index % 48;
    return 8 * module_index + (k % 8);
  endfunction

  function automatic int row_of(int part, int local_index);
    return 6 * part + (local_index % 48) / 8;
  endfunction

  function automatic int lane_of(int local_index);
    return local_index / LANE_CELLS;
  endfunction

  function automatic bit [63:0] word_of(input config_t cfg, input int part, input int local_index);
    return cfg.table_word[part][local_index / LANE_CELLS][local_index % LANE_CELLS];
  endfunction

  // RANK
  function automatic bit [7:0] rank_of(bit [15:0] energy);
    int msb;
    bit [19:0] scaled;
    if (energy == 0)
      return 8'd0;
    msb = 0;
    for (int b = 0; b < 16; b++)
      if (energy[b])
        msb = b;
    scaled = ({4'd0, energy} << 4) >> msb;
    return 8'(16 * msb + int'(scaled[3:0]));
  endfunction

  function automatic bit better(state_t a, state_t b);
    return (a.rank > b.rank) || (a.rank == b.rank && a.label < b.label);
  endfunction

  // NEIGHBOR ENTRIES
  function automatic bit neighbor_valid(bit [63:0] word, int slot);
    return !word[10 * slot + 9];
  endfunction

  function automatic int neighbor_index(bit [63:0] word, int slot);
    bit [8:0] number = word[10 * slot +: 9];
    return 96 * int'(number[8:7]) + int'(number[6:0]);
  endfunction

  // Report the first entry whose value the specification leaves undefined.
  function automatic string check_table(input config_t cfg);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < CELLS; i++) begin
        bit [63:0] word = word_of(cfg, p, i);
        if (word[63:62] != 2'b00)
          return $sformatf("partition %0d local %0d: bits 63:62 set", p, i);
        if (word[60] && (p == 0 || i % 48 >= 8))
          return $sformatf("partition %0d local %0d: export north off row 0", p, i);
        if (word[61] && (p == PARTS - 1 || i % 48 < 40))
          return $sformatf("partition %0d local %0d: export south off row 5", p, i);
        for (int s = 0; s < 6; s++) begin
          bit [8:0] number;
          int other;
          bit [63:0] other_word;
          if (!neighbor_valid(word, s))
            continue;
          number = word[10 * s +: 9];
          other = int'(number[8:7]);
          if (number[6:0] >= CELLS)
            return $sformatf("partition %0d local %0d: neighbor %0d out of range", p, i, s);
          if (other == p)
            continue;
          other_word = word_of(cfg, other, int'(number[6:0]));
          if (other == p - 1 && !other_word[61])
            return $sformatf("partition %0d local %0d: cell %0d lacks export south", p, i, number);
          if (other == p + 1 && !other_word[60])
            return $sformatf("partition %0d local %0d: cell %0d lacks export north", p, i, number);
          if (other != p - 1 && other != p + 1)
            return $sformatf("partition %0d local %0d: cell %0d not in a row neighbor", p, i, number);
          if (other == p - 1 ? number[6:0] % 48 < 40 : number[6:0] % 48 >= 8)
            return $sformatf("partition %0d local %0d: cell %0d not in the facing boundary row", p, i, number);
        end
      end
    return "";
  endfunction

  // SATURATING SUMS
  function automatic bit [22:0] add_esum(bit [22:0] sum, bit [15:0] share);
    bit [23:0] total = {1'b0, sum} + 24'(share);
    return total > 24'(ESUM_MAX) ? ESUM_MAX : total[22:0];
  endfunction

  function automatic bit [15:0] add_position(bit [15:0] sum, bit [15:0] share, int coordinate);
    bit [16:0] total = {1'b0, sum} + 17'(int'(share >> 10) * coordinate);
    return total > 17'(POSITION_MAX) ? POSITION_MAX : total[15:0];
  endfunction

  // EVENT
  function automatic result_t process_event(input config_t cfg, input event_t evt,
                                            input bit [15:0] event_number);
    /* verilator no_inline_task */
    result_t result;
    state_t current [REGION_CELLS];
    state_t previous [REGION_CELLS];
    bit active [REGION_CELLS];

    bit [8:0] contribution_label [PARTS][MAX_CONTRIBUTIONS];
    int contribution_local [PARTS][MAX_CONTRIBUTIONS];
    bit [15:0] contribution_share [PARTS][MAX_CONTRIBUTIONS];
    int contribution_count [PARTS];

    int slot_of_label [512];
    bit label_dropped [512];
    bit [8:0] slot_label [MAX_CLUSTERS];
    bit [22:0] esum [MAX_CLUSTERS];
    bit [15:0] xsum [MAX_CLUSTERS];
    bit [15:0] ysum [MAX_CLUSTERS];
    int order [MAX_CLUSTERS];
    int slots;
    int dropped;

    // load
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < CELLS; i++) begin
        int c = p * CELLS + i;
        bit [7:0] rank = rank_of(evt.energy[c]);
        active[c] = evt.energy[c] >= cfg.threshold[p] && rank != 0;
        current[c].label = cell_number(p, i);
        current[c].rank = active[c] ? rank : 8'd0;
      end

    // iterations
    result.unsettled = 0;
    /* verilator unroll_disable */
    for (int iteration = 1; iteration <= ITERATIONS; iteration++) begin
      previous = current;
      /* verilator unroll_disable */
      for (int p = 0; p < PARTS; p++)
        for (int i = 0; i < CELLS; i++) begin
          int c = p * CELLS + i;
          bit [63:0] word = cfg.table_word[p][lane_of(i)][i % LANE_CELLS];
          state_t best;
          if (!active[c])
            continue;
          best = current[c];
          for (int s = 0; s < 6; s++) begin
            int n;
            state_t candidate;
            if (!neighbor_valid(word, s))
              continue;
            n = neighbor_index(word, s);
            // In-place update: own-lane cells below i already hold this iteration's result.
            if (n / CELLS == p && lane_of(n % CELLS) == lane_of(i) && n % CELLS < i)
              candidate = current[n];
            else
              candidate = previous[n];
            if (better(candidate, best))
              best = candidate;
          end
          current[c] = best;
        end
      if (iteration == ITERATIONS)
        for (int c = 0; c < REGION_CELLS; c++)
          if (current[c] != previous[c])
            result.unsettled = 1;
    end

    // split and contributions
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      contribution_count[p] = 0;
      for (int i = 0; i < CELLS; i++) begin
        int c = p * CELLS + i;
        bit [63:0] word = cfg.table_word[p][lane_of(i)][i % LANE_CELLS];
        bit [15:0] energy = evt.energy[c];
        bit has_first = 0;
        bit has_second = 0;
        state_t first;
        state_t second;
        state_t candidate [7];
        int candidates = 0;
        if (energy == 0)
          continue;
        if (active[c])
          candidate[candidates++] = current[c];
        for (int s = 0; s < 6; s++)
          if (neighbor_valid(word, s) && current[neighbor_index(word, s)].rank != 0)
            candidate[candidates++] = current[neighbor_index(word, s)];
        for (int k = 0; k < candidates; k++)
          if (!has_first || better(candidate[k], first)) begin
            first = candidate[k];
            has_first = 1;
          end
        if (!has_first)
          continue;
        for (int k = 0; k < candidates; k++)
          if (candidate[k].label != first.label && (!has_second || better(candidate[k], second))) begin
            second = candidate[k];
            has_second = 1;
          end
        if (!has_second) begin
          contribution_label[p][contribution_count[p]] = first.label;
          contribution_local[p][contribution_count[p]] = i;
          contribution_share[p][contribution_count[p]] = energy;
          contribution_count[p]++;
        end else begin
          int difference = int'(first.rank) - int'(second.rank);
          bit [5:0] fraction = FRAC[difference > 63 ? 63 : difference];
          bit [21:0] product = 22'(energy) * 22'(fraction);
          bit [15:0] share1 = 16'(product >> 6);
          contribution_label[p][contribution_count[p]] = first.label;
          contribution_local[p][contribution_count[p]] = i;
          contribution_share[p][contribution_count[p]] = share1;
          contribution_count[p]++;
          contribution_label[p][contribution_count[p]] = second.label;
          contribution_local[p][contribution_count[p]] = i;
          contribution_share[p][contribution_count[p]] = energy - share1;
          contribution_count[p]++;
        end
      end
    end

    // rotation merge and accumulation
    foreach (slot_of_label[l]) begin
      slot_of_label[l] = -1;
      label_dropped[l] = 0;
    end
    slots = 0;
    dropped = 0;
    result.contributions = 0;
    result.dropped_repeats = 0;
    begin
      int next_entry [PARTS];
      bit finished [PARTS];
      int p = 0;
      int remaining = PARTS;
      foreach (next_entry[q]) begin
        next_entry[q] = 0;
        finished[q] = 0;
      end
      while (remaining > 0) begin
        if (next_entry[p] == contribution_count[p]) begin
          finished[p] = 1;
          remaining--;
        end else begin
          int k = next_entry[p]++;
          bit [8:0] label = contribution_label[p][k];
          int slot;
          result.contributions++;
          if (label_dropped[label])
            result.dropped_repeats++;
          if (slot_of_label[label] < 0 && !label_dropped[label]) begin
            if (slots < MAX_CLUSTERS) begin
              slot_of_label[label] = slots;
              slot_label[slots] = label;
              esum[slots] = 0;
              xsum[slots] = 0;
              ysum[slots] = 0;
              slots++;
            end else begin
              label_dropped[label] = 1;
              dropped++;
            end
          end
          slot = slot_of_label[label];
          if (slot >= 0) begin
            int local_index = contribution_local[p][k];
            bit [15:0] share = contribution_share[p][k];
            esum[slot] = add_esum(esum[slot], share);
            xsum[slot] = add_position(xsum[slot], share, column_of(local_index));
            ysum[slot] = add_position(ysum[slot], share, row_of(p, local_index));
          end
        end
        if (remaining > 0)
          for (int step = 1; step <= PARTS; step++)
            if (!finished[(p + step) % PARTS]) begin
              p = (p + step) % PARTS;
              break;
            end
      end
    end

    // sort: esum descending, then label ascending
    for (int s = 0; s < slots; s++) begin
      int position = s;
      while (position > 0 &&
             (esum[order[position - 1]] < esum[s] ||
              (esum[order[position - 1]] == esum[s] && slot_label[order[position - 1]] > slot_label[s]))) begin
        order[position] = order[position - 1];
        position--;
      end
      order[position] = s;
    end

    // beats
    result.kept = slots;
    result.dropped = dropped;
    result.overflow = dropped != 0;
    result.beats = slots + 1;
    result.beat[0] = 64'(event_number) | (64'(slots) << 16) | (64'(result.unsettled) << 24) |
                     (64'(result.overflow) << 25) | (64'(dropped) << 32);
    for (int s = 0; s < slots; s++)
      result.beat[s + 1] = {slot_label[order[s]], esum[order[s]], xsum[order[s]], ysum[order[s]]};
    return result;
  endfunction

  // SELF-CHECK
  function automatic bit [63:0] no_neighbors();
    bit [63:0] word = '0;
    for (int s = 0; s < 6; s++)
      word[10 * s + 9] = 1'b1;
    return word;
  endfunction

  function automatic bit [63:0] with_neighbor(bit [63:0] word, int slot, int part, int local_index);
    word[10 * slot +: 10] = {1'b0, cell_number(part, local_index)};
    return word;
  endfunction

  function automatic void set_word(ref config_t cfg, input int part, input int local_index,
                                   input bit [63:0] word);
    cfg.table_word[part][local_index / LANE_CELLS][local_index % LANE_CELLS] = word;
  endfunction

  function automatic void empty_config(ref config_t cfg);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      cfg.threshold[p] = 16'h0010;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < TABLE_WORDS; k++)
          cfg.table_word[p][l][k] = no_neighbors();
    end
  endfunction

  function automatic bit [63:0] cluster_beat(int label, int energy_sum, int x_sum, int y_sum);
    return {9'(label), 23'(energy_sum), 16'(x_sum), 16'(y_sum)};
  endfunction

  function automatic int compare_case(string name, result_t got, bit [63:0] expected [$]);
    int errors = 0;
    if (got.beats != expected.size()) begin
      $display("model self-check %s: %0d beats, expected %0d", name, got.beats, expected.size());
      return 1;
    end
    foreach (expected[b])
      if (got.beat[b] !== expected[b]) begin
        $display("model self-check %s: beat %0d is %016h, expected %016h", name, b, got.beat[b], expected[b]);
        errors++;
      end
    return errors;
  endfunction

  function automatic int self_check();
    /* verilator no_inline_task */
    config_t cfg;
    event_t evt;
    result_t got;
    bit [63:0] expected [$];
    int errors = 0;

    // rank and fraction table
    if (rank_of(0) != 0 || rank_of(1) != 0 || rank_of(2) != 16 || rank_of(3) != 24 ||
        rank_of(1500) != 167 || rank_of(4096) != 192 || rank_of(16'hFFFF) != 255) begin
      $display("model self-check rank: wrong value");
      errors++;
    end
    /* verilator unroll_disable */
    for (int d = 0; d < 64; d++) begin
      real ratio = 64.0 / (1.0 + $pow(2.0, -d / 16.0));
      if (int'(FRAC[d]) != int'($floor(ratio + 0.5))) begin
        $display("model self-check FRAC[%0d] = %0d, formula gives %f", d, FRAC[d], ratio);
        errors++;
      end
    end

    // Two isolated seeds and a shared cell below threshold between seeds of rank 192 and 176.
    empty_config(cfg);
    cfg.threshold[0] = 16'd2000;
    set_word(cfg, 0, 1, with_neighbor(with_neighbor(no_neighbors(), 0, 0, 0), 3, 0, 2));
    evt.energy = '{default: 0};
    evt.energy[0] = 16'd4096;
    evt.energy[1] = 16'd1500;
    evt.energy[2] = 16'd2048;
    evt.energy[2 * 96 + 60] = 16'd3000;
    evt.energy[3 * 96 + 95] = 16'hFFFF;
    got = process_event(cfg, evt, 16'd5);
    expected = {64'h0000_0000_0004_0005,
                cluster_beat(479, 65535, 945, 1449),
                cluster_beat(0, 5103, 0, 0),
                cluster_beat(316, 3000, 24, 26),
                cluster_beat(2, 2541, 4, 0)};
    errors += compare_case("seeds and shared cell", got, expected);

    // Chain of twelve against the update order: the seed label reaches cell 3 in iteration 8.
    empty_config(cfg);
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      bit [63:0] word = no_neighbors();
      if (i > 0)
        word = with_neighbor(word, 0, 1, i - 1);
      if (i < 11)
        word = with_neighbor(word, 1, 1, i + 1);
      set_word(cfg, 1, i, word);
    end
    evt.energy = '{default: 0};
    /* verilator unroll_disable */
    for (int i = 0; i < 11; i++)
      evt.energy[96 + i] = 16'd256;
    evt.energy[96 + 11] = 16'd4096;
    got = process_event(cfg, evt, 16'hBEEF);
    expected = {64'h0000_0000_0102_BEEF,
                cluster_beat(139, 6368, 12, 28),
                cluster_beat(128, 544, 0, 0)};
    errors += compare_case("unsettled chain", got, expected);

    // 66 isolated seeds: the rotation reaches local 16 of partitions 1 and 2 after all slots are taken.
    empty_config(cfg);
    evt.energy = '{default: 0};
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < (p == 3 ? 15 : 17); i++)
        evt.energy[96 * p + i] = 16'd1000;
    got = process_event(cfg, evt, 16'd0);
    expected = {64'h0000_0002_0240_0000};
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < (p == 3 ? 15 : 17); i++)
        if (!((p == 1 || p == 2) && i == 16))
          expected.push_back(cluster_beat(128 * p + i, 1000, 0, 0));
    errors += compare_case("overflow rotation", got, expected);

    // Two full partitions of 0xFFFF chained through the partition 2 to 3 boundary saturate every sum.
    empty_config(cfg);
    /* verilator unroll_disable */
    for (int p = 2; p < 4; p++)
      for (int i = 0; i < CELLS; i++) begin
        bit [63:0] word = no_neighbors();
        if (i > 0)
          word = with_neighbor(word, 0, p, i - 1);
        else if (p == 3)
          word = with_neighbor(word, 0, 2, 95);
        if (p == 2 && i == 95)
          word[61] = 1'b1;
        set_word(cfg, p, i, word);
        evt.energy[96 * p + i] = 16'hFFFF;
      end
    for (int c = 0; c < 192; c++)
      evt.energy[c] = 0;
    if (check_table(cfg) != "") begin
      $display("model self-check saturation table: %s", check_table(cfg));
      errors++;
    end
    got = process_event(cfg, evt, 16'd7);
    expected = {64'h0000_0000_0001_0007, cluster_beat(256, 23'h7FFFFF, 16'hFFFF, 16'hFFFF)};
    errors += compare_case("saturation", got, expected);

    return errors;
  endfunction

endpackage
