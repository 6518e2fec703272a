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
  logic partial_valid;

  // track valid samples
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      edge_valid <= in_valid;
      horizontal_valid <= edge_valid;
      partial_valid <= horizontal_valid;
      out_valid <= partial_valid;
    end
  end

  // gate stage clocks
  logic edge_clock;
  logic horizontal_clock;
  logic partial_clock;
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

  bevp_clock_gate u_partial_gate (
    .clk(clk),
    .enable(horizontal_valid),
    .test_enable(scan_en),
    .gated_clock(partial_clock)
  );

  bevp_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clock(vertical_clock)
  );

  // Take differences first, so that a = 64 P00 + (P01 - P00) fx and
  // b - a = 64 (P10 - P00) + (P11 - P10 - P01 + P00) fx each need one 6-bit
  // multiply, and s = 64 a + (b - a) fy needs one more.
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
  logic signed [14:0] top_sum;
  logic signed [15:0] step_sum;
  logic signed [14:0] top_row;
  logic signed [15:0] row_step;
  logic        [5:0]  horizontal_fy;

  // Sum shifted rows rather than using a product operator, so that synthesis
  // builds one carry-save tree with a single carry-propagate adder.
  always_comb begin
    top_sum = 15'(base) <<< 6;
    step_sum = 16'(left_step) <<< 6;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      top_sum = top_sum + (edge_fx[bit_index] ? 15'(top_step) <<< bit_index : 15'sd0);
      step_sum = step_sum + (edge_fx[bit_index] ? 16'(cross_step) <<< bit_index : 16'sd0);
    end
  end

  always_ff @(posedge horizontal_clock) begin
    top_row <= top_sum;
    row_step <= step_sum;
    horizontal_fy <= edge_fy;
  end

  // Blend along y in two halves, one per fy bit group, with half an output
  // step added for rounding. The final add gets a stage of its own because
  // one carry-save tree with its carry-propagate adder missed the period.
  logic signed [19:0] low_half;
  logic signed [19:0] high_half;
  logic signed [19:0] low_partial;
  logic signed [19:0] high_partial;

  always_comb begin
    low_half = (20'(top_row) <<< 6) + 20'sd128;
    high_half = 20'sd0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      low_half = low_half + (horizontal_fy[bit_index] ? 20'(row_step) <<< bit_index : 20'sd0);
      high_half = high_half + (horizontal_fy[bit_index + 3] ? 20'(row_step) <<< (bit_index + 3) : 20'sd0);
    end
  end

  always_ff @(posedge partial_clock) begin
    low_partial <= low_half;
    high_partial <= high_half;
  end

  // add the halves
  logic signed [19:0] blend;
  logic               tie;

  assign blend = low_partial + high_partial;

  // Clear the result's low bit on an exact half, which gives round half to
  // even after the added half has carried into an odd quotient.
  assign tie = blend[7:0] == 8'd0;

  always_ff @(posedge vertical_clock) begin
    out_value <= {blend[19:9], blend[8] & ~tie};
  end

endmodule
