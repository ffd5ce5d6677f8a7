module mug_recon (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [2:0]   start_station,

  output logic         angle_rd_req,
  output logic         angle_rd_bank,
  output logic [7:0]   angle_rd_addr,
  input  logic         angle_rd_grant,
  input  logic [63:0]  angle_rd_data,

  output logic         vector_wr_en,
  output logic         vector_wr_bank,
  output logic [7:0]   vector_wr_addr,
  output logic [127:0] vector_wr_data,

  output logic         done,
  output logic [2:0]   done_station,
  output logic         busy
);

  // read sequencer
  logic        reading;
  logic [2:0]  read_station;
  logic [5:0]  read_tone;
  logic [15:1] grant_history;
  logic        slot_free;
  logic        read_granted;

  // A vector rotates at T+4, T+7, ... T+19 after its read at T, so a read
  // may only go out when no read was granted 3, 6, 9, 12 or 15 cycles ago.
  assign slot_free = !(grant_history[3] | grant_history[6] | grant_history[9] | grant_history[12] | grant_history[15]);
  assign angle_rd_req = reading & slot_free;
  assign angle_rd_bank = read_tone[0];
  assign angle_rd_addr = {read_station, read_tone[5:1]};
  assign read_granted = angle_rd_req & angle_rd_grant;
  assign start_ready = !reading;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_station <= 3'd0;
      read_tone <= 6'd0;
      grant_history <= '0;
    end else begin
      grant_history <= {grant_history[14:1], read_granted};
      if (start_valid && start_ready) begin
        reading <= 1'b1;
        read_station <= start_station;
        read_tone <= 6'd0;
      end else if (read_granted) begin
        read_tone <= read_tone + 6'd1;
        if (read_tone == 6'd63) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // tone and station while the macro reads
  logic [5:0] read1_tone;
  logic [2:0] read1_station;
  logic [5:0] read2_tone;
  logic [2:0] read2_station;
  logic [5:0] entry_tone;
  logic [2:0] entry_station;

  always_ff @(posedge clk) begin
    read1_tone <= read_tone;
    read1_station <= read_station;
    read2_tone <= read1_tone;
    read2_station <= read1_station;
    entry_tone <= read2_tone;
    entry_station <= read2_station;
  end

  // Each of the three vectors in the loop keeps its tone word, less psi41,
  // in a ring of three slots that turns once a cycle, so that the slot of
  // the vector in stage B is always the last one. A read landing now
  // replaces that slot, and in that case its vector is on its last rotation.
  localparam int SLOT_GROUPS = 6;
  localparam int SLOT_GROUP_WIDTH = 10;

  logic [56:0]            stage_word;
  logic [56:0]            landing_word;
  logic [SLOT_GROUPS-1:0] entering_copy;

  assign landing_word = {angle_rd_data[63:48], angle_rd_data[40:0]};

  // The entering flag steers all 57 bits of the ring, so it is copied once
  // for each group of ten bits. The copies are kept apart in synthesis.
  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_slot_group
    localparam int LOW = SLOT_GROUP_WIDTH * group;
    localparam int WIDTH = (group == SLOT_GROUPS - 1) ? 57 - LOW : SLOT_GROUP_WIDTH;

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        entering_copy[group] <= 1'b0;
      end else begin
        entering_copy[group] <= grant_history[1];
      end
    end

    logic [WIDTH-1:0] slot_word [3];

    always_ff @(posedge clk) begin
      slot_word[0] <= entering_copy[group] ? landing_word[LOW +: WIDTH] : slot_word[2];
      slot_word[1] <= slot_word[0];
      slot_word[2] <= slot_word[1];
    end

    assign stage_word[LOW +: WIDTH] = slot_word[2];
  end

  // loop stages
  logic               a_valid;
  logic [2:0]         a_rotation;
  logic [5:0]         a_tone;
  logic [2:0]         a_station;
  logic signed [11:0] a_re0;
  logic signed [11:0] a_im0;
  logic signed [11:0] a_re1;
  logic signed [11:0] a_im1;
  logic signed [11:0] a_re2;
  logic signed [11:0] a_re3;

  logic               b_valid;
  logic [2:0]         b_rotation;
  logic [5:0]         b_tone;
  logic [2:0]         b_station;
  logic signed [11:0] b_re0;
  logic signed [11:0] b_im0;
  logic signed [11:0] b_re1;
  logic signed [11:0] b_im1;
  logic signed [11:0] b_re2;
  logic signed [11:0] b_re3;

  logic               c_valid;
  logic               c_final;
  logic [5:0]         c_tone;
  logic [2:0]         c_station;
  logic [2:0]         c_rotation;
  logic [15:0]        c_weight;
  logic signed [11:0] c_re0;
  logic signed [11:0] c_im0;
  logic signed [11:0] c_re1;
  logic signed [11:0] c_im1;
  logic signed [11:0] c_re2;
  logic signed [11:0] c_re3;

  // Stage C merge controls, decoded in stage B. Each is registered once for
  // each half of the twelve bits it steers, and the copies are kept apart in
  // synthesis, to hold the register fanout down.
  logic [1:0] c_write_re0;
  logic [1:0] c_write_re1_cosine;
  logic [1:0] c_write_re1_sine;
  logic [1:0] c_write_re2;
  logic [1:0] c_write_re3;
  logic [1:0] c_write_im0;
  logic [1:0] c_write_im1;
  logic [1:0] c_operand_rotated;
  logic [1:0] c_operand_re1;
  logic [1:0] c_operand_one;

  // table values for the next rotation
  logic [10:0] c_cosine_magnitude;
  logic [10:0] c_sine_magnitude;
  logic        c_cosine_negate;
  logic        c_sine_negate;

  logic signed [11:0] rotated_cosine;
  logic signed [11:0] rotated_sine;

  // angle of the next rotation: psi41, psi31, psi21, phi11, phi21, phi31
  logic [8:0] next_code;
  logic [1:0] quadrant;
  logic [6:0] index;

  // The angle select takes one-hot selects of its own, decoded in stage A
  // and kept apart in synthesis, so that no select bit steers more than the
  // nine bits of one angle field.
  logic [4:0] code_select;
  logic       code_entering;

  for (genvar field = 0; field < 5; field++) begin : g_code_select
    (* keep *) always_ff @(posedge clk) begin
      if (field == 4) begin
        code_select[field] <= !grant_history[1] && a_rotation >= 3'd4;
      end else begin
        code_select[field] <= !grant_history[1] && a_rotation == 3'(field);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_entering <= 1'b0;
    end else begin
      code_entering <= grant_history[1];
    end
  end

  assign next_code = ({9{code_select[0]}} & {2'b00, stage_word[40:34]})
                   | ({9{code_select[1]}} & {2'b00, stage_word[33:27]})
                   | ({9{code_select[2]}} & stage_word[8:0])
                   | ({9{code_select[3]}} & stage_word[17:9])
                   | ({9{code_select[4]}} & stage_word[26:18])
                   | ({9{code_entering}} & {2'b00, angle_rd_data[47:41]});

  // quadrant fold, a psi code is a phi code in quadrant 0
  logic [6:0]  cosine_index;
  logic [6:0]  sine_index;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;

  assign quadrant = next_code[8:7];
  assign index = next_code[6:0];
  assign cosine_index = quadrant[0] ? index : ~index;
  assign sine_index = quadrant[0] ? ~index : index;

  // The table is read before the register, not after it. A registered
  // index would reach every gate of the table and break the fanout limit.
  mug_sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  mug_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  always_ff @(posedge clk) begin
    c_cosine_magnitude <= cosine_magnitude;
    c_sine_magnitude <= sine_magnitude;
    c_cosine_negate <= quadrant[1] ^ quadrant[0];
    c_sine_negate <= quadrant[1];
  end

  // sign
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign cosine = c_cosine_negate ? -$signed({1'b0, c_cosine_magnitude}) : $signed({1'b0, c_cosine_magnitude});
  assign sine = c_sine_negate ? -$signed({1'b0, c_sine_magnitude}) : $signed({1'b0, c_sine_magnitude});

  // operand of the next rotation, 1.0 for a vector entering the loop
  logic signed [11:0] operand;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (c_operand_rotated[half]) begin
        operand[6 * half +: 6] = rotated_cosine[6 * half +: 6];
      end else if (c_operand_re1[half]) begin
        operand[6 * half +: 6] = c_re1[6 * half +: 6];
      end else begin
        operand[6 * half +: 6] = c_re2[6 * half +: 6];
      end
      if (c_operand_one[half]) begin
        operand[6 * half +: 6] = 6'(12'sd1024 >> (6 * half));
      end
    end
  end

  mug_recon_rotator u_rotator (
    .clk            (clk),
    .operand        (operand),
    .cosine         (cosine),
    .sine           (sine),
    .rotated_cosine (rotated_cosine),
    .rotated_sine   (rotated_sine)
  );

  // stage C to stage A, or a new vector
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= grant_history[3] | (c_valid & !c_final);
    end
  end

  logic a_entering;

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_entering <= 1'b0;
    end else begin
      a_entering <= grant_history[2];
    end
  end

  always_ff @(posedge clk) begin
    if (a_entering) begin
      a_rotation <= 3'd0;
      a_tone <= entry_tone;
      a_station <= entry_station;
    end else begin
      a_rotation <= c_rotation + 3'd1;
      a_tone <= c_tone;
      a_station <= c_station;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      a_re0[6 * half +: 6] <= c_write_re0[half] ? rotated_cosine[6 * half +: 6] : c_re0[6 * half +: 6];
      a_re1[6 * half +: 6] <= c_write_re1_cosine[half] ? rotated_cosine[6 * half +: 6] : (c_write_re1_sine[half] ? rotated_sine[6 * half +: 6] : c_re1[6 * half +: 6]);
      a_re2[6 * half +: 6] <= c_write_re2[half] ? rotated_sine[6 * half +: 6] : c_re2[6 * half +: 6];
      a_re3[6 * half +: 6] <= c_write_re3[half] ? rotated_sine[6 * half +: 6] : c_re3[6 * half +: 6];
      a_im0[6 * half +: 6] <= c_write_im0[half] ? rotated_sine[6 * half +: 6] : c_im0[6 * half +: 6];
      a_im1[6 * half +: 6] <= c_write_im1[half] ? rotated_sine[6 * half +: 6] : c_im1[6 * half +: 6];
    end
  end

  // stage A to stage B
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_rotation <= a_rotation;
    b_tone <= a_tone;
    b_station <= a_station;
    b_re0 <= a_re0;
    b_im0 <= a_im0;
    b_re1 <= a_re1;
    b_im1 <= a_im1;
    b_re2 <= a_re2;
    b_re3 <= a_re3;
  end

  // stage B to stage C
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_rotation <= b_rotation;
    c_final <= b_rotation == 3'd5;
    c_tone <= b_tone;
    c_station <= b_station;
    c_weight <= stage_word[56:41];
    c_re0 <= b_re0;
    c_im0 <= b_im0;
    c_re1 <= b_re1;
    c_im1 <= b_im1;
    c_re2 <= b_re2;
    c_re3 <= b_re3;
  end

  // A vector entering the loop takes 1.0 as its operand.
  for (genvar half = 0; half < 2; half++) begin : g_merge_half
    (* keep *) always_ff @(posedge clk) begin
      c_write_re0[half] <= b_rotation <= 3'd3;
      c_write_re1_cosine[half] <= b_rotation == 3'd4;
      c_write_re1_sine[half] <= b_rotation == 3'd2;
      c_write_re2[half] <= b_rotation == 3'd1;
      c_write_re3[half] <= b_rotation == 3'd0;
      c_write_im0[half] <= b_rotation == 3'd3;
      c_write_im1[half] <= b_rotation == 3'd4;
      c_operand_rotated[half] <= b_rotation <= 3'd2;
      c_operand_re1[half] <= b_rotation == 3'd3;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        c_operand_one[half] <= 1'b0;
      end else begin
        c_operand_one[half] <= grant_history[2];
      end
    end
  end

  // vector write
  logic [5:0]  write_tone;
  logic [2:0]  write_station;
  logic [15:0] write_weight;
  logic [83:0] write_elements;

  // The bank and the busy term take copies of their own, because the
  // vector port spends most of the write register's fanout. The enable and
  // its busy copy are kept apart in synthesis.
  logic write_bank;
  logic write_busy;

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector_wr_en <= 1'b0;
    end else begin
      vector_wr_en <= c_valid & c_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= c_valid & c_final & (c_tone == 6'd63);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    write_bank <= c_tone[0];
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= c_valid & c_final;
    end
  end

  always_ff @(posedge clk) begin
    write_tone <= c_tone;
    write_station <= c_station;
    write_weight <= c_weight;
    write_elements <= {c_re3, rotated_sine, rotated_cosine, c_im1, c_re1, c_im0, c_re0};
  end

  assign vector_wr_bank = write_bank;
  assign vector_wr_addr = {write_station, write_tone[5:1]};
  assign vector_wr_data = {7'd0, write_station, write_tone, write_weight, 12'd0, write_elements};
  assign done_station = write_station;

  assign busy = reading | (|grant_history) | a_valid | b_valid | c_valid | write_busy;

endmodule
