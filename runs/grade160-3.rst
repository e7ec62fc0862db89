Grade160 3: clock leaves, open nets and the post-route ECO
===========================================================

The 160 MHz grade's third run (variant ``grade160c``): run 2's placement
(the same flow up to placement, its files copied), then the clock tree,
routing and finishing with commit 2b69e07's flow, then the post-route ECO in
three versions, each judged by sign-off's timing group (and antenna) on its
result. The last version is the one that ``make signoff-160`` runs (commit
8331626).

What changed from run 2
-----------------------

* After the tree, each buffer that drives only register clock pins and
  stands more than 150 um from the middle of its registers moves there
  (``flow/clock_leaves.tcl``): 31 leaves, 181 to 1,010 um, of clk_ring,
  clk_sys, the derotator's band-2 gate, the frame tag gate and the
  interface tap. 49 buf_2 then delay the SRAM clocks.
* The post-route ECO (``flow/eco.tcl``, the grade's first round) gained, one
  version at a time, from what each result showed:

  1. routing again every net that the start's extraction finds open
     (``scripts/spef_opens.py``) and the nets of cells whose inputs it
     swapped;
  2. ``repair_design`` on the extracted wires; mirroring in place each load
     that an open net leaves apart, since routing the net again gave the
     same open; spare flops more than 150 um from their clock leaf taking
     the nearest leaf of the ungated clk_dsp register trees;
  3. the driver of any SRAM input over 0.565 ns at the slow corner one
     size up;
  4. a spare flop moving only to a leaf with fewer than 8 loads.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - 11 minutes; repair as in run 2
   * - Global route
     - no overflow (Metal2 43.5%, Metal3 48.5%, Metal4 7.7%); setup
       -0.506 ns (TNS -15.7 ns), hold +0.100 ns on the router's wires;
       clk_dsp registers' latest arrival 2.342 ns, skew 0.424 ns; clk_ring
       skew 0.427 ns
   * - Detailed route
     - 17 minutes, 0 violations
   * - Sign-off timing group on the routed flow result
     - setup +0.0002 ns, hold +0.027 ns; clock edges: the 23 clk_ring pins
       of run 2 pass, one spare flop left at 208 ps
       (``spare_trunk_1_flop_0``, 395 um from its leaf); electrical: one SRAM
       input at 0.6002 ns against its 0.5952 ns
       (``u_channelizer.u_fft.u_buffer_a`` ``A_DIN[15]``, a buf_1 at the far
       end of the wire); parasitics: the same spare tie net open as in run 2
   * - ECO version 1 (run 2's result)
     - open net routed again and still open: the router gave the same wire
   * - ECO version 2
     - 17 SRAM inputs given delay cells (and 3 more in a second round), 2
       cells with inputs swapped (setup +0.000 to +0.049 ns in the ECO's own
       timing), the open load mirrored, 6 spare flops on nearer leaves.
       Sign-off timing and antenna: setup +0.026 ns, hold +0.027 ns,
       clocks, parasitics and antenna pass; electrical fails on the same
       SRAM input, now 0.5995 ns
   * - ECO version 3
     - the SRAM input's buf_1 driver became a buf_2; 13 spare flops on
       nearer leaves. Sign-off: six clock leaves at fanout 9, over the
       SDC's 8 (the spare flops had been added to full leaves)
   * - ECO version 4 (``make signoff-160`` at 91bf730)
     - round 1: 17 SRAM inputs given delay cells, ``place18810`` buf_1 to
       buf_2, 2 cells with inputs swapped, the open load mirrored, 13 spare
       flops on nearer leaves with room, 69 nets routed again, no antenna
       round, the 223 clock nets with a rule keep their wires as written;
       round 2: 4 SRAM inputs more, 7 nets. SRAM input hold 0.0606 ns at
       worst in both modes (ECO PASS), no open net in the result.
       Sign-off timing and antenna: **all pass**, setup +0.025 ns, hold
       +0.036 ns (func), clock edges, fanout, slew and parasitics pass

The ECO's setup step works on the start database's extraction, in a
session of its own, so its slacks (+0.049 ns) differ from sign-off's
(+0.025 ns) by the ECO's own wiring and the hold cells of its second
round. The ECO's version 4 is the one in ``make signoff-160`` of release
1.4 (runs/release-1.4.rst).
