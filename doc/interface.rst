Aoudad-NLB interface
====================

The engine ``nlb_engine`` computes the embedded-Gaussian non-local block on FP8 (E4M3) video
features. It reads one ordered stream of 512-bit beats from the cluster's shared buffer, treats
it as one job, and writes the results to a second 512-bit stream. You set up and start every job
through the APB registers. Inside the engine, four attention tiles ``nlb_tile`` (instances
``u_tile_0`` to ``u_tile_3``) each hold a quarter of every key block. The tile is hardened and
tested on its own, so its ports are specified here as well.

Byte j of a beat is ``data[8j+7:8j]``. Every feature, weight and result in the engine's streams
is an E4M3 byte. A cycle is a ``core_clk`` cycle unless an APB cycle is named. ``C`` is the sizing
parameter ``NLB_COLUMNS`` (2 to 8).


Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk``, 0.952 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - ``apb_clk``, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_strb``
     - in
     - 4
     - ``pclk``
     - Byte enables of a write
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - Transfer completes (0 in reset and in the first ``pclk`` cycle after it, 1 otherwise)
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - Transfer error
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high level
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - Ingress beat
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Engine takes the ingress beat
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - Egress beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Egress beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Receiver takes the egress beat
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every column clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the two synchronizing stages of both reset synchronizers
   * - ``scan_in``
     - in
     - 72
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 72
     -
     - Scan chain outputs

Chains 0 to 7 belong to the engine level and chains ``8+16t`` to ``23+16t`` to tile ``t``. In the
RTL, ``scan_in[8+16t +: 16]`` is wired to tile ``t`` and the tile's ``scan_out`` to
``scan_out[8+16t +: 16]``. Every other scan output is 0 until scan is inserted in layout. In
functional mode you must hold ``scan_en`` and ``test_mode`` at 0.


Jobs
----

You start a job by writing its kind to JOB, its counts to COUNT, and then 1 to CTRL.START. The
engine then takes exactly the job's input beats and sends exactly its output beats. COUNT holds
each count minus one. A project job has ``G = COUNT[7:0] + 1`` groups of tokens, and an attend
job has ``NQ = COUNT[7:0] + 1`` query blocks, each with ``NK = COUNT[15:8] + 1`` key blocks.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 24 20

   * - KIND
     - Job
     - Counts
     - Input beats
     - Output beats
   * - 0
     - load weights
     - none
     - 512
     - 0
   * - 1
     - project
     - G groups of 4 tokens
     - 8G
     - 12G
   * - 2
     - attend
     - NQ query blocks of NK key blocks
     - NQ (96 + 512 NK)
     - 64 NQ
   * - 3
     - reserved
     -
     -
     -

Jobs never overlap, because START is refused until the previous job has been reported. Project
uses W_theta, W_phi and W_g, and attend uses W_z, as written by the last load weights job. A
reset does not clear the weight SRAMs, so weights stay in use across resets of either domain. After
a load weights job that was cut short, you must load the weights again.


Ingress and egress streams
--------------------------

**Load weights.** 512 input beats: W_theta, W_phi and W_g with 128 beats each, then W_z with 128
beats. ``W[c][o]`` is the coefficient of input channel ``c`` for output ``o``, and b counts the
beats of each matrix from 0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beats
     - Beat b holds
     - Byte j
   * - W_theta, W_phi, W_g
     - output ``b>>1``, half ``b&1``
     - ``W[64h+j][o]`` with ``h = b&1`` and ``o = b>>1``
   * - W_z
     - output ``b``
     - ``W_z[j][b]`` (y channel ``j``, output channel ``b`` of 128)

The job sends no output.

**Project.** G groups of 4 tokens, 2 input beats per token: channels 0 to 63, then 64 to 127.
The output gives 3 beats per token in input order: ``theta[0..63]``, ``phi[0..63]``,
``g[0..63]`` (byte j of each beat is output j).

**Attend.** For each of the NQ query blocks, in order:

#. 32 query beats. Beat r is ``Q[r][0..63]``.
#. 64 residual beats. Beats ``2r`` and ``2r+1`` are ``x[r][0..63]`` and ``x[r][64..127]``.
#. NK key blocks, each 256 key beats (beat i is ``K[i][0..63]``) followed by 256 value beats
   (beat i is ``V[i][0..63]``).

Q, K and V are the theta, phi and g projections of the query and key tokens. The output gives 2
beats per query in order, ``z[r][0..63]`` then ``z[r][64..127]``, 64 beats per query block. Key i
of a key block is handled by tile ``i mod 4`` as its local key ``i >> 2``.

**Handshakes.** A beat is transferred at every rising ``clk`` edge at which valid and ready are
both 1. The following rules hold at both streams:

* ``in_ready`` can be 0 in any cycle and is 0 whenever no job is running. Beats are never dropped
  or duplicated.
* The sender can lower ``in_valid`` before its beat is taken, and ``in_data`` is ignored while
  ``in_valid`` is 0.
* A beat offered after the job's last input beat waits with ``in_ready`` at 0 until the next job
  starts, and it is then that job's first beat.
* ``out_valid``, once 1, stays 1 with ``out_data`` unchanged until the beat is transferred. A core
  reset is the only exception (see Resets).
* You can hold ``out_ready`` at 0 for any time. The engine then stops taking input once its
  buffers are full, and it goes on without loss when ``out_ready`` returns.


Registers
---------

The register file follows APB with byte strobes. A transfer has a setup cycle (``apb_sel`` 1,
``apb_enable`` 0) and then an access cycle (both 1). ``apb_ready`` is 0 while the APB domain is in
reset and in its first ``pclk`` cycle out of reset, and 1 in every other cycle, so it rises one
edge after the synchronized reset (see Resets). A transfer completes in its first access cycle
with ``apb_ready`` at 1.
``apb_rdata`` and ``apb_slverr`` are valid in the access cycle in which ``apb_ready`` is 1, and
``apb_rdata`` carries no meaning in a write. The register is selected by ``apb_addr[11:2]``, and
``apb_addr[1:0]`` are ignored. A write changes only the bytes whose ``apb_strb`` bit is 1. Reads
ignore ``apb_strb``. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 10 8 12 8 8 45

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x4E4C4201
     - Engine identifier. A write gives SLVERR.
   * - 0x004
     - CTRL
     - 0
     - START
     - WO
     - 0
     - Write 1 to start a job. Reads 0.
   * -
     -
     - 1
     - IRQ_EN
     - RW
     - 0
     - Enables ``apb_irq``
   * - 0x008
     - STATUS
     - 0
     - BUSY
     - RO
     - 0
     - A job is outstanding, or the latest snapshot shows the core busy, or the configuration
       handshake has not returned to idle
   * -
     -
     - 1
     - DONE
     - W1C
     - 0
     - The last job completed
   * -
     -
     - 2
     - ABORTED
     - W1C
     - 0
     - The last job was cut short by a core reset
   * -
     -
     - 3
     - SNAP_VALID
     - RO
     - 0
     - Two core snapshots have landed since the APB domain's reset
   * -
     -
     - 4
     - ERROR
     - W1C
     - 0
     - A START was refused
   * - 0x00C
     - JOB
     - 1:0
     - KIND
     - RW
     - 0
     - Job kind (3 is reserved)
   * - 0x010
     - COUNT
     - 7:0
     - GROUPS, QBLOCKS
     - RW
     - 0
     - Token groups (project) or query blocks (attend), minus one
   * -
     -
     - 15:8
     - KBLOCKS
     - RW
     - 0
     - Key blocks per query block (attend), minus one

The error rules are the following:

* A read or write at any other word address completes with ``apb_slverr`` 1, read data 0 and no
  effect.
* A write to ID completes with ``apb_slverr`` 1 and no effect.
* A write with ``apb_strb[0]`` = 1 and ``apb_wdata[0]`` = 1 to CTRL is a START. It is refused
  when BUSY is 1, when SNAP_VALID is 0, or when KIND is 3. A refused START completes with
  ``apb_slverr`` 1, sets ERROR and has no other effect, so IRQ_EN keeps its value.
* Every other transfer completes with ``apb_slverr`` 0. A write to STATUS acts only on its W1C
  bits.

**Job outcome.** An accepted START copies JOB and COUNT into a holding register and hands them
to the core domain in a four-phase request and acknowledge handshake. The running job uses only
that copy. BUSY is 1 from the end of the START write. The job is then reported by exactly one of
DONE or ABORTED, and BUSY falls in the same ``pclk`` cycle in which that bit is set. DONE is set
only after the job's last output beat has been transferred (for load weights, after its last
input beat has been written). ABORTED is set when a core reset cut the job short, or came before
the core had started it. START does not clear DONE, ABORTED or ERROR.

**Status snapshots.** The APB domain asks the core domain for a snapshot of its state after its
own reset, and again each time a snapshot lands. The core answers at any time it is out of reset,
also in its first cycles after a reset. At the rated clocks a snapshot lands every 6 ``pclk``
cycles, so DONE is set at most 11 ``pclk`` cycles after the job's last beat and ABORTED at most
17 ``pclk`` cycles after the core reset ends. A snapshot holds two bits, busy (the core runs a job
or is taking a START) and fresh (no job has started since the core's reset). Once a START is
acknowledged, the second snapshot to land after the acknowledge decides the outcome: fresh set
gives ABORTED, busy clear gives DONE, and otherwise the next snapshot decides. The first snapshot
to land after ``presetn`` is discarded, because the core can answer it for a request made before
the reset. Until the second one has landed, SNAP_VALID is 0, the snapshot's part of BUSY reads 0
and START is refused. A STATUS read never waits.

Because the outcome is read from snapshots, a job that ends a few cycles before a core reset can
be reported ABORTED although all its output was sent.

**Interrupt.** ``apb_irq`` is the level ``IRQ_EN & (DONE | ABORTED | ERROR)``. It is registered,
so it follows the register bits one ``pclk`` cycle later. You clear it by clearing the bits or
IRQ_EN.


Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the engine's register stage under the tile
   * - ``scan_en``
     - in
     - 1
     - Test enable of the column clock gates, and scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Unused in the tile
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, unused until scan is inserted in layout
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, 0 until scan is inserted in layout
   * - ``dn_valid``
     - in
     - 1
     - Downlink beat valid
   * - ``dn_kind``
     - in
     - 3
     - Downlink beat kind
   * - ``dn_data``
     - in
     - 256
     - Downlink beat
   * - ``dn_credit``
     - out
     - 4
     - Credit returns, one bit per buffer kind
   * - ``up_valid``
     - out
     - 1
     - Uplink beat valid
   * - ``up_kind``
     - out
     - 3
     - Uplink beat kind
   * - ``up_data``
     - out
     - 128
     - Uplink beat, four FP32 values
   * - ``up_ready``
     - in
     - 1
     - Uplink permission for the next cycle
   * - ``rmax_out_valid``, ``rmax_out``
     - out
     - 1, 32
     - Local row maxima, FP32
   * - ``rmax_in_valid``, ``rmax_in``
     - in
     - 1, 32
     - Group row maxima, FP32

Every tile port is registered inside the tile. An input is captured at the clock edge that ends
the cycle in which it is at the port, and every output comes straight from a register. A cycle at
the port below means the cycle in which the signal is at the tile's boundary. The tile's timing
does not depend on data values, so four tiles given the same downlink beats and the same
``up_ready`` in the same cycles stay in lockstep.


Downlink
--------

The downlink carries at most one 256-bit beat per cycle and has no ready. The engine sends a Q, K
or V beat only against a credit for the SRAM buffer that the beat fills, and a CMD, Y or W beat
only against a credit for an entry of the tile's 4-entry command FIFO. A beat therefore never
waits inside a tile.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 14 54

   * - ``dn_kind``
     - Name
     - Goes to
     - Credit
     - Contents
   * - 0
     - CMD
     - FIFO
     - FIFO
     - Command word (see Commands)
   * - 1
     - Q
     - Q SRAM
     - Q
     - Half a query row (attend) or a quarter of an input token (project)
   * - 2
     - K
     - K SRAM
     - K
     - Half a key
   * - 3
     - V
     - V SRAM
     - V
     - Half a value, written through the transpose buffer
   * - 4
     - Y
     - FIFO
     - FIFO
     - Half a row of y, written into the Q SRAM when it leaves the FIFO
   * - 5
     - W
     - FIFO
     - FIFO
     - One weight word of 32 coefficients, consumed by the current command
   * - 6, 7
     - reserved
     -
     - none
     - Ignored

A cycle with ``dn_credit[i]`` at 1 returns one credit of kind ``i``. The engine's counts start at
the initial values after every core reset, and the tile never returns more credits than it has
been sent buffers.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 20 44

   * - Bit
     - Credit
     - Initial
     - Unit
     - Returned
   * - 0
     - Q
     - 1
     - The whole Q SRAM (64 Q beats of a query block, or 4 Q beats of a token)
     - By OP_PROJECT once it no longer reads the token, and by OP_OUTPUT after its last read of y.
       OP_BLOCK never returns it.
   * - 1
     - FIFO
     - 4
     - One FIFO entry (one CMD, Y or W beat)
     - When the entry leaves the FIFO
   * - 2
     - K
     - 2
     - One K buffer (128 K beats, one key block quarter)
     - By OP_BLOCK after its last score
   * - 3
     - V
     - 2
     - One V buffer (128 V beats)
     - By OP_BLOCK after its last weighted value

The engine keeps the following rules at each tile's port, and the tile relies on them:

* The two halves of a key (K or V) come in consecutive cycles, half 0 first. The first beats of
  two keys sent to one tile are at least 4 cycles apart.
* Two Q beats to one tile are at least 4 cycles apart.
* CMD, Y and W beats can come in any cycle within the FIFO credits.
* OP_PROJECT follows the 4 Q beats of its token. OP_BLOCK follows every K and V beat of its key
  block and reaches all four tiles in the same cycle. OP_OUTPUT follows the 64 Y beats. W beats
  follow their command in the order in which the command consumes them.

**Beat orders.** Byte i of a beat is ``dn_data[8i+7:8i]``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Kind
     - Order
     - Byte i
   * - Q (attend)
     - row r = 0 to 31, half h = 0, 1 (64 beats, the same to every tile)
     - ``Q[r][32h+i]``
   * - Q (project)
     - quarter q = 0 to 3 of the token (4 beats)
     - ``x[32q+i]``
   * - K
     - local key kk = 0 to 63, half h = 0, 1 (128 beats)
     - ``K[4kk+t][32h+i]`` for tile t
   * - V
     - as K
     - ``V[4kk+t][32h+i]``
   * - Y
     - as Q (attend)
     - ``y[r][32h+i]``
   * - W
     - as the command consumes them (see Commands)
     - one coefficient

The K buffers are filled in turn, 0, 1, 0, 1, one per 128 K beats, and the V buffers likewise.
Each OP_BLOCK uses the oldest K and V buffers that it has not yet used.

**Commands.** A CMD beat holds the opcode in ``dn_data[3:0]`` and flags in ``dn_data[7:4]``.
The other bits are ignored. A CMD beat with any other opcode leaves the FIFO and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 8 26 50

   * - Command
     - Opcode
     - Consumes
     - Effect
   * - OP_PROJECT
     - 1
     - 768 W words
     - Projects the token in the Q SRAM and sends 48 PROJ beats. The W words come per matrix
       (theta, phi, g) and per output o = 0 to 63 as 4 words. Byte i of word w of output o is
       ``W[32w+i][o]``.
   * - OP_BLOCK
     - 2
     - a K and a V buffer
     - Computes one key block from those buffers and the query rows in the Q SRAM. Flag
       ``dn_data[4]`` (FIRST) marks the first key block of a query block. Flag ``dn_data[5]``
       (LAST) marks the last. After a LAST block the tile sends 8 SUM beats and then 512 ACC
       beats.
   * - OP_OUTPUT
     - 3
     - 64 W words
     - Output projection of the y rows in the Q SRAM for the tile's 32 output channels. The W
       words come per local output j = 0 to 31 as 2 words. Byte i of word h is ``W_z[32h+i][o]``
       with ``o = 32t + j`` for tile t. Sends 256 ZP beats.

The tile has no index of its own. The engine sends each tile the W_z words of its own outputs.


Uplink
------

Each uplink beat carries four FP32 values, value i in ``up_data[32i+31:32i]``. Beats come in the
order of the commands that produce them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 30 40

   * - ``up_kind``
     - Name
     - Beats
     - Order
     - Value i of beat
   * - 0
     - PROJ
     - 48 per OP_PROJECT
     - theta, then phi, then g, 16 beats each, beat j
     - output ``4j+i`` of that matrix, ``RNE32`` of its 128-term sum
   * - 1
     - SUM
     - 8 per LAST block
     - beat j = 0 to 7
     - ``l`` of row ``4j+i``
   * - 2
     - ACC
     - 512 per LAST block
     - row r = 0 to 31, then j = 0 to 15
     - ``O[r][4j+i]``
   * - 3
     - ZP
     - 256 per OP_OUTPUT
     - query q = 0 to 31, then j = 0 to 7
     - ``zp[q][32t+4j+i]`` for tile t

``up_ready`` is a permission, not a handshake. The tile drives ``up_valid`` at 1 in cycle n only
if ``up_ready`` was 1 at the port in cycle n-1, and every beat with ``up_valid`` at 1 is taken.
The engine can thus receive one more beat in the cycle in which it lowers ``up_ready``. The engine
drives the same ``up_ready`` value to all four tiles in every cycle.


Row-max channel
---------------

Once the scores of a query group (rows ``4G`` to ``4G+3``) are complete, the tile drives
``rmax_out_valid`` at 1 for 4 consecutive cycles with the local maxima of rows ``4G`` to
``4G+3`` in order. The engine returns the maxima over the four tiles in the same row order on
``rmax_in`` with ``rmax_in_valid`` at 1 for 4 consecutive cycles. The channel has no flow
control and a fixed latency. If ``rmax_out_valid`` is first 1 at the port in cycle n,
``rmax_in_valid`` is first 1 at the port in cycle n+3. Counted from the tile's ``rmax_out``
register to its ``rmax_in`` register, this is 4 cycles against the specification's limit of 6.
The four tiles drive ``rmax_out_valid`` in the same cycles. The tile itself takes the maxima at
any latency up to 5 cycles port to port, and its testbench returns them after 4.


Numerics
--------

The reference model and the RTL agree bit for bit. FP32 and BF16 are the IEEE binary32 format and
its upper 16 bits.

**E4M3.** A byte ``s eeee mmm`` has the integer magnitude ``mag = m`` when ``e = 0`` and
``mag = 8 + m`` otherwise, the shift ``sh = max(e, 1) - 1`` (0 to 14), and the value
``(-1)^s * mag * 2^(sh-9)``. Codes 0x7F and 0xFF have no special meaning and read as 480 and
-480. The design never writes them, and it writes every zero as 0x00.

**Products and sums.** The product of two E4M3 values is the exact integer
``(-1)^(sa^sb) * mag_a * mag_b * 2^(sh_a+sh_b)`` in units of 2^-18. A column dot product is the
exact signed integer sum N of all its products (64 or 128 terms), held in 44 bits of two's
complement, where it never overflows (``|N| < 2^43``). Its result is ``RNE32(N * 2^-18)``, one
rounding of the whole sum.

**RNE32(x)** rounds the exact value x to FP32, to nearest with ties to even. A result whose
exact value has a magnitude below 2^-126 becomes +0, before rounding. An exact zero is +0, and no
result overflows.

**E8(x)** rounds the exact value x to nearest, ties to even, onto the E4M3 grid with its
subnormals (step 2^-9 below 2^-6). A rounded magnitude above 448 becomes 448 with its sign kept.
A result that rounds to zero is +0.

**Scores.** ``S = RNE32(N * 2^-18) * 2^-3``, with N the exact integer of ``Q[r] . K[k]``, so the
FP32 result has its exponent lowered by 3 (exact, and zero stays +0). Every S and every maximum m
is a multiple of 2^-21. A maximum is the numeric maximum of FP32 values, and a tie keeps the
value already held.

**Exponent.** For ``D = S - m <= 0`` (or ``m_old - m``), ``E(D)`` is computed as follows:

#. ``Di = S * 2^21 - m * 2^21``, an exact integer, at most 0.
#. ``xq = RNE(Di / 2^13)`` with ties to even, then clamped to [-32768, 0] (units of 2^-8).
#. ``y = xq * 5909``, where 5909 is ``round(log2(e) * 2^12)``.
#. ``k = y >> 20`` (arithmetic shift, so the floor) and ``f = (y >> 13) & 127``.
#. ``T[f] = floor(2^(f/128) * 128 + 0.5) - 128``, a 7-bit table with ``T[0] = 0`` and
   ``T[127] = 127``.
#. ``E(D)`` is the BF16 value ``2^k * (1 + T[f]/128)`` when ``k >= -126``, and +0 otherwise.

**Per key block.** Each tile works on its 64 local keys k and the 64 channels d, for every query
row r:

* ``a_r = E(m_old_r - m_r)``, a BF16 factor, and ``a_r = 0`` in the first key block of a query
  block.
* ``P_rk = E8(2^8 * E(S_rk - m_r))``, which never exceeds 256.
* ``sumP_r`` is the exact sum over k of ``P_rk`` (exact in FP32).
* ``l_r = RNE32(RNE32(a_r * l_r) + sumP_r)``, which gives ``l_r = sumP_r`` in the first block.
* ``PV_rd = RNE32(sum over k of P_rk * V_kd)``, a column dot product.
* ``O_rd = RNE32(RNE32(a_r * O_rd) + PV_rd)``, which gives ``O_rd = PV_rd`` in the first block.
* The tile sends ``max(m_old_r, max over k of S_rk)`` on ``rmax_out``, or only the maximum of
  the scores in the first block. The group maximum ``m_r`` that returns on ``rmax_in`` is the
  maximum over the four tiles, and it becomes ``m_old_r`` for the next block.

**Engine.** After the last key block of a query block, with the tile index as subscript:

* ``Osum = RNE32(RNE32(O_0 + O_1) + RNE32(O_2 + O_3))``, and ``lsum`` likewise from the l values.
* ``y_rd = E8(Osum_rd / lsum_r)``, with the exact quotient rounded once. ``lsum_r`` is at least
  256.
* ``zp_qo = RNE32(sum over i of W_z[i][o] * y_qi)``, a 64-term column dot product in tile
  ``o >> 5``.
* ``z_qo = E8(zp_qo + x_qo)``, with the exact sum rounded once and ``x`` the residual byte.

**Projection.** ``theta_o = E8(RNE32(sum over c of W_theta[c][o] * x_c))`` over the 128 input
channels, and ``phi`` and ``g`` likewise.


Throughput figure
-----------------

``block_cycles`` is the mean number of cycles per key block of a query block, from the first
score multiply of its first key block to the last weighted-value multiply of its last key block.
The testbenches cannot see the array, so they measure it at ports.

The engine testbench runs attend with one query block of four key blocks and offers the stream
at full rate. Let t(k) be the cycle in which the first K beat of key block k is taken at the
ingress port. For k of 2 or more that beat waits for the K buffer that the last score of key
block k-2 frees, so t(3) - t(2) is one key-block period at steady state. The testbench prints
``FIGURE block_cycles N`` with N = t(3) - t(2), and this figure is held to the limit given in
Aoudad-NLB specification, section Throughput. It leaves out the pipeline fill and drain, which
occur once per query block.

The tile testbench measures the whole span at the tile ports. Let c0 be the cycle in which the
query block's OP_BLOCK with FIRST is at the tile's downlink port, and c1 the cycle in which the
first SUM beat of that query block is at its uplink port. It prints
``FIGURE tile_block_cycles N`` with N = (c1 - c0) / NK, which includes the fill and drain and
a few cycles of command decode and accumulator write-back.


Output latency
--------------

Neither the tiles' timing nor the engine's depends on data, so the time from the input of the
last key block to the first z beat of a query block is fixed. It is measured with the stream
offered at full rate, ``out_ready`` held at 1 and NK of 3 or more. It runs from the cycle in
which the first K beat of the query block's last key block is taken at the ingress port to the
first cycle in which ``out_valid`` is 1 with the query block's first z beat, and it is at most

``34 p + 520 + 256 ceil(32 / C) + 256`` cycles, with ``p = 32 ceil(64 / C)``,

which is 39,688 cycles at C = 2. The terms are the following:

* ``34 p``: that K beat waits for the K buffer that the last score of the key block two before
  frees (see Throughput figure). The array then has 34 phases of p cycles left, PV(b,6) and
  PV(b,7) of that key block and all 16 phases of each of the last two (see Aoudad-NLB
  specification, section Tile operation).
* 520: the 8 SUM and 512 ACC beats of each tile, one per cycle.
* ``256 ceil(32 / C)``: the output projection, 256 array cycles for each group of C of the
  tile's 32 output channels.
* 256: the pipelines in between, which are the array drain and accumulator write-back, the
  engine's sums and division, the multicast of the 64 Y beats and OP_OUTPUT, the ZP beats of the
  first query and the residual add.

The engine forms y row by row as the ACC beats arrive and multicasts each row as soon as it is
formed, so the Y beats overlap the ACC stream and hold up the output projection by no more than
that allowance.


Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage
synchronizer and one more flip-flop. The logic uses the synchronized reset synchronously, so the
domain's clock must run while its reset is asserted. ``in_ready`` and ``apb_ready`` change only at
a clock edge of their domain. Each falls at the edge at which its domain's synchronized reset
falls, so it is already 0 in the first cycle in which the logic is in reset and no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Edge of its own clock
   * - Synchronized reset falls
     - The first edge after the reset port falls, or the second when the fall comes too close
       before the first
   * - Synchronized reset rises
     - The third edge after the reset port rises, or the fourth when the rise comes too close
       before the first. With ``test_mode`` at 1, the first edge.
   * - ``apb_ready`` rises
     - The fourth edge after ``presetn`` rises, or the fifth when the rise comes too close before
       the first. With ``test_mode`` at 1, the second edge.

**Core reset alone (rst_n).** The core domain and all four tiles return to their reset state. A
running job is cut short, and the APB side reports it as ABORTED once snapshots taken after the
release have landed. ``in_ready`` is 0 from the edge at which the synchronized reset falls, and
``out_valid`` is 0 from the next edge. A beat transferred before that belongs to the aborted job.
The output of an aborted job is incomplete, and the input beats that it did not take remain with
the sender, who must discard them, because the next job takes the next beats offered. After the
release, ``in_ready`` stays 0 until a job starts. The register file keeps its contents. While the
core is held in reset no snapshot lands, so STATUS keeps the fields of the last snapshot and BUSY
stays 1 for an outstanding job. A configuration request that is already high when the core leaves
reset is acknowledged without starting a job, and the job is reported ABORTED.

**APB reset alone (presetn).** Every register returns to its reset value, so DONE, ABORTED, ERROR,
IRQ_EN and SNAP_VALID read 0 and ``apb_irq`` is 0 from the edge after ``apb_ready`` falls. A core
job keeps running, and nothing reports its end. START is refused until SNAP_VALID is set (see
Status snapshots). From then on, BUSY shows whether the core is still busy, and you can start a new
job when BUSY reads 0. At the rated clocks an accepted START always starts its job unless the core
is in reset, also when ``presetn`` falls in its access cycle. With ``clk`` slower than its rated
period, or with a clock stopped, a START whose request had not been acknowledged when the reset
came may or may not start its job. Such a job is shown only as BUSY, at the latest from the first
STATUS read with SNAP_VALID set. If that read shows BUSY at 0, such a job has either ended, with
all its output sent, or never starts. An APB transfer whose access cycle meets the reset waits with
``apb_ready`` at 0 and completes after the release against the reset values.

**First access after a reset.** A transfer whose access cycle is the first cycle with
``apb_ready`` at 1 completes in that cycle, even when its setup cycle fell within the reset. After
a core reset, the first ingress beat of the next job is taken in the first cycle with ``in_ready``
at 1.

**Tile reset.** Let n be the first cycle with ``rst_n`` at 0 at the tile port and p the first
cycle with it at 1 again. The tile ignores every downlink beat in cycles n to p-1 and takes the
beat in cycle p. ``up_valid``, ``rmax_out_valid`` and ``dn_credit`` are 0 from cycle n+2 to cycle
p+1 at least. Any value on them in cycles n and n+1 is ignored by the engine, which is already in
reset then. After the reset the tile holds no data and returns no credit for buffers filled
before it, and the engine's credit counts restart at their initial values. The engine drives the
tile's ``rst_n`` from its register stage under the tile, alongside the downlink, so a beat that
the engine sends in its first cycle out of reset reaches the tile in cycle p.


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while BUSY is 1, while SNAP_VALID is 0, or with KIND at 3
     - Refused: SLVERR, ERROR set, nothing else changes
   * - START while DONE, ABORTED or ERROR is set
     - Accepted if not refused for another reason. The bits stay set until you clear them.
   * - W1C write to STATUS in the cycle in which an event sets the same bit
     - The bit stays set
   * - STATUS read while a snapshot lands
     - Order free. The read returns STATUS either before or after the landing, with every field
       from the same one of the two.
   * - Write with some ``apb_strb`` bits at 0
     - Only the enabled bytes are written. A CTRL write with ``apb_strb[0]`` at 0 neither starts
       a job nor changes IRQ_EN.
   * - Write to JOB or COUNT while a job runs
     - The register changes at once. The running job keeps the copy taken at its START, and the
       new value applies to the next START.
   * - Credits of buffers of different kinds freed in one cycle
     - Each bit of ``dn_credit`` is 1 in that cycle, and each counts
   * - Two buffers of one kind freed in one cycle
     - Two cycles with that bit at 1, one credit each
   * - Ingress beat after the job's last input beat
     - Waits with ``in_ready`` at 0 and becomes the next job's first beat
   * - ``up_ready`` lowered in cycle n
     - The tile can still send a beat in cycle n, none in later cycles until ``up_ready`` has been
       1 again
   * - Core reset while a configuration request is high
     - Acknowledged after the release without a job, reported ABORTED
   * - Core reset within a few cycles after a job's end
     - Reported DONE or ABORTED, order free
   * - APB reset in an access cycle
     - The transfer waits and completes after the release against the reset values
