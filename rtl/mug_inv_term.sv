module mug_inv_term (
  input  logic        clk,
  input  logic [25:0] square,
  input  logic [15:0] mantissa,
  input  logic        mantissa_low,
  input  logic [4:0]  length,
  output logic [31:0] term
);

  // scaling by 2^(3 - length), rounded when it is a right shift
  logic signed [5:0] shift;
  logic [43:0]       rounding;

  always_comb begin
    shift = $signed({1'b0, length}) - 6'sd3;
    rounding = '0;
    if (shift > 6'sd0) begin
      rounding = 44'(1) << (shift - 6'sd1);
    end
  end

  logic [43:0] sum;
  logic [43:0] carry;

  mug_inv_multiply #(
    .PRODUCTS           (1),
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (17),
    .ADDENDS            (1),
    .WIDTH              (44)
  ) u_multiply (
    .multiplicand     ('{{1'b0, square}}),
    .multiplier       ('{{1'b0, mantissa}}),
    .negate           (1'b0),
    .multiplicand_low ('{square[1:0]}),
    .multiplier_low   (mantissa_low),
    .addend           ('{rounding}),
    .sum              (sum),
    .carry            (carry)
  );

  // The product is shifted left by two and then right by length - 1. The shift is decoded to
  // one select line for each of its 20 values, once for the low and once for the high half of the
  // result. The two decodes start from different registers, so synthesis keeps them apart and
  // every select register drives one gate for each of 16 result bits.
  logic [43:0] sum_stage;
  logic [43:0] carry_stage;
  logic [4:0]  low_stage;
  logic [5:0]  high_stage;
  logic [5:0]  limit_stage;

  always_ff @(posedge clk) begin
    sum_stage <= sum;
    carry_stage <= carry;
    low_stage <= length - 5'd1;
    high_stage <= 6'(length) + 6'd30;
    limit_stage <= 6'(length) + 6'd31;
  end

  logic [43:0] product;
  logic [19:0] low_select;
  logic [19:0] high_select;
  logic [13:0] limit_mask;

  always_ff @(posedge clk) begin
    product <= sum_stage + carry_stage;
    for (int amount = 0; amount < 20; amount++) begin
      low_select[amount] <= low_stage == 5'(amount);
      high_select[amount] <= high_stage == 6'(amount + 31);
    end
    for (int index = 0; index < 14; index++) begin
      limit_mask[index] <= 6'(32 + index) >= limit_stage;
    end
  end

  // scale and clamp to 32 bits
  logic [51:0] widened;
  logic [31:0] scaled;
  logic        overflow;

  always_comb begin
    widened = {6'b0, product, 2'b00};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      scaled[bit_index] = 1'b0;
      for (int amount = 0; amount < 20; amount++) begin
        if (bit_index < 16) begin
          scaled[bit_index] = scaled[bit_index] | (low_select[amount] & widened[bit_index + amount]);
        end else begin
          scaled[bit_index] = scaled[bit_index] | (high_select[amount] & widened[bit_index + amount]);
        end
      end
    end
    overflow = |(widened[45:32] & limit_mask);
  end

  always_ff @(posedge clk) begin
    term <= overflow ? 32'hFFFFFFFF : scaled;
  end

endmodule
