// Normalization of a near-zero sum
module division_check (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic [31:0] numerator,
  input logic [31:0] denominator
);
  logic out_valid;
  logic [0:0] out_tag;
  logic [7:0] result;

  nlb_div_e8 #(
    .LANES(1),
    .TAG_WIDTH(1)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_tag(1'b0),
    .numerator(numerator),
    .denominator(denominator),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .result(result)
  );

  // hold the operands for the whole trace
  logic started = 1'b0;
  logic [31:0] last_numerator;
  logic [31:0] last_denominator;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_numerator <= numerator;
    last_denominator <= denominator;
  end

  always_comb begin
    if (started) begin
      assume (numerator == last_numerator);
      assume (denominator == last_denominator);
    end
  end

  // wait for the last stage
  logic [3:0] age = 4'd0;
  always_ff @(posedge clk) if (age != 4'd15) age <= age + 4'd1;

  // Check that a sum below 2^-2 over a row sum of at least 256 gives y = 0x00, because the
  // quotient stays below 2^-10, half the smallest E4M3 step.
  always_comb begin
    if (age >= 4'd13 && denominator[30:23] >= 8'd135 && denominator[30:23] != 8'd255) begin
`ifdef HIGH
      if (numerator[30:23] <= 8'd125) begin
`else
      if (numerator[30:23] <= 8'd124) begin
`endif
        assert (result == 8'h00);
      end
    end
  end
endmodule
