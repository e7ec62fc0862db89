Release 1.3
===========

Release 1.3 is commit a15e362. Its RTL (rtl/, commit 82fa6da) sets the drop
flag after a dropped partial frame too and reads ``revision`` 1 in ring
status bits 80:77, and its layout is release 1.2's with that change made in
metal and vias alone (``make metal-eco``, ``flow/metal_eco.tcl``). The
testbench, its model and its cases took the new rule, and the five cases
came out of the generator unchanged.

We cloned the repository into an empty folder at 7235349 and ran ``make
signoff`` there with an empty build folder at 13:35. The clone was
fast-forwarded to a15e362 during the hold ECO stage. The commit between
changes only ``scripts/checks.mk`` (the drop-flag check runs its four
simulations side by side), which no step before the checks reads.

During the hold ECO stage the top-level ``make`` process was stopped by
mistake, together with that of the earlier clone of metal-eco-2. The ECO
stage ran on to its end under its own ``make`` (ECO PASS), and the recipe's
remaining steps were then run in the same clone by a shell script that
repeats them in the recipe's order, with the same arguments, and fails if
any of them fails. No step was left out or repeated, and the base flow and
the ECO stage had run under ``make signoff`` itself. The whole took 2 h 4
min: the base flow to 14:15, the hold ECO to 14:25, the metal ECO to 14:35,
the sign-off run to 15:19 and the own checks to 15:39, with exit status 0.

make signoff
------------

.. code-block:: text

   ECO PASS
   6_final.def: OK
   6_final.v: OK
   nets routed again: 10
   antenna violations: 0
   wires of nets with a rule back as written: 154, changed by the router: 0
   ECO PASS
   PASS  frozen       8 of 8 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        39 of 39 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 123 s
   SIGNOFF PASS porthole_rx_metal: 30 passed; not applicable: lock, rebuilt, levels, record
   MASKS PASS
   drop flag: release 1.2's rtl_1_2 fails the run, as it should
   drop flag: release 1.2's netlist_1_2 fails the run, as it should
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS

The first ``ECO PASS`` is the hold ECO's and the second the metal ECO's own
SRAM input check. The goals are the power goal (75.504 mW, at most 80) and
the four cell counts of the metal ECO (all 0). The fault check planted
``tests/faults/metal_wrong_net.tcl`` in a copy of the project, and equiv
caught it: ``1 of 9910 registers' next states differ from the synthesised
netlist: u_events.drop_pending``. The bench check noted that its twelve runs
took 41 s together while the machine also ran CI and the views, against
40 s asked for (33.9 s on a quieter machine).

The base flow and the hold ECO gave release 1.2's database exactly: the DEF
and the netlist have release 1.2's checksums (``make check-base``), as they
did in the earlier clone, so every figure of the base is release 1.2's.

The metal ECO
-------------

The stage found both places by query and used the nearest free spare of
each kind (``metal_eco.rpt``):

.. code-block:: text

   spare spare_band1_7_nand2_1 (sg13g2_nand2_2) at (1848.48, 1139.67) um: drop flag set term, not (record lost and frame lost, both active low)
     made  spare_band1_7_nand2_1/A to net14548
     made  spare_band1_7_nand2_1/B to net14148
     made  spare_band1_7_nand2_1/Y to eco_metal_drop_set
     cut   _182553_/B1 from _038260_
     made  _182553_/B1 to eco_metal_drop_set
   spare spare_band2_14_mux2_0 (sg13g2_mux2_2) at (1087.92, 258.93) um: segment bit 77 load, ring_update ? 1 : bit 78
     made  spare_band2_14_mux2_0/A0 to u_ring.segment\[78\]
     made  spare_band2_14_mux2_0/S to net19674
     made  spare_band2_14_mux2_0/X to eco_metal_revision_0
     cut   u_ring.segment\[77\]$_DFF_PN0_/D from _029728_
     made  u_ring.segment\[77\]$_DFF_PN0_/D to eco_metal_revision_0
     open  _108136_/Y, _029728_ removed
     made  _108136_/A to spare_band2_14_tiehi_0_net
     made  _108136_/B_N to spare_band2_14_tielo_0_net

(the spares' inputs came off their tie nets, which the full report lists).
Detailed routing of the 10 changed nets took 2 min 26 s on 8 threads and
cleared its violations in three passes. All 154 clock nets with a rule kept
their wires as written, and sign-off's frozen check counted 12 nets with
changed wires (the 10 and two neighbours that the router moved).

Timing of the paths that the patch made or loaded, on the extracted layout,
both modes, slack in ns (``metal_paths_MODE.txt``):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, slow (func)
     - Hold, fast (func)
     - Setup, slow (shift)
     - Hold, fast (shift)
     - Endpoint
   * - spare nand2 (drop flag)
     - 2.367
     - 0.560
     - 34.424
     - 0.560
     - ``u_events.drop_pending``
   * - spare mux2 (bit 77)
     - 51.698
     - 0.290
     - 23.198
     - 0.290
     - ``u_ring.segment[77]``
   * - ``record_lost_n`` buffer (gained the nand2)
     - 2.350
     - 0.627
     - 34.407
     - 0.627
     - ``u_events.event_drops``, ``drop_pending``
   * - ``frame_lost_n`` buffer (gained the nand2)
     - 0.976
     - 0.467
     - 33.033
     - 0.467
     - ``u_frame_input.frames_dropped``
   * - ``ring_update`` buffer (mux select in, nor2b out)
     - 51.208
     - 1.420
     - 22.708
     - 1.420
     - ``u_ring.segment``
   * - ``segment[78]`` (gained the mux)
     - 95.471
     - 0.186
     - 36.971
     - 0.186
     - ``u_ring.hold_threshold[3]``, ``segment[79]``

The drop flag's setup path runs through the buf_1 of ``record_lost_n``, which
now drives 124 fF with a 0.785 ns edge at the slow corner (Liberty's limits
300 fF and 2.5 ns), so no spare buffer was needed. runs/release-1.3-paths.txt
has that path in full, with sign-off's worst setup and hold paths.

The targets
-----------

Every target of release 1.2 is met on the patched database. The README's
table gives each with its source. In short: setup +0.638 ns and hold
+0.021 ns in function mode (shift +2.733 and +0.021 ns), SRAM inputs 60.0 ps
of hold (each input as in release 1.2), clk_dsp insertion 2.245 ns and skew
0.331 ns (``make check-clocks``, every clock as in release 1.2), worst clock
edge 115.2 ps, no electrical miss, IR drop 0.07%, DRC 0, LVS match, power
75.5 mW, frame cycles 263, stop_restart with zero errors on RTL and routed
netlist (seeds 1 to 3), coverage 99.5% and 98.7%, mutants 90% and 85%. The
outline, pins and pin order are unchanged (frozen, and ``make compare-lef``).

Release 1.2 against release 1.3
-------------------------------

From sign-off's report.json of release 1.2's run (8edae5f) and this one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells added by the stage (hold ECO, metal ECO)
     - 14
     - 0
   * - nets rerouted by the stage
     - 34
     - 12
   * - setup slack, func, slow (ns)
     - 0.640
     - 0.638
   * - hold slack, func, fast (ns)
     - 0.0210
     - 0.0209
   * - clk_dsp mean arrival, slow (ns)
     - 2.09571
     - 2.09554
   * - power (mW)
     - 75.505
     - 75.504
   * - wire length (um)
     - 3,159,291
     - 3,160,117
   * - vias
     - 447,846
     - 447,871
   * - coverage, branches
     - 98.5%
     - 98.7%
   * - synthesized cells (files.synth)
     - 105,915
     - 106,107

Everything else in the report is equal. The worst setup path is the same
correlator path, 2 ps slower: its wires and the clock wires are as they
were, so the change comes from the coupling of rerouted neighbours. The
synthesized cell count is that of release 1.3's RTL, which equiv compares
with; the placed cells are release 1.2's 61,985.

Masks
-----

``make check-masks`` (``scripts/gds_masks.py``, an XOR of every layer of the
two GDS files, 148 s) found nine layers changed and passed:

.. code-block:: text

     8/0    Metal1.drawing               12137478      12137479           0.034  changed
    19/0    Via1.drawing                  4576239       4576240           0.266  changed
    10/0    Metal2.drawing                5680255       5680294          69.962  changed
    29/0    Via2.drawing                  2316947       2316963           2.326  changed
    30/0    Metal3.drawing                2348900       2348936         108.837  changed
    49/0    Via3.drawing                  1309606       1309612           0.650  changed
    50/0    Metal4.drawing                 265904        265913          97.215  changed
    66/0    Via4.drawing                   183100        183102           0.361  changed
    67/0    Metal5.drawing                  51225         51228         181.250  changed
   masks: changed: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing
   MASKS PASS

Activ, GatPoly, Cont, the wells and implants, TopVia1 and TopMetal1 are
unchanged. The masks to be cut again are Metal1 to Metal5 and Via1 to Via4
(the integration notes list them). On release 1.2's own hold ECO, which adds
cells, the script fails on Activ, GatPoly and Cont (runs/metal-eco-1.rst).

Views
-----

``make views``, started once the metal ECO's database was written and run
beside the sign-off run, built every view from it. Both SDCs read back and
timed as written (PASS), and the pin order check passed on all 122 pins.
``make compare-lef`` then wrote release 1.2's abstract from the hold ECO's
database the same way and compared the two files: they are equal byte for
byte. The netlist, SPEF, Liberty and SDC are new.

.. code-block:: text

   PIN ORDER PASS
   cmp build/orfs/results/ihp-sg13g2/porthole_rx/base_eco/views/porthole_rx.lef build/orfs/results/ihp-sg13g2/porthole_rx/base_eco_metal/views/porthole_rx.lef
   compare-lef: release 1.3's LEF abstract equals release 1.2's

The release run
---------------

``signoff run signoff/porthole_rx_metal.toml -D variant=base_eco_metal -D
flow_variant=rtl_1_3 --release --out build/signoff_release`` applies the
release bars, under which an open item fails, and compares the run's figures
with runs/signoff.csv as the sign-off run above recorded them. It started
once that run had finished, while the own checks still ran, and took 21
minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  clocks       28 of 28 items passed, 510 s
   PASS  power        6 of 6 items passed, 937 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  lvs          13 of 13 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  faults       1 of 1 items passed, 123 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_metal: 31 passed; not applicable: lock, rebuilt, levels

CI (``.ci/run`` on a clean clone of a15e362 with an empty HOME) gave 5
passed, 0 failed.

Hand mutants of the new logic
-----------------------------

The new RTL lines were mutated by hand in copies of rtl/ and each copy ran
the bench. Sign-off's own draw of 30 and 20 mutants (27 and 17 caught, with
release 1.2's six survivors) had one mutant in the new logic, caught by the
idle run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``frame_dropped`` left out of the set term
     - stop_restart, idle, reset_adc, restart, drop_flag
   * - set term from ``frame_dropped`` only
     - backpressure, drop_flag
   * - ``drop_pending`` never cleared
     - stop_restart, backpressure, reset_adc, restart, drop_flag
   * - clear ahead of set
     - backpressure, drop_flag
   * - the record written in the drop cycle also flagged
     - drop_write (two flagged records at 631, 635 and 644 cycles)
   * - revision bit 0 stuck at 0, bit 1 stuck at 1, field at bits 81:78
     - every run (ring monitor)
   * - ``frame_lost`` output stuck at 0
     - stop_restart, idle, reset_adc, restart, drop_flag
   * - ``event_drops`` also counting dropped frames
     - stop_restart, idle, reset_adc, restart, drop_flag
   * - cleared only when written (``record_valid && fifo_ready``)
     - none; equivalent, since that branch is taken only when
       ``fifo_ready`` is 1 (Yosys proved the two equal)

Not covered
-----------

- A record lost at a full FIFO, or an input FIFO clear, in the very cycle of
  a write (``drop_write`` sweeps only an idle handshake's drop).
- A flagged record discarded by an event FIFO clear (design review T6).
- The bench's write windows hold at the nominal clk_dsp period only.
