place-2: tie cells
==================

place-2 was the first ``make ci-flow`` from an empty build, and took 642 s
with 4 threads (synthesis 45 s, floorplan 30 s, global placement 197 s,
resizing 100 s, detailed placement 123 s, checks and timing report 2.5 min).

Every IHP flop has a reset pin, and most datapath flops of the RTL have no
reset, so their reset pins are tied high. The flow inserts one tie cell for
each tied pin:

.. code-block:: text

   [INFO RSZ-0042] Inserted 8585 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 1214 tie sg13g2_tielo instances.

That is 9,799 cells and 71,117 um2, and ``repair_tie_fanout -max_fanout 8``
still gave one tie per pin. The flow now skips that step and gives each tie
cell up to 8 pins in name order, so the bits of one register share a tie.

.. list-table::
   :header-rows: 1

   * - 
     - place-2
     - place-3
   * - tie cells
     - 9,799
     - 1,225
   * - tie area (um2)
     - 71,117
     - 8,891
   * - utilization
     - 53.4%
     - 51.4%

The RTL changed between place-1 and place-2 (155 more flops), and setup went
from -0.657 to -1.416 ns, all of it in the lanes.
