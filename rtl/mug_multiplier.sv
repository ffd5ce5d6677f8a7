module mug_multiplier #(
  parameter int A_WIDTH = 6,
  parameter int B_WIDTH = 6,
  parameter bit HOLD_A = 1'b0,
  parameter bit HOLD_B = 1'b0
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   partial,
  output logic [A_WIDTH-1:0]           a_held,
  output logic [B_WIDTH-1:0]           b_held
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

  // operand bits held beside the product, for the caller's sign correction
  if (HOLD_A) begin : g_hold_a
    always_ff @(posedge clk) begin
      a_held <= a_copy;
    end
  end else begin : g_drop_a
    assign a_held = '0;
  end

  if (HOLD_B) begin : g_hold_b
    always_ff @(posedge clk) begin
      b_held <= b_copy;
    end
  end else begin : g_drop_b
    assign b_held = '0;
  end

endmodule
