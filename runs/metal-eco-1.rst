metal-eco-1: release 1.3's change in metal on release 1.2's layout
=================================================================

metal-eco-1 is the first run of ``make metal-eco`` (``flow/metal_eco.tcl``,
commit c57a81c). It started from release 1.2's signed-off database, the hold
ECO's ``6_final.odb`` that ``make signoff`` built from a clean clone of
8edae5f, and changed the block's function by metal and vias alone with two
of release 1.2's spare cells. The same stage, on the database that release
1.3's own ``make signoff`` rebuilt, is in runs/release-1.3.rst.

The patch
---------

The RTL change (specification, section Drop flag, and ring status bits
80:77) maps onto two existing cells of release 1.2's netlist:

- The drop flag's flop loads ``(A1 & A2) | B1`` from an a21o, with ``B1`` the
  lost record from an inverter of the active-low ``record_lost_n``
  (``net14548``). The frame drop that counts ``frames_dropped`` is there too,
  active low, on ``net14148``, where it feeds the counter's bit 0 xnor. A
  spare nand2 of the two gives ``B1 = record lost or frame dropped``.
- Status bit 77 loaded ``~ring_update & segment[78]`` from a nor2b. A spare
  mux2 with ``A0 = segment[78]`` and ``A1 = S = ring_update`` gives
  ``ring_update | segment[78]``, which loads 1 at an update. Bits 80:78 keep
  loading 0.

The stage finds both places by query (the flops by name, the gates by type
through their D pins, and stops if a cell is not what it expects) and takes
the free spare of each kind nearest to the flop that it feeds. Its report
(``metal_eco.rpt``):

.. code-block:: text

   spare spare_band1_7_nand2_1 (sg13g2_nand2_2) at (1848.48, 1139.67) um: drop flag set term, not (record lost and frame lost, both active low)
     cut   spare_band1_7_nand2_1/A from spare_band1_7_tielo_0_net
     made  spare_band1_7_nand2_1/A to net14548
     cut   spare_band1_7_nand2_1/B from spare_band1_7_tielo_0_net
     made  spare_band1_7_nand2_1/B to net14148
     made  spare_band1_7_nand2_1/Y to eco_metal_drop_set
     cut   _182553_/B1 from _038260_
     made  _182553_/B1 to eco_metal_drop_set
   spare spare_band2_14_mux2_0 (sg13g2_mux2_2) at (1087.92, 258.93) um: segment bit 77 load, ring_update ? 1 : bit 78
     cut   spare_band2_14_mux2_0/A0 from spare_band2_14_tiehi_0_net
     made  spare_band2_14_mux2_0/A0 to u_ring.segment\[78\]
     cut   spare_band2_14_mux2_0/A1 from spare_band2_14_tiehi_0_net
     made  spare_band2_14_mux2_0/A1 to net19674
     cut   spare_band2_14_mux2_0/S from spare_band2_14_tielo_0_net
     made  spare_band2_14_mux2_0/S to net19674
     made  spare_band2_14_mux2_0/X to eco_metal_revision_0
     cut   u_ring.segment\[77\]$_DFF_PN0_/D from _029728_
     made  u_ring.segment\[77\]$_DFF_PN0_/D to eco_metal_revision_0
     open  _108136_/Y, _029728_ removed
   nets routed again: 10
   antenna violations: 0
   wires of nets with a rule back as written: 154, changed by the router: 0

The old inverter still drives two other loads, so only the nor2b is left
open, as a spare's output is. The mux's second ring_update pin took that
buffer to 10 loads, over the SDC's 8, which the first whole sign-off run
found (runs/metal-eco-2.rst) and the stage now avoids. The ring segment sits in band 2 at x = 1,080 um,
so its mux2 is 150 um from the flop. The drop flag's nand2 is 90 um from the
a21o, but 530 um from ``record_lost_n``'s buf_1 driver, which now sees
124 fF and a 0.785 ns edge at the slow corner. That is under the Liberty's
300 fF and 2.5 ns, and the paths through the driver keep 2.35 ns of setup
slack (below), so no spare buffer was put in.

Routing
-------

Detailed routing of the changed nets took 2 min 36 s on 8 threads and
cleared its violations in three passes (50, 4, 2, 0). The clock nets with a
rule were copied aside first, and all 154 came back exactly as written. The
sign-off frozen check then counted 12 nets with changed wires, the 10 above
and 2 neighbours that the router moved.

Timing
------

Each used spare's output, and each driver that now also loads a spare, timed
through on the extracted layout (``metal_paths_MODE.txt``, slack in ns):

.. list-table::
   :header-rows: 1

   * - Through
     - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
     - Endpoint
   * - spare nand2 (drop flag)
     - func
     - 2.367
     - 5.330
     - 1.431
     - 0.560
     - ``u_events.drop_pending``
   * - spare mux2 (bit 77)
     - func
     - 51.549
     - 55.363
     - 0.841
     - 0.298
     - ``u_ring.segment[77]``
   * - ``record_lost_n`` driver
     - func
     - 2.350
     - 5.330
     - 1.829
     - 0.627
     - ``u_events.event_drops[14]``, ``drop_pending``
   * - ``frame_lost_n`` driver
     - func
     - 0.976
     - 4.639
     - 1.183
     - 0.467
     - ``u_frame_input.frames_dropped``
   * - ``ring_update`` buffer
     - func
     - 51.161
     - 55.210
     - 4.114
     - 1.436
     - ``u_ring.segment``
   * - spare mux2 (bit 77)
     - shift
     - 23.049
     - 26.863
     - 0.841
     - 0.298
     - ``u_ring.segment[77]``

Every SRAM input kept its hold and setup slack to the picosecond (worst hold
60.0 ps at the fast corner in both modes, as in release 1.2), and
``scripts/check_eco.py`` passed with release 1.2's tables as the "before".

Logic and masks
---------------

``signoff run signoff/porthole_rx_metal.toml -D variant=base_eco_metal -D
flow_variant=rtl_1_3 --only equiv,rtl,structure,crossings,frozen`` on this
database, with ``files.synth`` the synthesis of release 1.3's RTL:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  frozen       8 of 8 items passed, 119 s
   PASS  rtl          7 of 7 items passed, 438 s

equiv proved all 9,910 registers' next states against the new synthesis.
frozen kept ports, pins, pin order, outline, base layers, clock tree,
TopMetal1 and TopVia1, with no cell added, removed, resized or moved.

``scripts/gds_masks.py`` compared the GDS with release 1.2's layer by layer
(XOR, 194 s). The layers that change, and so the masks to be cut again, are
Metal1 to Metal5 and Via1 to Via4 (the Metal1 change is 0.034 um2 of pin
access). Every layer below Metal1, the contact layer, TopVia1 and TopMetal1
are unchanged, and the script passed. On the hold ECO of release 1.2 against
its own flow database, which adds delay cells, the same script fails as it
should:

.. code-block:: text

   masks: FAIL a base layer changed: Activ.drawing (1/0) differs by 80.459 um2
   masks: FAIL a base layer changed: GatPoly.drawing (5/0) differs by 72.809 um2
   masks: FAIL a base layer changed: Cont.drawing (6/0) differs by 7.526 um2
   MASKS FAIL

Spares after the patch
----------------------

.. code-block:: text

   spares left (free/used) by region:
     interface  inv  10/0 nand2  10/0 nor2  10/0 mux2   5/0 buf  10/0 flop   5/0
     band1      inv  34/0 nand2  33/1 nor2  34/0 mux2  17/0 buf  34/0 flop  17/0
     band2      inv  40/0 nand2  40/0 nor2  40/0 mux2  19/1 buf  40/0 flop  20/0
     trunk      inv   4/0 nand2   4/0 nor2   4/0 mux2   2/0 buf   4/0 flop   2/0

Not run on this database: the bench, gate-level simulation, timing, power,
DRC and LVS of sign-off. Those ran on release 1.3's own rebuild.
