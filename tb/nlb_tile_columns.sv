// Column count of the tile bench's design

module nlb_tile_columns #(
  parameter int COLUMNS = 2
);

  // Set from outside the bench, which must leave its design's parameters alone
  defparam nlb_tile_tb.dut.NLB_COLUMNS = COLUMNS;

endmodule
