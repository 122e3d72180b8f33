  // RESET SKEW
  // A wrapper that forces one unit's reset early or late listens for skew_point before each
  // core reset of this run. It sets skew_requests at the start and answers each request in
  // skew_answered.
  event skew_point;
  int skew_requests = 0;                          // one for each unit and model
  int skew_request = -1;                          // the unit and model of the next reset
  int skew_answered = -1;

  localparam int SKEW_START = 7;                  // from the last beat to the start on idle partitions
  localparam int SKEW_SCHEDULE = EVENT_CYCLES + 3; // from start to start of events back to back
  localparam int SKEW_READ_EDGE = 30;             // frame edge of the timed table read that the reset follows
  localparam int SKEW_READ_LEAD = 32;             // core cycles from the frame's start to that edge

  // Each unit and model is skewed twice, while a third event runs behind two that the sink
  // holds back. In its load pass the egress waits only for the queues. In an iteration pass a
  // table word written behind it is pending and the cluster table takes the second event.
  // Both times the sorter scans the first event, let go just before the reset, and a table
  // read of partition 0 waits for its lane.
  task automatic skew_round(int request, bit pending);
    int lane = request % LANES;
    int word = stim.random_below(LANE_CELLS);
    int cell_index = lane * LANE_CELLS + word;
    bit [63:0] kept = entry_of(active_config, cell_index);
    int read_index = lane * LANE_CELLS + stim.random_below(LANE_CELLS);
    int reset_cycle = (pending ? PASS_CYCLES * stim.random_range(5, 6) : 0) + stim.random_range(14, 34);
    int taken = tlast_cycles.size();
    longint start;
    bit [31:0] status;
    bit [31:0] low_half;
    bit [31:0] high_half;

    // traffic
    sink_ready_percent = 0;
    reg_follows_core = 1;
    send_event(stim.isolated_event(80, 1));
    send_event(virus_event(request[0]));
    send_event(stim.sparse_event(6, 10));
    repeat (2)
      send_event(stim.isolated_event(80, 1));
    wait (tlast_cycles.size() > taken);
    start = tlast_cycles[taken] + SKEW_START + 2 * SKEW_SCHEDULE;

    // pending word
    if (pending) begin
      wait (core_cycle >= start + 20);
      write_table_word(0, lane, word, no_neighbors());
      spi_read(part_address(0, PSTATUS), status);
      if (status[1:0] != 2'b11)
        fail($sformatf("PSTATUS %08h: partition 0 holds no pending word behind a running event", status));
    end

    // timed read and reset
    if (core_cycle > start + reset_cycle - SKEW_READ_LEAD)
      fail($sformatf("the table read of skew request %0d starts %0d cycles late", request,
                     core_cycle - (start + reset_cycle - SKEW_READ_LEAD)));
    wait (core_cycle >= start + reset_cycle - SKEW_READ_LEAD);
    sink_ready_percent = 100;
    fork
      begin
        bit ready;
        bit [31:0] data;
        spi_read_once(cell_table_address(read_index, stim.random_below(2)), ready, data);
      end
      begin
        wait (spi_edge == SKEW_READ_EDGE);
        @(negedge clk_core);
        skew_request = request;
        ->skew_point;
        assert_core_reset();
        // A unit held out of the reset drives its outputs through the first edge, so
        // evt_tready and clu_tvalid are checked from the second.
        reset_check_from = 2;
      end
    join
    repeat (20) @(posedge clk_core);
    release_core_reset();
    if (skew_answered != request)
      fail($sformatf("no wrapper answered skew request %0d", request));

    // The pending word is lost, and every later event reads the tables as they were.
    repeat (10) @(posedge clk_core);
    if (pending) begin
      spi_read(cell_table_address(cell_index, 0), low_half);
      spi_read(cell_table_address(cell_index, 1), high_half);
      if ({high_half, low_half} !== kept) begin
        fail($sformatf("table word of cell %0d reads %016h after the reset, expected %016h (the pending word is lost)",
                       cell_index, {high_half, low_half}, kept));
        write_table_word(0, lane, word, kept);
        wait_no_pending();
      end
    end
    send_event(virus_event(!request[0]));
    wait_drained(30000);

    // Each event sent swaps the cluster tables. The next round needs the first table to take
    // its first event, so that the sorter reads one table while the cache writes the other.
    if (sent_events % 2 == 1) begin
      send_event(stim.sparse_event(2, 10));
      wait_drained(10000);
    end
    check_counters();
  endtask

  task automatic run_reset_skew();
    watchdog_ns = 4.0e6;
    power_up();
    if (skew_requests == 0) begin
      fail("no reset skew wrapper: the run needs tb/reset_skew_tb.sv as its top");
      return;
    end
    configure(hex_table());
    /* verilator unroll_disable */
    for (int request = 0; request < skew_requests; request++) begin
      skew_round(request, 0);
      skew_round(request, 1);
    end
    reg_follows_core = 0;
    check_idle_status();
  endtask
