`timescale 1ns / 1ps

module mug_gram_tb #(
  parameter int LANES = 4
);

  localparam int TONE_CYCLES = 40 / LANES;
  localparam int GROUP_CYCLES = 64 * TONE_CYCLES;
  localparam int GROUPS = 12;
  localparam int TIMEOUT = 100000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         start_valid = 1'b0;
  logic         start_ready;
  logic [11:0]  start_stations = '0;
  logic [1:0]   start_size = '0;
  logic         start_buffer = 1'b0;
  logic         vector_rd_req;
  logic         vector_rd_bank;
  logic [7:0]   vector_rd_addr;
  logic         vector_rd_grant;
  logic [127:0] vector_rd_data = '0;
  logic         gram_wr_en;
  logic         gram_wr_buffer;
  logic [7:0]   gram_wr_addr;
  logic [63:0]  gram_wr_data;
  logic         done;
  logic         done_copy;
  logic         busy;

  mug_gram #(
    .LANES(LANES)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_stations  (start_stations),
    .start_size      (start_size),
    .start_buffer    (start_buffer),
    .vector_rd_req   (vector_rd_req),
    .vector_rd_bank  (vector_rd_bank),
    .vector_rd_addr  (vector_rd_addr),
    .vector_rd_grant (vector_rd_grant),
    .vector_rd_data  (vector_rd_data),
    .gram_wr_en      (gram_wr_en),
    .gram_wr_buffer  (gram_wr_buffer),
    .gram_wr_addr    (gram_wr_addr),
    .gram_wr_data    (gram_wr_data),
    .done            (done),
    .done_copy       (done_copy),
    .busy            (busy)
  );

  // cases
  logic [127:0] case_vectors [512];
  logic [15:0]  case_groups [GROUPS];
  logic [63:0]  case_words [GROUPS * 256];
  string        cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/gram_vectors.hex"}, case_vectors);
    $readmemh({cases, "/gram_groups.hex"}, case_groups);
    $readmemh({cases, "/gram_words.hex"}, case_words);
  end

  // vector macro pair, read data two cycles after a granted read
  typedef enum int {GRANT_ALL, GRANT_RANDOM, GRANT_ONE_LOST} grant_mode_t;

  grant_mode_t grant_mode = GRANT_ALL;
  int unsigned deny_percent = 0;
  logic        random_deny = 1'b0;
  logic        lost_this_tone = 1'b0;
  logic        read1_valid = 1'b0;
  logic [8:0]  read1_line;
  longint      cycle = 0;

  // In the one-lost mode the first request of every tone period is denied.
  always_comb begin
    case (grant_mode)
      GRANT_RANDOM: vector_rd_grant = !random_deny;
      GRANT_ONE_LOST: vector_rd_grant = !(vector_rd_req && !lost_this_tone);
      default: vector_rd_grant = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    random_deny <= $urandom_range(99) < deny_percent;
    if ((cycle + 1) % TONE_CYCLES == 0) begin
      lost_this_tone <= 1'b0;
    end else if (vector_rd_req && !vector_rd_grant) begin
      lost_this_tone <= 1'b1;
    end
    read1_valid <= vector_rd_req & vector_rd_grant;
    read1_line <= {vector_rd_addr, vector_rd_bank};
    if (read1_valid) begin
      vector_rd_data <= case_vectors[read1_line];
    end else begin
      vector_rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // checks
  int     errors = 0;
  int     words_checked = 0;
  int     write_group = 0;
  logic   written [256];
  longint start_cycle [$];
  longint done_cycle [$];
  int     group_of_start [$];

  always @(posedge clk) begin
    int group;
    if (gram_wr_en && reset_n) begin
      group = (write_group < group_of_start.size()) ? group_of_start[write_group] : 0;
      words_checked++;
      if (gram_wr_data !== case_words[group * 256 + int'(gram_wr_addr)]) begin
        $display("ERROR cycle %0d: group %0d tone %0d word %0d is %016x, expected %016x", cycle, group,
                 gram_wr_addr[7:2], gram_wr_addr[1:0], gram_wr_data, case_words[group * 256 + int'(gram_wr_addr)]);
        errors++;
      end
      if (gram_wr_buffer !== case_groups[group][14]) begin
        $display("ERROR cycle %0d: group %0d written to buffer %0d", cycle, group, gram_wr_buffer);
        errors++;
      end
      if (written[gram_wr_addr]) begin
        $display("ERROR cycle %0d: group %0d address %0d written twice", cycle, group, gram_wr_addr);
        errors++;
      end
      written[gram_wr_addr] = 1'b1;
    end
    if (done && reset_n) begin
      done_cycle.push_back(cycle);
      foreach (written[address]) begin
        if (!written[address]) begin
          $display("ERROR cycle %0d: done before address %0d of group %0d was written", cycle, address,
                   group_of_start[write_group]);
          errors++;
          break;
        end
      end
      if (!(gram_wr_en && gram_wr_addr == 8'd252)) begin
        $display("ERROR cycle %0d: done without the last Gram word", cycle);
        errors++;
      end
      foreach (written[address]) begin
        written[address] = 1'b0;
      end
      write_group++;
    end
  end

  always @(posedge clk) begin
    if (start_valid && start_ready && reset_n) begin
      start_cycle.push_back(cycle);
    end
  end

  // inputs change and outputs are sampled at the falling edge
  task automatic start(input int group);
    @(negedge clk);
    start_valid = 1'b1;
    start_stations = case_groups[group][11:0];
    start_size = case_groups[group][13:12];
    start_buffer = case_groups[group][14];
    while (!start_ready) begin
      @(negedge clk);
    end
    group_of_start.push_back(group);
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (busy || done_cycle.size() < group_of_start.size()) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR: timeout waiting for the unit to finish");
        $fatal(1, "FAIL");
      end
    end
  endtask

  // Groups are started back to back. The start of a group waits for the
  // reads of the one before, which depend on its size, so the tone rate is
  // checked between the done pulses.
  task automatic run_pass(input string name, input grant_mode_t mode, input int percent, input logic exact);
    int     first;
    longint interval;
    longint start_longest = 0;
    longint done_longest = 0;
    grant_mode = mode;
    deny_percent = percent;
    first = start_cycle.size();
    for (int group = 0; group < GROUPS; group++) begin
      start(group);
    end
    wait_idle();
    for (int index = first + 1; index < start_cycle.size(); index++) begin
      interval = start_cycle[index] - start_cycle[index - 1];
      start_longest = (interval > start_longest) ? interval : start_longest;
      interval = done_cycle[index] - done_cycle[index - 1];
      done_longest = (interval > done_longest) ? interval : done_longest;
      if (exact && interval != GROUP_CYCLES) begin
        $display("ERROR: %s, done %0d follows the one before by %0d cycles, expected %0d", name, index - first,
                 interval, GROUP_CYCLES);
        errors++;
      end
    end
    $display("%s: %0d groups in %0d cycles, interval at most %0d between starts and %0d between dones, first start to done %0d",
             name, GROUPS, done_cycle[start_cycle.size() - 1] - start_cycle[first], start_longest, done_longest,
             done_cycle[first] - start_cycle[first]);
  endtask

  initial begin
    int words_before;

    foreach (written[address]) begin
      written[address] = 1'b0;
    end
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    run_pass("all reads granted", GRANT_ALL, 0, 1'b1);
    run_pass("one read a tone denied", GRANT_ONE_LOST, 0, 1'b1);
    run_pass("30% of reads denied", GRANT_RANDOM, 30, 1'b0);
    run_pass("70% of reads denied", GRANT_RANDOM, 70, 1'b0);
    if (words_checked != 4 * GROUPS * 256) begin
      $display("ERROR: %0d Gram words checked, expected %0d", words_checked, 4 * GROUPS * 256);
      errors++;
    end

    // reset in the middle of a group, then a group started in the first cycle after reset
    grant_mode = GRANT_RANDOM;
    deny_percent = 10;
    start(1);
    repeat (300) @(negedge clk);
    reset_n = 1'b0;
    group_of_start.delete();
    done_cycle.delete();
    write_group = 0;
    foreach (written[address]) begin
      written[address] = 1'b0;
    end
    repeat (4) @(negedge clk);
    if (busy || start_ready !== 1'b1 || vector_rd_req || gram_wr_en || done) begin
      $display("ERROR: unit not idle in reset");
      errors++;
    end
    reset_n = 1'b1;
    words_before = words_checked;
    start_valid = 1'b1;
    start_stations = case_groups[0][11:0];
    start_size = case_groups[0][13:12];
    start_buffer = case_groups[0][14];
    group_of_start.push_back(0);
    @(negedge clk);
    start_valid = 1'b0;
    wait_idle();
    if (words_checked - words_before != 256) begin
      $display("ERROR: %0d Gram words after reset, expected 256", words_checked - words_before);
      errors++;
    end

    $display("lanes %0d, Gram words checked %0d", LANES, words_checked);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
