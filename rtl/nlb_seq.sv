// Job sequencer

module nlb_seq (
  input  logic          clk,
  input  logic          rst_n,

  // configuration snapshot
  input  logic          start,
  input  logic [1:0]    start_kind,
  input  logic [15:0]   start_count,
  output logic          busy,
  output logic          fresh,

  // job toward the other units
  output logic          job_start,
  output logic [1:0]    job_kind,
  output logic [7:0]    job_groups,
  output logic [7:0]    job_kblocks,

  // progress
  input  logic          group_ready,
  input  logic          block_ready,
  input  logic          input_done,
  input  logic          output_done,

  // command buffer credits and uplink beats
  input  logic [3:0]    credit_cmd,
  input  logic [3:0]    up_valid,
  input  logic [11:0]   up_kind,

  // y rows in the residual SRAM
  input  logic [7:0]    y_words,
  input  logic          y_buffer,
  input  logic          y_write_next,
  output logic          res_read,
  output logic          res_buffer,
  output logic [7:0]    res_address,
  input  logic [255:0]  res_rdata,

  // weight SRAM ports, shared with the ingress writes
  input  logic          wt_write,
  input  logic [1:0]    wt_set,
  input  logic [7:0]    wt_address,
  input  logic [255:0]  wt_data,
  output logic [3:0]    wt_ce,
  output logic          wt_we,
  output logic [7:0]    wt_addr,
  output logic [255:0]  wt_wdata,
  input  logic [1023:0] wt_rdata,

  // downlink beat toward the stages
  output logic [3:0]    seq_valid,
  output logic [2:0]    seq_kind,
  output logic [255:0]  seq_data
);

  import nlb_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PROJECT_WAIT,
    PROJECT_COMMAND,
    PROJECT_WEIGHTS,
    BLOCK_WAIT,
    BLOCK_COMMAND,
    Y_ROWS,
    OUTPUT_COMMAND,
    OUTPUT_WEIGHTS,
    DRAIN
  } state_t;

  state_t     state;
  logic [7:0] group;
  logic [7:0] block;
  logic [7:0] query_block;
  logic [9:0] word;
  logic [6:0] half;
  logic       half_high;
  logic [2:0] groups_waiting;
  logic [2:0] blocks_waiting;
  logic       output_seen;
  logic       outputs_sent;

  // command buffer credits per tile
  logic [2:0] credit [4];
  logic       all_credit;
  logic [3:0] take;

  assign all_credit = (credit[0] != 3'd0) & (credit[1] != 3'd0) & (credit[2] != 3'd0) & (credit[3] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < 4; tile++) begin
        credit[tile] <= 3'(CMD_FIFO_DEPTH);
      end
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        credit[tile] <= credit[tile] + {2'd0, credit_cmd[tile]} - {2'd0, take[tile]};
      end
    end
  end

  // SRAM read pipelines
  logic       read1_valid;
  logic [3:0] read1_mask;
  logic [1:0] read1_set;
  logic [7:0] read1_address;
  logic       read2_valid;
  logic [3:0] read2_mask;
  logic [1:0] read2_set;
  logic       y_read_valid;
  logic       y_read_high;
  logic       y_data_valid;
  logic       y_data_high;
  logic       y_data_buffer;
  logic [127:0] y_low;
  logic       quiet;

  assign quiet = ~read1_valid & ~read2_valid & ~y_read_valid & ~y_data_valid;

  // pick at most one beat per cycle
  logic       send_command;
  logic [7:0] command;
  logic       send_weight;
  logic [3:0] weight_mask;
  logic [1:0] weight_set;
  logic [7:0] weight_address;
  logic       read_y;
  logic [1:0] output_tile;
  logic       y_ready;
  logic [7:0] y_written;

  assign output_tile = word[1:0];
  assign y_written = y_words - {query_block[0], 7'd0};
  assign y_ready = (y_written >= ({1'b0, half[5:0], 1'b0} + 8'd2));

  always_comb begin
    send_command = 1'b0;
    command = 8'd0;
    send_weight = 1'b0;
    weight_mask = 4'd0;
    weight_set = 2'd0;
    weight_address = 8'd0;
    read_y = 1'b0;
    take = 4'd0;
    case (state)
      PROJECT_COMMAND: begin
        send_command = all_credit & quiet;
        command = {4'd0, OP_PROJECT};
        take = {4{send_command}};
      end
      PROJECT_WEIGHTS: begin
        send_weight = all_credit;
        weight_mask = 4'hF;
        weight_set = word[9:8];
        weight_address = word[7:0];
        take = {4{send_weight}};
      end
      BLOCK_COMMAND: begin
        send_command = all_credit & quiet & ((block != 8'd0) | (query_block == 8'd0) | outputs_sent);
        command = {4'd0, OP_BLOCK};
        command[FLAG_FIRST] = (block == 8'd0);
        command[FLAG_LAST] = (block == job_kblocks);
        take = {4{send_command}};
      end
      Y_ROWS: begin
        read_y = ~y_write_next & (half_high | (all_credit & y_ready));
        take = {4{read_y & ~half_high}};
      end
      OUTPUT_COMMAND: begin
        send_command = all_credit & quiet;
        command = {4'd0, OP_OUTPUT};
        take = {4{send_command}};
      end
      OUTPUT_WEIGHTS: begin
        send_weight = (credit[output_tile] != 3'd0);
        weight_mask = 4'b0001 << output_tile;
        weight_set = 2'd3;
        weight_address = {output_tile, word[7:2]};
        take = weight_mask & {4{send_weight}};
      end
      default: begin
      end
    endcase
  end

  // read weight words, data follows one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= send_weight;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_mask <= weight_mask;
    read1_set <= weight_set;
    read1_address <= weight_address;
    read2_mask <= read1_mask;
    read2_set <= read1_set;
  end

  for (genvar set = 0; set < 4; set++) begin : g_weight_port
    assign wt_ce[set] = (wt_write & (wt_set == 2'(set))) | (read1_valid & (read1_set == 2'(set)));
  end

  assign wt_we = wt_write;
  assign wt_addr = wt_write ? wt_address : read1_address;
  assign wt_wdata = wt_data;

  // read y words, two per half row, never beside a reduction write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_read_valid <= 1'b0;
      y_data_valid <= 1'b0;
    end else begin
      y_read_valid <= read_y;
      y_data_valid <= y_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_read_high <= half_high;
    y_data_high <= y_read_high;
    y_data_buffer <= res_buffer;
    res_buffer <= y_buffer;
    res_address <= {1'b0, half[5:0], half_high};
  end

  assign res_read = y_read_valid;

  logic [127:0] y_word;

  assign y_word = y_data_buffer ? res_rdata[255:128] : res_rdata[127:0];

  always_ff @(posedge clk) begin
    if (y_data_valid && !y_data_high) begin
      y_low <= y_word;
    end
  end

  // load the downlink beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 4'd0;
    end else if (send_command) begin
      seq_valid <= 4'hF;
    end else if (read2_valid) begin
      seq_valid <= read2_mask;
    end else if (y_data_valid && y_data_high) begin
      seq_valid <= 4'hF;
    end else begin
      seq_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_command) begin
      seq_kind <= DN_CMD;
      seq_data <= {248'd0, command};
    end else if (read2_valid) begin
      seq_kind <= DN_W;
      seq_data <= wt_rdata[256*read2_set +: 256];
    end else begin
      seq_kind <= DN_Y;
      seq_data <= {y_word, y_low};
    end
  end

  // The first key block of a later query block starts only after every tile has sent all its
  // output beats of the previous one, so the four tiles leave their output commands before it
  // and start it in the same cycle.
  logic [8:0] output_beats [4];
  logic       restart;

  assign outputs_sent = output_beats[0][8] & output_beats[1][8] & output_beats[2][8] & output_beats[3][8];
  assign restart = (state == BLOCK_COMMAND) & send_command & (block == 8'd0) & (query_block != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      for (int tile = 0; tile < 4; tile++) begin
        output_beats[tile] <= 9'd0;
      end
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        output_beats[tile] <= output_beats[tile] + {8'd0, up_valid[tile] & (up_kind[3*tile +: 3] == UP_ZP)} -
                              {restart, 8'd0};
      end
    end
  end

  // count ready groups and key blocks
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      groups_waiting <= 3'd0;
      blocks_waiting <= 3'd0;
    end else begin
      groups_waiting <= groups_waiting + {2'd0, group_ready} -
                        {2'd0, (state == PROJECT_COMMAND) & send_command};
      blocks_waiting <= blocks_waiting + {2'd0, block_ready} -
                        {2'd0, (state == BLOCK_COMMAND) & send_command};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      output_seen <= 1'b0;
    end else if (output_done) begin
      output_seen <= 1'b1;
    end
  end

  // step through the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      fresh <= 1'b1;
      job_start <= 1'b0;
      job_kind <= 2'd0;
      job_groups <= 8'd0;
      job_kblocks <= 8'd0;
      group <= 8'd0;
      block <= 8'd0;
      query_block <= 8'd0;
      word <= 10'd0;
      half <= 7'd0;
      half_high <= 1'b0;
    end else begin
      job_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            fresh <= 1'b0;
            job_start <= 1'b1;
            job_kind <= start_kind;
            job_groups <= start_count[7:0];
            job_kblocks <= start_count[15:8];
            group <= 8'd0;
            block <= 8'd0;
            query_block <= 8'd0;
            word <= 10'd0;
            half <= 7'd0;
            half_high <= 1'b0;
            case (start_kind)
              JOB_WEIGHTS: state <= LOAD;
              JOB_PROJECT: state <= PROJECT_WAIT;
              JOB_ATTEND: state <= BLOCK_WAIT;
              default: state <= DRAIN;
            endcase
          end
        end
        LOAD: begin
          if (input_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        PROJECT_WAIT: begin
          if (groups_waiting != 3'd0) begin
            state <= PROJECT_COMMAND;
          end
        end
        PROJECT_COMMAND: begin
          if (send_command) begin
            word <= 10'd0;
            state <= PROJECT_WEIGHTS;
          end
        end
        PROJECT_WEIGHTS: begin
          if (send_weight) begin
            word <= word + 10'd1;
            if (word == 10'd767) begin
              group <= group + 8'd1;
              state <= (group == job_groups) ? DRAIN : PROJECT_WAIT;
            end
          end
        end
        BLOCK_WAIT: begin
          if (blocks_waiting != 3'd0) begin
            state <= BLOCK_COMMAND;
          end
        end
        BLOCK_COMMAND: begin
          if (send_command) begin
            block <= (block == job_kblocks) ? 8'd0 : block + 8'd1;
            half <= 7'd0;
            half_high <= 1'b0;
            state <= (block == job_kblocks) ? Y_ROWS : BLOCK_WAIT;
          end
        end
        Y_ROWS: begin
          if (read_y) begin
            half_high <= ~half_high;
            if (half_high) begin
              half <= half + 7'd1;
              if (half == 7'd63) begin
                state <= OUTPUT_COMMAND;
              end
            end
          end
        end
        OUTPUT_COMMAND: begin
          if (send_command) begin
            word <= 10'd0;
            state <= OUTPUT_WEIGHTS;
          end
        end
        OUTPUT_WEIGHTS: begin
          if (send_weight) begin
            word <= word + 10'd1;
            if (word == 10'd255) begin
              query_block <= query_block + 8'd1;
              state <= (query_block == job_groups) ? DRAIN : BLOCK_WAIT;
            end
          end
        end
        DRAIN: begin
          if (output_seen || job_kind == 2'd3) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
