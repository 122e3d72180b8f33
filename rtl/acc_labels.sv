// Label map of the accumulator: cluster slots by first appearance and dropped labels.
module acc_labels
  import clu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               step,          // the stage takes its entry this cycle
  input  logic               event_end,     // the entry closes the event
  input  logic [LABEL_W-1:0] label,

  output logic               keep,
  output logic [5:0]         slot,
  output logic [6:0]         kept_count,
  output logic [9:0]         dropped_count
);

  localparam int SLOTS = 64;
  localparam int MAP_SIZE = PARTS * CELLS;

  // The map is kept as the label of each slot, searched in parallel, plus one dropped bit
  // per cell number. That holds the same information as a table of 384 slot entries in a
  // third of the registers.
  logic                            clk_map;
  logic                            map_active;
  logic [SLOTS-1:0]                clk_slot;
  logic [SLOTS-1:0][LABEL_W-1:0]   slot_label;
  logic [SLOTS-1:0]                slot_used;
  logic [MAP_SIZE-1:0]             dropped;

  logic [SLOTS-1:0]                match;
  logic                            found;
  logic [5:0]                      found_slot;
  logic [MAP_SIZE-1:0]             cell_select;
  logic                            was_dropped;
  logic                            full;
  logic                            allocate;
  logic                            drop;

  // LOOKUP
  always_comb begin
    found_slot = 6'd0;
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_used[i] && (slot_label[i] == label);
      if (match[i]) begin
        found_slot = found_slot | 6'(i);
      end
    end
    found = |match;
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int c = 0; c < CELLS; c++) begin
        cell_select[p * CELLS + c] = (label[8:7] == 2'(p)) && (label[6:0] == 7'(c));
      end
    end
    was_dropped = |(cell_select & dropped);
  end

  // DECISION
  assign full = kept_count[6];
  assign allocate = step && !event_end && !found && !was_dropped && !full;
  assign drop = step && !event_end && !found && !was_dropped && full;
  assign keep = found || (!was_dropped && !full);
  assign slot = found ? found_slot : kept_count[5:0];

  // UPDATE
  assign map_active = step;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (map_active),
    .test_enable (scan_en),
    .clk_gated   (clk_map)
  );

  // The first free slot takes the label of every entry that passes, through a clock gate
  // of its own. It only counts once slot_used is set, so the gate does not wait for the
  // search result.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (step && !full && kept_count[5:0] == 6'(i)),
      .test_enable (scan_en),
      .clk_gated   (clk_slot[i])
    );

    logic [LABEL_W-1:0] stored;

    always_ff @(posedge clk_slot[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= label;
      end
    end

    assign slot_label[i] = stored;
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      dropped <= '0;
      kept_count <= '0;
      dropped_count <= '0;
    end else if (event_end) begin
      slot_used <= '0;
      dropped <= '0;
      kept_count <= '0;
      dropped_count <= '0;
    end else begin
      if (allocate) begin
        slot_used[kept_count[5:0]] <= 1'b1;
        kept_count <= kept_count + 7'd1;
      end
      if (drop) begin
        dropped <= dropped | cell_select;
        dropped_count <= dropped_count + 10'd1;
      end
    end
  end

endmodule
