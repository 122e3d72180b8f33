Killinite-CLU interface
=======================

Top ports (clu_top)
-------------------

=================  =====  =====  ==========  ==============================================
port               dir    width  clock       function
=================  =====  =====  ==========  ==============================================
clk_core           in     1      --          core clock, 150 MHz
clk_reg            in     1      --          register clock, 25 MHz, free-running
scan_clk           in     1      --          scan shift clock, 25 MHz
rst_core_n         in     1      async       core reset, low active
rst_reg_n          in     1      async       register-domain reset, low active
evt_tdata          in     64     clk_core    event beat, four 16-bit energies
evt_tvalid         in     1      clk_core
evt_tready         out    1      clk_core
evt_tlast          in     1      clk_core    beat 95 of an event
clu_tdata          out    64     clk_core    header or cluster beat
clu_tvalid         out    1      clk_core
clu_tready         in     1      clk_core
clu_tlast          out    1      clk_core    last beat of an event
spi_cs_n           in     1      clk_reg     frame select, low active
spi_mosi           in     1      clk_reg
spi_miso           out    1      clk_reg
test_mode          in     1      static      scan clock and reset bypass
scan_en            in     1      scan_clk    shift enable
scan_in            in     8      scan_clk
scan_out           out    8      scan_clk
bist_mode          in     1      static      memory BIST after the core reset's release
bist_done          out    1      clk_core
bist_fail          out    1      clk_core
=================  =====  =====  ==========  ==============================================

Partition ports (clu_part)
--------------------------

All are on ``clk_core`` except ``part_id``, ``test_mode`` and
``bist_mode`` (static). ``H`` is ``64 * LANES``, 128 at two lanes.

================  =====  =====  ==============================================
port              dir    width  function
================  =====  =====  ==============================================
clk_core          in     1      clock (the scan clock in shift mode)
rst_n             in     1      reset, low active, released synchronously
part_id           in     2      partition number, tied at the top
ing_valid         in     1      ingress word valid
ing_ready         out    1
ing_data          in     32     two energies, ``local 2w`` in 15:0
ing_last          in     1      last (48th) word of the partition's portion
ing_abort         in     1      discard the open event slot
egr_valid         out    1      egress word valid
egr_ready         in     1
egr_data          out    32     ``{label, local, share}``
egr_last          out    1      terminator of the event's contributions
halo_out_data     out    H      states toward the row neighbors
halo_out_valid    out    1      any slot valid
halo_in_data      in     H      states from the row neighbors
halo_in_valid     in     1      any slot valid
seq_start         in     1      start the next event (one-cycle pulse)
seq_room          out    1      ready to start an event
seq_changed       out    1      with seq_done: event unsettled
seq_done          out    1      split finished (one-cycle pulse)
cfg_valid         in     1      configuration request
cfg_write         in     1      1 write, 0 read
cfg_addr          in     12
cfg_wdata         in     32
cfg_ready         out    1
cfg_rvalid        out    1      read answer (one-cycle pulse)
cfg_rdata         out    32
test_mode         in     1
scan_en           in     1
scan_in           in     4
scan_out          out    4
bist_mode         in     1
bist_done         out    1
bist_fail         out    1
================  =====  =====  ==============================================
