// Killinite-CLU top level: four partitions, event input, cluster output and configuration.
module clu_top
  import clu_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [63:0] evt_tdata,
  input  logic        evt_tvalid,
  output logic        evt_tready,
  input  logic        evt_tlast,

  output logic [63:0] clu_tdata,
  output logic        clu_tvalid,
  input  logic        clu_tready,
  output logic        clu_tlast,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // CLOCKS AND RESETS
  logic clk_core_int;
  logic clk_reg_int;
  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core_int)
  );

  clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_reg_int)
  );

  reset_sync u_rst_core (
    .clk       (clk_core_int),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg_int),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // PARTITION SIGNALS
  logic [PARTS-1:0]             ing_valid;
  logic [PARTS-1:0]             ing_ready;
  logic [PARTS-1:0][31:0]       ing_data;
  logic [PARTS-1:0]             ing_last;
  logic [PARTS-1:0]             ing_abort;
  logic [PARTS-1:0]             egr_valid;
  logic [PARTS-1:0]             egr_ready;
  logic [PARTS-1:0][31:0]       egr_data;
  logic [PARTS-1:0]             egr_last;
  logic [PARTS-1:0][HALO_W-1:0] halo_out_data;
  logic [PARTS-1:0]             halo_out_valid;
  logic [PARTS-1:0][HALO_W-1:0] halo_in_data;
  logic [PARTS-1:0]             halo_in_valid;
  logic                         seq_start;
  logic [PARTS-1:0]             seq_room;
  logic [PARTS-1:0]             seq_changed;
  logic [PARTS-1:0]             seq_done;
  logic [PARTS-1:0]             cfg_valid;
  logic                         cfg_write;
  logic [11:0]                  cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [PARTS-1:0]             cfg_ready;
  logic [PARTS-1:0]             cfg_rvalid;
  logic [PARTS-1:0][31:0]       cfg_rdata;
  logic [PARTS-1:0][3:0]        part_scan_in;
  logic [PARTS-1:0][3:0]        part_scan_out;
  logic [PARTS-1:0]             part_bist_done;
  logic [PARTS-1:0]             part_bist_fail;

  // SCAN
  // Top chain 2p+h runs through chains 2h and 2h+1 of partition p. The top's own flops
  // are added to the end of each chain when scan is inserted.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int h = 0; h < 2; h++) begin
        part_scan_in[p][2 * h] = scan_in[2 * p + h];
        part_scan_in[p][2 * h + 1] = part_scan_out[p][2 * h];
        scan_out[2 * p + h] = part_scan_out[p][2 * h + 1];
      end
    end
  end

  // PARTITIONS
  clu_part u_part_nw (
    .clk_core       (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .part_id        (2'd0),
    .ing_valid      (ing_valid[0]),
    .ing_ready      (ing_ready[0]),
    .ing_data       (ing_data[0]),
    .ing_last       (ing_last[0]),
    .ing_abort      (ing_abort[0]),
    .egr_valid      (egr_valid[0]),
    .egr_ready      (egr_ready[0]),
    .egr_data       (egr_data[0]),
    .egr_last       (egr_last[0]),
    .halo_out_data  (halo_out_data[0]),
    .halo_out_valid (halo_out_valid[0]),
    .halo_in_data   (halo_in_data[0]),
    .halo_in_valid  (halo_in_valid[0]),
    .seq_start      (seq_start),
    .seq_room       (seq_room[0]),
    .seq_changed    (seq_changed[0]),
    .seq_done       (seq_done[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[0]),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[0]),
    .scan_out       (part_scan_out[0]),
    .bist_mode      (bist_mode),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0])
  );

  clu_part u_part_ne (
    .clk_core       (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .part_id        (2'd1),
    .ing_valid      (ing_valid[1]),
    .ing_ready      (ing_ready[1]),
    .ing_data       (ing_data[1]),
    .ing_last       (ing_last[1]),
    .ing_abort      (ing_abort[1]),
    .egr_valid      (egr_valid[1]),
    .egr_ready      (egr_ready[1]),
    .egr_data       (egr_data[1]),
    .egr_last       (egr_last[1]),
    .halo_out_data  (halo_out_data[1]),
    .halo_out_valid (halo_out_valid[1]),
    .halo_in_data   (halo_in_data[1]),
    .halo_in_valid  (halo_in_valid[1]),
    .seq_start      (seq_start),
    .seq_room       (seq_room[1]),
    .seq_changed    (seq_changed[1]),
    .seq_done       (seq_done[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[1]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[1]),
    .scan_out       (part_scan_out[1]),
    .bist_mode      (bist_mode),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1])
  );

  clu_part u_part_sw (
    .clk_core       (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .part_id        (2'd2),
    .ing_valid      (ing_valid[2]),
    .ing_ready      (ing_ready[2]),
    .ing_data       (ing_data[2]),
    .ing_last       (ing_last[2]),
    .ing_abort      (ing_abort[2]),
    .egr_valid      (egr_valid[2]),
    .egr_ready      (egr_ready[2]),
    .egr_data       (egr_data[2]),
    .egr_last       (egr_last[2]),
    .halo_out_data  (halo_out_data[2]),
    .halo_out_valid (halo_out_valid[2]),
    .halo_in_data   (halo_in_data[2]),
    .halo_in_valid  (halo_in_valid[2]),
    .seq_start      (seq_start),
    .seq_room       (seq_room[2]),
    .seq_changed    (seq_changed[2]),
    .seq_done       (seq_done[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[2]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[2]),
    .scan_out       (part_scan_out[2]),
    .bist_mode      (bist_mode),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2])
  );

  clu_part u_part_se (
    .clk_core       (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .part_id        (2'd3),
    .ing_valid      (ing_valid[3]),
    .ing_ready      (ing_ready[3]),
    .ing_data       (ing_data[3]),
    .ing_last       (ing_last[3]),
    .ing_abort      (ing_abort[3]),
    .egr_valid      (egr_valid[3]),
    .egr_ready      (egr_ready[3]),
    .egr_data       (egr_data[3]),
    .egr_last       (egr_last[3]),
    .halo_out_data  (halo_out_data[3]),
    .halo_out_valid (halo_out_valid[3]),
    .halo_in_data   (halo_in_data[3]),
    .halo_in_valid  (halo_in_valid[3]),
    .seq_start      (seq_start),
    .seq_room       (seq_room[3]),
    .seq_changed    (seq_changed[3]),
    .seq_done       (seq_done[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready[3]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[3]),
    .scan_out       (part_scan_out[3]),
    .bist_mode      (bist_mode),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3])
  );

  // EVENT INPUT
  logic enable;
  logic events_full;
  logic input_busy;
  logic event_in;
  logic event_abort;

  distributor u_dist (
    .clk         (clk_core_int),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .enable      (enable),
    .evt_tdata   (evt_tdata),
    .evt_tvalid  (evt_tvalid),
    .evt_tready  (evt_tready),
    .evt_tlast   (evt_tlast),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_last    (ing_last),
    .ing_abort   (ing_abort),
    .seq_room    (seq_room),
    .cfg_busy    (|cfg_valid),
    .events_full (events_full),
    .seq_start   (seq_start),
    .busy        (input_busy),
    .event_in    (event_in),
    .event_abort (event_abort)
  );

  // HALO EXCHANGE
  halo_switch u_halo (
    .clk            (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .halo_out_data  (halo_out_data),
    .halo_out_valid (halo_out_valid),
    .halo_in_data   (halo_in_data),
    .halo_in_valid  (halo_in_valid)
  );

  // ACCUMULATION AND SORTING
  logic             sorter_idle;
  logic             handoff;
  logic [6:0]       handoff_kept;
  logic [9:0]       handoff_dropped;
  logic             handoff_unsettled;
  logic             sort_read;
  logic             sort_read_next;
  logic [5:0]       sort_addr;
  logic [63:0]      sort_data;
  logic             table_bist_en;
  logic [1:0]       table_bist_men;
  logic [1:0]       table_bist_wen;
  logic [1:0]       table_bist_ren;
  logic [1:0][5:0]  table_bist_addr;
  logic [1:0][63:0] table_bist_din;
  logic [1:0][63:0] table_dout;
  logic             event_sent;
  logic             sent_unsettled;
  logic             sent_overflow;

  accumulator u_acc (
    .clk               (clk_core_int),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .egr_valid         (egr_valid),
    .egr_ready         (egr_ready),
    .egr_data          (egr_data),
    .egr_last          (egr_last),
    .seq_done          (seq_done),
    .seq_changed       (seq_changed),
    .sorter_idle       (sorter_idle),
    .handoff           (handoff),
    .handoff_kept      (handoff_kept),
    .handoff_dropped   (handoff_dropped),
    .handoff_unsettled (handoff_unsettled),
    .sort_read         (sort_read),
    .sort_read_next    (sort_read_next),
    .sort_addr         (sort_addr),
    .sort_data         (sort_data),
    .bist_en           (table_bist_en),
    .bist_men          (table_bist_men),
    .bist_wen          (table_bist_wen),
    .bist_ren          (table_bist_ren),
    .bist_addr         (table_bist_addr),
    .bist_din          (table_bist_din),
    .table_dout        (table_dout)
  );

  sorter u_sort (
    .clk               (clk_core_int),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .handoff           (handoff),
    .handoff_kept      (handoff_kept),
    .handoff_dropped   (handoff_dropped),
    .handoff_unsettled (handoff_unsettled),
    .idle              (sorter_idle),
    .read              (sort_read),
    .read_next         (sort_read_next),
    .read_addr         (sort_addr),
    .read_data         (sort_data),
    .clu_tdata         (clu_tdata),
    .clu_tvalid        (clu_tvalid),
    .clu_tready        (clu_tready),
    .clu_tlast         (clu_tlast),
    .event_sent        (event_sent),
    .sent_unsettled    (sent_unsettled),
    .sent_overflow     (sent_overflow)
  );

  // CONFIGURATION
  logic        spi_req_valid;
  logic        spi_req_ready;
  logic        spi_req_write;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_rsp_valid;
  logic [31:0] spi_rsp_rdata;
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_req_done;
  logic [31:0] core_req_rdata;

  spi_target u_spi (
    .clk       (clk_reg_int),
    .rst_n     (rst_reg_sync_n),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .req_valid (spi_req_valid),
    .req_ready (spi_req_ready),
    .req_write (spi_req_write),
    .req_addr  (spi_req_addr),
    .req_wdata (spi_req_wdata),
    .rsp_valid (spi_rsp_valid),
    .rsp_rdata (spi_rsp_rdata)
  );

  reg_crossing u_cross (
    .clk_reg        (clk_reg_int),
    .clk_core       (clk_core_int),
    .rst_reg_n      (rst_reg_sync_n),
    .rst_core_n     (rst_core_sync_n),
    .rst_reg_pin_n  (rst_reg_n),
    .rst_core_pin_n (rst_core_n),
    .test_mode      (test_mode),
    .req_valid      (spi_req_valid),
    .req_ready      (spi_req_ready),
    .req_write      (spi_req_write),
    .req_addr       (spi_req_addr),
    .req_wdata      (spi_req_wdata),
    .rsp_valid      (spi_rsp_valid),
    .rsp_rdata      (spi_rsp_rdata),
    .core_valid     (core_req_valid),
    .core_write     (core_req_write),
    .core_addr      (core_req_addr),
    .core_wdata     (core_req_wdata),
    .core_done      (core_req_done),
    .core_rdata     (core_req_rdata)
  );

  top_cfg u_cfg (
    .clk            (clk_core_int),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .req_valid      (core_req_valid),
    .req_write      (core_req_write),
    .req_addr       (core_req_addr),
    .req_wdata      (core_req_wdata),
    .req_done       (core_req_done),
    .req_rdata      (core_req_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .input_busy     (input_busy),
    .event_in       (event_in),
    .event_abort    (event_abort),
    .event_sent     (event_sent),
    .sent_unsettled (sent_unsettled),
    .sent_overflow  (sent_overflow),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .enable         (enable),
    .events_full    (events_full)
  );

  // MEMORY BIST
  top_bist u_bist (
    .clk           (clk_core_int),
    .rst_n         (rst_core_sync_n),
    .bist_mode     (bist_mode),
    .table_bist_en (table_bist_en),
    .table_men     (table_bist_men),
    .table_wen     (table_bist_wen),
    .table_ren     (table_bist_ren),
    .table_addr    (table_bist_addr),
    .table_din     (table_bist_din),
    .table_dout    (table_dout),
    .part_done     (part_bist_done),
    .part_fail     (part_bist_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
