// Tile controller

module tile_ctrl #(
  parameter int COLUMNS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_kind,
  input  logic [255:0]             cmd_data,
  output logic                     cmd_pop,
  input  logic                     y_ready,

  output logic                     release_q,
  output logic                     release_k,
  output logic                     release_v,
  input  logic [1:0]               k_loaded,
  input  logic [1:0]               v_loaded,
  input  logic                     q_writing,

  output logic                     q_rd_en,
  output logic [7:0]               q_rd_addr,
  input  logic [63:0]              q_rd_data,
  output logic                     k_rd_en,
  output logic                     k_rd_buffer,
  output logic [7:0]               k_rd_addr,
  input  logic [127:0]             k_rd_data,
  output logic                     v_rd_en,
  output logic                     v_rd_buffer,
  output logic [7:0]               v_rd_addr,
  input  logic [127:0]             v_rd_data,
  output logic [1:0]               acc_ce,
  output logic [1:0]               acc_we,
  output logic [1:0][7:0]          acc_addr,
  output logic [1:0][127:0]        acc_wdata,
  input  logic [1:0][127:0]        acc_rdata,

  output logic [127:0]             ld_data,
  output logic                     ld_bank,
  output logic [COLUMNS-1:0][7:0]  ld_we,
  output logic [COLUMNS-1:0]       ld_swap,
  output logic                     op_valid,
  output logic [COLUMNS-1:0]       op_col_en,
  output logic                     op_bank,
  output logic [2:0]               op_slot,
  output logic [63:0]              op_stream,
  output logic                     op_first,
  output logic                     op_last,
  output logic [15:0]              op_tag,
  input  logic [COLUMNS-1:0]       res_valid,
  input  logic [COLUMNS-1:0][31:0] res_data,
  input  logic [15:0]              res_tag,

  output logic [COLUMNS-1:0]       sc_valid,
  output logic [COLUMNS-1:0][31:0] sc_data,
  output logic [1:0]               sc_row,
  output logic [5:0]               sc_key0,
  output logic                     grp_start,
  output logic [2:0]               grp_index,
  output logic                     grp_first_block,
  output logic                     grp_scores_done,
  input  logic                     rmax_in_valid,
  output logic                     exp_start,
  output logic [2:0]               exp_group,
  output logic                     exp_first_block,
  input  logic                     exp_done,
  output logic                     p_rd_bank,
  output logic [1:0]               p_rd_row,
  output logic [2:0]               p_rd_chunk,
  input  logic [63:0]              p_rd_data,
  output logic                     rs_valid,
  output logic [4:0]               rs_row,
  output logic                     rs_first,
  output logic [31:0]              rs_old,
  output logic [31:0]              rs_pv,
  output logic [15:0]              rs_tag,
  input  logic                     rs_out_valid,
  input  logic [31:0]              rs_out,
  input  logic [15:0]              rs_out_tag,
  output logic [4:0]               l_rd_row,
  input  logic [31:0]              l_rd_data,

  output logic                     up_valid,
  output logic [2:0]               up_kind,
  output logic [127:0]             up_data,
  input  logic                     up_ready
);

  import nlb_pkg::*;

  localparam int KEY_GROUPS = (64 + COLUMNS - 1) / COLUMNS;
  localparam int OUTPUT_GROUPS = (32 + COLUMNS - 1) / COLUMNS;
  localparam int PROJECT_GROUPS = 3 * KEY_GROUPS;
  localparam int RESULT_SLOTS = 4;

  localparam logic [1:0] KIND_SCORE = 2'd0;
  localparam logic [1:0] KIND_VALUE = 2'd1;
  localparam logic [1:0] KIND_OUTPUT = 2'd2;
  localparam logic [1:0] KIND_PROJECT = 2'd3;

  localparam logic [1:0] SEND_PROJECT = 2'd0;
  localparam logic [1:0] SEND_BLOCK = 2'd1;
  localparam logic [1:0] SEND_OUTPUT = 2'd2;

  // One group is one load of the held registers followed by its array operations.
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] count;
    logic [5:0] base;
    logic [2:0] index;
    logic       bank;
    logic       phase_first;
    logic       phase_last;
    logic       block_first;
    logic       parity;
  } group_t;

  // the smaller of the column count and what remains of a range
  function automatic logic [3:0] group_count(input logic [6:0] limit, input logic [5:0] base);
    logic [6:0] remaining;
    remaining = limit - 7'(base);
    return (remaining < 7'(COLUMNS)) ? 4'(remaining) : 4'(COLUMNS);
  endfunction

  // track the command
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ATTEND,
    STATE_PROJECT,
    STATE_OUTPUT,
    STATE_SEND
  } state_t;

  state_t state;

  logic head_is_command;
  logic head_is_block;

  assign head_is_command = cmd_valid && (cmd_kind == DN_CMD);
  assign head_is_block = head_is_command && (cmd_data[3:0] == OP_BLOCK);

  // Plan the groups one group ahead of the loader.
  logic plan_valid;
  group_t plan;
  logic plan_take;
  logic plan_done;

  logic phase_active;
  logic [1:0] phase_kind;
  logic [6:0] phase_step;
  logic [6:0] phase_steps;
  logic [5:0] phase_base;
  logic [1:0] phase_matrix;
  logic [2:0] phase_index;
  logic phase_first_block;
  logic phase_parity;

  // track the score block, the value block and the lead of score phases
  logic block_parity;
  logic score_parity;
  logic score_first;
  logic score_last;
  logic [3:0] score_next;
  logic value_parity;
  logic value_first;
  logic value_last;
  logic [3:0] value_next;
  logic [1:0] depth;
  logic plan_pop_block;
  logic final_last;

  logic command_pop_other;
  logic command_start;

  logic [1:0] choose_kind;
  logic choose_phase;
  logic choose_finish;

  // Pick the next phase of the running command. In attend, score phases lead value phases by one
  // or two, and the next key block is taken from the queue head once the current one has issued
  // all its score phases, so the order is fixed by the commands alone.
  always_comb begin
    choose_phase = 1'b0;
    choose_finish = 1'b0;
    choose_kind = KIND_SCORE;
    plan_pop_block = 1'b0;
    if ((!plan_valid || plan_take) && !phase_active && !plan_done) begin
      if (state == STATE_ATTEND) begin
        if (depth == 2'd2) begin
          choose_phase = 1'b1;
          choose_kind = KIND_VALUE;
        end else if (score_next != 4'd8) begin
          choose_phase = 1'b1;
          choose_kind = KIND_SCORE;
        end else if (head_is_block && !score_last) begin
          plan_pop_block = 1'b1;
        end else if (depth == 2'd1) begin
          choose_phase = 1'b1;
          choose_kind = KIND_VALUE;
        end else begin
          choose_finish = 1'b1;
        end
      end else if (state == STATE_OUTPUT) begin
        choose_phase = 1'b1;
        choose_kind = KIND_OUTPUT;
      end else if (state == STATE_PROJECT) begin
        choose_phase = 1'b1;
        choose_kind = KIND_PROJECT;
      end
    end
  end

  logic emit;

  assign emit = phase_active && (!plan_valid || plan_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_done <= 1'b0;
      phase_active <= 1'b0;
      phase_kind <= KIND_SCORE;
      phase_step <= '0;
      phase_steps <= '0;
      phase_base <= '0;
      phase_matrix <= '0;
      phase_index <= '0;
      phase_first_block <= 1'b0;
      phase_parity <= 1'b0;
      block_parity <= 1'b0;
      score_parity <= 1'b0;
      score_first <= 1'b0;
      score_last <= 1'b0;
      score_next <= 4'd8;
      value_parity <= 1'b0;
      value_first <= 1'b0;
      value_last <= 1'b0;
      value_next <= '0;
      depth <= '0;
      final_last <= 1'b0;
    end else begin
      if (plan_take) begin
        plan_valid <= 1'b0;
      end

      // take a new key block, from the decoder when idle or from the queue head in attend
      if (command_start) begin
        plan_done <= 1'b0;
      end

      if ((command_start && cmd_data[3:0] == OP_BLOCK) || plan_pop_block) begin
        block_parity <= !block_parity;
        score_parity <= block_parity;
        score_first <= cmd_data[FLAG_FIRST];
        score_last <= cmd_data[FLAG_LAST];
        score_next <= '0;
      end

      if (command_start && cmd_data[3:0] == OP_BLOCK) begin
        value_next <= '0;
        depth <= '0;
      end

      // Give a block taken with no value phase outstanding its value flags from the score side,
      // while it waits for its first score phase. This covers a block taken from the queue head
      // after the block before has chosen its last value phase, as well as one from the decoder.
      // A block taken behind an outstanding value phase gets them when that phase is chosen.
      if (score_next == 4'd0 && depth == 2'd0) begin
        value_parity <= score_parity;
        value_first <= score_first;
        value_last <= score_last;
      end

      // open a phase
      if (choose_finish) begin
        plan_done <= 1'b1;
      end

      if (choose_phase) begin
        phase_active <= 1'b1;
        phase_kind <= choose_kind;
        phase_step <= '0;
        phase_base <= '0;
        phase_matrix <= '0;
        case (choose_kind)
          KIND_SCORE: begin
            phase_steps <= 7'(KEY_GROUPS);
            phase_index <= score_next[2:0];
            phase_first_block <= score_first;
            phase_parity <= score_parity;
            score_next <= score_next + 4'd1;
            depth <= depth + 2'd1;
          end
          KIND_VALUE: begin
            phase_steps <= 7'(KEY_GROUPS);
            phase_index <= value_next[2:0];
            phase_first_block <= value_first;
            phase_parity <= value_parity;
            final_last <= value_last;
            depth <= depth - 2'd1;
            if (value_next == 4'd7) begin
              value_next <= '0;
              value_parity <= score_parity;
              value_first <= score_first;
              value_last <= score_last;
            end else begin
              value_next <= value_next + 4'd1;
            end
          end
          KIND_OUTPUT: begin
            phase_steps <= 7'(OUTPUT_GROUPS);
            phase_index <= '0;
            phase_first_block <= 1'b1;
            phase_parity <= 1'b0;
            plan_done <= 1'b1;
          end
          default: begin
            phase_steps <= 7'(PROJECT_GROUPS);
            phase_index <= '0;
            phase_first_block <= 1'b1;
            phase_parity <= 1'b0;
            plan_done <= 1'b1;
          end
        endcase
      end

      // emit the groups of the open phase
      if (emit) begin
        plan_valid <= 1'b1;
        phase_step <= phase_step + 7'd1;
        if (phase_step == phase_steps - 7'd1) begin
          phase_active <= 1'b0;
        end
        if (phase_kind == KIND_PROJECT && phase_base >= 6'(64 - COLUMNS)) begin
          phase_base <= '0;
          phase_matrix <= phase_matrix + 2'd1;
        end else begin
          phase_base <= phase_base + 6'(COLUMNS);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      plan.kind <= phase_kind;
      plan.count <= group_count((phase_kind == KIND_OUTPUT) ? 7'd32 : 7'd64, phase_base);
      plan.base <= phase_base;
      plan.index <= (phase_kind == KIND_PROJECT) ? {1'b0, phase_matrix} : phase_index;
      plan.bank <= 1'b0;
      plan.phase_first <= (phase_step == 7'd0);
      plan.phase_last <= (phase_step == phase_steps - 7'd1);
      plan.block_first <= phase_first_block;
      plan.parity <= phase_parity;
    end
  end

  // Load the held operands into the bank that the array is not using.
  logic loading;
  group_t load_group;
  logic [6:0] load_step;
  logic [6:0] load_steps;
  logic load_fire;
  logic load_end;
  logic load_bank;
  logic [5:0] load_pair_first;

  logic queue_valid;
  group_t queue_group;
  logic queue_take;
  logic issue_active;
  logic [1:0] issue_quiet;

  logic plan_ready;
  logic [6:0] plan_steps;
  logic [5:0] plan_pair_last;

  assign plan_pair_last = (plan.base + 6'(plan.count) - 6'd1) >> 1;

  always_comb begin
    case (plan.kind)
      KIND_SCORE: plan_steps = 7'({plan.count, 2'b00});
      KIND_VALUE: plan_steps = (7'(plan_pair_last) - 7'(plan.base >> 1) + 7'd1) << 3;
      KIND_OUTPUT: plan_steps = 7'({plan.count, 2'b00});
      default: plan_steps = {plan.count, 3'b000};
    endcase
  end

  // A held bank is free once the array has started on the other one, which may be the group that
  // finishes loading in this very cycle.
  logic loader_free;
  logic bypass_take;

  assign loader_free = (!loading && (!queue_valid || queue_take)) || (load_end && bypass_take);

  always_comb begin
    plan_ready = plan_valid && loader_free;
    case (plan.kind)
      KIND_SCORE: plan_ready = plan_ready && k_loaded[plan.parity];
      KIND_VALUE: plan_ready = plan_ready && v_loaded[plan.parity];
      KIND_PROJECT: plan_ready = plan_ready && !loading && !queue_valid && !issue_active && (issue_quiet == 2'd3);
      default: ;
    endcase
  end

  assign plan_take = plan_ready;

  // take W words from the command queue, one half per load
  logic load_needs_word;
  logic load_word_ready;

  assign load_needs_word = (load_group.kind == KIND_OUTPUT) || (load_group.kind == KIND_PROJECT);
  assign load_word_ready = cmd_valid && (cmd_kind == DN_W);
  assign load_fire = loading && (!load_needs_word || load_word_ready);
  assign load_end = load_fire && (load_step == load_steps - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_step <= '0;
      load_steps <= '0;
      load_bank <= 1'b0;
    end else begin
      if (plan_take) begin
        loading <= 1'b1;
        load_step <= '0;
        load_steps <= plan_steps;
        if (plan.kind != KIND_PROJECT) begin
          load_bank <= !load_bank;
        end
      end else if (load_end) begin
        loading <= 1'b0;
      end else if (load_fire) begin
        load_step <= load_step + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      load_group <= plan;
      load_group.bank <= !load_bank;
      load_pair_first <= plan.base >> 1;
    end
  end

  // form the read and the slot enables of one load
  logic [COLUMNS-1:0][7:0] load_we;
  logic [COLUMNS-1:0] load_swap;
  logic load_select_word;
  logic load_half;
  logic load_held_bank;
  logic [5:0] load_pair;
  logic [2:0] load_chunk;
  logic [5:0] load_key;
  logic [6:0] load_even_column;
  logic [6:0] load_odd_column;

  assign load_pair = load_pair_first + 6'(load_step[6:3]);
  assign load_chunk = load_step[2:0];
  assign load_key = load_group.base + 6'(load_step[6:2]);
  assign load_even_column = {load_pair, 1'b0} - 7'(load_group.base);
  assign load_odd_column = {load_pair, 1'b1} - 7'(load_group.base);

  always_comb begin
    load_we = '0;
    load_swap = '0;
    load_select_word = 1'b0;
    load_half = load_step[0];
    load_held_bank = load_group.bank;
    case (load_group.kind)
      KIND_SCORE: begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (load_step[6:2] == 5'(column)) begin
            load_we[column] = 8'b11 << {load_step[1:0], 1'b0};
          end
        end
      end
      KIND_VALUE: begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (load_even_column == 7'(column) && 4'(column) < load_group.count) begin
            load_we[column] = 8'b1 << load_chunk;
            load_swap[column] = load_chunk[0];
          end
          if (load_odd_column == 7'(column) && 4'(column) < load_group.count) begin
            load_we[column] = 8'b1 << load_chunk;
            load_swap[column] = !load_chunk[0];
          end
        end
      end
      KIND_OUTPUT: begin
        load_select_word = 1'b1;
        for (int column = 0; column < COLUMNS; column++) begin
          if (load_step[6:2] == 5'(column)) begin
            load_we[column] = 8'b11 << {load_step[1:0], 1'b0};
          end
        end
      end
      default: begin
        load_select_word = 1'b1;
        load_held_bank = load_step[2];
        for (int column = 0; column < COLUMNS; column++) begin
          if (load_step[6:3] == 4'(column)) begin
            load_we[column] = 8'b11 << {load_step[1:0], 1'b0};
          end
        end
      end
    endcase
  end

  assign k_rd_en = load_fire && (load_group.kind == KIND_SCORE);
  assign k_rd_buffer = load_group.parity;
  assign k_rd_addr = {load_key, load_step[1:0]};
  assign v_rd_en = load_fire && (load_group.kind == KIND_VALUE);
  assign v_rd_buffer = load_group.parity;
  assign v_rd_addr = {load_chunk, load_pair[4:0]};

  logic load_pop;

  assign load_pop = load_fire && load_needs_word && load_half;

  // align the load with the SRAM read latency, then register the data for the array
  logic load_stage_valid;
  logic [COLUMNS-1:0][7:0] load_stage_we;
  logic [COLUMNS-1:0] load_stage_swap;
  logic load_stage_bank;
  logic load_stage_word;
  logic load_stage_value;
  logic [127:0] load_stage_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage_valid <= 1'b0;
      ld_we <= '0;
    end else begin
      load_stage_valid <= load_fire;
      ld_we <= load_stage_valid ? load_stage_we : '0;
    end
  end

  always_ff @(posedge clk) begin
    load_stage_we <= load_we;
    load_stage_swap <= load_swap;
    load_stage_bank <= load_held_bank;
    load_stage_word <= load_select_word;
    load_stage_value <= (load_group.kind == KIND_VALUE);
    load_stage_half <= load_half ? cmd_data[255:128] : cmd_data[127:0];
    ld_swap <= load_stage_swap;
    ld_bank <= load_stage_bank;
    if (load_stage_word) begin
      ld_data <= load_stage_half;
    end else if (load_stage_value) begin
      ld_data <= v_rd_data;
    end else begin
      ld_data <= k_rd_data;
    end
  end

  // hand the loaded group to the issuer, directly when it is waiting for it
  logic source_valid;
  group_t source_group;

  assign source_valid = queue_valid || load_end;
  assign source_group = queue_valid ? queue_group : load_group;
  assign bypass_take = queue_take && !queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (load_end && !bypass_take) begin
      queue_valid <= 1'b1;
    end else if (queue_take) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_end) begin
      queue_group <= load_group;
    end
  end

  // track the exponentials and row maxima
  logic scores_waiting;
  logic [3:0] waiting_id;
  logic waiting_first;
  logic rmax_done;
  logic [2:0] rmax_count;
  logic [1:0] probability_valid;
  logic [3:0] probability_id [2];
  logic latest_bank;
  logic [10:0] exp_elapsed;
  logic exp_covered;
  logic [1:0] exp_hold;
  logic exp_ready;
  logic exp_idle;
  logic exp_bank;
  logic exp_fire;

  assign exp_ready = (exp_hold == 2'd0) && exp_done;

  // A weighted-value phase may start on P of the latest exponentials once one score phase has
  // passed since they started, because their P writes stay ahead of its reads from then on.
  localparam logic [10:0] EXP_LEAD = 11'(32 * KEY_GROUPS - 1);

  assign exp_covered = (exp_elapsed == EXP_LEAD);
  assign exp_bank = waiting_id[0];

  // Issue the stream operands (Q rows, y rows or P) against the held operands.
  group_t issue_group;
  logic [4:0] issue_row;
  logic [3:0] issue_slot;
  logic [4:0] issue_rows;
  logic [3:0] issue_slots;
  logic issue_fire;
  logic issue_end;
  logic issue_start;
  logic start_allowed;
  logic [2:0] result_credits;
  logic result_reserve;
  logic result_return;
  logic issue_accumulates;

  assign issue_accumulates = (issue_group.kind != KIND_SCORE);
  assign issue_rows = (issue_group.kind == KIND_OUTPUT) ? 5'd31 : (issue_group.kind == KIND_PROJECT) ? 5'd0 : 5'd3;
  assign issue_slots = (issue_group.kind == KIND_PROJECT) ? 4'd15 : 4'd7;
  assign result_reserve = issue_fire && issue_accumulates && (issue_slot == 4'd0);
  assign issue_fire = issue_active && !(issue_accumulates && issue_slot == 4'd0 && result_credits == 3'd0);
  assign issue_end = issue_fire && (issue_row == issue_rows) && (issue_slot == issue_slots);

  logic issue_phase_end;
  logic issue_score_phase_start;
  logic issue_score_phase_end;
  logic issue_value_phase_end;

  assign issue_phase_end = issue_end && issue_group.phase_last;
  assign issue_score_phase_end = issue_phase_end && (issue_group.kind == KIND_SCORE);
  assign issue_value_phase_end = issue_phase_end && (issue_group.kind == KIND_VALUE);

  // Start the exponentials of the waiting group once its maxima are back, the previous exponentials
  // are complete and the weighted values have released the P bank of its parity. This may fall
  // within the previous group's weighted-value phase.
  assign exp_fire = scores_waiting && rmax_done && exp_idle && !probability_valid[exp_bank];

  // check what a group needs before its first operation
  logic value_bank;

  assign value_bank = source_group.index[0];

  always_comb begin
    start_allowed = 1'b1;
    if (source_group.phase_first) begin
      case (source_group.kind)
        KIND_SCORE: begin
          start_allowed = !q_writing && !issue_score_phase_end && (!scores_waiting || exp_fire);
        end
        KIND_VALUE: begin
          start_allowed = probability_valid[value_bank]
                          && (probability_id[value_bank] == {source_group.parity, source_group.index})
                          && ((value_bank != latest_bank) || exp_idle || exp_covered);
        end
        default: begin
          start_allowed = !q_writing;
        end
      endcase
    end
  end

  assign queue_take = source_valid && (!issue_active || issue_end) && start_allowed;
  assign issue_start = queue_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_row <= '0;
      issue_slot <= '0;
      issue_quiet <= '0;
    end else begin
      if (issue_start) begin
        issue_active <= 1'b1;
        issue_row <= '0;
        issue_slot <= '0;
      end else if (issue_end) begin
        issue_active <= 1'b0;
      end else if (issue_fire) begin
        if (issue_slot == issue_slots) begin
          issue_slot <= '0;
          issue_row <= issue_row + 5'd1;
        end else begin
          issue_slot <= issue_slot + 4'd1;
        end
      end
      if (issue_active) begin
        issue_quiet <= '0;
      end else if (issue_quiet != 2'd3) begin
        issue_quiet <= issue_quiet + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_group <= source_group;
    end
  end

  // read the stream operand
  logic [4:0] issue_abs_row;

  assign issue_abs_row = (issue_group.kind == KIND_OUTPUT) ? issue_row : {issue_group.index, issue_row[1:0]};
  assign q_rd_en = issue_fire && (issue_group.kind != KIND_VALUE);
  assign q_rd_addr = (issue_group.kind == KIND_PROJECT) ? {4'd0, issue_slot} : {issue_abs_row, issue_slot[2:0]};
  assign p_rd_bank = issue_group.index[0];
  assign p_rd_row = issue_row[1:0];
  assign p_rd_chunk = issue_slot[2:0];

  // carry the operation through the read latency
  logic stream_valid;
  logic stream_value;
  logic [COLUMNS-1:0] stream_columns;
  logic stream_bank;
  logic [2:0] stream_slot;
  logic stream_first;
  logic stream_last;
  logic [15:0] stream_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      stream_valid <= issue_fire;
      op_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_value <= (issue_group.kind == KIND_VALUE);
    for (int column = 0; column < COLUMNS; column++) begin
      stream_columns[column] <= (4'(column) < issue_group.count);
    end
    stream_bank <= (issue_group.kind == KIND_PROJECT) ? issue_slot[3] : issue_group.bank;
    stream_slot <= issue_slot[2:0];
    stream_first <= (issue_slot == 4'd0);
    stream_last <= (issue_slot == issue_slots);
    stream_tag <= {issue_group.kind, issue_phase_end, issue_group.block_first || (issue_group.kind != KIND_VALUE),
                   issue_group.base, 1'b0, (issue_group.kind == KIND_PROJECT) ? {2'b00, issue_group.index} : issue_abs_row};
    op_col_en <= stream_columns;
    op_bank <= stream_bank;
    op_slot <= stream_slot;
    op_first <= stream_first;
    op_last <= stream_last;
    op_tag <= stream_tag;
    op_stream <= stream_value ? p_rd_data : q_rd_data;
  end

  // announce score groups to the softmax
  assign issue_score_phase_start = issue_start && source_group.phase_first && (source_group.kind == KIND_SCORE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_start <= 1'b0;
      grp_index <= '0;
      grp_first_block <= 1'b0;
    end else begin
      grp_start <= issue_score_phase_start;
      if (issue_score_phase_start) begin
        grp_index <= source_group.index;
        grp_first_block <= source_group.block_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scores_waiting <= 1'b0;
      waiting_id <= '0;
      waiting_first <= 1'b0;
      rmax_done <= 1'b0;
      rmax_count <= '0;
      probability_valid <= '0;
      probability_id[0] <= '0;
      probability_id[1] <= '0;
      latest_bank <= 1'b0;
      exp_elapsed <= EXP_LEAD;
      exp_idle <= 1'b0;
      exp_hold <= '0;
      exp_start <= 1'b0;
      exp_group <= '0;
      exp_first_block <= 1'b0;
    end else begin
      exp_start <= 1'b0;
      if (exp_hold != 2'd0) begin
        exp_hold <= exp_hold - 2'd1;
      end

      // count the four group maxima coming back
      if (rmax_in_valid) begin
        rmax_count <= rmax_count + 3'd1;
        if (rmax_count == 3'd3) begin
          rmax_count <= '0;
          rmax_done <= 1'b1;
        end
      end

      // Register the idle exponent unit a cycle late to keep its done flag off the issue decision.
      exp_idle <= exp_ready && !exp_fire;

      // count the cycles since the latest exponentials started
      if (!exp_covered) begin
        exp_elapsed <= exp_elapsed + 11'd1;
      end

      // release a P bank after its last weighted-value read
      if (issue_value_phase_end) begin
        probability_valid[issue_group.index[0]] <= 1'b0;
      end

      // start the exponentials of the waiting group into the bank of its parity
      if (exp_fire) begin
        exp_start <= 1'b1;
        exp_group <= waiting_id[2:0];
        exp_first_block <= waiting_first;
        exp_hold <= 2'd3;
        scores_waiting <= 1'b0;
        probability_valid[exp_bank] <= 1'b1;
        probability_id[exp_bank] <= waiting_id;
        latest_bank <= exp_bank;
        exp_elapsed <= 11'd1;
      end

      // take the finished score group as the next one waiting for its exponentials
      if (issue_score_phase_end) begin
        scores_waiting <= 1'b1;
        waiting_id <= {issue_group.parity, issue_group.index};
        waiting_first <= issue_group.block_first;
        rmax_done <= 1'b0;
      end

    end
  end

  // pass scores to the softmax and the rest through the accumulator
  logic [COLUMNS-1:0] result_valid;
  logic [COLUMNS-1:0][31:0] result_data;
  logic [15:0] result_tag;
  logic result_any;
  logic result_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
    result_data <= res_data;
    result_tag <= res_tag;
  end

  assign result_any = (result_valid != '0);
  assign result_score = (result_tag[15:14] == KIND_SCORE);
  assign sc_valid = result_score ? result_valid : '0;
  assign sc_data = result_data;
  assign sc_row = result_tag[1:0];
  assign sc_key0 = result_tag[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_scores_done <= 1'b0;
    end else begin
      grp_scores_done <= result_any && result_score && result_tag[13];
    end
  end

  logic accumulate_push;
  logic accumulate_idle;
  logic [3:0] result_count;

  assign accumulate_push = result_any && !result_score;
  assign result_count = group_count((result_tag[15:14] == KIND_OUTPUT) ? 7'd32 : 7'd64, result_tag[11:6]);

  logic [1:0] accumulate_ce;
  logic [1:0] accumulate_we;
  logic [1:0][7:0] accumulate_addr;
  logic [1:0][127:0] accumulate_wdata;

  tile_accumulate #(
    .COLUMNS(COLUMNS),
    .SLOTS(RESULT_SLOTS)
  ) u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .push(accumulate_push),
    .push_values(result_data),
    .push_count(result_count),
    .push_base(result_tag[11:6]),
    .push_row(result_tag[4:0]),
    .push_first(result_tag[12]),
    .pop(result_return),
    .idle(accumulate_idle),
    .rs_valid(rs_valid),
    .rs_row(rs_row),
    .rs_first(rs_first),
    .rs_old(rs_old),
    .rs_pv(rs_pv),
    .rs_tag(rs_tag),
    .rs_out_valid(rs_out_valid),
    .rs_out(rs_out),
    .rs_out_tag(rs_out_tag),
    .acc_ce(accumulate_ce),
    .acc_we(accumulate_we),
    .acc_addr(accumulate_addr),
    .acc_wdata(accumulate_wdata),
    .acc_rdata(acc_rdata)
  );

  // reserve a result slot for every row that goes through the accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= 3'(RESULT_SLOTS);
    end else begin
      result_credits <= result_credits - 3'(result_reserve) + 3'(result_return);
    end
  end

  // send on the uplink
  logic send_start;
  logic [1:0] send_mode;
  logic send_busy;
  logic send_release;
  logic uplink_rd_en;
  logic uplink_rd_sram;
  logic [7:0] uplink_rd_addr;

  tile_uplink u_uplink (
    .clk(clk),
    .rst_n(rst_n),
    .start(send_start),
    .start_mode(send_mode),
    .busy(send_busy),
    .acc_rd_en(uplink_rd_en),
    .acc_rd_sram(uplink_rd_sram),
    .acc_rd_addr(uplink_rd_addr),
    .acc_rdata(acc_rdata),
    .l_rd_row(l_rd_row),
    .l_rd_data(l_rd_data),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .up_ready(up_ready)
  );

  // Share the accumulator SRAMs. The sender only runs once the accumulator is idle.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (state == STATE_SEND) begin
        acc_ce[index] = uplink_rd_en && (uplink_rd_sram == 1'(index));
        acc_we[index] = 1'b0;
        acc_addr[index] = uplink_rd_addr;
      end else begin
        acc_ce[index] = accumulate_ce[index];
        acc_we[index] = accumulate_we[index];
        acc_addr[index] = accumulate_addr[index];
      end
      acc_wdata[index] = accumulate_wdata[index];
    end
  end

  // decode commands and return credits
  logic pipeline_empty;

  assign pipeline_empty = plan_done && !plan_valid && !phase_active && !loading && !load_stage_valid && !queue_valid
                          && !issue_active && !stream_valid && !op_valid && (result_credits == 3'(RESULT_SLOTS))
                          && accumulate_idle;

  // Take y rows while the partial outputs of the last key block go up, because the Q SRAM is no
  // longer read once its scores are done.
  logic y_take_in_send;

  assign y_take_in_send = (state == STATE_SEND) && (send_mode == SEND_BLOCK) && (cmd_kind == DN_Y) && y_ready;
  assign command_start = (state == STATE_IDLE) && head_is_command;
  assign command_pop_other = cmd_valid && !head_is_command
                             && (((state == STATE_IDLE) && ((cmd_kind != DN_Y) || y_ready)) || y_take_in_send);
  assign cmd_pop = command_start || command_pop_other || plan_pop_block || load_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      send_start <= 1'b0;
      send_mode <= SEND_PROJECT;
      send_release <= 1'b0;
      release_q <= 1'b0;
      release_k <= 1'b0;
      release_v <= 1'b0;
    end else begin
      send_start <= 1'b0;
      release_q <= 1'b0;
      release_k <= issue_score_phase_end && (issue_group.index == 3'd7);
      release_v <= issue_value_phase_end && (issue_group.index == 3'd7);

      case (state)
        STATE_IDLE: begin
          if (command_start) begin
            case (cmd_data[3:0])
              OP_BLOCK: state <= STATE_ATTEND;
              OP_PROJECT: state <= STATE_PROJECT;
              OP_OUTPUT: state <= STATE_OUTPUT;
              default: state <= STATE_IDLE;
            endcase
          end
        end
        STATE_ATTEND: begin
          if (pipeline_empty) begin
            if (final_last) begin
              state <= STATE_SEND;
              send_start <= 1'b1;
              send_mode <= SEND_BLOCK;
              send_release <= 1'b0;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_PROJECT: begin
          if (issue_phase_end) begin
            release_q <= 1'b1;
          end
          if (pipeline_empty) begin
            state <= STATE_SEND;
            send_start <= 1'b1;
            send_mode <= SEND_PROJECT;
            send_release <= 1'b0;
          end
        end
        STATE_OUTPUT: begin
          if (pipeline_empty) begin
            state <= STATE_SEND;
            send_start <= 1'b1;
            send_mode <= SEND_OUTPUT;
            send_release <= 1'b1;
          end
        end
        default: begin
          if (!send_start && !send_busy) begin
            state <= STATE_IDLE;
            release_q <= send_release;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset
  // The state before it is random, and inside the engine the tile's reset arrives a few cycles
  // after the clock starts.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // read P only from the bank that holds the group's exponentials
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    issue_fire && (issue_group.kind == KIND_VALUE) |-> probability_valid[issue_group.index[0]]
    && (probability_id[issue_group.index[0]] == {issue_group.parity, issue_group.index}));

  // write P only into a bank that no weighted-value phase reads
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    exp_fire |-> !(issue_active && (issue_group.kind == KIND_VALUE) && (issue_group.index[0] == exp_bank)));
`endif

endmodule
