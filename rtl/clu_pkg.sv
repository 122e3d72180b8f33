// Sizes and constants shared by the partition and the top.
package clu_pkg;

  // SIZING
  localparam int LANES = 2;                         // update lanes per partition, 2 or 3
  localparam int PARTS = 4;
  localparam int CELLS = 96;                        // cells per partition
  localparam int LANE_CELLS = CELLS / LANES;
  localparam int HALO_W = 64 * LANES;               // one 32-bit slot per lane and direction

  // CELL STATE
  localparam int LABEL_W = 9;                       // {part_id[1:0], local[6:0]}
  localparam int RANK_W = 8;
  localparam int ENERGY_W = 16;
  localparam int FRAC_W = 6;
  localparam logic [LABEL_W-1:0] NO_LABEL = 9'h1FF;

  // SCHEDULE
  localparam int PIPE_DEPTH = 4;                    // issue to write-back of one cell
  localparam int HALO_DELAY = 4;                    // write-back to the neighbor's shadow cache
  localparam int PASS_CYCLES = LANE_CELLS + 10;     // load, each iteration and the split
  localparam int ITERATIONS = 8;
  localparam int EVENT_CYCLES = (ITERATIONS + 2) * PASS_CYCLES;

  // EVENT FLOW
  localparam int EVENTS_HELD = 8;                   // taken and not yet sent, at most

endpackage
