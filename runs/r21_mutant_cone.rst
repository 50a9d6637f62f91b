R21: two premises behind engine mutant 13, checked on the RTL
=============================================================

The chain proof behind engine mutant 13 (R19) takes as a premise that the changed factor flush
test alters the factor only: that maxima, P values, terms and every address and valid are the
same in the real and the changed tile, and that the other three tiles are unchanged; and that
a query block has at most 256 key blocks. Commit aa70246 replaces the first premise, up to the
engine's y, with a check on the flattened RTL, and commit b196ec6 proves the second at the
sequencer. No input of any layout stage, the RTL or a bench changed.

The check
---------

``make prove-survivors`` now first has Yosys read the engine's RTL with the macros' simulation
models (``tb/models/``), and flatten and optimise it with enables extracted and no synchronous
resets inferred (``proc; flatten; opt -nosdff``). ``formal/cone.py`` then follows, bit by bit,
every bit that the changed compare's output ``u_tile_1.u_softmax.u_exp.factor_zero`` can reach:
through the bitwise cells and a mux's data inputs bit for bit, through a flop from D to Q, from
a memory's write data to every read of that memory, and onto every output bit of any other
cell. It fails on any of these in the cone:

* a flop's enable, clock, reset, set or load pin, or a latch (the clock gates' latches);
* a memory's address, enable or clock;
* an output port other than ``out_data``;
* a select pin, bit-select index or shift amount outside the arithmetic units
  (``fp32_add``, ``fp32_mul_bf16``, ``nlb_div_e8``, ``nlb_round_e8``, ``tile_exp``);
* any net of tiles 0, 2 and 3, of tile 1's array (which forms the terms), of its P values
  (``unit_p``, ``p_*``), or of its maxima (``rmax_*``, ``incumbent``, ``max_old_value``).

Traversal stops at the engine's ``y_data``, the quotient that the chain proof shows equal in
both engines. Its log, from ``build/formal/cone.log`` (run beside R22's sign-off runs)::

    cone: outside u_tile_0.: 0 of 1107 nets reached
    cone: outside u_tile_2.: 0 of 1107 nets reached
    cone: outside u_tile_3.: 0 of 1107 nets reached
    cone: outside u_tile_1.u_array.: 0 of 173 nets reached
    cone: outside u_tile_1.u_softmax.unit_p: 0 of 1 nets reached
    cone: outside u_tile_1.u_softmax.p_: 0 of 13 nets reached
    cone: outside u_tile_1.u_softmax.rmax_: 0 of 4 nets reached
    cone: outside u_tile_1.u_softmax.incumbent: 0 of 1 nets reached
    cone: outside u_tile_1.u_softmax.max_old_value: 0 of 1 nets reached
    cone: u_tile_1.u_softmax.u_exp.factor_zero: 25296 bits reached, cut at 128 bits of y_data
    cone: output out_data: 512 bits
    cone: data select inside rtl/fp32_add.sv: 671 pins
    cone: data select inside rtl/fp32_mul_bf16.sv: 8 pins
    cone: data select inside rtl/nlb_div_e8.sv: 80 pins
    cone: data select inside rtl/nlb_round_e8.sv: 224 pins
    cone: data select inside rtl/tile_exp.sv: 1 pins
    PASS cone: u_tile_1.u_softmax.u_exp.factor_zero reaches no enable, clock, reset, latch, memory address or enable, output other than out_data, select outside the units, or net held unchanged

The cone holds tile 1's factor, its rescale and sum multipliers and adders, the accumulator's
data and SRAM words, the row sum, the uplink's data, the engine's uplink buffer, the reduction
adders and the divider. The one select in ``tile_exp`` is the factor's own flush mux. The
selects in ``nlb_round_e8`` and ``out_data`` are reached because the engine's uplink buffer
also carries the output phase's values to the egress; that is a reach of the bit-level
traversal through a shared buffer, and only data is reached that way.

Without the cut the same check must fail, and does: ``y`` returns to the tiles as data of the
output phase through the downlink buffer, whose bits also carry the tiles' commands, so the
uncut cone reaches the command decode in ``tile_ctrl`` (the nearest sink, line 1001) and from
there every control signal::

    cone: control sink $dffe EN: 5218
    cone: control sink net held unchanged: 3288
    cone: nearest sink $pmux S outside the units rtl/tile_ctrl.sv:1001.26-1001.48|rtl/tile_ctrl.sv:998.13-1003.20
    FAIL cone: u_tile_1.u_softmax.u_exp.factor_zero reaches 12276 control sinks

A missing seed, cut net, prefix or input file ends the check with status 2, which fails the
target. ``make prove-survivors`` took 2 min 56 s with the cone check, before the key-block
proof was added (R19: 2 min 24 s without either), at 774 MB at most, beside R22's sign-off
runs.

What the cone shows
-------------------

Every signal outside the cut cone is computed from the engine's inputs, from registers outside
the cone and from earlier values of ``y``. So, in the real and the changed engine with the same
inputs, every address, enable, valid, handshake, clock gate, P value, maximum and term, and
every signal of the other three tiles, is the same as long as every earlier ``y`` is the same;
and the chain proof, whose premise this is, shows the next ``y`` the same. By induction over the
query blocks the premise holds at every cycle. The schedule in which values reach the units is
therefore the same in both engines, which is what the chain proof took as given.

At most 256 key blocks a query block
------------------------------------

``formal/kblocks_check.sv`` counts the block commands on the sequencer's downlink output, the
beats that the tiles read as a query block from the first-block flag to the last-block flag.
It proves by induction (depth 4), for every input sequence after a reset, that the first-block
flag comes on a block command exactly when it opens a query block, and that no query block
runs past 256 block commands without the last-block flag. The sequencer's own block counter,
which forms both flags, is held to the count of commands sent, one cycle ahead of the downlink
register, and to the job's key-block count. A copy that allows at most three block commands
a query block fails by bounded search::

    kblocks prove   DONE (PASS, rc=0), 1 s
    kblocks tight   DONE (FAIL, rc=2), 4 s, at the bound's assertion

``make prove-survivors`` now ends::

    prove-survivors: the cone of mutant 13 reaches no control sink before y, and the uncut cone is refused
    prove-survivors: nineteen properties proved, and the chain's differing case reached
    prove-survivors: nineteen properties proved, and their twenty tightened or loosened copies refused

What failed or went unchecked
-----------------------------

* The check reads the RTL as Yosys elaborates it, not the synthesized or routed netlist; the
  equivalence checks tie those to the RTL with scan held off.
* The traversal is conservative: every output bit of a word-level cell counts as reached, and a
  memory written with one reached bit counts every read as reached. A real dependence is never
  missed that way, but a select could be listed that no data reaches in operation. None was,
  outside the units.
* Data selects inside the arithmetic units are allowed; what those units compute from their
  operands is what the unit proofs (R15, R19) show.
* The key-block bound is proved on the sequencer's output. That the downlink stages and the
  tile's command buffer pass the block commands on in order and unchanged is checked by the
  benches, not proved.
* The check of the enum states in ``kblocks_check`` names BLOCK_WAIT and BLOCK_COMMAND by their
  numbers (5 and 6), since the frontend stops on a hierarchical enum name; with another pair
  (4 and 5 was tried) the induction does not close.
* The other premises of the chain proof stand as before, checked by the benches against the
  model and not proved on the array: a term reaches the rescale adder unchanged, a first key
  block takes factor 0, the real row sum is at least 256, and no value overflows.
* Sign-off still counts mutant 13 as a survivor, since no bench can see it.
