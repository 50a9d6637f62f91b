// Reset synchronizer

module nlb_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;
  logic release_level;

  // assert asynchronously, release through two flip-flops
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // bypass the synchronizer in test mode
  assign release_level = test_mode ? rst_n_raw : second_stage;

  // retime so the domain reset changes only at a clock edge
  always_ff @(posedge clk) begin
    rst_n_sync <= release_level;
  end

endmodule
