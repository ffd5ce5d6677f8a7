module mug_inv (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic        start_buffer,
  output logic        gram_rd_en,
  output logic        gram_rd_buffer,
  output logic [7:0]  gram_rd_addr,
  input  logic [63:0] gram_rd_data,
  output logic        snr_valid,
  output logic [5:0]  snr_tone,
  output logic [63:0] snr_data,
  output logic        snr_last,
  output logic        buffer_free,
  output logic        busy
);

  // A tone is read at phases 0 to 3 and every step below runs at a fixed phase. The
  // schedule times t in the comments count cycles from the read of a tone's word 0.

  typedef struct packed {
    logic [19:0] first_left;
    logic [19:0] first_right;
    logic        first_negate;
    logic [19:0] second_left;
    logic [19:0] second_right;
    logic        second_negate;
    logic [41:0] addend;
    logic [41:0] offset;
    logic        square;
  } dot_operation_t;

  function automatic logic [19:0] real_part(input logic [39:0] value);
    return value[19:0];
  endfunction

  function automatic logic [19:0] imag_part(input logic [39:0] value);
    return value[39:20];
  endfunction

  function automatic logic [19:0] widen(input logic [15:0] value);
    return {value, 4'b0};
  endfunction

  function automatic logic [39:0] widen_complex(input logic [31:0] value);
    return {value[31:16], 4'b0, value[15:0], 4'b0};
  endfunction

  function automatic logic [41:0] scaled_entry(input logic [19:0] entry);
    return {{10{entry[19]}}, entry, 12'b0};
  endfunction

  // entry - conj(factor) * row
  function automatic dot_operation_t schur_real(input logic [19:0] entry, input logic [39:0] factor,
                                                input logic [39:0] row);
    dot_operation_t operation;
    operation.first_left = real_part(factor);
    operation.first_right = real_part(row);
    operation.first_negate = 1'b1;
    operation.second_left = imag_part(factor);
    operation.second_right = imag_part(row);
    operation.second_negate = 1'b1;
    operation.addend = scaled_entry(entry);
    operation.offset = '0;
    operation.square = 1'b0;
    return operation;
  endfunction

  function automatic dot_operation_t schur_imag(input logic [19:0] entry, input logic [39:0] factor,
                                                input logic [39:0] row);
    dot_operation_t operation;
    operation.first_left = real_part(factor);
    operation.first_right = imag_part(row);
    operation.first_negate = 1'b1;
    operation.second_left = imag_part(factor);
    operation.second_right = real_part(row);
    operation.second_negate = 1'b0;
    operation.addend = scaled_entry(entry);
    operation.offset = '0;
    operation.square = 1'b0;
    return operation;
  endfunction

  // left * right - factor, the negated factor taken as its complement plus one
  function automatic dot_operation_t combine_real(input logic [19:0] factor, input logic [39:0] left,
                                                  input logic [39:0] right);
    dot_operation_t operation;
    operation.first_left = real_part(left);
    operation.first_right = real_part(right);
    operation.first_negate = 1'b0;
    operation.second_left = imag_part(left);
    operation.second_right = imag_part(right);
    operation.second_negate = 1'b1;
    operation.addend = ~scaled_entry(factor);
    operation.offset = 42'd1;
    operation.square = 1'b0;
    return operation;
  endfunction

  function automatic dot_operation_t combine_imag(input logic [19:0] factor, input logic [39:0] left,
                                                  input logic [39:0] right);
    dot_operation_t operation;
    operation.first_left = real_part(left);
    operation.first_right = imag_part(right);
    operation.first_negate = 1'b0;
    operation.second_left = imag_part(left);
    operation.second_right = real_part(right);
    operation.second_negate = 1'b0;
    operation.addend = ~scaled_entry(factor);
    operation.offset = 42'd1;
    operation.square = 1'b0;
    return operation;
  endfunction

  // partial - left * right, the partial sum kept unrounded
  function automatic dot_operation_t finish_real(input logic [41:0] partial, input logic [39:0] left,
                                                 input logic [39:0] right);
    dot_operation_t operation;
    operation.first_left = real_part(left);
    operation.first_right = real_part(right);
    operation.first_negate = 1'b1;
    operation.second_left = imag_part(left);
    operation.second_right = imag_part(right);
    operation.second_negate = 1'b0;
    operation.addend = partial;
    operation.offset = '0;
    operation.square = 1'b0;
    return operation;
  endfunction

  function automatic dot_operation_t finish_imag(input logic [41:0] partial, input logic [39:0] left,
                                                 input logic [39:0] right);
    dot_operation_t operation;
    operation.first_left = real_part(left);
    operation.first_right = imag_part(right);
    operation.first_negate = 1'b1;
    operation.second_left = imag_part(left);
    operation.second_right = real_part(right);
    operation.second_negate = 1'b1;
    operation.addend = partial;
    operation.offset = '0;
    operation.square = 1'b0;
    return operation;
  endfunction

  function automatic dot_operation_t magnitude(input logic [39:0] value);
    dot_operation_t operation;
    operation.first_left = real_part(value);
    operation.first_right = real_part(value);
    operation.first_negate = 1'b0;
    operation.second_left = imag_part(value);
    operation.second_right = imag_part(value);
    operation.second_negate = 1'b0;
    operation.addend = '0;
    operation.offset = 42'd128;
    operation.square = 1'b1;
    return operation;
  endfunction

  function automatic logic [19:0] negate(input logic [19:0] value);
    return (value == 20'h80000) ? 20'h7FFFF : -value;
  endfunction

  function automatic logic [39:0] negate_complex(input logic [39:0] value);
    return {negate(imag_part(value)), negate(real_part(value))};
  endfunction

  function automatic logic [31:0] accumulate(input logic [31:0] first, input logic [31:0] second);
    logic [32:0] total;
    total = 33'(first) + 33'(second);
    return total[32] ? 32'hFFFFFFFF : total[31:0];
  endfunction

  // phase and group sequencing
  logic [2:0] phase;
  logic [2:0] next_phase;
  logic       active;
  logic [5:0] tone;
  logic       buffer;
  logic       accept;
  logic       reading;

  assign next_phase = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  assign start_ready = !active && (phase == 3'd4);
  assign accept = start_valid && start_ready;

  always_comb begin
    if (phase == 3'd4) begin
      reading = active || accept;
    end else begin
      reading = active && (phase != 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      active <= 1'b0;
      tone <= '0;
      buffer <= 1'b0;
      gram_rd_en <= 1'b0;
      gram_rd_buffer <= 1'b0;
      gram_rd_addr <= '0;
      buffer_free <= 1'b0;
    end else begin
      phase <= next_phase;

      if (accept) begin
        active <= 1'b1;
        tone <= '0;
        buffer <= start_buffer;
      end else if (active && phase == 3'd3) begin
        tone <= tone + 6'd1;
        if (tone == 6'd63) begin
          active <= 1'b0;
        end
      end

      gram_rd_en <= reading;
      gram_rd_buffer <= accept ? start_buffer : buffer;
      gram_rd_addr <= {accept ? 6'd0 : tone, next_phase[1:0]};
      buffer_free <= reading && next_phase == 3'd3 && tone == 6'd63;
    end
  end

  // tones in flight, one bit for every five cycles of latency
  logic [10:0] flight;
  logic        emit;
  logic [5:0]  output_count;

  assign emit = flight[10] && phase == 3'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
      snr_valid <= 1'b0;
      snr_last <= 1'b0;
      snr_tone <= '0;
      output_count <= '0;
    end else begin
      if (phase == 3'd0) begin
        flight <= {flight[9:0], gram_rd_en};
      end

      snr_valid <= emit;
      snr_last <= emit && output_count == 6'd63;
      if (emit) begin
        snr_tone <= output_count;
        output_count <= output_count + 6'd1;
      end
    end
  end

  assign busy = active || (|flight) || snr_valid || start_valid;

  // Each unit's operand select has its own copy of the phase counter. The copies keep the select
  // nets short, and synthesis cannot merge them because every copy counts from its own output.
  logic [2:0] pivot_phase;
  logic [2:0] user_phase;
  logic [2:0] factor_phase;
  logic [2:0] cross_phase;
  logic [2:0] dot_phase [6];
  logic [2:0] term_phase [2];

  function automatic logic [2:0] advance(input logic [2:0] value);
    return (value == 3'd4) ? 3'd0 : value + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pivot_phase <= '0;
      user_phase <= '0;
      factor_phase <= '0;
      cross_phase <= '0;
      dot_phase <= '{default: '0};
      term_phase <= '{default: '0};
    end else begin
      pivot_phase <= advance(pivot_phase);
      user_phase <= advance(user_phase);
      factor_phase <= advance(factor_phase);
      cross_phase <= advance(cross_phase);
      for (int unit = 0; unit < 6; unit++) begin
        dot_phase[unit] <= advance(dot_phase[unit]);
      end
      for (int unit = 0; unit < 2; unit++) begin
        term_phase[unit] <= advance(term_phase[unit]);
      end
    end
  end

  // Gram words of the current tone
  logic [63:0] word0 [3];
  logic [63:0] word1 [3];
  logic [63:0] word2 [3];
  logic [63:0] word3 [2];

  mug_inv_hold #(.WIDTH(64), .DEPTH(3)) u_word0 (.clk, .load(phase == 3'd2), .data(gram_rd_data), .level(word0));
  mug_inv_hold #(.WIDTH(64), .DEPTH(3)) u_word1 (.clk, .load(phase == 3'd3), .data(gram_rd_data), .level(word1));
  mug_inv_hold #(.WIDTH(64), .DEPTH(3)) u_word2 (.clk, .load(phase == 3'd4), .data(gram_rd_data), .level(word2));
  mug_inv_hold #(.WIDTH(64), .DEPTH(2)) u_word3 (.clk, .load(phase == 3'd0), .data(gram_rd_data), .level(word3));

  logic [19:0] entry00;
  logic [19:0] entry11;
  logic [19:0] entry22;
  logic [19:0] entry33;
  logic [39:0] entry01;
  logic [39:0] entry02;
  logic [39:0] entry02_late;
  logic [39:0] entry03;
  logic [39:0] entry03_late;
  logic [39:0] entry12;
  logic [39:0] entry13;
  logic [39:0] entry23;

  assign entry00 = widen(word0[0][15:0]);
  assign entry11 = widen(word0[1][31:16]);
  assign entry22 = widen(word0[2][47:32]);
  assign entry33 = widen(word0[2][63:48]);
  assign entry01 = widen_complex(word1[1][31:0]);
  assign entry02 = widen_complex(word1[1][63:32]);
  assign entry02_late = widen_complex(word1[2][63:32]);
  assign entry03 = widen_complex(word2[1][31:0]);
  assign entry03_late = widen_complex(word2[2][31:0]);
  assign entry12 = widen_complex(word2[1][63:32]);
  assign entry13 = widen_complex(word3[1][31:0]);
  assign entry23 = widen_complex(word3[1][63:32]);

  // unit results
  logic [15:0]    pivot_mantissa;
  logic [5:0]     pivot_length;
  logic [15:0]    pivot_snr;
  logic [15:0]    user_mantissa;
  logic [5:0]     user_length;
  logic [15:0]    user_snr;
  logic [39:0]    factor;
  logic [19:0]    cross_factor;
  logic [25:0]    dot_result [6];
  logic [41:0]    dot_total [6];
  logic [31:0]    first_term;
  logic [31:0]    second_term;
  logic [20:0]    pivot_reciprocal;

  assign pivot_reciprocal = {pivot_length[4:0], pivot_mantissa};

  // held results, level k of a hold is read 5k to 5k+4 cycles after its load
  logic [39:0] factor01 [3];
  logic [39:0] factor02 [2];
  logic [39:0] factor03 [2];
  logic [39:0] factor12 [3];
  logic [39:0] factor23 [1];
  logic [19:0] factor13_real [3];
  logic [19:0] factor13_imag [3];
  logic [39:0] inverse01 [1];
  logic [39:0] inverse12 [1];
  logic [39:0] inverse23 [1];
  logic [20:0] reciprocal0 [3];
  logic [20:0] reciprocal1 [3];
  logic [20:0] reciprocal2 [2];
  logic [20:0] reciprocal3 [1];
  logic [39:0] update12 [2];
  logic [39:0] update13 [2];
  logic [19:0] update22 [2];
  logic [39:0] update23 [2];
  logic [19:0] update33 [2];
  logic [39:0] second_update23 [2];
  logic [19:0] second_update33 [2];
  logic [39:0] inverse02 [2];
  logic [83:0] partial03 [2];
  logic [19:0] inverse13_real [1];
  logic [39:0] inverse03 [1];
  logic [25:0] square01 [1];
  logic [25:0] square02 [1];
  logic [25:0] square12 [2];
  logic [25:0] square03 [1];
  logic [25:0] square13 [1];
  logic [25:0] square23 [1];

  mug_inv_hold #(.WIDTH(40), .DEPTH(3)) u_factor01 (.clk, .load(phase == 3'd2), .data(factor), .level(factor01));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_factor02 (.clk, .load(phase == 3'd0), .data(factor), .level(factor02));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_factor03 (.clk, .load(phase == 3'd1), .data(factor), .level(factor03));
  mug_inv_hold #(.WIDTH(40), .DEPTH(3)) u_factor12 (.clk, .load(phase == 3'd3), .data(factor), .level(factor12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1)) u_factor23 (.clk, .load(phase == 3'd4), .data(factor), .level(factor23));

  mug_inv_hold #(.WIDTH(20), .DEPTH(3)) u_factor13_real (.clk, .load(phase == 3'd3), .data(cross_factor), .level(factor13_real));
  mug_inv_hold #(.WIDTH(20), .DEPTH(3)) u_factor13_imag (.clk, .load(phase == 3'd4), .data(cross_factor), .level(factor13_imag));

  mug_inv_hold #(.WIDTH(40), .DEPTH(1)) u_inverse01 (.clk, .load(phase == 3'd2), .data(negate_complex(factor)), .level(inverse01));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1)) u_inverse12 (.clk, .load(phase == 3'd3), .data(negate_complex(factor)), .level(inverse12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1)) u_inverse23 (.clk, .load(phase == 3'd4), .data(negate_complex(factor)), .level(inverse23));

  mug_inv_hold #(.WIDTH(21), .DEPTH(3)) u_reciprocal0 (.clk, .load(phase == 3'd4), .data(pivot_reciprocal), .level(reciprocal0));
  mug_inv_hold #(.WIDTH(21), .DEPTH(3)) u_reciprocal1 (.clk, .load(phase == 3'd0), .data(pivot_reciprocal), .level(reciprocal1));
  mug_inv_hold #(.WIDTH(21), .DEPTH(2)) u_reciprocal2 (.clk, .load(phase == 3'd1), .data(pivot_reciprocal), .level(reciprocal2));
  mug_inv_hold #(.WIDTH(21), .DEPTH(1)) u_reciprocal3 (.clk, .load(phase == 3'd2), .data(pivot_reciprocal), .level(reciprocal3));

  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_update12 (.clk, .load(phase == 3'd4), .data({dot_result[2][19:0], dot_result[1][19:0]}), .level(update12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_update13 (.clk, .load(phase == 3'd4), .data({dot_result[4][19:0], dot_result[3][19:0]}), .level(update13));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2)) u_update22 (.clk, .load(phase == 3'd2), .data(dot_result[1][19:0]), .level(update22));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_update23 (.clk, .load(phase == 3'd2), .data({dot_result[3][19:0], dot_result[2][19:0]}), .level(update23));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2)) u_update33 (.clk, .load(phase == 3'd3), .data(dot_result[4][19:0]), .level(update33));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_second_update23 (.clk, .load(phase == 3'd0), .data({dot_result[2][19:0], dot_result[1][19:0]}), .level(second_update23));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2)) u_second_update33 (.clk, .load(phase == 3'd1), .data(dot_result[1][19:0]), .level(second_update33));

  mug_inv_hold #(.WIDTH(40), .DEPTH(2)) u_inverse02 (.clk, .load(phase == 3'd0), .data({dot_result[4][19:0], dot_result[3][19:0]}), .level(inverse02));
  mug_inv_hold #(.WIDTH(84), .DEPTH(2)) u_partial03 (.clk, .load(phase == 3'd0), .data({dot_total[3], dot_total[2]}), .level(partial03));
  mug_inv_hold #(.WIDTH(20), .DEPTH(1)) u_inverse13_real (.clk, .load(phase == 3'd1), .data(dot_result[5][19:0]), .level(inverse13_real));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1)) u_inverse03 (.clk, .load(phase == 3'd2), .data({dot_result[5][19:0], dot_result[4][19:0]}), .level(inverse03));

  mug_inv_hold #(.WIDTH(26), .DEPTH(1)) u_square01 (.clk, .load(phase == 3'd3), .data(dot_result[1]), .level(square01));
  mug_inv_hold #(.WIDTH(26), .DEPTH(2)) u_square12 (.clk, .load(phase == 3'd1), .data(dot_result[4]), .level(square12));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1)) u_square02 (.clk, .load(phase == 3'd3), .data(dot_result[2]), .level(square02));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1)) u_square23 (.clk, .load(phase == 3'd3), .data(dot_result[0]), .level(square23));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1)) u_square13 (.clk, .load(phase == 3'd4), .data(dot_result[5]), .level(square13));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1)) u_square03 (.clk, .load(phase == 3'd0), .data(dot_result[5]), .level(square03));

  // inverse diagonal totals, the pivot terms formed by the term units as 2^16 times a reciprocal
  logic [31:0] total0;
  logic [31:0] total1;
  logic [31:0] total2;
  logic [31:0] later_term2;
  logic [31:0] partial0 [3];
  logic [31:0] later_partial0 [3];
  logic [31:0] partial1 [2];

  mug_inv_hold #(.WIDTH(32), .DEPTH(3)) u_partial0 (
    .clk,
    .load  (phase == 3'd3),
    .data  (accumulate(first_term, second_term)),
    .level (partial0)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(3)) u_later_partial0 (
    .clk,
    .load  (phase == 3'd4),
    .data  (accumulate(partial0[2], first_term)),
    .level (later_partial0)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(2)) u_partial1 (
    .clk,
    .load  (phase == 3'd2),
    .data  (accumulate(first_term, second_term)),
    .level (partial1)
  );

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      total0 <= accumulate(later_partial0[2], first_term);
    end
    if (phase == 3'd4) begin
      later_term2 <= second_term;
    end
    if (phase == 3'd1) begin
      total1 <= accumulate(partial1[1], second_term);
      total2 <= accumulate(later_term2, first_term);
    end
  end

  // pivot reciprocals at t = 3, 14, 25, 36 and user 2 at t = 47
  logic [32:0] pivot_value;

  always_comb begin
    case (pivot_phase)
      3'd3: pivot_value = 33'($signed(entry00));
      3'd2: pivot_value = {1'b0, total2};
      default: pivot_value = 33'($signed(dot_result[0][19:0]));
    endcase
  end

  mug_inv_recip u_pivot_recip (
    .clk,
    .value    (pivot_value),
    .mantissa (pivot_mantissa),
    .length   (pivot_length),
    .snr      (pivot_snr)
  );

  // user reciprocals: user 3 at t = 45, user 0 at t = 46, user 1 at t = 47
  logic [32:0] user_value;

  always_comb begin
    case (user_phase)
      3'd0: user_value = {1'b0, second_term};
      3'd1: user_value = {1'b0, total0};
      default: user_value = {1'b0, total1};
    endcase
  end

  mug_inv_recip u_user_recip (
    .clk,
    .value    (user_value),
    .mantissa (user_mantissa),
    .length   (user_length),
    .snr      (user_snr)
  );

  // factors of the pivot rows
  logic [39:0] factor_entry;
  logic [20:0] factor_reciprocal;
  logic [19:0] cross_entry;
  logic [20:0] cross_reciprocal;

  always_comb begin
    case (factor_phase)
      3'd4: begin
        factor_entry = entry01;
        factor_reciprocal = pivot_reciprocal;
      end
      3'd2: begin
        factor_entry = entry02;
        factor_reciprocal = reciprocal0[0];
      end
      3'd3: begin
        factor_entry = entry03;
        factor_reciprocal = reciprocal0[0];
      end
      3'd0: begin
        factor_entry = update12[1];
        factor_reciprocal = pivot_reciprocal;
      end
      default: begin
        factor_entry = second_update23[1];
        factor_reciprocal = pivot_reciprocal;
      end
    endcase

    if (cross_phase == 3'd0) begin
      cross_entry = real_part(update13[1]);
      cross_reciprocal = pivot_reciprocal;
    end else begin
      cross_entry = imag_part(update13[1]);
      cross_reciprocal = reciprocal1[0];
    end
  end

  mug_inv_factor u_factor_real (
    .clk,
    .entry    (real_part(factor_entry)),
    .mantissa (factor_reciprocal[15:0]),
    .length   (factor_reciprocal[20:16]),
    .factor   (factor[19:0])
  );

  mug_inv_factor u_factor_imag (
    .clk,
    .entry    (imag_part(factor_entry)),
    .mantissa (factor_reciprocal[15:0]),
    .length   (factor_reciprocal[20:16]),
    .factor   (factor[39:20])
  );

  mug_inv_factor u_factor_cross (
    .clk,
    .entry    (cross_entry),
    .mantissa (cross_reciprocal[15:0]),
    .length   (cross_reciprocal[20:16]),
    .factor   (cross_factor)
  );

  // Schur updates, inverse factors and squared magnitudes
  logic [39:0]    factor13;
  dot_operation_t dot_operation [6];

  assign factor13 = {cross_factor, factor13_real[0]};

  always_comb begin
    case (dot_phase[0])
      3'd0: dot_operation[0] = combine_imag(factor13_imag[2], factor12[2], factor23[0]);
      3'd1: dot_operation[0] = magnitude(inverse23[0]);
      3'd2: dot_operation[0] = schur_real(entry11, factor, entry01);
      3'd3: dot_operation[0] = schur_real(update22[1], factor, update12[1]);
      default: dot_operation[0] = schur_real(second_update33[1], factor, second_update23[1]);
    endcase

    case (dot_phase[1])
      3'd0: dot_operation[1] = schur_real(entry22, factor, entry02_late);
      3'd1: dot_operation[1] = magnitude(inverse01[0]);
      3'd2: dot_operation[1] = schur_real(real_part(entry12), factor, entry02);
      3'd3: dot_operation[1] = schur_real(real_part(update23[1]), factor, update13[1]);
      default: dot_operation[1] = schur_real(update33[1], factor13, update13[1]);
    endcase

    case (dot_phase[2])
      3'd0: dot_operation[2] = schur_real(real_part(entry23), factor, entry03_late);
      3'd1: dot_operation[2] = magnitude(inverse02[0]);
      3'd2: dot_operation[2] = schur_imag(imag_part(entry12), factor, entry02);
      3'd3: dot_operation[2] = schur_imag(imag_part(update23[1]), factor, update13[1]);
      default: dot_operation[2] = combine_real(real_part(factor03[1]), factor01[2], factor13);
    endcase

    case (dot_phase[3])
      3'd0: dot_operation[3] = schur_imag(imag_part(entry23), factor, entry03_late);
      3'd2: dot_operation[3] = schur_real(real_part(entry13), factor, entry03);
      3'd3: dot_operation[3] = combine_real(real_part(factor02[1]), factor01[2], factor);
      default: dot_operation[3] = combine_imag(imag_part(factor03[1]), factor01[2], factor13);
    endcase

    case (dot_phase[4])
      3'd0: dot_operation[4] = finish_real(partial03[1][41:0], inverse02[1], factor23[0]);
      3'd1: dot_operation[4] = schur_real(entry33, factor, entry03_late);
      3'd2: dot_operation[4] = schur_imag(imag_part(entry13), factor, entry03);
      3'd3: dot_operation[4] = combine_imag(imag_part(factor02[1]), factor01[2], factor);
      default: dot_operation[4] = magnitude(inverse12[0]);
    endcase

    case (dot_phase[5])
      3'd0: dot_operation[5] = finish_imag(partial03[1][83:42], inverse02[1], factor23[0]);
      3'd2: dot_operation[5] = magnitude({dot_result[0][19:0], inverse13_real[0]});
      3'd3: dot_operation[5] = magnitude(inverse03[0]);
      default: dot_operation[5] = combine_real(factor13_real[2], factor12[2], factor);
    endcase
  end

  for (genvar unit = 0; unit < 6; unit++) begin : g_dot
    mug_inv_dot u_dot (
      .clk,
      .first_left    (dot_operation[unit].first_left),
      .first_right   (dot_operation[unit].first_right),
      .first_negate  (dot_operation[unit].first_negate),
      .second_left   (dot_operation[unit].second_left),
      .second_right  (dot_operation[unit].second_right),
      .second_negate (dot_operation[unit].second_negate),
      .addend        (dot_operation[unit].addend),
      .offset        (dot_operation[unit].offset),
      .square        (dot_operation[unit].square),
      .total         (dot_total[unit]),
      .result        (dot_result[unit])
    );
  end

  // scaled squares of the inverse factors and the pivot terms
  localparam logic [25:0] UNIT_SQUARE = 26'h10000;

  logic [25:0] first_square;
  logic [20:0] first_reciprocal;
  logic [25:0] second_square;
  logic [20:0] second_reciprocal;

  always_comb begin
    case (term_phase[0])
      3'd0: begin
        first_square = square01[0];
        first_reciprocal = pivot_reciprocal;
      end
      3'd1: begin
        first_square = square02[0];
        first_reciprocal = pivot_reciprocal;
      end
      3'd2: begin
        first_square = square03[0];
        first_reciprocal = pivot_reciprocal;
      end
      3'd3: begin
        first_square = square23[0];
        first_reciprocal = reciprocal3[0];
      end
      default: begin
        first_square = square12[1];
        first_reciprocal = reciprocal2[0];
      end
    endcase

    case (term_phase[1])
      3'd0: begin
        second_square = UNIT_SQUARE;
        second_reciprocal = reciprocal0[2];
      end
      3'd1: begin
        second_square = UNIT_SQUARE;
        second_reciprocal = reciprocal2[1];
      end
      3'd2: begin
        second_square = UNIT_SQUARE;
        second_reciprocal = pivot_reciprocal;
      end
      3'd3: begin
        second_square = square13[0];
        second_reciprocal = reciprocal3[0];
      end
      default: begin
        second_square = UNIT_SQUARE;
        second_reciprocal = reciprocal1[2];
      end
    endcase
  end

  mug_inv_term u_first_term (
    .clk,
    .square   (first_square),
    .mantissa (first_reciprocal[15:0]),
    .length   (first_reciprocal[20:16]),
    .term     (first_term)
  );

  mug_inv_term u_second_term (
    .clk,
    .square   (second_square),
    .mantissa (second_reciprocal[15:0]),
    .length   (second_reciprocal[20:16]),
    .term     (second_term)
  );

  // per-user SNRs, all four valid at t = 54
  logic [15:0] snr_user [4];

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      snr_user[3] <= user_snr;
    end
    if (phase == 3'd2) begin
      snr_user[0] <= user_snr;
    end
    if (phase == 3'd3) begin
      snr_user[1] <= user_snr;
      snr_user[2] <= pivot_snr;
    end
  end

  assign snr_data = {snr_user[3], snr_user[2], snr_user[1], snr_user[0]};

endmodule
