// Rescale factor under the changed flush test
module factor_check (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic [31:0] in_high,
  input logic [31:0] in_low,
  input logic [7:0] in_tag
);
  logic out_valid;
  logic [15:0] out_factor;
  logic [7:0] out_p;
  logic [7:0] out_tag;

  tile_exp dut (.*);

  // wait until the stages hold values formed from the inputs
  logic [2:0] age = 3'd0;
  always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  // Form the factor as the changed test does, with bit 4 of the power read as 0. Clearing a bit
  // never raises the power, so the changed test flushes every factor that the real one does.
  logic changed_zero;
  logic [15:0] changed_factor;
  assign changed_zero = ($signed(dut.s3_power & 9'h1ef) < -9'sd126);
  assign changed_factor = changed_zero ? 16'd0 : dut.factor;

  logic [7:0] exponent;
  assign exponent = dut.factor[14:7];

  always_comb begin
    if (age >= 3'd4) begin
      // every factor lies in [0, 1], and only a power below -126 flushes it
      assert (dut.factor <= 16'h3f80);
      assert (dut.factor != 16'd0 || dut.s3_power < -9'sd126);
      // the changed test differs only where it flushes a factor of 2^-112 or 2^-111
`ifdef ONE_BINADE
      assert (changed_factor == dut.factor || (exponent == 8'd16 && changed_factor == 16'd0));
`else
      assert (changed_factor == dut.factor || ((exponent == 8'd15 || exponent == 8'd16) && changed_factor == 16'd0));
`endif
    end
  end
endmodule
