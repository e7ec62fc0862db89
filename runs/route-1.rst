route-1: the first routed block
===============================

route-1 took the place-4 placement and the tree of :doc:`cts-2` through
global and detailed routing, with the flow's repair at global route switched
off. It routed clean, and missed setup by 3.9 ns.

Global route
------------

Global routing found no overflow. Metal2 and Metal3 carry most of the wire
under their adjustments of 0.65 and 0.5; Metal4 and Metal5 are nearly empty:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Overflow
   Metal2     236882   102138     43.12%       0
   Metal3     415149   199625     48.09%       0
   Metal4     586295    49393      8.42%       0
   Metal5     703441   100787     14.33%       0
   Total wirelength: 4483634 um

Antenna repair there added 48 jumpers and 37 diodes. Timing, read from the
router's own wires, was far from the estimate after the tree:

.. code-block:: text

   slow  setup WNS  -2.035 TNS  -130.944  hold WNS  -0.113
   fast  setup WNS   2.211 TNS     0.000  hold WNS  -0.281
   -2.035  u_channelizer.u_derotator.pipe_reload[4] -> ...frequency_low[15]

The worst paths all start in the derotator:

.. code-block:: text

   6  0.186  1.176  1.108  u_channelizer.u_derotator.pipe_reload[4]$_DFF_P_/Q
   8  0.124  0.788  0.882  place17263/X (sg13g2_buf_1)
   1  0.108  1.391  1.119  _126219_/Y (sg13g2_xnor2_1)

_126219_ sat at (1591, 1293) um, in the pocket above the derotator state,
the row 1 macro that is 54 um shorter than its neighbours, and its load at
(1524, 1183) um below the macro: 176 um apart, and 0.108 pF of wire, because
Metal1 to Metal4 are blocked over the macro and the route goes round its end.
The placer had spread derotator logic into that pocket. The same nets drove
the state macro's outputs to 0.18 pF against their 0.06 pF limit.

Detailed route
--------------

Detailed routing converged in five passes (15,577, 2,782, 2,058, 33, 0
violations) in 760 s on 8 threads, and one round of antenna repair (11 diodes)
and rerouting left no violation and no antenna. With extracted parasitics the
derotator paths were worse still, -3.914 ns at the slow corner, since the
slow corner counts 12% more capacitance than the nominal rules.

Fixes
-----

The pocket above the derotator state is a placement blockage now
(``flow/floorplan.tcl``, :doc:`floorplan`). With it the worst path at global
route was -1.058 ns, again in the derotator, and again a long net: a buf_1
from placement repair drove 0.222 pF from band 1 (y 877 um) to band 2 (y 430
to 460 um) round the macros of rows 2 and 3, 488 um by its bounding box and
about 1 mm as routed. Placement estimates cannot see that detour, so the
flow's repair at global route is on again (``SKIP_INCREMENTAL_REPAIR = 0``),
and the repair after the tree keeps 0.5 ns of setup margin. Two side effects
of that margin had to be handled in ``flow/post_cts.tcl``: repair_timing
strung 33 rebuffers in a row on a path from the frame input to the FIR and
still missed it by 0.54 ns, so chained rebuffers are removed and setup is
repaired once more; and a hold margin of 0.2 ns qualified nearly every scan
path and added 7,978 delay cells, so hold keeps 0.1 ns. The result is
:doc:`route-2`.

.. list-table::
   :header-rows: 1

   * -
     - route-1
     - pocket blocked, no repair at global route
     - route-2 (repair at global route)
   * - setup WNS at global route, slow (ns)
     - -2.035
     - -1.058
     - 0.308
   * - setup TNS at global route, slow (ns)
     - -130.944
     - -117.936
     - 0.000
   * - hold WNS at global route, fast (ns)
     - -0.281
     - -0.190
     - 0.100
   * - overflow
     - 0
     - 0
     - 0
