module mug_vec_port (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         recon_wr_en,
  input  logic         recon_wr_bank,
  input  logic [7:0]   recon_wr_addr,
  input  logic [127:0] recon_wr_data,

  input  logic         gram_rd_req,
  input  logic         gram_rd_bank,
  input  logic [7:0]   gram_rd_addr,
  output logic         gram_rd_grant,
  output logic [127:0] gram_rd_data,

  input  logic         readout_rd_req,
  input  logic         readout_rd_bank,
  input  logic [7:0]   readout_rd_addr,
  output logic         readout_rd_grant,
  output logic         readout_rd_valid,
  output logic [127:0] readout_rd_data,

  output logic         vector_ram0_ce,
  output logic         vector_ram0_we,
  output logic [7:0]   vector_ram0_addr,
  input  logic [127:0] vector_ram0_rdata,
  output logic         vector_ram1_ce,
  output logic         vector_ram1_we,
  output logic [7:0]   vector_ram1_addr,
  input  logic [127:0] vector_ram1_rdata,
  output logic [127:0] vector_ram_wdata,

  output logic         busy
);

  logic write_bank0;
  logic write_bank1;
  logic gram_bank0;
  logic gram_bank1;
  logic readout_bank0;
  logic readout_bank1;

  logic gram_pending;
  logic gram_bank_first;
  logic gram_bank_second;
  logic readout_pending_first;
  logic readout_pending_second;
  logic readout_bank_first;
  logic readout_bank_second;

  // fixed priority per macro: write, then Gram read, then readout read
  assign write_bank0 = recon_wr_en & ~recon_wr_bank;
  assign write_bank1 = recon_wr_en & recon_wr_bank;

  assign gram_rd_grant = gram_rd_req & ~(gram_rd_bank ? write_bank1 : write_bank0);
  assign gram_bank0 = gram_rd_grant & ~gram_rd_bank;
  assign gram_bank1 = gram_rd_grant & gram_rd_bank;

  assign readout_rd_grant = readout_rd_req
                          & ~(readout_rd_bank ? (write_bank1 | gram_bank1) : (write_bank0 | gram_bank0));
  assign readout_bank0 = readout_rd_grant & ~readout_rd_bank;
  assign readout_bank1 = readout_rd_grant & readout_rd_bank;

  // macro ports
  assign vector_ram0_ce = write_bank0 | gram_bank0 | readout_bank0;
  assign vector_ram0_we = write_bank0;
  assign vector_ram1_ce = write_bank1 | gram_bank1 | readout_bank1;
  assign vector_ram1_we = write_bank1;
  assign vector_ram_wdata = recon_wr_data;

  // The address is a one-hot AND-OR of the three requesters, since the
  // grants already exclude each other. The write enable and bank then reach
  // the per-macro selects and grants alone and not every address bit, to
  // hold down the fanout of the reconstruction registers that drive them.
  always_comb begin
    vector_ram0_addr = ({8{write_bank0}} & recon_wr_addr) | ({8{gram_bank0}} & gram_rd_addr) | ({8{readout_bank0}} & readout_rd_addr);
    vector_ram1_addr = ({8{write_bank1}} & recon_wr_addr) | ({8{gram_bank1}} & gram_rd_addr) | ({8{readout_bank1}} & readout_rd_addr);
  end

  // read data return, two cycles behind the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gram_pending <= 1'b0;
      gram_bank_first <= 1'b0;
      gram_bank_second <= 1'b0;
      readout_pending_first <= 1'b0;
      readout_pending_second <= 1'b0;
      readout_bank_first <= 1'b0;
      readout_bank_second <= 1'b0;
    end else begin
      gram_pending <= gram_rd_grant;
      if (gram_rd_grant) begin
        gram_bank_first <= gram_rd_bank;
      end
      gram_bank_second <= gram_bank_first;

      readout_pending_first <= readout_rd_grant;
      readout_pending_second <= readout_pending_first;
      if (readout_rd_grant) begin
        readout_bank_first <= readout_rd_bank;
      end
      readout_bank_second <= readout_bank_first;
    end
  end

  assign gram_rd_data = gram_bank_second ? vector_ram1_rdata : vector_ram0_rdata;
  assign readout_rd_valid = readout_pending_second;
  assign readout_rd_data = readout_bank_second ? vector_ram1_rdata : vector_ram0_rdata;

  assign busy = gram_pending | readout_pending_first | readout_pending_second;

endmodule
