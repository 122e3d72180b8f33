// Cluster accumulator: merge of the four egress streams into ping-pong cluster tables.
module accumulator
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [PARTS-1:0]       egr_valid,
  output logic [PARTS-1:0]       egr_ready,
  input  logic [PARTS-1:0][31:0] egr_data,
  input  logic [PARTS-1:0]       egr_last,

  input  logic [PARTS-1:0]       seq_done,
  input  logic [PARTS-1:0]       seq_changed,

  input  logic                   sorter_idle,
  output logic                   handoff,
  output logic [6:0]             handoff_kept,
  output logic [9:0]             handoff_dropped,
  output logic                   handoff_unsettled,

  input  logic                   sort_read,
  input  logic                   sort_read_next,
  input  logic [5:0]             sort_addr,
  output logic [63:0]            sort_data,

  input  logic                   bist_en,
  input  logic [1:0]             bist_men,
  input  logic [1:0]             bist_wen,
  input  logic [1:0]             bist_ren,
  input  logic [1:0][5:0]        bist_addr,
  input  logic [1:0][63:0]       bist_din,
  output logic [1:0][63:0]       table_dout
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FLAG_DEPTH = EVENTS_HELD;
  localparam int FLAG_COUNT_W = $clog2(FLAG_DEPTH + 1);

  // An end entry has no sums, so it carries the event's slot counts in its share fields.
  typedef struct packed {
    logic               event_end;
    logic               fresh;          // first entry of its slot in the event
    logic [5:0]         slot;
    logic [LABEL_W-1:0] label;
    logic [15:0]        share;          // dropped labels at the end
    logic [9:0]         x_share;        // kept labels at the end
    logic [10:0]        y_share;
  } entry_t;

  // UNIT CLOCK
  logic                        clk_unit;
  logic                        cache_active;

  // INPUT BUFFERS
  logic                        clk_stage;
  logic                        stage_active;
  logic [PARTS-1:0][1:0][32:0] buffer;      // {last, word}, entry 0 at the head
  logic [PARTS-1:0][1:0]       buffer_count;
  logic [PARTS-1:0]            buffer_push;
  logic [PARTS-1:0]            buffer_pop;
  logic [PARTS-1:0]            head_valid;
  logic [PARTS-1:0]            head_last;

  // MERGE
  logic [1:0]           turn;
  logic [PARTS-1:0]     finished;
  logic [PARTS-1:0]     finished_first;
  logic [PARTS-1:0]     finished_next;
  logic [1:0]           turn_next;
  logic [1:0]           second;
  logic                 second_open;
  logic [1:0]           last_taken;
  logic                 merge_open;
  logic                 take_first;
  logic                 take_second;
  logic                 first_closes;
  logic                 event_closed;
  logic                 keep_first;
  logic                 keep_second;

  logic                 pair_valid;
  logic [1:0]           merged_valid;
  logic [1:0]           merged_end;
  logic [1:0][1:0]      merged_part;
  logic [1:0][31:0]     merged_word;
  logic                 stage_step;

  // LABEL STAGE
  logic [1:0]           keep;
  logic [1:0]           fresh;
  logic [1:0][5:0]      slot;
  logic [6:0]           kept_count;
  logic [9:0]           dropped_count;
  entry_t [1:0]         pushed;
  logic [1:0]           push;

  // CACHE QUEUE
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]               queue_count;
  logic [1:0]               queue_pops;
  logic [2:0]               queue_free;         // first entry after those that stay

  // TABLES
  logic                 acc_table;          // table that accumulates, the other is the sorter's
  logic                 acc_table_next;
  logic                 cache_men_next;
  logic                 cache_wen_next;
  logic                 cache_ren_next;
  logic [5:0]           cache_addr;
  logic [63:0]          cache_din;
  logic [1:0]           men;
  logic [1:0]           wen;
  logic [1:0]           ren;
  logic [1:0][5:0]      addr;
  logic [1:0]           read_issued;
  logic [1:0][63:0]     dout_pins;
  logic                 clk_pins;
  logic                 handoff_ready;

  // UNSETTLED FLAGS
  logic [PARTS-1:0]         done_seen;
  logic                     changed_seen;
  logic [PARTS-1:0]         done_next;
  logic                     flag_push;
  logic                     flag_value;
  logic [FLAG_DEPTH-1:0]    flags;
  logic [FLAG_COUNT_W-1:0]  flag_count;

  // INPUT BUFFERS
  // Each stream enters a two-word buffer, so egr_ready comes straight from a register and the
  // merge may take a word from a partition other than the one whose turn it is.
  assign stage_active = (|egr_valid) || (|buffer_count) || pair_valid || (queue_count != 3'd0);

  // The accumulator is idle between events. Its clock runs while contributions or table reads
  // are under way, when a partition finishes an event, and during reset, so that the registers
  // are reset where rst_n never falls in simulation.
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || stage_active || cache_active || sort_read || (|read_issued) || (|seq_done)),
    .test_enable (scan_en),
    .clk_gated   (clk_unit)
  );

  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_stage_gate (
    .clk         (clk_unit),
    .enable      (!rst_n || stage_active),
    .test_enable (scan_en),
    .clk_gated   (clk_stage)
  );

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      egr_ready[p] = !buffer_count[p][1];
      buffer_push[p] = egr_valid[p] && egr_ready[p];
      head_valid[p] = (buffer_count[p] != 2'd0);
      head_last[p] = buffer[p][0][32];
    end
  end

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buffer_count <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (buffer_pop[p]) begin
          buffer[p][0] <= buffer[p][1];
        end
        if (buffer_push[p]) begin
          buffer[p][buffer_count[p] - 2'(buffer_pop[p])] <= {egr_last[p], egr_data[p]};
        end
        buffer_count[p] <= buffer_count[p] + 2'(buffer_push[p]) - 2'(buffer_pop[p]);
      end
    end
  end

  // MERGE ROTATION
  // The entry of the partition whose turn it is goes first. The second is the entry that the
  // rotation takes next, from the next partition whose terminator is still to come, and is
  // taken in the same cycle if its buffer holds it. The rotation restarts at partition 0 with
  // each event, so no entry of the next event joins the one that closes an event.
  assign stage_step = pair_valid && (queue_count <= 3'(QUEUE_DEPTH - 2));
  assign merge_open = !pair_valid || stage_step;
  assign take_first = head_valid[turn] && merge_open;

  always_comb begin
    finished_first = finished;
    if (take_first && head_last[turn]) begin
      finished_first[turn] = 1'b1;
    end
    first_closes = &finished_first;

    second = turn;
    second_open = 1'b0;
    for (int offset = PARTS - 1; offset >= 1; offset--) begin
      if (!finished_first[turn + 2'(offset)]) begin
        second = turn + 2'(offset);
        second_open = 1'b1;
      end
    end
    take_second = take_first && !first_closes && second_open && head_valid[second];

    finished_next = finished_first;
    if (take_second && head_last[second]) begin
      finished_next[second] = 1'b1;
    end
    event_closed = &finished_next;

    last_taken = take_second ? second : turn;
    turn_next = turn;
    if (take_first) begin
      turn_next = last_taken;
      for (int offset = PARTS - 1; offset >= 1; offset--) begin
        if (!finished_next[last_taken + 2'(offset)]) begin
          turn_next = last_taken + 2'(offset);
        end
      end
    end
    if (event_closed) begin
      finished_next = '0;
      turn_next = 2'd0;
    end

    for (int p = 0; p < PARTS; p++) begin
      buffer_pop[p] = (take_first && turn == 2'(p)) || (take_second && second == 2'(p));
    end
  end

  // Terminators take their turn and are dropped here, except the last one of the event, which
  // goes down the pipeline as the event end. A lone survivor moves to entry 0.
  assign keep_first = take_first && (!head_last[turn] || first_closes);
  assign keep_second = take_second && (!head_last[second] || event_closed);

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      finished <= '0;
      pair_valid <= 1'b0;
      merged_valid <= '0;
      merged_end <= '0;
      merged_part <= '0;
      merged_word <= '0;
    end else begin
      turn <= turn_next;
      finished <= finished_next;
      if (take_first) begin
        pair_valid <= keep_first || keep_second;
        merged_valid <= {keep_first && keep_second, keep_first || keep_second};
        merged_end[1] <= head_last[second];
        merged_part[1] <= second;
        merged_word[1] <= buffer[second][0][31:0];
        if (keep_first) begin
          merged_end[0] <= head_last[turn];
          merged_part[0] <= turn;
          merged_word[0] <= buffer[turn][0][31:0];
        end else begin
          merged_end[0] <= head_last[second];
          merged_part[0] <= second;
          merged_word[0] <= buffer[second][0][31:0];
        end
      end else if (stage_step) begin
        pair_valid <= 1'b0;
        merged_valid <= '0;
      end
    end
  end

  // LABEL LOOKUP
  acc_labels u_labels (
    .clk           (clk_unit),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (stage_step),
    .valid         (merged_valid),
    .event_end     (merged_end),
    .label         ({merged_word[1][31:23], merged_word[0][31:23]}),
    .keep          (keep),
    .fresh         (fresh),
    .slot          (slot),
    .kept_count    (kept_count),
    .dropped_count (dropped_count)
  );

  // CELL POSITION
  // Column 8m + k mod 8 and row 6p + k/8 for local = 48m + k.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic       local_high;
      logic [5:0] module_cell;
      logic [3:0] cell_x;
      logic [4:0] cell_y;
      logic [5:0] share_high;
      local_high = (merged_word[e][22:16] >= 7'd48);
      module_cell = local_high ? 6'(merged_word[e][22:16] - 7'd48) : merged_word[e][21:16];
      cell_x = {local_high, module_cell[2:0]};
      cell_y = {3'd0, merged_part[e]} * 5'd6 + {2'd0, module_cell[5:3]};
      share_high = merged_word[e][15:10];
      pushed[e].event_end = merged_end[e];
      pushed[e].fresh = fresh[e];
      pushed[e].slot = slot[e];
      pushed[e].label = merged_word[e][31:23];
      pushed[e].share = merged_end[e] ? 16'(dropped_count) : merged_word[e][15:0];
      pushed[e].x_share = merged_end[e] ? 10'(kept_count) : share_high * cell_x;
      pushed[e].y_share = share_high * cell_y;
      push[e] = stage_step && merged_valid[e] && (merged_end[e] || keep[e]);
    end
  end

  // CACHE QUEUE
  // The queue closes up behind the entries that the cache took, which may be entry 1 alone,
  // and new entries fill in behind.
  assign queue_free = queue_count - 3'(queue_pops[0]) - 3'(queue_pops[1]);

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push[0] && 3'(i) == queue_free) begin
          queue[i] <= pushed[0];
        end else if (push[1] && 3'(i) == queue_free + 3'(push[0])) begin
          queue[i] <= pushed[1];
        end else if (queue_pops == 2'b11 && i < QUEUE_DEPTH - 2) begin
          queue[i] <= queue[i + 2];
        end else if (queue_pops[1] != queue_pops[0] && i >= int'(queue_pops[1]) && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end
      queue_count <= queue_free + 3'(push[0]) + 3'(push[1]);
    end
  end

  acc_cache u_cache (
    .clk           (clk_unit),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    ({queue_count >= 3'd2, queue_count != 3'd0}),
    .head_end      ({queue[1].event_end, queue[0].event_end}),
    .head_fresh    ({queue[1].fresh, queue[0].fresh}),
    .head_slot     ({queue[1].slot, queue[0].slot}),
    .head_label    ({queue[1].label, queue[0].label}),
    .head_share    ({queue[1].share, queue[0].share}),
    .head_x_share  ({queue[1].x_share, queue[0].x_share}),
    .head_y_share  ({queue[1].y_share, queue[0].y_share}),
    .head_pops     (queue_pops),
    .table_men_next (cache_men_next),
    .table_wen_next (cache_wen_next),
    .table_ren_next (cache_ren_next),
    .table_addr    (cache_addr),
    .table_din     (cache_din),
    .table_q       (dout_pins[acc_table][54:0]),
    .handoff_ready (handoff_ready),
    .handoff       (handoff),
    .active        (cache_active)
  );

  // UNSETTLED FLAGS
  // The partitions finish the split together, but each seq_done is collected on its own.
  assign done_next = done_seen | seq_done;
  assign flag_push = &done_next;
  assign flag_value = changed_seen || (|(seq_done & seq_changed));

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= '0;
      changed_seen <= 1'b0;
      flags <= '0;
      flag_count <= '0;
    end else begin
      if (flag_push) begin
        done_seen <= '0;
        changed_seen <= 1'b0;
      end else begin
        done_seen <= done_next;
        changed_seen <= flag_value;
      end
      for (int i = 0; i < FLAG_DEPTH; i++) begin
        if (flag_push && FLAG_COUNT_W'(i) == flag_count - FLAG_COUNT_W'(handoff)) begin
          flags[i] <= flag_value;
        end else if (handoff && i < FLAG_DEPTH - 1) begin
          flags[i] <= flags[i + 1];
        end
      end
      flag_count <= flag_count + FLAG_COUNT_W'(flag_push) - FLAG_COUNT_W'(handoff);
    end
  end

  // HAND-OFF
  assign handoff_ready = sorter_idle && (flag_count != '0);
  assign handoff_kept = queue[0].x_share[6:0];
  assign handoff_dropped = queue[0].share[9:0];
  assign handoff_unsettled = flags[0];

  assign acc_table_next = handoff ? !acc_table : acc_table;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      acc_table <= 1'b0;
    end else begin
      acc_table <= acc_table_next;
    end
  end

  // TABLE PORTS
  // Each table takes its strobes from flops that a reset only clears, set from the next state
  // of the cache, the sorter and the table select. Selected by acc_table, they could rise while
  // the reset reaches the three units at different times. They run on the free clock because
  // the sorter starts its reads while the unit clock may be stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
      ren <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (acc_table_next == 1'(t)) begin
          men[t] <= cache_men_next;
          wen[t] <= cache_wen_next;
          ren[t] <= cache_ren_next;
        end else begin
          men[t] <= sort_read_next;
          wen[t] <= 1'b0;
          ren[t] <= sort_read_next;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      addr[t] = (acc_table == 1'(t)) ? cache_addr : sort_addr;
    end
  end

  sram_1p_64x64 u_table_ping (
    .clk       (clk),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0]),
    .din       (cache_din),
    .dout      (table_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  (bist_din[0])
  );

  sram_1p_64x64 u_table_pong (
    .clk       (clk),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1]),
    .din       (cache_din),
    .dout      (table_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  (bist_din[1])
  );

  // Read data is registered at the macro pins and used in the following cycle.
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= men & ren;
    end
  end

  clock_gate u_pins_gate (
    .clk         (clk_unit),
    .enable      (|read_issued),
    .test_enable (scan_en),
    .clk_gated   (clk_pins)
  );

  always_ff @(posedge clk_pins or negedge rst_n) begin
    if (!rst_n) begin
      dout_pins <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (read_issued[t]) begin
          dout_pins[t] <= table_dout[t];
        end
      end
    end
  end

  assign sort_data = dout_pins[!acc_table];

endmodule
