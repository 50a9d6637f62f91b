// Range of the terms that the tile's rescale step adds
//
// chain_check takes as given that a weighted value or a P sum is +0 or has a magnitude from
// 2^-18 to 2^25. Here the converters that form them show it for every value of the registers
// that feed them: a column's dot product (tile_column) and the P sum (tile_softmax). The
// column's clock gate is replaced by the clock itself, which lets every register change in
// every cycle and so covers at least every state the gated column reaches. The P sum is
// checked on the softmax at two columns, as the tile builds it. TIGHT moves a bound by one
// step that a value reaches (the column's upper bound, the P sum's lower), so that copy must
// fail.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

module terms_check (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [127:0] ld_data,
  input logic         ld_bank,
  input logic [7:0]   ld_we,
  input logic         ld_swap,
  input logic         op_valid,
  input logic [15:0]  op_select,
  input logic [63:0]  op_stream,
  input logic         op_first,
  input logic         op_last
);
  logic        res_valid;
  logic [31:0] res_data;

  tile_column u_column (.*);

  // wait until the result register holds a value formed from the accumulator
  logic [1:0] age = 2'd0;
  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;

`ifdef TIGHT
  localparam logic [30:0] HIGHEST = 31'h4bffffff;
`else
  localparam logic [30:0] HIGHEST = 31'h4c000000;
`endif

  always_comb begin
    if (age >= 2'd2) begin
      assert (res_data == 32'd0 || (res_data[30:23] >= 8'd109 && res_data[30:0] <= HIGHEST));
    end
  end
endmodule

module psum_terms_check (
  input logic              clk,
  input logic              rst_n,
  input logic [1:0]        sc_valid,
  input logic [1:0][31:0]  sc_data,
  input logic [1:0]        sc_row,
  input logic [5:0]        sc_key0,
  input logic              grp_start,
  input logic [2:0]        grp_index,
  input logic              grp_first_block,
  input logic              grp_scores_done,
  input logic              rmax_in_valid,
  input logic [31:0]       rmax_in,
  input logic              exp_start,
  input logic [2:0]        exp_group,
  input logic              exp_first_block,
  input logic              p_rd_bank,
  input logic [1:0]        p_rd_row,
  input logic [2:0]        p_rd_chunk,
  input logic              rs_valid,
  input logic [4:0]        rs_row,
  input logic              rs_first,
  input logic [31:0]       rs_old,
  input logic [31:0]       rs_pv,
  input logic [15:0]       rs_tag,
  input logic [4:0]        l_rd_row
);
  logic        rmax_out_valid;
  logic [31:0] rmax_out;
  logic        exp_done;
  logic [63:0] p_rd_data;
  logic        rs_out_valid;
  logic [31:0] rs_out;
  logic [15:0] rs_out_tag;
  logic [31:0] l_rd_data;

  tile_softmax #(
    .COLUMNS(2)
  ) u_softmax (.*);

  // wait until the converted P sum is formed from the P sum registers
  logic [1:0] age = 2'd0;
  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;

`ifdef TIGHT
  localparam logic [7:0] LOWEST = 8'd119;
`else
  localparam logic [7:0] LOWEST = 8'd118;
`endif

  // a P sum is +0 or positive from 2^-9 to below 2^15, inside the range that chain_check takes
  always_comb begin
    if (age >= 2'd2) begin
      assert (u_softmax.sum_new == 32'd0 ||
              (!u_softmax.sum_new[31] && u_softmax.sum_new[30:23] >= LOWEST && u_softmax.sum_new[30:23] <= 8'd141));
    end
  end
endmodule
