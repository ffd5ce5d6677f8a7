module mug #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [127:0] vec_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic fab_reset_n;

  // unit clocks
  logic ingest_clk;
  logic recon_clk;
  logic vec_port_clk;
  logic gram_clk;
  logic inv_clk;
  logic reduce_clk;
  logic ctrl_clk;

  // ingest and angle port
  logic         ingest_busy;
  logic [7:0]   station_updating;
  logic         report_done;
  logic [2:0]   report_station;
  logic         header_error;
  logic         angle_rd_req;
  logic         angle_rd_bank;
  logic [7:0]   angle_rd_addr;
  logic         angle_rd_grant;
  logic [63:0]  angle_rd_data;
  logic         angle_ram0_ce;
  logic         angle_ram0_we;
  logic [7:0]   angle_ram0_addr;
  logic [63:0]  angle_ram0_rdata;
  logic         angle_ram1_ce;
  logic         angle_ram1_we;
  logic [7:0]   angle_ram1_addr;
  logic [63:0]  angle_ram1_rdata;
  logic [63:0]  angle_ram_wdata;

  // reconstruction
  logic         recon_start_valid;
  logic         recon_start_ready;
  logic [2:0]   recon_start_station;
  logic         recon_done;
  logic [2:0]   recon_done_station;
  logic         recon_busy;
  logic         vector_wr_en;
  logic         vector_wr_bank;
  logic [7:0]   vector_wr_addr;
  logic [127:0] vector_wr_data;

  // vector port
  logic         vec_port_busy;
  logic         gram_vector_rd_req;
  logic         gram_vector_rd_bank;
  logic [7:0]   gram_vector_rd_addr;
  logic         gram_vector_rd_grant;
  logic [127:0] gram_vector_rd_data;
  logic         readout_rd_req;
  logic         readout_rd_bank;
  logic [7:0]   readout_rd_addr;
  logic         readout_rd_grant;
  logic         readout_rd_valid;
  logic [127:0] readout_rd_data;
  logic         vector_ram0_ce;
  logic         vector_ram0_we;
  logic [7:0]   vector_ram0_addr;
  logic [127:0] vector_ram0_rdata;
  logic         vector_ram1_ce;
  logic         vector_ram1_we;
  logic [7:0]   vector_ram1_addr;
  logic [127:0] vector_ram1_rdata;
  logic [127:0] vector_ram_wdata;

  // Gram unit and buffers
  logic         gram_busy;
  logic         gram_start_valid;
  logic         gram_start_ready;
  logic [11:0]  gram_start_stations;
  logic [1:0]   gram_start_size;
  logic         gram_start_buffer;
  logic         gram_done;
  logic         gram_done_copy;
  logic         gram_wr_en;
  logic         gram_wr_buffer;
  logic [7:0]   gram_wr_addr;
  logic [63:0]  gram_wr_data;
  logic         gram_ram0_ce;
  logic         gram_ram0_we;
  logic [7:0]   gram_ram0_addr;
  logic [63:0]  gram_ram0_rdata;
  logic         gram_ram1_ce;
  logic         gram_ram1_we;
  logic [7:0]   gram_ram1_addr;
  logic [63:0]  gram_ram1_rdata;
  logic [63:0]  gram_ram_wdata;

  // inversion and reduction
  logic         inv_active;
  logic         inv_start_valid;
  logic         inv_start_ready;
  logic         inv_start_buffer;
  logic         inv_buffer_free;
  logic         gram_rd_en;
  logic         gram_rd_buffer;
  logic [7:0]   gram_rd_addr;
  logic [63:0]  gram_rd_data;
  logic         snr_valid;
  logic [5:0]   snr_tone;
  logic [63:0]  snr_data;
  logic         snr_last;
  logic         reduce_busy;
  logic [1:0]   reduce_last_user;
  logic         reduce_result_valid;
  logic [127:0] reduce_result_data;

  // control and registers
  logic         ctrl_busy;
  logic         clear_header_errors;
  logic         clear_rejected;
  logic [17:0]  status_stations;
  logic [31:0]  status_errors;
  logic [31:0]  status_groups;

  // clock gate enables, forced on while the domain is in reset
  logic ingest_enable;
  logic recon_enable;
  logic vec_port_enable;
  logic gram_enable;
  logic inv_enable;
  logic reduce_enable;
  logic ctrl_enable;

  assign scan_out = '0;

  mug_rst_sync u_core_rst_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .reset_n (core_reset_n)
  );

  mug_rst_sync u_fab_rst_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .reset_n (fab_reset_n)
  );

  // No enable depends on an input port: the port registers of ingest and control take core_clk itself.
  assign ingest_enable = ingest_busy | angle_rd_req | ~core_reset_n;
  assign recon_enable = recon_busy | recon_start_valid | ~core_reset_n;
  assign vec_port_enable = vec_port_busy | vector_wr_en | gram_vector_rd_req | readout_rd_req | ~core_reset_n;
  assign gram_enable = gram_busy | gram_start_valid | ~core_reset_n;
  assign inv_enable = inv_active | ~core_reset_n;
  assign reduce_enable = reduce_busy | snr_valid | ~core_reset_n;
  assign ctrl_enable = ctrl_busy | report_done | header_error
                     | clear_header_errors | clear_rejected | ~core_reset_n;

  mug_clkgate u_ingest_clkgate (
    .clk         (core_clk),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  mug_clkgate u_recon_clkgate (
    .clk         (core_clk),
    .enable      (recon_enable),
    .test_enable (scan_en),
    .gated_clk   (recon_clk)
  );

  mug_clkgate u_vec_port_clkgate (
    .clk         (core_clk),
    .enable      (vec_port_enable),
    .test_enable (scan_en),
    .gated_clk   (vec_port_clk)
  );

  mug_clkgate u_gram_clkgate (
    .clk         (core_clk),
    .enable      (gram_enable),
    .test_enable (scan_en),
    .gated_clk   (gram_clk)
  );

  mug_clkgate u_inv_clkgate (
    .clk         (core_clk),
    .enable      (inv_enable),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  mug_clkgate u_reduce_clkgate (
    .clk         (core_clk),
    .enable      (reduce_enable),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  mug_clkgate u_ctrl_clkgate (
    .clk         (core_clk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // angle buffers, even and odd tones
  mug_sram_256x64 u_angle_ram0 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (angle_ram0_ce),
    .we          (angle_ram0_we),
    .addr        (angle_ram0_addr),
    .wdata       (angle_ram_wdata),
    .rdata       (angle_ram0_rdata)
  );

  mug_sram_256x64 u_angle_ram1 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (angle_ram1_ce),
    .we          (angle_ram1_we),
    .addr        (angle_ram1_addr),
    .wdata       (angle_ram_wdata),
    .rdata       (angle_ram1_rdata)
  );

  // vector buffers, even and odd tones
  mug_sram_256x128 u_vector_ram0 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (vector_ram0_ce),
    .we          (vector_ram0_we),
    .addr        (vector_ram0_addr),
    .wdata       (vector_ram_wdata),
    .rdata       (vector_ram0_rdata)
  );

  mug_sram_256x128 u_vector_ram1 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (vector_ram1_ce),
    .we          (vector_ram1_we),
    .addr        (vector_ram1_addr),
    .wdata       (vector_ram_wdata),
    .rdata       (vector_ram1_rdata)
  );

  // Gram buffers, ping-pong
  mug_sram_256x64 u_gram_ram0 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (gram_ram0_ce),
    .we          (gram_ram0_we),
    .addr        (gram_ram0_addr),
    .wdata       (gram_ram_wdata),
    .rdata       (gram_ram0_rdata)
  );

  mug_sram_256x64 u_gram_ram1 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .ce          (gram_ram1_ce),
    .we          (gram_ram1_we),
    .addr        (gram_ram1_addr),
    .wdata       (gram_ram_wdata),
    .rdata       (gram_ram1_rdata)
  );

  mug_ingest u_ingest (
    .clk              (ingest_clk),
    .port_clk         (core_clk),
    .reset_n          (core_reset_n),
    .fb_valid         (fb_valid),
    .fb_ready         (fb_ready),
    .fb_data          (fb_data),
    .station_updating (station_updating),
    .report_done      (report_done),
    .report_station   (report_station),
    .header_error     (header_error),
    .busy             (ingest_busy),
    .angle_rd_req     (angle_rd_req),
    .angle_rd_bank    (angle_rd_bank),
    .angle_rd_addr    (angle_rd_addr),
    .angle_rd_grant   (angle_rd_grant),
    .angle_rd_data    (angle_rd_data),
    .angle_ram0_ce    (angle_ram0_ce),
    .angle_ram0_we    (angle_ram0_we),
    .angle_ram0_addr  (angle_ram0_addr),
    .angle_ram0_rdata (angle_ram0_rdata),
    .angle_ram1_ce    (angle_ram1_ce),
    .angle_ram1_we    (angle_ram1_we),
    .angle_ram1_addr  (angle_ram1_addr),
    .angle_ram1_rdata (angle_ram1_rdata),
    .angle_ram_wdata  (angle_ram_wdata)
  );

  mug_recon u_recon (
    .clk            (recon_clk),
    .reset_n        (core_reset_n),
    .start_valid    (recon_start_valid),
    .start_ready    (recon_start_ready),
    .start_station  (recon_start_station),
    .angle_rd_req   (angle_rd_req),
    .angle_rd_bank  (angle_rd_bank),
    .angle_rd_addr  (angle_rd_addr),
    .angle_rd_grant (angle_rd_grant),
    .angle_rd_data  (angle_rd_data),
    .vector_wr_en   (vector_wr_en),
    .vector_wr_bank (vector_wr_bank),
    .vector_wr_addr (vector_wr_addr),
    .vector_wr_data (vector_wr_data),
    .done           (recon_done),
    .done_station   (recon_done_station),
    .busy           (recon_busy)
  );

  mug_vec_port u_vec_port (
    .clk               (vec_port_clk),
    .reset_n           (core_reset_n),
    .recon_wr_en       (vector_wr_en),
    .recon_wr_bank     (vector_wr_bank),
    .recon_wr_addr     (vector_wr_addr),
    .recon_wr_data     (vector_wr_data),
    .gram_rd_req       (gram_vector_rd_req),
    .gram_rd_bank      (gram_vector_rd_bank),
    .gram_rd_addr      (gram_vector_rd_addr),
    .gram_rd_grant     (gram_vector_rd_grant),
    .gram_rd_data      (gram_vector_rd_data),
    .readout_rd_req    (readout_rd_req),
    .readout_rd_bank   (readout_rd_bank),
    .readout_rd_addr   (readout_rd_addr),
    .readout_rd_grant  (readout_rd_grant),
    .readout_rd_valid  (readout_rd_valid),
    .readout_rd_data   (readout_rd_data),
    .vector_ram0_ce    (vector_ram0_ce),
    .vector_ram0_we    (vector_ram0_we),
    .vector_ram0_addr  (vector_ram0_addr),
    .vector_ram0_rdata (vector_ram0_rdata),
    .vector_ram1_ce    (vector_ram1_ce),
    .vector_ram1_we    (vector_ram1_we),
    .vector_ram1_addr  (vector_ram1_addr),
    .vector_ram1_rdata (vector_ram1_rdata),
    .vector_ram_wdata  (vector_ram_wdata),
    .busy              (vec_port_busy)
  );

  mug_gram #(
    .LANES (LANES)
  ) u_gram (
    .clk             (gram_clk),
    .reset_n         (core_reset_n),
    .core_clk        (core_clk),
    .clock_enable    (gram_enable),
    .test_enable     (scan_en),
    .start_valid     (gram_start_valid),
    .start_ready     (gram_start_ready),
    .start_stations  (gram_start_stations),
    .start_size      (gram_start_size),
    .start_buffer    (gram_start_buffer),
    .vector_rd_req   (gram_vector_rd_req),
    .vector_rd_bank  (gram_vector_rd_bank),
    .vector_rd_addr  (gram_vector_rd_addr),
    .vector_rd_grant (gram_vector_rd_grant),
    .vector_rd_data  (gram_vector_rd_data),
    .gram_wr_en      (gram_wr_en),
    .gram_wr_buffer  (gram_wr_buffer),
    .gram_wr_addr    (gram_wr_addr),
    .gram_wr_data    (gram_wr_data),
    .done            (gram_done),
    .done_copy       (gram_done_copy),
    .busy            (gram_busy)
  );

  mug_inv u_inv (
    .clk            (inv_clk),
    .reset_n        (core_reset_n),
    .start_valid    (inv_start_valid),
    .start_ready    (inv_start_ready),
    .start_buffer   (inv_start_buffer),
    .gram_rd_en     (gram_rd_en),
    .gram_rd_buffer (gram_rd_buffer),
    .gram_rd_addr   (gram_rd_addr),
    .gram_rd_data   (gram_rd_data),
    .snr_valid      (snr_valid),
    .snr_tone       (snr_tone),
    .snr_data       (snr_data),
    .snr_last       (snr_last),
    .buffer_free    (inv_buffer_free)
  );

  mug_reduce u_reduce (
    .clk          (reduce_clk),
    .reset_n      (core_reset_n),
    .snr_valid    (snr_valid),
    .snr_tone     (snr_tone),
    .snr_data     (snr_data),
    .snr_last     (snr_last),
    .last_user    (reduce_last_user),
    .result_valid (reduce_result_valid),
    .result_data  (reduce_result_data),
    .busy         (reduce_busy)
  );

  mug_ctrl u_ctrl (
    .clk                 (ctrl_clk),
    .port_clk            (core_clk),
    .reset_n             (core_reset_n),
    .core_clk            (core_clk),
    .clock_enable        (ctrl_enable),
    .test_enable         (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_data            (vec_data),
    .report_done         (report_done),
    .report_station      (report_station),
    .header_error        (header_error),
    .ingest_busy         (ingest_busy),
    .station_updating    (station_updating),
    .recon_start_valid   (recon_start_valid),
    .recon_start_ready   (recon_start_ready),
    .recon_start_station (recon_start_station),
    .recon_done          (recon_done),
    .recon_done_station  (recon_done_station),
    .recon_busy          (recon_busy),
    .gram_start_valid    (gram_start_valid),
    .gram_start_ready    (gram_start_ready),
    .gram_start_stations (gram_start_stations),
    .gram_start_size     (gram_start_size),
    .gram_start_buffer   (gram_start_buffer),
    .gram_done           (gram_done),
    .gram_done_copy      (gram_done_copy),
    .gram_wr_en          (gram_wr_en),
    .gram_wr_buffer      (gram_wr_buffer),
    .gram_wr_addr        (gram_wr_addr),
    .gram_wr_data        (gram_wr_data),
    .inv_start_valid     (inv_start_valid),
    .inv_start_ready     (inv_start_ready),
    .inv_start_buffer    (inv_start_buffer),
    .inv_buffer_free     (inv_buffer_free),
    .gram_rd_en          (gram_rd_en),
    .gram_rd_buffer      (gram_rd_buffer),
    .gram_rd_addr        (gram_rd_addr),
    .gram_rd_data        (gram_rd_data),
    .gram_ram0_ce        (gram_ram0_ce),
    .gram_ram0_we        (gram_ram0_we),
    .gram_ram0_addr      (gram_ram0_addr),
    .gram_ram0_rdata     (gram_ram0_rdata),
    .gram_ram1_ce        (gram_ram1_ce),
    .gram_ram1_we        (gram_ram1_we),
    .gram_ram1_addr      (gram_ram1_addr),
    .gram_ram1_rdata     (gram_ram1_rdata),
    .gram_ram_wdata      (gram_ram_wdata),
    .reduce_last_user    (reduce_last_user),
    .reduce_result_valid (reduce_result_valid),
    .reduce_result_data  (reduce_result_data),
    .readout_rd_req      (readout_rd_req),
    .readout_rd_bank     (readout_rd_bank),
    .readout_rd_addr     (readout_rd_addr),
    .readout_rd_grant    (readout_rd_grant),
    .readout_rd_valid    (readout_rd_valid),
    .readout_rd_data     (readout_rd_data),
    .clear_header_errors (clear_header_errors),
    .clear_rejected      (clear_rejected),
    .status_stations     (status_stations),
    .status_errors       (status_errors),
    .status_groups       (status_groups),
    .busy                (ctrl_busy),
    .inv_active          (inv_active)
  );

  mug_regs #(
    .LANES (LANES)
  ) u_regs (
    .fab_clk             (fab_clk),
    .fab_reset_n         (fab_reset_n),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .status_stations     (status_stations),
    .status_errors       (status_errors),
    .status_groups       (status_groups),
    .clear_header_errors (clear_header_errors),
    .clear_rejected      (clear_rejected)
  );

endmodule
