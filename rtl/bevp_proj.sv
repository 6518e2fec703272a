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

  // pick 0, 1, 2 or 3 times a numerator for one radix-4 digit of the seed
  function automatic logic [42:0] seed_multiple(logic [1:0] digit, logic [34:0] single, logic [36:0] triple);
    return ({43{digit == 2'd1}} & 43'($signed(single)))
         | ({43{digit == 2'd2}} & (43'($signed(single)) << 1))
         | ({43{digit == 2'd3}} & 43'($signed(triple)));
  endfunction

  // Form the row of one radix-4 Booth digit, shifted into place. A negative
  // digit inverts the row, and its added one goes into the two empty low
  // bits of the next digit's row as carry_in.
  function automatic logic [51:0] booth_row(logic one, logic two, logic negative, logic carry_in,
                                            logic [51:0] value, int shift);
    logic [51:0] row;
    row = ({52{one}} & value) | ({52{two}} & (value << 1));
    return ((negative ? ~row : row) << shift) | ((52'(carry_in) << shift) >> 2);
  endfunction

  // carry valid and side fields
  logic [PROJ_LATENCY-2:0]                 valid_pipe;
  logic [PROJ_LATENCY-2:0][SIDE_WIDTH-1:0] side_pipe;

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
    side_pipe <= {side_pipe[PROJ_LATENCY-3:0], in_side};
    out_side <= side_pipe[PROJ_LATENCY-2];
  end

  // Recode X and Y into radix-4 Booth digits, shared by the three rows. The
  // top digit covers bit 9 alone, since both coordinates are unsigned.
  logic [12:0] x_bits;
  logic [12:0] y_bits;
  logic [5:0]  x_one;
  logic [5:0]  x_two;
  logic [5:0]  x_negative;
  logic [5:0]  y_one;
  logic [5:0]  y_two;
  logic [5:0]  y_negative;

  assign x_bits = {2'b00, in_cell_x, 1'b0};
  assign y_bits = {2'b00, in_cell_y, 1'b0};

  // the top digit is never negative, so every added one has a slot

  always_comb begin
    for (int digit_index = 0; digit_index < 6; digit_index++) begin
      x_one[digit_index] = x_bits[2*digit_index+1] ^ x_bits[2*digit_index];
      x_two[digit_index] = (x_bits[2*digit_index +: 3] == 3'b011) | (x_bits[2*digit_index +: 3] == 3'b100);
      x_negative[digit_index] = x_bits[2*digit_index+2] & ~(&x_bits[2*digit_index +: 2]);
      y_one[digit_index] = y_bits[2*digit_index+1] ^ y_bits[2*digit_index];
      y_two[digit_index] = (y_bits[2*digit_index +: 3] == 3'b011) | (y_bits[2*digit_index +: 3] == 3'b100);
      y_negative[digit_index] = y_bits[2*digit_index+2] & ~(&y_bits[2*digit_index +: 2]);
    end
  end

  // multiply by X and Y; rows 0, 1 and 2 are u, v and d
  logic [2:0][34:0] x_sum;
  logic [2:0][34:0] y_sum;
  logic [2:0][34:0] x_product;
  logic [2:0][34:0] y_product;
  logic [2:0][23:0] offset;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      x_sum[row] = 35'(booth_row(x_one[0], x_two[0], x_negative[0], 1'b0, 52'($signed(in_coefficients[72*row +: 24])), 0));
      y_sum[row] = 35'(booth_row(y_one[0], y_two[0], y_negative[0], 1'b0, 52'($signed(in_coefficients[72*row+24 +: 24])), 0));
      for (int digit_index = 1; digit_index < 6; digit_index++) begin
        x_sum[row] = x_sum[row] + 35'(booth_row(x_one[digit_index], x_two[digit_index], x_negative[digit_index],
                                                x_negative[digit_index-1], 52'($signed(in_coefficients[72*row +: 24])),
                                                2 * digit_index));
        y_sum[row] = y_sum[row] + 35'(booth_row(y_one[digit_index], y_two[digit_index], y_negative[digit_index],
                                                y_negative[digit_index-1], 52'($signed(in_coefficients[72*row+24 +: 24])),
                                                2 * digit_index));
      end
    end
  end

  always_ff @(posedge clk) begin
    x_product <= x_sum;
    y_product <= y_sum;
    for (int row = 0; row < 3; row++) begin
      offset[row] <= in_coefficients[72*row+48 +: 24];
    end
  end

  // add numerators and denominator
  logic [2:0][34:0] row_sum;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      row_sum[row] <= x_product[row] + y_product[row] + 35'($signed(offset[row]));
    end
  end

  // take the reciprocal as seed plus correction
  logic [15:0] seed;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [4:0]  digit_negative;
  logic [5:0]  position;

  bevp_recip u_recip (
    .clk(clk),
    .in_denominator(row_sum[2][33:0]),
    .out_seed(seed),
    .out_digit_one(digit_one),
    .out_digit_two(digit_two),
    .out_digit_negative(digit_negative),
    .out_position(position)
  );

  // triple the numerators for radix-4 digits of the seed
  logic [1:0][34:0] numerator_wait;
  logic [1:0][36:0] triple_wait;
  logic [1:0][34:0] numerator_seed;
  logic [1:0][36:0] triple_seed;
  logic [1:0]       positive_wait;

  always_ff @(posedge clk) begin
    numerator_wait <= {row_sum[1], row_sum[0]};
    for (int axis = 0; axis < 2; axis++) begin
      triple_wait[axis] <= 37'($signed(row_sum[axis])) + (37'($signed(row_sum[axis])) << 1);
    end
    numerator_seed <= numerator_wait;
    triple_seed <= triple_wait;
    positive_wait <= {positive_wait[0], ~row_sum[2][34] & (row_sum[2] != '0)};
  end

  // multiply the numerators by each half of the seed
  logic [1:0][42:0] low_sum;
  logic [1:0][42:0] high_sum;
  logic [1:0][42:0] seeded_low;
  logic [1:0][42:0] seeded_high;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      low_sum[axis] = '0;
      high_sum[axis] = '0;
      for (int digit_index = 0; digit_index < 4; digit_index++) begin
        low_sum[axis] = low_sum[axis]
                      + (seed_multiple(seed[2*digit_index +: 2], numerator_seed[axis], triple_seed[axis]) << (2 * digit_index));
        high_sum[axis] = high_sum[axis]
                       + (seed_multiple(seed[2*digit_index+8 +: 2], numerator_seed[axis], triple_seed[axis]) << (2 * digit_index));
      end
    end
  end

  always_ff @(posedge clk) begin
    seeded_low <= low_sum;
    seeded_high <= high_sum;
  end

  // add the seed halves
  logic [1:0][50:0] seeded;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      seeded[axis] <= 51'($signed(seeded_low[axis])) + (51'($signed(seeded_high[axis])) << 8);
    end
  end

  // wait for the correction
  logic [2:0][1:0][34:0] numerator_hold;
  logic [1:0][50:0]      seeded_hold;
  logic [3:0]            positive_hold;

  always_ff @(posedge clk) begin
    numerator_hold <= {numerator_hold[1:0], numerator_seed};
    seeded_hold <= seeded;
    positive_hold <= {positive_hold[2:0], positive_wait[1]};
  end

  // add the correction's Booth rows
  logic [1:0][51:0] product_sum;
  logic [1:0][51:0] product;
  logic [5:0]       product_position;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      product_sum[axis] = 52'($signed(seeded_hold[axis])) + (52'(digit_negative[4]) << 8)
                        + booth_row(digit_one[0], digit_two[0], digit_negative[0], 1'b0, 52'($signed(numerator_hold[2][axis])), 0);
      for (int digit_index = 1; digit_index < 5; digit_index++) begin
        product_sum[axis] = product_sum[axis] + booth_row(digit_one[digit_index], digit_two[digit_index], digit_negative[digit_index],
                                                          digit_negative[digit_index-1], 52'($signed(numerator_hold[2][axis])),
                                                          2 * digit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= product_sum;
    product_position <= position;
  end

  // Shift to six fraction bits. A coordinate is on the map when its product
  // is not negative and has no bit at or above position + 25, which leaves
  // x0 and y0 below 512 before the map size check.
  logic [1:0][14:0] coordinate;
  logic [1:0]       in_range;
  logic [9:0]       x_limit;
  logic [9:0]       y_limit;

  logic [51:0] x_product_word;
  logic [51:0] y_product_word;

  assign x_product_word = product[0];
  assign y_product_word = product[1];

  assign coordinate[0] = 15'($signed(x_product_word) >>> (product_position + 6'd10));
  assign coordinate[1] = 15'($signed(y_product_word) >>> (product_position + 6'd10));
  assign in_range[0] = ~x_product_word[51] & ((x_product_word[50:25] & (26'h3ffffff << product_position)) == '0);
  assign in_range[1] = ~y_product_word[51] & ((y_product_word[50:25] & (26'h3ffffff << product_position)) == '0);

  assign x_limit = {width_tiles, 3'b000} - 10'd2;
  assign y_limit = {height_tiles, 3'b000} - 10'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_sample_valid <= 1'b0;
    end else begin
      out_sample_valid <= positive_hold[3] & (&in_range)
                        & ({1'b0, coordinate[0][14:6]} <= x_limit)
                        & ({1'b0, coordinate[1][14:6]} <= y_limit);
    end
  end

  always_ff @(posedge clk) begin
    out_x0 <= coordinate[0][14:6];
    out_y0 <= coordinate[1][14:6];
    out_fx <= coordinate[0][5:0];
    out_fy <= coordinate[1][5:0];
  end

endmodule
