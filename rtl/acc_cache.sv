// Eight-line write-combining cache in front of the accumulating cluster table.
module acc_cache
  import clu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               head_valid,
  input  logic               head_end,
  input  logic [5:0]         head_slot,
  input  logic [LABEL_W-1:0] head_label,
  input  logic [15:0]        head_share,
  input  logic [9:0]         head_x_share,
  input  logic [10:0]        head_y_share,
  output logic               head_pop,

  output logic               table_men,
  output logic               table_wen,
  output logic               table_ren,
  output logic [5:0]         table_addr,
  output logic [63:0]        table_din,
  input  logic [54:0]        table_q,       // sums of the word registered at the SRAM pins

  input  logic               handoff_ready,
  output logic               handoff
);

  localparam int LINES = 8;
  localparam int SLOTS = 64;
  localparam logic [22:0] ESUM_MAX = 23'h7F_FFFF;
  localparam logic [15:0] POS_MAX = 16'hFFFF;

  localparam logic [2:0] RUN = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] FILL = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] HANDOFF = 3'd4;

  typedef struct packed {
    logic [LABEL_W-1:0] label;
    logic [22:0]        esum;
    logic [15:0]        xsum;
    logic [15:0]        ysum;
  } sums_t;

  logic                        clk_lines;
  logic                        lines_active;
  logic [LINES-1:0]            clk_line;
  logic                        allocate;
  sums_t                       line_next;

  logic [2:0]                  state;
  logic [2:0]                  fill_line;
  logic [6:0]                  recent;      // tree of the lines used least recently
  logic [2:0]                  oldest;
  logic                        touch;
  logic [2:0]                  touch_line;
  logic [LINES-1:0]            line_valid;
  logic [LINES-1:0][5:0]       line_slot;
  sums_t [LINES-1:0]           line_sums;
  logic [SLOTS-1:0]            in_table;    // slot has been written back in this event

  logic [LINES-1:0]            hit_vector;
  logic                        hit;
  logic [2:0]                  hit_line;
  logic                        has_free;
  logic [2:0]                  free_line;
  logic [2:0]                  victim;
  logic                        victim_valid;
  logic                        head_in_table;
  logic                        flush_any;
  logic [2:0]                  flush_line;

  logic                        contribution;
  logic                        miss;
  logic                        write_back;
  logic [2:0]                  write_back_line;
  logic                        update;
  logic [2:0]                  update_line;
  logic [22:0]                 base_esum;
  logic [15:0]                 base_xsum;
  logic [15:0]                 base_ysum;
  sums_t                       total;
  logic [23:0]                 esum_wide;
  logic [16:0]                 xsum_wide;
  logic [16:0]                 ysum_wide;

  // LOOKUP
  always_comb begin
    hit_line = 3'd0;
    free_line = 3'd0;
    flush_line = 3'd0;
    for (int i = 0; i < LINES; i++) begin
      hit_vector[i] = line_valid[i] && (line_slot[i] == head_slot);
      if (hit_vector[i]) begin
        hit_line = hit_line | 3'(i);
      end
    end
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!line_valid[i]) begin
        free_line = 3'(i);
      end
      if (line_valid[i]) begin
        flush_line = 3'(i);
      end
    end
    hit = |hit_vector;
    has_free = !(&line_valid);
    flush_any = |line_valid;
  end

  // Pseudo-LRU over the tree: each node points to the half used less recently.
  always_comb begin
    oldest[2] = recent[0];
    oldest[1] = recent[1 + oldest[2]];
    oldest[0] = recent[3 + 2 * oldest[2] + oldest[1]];
  end

  assign victim = has_free ? free_line : oldest;
  assign victim_valid = line_valid[victim];
  assign head_in_table = in_table[head_slot];

  assign contribution = (state == RUN) && head_valid && !head_end;
  assign miss = contribution && !hit;

  // SATURATING SUMS
  // A fill adds to the word read back from the table, a hit to its line.
  always_comb begin
    if (state == FILL) begin
      base_esum = table_q[54:32];
      base_xsum = table_q[31:16];
      base_ysum = table_q[15:0];
    end else begin
      base_esum = line_sums[hit_line].esum;
      base_xsum = line_sums[hit_line].xsum;
      base_ysum = line_sums[hit_line].ysum;
    end
    esum_wide = {1'b0, base_esum} + {8'd0, head_share};
    xsum_wide = {1'b0, base_xsum} + {7'd0, head_x_share};
    ysum_wide = {1'b0, base_ysum} + {6'd0, head_y_share};
    total.label = head_label;
    total.esum = esum_wide[23] ? ESUM_MAX : esum_wide[22:0];
    total.xsum = xsum_wide[16] ? POS_MAX : xsum_wide[15:0];
    total.ysum = ysum_wide[16] ? POS_MAX : ysum_wide[15:0];
  end

  // TABLE PORT
  // A miss on a slot that is in the table reads it at once. The victim line keeps its
  // data and is written back in the next cycle, while the read data comes out.
  always_comb begin
    write_back = 1'b0;
    write_back_line = victim;
    table_ren = 1'b0;
    table_addr = head_slot;
    if (miss && head_in_table) begin
      table_ren = 1'b1;
    end else if (miss && victim_valid) begin
      write_back = 1'b1;
    end else if (state == WAIT && line_valid[fill_line]) begin
      write_back = 1'b1;
      write_back_line = fill_line;
    end else if (state == FLUSH && flush_any) begin
      write_back = 1'b1;
      write_back_line = flush_line;
    end
    if (write_back) begin
      table_addr = line_slot[write_back_line];
    end
    table_wen = write_back;
    table_men = write_back || table_ren;
    table_din = line_sums[write_back_line];
  end

  // SEQUENCE
  always_comb begin
    head_pop = 1'b0;
    update = 1'b0;
    update_line = hit_line;
    if (contribution && hit) begin
      head_pop = 1'b1;
      update = 1'b1;
    end else if (allocate) begin
      head_pop = 1'b1;
    end else if (state == FILL) begin
      head_pop = 1'b1;
      update = 1'b1;
      update_line = fill_line;
    end else if (state == HANDOFF && handoff_ready) begin
      head_pop = 1'b1;
    end
  end

  assign handoff = (state == HANDOFF) && handoff_ready;

  assign touch = update || allocate;
  assign touch_line = allocate ? victim : update_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (touch) begin
      recent[0] <= !touch_line[2];
      recent[1 + touch_line[2]] <= !touch_line[1];
      recent[3 + 2 * touch_line[2] + touch_line[1]] <= !touch_line[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      fill_line <= 3'd0;
    end else begin
      case (state)
        RUN: begin
          if (head_valid && head_end) begin
            state <= FLUSH;
          end else if (miss) begin
            if (head_in_table) begin
              fill_line <= victim;
              state <= WAIT;
            end
          end
        end
        WAIT: state <= FILL;
        FILL: state <= RUN;
        FLUSH: begin
          if (!flush_any) begin
            state <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (handoff_ready) begin
            state <= RUN;
          end
        end
        default: state <= RUN;
      endcase
    end
  end

  // LINES
  assign lines_active = head_valid || (state != RUN);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lines_active),
    .test_enable (scan_en),
    .clk_gated   (clk_lines)
  );

  always_ff @(posedge clk_lines or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      in_table <= '0;
    end else if (handoff) begin
      in_table <= '0;
    end else begin
      if (write_back) begin
        line_valid[write_back_line] <= 1'b0;
        in_table[line_slot[write_back_line]] <= 1'b1;
      end
      if (allocate) begin
        line_valid[victim] <= 1'b1;
      end
      if (update) begin
        line_valid[update_line] <= 1'b1;
      end
    end
  end

  // Slot and sums of a line load through a clock gate of its own, either a new cluster or
  // the saturated sum of a hit or a fill.
  assign allocate = miss && !head_in_table;

  always_comb begin
    line_next = total;
    if (allocate) begin
      line_next.esum = 23'(head_share);
      line_next.xsum = 16'(head_x_share);
      line_next.ysum = 16'(head_y_share);
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && victim == 3'(i)) || (update && update_line == 3'(i))),
      .test_enable (scan_en),
      .clk_gated   (clk_line[i])
    );

    logic [5:0] stored_slot;
    sums_t      stored_sums;

    always_ff @(posedge clk_line[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_slot <= '0;
        stored_sums <= '0;
      end else begin
        stored_slot <= head_slot;
        stored_sums <= line_next;
      end
    end

    assign line_slot[i] = stored_slot;
    assign line_sums[i] = stored_sums;
  end

endmodule
