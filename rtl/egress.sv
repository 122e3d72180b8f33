// Egress: turns the records and energies of finished events into contribution words.
module egress
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [31:0] egr_data,
  output logic        egr_last,

  input  logic        run_start,
  input  logic        split_done,
  input  logic        queues_blocked_next,
  output logic        records_room,
  output logic [7:0]  split_base,
  output logic        slot_free,

  output logic        read_en,       // port B of both queues
  output logic [7:0]  inq_addr,
  output logic [7:0]  outq_addr,
  input  logic [31:0] inq_pins,
  input  logic [31:0] outq_pins
);

  localparam int DEPTH = 8;
  localparam logic [8:0] ROOM_LIMIT = 9'(256 - CELLS);
  localparam logic [7:0] EVENT_RECORDS = 8'(CELLS);
  localparam logic [2:0] SLOTS = 3'd5;

  // Output queue record fields
  localparam int FIRST_LSB = 0;
  localparam int SECOND_LSB = 9;
  localparam int FRAC_LSB = 18;
  localparam int CLUSTERED_BIT = 24;
  localparam int SHARED_BIT = 25;

  logic [7:0]  next_base;
  logic [8:0]  records_used;
  logic [8:0]  records_next;
  logic [7:0]  record_pointer;
  logic [1:0]  events_ready;
  logic [2:0]  slot;
  logic [7:0]  slot_base;
  logic [6:0]  current;
  logic        terminator;
  logic        issue;
  logic [1:0]  events_ready_next;
  logic [6:0]  current_next;
  logic [3:0]  fill_next;
  logic [1:0]  in_flight_next;
  logic        issue_next;

  logic        stage1_valid;
  logic        stage1_term;
  logic [6:0]  stage1_local;
  logic        stage2_valid;
  logic        stage2_term;
  logic [6:0]  stage2_local;
  logic        stage3_valid;
  logic        stage3_term;
  logic [6:0]  stage3_local;
  logic [LABEL_W-1:0]  stage3_first;
  logic [LABEL_W-1:0]  stage3_second;
  logic        stage3_clustered;
  logic        stage3_shared;
  logic [ENERGY_W-1:0] stage3_energy;
  logic [ENERGY_W+2:0] stage3_low;
  logic [ENERGY_W+2:0] stage3_high;

  logic [ENERGY_W-1:0] energy;
  logic [ENERGY_W-1:0] share;
  logic [FRAC_W-1:0]   unused_product;
  logic [ENERGY_W-1:0] rest;

  logic [DEPTH-1:0][32:0] fifo;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic        push_first;
  logic        push_second;
  logic        pop;
  logic [32:0] first_word;
  logic [32:0] second_word;
  logic        control_clk;

  // EGRESS CLOCK
  // Between events nothing is queued, issued or in the pipeline. The clock also runs during
  // reset, so that the registers are reset where rst_n never falls in simulation.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || run_start || split_done || (events_ready != 2'd0) || stage1_valid ||
                  stage2_valid || stage3_valid || (fill != 4'd0) || egr_valid),
    .test_enable (scan_en),
    .clk_gated   (control_clk)
  );

  // OUTPUT QUEUE SPACE
  // records_room is registered from the next count, because seq_room leaves the partition through
  // it and the gated clock launches it late.
  assign records_next = records_used + (run_start ? 9'(CELLS) : 9'd0) - 9'(issue && !terminator);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_base <= 8'd0;
      split_base <= 8'd0;
      records_used <= 9'd0;
      records_room <= 1'b1;
      events_ready <= 2'd0;
    end else begin
      if (run_start) begin
        split_base <= next_base;
        next_base <= next_base + EVENT_RECORDS;
      end
      records_used <= records_next;
      records_room <= (records_next <= ROOM_LIMIT);
      events_ready <= events_ready_next;
    end
  end

  // ISSUE
  // Every item in flight may still push two words, so the FIFO keeps room for them. The issue
  // and the queue read are flops, set from the next state, because the read enables both
  // queues and a reset must never raise it.
  assign terminator = (current == 7'(CELLS));
  assign slot_free = issue && terminator;

  always_comb begin
    events_ready_next = events_ready + 2'(split_done) - 2'(issue && terminator);
    current_next = issue ? (terminator ? 7'd0 : current + 7'd1) : current;
    fill_next = fill + 4'(push_first) + 4'(push_second) - 4'(pop);
    in_flight_next = {1'b0, issue} + {1'b0, stage1_valid} + {1'b0, stage2_valid};
    issue_next = (events_ready_next != 2'd0) && !queues_blocked_next &&
                 (({1'b0, fill_next} + {2'd0, in_flight_next, 1'b0}) <= 5'(DEPTH - 2));
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      read_en <= 1'b0;
    end else begin
      issue <= issue_next;
      read_en <= issue_next && (current_next != 7'(CELLS));
    end
  end
  assign slot_base = {slot, 5'd0} + {1'b0, slot, 4'd0};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 7'd0;
      slot <= 3'd0;
      record_pointer <= 8'd0;
    end else if (issue) begin
      current <= current_next;
      if (terminator) begin
        slot <= (slot == SLOTS - 3'd1) ? 3'd0 : slot + 3'd1;
      end else begin
        record_pointer <= record_pointer + 8'd1;
      end
    end
  end

  assign inq_addr = slot_base + {2'd0, current[6:1]};
  assign outq_addr = record_pointer;

  // PIPELINE VALID
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Stage 1 waits for the queue pins, stage 2 multiplies
  logic data_clk;

  clock_gate u_gate (
    .clk         (control_clk),
    .enable      (issue || stage1_valid || stage2_valid || push_first || pop),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage1_term <= terminator;
    stage1_local <= current;
    stage2_term <= stage1_term;
    stage2_local <= stage1_local;
  end

  // The energy times the fraction is split into two 3-bit products here and summed in stage 3.
  assign energy = stage2_local[0] ? inq_pins[31:16] : inq_pins[15:0];

  always_ff @(posedge data_clk) begin
    if (stage2_valid) begin
      stage3_term <= stage2_term;
      stage3_local <= stage2_local;
      stage3_first <= outq_pins[FIRST_LSB +: LABEL_W];
      stage3_second <= outq_pins[SECOND_LSB +: LABEL_W];
      stage3_clustered <= outq_pins[CLUSTERED_BIT];
      stage3_shared <= outq_pins[SHARED_BIT];
      stage3_energy <= energy;
      stage3_low <= energy * outq_pins[FRAC_LSB +: 3];
      stage3_high <= energy * outq_pins[FRAC_LSB + 3 +: 3];
    end
  end

  // WORDS
  assign {share, unused_product} = stage3_shared ? {3'd0, stage3_low} + {stage3_high, 3'd0} : {stage3_energy, 6'd0};
  assign rest = stage3_energy - share;

  always_comb begin
    push_first = stage3_valid && (stage3_term || stage3_clustered);
    push_second = stage3_valid && !stage3_term && stage3_shared;
    if (stage3_term) begin
      first_word = {1'b1, NO_LABEL, 7'd0, 16'd0};
    end else begin
      first_word = {1'b0, stage3_first, stage3_local, share};
    end
    second_word = {1'b0, stage3_second, stage3_local, rest};
  end

  // FIFO
  // The output word has a register of its own, loaded from the FIFO when it is empty or taken.
  assign pop = (fill != 4'd0) && (!egr_valid || egr_ready);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
      egr_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push_first) + 3'(push_second);
      read_pointer <= read_pointer + 3'(pop);
      fill <= fill_next;
      if (!egr_valid || egr_ready) begin
        egr_valid <= (fill != 4'd0);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (push_first) begin
      fifo[write_pointer] <= first_word;
    end
    if (push_second) begin
      fifo[write_pointer + 3'd1] <= second_word;
    end
    if (pop) begin
      {egr_last, egr_data} <= fifo[read_pointer];
    end
  end

endmodule
