module mug_sram_256x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_enable;
  logic        macro_clk;
  logic        read_done;
  logic        rdata_enable;
  logic        rdata_clk;

  // macro clock, open for an access or in reset
  assign macro_enable = ce | ~reset_n;

  mug_clkgate u_macro_clkgate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // The macro output changes only on an edge with chip enable, so the register is clocked only in the cycle after
  // one. read_done needs no reset, because the reset holds the gate open.
  always_ff @(posedge clk) begin
    read_done <= ce;
  end

  assign rdata_enable = read_done | ~reset_n;

  mug_clkgate u_rdata_clkgate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  // no reset and no hold mux, so the flop sits directly on the macro output
  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
