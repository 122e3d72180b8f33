// Cache of one row neighbor's boundary row, with a shadow and an active copy.
module halo_cache
  import clu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               halo_valid,
  input  logic [LANES-1:0][31:0]             halo_in,   // this neighbor's slots, one per lane
  input  logic                               swap,
  output logic [15:0][RANK_W+LABEL_W-1:0]    active   // indexed by {module, column}
);

  localparam int KEY_W = RANK_W + LABEL_W;
  localparam int ENTRIES = 16;

  logic [LANES-1:0]            slot_valid;
  logic [LANES-1:0][3:0]       slot_index;
  logic [LANES-1:0][KEY_W-1:0] slot_key;
  logic                        slot_clk;
  logic [ENTRIES-1:0][KEY_W-1:0] shadow;
  logic                        active_clk;
  logic                        cache_clk;

  // CACHE CLOCK
  // The clock runs while halo words arrive, for the cycle after, and at the swaps. It also runs
  // during reset, so that the slot flags are reset where rst_n never falls in simulation.
  clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (!rst_n || halo_valid || (|slot_valid) || swap),
    .test_enable (scan_en),
    .clk_gated   (cache_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge cache_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_valid[lane] <= halo_in[lane][31];
      end
    end
  end

  clock_gate u_slot_gate (
    .clk         (cache_clk),
    .enable      (halo_valid),
    .test_enable (scan_en),
    .clk_gated   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_index[lane] <= {halo_in[lane][30:24] >= 7'd48, halo_in[lane][26:24]};
      slot_key[lane] <= {halo_in[lane][14:7], ~halo_in[lane][23:15]};
    end
  end

  // SHADOW
  // Only boundary rows export, so each module column maps to one entry.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [LANES-1:0]  hit;
    logic              entry_clk;
    logic [KEY_W-1:0]  value;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign hit[lane] = slot_valid[lane] && (slot_index[lane] == 4'(entry));
    end

    clock_gate u_gate (
      .clk         (cache_clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    // Each sender local belongs to one lane, so at most one slot hits an entry.
    always_ff @(posedge entry_clk) begin
      value <= slot_key[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (hit[lane]) begin
          value <= slot_key[lane];
        end
      end
    end

    assign shadow[entry] = value;
  end

  // ACTIVE
  clock_gate u_active_gate (
    .clk         (cache_clk),
    .enable      (swap),
    .test_enable (scan_en),
    .clk_gated   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

endmodule
