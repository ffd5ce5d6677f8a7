module mug_inv_dot (
  input  logic        clk,
  input  logic [19:0] first_left,
  input  logic [1:0]  first_left_low,
  input  logic [19:0] first_right,
  input  logic        first_right_low,
  input  logic        first_negate,
  input  logic [19:0] second_left,
  input  logic [1:0]  second_left_low,
  input  logic [19:0] second_right,
  input  logic        second_right_low,
  input  logic        second_negate,
  input  logic [41:0] addend,
  input  logic [41:0] offset,
  input  logic        square,
  output logic [41:0] total,
  output logic [25:0] result
);

  logic [41:0] sum;
  logic [41:0] carry;
  logic [41:0] sum_stage;
  logic [41:0] carry_stage;
  logic        square_stage;

  mug_inv_multiply #(
    .PRODUCTS           (2),
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .ADDENDS            (2),
    .WIDTH              (42)
  ) u_multiply (
    .multiplicand     ('{first_left, second_left}),
    .multiplier       ('{first_right, second_right}),
    .negate           ({second_negate, first_negate}),
    .multiplicand_low ('{first_left_low, second_left_low}),
    .multiplier_low   ({second_right_low, first_right_low}),
    .addend           ('{addend, offset}),
    .sum              (sum),
    .carry            (carry)
  );

  always_ff @(posedge clk) begin
    sum_stage <= sum;
    carry_stage <= carry;
  end

  // The select of the 26 result bits comes from two copies, one for each half, kept apart in synthesis,
  // so that each copy stays within the register fanout limit.
  logic        square_stage_copy;

  (* keep *) always_ff @(posedge clk) begin
    square_stage <= square;
  end

  (* keep *) always_ff @(posedge clk) begin
    square_stage_copy <= square;
  end

  assign total = sum_stage + carry_stage;

  // round to 12 fraction bits, ties away from zero, then saturate to 20 bits
  logic               round_up;
  logic signed [30:0] rounded;
  logic        [19:0] narrow;
  logic        [25:0] magnitude;

  always_comb begin
    round_up = total[11] & (~total[41] | (|total[10:0]));
    rounded = 31'($signed(total[41:12])) + 31'(round_up);

    if (rounded > 31'sd524287) begin
      narrow = 20'h7FFFF;
    end else if (rounded < -31'sd524288) begin
      narrow = 20'h80000;
    end else begin
      narrow = rounded[19:0];
    end

    if (|total[41:34]) begin
      magnitude = '1;
    end else begin
      magnitude = total[33:8];
    end
  end

  logic [25:0] widened_narrow;
  assign widened_narrow = {{6{narrow[19]}}, narrow};

  always_ff @(posedge clk) begin
    result[12:0] <= square_stage ? magnitude[12:0] : widened_narrow[12:0];
    result[25:13] <= square_stage_copy ? magnitude[25:13] : widened_narrow[25:13];
  end

endmodule
