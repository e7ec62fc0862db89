route-4: the flow of commit 9366ca1 to GDS
==========================================

route-4 is ``make final`` from a clean build folder with the flow of commit
9366ca1 (RTL of 3edbd2f), four threads and eight for detailed routing. It
changed two things against route-3: the clock tree of cts-3 (a buffer every
200 um, a buffer beside the derotator's and the FIR's clock gates), and 30%
slew and capacitance margin in the repair after global routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis
     - 0.7
   * - floorplan and placement
     - 3.6
   * - clock tree and its repair
     - 6.2
   * - global route and its repair
     - 7.6
   * - detailed route
     - 21.6
   * - fill, GDS and reports
     - 3.5

Global routing ended without overflow. The repair there, with the margins,
buffered 66 nets (67 buffers) and resized 10 cells, and detailed routing
ended with 0 violations after 32 in its first passes.

Timing of the final layout
--------------------------

From ``make report-route`` (extracted, the slow corner with 12% more
capacitance and the fast one with 12% less, flow constraints):

.. code-block:: text

   6_final, func mode

   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   slow        0.278      0.000        0      0.119      0.000        0
   fast        2.699      0.000        0      0.001      0.000        0

   clock     corner sinks      count      min     mean      max   spread
   clk_dsp   slow   registers   8600    1.948    2.307    2.673    0.725
   clk_dsp   slow   macros         9    1.481    1.670    2.083    0.602

The margins did not reach the nets that cross macro rows 2 and 3: the same
eleven band 1 to band 2 drivers (sg13g2_nand2_1 into o21ai B1, 300 um apart
across the rows) are still over the slew limit, up to 3.47 ns against 2.51,
and one is over 300 fF. The router's estimate of these nets is so far below
the routed wire that even 30% margin leaves them alone. Cutting a delay
chain also left one clock buffer (clkbuf_0_u_config.settings_clk) with 16
loads against Liberty's 8.

ECO attempt
-----------

``flow/eco.tcl`` (``make eco``) repairs these on the routed layout with the
extracted parasitics. On route-4 repair_design found 11 slew, 19 capacitance
(with its 10% margin) and 1 fanout violations, resized 11 cells and added 3
buffers, and the clock buffer's extra loads got a buffer of their own: 15
cells, 30 nets. The stage does not finish yet:

- Detailed routing stopped at once with DRT-1010 (``Unsupported
  non-orthogonal wire ... layer Metal2``) on untouched nets at the SRAM pin
  edges (y = 129.99 and 1,217.29 um), then at the ports (Metal4 at the north
  edge): the router cannot read back its own off-grid jogs there.
- With the wires of all 1,238 nets on SRAM pins and ports destroyed as
  well, it started, but reported 110,548 and then 221,477 violations by 60%
  of its first pass, and was stopped. Only the nets that the repair touched
  get new guides from ``global_route -end_incremental``, so the destroyed
  nets had none.

A second variant of the script destroyed every signal wire and routed the
whole block again from a full global route (62,393 nets, 0 overflow).
Detailed routing then finished with 0 violations in 17 minutes, but the
result was worse than route-4, since nothing repaired timing after the new
wires (``flow/report_stage.tcl`` on its 6_1_fill database):

.. code-block:: text

   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   slow       -0.119     -0.119        1      0.095      0.000        0
   fast        2.619      0.000        0     -0.060     -0.316        8

   clk_dsp   slow   registers   8600    1.989    2.401    2.993    1.004

route-4's own slew misses were gone, but three nets that were over the
limit in route-3 came back (up to 3.06 ns) and two new ones came out at 4.5
and 4.0 ns, check_antennas found 46 pin violations (the route stage's
antenna repair did not run again), and the split clock buffer was left with
9 loads, one too many (fixed in the script: the new buffer counts as a
load). So a whole new route is not an ECO here. The next attempt keeps
every wire that the repair did not touch and gets the router past the
DRT-1010 jogs, for instance by rerouting only the 30 touched nets with
guides of their own. The stage is not part of ``make signoff`` until it
finishes clean.

Utilization came to 56.1% (1,184,595 um2 of cells, 61,898 cells), against
51.8% placed.
