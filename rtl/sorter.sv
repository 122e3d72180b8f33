// Cluster sorter: insertion sort of a finished table in batches, and the cluster stream.
module sorter
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        handoff,
  input  logic [6:0]  handoff_kept,
  input  logic [9:0]  handoff_dropped,
  input  logic        handoff_unsettled,
  output logic        idle,

  output logic        read,
  output logic        read_next,
  output logic [5:0]  read_addr,
  input  logic [63:0] read_data,            // registered at the SRAM pins

  output logic [63:0] clu_tdata,
  output logic        clu_tvalid,
  input  logic        clu_tready,
  output logic        clu_tlast,

  output logic        event_sent,
  output logic        sent_unsettled,
  output logic        sent_overflow
);

  localparam int BATCH = 16;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] SCAN = 2'd2;
  localparam logic [1:0] EMIT = 2'd3;

  logic [1:0]              state;
  logic [1:0]              state_next;
  logic [6:0]              kept;
  logic [6:0]              kept_next;
  logic [9:0]              dropped;
  logic                    unsettled;
  logic [15:0]             event_number;
  logic [6:0]              remaining;           // clusters not yet sent
  logic [6:0]              index;               // next table word of the scan
  logic [6:0]              index_next;
  logic                    read_valid_1;
  logic                    read_valid_2;
  logic                    scanned;
  logic [63:0]             header;
  logic                    header_shown;        // state is HEADER, kept as a flop for the port
  logic                    transfer;

  logic                    insert;
  logic [63:0]             incoming;
  logic [31:0]             incoming_key;        // {esum, ~label}
  logic [31:0]             threshold;           // key of the last cluster sent
  logic                    threshold_valid;
  logic                    below;

  logic [BATCH-1:0][63:0]  batch;
  logic [BATCH-1:0][31:0]  batch_key;
  logic [BATCH-1:0]        batch_valid;
  logic [BATCH-1:0]        above;
  logic [BATCH-1:0]        clk_entry;
  logic                    pop;
  logic                    clk_sort;

  // SORTER CLOCK
  // Idle between events. The clock runs for the cycle after the last beat, which clears
  // event_sent, and during reset, so that the registers are reset where rst_n never falls in
  // simulation.
  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (!rst_n || handoff || (state != IDLE) || event_sent),
    .test_enable (scan_en),
    .clk_gated   (clk_sort)
  );

  // SEQUENCE
  // After the header, each scan reads all kept words and keeps the largest BATCH of those
  // below the last cluster sent, in order. EMIT sends them and the next scan follows until
  // every kept cluster is out. A read is registered at the pins, and once more after the
  // table select, so a word is inserted three cycles after its request.
  assign idle = (state == IDLE);
  assign read = (state == SCAN) && (index != kept);
  assign read_addr = index[5:0];
  assign scanned = (index == kept) && !read_valid_1 && !read_valid_2 && !insert;
  assign transfer = clu_tvalid && clu_tready;
  assign pop = (state == EMIT) && transfer;

  always_ff @(posedge clk_sort or negedge rst_n) begin
    if (!rst_n) begin
      header_shown <= 1'b0;
    end else if (state == IDLE) begin
      header_shown <= handoff;
    end else if (state == HEADER) begin
      header_shown <= !transfer;
    end
  end

  always_comb begin
    state_next = state;
    kept_next = kept;
    index_next = read ? index + 7'd1 : index;
    case (state)
      IDLE: begin
        if (handoff) begin
          kept_next = handoff_kept;
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (transfer) begin
          index_next = '0;
          state_next = (kept == 7'd0) ? IDLE : SCAN;
        end
      end
      SCAN: begin
        if (scanned) begin
          state_next = EMIT;
        end
      end
      default: begin
        if (pop && !batch_valid[1]) begin
          index_next = '0;
          state_next = (remaining == 7'd1) ? IDLE : SCAN;
        end
      end
    endcase
  end

  // The accumulator registers the table strobes, so it takes the read from the next state.
  assign read_next = (state_next == SCAN) && (index_next != kept_next);

  always_ff @(posedge clk_sort or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kept <= '0;
      dropped <= '0;
      unsettled <= 1'b0;
      event_number <= '0;
      remaining <= '0;
      index <= '0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      state <= state_next;
      kept <= kept_next;
      index <= index_next;
      read_valid_1 <= read;
      read_valid_2 <= read_valid_1;
      if (state == IDLE && handoff) begin
        remaining <= handoff_kept;
        dropped <= handoff_dropped;
        unsettled <= handoff_unsettled;
      end
      if (state == HEADER && transfer) begin
        event_number <= event_number + 16'd1;
      end
      if (state == EMIT && pop) begin
        remaining <= remaining - 7'd1;
      end
    end
  end

  // INSERTION
  // The batch stays ordered by {esum, ~label}, largest first. A word goes in front of the
  // first entry below it, the entries behind move down and the last one falls out. In
  // EMIT the batch moves up by one with each cluster sent.
  always_ff @(posedge clk_sort or negedge rst_n) begin
    if (!rst_n) begin
      insert <= 1'b0;
      incoming <= '0;
    end else begin
      insert <= (state == SCAN) && read_valid_2;
      if ((state == SCAN) && read_valid_2) begin
        incoming <= read_data;
      end
    end
  end

  assign incoming_key = {incoming[54:32], ~incoming[63:55]};
  assign below = !threshold_valid || (incoming_key < threshold);

  always_comb begin
    for (int i = 0; i < BATCH; i++) begin
      batch_key[i] = {batch[i][54:32], ~batch[i][63:55]};
      above[i] = below && (!batch_valid[i] || (incoming_key > batch_key[i]));
    end
  end

  always_ff @(posedge clk_sort or negedge rst_n) begin
    if (!rst_n) begin
      batch_valid <= '0;
      threshold <= '0;
      threshold_valid <= 1'b0;
    end else if (state == IDLE) begin
      batch_valid <= '0;
      threshold_valid <= 1'b0;
    end else if (pop) begin
      batch_valid <= {1'b0, batch_valid[BATCH-1:1]};
      threshold <= batch_key[0];
      threshold_valid <= 1'b1;
    end else if (insert) begin
      for (int i = 0; i < BATCH; i++) begin
        if (above[i]) begin
          batch_valid[i] <= (i > 0 && above[i - 1]) ? batch_valid[i - 1] : 1'b1;
        end
      end
    end
  end

  // Each entry has a clock gate of its own, so only the entries that move are clocked.
  for (genvar i = 0; i < BATCH; i++) begin : g_entry
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk_sort),
      .enable      (pop || (insert && above[i])),
      .test_enable (scan_en),
      .clk_gated   (clk_entry[i])
    );

    always_ff @(posedge clk_entry[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (pop) begin
        stored <= (i < BATCH - 1) ? batch[(i + 1) % BATCH] : 64'd0;
      end else if (i > 0 && above[(i + BATCH - 1) % BATCH]) begin
        stored <= batch[(i + BATCH - 1) % BATCH];
      end else begin
        stored <= incoming;
      end
    end

    assign batch[i] = stored;
  end

  // OUTPUT
  // The header and the head of the batch only change on a transfer, so a beat stays
  // stable while clu_tready is low.
  assign header = {22'd0, dropped, 6'd0, (dropped != 10'd0), unsettled, 1'b0, kept, event_number};
  assign clu_tvalid = header_shown || ((state == EMIT) && batch_valid[0]);
  assign clu_tdata = header_shown ? header : batch[0];
  assign clu_tlast = header_shown ? (kept == 7'd0) : (remaining == 7'd1);

  // The counters see a sent event one cycle late, which keeps clu_tready off their adders.
  always_ff @(posedge clk_sort or negedge rst_n) begin
    if (!rst_n) begin
      event_sent <= 1'b0;
      sent_unsettled <= 1'b0;
      sent_overflow <= 1'b0;
    end else begin
      event_sent <= transfer && clu_tlast;
      sent_unsettled <= unsettled;
      sent_overflow <= (dropped != 10'd0);
    end
  end

endmodule
