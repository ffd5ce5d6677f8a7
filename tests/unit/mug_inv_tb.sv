module mug_inv_tb;

  localparam int LATENCY = 54;
  localparam int INTERVAL = 5;
  localparam int MAX_TONES = 8192;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        start_valid = 1'b0;
  logic        start_ready;
  logic        start_buffer = 1'b0;
  logic        gram_rd_en;
  logic        gram_rd_buffer;
  logic [7:0]  gram_rd_addr;
  logic [63:0] gram_rd_data;
  logic        snr_valid;
  logic [5:0]  snr_tone;
  logic [63:0] snr_data;
  logic        snr_last;
  logic        buffer_free;
  logic        busy;

  always #1 clk = ~clk;

  mug_inv dut (
    .clk,
    .reset_n,
    .start_valid,
    .start_ready,
    .start_buffer,
    .gram_rd_en,
    .gram_rd_buffer,
    .gram_rd_addr,
    .gram_rd_data,
    .snr_valid,
    .snr_tone,
    .snr_data,
    .snr_last,
    .buffer_free,
    .busy
  );

  // Gram words and expected SNR word of each tone
  logic [63:0] vectors [MAX_TONES * 5];
  int          tones;
  int          groups;

  // behavioural Gram buffers, macro output then the wrapper register
  logic [63:0] gram_buffer [2][256];
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (gram_rd_en) begin
      macro_data <= gram_buffer[gram_rd_buffer][gram_rd_addr];
    end
    gram_rd_data <= macro_data;
  end

  task automatic fill_buffer(input int buffer, input int group);
    for (int tone = 0; tone < 64; tone++) begin
      for (int word = 0; word < 4; word++) begin
        gram_buffer[buffer][{tone[5:0], word[1:0]}] = vectors[(group * 64 + tone) * 5 + word];
      end
    end
  endtask

  // checks
  int     errors = 0;
  int     checked = 0;
  longint cycle = 0;
  longint issue_cycle [$];
  int     expected_tone [$];
  int     reads_in_tone = 0;
  int     read_tone = 0;
  longint last_word0_cycle = -1;
  int     expected_buffer [$];
  int     read_buffer = 0;
  int     frees = 0;
  int     free_groups [$];
  int     gaps = 0;
  int     group_started = 0;
  int     latency_seen = -1;
  int     checked_before_group = 0;
  bit     checking = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // four reads a tone, a tone every five cycles within a group
  always @(posedge clk) begin
    if (reset_n && checking && gram_rd_en) begin
      if (gram_rd_addr[1:0] != reads_in_tone[1:0]) begin
        fail($sformatf("read word %0d, expected %0d", gram_rd_addr[1:0], reads_in_tone));
      end
      if (reads_in_tone == 0) begin
        if (gram_rd_addr[7:2] == 6'd0) begin
          if (expected_buffer.size() == 0) begin
            fail("read without a started group");
            read_buffer = 0;
          end else begin
            read_buffer = expected_buffer.pop_front();
          end
        end else if (cycle - last_word0_cycle != INTERVAL) begin
          fail($sformatf("tone %0d read %0d cycles after the previous one", gram_rd_addr[7:2], cycle - last_word0_cycle));
        end
        read_tone = gram_rd_addr[7:2];
        last_word0_cycle = cycle;
        issue_cycle.push_back(cycle);
      end
      if (gram_rd_addr[7:2] != read_tone[5:0]) begin
        fail("tone changed within a tone read");
      end
      if (gram_rd_buffer != read_buffer[0]) begin
        fail("read from the wrong Gram buffer");
      end
      if (buffer_free != (gram_rd_addr == 8'hFF)) begin
        fail("buffer_free not with the last read of the group");
      end
      reads_in_tone = (reads_in_tone + 1) % 4;
    end else if (reset_n && checking) begin
      if (reads_in_tone != 0) begin
        fail("gap within the reads of a tone");
        reads_in_tone = 0;
      end
      if (buffer_free) begin
        fail("buffer_free without a read");
      end
    end
    if (reset_n && checking && buffer_free) begin
      frees++;
    end
  end

  // bit-exact SNRs at a fixed latency
  always @(posedge clk) begin
    if (reset_n && checking && snr_valid) begin
      int     index;
      longint latency;
      logic [63:0] expected;

      if (issue_cycle.size() == 0 || expected_tone.size() == 0) begin
        fail("SNR without a tone in flight");
      end else begin
        latency = cycle - issue_cycle.pop_front();
        index = expected_tone.pop_front();
        expected = vectors[index * 5 + 4];
        if (latency != LATENCY) begin
          fail($sformatf("tone %0d latency %0d, expected %0d", index, latency, LATENCY));
        end
        if (latency_seen < 0) begin
          latency_seen = int'(latency);
        end
        if (snr_data !== expected) begin
          fail($sformatf("tone %0d SNR %016h, expected %016h", index, snr_data, expected));
        end
        if (snr_tone != index[5:0]) begin
          fail($sformatf("tone %0d reported as %0d", index, snr_tone));
        end
        if (snr_last != (index % 64 == 63)) begin
          fail($sformatf("tone %0d snr_last %0b", index, snr_last));
        end
        checked++;
      end
    end
  end

  // inputs change on the falling edge, away from the sampling edge
  task automatic start_group(input int group, input int buffer);
    @(negedge clk);
    start_valid = 1'b1;
    start_buffer = buffer[0];
    while (!start_ready) begin
      @(negedge clk);
    end
    expected_buffer.push_back(buffer);
    for (int tone = 0; tone < 64; tone++) begin
      expected_tone.push_back(group * 64 + tone);
    end
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  task automatic wait_free();
    int seen;
    seen = frees;
    while (frees == seen) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    while (busy || expected_tone.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string path;
    int    file;
    int    count;
    string line;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/inv_tones.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    tones = 0;
    while (!$feof(file) && tones < MAX_TONES) begin
      logic [63:0] fields [5];

      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]);
      if (count != 5) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      for (int field = 0; field < 5; field++) begin
        vectors[tones * 5 + field] = fields[field];
      end
      tones++;
    end
    $fclose(file);
    groups = tones / 64;
    if (groups < 2) begin
      $fatal(1, "no test vectors read from %s", path);
    end
    $display("mug_inv_tb: %0d tones in %0d groups from %s", tones, groups, path);

    repeat (5) @(negedge clk);
    reset_n = 1'b1;

    // back-to-back groups on alternating buffers, some with idle gaps
    fill_buffer(0, 0);
    fill_buffer(1, 1);
    for (int group = 0; group < groups; group++) begin
      if (group % 7 == 3) begin
        repeat (group % 5 + 1) @(negedge clk);
      end
      if (group % 11 == 6) begin
        wait_idle();
      end
      start_group(group, group % 2);
      if (group + 2 < groups) begin
        wait_free();
        fill_buffer(group % 2, group + 2);
      end
    end
    wait_idle();

    if (checked != groups * 64) begin
      fail($sformatf("%0d SNRs checked, expected %0d", checked, groups * 64));
    end
    if (frees != groups) begin
      fail($sformatf("%0d buffer_free pulses, expected %0d", frees, groups));
    end

    // reset in mid-group, then a clean group
    fill_buffer(0, 0);
    start_group(0, 0);
    repeat (150) @(negedge clk);
    checking = 1'b0;
    reset_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (gram_rd_en || snr_valid || buffer_free || start_ready) begin
        fail("output active while in reset");
      end
    end
    reset_n = 1'b1;
    issue_cycle.delete();
    expected_tone.delete();
    expected_buffer.delete();
    reads_in_tone = 0;
    checking = 1'b1;
    checked_before_group = checked;
    repeat (80) @(negedge clk);
    if (busy) begin
      fail("busy after a reset with no start");
    end
    fill_buffer(1, 1);
    start_group(1, 1);
    wait_idle();
    if (checked - checked_before_group != 64) begin
      fail($sformatf("%0d SNRs checked after the reset, expected 64", checked - checked_before_group));
    end

    $display("mug_inv_tb: %0d SNR words checked, latency %0d cycles, interval %0d cycles", checked, latency_seen, INTERVAL);
    if (errors != 0) begin
      $fatal(1, "mug_inv_tb: FAIL with %0d errors", errors);
    end
    $display("mug_inv_tb: PASS");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "mug_inv_tb: timeout");
  end

endmodule
