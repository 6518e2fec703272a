// Bank to lane crossbar

module bevp_xbar
  import bevp_pkg::*;
(
  input  logic [3:0][127:0]      bank_data,
  input  logic                   x_odd,
  input  logic                   y_odd,
  output logic [LANES-1:0][7:0]  p00,
  output logic [LANES-1:0][7:0]  p01,
  output logic [LANES-1:0][7:0]  p10,
  output logic [LANES-1:0][7:0]  p11
);

  // Each footprint pixel lies in the bank of its own row and column parity.
  assign p00 = bank_data[{y_odd, x_odd}];
  assign p01 = bank_data[{y_odd, ~x_odd}];
  assign p10 = bank_data[{~y_odd, x_odd}];
  assign p11 = bank_data[{~y_odd, ~x_odd}];

endmodule
