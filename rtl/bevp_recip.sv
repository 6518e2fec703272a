// Denominator reciprocal

module bevp_recip (
  input  logic        clk,
  input  logic [33:0] in_denominator,
  output logic [16:0] out_reciprocal,
  output logic [5:0]  out_position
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

  // find the leading one
  logic [5:0]  leading_zeros;

  always_comb begin
    leading_zeros = 6'd33;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (in_denominator[bit_index]) begin
        leading_zeros = 6'(33 - bit_index);
      end
    end
  end

  // normalize the mantissa
  logic [16:0] mantissa;
  logic [5:0]  normal_position;

  always_ff @(posedge clk) begin
    mantissa <= 17'((in_denominator << leading_zeros) >> 17);
    normal_position <= 6'd33 - leading_zeros;
  end

  // look up the seed
  logic [16:0] seed_mantissa;
  logic [15:0] seed;
  logic [5:0]  seed_position;

  always_ff @(posedge clk) begin
    seed_mantissa <= mantissa;
    seed <= SEED[mantissa[15:10]];
    seed_position <= normal_position;
  end

  // form the error term e = 2^33 - m S
  logic [33:0] error_term;
  logic [15:0] error_seed;
  logic [5:0]  error_position;

  always_ff @(posedge clk) begin
    error_term <= (34'd1 << 33) - 34'(seed_mantissa * seed);
    error_seed <= seed;
    error_position <= seed_position;
  end

  // refine the seed
  always_ff @(posedge clk) begin
    out_reciprocal <= 17'((50'(error_term) * 50'(error_seed)) >> 32);
    out_position <= error_position;
  end

endmodule
