cts-5: clock trees sized to their loads, and gates from synthesis
=================================================================

These trials ran the clock tree step alone on release 1.1's placed database
(3_place.odb of the ``base`` flow, commit e5bed51) with the changed
after-tree scripts, to choose how to size the trees before a full run. The
figures are read after the step's own timing repair, with placement
parasitics and the SDC's derates: latencies at the slow corner over the
8,604 clk_dsp registers, hold at the fast corner. Power is the workload at
the typical corner by ``scripts/power_estimate.tcl``, which takes the pin
activity of release 1.1's sign-off run. On release 1.1's own database, with
sign-off's parasitics, it gives 93.66 mW, sign-off's figure, and on the
same flow's tree database 94.0 mW.

Sizing rules
------------

Every clock buffer but the SRAMs' own gets the smallest of buf_2, buf_4,
buf_8 and buf_16 whose output edge at its load stays within 130 ps at the
slow corner from a 150 ps input edge. By the kit's slow Liberty the loads
for that edge are 35.9, 68.0, 142.4 and 282.7 fF. Buffers are sized from
the leaves up, one level at a time on a fresh estimate, because a swap
drops the estimate of the nets at the cell's pins (their wire capacitance
reads 0 until the next estimate). The tap delay buffers became buf_2 with a
step of 0.15 ns. A gate whose load is over 17.7 fF, the same edge for the
drive-1 sg13g2_slgcp_1, gets a buffer beside it sized for the load.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - buf_2 / 4 / 8 / 16
     - Latest register (ns)
     - Spread (ns)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Power (mW)
   * - release 1.1
     - every buffer buf_16
     - 0 / 0 / 0 / 2,379
     - 2.275
     - 0.255
     - 0.242
     - 0.073
     - 94.0
   * - A
     - smallest that holds the edge
     - 1,333 / 860 / 45 / 6
     - 2.659
     - 0.429
     - 0.191
     - 0.097
     - 73.1
   * - B
     - as A, buf_8 at least above the leaves
     - 282 / 721 / 1,228 / 13
     - 2.285
     - 0.382
     - 0.212
     - 0.058
     - 75.0
   * - C
     - as A, for a 100 ps edge
     - 477 / 1,470 / 270 / 27
     - 2.316
     - 0.416
     - 0.201
     - 0.016
     - 74.1
   * - D
     - one size for each level of each tree, for its largest load
     - 175 / 1,579 / 397 / 93
     - 2.465
     - 0.341
     - 0.205
     - 0.098
     - 75.2
   * - E
     - as D, buf_8 at least above the leaves
     - 0 / 929 / 1,216 / 99
     - 2.281
     - 0.384
     - 0.169
     - 0.089
     - not run

A took 21 mW off, but buf_2 and buf_4 have more intrinsic delay than buf_16
at light loads (175 and 193 ps against 160 ps at 10 fF, slow corner), and a
lane's tree has eight levels, so its latest register came 0.38 ns later,
60 ps short of the 2.7 ns limit before routing. A buf_8 floor above the
leaves (B) kept the latency of release 1.1 for 2 mW. The spread of
latencies grew in every trial, from 0.255 to 0.34 to 0.43 ns. Inside one
lane's tree it went from 0.14 to 0.18 ns to 0.20 to 0.24 ns (B), because a
branch with a longer wire now gets a larger buffer than its twin and the
tree builder balanced them as equals. Sizing each level of a tree as one
(D and E) took 40 ps off that but not off the whole spread, which the band
register trees set (0.28 to 0.31 ns in B, 0.255 before). The buf_2 balance
chains step in 0.15 ns against 0.1 ns, which leaves the trees' means up to
75 ps apart.

We took B: its spread of 0.38 ns leaves 0.2 ns to the 0.6 ns limit for what
routing adds (0.10 ns from tree to sign-off in release 1.1), its latency is
release 1.1's, and its power is 19 mW under release 1.1's.

Gates from synthesis
--------------------

A trial on the same RTL had Yosys put a latch-based gate (sg13g2_slgcp_1,
``clockgate -min_net_size 32`` ahead of flop mapping) on every group of 32
or more registers sharing an enable, with each gate's test enable joined to
scan_en after floorplanning as the RTL's own gates have it. Synthesis added
65 gates, most of them inside the unit gates' branches (a lane has five).
With the flow's trunk, taps and tap balance, and B's sizing, the tree came
out far outside its limits:

.. code-block:: text

   clock     corner sinks      count      min     mean      max   spread
   clk_dsp   slow   registers   8642    2.567    3.012    3.619    1.052
   clk_dsp   fast   registers   8642    1.141    1.392    1.602    0.460

Each new gate starts a tree of its own below its unit gate's tree, so a
gated register sits two trees deep, and the tap balance then delays every
other tree to the deepest. Gating inside a unit needs the gate at the leaf,
one gate for each leaf cluster beside its registers, so that it adds one
cell of delay and no tree. The tree builder does not build that, and we
left register gating out of this release (see the release record).
