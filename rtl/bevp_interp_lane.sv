// Bilinear interpolation lane

module bevp_interp_lane
  import bevp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_p00,
  input  logic [7:0]  in_p01,
  input  logic [7:0]  in_p10,
  input  logic [7:0]  in_p11,
  input  logic [5:0]  in_fx,
  input  logic [5:0]  in_fy,
  output logic        out_valid,
  output logic [11:0] out_value
);

  logic edge_valid;
  logic horizontal_valid;

  // track valid samples
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      edge_valid <= in_valid;
      horizontal_valid <= edge_valid;
      out_valid <= horizontal_valid;
    end
  end

  // gate stage clocks
  logic edge_clock;
  logic horizontal_clock;
  logic vertical_clock;

  bevp_clock_gate u_edge_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(edge_clock)
  );

  bevp_clock_gate u_horizontal_gate (
    .clk(clk),
    .enable(edge_valid),
    .test_enable(scan_en),
    .gated_clock(horizontal_clock)
  );

  bevp_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(horizontal_valid),
    .test_enable(scan_en),
    .gated_clock(vertical_clock)
  );

  // Take differences so that the next stage forms a and b - a with one 6-bit
  // multiply each, leaving the vertical step a single multiply-add.
  logic signed [7:0] base;
  logic signed [8:0] top_step;
  logic signed [8:0] left_step;
  logic signed [9:0] cross_step;
  logic        [5:0] edge_fx;
  logic        [5:0] edge_fy;

  always_ff @(posedge edge_clock) begin
    base <= in_p00;
    top_step <= 9'($signed(in_p01)) - 9'($signed(in_p00));
    left_step <= 9'($signed(in_p10)) - 9'($signed(in_p00));
    cross_step <= 10'($signed(in_p11)) - 10'($signed(in_p10)) - 10'($signed(in_p01)) + 10'($signed(in_p00));
    edge_fx <= in_fx;
    edge_fy <= in_fy;
  end

  // blend along x
  logic signed [14:0] top_row;
  logic signed [15:0] row_step;
  logic        [5:0]  horizontal_fy;

  always_ff @(posedge horizontal_clock) begin
    top_row <= (15'(base) <<< 6) + 15'(top_step * $signed({1'b0, edge_fx}));
    row_step <= (16'(left_step) <<< 6) + 16'(cross_step * $signed({1'b0, edge_fx}));
    horizontal_fy <= edge_fy;
  end

  // blend along y
  logic signed [19:0] blend;
  logic               round_up;
  logic        [11:0] quotient;

  assign blend = (20'(top_row) <<< 6) + 20'(row_step * $signed({1'b0, horizontal_fy}));

  // round half to even
  assign quotient = blend[19:8];
  assign round_up = blend[7] & (blend[8] | (|blend[6:0]));

  always_ff @(posedge vertical_clock) begin
    out_value <= quotient + 12'(round_up);
  end

endmodule
