module mug_gram_scale #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic [15:0]            weight_first,
  input  logic [15:0]            weight_second,
  input  logic [LANES-1:0][24:0] lane_re,
  input  logic [LANES-1:0][24:0] lane_im,
  input  logic                   accumulate_early,
  output logic signed [15:0]     gram_re,
  output logic signed [15:0]     gram_im
);

  // weight product, Q8.8, from four 8 by 8 blocks
  logic [1:0][1:0][15:0] weight_partial;
  logic [32:0]           weight_sum;
  logic [32:0]           weight_rounded;
  logic [15:0]           weight_product;
  logic [15:0]           weight_delay [3];
  logic [15:0]           weight_delayed;

  for (genvar row = 0; row < 2; row++) begin : g_weight_row
    for (genvar column = 0; column < 2; column++) begin : g_weight_column
      mug_multiplier #(
        .A_WIDTH (8),
        .B_WIDTH (8)
      ) u_weight_block (
        .clk     (clk),
        .a       (weight_first[8 * row +: 8]),
        .b       (weight_second[8 * column +: 8]),
        .partial (weight_partial[row][column])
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
    weight_delay[2] <= weight_delay[1];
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
  logic signed [26:0] previous_re;
  logic signed [26:0] previous_im;

  // The accumulate flag gates each sum bit on its way into the adder, and
  // synthesis folds that gate into the adder cells, three to five loads a bit.
  // It is registered once for each three bits of each sum, the copies kept
  // apart in synthesis.
  localparam int SLICE = 3;
  localparam int SLICES = (27 + SLICE - 1) / SLICE;

  logic [SLICES-1:0] accumulate_re;
  logic [SLICES-1:0] accumulate_im;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_accumulate
    localparam int LOW = SLICE * slice;
    localparam int WIDTH = (27 - LOW < SLICE) ? 27 - LOW : SLICE;

    (* keep *) always_ff @(posedge clk) begin
      accumulate_re[slice] <= accumulate_early;
    end

    (* keep *) always_ff @(posedge clk) begin
      accumulate_im[slice] <= accumulate_early;
    end

    assign previous_re[LOW +: WIDTH] = accumulate_re[slice] ? sum_re[LOW +: WIDTH] : WIDTH'(0);
    assign previous_im[LOW +: WIDTH] = accumulate_im[slice] ? sum_im[LOW +: WIDTH] : WIDTH'(0);
  end

  always_comb begin
    total_re = previous_re;
    total_im = previous_im;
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
  logic               positive [2];
  logic signed [15:0] scaled [2];
  logic signed [15:0] saturated [2];

  assign narrow_offset[0] = narrow(sum_re) ^ 16'h8000;
  assign narrow_offset[1] = narrow(sum_im) ^ 16'h8000;

  // sign of the narrowed entry, held beside the blocks
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      positive[part] <= narrow_offset[part][15];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [1:0][1:0][15:0] partial;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar column = 0; column < 2; column++) begin : g_column
        mug_multiplier #(
          .A_WIDTH (8),
          .B_WIDTH (8)
        ) u_block (
          .clk     (clk),
          .a       (narrow_offset[part][8 * row +: 8]),
          .b       (weight_delayed[8 * column +: 8]),
          .partial (partial[row][column])
        );
      end
    end

    // The offset correction is formed beside the blocks, so that the sum
    // after them adds four terms and not six. A negative entry rounds with
    // 16383 and any other with 16384. Only the sign is registered, because
    // the fourteen equal bits of a registered constant would be merged into
    // one flop with a high fanout.
    logic signed [17:0] correction_high;
    logic               round_up;

    always_ff @(posedge clk) begin
      correction_high <= -18'(weight_delay[2]);
      round_up <= positive[part];
    end

    logic signed [33:0] full;

    assign full = 34'({partial[1][1], partial[0][0]}) + (34'(partial[0][1]) << 8) + (34'(partial[1][0]) << 8)
                + {{1{correction_high[17]}}, correction_high, 15'd16383} + 34'(round_up);

    always_ff @(posedge clk) begin
      scaled[part] <= full[30:15];
    end

    // The three top bits decide the saturation of all sixteen, so they are
    // registered again for each half of the entry, kept apart in synthesis.
    for (genvar half = 0; half < 2; half++) begin : g_top
      logic [2:0] top;

      (* keep *) always_ff @(posedge clk) begin
        top <= full[32:30];
      end

      always_comb begin
        if (top != {3{top[2]}}) begin
          saturated[part][8 * half +: 8] = top[2] ? {half == 1, 7'd0} : {half == 0, 7'h7f};
        end else begin
          saturated[part][8 * half +: 8] = scaled[part][8 * half +: 8];
        end
      end
    end
  end

  // saturation is left to the cycle that assembles the Gram word
  assign gram_re = saturated[0];
  assign gram_im = saturated[1];

endmodule
