// E4M3 quotient of FP32 values over a common denominator

module nlb_div_e8 #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [32*LANES-1:0]   numerator,
  input  logic [31:0]           denominator,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [8*LANES-1:0]    result
);

  // one quotient bit per stage after the first subtraction
  localparam int STEPS = 4;
  localparam int STAGES = STEPS + 3;

  logic [STAGES-1:0]    valid_pipe;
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

  // carry the shared divisor along the steps
  logic [23:0] divisor [STAGES-1];
  logic [23:0] divisor_in;

  assign divisor_in = {1'b1, denominator[22:0]};

  always_ff @(posedge clk) begin
    divisor[0] <= divisor_in;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      divisor[stage] <= divisor[stage-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [31:0] value;
    logic [23:0] dividend;
    logic        below;

    assign value = numerator[32*lane +: 32];
    assign dividend = {1'b1, value[22:0]};
    assign below = (dividend < divisor_in);

    // stage 1: scale the dividend into [divisor, 2 divisor)
    // The binade's borrow is taken in stage 2, so the significand compare feeds only the shift.
    logic              s1_sign;
    logic              s1_zero;
    logic signed [9:0] s1_exponent;
    logic              s1_below;
    logic [24:0]       s1_dividend;

    always_ff @(posedge clk) begin
      s1_sign <= value[31];
      s1_zero <= (value[30:23] == 8'd0);
      s1_exponent <= $signed({2'd0, value[30:23]}) - $signed({2'd0, denominator[30:23]});
      s1_below <= below;
      s1_dividend <= below ? {dividend, 1'b0} : {1'b0, dividend};
    end

    // stage 2: binade of the quotient, the leading quotient bit is always 1
    logic              s2_sign;
    logic              s2_zero;
    logic signed [9:0] s2_exponent;
    logic [23:0]       s2_remainder;

    always_ff @(posedge clk) begin
      s2_sign <= s1_sign;
      s2_zero <= s1_zero;
      s2_exponent <= s1_exponent - $signed({9'd0, s1_below});
      s2_remainder <= 24'(s1_dividend - {1'b0, divisor[0]});
    end

    // stages 3 to 6: restoring division, one quotient bit each
    logic              step_sign [STEPS+1];
    logic              step_zero [STEPS+1];
    logic signed [9:0] step_exponent [STEPS+1];
    logic [23:0]       step_remainder [STEPS+1];
    logic [STEPS-1:0]  step_quotient [STEPS+1];

    assign step_sign[0] = s2_sign;
    assign step_zero[0] = s2_zero;
    assign step_exponent[0] = s2_exponent;
    assign step_remainder[0] = s2_remainder;
    assign step_quotient[0] = '0;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      logic [24:0] doubled;
      logic [24:0] difference;
      logic        fits;

      assign doubled = {step_remainder[step], 1'b0};
      assign difference = doubled - {1'b0, divisor[step+1]};
      assign fits = ~difference[24];

      always_ff @(posedge clk) begin
        step_sign[step+1] <= step_sign[step];
        step_zero[step+1] <= step_zero[step];
        step_exponent[step+1] <= step_exponent[step];
        step_remainder[step+1] <= fits ? difference[23:0] : doubled[23:0];
        step_quotient[step+1] <= {step_quotient[step][STEPS-2:0], fits};
      end
    end

    // stage 7: round 1.q1q2q3 with guard q4 onto E4M3, subnormals below 2^-6
    logic              sign;
    logic              zero;
    logic signed [9:0] exponent;
    logic [STEPS-1:0]  quotient;
    logic              sticky;

    assign sign = step_sign[STEPS];
    assign zero = step_zero[STEPS];
    assign exponent = step_exponent[STEPS];
    assign quotient = step_quotient[STEPS];
    assign sticky = (step_remainder[STEPS] != 24'd0);

    // normal binades
    logic       normal_up;
    logic [7:0] normal_code;
    logic [3:0] exponent_field;

    assign exponent_field = 4'(exponent + 10'sd7);
    assign normal_up = quotient[0] & (sticky | quotient[1]);
    assign normal_code = {1'b0, exponent_field, quotient[3:1]} + {7'd0, normal_up};

    // subnormal step, significand 1.q1q2q3q4 shifted down to units of 2^-9
    logic [9:0]  right_shift_full;
    logic [3:0]  right_shift;
    logic [11:0] scaled;
    logic        subnormal_up;
    logic [3:0]  subnormal_code;

    assign right_shift_full = -(exponent + 10'sd5);
    assign right_shift = (right_shift_full > 10'd12) ? 4'd12 : right_shift_full[3:0];
    assign scaled = {1'b1, quotient, 7'd0} >> right_shift;
    assign subnormal_up = scaled[6] & ((|scaled[5:0]) | sticky | scaled[7]);
    assign subnormal_code = {1'b0, scaled[9:7]} + {3'd0, subnormal_up};

    always_ff @(posedge clk) begin
      if (zero) begin
        result[8*lane +: 8] <= 8'h00;
      end else if (exponent > 10'sd8) begin
        result[8*lane +: 8] <= {sign, 7'h7E};
      end else if (exponent >= -10'sd6) begin
        result[8*lane +: 8] <= (normal_code > 8'h7E) ? {sign, 7'h7E} : {sign, normal_code[6:0]};
      end else if (subnormal_code == 4'd0) begin
        result[8*lane +: 8] <= 8'h00;
      end else begin
        result[8*lane +: 8] <= {sign, 3'd0, subnormal_code};
      end
    end

  end

endmodule
