// Denominator reciprocal

module bevp_recip (
  input  logic               clk,
  input  logic        [33:0] in_denominator,
  output logic        [15:0] out_seed,
  output logic signed [9:0]  out_correction,
  output logic        [5:0]  out_position
);

  // Build the seed table S(i) = round(2^23 / (129 + 2i)). The divisor is odd,
  // so the half-up rounding below never meets a tie.
  typedef logic [15:0] seed_table_t [64];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 16'(((1 << 24) + 129 + 2 * index) / (2 * (129 + 2 * index)));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // Build E(i) = 2^22 - (64 + i) S(i), the seed error of the mantissa's top
  // seven bits. With m = (64 + i) 2^10 + m[9:0] it gives
  // 2^32 - m S = E(i) 2^10 - m[9:0] S without a 17 x 16 multiply.
  typedef logic [14:0] error_table_t [64];

  function automatic error_table_t error_table();
    error_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 15'((1 << 22) - (64 + index) * SEED[index]);
    end
    return table_value;
  endfunction

  localparam error_table_t ERROR_BASE = error_table();

  // shift out leading zero bytes
  logic [2:0] zero_bytes;
  logic       upper_zero;

  always_comb begin
    zero_bytes = '0;
    upper_zero = 1'b1;
    for (int group = 3; group >= 0; group--) begin
      upper_zero = upper_zero & (in_denominator[8*group+2 +: 8] == 8'd0);
      zero_bytes = zero_bytes + 3'(upper_zero);
    end
  end

  logic [33:0] coarse;
  logic [2:0]  coarse_bytes;

  always_ff @(posedge clk) begin
    coarse <= in_denominator << {zero_bytes, 3'b000};
    coarse_bytes <= zero_bytes;
  end

  // shift out the remaining zeros
  logic [2:0]  zero_bits;
  logic        leading_zero;
  logic [15:0] mantissa;

  always_comb begin
    zero_bits = '0;
    leading_zero = 1'b1;
    for (int bit_index = 33; bit_index > 26; bit_index--) begin
      leading_zero = leading_zero & ~coarse[bit_index];
      zero_bits = zero_bits + 3'(leading_zero);
    end
  end

  // drop the leading one, which bevp_proj never needs
  assign mantissa = 16'((coarse << zero_bits) >> 17);

  // look up the seed
  logic [9:0]  mantissa_low;
  logic [14:0] error_base;
  logic [5:0]  seed_position;

  always_ff @(posedge clk) begin
    mantissa_low <= mantissa[9:0];
    out_seed <= SEED[mantissa[15:10]];
    error_base <= ERROR_BASE[mantissa[15:10]];
    seed_position <= 6'd33 - {coarse_bytes, 3'b000} - 6'(zero_bits);
  end

  // form the seed error
  logic signed [25:0] error_sum;
  logic signed [25:0] seed_error;
  logic        [15:0] error_seed;
  logic        [5:0]  error_position;

  always_comb begin
    error_sum = 26'(error_base) <<< 10;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      error_sum = error_sum - (mantissa_low[bit_index] ? 26'(out_seed) <<< bit_index : 26'sd0);
    end
  end

  always_ff @(posedge clk) begin
    seed_error <= error_sum;
    error_seed <= out_seed;
    error_position <= seed_position;
  end

  // Refine in two halves of the seed. The Newton step
  // y = S (2^33 - m S) / 2^32 equals S + floor(S (2^32 - m S) / 2^32), so the
  // correction is returned apart and the numerators can meet S early.
  logic signed [33:0] low_sum;
  logic signed [33:0] high_sum;
  logic signed [33:0] refine_low;
  logic signed [33:0] refine_high;
  logic        [5:0]  refine_position;

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      low_sum = low_sum + (error_seed[bit_index] ? 34'(seed_error) <<< bit_index : 34'sd0);
      high_sum = high_sum + (error_seed[8 + bit_index] ? 34'(seed_error) <<< bit_index : 34'sd0);
    end
  end

  always_ff @(posedge clk) begin
    refine_low <= low_sum;
    refine_high <= high_sum;
    refine_position <= error_position;
  end

  // add the halves
  always_ff @(posedge clk) begin
    out_correction <= 10'((42'(refine_low) + (42'(refine_high) <<< 8)) >>> 32);
    out_position <= refine_position;
  end

endmodule
