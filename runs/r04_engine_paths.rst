R04: engine placed paths
========================

R03 left the engine at -191.8 ps. Each row below is one placement of the engine with the
tile's views of R03 unchanged; placement moves untouched paths by about 40 ps from run to run, so
each fix was judged by the endpoints of its own unit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path after
   * - 23751e1
     - R03
     - -191.8
     - -2,005
     - ``u_ingress.read_index`` to the four tiles' downlink registers
   * - b741259
     - ingress head register, ``out_valid`` at the pin, egress slot count, byte-wise row-max
       compare, residual register before rounding, divider exponent borrow a stage later
     - -69.8
     - -5,959
     - ``nlb_div_e8`` quotient step, 278 endpoints
   * - 61c28e9
     - non-restoring divider, two stages a quotient bit
     - -196.1
     - -2,285
     - ``u_ingress.phase`` through an OAI22xp33 with 680 ps of slew to the downlink registers
   * - 61c28e9 and a second slew repair after legalization
     - flow only
     - -84.5
     - -1,003
     - ``fp32_add`` alignment shift and add in one stage, in ``u_reduce``
   * - 2177984
     - ``fp32_add`` shift and add in stages of their own, scan ends and ``scan_en`` bounded
       realistically (R08)
     - -38.0
     - -264
     - ``fp32_add`` sum stage in ``u_reduce``

The worst path at the ingress after the divider change was not RTL depth: a weak multiplexer
cell drove the half-beat select to the downlink registers of all four tiles with 680 ps of slew,
because legalization moved cells after the only slew repair and the wires that go round the
tiles came out longer than estimated. The detailed placement stage now repairs slew and load
again on the legal placement. The FP32 adder's second stage shifted the smaller operand by up to
27 places and then added, which took the whole period at SS; the shift now has its own stage.
Both benches and the four-state runs pass with the longer adder, and the block period is
unchanged (16,384).
