// SPI target on clk_reg: frame decode, one posted request and the read answer.
module spi_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  localparam logic [6:0] READ_ISSUE = 7'd16;
  localparam logic [6:0] WRITE_ISSUE = 7'd48;
  localparam logic [6:0] READY_EDGE = 7'd32;
  localparam logic [6:0] DATA_LAST_EDGE = 7'd64;

  logic        cs_n_prev;
  logic        in_frame;
  logic [6:0]  edge_index;
  logic        frame_write;
  logic [46:0] frame_shift;

  logic        bit_edge;
  logic        read_done_edge;
  logic        write_done_edge;
  logic        new_request;
  logic [15:0] new_addr;
  logic [31:0] new_wdata;

  logic        post_valid;
  logic        post_write;
  logic [15:0] post_addr;
  logic [31:0] post_wdata;
  logic        post_read;                 // the posted request is this frame's read
  logic        taken;
  logic        taken_read;
  logic        flight_read;               // the crossing serves this frame's read
  logic        answer_now;
  logic        answered;
  logic [31:0] miso_shift;                // read answer until the ready bit, then shifted out

  // FRAME DECODE
  // The edge before a frame must see spi_cs_n high. A frame that was running when the
  // register reset hit is therefore ignored until spi_cs_n rises. cs_n_prev has no reset
  // so that it follows spi_cs_n through the reset.
  always_ff @(posedge clk) begin
    cs_n_prev <= spi_cs_n;
  end

  assign bit_edge = !spi_cs_n && (in_frame || cs_n_prev);
  assign read_done_edge = bit_edge && (edge_index == READ_ISSUE) && !frame_write;
  assign write_done_edge = bit_edge && (edge_index == WRITE_ISSUE) && frame_write;
  assign new_request = read_done_edge || write_done_edge;
  assign new_addr = frame_write ? frame_shift[46:31] : {frame_shift[14:0], spi_mosi};
  assign new_wdata = {frame_shift[30:0], spi_mosi};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      edge_index <= 7'd0;
      frame_write <= 1'b0;
      frame_shift <= '0;
    end else if (spi_cs_n) begin
      in_frame <= 1'b0;
      edge_index <= 7'd0;
    end else if (bit_edge) begin
      in_frame <= 1'b1;
      if (edge_index != 7'h7F) begin
        edge_index <= edge_index + 7'd1;
      end
      if (edge_index == 7'd0) begin
        frame_write <= spi_mosi;
      end else if (edge_index <= WRITE_ISSUE) begin
        frame_shift <= {frame_shift[45:0], spi_mosi};
      end
    end
  end

  // REQUEST
  // A request goes to the crossing in the cycle its last bit arrives. If the crossing is
  // busy it waits in the post register. A request that finds the post register full is
  // dropped, and a read still waiting when its frame ends is withdrawn.
  assign req_valid = post_valid || new_request;
  assign req_write = post_valid ? post_write : frame_write;
  assign req_addr = post_valid ? post_addr : new_addr;
  assign req_wdata = post_valid ? post_wdata : new_wdata;
  assign taken = req_valid && req_ready;
  assign taken_read = taken && (post_valid ? post_read : !frame_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_write <= 1'b0;
      post_addr <= '0;
      post_wdata <= '0;
      post_read <= 1'b0;
    end else begin
      if (post_valid && (taken || (post_read && spi_cs_n))) begin
        post_valid <= 1'b0;
      end
      if (new_request && (post_valid == taken)) begin
        post_valid <= 1'b1;
        post_write <= frame_write;
        post_addr <= new_addr;
        post_wdata <= new_wdata;
        post_read <= !frame_write;
      end
    end
  end

  // READ ANSWER
  // An answer counts for this frame's read only if it arrives before the ready bit. It
  // waits in miso_shift, which only shifts after the ready bit.
  assign answer_now = rsp_valid && (flight_read || taken_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_read <= 1'b0;
      answered <= 1'b0;
    end else if (spi_cs_n) begin
      flight_read <= 1'b0;
      answered <= 1'b0;
    end else if (answer_now) begin
      flight_read <= 1'b0;
      answered <= 1'b1;
    end else if (taken_read) begin
      flight_read <= 1'b1;
    end
  end

  // MISO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
      miso_shift <= '0;
    end else if (bit_edge && !frame_write && edge_index == READY_EDGE) begin
      spi_miso <= answered || answer_now;
      if (!answered) begin
        miso_shift <= answer_now ? rsp_rdata : 32'd0;
      end
    end else if (bit_edge && !frame_write && edge_index > READY_EDGE && edge_index <= DATA_LAST_EDGE) begin
      spi_miso <= miso_shift[31];
      miso_shift <= {miso_shift[30:0], 1'b0};
    end else begin
      spi_miso <= 1'b0;
      if (answer_now && !answered && edge_index < READY_EDGE) begin
        miso_shift <= rsp_rdata;
      end
    end
  end

endmodule
