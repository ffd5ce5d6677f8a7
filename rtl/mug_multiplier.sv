module mug_multiplier #(
  parameter int A_WIDTH = 6,
  parameter int B_WIDTH = 6
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   partial
);

  // One block of a larger product, unsigned. Every block keeps its own copy
  // of its operand bits, so that an operand bit reaches the partial-product
  // gates of this block alone and its register fanout stays low.
  logic [A_WIDTH-1:0] a_copy;
  logic [B_WIDTH-1:0] b_copy;

  always_ff @(posedge clk) begin
    a_copy <= a;
    b_copy <= b;
  end

  always_ff @(posedge clk) begin
    partial <= a_copy * b_copy;
  end

endmodule
