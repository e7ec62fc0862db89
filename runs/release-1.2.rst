Release 1.2
===========

Release 1.2 is commit 8edae5f (RTL of 6fb0c81, as in releases 1.0 and 1.1;
the testbench and its cases are the locked copies). It is release 1.1's
design with its power brought from 93.7 to 75.5 mW by clock trees sized to
their loads, with spare cells, the SRAM read registers at their pins, and
the hand-off views built from the signed-off database. We cloned the
commit into an empty folder, ran ``make signoff`` there with an empty build
folder, then ``make views`` and ``signoff run signoff/porthole_rx_eco.toml
-D variant=base_eco --release`` on the database that ``make signoff``
left. The records of these runs came in the commits after the release.
The layout is route-8; route-7 (:doc:`route-7`) was the first full run of
the change and failed sign-off on two checks that route-8 mends.

make signoff
------------

The flow built the layout from synthesis, and the ECO stage repaired it in
one round. The sign-off run of the ECO's configuration, with ``--record``,
and the project's own checks on the ECO's database passed. The whole
target took 91 minutes on four threads, eight for routing.

.. code-block:: text

   round 1: SRAM inputs: 841, below 0.060 ns: 20
   cells added: 14, 14 sg13g2_dlygate4sd1_1 for 20 SRAM inputs and 0 antenna diodes
   wires of nets with a rule back as written: 154, changed by the router: 0
   eco: func worst hold 0.0600 ns (fast), worst setup 4.0806 ns (slow)
   eco: shift worst hold 0.0600 ns (fast), worst setup 36.1375 ns (slow)
   ECO PASS
   PASS  electrical   19 of 19 items passed, 384 s
   PASS  clocks       28 of 28 items passed, 494 s
   PASS  power        6 of 6 items passed, 890 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS porthole_rx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS

The goals include the power goal of signoff/porthole_rx.toml (75.504 mW,
at most 80). As in release 1.1, lock has nothing to compare in a clone
that stands alone, and levels, rebuilt and faults have nothing to judge.

Views
-----

``make views`` now builds from the ECO's database, which is the one signed
off. It wrote the GDS, the LEF abstract, the netlist, SPEF and Liberty for
each corner (each Liberty file from a session that loads its corner alone)
and the SDC for both modes into the ECO variant's ``views`` folder. Both
SDCs read back into a fresh session with the delivered netlist and timed as
the sessions that wrote them (PASS), and the pin order check passed on all
122 pins.

The release run
---------------

``signoff run signoff/porthole_rx_eco.toml -D variant=base_eco --release
--out build/signoff_release`` applies the release bars, under which an
open item fails, and compares the run's figures with runs/signoff.csv as
the sign-off run above recorded them. It took 17 minutes, started once
that run had finished, while the own checks and ``make views`` still ran:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 272 s
   PASS  clocks       28 of 28 items passed, 437 s
   PASS  lvs          13 of 13 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  power        6 of 6 items passed, 790 s
   PASS  drc          3 of 3 items passed, 838 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of 8edae5f with an empty HOME) gave 5
passed, 0 failed.

Power, release 1.1 against release 1.2
--------------------------------------

Sign-off's power check over the workload's sample stream (4,259,357 to
4,903,837 ns), typical corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Clock trees
     - 34.33
     - 16.25
   * - Flip-flops
     - 31.18
     - 31.17
   * - SRAM macros
     - 21.85
     - 21.82
   * - Other logic
     - 6.29
     - 6.27
   * - Total
     - 93.66
     - 75.50

By unit (flip-flops and macros carry their unit's name; flat synthesis
leaves the other logic without one):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - clock trees
     - 34.33
     - 16.25
   * - u_channelizer.u_fft
     - 11.80
     - 11.77
   * - u_channelizer.u_fir
     - 8.84
     - 8.81
   * - other logic and unnamed flip-flops
     - 6.40
     - 6.63
   * - u_correlator.g_lane[0] to [3]
     - 21.02
     - 20.88
   * - u_channelizer.u_derotator
     - 3.89
     - 3.87
   * - u_correlator.u_crossbar
     - 3.46
     - 3.42
   * - all other units
     - 3.92
     - 3.87

The unnamed flip-flops grow by the 44 spare flops, which are clocked and
held in reset. The 572 spare cells take 0.26 mW in all and leak 0.1 uW.

Clock cells by drive
--------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.1
     - Release 1.2
   * - sg13g2_buf_16
     - 2,393
     - 33
   * - sg13g2_buf_8
     - 0
     - 1,236
   * - sg13g2_buf_4
     - 0
     - 745
   * - sg13g2_buf_2
     - 0
     - 400
   * - sg13g2_slgcp_1 (gates)
     - 47
     - 47

By level in release 1.2: the leaves are 263 buf_2, 743 buf_4 and 2 buf_8
(8.21 mW, 18.46 in release 1.1), the levels above them 1,209 buf_8 and 23
buf_16 (6.88 mW, 11.98), the tap balance 129 buf_2 (0.41 mW, 2.94), and
the trunk, taps, gate outputs, SRAM buffers and splits 0.73 mW. The check at
global route, where the router's wires gave their loads edges over 150 ps
at the slow corner, moved 8 buffers above the leaves up to buf_16 and 7
leaves from buf_2 to buf_4.

Targets against measured figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (eco-1)
     - Release 1.2 (route-8)
   * - workload power, typical corner (own goal)
     - at most 80 mW
     - 93.7 mW
     - 75.5 mW
   * - setup at the slow corner with OCV
     - slack >= 0 at 7.143 ns
     - +0.545 ns (func), +2.843 ns (shift)
     - +0.640 ns (func), +2.733 ns (shift)
   * - hold at the fast corner
     - slack >= 0
     - +0.040 ns (both modes)
     - +0.021 ns (both modes, scan_in[3] to a frame counter flop)
   * - hold at every SRAM input (ECO)
     - at least 30 ps, fast corner, both modes
     - 61.8 ps
     - 60.0 ps
   * - ECO against the flow's database (frozen)
     - ports, pins, pin order, outline, clock tree, placement, logic
     - kept; 31 cells added, 213 nets rerouted
     - kept; 14 cells added, 34 nets rerouted
   * - frame cycles
     - at most 270
     - 263
     - 263
   * - die
     - 1.6:1, at most 3,310,000 um2
     - 2,298.24 x 1,436.40 um
     - unchanged
   * - utilization
     - 52 +- 2% placed
     - 51.8% placed, 56.0% routed
     - 52.0% placed, 54.1% routed
   * - clock insertion (make check-clocks)
     - at most 2.7 ns
     - clk_dsp 2.257, clk_adc 1.306, clk_sys 0.677, clk_ring 1.904 ns
     - clk_dsp 2.245, clk_adc 1.327, clk_sys 0.694, clk_ring 1.806 ns
   * - clock skew (make check-clocks)
     - 0.6 ns clk_dsp, 0.8 ns others
     - 0.355, 0.202, 0.025, 0.393 ns
     - 0.331, 0.206, 0.027, 0.301 ns
   * - clock edges
     - 150 ps at the typical corner
     - worst 134.9 ps
     - worst 115.2 ps
   * - slew, capacitance, fanout
     - Liberty's limits
     - no pin over
     - no pin over
   * - static IR drop
     - 3% per rail
     - 0.13%
     - 0.07%
   * - DRC, LVS
     - clean
     - 0, match
     - 0, match
   * - stop-restart
     - zero errors, RTL and routed netlist
     - zero errors, seeds 1 to 3
     - zero errors, seeds 1 to 3 (bench, gatesim and make check-seeds)
   * - coverage
     - 90% lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%
   * - mutants
     - 85% of 30, 70% of 20
     - 90%, 85%
     - 90%, 85%

The worst paths are in runs/route-8-paths.txt and the routed picture is
runs/routed_base_eco.png.

What was not done
-----------------

Register clock gating is not in this release. 120 register groups of 16
bits or more load in under 30% of their cycles and could save up to 8.7 mW
(:doc:`power-1`), but gates added by synthesis put a tree below each unit
gate's tree and took clk_dsp's latest register to 3.6 ns and its spread to
1.05 ns (:doc:`cts-5`). They need gates at the leaves, which the flow does
not build yet, and no reviewer has looked at a gating plan. The SRAM selects
were measured and already follow the accesses, so nothing was changed
there. The trees keep the tree builder's levels; fewer levels were not
tried.
