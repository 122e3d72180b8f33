// Configuration target of the partition: registers and the staged neighbor table writes.
module part_cfg
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             part_id,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ready,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,

  input  logic                   busy,
  input  logic                   busy_next,
  input  logic [LANES-1:0]       issue_next,
  input  logic                   run_start,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  output logic [ENERGY_W-1:0]    threshold,     // as latched at the start of the running event
  output logic                   table_pending,

  input  logic [LANES-1:0]       table_free,
  output logic [LANES-1:0]       table_read,
  output logic [LANES-1:0]       table_write,
  output logic [5:0]             table_addr,
  output logic [63:0]            table_wdata,
  input  logic [LANES-1:0][63:0] table_word
);

  localparam logic [11:0] ADDR_THRESHOLD = 12'h000;
  localparam logic [11:0] ADDR_PSTATUS = 12'h001;
  localparam logic [ENERGY_W-1:0] THRESHOLD_RESET = 16'h0010;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READ_WAIT,
    READ_DATA
  } state_t;

  state_t           state;
  logic             request_write;
  logic [11:0]      request_addr;
  logic [31:0]      request_data;

  logic             is_table;
  logic [1:0]       request_lane;
  logic [5:0]       request_word;
  logic             request_high;

  logic [ENERGY_W-1:0] threshold_reg;
  logic [31:0]      staged_low;
  logic [1:0]       pending_lane;
  logic [5:0]       pending_word;
  logic [63:0]      pending_data;
  logic             pending_write;
  logic             read_issue;
  logic             lane_free;
  logic [63:0]      read_word;

  state_t           state_next;
  logic             table_pending_next;
  logic             request_load;
  logic             request_write_next;
  logic [11:0]      request_addr_next;
  logic [1:0]       request_lane_next;
  logic [5:0]       request_word_next;
  logic             is_table_next;
  logic [1:0]       pending_lane_next;
  logic [5:0]       pending_word_next;
  logic             pending_write_next;
  logic             lane_free_next;
  logic             read_issue_next;

  // DECODE
  always_comb begin
    request_lane = request_addr[8:7];
    request_word = request_addr[6:1];
    request_high = request_addr[0];
    is_table = (request_addr[11:9] == 3'b010) && (request_lane < 2'(LANES));
  end

  // TABLE PORT
  // The pending word goes in only between events, and a table read takes the lane's port
  // when that lane issues no cell.
  assign pending_write = table_pending && !busy;
  assign read_issue = (state == EXECUTE) && is_table && !request_write && lane_free && !pending_write;

  always_comb begin
    lane_free = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_lane == 2'(lane)) begin
        lane_free = table_free[lane];
      end
    end
    table_wdata = pending_data;
    read_word = table_word[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (request_lane == 2'(lane)) begin
        read_word = table_word[lane];
      end
    end
  end

  // REQUESTS
  logic request_done;
  logic write_threshold;
  logic write_low;
  logic write_pending;
  logic register_read;
  logic cfg_clk;

  assign cfg_ready = (state == IDLE);

  // CONFIGURATION CLOCK
  // The clock also runs during reset, so that the registers are reset where rst_n never falls in
  // simulation.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || cfg_valid || (state != IDLE) || cfg_rvalid || table_pending || run_start),
    .test_enable (scan_en),
    .clk_gated   (cfg_clk)
  );

  always_comb begin
    write_threshold = (state == EXECUTE) && request_write && (request_addr == ADDR_THRESHOLD);
    write_low = (state == EXECUTE) && request_write && is_table && !request_high;
    // A second full word waits in EXECUTE, with cfg_ready low, until the first is written.
    write_pending = (state == EXECUTE) && request_write && is_table && request_high && !table_pending;
    register_read = (state == EXECUTE) && !request_write && !is_table;
    request_done = (state == EXECUTE) && !(is_table && !request_write)
                   && !(is_table && request_write && request_high && table_pending);
  end

  always_comb begin
    table_pending_next = table_pending;
    if (write_pending) begin
      table_pending_next = 1'b1;
    end else if (pending_write) begin
      table_pending_next = 1'b0;
    end
    state_next = state;
    case (state)
      IDLE: begin
        if (cfg_valid) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (read_issue) begin
          state_next = READ_WAIT;
        end else if (request_done) begin
          state_next = IDLE;
        end
      end
      READ_WAIT: begin
        state_next = READ_DATA;
      end
      READ_DATA: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      table_pending <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= register_read || (state == READ_DATA);
      table_pending <= table_pending_next;
      state <= state_next;
    end
  end

  // TABLE STROBES
  // The table port takes its write and read strobes from flops that a reset only clears, set
  // from the next state. Decoded from pending and busy, which sit in different units, they
  // could rise while the reset reaches one before the other. The address has no reset.
  always_comb begin
    request_load = (state == IDLE) && cfg_valid;
    request_write_next = request_load ? cfg_write : request_write;
    request_addr_next = request_load ? cfg_addr : request_addr;
    request_lane_next = request_addr_next[8:7];
    request_word_next = request_addr_next[6:1];
    is_table_next = (request_addr_next[11:9] == 3'b010) && (request_lane_next < 2'(LANES));
    pending_lane_next = write_pending ? request_lane : pending_lane;
    pending_word_next = write_pending ? request_word : pending_word;
    pending_write_next = table_pending_next && !busy_next;
    lane_free_next = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_lane_next == 2'(lane)) begin
        lane_free_next = !issue_next[lane];
      end
    end
    read_issue_next = (state_next == EXECUTE) && is_table_next && !request_write_next &&
                      lane_free_next && !pending_write_next;
  end

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= '0;
      table_read <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_write[lane] <= pending_write_next && (pending_lane_next == 2'(lane));
        table_read[lane] <= read_issue_next && (request_lane_next == 2'(lane));
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    table_addr <= pending_write_next ? pending_word_next : request_word_next;
  end

  // REGISTERS
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_reg <= THRESHOLD_RESET;
      threshold <= THRESHOLD_RESET;
      staged_low <= 32'd0;
    end else begin
      if (run_start) begin
        threshold <= threshold_reg;
      end
      if (write_threshold) begin
        threshold_reg <= request_data[ENERGY_W-1:0];
      end
      if (write_low) begin
        staged_low <= request_data;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((state == IDLE) && cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
    if (write_pending) begin
      pending_lane <= request_lane;
      pending_word <= request_word;
      pending_data <= {request_data, staged_low};
    end
    if (register_read) begin
      if (request_addr == ADDR_THRESHOLD) begin
        cfg_rdata <= {16'd0, threshold_reg};
      end else if (request_addr == ADDR_PSTATUS) begin
        cfg_rdata <= {26'd0, part_id, bist_fail, bist_done, table_pending, busy};
      end else begin
        cfg_rdata <= 32'd0;
      end
    end else if (state == READ_DATA) begin
      cfg_rdata <= request_high ? read_word[63:32] : read_word[31:0];
    end
  end

endmodule
