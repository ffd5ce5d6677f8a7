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

  // Gram words of the current tone
  logic [63:0] word0 [3];
  logic [63:0] word1 [3];
  logic [63:0] word2 [3];
  logic [63:0] word3 [2];

  mug_inv_hold #(.WIDTH(64), .DEPTH(3), .PHASE(2)) u_word0 (.clk, .reset_n, .data (gram_rd_data), .level (word0));
  mug_inv_hold #(.WIDTH(64), .DEPTH(3), .PHASE(3)) u_word1 (.clk, .reset_n, .data (gram_rd_data), .level (word1));
  mug_inv_hold #(.WIDTH(64), .DEPTH(3), .PHASE(4)) u_word2 (.clk, .reset_n, .data (gram_rd_data), .level (word2));
  mug_inv_hold #(.WIDTH(64), .DEPTH(2), .PHASE(0)) u_word3 (.clk, .reset_n, .data (gram_rd_data), .level (word3));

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
  logic [15:0]    pivot_mantissa_next;
  logic [5:0]     pivot_length_next;
  logic [20:0]    pivot_reciprocal_next;
  logic [39:0]    factor_next;
  logic [19:0]    cross_factor_next;

  assign pivot_reciprocal = {pivot_length[4:0], pivot_mantissa};
  assign pivot_reciprocal_next = {pivot_length_next[4:0], pivot_mantissa_next};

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

  mug_inv_hold #(.WIDTH(40), .DEPTH(3), .PHASE(2)) u_factor01 (.clk, .reset_n, .data (factor), .level (factor01));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(0)) u_factor02 (.clk, .reset_n, .data (factor), .level (factor02));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(1)) u_factor03 (.clk, .reset_n, .data (factor), .level (factor03));
  mug_inv_hold #(.WIDTH(40), .DEPTH(3), .PHASE(3)) u_factor12 (.clk, .reset_n, .data (factor), .level (factor12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1), .PHASE(4)) u_factor23 (.clk, .reset_n, .data (factor), .level (factor23));

  mug_inv_hold #(.WIDTH(20), .DEPTH(3), .PHASE(3)) u_factor13_real (.clk, .reset_n, .data (cross_factor), .level (factor13_real));
  mug_inv_hold #(.WIDTH(20), .DEPTH(3), .PHASE(4)) u_factor13_imag (.clk, .reset_n, .data (cross_factor), .level (factor13_imag));

  mug_inv_hold #(.WIDTH(40), .DEPTH(1), .PHASE(2)) u_inverse01 (.clk, .reset_n, .data (negate_complex(factor)), .level (inverse01));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1), .PHASE(3)) u_inverse12 (.clk, .reset_n, .data (negate_complex(factor)), .level (inverse12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1), .PHASE(4)) u_inverse23 (.clk, .reset_n, .data (negate_complex(factor)), .level (inverse23));

  mug_inv_hold #(.WIDTH(21), .DEPTH(3), .PHASE(4)) u_reciprocal0 (.clk, .reset_n, .data (pivot_reciprocal), .level (reciprocal0));
  mug_inv_hold #(.WIDTH(21), .DEPTH(3), .PHASE(0)) u_reciprocal1 (.clk, .reset_n, .data (pivot_reciprocal), .level (reciprocal1));
  mug_inv_hold #(.WIDTH(21), .DEPTH(2), .PHASE(1)) u_reciprocal2 (.clk, .reset_n, .data (pivot_reciprocal), .level (reciprocal2));
  mug_inv_hold #(.WIDTH(21), .DEPTH(1), .PHASE(2)) u_reciprocal3 (.clk, .reset_n, .data (pivot_reciprocal), .level (reciprocal3));

  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(4)) u_update12 (.clk, .reset_n, .data ({dot_result[2][19:0], dot_result[1][19:0]}), .level (update12));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(4)) u_update13 (.clk, .reset_n, .data ({dot_result[4][19:0], dot_result[3][19:0]}), .level (update13));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2), .PHASE(2)) u_update22 (.clk, .reset_n, .data (dot_result[1][19:0]), .level (update22));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(2)) u_update23 (.clk, .reset_n, .data ({dot_result[3][19:0], dot_result[2][19:0]}), .level (update23));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2), .PHASE(3)) u_update33 (.clk, .reset_n, .data (dot_result[4][19:0]), .level (update33));
  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(0)) u_second_update23 (.clk, .reset_n, .data ({dot_result[2][19:0], dot_result[1][19:0]}), .level (second_update23));
  mug_inv_hold #(.WIDTH(20), .DEPTH(2), .PHASE(1)) u_second_update33 (.clk, .reset_n, .data (dot_result[1][19:0]), .level (second_update33));

  mug_inv_hold #(.WIDTH(40), .DEPTH(2), .PHASE(0)) u_inverse02 (.clk, .reset_n, .data ({dot_result[4][19:0], dot_result[3][19:0]}), .level (inverse02));
  mug_inv_hold #(.WIDTH(84), .DEPTH(2), .PHASE(0)) u_partial03 (.clk, .reset_n, .data ({dot_total[3], dot_total[2]}), .level (partial03));
  mug_inv_hold #(.WIDTH(20), .DEPTH(1), .PHASE(1)) u_inverse13_real (.clk, .reset_n, .data (dot_result[5][19:0]), .level (inverse13_real));
  mug_inv_hold #(.WIDTH(40), .DEPTH(1), .PHASE(2)) u_inverse03 (.clk, .reset_n, .data ({dot_result[5][19:0], dot_result[4][19:0]}), .level (inverse03));

  mug_inv_hold #(.WIDTH(26), .DEPTH(1), .PHASE(3)) u_square01 (.clk, .reset_n, .data (dot_result[1]), .level (square01));
  mug_inv_hold #(.WIDTH(26), .DEPTH(2), .PHASE(1)) u_square12 (.clk, .reset_n, .data (dot_result[4]), .level (square12));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1), .PHASE(3)) u_square02 (.clk, .reset_n, .data (dot_result[2]), .level (square02));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1), .PHASE(3)) u_square23 (.clk, .reset_n, .data (dot_result[0]), .level (square23));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1), .PHASE(4)) u_square13 (.clk, .reset_n, .data (dot_result[5]), .level (square13));
  mug_inv_hold #(.WIDTH(26), .DEPTH(1), .PHASE(0)) u_square03 (.clk, .reset_n, .data (dot_result[5]), .level (square03));

  // inverse diagonal totals, the pivot terms formed by the term units as 2^16 times a reciprocal
  logic [31:0] total0 [1];
  logic [31:0] total1 [1];
  logic [31:0] total2 [1];
  logic [31:0] later_term2 [1];
  logic [31:0] partial0 [3];
  logic [31:0] later_partial0 [3];
  logic [31:0] partial1 [2];

  mug_inv_hold #(.WIDTH(32), .DEPTH(3), .PHASE(3)) u_partial0 (
    .clk,
    .reset_n,
    .data  (accumulate(first_term, second_term)),
    .level (partial0)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(3), .PHASE(4)) u_later_partial0 (
    .clk,
    .reset_n,
    .data  (accumulate(partial0[2], first_term)),
    .level (later_partial0)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(2), .PHASE(2)) u_partial1 (
    .clk,
    .reset_n,
    .data  (accumulate(first_term, second_term)),
    .level (partial1)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(1), .PHASE(0)) u_total0 (
    .clk,
    .reset_n,
    .data  (accumulate(later_partial0[2], first_term)),
    .level (total0)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(1), .PHASE(4)) u_later_term2 (
    .clk,
    .reset_n,
    .data  (second_term),
    .level (later_term2)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(1), .PHASE(1)) u_total1 (
    .clk,
    .reset_n,
    .data  (accumulate(partial1[1], second_term)),
    .level (total1)
  );

  mug_inv_hold #(.WIDTH(32), .DEPTH(1), .PHASE(1)) u_total2 (
    .clk,
    .reset_n,
    .data  (accumulate(later_term2[0], first_term)),
    .level (total2)
  );

  // Operands of the dot, factor and term units are selected a cycle ahead and registered, so
  // choice[p] is the value needed at phase p as seen one cycle earlier. A hold loaded in that
  // earlier cycle is read from its input side, and a unit result from its next-state value.

  // pivot reciprocals at t = 3, 14, 25, 36 and user 2 at t = 47, selected in the same cycle
  logic [32:0] pivot_update;
  logic [32:0] pivot_choice [5];
  logic [32:0] pivot_value;

  // Only Schur updates reach a pivot, and their results repeat the sign in bits 25 to 20, so the
  // sign extension is spread over those registers rather than taken from bit 19 alone.
  assign pivot_update = {{3{dot_result[0][25]}}, {2{dot_result[0][24]}}, {2{dot_result[0][23]}},
                         {2{dot_result[0][22]}}, {2{dot_result[0][21]}}, {2{dot_result[0][20]}},
                         dot_result[0][19:0]};

  always_comb begin
    pivot_choice[0] = pivot_update;
    pivot_choice[1] = pivot_update;
    pivot_choice[2] = {1'b0, total2[0]};
    pivot_choice[3] = 33'($signed(entry00));
    pivot_choice[4] = pivot_update;
  end

  mug_inv_operand #(.WIDTH(33), .LEAD(0), .REGISTERED(1'b0)) u_pivot_select (
    .clk,
    .reset_n,
    .choice (pivot_choice),
    .value  (pivot_value)
  );

  mug_inv_recip u_pivot_recip (
    .clk,
    .value         (pivot_value),
    .mantissa      (pivot_mantissa),
    .length        (pivot_length),
    .mantissa_next (pivot_mantissa_next),
    .length_next   (pivot_length_next),
    .snr           (pivot_snr)
  );

  // user reciprocals: user 3 at t = 45, user 0 at t = 46, user 1 at t = 47
  logic [32:0] user_choice [5];
  logic [32:0] user_value;

  always_comb begin
    user_choice[0] = {1'b0, second_term};
    user_choice[1] = {1'b0, total0[0]};
    user_choice[2] = {1'b0, total1[0]};
    user_choice[3] = {1'b0, total1[0]};
    user_choice[4] = {1'b0, total1[0]};
  end

  mug_inv_operand #(.WIDTH(33), .LEAD(0), .REGISTERED(1'b0)) u_user_select (
    .clk,
    .reset_n,
    .choice (user_choice),
    .value  (user_value)
  );

  mug_inv_recip u_user_recip (
    .clk,
    .value         (user_value),
    .mantissa      (user_mantissa),
    .length        (user_length),
    .mantissa_next (),
    .length_next   (),
    .snr           (user_snr)
  );

  // factors of the pivot rows, each unit with its own operand registers
  logic [39:0] factor_entry [5];
  logic [20:0] factor_reciprocal [5];
  logic [40:0] real_choice [5];
  logic [40:0] imag_choice [5];
  logic [40:0] cross_choice [5];
  logic [40:0] real_operand;
  logic [40:0] imag_operand;
  logic [40:0] cross_operand;
  logic [6:0]  real_copy_choice [5];
  logic [6:0]  imag_copy_choice [5];
  logic [6:0]  cross_copy_choice [5];
  logic [6:0]  real_copy;
  logic [6:0]  imag_copy;
  logic [6:0]  cross_copy;

  always_comb begin
    factor_entry[4] = widen_complex(word1[0][31:0]);
    factor_reciprocal[4] = pivot_reciprocal_next;
    factor_entry[2] = entry02;
    factor_reciprocal[2] = reciprocal0[0];
    factor_entry[3] = entry03;
    factor_reciprocal[3] = reciprocal0[0];
    factor_entry[0] = update12[0];
    factor_reciprocal[0] = pivot_reciprocal_next;
    factor_entry[1] = second_update23[0];
    factor_reciprocal[1] = pivot_reciprocal_next;

    for (int slot = 0; slot < 5; slot++) begin
      real_choice[slot] = {factor_reciprocal[slot], real_part(factor_entry[slot])};
      imag_choice[slot] = {factor_reciprocal[slot], imag_part(factor_entry[slot])};
    end

    cross_choice[0] = {pivot_reciprocal_next, real_part(update13[0])};
    cross_choice[1] = {pivot_reciprocal, imag_part(update13[1])};
    cross_choice[2] = '0;
    cross_choice[3] = '0;
    cross_choice[4] = '0;

    for (int slot = 0; slot < 5; slot++) begin
      real_copy_choice[slot] = {real_choice[slot][19], real_choice[slot][40:36], real_choice[slot][20]};
      imag_copy_choice[slot] = {imag_choice[slot][19], imag_choice[slot][40:36], imag_choice[slot][20]};
      cross_copy_choice[slot] = {cross_choice[slot][19], cross_choice[slot][40:36], cross_choice[slot][20]};
    end
  end

  // Second copies of the entry sign, the length and the lowest mantissa bit, in their own select
  // instances so that synthesis keeps them apart from the operand registers.
  mug_inv_operand #(.WIDTH(7)) u_real_copy (
    .clk,
    .reset_n,
    .choice (real_copy_choice),
    .value  (real_copy)
  );

  mug_inv_operand #(.WIDTH(7)) u_imag_copy (
    .clk,
    .reset_n,
    .choice (imag_copy_choice),
    .value  (imag_copy)
  );

  mug_inv_operand #(.WIDTH(7)) u_cross_copy (
    .clk,
    .reset_n,
    .choice (cross_copy_choice),
    .value  (cross_copy)
  );

  mug_inv_operand #(.WIDTH(41)) u_real_operand (
    .clk,
    .reset_n,
    .choice (real_choice),
    .value  (real_operand)
  );

  mug_inv_operand #(.WIDTH(41)) u_imag_operand (
    .clk,
    .reset_n,
    .choice (imag_choice),
    .value  (imag_operand)
  );

  mug_inv_operand #(.WIDTH(41)) u_cross_operand (
    .clk,
    .reset_n,
    .choice (cross_choice),
    .value  (cross_operand)
  );

  mug_inv_factor u_factor_real (
    .clk,
    .entry        (real_operand[19:0]),
    .entry_sign   (real_copy[6]),
    .mantissa     (real_operand[35:20]),
    .mantissa_low (real_copy[0]),
    .length       (real_operand[40:36]),
    .length_copy  (real_copy[5:1]),
    .factor       (factor[19:0]),
    .factor_next  (factor_next[19:0])
  );

  mug_inv_factor u_factor_imag (
    .clk,
    .entry        (imag_operand[19:0]),
    .entry_sign   (imag_copy[6]),
    .mantissa     (imag_operand[35:20]),
    .mantissa_low (imag_copy[0]),
    .length       (imag_operand[40:36]),
    .length_copy  (imag_copy[5:1]),
    .factor       (factor[39:20]),
    .factor_next  (factor_next[39:20])
  );

  mug_inv_factor u_factor_cross (
    .clk,
    .entry        (cross_operand[19:0]),
    .entry_sign   (cross_copy[6]),
    .mantissa     (cross_operand[35:20]),
    .mantissa_low (cross_copy[0]),
    .length       (cross_operand[40:36]),
    .length_copy  (cross_copy[5:1]),
    .factor       (cross_factor),
    .factor_next  (cross_factor_next)
  );

  // Schur updates, inverse factors and squared magnitudes
  logic [39:0]    factor13_next;
  dot_operation_t dot_choice [6][5];
  dot_operation_t dot_operation [6];
  logic [5:0]     second_right_low;
  logic [1:0]     second_left_low [6];

  assign factor13_next = {cross_factor_next, cross_factor};

  always_comb begin
    dot_choice[0][0] = combine_imag(factor13_imag[1], factor12[2], factor);
    dot_choice[0][1] = magnitude(inverse23[0]);
    dot_choice[0][2] = schur_real(entry11, factor_next, entry01);
    dot_choice[0][3] = schur_real(update22[0], factor_next, update12[1]);
    dot_choice[0][4] = schur_real(second_update33[1], factor_next, second_update23[1]);

    dot_choice[1][0] = schur_real(entry22, factor_next, entry02_late);
    dot_choice[1][1] = magnitude(inverse01[0]);
    dot_choice[1][2] = schur_real(real_part(entry12), factor_next, entry02);
    dot_choice[1][3] = schur_real(real_part(update23[0]), factor_next, update13[1]);
    dot_choice[1][4] = schur_real(update33[0], factor13_next, update13[1]);

    dot_choice[2][0] = schur_real(real_part(entry23), factor_next, widen_complex(word2[1][31:0]));
    dot_choice[2][1] = magnitude({dot_result[4][19:0], dot_result[3][19:0]});
    dot_choice[2][2] = schur_imag(imag_part(entry12), factor_next, entry02);
    dot_choice[2][3] = schur_imag(imag_part(update23[0]), factor_next, update13[1]);
    dot_choice[2][4] = combine_real(real_part(factor03[1]), factor01[2], factor13_next);

    dot_choice[3][0] = schur_imag(imag_part(entry23), factor_next, widen_complex(word2[1][31:0]));
    dot_choice[3][1] = '0;
    dot_choice[3][2] = schur_real(real_part(entry13), factor_next, entry03);
    dot_choice[3][3] = combine_real(real_part(factor02[1]), factor01[1], factor_next);
    dot_choice[3][4] = combine_imag(imag_part(factor03[1]), factor01[2], factor13_next);

    dot_choice[4][0] = finish_real(partial03[1][41:0], inverse02[1], factor);
    dot_choice[4][1] = schur_real(entry33, factor_next, entry03_late);
    dot_choice[4][2] = schur_imag(imag_part(entry13), factor_next, entry03);
    dot_choice[4][3] = combine_imag(imag_part(factor02[1]), factor01[1], factor_next);
    dot_choice[4][4] = magnitude(negate_complex(factor));

    // the imaginary part of x13 comes straight from dot 0 in the issue cycle, see below
    dot_choice[5][0] = finish_imag(partial03[1][83:42], inverse02[1], factor);
    dot_choice[5][1] = '0;
    dot_choice[5][2] = magnitude({20'b0, dot_result[5][19:0]});
    dot_choice[5][3] = magnitude({dot_result[5][19:0], dot_result[4][19:0]});
    dot_choice[5][4] = combine_real(factor13_real[1], factor12[1], factor_next);
  end

  for (genvar unit = 0; unit < 6; unit++) begin : g_dot
    dot_operation_t operand;

    mug_inv_operand #(.WIDTH($bits(dot_operation_t))) u_operand (
      .clk,
      .reset_n,
      .choice (dot_choice[unit]),
      .value  (operand)
    );

    // second copies of the lowest multiplier bits and of the second multiplicand's two lowest bits
    logic [3:0] low_choice [5];
    logic [3:0] low_copy;

    always_comb begin
      for (int slot = 0; slot < 5; slot++) begin
        low_choice[slot] = {dot_choice[unit][slot].second_left[1:0], dot_choice[unit][slot].second_right[0],
                            dot_choice[unit][slot].first_right[0]};
      end
    end

    mug_inv_operand #(.WIDTH(4)) u_low_copy (
      .clk,
      .reset_n,
      .choice (low_choice),
      .value  (low_copy)
    );

    if (unit == 5) begin : g_bypass
      // The squared magnitude of x13 at t = 37 needs dot 0's result of the same cycle, so its
      // imaginary part bypasses the operand register. Every four bits of the bypass mux have their
      // own phase ring, so that the select reaches the mux from a lightly loaded register.
      logic [39:0] registered_value;
      logic [39:0] early_value;
      logic [39:0] bypass_value;

      assign registered_value = {operand.second_right, operand.second_left};
      assign early_value = {dot_result[0][19:0], dot_result[0][19:0]};

      for (genvar slice = 0; slice < 10; slice++) begin : g_slice
        logic [4:0] hot;

        mug_inv_ring #(.LEAD(0)) u_ring (
          .clk,
          .reset_n,
          .hot
        );

        assign bypass_value[4 * slice +: 4] = hot[2] ? early_value[4 * slice +: 4] : registered_value[4 * slice +: 4];
      end

      always_comb begin
        dot_operation[unit] = operand;
        dot_operation[unit].second_left = bypass_value[19:0];
        dot_operation[unit].second_right = bypass_value[39:20];
      end
      assign second_right_low[unit] = bypass_value[20];
      assign second_left_low[unit] = bypass_value[1:0];
    end else begin : g_direct
      assign dot_operation[unit] = operand;
      assign second_right_low[unit] = low_copy[1];
      assign second_left_low[unit] = low_copy[3:2];
    end

    mug_inv_dot u_dot (
      .clk,
      .first_left       (dot_operation[unit].first_left),
      .first_left_low   (dot_operation[unit].first_left[1:0]),
      .first_right      (dot_operation[unit].first_right),
      .first_right_low  (low_copy[0]),
      .first_negate     (dot_operation[unit].first_negate),
      .second_left      (dot_operation[unit].second_left),
      .second_left_low  (second_left_low[unit]),
      .second_right     (dot_operation[unit].second_right),
      .second_right_low (second_right_low[unit]),
      .second_negate    (dot_operation[unit].second_negate),
      .addend           (dot_operation[unit].addend),
      .offset           (dot_operation[unit].offset),
      .square           (dot_operation[unit].square),
      .total            (dot_total[unit]),
      .result           (dot_result[unit])
    );
  end

  // scaled squares of the inverse factors and the pivot terms
  localparam logic [25:0] UNIT_SQUARE = 26'h10000;

  logic [46:0] first_choice [5];
  logic [46:0] second_choice [5];
  logic [46:0] first_operand;
  logic [46:0] second_operand;

  always_comb begin
    first_choice[0] = {pivot_reciprocal_next, square01[0]};
    first_choice[1] = {pivot_reciprocal_next, square02[0]};
    first_choice[2] = {pivot_reciprocal_next, square03[0]};
    first_choice[3] = {pivot_reciprocal, square23[0]};
    first_choice[4] = {reciprocal2[0], square12[1]};

    second_choice[0] = {reciprocal0[1], UNIT_SQUARE};
    second_choice[1] = {reciprocal2[1], UNIT_SQUARE};
    second_choice[2] = {pivot_reciprocal_next, UNIT_SQUARE};
    second_choice[3] = {pivot_reciprocal, square13[0]};
    second_choice[4] = {reciprocal1[2], UNIT_SQUARE};
  end

  mug_inv_operand #(.WIDTH(47)) u_first_operand (
    .clk,
    .reset_n,
    .choice (first_choice),
    .value  (first_operand)
  );

  mug_inv_operand #(.WIDTH(47)) u_second_operand (
    .clk,
    .reset_n,
    .choice (second_choice),
    .value  (second_operand)
  );

  logic [0:0] first_copy_choice [5];
  logic [0:0] second_copy_choice [5];
  logic       first_copy;
  logic       second_copy;

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      first_copy_choice[slot] = first_choice[slot][26];
      second_copy_choice[slot] = second_choice[slot][26];
    end
  end

  // second copies of the lowest mantissa bit
  mug_inv_operand #(.WIDTH(1)) u_first_copy (
    .clk,
    .reset_n,
    .choice (first_copy_choice),
    .value  (first_copy)
  );

  mug_inv_operand #(.WIDTH(1)) u_second_copy (
    .clk,
    .reset_n,
    .choice (second_copy_choice),
    .value  (second_copy)
  );

  mug_inv_term u_first_term (
    .clk,
    .square       (first_operand[25:0]),
    .mantissa     (first_operand[41:26]),
    .mantissa_low (first_copy),
    .length       (first_operand[46:42]),
    .term         (first_term)
  );

  mug_inv_term u_second_term (
    .clk,
    .square       (second_operand[25:0]),
    .mantissa     (second_operand[41:26]),
    .mantissa_low (second_copy),
    .length       (second_operand[46:42]),
    .term         (second_term)
  );

  // per-user SNRs, all four valid at t = 54
  logic [15:0] snr_user [4][1];

  mug_inv_hold #(.WIDTH(16), .DEPTH(1), .PHASE(1)) u_snr_user3 (.clk, .reset_n, .data (user_snr), .level (snr_user[3]));
  mug_inv_hold #(.WIDTH(16), .DEPTH(1), .PHASE(2)) u_snr_user0 (.clk, .reset_n, .data (user_snr), .level (snr_user[0]));
  mug_inv_hold #(.WIDTH(16), .DEPTH(1), .PHASE(3)) u_snr_user1 (.clk, .reset_n, .data (user_snr), .level (snr_user[1]));
  mug_inv_hold #(.WIDTH(16), .DEPTH(1), .PHASE(3)) u_snr_user2 (.clk, .reset_n, .data (pivot_snr), .level (snr_user[2]));

  assign snr_data = {snr_user[3][0], snr_user[2][0], snr_user[1][0], snr_user[0][0]};

endmodule
