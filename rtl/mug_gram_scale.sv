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

  // weight product, Q8.8
  logic [2:0][23:0] weight_partial;
  logic [32:0]      weight_sum;
  logic [32:0]      weight_rounded;
  logic [15:0]      weight_product;
  logic [15:0]      weight_delay [2];
  logic [15:0]      weight_delayed;

  mug_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .SLICES(3)
  ) u_weight_multiplier (
    .clk      (clk),
    .a        ({1'b0, weight_first}),
    .b        ({1'b0, weight_second}),
    .partial  (weight_partial),
    .negative ()
  );

  always_ff @(posedge clk) begin
    weight_sum <= (33'($signed(weight_partial[2])) <<< 12) + (33'($signed(weight_partial[1])) <<< 6) + 33'($signed(weight_partial[0]));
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

  // scale by the weight product to Q8.7
  logic [2:0][22:0] scale_re_partial;
  logic             scale_re_negative;
  logic [2:0][22:0] scale_im_partial;
  logic             scale_im_negative;

  mug_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .SLICES(3)
  ) u_scale_re (
    .clk      (clk),
    .a        (narrow(sum_re)),
    .b        ({1'b0, weight_delayed}),
    .partial  (scale_re_partial),
    .negative (scale_re_negative)
  );

  mug_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .SLICES(3)
  ) u_scale_im (
    .clk      (clk),
    .a        (narrow(sum_im)),
    .b        ({1'b0, weight_delayed}),
    .partial  (scale_im_partial),
    .negative (scale_im_negative)
  );

  function automatic logic signed [17:0] scale(
    input logic [2:0][22:0] partial,
    input logic             negative
  );
    logic signed [32:0] full;
    full = (33'($signed(partial[2])) <<< 12) + (33'($signed(partial[1])) <<< 6) + 33'($signed(partial[0]));
    full = full + (negative ? 33'sd16383 : 33'sd16384);
    return 18'(full >>> 15);
  endfunction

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
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= scale(scale_re_partial, scale_re_negative);
    scaled_im <= scale(scale_im_partial, scale_im_negative);
  end

  assign gram_re = saturate(scaled_re);
  assign gram_im = saturate(scaled_im);

endmodule
