// Aoudad-NLB engine

module nlb_engine #(
  parameter int NLB_COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [511:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  // domain resets
  logic core_rst_n;
  logic apb_rst_n;

  nlb_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  nlb_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_raw(presetn),
    .test_mode(test_mode),
    .rst_n_sync(apb_rst_n)
  );

  // register file and crossings
  logic        apb_start;
  logic [1:0]  apb_kind;
  logic [15:0] apb_count;
  logic        start_pending;
  logic        start_acked;
  logic        snap_landed;
  logic        snap_busy;
  logic        snap_fresh;
  logic        core_start;
  logic        core_pending;
  logic        snapshot_busy;
  logic [1:0]  core_kind;
  logic [15:0] core_count;
  logic        core_busy;
  logic        core_fresh;

  nlb_regs u_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .start(apb_start),
    .job_kind(apb_kind),
    .job_count(apb_count),
    .start_pending(start_pending),
    .start_acked(start_acked),
    .snap_landed(snap_landed),
    .snap_busy(snap_busy),
    .snap_fresh(snap_fresh)
  );

  nlb_cfg_cdc u_cfg_cdc (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_start(apb_start),
    .apb_kind(apb_kind),
    .apb_count(apb_count),
    .apb_pending(start_pending),
    .apb_acked(start_acked),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_busy(core_busy),
    .core_start(core_start),
    .core_pending(core_pending),
    .core_kind(core_kind),
    .core_count(core_count)
  );

  // The sequencer raises busy a cycle after the start, so the snapshot also counts a start that
  // is taken or about to be.
  assign snapshot_busy = core_busy | core_start | core_pending;

  nlb_status_cdc u_status_cdc (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_landed(snap_landed),
    .apb_busy(snap_busy),
    .apb_fresh(snap_fresh),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_busy(snapshot_busy),
    .core_fresh(core_fresh)
  );

  // sequencer
  logic [3:0]   up_valid;
  logic [11:0]  up_kind;
  logic          job_start;
  logic [1:0]    job_kind;
  logic [7:0]    job_groups;
  logic [7:0]    job_kblocks;
  logic          group_ready;
  logic          block_ready;
  logic          input_done;
  logic          output_done;
  logic [3:0]    credit_q;
  logic [3:0]    credit_cmd;
  logic [3:0]    credit_k;
  logic [3:0]    credit_v;
  logic [7:0]    y_words;
  logic          y_buffer;
  logic          y_write_next;
  logic          y_write;
  logic [7:0]    y_address;
  logic [127:0]  y_data;
  logic          seq_read;
  logic          seq_buffer;
  logic [7:0]    seq_address;
  logic [255:0]  res_rdata;
  logic          wt_write;
  logic [1:0]    wt_set;
  logic [7:0]    wt_address;
  logic [255:0]  wt_data;
  logic [3:0]    wt_ce;
  logic          wt_we;
  logic [7:0]    wt_addr;
  logic [255:0]  wt_wdata;
  logic [1023:0] wt_rdata;
  logic [3:0]    seq_valid;
  logic [2:0]    seq_kind;
  logic [255:0]  seq_data;

  nlb_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(core_start),
    .start_kind(core_kind),
    .start_count(core_count),
    .busy(core_busy),
    .fresh(core_fresh),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_groups(job_groups),
    .job_kblocks(job_kblocks),
    .group_ready(group_ready),
    .block_ready(block_ready),
    .input_done(input_done),
    .output_done(output_done),
    .credit_cmd(credit_cmd),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .y_words(y_words),
    .y_buffer(y_buffer),
    .y_write_next(y_write_next),
    .res_read(seq_read),
    .res_buffer(seq_buffer),
    .res_address(seq_address),
    .res_rdata(res_rdata),
    .wt_write(wt_write),
    .wt_set(wt_set),
    .wt_address(wt_address),
    .wt_data(wt_data),
    .wt_ce(wt_ce),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_rdata(wt_rdata),
    .seq_valid(seq_valid),
    .seq_kind(seq_kind),
    .seq_data(seq_data)
  );

  // ingress
  logic [3:0]    ingress_valid;
  logic [11:0]   ingress_kind;
  logic [1023:0] ingress_data;
  logic          res_write;
  logic          res_buffer;
  logic [7:0]    res_address;
  logic [127:0]  res_data;
  logic [1:0]    res_release;

  nlb_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_groups(job_groups),
    .job_kblocks(job_kblocks),
    .seq_valid(seq_valid),
    .dn_valid(ingress_valid),
    .dn_kind(ingress_kind),
    .dn_data(ingress_data),
    .credit_q(credit_q),
    .credit_k(credit_k),
    .credit_v(credit_v),
    .wt_write(wt_write),
    .wt_set(wt_set),
    .wt_address(wt_address),
    .wt_data(wt_data),
    .res_write(res_write),
    .res_buffer(res_buffer),
    .res_address(res_address),
    .res_data(res_data),
    .res_release(res_release),
    .group_ready(group_ready),
    .block_ready(block_ready),
    .input_done(input_done)
  );

  // weight SRAMs (theta, phi, g, z)
  sram_256x256 u_wt0 (
    .clk(clk),
    .ce(wt_ce[0]),
    .we(wt_we),
    .addr(wt_addr),
    .wdata(wt_wdata),
    .rdata(wt_rdata[255:0])
  );

  sram_256x256 u_wt1 (
    .clk(clk),
    .ce(wt_ce[1]),
    .we(wt_we),
    .addr(wt_addr),
    .wdata(wt_wdata),
    .rdata(wt_rdata[511:256])
  );

  sram_256x256 u_wt2 (
    .clk(clk),
    .ce(wt_ce[2]),
    .we(wt_we),
    .addr(wt_addr),
    .wdata(wt_wdata),
    .rdata(wt_rdata[767:512])
  );

  sram_256x256 u_wt3 (
    .clk(clk),
    .ce(wt_ce[3]),
    .we(wt_we),
    .addr(wt_addr),
    .wdata(wt_wdata),
    .rdata(wt_rdata[1023:768])
  );

  // tiles and their stages
  logic [511:0] up_data;
  logic [3:0]   up_ready;
  logic [3:0]   rmax_valid;
  logic [127:0] rmax_key;
  logic         group_valid;
  logic [31:0]  group_key;

  assign scan_out[7:0] = 8'd0;

  // tile-side signals of the stages
  logic [3:0]        tile_rst_n;
  logic [3:0]        tile_dn_valid;
  logic [3:0][2:0]   tile_dn_kind;
  logic [3:0][255:0] tile_dn_data;
  logic [3:0][3:0]   tile_dn_credit;
  logic [3:0]        tile_up_valid;
  logic [3:0][2:0]   tile_up_kind;
  logic [3:0][127:0] tile_up_data;
  logic [3:0]        tile_up_ready;
  logic [3:0]        tile_rmax_out_valid;
  logic [3:0][31:0]  tile_rmax_out;
  logic [3:0]        tile_rmax_in_valid;
  logic [3:0][31:0]  tile_rmax_in;

  for (genvar tile = 0; tile < 4; tile++) begin : g_stage
    logic [3:0] credit;

    nlb_tile_stage u_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .seq_valid(seq_valid[tile]),
      .seq_kind(seq_kind),
      .seq_data(seq_data),
      .ingress_valid(ingress_valid[tile]),
      .ingress_kind(ingress_kind[3*tile +: 3]),
      .ingress_data(ingress_data[256*tile +: 256]),
      .tile_dn_valid(tile_dn_valid[tile]),
      .tile_dn_kind(tile_dn_kind[tile]),
      .tile_dn_data(tile_dn_data[tile]),
      .tile_up_valid(tile_up_valid[tile]),
      .tile_up_kind(tile_up_kind[tile]),
      .tile_up_data(tile_up_data[tile]),
      .tile_dn_credit(tile_dn_credit[tile]),
      .up_valid(up_valid[tile]),
      .up_kind(up_kind[3*tile +: 3]),
      .up_data(up_data[128*tile +: 128]),
      .credit(credit),
      .up_ready(up_ready[tile]),
      .tile_up_ready(tile_up_ready[tile]),
      .tile_rmax_out_valid(tile_rmax_out_valid[tile]),
      .tile_rmax_out(tile_rmax_out[tile]),
      .rmax_valid(rmax_valid[tile]),
      .rmax_key(rmax_key[32*tile +: 32]),
      .group_valid(group_valid),
      .group_key(group_key),
      .tile_rmax_in_valid(tile_rmax_in_valid[tile]),
      .tile_rmax_in(tile_rmax_in[tile]),
      .tile_rst_n(tile_rst_n[tile])
    );

    assign credit_q[tile] = credit[nlb_pkg::CREDIT_Q];
    assign credit_cmd[tile] = credit[nlb_pkg::CREDIT_CMD];
    assign credit_k[tile] = credit[nlb_pkg::CREDIT_K];
    assign credit_v[tile] = credit[nlb_pkg::CREDIT_V];
  end

  // tile 0
  nlb_tile #(
    .NLB_COLUMNS(NLB_COLUMNS)
  ) u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:8]),
    .scan_out(scan_out[23:8]),
    .dn_valid(tile_dn_valid[0]),
    .dn_kind(tile_dn_kind[0]),
    .dn_data(tile_dn_data[0]),
    .dn_credit(tile_dn_credit[0]),
    .up_valid(tile_up_valid[0]),
    .up_kind(tile_up_kind[0]),
    .up_data(tile_up_data[0]),
    .up_ready(tile_up_ready[0]),
    .rmax_out_valid(tile_rmax_out_valid[0]),
    .rmax_out(tile_rmax_out[0]),
    .rmax_in_valid(tile_rmax_in_valid[0]),
    .rmax_in(tile_rmax_in[0])
  );

  // tile 1
  nlb_tile #(
    .NLB_COLUMNS(NLB_COLUMNS)
  ) u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:24]),
    .scan_out(scan_out[39:24]),
    .dn_valid(tile_dn_valid[1]),
    .dn_kind(tile_dn_kind[1]),
    .dn_data(tile_dn_data[1]),
    .dn_credit(tile_dn_credit[1]),
    .up_valid(tile_up_valid[1]),
    .up_kind(tile_up_kind[1]),
    .up_data(tile_up_data[1]),
    .up_ready(tile_up_ready[1]),
    .rmax_out_valid(tile_rmax_out_valid[1]),
    .rmax_out(tile_rmax_out[1]),
    .rmax_in_valid(tile_rmax_in_valid[1]),
    .rmax_in(tile_rmax_in[1])
  );

  // tile 2
  nlb_tile #(
    .NLB_COLUMNS(NLB_COLUMNS)
  ) u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[55:40]),
    .scan_out(scan_out[55:40]),
    .dn_valid(tile_dn_valid[2]),
    .dn_kind(tile_dn_kind[2]),
    .dn_data(tile_dn_data[2]),
    .dn_credit(tile_dn_credit[2]),
    .up_valid(tile_up_valid[2]),
    .up_kind(tile_up_kind[2]),
    .up_data(tile_up_data[2]),
    .up_ready(tile_up_ready[2]),
    .rmax_out_valid(tile_rmax_out_valid[2]),
    .rmax_out(tile_rmax_out[2]),
    .rmax_in_valid(tile_rmax_in_valid[2]),
    .rmax_in(tile_rmax_in[2])
  );

  // tile 3
  nlb_tile #(
    .NLB_COLUMNS(NLB_COLUMNS)
  ) u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[71:56]),
    .scan_out(scan_out[71:56]),
    .dn_valid(tile_dn_valid[3]),
    .dn_kind(tile_dn_kind[3]),
    .dn_data(tile_dn_data[3]),
    .dn_credit(tile_dn_credit[3]),
    .up_valid(tile_up_valid[3]),
    .up_kind(tile_up_kind[3]),
    .up_data(tile_up_data[3]),
    .up_ready(tile_up_ready[3]),
    .rmax_out_valid(tile_rmax_out_valid[3]),
    .rmax_out(tile_rmax_out[3]),
    .rmax_in_valid(tile_rmax_in_valid[3]),
    .rmax_in(tile_rmax_in[3])
  );

  // check the row-max lockstep
  // The reduction has no flow control, so all four tiles must send their maxima in the same
  // cycle, and the group maxima must be at every tile port three cycles later. The tiles enter
  // reset two cycles after the engine and can send maxima that the resetting stages drop, so the
  // return is checked only where the engine was out of reset over all three cycles.
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    (tile_rmax_out_valid == 4'b0000) || (tile_rmax_out_valid == 4'b1111));

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(tile_rmax_out_valid[0] && core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n, 1)
      |-> (tile_rmax_in_valid == 4'b1111));

  // uplink buffers
  logic [3:0]   head_valid;
  logic [11:0]  head_kind;
  logic [511:0] head_data;
  logic         reduce_pop;
  logic [3:0]   egress_pop;

  for (genvar tile = 0; tile < 4; tile++) begin : g_uplink
    nlb_up_fifo u_fifo (
      .clk(clk),
      .rst_n(core_rst_n),
      .push(up_valid[tile]),
      .push_kind(up_kind[3*tile +: 3]),
      .push_data(up_data[128*tile +: 128]),
      .pop(reduce_pop | egress_pop[tile]),
      .head_valid(head_valid[tile]),
      .head_kind(head_kind[3*tile +: 3]),
      .head_data(head_data[128*tile +: 128]),
      .ready(up_ready[tile])
    );
  end

  // group reduction
  nlb_reduce u_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_start(job_start),
    .rmax_valid(rmax_valid),
    .rmax_key(rmax_key),
    .group_valid(group_valid),
    .group_key(group_key),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .pop(reduce_pop),
    .y_write(y_write),
    .y_buffer(y_buffer),
    .y_address(y_address),
    .y_data(y_data),
    .y_write_next(y_write_next),
    .y_words(y_words)
  );

  // residual SRAMs and egress
  logic [1:0]   res_ce;
  logic [1:0]   res_we;
  logic [15:0]  res_addr;
  logic [255:0] res_wdata;

  nlb_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_groups(job_groups),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .pop(egress_pop),
    .ingress_write(res_write),
    .ingress_buffer(res_buffer),
    .ingress_address(res_address),
    .ingress_data(res_data),
    .y_write(y_write),
    .y_buffer(y_buffer),
    .y_address(y_address),
    .y_data(y_data),
    .seq_read(seq_read),
    .seq_buffer(seq_buffer),
    .seq_address(seq_address),
    .res_ce(res_ce),
    .res_we(res_we),
    .res_addr(res_addr),
    .res_wdata(res_wdata),
    .res_rdata(res_rdata),
    .res_release(res_release),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .output_done(output_done)
  );

  sram_256x128 u_res0 (
    .clk(clk),
    .ce(res_ce[0]),
    .we(res_we[0]),
    .addr(res_addr[7:0]),
    .wdata(res_wdata[127:0]),
    .rdata(res_rdata[127:0])
  );

  sram_256x128 u_res1 (
    .clk(clk),
    .ce(res_ce[1]),
    .we(res_we[1]),
    .addr(res_addr[15:8]),
    .wdata(res_wdata[255:128]),
    .rdata(res_rdata[255:128])
  );

endmodule
