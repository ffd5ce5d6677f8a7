`timescale 1ns/1ps

module mug_tb_stream_check #(
  parameter string NAME = "stream",
  parameter int WIDTH = 1,
  parameter bit STABLE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output logic             failed
);

  logic             stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data = '0;
  logic             reset_seen = 1'b0;

  initial failed = 1'b0;

  always @(negedge reset_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    if (!reset_n) reset_seen = 1'b1;

    if (enable && !reset_n && valid && ready) begin
      $display("BENCH FAIL %s: transfer completed while its reset was asserted (time %0t)", NAME, $time);
      failed = 1'b1;
    end

    // a stalled beat must be held until it is taken
    if (enable && STABLE && stalled && !reset_seen) begin
      if (!valid) begin
        $display("BENCH FAIL %s: valid dropped while stalled (time %0t)", NAME, $time);
        failed = 1'b1;
      end else if (data !== stalled_data) begin
        $display("BENCH FAIL %s: data changed while stalled, held %h, now %h (time %0t)",
                 NAME, stalled_data, data, $time);
        failed = 1'b1;
      end
    end

    stalled = reset_n && valid && !ready;
    stalled_data = data;
    reset_seen = 1'b0;
  end

endmodule
