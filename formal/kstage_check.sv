// K staging invariants
module kstage_check (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic dn_valid,
  input logic [2:0] dn_kind,
  input logic [255:0] dn_data,
  input logic cmd_pop,
  input logic release_q, release_k, release_v,
  input logic q_rd_en, input logic [7:0] q_rd_addr,
  input logic k_rd_en, input logic k_rd_buffer, input logic [7:0] k_rd_addr,
  input logic v_rd_en, input logic v_rd_buffer, input logic [7:0] v_rd_addr,
  input logic [1:0] acc_ce, acc_we, input logic [1:0][7:0] acc_addr, input logic [1:0][127:0] acc_wdata
);
  logic [3:0] dn_credit; logic cmd_valid; logic [2:0] cmd_kind; logic [255:0] cmd_data; logic y_ready;
  logic [1:0] k_loaded, v_loaded; logic q_writing; logic [63:0] q_rd_data; logic [127:0] k_rd_data, v_rd_data;
  logic [1:0][127:0] acc_rdata;

  tile_mem dut (.*);

  // the tile's own reset is the port reset one cycle later
  logic port_q = 1'b0;
  always_ff @(posedge clk) port_q <= port_rst_n;
  always_comb assume (rst_n == port_q);

  // the downlink rules for K beats, restarted by every reset
  logic key_beat, first_half;
  logic second = 1'b0;
  logic [2:0] since_first = 3'd7;
  assign key_beat = port_rst_n && dn_valid && dn_kind == 3'd2;
  assign first_half = key_beat && !second;
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      second <= 1'b0;
      since_first <= 3'd7;
    end else begin
      if (key_beat) second <= !second;
      since_first <= first_half ? 3'd1 : (since_first == 3'd7 ? 3'd7 : since_first + 3'd1);
    end
  end
  always_comb begin
    if (port_rst_n && second) assume (key_beat);
`ifdef CLOSE_KEYS
    if (first_half) assume (since_first >= 3'd3);
`else
    if (first_half) assume (since_first >= 3'd4);
`endif
  end

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always_comb begin
    if (reset_seen && rst_n) begin
      // a cycle without a K beat never finds the tail slot still holding an unwritten word
      assert (dut.beat_k || !(dut.k_stage_count == 2'd2 && !dut.k_word));
      assert (dut.k_stage_count != 2'd3);
    end
  end
endmodule
