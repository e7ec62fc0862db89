place-3: placed timing
======================

place-3 is the first run with every hook in its final form, on the RTL of
commit f694f50. It took 625 s through ``make ci-flow``, synthesis included.
Every floorplan, pin, grid and scan check passes (``make check-floorplan``),
and so do the constraint, macro and supply checks of both modes
(``make check-place``).

Cells
-----

.. list-table::
   :header-rows: 1

   * - 
     - After synthesis
     - Placed
   * - flops (scan flops when placed)
     - 9,766
     - 9,766
   * - gates and inverters
     - 39,885
     - 39,879
   * - clock gates
     - 37
     - 37
   * - tie cells
     - 2
     - 1,225
   * - logic cells without buffers
     - 49,690
     - 50,907
   * - buffers
     - 55,357 (removed before placement)
     - 6,372
   * - all standard cells
     - 105,047
     - 57,279
   * - standard cell area (um2)
     - 835,779 without buffers
     - 1,033,531

The specification plans 32,000 placed cells. The flops, 60% of the placed
cell area, are what makes the block larger than planned.

Timing
------

Setup misses by 1.500 ns at placement, against 0.357 ns (5% of the period)
that the timing plan allows there, and every miss is inside the correlator
lanes:

.. code-block:: text

   wns max -1.500
   tns max -23.031
   u_correlator.g_lane[0]   -0.155   2  ...g_lane[0].u_lane.power[1] -> ...g_lane[0].u_lane.power[31]
   u_correlator.g_lane[1]   -1.213  10  ...g_lane[1].u_lane.power[1] -> ...g_lane[1].u_lane.power[29]
   u_correlator.g_lane[2]    0.079   0  ...u_peak.report_age[0] -> ...u_peak.queue[112]
   u_correlator.g_lane[3]   -1.500  21  ...u_peak.report_age[0] -> ...u_peak.queue[113]

Both paths are carry chains of 30 to 45 gates, the area script's ripple
adders, with little wire in them:

.. list-table::
   :header-rows: 1

   * - Path
     - RTL
     - Arrival (ns)
   * - lane power accumulate
     - ``power <= power + {product, 8'd0}`` in prx_lane, a 32-bit add in one
       cycle
     - 7.76
   * - peak record index
     - ``report_base - {28'd0, report_age}`` into the record queue in
       prx_lane_peak, a 34-bit subtract and the queue's write mux in one
       cycle
     - 8.08

The same RTL misses by anywhere from 0.1 to 1.5 ns depending on which lane
the placer stretched, so the lanes need the fix in the RTL (the add and the
subtract split across two cycles, or the index subtracted ahead of the
decision), not a floorplan change.

The FIR, FFT and derotator meet with 0.28 ns or more to spare, the frame
input with 0.12 ns, the idle handshake ports with 0.81 ns, and the crossings
with 3 ns or more. In shift mode setup is met everywhere; the reset ports,
which reach every flop through the bypass there, meet their 7.0 ns bound
with 2.9 ns to spare. Hold misses by up to 0.66 ns at 535 SRAM data and
address inputs, which need 0.97 ns of hold at the fast corner; hold repair
after the clock tree will add delay cells there, about one per macro input.

The picture shows the crossbar staging in the middle of band 2, so the
crossbar bus crosses row 2 and row 3 through the trunk channel rather than the
crossbar channel at the east end, which holds almost nothing. Global routing
will show whether the trunk channel can carry the bus beside the clk_dsp trunk
and the reset tree; if not, a region for the staging next to the crossbar
channel is the next step. Not checked yet: global and detailed routing, the
clock tree and hold repair.
