module clu_part(clk_core, rst_n, part_id, ing_valid, ing_ready, ing_data, ing_last, ing_abort,
    egr_valid, egr_ready, egr_data, egr_last, halo_out_data, halo_out_valid, halo_in_data,
    halo_in_valid, seq_start, seq_room, seq_changed, seq_done, cfg_valid, cfg_write, cfg_addr,
    cfg_wdata, cfg_ready, cfg_rvalid, cfg_rdata, test_mode, scan_en, scan_in, scan_out, bist_mode,
    bist_done, bist_fail);
  input clk_core;
  input rst_n;
  input [1:0] part_id;
  input ing_valid;
  output ing_ready;
  input [31:0] ing_data;
  input ing_last;
  input ing_abort;
  output egr_valid;
  input egr_ready;
  output [31:0] egr_data;
  output egr_last;
  output [127:0] halo_out_data;
  output halo_out_valid;
  input [127:0] halo_in_data;
  input halo_in_valid;
  input seq_start;
  output seq_room;
  output seq_changed;
  output seq_done;
  input cfg_valid;
  input cfg_write;
  input [11:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ready;
  output cfg_rvalid;
  output [31:0] cfg_rdata;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input bist_mode;
  output bist_done;
  output bist_fail;
  wire gated_clock;
  wire high;
  wire lockup;
  wire invert_1a;
  wire invert_1b;
  wire invert_3;
  wire buffered_2;
  wire [7:0] q;
  wire [12:0] slow_data;

  assign egr_valid = 1'b0;
  assign egr_data = 32'h0;
  assign egr_last = 1'b0;
  assign halo_out_data = 128'h0;
  assign halo_out_valid = 1'b0;
  assign seq_room = 1'b0;
  assign seq_changed = 1'b0;
  assign seq_done = 1'b0;
  assign cfg_ready = 1'b0;
  assign cfg_rvalid = 1'b0;
  assign cfg_rdata = 32'h0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign ing_ready = q[7];

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(ing_last), .SCE(test_mode), .GCLK(gated_clock));

  // CHAIN 0 THROUGH A LOCKUP LATCH
  sg13g2_sdfrbpq_1 u_flop_0 (.CLK(clk_core), .D(ing_valid), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
  sg13g2_dllrq_1 u_lockup (.D(q[0]), .GATE_N(clk_core), .RESET_B(high), .Q(lockup));
  sg13g2_sdfrbpq_1 u_flop_1 (.CLK(clk_core), .D(q[0]), .RESET_B(rst_n), .SCD(lockup), .SCE(scan_en), .Q(q[1]));
  assign scan_out[0] = q[1];

  // CHAIN 1 INVERTED TWICE
  sg13g2_inv_1 u_invert_1a (.A(scan_in[1]), .Y(invert_1a));
  sg13g2_sdfrbpq_1 u_flop_2 (.CLK(gated_clock), .D(ing_data[0]), .RESET_B(rst_n), .SCD(invert_1a), .SCE(scan_en), .Q(q[2]));
  sg13g2_inv_1 u_invert_1b (.A(q[2]), .Y(invert_1b));
  sg13g2_sdfrbpq_1 u_flop_3 (.CLK(gated_clock), .D(q[2]), .RESET_B(rst_n), .SCD(invert_1b), .SCE(scan_en), .Q(q[3]));
  assign scan_out[1] = q[3];

  // SLOW DATA PATH
  assign slow_data[0] = q[4];
  sg13g2_dlygate4sd3_1 u_data_delay_0 (.A(slow_data[0]), .X(slow_data[1]));
  sg13g2_dlygate4sd3_1 u_data_delay_1 (.A(slow_data[1]), .X(slow_data[2]));
  sg13g2_dlygate4sd3_1 u_data_delay_2 (.A(slow_data[2]), .X(slow_data[3]));
  sg13g2_dlygate4sd3_1 u_data_delay_3 (.A(slow_data[3]), .X(slow_data[4]));
  sg13g2_dlygate4sd3_1 u_data_delay_4 (.A(slow_data[4]), .X(slow_data[5]));
  sg13g2_dlygate4sd3_1 u_data_delay_5 (.A(slow_data[5]), .X(slow_data[6]));
  sg13g2_dlygate4sd3_1 u_data_delay_6 (.A(slow_data[6]), .X(slow_data[7]));
  sg13g2_dlygate4sd3_1 u_data_delay_7 (.A(slow_data[7]), .X(slow_data[8]));
  sg13g2_dlygate4sd3_1 u_data_delay_8 (.A(slow_data[8]), .X(slow_data[9]));
  sg13g2_dlygate4sd3_1 u_data_delay_9 (.A(slow_data[9]), .X(slow_data[10]));
  sg13g2_dlygate4sd3_1 u_data_delay_10 (.A(slow_data[10]), .X(slow_data[11]));
  sg13g2_dlygate4sd3_1 u_data_delay_11 (.A(slow_data[11]), .X(slow_data[12]));

  // CHAIN 2 THROUGH A BUFFER
  sg13g2_sdfrbpq_1 u_flop_4 (.CLK(clk_core), .D(ing_data[1]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q[4]));
  sg13g2_buf_1 u_buffer_2 (.A(q[4]), .X(buffered_2));
  sg13g2_sdfrbpq_1 u_flop_5 (.CLK(clk_core), .D(slow_data[12]), .RESET_B(rst_n), .SCD(buffered_2), .SCE(scan_en), .Q(q[5]));
  assign scan_out[2] = q[5];

  // CHAIN 3 INVERTED ONCE
  sg13g2_sdfrbpq_1 u_flop_6 (.CLK(clk_core), .D(ing_data[2]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q[6]));
  sg13g2_sdfrbpq_1 u_flop_7 (.CLK(clk_core), .D(ing_valid), .RESET_B(rst_n), .SCD(q[6]), .SCE(scan_en), .Q(q[7]));
  sg13g2_inv_1 u_invert_3 (.A(q[7]), .Y(invert_3));
  assign scan_out[3] = invert_3;
endmodule
