module mug_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int SLICES = 2,
  localparam int SLICE_WIDTH = (B_WIDTH + SLICES - 1) / SLICES,
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE_WIDTH + 1
) (
  input  logic                                   clk,
  input  logic signed [A_WIDTH-1:0]              a,
  input  logic signed [B_WIDTH-1:0]              b,
  output logic [SLICES-1:0][PARTIAL_WIDTH-1:0]   partial,
  output logic                                   negative
);

  // operand copies, one pair for this multiplier alone to keep register fanout low
  logic signed [A_WIDTH-1:0] a_copy;
  logic signed [B_WIDTH-1:0] b_copy;

  always_ff @(posedge clk) begin
    a_copy <= a;
    b_copy <= b;
  end

  // one partial product for each slice of b, the top slice signed
  logic signed [SLICES*SLICE_WIDTH-1:0] b_extended;
  logic signed [SLICE_WIDTH:0]          slice [SLICES];

  assign b_extended = (SLICES * SLICE_WIDTH)'(b_copy);

  always_comb begin
    for (int index = 0; index < SLICES - 1; index++) begin
      slice[index] = $signed({1'b0, b_extended[index * SLICE_WIDTH +: SLICE_WIDTH]});
    end
    slice[SLICES - 1] = (SLICE_WIDTH + 1)'($signed(b_extended[(SLICES - 1) * SLICE_WIDTH +: SLICE_WIDTH]));
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLICES; index++) begin
      partial[index] <= a_copy * slice[index];
    end
    negative <= a_copy[A_WIDTH-1] ^ b_copy[B_WIDTH-1];
  end

endmodule
