// Activity monitor of the power virus, bound into the bench for the virus report alone.
package virus_monitor_pkg;

  event snapshot;                                  // at every accepted evt_tlast
  int   beat;

endpackage

// LANE STATE
// The lane state is the partition's lane_array, and swap in an iteration pass marks its last cycle.
// Both are sampled on the falling edge, when the pass's last write-back has landed.
module virus_lane_probe
  import clu_pkg::*;
(
  input logic                                                 clk,
  input logic                                                 swap,
  input logic                                                 mode_iterate,
  input logic [LANES-1:0][LANE_CELLS-1:0][RANK_W+LABEL_W-1:0] lane_array,
  input logic [LANES-1:0]                                     lane_changed
);

  logic [LANES-1:0][LANE_CELLS-1:0][RANK_W+LABEL_W-1:0] start_array;
  logic [LANES-1:0] strobe_seen = '0;
  longint iterations [LANES] = '{default: 0};
  longint state_changed [LANES] = '{default: 0};
  longint strobe_changed [LANES] = '{default: 0};

  always @(negedge clk) begin
    strobe_seen = strobe_seen | lane_changed;
    if (swap) begin
      if (mode_iterate)
        for (int lane = 0; lane < LANES; lane++) begin
          iterations[lane]++;
          state_changed[lane] += lane_array[lane] !== start_array[lane];
          strobe_changed[lane] += strobe_seen[lane];
        end
      start_array = lane_array;
      strobe_seen = '0;
    end
  end

  always @(virus_monitor_pkg::snapshot)
    for (int lane = 0; lane < LANES; lane++)
      $display("VIRUS_LANE %0d %m %0d iterations %0d state %0d strobe %0d", virus_monitor_pkg::beat, lane,
               iterations[lane], state_changed[lane], strobe_changed[lane]);

endmodule

// SRAM ENABLES
// The enable is the one the macro takes, its BIST enable while bist_en is high, counted on the
// falling edge of the macro's clock.
module virus_sram_probe #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic             bist_en,
  input logic [PORTS-1:0] men,
  input logic [PORTS-1:0] bist_men
);

  longint cycles = 0;
  longint enabled [PORTS] = '{default: 0};

  always @(negedge clk) begin
    cycles++;
    for (int port = 0; port < PORTS; port++)
      enabled[port] += ((bist_en === 1'b1) ? bist_men[port] : men[port]) === 1'b1;
  end

  always @(virus_monitor_pkg::snapshot)
    for (int port = 0; port < PORTS; port++)
      $display("VIRUS_SRAM %0d %m %s cycles %0d enabled %0d", virus_monitor_pkg::beat,
               (PORTS == 1) ? "-" : (port == 0) ? "A" : "B", cycles, enabled[port]);

endmodule

// WINDOW MARKS
// Every probe prints its running counts in the time step of each accepted last beat, the step in
// which the bench marks the ends of its power windows.
module virus_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  longint core_cycles = 0;

  always @(negedge clu_tb.clk_core)
    core_cycles++;

  initial
    forever begin
      wait (clu_tb.tlast_cycles.size() > virus_monitor_pkg::beat);
      $display("VIRUS_MARK %0d %0.3f core_cycles %0d", virus_monitor_pkg::beat, $realtime, core_cycles);
      -> virus_monitor_pkg::snapshot;
      // The beat number moves on after a zero delay, once the probes have printed it.
      #0 virus_monitor_pkg::beat++;
    end

endmodule

bind clu_tb virus_monitor u_virus_monitor ();

bind clu_part virus_lane_probe u_virus_lanes (
  .clk          (clk),
  .swap         (swap),
  .mode_iterate (mode_iterate),
  .lane_array   (lane_array),
  .lane_changed (lane_changed)
);

bind sram_1p_64x64 virus_sram_probe #(.PORTS(1)) u_virus_probe (
  .clk      (clk),
  .bist_en  (bist_en),
  .men      (men),
  .bist_men (bist_men)
);

bind sram_2p_256x32 virus_sram_probe #(.PORTS(2)) u_virus_probe (
  .clk      (clk),
  .bist_en  (bist_en),
  .men      ({b_men, a_men}),
  .bist_men ({bist_b_men, bist_a_men})
);
