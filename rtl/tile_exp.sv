// Softmax exponent unit

module tile_exp #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_high,
  input  logic [31:0]          in_low,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_factor,
  output logic [7:0]           out_p,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // place both operands on the grid of 2^-21
  logic [7:0]         high_shift;
  logic [7:0]         low_shift;
  logic [46:0]        high_fixed;
  logic [46:0]        low_fixed;

  assign high_shift = 8'd152 - in_high[30:23];
  assign low_shift = 8'd152 - in_low[30:23];

  always_comb begin
    high_fixed = {1'b1, in_high[22:0], 23'd0} >> high_shift[5:0];
    if (in_high[30:23] == 8'd0 || high_shift > 8'd46) begin
      high_fixed = 47'd0;
    end
    low_fixed = {1'b1, in_low[22:0], 23'd0} >> low_shift[5:0];
    if (in_low[30:23] == 8'd0 || low_shift > 8'd46) begin
      low_fixed = 47'd0;
    end
  end

  // register the fixed-point operands
  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic                 s1_high_sign;
  logic                 s1_low_sign;
  logic [42:0]          s1_high;
  logic [42:0]          s1_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= in_tag;
    s1_high_sign <= in_high[31];
    s1_low_sign <= in_low[31];
    s1_high <= high_fixed[42:0];
    s1_low <= low_fixed[42:0];
  end

  // form the difference plus half a step of 2^-8
  logic signed [45:0] high_value;
  logic signed [45:0] low_value;
  logic signed [45:0] biased;

  assign high_value = s1_high_sign ? -$signed({3'd0, s1_high}) : $signed({3'd0, s1_high});
  assign low_value = s1_low_sign ? -$signed({3'd0, s1_low}) : $signed({3'd0, s1_low});
  assign biased = low_value - high_value + 46'sd4096;

  // round to 2^-8 with ties to even, then clamp to [-32768, 0]
  logic        in_range;
  logic        tie;
  logic [15:0] quotient;

  assign in_range = &biased[44:28];
  assign tie = (biased[12:0] == 13'd0);

  always_comb begin
    if (!biased[45]) begin
      quotient = 16'd0;
    end else if (!in_range) begin
      quotient = 16'h8000;
    end else begin
      quotient = {biased[28:14], biased[13] & ~tie};
    end
  end

  // register the quotient
  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [15:0]          s2_quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_quotient <= quotient;
  end

  // scale by log2(e) in units of 2^-12, in two parts
  // The constant product is too deep for one stage at SS, so q * 92 and q * 21 are registered
  // first and summed as q * 5909 = (q * 92) * 64 + q * 21 in the next stage.
  logic signed [28:0] part_high;
  logic signed [28:0] part_low;

  assign part_high = $signed(s2_quotient) * 29'sd92;
  assign part_low = $signed(s2_quotient) * 29'sd21;

  logic                 s2b_valid;
  logic [TAG_WIDTH-1:0] s2b_tag;
  logic signed [28:0]   s2b_high;
  logic signed [28:0]   s2b_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2b_valid <= 1'b0;
    end else begin
      s2b_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2b_tag <= s2_tag;
    s2b_high <= part_high;
    s2b_low <= part_low;
  end

  logic signed [28:0] scaled;

  assign scaled = (s2b_high <<< 6) + s2b_low;

  // register power and fraction
  logic                 s3_valid;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic signed [8:0]    s3_power;
  logic [6:0]           s3_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2b_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag <= s2b_tag;
    s3_power <= scaled[28:20];
    s3_fraction <= scaled[19:13];
  end

  // look up the mantissa of 2^(f/128)
  logic [6:0] mantissa;

  always_comb begin
    case (s3_fraction)
      7'd0: mantissa = 7'd0;
      7'd1: mantissa = 7'd1;
      7'd2: mantissa = 7'd1;
      7'd3: mantissa = 7'd2;
      7'd4: mantissa = 7'd3;
      7'd5: mantissa = 7'd4;
      7'd6: mantissa = 7'd4;
      7'd7: mantissa = 7'd5;
      7'd8: mantissa = 7'd6;
      7'd9: mantissa = 7'd6;
      7'd10: mantissa = 7'd7;
      7'd11: mantissa = 7'd8;
      7'd12: mantissa = 7'd9;
      7'd13: mantissa = 7'd9;
      7'd14: mantissa = 7'd10;
      7'd15: mantissa = 7'd11;
      7'd16: mantissa = 7'd12;
      7'd17: mantissa = 7'd12;
      7'd18: mantissa = 7'd13;
      7'd19: mantissa = 7'd14;
      7'd20: mantissa = 7'd15;
      7'd21: mantissa = 7'd15;
      7'd22: mantissa = 7'd16;
      7'd23: mantissa = 7'd17;
      7'd24: mantissa = 7'd18;
      7'd25: mantissa = 7'd19;
      7'd26: mantissa = 7'd19;
      7'd27: mantissa = 7'd20;
      7'd28: mantissa = 7'd21;
      7'd29: mantissa = 7'd22;
      7'd30: mantissa = 7'd23;
      7'd31: mantissa = 7'd23;
      7'd32: mantissa = 7'd24;
      7'd33: mantissa = 7'd25;
      7'd34: mantissa = 7'd26;
      7'd35: mantissa = 7'd27;
      7'd36: mantissa = 7'd28;
      7'd37: mantissa = 7'd28;
      7'd38: mantissa = 7'd29;
      7'd39: mantissa = 7'd30;
      7'd40: mantissa = 7'd31;
      7'd41: mantissa = 7'd32;
      7'd42: mantissa = 7'd33;
      7'd43: mantissa = 7'd34;
      7'd44: mantissa = 7'd34;
      7'd45: mantissa = 7'd35;
      7'd46: mantissa = 7'd36;
      7'd47: mantissa = 7'd37;
      7'd48: mantissa = 7'd38;
      7'd49: mantissa = 7'd39;
      7'd50: mantissa = 7'd40;
      7'd51: mantissa = 7'd41;
      7'd52: mantissa = 7'd42;
      7'd53: mantissa = 7'd43;
      7'd54: mantissa = 7'd43;
      7'd55: mantissa = 7'd44;
      7'd56: mantissa = 7'd45;
      7'd57: mantissa = 7'd46;
      7'd58: mantissa = 7'd47;
      7'd59: mantissa = 7'd48;
      7'd60: mantissa = 7'd49;
      7'd61: mantissa = 7'd50;
      7'd62: mantissa = 7'd51;
      7'd63: mantissa = 7'd52;
      7'd64: mantissa = 7'd53;
      7'd65: mantissa = 7'd54;
      7'd66: mantissa = 7'd55;
      7'd67: mantissa = 7'd56;
      7'd68: mantissa = 7'd57;
      7'd69: mantissa = 7'd58;
      7'd70: mantissa = 7'd59;
      7'd71: mantissa = 7'd60;
      7'd72: mantissa = 7'd61;
      7'd73: mantissa = 7'd62;
      7'd74: mantissa = 7'd63;
      7'd75: mantissa = 7'd64;
      7'd76: mantissa = 7'd65;
      7'd77: mantissa = 7'd66;
      7'd78: mantissa = 7'd67;
      7'd79: mantissa = 7'd68;
      7'd80: mantissa = 7'd69;
      7'd81: mantissa = 7'd70;
      7'd82: mantissa = 7'd72;
      7'd83: mantissa = 7'd73;
      7'd84: mantissa = 7'd74;
      7'd85: mantissa = 7'd75;
      7'd86: mantissa = 7'd76;
      7'd87: mantissa = 7'd77;
      7'd88: mantissa = 7'd78;
      7'd89: mantissa = 7'd79;
      7'd90: mantissa = 7'd80;
      7'd91: mantissa = 7'd82;
      7'd92: mantissa = 7'd83;
      7'd93: mantissa = 7'd84;
      7'd94: mantissa = 7'd85;
      7'd95: mantissa = 7'd86;
      7'd96: mantissa = 7'd87;
      7'd97: mantissa = 7'd88;
      7'd98: mantissa = 7'd90;
      7'd99: mantissa = 7'd91;
      7'd100: mantissa = 7'd92;
      7'd101: mantissa = 7'd93;
      7'd102: mantissa = 7'd94;
      7'd103: mantissa = 7'd96;
      7'd104: mantissa = 7'd97;
      7'd105: mantissa = 7'd98;
      7'd106: mantissa = 7'd99;
      7'd107: mantissa = 7'd100;
      7'd108: mantissa = 7'd102;
      7'd109: mantissa = 7'd103;
      7'd110: mantissa = 7'd104;
      7'd111: mantissa = 7'd105;
      7'd112: mantissa = 7'd107;
      7'd113: mantissa = 7'd108;
      7'd114: mantissa = 7'd109;
      7'd115: mantissa = 7'd111;
      7'd116: mantissa = 7'd112;
      7'd117: mantissa = 7'd113;
      7'd118: mantissa = 7'd115;
      7'd119: mantissa = 7'd116;
      7'd120: mantissa = 7'd117;
      7'd121: mantissa = 7'd118;
      7'd122: mantissa = 7'd120;
      7'd123: mantissa = 7'd121;
      7'd124: mantissa = 7'd123;
      7'd125: mantissa = 7'd124;
      7'd126: mantissa = 7'd125;
      7'd127: mantissa = 7'd127;
    endcase
  end

  // pack the factor, zero below 2^-126
  logic        factor_zero;
  logic [15:0] factor;

  assign factor_zero = (s3_power < -9'sd126);
  assign factor = factor_zero ? 16'd0 : {1'b0, 8'(s3_power + 9'sd127), mantissa};

  // round 2^8 times the factor onto the E4M3 grid
  logic        p_normal;
  logic [3:0]  p_shift;
  logic [7:0]  p_significand;
  logic [8:0]  p_half;
  logic [7:0]  p_integer;
  logic        p_guard;
  logic        p_sticky;
  logic [7:0]  p_sticky_mask;
  logic [6:0]  p_base;
  logic [7:0]  p_code;

  assign p_normal = (s3_power >= -9'sd14);
  assign p_significand = {1'b1, mantissa};

  always_comb begin
    if (p_normal) begin
      p_shift = 4'd4;
    end else if (s3_power < -9'sd18) begin
      p_shift = 4'd9;
    end else begin
      p_shift = 4'(-9'sd10 - s3_power);
    end
  end

  assign p_half = {p_significand, 1'b0} >> p_shift;
  assign p_integer = p_half[8:1];
  assign p_guard = p_half[0];
  assign p_sticky_mask = 8'((9'd1 << (p_shift - 4'd1)) - 9'd1);
  assign p_sticky = |(p_significand & p_sticky_mask);
  assign p_base = p_normal ? {4'(s3_power + 9'sd14), 3'd0} : 7'd0;
  assign p_code = {1'b0, p_base} + p_integer + {7'd0, p_guard & (p_sticky | p_integer[0])};

  // register the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= s3_tag;
    out_factor <= factor;
    out_p <= p_code;
  end

endmodule
