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

  // Take each remainder step in two stages, the low bits and then the high bits, so that no
  // stage holds a carry across the whole remainder.
  localparam int BITS = 4;
  localparam int STEPS = BITS + 1;
  localparam int STAGES = 2 * STEPS + 2;
  localparam int WIDTH = 25;
  localparam int LOW = 13;
  localparam int HIGH = WIDTH - LOW;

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

  // carry the shared divisor along the stages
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
    logic              s1_sign;
    logic              s1_zero;
    logic signed [9:0] s1_exponent;
    logic              s1_below;
    logic [WIDTH-1:0]  s1_dividend;

    always_ff @(posedge clk) begin
      s1_sign <= value[31];
      s1_zero <= (value[30:23] == 8'd0);
      s1_exponent <= $signed({2'd0, value[30:23]}) - $signed({2'd0, denominator[30:23]});
      s1_below <= below;
      s1_dividend <= below ? {dividend, 1'b0} : {1'b0, dividend};
    end

    // Clamp the binade to [-17, 9]. Above 8 the result saturates, and from -11 down it rounds
    // to zero, so the clamp keeps every result and shortens the pipeline.
    logic signed [9:0] binade;
    logic signed [5:0] clamped;

    assign binade = s1_exponent - $signed({9'd0, s1_below});
    assign clamped = (binade > 10'sd9) ? 6'sd9 : (binade < -10'sd17) ? -6'sd17 : 6'(binade);

    // Non-restoring steps: N0 = dividend - divisor, then Nk = 2 N(k-1) - divisor when
    // N(k-1) >= 0, else 2 N(k-1) + divisor. Quotient bit k is 1 exactly when Nk >= 0.
    logic              step_sign [STEPS+1];
    logic              step_zero [STEPS+1];
    logic signed [5:0] step_exponent [STEPS+1];
    logic [WIDTH-1:0]  step_remainder [STEPS+1];
    logic [BITS-1:0]   step_quotient [STEPS+1];

    assign step_sign[0] = s1_sign;
    assign step_zero[0] = s1_zero;
    assign step_exponent[0] = clamped;
    assign step_remainder[0] = s1_dividend;
    assign step_quotient[0] = '0;

    for (genvar step = 0; step < STEPS; step++) begin : g_step

      // choose the operation, the first step always subtracts
      logic [WIDTH-1:0] partial;
      logic             subtract;

      if (step == 0) begin : g_first
        assign partial = step_remainder[0];
        assign subtract = 1'b1;
      end else begin : g_next
        assign partial = {step_remainder[step][WIDTH-2:0], 1'b0};
        assign subtract = ~step_remainder[step][WIDTH-1];
      end

      // first stage: add the low bits
      logic [LOW-1:0] addend;
      logic [LOW:0]   low_sum;

      assign addend = subtract ? ~divisor[2*step][LOW-1:0] : divisor[2*step][LOW-1:0];
      assign low_sum = {1'b0, partial[LOW-1:0]} + {1'b0, addend} + {{LOW{1'b0}}, subtract};

      logic              a_sign;
      logic              a_zero;
      logic signed [5:0] a_exponent;
      logic [BITS-1:0]   a_quotient;
      logic              a_subtract;
      logic [LOW-1:0]    a_low;
      logic              a_carry;
      logic [HIGH-1:0]   a_high;

      always_ff @(posedge clk) begin
        a_sign <= step_sign[step];
        a_zero <= step_zero[step];
        a_exponent <= step_exponent[step];
        a_quotient <= step_quotient[step];
        a_subtract <= subtract;
        a_low <= low_sum[LOW-1:0];
        a_carry <= low_sum[LOW];
        a_high <= partial[WIDTH-1:LOW];
      end

      // second stage: add the high bits with the low carry
      logic [HIGH-1:0] high_addend;
      logic [HIGH-1:0] high_sum;
      logic [BITS-1:0] quotient;

      assign high_addend = a_subtract ? ~{1'b0, divisor[2*step+1][23:LOW]} : {1'b0, divisor[2*step+1][23:LOW]};
      assign high_sum = a_high + high_addend + {{(HIGH-1){1'b0}}, a_carry};

      if (step == 0) begin : g_lead
        assign quotient = a_quotient;
      end else begin : g_bit
        assign quotient = {a_quotient[BITS-2:0], ~high_sum[HIGH-1]};
      end

      always_ff @(posedge clk) begin
        step_sign[step+1] <= a_sign;
        step_zero[step+1] <= a_zero;
        step_exponent[step+1] <= a_exponent;
        step_quotient[step+1] <= quotient;
        step_remainder[step+1] <= {high_sum, a_low};
      end
    end

    // last stage: round 1.q1q2q3 with guard q4 onto E4M3, subnormals below 2^-6
    logic              sign;
    logic              zero;
    logic signed [5:0] exponent;
    logic [BITS-1:0]   quotient;
    logic [WIDTH-1:0]  remainder;
    logic [WIDTH-1:0]  divisor_word;
    logic              sticky;

    assign sign = step_sign[STEPS];
    assign zero = step_zero[STEPS];
    assign exponent = step_exponent[STEPS];
    assign quotient = step_quotient[STEPS];
    assign remainder = step_remainder[STEPS];
    assign divisor_word = {1'b0, divisor[STAGES-2]};

    // The exact remainder is zero when N is 0 or -divisor. Test N + divisor for zero bit by bit,
    // so that no carry crosses the word: a sum is zero when each bit of a ^ b equals the bit
    // below it of a | b.
    logic remainder_zero;
    logic sum_zero;

    assign remainder_zero = (remainder == '0);
    assign sum_zero = ((remainder ^ divisor_word) == {remainder[WIDTH-2:0] | divisor_word[WIDTH-2:0], 1'b0});
    assign sticky = ~remainder_zero & ~sum_zero;

    // normal binades
    logic       normal_up;
    logic [7:0] normal_code;
    logic [3:0] exponent_field;

    assign exponent_field = 4'(exponent + 6'sd7);
    assign normal_up = quotient[0] & (sticky | quotient[1]);
    assign normal_code = {1'b0, exponent_field, quotient[3:1]} + {7'd0, normal_up};

    // subnormal step, significand 1.q1q2q3q4 shifted down to units of 2^-9
    logic [3:0]  right_shift;
    logic [11:0] scaled;
    logic        subnormal_up;
    logic [3:0]  subnormal_code;

    assign right_shift = 4'(-(exponent + 6'sd5));
    assign scaled = {1'b1, quotient, 7'd0} >> right_shift;
    assign subnormal_up = scaled[6] & ((|scaled[5:0]) | sticky | scaled[7]);
    assign subnormal_code = {1'b0, scaled[9:7]} + {3'd0, subnormal_up};

    always_ff @(posedge clk) begin
      if (zero) begin
        result[8*lane +: 8] <= 8'h00;
      end else if (exponent > 6'sd8) begin
        result[8*lane +: 8] <= {sign, 7'h7E};
      end else if (exponent >= -6'sd6) begin
        result[8*lane +: 8] <= (normal_code > 8'h7E) ? {sign, 7'h7E} : {sign, normal_code[6:0]};
      end else if (subnormal_code == 4'd0) begin
        result[8*lane +: 8] <= 8'h00;
      end else begin
        result[8*lane +: 8] <= {sign, 3'd0, subnormal_code};
      end
    end

  end

endmodule
