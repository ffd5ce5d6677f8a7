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
  logic [1:0][18:0] cosine_partial;
  logic             cosine_negative;
  logic [1:0][18:0] sine_partial;
  logic             sine_negative;

  mug_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(12),
    .SLICES(2)
  ) u_cosine_multiplier (
    .clk      (clk),
    .a        (operand),
    .b        (cosine),
    .partial  (cosine_partial),
    .negative (cosine_negative)
  );

  mug_multiplier #(
    .A_WIDTH(12),
    .B_WIDTH(12),
    .SLICES(2)
  ) u_sine_multiplier (
    .clk      (clk),
    .a        (operand),
    .b        (sine),
    .partial  (sine_partial),
    .negative (sine_negative)
  );

  // round to nearest with ties away from zero, then saturate to Q1.10
  function automatic logic signed [11:0] round_product(
    input logic [1:0][18:0] partial,
    input logic             negative
  );
    logic signed [23:0] product;
    logic signed [13:0] shifted;
    product = (24'($signed(partial[1])) <<< 6) + 24'($signed(partial[0])) + (negative ? 24'sd511 : 24'sd512);
    shifted = 14'(product >>> 10);
    if (shifted > 14'sd2047) begin
      return 12'sd2047;
    end
    if (shifted < -14'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge clk) begin
    rotated_cosine <= round_product(cosine_partial, cosine_negative);
    rotated_sine <= round_product(sine_partial, sine_negative);
  end

endmodule
