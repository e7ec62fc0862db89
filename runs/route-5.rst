route-5: the trunk tree and fitted layer values, routed and signed off
=====================================================================

route-5 is ``make signoff`` from a clean clone of commit 61eb71e (RTL of
6fb0c81, flow with the clk_dsp trunk of cts-4 and the fitted layer values)
and an empty build folder, four threads and eight for detailed routing. The
flow reached GDS. The ECO stage found four items on the extracted layout and
its routing failed, so we stopped it and ran the rest of the target by hand
on the flow's database: the sign-off run with ``--record`` and the
project's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis, floorplan and placement
     - 4.1
   * - clock tree and its repair
     - 2.7
   * - global route and its repair
     - 7.0
   * - detailed route
     - 32.3
   * - fill, GDS and reports
     - 2.8
   * - sign-off run
     - 46 (drc alone 45)

Detailed routing ended with 0 violations (10 and 2 in its last passes).

Sign-off
--------

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 218 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_channelizer.u_fft.u_buffer_a.g_64x64.u_macro/A_DIN[15] 0.637 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_channelizer.u_fft.u_buffer_b.g_64x64.u_macro/A_DOUT[28] 65.93 fF (at most 64)
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  slack        39 of 39 items passed, 292 s
   FAIL  clocks       28 of 29 items passed, 455 s
           fail pending/slew/*: nothing fails under the pending row porthole_rx:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 2729 s
   SIGNOFF FAIL porthole_rx (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks check failed only because the clock edges passed: the pending
row for route-4's slow clock edges had nothing left under it. The worst
clock pin is at 134.7 ps against 150 ps at the typical corner. Of the
eleven band 1 to band 2 nets of route-4 none is over a limit. Two SRAM pin
nets are, in shift mode too:

- ``A_DIN[15]`` of FFT buffer A is driven by the register
  ``u_channelizer.u_fft.a_write_data[15]`` (a drive-1 scan flop) at (721,
  892) over about 240 um to the pin at (506, 865).
- ``A_DOUT[28]`` of FFT buffer B at (1,505, 865) drives its read register at
  (1,240, 877), about 265 um away. The plan wants the read registers at the
  macro's pins, and the placer pulled this one towards its loads.

The repair at global route kept 15% in hand and missed both. route-6 keeps
30%.

.. list-table:: Figures of route-5 (sign-off report)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func, shift)
     - +0.538 ns, +2.395 ns
   * - hold slack, fast corner (func, shift)
     - +0.0097 ns, +0.0098 ns
   * - power, workload at the typical corner
     - 93.6 mW (clock 34.3 mW, macros 21.9 mW)
   * - cells, cell area, utilization
     - 61,457 placed, 1,176,624 um2, 55.9%
   * - static IR drop
     - 0.13% (1.57 mV)
   * - clock edge, worst pin at the typical corner
     - 134.7 ps

The project's clock check (``make check-clocks``) on route-5:

.. code-block:: text

   clocks: clk_dsp  func  slow   registers  8604     2.256  0.356    2.70/0.60
   clocks: clk_dsp  func  slow   macros        9     1.654  0.196     reported
   clocks: clk_adc  func  slow   registers   799     1.306  0.202    2.70/0.80
   clocks: clk_sys  func  slow   registers    93     0.677  0.025    2.70/0.80
   clocks: clk_ring func  slow   registers   407     1.897  0.386    2.70/0.80
   clocks: rst_dsp_n  clk_dsp  func  slow      793 of 793  7809     2.715   7.143   7.143     1.252
   CLOCKS PASS

.. list-table:: clk_dsp against route-4 (slow corner, extracted)
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
     - Clock pins over 150 ps (typical)
     - Slew and capacitance misses
   * - route-4
     - 2.720
     - 0.724
     - 14
     - 39 pins on 11 nets
   * - route-5
     - 2.256
     - 0.356
     - 0
     - 2 SRAM pins

The ECO stage
-------------

The stage's own check read two more items than sign-off: two nets with nine
loads, of which three and one were antenna diodes that detailed routing had
added. Sign-off does not count diodes as fanout, and the stage now counts as
it does. Its repair added three buffers and resized one cell. Detailed
routing then ran with the wires of 1,328 nets removed (those on changed
cells, SRAM pins and ports), and went from 0 to 108,873 violations at 30% of
its first pass and 423,659 after three passes, mostly Metal2 minimum area and
Metal3 shorts. We stopped it. A trial that removed only the touched nets'
wires stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(349.22, 129.99) end=(349.44, 130.62), layer Metal2 on net net20287
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(308.16, 1216.32) end=(308.365, 1217.29), layer Metal2 on net _191865__69_net

These are the router's own wires at the SRAM pin edges (y 129.99 and
1,217.29). The ECO stage now removes only the touched nets, so it fails
within a minute where it has to route, and ``make signoff`` then goes on to
sign-off on the flow's database. A routing ECO on this design stays open.

The other own checks passed on route-5: floorplan (51.8% placed, 1.600:1,
every pin and chain), scan shift through all eight chains, the four-state
reset run, and the stop_restart run on the routed netlist with seeds 2 and 3
(0 errors each, stops within 27,349 and 27,154 clk_dsp cycles). The hand-off
views were not built from route-5.
