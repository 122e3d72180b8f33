// Ingress: writes event energies into the five slots of the input queue.
module ingress
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [31:0] ing_data,
  input  logic        ing_last,
  input  logic        ing_abort,

  input  logic        load_active,
  input  logic        run_start,
  input  logic        slot_free,     // egress of the oldest event has ended
  output logic        event_ready,
  output logic [7:0]  run_base,

  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  localparam logic [2:0] SLOTS = 3'd5;

  logic [2:0] write_slot;
  logic [5:0] word_count;
  logic [2:0] slots_used;       // complete events not yet freed
  logic [2:0] slots_ready;      // complete events not yet loaded
  logic [2:0] load_slot;
  logic       take;
  logic       complete;
  logic       control_clk;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == SLOTS - 3'd1) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return {slot, 5'd0} + {1'b0, slot, 4'd0};
  endfunction

  // HANDSHAKE
  assign ing_ready = !bist_mode && !load_active && (slots_used != SLOTS);
  assign take = ing_valid && ing_ready && !ing_abort;
  assign complete = take && ing_last;
  assign event_ready = (slots_ready != 3'd0);

  // INGRESS CLOCK
  // The clock also runs during reset, so that the registers are reset where rst_n never falls in
  // simulation.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || ing_valid || ing_abort || write_en || run_start || slot_free),
    .test_enable (scan_en),
    .clk_gated   (control_clk)
  );

  // SLOTS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      word_count <= 6'd0;
      slots_used <= 3'd0;
      slots_ready <= 3'd0;
      load_slot <= 3'd0;
      run_base <= 8'd0;
    end else begin
      if (ing_abort || complete) begin
        word_count <= 6'd0;
      end else if (take) begin
        word_count <= word_count + 6'd1;
      end
      if (complete) begin
        write_slot <= next_slot(write_slot);
      end
      slots_used <= slots_used + 3'(complete) - 3'(slot_free);
      slots_ready <= slots_ready + 3'(complete) - 3'(run_start);
      if (run_start) begin
        load_slot <= next_slot(load_slot);
        run_base <= slot_base(load_slot);
      end
    end
  end

  // QUEUE WRITE
  // The write is registered so that the queue pins see no path from the partition inputs.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= take;
    end
  end

  logic write_clk;

  clock_gate u_gate (
    .clk         (control_clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= slot_base(write_slot) + {2'd0, word_count};
    write_data <= ing_data;
  end

endmodule
