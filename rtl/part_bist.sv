// Memory BIST of the partition: March C- on every table and on both ports of each queue.
module part_bist
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,

  output logic [LANES-1:0]       table_men,
  output logic [LANES-1:0]       table_wen,
  output logic [LANES-1:0]       table_ren,
  output logic [LANES-1:0][5:0]  table_addr,
  output logic [LANES-1:0][63:0] table_din,
  input  logic [LANES-1:0][63:0] table_dout,

  output logic [1:0]             inq_men,      // index 0 port A, 1 port B
  output logic [1:0]             inq_wen,
  output logic [1:0]             inq_ren,
  output logic [1:0][7:0]        inq_addr,
  output logic [1:0][31:0]       inq_din,
  input  logic [1:0][31:0]       inq_dout,

  output logic [1:0]             outq_men,
  output logic [1:0]             outq_wen,
  output logic [1:0]             outq_ren,
  output logic [1:0][7:0]        outq_addr,
  output logic [1:0][31:0]       outq_din,
  input  logic [1:0][31:0]       outq_dout,

  output logic                   bist_done,
  output logic                   bist_fail
);

  localparam int ENGINES = LANES + 4;

  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_fail;
  logic               engine_clk;

  // The engines stand still outside the memory test. Their clock also runs during reset, so that
  // their registers are reset even when rst_n never falls in simulation.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (bist_mode || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (engine_clk)
  );

  // TABLES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    mbist_march #(
      .ADDR_W (6),
      .DATA_W (64)
    ) u_march (
      .clk   (engine_clk),
      .rst_n (rst_n),
      .start (bist_mode),
      .men   (table_men[lane]),
      .wen   (table_wen[lane]),
      .ren   (table_ren[lane]),
      .addr  (table_addr[lane]),
      .din   (table_din[lane]),
      .dout  (table_dout[lane]),
      .done  (engine_done[lane]),
      .fail  (engine_fail[lane])
    );
  end

  // QUEUES
  // Port B of a queue starts when its port A is finished.
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic inq_start;
    logic outq_start;

    if (port == 0) begin : g_first
      assign inq_start = bist_mode;
      assign outq_start = bist_mode;
    end else begin : g_second
      assign inq_start = engine_done[LANES];
      assign outq_start = engine_done[LANES + 2];
    end

    mbist_march #(
      .ADDR_W (8),
      .DATA_W (32)
    ) u_inq_march (
      .clk   (engine_clk),
      .rst_n (rst_n),
      .start (inq_start),
      .men   (inq_men[port]),
      .wen   (inq_wen[port]),
      .ren   (inq_ren[port]),
      .addr  (inq_addr[port]),
      .din   (inq_din[port]),
      .dout  (inq_dout[port]),
      .done  (engine_done[LANES + port]),
      .fail  (engine_fail[LANES + port])
    );

    mbist_march #(
      .ADDR_W (8),
      .DATA_W (32)
    ) u_outq_march (
      .clk   (engine_clk),
      .rst_n (rst_n),
      .start (outq_start),
      .men   (outq_men[port]),
      .wen   (outq_wen[port]),
      .ren   (outq_ren[port]),
      .addr  (outq_addr[port]),
      .din   (outq_din[port]),
      .dout  (outq_dout[port]),
      .done  (engine_done[LANES + 2 + port]),
      .fail  (engine_fail[LANES + 2 + port])
    );
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &engine_done;
      bist_fail <= (&engine_done) && (|engine_fail);
    end
  end

endmodule
