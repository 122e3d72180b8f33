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

  localparam int QUEUE_DEPTH = 2;
  localparam int FLAG_DEPTH = 4;

  typedef struct packed {
    logic               event_end;
    logic [5:0]         slot;
    logic [LABEL_W-1:0] label;
    logic [15:0]        share;
    logic [9:0]         x_share;
    logic [10:0]        y_share;
    logic [6:0]         kept;
    logic [9:0]         dropped;
  } entry_t;

  // MERGE
  logic                 clk_stage;
  logic                 stage_active;
  logic [1:0]           turn;
  logic [PARTS-1:0]     finished;
  logic [PARTS-1:0]     finished_next;
  logic [1:0]           turn_next;
  logic                 take;
  logic                 take_last;
  logic                 event_closed;

  logic                 merged_valid;
  logic                 merged_end;
  logic [1:0]           merged_part;
  logic [31:0]          merged_word;
  logic                 stage_step;

  // LABEL STAGE
  logic                 keep;
  logic [5:0]           slot;
  logic [6:0]           kept_count;
  logic [9:0]           dropped_count;
  logic                 local_high;
  logic [5:0]           module_cell;
  logic [3:0]           cell_x;
  logic [4:0]           cell_y;
  logic [5:0]           share_high;
  entry_t               pushed;

  // CACHE QUEUE
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;

  // TABLES
  logic                 acc_table;          // table that accumulates, the other is the sorter's
  logic                 cache_men;
  logic                 cache_wen;
  logic                 cache_ren;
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
  logic [2:0]               flag_count;

  // MERGE ROTATION
  // Entries are taken from partition 0, 1, 2, 3 in turn, skipping partitions whose
  // terminator was taken. The rotation restarts at partition 0 with each event.
  assign stage_step = merged_valid && (queue_count < 2'(QUEUE_DEPTH));
  assign take = egr_valid[turn] && (!merged_valid || stage_step);
  assign take_last = take && egr_last[turn];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      egr_ready[p] = (turn == 2'(p)) && (!merged_valid || stage_step);
    end
  end

  always_comb begin
    finished_next = finished;
    if (take_last) begin
      finished_next[turn] = 1'b1;
    end
    event_closed = &finished_next;
    turn_next = turn;
    if (take) begin
      for (int offset = PARTS - 1; offset >= 1; offset--) begin
        if (!finished_next[turn + 2'(offset)]) begin
          turn_next = turn + 2'(offset);
        end
      end
    end
    if (event_closed) begin
      finished_next = '0;
      turn_next = 2'd0;
    end
  end

  assign stage_active = (|egr_valid) || merged_valid || (queue_count != 2'd0);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_active),
    .test_enable (scan_en),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      finished <= '0;
      merged_valid <= 1'b0;
      merged_end <= 1'b0;
      merged_part <= 2'd0;
      merged_word <= '0;
    end else begin
      turn <= turn_next;
      finished <= finished_next;
      // Only the last terminator of an event enters the pipeline, as the event end.
      if (take && (!take_last || event_closed)) begin
        merged_valid <= 1'b1;
        merged_end <= take_last;
        merged_part <= turn;
        merged_word <= egr_data[turn];
      end else if (stage_step) begin
        merged_valid <= 1'b0;
      end
    end
  end

  // LABEL LOOKUP
  acc_labels u_labels (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (stage_step),
    .event_end     (merged_end),
    .label         (merged_word[31:23]),
    .keep          (keep),
    .slot          (slot),
    .kept_count    (kept_count),
    .dropped_count (dropped_count)
  );

  // CELL POSITION
  // Column 8m + k mod 8 and row 6p + k/8 for local = 48m + k.
  always_comb begin
    local_high = (merged_word[22:16] >= 7'd48);
    module_cell = local_high ? 6'(merged_word[22:16] - 7'd48) : merged_word[21:16];
    cell_x = {local_high, module_cell[2:0]};
    cell_y = {3'd0, merged_part} * 5'd6 + {2'd0, module_cell[5:3]};
    share_high = merged_word[15:10];
    pushed.event_end = merged_end;
    pushed.slot = slot;
    pushed.label = merged_word[31:23];
    pushed.share = merged_word[15:0];
    pushed.x_share = share_high * cell_x;
    pushed.y_share = share_high * cell_y;
    pushed.kept = kept_count;
    pushed.dropped = dropped_count;
  end

  assign queue_push = stage_step && (merged_end || keep);

  // CACHE QUEUE
  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (queue_push) begin
        queue[queue_count - 2'(queue_pop)] <= pushed;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  acc_cache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (queue_count != 2'd0),
    .head_end      (queue[0].event_end),
    .head_slot     (queue[0].slot),
    .head_label    (queue[0].label),
    .head_share    (queue[0].share),
    .head_x_share  (queue[0].x_share),
    .head_y_share  (queue[0].y_share),
    .head_pop      (queue_pop),
    .table_men     (cache_men),
    .table_wen     (cache_wen),
    .table_ren     (cache_ren),
    .table_addr    (cache_addr),
    .table_din     (cache_din),
    .table_q       (dout_pins[acc_table][54:0]),
    .handoff_ready (handoff_ready),
    .handoff       (handoff)
  );

  // UNSETTLED FLAGS
  // The partitions finish the split together, but each seq_done is collected on its own.
  assign done_next = done_seen | seq_done;
  assign flag_push = &done_next;
  assign flag_value = changed_seen || (|(seq_done & seq_changed));

  always_ff @(posedge clk or negedge rst_n) begin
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
        if (flag_push && 3'(i) == flag_count - 3'(handoff)) begin
          flags[i] <= flag_value;
        end else if (handoff && i < FLAG_DEPTH - 1) begin
          flags[i] <= flags[i + 1];
        end
      end
      flag_count <= flag_count + 3'(flag_push) - 3'(handoff);
    end
  end

  // HAND-OFF
  assign handoff_ready = sorter_idle && (flag_count != 3'd0);
  assign handoff_kept = queue[0].kept;
  assign handoff_dropped = queue[0].dropped;
  assign handoff_unsettled = flags[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_table <= 1'b0;
    end else if (handoff) begin
      acc_table <= !acc_table;
    end
  end

  // TABLE PORTS
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (acc_table == 1'(t)) begin
        men[t] = cache_men;
        wen[t] = cache_wen;
        ren[t] = cache_ren;
        addr[t] = cache_addr;
      end else begin
        men[t] = sort_read;
        wen[t] = 1'b0;
        ren[t] = sort_read;
        addr[t] = sort_addr;
      end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= men & ren;
    end
  end

  clock_gate u_pins_gate (
    .clk         (clk),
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
