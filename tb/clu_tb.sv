module clu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clu_pkg::*;
  import clu_model::*;
  import clu_stim::*;

  // REGISTER MAP
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0001;
  localparam bit [15:0] CONTROL = 16'h0002;
  localparam bit [15:0] EVENT_COUNT = 16'h0003;
  localparam bit [15:0] UNSETTLED_COUNT = 16'h0004;
  localparam bit [15:0] OVERFLOW_COUNT = 16'h0005;
  localparam bit [15:0] ABORT_COUNT = 16'h0006;
  localparam bit [15:0] SCRATCH = 16'h0007;
  localparam bit [11:0] THRESHOLD = 12'h000;
  localparam bit [11:0] PSTATUS = 12'h001;
  localparam bit [11:0] TABLE = 12'h400;

  localparam bit [31:0] ID_VALUE = 32'h434C5500 + LANES;
  localparam bit [31:0] CORE_RESET_WORD = 32'h80000000;
  localparam bit [15:0] THRESHOLD_RESET = 16'h0010;

  localparam int READY_EDGE = 3;                  // clk_core edge after the core reset release that raises evt_tready

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_RESTART_NS = 7.3;

  // events whose last beats bound the power windows
  localparam int STEADY_FIRST = 7;
  localparam int STEADY_LAST = 13;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real core_period_ns = 6.666;
  bit clocks_running = 0;
  bit reg_follows_core = 0;
  bit reg_period_fixed = 0;                        // the run keeps clk_reg at 40 ns throughout

  // DUT
  logic [63:0] evt_tdata = '0;
  logic evt_tvalid = 1'b0;
  logic evt_tready;
  logic evt_tlast = 1'b0;
  logic [63:0] clu_tdata;
  logic clu_tvalid;
  logic clu_tready = 1'b0;
  logic clu_tlast;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_done;
  logic bist_fail;

  clu_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .evt_tdata  (evt_tdata),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .evt_tlast  (evt_tlast),
    .clu_tdata  (clu_tdata),
    .clu_tvalid (clu_tvalid),
    .clu_tready (clu_tready),
    .clu_tlast  (clu_tlast),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  initial begin
    wait (clocks_running);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock runs at 40 ns, asynchronous to the core, except while the table is
  // written: it then copies the core clock edge for edge, which loads the 768 frames in a
  // sixth of the time and adds no simulation steps.
  initial begin
    wait (clocks_running);
    #(REG_RESTART_NS);
    forever begin
      if (reg_follows_core) begin
        @(clk_core);
        clk_reg = clk_core;
        if (!reg_follows_core)
          #(REG_PERIOD_NS / 2.0 + REG_RESTART_NS);
      end else begin
        #(REG_PERIOD_NS / 2.0);
        if (!reg_follows_core)
          clk_reg = ~clk_reg;
      end
    end
  end

  // Scan clock at six core periods, on core edges, so that it adds no simulation steps.
  int core_edges = 0;

  always @(clk_core) begin
    core_edges++;
    if (core_edges % 6 == 0)
      scan_clk = ~scan_clk;
  end

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  stimulus stim;

  // ERRORS AND WATCHDOG
  string test_name = "sustained";
  int errors = 0;
  real watchdog_ns = 0.8e6;
  bit verbose = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    if (errors >= 5) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $finish;
  end

  // CONFIGURATION HELD BY THE DESIGN
  config_t active_config;
  config_t next_config;

  function automatic void reset_thresholds();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      active_config.threshold[p] = THRESHOLD_RESET;
  endfunction

  // SCOREBOARD
  typedef struct {
    event_t  evt;
    result_t result;
    result_t alternative;
    bit      has_alternative;
    int      window;
    int      number;
  } expectation_t;

  expectation_t expected_queue [$];
  bit [63:0] sink_beats [$];
  int next_event_number = 0;
  int sent_events = 0;
  int sent_unsettled = 0;
  int sent_overflow = 0;
  int expected_aborts = 0;
  int model_unsettled = 0;
  int model_overflow = 0;
  int model_events = 0;
  int model_dropped_repeats = 0;
  bit saw_esum_saturated = 0;
  bit saw_xsum_saturated = 0;
  bit saw_ysum_saturated = 0;

  // Table switch windows: every event in a window may use the old or the new table, with one switch.
  bit window_open = 0;
  int window_id = 0;
  bit window_switched [8];
  int window_distinct [8];

  function automatic void note_result(result_t result);
    model_events++;
    model_unsettled += result.unsettled;
    model_overflow += result.overflow;
    model_dropped_repeats += result.dropped_repeats;
    for (int b = 1; b < result.beats; b++) begin
      if (result.beat[b][54:32] == 23'h7FFFFF)
        saw_esum_saturated = 1;
      if (result.beat[b][31:16] == 16'hFFFF)
        saw_xsum_saturated = 1;
      if (result.beat[b][15:0] == 16'hFFFF)
        saw_ysum_saturated = 1;
    end
  endfunction

  function automatic void expect_event(event_t evt);
    expectation_t entry;
    entry.evt = evt;
    entry.number = next_event_number;
    entry.result = process_event(active_config, evt, 16'(next_event_number));
    entry.has_alternative = window_open;
    entry.window = window_id;
    if (window_open)
      entry.alternative = process_event(next_config, evt, 16'(next_event_number));
    note_result(entry.result);
    next_event_number = (next_event_number + 1) % 65536;
    expected_queue.push_back(entry);
  endfunction

  function automatic bit same_beats(result_t result);
    if (result.beats != sink_beats.size())
      return 0;
    foreach (sink_beats[b])
      if (sink_beats[b] !== result.beat[b])
        return 0;
    return 1;
  endfunction

  function automatic void report_difference(string which, expectation_t entry, result_t result);
    int count = result.beats > sink_beats.size() ? result.beats : sink_beats.size();
    for (int b = 0; b < count; b++) begin
      logic [63:0] seen = b < sink_beats.size() ? sink_beats[b] : 64'hx;
      logic [63:0] wanted = b < result.beats ? result.beat[b] : 64'hx;
      if (seen !== wanted) begin
        fail($sformatf("event %0d differs from the %s at beat %0d of %0d (expected %0d): expected %016h seen %016h",
                       entry.number, which, b, sink_beats.size(), result.beats, wanted, seen));
        return;
      end
    end
  endfunction

  function automatic bit same_result(result_t a, result_t b);
    if (a.beats != b.beats)
      return 0;
    for (int k = 0; k < a.beats; k++)
      if (a.beat[k] != b.beat[k])
        return 0;
    return 1;
  endfunction

  function automatic void check_output_event();
    expectation_t entry;
    bit matches_old;
    bit matches_new;
    if (expected_queue.size() == 0) begin
      fail($sformatf("output event not expected, header %016h, %0d beats", sink_beats[0], sink_beats.size()));
      return;
    end
    entry = expected_queue.pop_front();
    matches_old = same_beats(entry.result);
    matches_new = entry.has_alternative && same_beats(entry.alternative);
    if (!matches_old && !matches_new) begin
      report_difference(entry.has_alternative ? "old table" : "model", entry, entry.result);
      if (entry.has_alternative)
        report_difference("new table", entry, entry.alternative);
    end
    if (entry.has_alternative && !same_result(entry.result, entry.alternative)) begin
      window_distinct[entry.window]++;
      if (matches_new)
        window_switched[entry.window] = 1;
      else if (window_switched[entry.window])
        fail($sformatf("event %0d uses the old table after an event used the new one", entry.number));
    end
    if (verbose)
      $display("event %0d out: %0d clusters, header %016h", entry.number, sink_beats.size() - 1, sink_beats[0]);
    sent_events++;
    sent_unsettled += sink_beats[0][24];
    sent_overflow += sink_beats[0][25];
  endfunction

  // EVENTS HELD
  localparam int EVENTS_HELD = 8;                 // taken and not yet sent, at most

  int first_beats_taken = 0;
  realtime first_beat_ns = 0;
  realtime last_beat_ns = 0;
  bit held_limit_on = 0;
  bit held_limit_failed = 0;
  int held_first_beats;
  int held_sent_events;

  function automatic void note_first_beat();
    int held;
    first_beats_taken++;
    first_beat_ns = $realtime;
    if (!held_limit_on)
      return;
    held = first_beats_taken - held_first_beats - (sent_events - held_sent_events) - 1;
    if (held >= EVENTS_HELD && !held_limit_failed) begin
      fail($sformatf("first beat of an event taken while %0d events were held", held));
      held_limit_failed = 1;
    end
  endfunction

  // EVENT SOURCE
  typedef enum int {NORMAL, EARLY_LAST, MISSING_LAST} shape_t;

  typedef struct {
    event_t evt;
    shape_t shape;
    int     length;
  } item_t;

  item_t source_queue [$];
  int source_gap_percent = 0;
  bit source_active = 0;
  bit source_flush = 0;
  int source_length = 0;
  int source_beats_sent = 0;
  int items_started = 0;
  bit item_cut_by_reset = 0;
  longint tlast_cycles [$];

  function automatic void send_event(event_t evt);
    item_t item;
    item.evt = evt;
    item.shape = NORMAL;
    item.length = 96;
    source_queue.push_back(item);
  endfunction

  function automatic void send_malformed(event_t evt, shape_t shape, int length);
    item_t item;
    item.evt = evt;
    item.shape = shape;
    item.length = length;
    source_queue.push_back(item);
  endfunction

  function automatic bit [63:0] beat_of(item_t item, int b);
    if (b >= 96)
      return {stim.random32(), stim.random32()};
    return {item.evt.energy[4 * b + 3], item.evt.energy[4 * b + 2], item.evt.energy[4 * b + 1], item.evt.energy[4 * b]};
  endfunction

  function automatic void item_done(item_t item);
    tlast_cycles.push_back(core_cycle);
    last_beat_ns = $realtime;
    if (verbose)
      $display("last beat %0d taken at core cycle %0d", tlast_cycles.size() - 1, core_cycle);
    if (item.shape != NORMAL || item_cut_by_reset)
      expected_aborts++;
    else
      expect_event(item.evt);
  endfunction

  initial begin : source
    item_t item;
    forever begin
      if (source_queue.size() == 0) begin
        @(negedge clk_core);
        evt_tvalid = 1'b0;
        evt_tlast = 1'b0;
        source_active = 0;
        wait (source_queue.size() != 0);
      end
      item = source_queue.pop_front();
      source_active = 1;
      source_length = item.length;
      source_beats_sent = 0;
      item_cut_by_reset = 0;
      items_started++;
      for (int b = 0; b < item.length; b++) begin
        @(negedge clk_core);
        while (source_gap_percent != 0 && stim.random_below(100) < source_gap_percent) begin
          evt_tvalid = 1'b0;
          @(negedge clk_core);
        end
        evt_tdata = beat_of(item, b);
        evt_tlast = b == item.length - 1 && !(item.shape == MISSING_LAST && b < 96);
        evt_tvalid = 1'b1;
        do
          @(posedge clk_core);
        while (evt_tready !== 1'b1 && !source_flush);
        if (source_flush)
          break;
        source_beats_sent++;
        if (b == 0)
          note_first_beat();
      end
      if (source_flush) begin
        source_flush = 0;
        continue;
      end
      item_done(item);
    end
  end

  // RESET MONITOR STATE
  int core_reset_edges = 0;
  int core_edges_since_release = 0;
  int reset_check_from = 3;

  // CLUSTER SINK
  int sink_ready_percent = 100;
  bit sink_holding = 0;
  bit [64:0] held_beat;

  initial begin : sink
    forever begin
      @(negedge clk_core);
      clu_tready = sink_ready_percent >= 100 || stim.random_below(100) < sink_ready_percent;
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        sink_holding = 0;
        continue;
      end
      if (sink_holding && (clu_tvalid !== 1'b1 || {clu_tlast, clu_tdata} !== held_beat))
        fail("clu_tvalid, clu_tdata or clu_tlast changed before clu_tready");
      sink_holding = 0;
      if (clu_tvalid === 1'b1) begin
        if (clu_tready) begin
          sink_beats.push_back(clu_tdata);
          if (clu_tlast === 1'b1) begin
            check_output_event();
            sink_beats.delete();
          end else if (sink_beats.size() > MAX_BEATS) begin
            fail($sformatf("more than %0d beats without clu_tlast", MAX_BEATS));
            sink_beats.delete();
          end
        end else begin
          sink_holding = 1;
          held_beat = {clu_tlast, clu_tdata};
        end
      end else if (clu_tvalid !== 1'b0 && core_edges_since_release > 8) begin
        fail("clu_tvalid unknown");
      end
    end
  end

  // RESET MONITOR
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_reset_edges++;
      core_edges_since_release = 0;
      if (core_reset_edges >= reset_check_from) begin
        if (evt_tready !== 1'b0)
          fail("evt_tready not low during core reset");
        if (clu_tvalid !== 1'b0)
          fail("clu_tvalid not low during core reset");
      end
    end else begin
      core_reset_edges = 0;
      core_edges_since_release++;
      if (core_edges_since_release > 8 && evt_tready !== 1'b0 && evt_tready !== 1'b1)
        fail("evt_tready unknown");
    end
  end

  always @(posedge clk_core)
    if (bist_mode && evt_tready !== 1'b0 && core_edges_since_release > 0)
      fail("evt_tready high in memory BIST mode");

  // The bench releases the core reset at a falling edge, so the rising edges that follow are
  // counted without a race against the synchroniser.
  always @(posedge rst_core_n) begin
    if (!bist_mode)
      for (int edge_count = 1; edge_count <= READY_EDGE; edge_count++) begin
        @(negedge clk_core);
        if (rst_core_n !== 1'b1)
          break;
        if (evt_tready !== (edge_count == READY_EDGE))
          fail($sformatf("evt_tready %b after rising edge %0d of the core reset release, expected high from edge %0d",
                         evt_tready, edge_count, READY_EDGE));
      end
  end

  function automatic void core_reset_bookkeeping();
    expected_queue.delete();
    sink_beats.delete();
    if (source_active && source_beats_sent > 0 && source_beats_sent < source_length)
      item_cut_by_reset = 1;
    next_event_number = 0;
    sent_events = 0;
    sent_unsettled = 0;
    sent_overflow = 0;
    expected_aborts = 0;
    reset_thresholds();
  endfunction

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_check_from = 1;
    core_reset_bookkeeping();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // SPI HOST
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        bits;                            // write frames cut short, read frames held long
    int        attempts;                        // reads repeated while not ready
    bit        check;
    bit [31:0] mask;
  } spi_request_t;

  spi_request_t spi_requests [$];
  int spi_requests_done = 0;
  int spi_requests_made = 0;
  event spi_request_done;
  bit spi_answer_ready;
  bit [31:0] spi_answer;
  bit spi_frame_active = 0;
  bit spi_require_ready = 0;
  bit reg_checks = 0;
  int spi_edge = -1;

  always @(posedge clk_reg)
    if (reg_checks && !spi_frame_active && spi_miso !== 1'b0)
      fail("spi_miso not 0 between frames");

  // The frame is abandoned when the register reset asserts, as a host in the same reset would do.
  task automatic spi_frame(input spi_request_t request);
    bit [65:0] frame = request.write ? {1'b1, request.address, request.data, 17'd0} : {1'b0, request.address, 49'd0};
    int edges = request.write || request.bits > 66 ? request.bits : 66;
    logic ready_bit = 1'b0;
    spi_answer = '0;
    spi_frame_active = 1;
    @(negedge clk_reg);
    spi_cs_n = 1'b0;
    for (int e = 0; e < edges; e++) begin
      spi_mosi = e < 66 ? frame[65 - e] : 1'b0;
      @(posedge clk_reg);
      spi_edge = e;
      if ((request.write || e < 33 || e > 65) && spi_miso !== 1'b0 && rst_reg_n === 1'b1)
        fail($sformatf("spi_miso not 0 at edge %0d of a %s frame", e, request.write ? "write" : "read"));
      if (!request.write && e == 33)
        ready_bit = spi_miso;
      if (!request.write && e > 33 && e <= 65) begin
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
          fail($sformatf("spi_miso unknown at edge %0d of a read of %04h", e, request.address));
        spi_answer = {spi_answer[30:0], spi_miso === 1'b1};
      end
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1)
        break;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    @(posedge clk_reg);
    spi_edge = -1;
    if (spi_miso !== 1'b0 && rst_reg_n === 1'b1)
      fail("spi_miso not 0 after a frame");
    spi_frame_active = 0;
    if (!request.write) begin
      if (ready_bit !== 1'b0 && ready_bit !== 1'b1)
        fail($sformatf("ready bit unknown in a read of %04h", request.address));
      spi_answer_ready = ready_bit === 1'b1;
      if (!spi_answer_ready && spi_answer != 0)
        fail($sformatf("read of %04h not ready but data %08h", request.address, spi_answer));
    end
  endtask

  initial begin : spi_host
    spi_request_t request;
    forever begin
      wait (spi_requests.size() != 0);
      request = spi_requests[0];
      for (int attempt = 1; attempt <= request.attempts; attempt++) begin
        spi_frame(request);
        if (request.write || spi_answer_ready)
          break;
        if (spi_require_ready && !reg_follows_core)
          fail($sformatf("read of %04h not ready within the 16 wait clocks", request.address));
        else if (attempt == request.attempts && request.attempts > 1)
          fail($sformatf("read of %04h never ready", request.address));
      end
      if (request.check && (spi_answer & request.mask) !== (request.data & request.mask))
        fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)",
                       request.address, spi_answer, request.data, request.mask));
      void'(spi_requests.pop_front());
      spi_requests_done++;
      ->spi_request_done;
    end
  end

  task automatic spi_request(input bit write, input bit [15:0] address, input bit [31:0] data,
                             input int bits, input int attempts, input bit check, input bit [31:0] mask);
    spi_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.bits = bits;
    request.attempts = attempts;
    request.check = check;
    request.mask = mask;
    spi_requests.push_back(request);
    ticket = ++spi_requests_made;
    while (spi_requests_done < ticket)
      @(spi_request_done);
  endtask

  task automatic spi_write(input bit [15:0] address, input bit [31:0] data, input int bits = 49);
    spi_request(1, address, data, bits, 1, 0, '0);
  endtask

  task automatic spi_read(input bit [15:0] address, output bit [31:0] data);
    spi_request(0, address, '0, 66, 20, 0, '0);
    data = spi_answer;
  endtask

  task automatic spi_read_once(input bit [15:0] address, output bit ready, output bit [31:0] data);
    spi_request(0, address, '0, 66, 1, 0, '0);
    ready = spi_answer_ready;
    data = spi_answer;
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] value,
                                 input bit [31:0] mask = '1, input int edges = 66);
    spi_request(0, address, value, edges, 20, 1, mask);
  endtask

  function automatic bit [15:0] part_address(int part, bit [11:0] offset);
    return {4'(part + 1), offset};
  endfunction

  function automatic bit [15:0] table_address(int part, int lane, int word, int half);
    return part_address(part, TABLE + 12'(lane * 128 + word * 2 + half));
  endfunction

  function automatic bit [15:0] cell_table_address(int cell_index, int half);
    return table_address(cell_index / 96, cell_index % 96 / LANE_CELLS, cell_index % 96 % LANE_CELLS, half);
  endfunction

  // CONFIGURATION
  task automatic write_table_word(int part, int lane, int word, bit [63:0] value);
    spi_write(table_address(part, lane, word, 0), value[31:0]);
    spi_write(table_address(part, lane, word, 1), value[63:32]);
  endtask

  task automatic wait_no_pending();
    bit [31:0] data;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int attempt = 0; attempt <= 10; attempt++) begin
        spi_read(part_address(p, PSTATUS), data);
        if (!data[1])
          break;
        if (attempt == 10)
          fail($sformatf("partition %0d table word still pending", p));
      end
  endtask

  task automatic configure(config_t cfg);
    string problem = check_table(cfg);
    if (problem != "")
      fail($sformatf("bench table is not valid: %s", problem));
    reg_follows_core = !reg_period_fixed;
    for (int c = 0; c < REGION_CELLS; c++)
      write_table_word(c / 96, c % 96 / LANE_CELLS, c % 96 % LANE_CELLS, entry_of(cfg, c));
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      if (cfg.threshold[p] != active_config.threshold[p])
        spi_write(part_address(p, THRESHOLD), 32'(cfg.threshold[p]));
    active_config = cfg;
    wait_no_pending();
    reg_follows_core = 0;
  endtask

  task automatic set_thresholds(bit [15:0] values [PARTS]);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++) begin
      spi_write(part_address(p, THRESHOLD), 32'(values[p]));
      active_config.threshold[p] = values[p];
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, THRESHOLD), 32'(values[p]));
  endtask

  // RUN CONTROL
  task automatic power_up();
    clocks_running = 1;
    reset_check_from = 3;
    repeat (6) @(posedge clk_reg);
    repeat (4) @(posedge clk_core);
    reg_checks = 1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    repeat (10) @(posedge clk_core);
  endtask

  task automatic wait_drained(int timeout_cycles);
    longint start = core_cycle;
    while (source_queue.size() != 0 || source_active || expected_queue.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("%0d events not sent after %0d cycles, %0d still to offer",
                       expected_queue.size(), timeout_cycles, source_queue.size()));
        return;
      end
    end
  endtask

  // Register checks outside the measured windows use the fast register clock.
  task automatic check_counters();
    bit previous = reg_follows_core;
    reg_follows_core = !reg_period_fixed;
    expect_register(EVENT_COUNT, 32'(sent_events % 65536));
    expect_register(UNSETTLED_COUNT, 32'(sent_unsettled % 65536));
    expect_register(OVERFLOW_COUNT, 32'(sent_overflow % 65536));
    expect_register(ABORT_COUNT, 32'(expected_aborts % 65536));
    reg_follows_core = previous;
  endtask

  task automatic check_idle_status();
    bit previous = reg_follows_core;
    reg_follows_core = !reg_period_fixed;
    expect_register(STATUS, 32'h0);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, PSTATUS), 32'(p << 4));
    reg_follows_core = previous;
  endtask

  function automatic real mean_interval(int skip);
    int count = tlast_cycles.size();
    if (count - skip < 2)
      return 0.0;
    return real'(tlast_cycles[count - 1] - tlast_cycles[skip]) / real'(count - 1 - skip);
  endfunction

  // The power window of a workload runs between the accepted last beats of two events, after
  // the input queues have filled, so that every unit works on some event throughout.
  task automatic mark_window(string name, int first, int last);
    wait (tlast_cycles.size() > first);
    $display("FIGURE %s_start_ns %0.0f", name, $realtime);
    wait (tlast_cycles.size() > last);
    $display("FIGURE %s_end_ns %0.0f", name, $realtime);
  endtask

  function automatic bit pending_in_window(int id);
    foreach (expected_queue[k])
      if (expected_queue[k].has_alternative && expected_queue[k].window == id)
        return 1;
    return 0;
  endfunction

  // Rewrite one table word while events run. Events not yet sent may use either table.
  task automatic rewrite_during_traffic(int cell_index, bit [63:0] word);
    int part = cell_index / 96;
    int local_index = cell_index % 96;
    int lane = local_index / LANE_CELLS;
    int index = local_index % LANE_CELLS;
    bit [31:0] low_half;
    bit [31:0] high_half;
    window_id++;
    next_config = active_config;
    next_config.table_word[part][lane][index] = word;
    foreach (expected_queue[k]) begin
      expected_queue[k].has_alternative = 1;
      expected_queue[k].window = window_id;
      expected_queue[k].alternative = process_event(next_config, expected_queue[k].evt,
                                                    16'(expected_queue[k].number));
    end
    window_open = 1;
    write_table_word(part, lane, index, word);
    repeat (20) @(posedge clk_reg);
    active_config = next_config;
    window_open = 0;
    while (pending_in_window(window_id))
      @(posedge clk_core);
    spi_read(table_address(part, lane, index, 0), low_half);
    spi_read(table_address(part, lane, index, 1), high_half);
    if ({high_half, low_half} !== word)
      fail($sformatf("table word of cell %0d reads %016h after the rewrite, expected %016h",
                     cell_index, {high_half, low_half}, word));
  endtask

  // The sink holds clu_tready low for stall_cycles from the cycle the events are offered. Nothing
  // can be sent meanwhile, so every STATUS read after the first beat must find the block busy. The
  // reads use the fast register clock so that they come every 70 cycles.
  task automatic stall_sink(int stall_cycles, event_t events [$]);
    longint release_cycle;
    int taken = tlast_cycles.size();
    int started = first_beats_taken;
    int reads = 0;
    int idle_reads = 0;
    bit previous = reg_follows_core;
    held_first_beats = first_beats_taken;
    held_sent_events = sent_events;
    held_limit_failed = 0;
    held_limit_on = 1;

    @(negedge clk_core);
    sink_ready_percent = 0;
    foreach (events[k])
      send_event(events[k]);
    release_cycle = core_cycle + stall_cycles;

    reg_follows_core = 1;
    wait (first_beats_taken > started);
    while (core_cycle + 80 < release_cycle) begin
      bit ready;
      bit [31:0] status;
      spi_read_once(STATUS, ready, status);
      if (ready) begin
        reads++;
        if (status !== 32'h1) begin
          if (idle_reads == 0)
            fail($sformatf("STATUS %08h with %0d events held", status, first_beats_taken - started));
          idle_reads++;
        end
      end
    end
    reg_follows_core = previous;
    while (core_cycle < release_cycle)
      @(posedge clk_core);
    $display("%0d events taken while the cluster stream was held, %0d STATUS reads, %0d of them not busy",
             tlast_cycles.size() - taken, reads, idle_reads);
    if (reads == 0)
      fail("no STATUS read answered while the cluster stream was held");

    sink_ready_percent = 100;
    wait_drained(20000);
    held_limit_on = 0;
  endtask

  // An idle block takes a beat every second cycle, so the last beat comes 190 cycles after the
  // first, and a read whose frame starts 17 cycles ahead has its edge 16 at the chosen offset.
  // The request reaches the core between edges 16 and 32.
  task automatic sweep_status_read(int first_offset, int last_offset);
    event_t empty;
    bit previous = reg_follows_core;
    empty.energy = '{default: 0};
    reg_follows_core = 1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int started = first_beats_taken;
      int sent = sent_events;
      realtime request_ns;
      realtime answer_ns;
      realtime header_ns;
      int placed;
      bit ready;
      bit [31:0] status;
      send_event(empty);
      wait (first_beats_taken > started);
      repeat (2 * 95 + offset - 17)
        @(posedge clk_core);
      fork
        spi_read_once(STATUS, ready, status);
        begin
          wait (spi_edge == 16);
          request_ns = $realtime;
          wait (spi_edge == 32);
          answer_ns = $realtime;
        end
      join
      wait (sent_events > sent);
      header_ns = $realtime;

      placed = int'((request_ns - last_beat_ns) / core_period_ns);
      if (placed != offset)
        fail($sformatf("STATUS read placed %0d cycles from the last beat, planned %0d", placed, offset));
      if (!ready)
        fail($sformatf("STATUS read %0d cycles from the last beat not ready", placed));
      else if (request_ns > first_beat_ns && answer_ns < header_ns && status !== 32'h1)
        fail($sformatf("STATUS %08h from a read %0d cycles from the last beat, event not yet sent",
                       status, placed));
      repeat (10)
        @(posedge clk_core);
    end
    reg_follows_core = previous;
  endtask

  // TESTS
  task automatic run_sustained();
    config_t cfg;
    event_t evt;
    real interval;
    bit [31:0] status;
    power_up();
    cfg = hex_table();
    configure(cfg);
    /* verilator unroll_disable */
    for (int k = 0; k < STEADY_LAST + 1; k++) begin
      evt = stim.sparse_event(stim.random_range(2, 6), 10);
      send_event(evt);
    end
    fork
      mark_window("sustained", STEADY_FIRST, STEADY_LAST);
      begin
        wait (items_started >= 9);
        spi_read(STATUS, status);
        if (!status[0])
          fail($sformatf("STATUS %08h not busy while events run", status));
      end
    join
    wait_drained(30000);
    interval = mean_interval(STEADY_FIRST);
    $display("FIGURE event_interval_cycles %0.1f", interval);
    if (interval > 640.0)
      fail($sformatf("event interval %0.1f cycles above 640", interval));
    check_counters();
    check_idle_status();
  endtask

  // The power workload keeps clk_reg at 40 ns throughout, table load included, so that its
  // activity has the clocks that the functional mode signs off.
  task automatic run_virus();
    config_t cfg;
    real interval;
    reg_period_fixed = 1;
    power_up();
    cfg = hex_table();
    configure(cfg);
    /* verilator unroll_disable */
    for (int k = 0; k < STEADY_LAST + 1; k++)
      send_event(virus_event(k[0]));
    mark_window("virus", STEADY_FIRST, STEADY_LAST);
    wait_drained(40000);
    interval = mean_interval(STEADY_FIRST);
    $display("FIGURE event_interval_cycles %0.1f", interval);
    if (interval > 640.0)
      fail($sformatf("event interval %0.1f cycles above 640", interval));
    if (model_unsettled != model_events)
      fail("virus events are expected to be unsettled");
    check_counters();
  endtask

  // An event with no energy gives a header alone, whatever the table holds, so this run loads none.
  task automatic run_idle();
    event_t evt;
    power_up();
    check_idle_status();
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    repeat (8000) @(posedge clk_core);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    evt.energy = '{default: 0};
    send_event(evt);
    wait_drained(5000);
    check_counters();
  endtask

  task automatic run_spi();
    config_t cfg;
    event_t evt;
    bit [31:0] data;
    bit [15:0] unmapped [$] = '{16'h0008, 16'h0010, 16'h0FFF, 16'h1002, 16'h13FF, 16'h2100,
                               16'h5000, 16'h8000, 16'hFFFF};
    bit [15:0] read_only [$] = '{ID, STATUS, EVENT_COUNT, UNSETTLED_COUNT, OVERFLOW_COUNT, ABORT_COUNT};
    bit [31:0] patterns [$] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h80000001};
    int sample_words [$] = '{0, LANE_CELLS - 1};
    int base;
    bit [15:0] low_thresholds [PARTS] = '{16'd16, 16'd200, 16'd1, 16'd3000};
    bit [15:0] default_thresholds [PARTS] = '{THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET};
    int watched_cell = cell_at(5, 8);
    int started;
    int not_ready = 0;
    int rotated [$];

    power_up();

    // Register function at the fast register clock, since it does not depend on the period.
    reg_follows_core = 1;

    // reset values
    expect_register(ID, ID_VALUE);
    expect_register(CONTROL, 32'h1);
    expect_register(SCRATCH, 32'h0);
    check_counters();
    check_idle_status();
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, THRESHOLD), 32'(THRESHOLD_RESET));

    // read and write
    foreach (patterns[k]) begin
      spi_write(SCRATCH, patterns[k]);
      expect_register(SCRATCH, patterns[k]);
    end
    spi_write(CONTROL, 32'hFFFFFFFE);
    expect_register(CONTROL, 32'h0);
    spi_write(CONTROL, 32'hFFFFFFFF);
    expect_register(CONTROL, 32'h1);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      spi_write(part_address(p, THRESHOLD), 32'hABCD0000 | 32'(16'h1111 * (p + 1)));
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, THRESHOLD), 32'(16'h1111 * (p + 1)));
    set_thresholds(default_thresholds);

    // read-only and unmapped addresses
    foreach (read_only[k])
      spi_write(read_only[k], 32'hFFFFFFFF);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      spi_write(part_address(p, PSTATUS), 32'hFFFFFFFF);
    expect_register(ID, ID_VALUE);
    check_counters();
    check_idle_status();
    foreach (unmapped[k]) begin
      spi_write(unmapped[k], 32'hFFFFFFFF);
      expect_register(unmapped[k], 32'h0);
    end
    expect_register(SCRATCH, 32'h80000001);
    expect_register(CONTROL, 32'h1);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, THRESHOLD), 32'(THRESHOLD_RESET));

    // frames that end early are ignored
    spi_write(SCRATCH, 32'h12345678, 48);
    spi_write(SCRATCH, 32'h12345678, 20);
    expect_register(SCRATCH, 32'h80000001);

    // a read frame held past the end of the target's edge count
    expect_register(SCRATCH, 32'h80000001, '1, 140);
    expect_register(SCRATCH, 32'h80000001);
    reg_follows_core = 0;
    spi_require_ready = 1;

    // table load and read-back
    cfg = hex_table();
    configure(cfg);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int l = 0; l < LANES; l++)
        foreach (sample_words[w]) begin
          int word = sample_words[w];
          bit [31:0] low_half;
          bit [31:0] high_half;
          spi_read(table_address(p, l, word, 0), low_half);
          spi_read(table_address(p, l, word, 1), high_half);
          if ({high_half, low_half} !== cfg.table_word[p][l][word])
            fail($sformatf("table word %0d of partition %0d lane %0d reads %016h, expected %016h",
                           word, p, l, {high_half, low_half}, cfg.table_word[p][l][word]));
        end

    // Other accesses to the same partition between the two halves of a word must leave the
    // staged low half alone. Rotating the six neighbor fields changes every bit pattern but
    // not the neighbors.
    reg_follows_core = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int between = 0; between < 4; between++) begin
        int target = 96 * p + 24 * between + stim.random_below(24);
        int other = 96 * p + (target % 96 + 48) % 96;
        bit [63:0] word = entry_of(active_config, target);
        word[59:0] = {word[49:0], word[59:50]};
        spi_write(cell_table_address(target, 0), word[31:0]);
        case (between)
          0: spi_read(part_address(p, THRESHOLD), data);
          1: spi_write(part_address(p, THRESHOLD), 32'(active_config.threshold[p]));
          2: spi_read(cell_table_address(other, 1), data);
          default: spi_read(part_address(p, PSTATUS), data);
        endcase
        spi_write(cell_table_address(target, 1), word[63:32]);
        put_entry(active_config, target, word);
        rotated.push_back(target);
      end
    wait_no_pending();
    foreach (rotated[k]) begin
      bit [31:0] low_half;
      bit [31:0] high_half;
      spi_read(cell_table_address(rotated[k], 0), low_half);
      spi_read(cell_table_address(rotated[k], 1), high_half);
      if ({high_half, low_half} !== entry_of(active_config, rotated[k]))
        fail($sformatf("table word of cell %0d reads %016h after a split write, expected %016h",
                       rotated[k], {high_half, low_half}, entry_of(active_config, rotated[k])));
    end
    reg_follows_core = 0;

    // thresholds per partition
    set_thresholds(low_thresholds);
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      evt = stim.sparse_event(4, 20);
      send_event(evt);
    end
    wait_drained(10000);
    set_thresholds(default_thresholds);

    // enable off while idle holds the next event
    spi_write(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0);
    evt = stim.sparse_event(3, 10);
    send_event(evt);
    repeat (1500) @(posedge clk_core);
    if (source_beats_sent != 0 || evt_tready !== 1'b0)
      fail("event accepted while CONTROL.enable is 0");
    spi_write(CONTROL, 32'h1);
    wait_drained(5000);

    // enable off during an event ends the input at its last beat
    source_gap_percent = 90;
    started = items_started;
    evt = stim.sparse_event(3, 10);
    send_event(evt);
    evt = stim.sparse_event(3, 10);
    send_event(evt);
    wait (items_started == started + 1 && source_beats_sent >= 8);
    spi_write(CONTROL, 32'h0);
    wait (items_started == started + 2);
    repeat (1500) @(posedge clk_core);
    if (source_beats_sent != 0)
      fail("event accepted after CONTROL.enable was cleared");
    source_gap_percent = 0;
    spi_write(CONTROL, 32'h1);
    wait_drained(5000);

    // busy from the first beat of a lone event until it is sent
    sweep_status_read(-12, 12);

    // table rewrite while events run
    // Events arrive about as fast as they are processed, so few wait in the queues and each
    // rewrite window drains quickly.
    base = sent_events;
    source_gap_percent = 80;
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      // The watched cell joins the seed beside it through the full entry, but stays alone
      // through the rewritten one, whose only neighbor is empty.
      evt = stim.sparse_event(2, 10);
      evt.energy[cell_at(6, 8)] = 16'(30000 + 1000 * k);
      evt.energy[watched_cell] = 16'd3000;
      evt.energy[cell_at(4, 8)] = 16'd0;
      send_event(evt);
    end
    wait (sent_events >= base + 1);
    rewrite_during_traffic(watched_cell, table_entry('{cell_at(4, 8)}));
    rewrite_during_traffic(watched_cell, cfg.table_word[1][watched_cell % 96 / LANE_CELLS][watched_cell % 96 % LANE_CELLS]);
    source_gap_percent = 0;

    // Table reads at a fast register clock while events run. A read takes 69 core cycles, 11
    // more than a pass, so the answers land on every edge around the ready bit in turn.
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      send_event(stim.sparse_event(3, 10));
    spi_require_ready = 0;
    reg_follows_core = 1;
    for (int sample = 0; sample < PASS_CYCLES; sample++) begin
      int target = stim.random_below(REGION_CELLS);
      int half = sample % 2;
      bit [63:0] word = entry_of(active_config, target);
      bit ready;
      spi_read_once(table_address(target / 96, target % 96 / LANE_CELLS, target % 96 % LANE_CELLS, half), ready, data);
      if (ready && data !== word[32 * half +: 32])
        fail($sformatf("table half %0d of cell %0d reads %08h at a fast register clock, expected %08h",
                       half, target, data, word[32 * half +: 32]));
      not_ready += !ready;
    end
    reg_follows_core = 0;
    spi_require_ready = 1;
    $display("%0d of %0d fast table reads not ready", not_ready, PASS_CYCLES);
    wait_drained(20000);
    for (int w = 1; w <= window_id; w++)
      if (window_distinct[w] == 0)
        fail($sformatf("no event of rewrite %0d tells the two tables apart", w));
    check_counters();
    check_idle_status();
  endtask

  task automatic run_reset_core();
    config_t cfg;
    event_t evt;
    int started;
    int stalled;
    power_up();
    cfg = hex_table();
    configure(cfg);
    spi_write(part_address(1, THRESHOLD), 32'h20);
    active_config.threshold[1] = 16'h20;
    spi_write(SCRATCH, 32'h12345678);
    spi_write(CONTROL, 32'h1);

    // reset in the middle of an event's input, with outputs in flight
    sink_ready_percent = 60;
    source_gap_percent = 20;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      evt = stim.sparse_event(4, 10);
      send_event(evt);
    end
    wait (items_started == 4 && source_beats_sent >= 40);
    assert_core_reset();
    spi_require_ready = 1;
    expect_register(STATUS, CORE_RESET_WORD);
    expect_register(part_address(1, THRESHOLD), CORE_RESET_WORD);
    expect_register(SCRATCH, CORE_RESET_WORD);
    spi_require_ready = 0;
    repeat (20) @(posedge clk_core);
    fork
      release_core_reset();
      expect_register(CONTROL, 32'h1);
    join
    wait_drained(20000);
    if (expected_aborts != 1)
      fail("the event cut by the reset was not counted as malformed by the bench");
    check_counters();
    expect_register(part_address(1, THRESHOLD), 32'(THRESHOLD_RESET));
    expect_register(SCRATCH, 32'h0);
    expect_register(CONTROL, 32'h1);
    check_idle_status();

    // reset between events, with the next event on offer at the release
    source_gap_percent = 0;
    sink_ready_percent = 100;
    assert_core_reset();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      evt = stim.sparse_event(3, 10);
      send_event(evt);
    end
    repeat (40) @(posedge clk_core);
    release_core_reset();
    wait_drained(10000);
    check_counters();

    // Reset while the cluster stream is held by the sink. Two events fit the two accumulator
    // tables and five more the input queue, so at least seven are taken before evt_tready stays low.
    sink_ready_percent = 0;
    started = tlast_cycles.size();
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      evt = stim.sparse_event(5, 10);
      send_event(evt);
    end
    stalled = 0;
    while (stalled < 1000 && (source_active || source_queue.size() != 0)) begin
      @(posedge clk_core);
      stalled = evt_tready === 1'b1 ? 0 : stalled + 1;
    end
    $display("%0d events taken while the sink is held", tlast_cycles.size() - started);
    if (tlast_cycles.size() - started < 7)
      fail($sformatf("%0d events taken while the sink is held, expected at least 7", tlast_cycles.size() - started));
    assert_core_reset();
    sink_ready_percent = 100;
    repeat (10) @(posedge clk_core);
    release_core_reset();
    repeat (500) @(posedge clk_core);
    evt = stim.sparse_event(3, 10);
    send_event(evt);
    wait_drained(5000);
    check_counters();
    check_idle_status();
  endtask

  // Assert the register reset a given time after the posedge that samples frame edge `edge_index`.
  task automatic reset_register_domain_at(int edge_index, real delay_ns);
    wait (spi_edge == edge_index);
    #(delay_ns);
    rst_reg_n = 1'b0;
  endtask

  task automatic release_register_reset();
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // The target leaves reset two clk_reg edges after the release, so the first frame that it
  // decodes starts on the third.
  task automatic pulse_register_reset_release();
    release_register_reset();
    @(posedge clk_reg);
    @(posedge clk_reg);
  endtask

  task automatic run_reset_reg();
    config_t cfg;
    event_t evt;
    bit [31:0] old_value = 32'h0BADF00D;
    bit [31:0] data;
    int started;
    power_up();
    cfg = hex_table();
    configure(cfg);
    spi_write(part_address(2, THRESHOLD), 32'h30);
    active_config.threshold[2] = 16'h30;
    spi_write(SCRATCH, old_value);
    source_gap_percent = 30;
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      evt = stim.sparse_event(4, 10);
      send_event(evt);
    end
    wait (sent_events >= 2);

    // reset in the middle of a write frame: the write is lost
    /* verilator unroll_disable */
    for (int cut = 12; cut <= 46; cut += 17) begin
      fork
        spi_write(SCRATCH, 32'h11111111 * (cut % 15));
        reset_register_domain_at(cut, REG_PERIOD_NS / 4.0);
      join
      pulse_register_reset_release();
      expect_register(SCRATCH, old_value);
    end

    // reset just after a complete write frame: old or new value, never another
    /* verilator unroll_disable */
    for (int delay = 0; delay < 8; delay++) begin
      bit [31:0] new_value = stim.random32() | 32'h1;
      new_value ^= old_value;
      fork
        spi_write(SCRATCH, new_value);
        reset_register_domain_at(48, REG_PERIOD_NS * (0.25 + 0.5 * delay));
      join
      pulse_register_reset_release();
      spi_read(SCRATCH, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("SCRATCH %08h after a write of %08h cut by the register reset, old %08h",
                       data, new_value, old_value));
      old_value = data;
    end

    // reset in the middle of a read
    fork
      begin
        bit ready;
        spi_read_once(part_address(3, PSTATUS), ready, data);
      end
      reset_register_domain_at(40, REG_PERIOD_NS / 4.0);
    join

    // A write begun in the first cycle after the release, before the target leaves reset, is
    // ignored as a whole and the next frame is taken. The configuration is untouched.
    release_register_reset();
    spi_write(SCRATCH, 32'h5EED0001);
    expect_register(SCRATCH, old_value);
    spi_write(SCRATCH, 32'hC0FFEE11);
    expect_register(SCRATCH, 32'hC0FFEE11);
    expect_register(part_address(2, THRESHOLD), 32'h30);
    expect_register(CONTROL, 32'h1);
    wait_drained(30000);
    check_counters();
    check_idle_status();

    // A register reset while a core access waits: one table word stays pending until the lone
    // event ends, the next waits in partition 1, and a threshold write waits at the top. The
    // core finishes that write after the reset, and a write posted after the release must wait
    // for it instead of taking its acknowledge. The words and threshold are rewritten unchanged.
    reg_follows_core = 1;
    source_gap_percent = 0;
    started = tlast_cycles.size();
    send_event(stim.sparse_event(4, 10));
    wait (tlast_cycles.size() > started);
    write_table_word(1, 0, 5, cfg.table_word[1][0][5]);
    write_table_word(1, 0, 6, cfg.table_word[1][0][6]);
    fork
      spi_write(part_address(1, THRESHOLD), 32'(THRESHOLD_RESET));
      reset_register_domain_at(48, 8 * core_period_ns);
    join
    pulse_register_reset_release();
    spi_write(SCRATCH, 32'h600DF00D);
    expect_register(SCRATCH, 32'h600DF00D);
    reg_follows_core = 0;
    wait_drained(5000);
    check_counters();
  endtask

  task automatic run_overflow();
    config_t cfg;
    event_t evt;
    int seeds [$] = '{96, 80, 65, 64, 70, 90};
    power_up();
    cfg = hex_table();
    configure(cfg);
    foreach (seeds[k]) begin
      evt = stim.isolated_event(seeds[k], k % 2 == 0);
      send_event(evt);
    end
    evt = block_event(0, 15, 0, 23, 16'hFFFF);
    send_event(evt);
    // Saturating clusters among many isolated seeds, which evict their cache lines before they saturate.
    evt = block_event(11, 15, 0, 23, 16'hFFFF);
    /* verilator unroll_disable */
    for (int c = 0; c < 120; c++)
      if (c % 2 == 0 && c / 10 % 2 == 0)
        evt.energy[cell_at(c % 10, c / 10 * 2 % 24)] = 16'(stim.random_range(100, 65535));
    send_event(evt);
    evt = block_event(0, 15, 18, 23, 16'hFFFF);
    /* verilator unroll_disable */
    for (int c = 0; c < 144; c++)
      if (c % 2 == 0 && c / 16 % 2 == 0)
        evt.energy[cell_at(c % 16, c / 16)] = 16'(stim.random_range(100, 65535));
    send_event(evt);
    evt = block_event(8, 15, 0, 23, 16'hFFFF);
    /* verilator unroll_disable */
    for (int c = 0; c < 168; c++)
      if (c % 2 == 0 && c / 7 % 2 == 0)
        evt.energy[cell_at(c % 7, c / 7)] = 16'(stim.random_range(100, 65535));
    send_event(evt);

    send_event(stim.split_cluster_event());

    // Blocks of random extent and energy move the addition that first saturates.
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      evt = block_event(stim.random_range(0, 9), 15, stim.random_range(0, 12), 23, 16'hFFFF);
      /* verilator unroll_disable */
      for (int c = 0; c < REGION_CELLS; c++)
        if (evt.energy[c] != 0)
          evt.energy[c] = 16'(stim.random_range(40000, 65535));
      send_event(evt);
    end

    // labels dropped and seen again
    /* verilator unroll_disable */
    for (int colour = 0; colour < 3; colour++)
      send_event(stim.lattice_event(colour));
    wait_drained(30000);
    if (model_overflow < 4 || !saw_esum_saturated || !saw_xsum_saturated || !saw_ysum_saturated)
      fail("overflow events did not reach every limit in the model");
    if (model_dropped_repeats < 500)
      fail($sformatf("dropped labels came back only %0d times in the model", model_dropped_repeats));
    check_counters();
  endtask

  task automatic run_unsettled();
    config_t cfg;
    event_t evt;
    event_t empty;
    event_t held [$];
    int unsettled;
    power_up();
    cfg = hex_table();
    configure(cfg);
    evt = stim.chain_event('{8});
    send_event(evt);
    evt = stim.chain_event('{9});
    send_event(evt);
    evt = stim.sparse_event(4, 10);
    send_event(evt);
    evt = stim.chain_event('{8, 9, 12, 24, 3, 6, 8, 8});
    send_event(evt);
    evt = stim.chain_event('{8, 8, 8, 8, 8, 8, 8, 8});
    send_event(evt);
    evt = virus_event(0);
    send_event(evt);
    evt = stim.sparse_event(6, 10);
    send_event(evt);
    evt = stim.chain_event('{24, 24, 24, 24, 24, 24, 24, 24});
    send_event(evt);
    wait_drained(20000);

    // an unsettled event behind five empty ones, taken while the sink is held
    empty.energy = '{default: 0};
    repeat (5)
      held.push_back(empty);
    held.push_back(stim.chain_event('{24}));
    unsettled = model_unsettled;
    stall_sink(9000, held);
    if (model_unsettled != unsettled + 1)
      fail("the chain of 24 cells is expected to be unsettled");

    if (model_unsettled < 3 || model_unsettled == model_events)
      fail("unsettled run needs both settled and unsettled events in the model");
    check_counters();
    reg_follows_core = 1;
    expect_register(UNSETTLED_COUNT, 32'(model_unsettled));
    expect_register(EVENT_COUNT, 32'(model_events));
    reg_follows_core = 0;
  endtask

  task automatic run_forwarding();
    config_t cfg;
    event_t evt;
    power_up();
    cfg = rotate_neighbors(stim.add_cross_lane_links(forwarding_table()));
    cfg.threshold = '{16'd16, 16'd16, 16'd100, 16'd16};
    configure(cfg);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      evt = stim.random_event(k < 3 ? 60 : 90);
      send_event(evt);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      send_event(stim.rank_spread_event(70));
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      send_event(lane_ramp_event(lane));

    // High-rank labels left on the boundary rows must not reach the next event, in either direction.
    /* verilator unroll_disable */
    for (int side = 0; side < 2; side++) begin
      evt = block_event(0, 15, 4, 13, 16'hFFF0);
      send_event(evt);
      evt.energy = '{default: 0};
      /* verilator unroll_disable */
      for (int x = 0; x < 16; x++) begin
        evt.energy[cell_at(x, 6 - side)] = 16'(300 + 7 * x);
        evt.energy[cell_at(x, 12 - side)] = 16'(200 + 5 * x);
      end
      send_event(evt);
    end
    evt = block_event(0, 15, 0, 23, 16'hFFFF);
    send_event(evt);
    evt.energy = '{default: 0};
    /* verilator unroll_disable */
    for (int x = 0; x < 16; x += 3)
      for (int y = 5; y <= 18; y += 6)
        evt.energy[cell_at(x, y)] = 16'd40;
    send_event(evt);
    evt = stim.sparse_event(5, 10);
    send_event(evt);
    wait_drained(20000);
    check_counters();
  endtask

  task automatic run_accworst();
    config_t cfg;
    event_t evt;
    event_t empty;
    event_t held [$];
    power_up();
    cfg = hex_table();
    configure(cfg);
    sink_ready_percent = 40;
    /* verilator unroll_disable */
    for (int k = 0; k < 9; k++) begin
      evt = stim.stripe_event(k % 5);
      send_event(evt);
    end
    wait_drained(60000);
    $display("FIGURE event_interval_cycles %0.1f", mean_interval(4));

    // A sink far slower than the partitions keeps egress waiting for the accumulator, so it
    // resumes at every point of the schedule, the split included.
    sink_ready_percent = 6;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++)
      send_event(stim.lattice_event(k % 3));
    wait_drained(60000);

    // Events without energy give no contribution, so only the count of events held can stop the
    // input. Nine are offered to a sink held for 9,000 cycles, then sixteen to one held for
    // 20,000, long after the block has taken all it may.
    empty.energy = '{default: 0};
    repeat (9)
      held.push_back(empty);
    stall_sink(9000, held);
    repeat (3)
      send_event(stim.sparse_event(3, 10));
    wait_drained(10000);
    held.delete();
    repeat (16)
      held.push_back(empty);
    stall_sink(20000, held);
    repeat (3)
      send_event(stim.sparse_event(3, 10));
    wait_drained(10000);
    check_counters();
  endtask

  // The test ends with w0 and r0 on every word, so a table word written before it reads 0 after it.
  function automatic int marked_word(int part, int lane);
    return ((part * LANES + lane) * 6 + 5) % LANE_CELLS;
  endfunction

  task automatic run_mbist();
    event_t evt;
    longint start;
    power_up();

    // one word of every table written, then the mode entered under a core reset
    reg_follows_core = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int l = 0; l < LANES; l++)
        write_table_word(p, l, marked_word(p, l), {stim.random32(), stim.random32()} | 64'h1);
    wait_no_pending();
    reg_follows_core = 0;
    assert_core_reset();
    bist_mode = 1'b1;
    repeat (10) @(posedge clk_core);
    release_core_reset();

    evt = stim.sparse_event(3, 10);
    send_event(evt);
    if (bist_done !== 1'b0)
      fail("bist_done high right after the core reset release");
    start = core_cycle;
    while (bist_done !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 40000) begin
        fail("bist_done not high after 40000 cycles");
        break;
      end
    end
    $display("memory BIST took %0d cycles", core_cycle - start);
    if (bist_fail !== 1'b0)
      fail("bist_fail high with fault-free memories");
    expect_register(STATUS, 32'h2, 32'h8000_0006);
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      expect_register(part_address(p, PSTATUS), 32'(p << 4) | 32'h4, 32'h3C);
    repeat (100) @(posedge clk_core);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail changed after the end of the test");
    if (source_beats_sent != 0 || sent_events != 0)
      fail("event accepted in memory BIST mode");

    // leave the mode under reset and prove the block works
    source_flush = 1;
    wait (source_active == 0);
    assert_core_reset();
    bist_mode = 1'b0;
    repeat (10) @(posedge clk_core);
    release_core_reset();
    reg_follows_core = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < PARTS; p++)
      for (int l = 0; l < LANES; l++)
        for (int half = 0; half < 2; half++)
          expect_register(table_address(p, l, marked_word(p, l), half), 32'h0);
    reg_follows_core = 0;
    evt.energy = '{default: 0};
    send_event(evt);
    send_event(evt);
    wait_drained(5000);
    check_counters();
  endtask

  // Good events carry no energy, so any beat left over from a discarded event shows as a cluster.
  task automatic run_malformed();
    event_t empty;
    empty.energy = '{default: 0};
    power_up();
    send_event(empty);
    send_malformed(stim.random_event(50), EARLY_LAST, 50);
    send_event(empty);
    send_malformed(stim.random_event(50), MISSING_LAST, 103);
    send_event(empty);
    send_malformed(stim.random_event(50), EARLY_LAST, 1);
    send_event(empty);
    send_event(empty);
    send_malformed(stim.random_event(50), EARLY_LAST, 95);
    send_malformed(stim.random_event(50), MISSING_LAST, 97);
    send_event(empty);
    send_malformed(stim.random_event(50), MISSING_LAST, 192);
    send_event(empty);
    wait_drained(20000);
    if (expected_aborts != 6)
      fail($sformatf("bench counted %0d malformed events, expected 6", expected_aborts));
    check_counters();
    check_idle_status();
  endtask

  `include "table_rewrite.sv"
  `include "reset_skew.sv"

  // MAIN
  initial begin
    int seed;
    int model_errors;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      for (int k = 0; k < test_name.len(); k++)
        seed = seed * 31 + int'(test_name[k]);
    stim = new(seed);
    reset_thresholds();
    foreach (window_switched[w]) begin
      window_switched[w] = 0;
      window_distinct[w] = 0;
    end

    model_errors = self_check();
    if (model_errors != 0)
      fail($sformatf("reference model self-check: %0d errors", model_errors));

    case (test_name)
      "spi":        watchdog_ns = 2.0e6;
      "reset_core": watchdog_ns = 1.0e6;
      "reset_reg":  watchdog_ns = 1.0e6;
      "idle":       watchdog_ns = 0.4e6;
      "accworst":   watchdog_ns = 1.0e6;
      "mbist":      watchdog_ns = 0.4e6;
      "virus":      watchdog_ns = 4.0e6;
      "malformed":  watchdog_ns = 0.4e6;
      default:      watchdog_ns = 0.8e6;
    endcase

    case (test_name)
      "sustained":  run_sustained();
      "virus":      run_virus();
      "idle":       run_idle();
      "spi":        begin run_spi(); rewrite_under_traffic(); end
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "overflow":   run_overflow();
      "unsettled":  run_unsettled();
      "forwarding": run_forwarding();
      "accworst":   run_accworst();
      "mbist":      run_mbist();
      "malformed":  run_malformed();
      "table_rewrite": run_table_rewrite();
      "reset_skew": run_reset_skew();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // late or extra output
    repeat (500) @(posedge clk_core);
    if (sink_beats.size() != 0)
      fail($sformatf("%0d beats left without clu_tlast", sink_beats.size()));
    $display("%s: %0d events checked, %0d unsettled, %0d overflowed, %0d malformed",
             test_name, model_events, model_unsettled, model_overflow, expected_aborts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
