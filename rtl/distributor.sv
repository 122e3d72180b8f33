// Event input: beats to partition words, held-back last words, abort and the common start.
module distributor
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,
  input  logic                   enable,

  input  logic [63:0]            evt_tdata,
  input  logic                   evt_tvalid,
  output logic                   evt_tready,
  input  logic                   evt_tlast,

  output logic [PARTS-1:0]       ing_valid,
  input  logic [PARTS-1:0]       ing_ready,
  output logic [PARTS-1:0][31:0] ing_data,
  output logic [PARTS-1:0]       ing_last,
  output logic [PARTS-1:0]       ing_abort,

  input  logic [PARTS-1:0]       seq_room,
  input  logic                   cfg_busy,
  input  logic                   events_full,
  output logic                   seq_start,

  output logic                   busy,
  output logic                   event_in,
  output logic                   event_abort
);

  localparam int DEPTH = 3;
  localparam logic [4:0] PORTION_LAST = 5'd23;

  typedef struct packed {
    logic        rewind;                     // ing_abort in place of a word
    logic        last;
    logic [31:0] data;
  } word_t;

  logic                         clk_buffer;

  logic [1:0]                   part;          // partition that owns the next beat
  logic [4:0]                   beat;          // beat within that partition's portion
  logic                         discard;
  logic                         accept;
  logic                         final_beat;
  logic                         malformed;
  logic                         complete;

  logic [1:0]                   part_next;
  logic [4:0]                   beat_next;
  logic                         discard_next;
  logic                         ready_next;

  word_t [PARTS-1:0][DEPTH-1:0] queue;
  logic  [PARTS-1:0][1:0]       count;
  logic  [PARTS-1:0][1:0]       count_next;
  logic  [PARTS-1:0]            pop;
  logic  [PARTS-1:0][1:0]       base;          // first free entry after this cycle's pop
  logic  [PARTS-1:0][1:0]       push_count;
  word_t [PARTS-1:0]            push_first;
  word_t [PARTS-1:0]            push_second;
  logic  [PARTS-2:0][31:0]      held;
  logic                         hold_write;
  logic                         queues_active;

  logic [2:0]                   start_holdoff;
  logic                         room_seen;     // room everywhere and no request open a cycle ago

  // BEAT CLASSIFICATION
  assign accept = evt_tvalid && evt_tready;
  assign final_beat = (part == 2'(PARTS - 1)) && (beat == PORTION_LAST);
  assign malformed = accept && !discard && (evt_tlast != final_beat);
  assign complete = accept && !discard && evt_tlast && final_beat;
  assign hold_write = accept && !discard && !evt_tlast && (beat == PORTION_LAST) && !final_beat;

  always_comb begin
    part_next = part;
    beat_next = beat;
    discard_next = discard;
    if (accept) begin
      if (evt_tlast) begin
        part_next = 2'd0;
        beat_next = 5'd0;
        discard_next = 1'b0;
      end else if (discard) begin
        discard_next = 1'b1;
      end else if (final_beat) begin
        discard_next = 1'b1;
      end else if (beat == PORTION_LAST) begin
        part_next = part + 2'd1;
        beat_next = 5'd0;
      end else begin
        beat_next = beat + 5'd1;
      end
    end
  end

  // WORDS PER PARTITION
  // An abort is queued behind the words already sent so that each partition sees it in order.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      push_count[p] = 2'd0;
      push_first[p] = '{rewind: 1'b0, last: 1'b0, data: evt_tdata[31:0]};
      push_second[p] = '{rewind: 1'b0, last: 1'b0, data: evt_tdata[63:32]};
      if (malformed) begin
        push_count[p] = 2'd1;
        push_first[p].rewind = 1'b1;
      end else if (complete) begin
        if (p == PARTS - 1) begin
          push_count[p] = 2'd2;
          push_second[p].last = 1'b1;
        end else begin
          push_count[p] = 2'd1;
          push_first[p] = '{rewind: 1'b0, last: 1'b1, data: held[p]};
        end
      end else if (accept && !discard && part == 2'(p)) begin
        push_count[p] = (beat == PORTION_LAST) ? 2'd1 : 2'd2;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      pop[p] = (count[p] != 2'd0) && (queue[p][0].rewind || ing_ready[p]);
      base[p] = count[p] - 2'(pop[p]);
      count_next[p] = base[p] + push_count[p];
      ing_valid[p] = (count[p] != 2'd0) && !queue[p][0].rewind;
      ing_abort[p] = (count[p] != 2'd0) && queue[p][0].rewind;
      ing_data[p] = queue[p][0].data;
      ing_last[p] = queue[p][0].last;
    end
  end

  // QUEUES
  assign queues_active = accept || (count != '0);

  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || queues_active),
    .test_enable (scan_en),
    .clk_gated   (clk_buffer)
  );

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      count <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (push_count[p] != 2'd0 && 2'(i) == base[p]) begin
            queue[p][i] <= push_first[p];
          end else if (push_count[p] == 2'd2 && 2'(i) == base[p] + 2'd1) begin
            queue[p][i] <= push_second[p];
          end else if (pop[p] && i < DEPTH - 1) begin
            queue[p][i] <= queue[p][i + 1];
          end
        end
        count[p] <= count_next[p];
      end
    end
  end

  // The last word of each of the first three portions waits here for evt_tlast on beat 95.
  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (hold_write) begin
      held[part] <= evt_tdata[63:32];
    end
  end

  // INPUT READY
  // evt_tready is a register, so it only rises when the queue of the next beat, and every
  // queue at beat 95, has room for two words whatever the partitions do in between.
  always_comb begin
    ready_next = !accept && !bist_mode;
    for (int p = 0; p < PARTS; p++) begin
      if (count_next[p] > 2'd2) begin
        ready_next = 1'b0;
      end
    end
    if (!discard_next) begin
      if (part_next == 2'd0 && beat_next == 5'd0 && (!enable || events_full)) begin
        ready_next = 1'b0;
      end
      if (count_next[part_next] > 2'd1 || !ing_ready[part_next]) begin
        ready_next = 1'b0;
      end
      if (part_next == 2'(PARTS - 1) && beat_next == PORTION_LAST) begin
        for (int p = 0; p < PARTS; p++) begin
          if (count_next[p] > 2'd1) begin
            ready_next = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= 2'd0;
      beat <= 5'd0;
      discard <= 1'b0;
      evt_tready <= 1'b0;
      event_in <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      part <= part_next;
      beat <= beat_next;
      discard <= discard_next;
      evt_tready <= ready_next;
      event_in <= complete;
      event_abort <= malformed;
    end
  end

  assign busy = discard || (part != 2'd0) || (beat != 5'd0);

  // COMMON START
  // seq_room falls a cycle after a start, so a short hold-off avoids a second pulse. A start
  // also needs room in every partition, with no configuration request open, in two cycles
  // running. A partition marks a table word pending a cycle after its request closes, and
  // shows room for one cycle only between two high halves, and either would drop seq_room in
  // that partition alone under the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_seen <= 1'b0;
    end else begin
      room_seen <= &seq_room && !cfg_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      start_holdoff <= 3'd0;
    end else if (start_holdoff != 3'd0) begin
      seq_start <= 1'b0;
      start_holdoff <= start_holdoff - 3'd1;
    end else if (room_seen && &seq_room && !cfg_busy) begin
      seq_start <= 1'b1;
      start_holdoff <= 3'd3;
    end else begin
      seq_start <= 1'b0;
    end
  end

endmodule
