// Eight-line write-combining cache in front of the accumulating cluster table.
module acc_cache
  import clu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [1:0]              head_valid,     // entry 1 only with entry 0
  input  logic [1:0]              head_end,
  input  logic [1:0]              head_fresh,     // first entry of its slot in the event
  input  logic [1:0][5:0]         head_slot,
  input  logic [1:0][LABEL_W-1:0] head_label,
  input  logic [1:0][15:0]        head_share,
  input  logic [1:0][9:0]         head_x_share,
  input  logic [1:0][10:0]        head_y_share,
  output logic [1:0]              head_pops,      // entries that leave the queue

  output logic                    table_men_next,
  output logic                    table_wen_next,
  output logic                    table_ren_next,
  output logic [5:0]              table_addr,
  output logic [63:0]             table_din,
  input  logic [54:0]             table_q,        // sums of the word registered at the SRAM pins

  input  logic                    handoff_ready,
  output logic                    handoff,
  output logic                    active          // lines or the table port still at work
);

  localparam int LINES = 8;
  localparam int PAIRS = LINES * (LINES - 1) / 2;
  localparam int SPILL_DEPTH = 4;
  localparam logic [22:0] ESUM_MAX = 23'h7F_FFFF;
  localparam logic [15:0] POS_MAX = 16'hFFFF;

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] FLUSH = 2'd1;
  localparam logic [1:0] HANDOFF = 2'd2;

  typedef struct packed {
    logic [LABEL_W-1:0] label;
    logic [22:0]        esum;
    logic [15:0]        xsum;
    logic [15:0]        ysum;
  } sums_t;

  typedef struct packed {
    logic       merge;        // the slot is already in the table: read, add and write
    logic [5:0] slot;
    sums_t      sums;
  } spill_t;

  // A line holds the sums of its slot since it was allocated, not the slot's total. The table
  // receives them when the line leaves, added to what it holds if the slot was written before.
  // Every addend is positive and the sums only saturate at the top, so a sum saturated in
  // parts and then added equals the sum saturated at every addition, and a miss never waits
  // for a read.
  logic                        clk_lines;
  logic                        lines_active;
  logic [LINES-1:0]            clk_line;
  logic [1:0]                  state;
  logic [PAIRS-1:0]            recent;      // per pair of lines: the lower one was used first
  logic [LINES-1:0]            line_valid;
  logic [LINES-1:0][5:0]       line_slot;
  sums_t [LINES-1:0]           line_sums;
  logic [LINES-1:0]            line_merge;  // the slot had a line before in this event

  // LOOKUP
  logic [1:0][LINES-1:0]       hit_vector;
  logic [1:0]                  hit;
  logic [1:0][2:0]             hit_line;
  logic [2:0]                  first_free;
  logic [2:0]                  second_free;
  logic [1:0]                  free_count;  // free lines, counted up to two
  logic [2:0]                  flush_line;

  // SEQUENCE
  logic                        contribution;
  logic                        same_slot;   // entry 1 adds to the slot of entry 0
  logic                        candidate;   // entry 1 may go in the same cycle
  logic [2:0]                  oldest;
  logic [2:0]                  other_oldest;
  logic [1:0][2:0]             victim;
  logic [1:0][2:0]             target;
  logic [1:0]                  evict;
  logic                        conflict;
  logic                        overtake;    // entry 1 goes alone while entry 0 waits
  logic [1:0]                  go;
  logic [LINES-1:0][LINES-1:0] used_before; // line i was used before line j, or i is j
  logic [PAIRS-1:0]            order_first;
  logic [PAIRS-1:0]            order_second;

  // SUMS
  logic [1:0][16:0]            add_esum;
  logic [1:0][10:0]            add_xsum;
  logic [1:0][11:0]            add_ysum;
  sums_t [1:0]                 base;
  sums_t [1:0]                 total;

  // SPILL QUEUE AND TABLE PORT
  logic                        clk_spill;
  spill_t [SPILL_DEPTH-1:0]    spill;
  logic [2:0]                  spill_count;
  spill_t [SPILL_DEPTH-1:0]    spill_next;
  logic [2:0]                  spill_count_next;
  logic [1:0]                  phase_next;
  logic [2:0]                  spill_free;  // first entry after those that stay
  logic [1:0]                  spill_room;  // free entries, counted up to two
  logic [1:0]                  spill_push;
  logic [1:0][2:0]             leaving;
  spill_t [1:0]                spill_in;
  logic                        flush_go;
  logic                        spill_pop;
  logic [1:0]                  phase;       // 1 and 2 while the head waits for its read
  logic                        read_ahead;  // entry 1 was read one cycle after the head
  logic                        head_read;
  logic                        next_read;
  logic                        merge_write;
  logic                        plain_write;
  sums_t                       merged;
  logic [23:0]                 esum_wide;
  logic [16:0]                 xsum_wide;
  logic [16:0]                 ysum_wide;

  // LOOKUP
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      hit_line[e] = 3'd0;
      for (int i = 0; i < LINES; i++) begin
        hit_vector[e][i] = line_valid[i] && (line_slot[i] == head_slot[e]);
        if (hit_vector[e][i]) begin
          hit_line[e] = hit_line[e] | 3'(i);
        end
      end
      hit[e] = |hit_vector[e];
    end
  end

  always_comb begin
    first_free = 3'd0;
    second_free = 3'd0;
    free_count = 2'd0;
    flush_line = 3'd0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!line_valid[i]) begin
        second_free = first_free;
        first_free = 3'(i);
        free_count = (free_count == 2'd0) ? 2'd1 : 2'd2;
      end
      if (line_valid[i]) begin
        flush_line = 3'(i);
      end
    end
  end

  // VICTIMS
  // Least recently used line, kept as the order of every pair of lines. Entry 1 takes the
  // oldest line other than the one entry 0 uses.
  for (genvar i = 0; i < LINES; i++) begin : g_order
    for (genvar j = 0; j < LINES; j++) begin : g_pair
      if (i < j) begin : g_low
        localparam int PAIR = i * (2 * LINES - i - 1) / 2 + j - i - 1;
        assign used_before[i][j] = recent[PAIR];
        assign order_first[PAIR] = (target[0] == 3'(i)) ? 1'b0 :
                                   (target[0] == 3'(j)) ? 1'b1 : recent[PAIR];
        assign order_second[PAIR] = (target[1] == 3'(i)) ? 1'b0 :
                                    (target[1] == 3'(j)) ? 1'b1 :
                                    go[0] ? order_first[PAIR] : recent[PAIR];
      end else if (i > j) begin : g_high
        localparam int PAIR = j * (2 * LINES - j - 1) / 2 + i - j - 1;
        assign used_before[i][j] = !recent[PAIR];
      end else begin : g_same
        assign used_before[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    oldest = 3'd0;
    other_oldest = 3'd0;
    for (int i = 0; i < LINES; i++) begin
      if (&used_before[i]) begin
        oldest = 3'(i);
      end
      if (target[0] != 3'(i) && &(used_before[i] | (LINES'(1) << target[0]))) begin
        other_oldest = 3'(i);
      end
    end
  end

  always_comb begin
    contribution = (state == RUN) && head_valid[0] && !head_end[0];
    same_slot = head_valid[1] && !head_end[1] && (head_slot[1] == head_slot[0]);
    candidate = head_valid[1] && !head_end[1] && !same_slot;

    victim[0] = (free_count != 2'd0) ? first_free : oldest;
    target[0] = hit[0] ? hit_line[0] : victim[0];
    evict[0] = !hit[0] && (free_count == 2'd0);

    if (!hit[0] && free_count != 2'd0) begin
      victim[1] = (free_count == 2'd2) ? second_free : other_oldest;
      evict[1] = !hit[1] && (free_count != 2'd2);
    end else begin
      victim[1] = (free_count != 2'd0) ? first_free : other_oldest;
      evict[1] = !hit[1] && (free_count == 2'd0);
    end
    target[1] = hit[1] ? hit_line[1] : victim[1];

    // Entry 1 waits if entry 0 evicts the line it hits.
    conflict = hit[1] && evict[0] && (hit_line[1] == victim[0]);

    // A hit in entry 1 may go ahead of entry 0 while entry 0 waits for room in the spill queue,
    // since sums of different slots do not depend on each other's order.
    go[0] = contribution && (!evict[0] || spill_room != 2'd0);
    overtake = contribution && !go[0] && candidate && hit[1];
    go[1] = (go[0] && candidate && !conflict &&
             (!evict[1] || spill_room == 2'd2 || (!evict[0] && spill_room != 2'd0))) || overtake;
  end

  assign handoff = (state == HANDOFF) && handoff_ready;
  assign active = (state != RUN) || (spill_count != 3'd0) || (phase != 2'd0);

  assign head_pops = {go[1] || (go[0] && same_slot), go[0] || handoff};

  // SATURATING SUMS
  // Entry 0 takes entry 1's shares as well when both are for the same slot. An allocated line
  // starts from zero, so its sum cannot saturate.
  always_comb begin
    add_esum[0] = 17'(head_share[0]) + (same_slot ? 17'(head_share[1]) : 17'd0);
    add_xsum[0] = 11'(head_x_share[0]) + (same_slot ? 11'(head_x_share[1]) : 11'd0);
    add_ysum[0] = 12'(head_y_share[0]) + (same_slot ? 12'(head_y_share[1]) : 12'd0);
    add_esum[1] = 17'(head_share[1]);
    add_xsum[1] = 11'(head_x_share[1]);
    add_ysum[1] = 12'(head_y_share[1]);

    for (int e = 0; e < 2; e++) begin
      logic [23:0] esum_sum;
      logic [16:0] xsum_sum;
      logic [16:0] ysum_sum;
      base[e] = '0;
      for (int i = 0; i < LINES; i++) begin
        if (hit_vector[e][i]) begin
          base[e] = base[e] | line_sums[i];
        end
      end
      esum_sum = {1'b0, base[e].esum} + 24'(add_esum[e]);
      xsum_sum = {1'b0, base[e].xsum} + 17'(add_xsum[e]);
      ysum_sum = {1'b0, base[e].ysum} + 17'(add_ysum[e]);
      total[e].label = head_label[e];
      total[e].esum = esum_sum[23] ? ESUM_MAX : esum_sum[22:0];
      total[e].xsum = xsum_sum[16] ? POS_MAX : xsum_sum[15:0];
      total[e].ysum = ysum_sum[16] ? POS_MAX : ysum_sum[15:0];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (go[1]) begin
      recent <= order_second;
    end else if (go[0]) begin
      recent <= order_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
    end else begin
      case (state)
        RUN: begin
          if (head_valid[0] && head_end[0]) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (line_valid == '0 && spill_count == 3'd0) begin
            state <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (handoff_ready) begin
            state <= RUN;
          end
        end
        default: state <= RUN;
      endcase
    end
  end

  // LINES
  assign lines_active = head_valid[0] || (state != RUN);
  assign flush_go = (state == FLUSH) && (line_valid != '0) && (spill_room != 2'd0);

  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || lines_active),
    .test_enable (scan_en),
    .clk_gated   (clk_lines)
  );

  always_ff @(posedge clk_lines or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (go[e]) begin
          line_valid[target[e]] <= 1'b1;
        end
      end
      if (flush_go) begin
        line_valid[flush_line] <= 1'b0;
      end
    end
  end

  // Slot and sums of a line load through a clock gate of its own. A slot that had a line
  // before in this event has been written to the table, or is queued for it, so its sums must
  // be merged when the line leaves.
  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic       second;
    logic [5:0] stored_slot;
    logic       stored_merge;
    sums_t      stored_sums;

    assign second = go[1] && (target[1] == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((go[0] && target[0] == 3'(i)) || second),
      .test_enable (scan_en),
      .clk_gated   (clk_line[i])
    );

    always_ff @(posedge clk_line[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_slot <= '0;
        stored_merge <= 1'b0;
        stored_sums <= '0;
      end else if (second) begin
        stored_slot <= head_slot[1];
        stored_merge <= hit[1] ? stored_merge : !head_fresh[1];
        stored_sums <= total[1];
      end else begin
        stored_slot <= head_slot[0];
        stored_merge <= hit[0] ? stored_merge : !head_fresh[0];
        stored_sums <= total[0];
      end
    end

    assign line_slot[i] = stored_slot;
    assign line_merge[i] = stored_merge;
    assign line_sums[i] = stored_sums;
  end

  // SPILL QUEUE
  // Lines that leave wait here for the table port. A slot that is already in the table, or
  // queued for it, is merged with a read, so its writes stay in order.
  always_comb begin
    spill_room = (spill_count <= 3'(SPILL_DEPTH - 2)) ? 2'd2 :
                 (spill_count == 3'(SPILL_DEPTH - 1)) ? 2'd1 : 2'd0;
    leaving[0] = (state == FLUSH) ? flush_line : victim[0];
    leaving[1] = victim[1];
    spill_push[0] = flush_go || (go[0] && evict[0]);
    spill_push[1] = go[1] && evict[1];
    for (int e = 0; e < 2; e++) begin
      spill_in[e].slot = line_slot[leaving[e]];
      spill_in[e].sums = line_sums[leaving[e]];
      spill_in[e].merge = line_merge[leaving[e]];
    end
  end

  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (!rst_n || (|spill_push) || spill_pop),
    .test_enable (scan_en),
    .clk_gated   (clk_spill)
  );

  assign spill_free = spill_count - 3'(spill_pop);

  always_comb begin
    spill_next = spill;
    for (int i = 0; i < SPILL_DEPTH; i++) begin
      if (spill_push[0] && 3'(i) == spill_free) begin
        spill_next[i] = spill_in[0];
      end else if (spill_push[1] && 3'(i) == spill_free + 3'(spill_push[0])) begin
        spill_next[i] = spill_in[1];
      end else if (spill_pop && i < SPILL_DEPTH - 1) begin
        spill_next[i] = spill[i + 1];
      end
    end
    spill_count_next = spill_free + 3'(spill_push[0]) + 3'(spill_push[1]);
  end

  always_ff @(posedge clk_spill or negedge rst_n) begin
    if (!rst_n) begin
      spill <= '0;
      spill_count <= '0;
    end else begin
      spill <= spill_next;
      spill_count <= spill_count_next;
    end
  end

  // TABLE PORT
  // A plain write takes one cycle. A merge reads the slot, waits for the word at the pins and
  // writes the saturated sum two cycles later. While the head waits, entry 1 is read as well if
  // it is a merge for another slot, so its word reaches the pins just after the head's write
  // and two merges take four cycles.
  always_comb begin
    esum_wide = {1'b0, table_q[54:32]} + {1'b0, spill[0].sums.esum};
    xsum_wide = {1'b0, table_q[31:16]} + {1'b0, spill[0].sums.xsum};
    ysum_wide = {1'b0, table_q[15:0]} + {1'b0, spill[0].sums.ysum};
    merged.label = spill[0].sums.label;
    merged.esum = esum_wide[23] ? ESUM_MAX : esum_wide[22:0];
    merged.xsum = xsum_wide[16] ? POS_MAX : xsum_wide[15:0];
    merged.ysum = ysum_wide[16] ? POS_MAX : ysum_wide[15:0];
  end

  assign plain_write = (phase == 2'd0) && (spill_count != 3'd0) && !spill[0].merge;
  assign head_read = (phase == 2'd0) && (spill_count != 3'd0) && spill[0].merge;
  assign next_read = (phase == 2'd1) && (spill_count >= 3'd2) && spill[1].merge &&
                     (spill[1].slot != spill[0].slot);
  assign merge_write = (phase == 2'd2);
  assign spill_pop = plain_write || merge_write;

  always_comb begin
    case (phase)
      2'd0: phase_next = head_read ? 2'd1 : 2'd0;
      2'd1: phase_next = 2'd2;
      default: phase_next = read_ahead ? 2'd2 : 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      read_ahead <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase == 2'd1) begin
        read_ahead <= next_read;
      end else if (phase == 2'd2) begin
        read_ahead <= 1'b0;
      end
    end
  end

  assign table_addr = next_read ? spill[1].slot : spill[0].slot;
  assign table_din = merge_write ? merged : spill[0].sums;

  // The accumulator registers the port strobes, so it takes them from the next state.
  always_comb begin
    logic occupied;
    occupied = (spill_count_next != 3'd0);
    table_ren_next = ((phase_next == 2'd0) && occupied && spill_next[0].merge) ||
                     ((phase_next == 2'd1) && (spill_count_next >= 3'd2) && spill_next[1].merge &&
                      (spill_next[1].slot != spill_next[0].slot));
    table_wen_next = ((phase_next == 2'd0) && occupied && !spill_next[0].merge) || (phase_next == 2'd2);
    table_men_next = table_ren_next || table_wen_next;
  end

endmodule
