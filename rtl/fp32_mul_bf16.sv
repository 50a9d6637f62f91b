// FP32 by BF16 multiplier

module fp32_mul_bf16 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // unpack operands, zero exponent reads as zero
  logic        zero;
  logic [23:0] a_mant;
  logic [7:0]  b_mant;

  assign zero = (a[30:23] == 8'd0) | (b[14:7] == 8'd0);
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[6:0]};

  // register the two halves of the significand product
  // A 24 by 8 bit product and its sum do not fit one stage at SS, so the partial products of the
  // low and high nibbles of b are registered first.
  logic        s0_zero;
  logic        s0_sign;
  logic [8:0]  s0_exp_sum;
  logic [27:0] s0_low;
  logic [27:0] s0_high;

  always_ff @(posedge clk) begin
    s0_zero <= zero;
    s0_sign <= a[31] ^ b[15];
    s0_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[14:7]};
    s0_low <= a_mant * b_mant[3:0];
    s0_high <= a_mant * b_mant[7:4];
  end

  // register the significand product
  logic        s1_zero;
  logic        s1_sign;
  logic [8:0]  s1_exp_sum;
  logic [31:0] s1_mant;

  always_ff @(posedge clk) begin
    s1_zero <= s0_zero;
    s1_sign <= s0_sign;
    s1_exp_sum <= s0_exp_sum;
    s1_mant <= {4'd0, s0_low} + {s0_high, 4'd0};
  end

  // normalize by at most one place
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [9:0]  exp_biased;
  logic        underflow;

  assign high = s1_mant[31];
  assign fraction = high ? s1_mant[30:8] : s1_mant[29:7];
  assign guard = high ? s1_mant[7] : s1_mant[6];
  assign rest = high ? (|s1_mant[6:0]) : (|s1_mant[5:0]);
  assign round_up = guard & (rest | fraction[0]);
  assign exp_biased = {1'b0, s1_exp_sum} - 10'd127 + {9'd0, high};
  assign underflow = exp_biased[9] | (exp_biased == 10'd0);

  // round to nearest even, carry into the exponent field
  logic [30:0] rounded;

  assign rounded = {exp_biased[7:0], fraction} + {30'd0, round_up};

  // flush zero and underflow to +0
  always_ff @(posedge clk) begin
    if (s1_zero | underflow) begin
      product <= 32'd0;
    end else begin
      product <= {s1_sign, rounded};
    end
  end

endmodule
