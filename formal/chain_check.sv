// Chain of the proved steps behind the changed factor flush test, over all key blocks
//
// One query row of tile 1 is followed through its key blocks twice, as the real tile and as the
// tile with the changed test, for its O value (index 0) and its row sum l (index 1); the engine
// then sums the four tiles and divides. The arithmetic units are not instantiated: each result
// is a free value that obeys exactly what the other checks prove of its unit.
//
//   factor_check    the real factor lies in [0, 1]; the changed one equals it or is +0 where
//                   the real one has exponent field 15 or 16
//   step_check      the rescale multiplier and adder of the tile
//   sums_check      an adder of the engine's reduction with a near-zero tile value
//   division_check  the engine's division of a small sum by a row sum of at least 256
//   pure_check      every result is a function of its operands, lane by lane at the divider
//   terms_check     a weighted-value or P-sum term is +0 or has a magnitude from 2^-18 to
//                   2^25, for every value of the registers that the converters read
//
// What else is taken as given, from the interface and the tile's dataflow:
//   - a term reaches the rescale adder unchanged from the converter that formed it;
//   - a first key block multiplies by a factor of 0 in both tiles;
//   - when the accumulator writes a word back for other channels, a lane outside the entry
//     takes factor 0 and its old value as the term (a pass, which may come at any time);
//   - a query block has at most 256 key blocks (kblocks_check shows that the sequencer frames
//     each query block with the first- and last-block flags, at most 256 block commands);
//   - the real row sum that the engine divides by is at least 256;
//   - no value overflows, so tile 0's value and the sum of tiles 2 and 3 are finite (exponent
//     field below 255);
//   - the changed test alters the factor only; maxima, P values, terms and every address and
//     valid are the same in both tiles, and the other three tiles are unchanged. The cone check
//     of make prove-survivors shows this on the flattened engine RTL, up to the engine's y.
// The proof shows, by induction over key blocks, that the real and the changed O and l are
// equal or both below 2^-76, and that the engine's y is then the same.
module chain_check (
  input logic             clk,
  // one key block of the row, or a write-back of the word for other channels
  input logic             step,
  input logic             first,
  input logic             pass,
  input logic [1:0][15:0] real_factor,
  input logic [1:0][15:0] changed_factor,
  input logic [1:0][31:0] first_real_old,
  input logic [1:0][31:0] first_changed_old,
  input logic [1:0][31:0] term,
  input logic [1:0][31:0] real_product,
  input logic [1:0][31:0] changed_product,
  input logic [1:0][31:0] real_sum,
  input logic [1:0][31:0] changed_sum,
  // the engine after a last key block
  input logic             finish,
  input logic [1:0][31:0] tile_0,
  input logic [1:0][31:0] high_sum,
  input logic [1:0][31:0] real_low,
  input logic [1:0][31:0] changed_low,
  input logic [1:0][31:0] real_total,
  input logic [1:0][31:0] changed_total,
  input logic [7:0]       real_y,
  input logic [7:0]       changed_y
);
  // bound on a value after n key blocks, n times 2^25, as in step_check
  function automatic logic [30:0] block_bound(input logic [8:0] count);
    logic [30:0] bound;
    bound = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (count[bit_index]) begin
        bound = {8'(8'd152 + 8'(bit_index)), 23'((32'(count) << (23 - bit_index)) & 32'h7fffff)};
      end
    end
    return bound;
  endfunction

  // step_check on the multiplier: old value a, factor b, product p
  function automatic logic multiplier_holds(input logic [31:0] a, input logic [15:0] b, input logic [31:0] p);
    logic holds;
    holds = 1'b1;
    if (!b[15] && b <= 16'h3f80 && a[30:23] <= 8'd160) holds &= (p[30:0] <= a[30:0]);
    if (b[14:7] <= 8'd16 && a[30:23] <= 8'd160) holds &= (p[30:23] <= 8'd50);
    if (b == 16'd0) holds &= (p == 32'd0);
    return holds;
  endfunction

  // step_check on the adder: scaled value s, term t, blocks so far n, sum r
  function automatic logic adder_holds(input logic [31:0] s, input logic [31:0] t, input logic [7:0] n, input logic [31:0] r);
    logic holds;
    holds = 1'b1;
    if (s[30:23] <= 8'd50 && t[30:23] >= 8'd109 && t[30:23] != 8'd255) holds &= (r == t);
    if (t == 32'd0) holds &= (r == ((s[30:23] == 8'd0) ? 32'd0 : s));
    if (s == 32'd0) holds &= (r == ((t[30:23] == 8'd0) ? 32'd0 : t));
    if (n != 8'd255 && s[30:0] <= block_bound(9'(n)) && t[30:0] <= 31'h4c000000) begin
      holds &= (r[30:0] <= block_bound(9'(n) + 9'd1));
    end
    return holds;
  endfunction

  // sums_check: tile value x on either input, other value y, limit, sum r
  function automatic logic reduction_holds(input logic [31:0] x, input logic [31:0] y, input logic [7:0] limit, input logic [31:0] r);
    logic holds;
    holds = 1'b1;
    if (limit <= 8'd200 && {1'b0, x[30:23]} <= {1'b0, limit}) begin
      if ({1'b0, y[30:23]} >= {1'b0, limit} + 9'd26 && y[30:23] != 8'd255) holds &= (r == y);
      if ({1'b0, y[30:23]} <= {1'b0, limit} + 9'd25) holds &= ({1'b0, r[30:23]} <= {1'b0, limit} + 9'd25);
    end
    return holds;
  endfunction

  // division_check: numerator u, denominator v, result q
  function automatic logic division_holds(input logic [31:0] u, input logic [31:0] v, input logic [7:0] q);
    logic holds;
    holds = 1'b1;
    if (v[30:23] >= 8'd135 && v[30:23] != 8'd255 && u[30:23] <= 8'd124) holds &= (q == 8'h00);
    return holds;
  endfunction

  // factor_check: real factor f, changed factor g
  function automatic logic factor_holds(input logic [15:0] f, input logic [15:0] g);
    logic holds;
    holds = (f <= 16'h3f80);
`ifdef WIDE
    // one binade more than the changed test can flush: this must fail
    holds &= (g == f || ((f[14:7] == 8'd15 || f[14:7] == 8'd16 || f[14:7] == 8'd17) && g == 16'd0));
`else
    holds &= (g == f || ((f[14:7] == 8'd15 || f[14:7] == 8'd16) && g == 16'd0));
`endif
    return holds;
  endfunction

  // state of the row: key blocks so far (0 before the first), real and changed values
  logic [8:0]       blocks = 9'd0;
  logic [1:0][31:0] real_value;
  logic [1:0][31:0] changed_value;

  always_ff @(posedge clk) begin
    if (step) begin
      blocks <= first ? 9'd1 : pass ? blocks : blocks + 9'd1;
      real_value <= real_sum;
      changed_value <= changed_sum;
    end
  end

  // one key block
  logic [1:0][31:0] real_old;
  logic [1:0][31:0] changed_old;
  logic [1:0][31:0] real_term;
  logic [1:0][31:0] changed_term;
  logic [7:0]       blocks_before;

  assign blocks_before = first ? 8'd0 : blocks[7:0];

  always_comb begin
    // a later key block follows one of the same query block, and there are at most 256
    if (step && !first && !pass) assume (blocks >= 9'd1 && blocks <= 9'd255);
    assume (!(first && pass));

    for (int i = 0; i < 2; i++) begin
      real_old[i] = first ? first_real_old[i] : real_value[i];
      changed_old[i] = first ? first_changed_old[i] : changed_value[i];

      // a pass carries each tile's own old value as the term
      real_term[i] = pass ? real_old[i] : term[i];
      changed_term[i] = pass ? changed_old[i] : term[i];

      if (first || pass) begin
        assume (real_factor[i] == 16'd0 && changed_factor[i] == 16'd0);
      end else begin
        assume (factor_holds(real_factor[i], changed_factor[i]));
      end

      if (!pass) assume (term[i] == 32'd0 || (term[i][30:23] >= 8'd109 && term[i][30:0] <= 31'h4c000000));

      assume (multiplier_holds(real_old[i], real_factor[i], real_product[i]));
      assume (multiplier_holds(changed_old[i], changed_factor[i], changed_product[i]));
      if (real_old[i] == changed_old[i] && real_factor[i] == changed_factor[i]) begin
        assume (real_product[i] == changed_product[i]);
      end

      assume (adder_holds(real_product[i], real_term[i], blocks_before, real_sum[i]));
      assume (adder_holds(changed_product[i], changed_term[i], blocks_before, changed_sum[i]));
      if (real_product[i] == changed_product[i] && real_term[i] == changed_term[i]) begin
        assume (real_sum[i] == changed_sum[i]);
      end
    end
  end

  // the engine: (tile 0 + tile 1) + (tile 2 + tile 3), then y = O / l
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      assume (tile_0[i][30:23] != 8'd255 && high_sum[i][30:23] != 8'd255);

      assume (reduction_holds(real_value[i], tile_0[i], 8'd50, real_low[i]));
      assume (reduction_holds(changed_value[i], tile_0[i], 8'd50, changed_low[i]));
      if (real_value[i] == changed_value[i]) assume (real_low[i] == changed_low[i]);

      assume (reduction_holds(real_low[i], high_sum[i], 8'd75, real_total[i]));
      assume (reduction_holds(changed_low[i], high_sum[i], 8'd75, changed_total[i]));
      if (real_low[i] == changed_low[i]) assume (real_total[i] == changed_total[i]);
    end

    if (finish) assume (real_total[1][30:23] >= 8'd135 && real_total[1][30:23] != 8'd255);

    assume (division_holds(real_total[0], real_total[1], real_y));
    assume (division_holds(changed_total[0], changed_total[1], changed_y));
    if (real_total[0] == changed_total[0] && real_total[1] == changed_total[1]) assume (real_y == changed_y);
  end

  // what holds after every key block
  always_comb begin
    if (blocks != 9'd0) begin
      assert (blocks <= 9'd256);
      for (int i = 0; i < 2; i++) begin
        if (blocks <= 9'd255) begin
          assert (real_value[i][30:0] <= block_bound(blocks));
          assert (changed_value[i][30:0] <= block_bound(blocks));
        end
        assert (real_value[i] == changed_value[i] || (real_value[i][30:23] <= 8'd50 && changed_value[i][30:23] <= 8'd50));
      end

      if (finish) begin
        assert (changed_total[1] == real_total[1]);
        assert (changed_y == real_y);
      end
    end
  end

  // the case that matters is reachable: tile 1's O differs and y does not
  always_comb begin
    if (finish && blocks >= 9'd2) cover (real_value[0] != changed_value[0] && real_total[0] != changed_total[0]);
  end
endmodule
