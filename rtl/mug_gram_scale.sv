module mug_gram_scale #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic [15:0]            weight_first,
  input  logic [15:0]            weight_second,
  input  logic [LANES-1:0][24:0] lane_re,
  input  logic [LANES-1:0][24:0] lane_im,
  input  logic                   accumulate,
  output logic signed [15:0]     gram_re,
  output logic signed [15:0]     gram_im
);

  // weight product, Q8.8, from four 8 by 8 blocks
  logic [1:0][1:0][15:0] weight_partial;
  logic [32:0]           weight_sum;
  logic [32:0]           weight_rounded;
  logic [15:0]           weight_product;
  logic [15:0]           weight_delay [2];
  logic [15:0]           weight_delayed;

  for (genvar row = 0; row < 2; row++) begin : g_weight_row
    for (genvar column = 0; column < 2; column++) begin : g_weight_column
      logic [7:0] unused_first;
      logic [7:0] unused_second;

      mug_multiplier #(
        .A_WIDTH (8),
        .B_WIDTH (8)
      ) u_weight_block (
        .clk     (clk),
        .a       (weight_first[8 * row +: 8]),
        .b       (weight_second[8 * column +: 8]),
        .partial (weight_partial[row][column]),
        .a_held  (unused_first),
        .b_held  (unused_second)
      );
    end
  end

  always_ff @(posedge clk) begin
    weight_sum <= 33'(weight_partial[0][0]) + (33'(weight_partial[0][1]) << 8) + (33'(weight_partial[1][0]) << 8) + (33'(weight_partial[1][1]) << 16);
  end

  // The rounded product of two 16-bit weights is at most 0xFFFE, so the
  // saturation to 16 bits never acts and is left out.
  assign weight_rounded = weight_sum + 33'd32768;

  // held until the narrowed entry is ready
  always_ff @(posedge clk) begin
    weight_product <= 16'(weight_rounded >> 16);
    weight_delay[0] <= weight_product;
    weight_delay[1] <= weight_delay[0];
  end

  assign weight_delayed = weight_delay[1];

  // inner product over the lanes in pairs, and over two cycles at two lanes
  localparam int PAIRS = LANES / 2;

  logic signed [25:0] pair_re [PAIRS];
  logic signed [25:0] pair_im [PAIRS];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_re[pair] <= 26'($signed(lane_re[2 * pair])) + 26'($signed(lane_re[2 * pair + 1]));
      pair_im[pair] <= 26'($signed(lane_im[2 * pair])) + 26'($signed(lane_im[2 * pair + 1]));
    end
  end

  logic signed [26:0] total_re;
  logic signed [26:0] total_im;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;

  always_comb begin
    total_re = accumulate ? sum_re : 27'sd0;
    total_im = accumulate ? sum_im : 27'sd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_re = total_re + 27'(pair_re[pair]);
      total_im = total_im + 27'(pair_im[pair]);
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // narrow to Q1.14
  function automatic logic signed [15:0] narrow(input logic signed [26:0] value);
    logic signed [26:0] rounded;
    logic signed [20:0] shifted;
    rounded = value + (value[26] ? 27'sd31 : 27'sd32);
    shifted = 21'(rounded >>> 6);
    if (shifted > 21'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -21'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  // Scale by the weight product to Q8.7, from four 8 by 8 blocks. Flipping
  // the sign bit makes the narrowed entry unsigned, x + 32768, and the
  // offset times the weight is subtracted in the sum.
  logic [15:0]        narrow_offset [2];
  logic [1:0]         positive_delay [2];
  logic signed [17:0] scaled [2];

  assign narrow_offset[0] = narrow(sum_re) ^ 16'h8000;
  assign narrow_offset[1] = narrow(sum_im) ^ 16'h8000;

  // sign of the narrowed entry, held beside the blocks
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      positive_delay[part] <= {positive_delay[part][0], narrow_offset[part][15]};
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [1:0][1:0][15:0] partial;
    logic [1:0][7:0]       weight_held;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        logic [7:0] held_a;
        logic [7:0] held_b;

        mug_multiplier #(
          .A_WIDTH (8),
          .B_WIDTH (8),
          .HOLD_B  (row == 0)
        ) u_block (
          .clk     (clk),
          .a       (narrow_offset[part][8 * row +: 8]),
          .b       (weight_delayed[8 * column +: 8]),
          .partial (partial[row][column]),
          .a_held  (held_a),
          .b_held  (held_b)
        );

        if (row == 0) begin : g_weight_held
          assign weight_held[column] = held_b;
        end
      end
    end

    // Round to nearest with ties away from zero. A negative entry takes
    // 16383 and any other 16384, written as a carry so that the sign bit
    // reaches one column of the adder only.
    logic signed [33:0] full;

    assign full = 34'(partial[0][0]) + (34'(partial[0][1]) << 8) + (34'(partial[1][0]) << 8) + (34'(partial[1][1]) << 16)
                - (34'(weight_held) << 15) + 34'sd16383 + 34'(positive_delay[part][1]);

    always_ff @(posedge clk) begin
      scaled[part] <= 18'(full >>> 15);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // saturation is left to the cycle that assembles the Gram word
  assign gram_re = saturate(scaled[0]);
  assign gram_im = saturate(scaled[1]);

endmodule
