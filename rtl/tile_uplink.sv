// Uplink sender

module tile_uplink (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [1:0]        start_mode,
  output logic              busy,

  output logic              acc_rd_en,
  output logic              acc_rd_sram,
  output logic [7:0]        acc_rd_addr,
  input  logic [1:0][127:0] acc_rdata,

  output logic [4:0]        l_rd_row,
  input  logic [31:0]       l_rd_data,

  output logic              up_valid,
  output logic [2:0]        up_kind,
  output logic [127:0]      up_data,
  input  logic              up_ready
);

  import nlb_pkg::*;

  localparam logic [1:0] MODE_PROJECT = 2'd0;
  localparam logic [1:0] MODE_BLOCK = 2'd1;
  localparam logic [1:0] MODE_OUTPUT = 2'd2;

  // register the permission
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= up_ready;
    end
  end

  // walk the beats, row sums first after a block
  logic active;
  logic [1:0] mode;
  logic sums;
  logic [4:0] row;
  logic [3:0] word;
  logic [1:0] sum_lane;
  logic [3:0] last_word;
  logic [4:0] last_row;
  logic fetch;
  logic fetch_done_beat;
  logic fetch_end;

  assign last_word = (mode == MODE_OUTPUT) ? 4'd7 : 4'd15;
  assign last_row = (mode == MODE_PROJECT) ? 5'd2 : 5'd31;

  // keep at most four beats between the fetch and the port
  logic [2:0] queued;
  logic [2:0] in_flight;
  logic queue_pop;

  assign fetch = active && ((queued + in_flight) < 3'd4 || (sums && sum_lane != 2'd0));
  assign fetch_done_beat = fetch && (!sums || sum_lane == 2'd3);
  assign fetch_end = fetch && !sums && (word == last_word) && (row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_PROJECT;
      sums <= 1'b0;
      row <= '0;
      word <= '0;
      sum_lane <= '0;
    end else if (start) begin
      active <= 1'b1;
      mode <= start_mode;
      sums <= (start_mode == MODE_BLOCK);
      row <= '0;
      word <= '0;
      sum_lane <= '0;
    end else if (fetch) begin
      if (sums) begin
        sum_lane <= sum_lane + 2'd1;
        if (sum_lane == 2'd3) begin
          row <= row + 5'd4;
          if (row == 5'd28) begin
            sums <= 1'b0;
            row <= '0;
          end
        end
      end else begin
        word <= word + 4'd1;
        if (word == last_word) begin
          word <= '0;
          row <= row + 5'd1;
        end
        if (fetch_end) begin
          active <= 1'b0;
        end
      end
    end
  end

  // read an accumulator word or a row sum
  assign acc_rd_en = fetch && !sums;
  assign acc_rd_sram = word[0];
  assign acc_rd_addr = {row, word[3:1]};
  assign l_rd_row = row + 5'(sum_lane);

  // capture the read data one cycle later
  logic capture;
  logic capture_sums;
  logic capture_sram;
  logic [1:0] capture_lane;
  logic [2:0] capture_kind;
  logic [95:0] sum_collect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= fetch;
    end
    capture_sums <= sums;
    capture_sram <= acc_rd_sram;
    capture_lane <= sum_lane;
    if (sums) begin
      capture_kind <= UP_SUM;
    end else if (mode == MODE_PROJECT) begin
      capture_kind <= UP_PROJ;
    end else if (mode == MODE_BLOCK) begin
      capture_kind <= UP_ACC;
    end else begin
      capture_kind <= UP_ZP;
    end
  end

  logic queue_push;
  logic [127:0] push_data;

  assign queue_push = capture && (!capture_sums || capture_lane == 2'd3);
  assign push_data = capture_sums ? {l_rd_data, sum_collect} : acc_rdata[capture_sram];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (capture && capture_sums && capture_lane == 2'(lane)) begin
        sum_collect[32 * lane +: 32] <= l_rd_data;
      end
    end
  end

  // queue the beats
  logic [3:0][127:0] queue_data;
  logic [3:0][2:0] queue_kind;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= push_data;
      queue_kind[queue_tail] <= capture_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queued <= '0;
      in_flight <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queued <= queued + 3'(queue_push) - 3'(queue_pop);
      in_flight <= in_flight + 3'(fetch_done_beat) - 3'(queue_push);
    end
  end

  // The beat register drives the port, and the registered permission gates its valid, so a beat
  // goes out in a cycle only when up_ready was high in the cycle before.
  logic beat_valid;
  logic beat_taken;

  assign beat_taken = beat_valid && ready_q;
  assign queue_pop = (queued != 3'd0) && (!beat_valid || beat_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (queue_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      up_data <= queue_data[queue_head];
      up_kind <= queue_kind[queue_head];
    end
  end

  assign up_valid = beat_valid && ready_q;
  assign busy = active || (in_flight != 3'd0) || (queued != 3'd0) || beat_valid;

endmodule
