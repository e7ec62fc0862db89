cts-4: a clk_dsp trunk with band taps, and layer values from extraction
=======================================================================

cts-4 is three trials of the clock step, and one global route, on a placement
of the RTL at commit 6fb0c81 (the ring fix after freeze) with the flow of
that commit, in the build variant r5 (four threads, eight for routing). It
decided the clock tree and the repair settings of route-5.

Electrical misses: the router's estimate
----------------------------------------

route-4's slew and capacitance misses sat on eleven nets from band 1 to band
2. The worst, ``_043110_`` from a nand2_1 at (920, 930) to an o21ai_1 at
(919, 590), has this global route in ``route.guide``: 620 um west on Metal5
to the west channel, 330 um down on Metal4, 620 um back east on Metal5. The
router knew the detour. The repair after global routing still saw the net
well inside 300 fF, because the platform's layer table puts Metal5 at half of
the extracted capacitance.

We fitted each net's extracted capacitance and resistance against its routed
length per layer, over 3,773 nets (one in seven) of route-4's sign-off
parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform table (fF/um)
     - Extracted, slow corner (fF/um)
     - Platform table (ohm/um)
     - Extracted (ohm/um)
   * - Metal2
     - 0.169
     - 0.164
     - 2.54
     - 3.37
   * - Metal3
     - 0.183
     - 0.179
     - 1.54
     - 0.88
   * - Metal4
     - 0.166
     - 0.160
     - 0.63
     - 0.69
   * - Metal5
     - 0.086
     - 0.181
     - 0.68
     - 0.65

``flow/layer_rc.tcl`` sets the fitted values before global routing, and the
repair there keeps 15% in hand instead of 30%. At global route the repair
then found 31 slew, 33 capacitance and 6 fanout misses on the router's
wires and mended them (51 buffers, 19 resized cells), where route-4's
repair had seen none of the eleven nets.

Clock tree trials
-----------------

Figures are the slow corner with placement parasitics after the tree step,
registers only (the SRAMs are clocked early on purpose), and the global
route line is from the flow's report ``5_1_grt_timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_dsp latest (ns)
     - clk_dsp spread (ns)
     - Result
   * - route-4 (routed, for reference)
     - builder's tree over all sinks, delay chains cut back
     - 2.720
     - 0.724
     - two limits missed
   * - trunk 1
     - trunk and band taps, every gate on its band's gate tap, SRAMs on a
       buffer at the gate from the start
     - 2.869
     - 0.37
     - the four-buffer tree of the shared gate tap and a register and
       macro split under each gate put 0.55 and 0.16 ns in front of the
       largest trees
   * - trunk 2
     - gates of 200 registers or more on taps of their own, SRAMs detached
       while the tree is built
     - 2.389
     - 0.29
     - kept; four gated trees had a first buffer with 16 loads
   * - trunk 3
     - trunk 2, buffers over 8 loads split, the gates of every clock
       balanced
     - 2.389
     - 0.29
     - kept (clk_adc spread 0.23 ns, from 0.60)

The path to an FFT register in trunk 1 shows where the time went:

.. code-block:: text

   0.199 ^ clock_trunk_interface/X (sg13g2_buf_16)
   0.436 ^ clock_trunk_band1/X (sg13g2_buf_16)
   0.583 ^ clock_tap_band1_gates/X (sg13g2_buf_16)
   0.691 ^ clkbuf_0_clock_tap_band1_gates_net/X (sg13g2_buf_16)
   0.836 ^ clkbuf_1_0_0_clock_tap_band1_gates_net/X (sg13g2_buf_16)
   0.975 ^ clkbuf_1_0_1_clock_tap_band1_gates_net/X (sg13g2_buf_16)
   1.139 ^ clkbuf_2_0__f_clock_tap_band1_gates_net/X (sg13g2_buf_16)
   1.686 ^ u_channelizer.u_fft.u_gate.u_gate/GCLK (sg13g2_slgcp_1)
   1.850 ^ clk_gate_out19753/X (sg13g2_buf_16)
   1.959 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
   ...
   2.687 ^ u_channelizer.u_fft.read_stage[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

Trunk 3 went through global routing with the fitted layer values:

.. code-block:: text

   slow  setup WNS   0.179 TNS     0.000  hold WNS   0.191 TNS     0.000
   fast  setup WNS   2.547 TNS     0.000  hold WNS   0.092 TNS     0.000
   clock clk_dsp  registers  8604 latest 2.255 ns skew 0.305 ns
   clock clk_sys  registers    93 latest 0.820 ns skew 0.025 ns
   clock clk_adc  registers   799 latest 1.480 ns skew 0.264 ns
   clock clk_ring registers   407 latest 2.396 ns skew 0.524 ns

No slew, capacitance or fanout miss was left at global route, and the
router ended without overflow. The clock figures are read on the router's
wires with the SDC's derates; the project's clock check reads the extracted
layout. The flow of commit 61eb71e carries trunk 3 and the layer values into
route-5.

Not checked in these trials: clock pin slew at the typical corner (read
only by sign-off on the routed layout), and shift mode.
