// Configuration snapshot crossing

module nlb_cfg_cdc (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_start,
  input  logic [1:0]  apb_kind,
  input  logic [15:0] apb_count,
  output logic        apb_pending,
  output logic        apb_acked,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_busy,
  output logic        core_start,
  output logic        core_pending,
  output logic [1:0]  core_kind,
  output logic [15:0] core_count
);

  logic        request;
  logic [1:0]  hold_kind;
  logic [15:0] hold_count;
  logic        ack_apb;
  logic        request_core;
  logic        ack;
  logic        take;

  // hold the job fields and request a start
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (apb_start) begin
      request <= 1'b1;
    end else if (request && ack_apb) begin
      request <= 1'b0;
    end
  end

  // The job fields have no reset, because a request that presetn cut can still be taken by the
  // core. A new START is refused until then, so the fields change only when no request is pending.
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      hold_kind <= apb_kind;
      hold_count <= apb_count;
    end
  end

  assign apb_acked = request & ack_apb;
  assign apb_pending = request | ack_apb;

  cell_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_apb)
  );

  cell_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // take the snapshot once the core is out of reset and idle
  assign take = rst_n & request_core & ~ack & ~core_busy;
  assign core_pending = request_core & ~ack;

  // Acknowledge a request seen during a core reset without starting a job, so a START cut by
  // the reset is never run late.
  always_ff @(posedge clk) begin
    ack <= request_core & (ack | take | ~rst_n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_start <= 1'b0;
    end else begin
      core_start <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      core_kind <= hold_kind;
      core_count <= hold_count;
    end
  end

endmodule
