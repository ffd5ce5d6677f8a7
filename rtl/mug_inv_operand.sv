module mug_inv_operand #(
  parameter int WIDTH = 16,
  parameter int SLICE = 16,
  parameter int LEAD = 1,
  parameter bit REGISTERED = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] choice [5],
  output logic [WIDTH-1:0] value
);

  // Every slice has its own phase ring, so that no select line drives more than SLICE gates.
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [BITS-1:0] part [5];

    for (genvar phase = 0; phase < 5; phase++) begin : g_phase
      assign part[phase] = choice[phase][LOW +: BITS];
    end

    mug_inv_select #(
      .WIDTH      (BITS),
      .LEAD       (LEAD),
      .REGISTERED (REGISTERED)
    ) u_select (
      .clk,
      .reset_n,
      .choice (part),
      .value  (value[LOW +: BITS])
    );
  end

endmodule
