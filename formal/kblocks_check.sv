// Key blocks per query block, as the sequencer sends them to the tiles
//
// The chain proof behind engine mutant 13 takes as given that a query block has at most 256
// key blocks. The tiles see a query block as the block commands from one that carries the
// first-block flag to the one that carries the last-block flag. This check counts those
// commands on the sequencer's downlink output and shows, for every input sequence after a
// reset, that a query block starts with the first-block flag, that the flag comes on no other
// block command, and that the last-block flag comes by the 256th block command.
module kblocks_check (
  input logic          clk,
  input logic          rst_n,
  input logic          start,
  input logic [1:0]    start_kind,
  input logic [15:0]   start_count,
  input logic          group_ready,
  input logic          block_ready,
  input logic          input_done,
  input logic          output_done,
  input logic [3:0]    credit_cmd,
  input logic [3:0]    up_valid,
  input logic [11:0]   up_kind,
  input logic [7:0]    y_words,
  input logic          y_buffer,
  input logic          y_write_next,
  input logic [255:0]  res_rdata,
  input logic          wt_write,
  input logic [1:0]    wt_set,
  input logic [7:0]    wt_address,
  input logic [255:0]  wt_data,
  input logic [1023:0] wt_rdata
);
  import nlb_pkg::*;

  logic busy, fresh, job_start, res_read, res_buffer, wt_we;
  logic [1:0] job_kind;
  logic [7:0] job_groups, job_kblocks, res_address, wt_addr;
  logic [3:0] wt_ce, seq_valid;
  logic [255:0] wt_wdata, seq_data;
  logic [2:0] seq_kind;

  nlb_seq dut (.*);

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // a block command on the downlink
  logic block_beat, first, last;
  assign block_beat = (seq_valid != 4'd0) && (seq_kind == DN_CMD) && (seq_data[3:0] == OP_BLOCK);
  assign first = seq_data[FLAG_FIRST];
  assign last = seq_data[FLAG_LAST];

  // block commands since the last first-block flag, back to 0 after the last-block flag
  logic [8:0] sent;
  logic [8:0] sent_after;
  assign sent_after = last ? 9'd0 : sent + 9'd1;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 9'd0;
    end else if (block_beat) begin
      sent <= sent_after;
    end
  end

`ifdef TIGHT
  localparam logic [8:0] MOST = 9'd2;
`else
  localparam logic [8:0] MOST = 9'd255;
`endif

  // judged from the first reset on
  always_comb begin
    if (reset_seen && rst_n) begin
      // the premise: the flags frame each query block, of at most 256 block commands
      if (block_beat) begin
        assert (first == (sent == 9'd0));
      end
      assert (sent <= MOST);
      // the sequencer's own count follows the commands it has sent, one cycle ahead of the
      // downlink register, and never passes the job's last key block
      assert (dut.block <= dut.job_kblocks);
      // states 5 and 6 are BLOCK_WAIT and BLOCK_COMMAND, in the order of the sequencer's enum;
      // with another pair (4 and 5 was tried) the induction fails, so the proof does not pass
      assert (dut.block == 8'd0 || dut.state == 4'd5 || dut.state == 4'd6);
      assert (dut.block == 8'(block_beat ? sent_after : sent));
      assert (block_beat ? (sent_after <= 9'd255) : (sent <= 9'd255));
    end
  end
endmodule
