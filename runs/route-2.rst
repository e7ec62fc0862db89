route-2 and route-3: the routed, filled block
=============================================

route-2 is the first run with the pocket above the derotator state blocked
and the repair at global route on (:doc:`route-1`). route-3 is the same flow
from floorplan onwards with the tie grouping of :doc:`place-4` by pin
position, and it is the run in ``build/``: the GDS, the views and the figures
below are route-3's unless a column says otherwise. Both reached a routed,
filled GDS with no router violation and no antenna.

Global route
------------

No overflow, and Metal4 and Metal5 still nearly empty. Repair on the router's
wires resized 318 cells and added 140 buffers and 158 hold cells:

.. code-block:: text

   Metal2   236882   102940   43.46%   0
   Metal3   415149   198116   47.72%   0
   Metal4   586295    46585    7.95%   0
   Metal5   703441    88365   12.56%   0
   slow  setup WNS   0.306 TNS  0.000  hold WNS  0.166
   fast  setup WNS   2.454 TNS  0.000  hold WNS  0.076

Detailed route took 1,186 s on 8 threads: 15,022, 2,747, 2,061, 28, 3, 3 and
0 violations, then one round of antenna repair (6 diodes) and a reroute to 0.
Fill uses sg13g2_fill_1 to fill_8 only.

Extracted timing
----------------

Parasitics come from the kit's nominal rules, with 12% more capacitance at
the slow corner and 12% less at the fast one, as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - func, slow
     - 0.107 / 0.000
     - 0.117 / 0.000
   * - func, fast
     - 2.586 / 0.000
     - 0.013 / 0.000
   * - shift, slow
     - 3.138 / 0.000
     - 0.117 / 0.000
   * - shift, fast
     - 5.589 / 0.000
     - 0.013 / 0.000

route-2 read 0.116 ns of setup and missed hold by 3 ps on one scan input
(u_correlator.g_lane[2]...queue_read to u_channelizer.u_derotator.out_fill[2]
SCD), which sign-off confirmed to the picosecond; route-3 meets both.

Clock latency at the slow corner, from the port:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers min / mean / max (ns)
     - Spread slow / fast (ns)
   * - clk_dsp
     - 2.404 / 2.856 / 3.556
     - 1.152 / 0.546
   * - clk_dsp SRAMs
     - 1.755 / 2.015 / 2.359
     - 0.604 / 0.306
   * - clk_sys
     - 1.131 / 1.156 / 1.251
     - 0.119 / 0.053
   * - clk_adc
     - 1.137 / 1.349 / 1.397
     - 0.260 / 0.114
   * - clk_ring
     - 1.966 / 2.062 / 2.220
     - 0.254 / 0.131

The routed tree is slower and wider than its estimate after the tree (3.28
and 0.76 ns for clk_dsp), so it misses the targets of 2.7 ns and 0.6 ns by
more.

Open items
----------

The electrical limits are broken after routing on nets from band 1 to
band 2 that go round the macros of rows 2 and 3 through the trunk channel:
sign-off counts 24 pins over the slew limit (worst _122447_/B1, 3.25 ns
against 2.51) and 25 over 300 fF (worst place15310/X, 393 fF), single gates
and placement buffers driving 800 um or more. Repair at global route saw only
one slew violation, since the router's estimate lacks the detailed detours
and the slow corner's 12% of capacitance. A margin on that repair
(CAP_MARGIN and SLEW_MARGIN) or a resize ECO on the routed block is the next
step. Two clock pins behind the crossbar's frame index gate reach 420 ps of
slew at the typical corner (route-2). Density fill and the stricter antenna
deck of the kit were not run. KLayout DRC and LVS passed on route-2; route-3
has not had its own deck run.

.. list-table::
   :header-rows: 1

   * -
     - route-2
     - route-3
   * - standard cells (no fill)
     - 61,954
     - 62,013
   * - of which tree buffers / delay cells for hold / antenna diodes
     - 2,664 / 1,504 / 54
     - 2,688 / 1,525 / 41
   * - cell area (um2)
     - 1,192,542
     - 1,194,127
   * - utilization with macros
     - 56.4%
     - 56.4%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
