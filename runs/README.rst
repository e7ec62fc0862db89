Runs
====

Each run went from synthesis through detailed placement with
``make ci-flow``, on the full RTL with the floorplan of :doc:`floorplan`. Setup
is read at the slow corner and hold at the fast one, in function mode, with
placement parasitics and ideal clocks. Hold is not repaired before the clock
tree; its misses at placement are the SRAM data and address inputs, which
need 0.97 ns of hold at the fast corner (535 endpoints in place-3). Overflow
and DRC come with routing.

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

Cell area counts every standard cell, and utilization adds the 623,167 um2 of
macros over the 3,220,567 um2 core. place-1 and place-2 ran on the RTL while
it was landing, place-3 on the RTL of commit f694f50. ``placed_base.png`` is
the picture of the latest run.
