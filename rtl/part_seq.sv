// Event schedule of the partition: load, eight iterations and the split.
module part_seq
  import clu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bist_mode,

  input  logic                  seq_start,
  output logic                  seq_room,
  output logic                  seq_done,
  output logic                  seq_changed,

  input  logic                  event_ready,   // a complete event waits in the input queue
  input  logic                  records_room,  // the output queue holds 96 more records
  input  logic                  table_pending,
  input  logic [LANES-1:0]      lane_changed,

  output logic                  run_start,
  output logic                  busy,
  output logic                  mode_load,
  output logic                  mode_iterate,
  output logic                  mode_split,
  output logic                  swap,
  output logic                  queues_blocked_next,
  output logic                  busy_next,
  output logic [LANES-1:0]      issue_valid,
  output logic [LANES-1:0]      issue_valid_next,
  output logic [LANES-1:0][5:0] issue_cell,

  input  logic [7:0]            run_base,      // first input queue word of the event
  output logic                  load_read_a,
  output logic [7:0]            load_addr_a,
  output logic                  load_read_b,
  output logic [7:0]            load_addr_b,
  output logic                  capture_odd,
  output logic                  capture_even
);

  localparam int CYCLE_W = 7;
  localparam int SPLIT_PASS = ITERATIONS + 1;
  // Lanes above 1 share port B of the output queue, so each issues its split after the one before.
  localparam int SPLIT_CYCLES = (LANES > 2) ? (LANES - 1) * LANE_CELLS + 10 : PASS_CYCLES;
  localparam logic [CYCLE_W-1:0] PASS_END = CYCLE_W'(PASS_CYCLES - 1);
  localparam logic [CYCLE_W-1:0] SPLIT_END = CYCLE_W'(SPLIT_CYCLES - 1);
  localparam logic [CYCLE_W-1:0] ISSUE_CYCLES = CYCLE_W'(LANE_CELLS);
  localparam logic [7:0] HALF_LANE_WORDS = 8'(LANE_CELLS / 2);
  localparam logic [7:0] LANE_TWO_WORDS = 8'(LANE_CELLS);

  logic [3:0]         pass;
  logic [CYCLE_W-1:0] cycle;
  logic [3:0]         pass_next;
  logic [CYCLE_W-1:0] cycle_next;
  logic               pass_end;
  logic               load_read_a_next;
  logic               load_read_b_next;
  logic               changed;
  logic               seq_clk;

  // SEQUENCE CLOCK
  // Between events the schedule only waits for seq_start. The clock also runs during reset and
  // for the cycle after seq_done, which clears the pulse.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || busy || seq_start || seq_done),
    .test_enable (scan_en),
    .clk_gated   (seq_clk)
  );

  // START AND SCHEDULE
  assign seq_room = !busy && !bist_mode && event_ready && records_room && !table_pending;
  assign run_start = seq_start && seq_room;
  assign pass_end = (pass == 4'(SPLIT_PASS)) ? (cycle == SPLIT_END) : (cycle == PASS_END);

  always_comb begin
    busy_next = busy;
    pass_next = pass;
    cycle_next = cycle;
    if (run_start) begin
      busy_next = 1'b1;
      pass_next = 4'd0;
      cycle_next = '0;
    end else if (busy) begin
      if (pass_end) begin
        cycle_next = '0;
        pass_next = pass + 4'd1;
        if (pass == 4'(SPLIT_PASS)) begin
          busy_next = 1'b0;
        end
      end else begin
        cycle_next = cycle + 1'b1;
      end
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= 4'd0;
      cycle <= '0;
    end else begin
      busy <= busy_next;
      pass <= pass_next;
      cycle <= cycle_next;
    end
  end

  // PASS DECODE
  always_comb begin
    mode_load = busy && (pass == 4'd0);
    mode_split = busy && (pass == 4'(SPLIT_PASS));
    mode_iterate = busy && !mode_load && !mode_split;
    swap = busy && !mode_split && (cycle == PASS_END);
    queues_blocked_next = busy_next && ((pass_next == 4'd0) || (pass_next == 4'(SPLIT_PASS)));
  end

  // ISSUE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    localparam logic [CYCLE_W-1:0] SPLIT_OFFSET = CYCLE_W'((lane > 1) ? (lane - 1) * LANE_CELLS : 0);
    logic [CYCLE_W-1:0] position;
    logic [CYCLE_W-1:0] position_next;

    assign position = mode_split ? cycle - SPLIT_OFFSET : cycle;
    assign position_next = (pass_next == 4'(SPLIT_PASS)) ? cycle_next - SPLIT_OFFSET : cycle_next;
    assign issue_valid_next[lane] = busy_next && (position_next < ISSUE_CYCLES);
    assign issue_cell[lane] = position[5:0];
  end

  // LOAD READS
  // Lanes 0 and 1 read word j of their range in cycle 2j+1 on ports A and B. A third lane
  // reads port B in the even cycles, one cycle early, and its lane delays the word once more.
  // Port A stays free in cycle 0 for a word that ingress took just before the start.
  always_comb begin
    load_read_a_next = busy_next && (pass_next == 4'd0) && (cycle_next < ISSUE_CYCLES) && cycle_next[0];
    load_read_b_next = busy_next && (pass_next == 4'd0) && (cycle_next < ISSUE_CYCLES) &&
                       (cycle_next[0] || (LANES > 2));
    load_addr_a = run_base + 8'(cycle[CYCLE_W-1:1]);
    load_addr_b = run_base + (cycle[0] ? HALF_LANE_WORDS : LANE_TWO_WORDS) + 8'(cycle[CYCLE_W-1:1]);
    capture_odd = mode_load && cycle[0];
    capture_even = mode_load && !cycle[0];
  end

  // SRAM STROBES
  // The table and queue enables leave from flops that a reset only clears. Decoded from the
  // schedule, they could rise while the reset reaches busy, pass and cycle at different times.
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      load_read_a <= 1'b0;
      load_read_b <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
      load_read_a <= load_read_a_next;
      load_read_b <= load_read_b_next;
    end
  end

  // RESULT
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b0;
      seq_done <= 1'b0;
      seq_changed <= 1'b0;
    end else begin
      if (run_start) begin
        changed <= 1'b0;
      end else if (busy && (pass == 4'(ITERATIONS))) begin
        changed <= changed || (|lane_changed);
      end
      seq_done <= mode_split && pass_end;
      if (mode_split && pass_end) begin
        seq_changed <= changed;
      end
    end
  end

endmodule
