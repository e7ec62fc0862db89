signoff-2: whole sign-off run on route-4
========================================

We ran ``signoff run signoff/porthole_rx.toml --record -j 6`` on the routed
database of route-4 (flow of commit 9366ca1, RTL of 3edbd2f), both modes at
the slow, typical and fast corners. It took 60 minutes, most of it in the
kit's DRC. The verdict was SIGNOFF FAIL with 27 checks passed, clocks and
electrical open (listed in signoff/pending), and record failed only because
the pending file still held a row for the record, which that same run
wrote (runs/signoff.csv). The row is removed now; the run was not repeated
with the new pending file.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 381 s
   PASS  crossings    7 of 7 items passed, 452 s
   PASS  grid         7 of 7 items passed, 524 s
   PASS  equiv        6 of 6 items passed, 982 s
   PASS  lvs          13 of 13 items passed, 1031 s
   PASS  placement    3 of 3 items passed, 1279 s
   PASS  coverage     3 of 3 items passed, 1750 s
   PASS  bench        18 of 18 items passed, 1753 s
   PASS  parasitics   3 of 3 items passed, 1778 s
   OPEN  electrical   5 of 19 items passed, 1779 s
   PASS  corners      12 of 12 items passed, 1780 s
   PASS  slack        39 of 39 items passed, 1780 s
   PASS  routing      6 of 6 items passed, 1956 s
   PASS  power        6 of 6 items passed, 1993 s
   PASS  ir           2 of 2 items passed, 2110 s
   PASS  macros       19 of 19 items passed, 2330 s
   OPEN  clocks       26 of 28 items passed, 2558 s
   PASS  constrained  19 of 19 items passed, 2558 s
   PASS  sdc          25 of 25 items passed, 2558 s
   PASS  exceptions   3 of 3 items passed, 2558 s
   PASS  gatesim      24 of 24 items passed, 2889 s
   PASS  mutants      2 of 2 items passed, 3321 s
   PASS  rtl          7 of 7 items passed, 3405 s
   PASS  drc          3 of 3 items passed, 3580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

Against signoff-1 (route-2), structure, crossings, rtl and slack now pass:
the crossing schemes are listed (reset, synchroniser and qualified, 1,769
crossings), the three constant metric bits are allowed, the registers that
synthesis replaced are listed as retimed, and hold is met at the fast corner
by 0.9 ps (``hold_slack_ns`` 0.000911; setup 0.278 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-2)
     - signoff-2 (route-4)
   * - setup slack, slow (ns)
     - 0.116
     - 0.278
   * - hold slack, fast (ns)
     - -0.003
     - 0.001
   * - cell area (um2)
     - 1,192,542
     - 1,184,790
   * - power, workload (mW)
     - 94.7
     - 92.5
   * - slew misses, slow corner
     - 17
     - 20 (worst 3.475 ns against 2.507)
   * - capacitance misses, slow corner
     - 16
     - 19 (worst 378 fF against 300)
   * - fanout misses
     - 0
     - 1 (clkbuf_0_u_config.settings_clk, 16 loads)
   * - clock pins over 150 ps, typical corner
     - 2 (420 ps)
     - 14 (527 ps)

The open items:

.. code-block:: text

   OPEN  electrical   5 of 19 items passed
     fail slew/func/slow_1p08V_125C: 20 pins over; worst _122454_/B1 3.475 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 19 pins over; worst _122513_/Y 378.4 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_config.settings_clk/X 16 (at most 8)
   OPEN  clocks       26 of 28 items passed
     fail slew/func/typ_1p20V_25C: 526.93 ps (at most 150),
          u_correlator.u_crossbar.frame_enable[8]$_DFFE_PP_/CLK; 14 of 9894 pins over

The slew and capacitance misses are the band 1 to band 2 nets of route-4
(runs/route-4.rst). The clock pins over 150 ps hang on two level-5 buffers
of the ungated clk_dsp tree (clkbuf_5_1_0 and clkbuf_5_3_0_clk_dsp_regs),
which the tree builder placed in band 1 at y = 877 um while their leaf
buffers and a few registers sit in band 2 at y = 320 to 450 um, so each
drives one wire round macro rows 2 and 3. The tree step does not yet
buffer such wires.

Other results of the run: power 92.5 mW over the workload's sample stream,
static IR drop within 3% fed over the TopMetal1 pin shapes, coverage 99.5%
of lines and 98.5% of branches, mutants 90% and 85% (survivors in the
testbench's README), gatesim with all twelve bench runs on the synthesized
and routed netlists from four starts each (stop-restart results in
runs/stop-restart.rst), the kit's DRC and LVS clean (density not checked,
SRAM insides not checked), and rtl matching with 65 of 32,432 compare points
resting on random cycles. The project's own checks on the same database:
scan shift through all eight chains and the four-state check pass;
``make check-clocks`` fails on clk_dsp (2.720 ns, 0.724 ns).
