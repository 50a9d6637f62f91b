// Residual add and egress

module nlb_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic [1:0]   job_kind,
  input  logic [7:0]   job_groups,

  // results from the uplink buffers, one tile at a time
  input  logic [3:0]   head_valid,
  input  logic [11:0]  head_kind,
  input  logic [511:0] head_data,
  output logic [3:0]   pop,

  // residual SRAM requests from the other units
  input  logic         ingress_write,
  input  logic         ingress_buffer,
  input  logic [7:0]   ingress_address,
  input  logic [127:0] ingress_data,
  input  logic         y_write,
  input  logic         y_buffer,
  input  logic [7:0]   y_address,
  input  logic [127:0] y_data,
  input  logic         seq_read,
  input  logic         seq_buffer,
  input  logic [7:0]   seq_address,

  // residual SRAM ports
  output logic [1:0]   res_ce,
  output logic [1:0]   res_we,
  output logic [15:0]  res_addr,
  output logic [255:0] res_wdata,
  input  logic [255:0] res_rdata,
  output logic [1:0]   res_release,

  // output port
  output logic [511:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         output_done
);

  import nlb_pkg::*;

  // walk the pop order of the job
  logic       active;
  logic       attend;
  logic [9:0] token;
  logic [9:0] token_last;
  logic [5:0] step;
  logic [1:0] tile;
  logic [4:0] query;
  logic [7:0] block;
  logic [7:0] block_last;
  logic       parity;
  logic [3:0] beat_pop;
  logic [1:0] slots;

  logic       head_ok;
  logic       take;
  logic       segment_end;
  logic       query_end;
  logic       block_end;
  logic       job_end;

  assign head_ok = head_valid[tile] & (head_kind[3*tile +: 3] == (attend ? UP_ZP : UP_PROJ));
  assign take = active & head_ok & ((beat_pop != 4'd0) | (slots != 2'd0));
  assign segment_end = attend ? (step == 6'd7) : (step == 6'd47);
  assign query_end = segment_end & (tile == 2'd3);
  assign block_end = query_end & (query == 5'd31);
  assign job_end = attend ? (block_end & (block == block_last)) : (segment_end & (token == token_last));

  for (genvar index = 0; index < 4; index++) begin : g_pop
    assign pop[index] = take & (tile == 2'(index));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      attend <= 1'b0;
      token <= 10'd0;
      token_last <= 10'd0;
      step <= 6'd0;
      tile <= 2'd0;
      query <= 5'd0;
      block <= 8'd0;
      block_last <= 8'd0;
      parity <= 1'b0;
      beat_pop <= 4'd0;
    end else if (job_start) begin
      active <= (job_kind == JOB_PROJECT) | (job_kind == JOB_ATTEND);
      attend <= (job_kind == JOB_ATTEND);
      token <= 10'd0;
      token_last <= {job_groups, 2'd3};
      step <= 6'd0;
      tile <= 2'd0;
      query <= 5'd0;
      block <= 8'd0;
      block_last <= job_groups;
      parity <= 1'b0;
      beat_pop <= 4'd0;
    end else if (take) begin
      beat_pop <= beat_pop + 4'd1;
      step <= segment_end ? 6'd0 : step + 6'd1;
      if (segment_end) begin
        tile <= tile + 2'd1;
        token <= token + 10'd1;
      end
      if (query_end) begin
        query <= query + 5'd1;
      end
      if (block_end) begin
        block <= block + 8'd1;
        parity <= ~parity;
      end
      if (job_end) begin
        active <= 1'b0;
      end
    end
  end

  // release the residual buffer after the last read of the query block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_release <= 2'd0;
    end else begin
      res_release[0] <= take & attend & block_end & ~parity;
      res_release[1] <= take & attend & block_end & parity;
    end
  end

  // stage A: popped beat and residual read request
  logic         a_valid;
  logic         a_attend;
  logic         a_last;
  logic [1:0]   a_offset;
  logic [127:0] a_data;
  logic         read_valid;
  logic         read_buffer;
  logic [7:0]   read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      a_valid <= take;
      read_valid <= take & attend;
    end
  end

  always_ff @(posedge clk) begin
    a_attend <= attend;
    a_last <= (beat_pop == 4'd15);
    a_offset <= step[1:0];
    a_data <= head_data[128*tile +: 128];
    read_buffer <= parity;
    read_address <= {query, tile, step[2]};
  end

  // stage B: residual word arrives
  logic         b_valid;
  logic         b_attend;
  logic         b_last;
  logic [1:0]   b_offset;
  logic [127:0] b_data;
  logic         b_buffer;
  logic [127:0] b_word;
  logic [31:0]  b_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_attend <= a_attend;
    b_last <= a_last;
    b_offset <= a_offset;
    b_data <= a_data;
    b_buffer <= read_buffer;
  end

  assign b_word = b_buffer ? res_rdata[255:128] : res_rdata[127:0];
  assign b_residual = b_attend ? b_word[32*b_offset +: 32] : 32'd0;

  // stage C: register the selected residual bytes
  // The residual SRAMs stand apart from the rounding lanes, so the read data crosses that
  // distance alone in a cycle of its own.
  logic         c_valid;
  logic         c_last;
  logic [127:0] c_data;
  logic [31:0]  c_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_last <= b_last;
    c_data <= b_data;
    c_residual <= b_residual;
  end

  // round zp + x, or a projection alone
  logic        rounded_valid;
  logic        rounded_last;
  logic [31:0] rounded;

  nlb_round_e8 #(
    .LANES(4),
    .TAG_WIDTH(1)
  ) u_round (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(c_valid),
    .in_tag(c_last),
    .value(c_data),
    .residual(c_residual),
    .out_valid(rounded_valid),
    .out_tag(rounded_last),
    .result(rounded)
  );

  // collect 64 bytes, then hand them to the port register
  logic [511:0] assembly;
  logic         assembly_full;
  logic         move;
  logic         out_valid_q;
  logic         transfer;

  assign move = assembly_full & ~out_valid_q;

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      assembly <= {rounded, assembly[511:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      assembly_full <= 1'b0;
    end else if (rounded_valid && rounded_last) begin
      assembly_full <= 1'b1;
    end else if (move) begin
      assembly_full <= 1'b0;
    end
  end

  // A beat reserves one of two places, the assembly or the port register, at its first pop and
  // frees it one cycle after it leaves the port. The next beat's data then never reaches a full
  // assembly that cannot move. The registered transfer keeps out_ready off the counter.
  logic transfer_q;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      slots <= 2'd2;
    end else begin
      slots <= slots - {1'b0, take & (beat_pop == 4'd0)} + {1'b0, transfer_q};
    end
  end

  // The port register loads only while out_valid is low, so out_ready drives a few flip-flops
  // and never the data enables. A beat takes at least two cycles. out_valid has a copy of the
  // valid register that drives only the port, so it sits at the pin and not among the data
  // enables, and it falls at the edge after the synchronized reset falls.
  assign transfer = out_valid_q & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid_q <= 1'b1;
      out_valid <= 1'b1;
    end else if (transfer) begin
      out_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_data <= assembly;
    end
  end

  // count the beats still owed by the job, one cycle behind the port
  logic [13:0] beats_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 14'd0;
      output_done <= 1'b0;
    end else if (job_start) begin
      beats_left <= (job_kind == JOB_ATTEND) ? ({6'd0, job_groups} + 14'd1) << 6 :
                    (job_kind == JOB_PROJECT) ? ({6'd0, job_groups} + 14'd1) * 14'd12 : 14'd0;
      output_done <= 1'b0;
    end else begin
      output_done <= transfer_q & (beats_left == 14'd1);
      if (transfer_q) begin
        beats_left <= beats_left - 14'd1;
      end
    end
  end

  // share the residual SRAMs, the protocol keeps the users apart in time
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_port
    logic ingress_hit;
    logic y_hit;
    logic seq_hit;
    logic read_hit;

    assign ingress_hit = ingress_write & (ingress_buffer == buffer[0]);
    assign y_hit = y_write & (y_buffer == buffer[0]);
    assign seq_hit = seq_read & (seq_buffer == buffer[0]);
    assign read_hit = read_valid & (read_buffer == buffer[0]);
    assign res_ce[buffer] = ingress_hit | y_hit | seq_hit | read_hit;
    assign res_we[buffer] = ingress_hit | y_hit;
    assign res_addr[8*buffer +: 8] = ingress_hit ? ingress_address :
                                     y_hit ? y_address :
                                     seq_hit ? seq_address : read_address;
    assign res_wdata[128*buffer +: 128] = ingress_hit ? ingress_data : y_data;
  end

endmodule
