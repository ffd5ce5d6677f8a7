module mug_recon_rotator (
  input  logic               clk,
  input  logic signed [11:0] operand,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [11:0] rotated_cosine,
  output logic signed [11:0] rotated_sine
);

  // The second input of every Givens and phase rotation in the cascade is
  // still zero when it is rotated, so each rotation is (c*a, s*a) and two
  // multipliers carry the whole loop.

  // Each product is built from four unsigned 6 by 6 blocks. Flipping the
  // sign bit makes a Q1.10 value x unsigned, x + 2048, and the cross terms
  // of the offsets are subtracted again when the blocks are summed.
  logic [11:0] operand_offset;
  logic [11:0] coefficient_offset [2];

  assign operand_offset = operand ^ 12'h800;
  assign coefficient_offset[0] = cosine ^ 12'h800;
  assign coefficient_offset[1] = sine ^ 12'h800;

  logic signed [11:0] rotated [2];

  for (genvar coefficient = 0; coefficient < 2; coefficient++) begin : g_coefficient
    logic [1:0][1:0][11:0] partial;
    logic [1:0][5:0]       operand_held;
    logic [1:0][5:0]       coefficient_held;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        logic [5:0] unused_operand;
        logic [5:0] unused_coefficient;

        mug_multiplier #(
          .A_WIDTH (6),
          .B_WIDTH (6),
          .HOLD_A  (column == 0),
          .HOLD_B  (row == 0)
        ) u_block (
          .clk     (clk),
          .a       (operand_offset[6 * row +: 6]),
          .b       (coefficient_offset[coefficient][6 * column +: 6]),
          .partial (partial[row][column]),
          .a_held  (unused_operand),
          .b_held  (unused_coefficient)
        );

        if (column == 0) begin : g_operand_held
          assign operand_held[row] = unused_operand;
        end
        if (row == 0) begin : g_coefficient_held
          assign coefficient_held[column] = unused_coefficient;
        end
      end
    end

    // product of the offset operands less the cross terms, exact in 26 bits
    logic signed [25:0] product;
    logic               positive;

    assign product = 26'(partial[0][0]) + (26'(partial[0][1]) << 6) + (26'(partial[1][0]) << 6) + (26'(partial[1][1]) << 12)
                   - (26'(operand_held) << 11) - (26'(coefficient_held) << 11) + 26'sd4194304;

    // Round to nearest with ties away from zero. A negative product takes
    // 511 and any other 512, written as a carry so that the sign bits
    // reach one column of the adder only.
    assign positive = !(operand_held[1][5] ^ coefficient_held[1][5]);

    function automatic logic signed [11:0] round_product(
      input logic signed [25:0] value,
      input logic               carry
    );
      logic signed [25:0] rounded;
      logic signed [15:0] shifted;
      rounded = value + 26'sd511 + 26'(carry);
      shifted = 16'(rounded >>> 10);
      if (shifted > 16'sd2047) begin
        return 12'sd2047;
      end
      if (shifted < -16'sd2048) begin
        return -12'sd2048;
      end
      return shifted[11:0];
    endfunction

    always_ff @(posedge clk) begin
      rotated[coefficient] <= round_product(product, positive);
    end
  end

  assign rotated_cosine = rotated[0];
  assign rotated_sine = rotated[1];

endmodule
