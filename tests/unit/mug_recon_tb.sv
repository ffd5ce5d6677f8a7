`timescale 1ns / 1ps

module mug_recon_tb;

  localparam int LATENCY = 22;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         start_valid = 1'b0;
  logic         start_ready;
  logic [2:0]   start_station = 3'd0;
  logic         angle_rd_req;
  logic         angle_rd_bank;
  logic [7:0]   angle_rd_addr;
  logic         angle_rd_grant = 1'b0;
  logic [63:0]  angle_rd_data = '0;
  logic         vector_wr_en;
  logic         vector_wr_bank;
  logic [7:0]   vector_wr_addr;
  logic [127:0] vector_wr_data;
  logic         done;
  logic [2:0]   done_station;
  logic         busy;

  mug_recon dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_station  (start_station),
    .angle_rd_req   (angle_rd_req),
    .angle_rd_bank  (angle_rd_bank),
    .angle_rd_addr  (angle_rd_addr),
    .angle_rd_grant (angle_rd_grant),
    .angle_rd_data  (angle_rd_data),
    .vector_wr_en   (vector_wr_en),
    .vector_wr_bank (vector_wr_bank),
    .vector_wr_addr (vector_wr_addr),
    .vector_wr_data (vector_wr_data),
    .done           (done),
    .done_station   (done_station),
    .busy           (busy)
  );

  // cases
  logic [63:0]  case_angles [512];
  logic [127:0] case_vectors [512];
  string        cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/recon_angles.hex"}, case_angles);
    $readmemh({cases, "/recon_vectors.hex"}, case_vectors);
  end

  // angle macro pair, read data two cycles after a granted read
  int unsigned deny_percent = 0;
  logic        read1_valid = 1'b0;
  logic [8:0]  read1_line;

  always @(posedge clk) begin
    angle_rd_grant <= $urandom_range(99) >= deny_percent;
    read1_valid <= angle_rd_req & angle_rd_grant;
    read1_line <= {angle_rd_addr, angle_rd_bank};
    // outside its cycle the read data is noise, so a late or early sample fails
    if (read1_valid) begin
      angle_rd_data <= case_angles[read1_line];
    end else begin
      angle_rd_data <= {$urandom, $urandom};
    end
  end

  // checks
  longint cycle = 0;
  longint grant_cycle [512];
  int     errors = 0;
  int     vectors_checked = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     done_count = 0;
  int     expected_done [$];
  logic   writes_allowed = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int line;
    int latency;
    if (angle_rd_req && angle_rd_grant && reset_n) begin
      line = {angle_rd_addr[7:5], angle_rd_addr[4:0], angle_rd_bank};
      grant_cycle[line] = cycle;
    end
    if (vector_wr_en && reset_n) begin
      line = {vector_wr_addr[7:5], vector_wr_addr[4:0], vector_wr_bank};
      latency = int'(cycle - grant_cycle[line]);
      vectors_checked++;
      if (!writes_allowed) begin
        $display("ERROR cycle %0d: vector write after reset, line %0d", cycle, line);
        errors++;
      end
      if (vector_wr_data !== case_vectors[line]) begin
        $display("ERROR cycle %0d: station %0d tone %0d vector %032x expected %032x",
                 cycle, line / 64, line % 64, vector_wr_data, case_vectors[line]);
        errors++;
      end
      if (latency != LATENCY) begin
        $display("ERROR cycle %0d: station %0d tone %0d latency %0d", cycle, line / 64, line % 64, latency);
        errors++;
      end
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end
    if (done && reset_n) begin
      done_count++;
      if (expected_done.size() == 0) begin
        $display("ERROR cycle %0d: unexpected done", cycle);
        errors++;
      end else begin
        if (done_station != 3'(expected_done[0])) begin
          $display("ERROR cycle %0d: done for station %0d, expected %0d", cycle, done_station, expected_done[0]);
          errors++;
        end
        if (!(vector_wr_en && vector_wr_addr == {done_station, 5'd31} && vector_wr_bank)) begin
          $display("ERROR cycle %0d: done without the write of tone 63", cycle);
          errors++;
        end
        void'(expected_done.pop_front());
      end
    end
  end

  // stimulus
  // inputs change and outputs are sampled at the falling edge
  task automatic start(input int station);
    @(negedge clk);
    start_valid = 1'b1;
    start_station = 3'(station);
    while (!start_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    start_valid = 1'b0;
    expected_done.push_back(station);
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (busy || expected_done.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR: timeout waiting for the unit to finish");
        $fatal(1, "FAIL");
      end
    end
  endtask

  task automatic run_pass(input int percent, input int order []);
    longint first;
    int     written_before;
    deny_percent = percent;
    first = cycle;
    written_before = vectors_checked;
    foreach (order[position]) begin
      start(order[position]);
    end
    wait_idle();
    $display("pass with %0d%% of reads denied: %0d stations in %0d cycles", percent, order.size(), cycle - first);
    if (vectors_checked - written_before != 64 * order.size()) begin
      $display("ERROR: %0d vectors written, expected %0d", vectors_checked - written_before, 64 * order.size());
      errors++;
    end
  endtask

  initial begin
    int order_a [] = '{5, 0, 3, 7, 1, 6, 2, 4};
    int order_b [] = '{2, 7, 4, 1, 0, 3, 6, 5};
    int order_c [] = '{6, 1};
    int     written_before;

    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    run_pass(0, order_a);
    run_pass(30, order_b);
    run_pass(80, order_c);

    // reset in the middle of a station, then one station from clean
    deny_percent = 10;
    written_before = vectors_checked;
    start(3);
    repeat (150) @(negedge clk);
    if (vectors_checked - written_before == 0 || vectors_checked - written_before >= 64) begin
      $display("ERROR: reset not in the middle of a station");
      errors++;
    end
    reset_n = 1'b0;
    writes_allowed = 1'b0;
    expected_done.delete();
    repeat (4) @(negedge clk);
    if (busy || start_ready !== 1'b1 || angle_rd_req || vector_wr_en || done) begin
      $display("ERROR: unit not idle in reset");
      errors++;
    end
    // a start in the first cycle after reset
    reset_n = 1'b1;
    writes_allowed = 1'b1;
    written_before = vectors_checked;
    start_valid = 1'b1;
    start_station = 3'd0;
    @(negedge clk);
    start_valid = 1'b0;
    expected_done.push_back(0);
    wait_idle();
    if (vectors_checked - written_before != 64) begin
      $display("ERROR: %0d vectors after reset, expected 64", vectors_checked - written_before);
      errors++;
    end

    $display("vectors checked %0d, latency min %0d max %0d, done pulses %0d",
             vectors_checked, latency_min, latency_max, done_count);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
