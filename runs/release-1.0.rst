Release 1.0
===========

Release 1.0 is commit 36fea10 (RTL of 6fb0c81). We cloned it into an empty
folder, ran ``make signoff`` there with an empty build folder (route-6), and
then ``signoff run signoff/porthole_rx.toml --release`` on the database that
``make signoff`` left. The hand-off views come from a copy of that database
(``make views``), and the records of both runs came in the commit after the
release.

make signoff
------------

The flow reached GDS, the ECO stage found nothing to repair, and the sign-off
run and the project's own checks passed (runs/route-6.rst):

.. code-block:: text

   nothing to repair
   sign-off reads variant base
   SIGNOFF PASS porthole_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS

The release run
---------------

``signoff run signoff/porthole_rx.toml --release`` applies the release bars,
under which an open item fails, and compares the run's figures with
runs/signoff.csv as route-6's sign-off run recorded them:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 377 s
   PASS  slack        39 of 39 items passed, 381 s
   PASS  clocks       28 of 28 items passed, 524 s
   PASS  lvs          13 of 13 items passed, 858 s
   PASS  drc          3 of 3 items passed, 987 s
   PASS  gatesim      24 of 24 items passed, 1045 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone, as in
CI, and levels, frozen, rebuilt and faults have nothing to judge in a flat
block without an ECO configuration.

A first ``--release`` run, started beside the sign-off run so that both
would finish sooner, failed only its record check, because it compared its
figures with the runs/signoff.csv of route-4 before the sign-off run had
written route-6's:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 4454, recorded as 4432 (within 0.02)
           fail setup_slack_ns: 0.55255, recorded as 0.27754 (within 0.143)
   SIGNOFF FAIL porthole_rx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check of that run passed. The release run above was started
again once runs/signoff.csv held route-6's figures.

Targets against measured figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - route-6
   * - clk_dsp period, setup at the slow corner with OCV
     - slack >= 0 at 7.143 ns
     - +0.553 ns (func), +2.843 ns (shift)
   * - hold at the fast corner
     - slack >= 0
     - +0.012 ns (both modes)
   * - frame cycles
     - at most 270
     - 263
   * - die
     - 1.6:1, at most 3,310,000 um2
     - 2,298.24 x 1,436.40 um, 3,301,192 um2
   * - utilization
     - 52 +- 2% placed
     - 51.8% placed, 55.9% routed
   * - clock insertion (make check-clocks)
     - at most 2.7 ns
     - clk_dsp 2.257, clk_adc 1.306, clk_sys 0.677, clk_ring 1.905 ns
   * - clock skew (make check-clocks)
     - 0.6 ns clk_dsp, 0.8 ns others
     - 0.354, 0.202, 0.025, 0.395 ns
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
     - zero errors, stimulus seeds 1 to 3 (runs/stop-restart.rst)
   * - coverage
     - 90% lines and branches
     - 99.5%, 98.5%
   * - mutants
     - 85% of 30, 70% of 20
     - 90%, 85%

What the release leaves open is listed in the README.
