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

  // loop slots
  logic [1:0] slot_counter;
  logic [1:0] next_slot;

  assign next_slot = (slot_counter == 2'd2) ? 2'd0 : slot_counter + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_counter <= 2'd0;
    end else begin
      slot_counter <= next_slot;
    end
  end

  // Each of the three vectors in the loop keeps its tone word, less psi41,
  // in its own slot. The slot in stage B is the one written by a read landing
  // now, and in that case the vector in stage B is on its last rotation.
  logic [56:0] slot_word [3];
  logic [56:0] stage_word;
  logic        entering;

  assign entering = grant_history[2];
  assign stage_word = slot_word[next_slot];

  always_ff @(posedge clk) begin
    if (entering) begin
      slot_word[next_slot] <= {angle_rd_data[63:48], angle_rd_data[40:0]};
    end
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

  // stage C merge controls, decoded in stage B
  logic c_write_re0;
  logic c_write_re1_cosine;
  logic c_write_re1_sine;
  logic c_write_re2;
  logic c_write_re3;
  logic c_write_im0;
  logic c_write_im1;
  logic c_operand_rotated;
  logic c_operand_re1;

  // table indices for the next rotation
  logic [6:0] c_cosine_index;
  logic [6:0] c_sine_index;
  logic       c_cosine_negate;
  logic       c_sine_negate;

  logic signed [11:0] rotated_cosine;
  logic signed [11:0] rotated_sine;

  // angle of the next rotation: psi41, psi31, psi21, phi11, phi21, phi31
  logic [8:0] next_code;
  logic [1:0] quadrant;
  logic [6:0] index;

  always_comb begin
    case (b_rotation)
      3'd0: next_code = {2'b00, stage_word[40:34]};
      3'd1: next_code = {2'b00, stage_word[33:27]};
      3'd2: next_code = stage_word[8:0];
      3'd3: next_code = stage_word[17:9];
      default: next_code = stage_word[26:18];
    endcase
    if (entering) begin
      next_code = {2'b00, angle_rd_data[47:41]};
    end
  end

  // quadrant fold, a psi code is a phi code in quadrant 0
  assign quadrant = next_code[8:7];
  assign index = next_code[6:0];

  always_ff @(posedge clk) begin
    c_cosine_index <= quadrant[0] ? index : ~index;
    c_sine_index <= quadrant[0] ? ~index : index;
    c_cosine_negate <= quadrant[1] ^ quadrant[0];
    c_sine_negate <= quadrant[1];
  end

  // table lookup
  logic [10:0]        cosine_magnitude;
  logic [10:0]        sine_magnitude;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  mug_sine_table u_cosine_table (
    .index (c_cosine_index),
    .value (cosine_magnitude)
  );

  mug_sine_table u_sine_table (
    .index (c_sine_index),
    .value (sine_magnitude)
  );

  assign cosine = c_cosine_negate ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  assign sine = c_sine_negate ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});

  // operand of the next rotation, 1.0 for a vector entering the loop
  logic signed [11:0] operand;

  always_comb begin
    if (c_operand_rotated) begin
      operand = rotated_cosine;
    end else if (c_operand_re1) begin
      operand = c_re1;
    end else begin
      operand = c_re2;
    end
    if (grant_history[3]) begin
      operand = 12'sd1024;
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

  always_ff @(posedge clk) begin
    if (grant_history[3]) begin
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
    a_re0 <= c_write_re0 ? rotated_cosine : c_re0;
    a_re1 <= c_write_re1_cosine ? rotated_cosine : (c_write_re1_sine ? rotated_sine : c_re1);
    a_re2 <= c_write_re2 ? rotated_sine : c_re2;
    a_re3 <= c_write_re3 ? rotated_sine : c_re3;
    a_im0 <= c_write_im0 ? rotated_sine : c_im0;
    a_im1 <= c_write_im1 ? rotated_sine : c_im1;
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
    c_write_re0 <= b_rotation <= 3'd3;
    c_write_re1_cosine <= b_rotation == 3'd4;
    c_write_re1_sine <= b_rotation == 3'd2;
    c_write_re2 <= b_rotation == 3'd1;
    c_write_re3 <= b_rotation == 3'd0;
    c_write_im0 <= b_rotation == 3'd3;
    c_write_im1 <= b_rotation == 3'd4;
    c_operand_rotated <= b_rotation <= 3'd2;
    c_operand_re1 <= b_rotation == 3'd3;
  end

  // vector write
  logic [5:0]  write_tone;
  logic [2:0]  write_station;
  logic [15:0] write_weight;
  logic [83:0] write_elements;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector_wr_en <= 1'b0;
      done <= 1'b0;
    end else begin
      vector_wr_en <= c_valid & c_final;
      done <= c_valid & c_final & (c_tone == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    write_tone <= c_tone;
    write_station <= c_station;
    write_weight <= c_weight;
    write_elements <= {c_re3, rotated_sine, rotated_cosine, c_im1, c_re1, c_im0, c_re0};
  end

  assign vector_wr_bank = write_tone[0];
  assign vector_wr_addr = {write_station, write_tone[5:1]};
  assign vector_wr_data = {7'd0, write_station, write_tone, write_weight, 12'd0, write_elements};
  assign done_station = write_station;

  assign busy = reading | (|grant_history) | a_valid | b_valid | c_valid | vector_wr_en;

endmodule
