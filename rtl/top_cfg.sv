// Top registers, status counters and the configuration port to the partitions.
module top_cfg
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [15:0]            req_addr,
  input  logic [31:0]            req_wdata,
  output logic                   req_done,
  output logic [31:0]            req_rdata,

  output logic [PARTS-1:0]       cfg_valid,
  output logic                   cfg_write,
  output logic [11:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PARTS-1:0]       cfg_ready,
  input  logic [PARTS-1:0]       cfg_rvalid,
  input  logic [PARTS-1:0][31:0] cfg_rdata,

  input  logic                   input_busy,     // distributor inside an event
  input  logic                   event_in,       // complete event handed to the partitions
  input  logic                   event_abort,    // malformed event discarded
  input  logic                   event_sent,
  input  logic                   sent_unsettled,
  input  logic                   sent_overflow,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  output logic                   enable,
  output logic                   events_full     // EVENTS_HELD events taken and not yet sent
);

  localparam logic [31:0] ID_WORD = 32'h434C_5500 + LANES;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PART_REQUEST = 2'd1;
  localparam logic [1:0] PART_ANSWER = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0]  state;
  logic [1:0]  part;
  logic [3:0]  block;
  logic        top_block;
  logic        part_block;
  logic [31:0] top_word;

  logic [31:0] scratch;
  logic [15:0] event_count;
  logic [15:0] unsettled_count;
  logic [15:0] overflow_count;
  logic [15:0] abort_count;
  logic [3:0]  in_flight;                  // events accepted and not yet sent
  logic        busy;
  logic        cfg_clk;

  // REGISTER CLOCK
  // The registers change only for a request and when an event enters, is discarded or leaves.
  // The clock also runs during reset, so that they are reset where rst_n never falls in
  // simulation.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || req_valid || (state != IDLE) || event_in || event_abort || event_sent),
    .test_enable (scan_en),
    .clk_gated   (cfg_clk)
  );

  // DECODE
  assign block = req_addr[15:12];
  assign top_block = (block == 4'd0);
  assign part_block = (block >= 4'd1) && (block <= 4'd4);

  // event_in covers the cycle between the last beat and the count.
  assign busy = input_busy || event_in || (in_flight != 4'd0);
  assign events_full = ({1'b0, in_flight} + 5'(event_in)) >= 5'(EVENTS_HELD);

  always_comb begin
    case (req_addr[11:0])
      12'h000: top_word = ID_WORD;
      12'h001: top_word = {29'd0, bist_fail, bist_done, busy};
      12'h002: top_word = {31'd0, enable};
      12'h003: top_word = {16'd0, event_count};
      12'h004: top_word = {16'd0, unsettled_count};
      12'h005: top_word = {16'd0, overflow_count};
      12'h006: top_word = {16'd0, abort_count};
      12'h007: top_word = scratch;
      default: top_word = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // FINISH holds req_done for one cycle and lets the request drop before the next one.
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      part <= 2'd0;
      req_rdata <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid) begin
            if (part_block) begin
              part <= 2'(block - 4'd1);
              cfg_valid[2'(block - 4'd1)] <= 1'b1;
              cfg_write <= req_write;
              cfg_addr <= req_addr[11:0];
              cfg_wdata <= req_wdata;
              state <= PART_REQUEST;
            end else begin
              req_rdata <= (top_block && !req_write) ? top_word : 32'd0;
              state <= FINISH;
            end
          end
        end
        PART_REQUEST: begin
          if (cfg_ready[part]) begin
            cfg_valid <= '0;
            state <= cfg_write ? FINISH : PART_ANSWER;
            req_rdata <= 32'd0;
          end
        end
        PART_ANSWER: begin
          if (cfg_rvalid[part]) begin
            req_rdata <= cfg_rdata[part];
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign req_done = (state == FINISH);

  // WRITABLE REGISTERS
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      scratch <= '0;
    end else if (state == IDLE && req_valid && req_write && top_block) begin
      if (req_addr[11:0] == 12'h002) begin
        enable <= req_wdata[0];
      end
      if (req_addr[11:0] == 12'h007) begin
        scratch <= req_wdata;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      unsettled_count <= '0;
      overflow_count <= '0;
      abort_count <= '0;
      in_flight <= '0;
    end else begin
      if (event_sent) begin
        event_count <= event_count + 16'd1;
      end
      if (event_sent && sent_unsettled) begin
        unsettled_count <= unsettled_count + 16'd1;
      end
      if (event_sent && sent_overflow) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (event_abort) begin
        abort_count <= abort_count + 16'd1;
      end
      if (event_in && !event_sent) begin
        in_flight <= in_flight + 4'd1;
      end else if (event_sent && !event_in) begin
        in_flight <= in_flight - 4'd1;
      end
    end
  end

endmodule
