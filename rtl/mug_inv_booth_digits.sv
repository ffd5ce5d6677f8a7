module mug_inv_booth_digits #(
  parameter int  WIDTH = 17,
  localparam int GROUPS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]    value,
  output logic [3*GROUPS-1:0] digits
);

  // radix-4 digit of each bit pair as one, two and negative flags
  logic [WIDTH+1:0] padded;

  assign padded = {value[WIDTH-1], value, 1'b0};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic low;
      logic middle;
      logic high;

      low = padded[2 * group];
      middle = padded[2 * group + 1];
      high = padded[2 * group + 2];
      digits[3 * group] = low ^ middle;
      digits[3 * group + 1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3 * group + 2] = high;
    end
  end

endmodule
