eco-1: hold ECO at the SRAM inputs on route-6
=============================================

eco-1 is the ECO stage of ``make signoff`` from a clean clone of commit
e5bed51 (release 1.1). The flow rebuilt route-6 exactly (the same DEF as
release 1.0's), and the ECO stage then gave every SRAM input under 60 ps of
hold slack at the fast corner a delay cell beside its pin, on the routed
database, without moving a cell of the start.

Why a routing ECO did not finish
--------------------------------

The ECO stage of release 1.0 stopped in detailed routing wherever it had
something to route (route-5):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(349.22, 129.99) end=(349.44, 130.62), layer Metal2 on net net20287
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(308.16, 1216.32) end=(308.365, 1217.29), layer Metal2 on net _191865__69_net
   Error: eco.tcl, 158 DRT-1010

The wires that the router names are not the router's own. Detailed routing
writes one segment per path, and a wire that stops at an SRAM pin or a port
edge ends in a point with zero extension. net20287 in 6_final.odb:

.. code-block:: text

   PATH Metal2  POINT_EXT (349.22, 129.99) 0   POINT (349.22, 130.62)
   PATH Metal2  POINT (349.22, 130.62)         POINT (349.44, 130.62)
   PATH Metal2  POINT (349.44, 130.62)         POINT (349.44, 136.8)

The stage extracted parasitics in the same session as it routed, to find
what to repair. Extraction (``extract_parasitics``) orders every net's
wires in the database in place: after it, net20287 is one chained path with
pin markers, and the zero-extension point follows two others:

.. code-block:: text

   POINT (349.44, 136.8)  POINT (349.44, 130.62)  POINT (349.22, 130.62)
   POINT_EXT (349.22, 129.99) 0  ITERM .../A_DIN[1]

The router's reader pairs such a point with the point two back, which is the
diagonal of the error. Over the block, extraction turned 956,510 paths into
61,997 and added 92,808 junctions and 219,454 pin markers, and the 111,096
patch rectangles of the routed wires were no longer in the encoding, so a
database written after it would also have lost them. The 2,836
zero-extension points all end wires at SRAM pins (2,714, Metal2) and ports
(122, Metal4).

The probes that located it, each from the start database and routing:

.. list-table::
   :header-rows: 1

   * - Database
     - Steps in the session
     - DRT-1010
   * - route-5
     - release 1.0's stage (extraction, repair_design, clock split)
     - 158 errors
   * - route-5
     - the same without repair_design
     - errors
   * - route-5
     - the same without the clock split
     - errors
   * - route-5
     - the same with the clock trees' rules removed
     - errors
   * - route-5
     - the new stage (no extraction), 26 delay cells
     - none
   * - route-6
     - the new stage, and 68 nets without wires taken off a pin and put back
     - none
   * - route-6
     - extraction, then one net rerouted
     - errors

The fix is in the flow: extraction runs in a session of its own
(``flow/eco_slack.tcl``), which writes the slack tables and no database, and
``flow/eco.tcl`` routes on the database as the router wrote it. The reader's
fault stays in the tool, but no step of the flow now gives it such a wire.

The clock trees' rules
----------------------

Read back from the database, with nothing else changed and one net
rerouted, the router counted 259 Metal1 spacing violations between clock
nets and the rails and kept them through its second pass. The tree's rules
double the spacing on every layer, and each such clock via lands on a cell
pin 0.18 um from a rail, which the router accepts while it routes but not
when it rereads. With the rules in force, the ECO's routing went from 362
violations to 274 and rerouted clock nets around them. With Metal1 alone
relaxed it reached 0, but it moved 30 clock nets to give the new wires
double spacing, and the changed clock arrivals took one SRAM input of lane
1 from 81 to 30 ps of hold. The stage now routes with every rule's spacing
set to its layer's own and puts the rules back after. No clock wire then
changes shape, though the router rewrites the 142 clock nets that carry a
rule without their rule marks, and the new wires may pass a clock wire at
the layer's own spacing.

The repair
----------

The stage timed the 841 SRAM inputs that have timing paths in both modes on
the start database. 26 had less than 60 ps of hold slack at the fast corner,
all data inputs of the four history banks and FFT buffer A, and shift mode
gave the same inputs as function mode. Each got a ``sg13g2_dlygate4sd1_1``
on its own branch, placed by legalization into the nearest free site 4 um
out from the macro's edge, with every start cell locked. The router took the
52 changed nets (the 26 old nets, which lost their SRAM load, and the 26
new ones) from 97 violations to 0 in four passes; antenna repair then added
3 diodes on two nets, and a second routing reached 0 again.

The rerouting moved two inputs that were not repaired under 60 ps. Lane
1's ``A_DIN[7]`` went from 81 to 30 ps although its own net kept its wires.
The net beside it, the old route to ``A_DIN[1]``, was routed again to the
delay cell, and the coupling capacitance that timing counts as load went
with it. A second round on the first one's database repaired the five
inputs then under 60 ps (those two and three of the first round's), with
10 nets routed and no violation left.

.. list-table::
   :header-rows: 1

   * - Round
     - Inputs under 60 ps
     - Delay cells
     - Nets routed (planned)
     - Router passes to 0
     - Antenna diodes
   * - 1
     - 26
     - 26
     - 52
     - 4, then 4 after antenna repair
     - 3
   * - 2
     - 5
     - 5
     - 10
     - 4
     - 0

Fill cells under the new cells came out (64) and were replaced by narrower
fill in the sites left free; every other fill cell kept its place and name.

Sign-off's frozen check compares the ECO's database with the start:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass logic: 0 changes
   figures: cells_added=31 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=213

Sign-off's ``nets_rerouted`` counts every net whose wiring differs in the
database. Compared shape by shape, 42 nets of the start changed: the 28
whose pins changed and 14 neighbours that the router moved to clear its
violations, none of them a clock net. 144 nets, 142 of them clock nets,
kept every shape and lost only the rule marks on their wires, and the 31
new nets make up the rest. ``cells_added`` counts the 31 delay cells; the 3
antenna diodes (53 in the database against 50 at the start) and the fill
cells are not in it.

Hold at the SRAM inputs
-----------------------

The ECO stage's tables (``make eco``, extracted as sign-off extracts, the
fast corner with 12% less capacitance) for the ten worst inputs of the
start, in function mode. Shift mode gives the same figures within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Start (ns)
     - Round 1 (ns)
     - Final (ns)
     - Setup, final (ns)
   * - lane 1 bank, ``A_DIN[1]``
     - 0.0123
     - 0.0930
     - 0.0930
     - 6.255
   * - lane 0 bank, ``A_DIN[52]``
     - 0.0232
     - 0.0540
     - 0.1307
     - 6.086
   * - lane 0 bank, ``A_DIN[1]``
     - 0.0342
     - 0.1238
     - 0.1238
     - 6.136
   * - lane 2 bank, ``A_DIN[38]``
     - 0.0368
     - 0.0794
     - 0.0794
     - 6.293
   * - lane 0 bank, ``A_DIN[55]``
     - 0.0406
     - 0.0974
     - 0.0974
     - 6.230
   * - lane 3 bank, ``A_DIN[2]``
     - 0.0425
     - 0.0582
     - 0.1381
     - 6.099
   * - lane 2 bank, ``A_DIN[61]``
     - 0.0440
     - 0.1178
     - 0.1178
     - 6.223
   * - lane 0 bank, ``A_DIN[53]``
     - 0.0446
     - 0.0533
     - 0.1281
     - 6.094
   * - lane 2 bank, ``A_DIN[60]``
     - 0.0456
     - 0.1309
     - 0.1309
     - 6.194
   * - lane 2 bank, ``A_DIN[62]``
     - 0.0463
     - 0.0779
     - 0.0779
     - 6.277
   * - lane 1 bank, ``A_DIN[7]``
     - 0.0814
     - 0.0301
     - 0.0974
     - 6.194
   * - FFT buffer A, ``A_DIN[1]``
     - 0.0634
     - 0.0442
     - 0.1231
     - 6.219

Over all 841 inputs the worst hold slack went from 12.3 ps to 61.8 ps (the
delay line's byte mask ``A_BM[18]``, not repaired), and the worst setup
slack stayed at 4.266 ns. Sign-off's own timing of the ECO's database, over every
endpoint, gives a worst hold slack of 40.5 ps at the fast corner in both
modes, on a crossbar register (runs/eco-1-paths.txt), so no SRAM input is
under that, and a worst setup slack of 0.545 ns at the slow corner (route-6:
12.3 ps at an SRAM input and 0.553 ns).

Not checked
-----------

The new wires' coupling to clock wires is not analysed: timing reads
coupling capacitance as capacitance to ground, as in every run of this
block. Antenna repair after the ECO's routing is the flow's repair with the
router's check; the stricter antenna deck of the kit was not run.
