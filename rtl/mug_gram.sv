module mug_gram #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_clk,
  input  logic         clock_enable,
  input  logic         test_enable,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [11:0]  start_stations,
  input  logic [1:0]   start_size,
  input  logic         start_buffer,

  output logic         vector_rd_req,
  output logic         vector_rd_bank,
  output logic [7:0]   vector_rd_addr,
  input  logic         vector_rd_grant,
  input  logic [127:0] vector_rd_data,

  output logic         gram_wr_en,
  output logic         gram_wr_buffer,
  output logic [7:0]   gram_wr_addr,
  output logic [63:0]  gram_wr_data,

  output logic         done,
  output logic         done_copy,
  output logic         busy
);

  // Entries are taken in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  // (0,0) (1,1) (2,2) (3,3), so that the Gram words are completed one at a
  // time in word order 1, 2, 3, 0. At eight lanes two entries run side by side.
  localparam int TONE_CYCLES = 40 / LANES;
  localparam int ENTRY_GROUPS = (LANES == 8) ? 2 : 1;
  localparam int GROUP_LANES = (LANES == 2) ? 2 : 4;
  localparam int PHASES = 4 / GROUP_LANES;

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("mug_gram: LANES must be 2, 4 or 8");
  end

  function automatic logic [1:0] first_user(input logic [3:0] entry);
    case (entry)
      4'd3, 4'd4, 4'd7: return 2'd1;
      4'd5, 4'd8: return 2'd2;
      4'd9: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] second_user(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd7: return 2'd1;
      4'd1, 4'd3, 4'd8: return 2'd2;
      4'd6: return 2'd0;
      default: return 2'd3;
    endcase
  endfunction

  // group fetch
  logic        fetching;
  logic [11:0] fetch_stations;
  logic [1:0]  fetch_size;
  logic        fetch_buffer;
  logic [5:0]  fetch_tone;
  logic        fetch_bank;
  logic [1:0]  fetch_user;
  logic [2:0]  fetch_station;
  logic [1:0]  tones_ahead;
  logic        open_allowed;
  logic        read_granted;
  logic        tone_opened;
  logic        tone_copied;

  logic        compute_active;
  logic [4:0]  compute_cycle;

  // A tone's buffer is free for the tone after it once its copy to the
  // compute side is certain within two cycles, which is when that next
  // read's data lands.
  assign open_allowed = (tones_ahead == 2'd0) || (tones_ahead == 2'd1 && (!compute_active || compute_cycle >= 5'(TONE_CYCLES - 3)));
  assign fetch_station = fetch_stations[3 * fetch_user +: 3];
  assign vector_rd_req = fetching && (fetch_user != 2'd0 || open_allowed);
  assign vector_rd_bank = fetch_bank;
  assign vector_rd_addr = {fetch_station, fetch_tone[5:1]};
  assign read_granted = vector_rd_req & vector_rd_grant;
  assign tone_opened = read_granted && fetch_user == 2'd0;

  // The next group is taken during the last tone of the one before, so
  // that its first reads follow without a gap.
  logic        pending;
  logic [11:0] pending_stations;
  logic [1:0]  pending_size;
  logic        pending_buffer;
  logic        last_read;

  assign start_ready = !pending && (!fetching || fetch_tone == 6'd63);
  assign last_read = read_granted && fetch_tone == 6'd63 && fetch_user == fetch_size;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (start_valid && start_ready && fetching && !last_read) begin
      pending <= 1'b1;
    end else if (last_read) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      pending_stations <= start_stations;
      pending_size <= start_size;
      pending_buffer <= start_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetching <= 1'b0;
      fetch_stations <= 12'd0;
      fetch_size <= 2'd0;
      fetch_buffer <= 1'b0;
      fetch_tone <= 6'd0;
      fetch_user <= 2'd0;
    end else if (start_valid && start_ready && (!fetching || last_read)) begin
      fetching <= 1'b1;
      fetch_stations <= start_stations;
      fetch_size <= start_size;
      fetch_buffer <= start_buffer;
      fetch_tone <= 6'd0;
      fetch_user <= 2'd0;
    end else if (last_read && pending) begin
      fetch_stations <= pending_stations;
      fetch_size <= pending_size;
      fetch_buffer <= pending_buffer;
      fetch_tone <= 6'd0;
      fetch_user <= 2'd0;
    end else if (read_granted) begin
      if (fetch_user == fetch_size) begin
        fetch_user <= 2'd0;
        fetch_tone <= fetch_tone + 6'd1;
        if (fetch_tone == 6'd63) begin
          fetching <= 1'b0;
        end
      end else begin
        fetch_user <= fetch_user + 2'd1;
      end
    end
  end

  // The read bank is a copy of the lowest tone bit, kept apart in
  // synthesis, because the vector port spends most of its fanout.
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_bank <= 1'b0;
    end else if (start_valid && start_ready && (!fetching || last_read)) begin
      fetch_bank <= 1'b0;
    end else if (last_read && pending) begin
      fetch_bank <= 1'b0;
    end else if (read_granted && fetch_user == fetch_size) begin
      fetch_bank <= !fetch_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tones_ahead <= 2'd0;
    end else begin
      tones_ahead <= tones_ahead + 2'(tone_opened) - 2'(tone_copied);
    end
  end

  // read data lands two cycles after the grant
  logic       land1_valid;
  logic [1:0] land1_user;
  logic [5:0] land1_tone;
  logic [1:0] land1_size;
  logic       land1_buffer;
  logic       land2_valid;
  logic [1:0] land2_user;
  logic [5:0] land2_tone;
  logic [1:0] land2_size;
  logic       land2_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land1_valid <= 1'b0;
      land2_valid <= 1'b0;
    end else begin
      land1_valid <= read_granted;
      land2_valid <= land1_valid;
    end
  end

  always_ff @(posedge clk) begin
    land1_user <= fetch_user;
    land1_tone <= fetch_tone;
    land1_size <= fetch_size;
    land1_buffer <= fetch_buffer;
    land2_user <= land1_user;
    land2_tone <= land1_tone;
    land2_size <= land1_size;
    land2_buffer <= land1_buffer;
  end

  // next tone buffer
  logic [95:0] next_vector [4];
  logic [15:0] next_weight [4];
  logic [3:0]  next_valid;
  logic [5:0]  next_tone;
  logic [1:0]  next_size;
  logic        next_buffer;
  logic [3:0]  landing;
  logic        next_full;
  logic [3:0]  next_clk;

  assign landing = land2_valid ? (4'd1 << land2_user) : 4'd0;
  assign next_full = next_valid[0] && (next_size < 2'd1 || next_valid[1]) && (next_size < 2'd2 || next_valid[2]) && (next_size < 2'd3 || next_valid[3]);

  // each user's entry is clocked only when its read lands
  // Each entry is declared in its own block, so that no array is written on more than one clock.
  for (genvar user = 0; user < 4; user++) begin : g_next
    logic        next_enable;
    logic [95:0] vector;
    logic [15:0] weight;

    assign next_enable = clock_enable & (landing[user] | ~reset_n);
    assign next_vector[user] = vector;
    assign next_weight[user] = weight;

    mug_clkgate u_next_clkgate (
      .clk         (core_clk),
      .enable      (next_enable),
      .test_enable (test_enable),
      .gated_clk   (next_clk[user])
    );

    always_ff @(posedge next_clk[user]) begin
      if (landing[user]) begin
        vector <= vector_rd_data[95:0];
        weight <= vector_rd_data[111:96];
      end
    end
  end

  // tone fields, on user 0's clock
  always_ff @(posedge next_clk[0]) begin
    if (landing[0]) begin
      next_tone <= land2_tone;
      next_size <= land2_size;
      next_buffer <= land2_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 4'd0;
    end else if (tone_copied) begin
      next_valid <= landing;
    end else begin
      next_valid <= next_valid | landing;
    end
  end

  // current tone buffer and tone cycle count
  logic [95:0] current_vector [4];
  logic [15:0] current_weight [4];
  logic [5:0]  current_tone;
  logic [1:0]  current_size;
  logic        current_buffer;
  logic        current_enable;
  logic        current_clk;

  assign tone_copied = next_full && (!compute_active || compute_cycle == 5'(TONE_CYCLES - 1));

  assign current_enable = clock_enable & (tone_copied | ~reset_n);

  mug_clkgate u_current_clkgate (
    .clk         (core_clk),
    .enable      (current_enable),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (tone_copied) begin
      current_vector <= next_vector;
      current_weight <= next_weight;
      current_tone <= next_tone;
      current_size <= next_size;
      current_buffer <= next_buffer;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_active <= 1'b0;
      compute_cycle <= 5'd0;
    end else if (tone_copied) begin
      compute_active <= 1'b1;
      compute_cycle <= 5'd0;
    end else if (compute_active) begin
      if (compute_cycle == 5'(TONE_CYCLES - 1)) begin
        compute_active <= 1'b0;
      end else begin
        compute_cycle <= compute_cycle + 5'd1;
      end
    end
  end

  // The operand and weight selects are decoded from a second copy of the
  // tone cycle counter, kept apart in synthesis, to share the fanout of the
  // counter between two sets of registers. Its active flag is copied once
  // more for the decodes alone.
  logic       schedule_active;
  logic       decode_active;
  logic [4:0] schedule_cycle;
  logic       schedule_copied;
  logic [4:0] cycle_next;

  assign schedule_copied = next_full && (!schedule_active || schedule_cycle == 5'(TONE_CYCLES - 1));

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_active <= 1'b0;
      schedule_cycle <= 5'd0;
    end else if (schedule_copied) begin
      schedule_active <= 1'b1;
      schedule_cycle <= 5'd0;
    end else if (schedule_active) begin
      if (schedule_cycle == 5'(TONE_CYCLES - 1)) begin
        schedule_active <= 1'b0;
      end else begin
        schedule_cycle <= schedule_cycle + 5'd1;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_active <= 1'b0;
    end else if (schedule_copied) begin
      decode_active <= 1'b1;
    end else if (schedule_active && schedule_cycle == 5'(TONE_CYCLES - 1)) begin
      decode_active <= 1'b0;
    end
  end

  // The selects matter only in a cycle that computes, which either starts a
  // tone at cycle 0 or follows an active cycle that is not the last. The
  // decode therefore needs neither the copy condition nor the hold.
  always_comb begin
    if (!decode_active || schedule_cycle == 5'(TONE_CYCLES - 1)) begin
      cycle_next = 5'd0;
    end else begin
      cycle_next = schedule_cycle + 5'd1;
    end
  end

  // schedule of this cycle
  logic       phase;
  logic [3:0] step;
  logic [3:0] entry [ENTRY_GROUPS];
  logic [1:0] first [ENTRY_GROUPS];
  logic [1:0] second [ENTRY_GROUPS];

  always_comb begin
    if (PHASES == 2) begin
      phase = compute_cycle[0];
      step = compute_cycle[4:1];
    end else begin
      phase = 1'b0;
      step = compute_cycle[3:0];
    end
    for (int group = 0; group < ENTRY_GROUPS; group++) begin
      entry[group] = 4'(step * ENTRY_GROUPS + group);
      first[group] = first_user(entry[group]);
      second[group] = second_user(entry[group]);
    end
  end

  // The operand and weight selects of the next cycle are decoded one-hot
  // and registered, each copy steering at most sixteen bits, so that the
  // operand select is a single AND-OR level after a register.
  localparam int CHOICES = 4 * PHASES;

  logic [CHOICES-1:0] first_choice_next [ENTRY_GROUPS];
  logic [CHOICES-1:0] second_choice_next [ENTRY_GROUPS];
  logic [3:0]         first_user_next [ENTRY_GROUPS];
  logic [3:0]         second_user_next [ENTRY_GROUPS];

  always_comb begin
    logic       phase_next;
    logic [3:0] step_next;
    logic [3:0] entry_next;

    if (PHASES == 2) begin
      phase_next = cycle_next[0];
      step_next = cycle_next[4:1];
    end else begin
      phase_next = 1'b0;
      step_next = cycle_next[3:0];
    end
    for (int group = 0; group < ENTRY_GROUPS; group++) begin
      entry_next = 4'(step_next * ENTRY_GROUPS + group);
      for (int user = 0; user < 4; user++) begin
        first_user_next[group][user] = first_user(entry_next) == 2'(user);
        second_user_next[group][user] = second_user(entry_next) == 2'(user);
        for (int part = 0; part < PHASES; part++) begin
          first_choice_next[group][PHASES * user + part] = first_user_next[group][user] && (PHASES == 1 || phase_next == 1'(part));
          second_choice_next[group][PHASES * user + part] = second_user_next[group][user] && (PHASES == 1 || phase_next == 1'(part));
        end
      end
    end
  end

  // pipeline tags, index is the stage
  logic       stage_valid [1:9];
  logic       stage_phase [1:9];
  logic [3:0] stage_entry [1:9];
  logic [5:0] stage_tone [1:9];
  logic       stage_buffer [1:9];
  logic       stage_pad [1:9][ENTRY_GROUPS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= 9; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= compute_active;
      for (int stage = 2; stage <= 9; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_phase[1] <= phase;
    stage_entry[1] <= entry[0];
    stage_tone[1] <= current_tone;
    stage_buffer[1] <= current_buffer;
    for (int group = 0; group < ENTRY_GROUPS; group++) begin
      stage_pad[1][group] <= second[group] > current_size;
    end
    for (int stage = 2; stage <= 9; stage++) begin
      stage_phase[stage] <= stage_phase[stage - 1];
      stage_entry[stage] <= stage_entry[stage - 1];
      stage_tone[stage] <= stage_tone[stage - 1];
      stage_buffer[stage] <= stage_buffer[stage - 1];
      stage_pad[stage] <= stage_pad[stage - 1];
    end
  end

  // lanes and scaling, one group of lanes for each entry in flight
  logic signed [15:0] gram_re [ENTRY_GROUPS];
  logic signed [15:0] gram_im [ENTRY_GROUPS];

  for (genvar group = 0; group < ENTRY_GROUPS; group++) begin : g_group
    logic [GROUP_LANES-1:0][24:0] lane_re;
    logic [GROUP_LANES-1:0][24:0] lane_im;

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      logic [23:0] first_element;
      logic [23:0] second_element;

      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [CHOICES-1:0] first_choice;
        logic [CHOICES-1:0] second_choice;

        (* keep *) always_ff @(posedge clk) begin
          first_choice <= first_choice_next[group];
        end

        (* keep *) always_ff @(posedge clk) begin
          second_choice <= second_choice_next[group];
        end

        always_comb begin
          first_element[12 * half +: 12] = 12'd0;
          second_element[12 * half +: 12] = 12'd0;
          for (int user = 0; user < 4; user++) begin
            for (int part = 0; part < PHASES; part++) begin
              if (first_choice[PHASES * user + part]) begin
                first_element[12 * half +: 12] = first_element[12 * half +: 12] | current_vector[user][24 * (GROUP_LANES * part + lane) + 12 * half +: 12];
              end
              if (second_choice[PHASES * user + part]) begin
                second_element[12 * half +: 12] = second_element[12 * half +: 12] | current_vector[user][24 * (GROUP_LANES * part + lane) + 12 * half +: 12];
              end
            end
          end
        end
      end

      mug_gram_lane u_lane (
        .clk        (clk),
        .first_re   (first_element[11:0]),
        .first_im   (first_element[23:12]),
        .second_re  (second_element[11:0]),
        .second_im  (second_element[23:12]),
        .product_re (lane_re[lane]),
        .product_im (lane_im[lane])
      );
    end

    logic [3:0]  weight_first_choice;
    logic [3:0]  weight_second_choice;
    logic [15:0] weight_first;
    logic [15:0] weight_second;

    (* keep *) always_ff @(posedge clk) begin
      weight_first_choice <= first_user_next[group];
    end

    (* keep *) always_ff @(posedge clk) begin
      weight_second_choice <= second_user_next[group];
    end

    always_comb begin
      weight_first = 16'd0;
      weight_second = 16'd0;
      for (int user = 0; user < 4; user++) begin
        if (weight_first_choice[user]) begin
          weight_first = weight_first | current_weight[user];
        end
        if (weight_second_choice[user]) begin
          weight_second = weight_second | current_weight[user];
        end
      end
    end

    mug_gram_scale #(
      .LANES(GROUP_LANES)
    ) u_scale (
      .clk           (clk),
      .weight_first  (weight_first),
      .weight_second (weight_second),
      .lane_re       (lane_re),
      .lane_im       (lane_im),
      .accumulate_early (stage_phase[4]),
      .gram_re       (gram_re[group]),
      .gram_im       (gram_im[group])
    );
  end

  // word assembly, a missing user gives a unit diagonal and zero elsewhere
  logic        entry_done;
  logic        diagonal;
  logic [3:0]  last_entry;
  logic        word_done;
  logic [1:0]  word_index;
  logic [63:0] assembled;

  assign entry_done = stage_valid[9] && stage_phase[9] == 1'(PHASES - 1);
  assign diagonal = stage_entry[9] >= 4'd6;
  assign last_entry = stage_entry[9] + 4'(ENTRY_GROUPS - 1);
  assign word_done = last_entry == 4'd1 || last_entry == 4'd3 || last_entry == 4'd5 || last_entry == 4'd9;
  assign word_index = (last_entry == 4'd9) ? 2'd0 : 2'(last_entry[3:1] + 3'd1);

  always_comb begin
    if (diagonal) begin
      assembled = gram_wr_data >> (16 * ENTRY_GROUPS);
      for (int group = 0; group < ENTRY_GROUPS; group++) begin
        assembled[64 - 16 * ENTRY_GROUPS + 16 * group +: 16] = stage_pad[9][group] ? 16'sd128 : gram_re[group];
      end
    end else begin
      assembled = gram_wr_data >> (32 * ENTRY_GROUPS);
      for (int group = 0; group < ENTRY_GROUPS; group++) begin
        assembled[64 - 32 * ENTRY_GROUPS + 32 * group +: 32] = stage_pad[9][group] ? 32'd0 : {gram_im[group], gram_re[group]};
      end
    end
  end

  // The word register takes the last stage's valid and phase once for each
  // quarter of its 64 bits. The copies are kept apart in synthesis, to hold
  // the register fanout down.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_word_quarter
    logic valid_copy;
    logic phase_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= stage_valid[8];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      phase_copy <= stage_phase[8];
    end

    always_ff @(posedge clk) begin
      if (valid_copy && phase_copy == 1'(PHASES - 1)) begin
        gram_wr_data[16 * quarter +: 16] <= assembled[16 * quarter +: 16];
      end
    end
  end

  logic group_done;
  assign group_done = entry_done & word_done & (word_index == 2'd0) & (stage_tone[9] == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gram_wr_en <= 1'b0;
    end else begin
      gram_wr_en <= entry_done & word_done;
    end
  end

  // The end of a group is registered twice, kept apart in synthesis: the control unit takes its buffer
  // state from one and its reader releases from the other, so that each stays within the register
  // fanout limit.
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= group_done;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_copy <= 1'b0;
    end else begin
      done_copy <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    gram_wr_buffer <= stage_buffer[9];
    gram_wr_addr <= {stage_tone[9], word_index};
  end

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int stage = 1; stage <= 9; stage++) begin
      pipeline_busy = pipeline_busy | stage_valid[stage];
    end
  end

  assign busy = fetching | pending | (tones_ahead != 2'd0) | compute_active | pipeline_busy | gram_wr_en;

endmodule
