// Engine testbench

`timescale 1ns/1ps

module nlb_engine_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB = 12'h00C;
  localparam logic [11:0] ADDR_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_4201;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int SNAP_VALID = 3;
  localparam int ERROR = 4;

  // Job kinds
  localparam int KIND_WEIGHTS = 0;
  localparam int KIND_PROJECT = 1;
  localparam int KIND_ATTEND = 2;

  // Attend stream layout in beats
  localparam int Q_BEATS = 32;
  localparam int RESIDUAL_BEATS = 64;
  localparam int KEY_BEATS = 256;

  // Output overhead of the attend job at eight columns: 8 SUM and 512 ACC uplink beats, then
  // the output projection (4 output groups of 256 array cycles) before the first z beat.
  localparam int ATTEND_OUTPUT_CYCLES = 520 + 1024;

  // Output latency bound: 8 SUM and 512 ACC uplink beats, and the pipeline allowance
  localparam int UPLINK_BLOCK_BEATS = 520;
  localparam int OUTPUT_PIPELINE_CYCLES = 256;

  // First W_z beat of the load weights job, and the output beats of one query block
  localparam int WZ_FIRST_BEAT = 384;
  localparam int QUERY_OUTPUT_BEATS = 64;

  // y rounding: W_z of 0.5 (0x30) on y channel o mod 64 of each output o, and the rows that see a
  // single key
  localparam logic [7:0] CODE_HALF = 8'h30;
  localparam int FAR_ROW = 4;
  localparam int FAR_ROWS = 4;
  localparam int FAR_KEY = 194;
  localparam int FAR_DIM = 47;
  localparam int FAR_TERMS = 16;
  localparam int CARRY_ROW = 9;
  localparam int CARRY_KEY = 77;

  // out_ready held at 0 from the first z beat of every query block in egress_stall
  localparam int QUERY_HOLD_CYCLES = 1200;

  // Ingress paused before the second key block in corners, for longer than a key block takes at
  // two columns, so that every tile finishes the first block and waits for the next command
  localparam int KEY_PAUSE_CYCLES = 20000;

  // Bench limits
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 4096;
  localparam int JOB_WORDS = 64;
  localparam int JOB_DEPTH = JOB_WORDS / 4;
  localparam int APB_TIMEOUT = 1000;
  localparam int POLL_TIMEOUT = 40000;
  localparam int ERROR_PRINTS = 40;

  // Clocks and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  // APB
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

  // Streams
  logic [511:0] in_data = '0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [511:0] out_data;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [71:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(72'd0),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // Case data
  string test_name;
  string case_dir;
  logic [511:0] in_mem [IN_DEPTH];
  logic [511:0] out_mem [OUT_DEPTH];
  logic [31:0] job_mem [JOB_WORDS];
  int job_total = 0;
  int job_kind [JOB_DEPTH];
  int job_count [JOB_DEPTH];
  int job_in [JOB_DEPTH];
  int job_out [JOB_DEPTH];
  int job_in_first [JOB_DEPTH];
  int job_out_first [JOB_DEPTH];
  int in_total = 0;
  int out_total = 0;

  // Bench state
  int error_count = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit irq_enable = 1'b0;
  int apb_waits = 0;
  bit apb_in_reset_run = 1'b0;
  int unsigned random_in = 32'h1234_5678;
  int unsigned random_out = 32'h8765_4321;

  // Ingress state
  bit stream_on = 1'b0;
  bit in_gaps = 1'b0;
  int in_ptr = 0;
  int in_allowed = 0;
  bit case_rewind = 1'b0;
  int pause_index = -1;
  int pause_left = 0;
  int rewind_job = 0;
  int in_accept_cycle [IN_DEPTH];

  // Egress state
  bit out_stall = 1'b0;
  bit out_force_stall = 1'b0;
  int out_stall_left = 0;
  int out_ptr = 0;
  int out_allowed = 0;
  bit out_hold = 1'b0;
  logic [511:0] out_hold_data;
  int figure_out_index = -1;
  longint figure_out_cycle = -1;

  // Reset tracking
  int core_low_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  // Report a failed check
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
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

  // Step the xorshift generator of the input stream
  function automatic int unsigned random_in_next();
    random_in = random_in ^ (random_in << 13);
    random_in = random_in ^ (random_in >> 17);
    random_in = random_in ^ (random_in << 5);
    return random_in;
  endfunction

  // Step the xorshift generator of the output stream
  function automatic int unsigned random_out_next();
    random_out = random_out ^ (random_out << 13);
    random_out = random_out ^ (random_out >> 17);
    random_out = random_out ^ (random_out << 5);
    return random_out;
  endfunction

  // Beat offered beyond the end of the case
  function automatic logic [511:0] filler_beat(input int index);
    return {16{16'hF00D, index[15:0]}};
  endfunction

  // Job that owns an output beat
  function automatic int job_of_output(input int index);
    for (int j = 0; j < job_total; j++)
      if (index >= job_out_first[j] && index < job_out_first[j] + job_out[j])
        return j;
    return -1;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts out of phase with the core clock.
  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  // Core-domain driver and monitors
  always @(posedge clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_bench();
    end

    // Check ports in and around a core reset
    if (!rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (checking && core_low_edges >= 3 && in_ready !== 1'b0)
      fail("in_ready is not 0 while the core is in reset");
    if (checking && core_low_edges >= 4 && out_valid !== 1'b0)
      fail("out_valid is not 0 while the core is in reset");
    if (checking && core_low_edges == 0 && $isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid is unknown after reset");

    // Retire the offered input beat
    if (in_valid && in_ready === 1'b1) begin
      if (checking && in_ptr >= in_allowed)
        fail($sformatf("input beat %0d was accepted before START of its job", in_ptr));
      if (in_ptr < IN_DEPTH)
        in_accept_cycle[in_ptr] = int'(cycle);
      in_ptr++;
    end

    // Check held output beats
    if (out_hold && rst_n) begin
      if (out_valid !== 1'b1)
        fail($sformatf("out_valid fell before output beat %0d was taken", out_ptr));
      else if (out_data !== out_hold_data)
        fail($sformatf("out_data changed while output beat %0d waited for out_ready", out_ptr));
    end
    out_hold = 1'b0;

    // Compare output beats
    if (checking && core_low_edges < 4 && out_valid === 1'b1) begin
      if (out_ptr == figure_out_index && figure_out_cycle < 0)
        figure_out_cycle = cycle;
      if (out_ready) begin
        if (out_ptr >= out_allowed)
          fail($sformatf("output beat %0d arrived with no job expecting it: %h", out_ptr, out_data));
        else if (out_data !== out_mem[out_ptr]) begin
          int j;
          j = job_of_output(out_ptr);
          fail($sformatf("job %0d output beat %0d (case beat %0d) differs", j, out_ptr - job_out_first[j], out_ptr));
          if (error_count <= ERROR_PRINTS) begin
            $display("  expected %h", out_mem[out_ptr]);
            $display("  seen     %h", out_data);
          end
        end
        out_ptr++;
      end
      else if (rst_n) begin
        out_hold = 1'b1;
        out_hold_data = out_data;
      end
    end

    // Restart both streams after a core reset
    if (case_rewind) begin
      case_rewind = 1'b0;
      in_ptr = job_in_first[rewind_job];
      in_allowed = in_ptr;
      out_ptr = job_out_first[rewind_job];
      out_allowed = out_ptr;
      out_hold = 1'b0;
      in_valid <= 1'b0;
    end

    // Offer the next input beat
    else if (!(in_valid && in_ready !== 1'b1)) begin
      if (in_ptr == pause_index && pause_left > 0) begin
        pause_left--;
        in_valid <= 1'b0;
      end
      else if (!stream_on || (in_gaps && random_in_next() % 4 == 0))
        in_valid <= 1'b0;
      else begin
        in_valid <= 1'b1;
        in_data <= (in_ptr < in_total) ? in_mem[in_ptr] : filler_beat(in_ptr);
      end
    end

    // Drive out_ready
    if (out_force_stall)
      out_ready <= 1'b0;
    else if (!out_stall)
      out_ready <= 1'b1;
    else if (out_stall_left > 0) begin
      out_stall_left--;
      out_ready <= 1'b0;
    end
    else if (random_out_next() % 256 == 0) begin
      out_stall_left = 20 + int'(random_out_next() % 80);
      out_ready <= 1'b0;
    end
    else
      out_ready <= (random_out_next() % 8) < 5;
  end

  // APB-domain monitor
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (checking && apb_low_edges >= 3 && apb_ready !== 1'b0)
      fail("apb_ready is not 0 while the APB domain is in reset");
    if (checking && apb_low_edges >= 4 && apb_irq !== 1'b0)
      fail("apb_irq is not 0 while the APB domain is in reset");
    if (checking && apb_high_edges >= (test_mode ? 3 : 5) && apb_ready !== 1'b1)
      fail("apb_ready is not 1 with the APB domain out of reset");
    if (checking && !test_mode && apb_high_edges >= 1 && apb_high_edges <= 3 && apb_ready !== 1'b0)
      fail("apb_ready is 1 before the third pclk edge after presetn rises");
    if (checking && apb_high_edges >= 5 && $isunknown(apb_irq))
      fail("apb_irq is unknown");
  end

  // Drive APB inputs this long after a pclk edge, so that no edge samples them while they move
  localparam realtime APB_HOLD = 1.0;

  // One APB transfer; returns at the edge that completes it
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #(APB_HOLD);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 32'd0;
    apb_strb = write ? strobe : 4'd0;
    @(posedge pclk);
    #(APB_HOLD);
    apb_enable = 1'b1;
    apb_waits = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && apb_waits < APB_TIMEOUT) begin
      apb_waits++;
      @(posedge pclk);
    end
    if (apb_waits >= APB_TIMEOUT)
      fail($sformatf("APB transfer to 0x%03h never completed", address));
    if (!apb_in_reset_run && apb_waits != 0)
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", address, apb_waits));
    rdata = apb_rdata;
    slverr = apb_slverr;
    #(APB_HOLD);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Register write that must succeed
  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, wdata, 4'hF, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h gave SLVERR", wdata, address));
  endtask

  // Register read that must succeed
  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, 32'd0, 4'h0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of 0x%03h gave SLVERR", address));
  endtask

  // Register read compared with an expected value under a mask
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    apb_read_ok(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, rdata, expected,
                     mask));
  endtask

  // Transfer that must be refused with SLVERR
  task automatic apb_expect_error(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                  input string what);
    logic [31:0] rdata;
    logic slverr;
    apb_access(write, address, wdata, 4'hF, rdata, slverr);
    if (slverr !== 1'b1)
      fail($sformatf("%s: no SLVERR", what));
    if (!write && rdata !== 32'd0)
      fail($sformatf("%s: read data 0x%08h, expected 0", what, rdata));
  endtask

  // Check apb_irq in the cycle after a STATUS read
  task automatic check_irq(input logic [31:0] status);
    logic expected;
    expected = irq_enable && (status[DONE] || status[ABORTED] || status[ERROR]);
    @(posedge pclk);
    if (expected && apb_irq !== 1'b1)
      fail($sformatf("apb_irq is 0 with IRQ_EN set and STATUS 0x%02h", status));
    if (!irq_enable && apb_irq !== 1'b0)
      fail("apb_irq is 1 with IRQ_EN clear");
  endtask

  // Poll STATUS until a bit is set
  task automatic poll_status(input int bit_index, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read_ok(ADDR_STATUS, status);
      polls++;
    end while (status[bit_index] !== 1'b1 && polls < POLL_TIMEOUT);
    if (polls >= POLL_TIMEOUT)
      fail($sformatf("STATUS bit %0d never set, last 0x%02h", bit_index, status));
  endtask

  // Poll STATUS until BUSY clears
  task automatic poll_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read_ok(ADDR_STATUS, status);
      polls++;
    end while (status[BUSY] !== 1'b0 && polls < POLL_TIMEOUT);
    if (polls >= POLL_TIMEOUT)
      fail($sformatf("STATUS.BUSY never cleared, last 0x%02h", status));
  endtask

  // Read the case files of the run
  task automatic load_case();
    int in_sum;
    int out_sum;
    foreach (job_mem[i])
      job_mem[i] = '1;
    foreach (in_mem[i])
      in_mem[i] = '1;
    foreach (out_mem[i])
      out_mem[i] = '1;
    $readmemh({case_dir, "/jobs.hex"}, job_mem);
    $readmemh({case_dir, "/in.hex"}, in_mem);
    $readmemh({case_dir, "/out.hex"}, out_mem);

    // Build the job table
    in_sum = 0;
    out_sum = 0;
    job_total = 0;
    for (int j = 0; j < JOB_DEPTH; j++) begin
      if (job_mem[4 * j] === 32'hFFFF_FFFF)
        break;
      job_kind[j] = int'(job_mem[4 * j]);
      job_count[j] = int'(job_mem[4 * j + 1]);
      job_in[j] = int'(job_mem[4 * j + 2]);
      job_out[j] = int'(job_mem[4 * j + 3]);
      job_in_first[j] = in_sum;
      job_out_first[j] = out_sum;
      in_sum += job_in[j];
      out_sum += job_out[j];
      job_total++;
    end
    in_total = in_sum;
    out_total = out_sum;

    // Allow four times the cycles of the case's array work and streams, for reruns and stalls
    for (int j = 0; j < job_total; j++) begin
      int first;
      int second;
      first = (job_count[j] & 'hFF) + 1;
      second = ((job_count[j] >> 8) & 'hFF) + 1;
      if (job_kind[j] == KIND_PROJECT)
        watchdog_cycles += 4 * 2000 * first;
      if (job_kind[j] == KIND_ATTEND)
        watchdog_cycles += 4 * first * (3000 + 4200 * second);
    end
    watchdog_cycles += 4 * longint'(in_sum) + 4 * longint'(out_sum);
    $display("case %s: %0d jobs, %0d input beats, %0d output beats", case_dir, job_total, in_total, out_total);

    // Check the files against the job table
    if (job_total == 0)
      fail({"no jobs in ", case_dir, "/jobs.hex"});
    if (in_total > IN_DEPTH || out_total > OUT_DEPTH)
      fail("case larger than the bench memories");
    else begin
      if (in_total > 0 && in_mem[in_total - 1] === '1)
        fail("in.hex is shorter than jobs.hex says");
      if (in_total < IN_DEPTH && in_mem[in_total] !== '1)
        fail("in.hex is longer than jobs.hex says");
      if (out_total > 0 && out_mem[out_total - 1] === '1)
        fail("out.hex is shorter than jobs.hex says");
      if (out_total < OUT_DEPTH && out_mem[out_total] !== '1)
        fail("out.hex is longer than jobs.hex says");
    end
  endtask

  // Value of an E4M3 code in units of 2^-9
  function automatic longint e4m3_units(input logic [7:0] code);
    longint magnitude;
    magnitude = (code[6:3] == 4'd0) ? longint'(code[2:0]) : (longint'(code[2:0]) + 8) <<< (int'(code[6:3]) - 1);
    return code[7] ? -magnitude : magnitude;
  endfunction

  // E8 of value * 2^scale: nearest even on the E4M3 grid, 448 above it, and +0 for a zero
  function automatic logic [7:0] e8_code(input longint value, input int scale);
    longint unsigned magnitude;
    longint unsigned steps;
    longint unsigned rest;
    longint unsigned half;
    int top;
    int step;
    int field;
    if (value == 0)
      return 8'h00;
    magnitude = (value < 0) ? longint'(-value) : longint'(value);
    top = 63;
    while (magnitude[top] == 1'b0)
      top--;

    // grid step of the binade, 2^-9 below 2^-6
    step = ((top + scale > -6) ? top + scale : -6) - 3;
    if (scale >= step)
      steps = magnitude << (scale - step);
    else begin
      steps = magnitude >> (step - scale);
      rest = magnitude & ((64'd1 << (step - scale)) - 1);
      half = 64'd1 << (step - scale - 1);
      if (rest > half || (rest == half && steps[0]))
        steps++;
    end
    if (steps == 0)
      return 8'h00;
    if (steps < 8)
      return {value < 0, 4'd0, steps[2:0]};
    if (steps == 16) begin
      steps = 8;
      step++;
    end
    field = step + 10;
    if (field > 15 || (field == 15 && steps == 15))
      return {value < 0, 7'h7E};
    return {value < 0, 4'(field), steps[2:0]};
  endfunction

  // Value of key i in channel group t of the y rounding run
  function automatic logic [7:0] y_pattern_value(input int t, input int i);
    logic [7:0] random_code;
    case (t)
      0: return (i % 2 == 0) ? 8'h38 : 8'h39;
      1: return (i % 2 == 0) ? 8'h39 : 8'h3A;
      2: return (i % 2 == 0) ? 8'hB8 : 8'hB9;
      3: return (i % 2 == 0) ? 8'h02 : 8'h03;
      4: return 8'h00;
      5: return (i % 2 == 0) ? 8'h38 : 8'hB8;
      6: return 8'h7F;
      7: return 8'hFF;
      8: return (i % 2 == 0) ? 8'h01 : 8'h00;
      9: return (i % 4 == 3) ? 8'h3B : 8'h38;
      10: return (i % 4 == 3) ? 8'h39 : 8'h38;
      11: return (i % 2 == 0) ? 8'h77 : 8'h78;
      12: return (i % 2 == 0) ? 8'h07 : 8'h08;
      13: return (i % 4 == 0) ? 8'h7E : 8'h7F;
      14: begin
        random_code = 8'(random_in_next());
        return {random_code[7], 4'd4 + 4'(random_code[6:3] % 7), random_code[2:0]};
      end
      default: begin
        random_code = 8'(random_in_next());
        return {random_code[7], 2'd0, random_code[4:0]};
      end
    endcase
  endfunction

  // Rewrite the case for the y rounding run. With every query 0, all scores and maxima are 0 and
  // P = 256 for every key, so y is E8 of the mean of V over the 256 keys, exactly, because no sum
  // below needs rounding. V is built to put that mean on E4M3 ties of both parities, on sticky
  // bits, in the subnormals, on zero and on saturation. W_z of 0.5 and a residual of 0 then give
  // z = E8(y / 2).
  // Five rows see a single key instead. The FAR_ROWS rows of one query group from FAR_ROW on score
  // 2^15 - 2^-4 on key FAR_KEY, so every other key lies more than 128 below the maximum and gets
  // P = 0. That score is 448 x 448 plus 16 powers of two in dimensions FAR_DIM on, which sets
  // every mantissa bit from 22 down to 5 before the scaling by 1/8. A score that loses any of them
  // on its way to the exponent lies at least 2^-4 below its own maximum and gets P below 256.
  // Row CARRY_ROW sums 2^25 - 1 units on key CARRY_KEY, which rounds up into the next binade
  // (S = 16), and the other keys, at 0, get P = 0 as well. The y of each row is then E8 of that
  // key's V.
  task automatic build_y_rounding(input int weights, input int attend);
    logic [7:0] code;
    longint sums [64];
    logic [7:0] y_code [64];
    logic [7:0] z_code [64];
    logic [7:0] far_value [64];
    logic [7:0] carry_value [64];
    logic [7:0] carry_bytes [7];
    int carry_dims [7];
    int far_powers [FAR_TERMS];
    longint far_sum;
    int first;
    int key_first;

    // Give output o of W_z the y channel o mod 64
    for (int o = 0; o < 128; o++)
      for (int j = 0; j < 64; j++)
        in_mem[job_in_first[weights] + WZ_FIRST_BEAT + o][8 * j +: 8] = (j == o % 64) ? CODE_HALF : 8'h00;

    // Clear the queries and residual tokens
    first = job_in_first[attend];
    for (int b = 0; b < Q_BEATS + RESIDUAL_BEATS; b++)
      in_mem[first + b] = '0;

    // Set the queries and keys of the single-key rows, in dimensions that every other key leaves at 0
    carry_bytes = '{8'h6F, 8'h4F, 8'h2F, 8'h0F, 8'h37, 8'h17, 8'h01};
    carry_dims = '{0, 1, 2, 3, 32, 33, 34};
    far_powers = '{15, 14, 13, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, -1};
    key_first = first + Q_BEATS + RESIDUAL_BEATS;
    for (int i = 0; i < KEY_BEATS; i++) begin
      in_mem[key_first + i][8 * 63 +: 8] = 8'h00;
      for (int n = 0; n < FAR_TERMS; n++)
        in_mem[key_first + i][8 * (FAR_DIM + n) +: 8] = 8'h00;
      foreach (carry_dims[n])
        in_mem[key_first + i][8 * carry_dims[n] +: 8] = 8'h00;
    end
    in_mem[key_first + FAR_KEY][8 * 63 +: 8] = 8'h7E;
    for (int r = FAR_ROW; r < FAR_ROW + FAR_ROWS; r++)
      in_mem[first + r][8 * 63 +: 8] = 8'h7E;

    // Split each power of two 2^p into 2^(p >> 1) in the query and the rest in the key
    for (int n = 0; n < FAR_TERMS; n++) begin
      int query_power;
      query_power = far_powers[n] >>> 1;
      in_mem[key_first + FAR_KEY][8 * (FAR_DIM + n) +: 8] = 8'((far_powers[n] - query_power + 7) << 3);
      for (int r = FAR_ROW; r < FAR_ROW + FAR_ROWS; r++)
        in_mem[first + r][8 * (FAR_DIM + n) +: 8] = 8'((query_power + 7) << 3);
    end
    foreach (carry_dims[n]) begin
      in_mem[first + CARRY_ROW][8 * carry_dims[n] +: 8] = carry_bytes[n];
      in_mem[key_first + CARRY_KEY][8 * carry_dims[n] +: 8] = (carry_dims[n] < 32) ? 8'h38 : 8'h01;
    end

    // Check the far score in units of 2^-18
    far_sum = 0;
    for (int d = 0; d < 64; d++)
      far_sum += e4m3_units(in_mem[first + FAR_ROW][8 * d +: 8])
                 * e4m3_units(in_mem[key_first + FAR_KEY][8 * d +: 8]);
    if (far_sum != (64'd1 << 36) - (64'd1 << 17))
      fail($sformatf("far score is %0d units of 2^-18, expected 2^36 - 2^17", far_sum));

    // Fill the values by channel group, four channels to a group
    foreach (sums[d])
      sums[d] = 0;
    for (int i = 0; i < KEY_BEATS; i++)
      for (int d = 0; d < 64; d++) begin
        code = y_pattern_value(d / 4, i);
        in_mem[key_first + KEY_BEATS + i][8 * d +: 8] = code;
        sums[d] += e4m3_units(code);
        if (i == FAR_KEY)
          far_value[d] = code;
        if (i == CARRY_KEY)
          carry_value[d] = code;
      end

    // Compute the expected z, the same in both halves of every query
    for (int d = 0; d < 64; d++) begin
      y_code[d] = e8_code(sums[d], -17);
      z_code[d] = e8_code(e4m3_units(y_code[d]), -10);
    end
    for (int b = 0; b < job_out[attend]; b++)
      for (int j = 0; j < 64; j++) begin
        if (b / 2 >= FAR_ROW && b / 2 < FAR_ROW + FAR_ROWS)
          code = e8_code(e4m3_units(e8_code(e4m3_units(far_value[j]), -9)), -10);
        else if (b / 2 == CARRY_ROW)
          code = e8_code(e4m3_units(e8_code(e4m3_units(carry_value[j]), -9)), -10);
        else
          code = z_code[j];
        out_mem[job_out_first[attend] + b][8 * j +: 8] = code;
      end
    $display("y rounding: y of channel groups %h %h %h %h %h %h %h %h %h %h %h %h %h %h", y_code[0], y_code[4],
             y_code[8], y_code[12], y_code[16], y_code[20], y_code[24], y_code[28], y_code[32], y_code[36], y_code[40],
             y_code[44], y_code[48], y_code[52]);
  endtask

  // Run: load weights with the W_z above, then the attend job alone
  task automatic run_y_rounding();
    int attend;
    attend = -1;
    for (int j = 0; j < job_total; j++)
      if (job_kind[j] == KIND_ATTEND && attend < 0)
        attend = j;
    if (job_kind[0] != KIND_WEIGHTS || attend < 0 || job_count[attend] != 0) begin
      fail("the case has no load weights job and attend job of one key block");
      return;
    end
    build_y_rounding(0, attend);
    run_jobs(0, 0);
    rewind_case(attend);
    run_jobs(attend, attend);
  endtask

  // Last job of the case that sends output beats
  function automatic int last_output_job();
    int found;
    found = -1;
    for (int j = 0; j < job_total; j++)
      if (job_out[j] > 0)
        found = j;
    return found;
  endfunction

  // First job of the case that sends output beats
  function automatic int first_output_job();
    for (int j = 0; j < job_total; j++)
      if (job_out[j] > 0)
        return j;
    return job_total - 1;
  endfunction

  // Program a job and start it
  task automatic start_job(input int j);
    logic [31:0] rdata;
    logic slverr;
    $display("job %0d: kind %0d, COUNT 0x%04h, %0d input beats, %0d output beats", j, job_kind[j], job_count[j],
             job_in[j], job_out[j]);
    apb_write_ok(ADDR_JOB, job_kind[j]);
    apb_write_ok(ADDR_COUNT, job_count[j]);
    apb_access(1'b1, ADDR_CTRL, {30'd0, irq_enable, 1'b1}, 4'hF, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("START of job %0d was refused", j));
    in_allowed = job_in_first[j] + job_in[j];
    out_allowed = job_out_first[j] + job_out[j];
  endtask

  // Wait for DONE of a started job, check its beats and clear DONE
  task automatic finish_job(input int j);
    logic [31:0] status;
    poll_status(DONE, status);
    if (status[ABORTED] !== 1'b0)
      fail($sformatf("job %0d shows ABORTED", j));
    if (status[BUSY] !== 1'b0)
      fail($sformatf("job %0d shows BUSY with DONE", j));
    check_irq(status);
    if (in_ptr != job_in_first[j] + job_in[j])
      fail($sformatf("job %0d done after %0d of %0d input beats", j, in_ptr - job_in_first[j], job_in[j]));
    if (out_ptr != job_out_first[j] + job_out[j])
      fail($sformatf("job %0d done after %0d of %0d output beats", j, out_ptr - job_out_first[j], job_out[j]));
    apb_write_ok(ADDR_STATUS, 32'd1 << DONE);
    apb_expect(ADDR_STATUS, 32'd0, 32'd1 << DONE, "DONE after clearing");
    $display("job %0d done at cycle %0d", j, cycle);
  endtask

  // Run jobs in order from the start of the case
  task automatic run_jobs(input int first, input int last);
    for (int j = first; j <= last; j++) begin
      start_job(j);
      finish_job(j);
    end
  endtask

  // Discard the offered beats and restart the streams at a job, at a core clock edge
  task automatic rewind_case(input int j);
    rewind_job = j;
    case_rewind = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Wait for the first snapshot after an APB reset
  task automatic wait_snapshot();
    logic [31:0] status;
    poll_status(SNAP_VALID, status);
    $display("first status snapshot at cycle %0d", cycle);
  endtask

  // Read the registers that STATUS does not cover and compare them with their reset values
  task automatic expect_reset_values(input string when);
    apb_expect(ADDR_ID, ID_VALUE, '1, {"ID ", when});
    apb_expect(ADDR_CTRL, 32'd0, '1, {"CTRL ", when});
    apb_expect(ADDR_JOB, 32'd0, '1, {"JOB ", when});
    apb_expect(ADDR_COUNT, 32'd0, '1, {"COUNT ", when});
  endtask

  // Assert both resets, then release them
  task automatic reset_both();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    checking = 1'b1;
    stream_on = 1'b1;
    #20.3;
    presetn = 1'b1;
    #7.1;
    rst_n = 1'b1;

    // Access the register file while its reset is released
    apb_in_reset_run = 1'b1;
    apb_read_ok(ADDR_STATUS, status);
    apb_in_reset_run = 1'b0;
    wait_snapshot();
    apb_expect(ADDR_STATUS, 32'd1 << SNAP_VALID, '1, "STATUS after reset");
    expect_reset_values("after reset");
  endtask

  // Assert rst_n after a delay and restart the streams at a job once the core is in reset
  task automatic assert_core_reset(input real delay_ns, input int j);
    #(delay_ns);
    rst_n = 1'b0;
    $display("rst_n asserted at cycle %0d", cycle);
    repeat (4) @(posedge clk);
    rewind_case(j);
  endtask

  // Release rst_n away from a core clock edge
  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    $display("rst_n released at cycle %0d", cycle);
  endtask

  // Wait for ABORTED of a job cut short by rst_n and clear it
  task automatic expect_aborted();
    logic [31:0] status;
    poll_status(ABORTED, status);
    if (status[DONE] !== 1'b0)
      fail("DONE is set for a job cut short by rst_n");
    if (status[BUSY] !== 1'b0)
      fail("BUSY is set with ABORTED");
    check_irq(status);
    apb_write_ok(ADDR_STATUS, 32'd1 << ABORTED);
    apb_expect(ADDR_STATUS, 32'd1 << SNAP_VALID, 32'h1F, "STATUS after clearing ABORTED");
    $display("ABORTED seen and cleared at cycle %0d", cycle);
  endtask

  // Compare every key-block period of a long query block with the first one at steady state.
  // The array time of a key block does not depend on data, so a period that differs by more than
  // the 64 cycles of fill and drain in the limit means that the array waited within the block.
  task automatic check_block_periods(input int j);
    int key_blocks;
    int first;
    int period;
    int steady;
    key_blocks = ((job_count[j] >> 8) & 'hFF) + 1;
    if (job_kind[j] != KIND_ATTEND || (job_count[j] & 'hFF) != 0 || key_blocks < 5) begin
      fail("key-block periods cannot be measured");
      return;
    end
    first = job_in_first[j] + Q_BEATS + RESIDUAL_BEATS;
    steady = in_accept_cycle[first + 6 * KEY_BEATS] - in_accept_cycle[first + 4 * KEY_BEATS];
    for (int k = 2; k < key_blocks - 1; k++) begin
      period = in_accept_cycle[first + 2 * KEY_BEATS * (k + 1)] - in_accept_cycle[first + 2 * KEY_BEATS * k];
      $display("key block %0d: period %0d cycles", k, period);
      if (period > steady + 64 || period < steady - 64)
        fail($sformatf("key-block period %0d after key block %0d, against %0d at steady state", period, k, steady));
    end
  endtask

  // Run: every job of the case, with the throughput figure
  task automatic run_workload();
    int attend;
    int last_v;
    int key_blocks;
    int query_blocks;
    int span;
    attend = -1;
    for (int j = 0; j < job_total; j++)
      if (job_kind[j] == KIND_ATTEND && attend < 0)
        attend = j;
    if (attend >= 0)
      figure_out_index = job_out_first[attend];
    irq_enable = 1'b1;
    apb_write_ok(ADDR_CTRL, 32'd2);
    run_jobs(0, job_total - 1);
    $display("FIGURE cycles %0d", cycle);
    if (attend < 0) begin
      fail("the workload has no attend job");
      return;
    end

    // Measure block cycles at the engine ports. The first K beat of key block k (k >= 2) waits
    // for the K buffer that the last score of key block k-2 frees, so the spacing of the first K
    // beats of blocks 2 and 3 is one key-block period.
    query_blocks = (job_count[attend] & 'hFF) + 1;
    key_blocks = ((job_count[attend] >> 8) & 'hFF) + 1;
    if (query_blocks != 1 || key_blocks < 4) begin
      fail("block cycles cannot be measured");
    end else begin
      int k2;
      int k3;
      int k_last;
      int period;
      int phase;
      int columns;
      int latency;
      int limit;
      k2 = job_in_first[attend] + Q_BEATS + RESIDUAL_BEATS + 4 * KEY_BEATS;
      k3 = k2 + 2 * KEY_BEATS;
      $display("first K beat of key block 2 at cycle %0d, of key block 3 at cycle %0d", in_accept_cycle[k2],
               in_accept_cycle[k3]);
      $display("FIGURE block_cycles %0d", in_accept_cycle[k3] - in_accept_cycle[k2]);

      // Check the output latency at the column count whose phase time the key-block period shows
      period = in_accept_cycle[k3] - in_accept_cycle[k2];
      phase = period / 16;
      columns = 0;
      for (int c = 2; c <= 8; c++)
        if (16 * phase == period && phase == 32 * ((64 + c - 1) / c))
          columns = c;
      k_last = k2 + 2 * KEY_BEATS * (key_blocks - 3);
      latency = int'(figure_out_cycle) - in_accept_cycle[k_last];
      if (columns == 0)
        fail($sformatf("key-block period %0d is 16 phases of no column count", period));
      else begin
        limit = 34 * phase + UPLINK_BLOCK_BEATS + 256 * ((32 + columns - 1) / columns) + OUTPUT_PIPELINE_CYCLES;
        $display("output latency %0d cycles from the first K beat of the last key block, at most %0d at %0d columns",
                 latency, limit, columns);
        if (latency > limit)
          fail($sformatf("output latency %0d cycles, above the bound of %0d", latency, limit));
      end
    end

    // Report the whole span as well, from the last V beat of key block 0 to the first z beat,
    // less the output work after the last key block
    last_v = job_in_first[attend] + Q_BEATS + RESIDUAL_BEATS + 2 * KEY_BEATS - 1;
    span = int'(figure_out_cycle) - in_accept_cycle[last_v];
    $display("span per key block, less the output work: %0d cycles", (span - ATTEND_OUTPUT_CYCLES) / key_blocks);
  endtask

  // Run: rst_n pulsed in mid-ingress and in mid-egress, each followed by a rerun
  task automatic run_core_reset();
    int last;
    logic [31:0] status;
    last = last_output_job();
    run_jobs(0, last - 1);

    // Reset in mid-ingress, long enough to read STATUS during it
    start_job(last);
    wait (in_ptr >= job_in_first[last] + job_in[last] / 2);
    @(posedge clk);
    assert_core_reset(0.1, last);
    for (int i = 0; i < 2; i++) begin
      apb_read_ok(ADDR_STATUS, status);
      if (status[4:0] !== 5'b01001)
        fail($sformatf("STATUS 0x%02h with the core held in reset, expected BUSY and SNAP_VALID", status));
    end
    release_core_reset(8);

    // Access APB in the first cycle after the reset ends
    apb_read_ok(ADDR_STATUS, status);
    if (status[SNAP_VALID] !== 1'b1)
      fail("SNAP_VALID is 0 after a core reset alone");
    expect_aborted();
    apb_expect(ADDR_JOB, job_kind[last], '1, "JOB after a core reset");
    apb_expect(ADDR_COUNT, job_count[last], '1, "COUNT after a core reset");

    // Rerun the job alone on the weights loaded before the reset, and reset it in mid-egress
    start_job(last);
    wait (out_ptr >= job_out_first[last] + job_out[last] / 2);
    out_force_stall = 1'b1;
    repeat (6) @(posedge clk);
    assert_core_reset(0.45, 0);
    release_core_reset(20);
    out_force_stall = 1'b0;
    expect_aborted();

    // Rerun the whole case
    run_jobs(0, job_total - 1);
  endtask

  // One APB transfer whose access cycle meets presetn; returns at the edge that completes it
  task automatic apb_access_in_reset(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output logic slverr);
    apb_in_reset_run = 1'b1;
    @(posedge pclk);
    #(APB_HOLD);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    apb_strb = write ? 4'hF : 4'h0;

    // Assert presetn within the setup cycle, so the access cycle starts in reset
    #1.0;
    presetn = 1'b0;
    $display("presetn asserted at cycle %0d", cycle);
    fork
      begin
        #43.0;
        presetn = 1'b1;
        $display("presetn released at cycle %0d", cycle);
      end
    join_none
    @(posedge pclk);
    #(APB_HOLD);
    apb_enable = 1'b1;
    apb_waits = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && apb_waits < APB_TIMEOUT) begin
      apb_waits++;
      @(posedge pclk);
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    #(APB_HOLD);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_in_reset_run = 1'b0;
    irq_enable = 1'b0;
    if (apb_waits == 0)
      fail($sformatf("transfer to 0x%03h in reset completed without waiting", address));
    if (presetn !== 1'b1)
      fail($sformatf("transfer to 0x%03h completed with presetn at 0", address));
    if (slverr !== 1'b0)
      fail($sformatf("transfer to 0x%03h after presetn gave SLVERR", address));
    $display("transfer to 0x%03h completed after %0d wait states", address, apb_waits);
  endtask

  // Run: presetn pulsed twice in mid-job, each time in the access cycle of a transfer
  task automatic run_apb_reset();
    int last;
    int first;
    logic [31:0] status;
    logic [31:0] rdata;
    logic slverr;
    last = last_output_job();
    first = first_output_job();
    run_jobs(0, last - 1);
    apb_write_ok(ADDR_CTRL, 32'd2);
    irq_enable = 1'b1;
    start_job(last);

    // Fill every writable bit, so that the reset must clear each of them
    apb_write_ok(ADDR_JOB, 32'd3);
    apb_write_ok(ADDR_COUNT, 32'h0000_FFFF);
    wait (in_ptr >= job_in_first[last] + job_in[last] / 4);

    // STATUS read across the reset returns reset values
    apb_access_in_reset(1'b0, ADDR_STATUS, 32'd0, status, slverr);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads 0x%08h in the first cycle after presetn, expected 0", status));
    expect_reset_values("after presetn");

    // The core job runs on and shows as BUSY once a snapshot lands
    poll_status(SNAP_VALID, status);
    if (status[4:0] !== 5'b01001)
      fail($sformatf("STATUS 0x%02h in the first snapshot after presetn, expected BUSY and SNAP_VALID", status));
    if (out_ptr >= job_out_first[last] + job_out[last])
      fail("the job ended before the first snapshot, so the reset did not meet it");

    // COUNT write across the reset applies to the reset values
    apb_access_in_reset(1'b1, ADDR_COUNT, 32'h0000_A55A, rdata, slverr);
    apb_expect(ADDR_COUNT, 32'h0000_A55A, '1, "COUNT written across presetn");
    apb_expect(ADDR_JOB, 32'd0, '1, "JOB after presetn");
    apb_expect(ADDR_CTRL, 32'd0, '1, "CTRL after presetn");
    apb_read_ok(ADDR_STATUS, status);
    if (status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0 || status[ERROR] !== 1'b0)
      fail($sformatf("STATUS 0x%02h has flags set after presetn", status));
    check_irq(status);

    // Nothing reports the end of the job
    poll_idle(status);
    if (status[4:0] !== 5'b01000)
      fail($sformatf("STATUS 0x%02h once the job ended, expected SNAP_VALID alone", status));
    if (in_ptr != job_in_first[last] + job_in[last])
      fail($sformatf("job %0d idle after %0d of %0d input beats", last, in_ptr - job_in_first[last], job_in[last]));
    if (out_ptr != job_out_first[last] + job_out[last])
      fail($sformatf("job %0d idle after %0d of %0d output beats", last, out_ptr - job_out_first[last],
                     job_out[last]));
    $display("job %0d completed across presetn at cycle %0d", last, cycle);

    // A reset with test_mode at 1 ends at the first edge, so the first access has no wait state
    test_mode_reset();
    wait_snapshot();

    // START works again, on the weights loaded before the reset
    rewind_case(first);
    run_jobs(first, first);
  endtask

  // Pulse presetn with test_mode at 1, which bypasses the two synchronizing stages
  task automatic test_mode_reset();
    logic [31:0] status;
    @(posedge pclk);
    #(APB_HOLD);
    test_mode = 1'b1;
    #2.0;
    presetn = 1'b0;
    $display("presetn asserted with test_mode at 1 at cycle %0d", cycle);
    repeat (4) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    irq_enable = 1'b0;
    $display("presetn released with test_mode at 1 at cycle %0d", cycle);

    // Set up a STATUS read at the first edge, so its access cycle follows the second
    apb_in_reset_run = 1'b1;
    apb_read_ok(ADDR_STATUS, status);
    apb_in_reset_run = 1'b0;
    if (apb_waits != 0)
      fail($sformatf("first access after presetn with test_mode at 1 took %0d wait states", apb_waits));
    if (status[SNAP_VALID] !== 1'b0 || status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0 || status[ERROR] !== 1'b0)
      fail($sformatf("STATUS 0x%02h right after presetn with test_mode at 1", status));
    #(APB_HOLD);
    test_mode = 1'b0;
    expect_reset_values("after presetn with test_mode at 1");
  endtask

  // Hold back the first K beat of a key block of the first attend job
  task automatic pause_key_block(input int block);
    for (int j = 0; j < job_total; j++)
      if (job_kind[j] == KIND_ATTEND) begin
        pause_index = job_in_first[j] + Q_BEATS + RESIDUAL_BEATS + 2 * KEY_BEATS * block;
        pause_left = KEY_PAUSE_CYCLES;
        $display("ingress paused for %0d cycles before key block %0d of job %0d", KEY_PAUSE_CYCLES, block, j);
        return;
      end
  endtask

  // Hold out_ready at 0 from the first z beat of every query block, while the stream runs ahead
  task automatic hold_query_outputs();
    for (int j = 0; j < job_total; j++) begin
      if (job_kind[j] != KIND_ATTEND)
        continue;
      for (int q = 0; q < job_out[j] / QUERY_OUTPUT_BEATS; q++) begin
        wait (out_allowed > job_out_first[j] && out_ptr == job_out_first[j] + QUERY_OUTPUT_BEATS * q);
        do
          @(posedge clk);
        while (out_valid !== 1'b1);
        out_force_stall = 1'b1;
        $display("out_ready held at 0 at z beat 0 of query block %0d of job %0d, cycle %0d", q, j, cycle);
        repeat (QUERY_HOLD_CYCLES) @(posedge clk);
        out_force_stall = 1'b0;
      end
    end
  endtask

  // Run: rst_n pulsed a few ns after START
  task automatic run_start_reset();
    real delays [2];
    logic [31:0] rdata;
    logic slverr;
    delays[0] = 0.5;
    delays[1] = 6.0;
    foreach (delays[i]) begin
      apb_write_ok(ADDR_JOB, job_kind[0]);
      apb_write_ok(ADDR_COUNT, job_count[0]);
      apb_access(1'b1, ADDR_CTRL, 32'd1, 4'hF, rdata, slverr);
      if (slverr !== 1'b0)
        fail("START was refused");
      in_allowed = job_in[0];
      assert_core_reset(delays[i], 0);
      release_core_reset(20);

      // No job may run after the reset
      repeat (300) @(posedge clk);
      if (in_ptr != 0)
        fail($sformatf("%0d input beats accepted after a reset %0.1f ns after START", in_ptr, delays[i]));
      expect_aborted();
    end
    run_jobs(0, first_output_job());
  endtask

  // Run: STATUS read while the core is held in reset
  task automatic run_status_in_reset();
    logic [31:0] rdata;
    logic slverr;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    checking = 1'b1;
    stream_on = 1'b1;
    presetn = 1'b1;

    // Each read completes at once with no snapshot
    apb_in_reset_run = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, rdata, slverr);
    apb_in_reset_run = 1'b0;
    for (int i = 0; i < 20; i++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, 4'h0, rdata, slverr);
      if (slverr !== 1'b0 || rdata !== 32'd0)
        fail($sformatf("STATUS reads 0x%08h, SLVERR %b with the core in reset", rdata, slverr));
      repeat (7) @(posedge pclk);
    end
    expect_reset_values("with the core in reset");

    // START is refused without a snapshot
    apb_write_ok(ADDR_CTRL, 32'd2);
    irq_enable = 1'b1;
    apb_write_ok(ADDR_JOB, job_kind[0]);
    apb_write_ok(ADDR_COUNT, job_count[0]);
    apb_expect_error(1'b1, ADDR_CTRL, 32'd3, "START with the core in reset");
    apb_read_ok(ADDR_STATUS, rdata);
    if (rdata !== (32'd1 << ERROR))
      fail($sformatf("STATUS 0x%08h after a refused START, expected ERROR alone", rdata));
    check_irq(rdata);
    apb_write_ok(ADDR_STATUS, 32'd1 << ERROR);
    apb_expect(ADDR_STATUS, 32'd0, '1, "STATUS after clearing ERROR");
    repeat (2) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq stays 1 after ERROR is cleared");

    // Release the core and run
    #3.3;
    rst_n = 1'b1;
    $display("rst_n released at cycle %0d", cycle);
    wait_snapshot();
    run_jobs(0, first_output_job());
  endtask

  // Run: refused and erroneous APB transfers, and register writes during a job
  task automatic run_apb_errors();
    logic [31:0] rdata;
    logic slverr;
    logic [31:0] status;
    int first;
    first = first_output_job();

    // ID and unmapped addresses
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_expect(12'h003, ID_VALUE, '1, "ID at byte address 3");
    apb_expect_error(1'b1, ADDR_ID, 32'h1234_5678, "write to ID");
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    apb_expect_error(1'b0, 12'h014, 32'd0, "read of 0x014");
    apb_expect_error(1'b0, 12'h800, 32'd0, "read of 0x800");
    apb_expect_error(1'b0, 12'hFFC, 32'd0, "read of 0xFFC");
    apb_expect_error(1'b1, 12'h020, 32'hFFFF_FFFF, "write to 0x020");
    apb_expect(ADDR_STATUS, 32'd1 << SNAP_VALID, '1, "STATUS after refused transfers");

    // Byte strobes and reserved bits
    apb_write_ok(ADDR_COUNT, 32'hFFFF_1234);
    apb_expect(ADDR_COUNT, 32'h0000_1234, '1, "COUNT");
    apb_access(1'b1, ADDR_COUNT, 32'hFFFF_56AB, 4'b0001, rdata, slverr);
    apb_expect(ADDR_COUNT, 32'h0000_12AB, '1, "COUNT after a low-byte write");
    apb_access(1'b1, ADDR_COUNT, 32'h0000_7700, 4'b0010, rdata, slverr);
    apb_expect(ADDR_COUNT, 32'h0000_77AB, '1, "COUNT after a high-byte write");
    apb_access(1'b1, ADDR_COUNT, 32'h0000_0000, 4'b0000, rdata, slverr);
    apb_expect(ADDR_COUNT, 32'h0000_77AB, '1, "COUNT after a write without strobes");
    apb_write_ok(ADDR_JOB, 32'hFFFF_FFFE);
    apb_expect(ADDR_JOB, 32'd2, '1, "JOB");

    // Read-only STATUS bits ignore writes
    apb_write_ok(ADDR_STATUS, 32'hFFFF_FFE9);
    apb_expect(ADDR_STATUS, 32'd1 << SNAP_VALID, '1, "STATUS after writing read-only bits");

    // IRQ_EN reads back and START reads 0
    apb_write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    irq_enable = 1'b1;
    apb_expect(ADDR_CTRL, 32'd2, '1, "CTRL");

    // A CTRL write without strobe 0 neither starts a job nor changes IRQ_EN
    apb_access(1'b1, ADDR_CTRL, 32'd1, 4'b1110, rdata, slverr);
    if (slverr !== 1'b0)
      fail("CTRL write without strobe 0 gave SLVERR");
    apb_expect(ADDR_CTRL, 32'd2, '1, "CTRL after a write without strobe 0");
    apb_expect(ADDR_STATUS, 32'd1 << SNAP_VALID, '1, "STATUS after a write without strobe 0");

    // KIND 3 is refused and IRQ_EN keeps its value
    apb_write_ok(ADDR_JOB, 32'd3);
    apb_expect(ADDR_JOB, 32'd3, '1, "JOB");
    apb_expect_error(1'b1, ADDR_CTRL, 32'd1, "START of kind 3");
    apb_expect(ADDR_CTRL, 32'd2, '1, "CTRL after a refused START");
    apb_read_ok(ADDR_STATUS, status);
    if (status !== ((32'd1 << ERROR) | (32'd1 << SNAP_VALID)))
      fail($sformatf("STATUS 0x%02h after START of kind 3", status));
    check_irq(status);
    apb_write_ok(ADDR_STATUS, 32'd1 << ERROR);
    apb_read_ok(ADDR_STATUS, status);
    if (status[ERROR] !== 1'b0)
      fail("ERROR stays set after clearing");
    check_irq(status);
    if (apb_irq !== 1'b0)
      fail("apb_irq stays 1 after ERROR is cleared");

    // START while busy is refused, and JOB and COUNT writes leave the running job alone
    in_gaps = 1'b1;
    start_job(0);
    apb_read_ok(ADDR_STATUS, status);
    if (status[BUSY] !== 1'b1)
      fail("BUSY is 0 right after START");
    apb_expect_error(1'b1, ADDR_CTRL, 32'd3, "START while busy");
    apb_expect(ADDR_STATUS, (32'd1 << ERROR) | (32'd1 << BUSY), (32'd1 << ERROR) | (32'd1 << BUSY),
               "STATUS after START while busy");
    apb_write_ok(ADDR_JOB, 32'd2);
    apb_write_ok(ADDR_COUNT, 32'h0000_0303);
    apb_expect(ADDR_JOB, 32'd2, '1, "JOB written during a job");
    apb_expect(ADDR_COUNT, 32'h0000_0303, '1, "COUNT written during a job");
    poll_status(DONE, status);
    if (status[4:0] !== 5'b11010)
      fail($sformatf("STATUS 0x%02h at the end of job 0, expected DONE, SNAP_VALID and ERROR", status));
    check_irq(status);
    if (in_ptr != job_in[0])
      fail($sformatf("job 0 done after %0d of %0d input beats", in_ptr, job_in[0]));
    $display("job 0 done at cycle %0d", cycle);
    in_gaps = 1'b0;

    // START with DONE and ERROR set is accepted and leaves them set
    repeat (200) @(posedge clk);
    if (in_ptr != job_in[0])
      fail("input beats were accepted after the job that ran alone");
    start_job(1);
    apb_read_ok(ADDR_STATUS, status);
    if (status[4:0] !== 5'b11011)
      fail($sformatf("STATUS 0x%02h after START with DONE and ERROR set", status));
    apb_write_ok(ADDR_STATUS, (32'd1 << DONE) | (32'd1 << ERROR));
    finish_job(1);
    run_jobs(2, first);
  endtask

  // Sequence the run
  initial begin
    #0.001;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/engine/", test_name == "y_rounding" ? "core_reset" : test_name};
    $display("run %s, core clock %0.3f ns", test_name, period_ns);
    load_case();
    if (error_count > 0)
      finish_bench();

    if (test_name == "status_in_reset")
      run_status_in_reset();
    else begin
      reset_both();
      case (test_name)
        "workload": run_workload();
        "rising_max": begin
          run_jobs(0, job_total - 1);
          check_block_periods(job_total - 1);
        end
        "corners": begin
          pause_key_block(1);
          run_jobs(0, job_total - 1);
        end
        "long_project": run_jobs(0, job_total - 1);
        "stream_ahead": run_jobs(0, job_total - 1);
        "egress_stall": begin
          in_gaps = 1'b1;
          out_stall = 1'b1;
          fork
            hold_query_outputs();
          join_none
          run_jobs(0, job_total - 1);
        end
        "core_reset": run_core_reset();
        "y_rounding": run_y_rounding();
        "apb_reset": run_apb_reset();
        "start_reset": run_start_reset();
        "apb_errors": run_apb_errors();
        default: fail({"unknown run ", test_name});
      endcase
    end

    // Check that nothing follows the last job
    repeat (100) @(posedge clk);
    finish_bench();
  end

endmodule
