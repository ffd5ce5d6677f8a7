module mug_ingest (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        reset_n,

  input  logic        fb_valid,
  output logic        fb_ready,
  input  logic [63:0] fb_data,

  input  logic [7:0]  station_updating,
  output logic        report_done,
  output logic [2:0]  report_station,
  output logic        header_error,
  output logic        busy,

  input  logic        angle_rd_req,
  input  logic        angle_rd_bank,
  input  logic [7:0]  angle_rd_addr,
  output logic        angle_rd_grant,
  output logic [63:0] angle_rd_data,

  output logic        angle_ram0_ce,
  output logic        angle_ram0_we,
  output logic [7:0]  angle_ram0_addr,
  input  logic [63:0] angle_ram0_rdata,
  output logic        angle_ram1_ce,
  output logic        angle_ram1_we,
  output logic [7:0]  angle_ram1_addr,
  input  logic [63:0] angle_ram1_rdata,
  output logic [63:0] angle_ram_wdata
);

  logic        ready;
  logic        accept;

  logic        beat_valid;
  logic        beat_is_tone;
  logic [63:0] beat_data;

  logic        in_report;
  logic [5:0]  tone;
  logic        port_in_report;
  logic [2:0]  station;
  logic        held;

  logic        header_check;
  logic        header_good;
  logic [2:0]  header_station;

  logic        tone_write;
  logic [7:0]  write_addr;
  logic        write_bank0;
  logic        write_bank1;

  logic        read_pending;
  logic        read_bank_first;
  logic        read_bank_second;

  assign accept = fb_valid & ready;
  assign fb_ready = ready & reset_n;

  // header decode
  assign header_check = beat_valid & ~beat_is_tone;
  assign header_good = (beat_data[63:60] == 4'hA) && (beat_data[59:3] == '0);
  assign header_station = beat_data[2:0];
  assign header_error = header_check & ~header_good;

  // The framing follows the writes, one cycle behind the port, so fb_valid only selects. While the last tone is
  // written, the beat at the port is already the next header.
  assign port_in_report = in_report & ~report_done;

  // beat register and port ready
  // These registers take the ungated clock, so that a beat is taken while the unit's clock is stopped. The unit's
  // clock gate then needs no enable from fb_valid, and its next edge comes with beat_valid.
  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      ready <= 1'b1;
      beat_valid <= 1'b0;
      beat_is_tone <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= accept;

      if (accept) begin
        beat_data <= fb_data;
        beat_is_tone <= port_in_report;
      end

      // a header closes the port until it has been checked
      if (accept && !port_in_report) begin
        ready <= 1'b0;
      end

      if (header_check && (!header_good || !station_updating[header_station])) begin
        ready <= 1'b1;
      end

      if (held && !station_updating[station]) begin
        ready <= 1'b1;
      end
    end
  end

  // report framing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_report <= 1'b0;
      tone <= '0;
      station <= '0;
      held <= 1'b0;
    end else begin
      if (tone_write) begin
        tone <= tone + 6'd1;
      end

      if (report_done) begin
        in_report <= 1'b0;
      end

      if (header_check && header_good) begin
        if (station_updating[header_station]) begin
          held <= 1'b1;
          station <= header_station;
        end else begin
          in_report <= 1'b1;
          tone <= '0;
          station <= header_station;
        end
      end

      if (held && !station_updating[station]) begin
        held <= 1'b0;
        in_report <= 1'b1;
        tone <= '0;
      end
    end
  end

  // tone write, which wins its macro over the reconstruction read
  assign tone_write = beat_valid & beat_is_tone;
  assign write_addr = {station, tone[5:1]};
  assign write_bank0 = tone_write & ~tone[0];
  assign write_bank1 = tone_write & tone[0];

  assign report_done = tone_write && (tone == 6'd63);
  assign report_station = station;

  assign angle_rd_grant = angle_rd_req & ~(angle_rd_bank ? write_bank1 : write_bank0);

  assign angle_ram0_ce = write_bank0 | (angle_rd_grant & ~angle_rd_bank);
  assign angle_ram0_we = write_bank0;
  assign angle_ram0_addr = write_bank0 ? write_addr : angle_rd_addr;
  assign angle_ram1_ce = write_bank1 | (angle_rd_grant & angle_rd_bank);
  assign angle_ram1_we = write_bank1;
  assign angle_ram1_addr = write_bank1 ? write_addr : angle_rd_addr;
  assign angle_ram_wdata = beat_data;

  // read data select, two cycles behind the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_bank_first <= 1'b0;
      read_bank_second <= 1'b0;
    end else begin
      read_pending <= angle_rd_grant;
      if (angle_rd_grant) begin
        read_bank_first <= angle_rd_bank;
      end
      read_bank_second <= read_bank_first;
    end
  end

  assign angle_rd_data = read_bank_second ? angle_ram1_rdata : angle_ram0_rdata;

  assign busy = beat_valid | in_report | held | read_pending;

endmodule
