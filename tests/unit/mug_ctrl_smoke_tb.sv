`timescale 1ps/1ps

module mug_ctrl_smoke_tb;

  localparam logic [1:0] EVALUATE = 2'b01;
  localparam logic [1:0] READOUT = 2'b10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic [127:0] vec_data;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic [15:0]  scan_out;

  always #500 core_clk = ~core_clk;

  initial begin
    #370;
    forever #1000 fab_clk = ~fab_clk;
  end

  mug #(.LANES(4)) dut (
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
    .res_ready      (res_ready),
    .res_data       (res_data),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // expected results, in command order
  logic [7:0]   expect_tag [$];
  logic [3:0]   expect_status [$];
  logic [127:0] expect_data [$];
  int           expect_vectors [$];
  logic [127:0] expect_vector [$];

  logic [63:0] result_beats [$];
  int          vectors_received = 0;
  int          vectors_expected = 0;
  int          results_checked = 0;
  int          errors = 0;
  logic [15:0] base [8];
  logic [7:0]  next_tag = 8'd1;

  // stand-in datapath: each user's per-tone SNR is the station's weight for that tone
  function automatic logic [63:0] tone_word(input int station, input int tone, input logic [15:0] weight);
    return {weight, 8'(station * 16 + tone), 8'hA5, 32'(station * 1000 + tone * 7)};
  endfunction

  function automatic logic [31:0] user_result(input logic [15:0] weight_base);
    return {weight_base, weight_base + 16'd32};
  endfunction

  // drivers, changed on the falling edge
  task automatic send_beat(input logic [63:0] data);
    fb_valid = 1'b1;
    fb_data = data;
    @(posedge core_clk);
    while (!fb_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    fb_valid = 1'b0;
  endtask

  task automatic send_report(input int station, input logic [15:0] weight_base);
    send_beat({4'hA, 57'd0, 3'(station)});
    for (int tone = 0; tone < 64; tone++) begin
      send_beat(tone_word(station, tone, weight_base + 16'(tone)));
    end
    base[station] = weight_base;
  endtask

  task automatic send_command(input logic [1:0] opcode, input int size, input int s0, input int s1,
                              input int s2, input int s3, input logic [3:0] status);
    logic [11:0]  stations;
    logic [127:0] data;
    int           list [4];
    list[0] = s0;
    list[1] = s1;
    list[2] = s2;
    list[3] = s3;
    stations = {3'(s3), 3'(s2), 3'(s1), 3'(s0)};
    data = '0;
    if (status == 4'd0 && opcode == EVALUATE) begin
      for (int user = 0; user < size; user++) begin
        data[32*user +: 32] = user_result(base[list[user]]);
      end
    end
    if (status == 4'd0 && opcode == READOUT) begin
      for (int tone = 0; tone < 64; tone++) begin
        for (int user = 0; user < size; user++) begin
          logic [63:0] word;
          word = tone_word(list[user], tone, base[list[user]] + 16'(tone));
          expect_vector.push_back({7'd0, 3'(list[user]), 6'(tone), word[63:48], word[47:0], word[47:0]});
          vectors_expected++;
        end
      end
    end
    expect_tag.push_back(next_tag);
    expect_status.push_back(status);
    expect_data.push_back(data);
    expect_vectors.push_back(vectors_expected);

    cmd_valid = 1'b1;
    cmd_data = {opcode, next_tag, 2'(size - 1), 8'd0, stations};
    @(posedge core_clk);
    while (!cmd_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    next_tag++;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge fab_clk);
    arvalid = 1'b1;
    araddr = addr;
    @(posedge fab_clk);
    while (!arready) begin
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    @(posedge fab_clk);
    while (!rvalid) begin
      @(posedge fab_clk);
    end
    data = rdata;
    resp = rresp;
    @(negedge fab_clk);
    rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(negedge fab_clk);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    fork
      begin
        @(posedge fab_clk);
        while (!awready) begin
          @(posedge fab_clk);
        end
        @(negedge fab_clk);
        awvalid = 1'b0;
      end
      begin
        @(posedge fab_clk);
        while (!wready) begin
          @(posedge fab_clk);
        end
        @(negedge fab_clk);
        wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    @(posedge fab_clk);
    while (!bvalid) begin
      @(posedge fab_clk);
    end
    resp = bresp;
    @(negedge fab_clk);
    bready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    logic [31:0] got_data;
    logic [1:0]  got_resp;
    axi_read(addr, got_data, got_resp);
    if (got_data !== data || got_resp !== resp) begin
      $display("ERROR read 0x%03h: got %08h/%0d, expected %08h/%0d", addr, got_data, got_resp, data, resp);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    logic [1:0] got_resp;
    axi_write(addr, data, got_resp);
    if (got_resp !== resp) begin
      $display("ERROR write 0x%03h: got resp %0d, expected %0d", addr, got_resp, resp);
      errors++;
    end
  endtask

  task automatic wait_results;
    int cycles;
    cycles = 0;
    while (expect_tag.size() != 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 20000) begin
        $display("ERROR no progress, %0d results outstanding", expect_tag.size());
        $fatal(1);
      end
    end
  endtask

  task automatic wait_stations(input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    int          polls;
    polls = 0;
    do begin
      repeat (20) @(posedge core_clk);
      axi_read(12'h010, data, resp);
      polls++;
      if (polls > 200) begin
        $display("ERROR stations stuck at %08h, expected %08h", data, value);
        $fatal(1);
      end
    end while (data !== value);
    @(negedge core_clk);
  endtask

  // result and vector monitors
  always @(posedge core_clk) begin
    if (res_valid && res_ready) begin
      result_beats.push_back(res_data);
    end
    if (vec_valid && vec_ready) begin
      if (expect_vector.size() == 0) begin
        $display("ERROR unexpected vector %h", vec_data);
        errors++;
      end else begin
        if (vec_data !== expect_vector[0]) begin
          $display("ERROR vector %0d: got %h, expected %h", vectors_received, vec_data, expect_vector[0]);
          errors++;
        end
        void'(expect_vector.pop_front());
      end
      vectors_received++;
    end
    if (result_beats.size() >= 3) begin
      logic [63:0]  header;
      logic [127:0] data;
      header = result_beats[0];
      data = expect_data.size() != 0 ? expect_data[0] : '0;
      if (expect_tag.size() == 0) begin
        $display("ERROR unexpected result %h", header);
        errors++;
      end else begin
        if (header[7:0] !== expect_tag[0] || header[15:12] !== expect_status[0]
            || result_beats[1] !== data[63:0] || result_beats[2] !== data[127:64]) begin
          $display("ERROR result tag %0d: got %h %h %h, expected tag %0d status %0d data %h",
                   expect_tag[0], header, result_beats[1], result_beats[2],
                   expect_tag[0], expect_status[0], data);
          errors++;
        end
        if (vectors_received < expect_vectors[0]) begin
          $display("ERROR result tag %0d before its last vector", expect_tag[0]);
          errors++;
        end
        void'(expect_tag.pop_front());
        void'(expect_status.pop_front());
        void'(expect_data.pop_front());
        void'(expect_vectors.pop_front());
        results_checked++;
      end
      void'(result_beats.pop_front());
      void'(result_beats.pop_front());
      void'(result_beats.pop_front());
    end
  end

  // backpressure on both output streams
  always @(negedge core_clk) begin
    res_ready = ($urandom_range(0, 3) != 0);
    vec_ready = ($urandom_range(0, 3) != 0);
  end

  initial begin
    #200_000_000;
    $display("ERROR watchdog");
    $fatal(1);
  end

  initial begin
    logic [1:0] resp;

    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // identity, capability, and status after reset
    check_read(12'h000, 32'h4D55_4701, 2'b00);
    check_read(12'h004, 32'h0000_4084, 2'b00);
    wait_stations(32'h0003_0000);
    check_read(12'h008, 32'h0000_0004, 2'b00);

    // reject codes while every station is empty
    send_command(EVALUATE, 1, 0, 0, 0, 0, 4'd3);
    send_command(2'b00, 1, 0, 0, 0, 0, 4'd1);
    send_command(2'b11, 1, 0, 0, 0, 0, 4'd1);
    send_command(EVALUATE, 2, 1, 1, 0, 0, 4'd2);
    send_command(READOUT, 1, 2, 0, 0, 0, 4'd3);
    send_beat(64'hB000_0000_0000_0001);
    wait_results();

    // counters and the action handshake
    repeat (40) @(posedge core_clk);
    check_read(12'h014, 32'h0005_0001, 2'b00);
    check_write(12'h020, 32'h0000_0003, 2'b00);
    repeat (40) @(posedge core_clk);
    check_read(12'h014, 32'h0000_0000, 2'b00);
    check_write(12'h010, 32'h0000_0001, 2'b10);
    check_read(12'h00C, 32'h0000_0000, 2'b10);
    check_read(12'h020, 32'h0000_0000, 2'b00);

    // first reports for stations 0 to 6
    for (int station = 0; station < 7; station++) begin
      send_report(station, 16'h0100 * 16'(station + 1));
    end
    wait_stations(32'h0003_3FFF);

    // evaluates, readout and a reject, returned in order
    send_command(EVALUATE, 4, 0, 1, 2, 3, 4'd0);
    send_command(EVALUATE, 2, 2, 3, 0, 0, 4'd0);
    send_command(READOUT, 2, 0, 1, 0, 0, 4'd0);
    send_command(EVALUATE, 1, 7, 0, 0, 0, 4'd3);
    wait_results();

    // review R1: a command queued before the report completes reads the old vectors
    send_command(EVALUATE, 4, 4, 5, 6, 3, 4'd0);
    send_command(EVALUATE, 4, 4, 5, 6, 3, 4'd0);
    send_command(EVALUATE, 2, 0, 1, 0, 0, 4'd0);
    send_report(0, 16'h0A00);
    send_command(EVALUATE, 2, 0, 1, 0, 0, 4'd0);

    // review R1: commands after the report completes wait for the new vectors
    send_report(2, 16'h0B00);
    send_command(EVALUATE, 2, 2, 3, 0, 0, 4'd0);
    send_command(EVALUATE, 3, 3, 2, 1, 0, 4'd0);
    send_command(EVALUATE, 1, 2, 0, 0, 0, 4'd0);
    wait_results();

    // second review case 1: a second report while a command waits for the first generation
    send_command(EVALUATE, 3, 4, 5, 6, 0, 4'd0);
    send_command(EVALUATE, 3, 4, 5, 6, 0, 4'd0);
    send_report(7, 16'h0C00);
    send_command(EVALUATE, 1, 7, 0, 0, 0, 4'd0);
    send_report(7, 16'h0D00);
    send_command(EVALUATE, 2, 7, 7, 0, 0, 4'd2);
    send_command(EVALUATE, 2, 7, 6, 0, 0, 4'd0);
    wait_results();

    // final status
    wait_stations(32'h0003_FFFF);
    check_read(12'h018, 32'd13, 2'b00);
    check_read(12'h014, 32'h0002_0000, 2'b00);

    if (errors == 0 && vectors_received == vectors_expected) begin
      $display("SMOKE PASS results %0d vectors %0d", results_checked, vectors_received);
    end else begin
      $display("SMOKE FAIL errors %0d vectors %0d of %0d", errors, vectors_received, vectors_expected);
    end
    $finish;
  end

endmodule
