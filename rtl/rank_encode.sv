// Log rank of a cell energy: highest set bit and the four bits below it.
module rank_encode
  import clu_pkg::*;
(
  input  logic [ENERGY_W-1:0] energy,
  output logic [RANK_W-1:0]   rank
);

  logic [3:0]  zeros;
  logic [11:0] shift8;     // bits 15:4 after the first step
  logic [7:0]  shift4;     // bits 15:8
  logic [5:0]  shift2;     // bits 15:10
  logic [4:0]  normal;     // bits 15:11

  // NORMALISE
  always_comb begin
    zeros[3] = (energy[15:8] == 8'd0);
    shift8 = zeros[3] ? {energy[7:0], 4'd0} : energy[15:4];

    zeros[2] = (shift8[11:8] == 4'd0);
    shift4 = zeros[2] ? shift8[7:0] : shift8[11:4];

    zeros[1] = (shift4[7:6] == 2'd0);
    shift2 = zeros[1] ? shift4[5:0] : shift4[7:2];

    zeros[0] = !shift2[5];
    normal = zeros[0] ? shift2[4:0] : shift2[5:1];
  end

  // RANK
  // The top bit position is 15 minus the leading zeros, which is their complement.
  assign rank = normal[4] ? {~zeros, normal[3:0]} : '0;

endmodule
