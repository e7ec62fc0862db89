Grade160 2: the idle handshake and the SRAM clocks
===================================================

The 160 MHz grade's second run (variant ``grade160b``, commit 698b597 with
the chained-rebuffer step at global route taken out again, as in b7039d8),
from synthesis to GDS, then its post-route ECO, then sign-off's timing group
on the ECO's input.

What changed from run 1
-----------------------

* After global placement, the eight cells between ``idle_req`` and
  ``idle_ack``'s register (the register, ``idle_request``, the input buffer
  and the four AND levels, and a placement buffer) move under the pins, at
  x 1,169 um (``flow/grade_idle_place.tcl``).
* After the tree, 42 buf_2 delay the SRAM clocks (two passes), so that each
  SRAM is clocked 0.36 to 0.44 ns before the latest clk_dsp register
  (``flow/grade_sram_clock.tcl``, lead 0.45 ns).
* The chained-rebuffer removal at global route was in the run's first
  attempt and taken out (below).

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 52.6% of the core (cells 1,069,547 um2, macros 623,167 um2;
       ``make check-floorplan`` passes every item)
   * - Clock tree, repair (placement parasitics, 0.5 ns margin)
     - worst setup 0.00 ns, hold +0.10 ns; the idle handshake met (+0.47 ns
       against the margin's 0.5 after 1,640 passes, where run 1 stayed at
       -0.28 ns); 362 and 234 chained rebuffers removed after the two
       setup repairs
   * - Global route
     - no overflow: Metal2 43.4%, Metal3 48.6%, Metal4 7.8%, Metal5 12.7%;
       setup -0.497 ns (TNS -17.45 ns) and hold +0.100 ns on the router's
       wires; clk_dsp registers' latest arrival 2.281 ns, skew 0.417 ns
   * - Detailed route
     - 20 minutes on 8 threads, 0 violations, 0 antenna violations
   * - Sign-off timing (``--only timing``, grade160b's 6_final)
     - setup -0.018 ns, one endpoint of 20,696
       (``u_frame_input.frame_base[34]`` to ``frames_committed[15]``, a
       5.1 ns count compare with no rebuffer chain); hold +0.036 ns;
       electrical, corners, constrained, sdc and exceptions pass
   * - Sign-off misses besides setup
     - clocks: 23 clock pins over 150 ps at the typical corner, up to
       487 ps (``u_ring.segment[121]``); parasitics: one net open in the
       extraction (``spare_band1_11_tiehi_0_net``)

At global route the worst path ran through a 20-bit ripple of
o21ai/nand2 stages in the FFT butterfly, ``u_channelizer.u_fft.t[1]`` to
``b_write_data[7]`` (4.3 ns of carry), with the capture register clocked
0.18 ns before the launch register on another branch of the FFT's gated
tree. After detailed routing and extraction that class passed; the worst
sign-off path is the frame count above, 18 ps short.

The chained rebuffers at global route
-------------------------------------

The first attempt of this run removed the chained rebuffers that the
flow's repair at global route leaves (327 of them) and repaired setup
again: the flow's repair had ended at -0.467 ns on the router's wires, and
the second repair ended at -0.525 ns. Writing the routes back then stopped
the router (GRT-0229, "Vertical edge usage exceeds the maximum allowed",
usage 65,532: an edge count below zero after buffers were removed inside
an incremental routing session). The step was taken out; the run was
repeated from global route without it. On the routed run the failing path
has no rebuffer, but two near-failing ones still run through chains from
the flow's repair at global route: ``u_channelizer.u_fft.t[1]`` to
``a_write_data[11]`` through 10 rebuffers in a row (+0.005 ns) and
``u_correlator.u_crossbar.frame_history[3]`` to a lane's
``u_peak.report_low[4]`` through 15 (+0.222 ns). They are listed, not
mended: the ECO only sizes and swaps inputs.

Endpoints under +0.3 ns after routing (sign-off parasitics, func, slow)::

  class                               ends   WNS ns  worst path
  logic:u_frame_input                    4   -0.018  u_frame_input.frame_base[34] -> frames_committed[15]
  logic:u_channelizer.u_fft             30    0.005  u_channelizer.u_fft.t[1] -> a_write_data[11]
  sram_read                             48    0.132  FIR delay line 256x48 A_DOUT[44] -> read_data[44]
  logic:u_correlator.g_lane              2    0.222  u_crossbar.frame_history[3] -> g_lane[0] u_peak.report_low[4]

The SRAM read paths gave up their early clock for the skew target: the
worst has +0.132 ns where release 1.3's database had +0.759 ns at 6.25 ns
(runs/speed-1.rst).

Causes of the other misses
--------------------------

Clock edges
  The 23 pins are clk_ring registers of the ring segment (bits 110 to 145)
  and one spare flop. The tree builder put the leaf buffers of their
  clusters at H-tree branch points that fell on a macro row and were
  legalized into band 1 (y 884 um), while the registers are in band 2
  (y 294 to 427 um): 500 to 1,000 um of leaf wire round the macros, driven
  by buf_16. Release 1.3's tree had its leaves beside the same registers;
  the H-tree's points follow the sinks' spread, which changed. Fix (run 3):
  after the tree, every buffer that drives only register clock pins and
  stands more than 150 um from the middle of its registers moves there
  (``flow/clock_leaves.tcl``); 31 leaves in this tree, of clk_ring, clk_sys,
  the derotator's band-2 gate, the frame tag gate and the interface tap.

Open net
  The router wrote the spare tie net's stub to ``spare_band1_11_buf_1/A``
  as a path of its own whose end is not joined to the rest of the wire, so
  extraction (the flow's and sign-off's alike) leaves that pin apart from
  the tie cell. The geometry touches; the wire's encoding does not. Fix:
  ``scripts/spef_opens.py`` lists every net whose extracted resistor
  network leaves a pin apart from its driver (it finds exactly this net,
  1 of 64,952, on this run's extraction, and none on release 1.3's), and
  the grade's post-route ECO routes those nets again and fails if its own
  result has one.

Setup
  The grade's post-route ECO sizes up cells on paths under 50 ps of setup
  slack (``flow/eco.tcl``, sizing and input swaps only, on the start
  database's own extraction). Its first trial on this run improved the
  worst slow-corner path from -0.018 to +0.055 ns by input swaps alone;
  the trial showed that swaps change which net reaches which pin, so the
  ECO now routes the nets of swapped cells again too.

Also found
----------

* OpenSTA reads a sourced script line by line: ``flow/eco.tcl`` edited
  while the ECO's first trial ran made that session stop after it had
  written its database (``invalid command name "d:"``). Scripts are not
  edited while a run reads them.
* The spare cells follow the same rule as release 1.2's (about 1% of the
  placed cells, at least one group per 500 um of each band), which gives
  45 groups for the grade's 1,069,547 um2 of cells, one more than release
  1.2's 44 (band 2 has one more). Kinds, tie-offs and the placement rule
  are release 1.2's.
