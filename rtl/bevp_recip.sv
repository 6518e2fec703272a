// Denominator reciprocal

module bevp_recip (
  input  logic               clk,
  input  logic        [33:0] in_denominator,
  output logic        [15:0] out_seed,
  output logic        [4:0]  out_digit_one,
  output logic        [4:0]  out_digit_two,
  output logic        [4:0]  out_digit_negative,
  output logic        [5:0]  out_position
);

  // Build the seed table S(i) = round(2^23 / (129 + 2i)). The divisor is odd,
  // so the half-up rounding below never meets a tie.
  typedef logic [64*16-1:0] seed_table_t;

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index*16 +: 16] = 16'(((1 << 24) + 129 + 2 * index) / (2 * (129 + 2 * index)));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // Build E(i) = 2^22 - (64 + i) S(i), the seed error of the mantissa's top
  // seven bits. With m = (64 + i) 2^10 + m[9:0] it gives
  // 2^32 - m S = E(i) 2^10 - m[9:0] S without a 17 x 16 multiply.
  typedef logic [64*15-1:0] error_table_t;

  function automatic error_table_t error_table();
    error_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index*15 +: 15] = 15'((1 << 22) - (64 + index) * SEED[index*16 +: 16]);
    end
    return table_value;
  endfunction

  localparam error_table_t ERROR_BASE = error_table();

  // Keep 3 S(i) as well, so that the seed error takes radix-4 digits of the
  // mantissa.
  typedef logic [64*18-1:0] triple_table_t;

  function automatic triple_table_t triple_table();
    triple_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index*18 +: 18] = 18'(3 * SEED[index*16 +: 16]);
    end
    return table_value;
  endfunction

  localparam triple_table_t TRIPLE_SEED = triple_table();

  // count leading zero bytes and the zeros of the first nonzero byte
  logic [39:0]     padded;
  logic [4:0]      byte_nonzero;
  logic [4:0][2:0] byte_zeros;
  logic [2:0]      zero_bytes;
  logic [2:0]      zero_bits;
  logic            upper_zero;

  assign padded = {in_denominator, 6'b000000};

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      byte_nonzero[group] = padded[8*group +: 8] != 8'd0;
      byte_zeros[group] = '0;
      upper_zero = 1'b1;
      for (int bit_index = 7; bit_index > 0; bit_index--) begin
        upper_zero = upper_zero & ~padded[8*group + bit_index];
        byte_zeros[group] = byte_zeros[group] + 3'(upper_zero);
      end
    end
    zero_bits = '0;
    upper_zero = 1'b1;
    for (int group = 4; group >= 0; group--) begin
      zero_bits = zero_bits | ({3{upper_zero & byte_nonzero[group]}} & byte_zeros[group]);
      upper_zero = upper_zero & ~byte_nonzero[group];
    end
    zero_bytes = '0;
    upper_zero = 1'b1;
    for (int group = 4; group > 0; group--) begin
      upper_zero = upper_zero & ~byte_nonzero[group];
      zero_bytes = zero_bytes + 3'(upper_zero);
    end
  end

  // shift out whole bytes
  logic [33:0] coarse;
  logic [2:0]  coarse_bytes;
  logic [2:0]  coarse_bits;

  always_ff @(posedge clk) begin
    coarse <= in_denominator << {zero_bytes, 3'b000};
    coarse_bytes <= zero_bytes;
    coarse_bits <= zero_bits;
  end

  // shift out the remaining zeros and drop the leading one
  logic [15:0] mantissa;

  assign mantissa = 16'((coarse << coarse_bits) >> 17);

  // look up the seed
  logic [9:0]  mantissa_low;
  logic [17:0] triple_seed;
  logic [14:0] error_base;
  logic [5:0]  seed_position;

  always_ff @(posedge clk) begin
    mantissa_low <= mantissa[9:0];
    out_seed <= SEED[mantissa[15:10]*16 +: 16];
    triple_seed <= TRIPLE_SEED[mantissa[15:10]*18 +: 18];
    error_base <= ERROR_BASE[mantissa[15:10]*15 +: 15];
    seed_position <= 6'd33 - {coarse_bytes, 3'b000} - 6'(coarse_bits);
  end

  // form the seed error from radix-4 digits of the mantissa
  logic        [1:0]  digit;
  logic signed [25:0] error_sum;
  logic signed [25:0] seed_error;
  logic        [15:0] error_seed;
  logic        [5:0]  error_position;

  always_comb begin
    error_sum = 26'(error_base) <<< 10;
    for (int digit_index = 0; digit_index < 5; digit_index++) begin
      digit = mantissa_low[2*digit_index +: 2];
      error_sum = error_sum - ((({26{digit == 2'd1}} & 26'(out_seed))
                              | ({26{digit == 2'd2}} & (26'(out_seed) << 1))
                              | ({26{digit == 2'd3}} & 26'(triple_seed))) << (2 * digit_index));
    end
  end

  always_ff @(posedge clk) begin
    seed_error <= error_sum;
    error_seed <= out_seed;
    error_position <= seed_position;
  end

  // Refine in three parts of the seed. The Newton step
  // y = S (2^33 - m S) / 2^32 equals S + floor(S (2^32 - m S) / 2^32), so the
  // correction is returned apart and the numerators can meet S early.
  logic [2:0][31:0] part_sum;
  logic [2:0][31:0] refine_part;
  logic [5:0]       refine_position;

  always_comb begin
    part_sum = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      part_sum[bit_index / 6] = part_sum[bit_index / 6]
                              + (error_seed[bit_index] ? 32'(seed_error) << (bit_index % 6) : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    refine_part <= part_sum;
    refine_position <= error_position;
  end

  // add the parts and recode the correction into radix-4 Booth digits
  logic [9:0]  correction;
  logic [10:0] correction_bits;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [4:0]  digit_negative;

  assign correction = 10'((42'($signed(refine_part[0])) + (42'($signed(refine_part[1])) << 6)
                         + (42'($signed(refine_part[2])) << 12)) >>> 32);
  assign correction_bits = {correction, 1'b0};

  always_comb begin
    for (int digit_index = 0; digit_index < 5; digit_index++) begin
      digit_one[digit_index] = correction_bits[2*digit_index+1] ^ correction_bits[2*digit_index];
      digit_two[digit_index] = (correction_bits[2*digit_index +: 3] == 3'b011) | (correction_bits[2*digit_index +: 3] == 3'b100);
      digit_negative[digit_index] = correction_bits[2*digit_index+2] & ~(&correction_bits[2*digit_index +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    out_digit_one <= digit_one;
    out_digit_two <= digit_two;
    out_digit_negative <= digit_negative;
    out_position <= refine_position;
  end

endmodule
