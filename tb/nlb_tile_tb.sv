// Tile testbench

`timescale 1ns/1ps

module nlb_tile_tb;

  // Downlink kinds
  localparam logic [3:0] DN_CMD = 4'd0;
  localparam logic [3:0] DN_Q = 4'd1;
  localparam logic [3:0] DN_K = 4'd2;
  localparam logic [3:0] DN_V = 4'd3;
  localparam logic [3:0] DN_Y = 4'd4;
  localparam logic [3:0] DN_W = 4'd5;
  localparam logic [3:0] DN_BARRIER = 4'hF;

  // Uplink kinds and commands
  localparam logic [2:0] UP_SUM = 3'd1;
  localparam logic [2:0] UP_ACC = 3'd2;
  localparam logic [2:0] UP_ZP = 3'd3;
  localparam logic [3:0] OP_BLOCK = 4'd2;
  localparam logic [3:0] OP_OUTPUT = 4'd3;

  // Credits: Q, FIFO, K and V
  localparam int CREDIT_Q = 0;
  localparam int CREDIT_FIFO = 1;
  localparam int CREDIT_K = 2;
  localparam int CREDIT_V = 3;
  localparam int BUFFER_BEATS = 128;

  // Port timing
  localparam longint KEY_SPACING = 4;
  localparam longint Q_SPACING = 4;
  localparam int RESET_CYCLES = 12;

  // Resets in each of the 7 cycles up to the first K credit, and likewise for V, first held for
  // RESET_CYCLES and then for a single cycle
  localparam int RESET_POINTS = 7;
  localparam int SHORT_RESET_CYCLES = 1;

  // One-cycle resets in 8 consecutive cycles of the weighted-value phase that follows the
  // maxima of group 2, so that one of them cuts each step of an accumulator update
  localparam int PULSE_POINTS = 8;
  localparam int PULSE_MAXIMA = 12;
  localparam int PULSE_DELAY = 16;

  // Group maximum far above every score of a row, returned from a given key block on
  localparam logic [31:0] FAR_MAXIMUM = 32'h4480_0000;
  localparam int FAR_ROWS = 2;
  localparam int FAR_ROW [FAR_ROWS] = '{6, 17};
  localparam int FAR_BLOCK [FAR_ROWS] = '{0, 2};

  // Group maxima of the second key block of small_factors for its zero rows. From a maximum of 0
  // they give exponents k of -111, -112 and -126 for the factor, and one below -126 that flushes it.
  localparam int SMALL_ROWS = 4;
  localparam int SMALL_FIRST_ROW = 2;
  localparam logic [31:0] SMALL_MAXIMA [SMALL_ROWS] = '{32'h4299_0000, 32'h429A_0000, 32'h42AE_0000, 32'h42AF_8000};

  // up_ready patterns, one bit per cycle, changed every 16 cycles and at every SUM window
  localparam logic [15:0] READY_PATTERNS [8] = '{16'h5555, 16'h9249, 16'h7777, 16'h0101, 16'h3333, 16'hFEFE,
                                                 16'h0F0F, 16'h8421};

  // Bench limits
  localparam int DN_DEPTH = 4096;
  localparam int UP_DEPTH = 4096;
  localparam int RMAX_DEPTH = 512;
  localparam int ERROR_PRINTS = 40;

  // Clock and reset
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Tile ports
  logic dn_valid = 1'b0;
  logic [2:0] dn_kind = '0;
  logic [255:0] dn_data = '0;
  wire [3:0] dn_credit;
  wire up_valid;
  wire [2:0] up_kind;
  wire [127:0] up_data;
  logic up_ready = 1'b0;
  wire rmax_out_valid;
  wire [31:0] rmax_out;
  logic rmax_in_valid = 1'b0;
  logic [31:0] rmax_in = '0;
  wire [15:0] scan_out;

  nlb_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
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

  // Case data
  string test_name;
  string case_name;
  string case_dir;
  logic [259:0] dn_mem [DN_DEPTH];
  logic [131:0] up_mem [UP_DEPTH];
  logic [31:0] rmax_out_mem [RMAX_DEPTH];
  logic [31:0] rmax_in_mem [RMAX_DEPTH];
  bit dn_needs_credit [DN_DEPTH];
  int dn_total = 0;
  int up_total = 0;
  int rmax_total = 0;
  int key_blocks = 0;

  // Sizes of the block that equal_keys builds, as variables so that its loops stay loops
  int block_rows = 32;
  int block_keys = 64;
  int head_dims = 64;
  int tile_outputs = 32;

  // Bench state
  int error_count = 0;
  longint cycle = 0;
  longint watchdog_cycles = 30000;
  bit running = 1'b0;
  bit start_request = 1'b0;
  bit assert_on = 1'b0;
  int assert_hold = 0;
  bit dn_gaps = 1'b0;
  bit dn_reserved = 1'b0;
  bit dn_unknown = 1'b0;
  int unknown_ptr = -1;
  int unknown_sent = 0;
  bit up_stall = 1'b0;
  int up_stall_left = 0;
  bit up_pattern = 1'b0;
  int up_window = 0;
  bit up_in_window = 1'b0;
  int unsigned random_dn = 32'h2468_ACE1;
  int unsigned random_up = 32'h1357_9BDF;

  // Downlink state
  int dn_ptr = 0;
  int credits [4];
  int credits_initial [4];
  int credits_returned [4];
  bit key_second_half = 1'b0;
  longint last_key_cycle = -1000;
  longint last_q_cycle = -1000;

  // Uplink and row-max state
  int up_ptr = 0;
  bit up_ready_before = 1'b0;
  int rmax_ptr = 0;
  int rmax_run = 0;
  bit return_valid [2];
  logic [31:0] return_value [2];

  // Reset window: first cycle with rst_n at 0 and first cycle with it at 1 again
  longint reset_first = 0;
  longint reset_last = -1;
  bit reset_request = 1'b0;
  bit in_reset = 1'b0;
  int reset_left = 0;
  int reset_cycles = RESET_CYCLES;

  // Throughput marks
  longint first_block_cycle = -1;
  longint first_sum_cycle = -1;

  // First credit of each kind since the last release of rst_n
  longint first_credit_cycle [4];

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

  // Step the xorshift generator of the downlink stream
  function automatic int unsigned random_dn_next();
    random_dn = random_dn ^ (random_dn << 13);
    random_dn = random_dn ^ (random_dn >> 17);
    random_dn = random_dn ^ (random_dn << 5);
    return random_dn;
  endfunction

  // Step the xorshift generator of the uplink stream
  function automatic int unsigned random_up_next();
    random_up = random_up ^ (random_up << 13);
    random_up = random_up ^ (random_up >> 17);
    random_up = random_up ^ (random_up << 5);
    return random_up;
  endfunction

  // Credit kind of a downlink kind
  function automatic int credit_of(input logic [3:0] kind);
    case (kind)
      DN_Q: return CREDIT_Q;
      DN_K: return CREDIT_K;
      DN_V: return CREDIT_V;
      DN_CMD, DN_Y, DN_W: return CREDIT_FIFO;
      default: return -1;
    endcase
  endfunction

  // Restart every stream and credit count
  function automatic void restart_streams();
    dn_ptr = 0;
    up_ptr = 0;
    rmax_ptr = 0;
    rmax_run = 0;
    key_second_half = 1'b0;
    unknown_ptr = -1;
    last_key_cycle = -1000;
    last_q_cycle = -1000;
    first_block_cycle = -1;
    first_sum_cycle = -1;
    up_in_window = 1'b0;
    return_valid[0] = 1'b0;
    return_valid[1] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      credits[i] = credits_initial[i];
      credits_returned[i] = 0;
      first_credit_cycle[i] = -1;
    end
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The checks below name cycles at the port: the value sampled at edge E is that of cycle E-1,
  // and a value driven at edge E is at the port in cycle E.
  always @(posedge clk) begin
    longint sampled;
    bit quiet;
    bit ignored;
    cycle++;
    sampled = cycle - 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %0d of %0d downlink beats sent, %0d of %0d uplink beats and %0d of %0d maxima seen",
                     dn_ptr, dn_total, up_ptr, up_total, rmax_ptr, rmax_total));
      finish_bench();
    end

    // Outputs are ignored from the first reset cycle to the cycle after the release, and must be 0
    // from two cycles after the first
    ignored = sampled >= reset_first && (reset_last < 0 || sampled <= reset_last + 1);
    quiet = sampled >= reset_first + 2 && (reset_last < 0 || sampled <= reset_last + 1);
    if (quiet && (up_valid !== 1'b0 || rmax_out_valid !== 1'b0 || dn_credit !== 4'd0))
      fail("up_valid, rmax_out_valid or dn_credit is not 0 in reset");
    if (running && !ignored && $isunknown({up_valid, rmax_out_valid, dn_credit}))
      fail("up_valid, rmax_out_valid or dn_credit is unknown");

    // Count returned credits
    if (running && !ignored) begin
      for (int i = 0; i < 4; i++) begin
        if (dn_credit[i] === 1'b1) begin
          credits[i]++;
          credits_returned[i]++;
          if (first_credit_cycle[i] < 0)
            first_credit_cycle[i] = sampled;
          if (credits[i] > credits_initial[i])
            fail($sformatf("credit %0d returned with no buffer of that kind outstanding", i));
        end
      end
    end

    // Check uplink beats and the permission rule
    if (running && !ignored && up_valid === 1'b1) begin
      if (!up_ready_before)
        fail($sformatf("uplink beat %0d sent without up_ready in the cycle before", up_ptr));
      if (up_ptr >= up_total)
        fail($sformatf("uplink beat %0d beyond the %0d expected: kind %0d, %h", up_ptr, up_total, up_kind, up_data));
      else if ({1'b0, up_kind, up_data} !== up_mem[up_ptr]) begin
        fail($sformatf("uplink beat %0d differs", up_ptr));
        if (error_count <= ERROR_PRINTS) begin
          $display("  expected kind %0d, %h", up_mem[up_ptr][130:128], up_mem[up_ptr][127:0]);
          $display("  seen     kind %0d, %h", up_kind, up_data);
        end
      end
      if (up_kind == UP_SUM && first_sum_cycle < 0)
        first_sum_cycle = sampled;
      up_ptr++;
    end
    up_ready_before = up_ready;

    // Return the group maxima three cycles after they leave the tile
    rmax_in_valid <= return_valid[1];
    rmax_in <= return_valid[1] ? return_value[1] : 32'd0;
    return_valid[1] = return_valid[0];
    return_value[1] = return_value[0];
    return_valid[0] = 1'b0;
    return_value[0] = 32'd0;

    // Check row maxima, four consecutive cycles per group
    if (running && !ignored && rmax_out_valid === 1'b1) begin
      if (rmax_ptr >= rmax_total)
        fail($sformatf("row maximum %0d beyond the %0d expected: %h", rmax_ptr, rmax_total, rmax_out));
      else begin
        if (rmax_out !== rmax_out_mem[rmax_ptr])
          fail($sformatf("row maximum %0d (key block %0d, row %0d) is %h, expected %h", rmax_ptr, rmax_ptr / 32,
                         rmax_ptr % 32, rmax_out, rmax_out_mem[rmax_ptr]));
        return_valid[0] = 1'b1;
        return_value[0] = rmax_in_mem[rmax_ptr];
      end
      rmax_ptr++;
      rmax_run++;
      if (rmax_run > 4)
        fail("rmax_out_valid is 1 for more than 4 cycles");
    end
    else begin
      if (rmax_run != 0 && rmax_run != 4)
        fail($sformatf("rmax_out_valid was 1 for %0d cycles, expected 4", rmax_run));
      rmax_run = 0;
    end

    // Enable the assertions once five cycles of history lie outside reset
    if (!running || in_reset || reset_request)
      assert_hold = 0;
    else if (assert_hold < 6)
      assert_hold++;
    assert_on = assert_hold >= 6;

    // Assert, hold and release rst_n
    if (start_request) begin
      start_request = 1'b0;
      running = 1'b1;
      reset_last = cycle;
      rst_n <= 1'b1;
      $display("rst_n released in cycle %0d", cycle);
    end
    if (reset_request) begin
      reset_request = 1'b0;
      in_reset = 1'b1;
      reset_left = reset_cycles;
      reset_first = cycle;
      reset_last = -1;
      rst_n <= 1'b0;
      $display("rst_n asserted in cycle %0d", cycle);
    end
    else if (in_reset) begin
      reset_left--;
      if (reset_left == 0) begin
        in_reset = 1'b0;
        reset_last = cycle;
        rst_n <= 1'b1;
        restart_streams();
        rmax_in_valid <= 1'b0;
        $display("rst_n released in cycle %0d", cycle);
      end
    end

    // Count SUM windows
    if (up_ptr < up_total && up_mem[up_ptr][130:128] == UP_SUM) begin
      if (!up_in_window)
        up_window++;
      up_in_window = 1'b1;
    end
    else
      up_in_window = 1'b0;

    // Drive up_ready
    if (up_pattern)
      up_ready <= READY_PATTERNS[(up_window * 3 + int'(cycle >> 4)) % 8][cycle % 16];
    else if (!up_stall)
      up_ready <= 1'b1;
    else if (up_stall_left > 0) begin
      up_stall_left--;
      up_ready <= 1'b0;
    end
    else if (random_up_next() % 128 == 0) begin
      up_stall_left = 10 + int'(random_up_next() % 60);
      up_ready <= 1'b0;
    end
    else
      up_ready <= (random_up_next() % 4) != 0;

    // Send the next downlink beat
    send_downlink();
  end

  // Choose and drive this cycle's downlink beat
  task automatic send_downlink();
    logic [259:0] line;
    logic [3:0] kind;
    int credit;
    bit send;
    dn_valid <= 1'b0;
    dn_kind <= 3'd0;
    dn_data <= '0;

    // Send junk in reset, which the tile must ignore
    if (in_reset) begin
      if (random_dn_next() % 2 == 0) begin
        dn_valid <= 1'b1;
        dn_kind <= 3'(random_dn_next() % 6);
        dn_data <= {8{random_dn_next()}};
      end
      return;
    end
    if (!running || dn_ptr >= dn_total)
      return;
    line = dn_mem[dn_ptr];
    kind = line[259:256];

    // The second half of a key follows the first at once
    if (key_second_half) begin
      dn_valid <= 1'b1;
      dn_kind <= kind[2:0];
      dn_data <= line[255:0];
      key_second_half = 1'b0;
      dn_ptr++;
      return;
    end

    // Wait at a barrier for the uplink beats the engine needs first
    if (kind == DN_BARRIER) begin
      if (up_ptr >= int'(line[31:0]))
        dn_ptr++;
      return;
    end

    // Leave random gaps, or offer a reserved kind, which takes no credit
    if (dn_gaps && random_dn_next() % 8 == 0)
      return;
    if (dn_reserved && random_dn_next() % 16 == 0) begin
      dn_valid <= 1'b1;
      dn_kind <= 3'(6 + random_dn_next() % 2);
      dn_data <= {8{random_dn_next()}};
      return;
    end

    // Offer a command of no known opcode ahead of some commands, which the tile must drop
    if (dn_unknown && kind == DN_CMD && unknown_ptr != dn_ptr) begin
      if (credits[CREDIT_FIFO] == 0)
        return;
      unknown_ptr = dn_ptr;
      if (random_dn_next() % 2 == 0) begin
        int unsigned opcode;
        opcode = random_dn_next() % 13;
        if (opcode != 0)
          opcode += 3;
        credits[CREDIT_FIFO]--;
        unknown_sent++;
        dn_valid <= 1'b1;
        dn_kind <= DN_CMD[2:0];
        dn_data <= {{7{random_dn_next()}}, (random_dn_next() & 32'hFFFF_FFF0) | opcode};
        return;
      end
    end

    // Keep the port spacing and the credits
    credit = credit_of(kind);
    send = 1'b1;
    if ((kind == DN_K || kind == DN_V) && cycle - last_key_cycle < KEY_SPACING)
      send = 1'b0;
    if (kind == DN_Q && cycle - last_q_cycle < Q_SPACING)
      send = 1'b0;
    if (credit >= 0 && dn_needs_credit[dn_ptr] && credits[credit] == 0)
      send = 1'b0;
    if (!send)
      return;

    if (credit >= 0 && dn_needs_credit[dn_ptr])
      credits[credit]--;
    if (kind == DN_K || kind == DN_V) begin
      last_key_cycle = cycle;
      key_second_half = 1'b1;
    end
    if (kind == DN_Q)
      last_q_cycle = cycle;
    if (kind == DN_CMD && line[3:0] == OP_BLOCK && line[4] && first_block_cycle < 0)
      first_block_cycle = cycle;
    dn_valid <= 1'b1;
    dn_kind <= kind[2:0];
    dn_data <= line[255:0];
    dn_ptr++;
  endtask

  // Row-max channel timing, as this bench drives it
  property rmax_group;
    @(posedge clk) disable iff (!assert_on)
      $fell(rmax_out_valid) |-> $past(rmax_out_valid, 2) && $past(rmax_out_valid, 3) && $past(rmax_out_valid, 4)
                                && !$past(rmax_out_valid, 5);
  endproperty

  property rmax_return;
    @(posedge clk) disable iff (!assert_on)
      rmax_in_valid == $past(rmax_out_valid, 3);
  endproperty

  assert property (rmax_group)
  else fail("rmax_out_valid is not 1 for exactly 4 cycles");

  assert property (rmax_return)
  else fail("rmax_in_valid does not follow rmax_out_valid 3 cycles later");

  // Exact product of two E4M3 values in units of 2^-18
  function automatic longint e4m3_product(input logic [7:0] a, input logic [7:0] b);
    longint magnitude_a;
    longint magnitude_b;
    int shift_a;
    int shift_b;
    longint product;
    magnitude_a = (a[6:3] == 4'd0) ? longint'(a[2:0]) : longint'(a[2:0]) + 8;
    magnitude_b = (b[6:3] == 4'd0) ? longint'(b[2:0]) : longint'(b[2:0]) + 8;
    shift_a = (a[6:3] == 4'd0) ? 0 : int'(a[6:3]) - 1;
    shift_b = (b[6:3] == 4'd0) ? 0 : int'(b[6:3]) - 1;
    product = (magnitude_a * magnitude_b) <<< (shift_a + shift_b);
    return (a[7] ^ b[7]) ? -product : product;
  endfunction

  // RNE32 of an exact sum in units of 2^-18; no sum of E4M3 products is below 2^-126
  function automatic logic [31:0] round_fp32(input longint sum);
    longint unsigned magnitude;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;
    int top;
    if (sum == 0)
      return 32'd0;
    magnitude = (sum < 0) ? longint'(-sum) : longint'(sum);
    top = 63;
    while (magnitude[top] == 1'b0)
      top--;
    if (top > 23) begin
      mantissa = magnitude >> (top - 23);
      rest = magnitude & ((64'd1 << (top - 23)) - 1);
      half = 64'd1 << (top - 24);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa++;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        top++;
      end
    end
    else
      mantissa = magnitude << (23 - top);
    return {sum < 0, 8'(top + 109), mantissa[22:0]};
  endfunction

  // Value of an FP32 number in units of 2^-21, for the multiples of 2^-21 that scores and maxima are
  function automatic longint fp32_units(input logic [31:0] x);
    longint magnitude;
    int shift;
    if (x[30:23] == 8'd0)
      return 0;
    magnitude = longint'({1'b1, x[22:0]});
    shift = int'(x[30:23]) - 129;
    magnitude = (shift >= 0) ? magnitude <<< shift : magnitude >>> -shift;
    return x[31] ? -magnitude : magnitude;
  endfunction

  // BF16 factor E(D) of a difference D <= 0 given in units of 2^-21
  function automatic logic [15:0] exp_factor(input longint difference);
    longint quotient;
    longint remainder;
    longint scaled;
    longint power;
    int fraction;
    int table_value;
    quotient = difference >>> 13;
    remainder = difference - (quotient <<< 13);
    if (remainder > 4096 || (remainder == 4096 && quotient[0]))
      quotient++;
    if (quotient < -32768)
      quotient = -32768;
    if (quotient > 0)
      quotient = 0;
    scaled = quotient * 5909;
    power = scaled >>> 20;
    fraction = int'((scaled >>> 13) & 127);
    table_value = int'($floor((2.0 ** (real'(fraction) / 128.0)) * 128.0 + 0.5)) - 128;
    if (power < -126)
      return 16'd0;
    return {1'b0, 8'(power + 127), 7'(table_value)};
  endfunction

  // RNE32 of an FP32 value times a BF16 factor; an exact product below 2^-126 is +0
  function automatic logic [31:0] scale_fp32(input logic [31:0] x, input logic [15:0] factor);
    longint unsigned product;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;
    int exponent;
    int shift;
    if (x[30:23] == 8'd0 || factor[14:7] == 8'd0)
      return 32'd0;
    product = longint'({1'b1, x[22:0]}) * longint'({1'b1, factor[6:0]});
    exponent = int'(x[30:23]) + int'(factor[14:7]) - 127;
    shift = 7;
    if (product[31]) begin
      shift = 8;
      exponent++;
    end
    if (exponent <= 0)
      return 32'd0;
    mantissa = product >> shift;
    rest = product & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && mantissa[0]))
      mantissa++;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent++;
    end
    return {x[31] ^ factor[15], 8'(exponent), mantissa[22:0]};
  endfunction

  // Build a block in which the 64 keys are equal, so each row has one score S and, with S
  // returned as its group maximum, P = 256 for every key, l = 16384 and O = RNE32(256 sum of V).
  // Row 0 sums to 2^25 - 1 units, which rounds up into the next binade, and row 1 is its
  // negative, so that its maximum is negative, as are those of some random rows.
  // With second_block set, the same K and V follow as a second key block, and the group maxima
  // return S again, so a = 1, l = 32768 and O doubles, except in the zero rows SMALL_FIRST_ROW on.
  // Those get the maxima SMALL_MAXIMA, far above their scores of 0, so every P is 0, l = a 16384
  // and O = a O, with a factor a between 2^-126 and 2^-110 or 0.
  task automatic build_equal_keys(input bit second_block);
    logic [7:0] query [32][64];
    logic [7:0] key [64];
    logic [7:0] value [64][64];
    logic [7:0] y_row [32][64];
    logic [7:0] weight [32][64];
    logic [7:0] carry_bytes [7];
    logic [31:0] scores [32];
    logic [31:0] outputs [32][64];
    logic [31:0] zp [32][32];
    logic [31:0] row_sums [32];
    logic [15:0] factors [32];
    int line;
    int beat;

    // Set every key to 1.0 in dimensions 0 to 31 and 2^-9 in 32 to 63
    for (int d = 0; d < head_dims; d++)
      key[d] = (d < 32) ? 8'h38 : 8'h01;

    // Fill the queries with the rounding row, its negative, a zero row and random rows
    carry_bytes = '{8'h6F, 8'h4F, 8'h2F, 8'h0F, 8'h37, 8'h17, 8'h01};
    for (int r = 0; r < block_rows; r++)
      for (int d = 0; d < head_dims; d++)
        query[r][d] = (r < 3 || (second_block && r < SMALL_FIRST_ROW + SMALL_ROWS)) ? 8'h00 : 8'(random_dn_next());
    for (int i = 0; i < 4; i++) begin
      query[0][i] = carry_bytes[i];
      query[1][i] = carry_bytes[i] | 8'h80;
    end
    for (int i = 4; i < 7; i++) begin
      query[0][28 + i] = carry_bytes[i];
      query[1][28 + i] = carry_bytes[i] | 8'h80;
    end
    for (int k = 0; k < block_keys; k++)
      for (int d = 0; d < head_dims; d++) begin
        value[k][d] = 8'(random_dn_next());
        weight[k % 32][d] = 8'(random_dn_next());
      end
    for (int r = 0; r < block_rows; r++)
      for (int d = 0; d < head_dims; d++)
        y_row[r][d] = 8'(random_dn_next());

    // Compute the scores, with the exponent lowered by 3
    for (int r = 0; r < block_rows; r++) begin
      longint sum;
      sum = 0;
      for (int d = 0; d < head_dims; d++)
        sum += e4m3_product(query[r][d], key[d]);
      scores[r] = round_fp32(sum);
      if (scores[r] != 32'd0)
        scores[r][30:23] = scores[r][30:23] - 8'd3;
      rmax_out_mem[r] = scores[r];
      rmax_in_mem[r] = scores[r];
      rmax_out_mem[block_rows + r] = second_block ? scores[r] : '1;
      rmax_in_mem[block_rows + r] = second_block ? scores[r] : '1;
      factors[r] = 16'h3F80;
      row_sums[r] = second_block ? 32'h4700_0000 : 32'h4680_0000;
    end
    if (second_block)
      for (int i = 0; i < SMALL_ROWS; i++) begin
        int r;
        r = SMALL_FIRST_ROW + i;
        rmax_in_mem[block_rows + r] = SMALL_MAXIMA[i];
        factors[r] = exp_factor(fp32_units(scores[r]) - fp32_units(SMALL_MAXIMA[i]));
        row_sums[r] = scale_fp32(32'h4680_0000, factors[r]);
        $display("small factors: row %0d, group maximum %h, factor %h, row sum %h", r, SMALL_MAXIMA[i], factors[r],
                 row_sums[r]);
      end
    if (scores[0] != 32'h4180_0000 || scores[1] != 32'hC180_0000)
      fail($sformatf("rounding rows give %h and %h, expected 16 and -16", scores[0], scores[1]));

    // Compute the partial outputs with P = 256 (0x78) for every key, and the output projection
    for (int d = 0; d < head_dims; d++) begin
      longint sum;
      sum = 0;
      for (int k = 0; k < block_keys; k++)
        sum += e4m3_product(8'h78, value[k][d]);
      for (int r = 0; r < block_rows; r++) begin
        outputs[r][d] = round_fp32(sum);
        if (second_block && factors[r] == 16'h3F80)
          outputs[r][d] = round_fp32(2 * sum);
        else if (second_block)
          outputs[r][d] = scale_fp32(outputs[r][d], factors[r]);
      end
    end
    for (int q = 0; q < block_rows; q++)
      for (int o = 0; o < tile_outputs; o++) begin
        longint sum;
        sum = 0;
        for (int i = 0; i < head_dims; i++)
          sum += e4m3_product(weight[o][i], y_row[q][i]);
        zp[q][o] = round_fp32(sum);
      end

    // Write the downlink: Q rows, K, V, the block, then y rows, OP_OUTPUT and the W_z words
    line = 0;
    for (int r = 0; r < block_rows; r++)
      for (int h = 0; h < 2; h++) begin
        dn_mem[line] = {DN_Q, 256'd0};
        for (int i = 0; i < 32; i++)
          dn_mem[line][8 * i +: 8] = query[r][32 * h + i];
        line++;
      end
    for (int k = 0; k < block_keys; k++)
      for (int h = 0; h < 2; h++) begin
        dn_mem[line] = {DN_K, 256'd0};
        for (int i = 0; i < 32; i++)
          dn_mem[line][8 * i +: 8] = key[32 * h + i];
        line++;
      end
    for (int k = 0; k < block_keys; k++)
      for (int h = 0; h < 2; h++) begin
        dn_mem[line] = {DN_V, 256'd0};
        for (int i = 0; i < 32; i++)
          dn_mem[line][8 * i +: 8] = value[k][32 * h + i];
        line++;
      end
    dn_mem[line] = {DN_CMD, 248'd0, second_block ? 4'b0001 : 4'b0011, OP_BLOCK};
    line++;

    // Repeat K and V as the last key block
    if (second_block) begin
      for (int k = 0; k < block_keys; k++)
        for (int h = 0; h < 2; h++) begin
          dn_mem[line] = {DN_K, 256'd0};
          for (int i = 0; i < 32; i++)
            dn_mem[line][8 * i +: 8] = key[32 * h + i];
          line++;
        end
      for (int k = 0; k < block_keys; k++)
        for (int h = 0; h < 2; h++) begin
          dn_mem[line] = {DN_V, 256'd0};
          for (int i = 0; i < 32; i++)
            dn_mem[line][8 * i +: 8] = value[k][32 * h + i];
          line++;
        end
      dn_mem[line] = {DN_CMD, 248'd0, 4'b0010, OP_BLOCK};
      line++;
    end
    dn_mem[line] = {DN_BARRIER, 256'd520};
    line++;
    for (int r = 0; r < block_rows; r++)
      for (int h = 0; h < 2; h++) begin
        dn_mem[line] = {DN_Y, 256'd0};
        for (int i = 0; i < 32; i++)
          dn_mem[line][8 * i +: 8] = y_row[r][32 * h + i];
        line++;
      end
    dn_mem[line] = {DN_CMD, 252'd0, OP_OUTPUT};
    line++;
    for (int o = 0; o < tile_outputs; o++)
      for (int h = 0; h < 2; h++) begin
        dn_mem[line] = {DN_W, 256'd0};
        for (int i = 0; i < 32; i++)
          dn_mem[line][8 * i +: 8] = weight[o][32 * h + i];
        line++;
      end

    // Write the expected SUM, ACC and ZP beats
    beat = 0;
    for (int j = 0; j < 8; j++) begin
      up_mem[beat] = {1'b0, UP_SUM, row_sums[4 * j + 3], row_sums[4 * j + 2], row_sums[4 * j + 1], row_sums[4 * j]};
      beat++;
    end
    for (int r = 0; r < block_rows; r++)
      for (int j = 0; j < 16; j++) begin
        up_mem[beat] = {1'b0, UP_ACC, outputs[r][4 * j + 3], outputs[r][4 * j + 2], outputs[r][4 * j + 1],
                        outputs[r][4 * j]};
        beat++;
      end
    for (int q = 0; q < block_rows; q++)
      for (int j = 0; j < 8; j++) begin
        up_mem[beat] = {1'b0, UP_ZP, zp[q][4 * j + 3], zp[q][4 * j + 2], zp[q][4 * j + 1], zp[q][4 * j]};
        beat++;
      end
    $display("equal keys: scores of the rounding rows %h and %h", scores[0], scores[1]);
  endtask

  // Read the case files of the run
  task automatic load_case();
    int q_run;
    int k_beats;
    int v_beats;
    bit previous_q;
    bit blocks_counted;
    foreach (dn_mem[i])
      dn_mem[i] = '1;
    foreach (up_mem[i])
      up_mem[i] = '1;
    foreach (rmax_out_mem[i])
      rmax_out_mem[i] = '1;
    foreach (rmax_in_mem[i])
      rmax_in_mem[i] = '1;
    if (test_name == "equal_keys" || test_name == "small_factors")
      build_equal_keys(test_name == "small_factors");
    else begin
      $readmemh({case_dir, "/dn.hex"}, dn_mem);
      $readmemh({case_dir, "/up.hex"}, up_mem);
      $readmemh({case_dir, "/rmax_out.hex"}, rmax_out_mem);
      $readmemh({case_dir, "/rmax_in.hex"}, rmax_in_mem);
    end

    // Count the lines
    while (dn_total < DN_DEPTH && dn_mem[dn_total] !== '1)
      dn_total++;
    while (up_total < UP_DEPTH && up_mem[up_total] !== '1)
      up_total++;
    while (rmax_total < RMAX_DEPTH && rmax_out_mem[rmax_total] !== '1)
      rmax_total++;
    if (dn_total == 0 || dn_total == DN_DEPTH || up_total == UP_DEPTH || rmax_total == RMAX_DEPTH)
      fail("case files missing, empty or larger than the bench memories");
    if (rmax_total > 0 && rmax_in_mem[rmax_total - 1] === '1)
      fail("rmax_in.hex is shorter than rmax_out.hex");

    // Mark the beats that take a credit: the first Q beat of a run, the first K or V beat of a buffer,
    // and every CMD, Y and W beat
    k_beats = 0;
    v_beats = 0;
    previous_q = 1'b0;
    blocks_counted = 1'b0;
    for (int i = 0; i < dn_total; i++) begin
      logic [3:0] kind;
      kind = dn_mem[i][259:256];
      dn_needs_credit[i] = 1'b0;
      case (kind)
        DN_Q: dn_needs_credit[i] = !previous_q;
        DN_K: begin
          dn_needs_credit[i] = k_beats % BUFFER_BEATS == 0;
          k_beats++;
        end
        DN_V: begin
          dn_needs_credit[i] = v_beats % BUFFER_BEATS == 0;
          v_beats++;
        end
        DN_CMD, DN_Y, DN_W: dn_needs_credit[i] = 1'b1;
        default: ;
      endcase
      if (kind == DN_CMD && dn_mem[i][3:0] == OP_BLOCK && !blocks_counted) begin
        key_blocks++;
        blocks_counted = dn_mem[i][5];
      end
      if (kind != DN_BARRIER)
        previous_q = kind == DN_Q;
    end
    // Allow four times the cycles of the key blocks and streams, for reruns and stalls
    watchdog_cycles += 8 * longint'(dn_total) + 8 * longint'(up_total) + 525 * longint'(rmax_total);

    $display("case %s: %0d downlink lines, %0d uplink beats, %0d row maxima",
             (test_name == "equal_keys" || test_name == "small_factors") ? "built by the bench" : case_dir, dn_total,
             up_total, rmax_total);
  endtask

  // Assert rst_n in a given cycle counted from the last release, and wait for the release
  task automatic reset_at(input longint target);
    wait (cycle >= reset_last + target - 1);
    if (cycle != reset_last + target - 1)
      fail($sformatf("reset point %0d passed before it was reached", target));
    reset_request = 1'b1;
    wait (in_reset);
    wait (!in_reset);
  endtask

  // Reset the tile at points up to the first K and V credits, each followed by a rerun from the start
  task automatic run_reset_points();
    longint k_point;
    longint v_point;
    wait (first_credit_cycle[CREDIT_V] >= 0);
    k_point = first_credit_cycle[CREDIT_K] - reset_last;
    v_point = first_credit_cycle[CREDIT_V] - reset_last;
    $display("first K credit %0d cycles and first V credit %0d cycles after the release", k_point, v_point);
    reset_request = 1'b1;
    wait (in_reset);
    wait (!in_reset);
    for (int i = 0; i < RESET_POINTS; i++)
      reset_at(k_point - i);
    for (int i = 0; i < RESET_POINTS; i++)
      reset_at(v_point - i);

    // Repeat the points with resets of one cycle, after which nothing from before may show
    reset_cycles = SHORT_RESET_CYCLES;
    for (int i = 0; i < RESET_POINTS; i++)
      reset_at(k_point - i);
    for (int i = 0; i < RESET_POINTS; i++)
      reset_at(v_point - i);
  endtask

  // Pulse the reset in consecutive cycles of a weighted-value phase, each followed by a rerun
  task automatic run_reset_pulses();
    reset_cycles = SHORT_RESET_CYCLES;
    for (int i = 0; i < PULSE_POINTS; i++) begin
      wait (rmax_ptr >= PULSE_MAXIMA);
      repeat (PULSE_DELAY + i) @(posedge clk);
      $display("reset pulse %0d, %0d cycles after row maximum %0d", i, PULSE_DELAY + i, PULSE_MAXIMA);
      reset_request = 1'b1;
      wait (in_reset);
      wait (!in_reset);
    end
  endtask

  // Return a group maximum far above the scores of some rows. Their factor and every P then
  // flush to +0, so their row sums and partial outputs are +0, and the tile sends the far maximum
  // as its own in later key blocks.
  task automatic set_far_maxima();
    for (int r = 0; r < FAR_ROWS; r++) begin
      for (int b = FAR_BLOCK[r]; b < key_blocks; b++) begin
        int index;
        index = 32 * b + FAR_ROW[r];
        if (b > FAR_BLOCK[r])
          rmax_out_mem[index] = FAR_MAXIMUM;
        rmax_in_mem[index] = FAR_MAXIMUM;
      end
      up_mem[FAR_ROW[r] / 4][32 * (FAR_ROW[r] % 4) +: 32] = 32'd0;
      for (int j = 0; j < 16; j++)
        up_mem[8 + 16 * FAR_ROW[r] + j][127:0] = '0;
    end
    $display("group maxima of rows %0d and %0d set to %h from key blocks %0d and %0d", FAR_ROW[0], FAR_ROW[1],
             FAR_MAXIMUM, FAR_BLOCK[0], FAR_BLOCK[1]);
  endtask

  // Wait for every expected beat, then check that nothing more comes
  task automatic wait_case_end();
    wait (dn_ptr >= dn_total && up_ptr >= up_total && rmax_ptr >= rmax_total);
    $display("all expected beats seen at cycle %0d", cycle);
    repeat (300) @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (credits[i] != credits_initial[i])
        fail($sformatf("credit %0d: %0d of %0d held at the end", i, credits[i], credits_initial[i]));
    $display("credits returned: Q %0d, FIFO %0d, K %0d, V %0d", credits_returned[CREDIT_Q],
             credits_returned[CREDIT_FIFO], credits_returned[CREDIT_K], credits_returned[CREDIT_V]);
    if (dn_unknown) begin
      $display("%0d commands of no known opcode sent", unknown_sent);
      if (unknown_sent == 0)
        fail("no command of unknown opcode was sent");
    end
  endtask

  // Sequence the run
  initial begin
    #0.001;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "reset_points": case_name = "reset";
      "far_maximum": case_name = "workload";
      default: case_name = test_name;
    endcase
    case_dir = {"tests/cases/tile/", case_name};
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    credits_initial[CREDIT_Q] = 1;
    credits_initial[CREDIT_FIFO] = 4;
    credits_initial[CREDIT_K] = 2;
    credits_initial[CREDIT_V] = 2;
    restart_streams();
    load_case();
    if (error_count > 0)
      finish_bench();

    case (test_name)
      "workload", "project", "corners", "equal_keys", "small_factors": ;
      "reset_points": watchdog_cycles *= 4 * RESET_POINTS + 2;
      "far_maximum": set_far_maxima();
      "uplink_stall": up_stall = 1'b1;
      "uplink_pattern": up_pattern = 1'b1;
      "credits": begin
        dn_gaps = 1'b1;
        dn_reserved = 1'b1;
        dn_unknown = 1'b1;
      end
      "reset": watchdog_cycles *= 2;
      default: fail({"unknown run ", test_name});
    endcase

    // Reset, then start the streams in the first cycle out of reset
    repeat (10) @(posedge clk);
    start_request = 1'b1;
    wait (running);

    // Reset in mid-block, then pulse the reset in the reruns, and run the case once more from its start
    if (test_name == "reset") begin
      wait (rmax_ptr >= 12);
      reset_request = 1'b1;
      wait (in_reset);
      wait (!in_reset);
      run_reset_pulses();
    end
    if (test_name == "reset_points")
      run_reset_points();

    wait_case_end();
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", cycle);
      if (first_block_cycle < 0 || first_sum_cycle < 0 || key_blocks == 0)
        fail("block cycles cannot be measured");
      else begin
        $display("first OP_BLOCK in cycle %0d, first SUM beat in cycle %0d, %0d key blocks", first_block_cycle,
                 first_sum_cycle, key_blocks);
        $display("FIGURE block_cycles %0d", (first_sum_cycle - first_block_cycle) / longint'(key_blocks));
      end
    end
    finish_bench();
  end

endmodule
