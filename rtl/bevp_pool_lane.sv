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

  // A cell has at least four samples, so its two passes never meet the next
  // cell's first pass in the shared array below. The check starts after a
  // reset, because the registers are unknown at first.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | reset;
    if (checks_armed & ~reset) begin
      assert (!(cell_done && product_valid));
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

  // Form the mean product in two passes through one carry-save array, low
  // nine bits of final_recip in the first cycle and the high eight in the
  // second. The next cell's finalize starts four cycles later at the
  // earliest, so the array is always free. The first pass adds half an
  // output step for rounding.
  logic        [8:0]           low_digits;
  logic        [8:0]           high_digits;
  logic signed [26:0]          array_sum;
  logic signed [SUM_WIDTH-1:0] sum_hold;
  logic signed [26:0]          product_low;
  logic signed [25:0]          product_high;

  assign low_digits = {9{cell_done}} & final_recip[8:0];
  assign high_digits = {9{product_valid}} & {1'b0, final_recip[16:9]};

  always_comb begin
    array_sum = 27'(cell_done) <<< 19;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      array_sum = array_sum + ((low_digits[bit_index] ? 27'(running_sum) <<< bit_index : 27'sd0)
                             | (high_digits[bit_index] ? 27'(sum_hold) <<< bit_index : 27'sd0));
    end
  end

  // round and saturate the maximum, which can only overflow upwards
  logic signed [12:0] max_half;
  logic        [8:0]  max_rounded;
  logic               max_clip;
  logic        [7:0]  max_result;
  logic        [7:0]  max_product;

  assign max_half = 13'(running_max) + 13'sd8;
  assign max_rounded = {max_half[12:5], max_half[4] & (max_half[3:0] != 4'd0)};
  assign max_clip = ~max_rounded[8] & max_rounded[7];
  assign max_result = {8{seen}} & {max_rounded[7] & ~max_clip, max_rounded[6:0] | {7{max_clip}}};

  always_ff @(posedge product_clock) begin
    sum_hold <= running_sum;
    product_low <= array_sum;
    max_product <= max_result;
  end

  // take the high pass
  logic [7:0] max_rounding;

  always_ff @(posedge rounding_clock) begin
    product_high <= array_sum[25:0];
    max_rounding <= max_product;
  end

  // add the passes, fix ties and saturate the mean
  logic signed [25:0] mean_product;
  logic        [14:0] mean_rounded;
  logic               mean_tie;
  logic               mean_clip;

  assign mean_product = product_high + 26'(product_low >>> 9);
  assign mean_tie = (product_low[8:0] == 9'd0) & (mean_product[10:0] == 11'd0);
  assign mean_rounded = {mean_product[25:12], mean_product[11] & ~mean_tie};
  assign mean_clip = (mean_rounded[14:7] != '0) & (mean_rounded[14:7] != '1);

  always_ff @(posedge result_clock) begin
    out_mean <= {mean_rounded[14], (mean_rounded[6:0] & ~{7{mean_clip}}) | {7{mean_clip & ~mean_rounded[14]}}};
    out_max <= max_rounding;
  end

endmodule
