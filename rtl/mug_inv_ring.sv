module mug_inv_ring #(
  parameter int LEAD = 0
) (
  input  logic       clk,
  input  logic       reset_n,
  output logic [4:0] hot
);

  // hot[p] is high while the schedule phase is p - LEAD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hot <= 5'(1) << LEAD;
    end else begin
      hot <= {hot[3:0], hot[4]};
    end
  end

endmodule
