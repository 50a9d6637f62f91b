// Attention tile

module nlb_tile #(
  parameter int NLB_COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dn_valid,
  input  logic [2:0]   dn_kind,
  input  logic [255:0] dn_data,
  output logic [3:0]   dn_credit,

  output logic         up_valid,
  output logic [2:0]   up_kind,
  output logic [127:0] up_data,
  input  logic         up_ready,

  output logic         rmax_out_valid,
  output logic [31:0]  rmax_out,
  input  logic         rmax_in_valid,
  input  logic [31:0]  rmax_in
);

  localparam int COLUMNS = NLB_COLUMNS;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register the row-max ports
  logic rmax_in_valid_q;
  logic [31:0] rmax_in_q;
  logic softmax_rmax_valid;
  logic [31:0] softmax_rmax;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rmax_in_valid_q <= 1'b0;
      rmax_out_valid <= 1'b0;
    end else begin
      rmax_in_valid_q <= rmax_in_valid;
      rmax_out_valid <= softmax_rmax_valid;
    end
    rmax_in_q <= rmax_in;
    rmax_out <= softmax_rmax;
  end

  // memories and downlink
  logic cmd_valid;
  logic [2:0] cmd_kind;
  logic [255:0] cmd_data;
  logic cmd_pop;
  logic y_ready;
  logic release_q;
  logic release_k;
  logic release_v;
  logic [1:0] k_loaded;
  logic [1:0] v_loaded;
  logic q_writing;
  logic q_rd_en;
  logic [7:0] q_rd_addr;
  logic [63:0] q_rd_data;
  logic k_rd_en;
  logic k_rd_buffer;
  logic [7:0] k_rd_addr;
  logic [127:0] k_rd_data;
  logic v_rd_en;
  logic v_rd_buffer;
  logic [7:0] v_rd_addr;
  logic [127:0] v_rd_data;
  logic [1:0] acc_ce;
  logic [1:0] acc_we;
  logic [1:0][7:0] acc_addr;
  logic [1:0][127:0] acc_wdata;
  logic [1:0][127:0] acc_rdata;

  tile_mem u_mem (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .dn_valid(dn_valid),
    .dn_kind(dn_kind),
    .dn_data(dn_data),
    .dn_credit(dn_credit),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .cmd_pop(cmd_pop),
    .y_ready(y_ready),
    .release_q(release_q),
    .release_k(release_k),
    .release_v(release_v),
    .k_loaded(k_loaded),
    .v_loaded(v_loaded),
    .q_writing(q_writing),
    .q_rd_en(q_rd_en),
    .q_rd_addr(q_rd_addr),
    .q_rd_data(q_rd_data),
    .k_rd_en(k_rd_en),
    .k_rd_buffer(k_rd_buffer),
    .k_rd_addr(k_rd_addr),
    .k_rd_data(k_rd_data),
    .v_rd_en(v_rd_en),
    .v_rd_buffer(v_rd_buffer),
    .v_rd_addr(v_rd_addr),
    .v_rd_data(v_rd_data),
    .acc_ce(acc_ce),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  // dot-product array
  logic [127:0] ld_data;
  logic ld_bank;
  logic [COLUMNS-1:0][7:0] ld_we;
  logic [COLUMNS-1:0] ld_swap;
  logic op_valid;
  logic [COLUMNS-1:0] op_col_en;
  logic op_bank;
  logic [2:0] op_slot;
  logic [63:0] op_stream;
  logic op_first;
  logic op_last;
  logic [15:0] op_tag;
  logic [COLUMNS-1:0] res_valid;
  logic [COLUMNS-1:0][31:0] res_data;
  logic [15:0] res_tag;

  tile_array #(
    .COLUMNS(COLUMNS)
  ) u_array (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ld_data(ld_data),
    .ld_bank(ld_bank),
    .ld_we(ld_we),
    .ld_swap(ld_swap),
    .op_valid(op_valid),
    .op_col_en(op_col_en),
    .op_bank(op_bank),
    .op_slot(op_slot),
    .op_stream(op_stream),
    .op_first(op_first),
    .op_last(op_last),
    .op_tag(op_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_tag(res_tag)
  );

  // online softmax
  logic [COLUMNS-1:0] sc_valid;
  logic [COLUMNS-1:0][31:0] sc_data;
  logic [1:0] sc_row;
  logic [5:0] sc_key0;
  logic grp_start;
  logic [2:0] grp_index;
  logic grp_first_block;
  logic grp_scores_done;
  logic exp_start;
  logic [2:0] exp_group;
  logic exp_first_block;
  logic exp_done;
  logic p_rd_bank;
  logic [1:0] p_rd_row;
  logic [2:0] p_rd_chunk;
  logic [63:0] p_rd_data;
  logic rs_valid;
  logic [4:0] rs_row;
  logic rs_first;
  logic [31:0] rs_old;
  logic [31:0] rs_pv;
  logic [15:0] rs_tag;
  logic rs_out_valid;
  logic [31:0] rs_out;
  logic [15:0] rs_out_tag;
  logic [4:0] l_rd_row;
  logic [31:0] l_rd_data;

  tile_softmax #(
    .COLUMNS(COLUMNS)
  ) u_softmax (
    .clk(clk),
    .rst_n(reset_n),
    .sc_valid(sc_valid),
    .sc_data(sc_data),
    .sc_row(sc_row),
    .sc_key0(sc_key0),
    .grp_start(grp_start),
    .grp_index(grp_index),
    .grp_first_block(grp_first_block),
    .grp_scores_done(grp_scores_done),
    .rmax_out_valid(softmax_rmax_valid),
    .rmax_out(softmax_rmax),
    .rmax_in_valid(rmax_in_valid_q),
    .rmax_in(rmax_in_q),
    .exp_start(exp_start),
    .exp_group(exp_group),
    .exp_first_block(exp_first_block),
    .exp_done(exp_done),
    .p_rd_bank(p_rd_bank),
    .p_rd_row(p_rd_row),
    .p_rd_chunk(p_rd_chunk),
    .p_rd_data(p_rd_data),
    .rs_valid(rs_valid),
    .rs_row(rs_row),
    .rs_first(rs_first),
    .rs_old(rs_old),
    .rs_pv(rs_pv),
    .rs_tag(rs_tag),
    .rs_out_valid(rs_out_valid),
    .rs_out(rs_out),
    .rs_out_tag(rs_out_tag),
    .l_rd_row(l_rd_row),
    .l_rd_data(l_rd_data)
  );

  // control and uplink
  tile_ctrl #(
    .COLUMNS(COLUMNS)
  ) u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .cmd_pop(cmd_pop),
    .y_ready(y_ready),
    .release_q(release_q),
    .release_k(release_k),
    .release_v(release_v),
    .k_loaded(k_loaded),
    .v_loaded(v_loaded),
    .q_writing(q_writing),
    .q_rd_en(q_rd_en),
    .q_rd_addr(q_rd_addr),
    .q_rd_data(q_rd_data),
    .k_rd_en(k_rd_en),
    .k_rd_buffer(k_rd_buffer),
    .k_rd_addr(k_rd_addr),
    .k_rd_data(k_rd_data),
    .v_rd_en(v_rd_en),
    .v_rd_buffer(v_rd_buffer),
    .v_rd_addr(v_rd_addr),
    .v_rd_data(v_rd_data),
    .acc_ce(acc_ce),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .ld_data(ld_data),
    .ld_bank(ld_bank),
    .ld_we(ld_we),
    .ld_swap(ld_swap),
    .op_valid(op_valid),
    .op_col_en(op_col_en),
    .op_bank(op_bank),
    .op_slot(op_slot),
    .op_stream(op_stream),
    .op_first(op_first),
    .op_last(op_last),
    .op_tag(op_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_tag(res_tag),
    .sc_valid(sc_valid),
    .sc_data(sc_data),
    .sc_row(sc_row),
    .sc_key0(sc_key0),
    .grp_start(grp_start),
    .grp_index(grp_index),
    .grp_first_block(grp_first_block),
    .grp_scores_done(grp_scores_done),
    .rmax_in_valid(rmax_in_valid_q),
    .exp_start(exp_start),
    .exp_group(exp_group),
    .exp_first_block(exp_first_block),
    .exp_done(exp_done),
    .p_rd_bank(p_rd_bank),
    .p_rd_row(p_rd_row),
    .p_rd_chunk(p_rd_chunk),
    .p_rd_data(p_rd_data),
    .rs_valid(rs_valid),
    .rs_row(rs_row),
    .rs_first(rs_first),
    .rs_old(rs_old),
    .rs_pv(rs_pv),
    .rs_tag(rs_tag),
    .rs_out_valid(rs_out_valid),
    .rs_out(rs_out),
    .rs_out_tag(rs_out_tag),
    .l_rd_row(l_rd_row),
    .l_rd_data(l_rd_data),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .up_ready(up_ready)
  );

endmodule
