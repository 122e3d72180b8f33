  // TABLE REWRITE UNDER TRAFFIC
  localparam int REWRITE_GAP_CYCLES = 1200;       // two event schedules between accepted last beats

  // A partition may hold its configuration port for up to an event, and a frame sent meanwhile
  // can be dropped. A lost low half would leave the next high half to pair with a stale staged
  // low, so each word ends with a read of its partition's PSTATUS, which answers only once the
  // port is free.
  task automatic rewrite_word(int cell_index, int high_halves);
    bit [63:0] word = entry_of(active_config, cell_index);
    bit [31:0] status;
    spi_write(cell_table_address(cell_index, 0), word[31:0]);
    repeat (high_halves)
      spi_write(cell_table_address(cell_index, 1), word[63:32]);
    spi_read(part_address(cell_index / 96, PSTATUS), status);
  endtask

  // Every word is written with the value it already holds, so the model stays exact while the
  // high halves land at every point of the event schedule. Repeated high halves of one word
  // come faster than an event, so the later ones wait behind a pending word.
  task automatic rewrite_under_traffic();
    bit writing = 1;
    bit previous_require = spi_require_ready;
    int rewritten [$];
    spi_require_ready = 0;
    fork
      begin
        int taken = tlast_cycles.size();
        longint last_taken = core_cycle;
        while (writing) begin
          if (source_queue.size() < 2)
            send_event(stim.sparse_event(stim.random_range(2, 6), 10));
          @(posedge clk_core);
          if (tlast_cycles.size() != taken) begin
            taken = tlast_cycles.size();
            last_taken = core_cycle;
          end else if (core_cycle - last_taken > REWRITE_GAP_CYCLES) begin
            fail($sformatf("no event taken for %0d cycles while table words are written", REWRITE_GAP_CYCLES));
            last_taken = core_cycle;
          end
        end
      end
      begin
        // register clock at 40 ns, high halves 2 us apart
        /* verilator unroll_disable */
        for (int p = 0; p < PARTS; p++) begin
          rewritten.push_back(96 * p + LANE_CELLS * (p % LANES) + stim.random_below(LANE_CELLS));
          rewrite_word(rewritten[$], 3);
        end

        // register clock copying the core clock, high halves 50 core cycles apart
        reg_follows_core = 1;
        /* verilator unroll_disable */
        for (int k = 0; k < 4 * PARTS; k++) begin
          rewritten.push_back(96 * (k % PARTS) + LANE_CELLS * (k / PARTS % LANES) + stim.random_below(LANE_CELLS));
          rewrite_word(rewritten[$], 4);
        end
        writing = 0;
      end
    join
    wait_drained(20000);
    wait_no_pending();

    foreach (rewritten[k]) begin
      bit [63:0] word = entry_of(active_config, rewritten[k]);
      expect_register(cell_table_address(rewritten[k], 0), word[31:0]);
      expect_register(cell_table_address(rewritten[k], 1), word[63:32]);
    end
    reg_follows_core = 0;
    spi_require_ready = previous_require;
    check_counters();
    check_idle_status();
  endtask

  // Sign-off takes at most twelve runs, so the spi run ends with the same rewrite. This test
  // repeats it alone on a freshly loaded table.
  task automatic run_table_rewrite();
    power_up();
    configure(hex_table());
    rewrite_under_traffic();
  endtask
