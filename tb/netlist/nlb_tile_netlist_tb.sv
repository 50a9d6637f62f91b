// Tile netlist testbench

`timescale 1ns/1ps

module nlb_tile_netlist_tb;

  localparam int CHAINS = 16;
  localparam int ERROR_PRINTS = 40;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // Reset run: cycles held in reset, cycles run after the release, and the first cycle of the
  // reset in which the outputs must be known and 0
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;
  localparam int RESET_SETTLE = 4;

  // Clock
  real period_ns = 0.952;
  bit clock_on = 1'b0;
  logic clk = 1'b0;

  // Tile ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic dn_valid = 1'b0;
  logic [2:0] dn_kind = '0;
  logic [255:0] dn_data = '0;
  wire [3:0] dn_credit;
  wire up_valid;
  wire [2:0] up_kind;
  wire [127:0] up_data;
  logic up_ready = 1'b1;
  wire rmax_out_valid;
  wire [31:0] rmax_out;
  logic rmax_in_valid = 1'b0;
  logic [31:0] rmax_in = '0;

  nlb_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dn_valid(dn_valid),
    .dn_kind(dn_kind),
    .dn_data(dn_data),
    .dn_credit(dn_credit),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_data(up_data),
    .up_ready(up_ready),
    .rmax_out_valid(rmax_out_valid),
    .rmax_out(rmax_out),
    .rmax_in_valid(rmax_in_valid),
    .rmax_in(rmax_in)
  );

  string test_name;
  int error_count = 0;
  real watchdog_ns = 0.0;

  // Report a failed check
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == ERROR_PRINTS)
      $display("further errors are counted only");
  endfunction

  // Print the verdict and stop
  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Run the clock once started
  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Stop a run that overstays its cycles
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the run did not end in time");
    finish_bench();
  end

  // Shift a pseudo-random stream through every chain and compare each bit at the chain's end
  // A chain of L flip-flops shows after P rising edges the bit driven before edge P-L+1,
  // inverted when the chain has an odd number of inversions.
  task automatic run_scan_shift();
    string table_path;
    logic [31:0] chain_table [2 * CHAINS];
    int length [CHAINS];
    bit invert [CHAINS];
    int checked [CHAINS];
    int errors [CHAINS];
    int unsigned state [CHAINS];
    int longest = 0;
    int cycles;
    logic [CHAINS-1:0] shifted [];

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_path)) begin
      fail("no chain table given (+chains=FILE)");
      return;
    end
    foreach (chain_table[i])
      chain_table[i] = 'x;
    $readmemh(table_path, chain_table);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_table[2 * k]) || $isunknown(chain_table[2 * k + 1]) || chain_table[2 * k] == 0) begin
        fail($sformatf("chain table %s has no flip-flop for chain %0d", table_path, k));
        return;
      end
      length[k] = int'(chain_table[2 * k]);
      invert[k] = chain_table[2 * k + 1][0];
      state[k] = 32'h9E37_79B9 ^ (k * 32'h0101_0101 + 1);
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = 2 * longest + 8;
    shifted = new[cycles];
    watchdog_ns = (cycles + 100) * period_ns;
    $display("scan: %0d chains of up to %0d flip-flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles,
             period_ns);

    // Shift with every chain selected
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = shifted[cycle - length[k]][k] ^ invert[k];
          if (scan_out[k] !== expected) begin
            errors[k]++;
            fail($sformatf("chain %0d: scan_out is %b after %0d shifts, expected %b", k, scan_out[k], cycle,
                           expected));
          end
          checked[k]++;
        end
      end
      if (cycle < cycles) begin
        for (int k = 0; k < CHAINS; k++) begin
          state[k] = state[k] ^ (state[k] << 13);
          state[k] = state[k] ^ (state[k] >> 17);
          state[k] = state[k] ^ (state[k] << 5);
          shifted[cycle][k] = state[k][0];
        end
        scan_in = shifted[cycle];
      end
      if (cycle == 0)
        clock_on = 1'b1;
      if (cycle > 0 && cycle % 1000 == 0)
        $display("scan: %0d of %0d shifts", cycle, cycles);
    end

    // Report every chain
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0)
        $display("scan: chain %0d, %0d flip-flops, %0s, %0d bits out as shifted in", k, length[k],
                 invert[k] ? "inverting" : "not inverting", checked[k]);
      else
        $display("scan: chain %0d, %0d flip-flops, FAIL: %0d of %0d bits wrong", k, length[k], errors[k],
                 checked[k]);
    end
  endtask

  // Check that one control output is 0 in one cycle
  // An unknown value and a known value other than 0 are counted apart.
  function automatic void check_control(input string name, input logic [3:0] value, input string shown,
                                        input int cycle, inout int unknown, inout int wrong, inout int first);
    if ($isunknown(value)) begin
      if (unknown == 0 && wrong == 0)
        first = cycle;
      unknown++;
      fail($sformatf("%s is %s in cycle %0d", name, shown, cycle));
    end else if (value !== '0) begin
      if (unknown == 0 && wrong == 0)
        first = cycle;
      wrong++;
      fail($sformatf("%s is %s in cycle %0d, expected 0", name, shown, cycle));
    end
  endfunction

  // Reset from an unknown state, then check the control outputs in every cycle
  // With no downlink beat and no reduction input the tile has no credit to return and nothing to
  // send, so every control output stays 0 after the release too.
  task automatic run_reset();
    string names [3] = '{"dn_credit", "up_valid", "rmax_out_valid"};
    int unknown [3];
    int wrong [3];
    int first [3];
    int data_unknown = 0;
    int total = RESET_CYCLES + RUN_CYCLES;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    $display("reset: rst_n low for %0d cycles, then %0d cycles at %0.3f ns", RESET_CYCLES, RUN_CYCLES, period_ns);
    watchdog_ns = (total + 100) * period_ns;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    clock_on = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("reset: rst_n released in cycle %0d", cycle);
      end
      if (cycle >= RESET_SETTLE) begin
        check_control(names[0], dn_credit, $sformatf("%b", dn_credit), cycle, unknown[0], wrong[0], first[0]);
        check_control(names[1], {3'b000, up_valid}, $sformatf("%b", up_valid), cycle, unknown[1], wrong[1],
                      first[1]);
        check_control(names[2], {3'b000, rmax_out_valid}, $sformatf("%b", rmax_out_valid), cycle, unknown[2],
                      wrong[2], first[2]);
        if (cycle >= RESET_CYCLES && $isunknown({up_kind, up_data, rmax_out}))
          data_unknown++;
      end
      if (cycle > 0 && cycle % 100 == 0)
        $display("reset: %0d of %0d cycles", cycle, total);
    end

    // Report every output
    foreach (names[i]) begin
      if (unknown[i] == 0 && wrong[i] == 0)
        $display("reset: %s known and 0 in every cycle from %0d to %0d", names[i], RESET_SETTLE, total - 1);
      else
        $display("reset: %s FAIL: unknown in %0d cycles and wrong in %0d, first in cycle %0d", names[i],
                 unknown[i], wrong[i], first[i]);
    end
    $display("reset: up_kind, up_data and rmax_out hold unknown bits in %0d of %0d cycles after the release",
             data_unknown, RUN_CYCLES);
  endtask

  // Sequence the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scan_shift";
    $display("run %s", test_name);
    case (test_name)
      "scan_shift": begin
        period_ns = SHIFT_PERIOD_NS;
        run_scan_shift();
      end
      "reset": run_reset();
      default: fail({"unknown run ", test_name});
    endcase
    finish_bench();
  end

endmodule
