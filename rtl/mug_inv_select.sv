module mug_inv_select #(
  parameter int WIDTH = 16,
  parameter int LEAD = 1,
  parameter bit REGISTERED = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] choice [5],
  output logic [WIDTH-1:0] value
);

  logic [4:0]       hot;
  logic [WIDTH-1:0] selected;

  mug_inv_ring #(.LEAD(LEAD)) u_ring (
    .clk,
    .reset_n,
    .hot
  );

  always_comb begin
    selected = '0;
    for (int phase = 0; phase < 5; phase++) begin
      selected = selected | ({WIDTH{hot[phase]}} & choice[phase]);
    end
  end

  if (REGISTERED) begin : g_register
    always_ff @(posedge clk) begin
      value <= selected;
    end
  end else begin : g_direct
    assign value = selected;
  end

endmodule
