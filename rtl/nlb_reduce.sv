// Group reduction

module nlb_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,

  // row maxima from the stages, group maximum back to them
  input  logic [3:0]   rmax_valid,
  input  logic [127:0] rmax_key,
  output logic         group_valid,
  output logic [31:0]  group_key,

  // row sums and partial outputs from the uplink buffers
  input  logic [3:0]   head_valid,
  input  logic [11:0]  head_kind,
  input  logic [511:0] head_data,
  output logic         pop,

  // y rows into the free residual SRAM
  output logic         y_write,
  output logic         y_buffer,
  output logic [7:0]   y_address,
  output logic [127:0] y_data,
  output logic         y_write_next,
  output logic [7:0]   y_words
);

  import nlb_pkg::*;

  // Compare bytes side by side and chain only the byte results, so the compare stays shallow
  // after the long wires from the stages under the outer tiles.
  function automatic logic at_least(input logic [31:0] left, input logic [31:0] right);
    logic [3:0] above;
    logic [3:0] same;
    logic       at_or_above;
    for (int part = 0; part < 4; part++) begin
      above[part] = (left[8*part +: 8] > right[8*part +: 8]);
      same[part] = (left[8*part +: 8] == right[8*part +: 8]);
    end
    at_or_above = above[0] | same[0];
    for (int part = 1; part < 4; part++) begin
      at_or_above = above[part] | (same[part] & at_or_above);
    end
    return at_or_above;
  endfunction

  // compare every pair of keys, select the first largest
  logic [31:0] key [4];
  logic        ge01;
  logic        ge02;
  logic        ge03;
  logic        ge12;
  logic        ge13;
  logic        ge23;
  logic [3:0]  pick;
  logic [31:0] largest;

  for (genvar tile = 0; tile < 4; tile++) begin : g_key
    assign key[tile] = rmax_key[32*tile +: 32];
  end

  assign ge01 = at_least(key[0], key[1]);
  assign ge02 = at_least(key[0], key[2]);
  assign ge03 = at_least(key[0], key[3]);
  assign ge12 = at_least(key[1], key[2]);
  assign ge13 = at_least(key[1], key[3]);
  assign ge23 = at_least(key[2], key[3]);
  assign pick[0] = ge01 & ge02 & ge03;
  assign pick[1] = ~ge01 & ge12 & ge13;
  assign pick[2] = ~ge02 & ~ge12 & ge23;
  assign pick[3] = ~(pick[0] | pick[1] | pick[2]);

  always_comb begin
    largest = 32'd0;
    for (int tile = 0; tile < 4; tile++) begin
      largest = largest | ({32{pick[tile]}} & key[tile]);
    end
  end

  // The tiles run in lockstep, so any valid marks a group of four maxima.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |rmax_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_key <= largest;
  end

  // pop the four heads together
  logic all_valid;
  logic all_sum;
  logic all_acc;
  logic pop_acc;

  assign all_valid = &head_valid;
  assign all_sum = (head_kind[2:0] == UP_SUM) & (head_kind[5:3] == UP_SUM) & (head_kind[8:6] == UP_SUM) &
                   (head_kind[11:9] == UP_SUM);
  assign all_acc = (head_kind[2:0] == UP_ACC) & (head_kind[5:3] == UP_ACC) & (head_kind[8:6] == UP_ACC) &
                   (head_kind[11:9] == UP_ACC);
  assign pop = all_valid & (all_sum | all_acc);
  assign pop_acc = all_valid & all_acc;

  // count row-sum and partial-output beats of the query block
  logic [2:0] sum_index;
  logic [8:0] acc_index;
  logic       parity;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      sum_index <= 3'd0;
      acc_index <= 9'd0;
      parity <= 1'b0;
      y_buffer <= 1'b1;
    end else if (pop) begin
      if (pop_acc) begin
        acc_index <= acc_index + 9'd1;
      end else begin
        sum_index <= sum_index + 3'd1;
        if (sum_index == 3'd0) begin
          y_buffer <= ~parity;
          parity <= ~parity;
        end
      end
    end
  end

  // register the operands
  logic         operand_valid;
  logic         operand_acc;
  logic [8:0]   operand_index;
  logic [127:0] operand [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    operand_acc <= pop_acc;
    operand_index <= pop_acc ? acc_index : {6'd0, sum_index};
    for (int tile = 0; tile < 4; tile++) begin
      operand[tile] <= head_data[128*tile +: 128];
    end
  end

  // sum the tiles as (0 + 1) + (2 + 3)
  logic [127:0] pair_low;
  logic [127:0] pair_high;
  logic [127:0] total;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fp32_add u_add_low (
      .clk(clk),
      .a(operand[0][32*lane +: 32]),
      .b(operand[1][32*lane +: 32]),
      .sum(pair_low[32*lane +: 32])
    );

    fp32_add u_add_high (
      .clk(clk),
      .a(operand[2][32*lane +: 32]),
      .b(operand[3][32*lane +: 32]),
      .sum(pair_high[32*lane +: 32])
    );

    fp32_add u_add_total (
      .clk(clk),
      .a(pair_low[32*lane +: 32]),
      .b(pair_high[32*lane +: 32]),
      .sum(total[32*lane +: 32])
    );
  end

  // carry the beat index alongside the adders
  localparam int ADD_STAGES = 2 * FP32_ADD_LATENCY;

  logic       meta_valid [ADD_STAGES];
  logic       meta_acc [ADD_STAGES];
  logic [8:0] meta_index [ADD_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < ADD_STAGES; stage++) begin
        meta_valid[stage] <= 1'b0;
      end
    end else begin
      meta_valid[0] <= operand_valid;
      for (int stage = 1; stage < ADD_STAGES; stage++) begin
        meta_valid[stage] <= meta_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_acc[0] <= operand_acc;
    meta_index[0] <= operand_index;
    for (int stage = 1; stage < ADD_STAGES; stage++) begin
      meta_acc[stage] <= meta_acc[stage-1];
      meta_index[stage] <= meta_index[stage-1];
    end
  end

  // keep the row sums of the query block
  logic [31:0] row_sum [32];
  logic        sum_ready;
  logic        acc_ready;
  logic [8:0]  ready_index;

  assign sum_ready = meta_valid[ADD_STAGES-1] & ~meta_acc[ADD_STAGES-1];
  assign acc_ready = meta_valid[ADD_STAGES-1] & meta_acc[ADD_STAGES-1];
  assign ready_index = meta_index[ADD_STAGES-1];

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_sum[{ready_index[2:0], 2'(lane)}] <= total[32*lane +: 32];
      end
    end
  end

  // Read the row sum one cycle ahead of its partial outputs, from the index one stage earlier.
  logic [31:0] divisor;

  always_ff @(posedge clk) begin
    divisor <= row_sum[meta_index[ADD_STAGES-2][8:4]];
  end

  // normalize four channels per cycle
  logic       quotient_valid;
  logic [8:0] quotient_index;
  logic [31:0] quotient;

  nlb_div_e8 #(
    .LANES(4),
    .TAG_WIDTH(9)
  ) u_div (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(acc_ready),
    .in_tag(ready_index),
    .numerator(total),
    .denominator(divisor),
    .out_valid(quotient_valid),
    .out_tag(quotient_index),
    .result(quotient)
  );

  // collect 16 bytes of a y row, then write them
  logic [127:0] collect;
  logic [127:0] collect_next;

  assign collect_next = {quotient, collect[127:32]};
  assign y_write_next = quotient_valid & (quotient_index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      collect <= collect_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_write <= 1'b0;
    end else begin
      y_write <= y_write_next;
    end
  end

  always_ff @(posedge clk) begin
    y_address <= {1'b0, quotient_index[8:2]};
    y_data <= collect_next;
  end

  // Count y words over the job. Every query block writes 128, so the sequencer finds the words
  // of its block relative to a base of 0 or 128.
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      y_words <= 8'd0;
    end else if (y_write) begin
      y_words <= y_words + 8'd1;
    end
  end

endmodule
