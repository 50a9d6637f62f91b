// APB register file

module nlb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        start,
  output logic [1:0]  job_kind,
  output logic [15:0] job_count,
  input  logic        start_pending,
  input  logic        start_acked,
  input  logic        snap_landed,
  input  logic        snap_busy,
  input  logic        snap_fresh
);

  import nlb_pkg::*;

  localparam logic [1:0] KIND_RESERVED = 2'd3;

  logic       ready_q;
  logic       irq_enable;
  logic       done;
  logic       aborted;
  logic       error;
  logic       snap_valid;
  logic       outstanding;
  logic       second_landing;
  logic       busy;
  logic [4:0] status;

  // decode the word address
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_job;
  logic       hit_count;
  logic       mapped;

  assign word = apb_addr[11:2];
  assign hit_id = (word == REG_ID[11:2]);
  assign hit_ctrl = (word == REG_CTRL[11:2]);
  assign hit_status = (word == REG_STATUS[11:2]);
  assign hit_job = (word == REG_JOB[11:2]);
  assign hit_count = (word == REG_COUNT[11:2]);
  assign mapped = hit_id | hit_ctrl | hit_status | hit_job | hit_count;

  // judge a START request
  logic start_asked;
  logic start_refused;

  assign busy = outstanding | start_pending | (snap_valid & snap_busy);
  assign start_asked = apb_write & hit_ctrl & apb_strb[0] & apb_wdata[0];
  assign start_refused = busy | ~snap_valid | (job_kind == KIND_RESERVED);
  assign status = {error, snap_valid, aborted, done, busy};

  // select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (!apb_write) begin
      if (hit_id) begin
        read_value = ID_VALUE;
      end
      if (hit_ctrl) begin
        read_value = {30'd0, irq_enable, 1'b0};
      end
      if (hit_status) begin
        read_value = {27'd0, status};
      end
      if (hit_job) begin
        read_value = {30'd0, job_kind};
      end
      if (hit_count) begin
        read_value = {16'd0, job_count};
      end
    end
  end

  // Read data, SLVERR and the START decision are registered in the cycle before the transfer
  // completes, because the APB budget leaves no time for a path from the pins to the pins.
  logic completing;
  logic start_ok_q;
  logic start_refused_q;
  logic error_q;

  assign completing = apb_sel & apb_enable & apb_ready;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_rdata <= 32'd0;
      error_q <= 1'b0;
      start_ok_q <= 1'b0;
      start_refused_q <= 1'b0;
    end else if (apb_sel && !completing) begin
      apb_rdata <= read_value;
      error_q <= ~mapped | (apb_write & hit_id) | (start_asked & start_refused);
      start_ok_q <= start_asked & ~start_refused;
      start_refused_q <= start_asked & start_refused;
    end
  end

  assign apb_slverr = error_q;

  // raise ready one cycle after reset and drop it with the reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign apb_ready = ready_q & presetn;

  // write registers
  logic write_ok;

  assign write_ok = completing & apb_write & ~error_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      irq_enable <= 1'b0;
      job_kind <= 2'd0;
      job_count <= 16'd0;
    end else if (write_ok) begin
      if (hit_ctrl && apb_strb[0]) begin
        irq_enable <= apb_wdata[1];
      end
      if (hit_job && apb_strb[0]) begin
        job_kind <= apb_wdata[1:0];
      end
      if (hit_count && apb_strb[0]) begin
        job_count[7:0] <= apb_wdata[7:0];
      end
      if (hit_count && apb_strb[1]) begin
        job_count[15:8] <= apb_wdata[15:8];
      end
    end
  end

  assign start = write_ok & start_ok_q;

  // track the started job until a snapshot decides it
  logic clear_done;
  logic clear_aborted;
  logic clear_error;
  logic decide_done;
  logic decide_aborted;

  assign clear_done = write_ok & hit_status & apb_strb[0] & apb_wdata[1];
  assign clear_aborted = write_ok & hit_status & apb_strb[0] & apb_wdata[2];
  assign clear_error = write_ok & hit_status & apb_strb[0] & apb_wdata[4];

  // The first snapshot to land after the acknowledge may predate the start, so the second one
  // decides.
  assign decide_aborted = outstanding & second_landing & snap_landed & snap_fresh;
  assign decide_done = outstanding & second_landing & snap_landed & ~snap_fresh & ~snap_busy;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      outstanding <= 1'b0;
      second_landing <= 1'b0;
    end else if (start_acked) begin
      outstanding <= 1'b1;
      second_landing <= 1'b0;
    end else if (outstanding && snap_landed) begin
      second_landing <= 1'b1;
      if (decide_aborted || decide_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  // keep the status flags, set wins over clear
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      done <= 1'b0;
      aborted <= 1'b0;
      error <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      done <= decide_done | (done & ~clear_done);
      aborted <= decide_aborted | (aborted & ~clear_aborted);
      error <= (completing & start_refused_q) | (error & ~clear_error);
      snap_valid <= snap_valid | snap_landed;
    end
  end

  // drive the interrupt from a register
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_enable & (done | aborted | error);
    end
  end

endmodule
