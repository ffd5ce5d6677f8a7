module mug_inv_hold #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] level [DEPTH]
);

  always_ff @(posedge clk) begin
    if (load) begin
      level[0] <= data;
      for (int index = 1; index < DEPTH; index++) begin
        level[index] <= level[index - 1];
      end
    end
  end

endmodule
