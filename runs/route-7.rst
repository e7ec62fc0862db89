route-7: the sized clock trees, routed and signed off
=====================================================

route-7 is ``make signoff`` on a clean clone of commit d0cb64b: the flow of
release 1.1 with the clock buffers sized to their loads (trial B of
:doc:`cts-5`), buf_2 tree balance, gate outputs buffered for their load,
44 groups of spare cells, and an ECO stage that puts the clock nets'
wires back as the router first wrote them. It met the power goal and every
timing figure of release 1.1, and sign-off failed on two checks, both with
their cause in this change.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 242 s
   FAIL  clocks       26 of 28 items passed, 404 s
   PASS  power        6 of 6 items passed, 980 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL porthole_rx_eco (not signed off): 27 passed; failed: clocks, electrical

Every project check passed on the ECO's database (floorplan at 52.0%, scan
through all eight chains, four-state reset, clock insertion and skew, reset
release, the ECO's 30 ps, stop_restart with seeds 2 and 3).

Power
-----

Sign-off's power check gives 75.3 mW, against 93.7 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - route-7 (mW)
   * - Clock trees
     - 34.33
     - 16.05
   * - Flip-flops
     - 31.18
     - 31.12
   * - SRAM macros
     - 21.85
     - 21.85
   * - Other logic
     - 6.29
     - 6.27
   * - Total
     - 93.66
     - 75.30

The 44 spare flops are clocked and held in reset, 0.14 mW. The clock
trees by level, read on the routed database before the ECO (nominal
extraction, ``scripts/clock_cells.tcl`` and ``scripts/power_tables.py``;
the power column uses sign-off's instance table):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Sizes
     - Own input (pF)
     - Pin load (pF)
     - Wire (pF)
     - Power (mW)
   * - trunk
     - 3
     - buf_16 1, buf_8 2
     - 0.04
     - 0.12
     - 0.31
     - 0.13
   * - band and gate taps
     - 13
     - buf_8 13
     - 0.11
     - 0.08
     - 0.60
     - 0.27
   * - tap delay buffers
     - 120
     - buf_2 120
     - 0.32
     - 0.42
     - 0.19
     - 0.42
   * - tree levels above the leaves
     - 1,227
     - buf_8 1,211, buf_16 16
     - 10.82
     - 21.31
     - 30.55
     - 6.71
   * - leaves
     - 1,009
     - buf_2 284, buf_4 724, buf_8 1
     - 3.56
     - 21.80
     - 15.52
     - 8.17
   * - gate output buffers
     - 10
     - buf_2 8, buf_4 2
     - 0.03
     - 0.27
     - 0.04
     - 0.05

The tree levels' pin load halved (44.8 to 21.3 pF) and the leaves' own
input fell from 17.4 to 3.6 pF. The wire stayed as it was.

Timing against release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - route-7
   * - Setup slack, slow corner
     - 0.545 ns
     - 0.534 ns
   * - Hold slack, fast corner
     - 0.040 ns
     - 0.060 ns
   * - SRAM inputs, worst hold after the ECO
     - 61.8 ps
     - 60.1 ps (one round, 20 delay cells)
   * - clk_dsp insertion, slow (make check-clocks)
     - 2.257 ns
     - 2.241 ns
   * - clk_dsp skew (make check-clocks)
     - 0.355 ns
     - 0.367 ns
   * - clk_ring insertion and skew
     - 1.904 and 0.393 ns
     - 1.825 and 0.302 ns
   * - Port skew (sign-off)
     - 0.169 ns
     - 0.127 ns
   * - Worst clock pin edge, typical corner
     - 134.9 ps
     - 192.5 ps (over)
   * - Routed utilization
     - 56.0%
     - 54.1%
   * - IR drop
     - 0.13%
     - 0.09%
   * - ECO: nets rerouted (frozen check)
     - 213
     - 50

The ECO stage copied the 155 clock nets that carry a rule aside before
routing and put all 155 back, since the router had not changed their
shapes, so they keep their TAPER marks and no longer count as rerouted.

The two failures
----------------

Electrical. Two inputs of the FIR delay line went over the macro's slew
limit at the slow corner in both modes:

.. code-block:: text

   u_channelizer.u_fir.u_delay_line.g_256x48.u_macro/A_DIN[30]    0.595200    0.781558   -0.186358 (VIOLATED)
   u_channelizer.u_fir.u_delay_line.g_256x48.u_macro/A_DIN[6]     0.595200    0.781521   -0.186321 (VIOLATED)

The delay line writes each sample bit into both halves of its word, so bits
6 and 30 share a net, and their pins stand about 150 um apart. The ECO gave
each repaired net one drive-1 delay cell at the mean of its SRAM pins, which
here drove 150 um of wire. The ECO now gives each group of SRAM inputs that
lie within 20 um of each other, on one macro, its own delay cell. A rerun of
the ECO stage on route-7's flow database added 21 cells for the 21 inputs
and passed sign-off's electrical check (19 of 19).

Clocks. Eight clock pins of the ring's shift register had slow edges at the
typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 192.48 ps (at most 150), u_ring.segment[58]$_DFF_PN0_/CLK; 8 of 9947 pins over

Their buffer, a branch of clk_ring's register tree, drives six flops about
1 mm apart. Placement estimated its net at 110 fF and sized it buf_8; the
router took it round a macro and the net came to 196 fF. Release 1.1 had a
buf_16 there and reached 135 ps at the same pins. The sizing rule holds the
buffer's own edge, but a wire twice the estimate adds its own. The flow
now checks the edges again on the router's wires at global route and moves
every clock buffer whose loads see more than 150 ps at the slow corner one
size up, then repairs hold on the new edges (``flow/post_global_route.tcl``).
