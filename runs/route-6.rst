route-6: make signoff from a clean checkout
===========================================

route-6 is ``make signoff`` from a clean clone of commit 36fea10 (RTL of
6fb0c81) and an empty build folder, four threads and eight for detailed
routing. It differs from route-5 in one setting: the repair after global
routing keeps 30% in hand for slew and capacitance instead of 15%, for the
short nets at the SRAM pins that route-5 left over their limits. The ECO
stage found nothing to repair, so sign-off read the flow's own database.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis, floorplan and placement
     - 4.7
   * - clock tree and its repair
     - 3.2
   * - global route and its repair
     - 7.7
   * - detailed route
     - 27.1
   * - fill, GDS and reports
     - 3.4
   * - ECO stage check
     - 3
   * - sign-off run
     - 53

Repair at global route
----------------------

With 30% in hand the repair on the router's wires found more than in
route-5, and the pass after timing repair found a few more:

.. code-block:: text

   [INFO RSZ-0034] Found 115 slew violations.
   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0036] Found 48 capacitance violations.
   [INFO RSZ-0039] Resized 33 instances.
   [INFO RSZ-0038] Inserted 130 buffers in 136 nets.
   ...
   slow  setup WNS   0.179 TNS     0.000  hold WNS   0.147 TNS     0.000
   fast  setup WNS   2.547 TNS     0.000  hold WNS   0.100 TNS     0.000
   clock clk_dsp  registers  8604 latest 2.255 ns skew 0.310 ns

Global routing ended without overflow, and detailed routing with 0
violations after 14,222 in its first pass and two rounds of antenna repair
(7 diodes). The ECO stage read the extracted layout:

.. code-block:: text

   setup WNS 0.553 ns (slow), hold WNS 0.012 ns (fast)
   slew 0
   capacitance 0
   fanout 0
   setup 0
   hold 0
   nothing to repair

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        39 of 39 items passed, 475 s
   PASS  clocks       28 of 28 items passed, 590 s
   PASS  lvs          13 of 13 items passed, 1060 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 3162 s
   SIGNOFF PASS porthole_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed. The lock check has nothing to compare in a clone that
stands alone, as in CI; record wrote the run's figures to runs/signoff.csv.
Its drc took 53 minutes, most of the run, with a first ``--release`` run
on the same database beside it (runs/release-1.0.rst).

.. list-table:: Figures of route-6 (sign-off report)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func, shift)
     - +0.553 ns, +2.843 ns
   * - hold slack, fast corner (func, shift)
     - +0.0123 ns, +0.0123 ns
   * - power, workload at the typical corner
     - 93.7 mW (clock 34.3 mW, macros 21.9 mW)
   * - cells, cell area, utilization
     - 61,556 placed, 1,178,338 um2, 55.9%
   * - static IR drop
     - 0.13% (1.56 mV)
   * - clock edge, worst pin at the typical corner
     - 134.9 ps
   * - port skew, worst
     - 0.169 ns

The flow's own report on the extracted layout (``make report-route`` on a
copy of the results):

.. code-block:: text

   corner  setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   slow        0.553      0.000        0      0.045      0.000        0
   fast        2.805      0.000        0      0.012      0.000        0

   clock     corner sinks      count      min     mean      max   spread
   clk_dsp   slow   registers   8604    1.851    2.059    2.175    0.324
   clk_dsp   slow   macros         9    1.419    1.514    1.612    0.192
   clk_adc   slow   registers    799    1.085    1.226    1.271    0.186
   clk_ring  slow   registers    407    1.503    1.673    1.907    0.403

The worst setup and hold paths of function mode are in
``route-6-paths.txt``, cut from sign-off's reports.

Own checks
----------

The project's checks that ``make signoff`` runs after sign-off all passed:
floorplan (``check_floorplan: pass``), scan shift through all eight chains
(``SCAN PASS``), the four-state reset run (``XPROP PASS``), the clock check
and stop_restart with seeds 2 and 3 (``SEEDS PASS``: 0 errors each, stops within 27,349 and 27,154 clk_dsp cycles).

.. code-block:: text

   clocks: clk_dsp  func  slow   registers  8604     2.257  0.354    2.70/0.60
   clocks: clk_dsp  func  slow   macros        9     1.663  0.208     reported
   clocks: clk_adc  func  slow   registers   799     1.306  0.202    2.70/0.80
   clocks: clk_sys  func  slow   registers    93     0.677  0.025    2.70/0.80
   clocks: clk_ring func  slow   registers   407     1.905  0.395    2.70/0.80
   clocks: rst_dsp_n  clk_dsp  func  slow      793 of 793  7809     2.707   7.143   7.143     1.263
   clocks: rst_adc_n  clk_adc  func  slow      188 of 188   607    57.226  62.500  62.500     1.486
   clocks: rst_sys_n  clk_sys  func  slow        21 of 21    70    17.065  20.000  20.000     1.412
   clocks: rst_ring_n clk_ring func  slow      405 of 405     0    94.093 100.000 100.000     0.642
   CLOCKS PASS

.. list-table:: clk_dsp from route-4 to route-6 (make check-clocks, slow corner)
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
   * - route-4
     - 2.720
     - 0.724
   * - route-5
     - 2.256
     - 0.356
   * - route-6
     - 2.257
     - 0.354

What was not checked: clock edges are judged by sign-off's clocks check
alone, since the constraints set no clock-path transition limit of their
own. Hold at the fast corner has 12 ps to spare, on an SRAM data input of lane
1's bank (the macros' input hold of design review R12).
