// Dot-product array

module tile_array #(
  parameter int COLUMNS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [127:0]             ld_data,
  input  logic                     ld_bank,
  input  logic [COLUMNS-1:0][7:0]  ld_we,
  input  logic [COLUMNS-1:0]       ld_swap,
  input  logic                     op_valid,
  input  logic [COLUMNS-1:0]       op_col_en,
  input  logic                     op_bank,
  input  logic [2:0]               op_slot,
  input  logic [63:0]              op_stream,
  input  logic                     op_first,
  input  logic                     op_last,
  input  logic [15:0]              op_tag,
  output logic [COLUMNS-1:0]       res_valid,
  output logic [COLUMNS-1:0][31:0] res_data,
  output logic [15:0]              res_tag
);

  // Stages behind the input registers: product, partial sum, accumulator, magnitude, result.
  localparam int TAG_STAGES = 5;

  // register the load port
  // An op reads a slot as it was before a load given in the same cycle, and sees the load from the next cycle on.
  logic [127:0] load_data;
  logic load_bank;
  logic [COLUMNS-1:0][7:0] load_write;
  logic [COLUMNS-1:0] load_swap;

  always_ff @(posedge clk) begin
    load_data <= ld_data;
    load_bank <= ld_bank;
    load_write <= rst_n ? ld_we : '0;
    load_swap <= ld_swap;
  end

  // register the compute port
  logic [COLUMNS-1:0] issue_valid;
  logic [COLUMNS-1:0][15:0] issue_select;
  logic [63:0] issue_stream;
  logic issue_first;
  logic issue_last;
  logic [15:0] issue_tag;

  always_ff @(posedge clk) begin
    issue_valid <= (rst_n && op_valid) ? op_col_en : '0;
    issue_stream <= op_stream;
    issue_first <= op_first;
    issue_last <= op_last;
    if (op_valid && op_last) begin
      issue_tag <= op_tag;
    end
  end

  // Each column has its own one-hot copy of the held slot address, so the wide read multiplexer of a column is driven from next to it.
  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      issue_select[column] <= (rst_n && op_valid && op_col_en[column]) ? 16'(1) << {op_bank, op_slot} : '0;
    end
  end

  // Every column has the same fixed latency, so one tag delay line serves them all.
  logic [TAG_STAGES-1:0][15:0] tag_delay;

  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[TAG_STAGES-2:0], issue_tag};
  end

  assign res_tag = tag_delay[TAG_STAGES-1];

  // instantiate the columns
  for (genvar index = 0; index < COLUMNS; index++) begin : column
    tile_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ld_data(load_data),
      .ld_bank(load_bank),
      .ld_we(load_write[index]),
      .ld_swap(load_swap[index]),
      .op_valid(issue_valid[index]),
      .op_select(issue_select[index]),
      .op_stream(issue_stream),
      .op_first(issue_first),
      .op_last(issue_last),
      .res_valid(res_valid[index]),
      .res_data(res_data[index])
    );
  end

endmodule
