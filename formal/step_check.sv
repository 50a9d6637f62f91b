// Tile rescale step with a flushed or tiny factor
module step_check (
  input logic clk,
  input logic [31:0] old_value,
  input logic [15:0] factor,
  input logic [31:0] scaled,
  input logic [31:0] term,
  input logic [7:0] blocks
);
  logic [31:0] product;
  logic [31:0] sum;

  // The tile forms add(mul(old, factor), term), with term the P sum or the weighted values of
  // the key block. Each unit is checked alone, and scaled stands for any product.
  fp32_mul_bf16 u_mul (
    .clk(clk),
    .a(old_value),
    .b(factor),
    .product(product)
  );

  fp32_add u_add (
    .clk(clk),
    .a(scaled),
    .b(term),
    .sum(sum)
  );

  // hold the operands for the whole trace
  logic started = 1'b0;
  logic [31:0] last_old_value;
  logic [15:0] last_factor;
  logic [31:0] last_scaled;
  logic [31:0] last_term;
  logic [7:0] last_blocks;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_old_value <= old_value;
    last_factor <= factor;
    last_scaled <= scaled;
    last_term <= term;
    last_blocks <= blocks;
  end

  always_comb begin
    if (started) begin
      assume (old_value == last_old_value);
      assume (factor == last_factor);
      assume (scaled == last_scaled);
      assume (term == last_term);
      assume (blocks == last_blocks);
    end
  end

  // wait until both units show results of the held operands
  logic [2:0] age = 3'd0;
  always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  // bound on a value after n key blocks, n times 2^25
  function automatic logic [30:0] block_bound(input logic [8:0] count);
    logic [30:0] bound;
    bound = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (count[bit_index]) begin
        bound = {8'(8'd152 + 8'(bit_index)), 23'((32'(count) << (23 - bit_index)) & 32'h7fffff)};
      end
    end
    return bound;
  endfunction

  logic [7:0] old_exponent;
  logic [7:0] factor_exponent;
  logic [7:0] scaled_exponent;
  logic [7:0] term_exponent;

  assign old_exponent = old_value[30:23];
  assign factor_exponent = factor[14:7];
  assign scaled_exponent = scaled[30:23];
  assign term_exponent = term[30:23];

  always_comb begin
    if (age >= 3'd5) begin
      // a factor in [0, 1] never raises a value below 2^34
      if (!factor[15] && factor <= 16'h3f80 && old_exponent <= 8'd160) begin
        assert (product[30:0] <= old_value[30:0]);
      end

      // a factor below 2^-110 takes a value below 2^34 under 2^-76
`ifdef WIDE
      if (factor_exponent <= 8'd16 && old_exponent <= 8'd161) begin
`else
      if (factor_exponent <= 8'd16 && old_exponent <= 8'd160) begin
`endif
        assert (product[30:23] <= 8'd50);
      end

      // a flushed factor gives +0
      if (factor == 16'd0) begin
        assert (product == 32'd0);
      end

      // a term of at least 2^-18 absorbs a product below 2^-76
      if (scaled_exponent <= 8'd50 && term_exponent >= 8'd109 && term_exponent != 8'd255) begin
        assert (sum == term);
      end

      // a zero term passes the product on, or flushes it
      if (term == 32'd0) begin
        assert (sum == ((scaled_exponent == 8'd0) ? 32'd0 : scaled));
      end

      // a zero product passes the term on, or flushes it, as when a lane outside the entry is
      // written back unchanged
      if (scaled == 32'd0) begin
        assert (sum == ((term_exponent == 8'd0) ? 32'd0 : term));
      end

      // a term of at most 2^25 raises the bound of n blocks to that of n + 1
      if (blocks != 8'd255 && scaled[30:0] <= block_bound(9'(blocks)) && term[30:0] <= 31'h4c000000) begin
        assert (sum[30:0] <= block_bound(9'(blocks) + 9'd1));
      end
    end
  end
endmodule
