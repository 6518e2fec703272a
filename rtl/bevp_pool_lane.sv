// Pooling lane

module bevp_pool_lane
  import bevp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sample_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [11:0] in_value,
  input  logic [16:0] final_recip,
  output logic        out_valid,
  output logic [7:0]  out_max,
  output logic [7:0]  out_mean
);

  logic take;
  logic seen;
  logic cell_done;
  logic product_valid;
  logic rounding_valid;

  assign take = in_valid & in_sample_valid;

  // track cells and valid results
  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b0;
      cell_done <= 1'b0;
      product_valid <= 1'b0;
      rounding_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        seen <= take | (seen & ~in_first);
      end
      cell_done <= in_valid & in_last;
      product_valid <= cell_done;
      rounding_valid <= product_valid;
      out_valid <= rounding_valid;
    end
  end

  // gate stage clocks
  logic loop_clock;
  logic product_clock;
  logic rounding_clock;
  logic result_clock;

  bevp_clock_gate u_loop_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(loop_clock)
  );

  bevp_clock_gate u_product_gate (
    .clk(clk),
    .enable(cell_done),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  bevp_clock_gate u_rounding_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clock(rounding_clock)
  );

  bevp_clock_gate u_result_gate (
    .clk(clk),
    .enable(rounding_valid),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  // update running maximum and sum
  logic signed [INTERP_WIDTH-1:0] running_max;
  logic signed [SUM_WIDTH-1:0]    running_sum;
  logic                           load_max;

  assign load_max = in_sample_valid & (in_first | ~seen | ($signed(in_value) > running_max));

  always_ff @(posedge loop_clock) begin
    if (load_max) begin
      running_max <= in_value;
    end
    running_sum <= (in_first ? '0 : running_sum) + (in_sample_valid ? SUM_WIDTH'($signed(in_value)) : '0);
  end

  // The mean product is split on final_recip bit 9 so that each half is an
  // 18 x 9 multiply. final_recip arrives in the cycle after the last sample.
  logic signed [26:0] product_low;
  logic signed [25:0] product_high;
  logic        [8:0]  max_rounded;
  logic               max_up;
  logic               max_clip;
  logic        [7:0]  max_result;
  logic        [7:0]  max_product;

  assign max_up = running_max[3] & (running_max[4] | (|running_max[2:0]));
  assign max_rounded = 9'($signed(running_max[11:4])) + 9'(max_up);

  // saturate the maximum, which can only overflow upwards
  assign max_clip = ~max_rounded[8] & max_rounded[7];
  assign max_result = {8{seen}} & {max_rounded[7] & ~max_clip, max_rounded[6:0] | {7{max_clip}}};

  always_ff @(posedge product_clock) begin
    product_low <= running_sum * $signed({1'b0, final_recip[8:0]});
    product_high <= running_sum * $signed({1'b0, final_recip[16:9]});
    max_product <= max_result;
  end

  // add the product halves
  logic signed [34:0] mean_product;
  logic        [14:0] mean_quotient;
  logic               mean_half;
  logic               mean_sticky;
  logic        [7:0]  max_rounding;

  assign mean_product = 35'(product_low) + (35'(product_high) <<< 9);

  always_ff @(posedge rounding_clock) begin
    mean_quotient <= mean_product[34:20];
    mean_half <= mean_product[19];
    mean_sticky <= |mean_product[18:0];
    max_rounding <= max_product;
  end

  // round and saturate the mean
  logic [15:0] mean_rounded;
  logic        mean_up;
  logic        mean_clip;

  assign mean_up = mean_half & (mean_sticky | mean_quotient[0]);
  assign mean_rounded = 16'($signed(mean_quotient)) + 16'(mean_up);
  assign mean_clip = (mean_rounded[15:7] != '0) & (mean_rounded[15:7] != '1);

  always_ff @(posedge result_clock) begin
    out_mean <= {mean_rounded[15], (mean_rounded[6:0] & ~{7{mean_clip}}) | {7{mean_clip & ~mean_rounded[15]}}};
    out_max <= max_rounding;
  end

endmodule
