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

  logic [1:0][19:0] common_partial;
  logic [1:0][19:0] real_partial;
  logic [1:0][19:0] imag_partial;

  mug_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(13),
    .SLICES(2)
  ) u_common (
    .clk      (clk),
    .a        (second_re),
    .b        (first_difference),
    .partial  (common_partial),
    .negative ()
  );

  mug_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(13),
    .SLICES(2)
  ) u_real (
    .clk      (clk),
    .a        (first_im),
    .b        (second_sum),
    .partial  (real_partial),
    .negative ()
  );

  mug_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(13),
    .SLICES(2)
  ) u_imag (
    .clk      (clk),
    .a        (first_re),
    .b        (second_difference),
    .partial  (imag_partial),
    .negative ()
  );

  function automatic logic signed [24:0] product(input logic [1:0][19:0] partial);
    return (25'($signed(partial[1])) <<< 7) + 25'($signed(partial[0]));
  endfunction

  logic signed [24:0] common_product;
  logic signed [24:0] real_product;
  logic signed [24:0] imag_product;

  always_ff @(posedge clk) begin
    common_product <= product(common_partial);
    real_product <= product(real_partial);
    imag_product <= product(imag_partial);
  end

  always_ff @(posedge clk) begin
    product_re <= common_product + real_product;
    product_im <= common_product + imag_product;
  end

endmodule
