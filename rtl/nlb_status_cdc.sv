// Status snapshot crossing

module nlb_status_cdc (
  input  logic pclk,
  input  logic presetn,
  output logic apb_landed,
  output logic apb_busy,
  output logic apb_fresh,
  input  logic clk,
  input  logic rst_n,
  input  logic core_busy,
  input  logic core_fresh
);

  logic       request;
  logic       ack_apb;
  logic       arrive;
  logic       answered;
  logic       request_core;
  logic       ack;
  logic [1:0] snapshot;

  // request a snapshot after reset and again whenever one lands
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (!request && !ack_apb) begin
      request <= 1'b1;
    end else if (request && ack_apb) begin
      request <= 1'b0;
    end
  end

  assign arrive = request & ack_apb;

  // Drop the first snapshot after reset, because the core can answer it from a request made
  // before the reset, and in the same cycles take a configuration request that the reset cut.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_landed <= 1'b0;
      answered <= 1'b0;
    end else begin
      apb_landed <= arrive & answered;
      answered <= answered | arrive;
    end
  end

  // capture the snapshot held by the core
  always_ff @(posedge pclk) begin
    if (arrive) begin
      apb_busy <= snapshot[1];
      apb_fresh <= snapshot[0];
    end
  end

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

  // The answer is frozen while the core is in reset: ack may fall but never rises, and the
  // snapshot never changes under a raised ack, so the APB side always captures a stable value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= ack & request_core;
    end else begin
      ack <= request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_core && !ack) begin
      snapshot <= {core_busy, core_fresh};
    end
  end

endmodule
