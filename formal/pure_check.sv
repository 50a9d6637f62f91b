// Results of the arithmetic units as functions of their operands
//
// Each unit is a pipeline. Two copies start from free, independent states and take the same
// operands in the first cycle only; in every other cycle their operands are free and
// independent. Their results agree once the first operands have passed the whole pipeline, so
// a result depends on the operands of one cycle and on nothing else. The engine's four-lane
// divider is compared lane by lane, one lane per run, with the one-lane divider that division_check proves.
// Only the cycle after the pipeline carries an assertion, so a bounded run of that depth from
// the free start covers every state. ADD, MUL and DIV choose the unit and LANE the divider's
// lane; EARLY moves the assertion one cycle ahead, where the free start still shows, so that copy must fail.
module pure_check (
  input logic        clk,
  input logic [31:0] add_a,
  input logic [31:0] add_b,
  input logic [31:0] add_a_other,
  input logic [31:0] add_b_other,
  input logic [31:0] mul_a,
  input logic [15:0] mul_b,
  input logic [31:0] mul_a_other,
  input logic [15:0] mul_b_other,
  input logic [127:0] div_numerator,
  input logic [31:0] div_denominator,
  input logic [127:0] div_numerator_other,
  input logic [31:0] div_denominator_other,
  input logic        rst_n,
  input logic        rst_n_other,
  input logic        in_valid,
  input logic [3:0]  in_valid_other,
  input logic [8:0]  in_tag,
  input logic [3:0]  in_tag_other
);
  logic [3:0] age = 4'd0;
  always_ff @(posedge clk) if (age != 4'd15) age <= age + 4'd1;

  logic start;
  assign start = (age == 4'd0);

  // adder
  logic [31:0] add_sum;
  logic [31:0] add_sum_copy;

  fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(add_sum)
  );

  fp32_add u_add_copy (
    .clk(clk),
    .a(start ? add_a : add_a_other),
    .b(start ? add_b : add_b_other),
    .sum(add_sum_copy)
  );

  // multiplier
  logic [31:0] mul_product;
  logic [31:0] mul_product_copy;

  fp32_mul_bf16 u_mul (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .product(mul_product)
  );

  fp32_mul_bf16 u_mul_copy (
    .clk(clk),
    .a(start ? mul_a : mul_a_other),
    .b(start ? mul_b : mul_b_other),
    .product(mul_product_copy)
  );

  // the engine's divider against four one-lane dividers
  logic        div_out_valid;
  logic [8:0]  div_out_tag;
  logic [31:0] div_result;

  nlb_div_e8 #(
    .LANES(4),
    .TAG_WIDTH(9)
  ) u_div (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .numerator(div_numerator),
    .denominator(div_denominator),
    .out_valid(div_out_valid),
    .out_tag(div_out_tag),
    .result(div_result)
  );

  // LANE names the lane of the engine's divider under check
`ifndef LANE
`define LANE 0
`endif
  logic       lane_out_valid;
  logic [0:0] lane_out_tag;
  logic [7:0] lane_result;

  nlb_div_e8 #(
    .LANES(1),
    .TAG_WIDTH(1)
  ) u_div_lane (
    .clk(clk),
    .rst_n(rst_n_other),
    .in_valid(in_valid_other[0]),
    .in_tag(in_tag_other[0]),
    .numerator(start ? div_numerator[32*`LANE +: 32] : div_numerator_other[32*`LANE +: 32]),
    .denominator(start ? div_denominator : div_denominator_other),
    .out_valid(lane_out_valid),
    .out_tag(lane_out_tag),
    .result(lane_result)
  );

`ifdef EARLY
  localparam int EARLY_CYCLES = 1;
`else
  localparam int EARLY_CYCLES = 0;
`endif

  always_comb begin
`ifdef ADD
    if (age == 4'(4 - EARLY_CYCLES)) assert (add_sum == add_sum_copy);
`endif
`ifdef MUL
    if (age == 4'(3 - EARLY_CYCLES)) assert (mul_product == mul_product_copy);
`endif
`ifdef DIV
    if (age == 4'(12 - EARLY_CYCLES)) begin
      assert (div_result[8*`LANE +: 8] == lane_result);
    end
`endif
  end
endmodule
