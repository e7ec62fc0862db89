Runs
====

The place runs went from synthesis through detailed placement with
``make ci-flow``, on the full RTL with the floorplan of the plan (doc/floorplan.rst),
with placement parasitics and ideal clocks; hold is not repaired before the
clock tree, and its misses there are the SRAM inputs. The cts runs read the
built tree with placement parasitics, and the route runs the extracted
layout, the slow corner with 12% more capacitance and the fast one with 12%
less. Setup is read at the slow corner and hold at the fast one, in function
mode; shift mode met setup with 2.6 ns or more wherever it was read, and
its hold equalled function mode's. DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`place-1`
     - detailed placement
     - -0.657
     - -7.192
     - -0.666
     - not routed
     - not routed
     - 1,079,521
     - 52.9%
   * - :doc:`place-2`
     - detailed placement
     - -1.416
     - -17.548
     - -0.654
     - not routed
     - not routed
     - 1,096,975
     - 53.4%
   * - :doc:`place-3`
     - detailed placement
     - -1.500
     - -23.031
     - -0.654
     - not routed
     - not routed
     - 1,033,531
     - 51.4%
   * - :doc:`place-4`
     - detailed placement
     - 0.000
     - 0.000
     - -0.661
     - not routed
     - not routed
     - 1,043,795
     - 51.8%
   * - cts-1 (:doc:`cts-2`)
     - clock tree
     - -0.020
     - -0.032
     - 0.070
     - not routed
     - not routed
     - 1,211,901
     - 57.0%
   * - :doc:`cts-2`
     - clock tree
     - -0.039
     - -0.039
     - 0.100
     - not routed
     - not routed
     - 1,185,101
     - 56.1%
   * - :doc:`route-1`
     - detailed route
     - -3.914
     - -114.482
     - -0.177
     - 0
     - 0
     - 1,184,921
     - 56.1%
   * - :doc:`route-2`
     - GDS
     - 0.116
     - 0.000
     - -0.003
     - 0
     - 0
     - 1,192,542
     - 56.4%
   * - route-3 (:doc:`route-2`)
     - GDS
     - 0.107
     - 0.000
     - 0.013
     - 0
     - 0
     - 1,194,127
     - 56.4%
   * - :doc:`route-4` (:doc:`cts-3`, :doc:`signoff-2`)
     - GDS, whole sign-off
     - 0.278
     - 0.000
     - 0.001
     - 0
     - 0
     - 1,184,595
     - 56.1%
   * - r5 (:doc:`cts-4`)
     - global route
     - 0.179
     - 0.000
     - 0.092
     - 0
     - not routed
     - not read
     - not read
   * - :doc:`route-5`
     - GDS, whole sign-off
     - 0.538
     - 0.000
     - 0.010
     - 0
     - 0
     - 1,176,624
     - 55.9%
   * - :doc:`route-6` (:doc:`release-1.0`)
     - GDS, ECO check, whole sign-off
     - 0.553
     - 0.000
     - 0.012
     - 0
     - 0
     - 1,178,338
     - 55.9%
   * - :doc:`eco-1` (:doc:`release-1.1`)
     - GDS, hold ECO, whole sign-off
     - 0.545
     - 0.000
     - 0.040
     - 0
     - 0
     - 1,178,805
     - 55.9%
   * - :doc:`route-7` (:doc:`power-1`, :doc:`cts-5`)
     - GDS, hold ECO, whole sign-off (electrical and clocks failed)
     - 0.534
     - 0.000
     - 0.060
     - 0
     - 0
     - 1,119,069
     - 54.1%
   * - route-8 (:doc:`release-1.2`)
     - GDS, hold ECO, whole sign-off
     - 0.640
     - 0.000
     - 0.021
     - 0
     - 0
     - 1,120,414
     - 54.1%
   * - :doc:`metal-eco-1`
     - metal ECO on route-8's hold ECO, logic checks
     - 2.367 (new paths)
     - 0.000
     - 0.298 (new paths)
     - 0
     - 0
     - 1,120,414
     - 54.1%
   * - :doc:`metal-eco-2`
     - metal ECO, whole sign-off, electrical failed (fanout 10)
     - 0.638
     - 0.000
     - 0.021
     - 0
     - 0
     - 1,120,414
     - 54.1%
   * - release 1.3 (:doc:`release-1.3`)
     - metal ECO, whole sign-off
     - 0.638
     - 0.000
     - 0.021
     - 0
     - 0
     - 1,120,414
     - 54.1%

   * - :doc:`grade160-1` (160 MHz, :doc:`speed-1`)
     - global route, stopped
     - -0.28 (idle handshake, after the tree)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
   * - :doc:`grade160-2`
     - routed, timing group
     - -0.018
     - -0.018
     - 0.036
     - 0
     - 0
     - not read
     - not read
   * - :doc:`grade160-3`, ECO version 4
     - ECO, timing group
     - 0.025
     - 0.000
     - 0.036
     - 0
     - 0
     - 1,167,920
     - 55.6%
   * - release 1.4 (:doc:`release-1.4`)
     - ECO, whole sign-off
     - 0.025
     - 0.000
     - 0.036
     - 0
     - 0
     - 1,167,920
     - 55.6%
   * - :doc:`onelayout-2` (one layout, 160 MHz)
     - routed
     - -0.003 (flow extraction)
     - not read
     - not read
     - 0
     - log lost
     - not read
     - not read
   * - :doc:`onelayout-3`
     - ECO
     - 0.256 (flow extraction)
     - 0.000
     - 0.074 (tree stage)
     - 0
     - 0
     - not read
     - not read
   * - release 1.5 run 1 (:doc:`release-1.5`)
     - ECO, whole sign-off at both periods
     - 0.256 (160 MHz), 1.149 (140 MHz)
     - 0.000
     - 0.035
     - 0
     - 0
     - 1,237,637
     - 57.8%
   * - :doc:`onelayout-4`, area synthesis
     - clock tree (stopped in global route)
     - -0.72 (tree stage)
     - -2.87
     - 0.09 (tree stage)
     - not read
     - not read
     - 1,115,847 (placed)
     - 54.0% (placed)
   * - release 1.5 run 4 (:doc:`release-1.5`)
     - ECO, whole sign-off at both periods
     - 0.256 (160 MHz), 1.149 (140 MHz)
     - 0.000
     - 0.035
     - 0
     - 0
     - 1,237,599
     - 57.8%

Cell area counts every standard cell, and utilization adds the 623,167 um2 of
macros over the 3,220,567 um2 core. place-1 and place-2 ran on the RTL while
it was landing, place-3 on the RTL of commit f694f50, and the later runs on
that of commit 3edbd2f, at which the RTL is frozen (:doc:`rtl-freeze`), up
to route-4, and from cts-4 on that of commit 6fb0c81, the one change after
the freeze.
From route-5 on, slack is sign-off's on the extracted layout, and r5 gives
the flow's own figures at global route. ``placed_base.png`` is the picture of
place-3, ``routed_base.png`` that of route-6 and ``routed_base_eco.png``
that of route-8 (release 1.2), with the clock nets' wiring. eco-1 is route-6 rebuilt from a
clean clone and repaired by the hold ECO on its routed database, so its
detailed routing ran only for the ECO's nets. route-7 and route-8 ran on
the same RTL with the sized clock trees, spare cells and, in route-8, the
SRAM read registers at their pins. metal-eco-1, metal-eco-2 and release
1.3 keep route-8's cells and change only wires, so their area is route-8's;
``routed_base_eco_metal.png`` is release 1.3's layout. The stop-restart
results are in :doc:`stop-restart`.
The grade160 runs time clk_dsp at 6.25 ns, the 160 MHz grade's period;
grade160-3 and release 1.4 are the same layout (the clean clone rebuilt
grade160-3's routed DEF exactly) with the same ECO, and
``routed_grade160_eco.png`` is that layout.
The onelayout runs time clk_dsp at 6.25 ns. onelayout-3 and release 1.5's
first run are the same flow; ``routed_onelayout_2.png`` is onelayout-2 and
``routed_dual_eco.png`` release 1.5's fourth run, the release. :doc:`onelayout-1` is the
plan, from release 1.4's database. The onelayout-4 row is its area
synthesis trial, whose figures are the flow's at the tree stage; run 4's
flow before the ECO is run 3's, which is run 1's.
