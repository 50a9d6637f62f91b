// FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // unpack operands, zero exponent reads as zero
  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // order by magnitude
  logic       a_larger;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic [8:0] distance;

  assign a_larger = (a[30:0] >= b[30:0]);
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign distance = a_larger ? a_minus_b : b_minus_a;

  // register the ordered operands
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;
  logic        s1_subtract;

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b[31];
    s1_exp <= a_larger ? a[30:23] : b[30:23];
    s1_big <= a_larger ? a_mant : b_mant;
    s1_small <= a_larger ? b_mant : a_mant;
    s1_shift <= (distance > 9'd27) ? 5'd27 : distance[4:0];
    s1_subtract <= a[31] ^ b[31];
  end

  // align the smaller operand, keep guard, round and sticky
  logic [53:0] shifted;
  logic        sticky;
  logic [26:0] aligned;

  assign shifted = {s1_small, 30'd0} >> s1_shift;
  assign sticky = |shifted[26:0];
  assign aligned = {shifted[53:28], shifted[27] | sticky};

  // register the aligned operands
  // The shift and the add each fill most of a cycle at SS, so they take a stage each.
  logic        s1b_sign;
  logic [7:0]  s1b_exp;
  logic [23:0] s1b_big;
  logic [26:0] s1b_aligned;
  logic        s1b_subtract;

  always_ff @(posedge clk) begin
    s1b_sign <= s1_sign;
    s1b_exp <= s1_exp;
    s1b_big <= s1_big;
    s1b_aligned <= aligned;
    s1b_subtract <= s1_subtract;
  end

  // add or subtract magnitudes
  logic [27:0] total;

  assign total = s1b_subtract ? ({1'b0, s1b_big, 3'd0} - {1'b0, s1b_aligned}) : ({1'b0, s1b_big, 3'd0} + {1'b0, s1b_aligned});

  // register the magnitude sum
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_total;

  always_ff @(posedge clk) begin
    s2_sign <= s1b_sign;
    s2_exp <= s1b_exp;
    s2_total <= total;
  end

  // count leading zeros
  logic [4:0] leading;

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (s2_total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  // normalize
  logic [27:0] normal;
  logic [8:0]  exp_biased;
  logic        underflow;
  logic        guard;
  logic        rest;
  logic        round_up;

  assign normal = s2_total << leading;
  assign exp_biased = {1'b0, s2_exp} + 9'd1 - {4'd0, leading};
  assign underflow = (s2_total == 28'd0) | ({4'd0, leading} > {1'b0, s2_exp});
  assign guard = normal[3];
  assign rest = |normal[2:0];
  assign round_up = guard & (rest | normal[4]);

  // round to nearest even, carry into the exponent field
  logic [30:0] packed_magnitude;
  logic [30:0] rounded;

  assign packed_magnitude = {exp_biased[7:0], normal[26:4]};
  assign rounded = packed_magnitude + {30'd0, round_up};

  // flush zero and underflow to +0
  always_ff @(posedge clk) begin
    if (underflow) begin
      sum <= 32'd0;
    end else begin
      sum <= {s2_sign, rounded};
    end
  end

endmodule
