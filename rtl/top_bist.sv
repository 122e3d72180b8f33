// Memory BIST of the two cluster tables and the chip-level BIST result.
module top_bist
  import clu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,

  output logic                 table_bist_en,
  output logic [1:0]           table_men,
  output logic [1:0]           table_wen,
  output logic [1:0]           table_ren,
  output logic [1:0][5:0]      table_addr,
  output logic [1:0][63:0]     table_din,
  input  logic [1:0][63:0]     table_dout,

  input  logic [PARTS-1:0]     part_done,
  input  logic [PARTS-1:0]     part_fail,
  output logic                 bist_done,
  output logic                 bist_fail
);

  logic [1:0] table_done;
  logic [1:0] table_fail;

  assign table_bist_en = bist_mode;

  // TABLE ENGINES
  for (genvar t = 0; t < 2; t++) begin : g_table
    mbist_march #(
      .ADDR_W (6),
      .DATA_W (64)
    ) u_march (
      .clk   (clk),
      .rst_n (rst_n),
      .start (bist_mode),
      .men   (table_men[t]),
      .wen   (table_wen[t]),
      .ren   (table_ren[t]),
      .addr  (table_addr[t]),
      .din   (table_din[t]),
      .dout  (table_dout[t]),
      .done  (table_done[t]),
      .fail  (table_fail[t])
    );
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= (&part_done) && (&table_done);
      bist_fail <= (&part_done) && (&table_done) && ((|part_fail) || (|table_fail));
    end
  end

endmodule
