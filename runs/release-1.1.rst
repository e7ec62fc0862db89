Release 1.1
===========

Release 1.1 is commit e5bed51 (RTL of 6fb0c81, as in release 1.0). We
cloned it into an empty folder, ran ``make signoff`` there with an empty
build folder, and then ``signoff run signoff/porthole_rx_eco.toml -D
variant=base_eco --release`` on the database that ``make signoff`` left.
The records of both runs came in the commits after the release.

make signoff
------------

The flow rebuilt route-6 (its DEF equal to release 1.0's, byte for byte),
and the ECO stage repaired it in two rounds (runs/eco-1.rst). The sign-off
run of the ECO's configuration, with ``--record``, and the project's own
checks on the ECO's database passed. The whole target took 115 minutes on
four threads, eight for routing.

.. code-block:: text

   round 1: SRAM inputs: 841, below 0.060 ns: 26
   round 2: SRAM inputs: 841, below 0.060 ns: 5
   eco: func worst hold 0.0618 ns (fast), worst setup 4.2660 ns (slow)
   eco: shift worst hold 0.0618 ns (fast), worst setup 36.3230 ns (slow)
   ECO PASS
   PASS  frozen       7 of 7 items passed, 266 s
   PASS  drc          3 of 3 items passed, 2483 s
   SIGNOFF PASS porthole_rx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS

The lock check has nothing to compare in a clone that stands alone, as in
CI, and levels, rebuilt and faults have nothing to judge: the block is flat,
commits no views and has no fault entries in its configuration. record
wrote the run's figures to runs/signoff.csv under the name porthole_rx_eco;
release 1.0's rows stay beside them.

The release run
---------------

``signoff run signoff/porthole_rx_eco.toml -D variant=base_eco --release``
applies the release bars, under which an open item fails, and compares the
run's figures with runs/signoff.csv as the sign-off run above recorded them.
It took 19 minutes, started after that run had finished:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 227 s
   PASS  clocks       28 of 28 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  lvs          13 of 13 items passed, 942 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone with an empty HOME, at the commit with
these records) gave 5 passed, 0 failed in 16 minutes.

Targets against measured figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - eco-1
   * - clk_dsp period, setup at the slow corner with OCV
     - slack >= 0 at 7.143 ns
     - +0.545 ns (func), +2.843 ns (shift)
   * - hold at the fast corner
     - slack >= 0
     - +0.040 ns (both modes)
   * - hold at every SRAM input (ECO)
     - at least 30 ps, fast corner, both modes
     - 61.8 ps worst (route-6: 12.3 ps)
   * - ECO against route-6 (frozen)
     - ports, pins, pin order, outline, clock tree, placement, logic
     - kept; 31 cells added, none removed, resized or moved
   * - frame cycles
     - at most 270
     - 263
   * - die
     - 1.6:1, at most 3,310,000 um2
     - 2,298.24 x 1,436.40 um, 3,301,192 um2
   * - utilization
     - 52 +- 2% placed
     - 51.8% placed, 56.0% routed
   * - clock insertion (make check-clocks)
     - at most 2.7 ns
     - clk_dsp 2.257, clk_adc 1.306, clk_sys 0.677, clk_ring 1.904 ns
   * - clock skew (make check-clocks)
     - 0.6 ns clk_dsp, 0.8 ns others
     - 0.355, 0.202, 0.025, 0.393 ns
   * - clock edges
     - 150 ps at the typical corner
     - worst 134.9 ps
   * - slew, capacitance, fanout
     - Liberty's limits
     - no pin over
   * - static IR drop
     - 3% per rail
     - 0.13%
   * - DRC, LVS
     - clean
     - 0 violations, LVS match
   * - stop-restart
     - zero errors, RTL and routed netlist
     - zero errors on every clock, stimulus seeds 1 to 3, at least 8 of
       16 stops of each clock with work in flight, within 24,771 clk_dsp
       cycles (runs/stop-restart.rst)
   * - coverage
     - 90% lines and branches
     - 99.5%, 98.5%
   * - mutants
     - 85% of 30, 70% of 20
     - 90%, 85%

What the release leaves open is listed in the README.
