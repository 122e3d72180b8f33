// Partition of 96 cells: queues, update lanes, halo caches and the event schedule.
module clu_part
  import clu_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic [1:0]        part_id,

  input  logic              ing_valid,
  output logic              ing_ready,
  input  logic [31:0]       ing_data,
  input  logic              ing_last,
  input  logic              ing_abort,

  output logic              egr_valid,
  input  logic              egr_ready,
  output logic [31:0]       egr_data,
  output logic              egr_last,

  output logic [HALO_W-1:0] halo_out_data,
  output logic              halo_out_valid,
  input  logic [HALO_W-1:0] halo_in_data,
  input  logic              halo_in_valid,

  input  logic              seq_start,
  output logic              seq_room,
  output logic              seq_changed,
  output logic              seq_done,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ready,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,

  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,
  input  logic              bist_mode,
  output logic              bist_done,
  output logic              bist_fail
);

  localparam int KEY_W = RANK_W + LABEL_W;

  logic clk;

  assign clk = clk_core;

  // Scan chains are stitched in the layout, and the partition has no clock mux of its own.
  assign scan_out = 4'd0;

  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};

  // SCHEDULE
  logic                  run_start;
  logic                  busy;
  logic                  mode_load;
  logic                  mode_iterate;
  logic                  mode_split;
  logic                  swap;
  logic                  queues_blocked_next;
  logic                  busy_next;
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0]      issue_valid_next;
  logic [LANES-1:0][5:0] issue_cell;
  logic                  load_read_a;
  logic [7:0]            load_addr_a;
  logic                  load_read_b;
  logic [7:0]            load_addr_b;
  logic                  capture_odd;
  logic                  capture_even;
  logic                  event_ready;
  logic                  records_room;
  logic                  table_pending;
  logic [LANES-1:0]      lane_changed;
  logic [7:0]            run_base;

  part_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode),
    .seq_start      (seq_start),
    .seq_room       (seq_room),
    .seq_done       (seq_done),
    .seq_changed    (seq_changed),
    .event_ready    (event_ready),
    .records_room   (records_room),
    .table_pending  (table_pending),
    .lane_changed   (lane_changed),
    .run_start      (run_start),
    .busy           (busy),
    .mode_load      (mode_load),
    .mode_iterate   (mode_iterate),
    .mode_split     (mode_split),
    .swap           (swap),
    .queues_blocked_next (queues_blocked_next),
    .busy_next           (busy_next),
    .issue_valid         (issue_valid),
    .issue_valid_next    (issue_valid_next),
    .issue_cell     (issue_cell),
    .run_base       (run_base),
    .load_read_a    (load_read_a),
    .load_addr_a    (load_addr_a),
    .load_read_b    (load_read_b),
    .load_addr_b    (load_addr_b),
    .capture_odd    (capture_odd),
    .capture_even   (capture_even)
  );

  // INGRESS
  logic        slot_free;
  logic        ingress_write;
  logic [7:0]  ingress_addr;
  logic [31:0] ingress_data;

  ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_last    (ing_last),
    .ing_abort   (ing_abort),
    .load_active (mode_load),
    .run_start   (run_start),
    .slot_free   (slot_free),
    .event_ready (event_ready),
    .run_base    (run_base),
    .write_en    (ingress_write),
    .write_addr  (ingress_addr),
    .write_data  (ingress_data)
  );

  // EGRESS
  logic [7:0]  split_base;
  logic        egress_read;
  logic [7:0]  egress_inq_addr;
  logic [7:0]  egress_outq_addr;
  logic [31:0] inq_a_pins;
  logic [31:0] inq_b_pins;
  logic [31:0] outq_b_pins;

  egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_last       (egr_last),
    .run_start      (run_start),
    .split_done     (seq_done),
    .queues_blocked_next (queues_blocked_next),
    .records_room   (records_room),
    .split_base     (split_base),
    .slot_free      (slot_free),
    .read_en        (egress_read),
    .inq_addr       (egress_inq_addr),
    .outq_addr      (egress_outq_addr),
    .inq_pins       (inq_b_pins),
    .outq_pins      (outq_b_pins)
  );

  // CONFIGURATION
  logic [ENERGY_W-1:0]    threshold;
  logic [LANES-1:0]       table_free;
  logic [LANES-1:0]       table_read;
  logic [LANES-1:0]       table_write;
  logic [5:0]             table_addr;
  logic [63:0]            table_wdata;
  logic [LANES-1:0][63:0] table_word;

  part_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .part_id       (part_id),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .busy          (busy),
    .busy_next     (busy_next),
    .issue_next    (issue_valid_next),
    .run_start     (run_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .threshold     (threshold),
    .table_pending (table_pending),
    .table_free    (table_free),
    .table_read    (table_read),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_word    (table_word)
  );

  // BIST
  logic [LANES-1:0]       bist_table_men;
  logic [LANES-1:0]       bist_table_wen;
  logic [LANES-1:0]       bist_table_ren;
  logic [LANES-1:0][5:0]  bist_table_addr;
  logic [LANES-1:0][63:0] bist_table_din;
  logic [LANES-1:0][63:0] table_dout;
  logic [1:0]             bist_inq_men;
  logic [1:0]             bist_inq_wen;
  logic [1:0]             bist_inq_ren;
  logic [1:0][7:0]        bist_inq_addr;
  logic [1:0][31:0]       bist_inq_din;
  logic [1:0][31:0]       inq_dout;
  logic [1:0]             bist_outq_men;
  logic [1:0]             bist_outq_wen;
  logic [1:0]             bist_outq_ren;
  logic [1:0][7:0]        bist_outq_addr;
  logic [1:0][31:0]       bist_outq_din;
  logic [1:0][31:0]       outq_dout;

  part_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bist_mode  (bist_mode),
    .table_men  (bist_table_men),
    .table_wen  (bist_table_wen),
    .table_ren  (bist_table_ren),
    .table_addr (bist_table_addr),
    .table_din  (bist_table_din),
    .table_dout (table_dout),
    .inq_men    (bist_inq_men),
    .inq_wen    (bist_inq_wen),
    .inq_ren    (bist_inq_ren),
    .inq_addr   (bist_inq_addr),
    .inq_din    (bist_inq_din),
    .inq_dout   (inq_dout),
    .outq_men   (bist_outq_men),
    .outq_wen   (bist_outq_wen),
    .outq_ren   (bist_outq_ren),
    .outq_addr  (bist_outq_addr),
    .outq_din   (bist_outq_din),
    .outq_dout  (outq_dout),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CELL STATE
  logic [CELLS-1:0][KEY_W-1:0] lane_cells;
  logic [CELLS-1:0][KEY_W-1:0] snapshot;
  logic [15:0][KEY_W-1:0]      north;
  logic [15:0][KEY_W-1:0]      south;

  part_snapshot u_snapshot (
    .clk      (clk),
    .scan_en  (scan_en),
    .swap     (swap),
    .lanes    (lane_cells),
    .snapshot (snapshot)
  );

  // Slots 0 to LANES-1 of the halo input come from the north neighbor, the rest from the south.
  halo_cache u_north (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .halo_valid (halo_in_valid),
    .halo_in    (halo_in_data[0 +: 32 * LANES]),
    .swap       (swap),
    .active     (north)
  );

  halo_cache u_south (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .halo_valid (halo_in_valid),
    .halo_in    (halo_in_data[32 * LANES +: 32 * LANES]),
    .swap       (swap),
    .active     (south)
  );

  // LANES
  logic [LANES-1:0][LANE_CELLS-1:0][KEY_W-1:0] lane_array;
  logic [LANES-1:0][31:0] energy_pins;
  logic [LANES-1:0][31:0] halo_north;
  logic [LANES-1:0][31:0] halo_south;
  logic [LANES-1:0]       record_valid;
  logic [LANES-1:0][5:0]  record_cell;
  logic [LANES-1:0][31:0] record;

  assign lane_cells = lane_array;

  // Lane 0 loads from port A of the input queue, the others from port B.
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      energy_pins[index] = (index == 0) ? inq_a_pins : inq_b_pins;
    end
  end

  lane #(.LANE(0)) u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .part_id      (part_id),
    .busy         (busy),
    .mode_load    (mode_load),
    .mode_iterate (mode_iterate),
    .mode_split   (mode_split),
    .issue_valid  (issue_valid[0]),
    .issue_cell   (issue_cell[0]),
    .threshold    (threshold),
    .energy_pins  (energy_pins[0]),
    .capture_odd  (capture_odd),
    .capture_even (capture_even),
    .array        (lane_array[0]),
    .snapshot     (snapshot),
    .north        (north),
    .south        (south),
    .halo_north   (halo_north[0]),
    .halo_south   (halo_south[0]),
    .changed      (lane_changed[0]),
    .record_valid (record_valid[0]),
    .record_cell  (record_cell[0]),
    .record       (record[0]),
    .table_free   (table_free[0]),
    .table_read   (table_read[0]),
    .table_write  (table_write[0]),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_word   (table_word[0]),
    .bist_men     (bist_table_men[0]),
    .bist_wen     (bist_table_wen[0]),
    .bist_ren     (bist_table_ren[0]),
    .bist_addr    (bist_table_addr[0]),
    .bist_din     (bist_table_din[0]),
    .table_dout   (table_dout[0])
  );

  lane #(.LANE(1)) u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .part_id      (part_id),
    .busy         (busy),
    .mode_load    (mode_load),
    .mode_iterate (mode_iterate),
    .mode_split   (mode_split),
    .issue_valid  (issue_valid[1]),
    .issue_cell   (issue_cell[1]),
    .threshold    (threshold),
    .energy_pins  (energy_pins[1]),
    .capture_odd  (capture_odd),
    .capture_even (capture_even),
    .array        (lane_array[1]),
    .snapshot     (snapshot),
    .north        (north),
    .south        (south),
    .halo_north   (halo_north[1]),
    .halo_south   (halo_south[1]),
    .changed      (lane_changed[1]),
    .record_valid (record_valid[1]),
    .record_cell  (record_cell[1]),
    .record       (record[1]),
    .table_free   (table_free[1]),
    .table_read   (table_read[1]),
    .table_write  (table_write[1]),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_word   (table_word[1]),
    .bist_men     (bist_table_men[1]),
    .bist_wen     (bist_table_wen[1]),
    .bist_ren     (bist_table_ren[1]),
    .bist_addr    (bist_table_addr[1]),
    .bist_din     (bist_table_din[1]),
    .table_dout   (table_dout[1])
  );

  if (LANES > 2) begin : g_lane2
    lane #(.LANE(2)) u_lane2 (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .bist_mode    (bist_mode),
      .part_id      (part_id),
      .busy         (busy),
      .mode_load    (mode_load),
      .mode_iterate (mode_iterate),
      .mode_split   (mode_split),
      .issue_valid  (issue_valid[2]),
      .issue_cell   (issue_cell[2]),
      .threshold    (threshold),
      .energy_pins  (energy_pins[2]),
      .capture_odd  (capture_odd),
      .capture_even (capture_even),
      .array        (lane_array[2]),
      .snapshot     (snapshot),
      .north        (north),
      .south        (south),
      .halo_north   (halo_north[2]),
      .halo_south   (halo_south[2]),
      .changed      (lane_changed[2]),
      .record_valid (record_valid[2]),
      .record_cell  (record_cell[2]),
      .record       (record[2]),
      .table_free   (table_free[2]),
      .table_read   (table_read[2]),
      .table_write  (table_write[2]),
      .table_addr   (table_addr),
      .table_wdata  (table_wdata),
      .table_word   (table_word[2]),
      .bist_men     (bist_table_men[2]),
      .bist_wen     (bist_table_wen[2]),
      .bist_ren     (bist_table_ren[2]),
      .bist_addr    (bist_table_addr[2]),
      .bist_din     (bist_table_din[2]),
      .table_dout   (table_dout[2])
    );
  end

  // HALO OUTPUT
  always_comb begin
    halo_out_valid = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      halo_out_data[32 * index +: 32] = halo_north[index];
      halo_out_data[32 * (LANES + index) +: 32] = halo_south[index];
      halo_out_valid = halo_out_valid || halo_north[index][31] || halo_south[index][31];
    end
  end

  // INPUT QUEUE
  // Port A: ingress writes and lane 0 loads. Port B: the other lanes load and egress reads.
  logic       inq_a_men;
  logic       inq_a_ren;
  logic [7:0] inq_a_addr;
  logic       inq_b_men;
  logic [7:0] inq_b_addr;
  logic       inq_a_read_last;
  logic       inq_b_read_last;
  logic       outq_b_read_last;
  logic       inq_a_clk;
  logic       inq_b_clk;
  logic       outq_b_clk;

  assign inq_a_men = ingress_write || load_read_a;
  assign inq_a_ren = load_read_a;
  assign inq_a_addr = load_read_a ? load_addr_a : ingress_addr;
  assign inq_b_men = load_read_b || egress_read;
  assign inq_b_addr = load_read_b ? load_addr_b : egress_inq_addr;

  sram_2p_256x32 u_inq (
    .clk         (clk),
    .a_men       (inq_a_men),
    .a_wen       (ingress_write),
    .a_ren       (inq_a_ren),
    .a_addr      (inq_a_addr),
    .a_din       (ingress_data),
    .a_dout      (inq_dout[0]),
    .b_men       (inq_b_men),
    .b_wen       (1'b0),
    .b_ren       (inq_b_men),
    .b_addr      (inq_b_addr),
    .b_din       (32'd0),
    .b_dout      (inq_dout[1]),
    .bist_en     (bist_mode),
    .bist_a_men  (bist_inq_men[0]),
    .bist_a_wen  (bist_inq_wen[0]),
    .bist_a_ren  (bist_inq_ren[0]),
    .bist_a_addr (bist_inq_addr[0]),
    .bist_a_din  (bist_inq_din[0]),
    .bist_b_men  (bist_inq_men[1]),
    .bist_b_wen  (bist_inq_wen[1]),
    .bist_b_ren  (bist_inq_ren[1]),
    .bist_b_addr (bist_inq_addr[1]),
    .bist_b_din  (bist_inq_din[1])
  );

  // OUTPUT QUEUE
  // Port A: lane 0 records. Port B: records of the other lanes, which take turns, and egress.
  logic        outq_b_write;
  logic [7:0]  outq_b_write_addr;
  logic [31:0] outq_b_din;
  logic        outq_b_men;
  logic [7:0]  outq_a_addr;

  assign outq_a_addr = split_base + {2'd0, record_cell[0]};

  always_comb begin
    outq_b_write = 1'b0;
    outq_b_write_addr = 8'd0;
    outq_b_din = 32'd0;
    for (int index = 1; index < LANES; index++) begin
      if (record_valid[index]) begin
        outq_b_write = 1'b1;
        outq_b_write_addr = split_base + 8'(index * LANE_CELLS) + {2'd0, record_cell[index]};
        outq_b_din = record[index];
      end
    end
    outq_b_men = outq_b_write || egress_read;
  end

  sram_2p_256x32 u_outq (
    .clk         (clk),
    .a_men       (record_valid[0]),
    .a_wen       (record_valid[0]),
    .a_ren       (1'b0),
    .a_addr      (outq_a_addr),
    .a_din       (record[0]),
    .a_dout      (outq_dout[0]),
    .b_men       (outq_b_men),
    .b_wen       (outq_b_write),
    .b_ren       (egress_read),
    .b_addr      (outq_b_write ? outq_b_write_addr : egress_outq_addr),
    .b_din       (outq_b_din),
    .b_dout      (outq_dout[1]),
    .bist_en     (bist_mode),
    .bist_a_men  (bist_outq_men[0]),
    .bist_a_wen  (bist_outq_wen[0]),
    .bist_a_ren  (bist_outq_ren[0]),
    .bist_a_addr (bist_outq_addr[0]),
    .bist_a_din  (bist_outq_din[0]),
    .bist_b_men  (bist_outq_men[1]),
    .bist_b_wen  (bist_outq_wen[1]),
    .bist_b_ren  (bist_outq_ren[1]),
    .bist_b_addr (bist_outq_addr[1]),
    .bist_b_din  (bist_outq_din[1])
  );

  // QUEUE PINS
  // Read data is registered at the macro pins in the cycle after each read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inq_a_read_last <= 1'b0;
      inq_b_read_last <= 1'b0;
      outq_b_read_last <= 1'b0;
    end else begin
      inq_a_read_last <= inq_a_ren;
      inq_b_read_last <= inq_b_men;
      outq_b_read_last <= egress_read;
    end
  end

  clock_gate u_inq_a_gate (
    .clk         (clk),
    .enable      (inq_a_read_last),
    .test_enable (scan_en),
    .clk_gated   (inq_a_clk)
  );

  clock_gate u_inq_b_gate (
    .clk         (clk),
    .enable      (inq_b_read_last),
    .test_enable (scan_en),
    .clk_gated   (inq_b_clk)
  );

  clock_gate u_outq_b_gate (
    .clk         (clk),
    .enable      (outq_b_read_last),
    .test_enable (scan_en),
    .clk_gated   (outq_b_clk)
  );

  always_ff @(posedge inq_a_clk) begin
    inq_a_pins <= inq_dout[0];
  end

  always_ff @(posedge inq_b_clk) begin
    inq_b_pins <= inq_dout[1];
  end

  always_ff @(posedge outq_b_clk) begin
    outq_b_pins <= outq_dout[1];
  end

endmodule
