Speed 1: release 1.3 at 160 MHz
================================

Where clk_dsp at 6.25 ns fails on release 1.3's signed-off database, before
any flow run for the 160 MHz grade, and the fix planned for each class of
path. Nothing here changes release 1.3.

What was run
------------

* The database: release 1.3's metal ECO (``base_eco_metal``, DEF and
  netlist equal by sha1 to the clean clone of a15e362 that signed release
  1.3 off).
* ``signoff run signoff/porthole_rx_160.toml -D variant=base_eco_metal
  -D flow_variant=rtl_1_3 --only timing --out build/signoff/speed1``: sign-off's
  own extraction and timing, one session a mode and corner, with the grade's
  SDC (the committed mode SDCs with ``PRX_DSP_PERIOD_NS`` = 6.25, crossing
  bound 6.1 ns). Verdict SIGNOFF FAIL (partial run): every group passed but
  ``slack``.
* ``scripts/endpoint_slack.tcl`` on sign-off's database and parasitics, in
  a timing-only openroad session for each mode and corner (setup at the
  slow corner, hold at the fast one): every endpoint under a slack bound
  with its worst path, sorted into classes by ``scripts/endpoint_classes.py``.
  ``PRX_ES_SRAMS=1`` adds each SRAM's worst read path with both clock paths.
* ``scripts/check_clocks.py --period 6.25 --macros-in-skew clk_dsp`` on the
  same database: insertion, skew with the SRAM clock pins counted, and
  reset release against 6.25 ns.

Figures
-------

================================  =========================================
Check (sign-off, 6.25 ns)         Release 1.3's database
================================  =========================================
setup, func, slow                 WNS -0.255 ns, TNS -11.306 ns,
                                  173 of 20,692 endpoints
hold, func, fast                  +0.021 ns (scan_in[3], as at 140 MHz)
setup, shift, slow                no endpoint under +0.5 ns
hold, shift, fast                 +0.021 ns (scan_in[3])
recovery, func, slow              +1.418 ns (dsp reset synchronizer to the
                                  input FIFO's write pointer synchronizer)
removal, func, fast               passes (sign-off's slack group)
crossings (6.1 ns bound)          no endpoint under +0.6 ns
electrical, clocks, sdc           pass
================================  =========================================

Failing setup endpoints by class (func, slow corner; the worst path of each
class is read below)::

  class                               ends   WNS ns   TNS ns  worst path
  peak_record                           17   -0.255   -2.028  u_correlator.g_lane[2].u_lane.u_peak.record_count[0] -> u_correlator.peak_record[52]
  logic:u_frame_input                    3   -0.245   -0.291  u_input_fifo.u_sync_write_acknowledge.q -> u_frame_input.frames_committed[4]
  logic:u_correlator.g_lane            119   -0.205   -6.271  u_correlator.g_lane[0].u_lane.post_parity -> ...u_peak.pending_age[5]
  logic:u_channelizer.u_derotator       11   -0.201   -1.177  u_channelizer.u_derotator.u_state.read_data[58] -> u_channelizer.u_derotator.s[2]
  logic:u_channelizer.u_fft             12   -0.195   -0.877  u_channelizer.u_fft.w_2[2] -> u_channelizer.u_fft.product_carry[18]
  logic:top                             10   -0.094   -0.642  u_correlator.g_lane[1].u_lane.post_parity -> _191836_ (a register synthesis renamed)
  logic:u_channelizer.u_fir              1   -0.019   -0.019  u_channelizer.u_fir.high_q_sum[0] -> u_channelizer.u_fir.out_data[7]
  all                                  173   -0.255  -11.306

No SRAM read path, reset, crossing or port path fails. Within +0.6 ns of
failing there are 1,439 endpoints, of which the idle handshake
(``idle_req`` to ``idle_ack``'s register, +0.171 ns) is the only port path.

Classes, causes and plans
-------------------------

SRAM read paths
  Each SRAM's worst read path at 6.25 ns (slow corner, sign-off
  parasitics)::

    macro                        A_CLK at   A_CLK->A_DOUT   read register clock   slack
    derotator state 64x64         1.555 ns     5.455 ns         2.007 ns        +0.863
    FFT buffer a 64x64            1.360        5.455            1.967           +1.000
    FFT buffer b 64x64            1.427        5.485            1.977           +0.912
    FIR coefficients 256x16       1.501        5.290            1.964           +1.032
    FIR delay line 256x48         1.490        5.562            1.952           +0.759
    correlator banks 256x64       1.387-1.572  5.444-5.458      1.794-2.041     +0.762 to +0.977

  The access time with the 5% late derate is 5.29 to 5.56 ns, so with the
  clocks equal a read register would have about 0.3 ns left. Release 1.3
  clocks each SRAM from a buffer of its own at its clock gate, 0.4 to 0.6 ns
  before its read registers, which gives the read data that time back; the
  read registers sit at the SRAM pins (``flow/sram_registers.tcl``). That
  early clock is useful skew in clk_dsp, and with the SRAM clock pins
  counted clk_dsp's skew reads 0.920 ns at the slow corner (registers alone
  0.331 ns; SRAMs 1.326 to 1.519 ns, registers 1.914 to 2.245 ns), over the
  grade's 0.6 ns. Plan: keep the read registers at the pins and the SRAMs
  on their own buffers, and after the tree delay each SRAM clock until it
  is at most 0.45 ns before the latest clk_dsp register
  (``flow/grade_sram_clock.tcl``, clock tree stage), leaving 0.15 ns for
  routing; the read paths keep about +0.4 ns. ``make check-clocks`` judges
  the grade's skew with the SRAMs counted (``CLOCKS_MACROS=clk_dsp``).

Lane record select into ``u_correlator.peak_record``
  ``record_count[0]`` of lane 2 feeds a nor2 and then an inv_1 that drives
  184 fF at a 1.15 ns edge (0.86 ns), five gates of select logic, and five
  buf_1 in a daisy chain from the placement repair (``place14068`` to
  ``place14072``, 1.6 ns, each on 90 to 160 fF with fanout 8) before the
  record mux's a221oi. Cause: drive-1 cells left on loads that Liberty's
  slew limit allows. Plan: from placement repair on, the grade's flow holds
  every net's edge to 0.6 ns, a tenth of the period
  (``flow/grade_resize.tcl``, and again after the tree in
  ``flow/post_cts.tcl``), so that repair_design sizes the drivers and builds
  a tree for the select's loads; the sign-off SDC keeps Liberty's limits.
  The lane outputs are left to timing-driven placement; a region for them
  next to the record mux is the next step if the select still binds.

Lane logic (119 endpoints) and the frame commit count (3 endpoints)
  The worst lane path (``post_parity`` to ``u_peak.pending_age[5]``) runs
  through 23 buf_1 rebuffers in a row (``rebuffer20923`` to
  ``rebuffer20945``, 2.6 ns), and the frame commit path
  (``u_sync_write_acknowledge`` to ``frames_committed[4]``) through 17
  (1.9 ns). Both chains come from the flow's repair at global route, which
  release 1.3 does not clean; after the tree ``flow/post_cts.tcl`` already
  removes them (50 in release 1.3's run). Plan: the grade removes chained
  rebuffers at global route as well and repairs setup again on the
  router's wires (``flow/post_global_route.tcl``, global route stage).
  Outcome (runs/grade160-2.rst): tried in runs 1 and 2 and taken out. In
  run 2 the flow's own repair at global route ended at -0.467 ns (router's
  parasitics); removing its 327 chained rebuffers and repairing again ended
  at -0.525 ns, and the router then stopped (GRT-0229, an edge usage of
  65,532: buffers removed inside an incremental routing session). After
  detailed routing, one endpoint of run 2 failed, by 18 ps, on a path
  without a rebuffer chain (runs/grade160-2.rst).

Derotator and FFT datapaths (23 endpoints)
  The derotator's worst path starts at the state SRAM's read register
  (``read_data[58]``) and runs 20 levels of nor2/inv_1/a21oi with two
  buf_1 placement buffers (5.3 ns of logic); the FFT's starts at the
  twiddle register ``w_2[2]`` with a nor2b_1 at a 0.91 ns edge and two
  buf_1 before the adder chain. Cause: the logic was mapped for 7.143 ns and
  repaired to +0.5 ns at that period. Plan: synthesis at 6.25 ns (ABC's
  delay target), the edge limit above, and the flow's repair after the tree
  and at global route with the same 0.5 ns setup margin at the new period.

Reset distribution
  Recovery passes at 6.25 ns (+1.418 ns). Its worst path runs from the dsp
  reset synchronizer's last stage through the scan bypass mux (mux2_1) into
  a buf_8 on 244 fF, then buf_1 stages on 90 to 162 fF with 0.57 to 1.02 ns
  edges: a tree that repair left. Plan: the edge limit makes repair_design
  size each stage of the reset tree for its load (placement stage and after
  the clock tree), so the release reaches the domain in one cycle with
  margin; ``make check-clocks`` reports recovery and the reach of each
  release.

The clock tree
  The interface band's register tap hangs behind ten buf_2 delay cells
  (``clock_delay19757`` to ``clock_delay19838``, 1.2 ns) that
  ``flow/clock_taps.tcl`` adds so that its registers arrive with the deepest
  band trees (the lane gates' trees). That delay is not shared with the
  band trees' paths, so OCV's 5% derates charge about 0.12 ns to every path
  between the interface band and the other bands. It can only shrink with
  less insertion in the deepest trees, since the interface band is next to
  the pin. No path between the bands is among the failing classes, so the
  plan keeps the taps and their balance; insertion (2.245 ns) stays under
  2.7 ns.

Ports
  The idle handshake (+0.171 ns here, budget 3.2 ns each way) is the only
  port path near failing: ``idle_req`` enters through a buf_1 and four
  nand4/nor4 levels into ``idle_ack``'s register. No ADC, event or ring
  port path is within 0.6 ns of failing.

Crossings
  All crossing paths meet the grade's 6.1 ns bound with more than 0.6 ns.

Stages
------

========================  =========================================  ===========================
Class                     Fix                                        Stage (flow file)
========================  =========================================  ===========================
all datapaths             synthesis at 6.25 ns                       synthesis (flow/config.mk)
record select, reset,     edges held to 0.6 ns: drivers sized and    placement repair
drive-1 nets              trees built for their loads                (flow/grade_resize.tcl),
                                                                     clock tree (flow/post_cts.tcl)
lane logic, frame count   chained rebuffers removed, setup           global route; tried and
                          repaired again                             taken out (grade160-2)
SRAM clocks               SRAM clock at most 0.45 ns before the      clock tree
                          latest register, for the 0.6 ns skew       (flow/grade_sram_clock.tcl)
idle handshake            see grade160-1: its cone is placed under   global placement
                          the pins                                   (flow/grade_regions.tcl)
last misses               post-route ECO, scripted                   make eco on grade160
========================  =========================================  ===========================
