// Engine netlist testbench

`timescale 1ns/1ps

module nlb_engine_netlist_tb;

  localparam int CHAINS = 72;
  localparam int ERROR_PRINTS = 40;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_4201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // STATUS with no job since the resets: SNAP_VALID alone
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0008;

  // Reset run: core cycles held in reset and run after the release, APB cycles held in reset,
  // the first cycle of each reset in which the outputs must be known, and the APB cycles from the
  // release of presetn after which apb_ready must be 1
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 300;
  localparam int CORE_SETTLE = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_SETTLE = 2;
  localparam int APB_READY_CYCLES = 5;

  // Clocks
  // In the reset run pclk starts a third of a period late, so that no edge of the two clocks
  // meets.
  real period_ns = 0.952;
  real pclk_period_ns = 10.0;
  real pclk_offset_ns = 0.0;
  bit clock_on = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Engine ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [3:0] apb_strb = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [511:0] in_data = '0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [511:0] out_data;
  wire out_valid;
  logic out_ready = 1'b1;

  nlb_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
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

  // Run the clocks once started
  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    wait (clock_on);
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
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
  // Both clocks run in phase. A chain of L flip-flops shows after P rising edges the bit driven
  // before edge P-L+1, inverted when the chain has an odd number of inversions.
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
    presetn = 1'b1;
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

  // Check one control output in one cycle
  // An unknown value and a value other than the expected one are counted apart. An expected
  // value of x takes any known value.
  function automatic void check_control(input string name, input logic value, input logic expected,
                                        input int cycle, inout int unknown, inout int wrong, inout int first);
    if ($isunknown(value)) begin
      if (unknown == 0 && wrong == 0)
        first = cycle;
      unknown++;
      fail($sformatf("%s is %b in cycle %0d", name, value, cycle));
    end else if (!$isunknown(expected) && value !== expected) begin
      if (unknown == 0 && wrong == 0)
        first = cycle;
      wrong++;
      fail($sformatf("%s is %b in cycle %0d, expected %b", name, value, cycle, expected));
    end
  endfunction

  // Report one control output
  function automatic void report_control(input string name, input string rule, input int from, input int to,
                                         input string more, input int unknown, input int wrong, input int first);
    if (unknown == 0 && wrong == 0)
      $display("reset: %s %s in every cycle from %0d to %0d%s", name, rule, from, to, more);
    else
      $display("reset: %s FAIL: unknown in %0d cycles and wrong in %0d, first in cycle %0d", name, unknown, wrong,
               first);
  endfunction

  // Read one register and check that the response is known
  task automatic apb_read(input logic [11:0] address, input string name, output logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    #(pclk_period_ns / 4.0);
    data = apb_rdata;
    if (apb_ready !== 1'b1)
      fail($sformatf("read of %s: apb_ready is %b in the access cycle", name, apb_ready));
    if ($isunknown(apb_slverr))
      fail($sformatf("read of %s: apb_slverr is %b", name, apb_slverr));
    if ($isunknown(apb_rdata))
      fail($sformatf("read of %s: apb_rdata is %h", name, apb_rdata));
    $display("reset: read of %s gives %h, apb_slverr %b", name, apb_rdata, apb_slverr);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Reset both domains from an unknown state, then check the control outputs in every cycle
  // No job is started, so in_ready and out_valid stay 0 after the release. apb_ready must be 1
  // once the APB reset has passed its synchronizer, and apb_irq stays 0 because IRQ_EN resets to 0.
  task automatic run_reset();
    string names [5] = '{"in_ready", "out_valid", "apb_ready", "apb_slverr", "apb_irq"};
    int core_total = RESET_CYCLES + RUN_CYCLES;
    int apb_total;
    int unknown [5];
    int wrong [5];
    int first [5];
    int data_unknown = 0;
    logic ready_expected;
    string ready_rule;
    logic [31:0] data;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    pclk_offset_ns = pclk_period_ns / 3.0;
    apb_total = int'(core_total * period_ns / pclk_period_ns);
    watchdog_ns = core_total * period_ns + (apb_total + 16) * pclk_period_ns;
    $display("reset: rst_n low for %0d cycles, then %0d cycles at %0.3f ns", RESET_CYCLES, RUN_CYCLES, period_ns);
    $display("reset: presetn low for %0d cycles at %0.1f ns", APB_RESET_CYCLES, pclk_period_ns);
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clock_on = 1'b1;
    fork

      // Check the core outputs
      for (int cycle = 0; cycle < core_total; cycle++) begin
        @(negedge clk);
        if (cycle == RESET_CYCLES) begin
          rst_n = 1'b1;
          $display("reset: rst_n released in core cycle %0d", cycle);
        end
        if (cycle >= CORE_SETTLE) begin
          check_control(names[0], in_ready, 1'b0, cycle, unknown[0], wrong[0], first[0]);
          check_control(names[1], out_valid, 1'b0, cycle, unknown[1], wrong[1], first[1]);
          if (cycle >= RESET_CYCLES && $isunknown(out_data))
            data_unknown++;
        end
        if (cycle > 0 && cycle % 100 == 0)
          $display("reset: %0d of %0d core cycles", cycle, core_total);
      end

      // Check the APB outputs
      for (int cycle = 0; cycle < apb_total; cycle++) begin
        @(negedge pclk);
        if (cycle == APB_RESET_CYCLES) begin
          presetn = 1'b1;
          $display("reset: presetn released in APB cycle %0d", cycle);
        end
        if (cycle >= APB_SETTLE) begin
          if (cycle < APB_RESET_CYCLES)
            ready_expected = 1'b0;
          else if (cycle >= APB_RESET_CYCLES + APB_READY_CYCLES)
            ready_expected = 1'b1;
          else
            ready_expected = 1'bx;
          check_control(names[2], apb_ready, ready_expected, cycle, unknown[2], wrong[2], first[2]);
          check_control(names[3], apb_slverr, 1'bx, cycle, unknown[3], wrong[3], first[3]);
          check_control(names[4], apb_irq, 1'b0, cycle, unknown[4], wrong[4], first[4]);
        end
      end

    join

    // Report every output
    report_control(names[0], "known and 0", CORE_SETTLE, core_total - 1, "", unknown[0], wrong[0], first[0]);
    report_control(names[1], "known and 0", CORE_SETTLE, core_total - 1, "", unknown[1], wrong[1], first[1]);
    ready_rule = $sformatf(", 0 in reset and 1 from cycle %0d", APB_RESET_CYCLES + APB_READY_CYCLES);
    report_control(names[2], "known", APB_SETTLE, apb_total - 1, ready_rule, unknown[2], wrong[2], first[2]);
    report_control(names[3], "known", APB_SETTLE, apb_total - 1, "", unknown[3], wrong[3], first[3]);
    report_control(names[4], "known and 0", APB_SETTLE, apb_total - 1, "", unknown[4], wrong[4], first[4]);
    $display("reset: out_data holds unknown bits in %0d of %0d core cycles after the release", data_unknown,
             RUN_CYCLES);

    // Read ID and STATUS
    apb_read(ADDR_ID, "ID", data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    apb_read(ADDR_STATUS, "STATUS", data);
    if (data !== STATUS_IDLE)
      fail($sformatf("STATUS reads %h, expected %h", data, STATUS_IDLE));
  endtask

  // Sequence the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scan_shift";
    $display("run %s", test_name);
    case (test_name)
      "scan_shift": begin
        period_ns = SHIFT_PERIOD_NS;
        pclk_period_ns = SHIFT_PERIOD_NS;
        run_scan_shift();
      end
      "reset": run_reset();
      default: fail({"unknown run ", test_name});
    endcase
    finish_bench();
  end

endmodule
