// Reset from an unknown start and watch the control outputs of the netlist stay known.
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 6.666;
  localparam real REG_PERIOD_NS = 40.0;
  localparam bit [31:0] ID_VALUE = 32'h434C5502;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // DUT
  logic [63:0] clu_tdata;
  logic clu_tvalid;
  logic clu_tlast;
  logic evt_tready;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic [7:0] scan_out;
  logic bist_done;
  logic bist_fail;

  clu_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .scan_clk   (1'b0),           // held low outside scan, as the tester does
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .evt_tdata  (64'h0),
    .evt_tvalid (1'b0),
    .evt_tready (evt_tready),
    .evt_tlast  (1'b0),
    .clu_tdata  (clu_tdata),
    .clu_tvalid (clu_tvalid),
    .clu_tready (1'b1),
    .clu_tlast  (clu_tlast),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // CHECKS
  int errors = 0;
  bit watching = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("FOURSTATE FAIL %s (at %0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
  endfunction

  // Outputs are sampled at the falling edge, half a period after the registers behind them switched.
  always @(negedge clk_core) begin
    core_cycle++;
    if (watching) begin
      if ($isunknown({evt_tready, clu_tvalid, clu_tlast, bist_done, bist_fail}))
        fail($sformatf("evt_tready %b clu_tvalid %b clu_tlast %b bist_done %b bist_fail %b",
                       evt_tready, clu_tvalid, clu_tlast, bist_done, bist_fail));
      if (clu_tvalid === 1'b1 && $isunknown(clu_tdata))
        fail($sformatf("clu_tdata %h on a valid beat", clu_tdata));
    end
  end

  always @(negedge clk_reg)
    if (watching && $isunknown(spi_miso))
      fail($sformatf("spi_miso %b", spi_miso));

  // SPI READ
  task automatic spi_read(input bit [15:0] address, output logic ready, output logic [31:0] data);
    bit [16:0] command = {1'b0, address};
    ready = 1'b0;
    data = '0;
    @(negedge clk_reg);
    spi_cs_n = 1'b0;
    for (int edge_count = 0; edge_count < 66; edge_count++) begin
      spi_mosi = edge_count < 17 ? command[16 - edge_count] : 1'b0;
      @(posedge clk_reg);
      if (edge_count == 33)
        ready = spi_miso;
      if (edge_count > 33)
        data = {data[30:0], spi_miso};
      @(negedge clk_reg);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (2) @(negedge clk_reg);
  endtask

  // RUN
  int settle_cycles = 8;
  int watch_cycles = 400;
  longint watch_start;
  logic ready;
  logic [31:0] data;

  initial begin
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("watch=%d", watch_cycles));

    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("FOURSTATE reset released at %0.3f ns", $realtime);

    repeat (settle_cycles) @(posedge clk_core);
    watching = 1;
    watch_start = core_cycle;
    $display("FOURSTATE watching from %0.3f ns", $realtime);

    spi_read(16'h0000, ready, data);
    if (ready !== 1'b1 || data !== ID_VALUE)
      fail($sformatf("ID read gives ready %b data %h, expected 1 and %h", ready, data, ID_VALUE));

    while (core_cycle - watch_start < watch_cycles)
      @(negedge clk_core);
    $display("FOURSTATE evt_tready %b clu_tvalid %b clu_tlast %b spi_miso %b bist_done %b bist_fail %b",
             evt_tready, clu_tvalid, clu_tlast, spi_miso, bist_done, bist_fail);
    if (errors == 0)
      $display("FOURSTATE PASS %0d core cycles watched", core_cycle - watch_start);
    else
      $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
