`timescale 1ns/1ps

module mug_tb;

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_X = 2;
  localparam int SET_AB = 3;
  localparam int SETS = 4;

  // station contents as the bench expects them
  localparam int EMPTY = 0;
  localparam int DATA_A = 1;
  localparam int DATA_B = 2;
  localparam int DATA_X = 3;

  localparam int STATIONS = 8;
  localparam int TONES = 64;
  localparam int GROUP_LINES = 1024;
  localparam int GROUP_ENTRIES = GROUP_LINES / 4;
  localparam int SLOTS = 1024;

  localparam longint CYCLE_LIMIT = 400000;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam int IDLE_LIMIT = 60000;

  localparam logic [1:0] OPCODE_EVALUATE = 2'b01;
  localparam logic [1:0] OPCODE_READOUT = 2'b10;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_DUPLICATE = 4'd2;
  localparam logic [3:0] STATUS_EMPTY = 4'd3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAP = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STATIONS = 12'h010;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h014;
  localparam logic [11:0] ADDRESS_GROUPS = 12'h018;
  localparam logic [11:0] ADDRESS_ACTION = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4D55_4701;

  // clocks and resets

  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real fab_low_extra_ns = 0.0;
  bit fab_clock_held = 1'b0;
  realtime core_edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        // fab_clk is asynchronous, so its edges are kept off the core edges
        #(period_ns * 0.3);

        // held low from power-up by a late start
        wait (!fab_clock_held);
        forever begin
          #(period_ns) fab_clk = ~fab_clk;

          // a longer low phase moves every later fab edge against the core edges
          if (!fab_clk && fab_low_extra_ns > 0.0) begin
            #(fab_low_extra_ns);
            fab_low_extra_ns = 0.0;
          end
        end
      end
    join_none
  end

  always @(posedge core_clk) core_edge_time = $realtime;

  // ports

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
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .res_ready      (res_ready),
    .res_data       (res_data),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // protocol checks

  logic checks_enabled = 1'b0;
  logic [8:0] check_failed;

  mug_tb_stream_check #(.NAME("fb"), .WIDTH(64)) u_check_fb (
    .clk(core_clk), .reset_n(core_rst_n), .enable(checks_enabled),
    .valid(fb_valid), .ready(fb_ready), .data(fb_data), .failed(check_failed[0]));

  mug_tb_stream_check #(.NAME("cmd"), .WIDTH(32)) u_check_cmd (
    .clk(core_clk), .reset_n(core_rst_n), .enable(checks_enabled),
    .valid(cmd_valid), .ready(cmd_ready), .data(cmd_data), .failed(check_failed[1]));

  mug_tb_stream_check #(.NAME("res"), .WIDTH(64), .STABLE(1'b1)) u_check_res (
    .clk(core_clk), .reset_n(core_rst_n), .enable(checks_enabled),
    .valid(res_valid), .ready(res_ready), .data(res_data), .failed(check_failed[2]));

  mug_tb_stream_check #(.NAME("vec"), .WIDTH(128), .STABLE(1'b1)) u_check_vec (
    .clk(core_clk), .reset_n(core_rst_n), .enable(checks_enabled),
    .valid(vec_valid), .ready(vec_ready), .data(vec_data), .failed(check_failed[3]));

  mug_tb_stream_check #(.NAME("axil aw"), .WIDTH(12)) u_check_aw (
    .clk(fab_clk), .reset_n(fab_rst_n), .enable(checks_enabled),
    .valid(s_axil_awvalid), .ready(s_axil_awready), .data(s_axil_awaddr), .failed(check_failed[4]));

  mug_tb_stream_check #(.NAME("axil w"), .WIDTH(32)) u_check_w (
    .clk(fab_clk), .reset_n(fab_rst_n), .enable(checks_enabled),
    .valid(s_axil_wvalid), .ready(s_axil_wready), .data(s_axil_wdata), .failed(check_failed[5]));

  mug_tb_stream_check #(.NAME("axil b"), .WIDTH(2), .STABLE(1'b1)) u_check_b (
    .clk(fab_clk), .reset_n(fab_rst_n), .enable(checks_enabled),
    .valid(s_axil_bvalid), .ready(s_axil_bready), .data(s_axil_bresp), .failed(check_failed[6]));

  mug_tb_stream_check #(.NAME("axil ar"), .WIDTH(12)) u_check_ar (
    .clk(fab_clk), .reset_n(fab_rst_n), .enable(checks_enabled),
    .valid(s_axil_arvalid), .ready(s_axil_arready), .data(s_axil_araddr), .failed(check_failed[7]));

  mug_tb_stream_check #(.NAME("axil r"), .WIDTH(34), .STABLE(1'b1)) u_check_r (
    .clk(fab_clk), .reset_n(fab_rst_n), .enable(checks_enabled),
    .valid(s_axil_rvalid), .ready(s_axil_rready), .data({s_axil_rresp, s_axil_rdata}),
    .failed(check_failed[8]));

  // failure and pass

  bit failed = 1'b0;
  longint cycle = 0;
  longint fab_cycle = 0;

  function automatic void fail(input string message);
    if (!failed) $display("BENCH FAIL %s (core cycle %0d, time %0t)", message, cycle, $time);
    failed = 1'b1;
    $finish;
  endfunction

  task automatic finish_pass();
    repeat (50) @(negedge core_clk);
    if (failed || |check_failed) fail("a check failed earlier");
    $display("bench: %0d reports, %0d commands, %0d results, %0d vector beats checked",
             reports_done, commands_accepted, results_checked, vectors_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (|check_failed) fail("protocol check");
  end

  // random numbers, the same on every simulator

  bit [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // case files

  logic [63:0]  report_words [0:4*512-1];
  logic [127:0] vector_words [0:4*512-1];
  logic [63:0]  group_lines [0:SETS*GROUP_LINES-1];
  int           group_total [SETS];
  logic [31:0]  group_command [SETS][GROUP_ENTRIES];
  logic [63:0]  group_result [SETS][GROUP_ENTRIES][3];

  function automatic string set_name(input int set);
    case (set)
      SET_A: return "a";
      SET_B: return "b";
      SET_X: return "x";
      default: return "ab";
    endcase
  endfunction

  function automatic int set_label(input int set, input int station);
    case (set)
      SET_A: return DATA_A;
      SET_B: return DATA_B;
      SET_X: return DATA_X;
      default: return station < 4 ? DATA_B : DATA_A;
    endcase
  endfunction

  function automatic int label_set(input int label);
    case (label)
      DATA_B: return SET_B;
      DATA_X: return SET_X;
      default: return SET_A;
    endcase
  endfunction

  function automatic logic [63:0] tone_word(input int label, input int station, input int tone);
    return report_words[label_set(label) * 512 + station * TONES + tone];
  endfunction

  function automatic logic [127:0] vector_word(input int label, input int station, input int tone);
    return vector_words[label_set(label) * 512 + station * TONES + tone];
  endfunction

  function automatic logic [63:0] header_word(input int station);
    return {4'hA, 57'd0, 3'(station)};
  endfunction

  function automatic bit is_header(input logic [63:0] beat);
    return beat[63:60] == 4'hA && beat[59:3] == '0;
  endfunction

  function automatic int command_size(input logic [31:0] word);
    return int'(word[21:20]) + 1;
  endfunction

  function automatic int command_station(input logic [31:0] word, input int user);
    return int'(word[3*user +: 3]);
  endfunction

  function automatic bit has_duplicate(input logic [31:0] word);
    for (int first = 0; first < command_size(word); first++) begin
      for (int second = first + 1; second < command_size(word); second++) begin
        if (command_station(word, first) == command_station(word, second)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] header_beat(input logic [31:0] word, input logic [3:0] status);
    return {36'd0, word[11:0], status, word[21:20], word[31:30], word[29:22]};
  endfunction

  task automatic load_case_files();
    string names [SETS];
    names[SET_A] = "a";
    names[SET_B] = "b";
    names[SET_X] = "x";
    names[SET_AB] = "ab";
    for (int line = 0; line < SETS * GROUP_LINES; line++) group_lines[line] = '1;
    for (int set = 0; set < SETS; set++) begin
      $readmemh($sformatf("tests/cases/reports_%s.hex", names[set]), report_words, set * 512, set * 512 + 511);
      $readmemh($sformatf("tests/cases/vectors_%s.hex", names[set]), vector_words, set * 512, set * 512 + 511);
      $readmemh($sformatf("tests/cases/groups_%s.hex", names[set]), group_lines, set * GROUP_LINES);
    end

    // groups: the command line is zero-extended, so an all-ones line ends the list
    for (int set = 0; set < SETS; set++) begin
      group_total[set] = 0;
      for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
        logic [63:0] command_line;
        command_line = group_lines[set * GROUP_LINES + 4 * entry];
        if (command_line[63:32] != 32'd0) break;
        group_command[set][entry] = command_line[31:0];
        for (int beat = 0; beat < 3; beat++) begin
          group_result[set][entry][beat] = group_lines[set * GROUP_LINES + 4 * entry + 1 + beat];
        end
        group_total[set] = entry + 1;
      end
      if (group_total[set] == 0) fail($sformatf("case file groups_%s.hex holds no command", names[set]));
    end

    // the files must agree with the result format and with each other
    for (int set = 0; set < SETS; set++) begin
      for (int entry = 0; entry < group_total[set]; entry++) begin
        logic [31:0] word;
        logic [3:0] status;
        word = group_command[set][entry];
        status = has_duplicate(word) ? STATUS_DUPLICATE : STATUS_OK;
        if (word[31:30] != OPCODE_EVALUATE) status = STATUS_OPCODE;
        if (group_result[set][entry][0] !== header_beat(word, status)) begin
          fail($sformatf("groups_%s.hex entry %0d: header %016h, bench decodes %016h", names[set], entry,
                         group_result[set][entry][0], header_beat(word, status)));
        end
      end
    end
    for (int station = 0; station < STATIONS; station++) begin
      for (int tone = 0; tone < TONES; tone++) begin
        int from;
        int line;
        from = station < 4 ? SET_B : SET_A;
        line = station * TONES + tone;
        if (report_words[SET_AB * 512 + line] !== report_words[from * 512 + line]
            || vector_words[SET_AB * 512 + line] !== vector_words[from * 512 + line]) begin
          fail($sformatf("set ab station %0d tone %0d differs from set %s", station, tone, names[from]));
        end
        for (int set = 0; set < SETS; set++) begin
          logic [127:0] vector;
          vector = vector_words[set * 512 + station * TONES + tone];
          if (vector[120:118] != 3'(station) || vector[117:112] != 6'(tone) || vector[127:121] != '0) begin
            fail($sformatf("vectors_%s.hex line %0d has station %0d tone %0d", names[set],
                           station * TONES + tone, vector[120:118], vector[117:112]));
          end
        end
      end
    end
  endtask

  function automatic int find_group(input int set, input logic [31:0] word);
    for (int entry = 0; entry < group_total[set]; entry++) begin
      logic [31:0] candidate;
      bit same;
      candidate = group_command[set][entry];
      if (candidate[31:30] != OPCODE_EVALUATE || group_result[set][entry][0][15:12] != STATUS_OK) continue;
      if (candidate[21:20] != word[21:20]) continue;
      same = 1'b1;
      for (int user = 0; user < command_size(word); user++) begin
        if (command_station(candidate, user) != command_station(word, user)) same = 1'b0;
      end
      if (same) return entry;
    end
    return -1;
  endfunction

  // scoreboard state, kept by the monitor at core_clk rising edges

  int station_label [STATIONS];
  bit final_request [STATIONS];
  bit [7:0] cmd_presented_mask = '0;
  int fb_report_label = DATA_A;

  bit fb_in_report = 1'b0;
  int fb_station = 0;
  int fb_tone = 0;

  int header_errors = 0;
  int rejected_count = 0;
  int groups_count = 0;

  logic [31:0] slot_word [SLOTS];
  logic [63:0] slot_beat [SLOTS][3];
  int slot_label [SLOTS][4];
  bit slot_readout [SLOTS];
  bit slot_vectors_done [SLOTS];
  longint slot_vectors_cycle [SLOTS];
  bit slot_evaluate [SLOTS];
  int next_slot = 0;
  int result_queue [$];
  int readout_queue [$];
  int result_beat = 0;
  int vector_beat = 0;
  longint header_cycles [$];
  longint last_progress = 0;
  int core_epoch = 0;
  int fab_epoch = 0;
  int next_tag = 1;

  // set while nothing else competes for the ports, so the stated full rates apply
  bit strict_rate = 1'b0;
  longint header_cycle = 0;
  longint vector_cycle = 0;

  longint busy_since = -1;
  longint last_accept_cycle = 0;

  int reports_done = 0;
  int commands_accepted = 0;
  int results_checked = 0;
  int vectors_checked = 0;

  initial begin
    for (int station = 0; station < STATIONS; station++) begin
      station_label[station] = EMPTY;
      final_request[station] = 1'b0;
    end
  end

  always @(negedge core_rst_n) core_epoch++;
  always @(negedge fab_rst_n) fab_epoch++;

  // a station whose last tone beat is being offered changes state when it transfers
  function automatic bit station_settling(input int station);
    return final_request[station];
  endfunction

  function automatic logic [7:0] named_mask(input logic [31:0] word);
    logic [7:0] mask;
    mask = '0;
    for (int user = 0; user < command_size(word); user++) mask[command_station(word, user)] = 1'b1;
    return mask;
  endfunction

  function automatic void core_flush();
    for (int station = 0; station < STATIONS; station++) station_label[station] = EMPTY;
    fb_in_report = 1'b0;
    header_errors = 0;
    rejected_count = 0;
    groups_count = 0;
    result_queue.delete();
    readout_queue.delete();
    result_beat = 0;
    vector_beat = 0;
  endfunction

  function automatic void observe_feedback(input logic [63:0] beat);
    if (!fb_in_report) begin
      if (is_header(beat)) begin
        header_cycle = cycle;
        fb_in_report = 1'b1;
        fb_station = int'(beat[2:0]);
        fb_tone = 0;
      end else if (header_errors < 16'hFFFF) begin
        header_errors++;
      end
      return;
    end
    fb_tone++;
    if (fb_tone == TONES) begin
      station_label[fb_station] = fb_report_label;
      fb_in_report = 1'b0;
      reports_done++;
    end
  endfunction

  function automatic void accept_command(input logic [31:0] word);
    int slot;
    logic [3:0] status;
    int size;
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    size = command_size(word);
    commands_accepted++;

    status = STATUS_OK;
    if (word[31:30] != OPCODE_EVALUATE && word[31:30] != OPCODE_READOUT) begin
      status = STATUS_OPCODE;
    end else if (has_duplicate(word)) begin
      status = STATUS_DUPLICATE;
    end else begin
      for (int user = 0; user < size; user++) begin
        if (station_label[command_station(word, user)] == EMPTY) status = STATUS_EMPTY;
      end
    end

    slot_word[slot] = word;
    slot_beat[slot][0] = header_beat(word, status);
    slot_beat[slot][1] = '0;
    slot_beat[slot][2] = '0;
    slot_readout[slot] = status == STATUS_OK && word[31:30] == OPCODE_READOUT;
    slot_evaluate[slot] = status == STATUS_OK && word[31:30] == OPCODE_EVALUATE;
    slot_vectors_done[slot] = 1'b0;
    for (int user = 0; user < 4; user++) begin
      slot_label[slot][user] = user < size ? station_label[command_station(word, user)] : EMPTY;
    end

    if (slot_evaluate[slot]) begin
      int found_set;
      int entry;
      found_set = -1;
      entry = -1;
      for (int set = 0; set < SETS && found_set < 0; set++) begin
        bit consistent;
        consistent = 1'b1;
        for (int user = 0; user < size; user++) begin
          if (set_label(set, command_station(word, user)) != slot_label[slot][user]) consistent = 1'b0;
        end
        if (consistent) begin
          entry = find_group(set, word);
          if (entry >= 0) found_set = set;
        end
      end
      if (found_set < 0) fail($sformatf("bench: no expected result for command %08h", word));
      slot_beat[slot][1] = group_result[found_set][entry][1];
      slot_beat[slot][2] = group_result[found_set][entry][2];
    end

    last_accept_cycle = cycle;
    if (status != STATUS_OK && rejected_count < 16'hFFFF) rejected_count++;
    if (slot_readout[slot]) readout_queue.push_back(slot);
    result_queue.push_back(slot);
  endfunction

  function automatic void observe_result(input logic [63:0] beat);
    int slot;
    if (result_queue.size() == 0) fail($sformatf("result beat %016h with no command outstanding", beat));
    slot = result_queue[0];
    if (result_beat == 0 && slot_readout[slot]
        && (!slot_vectors_done[slot] || cycle < slot_vectors_cycle[slot] + 2)) begin
      fail($sformatf("result of readout %08h came less than 2 cycles after its last vector beat", slot_word[slot]));
    end
    if (beat !== slot_beat[slot][result_beat]) begin
      fail($sformatf("result beat %0d of command %08h: expected %016h, seen %016h",
                     result_beat, slot_word[slot], slot_beat[slot][result_beat], beat));
    end
    if (result_beat == 0 && slot_evaluate[slot]) header_cycles.push_back(cycle);
    results_checked++;
    result_beat++;
    if (result_beat == 3) begin
      result_beat = 0;
      if (slot_evaluate[slot]) groups_count++;
      void'(result_queue.pop_front());
    end
  endfunction

  function automatic void observe_vector(input logic [127:0] word);
    int slot;
    int size;
    int tone;
    int user;
    logic [127:0] expected;
    if (readout_queue.size() == 0) fail($sformatf("vector beat %032h with no readout outstanding", word));
    slot = readout_queue[0];
    size = command_size(slot_word[slot]);
    tone = vector_beat / size;
    user = vector_beat % size;
    expected = vector_word(slot_label[slot][user], command_station(slot_word[slot], user), tone);
    if (word !== expected) begin
      fail($sformatf("readout %08h tone %0d user %0d: expected %032h, seen %032h",
                     slot_word[slot], tone, user, expected, word));
    end
    if (strict_rate && vector_beat != 0 && cycle != vector_cycle + 1) begin
      fail($sformatf("readout %08h beat %0d came %0d cycles after the previous one at full rate",
                     slot_word[slot], vector_beat, cycle - vector_cycle));
    end
    vector_cycle = cycle;
    vectors_checked++;
    vector_beat++;
    if (vector_beat == size * TONES) begin
      vector_beat = 0;
      slot_vectors_done[slot] = 1'b1;
      slot_vectors_cycle[slot] = cycle;
      void'(readout_queue.pop_front());
    end
  endfunction

  // monitor

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      core_flush();
    end else if (checks_enabled) begin
      if (result_beat != 0 && !res_valid) fail($sformatf("res_valid low before beat %0d of a result", result_beat));
      if (strict_rate && fb_in_report && fb_valid && !fb_ready && cycle > header_cycle + 1) begin
        fail($sformatf("tone beat %0d held at full rate", fb_tone));
      end
      if (fb_valid && fb_ready) begin
        observe_feedback(fb_data);
        last_progress = cycle;
      end
      if (cmd_valid && cmd_ready) begin
        accept_command(cmd_data);
        last_progress = cycle;
      end
      if (res_valid && res_ready) begin
        observe_result(res_data);
        last_progress = cycle;
      end
      if (vec_valid && vec_ready) begin
        observe_vector(vec_data);
        last_progress = cycle;
      end
    end
    if (result_queue.size() == 0) busy_since = -1;
    else if (busy_since < 0) busy_since = cycle;
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit reached");
    if ((result_queue.size() != 0 || fb_valid || cmd_valid) && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d results outstanding",
                     PROGRESS_LIMIT, result_queue.size()));
    end
  end

  // AXI4-Lite responses must follow their requests

  int reads_outstanding = 0;
  int write_addresses = 0;
  int write_data = 0;
  longint read_address_cycle = 0;
  logic [11:0] read_address = '0;
  bit read_answered = 1'b0;

  function automatic bit is_status_address(input logic [11:0] address);
    return address[11:2] == ADDRESS_STATIONS[11:2] || address[11:2] == ADDRESS_ERRORS[11:2]
        || address[11:2] == ADDRESS_GROUPS[11:2];
  endfunction

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (!fab_rst_n) begin
      reads_outstanding = 0;
      write_addresses = 0;
      write_data = 0;
    end else if (checks_enabled) begin
      if (s_axil_rvalid && reads_outstanding == 0) fail("axil rvalid with no read outstanding");
      if (s_axil_bvalid && (write_addresses == 0 || write_data == 0)) fail("axil bvalid before its address and data");

      // a read is answered in the second cycle after its address, a held status read later
      if (s_axil_rvalid && !read_answered) begin
        read_answered = 1'b1;
        if (fab_cycle - read_address_cycle < 2
            || (fab_cycle - read_address_cycle != 2 && !is_status_address(read_address))) begin
          fail($sformatf("axil read of %03h answered %0d fab cycles after its address", read_address,
                         fab_cycle - read_address_cycle));
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_outstanding == 0) fail("axil read response with no read outstanding");
        reads_outstanding--;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (write_addresses == 0 || write_data == 0) fail("axil write response before its address and data");
        write_addresses--;
        write_data--;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_outstanding++;
        read_address_cycle = fab_cycle;
        read_address = s_axil_araddr;
        read_answered = 1'b0;
      end
      if (s_axil_awvalid && s_axil_awready) write_addresses++;
      if (s_axil_wvalid && s_axil_wready) write_data++;
    end
  end

  // precoder and scheduler ends

  int res_ready_percent = 100;
  int vec_ready_percent = 100;
  bit vec_long_stalls = 1'b0;
  bit ready_manual = 1'b0;
  int vec_hold = 0;

  always @(negedge core_clk) begin
    if (!ready_manual) begin
      res_ready = chance(res_ready_percent);
      if (vec_long_stalls) begin
        if (vec_hold > 0) begin
          vec_hold--;
        end else begin
          vec_ready = !vec_ready;
          vec_hold = vec_ready ? random_range(0, 40) : random_range(10, 160);
        end
      end else begin
        vec_ready = chance(vec_ready_percent);
      end
    end
  end

  // feedback parser driver

  task automatic send_beat(input logic [63:0] word, input int last_station, input int epoch, output bit aborted);
    aborted = epoch != core_epoch;
    if (aborted) return;
    if (last_station >= 0) begin
      // the last beat waits until no presented command names this station
      final_request[last_station] = 1'b1;
      while (cmd_presented_mask[last_station]) begin
        @(negedge core_clk);
        if (epoch != core_epoch) begin
          final_request[last_station] = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
    end
    fb_data = word;
    fb_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (epoch != core_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (fb_ready) break;
    end
    @(negedge core_clk);
    fb_valid = 1'b0;
    if (last_station >= 0) final_request[last_station] = 1'b0;
  endtask

  task automatic send_report(input int station, input int label, input int gap_percent);
    int epoch;
    bit aborted;
    @(negedge core_clk);
    epoch = core_epoch;
    fb_report_label = label;
    send_beat(header_word(station), -1, epoch, aborted);
    for (int tone = 0; tone < TONES && !aborted; tone++) begin
      if (chance(gap_percent)) repeat (random_range(1, 4)) @(negedge core_clk);
      send_beat(tone_word(label, station, tone), tone == TONES - 1 ? station : -1, epoch, aborted);
    end
  endtask

  // the last tone beat and a command transfer on the same edge; both readies are registered, so
  // seeing them high at the falling edge decides the transfer
  task automatic send_report_with_command(input int station, input int label, input logic [31:0] word);
    int epoch;
    bit aborted;
    @(negedge core_clk);
    epoch = core_epoch;
    fb_report_label = label;
    send_beat(header_word(station), -1, epoch, aborted);
    for (int tone = 0; tone < TONES - 1 && !aborted; tone++) begin
      send_beat(tone_word(label, station, tone), -1, epoch, aborted);
    end
    if (aborted) return;
    final_request[station] = 1'b1;
    while (cmd_valid || !fb_ready || !cmd_ready) @(negedge core_clk);
    cmd_presented_mask = named_mask(word);
    cmd_data = word;
    cmd_valid = 1'b1;
    fb_data = tone_word(label, station, TONES - 1);
    fb_valid = 1'b1;
    @(posedge core_clk);
    if (!(fb_ready && cmd_ready)) fail("bench: last tone beat and command did not transfer together");
    @(negedge core_clk);
    fb_valid = 1'b0;
    cmd_valid = 1'b0;
    cmd_presented_mask = '0;
    final_request[station] = 1'b0;
  endtask

  task automatic send_bad_beat();
    logic [63:0] word;
    int epoch;
    bit aborted;
    @(negedge core_clk);
    epoch = core_epoch;
    word = {random_word(), random_word()};
    if (chance(50)) begin
      word[63:60] = 4'hA;
      word[3 + random_range(0, 56)] = 1'b1;
    end else if (word[63:60] == 4'hA) begin
      word[63:60] = 4'h5;
    end
    send_beat(word, -1, epoch, aborted);
  endtask

  task automatic load_stations(input logic [7:0] mask, input int label, input int gap_percent);
    for (int station = 0; station < STATIONS; station++) begin
      if (mask[station]) send_report(station, label, gap_percent);
    end
  endtask

  // scheduler driver

  function automatic logic [7:0] tag_next();
    next_tag = (next_tag + 1) % 256;
    return 8'(next_tag);
  endfunction

  function automatic bit pick_evaluate(input int must, input logic [7:0] avoid, input int min_size,
                                       input int max_size, output logic [31:0] word);
    int choice_set [$];
    int choice_entry [$];
    int pick;
    for (int set = 0; set < SETS; set++) begin
      for (int entry = 0; entry < group_total[set]; entry++) begin
        logic [31:0] candidate;
        int size;
        bit usable;
        candidate = group_command[set][entry];
        size = command_size(candidate);
        if (candidate[31:30] != OPCODE_EVALUATE || group_result[set][entry][0][15:12] != STATUS_OK) continue;
        if (size < min_size || size > max_size) continue;
        usable = must < 0;
        for (int user = 0; user < size; user++) begin
          int station;
          station = command_station(candidate, user);
          if (station == must) usable = 1'b1;
        end
        for (int user = 0; user < size; user++) begin
          int station;
          station = command_station(candidate, user);
          if (avoid[station] || station_settling(station)) usable = 1'b0;
          if (station_label[station] != set_label(set, station)) usable = 1'b0;
        end
        if (usable) begin
          choice_set.push_back(set);
          choice_entry.push_back(entry);
        end
      end
    end
    word = '0;
    if (choice_set.size() == 0) return 1'b0;
    pick = random_range(0, choice_set.size() - 1);
    word = group_command[choice_set[pick]][choice_entry[pick]];
    word[29:22] = tag_next();
    return 1'b1;
  endfunction

  // an evaluate that is predictable once the station holds the given report
  function automatic bit pick_evaluate_as(input int station, input int label, output logic [31:0] word);
    int saved;
    bit found;
    saved = station_label[station];
    station_label[station] = label;
    found = pick_evaluate(station, '0, 1, 4, word);
    station_label[station] = saved;
    return found;
  endfunction

  function automatic logic [31:0] command_word(input logic [1:0] opcode, input int size, input int stations [4]);
    logic [31:0] word;
    word = {opcode, tag_next(), 2'(size - 1), 8'(random_word()), 12'(random_word())};
    for (int user = 0; user < size; user++) word[3*user +: 3] = 3'(stations[user]);
    return word;
  endfunction

  function automatic bit pick_readout(input int must, input int size, output logic [31:0] word);
    int pool [$];
    int stations [4];
    int position;
    word = '0;
    for (int station = 0; station < STATIONS; station++) begin
      if (station != must && station_label[station] != EMPTY && !station_settling(station)) pool.push_back(station);
    end
    if (must >= 0 && (station_label[must] == EMPTY || station_settling(must))) return 1'b0;
    if (size > pool.size() + (must >= 0 ? 1 : 0)) size = pool.size() + (must >= 0 ? 1 : 0);
    if (size == 0) return 1'b0;
    for (int user = 0; user < size; user++) begin
      int index;
      index = random_range(0, pool.size() - 1);
      stations[user] = pool[index];
      pool.delete(index);
    end
    if (must >= 0) stations[random_range(0, size - 1)] = must;
    word = command_word(OPCODE_READOUT, size, stations);
    return 1'b1;
  endfunction

  function automatic bit pick_reject(input int must, output logic [31:0] word);
    int stations [4];
    int size;
    int empty_pool [$];
    int kind;
    for (int station = 0; station < STATIONS; station++) begin
      if (station_label[station] == EMPTY && !station_settling(station)) empty_pool.push_back(station);
    end
    kind = random_range(0, 2);
    if (kind == 2 && empty_pool.size() == 0) kind = random_range(0, 1);
    size = random_range(kind == 1 ? 2 : 1, 4);
    for (int user = 0; user < 4; user++) stations[user] = random_range(0, STATIONS - 1);
    if (must >= 0) stations[0] = must;
    if (kind == 0) begin
      word = command_word(chance(50) ? 2'b00 : 2'b11, size, stations);
    end else if (kind == 1) begin
      int first;
      int second;
      first = random_range(0, size - 2);
      second = random_range(first + 1, size - 1);
      stations[second] = stations[first];
      word = command_word(chance(50) ? OPCODE_EVALUATE : OPCODE_READOUT, size, stations);
    end else begin
      int pool [$];
      for (int station = 0; station < STATIONS; station++) begin
        if (!station_settling(station)) pool.push_back(station);
      end
      if (size > pool.size()) size = pool.size();
      for (int user = 0; user < size; user++) begin
        int index;
        index = random_range(0, pool.size() - 1);
        stations[user] = pool[index];
        pool.delete(index);
      end
      stations[random_range(0, size - 1)] = empty_pool[random_range(0, empty_pool.size() - 1)];
      // the empty station may now be named twice, which gives status 2 instead
      word = command_word(chance(50) ? OPCODE_EVALUATE : OPCODE_READOUT, size, stations);
    end
    return 1'b1;
  endfunction

  // call at a falling edge of core_clk
  task automatic present_command(input logic [31:0] word, input int epoch, output bit aborted);
    aborted = epoch != core_epoch;
    if (aborted) return;
    cmd_presented_mask = named_mask(word);
    cmd_data = word;
    cmd_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (epoch != core_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (cmd_ready) break;
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_presented_mask = '0;
  endtask

  task automatic issue_command(input logic [31:0] word);
    int epoch;
    bit aborted;
    bit settling;
    @(negedge core_clk);
    epoch = core_epoch;
    forever begin
      settling = 1'b0;
      for (int user = 0; user < command_size(word); user++) begin
        if (station_settling(command_station(word, user))) settling = 1'b1;
      end
      if (!settling) break;
      @(negedge core_clk);
    end
    present_command(word, epoch, aborted);
  endtask

  task automatic issue_evaluate(input int must, input logic [7:0] avoid, input int min_size, input int max_size);
    logic [31:0] word;
    int epoch;
    bit aborted;
    int tries;
    @(negedge core_clk);
    epoch = core_epoch;
    tries = 0;
    while (!pick_evaluate(must, avoid, min_size, max_size, word)) begin
      tries++;
      if (tries > 2000) fail($sformatf("bench: no evaluate command available naming station %0d", must));
      @(negedge core_clk);
    end
    present_command(word, epoch, aborted);
  endtask

  task automatic issue_readout(input int must, input int size);
    logic [31:0] word;
    int epoch;
    bit aborted;
    int tries;
    @(negedge core_clk);
    epoch = core_epoch;
    tries = 0;
    while (!pick_readout(must, size, word)) begin
      tries++;
      if (tries > 2000) fail($sformatf("bench: no readout command available naming station %0d", must));
      @(negedge core_clk);
    end
    present_command(word, epoch, aborted);
  endtask

  bit stream_stop = 1'b0;

  task automatic command_stream(input int count, input int must, input int evaluate_percent,
                                input int readout_percent, input int gap_percent);
    logic [31:0] word;
    int epoch;
    bit aborted;
    bit found;
    int roll;
    epoch = core_epoch;
    for (int index = 0; index < count && !stream_stop; index++) begin
      found = 1'b0;
      while (!found) begin
        @(negedge core_clk);
        if (epoch != core_epoch || stream_stop) return;
        roll = random_range(0, 99);
        if (roll < evaluate_percent) found = pick_evaluate(must, '0, 1, 4, word);
        else if (roll < evaluate_percent + readout_percent) found = pick_readout(must, random_range(1, 4), word);
        else found = pick_reject(must, word);
      end
      present_command(word, epoch, aborted);
      if (aborted) return;
      if (chance(gap_percent)) repeat (random_range(1, 30)) @(negedge core_clk);
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (result_queue.size() != 0 || readout_queue.size() != 0 || cmd_valid || fb_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("idle timeout with %0d results and %0d readouts outstanding",
                       result_queue.size(), readout_queue.size()));
      end
    end
    repeat (20) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-Lite master

  int axil_ready_percent = 70;
  bit axil_delays = 1'b1;

  // a fab_clk reset after the epoch given cuts the transaction
  task automatic axil_read(input logic [11:0] address, input int epoch, output logic [31:0] data,
                           output logic [1:0] response, output bit aborted);
    aborted = 1'b0;
    data = '0;
    response = 2'b11;
    @(negedge fab_clk);
    if (epoch != fab_epoch) begin
      aborted = 1'b1;
      return;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge fab_clk);
      if (epoch != fab_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axil_arready) break;
    end
    @(negedge fab_clk);
    s_axil_arvalid = 1'b0;
    if (aborted) return;
    forever begin
      s_axil_rready = chance(axil_ready_percent);
      @(posedge fab_clk);
      if (epoch != fab_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int epoch, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    aborted = 1'b0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    address_delay = chance(60) ? 0 : random_range(1, 3);
    data_delay = chance(60) ? 0 : random_range(1, 3);
    if (!axil_delays) begin
      address_delay = 0;
      data_delay = 0;
    end
    @(negedge fab_clk);
    if (epoch != fab_epoch) begin
      aborted = 1'b1;
      return;
    end
    forever begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_awvalid = !address_done && address_delay == 0;
      s_axil_wvalid = !data_done && data_delay == 0;
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      @(posedge fab_clk);
      if (epoch != fab_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (address_done && data_done) break;
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (aborted) return;
    forever begin
      s_axil_bready = chance(axil_ready_percent);
      @(posedge fab_clk);
      if (epoch != fab_epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    s_axil_bready = 1'b0;
  endtask

  function automatic void check_stations_fields(input logic [31:0] value);
    for (int station = 0; station < STATIONS; station++) begin
      if (value[2*station +: 2] == 2'd2) begin
        fail($sformatf("STATIONS reads %08h, station %0d has state 2", value, station));
      end
    end
    if (value[31:18] != '0) fail($sformatf("STATIONS reads %08h, reserved bits set", value));
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axil_read(address, fab_epoch, data, response, aborted);
    if (aborted) fail($sformatf("read of %03h cut by a reset", address));
    if (response != OKAY) fail($sformatf("read of %03h answered %0d", address, response));
    if (address == ADDRESS_STATIONS) begin
      check_stations_fields(data);

      // a result outstanding since before the status copy was taken means control is not idle
      if (data[17] && busy_since >= 0 && cycle - busy_since > 60) begin
        fail($sformatf("STATIONS reads %08h with a result outstanding for %0d cycles", data, cycle - busy_since));
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int attempts);
    logic [31:0] data;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_register(address, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("register %03h reads %08h after %0d reads, expected %08h under mask %08h",
                   address, data, attempts, expected, mask));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit aborted;
    axil_write(address, data, 4'hF, fab_epoch, response, aborted);
    if (aborted) fail($sformatf("write of %03h cut by a reset", address));
    if (response != expected) fail($sformatf("write of %08h to %03h answered %0d, expected %0d",
                                             data, address, response, expected));
  endtask

  function automatic logic [31:0] expected_stations();
    logic [31:0] value;
    value = 32'h0003_0000;
    for (int station = 0; station < STATIONS; station++) begin
      if (station_label[station] != EMPTY) value[2*station +: 2] = 2'd3;
    end
    return value;
  endfunction

  function automatic logic [31:0] expected_errors();
    return {16'(rejected_count), 16'(header_errors)};
  endfunction

  task automatic check_counters();
    poll_register(ADDRESS_STATIONS, 32'hFFFF_FFFF, expected_stations(), 400);
    poll_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, expected_errors(), 50);
    poll_register(ADDRESS_GROUPS, 32'hFFFF_FFFF, 32'(groups_count), 50);
  endtask

  // resets

  task automatic start_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    checks_enabled = 1'b1;
    repeat (16) @(negedge core_clk);
    #(period_ns * 0.13);
    fab_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    #(period_ns * 0.21);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
  endtask

  // asserted at a random point after a falling edge, away from the rising edges
  task automatic assert_core_reset();
    @(negedge core_clk);
    #(period_ns * 0.05 * random_range(1, 9));
    core_rst_n = 1'b0;
  endtask

  // the readies reset to 1 behind their gating, so they rise within the synchronizer's delay
  task automatic release_core_reset_now();
    core_rst_n = 1'b1;
    fork
      begin
        bit fb_seen;
        bit cmd_seen;
        fb_seen = 1'b0;
        cmd_seen = 1'b0;
        repeat (4) begin
          @(posedge core_clk);
          fb_seen |= fb_ready;
          cmd_seen |= cmd_ready;
        end
        if (!fb_seen || !cmd_seen) fail("fb_ready or cmd_ready not high within 4 edges of the core reset release");
      end
    join_none
  endtask

  // released a quarter cycle after a rising edge, so the first cycle after release is the next one
  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.25);
    release_core_reset_now();
  endtask

  task automatic assert_fab_reset();
    @(negedge fab_clk);
    #(period_ns * 0.1 * random_range(1, 9));
    fab_rst_n = 1'b0;
  endtask

  // call just after a falling edge of fab_clk; asserted while a request is offered, before the
  // edge that would take it
  task automatic assert_fab_reset_on_request();
    for (int wait_count = 0; wait_count < 200; wait_count++) begin
      if (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid) break;
      @(negedge fab_clk);
      #(period_ns * 0.05);
    end
    #(period_ns * 0.1 * random_range(1, 8));
    fab_rst_n = 1'b0;
  endtask

  task automatic release_fab_reset();
    @(posedge fab_clk);
    #(period_ns * 0.5);
    fab_rst_n = 1'b1;
    fork
      begin
        bit write_seen;
        bit read_seen;
        write_seen = 1'b0;
        read_seen = 1'b0;
        repeat (4) begin
          @(posedge fab_clk);
          write_seen |= s_axil_awready && s_axil_wready;
          read_seen |= s_axil_arready;
        end
        if (!write_seen || !read_seen) fail("axil readies not high within 4 edges of the fab reset release");
      end
    join_none
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] cap;
    int lanes;
    int count;
    longint span;
    int skip;
    int group_cycles;
    start_up();
    read_register(ADDRESS_CAP, cap);
    lanes = int'(cap[3:0]);
    if (cap != {16'd0, 8'd64, 4'd8, cap[3:0]} || !(lanes == 2 || lanes == 4 || lanes == 8)) begin
      fail($sformatf("CAP reads %08h", cap));
    end
    strict_rate = 1'b1;
    load_stations(8'hFF, DATA_A, 0);
    header_cycles.delete();
    count = 14;
    stream_stop = 1'b0;
    fork
      begin
        for (int index = 0; index < count; index++) issue_evaluate(-1, '0, 4, 4);
        wait_idle();
        stream_stop = 1'b1;
      end
      while (!stream_stop) begin
        logic [31:0] data;
        read_register(ADDRESS_STATIONS, data);
        repeat (random_range(20, 200)) @(negedge fab_clk);
      end
    join
    stream_stop = 1'b0;
    strict_rate = 1'b0;
    if (header_cycles.size() != count) begin
      fail($sformatf("%0d evaluate results, expected %0d", header_cycles.size(), count));
    end

    // the first groups overlap the last reconstructions, so the interval is taken from the fourth on
    skip = 3;
    span = header_cycles[count - 1] - header_cycles[skip];
    group_cycles = int'((span + count - 2 - skip) / (count - 1 - skip));
    $display("FIGURE group_cycles %0d", group_cycles);
    $display("FIGURE gram_lanes %0d", lanes);
    if (group_cycles * lanes > 2600) fail($sformatf("group interval %0d cycles at %0d lanes", group_cycles, lanes));
    check_counters();
  endtask

  task automatic test_reports();
    start_up();
    send_bad_beat();
    load_stations(8'h0F, DATA_A, 25);
    send_bad_beat();
    load_stations(8'hF0, DATA_A, 25);
    vec_ready_percent = 70;
    for (int station = 0; station < STATIONS; station++) issue_readout(station, 1);
    issue_readout(-1, 4);
    issue_readout(-1, 3);
    wait_idle();
    check_counters();

    // set b over set a, with readouts running alongside
    fork
      load_stations(8'hFF, DATA_B, 10);
      command_stream(16, -1, 30, 70, 40);
    join
    wait_idle();
    for (int station = STATIONS - 1; station >= 0; station--) issue_readout(station, 1);
    issue_evaluate(-1, '0, 4, 4);
    issue_readout(-1, 4);
    wait_idle();
    check_counters();
  endtask

  task automatic test_readout();
    start_up();
    load_stations(8'hFF, DATA_A, 0);
    vec_ready_percent = 50;
    command_stream(14, -1, 20, 80, 10);
    wait_idle();
    vec_long_stalls = 1'b1;
    command_stream(10, -1, 10, 90, 0);
    wait_idle();
    vec_long_stalls = 1'b0;
    vec_ready_percent = 100;
    strict_rate = 1'b1;
    command_stream(10, -1, 0, 100, 0);
    wait_idle();
    strict_rate = 1'b0;
    vec_ready_percent = 90;
    command_stream(8, -1, 0, 100, 0);
    wait_idle();
    check_counters();
  endtask

  task automatic test_results();
    start_up();
    load_stations(8'hFF, DATA_A, 0);
    vec_ready_percent = 60;
    res_ready_percent = 30;
    command_stream(12, -1, 70, 30, 0);
    res_ready_percent = 80;
    command_stream(8, -1, 70, 30, 20);
    wait_idle();

    // no result taken for a long time, so every queue fills
    res_ready_percent = 0;
    fork
      command_stream(12, -1, 60, 40, 0);
      begin
        wait_cycles(3000);
        res_ready_percent = 10;
      end
    join
    wait_idle();
    res_ready_percent = 100;
    for (int size = 1; size <= 4; size++) issue_evaluate(-1, '0, size, size);
    wait_idle();

    // two results held at the port while both Gram buffers fill, then taken back to back
    ready_manual = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      res_ready = 1'b0;
      for (int group = 0; group < 4; group++) issue_evaluate(-1, '0, 1, trial + 1);
      wait_cycles(1500);
      res_ready = 1'b1;
      wait_idle();
    end
    ready_manual = 1'b0;
    check_counters();
  endtask

  task automatic test_reject();
    logic [31:0] word;
    int stations [4];
    start_up();
    send_bad_beat();
    send_bad_beat();
    load_stations(8'h07, DATA_A, 0);
    send_bad_beat();
    load_stations(8'h38, DATA_A, 0);
    res_ready_percent = 70;
    vec_ready_percent = 70;

    // the order of status checks
    stations = '{6, 6, 1, 2};
    issue_command(command_word(2'b00, 2, stations));
    issue_command(command_word(2'b11, 1, stations));
    issue_command(command_word(OPCODE_EVALUATE, 3, stations));
    stations = '{1, 7, 2, 7};
    issue_command(command_word(OPCODE_READOUT, 4, stations));
    issue_command(command_word(OPCODE_EVALUATE, 4, stations));
    stations = '{7, 0, 1, 2};
    issue_command(command_word(OPCODE_READOUT, 1, stations));

    // fields beyond the size are ignored
    stations = '{3, 7, 3, 6};
    word = command_word(OPCODE_READOUT, 1, stations);
    issue_command(word);
    for (int tries = 0; tries < 100; tries++) begin
      if (pick_evaluate(-1, 8'hC0, 1, 3, word)) begin
        for (int user = command_size(word); user < 4; user++) word[3*user +: 3] = user[0] ? 3'd7 : 3'd6;
        break;
      end
    end
    issue_command(word);

    command_stream(40, -1, 40, 20, 20);
    wait_idle();
    check_counters();

    // an empty station that gets its first report
    fork
      send_report(6, DATA_A, 10);
      command_stream(10, -1, 30, 30, 30);
    join
    command_stream(6, 6, 60, 40, 0);
    wait_idle();
    check_counters();

    // a command that transfers with the last tone beat of a first report is not rejected
    stations = '{7, 6, 0, 0};
    send_report_with_command(7, DATA_A, command_word(OPCODE_READOUT, 2, stations));
    issue_evaluate(7, '0, 1, 4);
    wait_idle();
    check_counters();
  endtask

  task automatic test_extreme();
    logic [31:0] word;
    start_up();
    load_stations(8'hFF, DATA_X, 10);
    res_ready_percent = 60;
    vec_ready_percent = 60;
    for (int entry = 0; entry < group_total[SET_X]; entry++) begin
      word = group_command[SET_X][entry];
      word[29:22] = tag_next();
      issue_command(word);
    end
    for (int station = 0; station < STATIONS; station++) issue_readout(station, 1);
    issue_readout(-1, 4);
    wait_idle();
    check_counters();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [6];
    start_up();
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    read_register(ADDRESS_CAP, data);
    if (data[31:4] != {16'd0, 8'd64, 4'd8} || !(data[3:0] == 2 || data[3:0] == 4 || data[3:0] == 8)) begin
      fail($sformatf("CAP reads %08h", data));
    end
    poll_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 50);
    check_counters();

    // unmapped reads and writes that are refused
    unmapped = '{12'h00C, 12'h01C, 12'h024, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[index]) begin
      axil_read(unmapped[index], fab_epoch, data, response, aborted);
      if (aborted || response != SLVERR || data != '0) begin
        fail($sformatf("read of unmapped %03h gave %08h with response %0d", unmapped[index], data, response));
      end
    end
    read_only = '{ADDRESS_ID, ADDRESS_CAP, ADDRESS_STATUS, ADDRESS_STATIONS, ADDRESS_ERRORS, 12'h100};
    foreach (read_only[index]) write_register(read_only[index], 32'hFFFF_FFFF, SLVERR);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_register(ADDRESS_ACTION, 32'hFFFF_FFFF, 32'h0);
    expect_register(ADDRESS_ID | 12'h003, 32'hFFFF_FFFF, ID_VALUE);
    expect_register(ADDRESS_STATUS | 12'h001, 32'hFFFF_FFFF, 32'h0000_0004);
    check_counters();

    // counters
    send_bad_beat();
    send_bad_beat();
    send_bad_beat();
    load_stations(8'h23, DATA_B, 20);
    res_ready_percent = 60;
    command_stream(12, -1, 50, 20, 0);
    wait_idle();
    check_counters();

    // actions, the first without its strobe
    axil_write(ADDRESS_ACTION, 32'h0000_0003, 4'b1110, fab_epoch, response, aborted);
    if (aborted || response != OKAY) fail($sformatf("ACTION write without strobe answered %0d", response));
    check_counters();
    write_register(ADDRESS_ACTION | 12'h002, 32'h0000_0001, OKAY);
    header_errors = 0;
    check_counters();
    send_bad_beat();
    write_register(ADDRESS_ACTION, 32'h0000_0002, OKAY);
    rejected_count = 0;
    check_counters();
    command_stream(6, -1, 0, 0, 0);
    wait_idle();
    check_counters();
    write_register(ADDRESS_ACTION, 32'h0000_0000, OKAY);
    check_counters();
    write_register(ADDRESS_ACTION, 32'h0000_0003, OKAY);
    header_errors = 0;
    rejected_count = 0;
    check_counters();
    write_register(ADDRESS_ACTION, 32'h0000_0003, OKAY);
    check_counters();
    poll_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 50);

    // actions back to back, each waiting for the previous acknowledge to fall
    send_bad_beat();
    axil_ready_percent = 100;
    for (int index = 0; index < 3; index++) write_register(ADDRESS_ACTION, 32'(index + 1), OKAY);
    axil_ready_percent = 70;
    header_errors = 0;
    rejected_count = 0;
    check_counters();

    // an action while a read of the same crossing is running
    send_bad_beat();
    fork
      write_register(ADDRESS_ACTION, 32'h0000_0001, OKAY);
      for (int index = 0; index < 6; index++) begin
        read_register(ADDRESS_STATUS, data);
        if (data[31:3] != '0 || data[0]) fail($sformatf("STATUS reads %08h during an action", data));
      end
    join
    header_errors = 0;
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    longint latency;
    logic [31:0] word;
    logic [1:0] response;
    bit aborted;
    int stations [4];
    start_up();
    load_stations(8'hFF, DATA_A, 0);

    // mid-report, with commands, results and readouts running
    res_ready_percent = 60;
    vec_ready_percent = 60;
    fork
      command_stream(100, -1, 50, 50, 0);
      send_report(3, DATA_B, 5);
      begin
        wait (fb_in_report && fb_tone >= 30);
        assert_core_reset();
      end
    join

    // the fab side sees the reset, and the scheduler and parser keep presenting
    res_ready_percent = 100;
    vec_ready_percent = 100;
    stations = '{0, 1, 2, 3};
    fork
      send_report(0, DATA_A, 0);
      issue_command(command_word(OPCODE_EVALUATE, 1, stations));
      begin
        poll_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0001, 20);
        expect_register(ADDRESS_STATIONS, 32'hFFFF_FFFF, 32'h0003_0000);
        expect_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, 32'h0);
        expect_register(ADDRESS_GROUPS, 32'hFFFF_FFFF, 32'h0);
        write_register(ADDRESS_ACTION, 32'h0000_0003, SLVERR);
        release_core_reset();
        // station 0 may already be updating from the report presented through the reset
        read_register(ADDRESS_STATIONS, data);
        if (data[15:2] != 14'h0) fail($sformatf("STATIONS reads %08h just after a core reset", data));
      end
    join
    wait_idle();
    poll_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 50);
    issue_evaluate(0, '0, 1, 1);
    load_stations(8'hFE, DATA_A, 0);
    wait_idle();
    check_counters();

    // mid-result
    ready_manual = 1'b1;
    res_ready = 1'b1;
    vec_ready = 1'b1;
    fork
      command_stream(6, -1, 100, 0, 0);
      begin
        wait (result_beat == 1);
        @(negedge core_clk);
        res_ready = 1'b0;
        wait_cycles(random_range(1, 4));
        assert_core_reset();
      end
    join
    res_ready = 1'b1;
    wait_cycles(25);
    release_core_reset();
    stations = '{5, 1, 2, 3};
    issue_command(command_word(OPCODE_READOUT, 1, stations));
    ready_manual = 1'b0;
    wait_idle();
    load_stations(8'h3C, DATA_B, 0);
    command_stream(6, -1, 50, 50, 0);
    wait_idle();

    // mid-readout, then a command in the first cycle after release
    ready_manual = 1'b1;
    res_ready = 1'b1;
    vec_ready = 1'b1;
    fork
      issue_readout(-1, 4);
      begin
        wait (vector_beat >= 10);
        @(negedge core_clk);
        vec_ready = 1'b0;
        wait_cycles(random_range(1, 4));
        assert_core_reset();
      end
    join
    vec_ready = 1'b1;
    wait_cycles(30);
    stations = '{2, 3, 4, 5};
    word = command_word(OPCODE_EVALUATE, 4, stations);
    release_core_reset();
    fork
      issue_command(word);
      send_report(2, DATA_B, 0);
    join
    ready_manual = 1'b0;
    wait_idle();
    check_counters();

    // mid-reduction, with the first result after release checked
    // The reset is moved through the five cycles between SNR samples, so it lands both on a sample
    // and between samples, where the reduction's clock is gated off. On an idle block the inversion
    // takes a waiting group within one 5-cycle period, so the latency may differ by 4 cycles at most.
    load_stations(8'hFF, DATA_A, 0);
    check_counters();
    issue_evaluate(-1, '0, 4, 4);
    wait_idle();
    latency = header_cycles[$] - last_accept_cycle;
    for (int trial = 0; trial < 5; trial++) begin
      issue_evaluate(-1, '0, 4, 4);
      wait_cycles(int'(latency) - 100 + trial);
      if (result_queue.size() != 1 || result_beat != 0) fail("bench: the mid-reduction reset came after the result");
      assert_core_reset();
      wait_cycles(10);
      release_core_reset();
      load_stations(8'hFF, DATA_A, 0);
      check_counters();
      issue_evaluate(-1, '0, 4, 4);
      wait_idle();
      if (groups_count != 1) fail($sformatf("%0d results from one evaluate after a mid-reduction reset", groups_count));
      if (header_cycles[$] - last_accept_cycle > latency + 4 || header_cycles[$] - last_accept_cycle < latency - 4) begin
        fail($sformatf("evaluate latency %0d after a mid-reduction reset, %0d before it",
                       header_cycles[$] - last_accept_cycle, latency));
      end
    end

    // an action cut by a core reset is not done again after release
    load_stations(8'hFF, DATA_A, 0);
    for (int trial = 0; trial < 4; trial++) begin
      send_bad_beat();
      fork
        begin
          axil_write(ADDRESS_ACTION, 32'h0000_0001, 4'hF, fab_epoch, response, aborted);
          if (aborted || (response != OKAY && response != SLVERR)) begin
            fail($sformatf("action write around a core reset answered %0d", response));
          end
        end
        begin
          wait (s_axil_wvalid || s_axil_awvalid);
          repeat (trial * 3) @(negedge fab_clk);
          assert_core_reset();
        end
      join
      wait_cycles(20);
      release_core_reset();
      wait_cycles(20);
      send_bad_beat();
      send_bad_beat();
      wait_cycles(300);
      check_counters();
      wait_cycles(200);
      check_counters();
    end
    load_stations(8'h11, DATA_B, 0);
    command_stream(4, -1, 50, 50, 0);
    wait_idle();
    check_counters();
  endtask

  task automatic test_fab_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    test_fab_start();
    load_stations(8'hFF, DATA_A, 0);
    send_bad_beat();
    send_bad_beat();
    send_bad_beat();
    wait_idle();
    check_counters();

    res_ready_percent = 70;
    vec_ready_percent = 70;
    stream_stop = 1'b0;
    fork
      command_stream(1000, -1, 50, 50, 20);
      begin
        // during status reads
        for (int trial = 0; trial < 3; trial++) begin
          int epoch;
          epoch = fab_epoch;
          fork
            for (int index = 0; index < 20; index++) begin
              axil_read(index[0] ? ADDRESS_ERRORS : ADDRESS_STATIONS, epoch, data, response, aborted);
              if (aborted) break;
              if (response != OKAY) fail($sformatf("status read answered %0d", response));
            end
            begin
              repeat (random_range(4, 30)) @(negedge fab_clk);
              #(period_ns * 0.05);
              assert_fab_reset_on_request();
            end
          join
          repeat (random_range(2, 12)) @(negedge fab_clk);
          if (trial == 1) begin
            // a read presented through the reset
            fork
              expect_register(ADDRESS_STATIONS, 32'h0000_FFFF, 32'h0000_FFFF);
              begin
                repeat (3) @(negedge fab_clk);
                release_fab_reset();
              end
            join
          end else begin
            release_fab_reset();
            expect_register(trial == 0 ? ADDRESS_STATIONS : ADDRESS_ERRORS,
                            trial == 0 ? 32'h0000_FFFF : 32'hFFFF_FFFF,
                            trial == 0 ? 32'h0000_FFFF : expected_errors());
          end
          poll_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 50);
        end

        // during an action
        for (int trial = 0; trial < 3; trial++) begin
          fork
            begin
              axil_write(ADDRESS_ACTION, 32'h0000_0002, 4'hF, fab_epoch, response, aborted);
              if (!aborted && response != OKAY) fail($sformatf("action write answered %0d", response));
            end
            begin
              wait (s_axil_wvalid || s_axil_awvalid);
              if (trial == 0) begin
                #(period_ns * 0.05);
                assert_fab_reset_on_request();
              end else begin
                repeat (trial * 2 + 1) @(negedge fab_clk);
                assert_fab_reset();
              end
            end
          join
          repeat (random_range(2, 12)) @(negedge fab_clk);
          release_fab_reset();
          write_register(ADDRESS_ACTION, 32'h0000_0001, OKAY);
          header_errors = 0;
          poll_register(ADDRESS_ERRORS, 32'h0000_FFFF, 32'h0, 50);
          send_bad_beat();
          poll_register(ADDRESS_ERRORS, 32'h0000_FFFF, 32'h1, 50);
          expect_register(ADDRESS_STATIONS, 32'h0000_FFFF, 32'h0000_FFFF);
        end
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;
    wait_idle();
    check_counters();
  endtask

  task automatic test_update();
    logic [31:0] word;
    int stations [4];
    start_up();
    load_stations(8'hFF, DATA_A, 0);
    res_ready_percent = 80;
    vec_ready_percent = 80;

    // a report completes after a command naming its station is accepted
    issue_evaluate(-1, 8'h01, 4, 4);
    issue_evaluate(0, '0, 2, 4);
    issue_readout(0, 2);
    send_report(0, DATA_B, 0);
    issue_evaluate(0, '0, 1, 4);
    issue_readout(0, 3);
    wait_idle();

    // a report completes before the command is accepted
    send_report(1, DATA_B, 0);
    issue_evaluate(1, '0, 1, 4);
    issue_readout(1, 1);
    issue_evaluate(1, '0, 1, 4);
    wait_idle();

    // a command that transfers with the last tone beat takes the new report
    if (!pick_evaluate_as(1, DATA_A, word)) fail("bench: no evaluate for station 1");
    send_report_with_command(1, DATA_A, word);
    stations = '{1, 5, 0, 2};
    send_report_with_command(1, DATA_B, command_word(OPCODE_READOUT, 2, stations));
    issue_evaluate(1, '0, 1, 4);
    wait_idle();

    // a second report while a command that waits for the first one is queued
    issue_evaluate(-1, 8'h04, 4, 4);
    issue_evaluate(-1, 8'h04, 4, 4);
    issue_evaluate(2, '0, 2, 4);
    send_report(2, DATA_B, 0);
    issue_evaluate(2, '0, 1, 4);
    issue_readout(2, 2);
    send_report(2, DATA_A, 0);
    issue_evaluate(2, '0, 1, 4);
    send_report(2, DATA_B, 0);
    issue_evaluate(2, '0, 1, 4);
    wait_idle();

    // every command names the station that keeps updating
    stream_stop = 1'b0;
    fork
      begin
        for (int index = 0; index < 6; index++) send_report(3, index[0] ? DATA_A : DATA_B, 10);
        stream_stop = 1'b1;
      end
      command_stream(1000, 3, 70, 30, 0);
    join
    stream_stop = 1'b0;
    wait_idle();
    check_counters();
  endtask

  task automatic test_gates();
    int stations [4];
    int offsets [6];
    longint latency;
    start_up();
    load_stations(8'h0F, DATA_A, 0);
    command_stream(3, -1, 100, 0, 0);
    send_bad_beat();
    command_stream(1, -1, 0, 0, 0);
    wait_idle();
    check_counters();

    // a long pulse while every unit is idle
    wait_cycles(400);
    assert_core_reset();
    wait_cycles(100);
    release_core_reset();
    stations = '{0, 3, 1, 2};
    issue_command(command_word(OPCODE_EVALUATE, 4, stations));
    issue_command(command_word(OPCODE_READOUT, 1, stations));
    wait_idle();
    check_counters();

    // a short pulse
    send_report(0, DATA_A, 0);
    issue_evaluate(0, '0, 1, 1);
    wait_idle();
    wait_cycles(300);
    assert_core_reset();
    @(negedge core_clk);
    #(period_ns * 0.1);
    release_core_reset_now();
    issue_command(command_word(OPCODE_READOUT, 1, stations));
    wait_idle();
    check_counters();

    // pulses at several points before a group's result, after one undisturbed group gives its latency
    latency = 0;
    offsets = '{-1, 2, 4, 6, 30, 150};
    foreach (offsets[trial]) begin
      send_report(0, DATA_A, 0);
      wait_cycles(600);
      issue_evaluate(0, '0, 1, 1);
      if (offsets[trial] < 0) begin
        wait_idle();
        latency = header_cycles[header_cycles.size() - 1] - last_accept_cycle;
      end else begin
        while (cycle < last_accept_cycle + latency - offsets[trial]) @(negedge core_clk);
        assert_core_reset();
        wait_cycles(random_range(2, 20));
        release_core_reset();
        wait_cycles(300);
        check_counters();
      end
    end

    load_stations(8'hFF, DATA_A, 0);
    command_stream(6, -1, 60, 40, 0);
    wait_idle();
    check_counters();
  endtask

  // register crossings, swept over reset offsets and the phase of the two clocks

  localparam int CROSSING_PHASES = 13;
  localparam int ACCESS_LIMIT = 100;

  int crossing_trial = 0;
  int crossing_misses = 0;
  int action_refusals = 0;
  real crossing_phase_ns = 0.0;
  longint write_started = -1;
  longint read_started = -1;

  always @(posedge fab_clk) begin
    if (write_started >= 0 && fab_cycle - write_started > ACCESS_LIMIT) begin
      fail($sformatf("axil write not answered within %0d fab cycles", ACCESS_LIMIT));
    end
    if (read_started >= 0 && fab_cycle - read_started > ACCESS_LIMIT) begin
      fail($sformatf("axil read not answered within %0d fab cycles", ACCESS_LIMIT));
    end
  end

  // the fab edges land at the given delay after a core rising edge, once one fab low phase is lengthened
  task automatic set_fab_phase(input real delay_ns);
    real extra;
    @(posedge fab_clk);
    extra = delay_ns - ($realtime - core_edge_time);
    while (extra < 0.0) extra += period_ns;
    fab_low_extra_ns = extra;
    @(posedge fab_clk);
  endtask

  // phases sit 13 ps past a multiple of 25 ps and offsets step by 50 ps, so that no reset or fab edge lands
  // on a core edge, where the simulator would order the two arbitrarily
  task automatic next_crossing_trial();
    crossing_phase_ns = period_ns * (0.013 + 0.075 * (crossing_trial % CROSSING_PHASES));
    set_fab_phase(crossing_phase_ns);
    crossing_trial++;
  endtask

  function automatic void crossing_miss(input string message);
    $display("crossings: trial %0d, fab edges %0.3f ns after core edges: %s", crossing_trial - 1,
             crossing_phase_ns, message);
    crossing_misses++;
  endfunction

  task automatic guarded_read(input logic [11:0] address, output logic [31:0] data);
    read_started = fab_cycle;
    read_register(address, data);
    read_started = -1;
  endtask

  task automatic guarded_write(input logic [11:0] address, input logic [31:0] data);
    write_started = fab_cycle;
    write_register(address, data, OKAY);
    write_started = -1;
  endtask

  task automatic wait_write_taken();
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge fab_clk);
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done |= s_axil_wvalid && s_axil_wready;
    end
  endtask

  // call while the core is in reset; both transfer in the first cycle after release unless the beat is held back
  task automatic send_after_core_reset(input int beat_delay);
    int stations [4];
    logic [31:0] word;
    int epoch;
    bit command_aborted;
    bit beat_aborted;
    stations = '{0, 0, 0, 0};
    word = command_word(2'b00, 1, stations);
    @(negedge core_clk);
    epoch = core_epoch;
    fork
      present_command(word, epoch, command_aborted);
      begin
        if (beat_delay > 0) begin
          do @(negedge core_clk); while (!fb_ready);
          repeat (beat_delay) @(negedge core_clk);
        end
        send_beat('0, -1, epoch, beat_aborted);
      end
    join
    if (command_aborted || beat_aborted) fail("bench: a transfer after the core reset was cut");
  endtask

  // call with no core edge due now or 1.4 cycles later
  task automatic pulse_core_reset(input int beat_delay);
    core_rst_n = 1'b0;
    fork
      begin
        #(period_ns * 1.4);
        release_core_reset_now();
      end
      send_after_core_reset(beat_delay);
    join
  endtask

  // variants 0 and 1 write 3, variants 2 and 3 write 1, and variant 4 writes nothing; odd variants hold
  // the bad beat back for 1 to 8 cycles after fb_ready returns
  task automatic action_core_reset_trial(input int step, input int variant);
    logic [31:0] bits;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int stations [4];
    int beat_delay;
    string answer;
    stations = '{0, 0, 0, 0};
    bits = variant < 2 ? 32'd3 : 32'd1;
    beat_delay = variant == 1 || variant == 3 ? 1 + step % 8 : 0;

    // one header error and one rejected command
    guarded_write(ADDRESS_ACTION, 32'h0000_0003);
    header_errors = 0;
    rejected_count = 0;
    send_bad_beat();
    issue_command(command_word(2'b00, 1, stations));
    poll_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, expected_errors(), 20);

    next_crossing_trial();
    response = OKAY;
    aborted = 1'b0;
    fork
      if (variant != 4) begin
        write_started = fab_cycle;
        axil_write(ADDRESS_ACTION, bits, 4'hF, fab_epoch, response, aborted);
        write_started = -1;
      end
      begin
        if (variant == 4) @(posedge fab_clk);
        else wait_write_taken();
        #(period_ns * 0.05 * step);
        pulse_core_reset(beat_delay);
      end
    join
    if (aborted || (response != OKAY && response != SLVERR)) begin
      fail($sformatf("ACTION write met by a core reset answered %0d", response));
    end
    if (variant != 4 && response == SLVERR) action_refusals++;

    // a clear performed before the reset is undone by the reset itself
    repeat (30) @(negedge fab_clk);
    guarded_read(ADDRESS_ERRORS, data);
    if (variant == 4) answer = "no ACTION write";
    else answer = $sformatf("ACTION %0d answered %s", bits, response == OKAY ? "OKAY" : "SLVERR");
    if (data != expected_errors()) begin
      crossing_miss($sformatf("%s, core reset %0.2f ns after F0, bad beat %0d cycles late: ERRORS %08h, expected %08h",
                              answer, period_ns * 0.05 * step, beat_delay, data, expected_errors()));
    end
  endtask

  // the reset falls at a fine offset within one refresh period, so it meets each status toggle in flight
  task automatic status_core_reset_trial(input int step, inout longint release_cycle);
    logic [31:0] data;
    while (cycle < release_cycle + 24) @(negedge core_clk);
    guarded_read(ADDRESS_ERRORS, data);
    if (data != expected_errors()) begin
      crossing_miss($sformatf("ERRORS %08h 24 cycles after a core reset, expected %08h", data, expected_errors()));
    end
    next_crossing_trial();

    while (cycle < release_cycle + 48) @(negedge core_clk);
    #(period_ns * (0.013 + 0.05 * step));
    pulse_core_reset(0);
    release_cycle = cycle;
  endtask

  // the fab reset falls at a fine offset after F0, until well after the request has fallen
  task automatic action_fab_reset_trial(input int step);
    logic [31:0] bits;
    logic [31:0] untouched;
    logic [31:0] cleared;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [1:0] first_response;
    bit first_aborted;
    bits = 32'(1 + step % 3);
    send_bad_beat();
    wait_cycles(16);
    untouched = expected_errors();
    cleared = untouched & ~{{16{bits[1]}}, {16{bits[0]}}};

    next_crossing_trial();
    response = OKAY;
    aborted = 1'b0;
    fork
      begin
        write_started = fab_cycle;
        axil_write(ADDRESS_ACTION, bits, 4'hF, fab_epoch, response, aborted);
        write_started = -1;
      end
      begin
        wait_write_taken();
        #(period_ns * (0.013 + 0.05 * step));
        fab_rst_n = 1'b0;
      end
    join
    if (!aborted && response != OKAY) fail($sformatf("ACTION write answered %0d before a fab reset", response));
    if (!aborted) untouched = cleared;

    // an access presented through the reset, taken in the first cycle after release
    repeat (1 + step % 3) @(negedge fab_clk);
    data = '0;
    fork
      begin
        if (step % 2 == 0) begin
          read_started = fab_cycle;
          axil_read(ADDRESS_ERRORS, fab_epoch, data, first_response, first_aborted);
          read_started = -1;
        end else begin
          axil_delays = 1'b0;
          write_started = fab_cycle;
          axil_write(ADDRESS_ACTION, 32'h0000_0003, 4'hF, fab_epoch, first_response, first_aborted);
          write_started = -1;
          axil_delays = 1'b1;
        end
      end
      begin
        repeat (2) @(negedge fab_clk);
        release_fab_reset();
      end
    join
    if (first_aborted || first_response != OKAY) begin
      fail($sformatf("first access after a fab reset answered %0d", first_response));
    end
    if (step % 2 == 0 && data != untouched && data != cleared) begin
      crossing_miss($sformatf("ACTION %0d cut by a fab reset %0.3f ns after F0: ERRORS %08h, expected %08h or %08h",
                              bits, period_ns * (0.013 + 0.05 * step), data, untouched, cleared));
    end

    // the core must take a new request once it has seen the old one low
    if (step % 2 == 0) guarded_write(ADDRESS_ACTION, 32'h0000_0003);
    header_errors = 0;
    rejected_count = 0;
    poll_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, 32'h0, 20);
  endtask

  task automatic test_crossings();
    longint release_cycle;
    start_up();
    poll_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 50);

    // action write met by a short core reset
    for (int variant = 0; variant < 5; variant++) begin
      for (int step = 0; step <= 100; step++) action_core_reset_trial(step, variant);
    end
    $display("crossings: %0d trials of an ACTION write and a core reset, %0d answered SLVERR", crossing_trial,
             action_refusals);

    // core reset swept over a status refresh period
    @(negedge core_clk);
    #(period_ns * 0.213);
    pulse_core_reset(0);
    release_cycle = cycle;
    for (int step = 0; step <= 168; step++) status_core_reset_trial(step, release_cycle);
    wait_cycles(40);

    // fab reset just after an action request
    for (int step = 0; step <= 280; step++) action_fab_reset_trial(step);

    wait_idle();
    check_counters();
    $display("crossings: %0d trials, %0d missed", crossing_trial, crossing_misses);
    if (crossing_misses != 0) fail($sformatf("%0d of %0d crossing trials missed", crossing_misses, crossing_trial));
  endtask

  // fab_clk stays stopped, with its reset asserted, while the core works through a short session
  task automatic test_fab_start();
    logic [7:0] loaded;
    logic [31:0] word;
    logic [31:0] action;
    int stations [4];
    int evaluates;
    int rejects;
    int bad_beats;
    int readout_beats;
    logic [31:0] groups_expected;
    logic [31:0] errors_expected;
    logic [31:0] stations_expected;
    fab_clock_held = 1'b1;

    // an initial value is no edge, so fab_rst_n falls at time zero to reset the stopped fab synchronizer
    fab_rst_n = 1'b1;
    #0;
    fab_rst_n = 1'b0;

    repeat (2) @(posedge core_clk);
    checks_enabled = 1'b1;
    repeat (3) @(posedge core_clk);
    release_core_reset();

    // four reports, an evaluate, a readout, a bad header and an unknown opcode
    loaded = 8'h0F;
    res_ready_percent = 70;
    vec_ready_percent = 70;
    load_stations(loaded, DATA_A, 20);
    if (!pick_evaluate(-1, ~loaded, 1, 4, word)) fail("bench: no evaluate on the loaded stations");
    issue_command(word);
    evaluates = 1;
    if (!pick_readout(-1, random_range(1, 4), word)) fail("bench: no readout on the loaded stations");
    issue_command(word);
    readout_beats = command_size(word) * TONES;
    send_bad_beat();
    bad_beats = 1;
    for (int user = 0; user < 4; user++) stations[user] = random_range(0, STATIONS - 1);
    issue_command(command_word(2'b11, random_range(1, 4), stations));
    rejects = 1;
    wait_idle();
    if (commands_accepted != 3 || results_checked != 3 * commands_accepted || vectors_checked != readout_beats) begin
      fail($sformatf("%0d commands, %0d result beats and %0d vector beats checked", commands_accepted,
                     results_checked, vectors_checked));
    end
    if (fab_cycle != 0) fail("fab_clk ran before its start");

    // register contents that follow from the session
    groups_expected = 32'(evaluates);
    errors_expected = {16'(rejects), 16'(bad_beats)};
    stations_expected = 32'h0003_0000;
    for (int station = 0; station < STATIONS; station++) begin
      if (loaded[station]) stations_expected[2*station +: 2] = 2'd3;
    end
    if (groups_expected != 32'(groups_count) || errors_expected != expected_errors()
        || stations_expected != expected_stations()) begin
      fail("bench: the monitor's counts disagree with the session sent");
    end

    // fab_clk starts, reset released after 4 edges
    // the first read is presented through the reset, so it is taken in the first cycle after release
    $display("fab_start: fab_clk starts at core cycle %0d", cycle);
    @(negedge core_clk);
    #(period_ns * 0.3);
    fab_clock_held = 1'b0;
    fork
      begin
        repeat (3) @(posedge fab_clk);
        release_fab_reset();
      end
      begin
        repeat (2) @(posedge fab_clk);
        expect_register(ADDRESS_GROUPS, 32'hFFFF_FFFF, groups_expected);
      end
    join
    expect_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, errors_expected);
    expect_register(ADDRESS_STATIONS, 32'hFFFF_FFFF, stations_expected);
    expect_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0004);

    // both clears, seen after the next refresh has crossed
    action = 32'h0000_0003;
    write_register(ADDRESS_ACTION, action, OKAY);
    header_errors = 0;
    rejected_count = 0;
    errors_expected &= ~{{16{action[1]}}, {16{action[0]}}};
    repeat (8) @(negedge fab_clk);
    expect_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, errors_expected);
    expect_register(ADDRESS_GROUPS, 32'hFFFF_FFFF, groups_expected);
    expect_register(ADDRESS_STATIONS, 32'hFFFF_FFFF, stations_expected);
    check_counters();
    $display("fab_start: groups %08h, errors %08h then %08h, stations %08h, status 00000004 read after the start",
             groups_expected, {16'(rejects), 16'(bad_beats)}, errors_expected, stations_expected);
  endtask

  // run selection

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == '0) random_state = 32'h1;
    load_case_files();
    $display("bench: test %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "reports": test_reports();
      "readout": test_readout();
      "results": test_results();
      "reject": test_reject();
      "extreme": test_extreme();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "update": test_update();
      "gates": test_gates();
      "crossings": test_crossings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
