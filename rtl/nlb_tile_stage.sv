// Register stage under a tile

module nlb_tile_stage (
  input  logic         clk,
  input  logic         rst_n,

  // downlink from the centre, the sequencer beat has priority
  input  logic         seq_valid,
  input  logic [2:0]   seq_kind,
  input  logic [255:0] seq_data,
  input  logic         ingress_valid,
  input  logic [2:0]   ingress_kind,
  input  logic [255:0] ingress_data,
  output logic         tile_dn_valid,
  output logic [2:0]   tile_dn_kind,
  output logic [255:0] tile_dn_data,

  // uplink and credits toward the centre
  input  logic         tile_up_valid,
  input  logic [2:0]   tile_up_kind,
  input  logic [127:0] tile_up_data,
  input  logic [3:0]   tile_dn_credit,
  output logic         up_valid,
  output logic [2:0]   up_kind,
  output logic [127:0] up_data,
  output logic [3:0]   credit,
  input  logic         up_ready,
  output logic         tile_up_ready,

  // row maxima as ordered keys
  input  logic         tile_rmax_out_valid,
  input  logic [31:0]  tile_rmax_out,
  output logic         rmax_valid,
  output logic [31:0]  rmax_key,
  input  logic         group_valid,
  input  logic [31:0]  group_key,
  output logic         tile_rmax_in_valid,
  output logic [31:0]  tile_rmax_in,

  // tile reset
  output logic         tile_rst_n
);

  // delay the reset like the tile does
  logic tile_live;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_live <= tile_rst_n;
  end

  // register the downlink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_dn_valid <= 1'b0;
    end else begin
      tile_dn_valid <= seq_valid | ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_dn_kind <= seq_valid ? seq_kind : ingress_kind;
    tile_dn_data <= seq_valid ? seq_data : ingress_data;
  end

  // The tile leaves reset two cycles after the engine, so beats and credits from its last cycle
  // before that reset are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n || !tile_live) begin
      up_valid <= 1'b0;
      credit <= 4'd0;
      rmax_valid <= 1'b0;
    end else begin
      up_valid <= tile_up_valid;
      credit <= tile_dn_credit;
      rmax_valid <= tile_rmax_out_valid;
    end
  end

  // map a row maximum onto an unsigned key that orders like the value
  logic [31:0] key;

  assign key = tile_rmax_out[31] ? ~tile_rmax_out : {1'b1, tile_rmax_out[30:0]};

  always_ff @(posedge clk) begin
    up_kind <= tile_up_kind;
    up_data <= tile_up_data;
    rmax_key <= key;
  end

  // register the permission and the group maxima
  logic [31:0] group_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_up_ready <= 1'b0;
      tile_rmax_in_valid <= 1'b0;
    end else begin
      tile_up_ready <= up_ready;
      tile_rmax_in_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_key_q <= group_key;
  end

  // map the key back onto the value
  assign tile_rmax_in = group_key_q[31] ? {1'b0, group_key_q[30:0]} : ~group_key_q;

endmodule
