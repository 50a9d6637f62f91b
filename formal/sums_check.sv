// Engine sums around a near-zero tile value
module sums_check (
  input logic clk,
  input logic [31:0] tile_value,
  input logic [31:0] other,
  input logic swap,
  input logic [7:0] limit
);
  logic [31:0] sum;

  // The reduction adds (0 + 1) + (2 + 3), so tile 1's value, real or changed, meets the others
  // on either input of an adder.
  fp32_add u_add (
    .clk(clk),
    .a(swap ? other : tile_value),
    .b(swap ? tile_value : other),
    .sum(sum)
  );

  // hold the operands for the whole trace
  logic started = 1'b0;
  logic [31:0] last_tile_value;
  logic [31:0] last_other;
  logic last_swap;
  logic [7:0] last_limit;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_tile_value <= tile_value;
    last_other <= other;
    last_swap <= swap;
    last_limit <= limit;
  end

  always_comb begin
    if (started) begin
      assume (tile_value == last_tile_value);
      assume (other == last_other);
      assume (swap == last_swap);
      assume (limit == last_limit);
    end
  end

  // wait for the adder's result
  logic [2:0] age = 3'd0;
  always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  logic [8:0] tile_exponent;
  logic [8:0] other_exponent;
  logic [8:0] sum_exponent;

  assign tile_exponent = {1'b0, tile_value[30:23]};
  assign other_exponent = {1'b0, other[30:23]};
  assign sum_exponent = {1'b0, sum[30:23]};

  always_comb begin
    if (age >= 3'd5 && limit <= 8'd200 && tile_exponent <= {1'b0, limit}) begin
      // a value 26 binades above the limit absorbs the tile's value
`ifdef CLOSE
      if (other_exponent >= {1'b0, limit} + 9'd25 && other_exponent != 9'd255) begin
`else
      if (other_exponent >= {1'b0, limit} + 9'd26 && other_exponent != 9'd255) begin
`endif
        assert (sum == other);
      end

      // below that, the sum stays below it too
      if (other_exponent <= {1'b0, limit} + 9'd25) begin
        assert (sum_exponent <= {1'b0, limit} + 9'd25);
      end
    end
  end
endmodule
