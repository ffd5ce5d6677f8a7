module mug_power_tb;

  mug_tb bench ();

  string saif_file;

  // activity from time zero, so the reset and set-up of the bench count too
  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $fatal(1, "power: no +saif= file named");
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
