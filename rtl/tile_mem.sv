// Tile memories and downlink

module tile_mem (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic                  dn_valid,
  input  logic [2:0]            dn_kind,
  input  logic [255:0]          dn_data,
  output logic [3:0]            dn_credit,

  output logic                  cmd_valid,
  output logic [2:0]            cmd_kind,
  output logic [255:0]          cmd_data,
  input  logic                  cmd_pop,
  output logic                  y_ready,

  input  logic                  release_q,
  input  logic                  release_k,
  input  logic                  release_v,
  output logic [1:0]            k_loaded,
  output logic [1:0]            v_loaded,
  output logic                  q_writing,

  input  logic                  q_rd_en,
  input  logic [7:0]            q_rd_addr,
  output logic [63:0]           q_rd_data,

  input  logic                  k_rd_en,
  input  logic                  k_rd_buffer,
  input  logic [7:0]            k_rd_addr,
  output logic [127:0]          k_rd_data,

  input  logic                  v_rd_en,
  input  logic                  v_rd_buffer,
  input  logic [7:0]            v_rd_addr,
  output logic [127:0]          v_rd_data,

  input  logic [1:0]            acc_ce,
  input  logic [1:0]            acc_we,
  input  logic [1:0][7:0]       acc_addr,
  input  logic [1:0][127:0]     acc_wdata,
  output logic [1:0][127:0]     acc_rdata
);

  import nlb_pkg::*;

  // Register the downlink port with its kind already decoded, because the V strobe fans out to
  // every row of the transpose buffer.
  logic [2:0] dn_kind_q;
  logic [255:0] dn_data_q;
  logic beat_q;
  logic beat_k;
  logic beat_v;
  logic beat_fifo;

  // Reset the port register from the port itself, so the beat in the first cycle with rst_n
  // high at the port is taken while the rest of the tile leaves reset one cycle later.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beat_q <= 1'b0;
      beat_k <= 1'b0;
      beat_v <= 1'b0;
      beat_fifo <= 1'b0;
    end else begin
      beat_q <= dn_valid && (dn_kind == DN_Q);
      beat_k <= dn_valid && (dn_kind == DN_K);
      beat_v <= dn_valid && (dn_kind == DN_V);
      beat_fifo <= dn_valid && (dn_kind == DN_CMD || dn_kind == DN_Y || dn_kind == DN_W);
    end
    dn_kind_q <= dn_kind;
    dn_data_q <= dn_data;
  end

  // queue commands, y rows and weight words
  logic [CMD_FIFO_DEPTH-1:0][2:0] fifo_kind;
  logic [CMD_FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_fifo) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (cmd_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(beat_fifo) - 3'(cmd_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fifo) begin
      fifo_kind[fifo_tail] <= dn_kind_q;
      fifo_data[fifo_tail] <= dn_data_q;
    end
  end

  assign cmd_valid = (fifo_count != 3'd0);
  assign cmd_kind = fifo_kind[fifo_head];
  assign cmd_data = fifo_data[fifo_head];

  // return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_credit <= '0;
    end else begin
      dn_credit[CREDIT_Q] <= release_q;
      dn_credit[CREDIT_CMD] <= cmd_pop;
      dn_credit[CREDIT_K] <= release_k;
      dn_credit[CREDIT_V] <= release_v;
    end
  end

  // Stage Q and y rows in one queue. They never meet, because y arrives only after the query
  // rows are spent.
  logic y_push;
  logic [5:0] q_beat;
  logic [5:0] y_beat;

  assign y_push = cmd_pop && cmd_valid && (cmd_kind == DN_Y);

  always_ff @(posedge clk) begin
    if (!rst_n || release_q) begin
      q_beat <= '0;
      y_beat <= '0;
    end else begin
      if (beat_q) begin
        q_beat <= q_beat + 6'd1;
      end
      if (y_push) begin
        y_beat <= y_beat + 6'd1;
      end
    end
  end

  logic [1:0][255:0] q_stage_data;
  logic [1:0][5:0] q_stage_beat;
  logic q_stage_head;
  logic q_stage_tail;
  logic [1:0] q_stage_count;
  logic [1:0] q_word;
  logic q_push;
  logic q_write;
  logic q_write_done;

  assign q_push = beat_q || y_push;
  assign q_write = (q_stage_count != 2'd0);
  assign q_write_done = q_write && (q_word == 2'd3);
  assign y_ready = (q_stage_count == 2'd0);
  assign q_writing = q_write || beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_stage_head <= 1'b0;
      q_stage_tail <= 1'b0;
      q_stage_count <= '0;
      q_word <= '0;
    end else begin
      if (q_push) begin
        q_stage_tail <= !q_stage_tail;
      end
      if (q_write) begin
        q_word <= q_word + 2'd1;
      end
      if (q_write_done) begin
        q_stage_head <= !q_stage_head;
      end
      q_stage_count <= q_stage_count + 2'(q_push) - 2'(q_write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_stage_data[q_stage_tail] <= beat_q ? dn_data_q : cmd_data;
      q_stage_beat[q_stage_tail] <= beat_q ? q_beat : y_beat;
    end
  end

  // stage K beats, two words each
  logic [6:0] k_beat;
  logic k_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_beat <= '0;
      k_buffer <= 1'b0;
    end else if (beat_k) begin
      k_beat <= k_beat + 7'd1;
      if (k_beat == 7'd127) begin
        k_buffer <= !k_buffer;
      end
    end
  end

  logic [1:0][255:0] k_stage_data;
  logic [1:0][6:0] k_stage_beat;
  logic [1:0] k_stage_buffer;
  logic k_stage_head;
  logic k_stage_tail;
  logic [1:0] k_stage_count;
  logic k_word;
  logic k_write;
  logic k_write_done;

  assign k_write = (k_stage_count != 2'd0);
  assign k_write_done = k_write && k_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_stage_head <= 1'b0;
      k_stage_tail <= 1'b0;
      k_stage_count <= '0;
      k_word <= 1'b0;
    end else begin
      if (beat_k) begin
        k_stage_tail <= !k_stage_tail;
      end
      if (k_write) begin
        k_word <= !k_word;
      end
      if (k_write_done) begin
        k_stage_head <= !k_stage_head;
      end
      k_stage_count <= k_stage_count + 2'(beat_k) - 2'(k_write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_k) begin
      k_stage_data[k_stage_tail] <= dn_data_q;
      k_stage_beat[k_stage_tail] <= k_beat;
      k_stage_buffer[k_stage_tail] <= k_buffer;
    end
  end

  // count V beats into the transpose buffer
  logic [6:0] v_beat;
  logic v_buffer;
  logic [4:0] v_next_row;
  logic [31:0] v_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_beat <= '0;
      v_buffer <= 1'b0;
    end else if (beat_v) begin
      v_beat <= v_beat + 7'd1;
      if (v_beat == 7'd127) begin
        v_buffer <= !v_buffer;
      end
    end
  end

  // decode the transpose row of the arriving beat together with the port register
  assign v_next_row = v_beat[4:0] + 5'(beat_v);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      v_row <= '0;
    end else begin
      v_row <= (dn_valid && dn_kind == DN_V) ? (32'd1 << v_next_row) : '0;
    end
  end

  logic v_write;
  logic v_write_buffer;
  logic [7:0] v_write_addr;
  logic [127:0] v_write_data;
  logic v_write_last;

  tile_transpose u_transpose (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_v),
    .beat_row(v_row),
    .beat_index(v_beat),
    .beat_buffer(v_buffer),
    .beat_data(dn_data_q),
    .write_valid(v_write),
    .write_buffer(v_write_buffer),
    .write_addr(v_write_addr),
    .write_data(v_write_data),
    .write_last(v_write_last)
  );

  // track which K and V buffers hold a complete block
  logic k_release_buffer;
  logic v_release_buffer;
  logic k_write_last;

  assign k_write_last = k_write_done && (k_stage_beat[k_stage_head] == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_loaded <= '0;
      v_loaded <= '0;
      k_release_buffer <= 1'b0;
      v_release_buffer <= 1'b0;
    end else begin
      if (release_k) begin
        k_loaded[k_release_buffer] <= 1'b0;
        k_release_buffer <= !k_release_buffer;
      end
      if (k_write_last) begin
        k_loaded[k_stage_buffer[k_stage_head]] <= 1'b1;
      end
      if (release_v) begin
        v_loaded[v_release_buffer] <= 1'b0;
        v_release_buffer <= !v_release_buffer;
      end
      if (v_write && v_write_last) begin
        v_loaded[v_write_buffer] <= 1'b1;
      end
    end
  end

  // Q SRAM
  logic q_ce;
  logic [7:0] q_addr;

  assign q_ce = q_write || q_rd_en;
  assign q_addr = q_write ? {q_stage_beat[q_stage_head], q_word} : q_rd_addr;

  sram_256x64 u_qbuf (
    .clk(clk),
    .ce(q_ce),
    .we(q_write),
    .addr(q_addr),
    .wdata(q_stage_data[q_stage_head][64 * q_word +: 64]),
    .rdata(q_rd_data)
  );

  // K SRAMs
  logic [1:0] k_ce;
  logic [1:0] k_we;
  logic [7:0] k_write_addr;
  logic [127:0] k_write_data;
  logic [1:0][127:0] k_rdata;
  logic k_rd_select;

  assign k_write_addr = {k_stage_beat[k_stage_head], k_word};
  assign k_write_data = k_stage_data[k_stage_head][128 * k_word +: 128];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      k_we[index] = k_write && (k_stage_buffer[k_stage_head] == 1'(index));
      k_ce[index] = k_we[index] || (k_rd_en && k_rd_buffer == 1'(index));
    end
  end

  sram_256x128 u_kbuf0 (
    .clk(clk),
    .ce(k_ce[0]),
    .we(k_we[0]),
    .addr(k_we[0] ? k_write_addr : k_rd_addr),
    .wdata(k_write_data),
    .rdata(k_rdata[0])
  );

  sram_256x128 u_kbuf1 (
    .clk(clk),
    .ce(k_ce[1]),
    .we(k_we[1]),
    .addr(k_we[1] ? k_write_addr : k_rd_addr),
    .wdata(k_write_data),
    .rdata(k_rdata[1])
  );

  always_ff @(posedge clk) begin
    k_rd_select <= k_rd_buffer;
  end

  assign k_rd_data = k_rdata[k_rd_select];

  // V SRAMs
  logic [1:0] v_ce;
  logic [1:0] v_we;
  logic [1:0][127:0] v_rdata;
  logic v_rd_select;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      v_we[index] = v_write && (v_write_buffer == 1'(index));
      v_ce[index] = v_we[index] || (v_rd_en && v_rd_buffer == 1'(index));
    end
  end

  sram_256x128 u_vbuf0 (
    .clk(clk),
    .ce(v_ce[0]),
    .we(v_we[0]),
    .addr(v_we[0] ? v_write_addr : v_rd_addr),
    .wdata(v_write_data),
    .rdata(v_rdata[0])
  );

  sram_256x128 u_vbuf1 (
    .clk(clk),
    .ce(v_ce[1]),
    .we(v_we[1]),
    .addr(v_we[1] ? v_write_addr : v_rd_addr),
    .wdata(v_write_data),
    .rdata(v_rdata[1])
  );

  always_ff @(posedge clk) begin
    v_rd_select <= v_rd_buffer;
  end

  assign v_rd_data = v_rdata[v_rd_select];

  // accumulator SRAMs
  sram_256x128 u_acc0 (
    .clk(clk),
    .ce(acc_ce[0]),
    .we(acc_we[0]),
    .addr(acc_addr[0]),
    .wdata(acc_wdata[0]),
    .rdata(acc_rdata[0])
  );

  sram_256x128 u_acc1 (
    .clk(clk),
    .ce(acc_ce[1]),
    .we(acc_we[1]),
    .addr(acc_addr[1]),
    .wdata(acc_wdata[1]),
    .rdata(acc_rdata[1])
  );

endmodule
