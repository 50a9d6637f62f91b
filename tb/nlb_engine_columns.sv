// Column count of the engine bench's design

module nlb_engine_columns #(
  parameter int COLUMNS = 2
);

  // Set from outside the bench, which must leave its design's parameters alone
  defparam nlb_engine_tb.dut.NLB_COLUMNS = COLUMNS;

endmodule
