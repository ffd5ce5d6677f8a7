module mug_inv_multiply #(
  parameter int  PRODUCTS = 1,
  parameter int  MULTIPLICAND_WIDTH = 20,
  parameter int  MULTIPLIER_WIDTH = 20,
  parameter bit  ENCODED = 1'b0,
  parameter int  ADDENDS = 1,
  parameter int  WIDTH = 42,
  localparam int GROUPS = (MULTIPLIER_WIDTH + 1) / 2,
  localparam int MULTIPLIER_BITS = ENCODED ? 3 * GROUPS : MULTIPLIER_WIDTH
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand [PRODUCTS],
  input  logic [MULTIPLIER_BITS-1:0]    multiplier [PRODUCTS],
  input  logic [PRODUCTS-1:0]           negate,
  input  logic [PRODUCTS-1:0]           multiplier_low,
  input  logic [1:0]                    multiplicand_low [PRODUCTS],
  input  logic [WIDTH-1:0]              addend [ADDENDS],
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int ROWS = PRODUCTS * (GROUPS + 1) + ADDENDS + 1;
  localparam int HALF = (MULTIPLICAND_WIDTH + 1) / 2;

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // each row carries its sign bit inverted, which adds 2^MULTIPLICAND_WIDTH per row
  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] accumulated;
    accumulated = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (MULTIPLICAND_WIDTH + 2 * group < WIDTH) begin
          accumulated = accumulated - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * group));
        end
      end
    end
    return accumulated;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] BIAS = bias();

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  // radix-4 booth rows, the digits given either as multiplier bits or already encoded
  logic [3*GROUPS-1:0] digits [PRODUCTS];

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_digits
    if (ENCODED) begin : g_given
      assign digits[product] = multiplier[product];
    end else begin : g_encode
      mug_inv_booth_digits #(.WIDTH(MULTIPLIER_WIDTH)) u_digits (
        .value  (multiplier[product]),
        .digits (digits[product])
      );
    end
  end

  always_comb begin
    for (int product = 0; product < PRODUCTS; product++) begin
      logic [MULTIPLICAND_WIDTH:0]   single;
      logic [MULTIPLICAND_WIDTH:0]   double;
      logic [WIDTH-1:0]              negatives;

      single = {multiplicand[product][MULTIPLICAND_WIDTH-1], multiplicand[product]};
      double = {multiplicand[product], 1'b0};
      negatives = '0;

      for (int group = 0; group < GROUPS; group++) begin
        logic                        one;
        logic                        two;
        logic                        negative;
        logic [MULTIPLICAND_WIDTH:0] ones;
        logic [MULTIPLICAND_WIDTH:0] selected;

        // the upper rows take the two lowest multiplicand bits from second register copies
        if (group >= GROUPS / 2) begin
          single[1:0] = multiplicand_low[product];
          double[2:1] = multiplicand_low[product];
        end

        one = digits[product][3 * group];
        two = digits[product][3 * group + 1];
        negative = digits[product][3 * group + 2] ^ negate[product];

        // The first digit's one flag is the multiplier's lowest bit. Its upper half comes from a
        // second register copy of that bit, so that neither register drives the whole row.
        ones = {(MULTIPLICAND_WIDTH + 1){one}};
        if (group == 0 && !ENCODED) begin
          ones[MULTIPLICAND_WIDTH:HALF] = {(MULTIPLICAND_WIDTH + 1 - HALF){multiplier_low[product]}};
        end

        selected = (ones & single) | ({(MULTIPLICAND_WIDTH + 1){two}} & double);
        selected = selected ^ {(MULTIPLICAND_WIDTH + 1){negative}};
        selected[MULTIPLICAND_WIDTH] = ~selected[MULTIPLICAND_WIDTH];

        rows[product * (GROUPS + 1) + group] = WIDTH'(selected) << (2 * group);
        if (2 * group < WIDTH) begin
          negatives[2 * group] = negative;
        end
      end

      rows[product * (GROUPS + 1) + GROUPS] = negatives;
    end

    for (int index = 0; index < ADDENDS; index++) begin
      rows[PRODUCTS * (GROUPS + 1) + index] = addend[index];
    end

    rows[ROWS - 1] = BIAS;
  end

  // carry-save reduction, three rows to two per level
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[row];
    end

    for (int level = 0; level < LEVELS; level++) begin
      int count;
      int triples;

      count = count_at(level);
      triples = count / 3;

      for (int triple = 0; triple < ROWS / 3; triple++) begin
        if (triple < triples) begin
          logic [WIDTH-1:0] first;
          logic [WIDTH-1:0] second;
          logic [WIDTH-1:0] third;

          first = tree[level][3 * triple];
          second = tree[level][3 * triple + 1];
          third = tree[level][3 * triple + 2];
          tree[level + 1][2 * triple] = first ^ second ^ third;
          tree[level + 1][2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end

      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * triples && row < count) begin
          tree[level + 1][row - triples] = tree[level][row];
        end
      end
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
