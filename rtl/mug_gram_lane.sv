module mug_gram_lane (
  input  logic               clk,
  input  logic signed [11:0] first_re,
  input  logic signed [11:0] first_im,
  input  logic signed [11:0] second_re,
  input  logic signed [11:0] second_im,
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im
);

  // conj(first) * second, exact, from three products:
  // common = second_re * (first_re - first_im), then
  // re = common + first_im * (second_re + second_im) and
  // im = common + first_re * (second_im - second_re)
  logic signed [12:0] first_difference;
  logic signed [12:0] second_sum;
  logic signed [12:0] second_difference;

  assign first_difference = 13'(first_re) - 13'(first_im);
  assign second_sum = 13'(second_re) + 13'(second_im);
  assign second_difference = 13'(second_im) - 13'(second_re);

  // Each product is built from four unsigned blocks (6 and 7 bits by 6 bits).
  // Flipping the sign bits makes the operands unsigned, x + 2048 and
  // y + 4096, and the cross terms of the offsets are subtracted in the sum.
  logic [11:0] multiplicand [3];
  logic [12:0] multiplier [3];
  logic signed [24:0] full_product [3];

  assign multiplicand[0] = second_re ^ 12'h800;
  assign multiplicand[1] = first_im ^ 12'h800;
  assign multiplicand[2] = first_re ^ 12'h800;
  assign multiplier[0] = first_difference ^ 13'h1000;
  assign multiplier[1] = second_sum ^ 13'h1000;
  assign multiplier[2] = second_difference ^ 13'h1000;

  for (genvar term = 0; term < 3; term++) begin : g_term
    logic [1:0][1:0][12:0] partial;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        localparam int LOW = 7 * column;
        localparam int WIDTH = 7 - column;

        mug_multiplier #(
          .A_WIDTH (6),
          .B_WIDTH (WIDTH)
        ) u_block (
          .clk     (clk),
          .a       (multiplicand[term][6 * row +: 6]),
          .b       (multiplier[term][LOW +: WIDTH]),
          .partial (partial[row][column][6 + WIDTH - 1:0])
        );

        if (column == 1) begin : g_narrow
          assign partial[row][column][12] = 1'b0;
        end
      end
    end

    // The offset correction is formed beside the blocks, so that the sum
    // after them adds four terms and not seven. It takes its own copy of the
    // operands, to keep the block copies at the fanout of their blocks.
    logic [11:0]        multiplicand_copy;
    logic [12:0]        multiplier_copy;
    logic signed [14:0] correction;

    always_ff @(posedge clk) begin
      multiplicand_copy <= multiplicand[term];
      multiplier_copy <= multiplier[term];
    end

    always_ff @(posedge clk) begin
      correction <= 15'sd4096 - (15'(multiplicand_copy) << 1) - 15'(multiplier_copy);
    end

    always_ff @(posedge clk) begin
      full_product[term] <= 25'({partial[1][1][11:0], partial[0][0]}) + (25'(partial[0][1]) << 7) + (25'(partial[1][0]) << 6)
                          + {correction[13:0], 11'd0};
    end
  end

  always_ff @(posedge clk) begin
    product_re <= full_product[0] + full_product[1];
    product_im <= full_product[0] + full_product[2];
  end

endmodule
