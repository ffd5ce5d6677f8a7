module mug_inv_factor (
  input  logic        clk,
  input  logic [19:0] entry,
  input  logic [15:0] mantissa,
  input  logic [4:0]  length,
  output logic [19:0] factor
);

  // the product is negative exactly when the entry is, so the tie direction is known before the multiply
  logic [4:0]  shift;
  logic [37:0] rounding;

  always_comb begin
    shift = length + 5'd2;
    rounding = 38'(1) << (shift - 5'd1);
    if (entry[19]) begin
      rounding = rounding - 38'd1;
    end
  end

  logic [37:0] sum;
  logic [37:0] carry;

  mug_inv_multiply #(
    .PRODUCTS           (1),
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (17),
    .ADDENDS            (1),
    .WIDTH              (38)
  ) u_multiply (
    .multiplicand ('{entry}),
    .multiplier   ('{{1'b0, mantissa}}),
    .negate       (1'b0),
    .addend       ('{rounding}),
    .sum          (sum),
    .carry        (carry)
  );

  // The result is taken in three slices, each with its own shift register. Every copy is offset
  // by a different constant, so synthesis keeps them apart and each drives at most 22 muxes.
  logic [37:0] sum_stage;
  logic [37:0] carry_stage;
  logic        negative_stage;
  logic [4:0]  low_shift_stage;
  logic [4:0]  middle_shift_stage;
  logic [4:0]  high_shift_stage;
  logic [5:0]  limit_stage;

  always_ff @(posedge clk) begin
    sum_stage <= sum;
    carry_stage <= carry;
    negative_stage <= entry[19];
    low_shift_stage <= length + 5'd2;
    middle_shift_stage <= length - 5'd1;
    high_shift_stage <= length + 5'd7;
    limit_stage <= 6'(length) + 6'd21;
  end

  logic [37:0] product;
  logic        negative;
  logic [4:0]  low_shift;
  logic [4:0]  middle_shift;
  logic [4:0]  high_shift;
  logic [15:0] limit_mask;

  always_ff @(posedge clk) begin
    product <= sum_stage + carry_stage;
    negative <= negative_stage;
    low_shift <= low_shift_stage;
    middle_shift <= middle_shift_stage;
    high_shift <= high_shift_stage;
    for (int index = 0; index < 16; index++) begin
      limit_mask[index] <= 6'(22 + index) >= limit_stage;
    end
  end

  // scale and saturate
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

  logic [45:0] extended;
  logic [6:0]  low_slice;
  logic [6:0]  middle_slice;
  logic [6:0]  high_slice;
  logic        overflow;

  always_comb begin
    extended = {{8{product[37]}}, product};
    low_slice = slice(extended, low_shift);
    middle_slice = slice(extended >> 10, middle_shift);
    high_slice = slice(extended >> 9, high_shift);
    overflow = |((product[37:22] ^ {16{product[37]}}) & limit_mask);
  end

  always_ff @(posedge clk) begin
    if (overflow) begin
      factor <= {negative, {19{~negative}}};
    end else begin
      factor <= {high_slice[5:0], middle_slice, low_slice};
    end
  end

endmodule
