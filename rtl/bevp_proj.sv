// Cell projection

module bevp_proj
  import bevp_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [215:0]          in_coefficients,
  input  logic [9:0]            in_cell_x,
  input  logic [9:0]            in_cell_y,
  input  logic [6:0]            width_tiles,
  input  logic [6:0]            height_tiles,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_sample_valid,
  output logic [8:0]            out_x0,
  output logic [8:0]            out_y0,
  output logic [5:0]            out_fx,
  output logic [5:0]            out_fy
);

  localparam int RECIP_LATENCY = 4;

  // carry valid and side fields
  logic [PROJ_LATENCY-2:0] valid_pipe;
  logic [SIDE_WIDTH-1:0]   side_pipe [PROJ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[PROJ_LATENCY-3:0], in_valid};
      out_valid <= valid_pipe[PROJ_LATENCY-2];
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int stage = 1; stage < PROJ_LATENCY - 1; stage++) begin
      side_pipe[stage] <= side_pipe[stage - 1];
    end
    out_side <= side_pipe[PROJ_LATENCY-2];
  end

  // Split each coordinate into 5-bit halves, so that every product in the
  // first stage has five partial products. Rows are u, v and d.
  logic signed [28:0] x_low    [3];
  logic signed [28:0] x_high   [3];
  logic signed [28:0] y_low    [3];
  logic signed [28:0] y_high   [3];
  logic signed [23:0] constant [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      x_low[row] <= $signed(in_coefficients[72*row +: 24]) * $signed({1'b0, in_cell_x[4:0]});
      x_high[row] <= $signed(in_coefficients[72*row +: 24]) * $signed({1'b0, in_cell_x[9:5]});
      y_low[row] <= $signed(in_coefficients[72*row+24 +: 24]) * $signed({1'b0, in_cell_y[4:0]});
      y_high[row] <= $signed(in_coefficients[72*row+24 +: 24]) * $signed({1'b0, in_cell_y[9:5]});
      constant[row] <= $signed(in_coefficients[72*row+48 +: 24]);
    end
  end

  // sum numerators and denominator
  logic signed [34:0] row_sum [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      row_sum[row] <= 35'(x_low[row]) + (35'(x_high[row]) <<< 5) + 35'(y_low[row]) + (35'(y_high[row]) <<< 5) + 35'(constant[row]);
    end
  end

  // take the reciprocal
  logic [16:0] reciprocal;
  logic [5:0]  position;

  bevp_recip u_recip (
    .clk(clk),
    .in_denominator(row_sum[2][33:0]),
    .out_reciprocal(reciprocal),
    .out_position(position)
  );

  // wait for the reciprocal
  logic signed [34:0] numerator_pipe [RECIP_LATENCY][2];
  logic               positive_pipe  [RECIP_LATENCY];

  always_ff @(posedge clk) begin
    numerator_pipe[0][0] <= row_sum[0];
    numerator_pipe[0][1] <= row_sum[1];
    positive_pipe[0] <= ~row_sum[2][34] & (row_sum[2] != '0);
    for (int stage = 1; stage < RECIP_LATENCY; stage++) begin
      numerator_pipe[stage] <= numerator_pipe[stage - 1];
      positive_pipe[stage] <= positive_pipe[stage - 1];
    end
  end

  // multiply by the reciprocal halves
  logic signed [43:0] product_low  [2];
  logic signed [42:0] product_high [2];
  logic               product_positive;
  logic [5:0]         product_position;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      product_low[axis] <= numerator_pipe[RECIP_LATENCY-1][axis] * $signed({1'b0, reciprocal[8:0]});
      product_high[axis] <= numerator_pipe[RECIP_LATENCY-1][axis] * $signed({1'b0, reciprocal[16:9]});
    end
    product_positive <= positive_pipe[RECIP_LATENCY-1];
    product_position <= position;
  end

  // add the product halves
  logic signed [51:0] coordinate_product [2];
  logic               shift_positive;
  logic [5:0]         shift_position;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      coordinate_product[axis] <= 52'(product_low[axis]) + (52'(product_high[axis]) <<< 9);
    end
    shift_positive <= product_positive;
    shift_position <= product_position;
  end

  // scale to six fraction bits and check the footprint
  logic signed [51:0] coordinate [2];
  logic [9:0]         x_limit;
  logic [9:0]         y_limit;
  logic               on_map;

  assign coordinate[0] = coordinate_product[0] >>> (shift_position + 6'd10);
  assign coordinate[1] = coordinate_product[1] >>> (shift_position + 6'd10);
  assign x_limit = {width_tiles, 3'b000} - 10'd2;
  assign y_limit = {height_tiles, 3'b000} - 10'd2;
  assign on_map = (coordinate[0][51:15] == '0) & ({1'b0, coordinate[0][14:6]} <= x_limit)
                & (coordinate[1][51:15] == '0) & ({1'b0, coordinate[1][14:6]} <= y_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_sample_valid <= 1'b0;
    end else begin
      out_sample_valid <= shift_positive & on_map;
    end
  end

  always_ff @(posedge clk) begin
    out_x0 <= coordinate[0][14:6];
    out_y0 <= coordinate[1][14:6];
    out_fx <= coordinate[0][5:0];
    out_fy <= coordinate[1][5:0];
  end

endmodule
