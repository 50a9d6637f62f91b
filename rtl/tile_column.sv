// Dot-product column

module tile_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] ld_data,
  input  logic         ld_bank,
  input  logic [7:0]   ld_we,
  input  logic         ld_swap,
  input  logic         op_valid,
  input  logic [15:0]  op_select,
  input  logic [63:0]  op_stream,
  input  logic         op_first,
  input  logic         op_last,
  output logic         res_valid,
  output logic [31:0]  res_data
);

  localparam int LANES = 8;
  localparam int SUM_WIDTH = 44;
  localparam int TREE_WIDTH = 40;
  localparam int OFFSET_BIT = TREE_WIDTH - 1;

  // magnitude of an E4M3 code without its sign, in units of its exponent step
  function automatic logic [3:0] code_magnitude(input logic [6:0] code);
    return {code[6:3] != 4'd0, code[2:0]};
  endfunction

  // left shift that goes with the magnitude
  function automatic logic [3:0] code_shift(input logic [3:0] exponent);
    return (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;
  endfunction

  // sum output of a row of full adders
  function automatic logic [SUM_WIDTH-1:0] compress_sum(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  // carry output of a row of full adders, moved to its weight
  function automatic logic [SUM_WIDTH-1:0] compress_carry(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // leading zeros of a 64-bit word, 63 for an all-zero word
  function automatic logic [5:0] count_leading_zeros(input logic [63:0] value);
    logic [63:0] zero;
    logic [63:0][5:0] count;
    zero = ~value;
    count = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int group = 0; group < (64 >> level); group++) begin
        if (zero[2*group + 1]) begin
          count[group] = count[2*group] | 6'(1 << (level - 1));
        end else begin
          count[group] = count[2*group + 1];
        end
        zero[group] = zero[2*group + 1] & zero[2*group];
      end
    end
    return count[0];
  endfunction

  // gate the column clock
  // Every term of the enable comes from a flip-flop, so it settles early in the cycle and is stable while the gate latch is open.
  logic busy;
  logic clock_enable;
  logic column_clock;

  assign clock_enable = !rst_n || (|ld_we) || op_valid || busy;

  cell_clock_gate u_gate (
    .clk(clk),
    .en(clock_enable),
    .test_en(scan_en),
    .gclk(column_clock)
  );

  // steer the load halves to even and odd slots
  logic [1:0][63:0] load_half;

  assign load_half[0] = ld_swap ? ld_data[127:64] : ld_data[63:0];
  assign load_half[1] = ld_swap ? ld_data[63:0] : ld_data[127:64];

  // write the held slots
  logic [1:0][7:0][63:0] held;

  always_ff @(posedge column_clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (ld_we[slot] && ld_bank == 1'(bank)) begin
          held[bank][slot] <= load_half[slot % 2];
        end
      end
    end
  end

  // read the held slot, bank 1 above bank 0, or zero when no slot is selected
  logic [63:0] held_word;

  always_comb begin
    held_word = '0;
    for (int entry = 0; entry < 16; entry++) begin
      held_word = held_word | (held[entry / 8][entry % 8] & {64{op_select[entry]}});
    end
  end

  // decode and multiply each lane
  logic [LANES-1:0][7:0] lane_product;
  logic [LANES-1:0][4:0] lane_shift;
  logic [LANES-1:0] lane_negative;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_product[lane] = 8'(code_magnitude(held_word[8*lane +: 7])) * 8'(code_magnitude(op_stream[8*lane +: 7]));
      lane_shift[lane] = 5'(code_shift(held_word[8*lane + 3 +: 4])) + 5'(code_shift(op_stream[8*lane + 3 +: 4]));
      lane_negative[lane] = (held_word[8*lane + 7] ^ op_stream[8*lane + 7]) && (held_word[8*lane +: 7] != 7'd0) && (op_stream[8*lane +: 7] != 7'd0);
    end
  end

  // register the products
  logic [LANES-1:0][7:0] product;
  logic [LANES-1:0][4:0] product_shift;
  logic [LANES-1:0] product_negative;
  logic product_valid;
  logic product_first;
  logic product_last;

  always_ff @(posedge column_clock) begin
    product <= lane_product;
    product_shift <= lane_shift;
    product_negative <= lane_negative;
    product_valid <= rst_n && op_valid;
    product_first <= op_first;
    product_last <= op_last;
  end

  // A negative product enters as its ones' complement with an inverted sign bit at 2^36, so no row needs sign extension.
  // The missing ones of the complements come in as a count on a ninth row.
  logic [LANES-1:0][35:0] aligned;
  logic [LANES:0][SUM_WIDTH-1:0] row;
  logic [3:0] negative_count;

  always_comb begin
    negative_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      aligned[lane] = 36'(product[lane]) << product_shift[lane];
      row[lane] = SUM_WIDTH'({~product_negative[lane], aligned[lane] ^ {36{product_negative[lane]}}});
      negative_count = negative_count + 4'(product_negative[lane]);
    end
    row[LANES] = SUM_WIDTH'(negative_count);
  end

  // compress nine rows to two
  logic [5:0][SUM_WIDTH-1:0] level1;
  logic [3:0][SUM_WIDTH-1:0] level2;
  logic [2:0][SUM_WIDTH-1:0] level3;
  logic [1:0][SUM_WIDTH-1:0] level4;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = compress_sum(row[3*group], row[3*group + 1], row[3*group + 2]);
      level1[2*group + 1] = compress_carry(row[3*group], row[3*group + 1], row[3*group + 2]);
    end
    level2[0] = compress_sum(level1[0], level1[1], level1[2]);
    level2[1] = compress_carry(level1[0], level1[1], level1[2]);
    level2[2] = compress_sum(level1[3], level1[4], level1[5]);
    level2[3] = compress_carry(level1[3], level1[4], level1[5]);
    level3[0] = compress_sum(level2[0], level2[1], level2[2]);
    level3[1] = compress_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = compress_sum(level3[0], level3[1], level3[2]);
    level4[1] = compress_carry(level3[0], level3[1], level3[2]);
  end

  // Bit 39 of the sum and bits 0 and 1 of the carry are always 0 after this tree, so they get no flip-flop.
  logic [TREE_WIDTH-2:0] partial_sum;
  logic [TREE_WIDTH-1:2] partial_carry;
  logic partial_valid;
  logic partial_first;
  logic partial_last;

  always_ff @(posedge column_clock) begin
    partial_sum <= level4[0][TREE_WIDTH-2:0];
    partial_carry <= level4[1][TREE_WIDTH-1:2];
    partial_valid <= rst_n && product_valid;
    partial_first <= product_first;
    partial_last <= product_last;
  end

  // merge the partial sum into the accumulator
  logic [SUM_WIDTH-1:0] accumulator;
  logic [SUM_WIDTH-1:0] accumulator_base;
  logic [SUM_WIDTH-1:0] merge_sum;
  logic [SUM_WIDTH-1:0] merge_carry;
  logic [SUM_WIDTH-1:OFFSET_BIT] offset_sum;
  logic [SUM_WIDTH-1:OFFSET_BIT+1] offset_carry;
  logic [SUM_WIDTH-1:0] accumulator_next;

  assign accumulator_base = partial_first ? '0 : accumulator;
  assign merge_sum = compress_sum(accumulator_base, SUM_WIDTH'(partial_sum), SUM_WIDTH'({partial_carry, 2'b00}));
  assign merge_carry = compress_carry(accumulator_base, SUM_WIDTH'(partial_sum), SUM_WIDTH'({partial_carry, 2'b00}));

  // The eight sign bits add 2^39 to every partial sum. Adding the ones of -2^39 in bits 39 to 43 takes it off again.
  always_comb begin
    for (int position = OFFSET_BIT; position < SUM_WIDTH; position++) begin
      offset_sum[position] = !(merge_sum[position] ^ merge_carry[position]);
      if (position + 1 < SUM_WIDTH) begin
        offset_carry[position + 1] = merge_sum[position] | merge_carry[position];
      end
    end
  end

  assign accumulator_next = {offset_sum, merge_sum[OFFSET_BIT-1:0]} + {offset_carry, 1'b0, merge_carry[OFFSET_BIT-1:0]};

  // accumulate
  logic accumulator_done;

  always_ff @(posedge column_clock) begin
    if (partial_valid) begin
      accumulator <= accumulator_next;
    end
    accumulator_done <= rst_n && partial_valid && partial_last;
  end

  // take the magnitude and count its leading zeros
  logic accumulator_negative;
  logic [SUM_WIDTH-2:0] accumulator_magnitude;
  logic [5:0] leading_zeros;

  assign accumulator_negative = accumulator[SUM_WIDTH-1];
  assign accumulator_magnitude = (accumulator[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){accumulator_negative}}) + (SUM_WIDTH-1)'(accumulator_negative);
  assign leading_zeros = count_leading_zeros({accumulator_magnitude, (64 - SUM_WIDTH + 1)'(0)});

  // register the magnitude and its shift
  logic [SUM_WIDTH-2:0] normal_magnitude;
  logic [5:0] normal_shift;
  logic normal_negative;
  logic normal_valid;

  always_ff @(posedge column_clock) begin
    normal_magnitude <= accumulator_magnitude;
    normal_shift <= leading_zeros;
    normal_negative <= accumulator_negative;
    normal_valid <= rst_n && accumulator_done;
  end

  // normalize, leaving bit 42 clear only for a zero sum
  logic [SUM_WIDTH-2:0] shifted;
  logic [22:0] fraction;
  logic guard;
  logic sticky;

  assign shifted = normal_magnitude << normal_shift;
  assign fraction = shifted[41:19];
  assign guard = shifted[18];
  assign sticky = |shifted[17:0];

  // round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic [7:0] exponent;

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);

  // The sum is in units of 2^-18, so a leading one at bit 42 has the biased exponent 151.
  assign exponent = rounded[23] ? 8'd152 - 8'(normal_shift) : 8'd151 - 8'(normal_shift);

  // register the result
  always_ff @(posedge column_clock) begin
    res_data <= shifted[42] ? {normal_negative, exponent, rounded[22:0]} : 32'd0;
    res_valid <= rst_n && normal_valid;
  end

  // keep the clock while any stage holds an op
  assign busy = product_valid || partial_valid || accumulator_done || normal_valid || res_valid;

endmodule
