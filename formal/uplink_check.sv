// Uplink fetch invariants
module uplink_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [1:0] start_mode,
  input logic [1:0][127:0] acc_rdata,
  input logic [31:0] l_rd_data,
  input logic up_ready
);
  logic busy, acc_rd_en, acc_rd_sram, up_valid;
  logic [7:0] acc_rd_addr;
  logic [4:0] l_rd_row;
  logic [2:0] up_kind;
  logic [127:0] up_data;

  tile_uplink dut (.*);

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  logic [3:0] total;
  assign total = 4'(dut.queued) + 4'(dut.in_flight);

  always_comb begin
    if (reset_seen) begin
      // never reach four words with a later sum lane to fetch
`ifdef TIGHT_BOUND
      assert (!(dut.active && dut.sums && dut.sum_lane != 2'd0) || total < 4'd3);
`else
      assert (!(dut.active && dut.sums && dut.sum_lane != 2'd0) || total < 4'd4);
`endif
      // helpers
      assert (total <= 4'd4);
      assert (dut.in_flight == 3'(dut.queue_push));
      assert (dut.sum_lane == 2'd0 || (dut.sums && dut.active));
      assert (dut.queued <= 3'd4);
      assert (dut.queued[1:0] == dut.queue_tail - dut.queue_head);
      assert (dut.capture || !dut.queue_push);
    end
  end
endmodule
