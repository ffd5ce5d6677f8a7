module mug_inv_recip (
  input  logic        clk,
  input  logic [32:0] value,
  output logic [15:0] mantissa,
  output logic [5:0]  length,
  output logic [15:0] mantissa_next,
  output logic [5:0]  length_next,
  output logic [15:0] snr
);

  // clamp and left-justify
  logic [31:0] magnitude;
  logic [4:0]  zeros;
  logic [31:0] normalized;

  always_comb begin
    if (!value[32] && (|value[31:0])) begin
      magnitude = value[31:0];
    end else begin
      magnitude = 32'd1;
    end

    zeros = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        zeros = 5'(31 - bit_index);
      end
    end

    normalized = magnitude << zeros;
  end

  logic [16:0] normal_stage;
  logic [5:0]  length_normal;

  always_ff @(posedge clk) begin
    normal_stage <= normalized[31:15];
    length_normal <= 6'd32 - 6'(zeros);
  end

  // round to a 16-bit mantissa and look up the seed
  // The table index comes from the rounding logic rather than from a register, so that no
  // register carries the load of the whole table.
  logic [16:0] rounded;
  logic [15:0] rounded_mantissa;
  logic [5:0]  rounded_length;
  logic [15:0] seed;
  logic [26:0] mantissa_digits;

  always_comb begin
    rounded = {1'b0, normal_stage[16:1]} + 17'(normal_stage[0]);
    if (rounded[16]) begin
      rounded_mantissa = 16'h8000;
      rounded_length = length_normal + 6'd1;
    end else begin
      rounded_mantissa = rounded[15:0];
      rounded_length = length_normal;
    end
  end

  mug_seed_table u_seed_table (
    .index (rounded_mantissa[14:7]),
    .value (seed)
  );

  mug_inv_booth_digits #(.WIDTH(17)) u_mantissa_digits (
    .value  ({1'b0, rounded_mantissa}),
    .digits (mantissa_digits)
  );

  logic [15:0] seed_stage;
  logic [26:0] digits_stage;
  logic [5:0]  length_seed;

  always_ff @(posedge clk) begin
    seed_stage <= seed;
    digits_stage <= mantissa_digits;
    length_seed <= rounded_length;
  end

  // The first Newton product 2^30 + 2^14 - m * seed lies within 2^15 * [-63, 64] for every
  // mantissa, so only its low 23 bits are formed.
  logic [22:0] error_sum;
  logic [22:0] error_carry;

  mug_inv_multiply #(
    .PRODUCTS           (1),
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (17),
    .ENCODED            (1'b1),
    .ADDENDS            (1),
    .WIDTH              (23)
  ) u_error (
    .multiplicand     ('{{1'b0, seed_stage}}),
    .multiplier       ('{digits_stage}),
    .negate           (1'b1),
    .multiplicand_low ('{seed_stage[1:0]}),
    .multiplier_low   (1'b0),
    .addend           ('{23'h004000}),
    .sum              (error_sum),
    .carry            (error_carry)
  );

  logic [22:0] error_sum_stage;
  logic [22:0] error_carry_stage;
  logic [15:0] seed_error;
  logic [5:0]  length_error;
  logic [22:0] error;
  logic [11:0] error_digits;
  logic [11:0] correction_digits;
  logic [15:0] seed_correction;
  logic [5:0]  length_correction;

  always_ff @(posedge clk) begin
    error_sum_stage <= error_sum;
    error_carry_stage <= error_carry;
    seed_error <= seed_stage;
    length_error <= length_seed;
  end

  assign error = error_sum_stage + error_carry_stage;

  mug_inv_booth_digits #(.WIDTH(8)) u_correction_digits (
    .value  (error[22:15]),
    .digits (error_digits)
  );

  always_ff @(posedge clk) begin
    correction_digits <= error_digits;
    seed_correction <= seed_error;
    length_correction <= length_error;
  end

  // second product, seed * (2^15 + correction) + 2^14
  logic [31:0] result_sum;
  logic [31:0] result_carry;

  mug_inv_multiply #(
    .PRODUCTS           (1),
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (8),
    .ENCODED            (1'b1),
    .ADDENDS            (1),
    .WIDTH              (32)
  ) u_result (
    .multiplicand     ('{{1'b0, seed_correction}}),
    .multiplier       ('{correction_digits}),
    .negate           (1'b0),
    .multiplicand_low ('{seed_correction[1:0]}),
    .multiplier_low   (1'b0),
    .addend           ('{{1'b0, seed_correction, 15'h4000}}),
    .sum              (result_sum),
    .carry            (result_carry)
  );

  // scaling for an SNR, decoded a stage early to one select line for each amount
  logic signed [6:0] excess;
  logic [2:0]        left_amount;
  logic [17:0]       right_amount;

  always_comb begin
    excess = $signed({1'b0, length_correction}) - 7'sd16;
    left_amount[0] = excess >= 7'sd0;
    left_amount[1] = excess == -7'sd1;
    left_amount[2] = excess == -7'sd2;
    right_amount[0] = excess <= 7'sd0;
    for (int amount = 1; amount < 18; amount++) begin
      right_amount[amount] = excess == 7'(amount);
    end
  end

  logic [31:0] result_sum_stage;
  logic [31:0] result_carry_stage;
  logic [5:0]  length_result;
  logic [2:0]  left_stage;
  logic [17:0] right_stage;
  logic [31:0] result;
  logic [2:0]  scale_left;
  logic [17:0] scale_right;

  always_ff @(posedge clk) begin
    result_sum_stage <= result_sum;
    result_carry_stage <= result_carry;
    length_result <= length_correction;
    left_stage <= left_amount;
    right_stage <= right_amount;
  end

  assign result = result_sum_stage + result_carry_stage;
  assign mantissa_next = result[30:15];
  assign length_next = length_result;

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    length <= length_next;
  end

  // The upper half of the SNR shift takes its low select lines from second copies, kept apart
  // from the first in synthesis.
  logic [2:0] scale_left_copy;
  logic [2:0] scale_right_copy;

  (* keep *) always_ff @(posedge clk) begin
    scale_left <= left_stage;
    scale_right <= right_stage;
  end

  (* keep *) always_ff @(posedge clk) begin
    scale_left_copy <= left_stage;
    scale_right_copy <= right_stage[2:0];
  end

  // SNR, rounded and saturated to unsigned Q8.8, the rounding half taken from the select lines
  // The mantissa is at most 2^15, so the shifted and rounded value stays below 2^18.
  logic [17:0] widened;
  logic [17:0] half;
  logic [17:0] rounded_value;
  logic [17:0] scaled;

  always_comb begin
    widened = '0;
    for (int amount = 0; amount < 3; amount++) begin
      widened = widened | ({{9{scale_left_copy[amount]}}, {9{scale_left[amount]}}} & (18'(mantissa) << amount));
    end
    half = scale_right >> 1;
    rounded_value = widened + half;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      scaled[bit_index] = 1'b0;
      for (int amount = 0; amount < 18; amount++) begin
        if (bit_index + amount < 18) begin
          if (bit_index >= 9 && amount < 3) begin
            scaled[bit_index] = scaled[bit_index] | (scale_right_copy[amount] & rounded_value[bit_index + amount]);
          end else begin
            scaled[bit_index] = scaled[bit_index] | (scale_right[amount] & rounded_value[bit_index + amount]);
          end
        end
      end
    end
    snr = (|scaled[17:16]) ? 16'hFFFF : scaled[15:0];
  end

endmodule
