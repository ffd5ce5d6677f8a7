module mug_reduce (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         snr_valid,
  input  logic [5:0]   snr_tone,
  input  logic [63:0]  snr_data,
  input  logic         snr_last,
  input  logic [1:0]   last_user,

  output logic         result_valid,
  output logic [127:0] result_data,
  output logic         busy
);

  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [63:0] sample_data;

  logic [21:0] sum [4];
  logic [15:0] minimum [4];
  logic        finish;

  logic [15:0] mean [4];
  logic [31:0] user_result [4];

  // input register
  // The sample is taken every cycle and used only under sample_valid, so that snr_valid, an inversion pipeline
  // register, drives no load enables here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= snr_valid;
      sample_first <= (snr_tone == 6'd0);
      sample_last <= snr_last;
      sample_data <= snr_data;
    end
  end

  // per-user sum and minimum
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int user = 0; user < 4; user++) begin
        sum[user] <= '0;
        minimum[user] <= '0;
      end
      finish <= 1'b0;
    end else begin
      finish <= sample_valid & sample_last;
      if (sample_valid) begin
        for (int user = 0; user < 4; user++) begin
          if (sample_first) begin
            sum[user] <= {6'd0, sample_data[16*user +: 16]};
            minimum[user] <= sample_data[16*user +: 16];
          end else begin
            sum[user] <= sum[user] + {6'd0, sample_data[16*user +: 16]};
            if (sample_data[16*user +: 16] < minimum[user]) begin
              minimum[user] <= sample_data[16*user +: 16];
            end
          end
        end
      end
    end
  end

  // mean over 64 tones, rounded half up, and users beyond the group zeroed
  always_comb begin
    for (int user = 0; user < 4; user++) begin
      mean[user] = 16'((sum[user] + 22'd32) >> 6);
      if (user > int'(last_user)) begin
        user_result[user] = '0;
      end else begin
        user_result[user] = {minimum[user], mean[user]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= finish;
      if (finish) begin
        result_data <= {user_result[3], user_result[2], user_result[1], user_result[0]};
      end
    end
  end

  assign busy = sample_valid | finish | result_valid;

endmodule
