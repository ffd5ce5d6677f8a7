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

  // Each slice loads from its own phase ring. The load line is copied twice, so that a copy
  // drives at most 10 flops (every load mux takes its line twice).
  localparam int SLICE = (18 / DEPTH > 0) ? 18 / DEPTH : 1;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [4:0]      hot;
    logic [1:0]      load;
    logic [BITS-1:0] stage [DEPTH];

    mug_inv_ring #(.LEAD(0)) u_ring (
      .clk,
      .reset_n,
      .hot
    );

    // load copies, kept apart from each other in synthesis
    for (genvar copy = 0; copy < 2; copy++) begin : g_load
      (* keep *) always_ff @(posedge clk) begin
        if (!reset_n) begin
          load[copy] <= 1'(PHASE == 0);
        end else begin
          load[copy] <= hot[(PHASE + 4) % 5];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (load[(2 * bit_index) / BITS]) begin
          stage[0][bit_index] <= data[LOW + bit_index];
          for (int index = 1; index < DEPTH; index++) begin
            stage[index][bit_index] <= stage[index - 1][bit_index];
          end
        end
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_level
      assign level[index][LOW +: BITS] = stage[index];
    end
  end

endmodule
