// SRAM PORT MONITOR
// The pins are MEN, WEN, REN, BIST_MEN, BIST_WEN and BIST_REN of one port.
module reset_skew_port #(
  parameter string NAME = ""
) (
  input  logic       clk,
  input  logic [0:5] pins,
  input  logic       window,
  input  logic       watching,
  input  logic       settled,                    // every unit is in reset
  input  int         number,
  output int         faults
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string PIN [6] = '{"MEN", "WEN", "REN", "BIST_MEN", "BIST_WEN", "BIST_REN"};

  logic [0:5] start_pins;
  logic [0:5] reported;

  initial faults = 0;

  always @(posedge window) begin
    start_pins = pins;
    reported = '0;
  end

  // A pin that was high at the window's start may stay high, so that an operation under way
  // ends, but no pin may rise. Once every unit is in reset, every pin is low.
  always @(posedge clk)
    if (watching)
      for (int p = 0; p < 6; p++)
        if (pins[p] !== 1'b0 && (settled || start_pins[p] !== 1'b1)) begin
          faults++;
          if (!reported[p] && settled)
            $display("RESET SKEW FAIL reset %0d: %s_%s is %b at the clock edge at %0.3f ns, with every unit in reset",
                     number, NAME, PIN[p], pins[p], $realtime);
          else if (!reported[p])
            $display("RESET SKEW FAIL reset %0d: %s_%s is %b at the clock edge at %0.3f ns, %b at the window's start",
                     number, NAME, PIN[p], pins[p], $realtime, start_pins[p]);
          reported[p] = 1'b1;
        end

endmodule

`define SKEW_MACRO(SRAM) u_tb.dut.SRAM.u_macro
`define SKEW_PORT(INDEX, SRAM, PORT) \
  reset_skew_port #(.NAME(`"SRAM.u_macro.PORT`")) u_port_``INDEX ( \
    .clk      (`SKEW_MACRO(SRAM).PORT``_CLK), \
    .pins     ({`SKEW_MACRO(SRAM).PORT``_MEN, `SKEW_MACRO(SRAM).PORT``_WEN, `SKEW_MACRO(SRAM).PORT``_REN, \
                `SKEW_MACRO(SRAM).PORT``_BIST_MEN, `SKEW_MACRO(SRAM).PORT``_BIST_WEN, \
                `SKEW_MACRO(SRAM).PORT``_BIST_REN}), \
    .window   (window), \
    .watching (watching), \
    .settled  (settled), \
    .number   (number), \
    .faults   (port_faults[INDEX]) \
  );
`define SKEW_MEMORY(SRAM) `SKEW_MACRO(SRAM).i_SRAM_1P_behavioral_bm_bist.memory

// Reset skew wrapper of the bench: before each core reset of the reset_skew run, the reset of
// one unit is forced early or late around one rising clk_core edge.
module reset_skew_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clu_pkg::*;

  clu_tb u_tb ();

  // UNITS
  // Every unit with flops that reach an SRAM enable, write or address pin, in u_part_nw and at
  // the top. The case statements below follow this order.
  localparam int UNITS = 14;
  localparam string UNIT [UNITS] = '{
    "u_part_nw.u_seq", "u_part_nw.u_cfg", "u_part_nw.u_ingress", "u_part_nw.u_egress",
    "u_part_nw.u_lane0", "u_part_nw.u_lane1", "u_part_nw.u_bist",
    "u_dist", "u_acc", "u_acc.u_labels", "u_acc.u_cache", "u_sort", "u_cfg", "u_bist"
  };

  logic level;                                    // value forced on the unit's rst_n

  task automatic force_unit(int unit);
    case (unit)
      0:  force u_tb.dut.u_part_nw.u_seq.rst_n = level;
      1:  force u_tb.dut.u_part_nw.u_cfg.rst_n = level;
      2:  force u_tb.dut.u_part_nw.u_ingress.rst_n = level;
      3:  force u_tb.dut.u_part_nw.u_egress.rst_n = level;
      4:  force u_tb.dut.u_part_nw.u_lane0.rst_n = level;
      5:  force u_tb.dut.u_part_nw.u_lane1.rst_n = level;
      6:  force u_tb.dut.u_part_nw.u_bist.rst_n = level;
      7:  force u_tb.dut.u_dist.rst_n = level;
      8:  force u_tb.dut.u_acc.rst_n = level;
      9:  force u_tb.dut.u_acc.u_labels.rst_n = level;
      10: force u_tb.dut.u_acc.u_cache.rst_n = level;
      11: force u_tb.dut.u_sort.rst_n = level;
      12: force u_tb.dut.u_cfg.rst_n = level;
      13: force u_tb.dut.u_bist.rst_n = level;
      default: ;
    endcase
  endtask

  task automatic release_unit(int unit);
    case (unit)
      0:  release u_tb.dut.u_part_nw.u_seq.rst_n;
      1:  release u_tb.dut.u_part_nw.u_cfg.rst_n;
      2:  release u_tb.dut.u_part_nw.u_ingress.rst_n;
      3:  release u_tb.dut.u_part_nw.u_egress.rst_n;
      4:  release u_tb.dut.u_part_nw.u_lane0.rst_n;
      5:  release u_tb.dut.u_part_nw.u_lane1.rst_n;
      6:  release u_tb.dut.u_part_nw.u_bist.rst_n;
      7:  release u_tb.dut.u_dist.rst_n;
      8:  release u_tb.dut.u_acc.rst_n;
      9:  release u_tb.dut.u_acc.u_labels.rst_n;
      10: release u_tb.dut.u_acc.u_cache.rst_n;
      11: release u_tb.dut.u_sort.rst_n;
      12: release u_tb.dut.u_cfg.rst_n;
      13: release u_tb.dut.u_bist.rst_n;
      default: ;
    endcase
  endtask

  function automatic logic unit_reset(int unit);
    case (unit)
      0:  return u_tb.dut.u_part_nw.u_seq.rst_n;
      1:  return u_tb.dut.u_part_nw.u_cfg.rst_n;
      2:  return u_tb.dut.u_part_nw.u_ingress.rst_n;
      3:  return u_tb.dut.u_part_nw.u_egress.rst_n;
      4:  return u_tb.dut.u_part_nw.u_lane0.rst_n;
      5:  return u_tb.dut.u_part_nw.u_lane1.rst_n;
      6:  return u_tb.dut.u_part_nw.u_bist.rst_n;
      7:  return u_tb.dut.u_dist.rst_n;
      8:  return u_tb.dut.u_acc.rst_n;
      9:  return u_tb.dut.u_acc.u_labels.rst_n;
      10: return u_tb.dut.u_acc.u_cache.rst_n;
      11: return u_tb.dut.u_sort.rst_n;
      12: return u_tb.dut.u_cfg.rst_n;
      13: return u_tb.dut.u_bist.rst_n;
      default: return 1'bx;
    endcase
  endfunction

  // The reset outside the unit: its parent's port, or for a unit of the top the halo switch's,
  // which no window forces.
  function automatic logic outside_reset(int unit);
    if (unit <= 6)
      return u_tb.dut.u_part_nw.rst_n;
    if (unit == 9 || unit == 10)
      return u_tb.dut.u_acc.rst_n;
    return u_tb.dut.u_halo.rst_n;
  endfunction

  // SRAM PORTS
  localparam int PORTS = 26;

  logic window = 1'b0;
  logic watching = 1'b0;
  logic settled = 1'b0;
  int number = -1;
  int port_faults [PORTS];

  `SKEW_PORT(0, u_part_nw.u_lane0.u_table, A)
  `SKEW_PORT(1, u_part_nw.u_lane1.u_table, A)
  `SKEW_PORT(2, u_part_nw.u_inq, A)
  `SKEW_PORT(3, u_part_nw.u_inq, B)
  `SKEW_PORT(4, u_part_nw.u_outq, A)
  `SKEW_PORT(5, u_part_nw.u_outq, B)
  `SKEW_PORT(6, u_part_ne.u_lane0.u_table, A)
  `SKEW_PORT(7, u_part_ne.u_lane1.u_table, A)
  `SKEW_PORT(8, u_part_ne.u_inq, A)
  `SKEW_PORT(9, u_part_ne.u_inq, B)
  `SKEW_PORT(10, u_part_ne.u_outq, A)
  `SKEW_PORT(11, u_part_ne.u_outq, B)
  `SKEW_PORT(12, u_part_sw.u_lane0.u_table, A)
  `SKEW_PORT(13, u_part_sw.u_lane1.u_table, A)
  `SKEW_PORT(14, u_part_sw.u_inq, A)
  `SKEW_PORT(15, u_part_sw.u_inq, B)
  `SKEW_PORT(16, u_part_sw.u_outq, A)
  `SKEW_PORT(17, u_part_sw.u_outq, B)
  `SKEW_PORT(18, u_part_se.u_lane0.u_table, A)
  `SKEW_PORT(19, u_part_se.u_lane1.u_table, A)
  `SKEW_PORT(20, u_part_se.u_inq, A)
  `SKEW_PORT(21, u_part_se.u_inq, B)
  `SKEW_PORT(22, u_part_se.u_outq, A)
  `SKEW_PORT(23, u_part_se.u_outq, B)
  `SKEW_PORT(24, u_acc.u_table_ping, A)
  `SKEW_PORT(25, u_acc.u_table_pong, A)

  function automatic int total_faults();
    int total = 0;
    foreach (port_faults[k])
      total += port_faults[k];
    return total;
  endfunction

  // NEIGHBOR TABLES
  localparam int TABLES = PARTS * LANES;
  localparam string TABLE [TABLES] = '{
    "u_part_nw.u_lane0.u_table", "u_part_nw.u_lane1.u_table", "u_part_ne.u_lane0.u_table", "u_part_ne.u_lane1.u_table",
    "u_part_sw.u_lane0.u_table", "u_part_sw.u_lane1.u_table", "u_part_se.u_lane0.u_table", "u_part_se.u_lane1.u_table"
  };

  typedef logic [63:0] words_t [64];

  function automatic words_t table_words(int index);
    case (index)
      0: return `SKEW_MEMORY(u_part_nw.u_lane0.u_table);
      1: return `SKEW_MEMORY(u_part_nw.u_lane1.u_table);
      2: return `SKEW_MEMORY(u_part_ne.u_lane0.u_table);
      3: return `SKEW_MEMORY(u_part_ne.u_lane1.u_table);
      4: return `SKEW_MEMORY(u_part_sw.u_lane0.u_table);
      5: return `SKEW_MEMORY(u_part_sw.u_lane1.u_table);
      6: return `SKEW_MEMORY(u_part_se.u_lane0.u_table);
      default: return `SKEW_MEMORY(u_part_se.u_lane1.u_table);
    endcase
  endfunction

  // A write under way at the window's start could end inside it, so the run starts none there.
  function automatic bit table_writing(int index);
    case (index)
      0: return `SKEW_MACRO(u_part_nw.u_lane0.u_table).A_MEN && `SKEW_MACRO(u_part_nw.u_lane0.u_table).A_WEN;
      1: return `SKEW_MACRO(u_part_nw.u_lane1.u_table).A_MEN && `SKEW_MACRO(u_part_nw.u_lane1.u_table).A_WEN;
      2: return `SKEW_MACRO(u_part_ne.u_lane0.u_table).A_MEN && `SKEW_MACRO(u_part_ne.u_lane0.u_table).A_WEN;
      3: return `SKEW_MACRO(u_part_ne.u_lane1.u_table).A_MEN && `SKEW_MACRO(u_part_ne.u_lane1.u_table).A_WEN;
      4: return `SKEW_MACRO(u_part_sw.u_lane0.u_table).A_MEN && `SKEW_MACRO(u_part_sw.u_lane0.u_table).A_WEN;
      5: return `SKEW_MACRO(u_part_sw.u_lane1.u_table).A_MEN && `SKEW_MACRO(u_part_sw.u_lane1.u_table).A_WEN;
      6: return `SKEW_MACRO(u_part_se.u_lane0.u_table).A_MEN && `SKEW_MACRO(u_part_se.u_lane0.u_table).A_WEN;
      default: return `SKEW_MACRO(u_part_se.u_lane1.u_table).A_MEN && `SKEW_MACRO(u_part_se.u_lane1.u_table).A_WEN;
    endcase
  endfunction

  logic [63:0] start_words [TABLES][64];

  // WINDOWS
  int window_edges = 0;
  int resets = 0;
  int resets_failed = 0;
  bit requested [2 * UNITS];

  always @(posedge u_tb.clk_core)
    if (window)
      window_edges++;

  function automatic bit open_window();
    bit writing = 0;
    window_edges = 0;
    for (int t = 0; t < TABLES; t++) begin
      start_words[t] = table_words(t);
      if (table_writing(t)) begin
        $display("RESET SKEW FAIL reset %0d: a write of %s is under way at the window's start", number, TABLE[t]);
        writing = 1;
      end
    end
    window = 1'b1;
    watching = 1'b1;
    return !writing;
  endfunction

  // A force that reaches the unit's parent acts on the whole reset net, as the event-driven
  // simulator does, and the unit is then not skewed against the rest.
  function automatic bit contained(int unit, logic unit_level, logic outside_level);
    if (unit_reset(unit) === unit_level && outside_reset(unit) === outside_level &&
        u_tb.dut.rst_core_sync_n === outside_level)
      return 1;
    $display("RESET SKEW FAIL reset %0d: %s.rst_n reads %b and the reset outside it %b, expected %b and %b, so the force did not act on the unit alone (the check needs Verilator's semantics)",
             number, UNIT[unit], unit_reset(unit), outside_reset(unit), unit_level, outside_level);
    return 0;
  endfunction

  // Early: the unit enters reset 1 ns before a rising edge, and the run asserts the core reset
  // at the falling edge after it. Late: the unit is held out of the core reset, which the run
  // asserts at a falling edge, until 1 ns after the next rising edge. Either way the run asserts
  // the core reset at the second falling edge after skew_point.
  task automatic run_window(int request);
    int unit = request / 2;
    bit late = request % 2 == 1;
    realtime half = u_tb.core_period_ns / 2.0;
    string name = {UNIT[unit], " early"};
    int faults_before = total_faults();
    int changed = 0;
    bit failed = 0;
    words_t words;
    realtime start;

    if (late)
      name = {UNIT[unit], " late"};
    u_tb.skew_answered = request;
    requested[request] = 1;
    #((late ? 2.0 * half : half) - 1.0);
    start = $realtime;
    if (!open_window())
      failed = 1;
    #1ps;
    level = late;
    force_unit(unit);
    #1ps;
    if (!late && !contained(unit, 1'b0, 1'b1))
      failed = 1;
    @(negedge u_tb.clk_core);
    #0.5;
    if (u_tb.rst_core_n !== 1'b0) begin
      $display("RESET SKEW FAIL reset %0d: the run did not assert the core reset at the falling edge", number);
      failed = 1;
    end
    if (late) begin
      if (!contained(unit, 1'b1, 1'b0))
        failed = 1;
      @(posedge u_tb.clk_core);
      #1.0;
      // The forced value falls before the release, so that the unit's reset sees an edge in
      // simulators that take none from a release.
      level = 1'b0;
      #1ps;
    end
    release_unit(unit);
    window = 1'b0;
    settled = 1'b1;
    if (window_edges != 1) begin
      $display("RESET SKEW FAIL reset %0d: %0d rising clk_core edges in the window", number, window_edges);
      failed = 1;
    end

    // tables through the reset
    wait (u_tb.dut.rst_core_sync_n === 1'b1);
    watching = 1'b0;
    settled = 1'b0;
    for (int t = 0; t < TABLES; t++) begin
      words = table_words(t);
      for (int w = 0; w < 64; w++)
        if (words[w] !== start_words[t][w]) begin
          if (changed < 4)
            $display("RESET SKEW FAIL reset %0d: %s word %0d changed from %016h to %016h", number, TABLE[t], w,
                     start_words[t][w], words[w]);
          changed++;
        end
    end

    if (failed || changed != 0 || total_faults() != faults_before) begin
      resets_failed++;
      $display("RESET SKEW FAIL reset %0d: %s from %0.3f ns, %0d pin faults at SRAM clock edges, %0d table words changed",
               number, name, start, total_faults() - faults_before, changed);
    end else begin
      $display("RESET SKEW reset %0d: %s from %0.3f ns passes", number, name, start);
    end
  endtask

  initial begin
    if (LANES != 2)
      $display("RESET SKEW FAIL the unit and SRAM lists cover two lanes, clu_pkg has %0d", LANES);
    u_tb.skew_requests = 2 * UNITS;
    forever begin
      @(u_tb.skew_point);
      number = resets++;
      run_window(u_tb.skew_request);
    end
  end

  final begin
    int missing = 0;
    foreach (requested[k])
      missing += !requested[k];
    if (missing != 0)
      $display("RESET SKEW FAIL %0d of %0d units and models never skewed", missing, 2 * UNITS);
    else if (resets_failed != 0)
      $display("RESET SKEW FAIL %0d of %0d resets", resets_failed, resets);
    else
      $display("RESET SKEW PASS %0d resets, every unit early and late", resets);
  end

endmodule
