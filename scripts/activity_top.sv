module mug_activity_top;

  mug_tb bench ();

  initial begin
    $dumpfile(`ACTIVITY_DUMP);
    $dumpvars(0, bench.dut);
  end

endmodule
