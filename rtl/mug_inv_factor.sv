module mug_inv_factor (
  input  logic        clk,
  input  logic [19:0] entry,
  input  logic        entry_sign,
  input  logic [15:0] mantissa,
  input  logic        mantissa_low,
  input  logic [4:0]  length,
  input  logic [4:0]  length_copy,
  output logic [19:0] factor,
  output logic [19:0] factor_next
);

  // The product is negative exactly when the entry is, so the tie direction is known before the
  // multiply. The rounding constant is 2^(shift-1) - 1 and the entry's sign adds back the one for a
  // positive entry, so that the sign register is not a load of the constant. The multiplicand is
  // extended by a second copy of the sign, which takes half of the Booth rows' sign loads.
  logic [4:0]  shift;
  logic [37:0] rounding;

  always_comb begin
    shift = length + 5'd2;
    rounding = (38'(1) << (length_copy + 5'd1)) - 38'd1;
  end

  logic [37:0] sum;
  logic [37:0] carry;

  mug_inv_multiply #(
    .PRODUCTS           (1),
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (17),
    .ADDENDS            (2),
    .WIDTH              (38)
  ) u_multiply (
    .multiplicand     ('{{entry_sign, entry}}),
    .multiplier       ('{{1'b0, mantissa}}),
    .negate           (1'b0),
    .multiplicand_low ('{entry[1:0]}),
    .multiplier_low   (mantissa_low),
    .addend           ('{rounding, {37'b0, ~entry[19]}}),
    .sum              (sum),
    .carry            (carry)
  );

  // The shift is decoded to one select line for each of its 20 values, so that every select
  // register drives one gate for each result bit.
  logic [37:0] sum_stage;
  logic [37:0] carry_stage;
  logic        negative_stage;
  logic [4:0]  shift_stage;
  logic [5:0]  limit_stage;

  always_ff @(posedge clk) begin
    sum_stage <= sum;
    carry_stage <= carry;
    negative_stage <= entry[19];
    shift_stage <= shift;
    limit_stage <= 6'(length) + 6'd21;
  end

  logic [37:0] product;
  logic        negative;
  logic [19:0] select;
  logic [15:0] limit_mask;

  always_ff @(posedge clk) begin
    product <= sum_stage + carry_stage;
    negative <= negative_stage;
    for (int amount = 0; amount < 20; amount++) begin
      select[amount] <= shift_stage == 5'(amount + 3);
    end
    for (int index = 0; index < 16; index++) begin
      limit_mask[index] <= 6'(22 + index) >= limit_stage;
    end
  end

  // scale and saturate
  logic [45:0] extended;
  logic [19:0] scaled;
  logic        overflow;

  always_comb begin
    extended = {{8{product[37]}}, product};
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      scaled[bit_index] = 1'b0;
      for (int amount = 0; amount < 20; amount++) begin
        scaled[bit_index] = scaled[bit_index] | (select[amount] & extended[bit_index + amount + 3]);
      end
    end
    overflow = |((product[37:22] ^ {16{product[37]}}) & limit_mask);
  end

  assign factor_next = overflow ? {negative, {19{~negative}}} : scaled;

  always_ff @(posedge clk) begin
    factor <= factor_next;
  end

endmodule
