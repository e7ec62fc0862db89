Release 1.4
===========

Release 1.4 is commit 91bf730: the 160 MHz grade of porthole_rx, clk_dsp at
6.25 ns, in a layout of its own built from synthesis at that period, with
release 1.3's RTL, outline, pins and pin order. The 140 MHz grade is
release 1.3; ``make signoff`` at release 1.4's commit still builds it and
gives the same database.

How the runs went
-----------------

* ``make signoff-160``: a clone of commit 8331626 into an empty folder,
  with an empty build folder and an empty HOME, started at 20:30. It was
  fast-forwarded once, at 20:56, to 91bf730 while its global route ran.
  The commits between change ``flow/eco.tcl`` (a spare flop moves only to a
  clock leaf with fewer than 8 loads) and a run record; no step before the
  post-route ECO reads either, and the ECO stage ran with 91bf730's file.
  The run was not interrupted: synthesis 20:31, placement 20:34, clock tree
  20:46, global route 21:06, detailed route 21:25, the ECO to 21:43, the
  sign-off run to 22:33, the own checks to 22:40 (129.5 minutes, exit status 0). Its routed database
  before the ECO has the same DEF (sha1 c1ef0871...) as grade160-3's, whose
  ECO in the same version had passed sign-off's timing group.
* ``signoff run signoff/porthole_rx_160.toml --release`` ran in the same
  clone on the same database from 22:25, beside the own checks.
* ``make signoff`` (release 1.3, the 140 MHz grade): a clone of commit
  8331626 with an empty build folder and HOME, started at 20:38, ended at
  22:29 with exit status 0. The one file that differs at 91bf730,
  ``flow/eco.tcl``, changes only code that runs when the grade's
  ``PRX_ECO_SETUP_NS`` is set, which release 1.3's ECO does not set. An
  earlier clone of 6299bcd was stopped by mistake together with an earlier
  ``make signoff-160`` (the two shared one process group); a clone of
  1aa780a had run ``make signoff`` through to SIGNOFF PASS before the
  grade's flow files existed, with the same checksums.
* CI (``.ci/run``, empty HOME) on a clean clone of 3d59978: 5 passed, 0
  failed, in 15 minutes.

make signoff-160
----------------

.. code-block:: text

   opens: 1 of 65417 nets with resistors
   opens: 0 of 65434 nets with resistors
   eco: func worst hold 0.0606 ns (fast), worst setup 2.9439 ns (slow)
   eco: shift worst hold 0.0606 ns (fast), worst setup 35.8939 ns (slow)
   ECO PASS
   opens: 0 of 65438 nets with resistors
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 206 s
   PASS  slack        39 of 39 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  clocks       28 of 28 items passed, 414 s
   PASS  bench        18 of 18 items passed
   PASS  lvs          13 of 13 items passed, 667 s
   PASS  power        6 of 6 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  ir           2 of 2 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  rtl          7 of 7 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS porthole_rx_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS
   SEEDS PASS

The last two ``SEEDS PASS`` are stop_restart with seeds 2 and 3 on the routed
netlist and with seeds 1 to 3 on the RTL, both at clk_dsp 6.250 ns.

The ECO's rounds: round 1 gave 17 SRAM inputs delay cells, took
``place18810`` from buf_1 to buf_2 (an SRAM input at 0.6002 ns), swapped
inputs on 2 cells for setup, mirrored ``spare_band1_11_buf_0`` for the open
spare tie net, moved 13 spare flops to nearer clock leaves and routed 69
nets again; round 2 gave 4 more SRAM inputs delay cells. The 223 clock nets
with a rule keep their wires as written. Lock is not applicable in a clone
without the lock folder beside it, and record because the run writes the
record (``--record``); ``--release`` judges both.

signoff run --release
---------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 315 s
   PASS  clocks       28 of 28 items passed, 453 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 18 minutes. Lock is not applicable because the clone has no lock
folder beside it; ``signoff lock`` in the working copy beside the lock gave
LOCK PASS (0 of 55 locked files missing or changed). The goals are power (77.88 mW,
at most 91), frame cycles (263, at most 270) and die area.

make signoff (release 1.3)
--------------------------

.. code-block:: text

   ECO PASS
   6_final.def: OK
   6_final.v: OK
   SIGNOFF PASS porthole_rx_metal: 30 passed; not applicable: lock, rebuilt, levels, record
   MASKS PASS
   drop flag: release 1.2's rtl_1_2 fails the run, as it should
   drop flag: release 1.2's netlist_1_2 fails the run, as it should
   check_floorplan: pass
   SCAN PASS
   XPROP PASS
   CLOCKS PASS
   SEEDS PASS

The metal ECO's database has the same DEF and netlist as release 1.3's own
run: sha1 be78d551c5a76b73b32483a4547badfdadd6b993 (6_final.def) and
6c9dc9bc61f55a5a388627f24c1d2aaf16e6b39f (6_final.v); ``make check-base``
(the ``OK`` lines) holds the hold ECO's to release 1.2's. Its figures in
runs/signoff.csv are unchanged.

The two grades
--------------

Every figure of the 140 MHz column comes from ``make signoff`` above
(commit 8331626, the same database as release 1.3's), every figure of the
160 MHz column from ``make signoff-160`` above; the source column names the
check.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 140 MHz (release 1.3)
     - 160 MHz (release 1.4)
     - Source
   * - clk_dsp period
     - 7.143 ns; 6.25 ns
     - 7.143
     - 6.25
     - sign-off sdc check
   * - Setup, slow corner, OCV
     - >= 0 in both modes
     - +0.638 (func), +2.733 (shift)
     - +0.025 (func), +2.489 (shift)
     - sign-off slack
   * - Hold, fast corner
     - >= 0 in both modes
     - +0.021 (both)
     - +0.036 (both)
     - sign-off slack
   * - Recovery and removal, release in one cycle
     - met, one period
     - met; dsp recovery +2.547 ns
     - met; dsp recovery +1.863 ns
     - sign-off slack, make check-clocks
   * - Crossing and reset port bounds
     - just under one clk_dsp period, at most 7.0 ns
     - 7.0 ns
     - 6.1 ns
     - sign-off constrained and sdc
   * - Clock insertion, slow corner
     - 2.7 ns
     - clk_dsp 2.245, clk_adc 1.327, clk_sys 0.694, clk_ring 1.806
     - clk_dsp 2.278, clk_adc 1.462, clk_sys 0.730, clk_ring 1.909
     - make check-clocks
   * - Clock skew
     - clk_dsp 0.6 (SRAMs counted in the 160 MHz grade), others 0.8
     - clk_dsp 0.331 registers (0.920 with the SRAMs, runs/speed-1.rst;
       not judged so at 140 MHz), clk_adc 0.206, clk_sys 0.027, clk_ring
       0.301
     - clk_dsp 0.452 with the SRAMs, clk_adc 0.334, clk_sys 0.066,
       clk_ring 0.383
     - make check-clocks
   * - Clock edges, typical corner
     - 150 ps
     - 115.2 ps
     - 144.3 ps
     - sign-off clocks
   * - SRAM input hold, fast corner
     - 30 ps, both modes
     - 60.0 ps
     - 60.6 ps
     - make eco (check_eco.py)
   * - Power, workload, typical corner
     - 80 mW; 91 mW
     - 75.50 mW
     - 77.88 mW
     - sign-off power and goals
   * - Static IR drop
     - 3%
     - 0.074%
     - 0.089%
     - sign-off ir
   * - Frame cycles
     - 270
     - 263
     - 263
     - bench workload run
   * - Stop-restart, zero errors
     - RTL and routed netlist, seeds 1 to 3
     - pass (seed 1 in sign-off, 2 and 3 on the netlist)
     - pass (seed 1 in sign-off, 2 and 3 on the netlist, 1 to 3 on the
       RTL at 6.25 ns)
     - bench, gatesim, make check-seeds
   * - Coverage, mutants
     - 90% lines and branches; 85% of 30, 70% of 20
     - 99.5%, 98.7%; 90%, 85%
     - 99.5%, 98.7%; 86.7%, 80%
     - sign-off coverage and mutants
   * - Outline, pins, pin order
     - release 1.3's
     - 2,298.24 x 1,436.40 um, 122 pins north, in order
     - the same
     - check_floorplan, sign-off
   * - LEF abstract
     - equal to release 1.3's or each difference named
     - release 1.2's, byte for byte
     - release 1.3's, byte for byte (sha1 ef9947eb...)
     - make views-160, cmp
   * - Utilization
     - near 52%
     - 52.0% placed, 54.1% routed
     - 52.6% placed, 55.6% routed (1,167,920 um2 of cells)
     - check_floorplan, sign-off size
   * - Layers, DRC, LVS
     - Metal2 to Metal5 signals, TopMetal1 grid; 0; match
     - met; 0; match
     - met; 0; match
     - sign-off routing, grid, drc, lvs
   * - Spare cells
     - as release 1.2 placed them
     - 44 groups
     - 45 groups by the same rule (1% of placed cells); same kinds and
       ties
     - spare_cells.txt (floorplan notes)

Power at 160 MHz by group (typical corner, the workload run's sample
stream, sign-off's power check): clock trees 17.97 mW, flip-flops 32.59,
macros 20.43, other logic 6.89, leakage 0.016; 77.88 mW in all (release
1.3: 16.25, 31.17, 21.82, 6.27, 75.50). The ADC's sample rate sets the
work, so only the clocked parts grow with clk_dsp.

Worst paths
-----------

``runs/release-1.4-paths.txt`` holds the worst setup path at the slow corner
and the worst hold path at the fast corner, function mode, from this run's
sign-off reports. Setup: ``u_channelizer.u_fft.t[1]`` to ``a_write_data[11]``
(+0.025 ns), the FFT butterfly's 20-bit ripple carry and then ten rebuffers
in a row from the repair at global route. Hold: ``scan_in[0]`` to
``u_input_fifo.u_sync_write_acknowledge.stage1`` (+0.036 ns).

Views
-----

``make views-160`` in the same clone after ``make signoff-160`` (4.5
minutes): GDS, LEF abstract, netlist, SPEF and Liberty for each corner and
the standalone SDC of each mode, from ``grade160_eco``. Each SDC read back
into a fresh session with the delivered netlist: 479 lines of timing
compared, 0 differ, and written again the same, in both modes; the pin
order check passed (every port on the north edge in the Ports table's
order, Metal4). The SDC's first line names ``PRX_DSP_PERIOD_NS = 6.25``;
it creates clk_dsp at 6.2500 ns. The LEF abstract is byte-equal to release
1.3's, written by ``make views`` in the ``make signoff`` clone (the two
files ``cmp`` equal, sha1 ef9947eb85b8bd011f40f2b2d21a278e3761042c), which
is what ``make compare-lef-160`` checks in one build folder.

Picture
-------

``runs/routed_grade160_eco.png`` is the grade's routed layout with the
clock nets' wiring (``make picture-160``).
