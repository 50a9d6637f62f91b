// E4M3 rounding of FP32 values plus residuals

module nlb_round_e8 #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [32*LANES-1:0]    value,
  input  logic [8*LANES-1:0]     residual,
  output logic                   out_valid,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic [8*LANES-1:0]     result
);

  localparam int STAGES = 7;

  // carry valid and tag along the lanes
  logic [STAGES-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Values are taken in units of 2^-12 with a sticky bit, which keeps the guard bit of the
    // finest E4M3 step (2^-9). Any |a| of 2^10 or more saturates, because |x| is at most 480.
    logic [31:0] a;
    logic [7:0]  x;
    logic [3:0]  x_exponent;
    logic [3:0]  x_magnitude;
    logic [3:0]  x_shift;
    logic [8:0]  a_shift_full;

    assign a = value[32*lane +: 32];
    assign x = residual[8*lane +: 8];
    assign x_exponent = x[6:3];
    assign x_magnitude = (x_exponent == 4'd0) ? {1'b0, x[2:0]} : {1'b1, x[2:0]};
    assign x_shift = (x_exponent == 4'd0) ? 4'd0 : x_exponent - 4'd1;
    assign a_shift_full = 9'd138 - {1'b0, a[30:23]};

    // count trailing zeros of the fraction, the hidden bit bounds the count at 23
    logic [4:0] trailing;

    always_comb begin
      trailing = 5'd23;
      for (int bit_index = 22; bit_index >= 0; bit_index--) begin
        if (a[bit_index]) begin
          trailing = 5'(bit_index);
        end
      end
    end

    // stage 1: unpack
    logic        s1_a_sign;
    logic        s1_a_huge;
    logic [23:0] s1_a_mantissa;
    logic [4:0]  s1_a_shift;
    logic [4:0]  s1_trailing;
    logic        s1_x_sign;
    logic [20:0] s1_x_units;

    always_ff @(posedge clk) begin
      s1_a_sign <= a[31];
      s1_a_huge <= (a[30:23] >= 8'd137);
      s1_a_mantissa <= (a[30:23] == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
      s1_a_shift <= (a_shift_full > 9'd31) ? 5'd31 : a_shift_full[4:0];
      s1_trailing <= trailing;
      s1_x_sign <= x[7];
      s1_x_units <= 21'({x_magnitude, 3'd0}) << x_shift;
    end

    // stage 2: align the FP32 value, bits are lost when the shift passes the trailing zeros
    logic [23:0] aligned;
    logic        s2_a_sign;
    logic        s2_a_huge;
    logic [21:0] s2_a_units;
    logic        s2_sticky;
    logic        s2_x_sign;
    logic [20:0] s2_x_units;

    assign aligned = s1_a_mantissa >> s1_a_shift;

    always_ff @(posedge clk) begin
      s2_a_sign <= s1_a_sign;
      s2_a_huge <= s1_a_huge;
      s2_a_units <= aligned[21:0];
      s2_sticky <= (s1_a_mantissa != 24'd0) & (s1_a_shift > s1_trailing);
      s2_x_sign <= s1_x_sign;
      s2_x_units <= s1_x_units;
    end

    // stage 3: signed sum, a negative value with a sticky bit is floored
    logic [23:0] a_term;
    logic [23:0] x_term;
    logic [23:0] carry_term;
    logic        s3_sign;
    logic        s3_huge;
    logic [23:0] s3_sum;
    logic        s3_sticky;

    assign a_term = s2_a_sign ? ~{2'd0, s2_a_units} : {2'd0, s2_a_units};
    assign x_term = s2_x_sign ? ~{3'd0, s2_x_units} : {3'd0, s2_x_units};
    assign carry_term = {23'd0, s2_a_sign & ~s2_sticky} + {23'd0, s2_x_sign};

    always_ff @(posedge clk) begin
      s3_sign <= s2_a_sign;
      s3_huge <= s2_a_huge;
      s3_sum <= a_term + x_term + carry_term;
      s3_sticky <= s2_sticky;
    end

    // stage 4: magnitude and saturation
    logic [23:0] magnitude;
    logic        s4_sign;
    logic        s4_saturate;
    logic [20:0] s4_magnitude;
    logic        s4_sticky;

    assign magnitude = !s3_sum[23] ? s3_sum : (s3_sticky ? ~s3_sum : -s3_sum);

    always_ff @(posedge clk) begin
      s4_sign <= s3_huge ? s3_sign : s3_sum[23];
      s4_saturate <= s3_huge | (magnitude >= 24'(448 << 12));
      s4_magnitude <= magnitude[20:0];
      s4_sticky <= s3_sticky;
    end

    // stage 5: find the leading one, values below 2^-5 take a fixed shift
    logic [4:0]  leading;
    logic        s5_sign;
    logic        s5_saturate;
    logic [20:0] s5_magnitude;
    logic        s5_sticky;
    logic [4:0]  s5_left_shift;
    logic [3:0]  s5_exponent;

    always_comb begin
      leading = 5'd6;
      for (int bit_index = 7; bit_index < 21; bit_index++) begin
        if (s4_magnitude[bit_index]) begin
          leading = 5'(bit_index);
        end
      end
    end

    always_ff @(posedge clk) begin
      s5_sign <= s4_sign;
      s5_saturate <= s4_saturate;
      s5_magnitude <= s4_magnitude;
      s5_sticky <= s4_sticky;
      s5_left_shift <= 5'd20 - leading;
      s5_exponent <= (leading == 5'd6) ? {3'd0, s4_magnitude[6]} : 4'(leading - 5'd5);
    end

    // stage 6: normalize and split off the guard bit
    logic [20:0] normal;
    logic        s6_sign;
    logic        s6_saturate;
    logic [3:0]  s6_exponent;
    logic [2:0]  s6_mantissa;
    logic        s6_guard;
    logic        s6_rest;

    assign normal = s5_magnitude << s5_left_shift;

    always_ff @(posedge clk) begin
      s6_sign <= s5_sign;
      s6_saturate <= s5_saturate;
      s6_exponent <= s5_exponent;
      s6_mantissa <= normal[19:17];
      s6_guard <= normal[16];
      s6_rest <= (|normal[15:0]) | s5_sticky;
    end

    // stage 7: round to nearest even and pack, zero is +0
    logic       round_up;
    logic [6:0] code;

    assign round_up = s6_guard & (s6_rest | s6_mantissa[0]);
    assign code = {s6_exponent, s6_mantissa} + {6'd0, round_up};

    always_ff @(posedge clk) begin
      if (s6_saturate) begin
        result[8*lane +: 8] <= {s6_sign, 7'h7E};
      end else if (code == 7'd0) begin
        result[8*lane +: 8] <= 8'h00;
      end else begin
        result[8*lane +: 8] <= {s6_sign, code};
      end
    end

  end

endmodule
