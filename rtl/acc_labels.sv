// Label map of the accumulator: cluster slots by first appearance and dropped labels.
module acc_labels
  import clu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    step,           // the stage takes its pair this cycle
  input  logic [1:0]              valid,          // entry 1 only with entry 0
  input  logic [1:0]              event_end,      // the entry closes the event
  input  logic [1:0][LABEL_W-1:0] label,

  output logic [1:0]              keep,
  output logic [1:0]              fresh,          // the entry gave its label a new slot
  output logic [1:0][5:0]         slot,
  output logic [6:0]              kept_count,     // counts up to the event end, wherever it lies
  output logic [9:0]              dropped_count
);

  localparam int SLOTS = 64;
  localparam int MAP_SIZE = PARTS * CELLS;

  // The map is kept as the label of each slot, searched in parallel, plus one dropped bit
  // per cell number. That holds the same information as a table of 384 slot entries in a
  // third of the registers.
  logic                            clk_map;
  logic [SLOTS-1:0]                clk_slot;
  logic [SLOTS-1:0][LABEL_W-1:0]   slot_label;
  logic [SLOTS-1:0]                slot_used;
  logic [MAP_SIZE-1:0]             dropped;
  logic [6:0]                      used_count;
  logic [9:0]                      drop_count;

  logic [1:0]                      contribution;
  logic [1:0][SLOTS-1:0]           match;
  logic [1:0]                      found;
  logic [1:0][5:0]                 found_slot;
  logic [1:0][MAP_SIZE-1:0]        cell_select;
  logic [1:0]                      was_dropped;
  logic                            repeated;       // entry 1 carries the label of entry 0
  logic [6:0]                      second_count;
  logic [1:0]                      allocate;
  logic [1:0]                      drop;
  logic                            closing;

  logic [5:0]                      next_free;
  logic                            room_two;
  logic [LABEL_W-1:0]              first_new;
  logic [1:0][LABEL_W-1:0]         new_label;

  // LOOKUP
  // Both entries search the map as it stood before the pair.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      contribution[e] = valid[e] && !event_end[e];
      found_slot[e] = 6'd0;
      for (int i = 0; i < SLOTS; i++) begin
        match[e][i] = slot_used[i] && (slot_label[i] == label[e]);
        if (match[e][i]) begin
          found_slot[e] = found_slot[e] | 6'(i);
        end
      end
      found[e] = |match[e];
      for (int p = 0; p < PARTS; p++) begin
        for (int c = 0; c < CELLS; c++) begin
          cell_select[e][p * CELLS + c] = (label[e][8:7] == 2'(p)) && (label[e][6:0] == 7'(c));
        end
      end
      was_dropped[e] = |(cell_select[e] & dropped);
    end
  end

  // DECISION
  // Entry 1 sees the slot or the drop that entry 0 made, so a label new in entry 0 takes one
  // slot for both, and the 65th label is dropped in rotation order.
  always_comb begin
    repeated = contribution[0] && (label[1] == label[0]);

    allocate[0] = contribution[0] && !found[0] && !was_dropped[0] && !used_count[6];
    drop[0] = contribution[0] && !found[0] && !was_dropped[0] && used_count[6];
    keep[0] = found[0] || (!was_dropped[0] && !used_count[6]);
    slot[0] = found[0] ? found_slot[0] : used_count[5:0];

    second_count = used_count + 7'(allocate[0]);
    if (repeated) begin
      allocate[1] = 1'b0;
      drop[1] = 1'b0;
      keep[1] = keep[0];
      slot[1] = slot[0];
    end else begin
      allocate[1] = contribution[1] && !found[1] && !was_dropped[1] && !second_count[6];
      drop[1] = contribution[1] && !found[1] && !was_dropped[1] && second_count[6];
      keep[1] = found[1] || (!was_dropped[1] && !second_count[6]);
      slot[1] = found[1] ? found_slot[1] : second_count[5:0];
    end
  end

  assign fresh = allocate;

  // An end in entry 0 has no entry 0 contribution, so one sum serves both places.
  assign kept_count = second_count;
  assign dropped_count = drop_count + 10'(drop[0]);
  assign closing = |(valid & event_end);

  // UPDATE
  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || step),
    .test_enable (scan_en),
    .clk_gated   (clk_map)
  );

  // The two free slots at the count take the labels of every pair that passes, through clock
  // gates of their own, and only count once slot_used is set. The slot at the count takes
  // entry 0's label if entry 0 allocates, else entry 1's, and the slot after it entry 1's.
  // Slots of even and odd number each have one bus, so no slot needs a select of its own.
  assign next_free = used_count[5:0] + 6'd1;
  assign room_two = (used_count < 7'(SLOTS - 1));
  assign first_new = allocate[0] ? label[0] : label[1];
  assign new_label[0] = used_count[0] ? label[1] : first_new;
  assign new_label[1] = used_count[0] ? first_new : label[1];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (step && ((!used_count[6] && used_count[5:0] == 6'(i)) ||
                             (room_two && next_free == 6'(i)))),
      .test_enable (scan_en),
      .clk_gated   (clk_slot[i])
    );

    logic [LABEL_W-1:0] stored;

    always_ff @(posedge clk_slot[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= new_label[i % 2];
      end
    end

    assign slot_label[i] = stored;
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      dropped <= '0;
      used_count <= '0;
      drop_count <= '0;
    end else if (closing) begin
      slot_used <= '0;
      dropped <= '0;
      used_count <= '0;
      drop_count <= '0;
    end else begin
      if (allocate[0]) begin
        slot_used[used_count[5:0]] <= 1'b1;
      end
      if (allocate[1]) begin
        slot_used[second_count[5:0]] <= 1'b1;
      end
      used_count <= second_count + 7'(allocate[1]);
      for (int b = 0; b < MAP_SIZE; b++) begin
        if ((drop[0] && cell_select[0][b]) || (drop[1] && cell_select[1][b])) begin
          dropped[b] <= 1'b1;
        end
      end
      drop_count <= dropped_count + 10'(drop[1]);
    end
  end

endmodule
