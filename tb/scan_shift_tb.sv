// Shift a random pattern through every top scan chain of the netlist and compare it at scan_out.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 160;
  localparam real SCAN_PERIOD_NS = 40.0;

  // CLOCKS
  logic scan_clk = 1'b0;

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] clu_tdata;
  logic clu_tvalid;
  logic clu_tlast;
  logic evt_tready;
  logic spi_miso;
  logic bist_done;
  logic bist_fail;

  // Functional clocks are held low and both resets inactive, as the tester holds them in shift.
  clu_top dut (
    .clk_core   (1'b0),
    .clk_reg    (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .evt_tdata  (64'h0),
    .evt_tvalid (1'b0),
    .evt_tready (evt_tready),
    .evt_tlast  (1'b0),
    .clu_tdata  (clu_tdata),
    .clu_tvalid (clu_tvalid),
    .clu_tready (1'b0),
    .clu_tlast  (clu_tlast),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  function automatic void read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN FAIL no +length%0d given", chain);
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  endfunction

  // SHIFT
  // Bit k is applied before rising edge k, so a chain of length L shows it after edge k + L - 1.
  int errors [CHAINS];
  int checked [CHAINS];
  bit [CHAINS-1:0] pattern [$];

  initial begin
    int seed = 1;
    int total;
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    void'($urandom(seed));
    total = longest + PATTERN_BITS;
    $display("SCAN shifting %0d cycles, longest chain %0d", total, longest);

    for (int cycle = 0; cycle < total; cycle++) begin
      bit [CHAINS-1:0] bits = CHAINS'($urandom);
      pattern.push_back(bits);
      scan_in = bits;
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle - length[chain] + 1;
        logic expected;
        if (index < 0 || index >= PATTERN_BITS)
          continue;
        expected = pattern[index][chain] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("SCAN FAIL chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                     chain, index, scan_out[chain], cycle + 1, expected);
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d%s: %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? " inverted" : "", errors[chain], checked[chain]);
    if (errors.sum() == 0 && checked.sum() == CHAINS * PATTERN_BITS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
