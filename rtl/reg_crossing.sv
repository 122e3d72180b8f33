// Four-phase request and acknowledge between the SPI target on clk_reg and the core.
module reg_crossing (
  input  logic        clk_reg,
  input  logic        clk_core,
  input  logic        rst_reg_n,                // synchronised to clk_reg
  input  logic        rst_core_n,               // synchronised to clk_core
  input  logic        rst_reg_pin_n,
  input  logic        rst_core_pin_n,
  input  logic        test_mode,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  output logic        core_valid,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] CORE_RESET_WORD = 32'h8000_0000;

  logic        rst_request_n;
  logic        core_up_n;
  logic        core_alive;
  logic        core_down;
  logic        request;
  logic        waiting;
  logic        ack_seen;
  logic        busy_seen;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        start;
  logic        core_answered;

  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_answer;

  // RESETS ON CLK_REG
  // The request flop is cleared by either reset so that no write reaches the core
  // without a frame behind it.
  reset_sync u_request_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_pin_n && rst_core_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_request_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_n)
  );

  // The acknowledge and busy synchronisers ignore the register reset, so that after it the
  // target still waits for a core access that was under way.
  sync_bit u_ack_sync (
    .clk   (clk_reg),
    .rst_n (core_up_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_bit u_busy_sync (
    .clk   (clk_reg),
    .rst_n (core_up_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // REGISTER SIDE
  // core_alive falls with the core reset and rises two clk_reg cycles after the core's own
  // release, so the target never starts an access into a core that is still in reset.
  sync_bit u_core_alive (
    .clk   (clk_reg),
    .rst_n (core_up_n),
    .d     (1'b1),
    .q     (core_alive)
  );

  assign core_down = !core_alive;

  assign req_ready = !waiting && !request && !ack_seen && !busy_seen;
  assign start = req_valid && req_ready && !core_down;
  assign core_answered = waiting && request && ack_seen && !core_down;

  always_ff @(posedge clk_reg or negedge rst_request_n) begin
    if (!rst_request_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen || core_down) begin
      request <= 1'b0;
    end
  end

  // Address, data and direction have no reset and change only while the handshake is idle.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (core_answered || core_down) begin
      waiting <= 1'b0;
    end
  end

  // The answer is given in the cycle the acknowledge is seen, and at once while the core
  // is in reset. The core holds its read data until the request drops.
  assign rsp_valid = core_answered || (waiting && core_down) || (req_valid && req_ready && core_down);
  assign rsp_rdata = core_answered ? core_answer : CORE_RESET_WORD;

  // CORE SIDE
  sync_bit u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      core_valid <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
      core_answer <= '0;
    end else if (!core_busy) begin
      if (request_seen) begin
        core_busy <= 1'b1;
        core_valid <= 1'b1;
        core_write <= hold_write;
        core_addr <= hold_addr;
        core_wdata <= hold_wdata;
      end
    end else if (!core_ack) begin
      if (core_done) begin
        core_valid <= 1'b0;
        core_ack <= 1'b1;
        core_answer <= core_rdata;
      end
    end else if (!request_seen) begin
      core_ack <= 1'b0;
      core_busy <= 1'b0;
    end
  end

endmodule
