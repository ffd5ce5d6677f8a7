module mug_inv_hold #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1,
  parameter int PHASE = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] level [DEPTH]
);

  // Each slice loads from its own phase ring, so that a load line drives at most 18 flops.
  localparam int SLICE = (18 / DEPTH > 0) ? 18 / DEPTH : 1;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [4:0]      hot;
    logic [BITS-1:0] stage [DEPTH];

    mug_inv_ring #(.LEAD(0)) u_ring (
      .clk,
      .reset_n,
      .hot
    );

    always_ff @(posedge clk) begin
      if (hot[PHASE]) begin
        stage[0] <= data[LOW +: BITS];
        for (int index = 1; index < DEPTH; index++) begin
          stage[index] <= stage[index - 1];
        end
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_level
      assign level[index][LOW +: BITS] = stage[index];
    end
  end

endmodule
