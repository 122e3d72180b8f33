// Halo switch: one register stage between each partition and its row neighbours.
module halo_switch
  import clu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [PARTS-1:0][HALO_W-1:0] halo_out_data,
  input  logic [PARTS-1:0]             halo_out_valid,
  output logic [PARTS-1:0][HALO_W-1:0] halo_in_data,
  output logic [PARTS-1:0]             halo_in_valid
);

  localparam int SIDE_W = HALO_W / 2;       // LANES slots toward one neighbour

  logic                                clk_switch;
  logic                                active;
  logic [PARTS-1:1][SIDE_W-1:0]        north_q;    // toward partitions 1 to 3
  logic [PARTS-2:0][SIDE_W-1:0]        south_q;    // toward partitions 0 to 2
  logic [PARTS-1:0]                    valid_next;

  // ROUTING
  // North slots of partition p come from the south slots of p-1, south slots from the
  // north slots of p+1. The ends of the row get invalid slots.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      valid_next[p] = 1'b0;
      for (int slot = 0; slot < LANES; slot++) begin
        if (p > 0) begin
          valid_next[p] = valid_next[p] | halo_out_data[p - 1][SIDE_W + 32 * slot + 31];
        end
        if (p < PARTS - 1) begin
          valid_next[p] = valid_next[p] | halo_out_data[p + 1][32 * slot + 31];
        end
      end
    end
  end

  // REGISTER STAGE
  // The clock runs one cycle past the last valid input so that the slots are seen invalid.
  assign active = (|halo_out_valid) || (|halo_in_valid);

  // The clock also runs during reset, so that the registers are reset where rst_n never falls
  // in simulation (a start with rst_n already low).
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || active),
    .test_enable (scan_en),
    .clk_gated   (clk_switch)
  );

  always_ff @(posedge clk_switch or negedge rst_n) begin
    if (!rst_n) begin
      north_q <= '0;
      south_q <= '0;
      halo_in_valid <= '0;
    end else begin
      for (int p = 1; p < PARTS; p++) begin
        north_q[p] <= halo_out_data[p - 1][HALO_W-1:SIDE_W];
      end
      for (int p = 0; p < PARTS - 1; p++) begin
        south_q[p] <= halo_out_data[p + 1][SIDE_W-1:0];
      end
      halo_in_valid <= valid_next;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      halo_in_data[p] = '0;
      if (p > 0) begin
        halo_in_data[p][SIDE_W-1:0] = north_q[p];
      end
      if (p < PARTS - 1) begin
        halo_in_data[p][HALO_W-1:SIDE_W] = south_q[p];
      end
    end
  end

endmodule
