One layout 3: arithmetic mapped as prefix adders and Booth multipliers
=======================================================================

Run 2 showed that what limits the one layout after the chains are gone is
arithmetic that ABC's area script maps as ripples: the butterfly's
saturating add (4.3 ns through 18 bits) and the frame counter's increment.
This run changes the synthesis of arithmetic and nothing else of run 2's
flow except one more register group beside its control.

What changed
------------

* Synthesis wraps each adder and multiplier of 10 or more input bits in a
  module of its own (the flow's ``SYNTH_WRAPPED_OPERATORS``): adders as
  Yosys's Han-Carlson prefix adder, multipliers with Booth encoding, each
  module mapped by the flow's delay script for wrapped operators, and the
  rest of the logic with it. The flow keeps the wrappers as hierarchy for
  its hierarchical database, which this flow does not use, so
  ``flow/flatten_netlist.tcl`` flattens the netlist (only the chosen
  architecture of each operator is instantiated) and the layout variants
  read it as a finished netlist (``make dual-netlist``, helper variant
  ``dual_ops``). Release 1.3's RTL is unchanged.
* ``flow/register_cluster.tcl`` also moves the derotator's frame tag
  registers and their hold multiplexers beside the derotator's ``busy``
  register, and removes the buffers that timing-driven placement left on a
  moved group (eight on the frame counter).

The synthesized netlist has 47,163 cells and 0.920 mm2 of logic, against
106,116 cells and 1.272 mm2 from the area script (most of the difference
is ABC's buffers, which the flow removes after floorplanning). Sign-off's
structure and equivalence checks passed on it, on the placed database,
before the run went on (``--only size,structure,equiv``).

The run was started twice. The first start (variant ``dual3``) reached the
clock tree with the same figures as below, and was stopped when later calls
of the flow synthesized and placed it again: the flow's copy of a finished
netlist keeps the netlist's own date and leaves no canonical RTLIL, so
every call found synthesis out of date. ``make dual-synth`` now dates the
copy. The second start (variant ``dual4``, commit 4fa5fcd, 4 threads, 8
for routing) ran through the post-route ECO without a stop, and its flow is
the one that release 1.5's ``make signoff`` runs.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 3
     - Run 2
     - Release 1.4
   * - Placement, ideal clocks
     - -0.431 ns, TNS -25.0 ns
     - -0.510 ns, TNS -6.2 ns
     - -0.469 ns, TNS -6.3 ns
   * - Clock tree, placement parasitics
     - +0.268 ns, hold +0.074 ns
     - +0.125 ns
     - -0.006 ns
   * - Global route, router's wires
     - +0.136 ns, TNS 0, hold +0.098 ns
     - -0.617 ns, TNS -23.3 ns
     - -0.506 ns, TNS -15.7 ns
   * - Route, flow extraction
     - +0.256 ns, 0 violations
     - -0.003 ns
     - 0.000 ns
   * - Post-route ECO
     - +0.256 ns; 8 SRAM inputs given delay cells (7 and 1 in two
       rounds), no cell resized for setup, 2 spare flops clocked from
       nearer leaves; SRAM input hold 60.6 ps; ECO PASS
     - not run
     - +0.025 ns

Global route had no overflow: Metal2 45.1%, Metal3 50.8%, Metal4 8.1%,
Metal5 15.6% of their resources.

Placement is worse in total than run 2 because of one lane: lane 0's peak
logic held 160 of the failing endpoints at -0.431 ns, behind a drive-1
fanout buffer on ``post_parity`` (0.53 ns) that the repair after the tree
sized up. Every other unit improved at once: the butterfly from -0.148 to
+0.289 ns and the frame counter from -0.510 to -0.032 ns.

Worst endpoint of each class within 0.6 ns on the ECO's database (flow
extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Path
   * - SRAM read
     - 429
     - +0.256
     - 256x48 ``A_DOUT[28]`` to ``u_delay_line.read_data[28]``
   * - Frame counter
     - 6
     - +0.374
     - ``held_index[29]`` to ``frames_committed[15]``
   * - Derotator
     - 1
     - +0.430
     - ``u_state.read_data[61]`` to ``s_negated[9]``
   * - Correlator lanes
     - 157
     - +0.494
     - ``u_crossbar.frame_history[12]`` to ``g_lane[0].u_peak.report_low[11]``
   * - FFT butterfly
     - 4
     - +0.522
     - ``w_1[12]`` to ``product_sum[18]``

The butterfly's and the frame counter's paths, the classes that stood under
the margin in release 1.4, now lead the SRAM reads by 0.12 to 0.27 ns. The
slowest SRAM's read is the block's worst path: the 256x48 delay line's
5.26 ns access with the clock lead of 0.55 ns.

Buffer chains within 0.3 ns of the worst slack (function mode, slow
corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 3
     - Release 1.4
   * - Placement
     - 0 (95 endpoints)
     - 0
   * - Clock tree
     - 0 (502 endpoints)
     - 0
   * - Global route
     - 0 (433 endpoints)
     - 1
   * - Route
     - 0 (437 endpoints)
     - 3
   * - Post-route ECO
     - 0 (437 endpoints)
     - 4

Judgement
---------

The margin is met with 0.156 ns over it by the flow's extraction, and no
chain is left at any stage. The run's flow went to release 1.5's
``make signoff`` unchanged (runs/release-1.5.rst).

What the first release run added to the ECO
-------------------------------------------

The first ``make signoff`` of this flow (runs/release-1.5.rst) rebuilt the
same database and found three misses that this run's figures did not show:

* sign-off's clock edge check: 324 ps at the typical corner (limit 150 ps)
  at ``u_ring.segment[75]`` and ``[76]``, two ring registers that the
  clk_ring leaf ``clkbuf_5_11__f_clk_ring_regs`` (a buf_16 in band 2)
  clocks from 500 um away across a macro row, with four near registers;
* ``make check-clocks``: clk_dsp's skew with the SRAMs counted 0.620 ns at
  the slow corner with the 5% derate (latest an event FIFO word register at
  2.462 ns behind its gate's routed tree, earliest a lane 1 register on an
  early branch buffer at 1.842 ns, the SRAMs from 1.843 ns); at the tree
  stage the spread had read 0.507 ns on placement parasitics;
* ``check_floorplan``: 54.9% utilization at placement against 52 +- 2.

Two ECO steps were written and tried on this run's routed database:

* a register clock pin over 0.2 ns at the slow corner takes the nearest
  leaf of its tree with fewer than 8 loads (``PRX_ECO_CLOCK_SLEW_NS``): the
  two ring registers moved to ``clknet_5_18__leaf_clk_ring_regs``, 243 and
  252 um away, and their edge went from 0.384 to 0.079 ns at the slow
  corner. This step stays.
* every clk_dsp sink more than 0.52 ns before the latest got a buf_2 in
  front of it: 9 nets, the SRAMs among them. The SRAM inputs' hold then fell
  under the ECO's bar at 115 pins (worst -0.010 ns), and after the second
  round's delay cells the worst read -0.125 ns (``A_ADDR[0]`` of lane 0's
  bank), so the ECO failed. The cause of the second round's result was not
  found in the time left. The step was taken out, and the skew stays a miss
  of this layout (0.620 ns against 0.6).

A first try of the skew step ran while ``flow/eco.tcl`` was being edited and
stopped at STA-0341 (the file is read as it runs); it is not counted.
