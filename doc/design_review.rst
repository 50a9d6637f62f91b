Aoudad-NLB design review
========================

The architecture plan was reviewed before design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it, recomputed its budgets and reported the faults
that they could show. Each finding below gives its failing case, severity, the fix now in the
design, and the test or run that covers it. A row is open while its test or run does not exist
yet or has not passed.

The engine testbench runs are ``workload``, ``rising_max``, ``stream_ahead``, ``core_reset``,
``apb_reset``, ``start_reset``, ``status_in_reset``, ``apb_errors``, ``egress_stall``, ``corners``
and ``long_project``. The tile testbench runs are ``workload``, ``project``, ``uplink_stall``,
``credits``, ``reset``, ``corners``, ``reset_points`` and ``uplink_pattern``.


Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 24 28 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A weighted-value column sums 8 keys of one channel, but a token-major V word holds 16
       channels of one key. One array cycle then needs 8 reads of a single-port macro, and a key
       block grows to about 18,400 cycles.
     - high
     - V is written transposed through an 8-key transpose buffer, in words of 8 keys by 2
       channels.
     - Engine ``workload`` (``block_cycles`` within its limit), tile ``workload``, and the
       reference model's check of PV against a direct product
     - passes at two columns within 16,448 (R06, R12)
   * - DR-2
     - Row sums were not rescaled when the maximum rises. With V = 1, a first key block of zero
       scores and a second with one score of 10 give y = 0.004 instead of 1.
     - high
     - ``l = a l + sum(P)`` with the same BF16 factor a as the accumulator.
     - Engine ``rising_max``, and the reference model against a direct floating-point softmax
     - passes
   * - DR-3
     - With keys ``64t`` to ``64t+63`` sent to tile t, one tile takes a beat every 4 cycles, so a
       key block loads in 2,048 cycles and the mean exceeds the throughput limit for up to 8 key
       blocks.
     - medium
     - Key i goes to tile ``i mod 4``.
     - Engine ``workload`` with 4 key blocks (``block_cycles`` within its limit)
     - passes (R06)
   * - DR-4
     - P in (0, 1] falls into the E4M3 subnormals. With 1,568 keys, one at ``S - m = 0`` and the
       rest at -7.5, every tail P flushes to 0 and y = 1.0 instead of 0.54.
     - medium
     - ``P = 2^8 exp(S - m)`` before rounding. The row sums add up the same rounded P, so the
       factor cancels.
     - Engine ``rising_max``, and the reference model's accuracy test against float64 on
       broad-tail rows
     - passes
   * - DR-5
     - The stream runs a query block ahead. Beats of the query block after next take every
       downlink credit while the Q SRAM still holds the next block, so y of the current block
       finds no credit and the engine hangs.
     - high
     - Q, K and V beats are sent only against a credit for their own buffer, and y, weights and
       commands have a FIFO and a credit of their own.
     - Engine ``stream_ahead`` (2 query blocks of 1 key block, input a whole query block ahead)
     - passes
   * - DR-6
     - The fixed-latency reduction assumed lockstep that nothing kept. Tile 0 can hold its K
       quarter about 384 cycles before tile 3, so the centre takes the maximum of one valid and
       three stale values, and ``exp(S - m)`` reaches 22,026.
     - high
     - One multicast command starts each key block in all four tiles once all quarters are in,
       and no tile stalls inside a block.
     - Assertions in the engine RTL, active in every engine bench run, that the four
       ``rmax_out_valid`` rise in the same cycle and that ``rmax_in`` returns three cycles later
       at every tile port, and the tile bench's check of the return
     - passes (R05)
   * - DR-7
     - A port accepted a transfer in the cycle in which its reset was asserted. With ``rst_n``
       falling 0.1 ns after an edge, ``in_ready`` stays 1 to the next edge and a beat is taken
       and lost. ``presetn`` in an access cycle completes a write into a resetting register
       file.
     - high
     - ``in_ready`` and ``apb_ready`` are gated by their domain's synchronized reset after the
       port register.
     - Engine ``core_reset`` and ``apb_reset`` (no beat or write lost, an access in the first
       cycle after each reset), tile ``reset``
     - passes
   * - DR-8
     - Status was stale after a reset of one domain. A core reset in a job leaves STATUS busy for
       ever. An APB reset in a job shows idle while the core runs, and a later START takes the old
       job's completion.
     - medium
     - Continuous status snapshots, SNAP_VALID after ``presetn``, and ABORTED for a job cut short
       by ``rst_n``.
     - Engine ``core_reset`` and ``apb_reset``, reading STATUS before and after each reset
     - passes
   * - DR-9
     - Two stacked 84 um SRAMs do not fit the tile side. 18,130 um2 at 63% gives a side of
       169.6 um against a stack of 168 um plus 10 um of halos.
     - medium
     - No stacking. The K pair stands in the south-west corner, the V pair in the south-east,
       the accumulator and Q SRAMs along the north edge. The specification derives the smallest
       cell area that fits.
     - Placed floorplan run of the tile, and the project's floorplan check
     - passes (R03), and again on the routed tile (R11), with the north row upright and its pins
       east
   * - DR-10
     - The engine's IR share was out of reach with single feed points. One point per bump at
       50 um on M9 gave 2.7% at 1.6 W/mm2, and a tile reaches 1.4 to 1.6 W/mm2.
     - high
     - The drop is split into 0.5% in the tile and 2.5% in the engine, and each bump is modelled
       as feed points along the M9 straps under its 16 um pad.
     - IR check of both levels in the sign-off run
     - failed at first (R10: 0.88% tile, 2.57% engine); with the denser tile grid and the full
       bump array, 0.30% in the tile and 1.29% in the engine (R11); with the VSS bumps moved
       half a pitch so that no pads overlap, 1.44% in the engine (R23)
   * - DR-11
     - Testing the tile where it stands puts four tile netlists, about 320,000 cells, into every
       gate-level and power run, against about 110,000 per level.
     - medium
     - The tile has its own self-checking testbench driven from the reference model, with a
       workload run for power.
     - Tile testbench, gate-level and power runs in the tile's sign-off run
     - passes (R11): the tile's 11 bench runs pass on its synthesized and routed
       netlists from three random seeds and from all ones, and its power is 67.02 mW at TT on
       the workload run
   * - DR-12
     - SLVT flip-flops used up the reserve for the kit update. A 400 um multicast stage closed at
       +25 ps loses 12.8 ps at launch and 3.5 ps at capture when SLVT flip-flops are banned, and
       12 to 20 ps more from the capacitance rise, ending at -3 to -11 ps.
     - medium
     - Flip-flops, latches and clock buffers are LVT from the first synthesis.
     - Pre-ECO and post-ECO slack on the multicast stages in the run records
     - passes: worst setup 141.3 ps at SS before the ECO (R11) and 106.9 ps at the closure
       (R12), against the 25 ps kept; 62.1 ps after the kit-update ECO (R15), with hold 50.3 ps
       at SS and 20.4 ps at FF

The reviewers checked and found sound the 4,096 cycles per key block at eight columns, the
accumulator read-modify-write within one port, the SRAM capacities, the projection, weight and
egress rates, the south-edge pin pitch of 0.72 um, the tile pin counts, the 400 um register
spacing at SS, the 4-cycle reduction, the scan chain counts, the routing layers, and each level's
size against the sign-off capacity.


Second review of the plan
-------------------------

A second review of the plan and its first refinements worked five more cases through the port
protocols and the resets.

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 22 14 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Credits per buffer kind
     - A single credit wire for Q, K and V cannot say which buffer was freed. The tile frees a K
       buffer after the last score of a block, the engine spends that credit on V beats of the
       next block, and they overwrite the V buffer that the weighted values are still reading.
     - high
     - ``dn_credit`` widened to four bits, one per buffer kind (Q, FIFO, K, V), with initial
       counts of 1, 4, 2 and 2. Two buffers of one kind freed together return their credits in
       two cycles.
     - Tile ``credits``
     - passes
   * - Asynchronous reset assertion on ready outputs
     - If ``in_ready`` were cleared directly by the asynchronously asserted reset, it could fall
       just before a clock edge. The shared buffer would then sample a changing ready, and the
       two sides could disagree on whether a beat was transferred.
     - high
     - The reset synchronizer ends in a flip-flop without asynchronous clear, and ``in_ready``
       and ``apb_ready`` are gated by its output. They change only at clock edges and fall in
       the same cycle in which the logic enters reset.
     - The reset structure, and a timing check that ``in_ready`` and ``apb_ready`` are register
       outputs timed from clock edges
     - structure in place; timed check open until the sign-off run
   * - Registered up_ready
     - Every tile port is registered, so the tile sees ``up_ready`` a cycle late. Read as a
       handshake, the tile sends a beat in the cycle after the engine lowered ``up_ready``, and
       that beat is lost.
     - high
     - ``up_ready`` is a permission. The tile sends in cycle n only if ``up_ready`` was 1 at its
       port in cycle n-1, and the engine takes every beat that it sends.
     - Tile ``uplink_stall``
     - passes
   * - Core reset soon after START
     - The core starts a job and raises its acknowledge, and a core reset clears the acknowledge
       before the APB side has seen it. The request is still high after the reset, so the core
       starts the job a second time and takes the next job's beats.
     - high
     - After a core reset, a request that is already high is acknowledged without starting a
       job, and the job is reported ABORTED.
     - Engine ``start_reset``
     - passes
   * - STATUS read while the core is held in reset
     - In the plan a STATUS read waits for the first snapshot after ``presetn``. With ``rst_n``
       held low no snapshot can land, so the read and the APB bus hang.
     - high
     - STATUS reads never wait. SNAP_VALID shows whether a snapshot has landed, the core's
       fields read 0 until then, and START is refused while it is 0.
     - Engine ``status_in_reset``
     - passes


Review of the first full pass
-----------------------------

The first full sign-off of both levels (run R11) was read for faults that no check had failed on.
Four were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 22 16 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Reads past the end of small arrays
     - At two columns the softmax, the accumulator and the ingress read two- and three-entry
       arrays with indexes that can pass their end, in cycles whose result is unused.
       Simulation gives x there, and the equivalence check lets that x take any value, so a
       real fault in those paths would pass.
     - high
     - Each read selects by constant index and gives 0 past the end, and the softmax's held
       position returns to 0 after the last column (commit f4ef1fb). Benches, coverage,
       mutants and equivalence ran again on the changed RTL.
     - ``make lint`` and ``test-lint``, run R12
     - fixed; the x values left in the equivalence reference reach no register, and the check
       now holds the netlist to every value of them (R15)
   * - Mutant survivors resting on an argument
     - Tile mutants 21 and 22 and engine mutants 13, 100, 104 and 109 survived with reasons
       that were argued, not shown. Engine mutant 107 delays the Y beats from 82,550 to 82,865
       cycles, which nothing bounded.
     - medium
     - A proof for tile 21 and 22 and engine 100 and 105 (104 before), and an output latency
       bound in the interface, checked by the engine's workload run, for engine 108 (107
       before). The old engine 109 is not in the new draw.
     - ``make prove-survivors``, engine workload run, runs R12, R15, R19 and R21
     - done; engine 13 changes no engine output, which four proofs show step by step (factor,
       rescale step, one reduction adder, division, R15) and a proof chains over all key blocks
       and through the engine, with the units' results shown to be functions of their
       operands, and the terms' ranges are proved at their converters; its premises are the
       interface's numerics and the tile's dataflow, which the benches check; that the change
       reaches no address, valid, P value, maximum, term or other tile before the engine's y is
       proved on the flattened RTL by a cone check, and the bound of 256 key blocks a query
       block at the sequencer (R21); the others are not proved on the array (R19)
   * - CI not seen to pass from a clean clone
     - The whole CI run had not been seen to pass from a fresh clone with an empty HOME, alone
       on the machine, so a step that depends on the working checkout could go unseen.
     - medium
     - One such run, with its duration and peak memory recorded.
     - Runs R13 and R17
     - done; passed in 1 h 04 min with at most 25.2 GB in use (R13), and with the checks after
       the ECO and the views added in 1 h 17 min with at most 23.2 GiB in use (R17)
   * - Thin engine hold slack
     - The engine's worst hold slack at FF was +1.7 ps on an ``in_data`` input. The kit update
       raises wire capacitance, and the ECO's changed wires could take it negative.
     - medium
     - The engine's hold repair keeps 15 ps before routing and 12 ps after it, and the ECO's
       repair keeps 12 ps at the engine.
     - Runs R12 (+11.8 ps at FF) and R15 (+12.9 ps at FF after the ECO)
     - fixed
