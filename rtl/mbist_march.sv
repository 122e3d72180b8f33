// March C- test of one SRAM port with all-zero and all-one words.
module mbist_march #(
  parameter int ADDR_W = 6,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              men,
  output logic              wen,
  output logic              ren,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] din,
  input  logic [DATA_W-1:0] dout,
  output logic              done,
  output logic              fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              running;
  logic              finished;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] address;
  logic              value;

  logic              element_reads;
  logic              element_writes;
  logic              read_value;
  logic              write_value;
  logic              descending;
  logic              op_read;
  logic              op_value;
  logic              last_address;
  logic              element_end;

  logic              read_issued;
  logic              read_expect;
  logic              check_valid;
  logic              check_expect;
  logic [DATA_W-1:0] dout_pins;

  // ELEMENT DECODE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  always_comb begin
    element_reads = (element != 3'd0);
    element_writes = (element != LAST_ELEMENT);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
    descending = (element == 3'd3) || (element == 3'd4);

    op_read = element_reads && !second_op;
    op_value = op_read ? read_value : write_value;
    last_address = descending ? (address == '0) : (address == '1);
    element_end = last_address && (second_op || !(element_reads && element_writes));
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!running && !finished) begin
      running <= start;
    end else if (running) begin
      if (element_reads && element_writes && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            finished <= 1'b1;
          end
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
      value <= 1'b0;
    end else begin
      men <= running;
      wen <= running && !op_read;
      ren <= running && op_read;
      addr <= address;
      value <= op_value;
    end
  end

  assign din = {DATA_W{value}};

  // CHECK
  // A read issued in cycle n is captured at the pins at the end of n+1 and compared in n+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_expect <= 1'b0;
      check_valid <= 1'b0;
      check_expect <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      read_issued <= ren;
      read_expect <= value;
      check_valid <= read_issued;
      check_expect <= read_expect;
      if (check_valid && (dout_pins != {DATA_W{check_expect}})) begin
        fail <= 1'b1;
      end
      done <= finished && !men && !read_issued && !check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout_pins <= dout;
    end
  end

endmodule
