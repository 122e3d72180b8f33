module clu_top(clk_core, clk_reg, scan_clk, rst_core_n, rst_reg_n, evt_tdata, evt_tvalid, evt_tready,
    evt_tlast, clu_tdata, clu_tvalid, clu_tready, clu_tlast, spi_cs_n, spi_mosi, spi_miso,
    test_mode, scan_en, scan_in, scan_out, bist_mode, bist_done, bist_fail);
  input clk_core;
  input clk_reg;
  input scan_clk;
  input rst_core_n;
  input rst_reg_n;
  input [63:0] evt_tdata;
  input evt_tvalid;
  output evt_tready;
  input evt_tlast;
  output [63:0] clu_tdata;
  output clu_tvalid;
  input clu_tready;
  output clu_tlast;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input bist_mode;
  output bist_done;
  output bist_fail;
  wire core_clock;
  wire reg_clock;
  wire gated_clock;
  wire [7:0] top_q;
  wire [7:0] link;
  wire [7:0] part_out;
  wire [3:0] ready;
  wire spi_q;
  wire [7:0] scan_held;
  wire valid_held;
  wire last_held;
  wire high;
  wire hold_q;
  wire hold_d;

  assign clu_tdata = 64'h0;
  assign clu_tvalid = 1'b0;
  assign clu_tlast = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign evt_tready = hold_q;
  assign spi_miso = spi_q;

  // CLOCKS
  sg13g2_mux2_2 u_clk_core_mux (.A0(clk_core), .A1(scan_clk), .S(test_mode), .X(core_clock));
  sg13g2_mux2_2 u_clk_reg_mux (.A0(clk_reg), .A1(scan_clk), .S(test_mode), .X(reg_clock));
  sg13g2_slgcp_1 u_gate (.CLK(core_clock), .GATE(top_q[0]), .SCE(test_mode), .GCLK(gated_clock));

  // INPUT HOLD
  sg13g2_dlygate4sd1_1 u_valid_hold (.A(evt_tvalid), .X(valid_held));
  sg13g2_dlygate4sd1_1 u_last_hold (.A(evt_tlast), .X(last_held));
  sg13g2_dlygate4sd1_1 u_scan_hold_0 (.A(scan_in[0]), .X(scan_held[0]));
  sg13g2_dlygate4sd1_1 u_scan_hold_1 (.A(scan_in[1]), .X(scan_held[1]));
  sg13g2_dlygate4sd1_1 u_scan_hold_2 (.A(scan_in[2]), .X(scan_held[2]));
  sg13g2_dlygate4sd1_1 u_scan_hold_3 (.A(scan_in[3]), .X(scan_held[3]));
  sg13g2_dlygate4sd1_1 u_scan_hold_4 (.A(scan_in[4]), .X(scan_held[4]));
  sg13g2_dlygate4sd1_1 u_scan_hold_5 (.A(scan_in[5]), .X(scan_held[5]));
  sg13g2_dlygate4sd1_1 u_scan_hold_6 (.A(scan_in[6]), .X(scan_held[6]));
  sg13g2_dlygate4sd1_1 u_scan_hold_7 (.A(scan_in[7]), .X(scan_held[7]));

  // PARTITIONS
  clu_part u_part_nw (
    .clk_core(core_clock),
    .rst_n(rst_core_n),
    .part_id(2'd0),
    .ing_valid(top_q[0]),
    .ing_ready(ready[0]),
    .ing_data({ 24'h0, top_q }),
    .ing_last(top_q[6]),
    .ing_abort(1'b0),
    .egr_valid(),
    .egr_ready(clu_tready),
    .egr_data(),
    .egr_last(),
    .halo_out_data(),
    .halo_out_valid(),
    .halo_in_data(128'h0),
    .halo_in_valid(1'b0),
    .seq_start(1'b0),
    .seq_room(),
    .seq_changed(),
    .seq_done(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'h0),
    .cfg_wdata(32'h0),
    .cfg_ready(),
    .cfg_rvalid(),
    .cfg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({ link[1], scan_held[1], link[0], scan_held[0] }),
    .scan_out({ part_out[1], link[1], part_out[0], link[0] }),
    .bist_mode(bist_mode),
    .bist_done(),
    .bist_fail()
  );
  clu_part u_part_ne (
    .clk_core(core_clock),
    .rst_n(rst_core_n),
    .part_id(2'd1),
    .ing_valid(top_q[0]),
    .ing_ready(ready[1]),
    .ing_data({ 24'h0, top_q }),
    .ing_last(top_q[6]),
    .ing_abort(1'b0),
    .egr_valid(),
    .egr_ready(clu_tready),
    .egr_data(),
    .egr_last(),
    .halo_out_data(),
    .halo_out_valid(),
    .halo_in_data(128'h0),
    .halo_in_valid(1'b0),
    .seq_start(1'b0),
    .seq_room(),
    .seq_changed(),
    .seq_done(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'h0),
    .cfg_wdata(32'h0),
    .cfg_ready(),
    .cfg_rvalid(),
    .cfg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({ link[3], scan_held[3], link[2], scan_held[2] }),
    .scan_out({ part_out[3], link[3], part_out[2], link[2] }),
    .bist_mode(bist_mode),
    .bist_done(),
    .bist_fail()
  );
  clu_part u_part_sw (
    .clk_core(core_clock),
    .rst_n(rst_core_n),
    .part_id(2'd2),
    .ing_valid(top_q[0]),
    .ing_ready(ready[2]),
    .ing_data({ 24'h0, top_q }),
    .ing_last(top_q[6]),
    .ing_abort(1'b0),
    .egr_valid(),
    .egr_ready(clu_tready),
    .egr_data(),
    .egr_last(),
    .halo_out_data(),
    .halo_out_valid(),
    .halo_in_data(128'h0),
    .halo_in_valid(1'b0),
    .seq_start(1'b0),
    .seq_room(),
    .seq_changed(),
    .seq_done(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'h0),
    .cfg_wdata(32'h0),
    .cfg_ready(),
    .cfg_rvalid(),
    .cfg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({ link[5], scan_held[5], link[4], scan_held[4] }),
    .scan_out({ part_out[5], link[5], part_out[4], link[4] }),
    .bist_mode(bist_mode),
    .bist_done(),
    .bist_fail()
  );
  clu_part u_part_se (
    .clk_core(core_clock),
    .rst_n(rst_core_n),
    .part_id(2'd3),
    .ing_valid(top_q[0]),
    .ing_ready(ready[3]),
    .ing_data({ 24'h0, top_q }),
    .ing_last(top_q[6]),
    .ing_abort(1'b0),
    .egr_valid(),
    .egr_ready(clu_tready),
    .egr_data(),
    .egr_last(),
    .halo_out_data(),
    .halo_out_valid(),
    .halo_in_data(128'h0),
    .halo_in_valid(1'b0),
    .seq_start(1'b0),
    .seq_room(),
    .seq_changed(),
    .seq_done(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'h0),
    .cfg_wdata(32'h0),
    .cfg_ready(),
    .cfg_rvalid(),
    .cfg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({ link[7], scan_held[7], link[6], scan_held[6] }),
    .scan_out({ part_out[7], link[7], part_out[6], link[6] }),
    .bist_mode(bist_mode),
    .bist_done(),
    .bist_fail()
  );

  // OWN FLOPS
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_inv_1 u_hold_invert (.A(hold_q), .Y(hold_d));
  sg13g2_dfrbpq_1 u_hold (.CLK(core_clock), .D(hold_d), .RESET_B(high), .Q(hold_q));
  sg13g2_sdfrbpq_1 u_top_flop_0 (.CLK(core_clock), .D(valid_held), .RESET_B(rst_core_n), .SCD(part_out[0]), .SCE(scan_en), .Q(top_q[0]));
  sg13g2_sdfrbpq_1 u_top_flop_1 (.CLK(core_clock), .D(top_q[0]), .RESET_B(rst_core_n), .SCD(part_out[1]), .SCE(scan_en), .Q(top_q[1]));
  sg13g2_sdfrbpq_1 u_top_flop_2 (.CLK(core_clock), .D(ready[0]), .RESET_B(rst_core_n), .SCD(part_out[2]), .SCE(scan_en), .Q(top_q[2]));
  sg13g2_sdfrbpq_1 u_top_flop_3 (.CLK(gated_clock), .D(ready[1]), .RESET_B(rst_core_n), .SCD(part_out[3]), .SCE(scan_en), .Q(top_q[3]));
  sg13g2_sdfrbpq_1 u_top_flop_4 (.CLK(core_clock), .D(ready[2]), .RESET_B(rst_core_n), .SCD(part_out[4]), .SCE(scan_en), .Q(top_q[4]));
  sg13g2_sdfrbpq_1 u_top_flop_5 (.CLK(core_clock), .D(ready[3]), .RESET_B(rst_core_n), .SCD(part_out[5]), .SCE(scan_en), .Q(top_q[5]));
  sg13g2_sdfrbpq_1 u_top_flop_6 (.CLK(core_clock), .D(last_held), .RESET_B(rst_core_n), .SCD(part_out[6]), .SCE(scan_en), .Q(top_q[6]));
  sg13g2_sdfrbpq_1 u_top_flop_7 (.CLK(core_clock), .D(top_q[6]), .RESET_B(rst_core_n), .SCD(part_out[7]), .SCE(scan_en), .Q(top_q[7]));
  sg13g2_sdfrbpq_1 u_spi_flop (.CLK(reg_clock), .D(spi_mosi), .RESET_B(rst_reg_n), .SCD(top_q[7]), .SCE(scan_en), .Q(spi_q));
  assign scan_out[6:0] = top_q[6:0];
  assign scan_out[7] = spi_q;
endmodule
