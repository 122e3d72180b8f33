// Snapshot of the whole partition, copied from the lane arrays at every swap.
module part_snapshot
  import clu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 swap,
  input  logic [CELLS-1:0][RANK_W+LABEL_W-1:0] lanes,
  output logic [CELLS-1:0][RANK_W+LABEL_W-1:0] snapshot
);

  logic snapshot_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= lanes;
  end

endmodule
