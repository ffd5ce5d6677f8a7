module mug_inv_term (
  input  logic        clk,
  input  logic [25:0] square,
  input  logic [15:0] mantissa,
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
    .multiplicand ('{{1'b0, square}}),
    .multiplier   ('{{1'b0, mantissa}}),
    .negate       (1'b0),
    .addend       ('{rounding}),
    .sum          (sum),
    .carry        (carry)
  );

  // The product is shifted left by two and then right by length - 1, in five slices that each
  // have their own shift register, offset by a different constant so that synthesis keeps them
  // apart and each drives at most 22 muxes.
  localparam int SLICES = 5;
  localparam int SLICE_START [SLICES] = '{0, 7, 14, 20, 26};
  localparam int SLICE_OFFSET [SLICES] = '{0, 3, 6, 9, 12};

  logic [43:0] sum_stage;
  logic [43:0] carry_stage;
  logic [4:0]  slice_shift_stage [SLICES];
  logic [5:0]  limit_stage;

  always_ff @(posedge clk) begin
    sum_stage <= sum;
    carry_stage <= carry;
    for (int index = 0; index < SLICES; index++) begin
      slice_shift_stage[index] <= length + 5'(SLICE_OFFSET[index] - 1);
    end
    limit_stage <= 6'(length) + 6'd31;
  end

  logic [43:0] product;
  logic [4:0]  slice_shift [SLICES];
  logic [13:0] limit_mask;

  always_ff @(posedge clk) begin
    product <= sum_stage + carry_stage;
    slice_shift <= slice_shift_stage;
    for (int index = 0; index < 14; index++) begin
      limit_mask[index] <= 6'(32 + index) >= limit_stage;
    end
  end

  // scale and clamp to 32 bits
  function automatic logic [6:0] slice(input logic [45:0] value, input logic [4:0] amount);
    logic [45:0] shifted;
    shifted = value;
    for (int level = 4; level >= 0; level--) begin
      if (amount[level]) begin
        shifted = shifted >> (1 << level);
      end
    end
    return shifted[6:0];
  endfunction

  logic [45:0] widened;
  logic [34:0] scaled;
  logic        overflow;

  always_comb begin
    widened = {product, 2'b00};
    scaled = '0;
    for (int index = 0; index < SLICES; index++) begin
      scaled[SLICE_START[index] +: 7] = slice(widened >> (SLICE_START[index] - SLICE_OFFSET[index]), slice_shift[index]);
    end
    overflow = |(widened[45:32] & limit_mask);
  end

  always_ff @(posedge clk) begin
    term <= overflow ? 32'hFFFFFFFF : scaled[31:0];
  end

endmodule
