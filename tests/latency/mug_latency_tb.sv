`timescale 1ns / 1ps

module mug_latency_tb;

  localparam int REPORT_STATIONS = 4;
  localparam int LATE_STATIONS = 2;
  localparam int TIMEOUT = 200000;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         vec_valid;
  logic [127:0] vec_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [15:0]  scan_out;

  mug dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .vec_valid      (vec_valid),
    .vec_ready      (1'b1),
    .vec_data       (vec_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h000),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // limits and tone words
  int recon_limit = 24;
  int inversion_limit = 60;
  logic [63:0] tone_words [512];

  initial begin
    void'($value$plusargs("recon_limit=%d", recon_limit));
    void'($value$plusargs("inversion_limit=%d", inversion_limit));
    $readmemh("tests/cases/reports_a.hex", tone_words);
  end

  // macro pins
  // Pins are sampled at the falling edge, where they are stable, and tagged with the cycle
  // that the next rising edge ends.
  logic angle_read [2];
  logic vector_write [2];
  logic gram_read [2];
  logic [7:0] angle_addr [2];
  logic [7:0] vector_addr [2];
  logic [7:0] gram_addr [2];
  logic snr_valid;
  logic [5:0] snr_tone;

`ifdef MUG_NETLIST
  // The final netlist is flat: each macro keeps its instance path as one escaped name, and the inversion's
  // outputs are nets of the top module.
  assign angle_read[0] = dut.\u_angle_ram0/u_macro .ce_in & !dut.\u_angle_ram0/u_macro .we_in;
  assign angle_read[1] = dut.\u_angle_ram1/u_macro .ce_in & !dut.\u_angle_ram1/u_macro .we_in;
  assign angle_addr[0] = dut.\u_angle_ram0/u_macro .addr_in;
  assign angle_addr[1] = dut.\u_angle_ram1/u_macro .addr_in;
  assign vector_write[0] = dut.\u_vector_ram0/u_macro .ce_in & dut.\u_vector_ram0/u_macro .we_in;
  assign vector_write[1] = dut.\u_vector_ram1/u_macro .ce_in & dut.\u_vector_ram1/u_macro .we_in;
  assign vector_addr[0] = dut.\u_vector_ram0/u_macro .addr_in;
  assign vector_addr[1] = dut.\u_vector_ram1/u_macro .addr_in;
  assign gram_read[0] = dut.\u_gram_ram0/u_macro .ce_in & !dut.\u_gram_ram0/u_macro .we_in;
  assign gram_read[1] = dut.\u_gram_ram1/u_macro .ce_in & !dut.\u_gram_ram1/u_macro .we_in;
  assign gram_addr[0] = dut.\u_gram_ram0/u_macro .addr_in;
  assign gram_addr[1] = dut.\u_gram_ram1/u_macro .addr_in;
  assign snr_valid = dut.snr_valid;
  assign snr_tone = {dut.\snr_tone[5] , dut.\snr_tone[4] , dut.\snr_tone[3] , dut.\snr_tone[2] , dut.\snr_tone[1] ,
                     dut.\snr_tone[0] };
`else
  assign angle_read[0] = dut.u_angle_ram0.u_macro.ce_in & !dut.u_angle_ram0.u_macro.we_in;
  assign angle_read[1] = dut.u_angle_ram1.u_macro.ce_in & !dut.u_angle_ram1.u_macro.we_in;
  assign angle_addr[0] = dut.u_angle_ram0.u_macro.addr_in;
  assign angle_addr[1] = dut.u_angle_ram1.u_macro.addr_in;
  assign vector_write[0] = dut.u_vector_ram0.u_macro.ce_in & dut.u_vector_ram0.u_macro.we_in;
  assign vector_write[1] = dut.u_vector_ram1.u_macro.ce_in & dut.u_vector_ram1.u_macro.we_in;
  assign vector_addr[0] = dut.u_vector_ram0.u_macro.addr_in;
  assign vector_addr[1] = dut.u_vector_ram1.u_macro.addr_in;
  assign gram_read[0] = dut.u_gram_ram0.u_macro.ce_in & !dut.u_gram_ram0.u_macro.we_in;
  assign gram_read[1] = dut.u_gram_ram1.u_macro.ce_in & !dut.u_gram_ram1.u_macro.we_in;
  assign gram_addr[0] = dut.u_gram_ram0.u_macro.addr_in;
  assign gram_addr[1] = dut.u_gram_ram1.u_macro.addr_in;
  assign snr_valid = dut.u_inv.snr_valid;
  assign snr_tone = dut.u_inv.snr_tone;
`endif

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // measurements
  longint angle_reads [512][$];
  longint gram_reads [64][$];
  int     recon_min = 1 << 30;
  int     recon_max = 0;
  int     recon_count = 0;
  int     inversion_min = 1 << 30;
  int     inversion_max = 0;
  int     inversion_count = 0;
  int     unmatched = 0;
  int     result_beats = 0;
  int     result_errors = 0;

  always @(negedge core_clk) begin
    int latency;
    int line;
    if (core_rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (angle_read[bank]) begin
          angle_reads[{angle_addr[bank], 1'(bank)}].push_back(cycle);
        end
        if (gram_read[bank] && gram_addr[bank][1:0] == 2'b00) begin
          gram_reads[gram_addr[bank][7:2]].push_back(cycle);
        end
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (vector_write[bank]) begin
          line = int'({vector_addr[bank], 1'(bank)});
          if (angle_reads[line].size() == 0) begin
            $display("LATENCY station %0d tone %0d vector written without an angle read at cycle %0d",
                     line / 64, line % 64, cycle);
            unmatched++;
          end else begin
            latency = int'(cycle - angle_reads[line].pop_front());
            recon_min = (latency < recon_min) ? latency : recon_min;
            recon_max = (latency > recon_max) ? latency : recon_max;
            recon_count++;
          end
        end
      end

      if (snr_valid) begin
        if (gram_reads[snr_tone].size() == 0) begin
          $display("LATENCY tone %0d SNR without a Gram read at cycle %0d", snr_tone, cycle);
          unmatched++;
        end else begin
          latency = int'(cycle - gram_reads[snr_tone].pop_front());
          inversion_min = (latency < inversion_min) ? latency : inversion_min;
          inversion_max = (latency > inversion_max) ? latency : inversion_max;
          inversion_count++;
        end
      end

      if (res_valid) begin
        if (result_beats % 3 == 0 && res_data[15:12] != 4'd0) begin
          $display("LATENCY command tag %02x returned status %0d", res_data[7:0], res_data[15:12]);
          result_errors++;
        end
        result_beats++;
      end
    end
  end

  // stimulus
  // inputs change and ports are sampled at the falling edge
  task automatic send_beat(input logic [63:0] data);
    fb_valid = 1'b1;
    fb_data = data;
    while (!fb_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    fb_valid = 1'b0;
  endtask

  task automatic send_report(input int station);
    send_beat({4'hA, 57'b0, 3'(station)});
    for (int tone = 0; tone < 64; tone++) begin
      send_beat(tone_words[station * 64 + tone]);
    end
  endtask

  task automatic send_command(input int tag, input int size, input logic [11:0] stations);
    cmd_valid = 1'b1;
    cmd_data = {2'b01, 8'(tag), 2'(size - 1), 8'b0, stations};
    while (!cmd_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  function automatic string verdict(input string name, input int count, input int expected,
                                    input int minimum, input int maximum, input int limit);
    if (count != expected) begin
      return $sformatf("%s measured %0d times, expected %0d", name, count, expected);
    end
    if (minimum != maximum) begin
      return $sformatf("%s not fixed, %0d to %0d cycles", name, minimum, maximum);
    end
    if (maximum > limit) begin
      return $sformatf("%s %0d cycles over the limit of %0d", name, maximum, limit);
    end
    return "";
  endfunction

  // groups of one to four stations
  localparam int GROUPS = 10;
  int          group_sizes [GROUPS] = '{1, 2, 3, 4, 4, 3, 2, 1, 4, 2};
  logic [11:0] group_stations [GROUPS] = '{12'o0000, 12'o0010, 12'o0210, 12'o3210, 12'o0123,
                                           12'o0302, 12'o0031, 12'o0003, 12'o1302, 12'o0020};

  initial begin
    string reason;

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    while (!fb_ready || !cmd_ready) begin
      @(negedge core_clk);
    end

    for (int station = 0; station < REPORT_STATIONS; station++) begin
      send_report(station);
    end

    // Two more stations report while the groups run, so reconstruction writes meet Gram reads
    // on the vector macros.
    fork
      begin
        for (int group = 0; group < GROUPS; group++) begin
          send_command(group, group_sizes[group], group_stations[group]);
        end
      end
      begin
        repeat (1500) @(negedge core_clk);
        for (int station = REPORT_STATIONS; station < REPORT_STATIONS + LATE_STATIONS; station++) begin
          send_report(station);
        end
      end
    join

    while (result_beats < 3 * GROUPS) begin
      @(negedge core_clk);
    end
    repeat (100) @(negedge core_clk);

    $display("LATENCY recon min %0d max %0d count %0d", recon_min, recon_max, recon_count);
    $display("LATENCY inversion min %0d max %0d count %0d", inversion_min, inversion_max, inversion_count);
    reason = verdict("recon", recon_count, 64 * (REPORT_STATIONS + LATE_STATIONS), recon_min, recon_max, recon_limit);
    if (reason == "") begin
      reason = verdict("inversion", inversion_count, 64 * GROUPS, inversion_min, inversion_max,
                       inversion_limit);
    end
    foreach (angle_reads[line]) begin
      unmatched += angle_reads[line].size();
    end
    foreach (gram_reads[tone]) begin
      unmatched += gram_reads[tone].size();
    end
    if (reason == "" && unmatched != 0) begin
      reason = $sformatf("%0d reads, writes or SNRs unmatched", unmatched);
    end
    if (reason == "" && result_errors != 0) begin
      reason = $sformatf("%0d commands not accepted", result_errors);
    end
    if (reason != "") begin
      $display("LATENCY FAIL %s", reason);
      $fatal(1, "LATENCY FAIL");
    end
    $display("LATENCY PASS");
    $finish;
  end

  // watchdog
  initial begin
    repeat (TIMEOUT) @(posedge core_clk);
    $display("LATENCY FAIL no end after %0d cycles, %0d of %0d result beats", cycle, result_beats,
             3 * GROUPS);
    $fatal(1, "LATENCY FAIL");
  end

endmodule
