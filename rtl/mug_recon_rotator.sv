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

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        mug_multiplier #(
          .A_WIDTH (6),
          .B_WIDTH (6)
        ) u_block (
          .clk     (clk),
          .a       (operand_offset[6 * row +: 6]),
          .b       (coefficient_offset[coefficient][6 * column +: 6]),
          .partial (partial[row][column])
        );
      end
    end

    // The offset correction is formed beside the blocks, so that the sum
    // after them adds four terms and not seven. A negative product rounds
    // with 511 and any other with 512. Only the sign is registered, because
    // the nine equal bits of a registered constant would be merged into one
    // flop with a high fanout. The correction takes its own copy of both
    // operands, to keep the block copies at the fanout of their blocks.
    logic [11:0]        operand_copy;
    logic [11:0]        coefficient_copy;
    logic signed [13:0] correction_high;
    logic               round_up;
    logic               positive;

    (* keep *) always_ff @(posedge clk) begin
      operand_copy <= operand_offset;
    end

    always_ff @(posedge clk) begin
      coefficient_copy <= coefficient_offset[coefficient];
    end

    assign positive = !(operand_copy[11] ^ coefficient_copy[11]);

    always_ff @(posedge clk) begin
      correction_high <= 14'sd2048 - 14'(operand_copy) - 14'(coefficient_copy);
      round_up <= positive;
    end

    // exact product plus the rounding constant
    logic signed [25:0] product;

    assign product = 26'({partial[1][1], partial[0][0]}) + (26'(partial[0][1]) << 6) + (26'(partial[1][0]) << 6)
                   + {correction_high[13], correction_high, 11'd511} + 26'(round_up);

    // Only the product of -2048 and -1024 leaves the twelve bits after the
    // shift, but every case is saturated.
    always_ff @(posedge clk) begin
      if (product[25:21] != {5{product[25]}}) begin
        rotated[coefficient] <= product[25] ? -12'sd2048 : 12'sd2047;
      end else begin
        rotated[coefficient] <= product[21:10];
      end
    end
  end

  assign rotated_cosine = rotated[0];
  assign rotated_sine = rotated[1];

endmodule
