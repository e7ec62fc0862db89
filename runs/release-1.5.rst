Release 1.5
===========

Release 1.5 is one layout of release 1.3's RTL (``revision`` reads 1),
outline, pins and pin order that serves both speed grades: the same GDS,
DEF and netlist are signed off with clk_dsp at 6.25 ns (160 MHz) and at
7.143 ns (140 MHz), each in a configuration of its own
(``signoff/porthole_rx_dual_160.toml``, ``porthole_rx_dual_140.toml``)
with its own power goal (91 and 80 mW). The flow is variant ``dual``
(``flow/dual.mk``) and its post-route ECO ``dual_eco``; its runs are
``onelayout-1`` (the plan) to ``onelayout-4``.

The release runs
----------------

Each release run is ``make signoff`` on a clone of the commit named, in an
empty folder with an empty build folder and an empty HOME, 4 threads for
every step and 8 for routing.

* Run 1, commit aa23018, 01:55 to 04:01 (126 minutes). The first start of
  this run, at 01:18, was stopped during its detailed route by a command of
  ours that matched its processes by name, and started again from scratch.
* Run 2, commit 84ad4dc with the ECO's skew step, fast-forwarded to 52a48b4
  during its clock tree stage (the far clock pin step, read only by the
  ECO). It was stopped before its ECO when the same ECO, tried on run 1's
  database, failed on SRAM input hold (runs/onelayout-3.rst).
* Run 3, commit 4828b54, 04:18 on: run 1's flow with the far clock pin
  step in the ECO. Its routed database before the ECO is run 1's.
* Run 4, commit d302f34, the next day from 07:47:47 to 09:46:54 (119
  minutes), not interrupted: the ECO's register hold repair and late-gate
  step (runs/onelayout-4.rst). A first start at 6020dca, 23 minutes
  earlier, was stopped by us in its detailed route once a trial of the same
  ECO had shown that its signoff/pending still listed the hold row, under
  which nothing would fail; d302f34 differs from it only in that file.

Run 4 is the release run. Its flow up to the ECO is run 3's, and it wrote
the same routed DEF (sha1 8c4df437...). Sign-off passes at both periods,
``--release`` included, and every own check passes except the floorplan
check's utilization, so release 1.5 is not fully signed off (see Open).

Run 4
-----

Synthesis ended at 07:49, placement at 07:53, the tree at 07:58, global
route at 08:07, detailed route at 08:25, the ECO's first round at 08:39 and
its second at 08:48; the two sign-off runs and the own checks followed, and
the margin check ended at 09:46. The ECO (``make eco``):

* round 1: 7 delay cells at SRAM inputs under 60 ps; no register input
  under 30 ps; no cell resized for setup (+0.256 ns at the slow corner
  before and after); two spare flops and the two ring registers
  ``segment[75]`` and ``[76]`` moved to nearer clock leaves; one
  ``sg13g2_buf_2`` cut in front of each of eight event FIFO word gates;
* round 2: one delay cell at an SRAM input (``A_ADDR[0]`` of lane 0's bank,
  58 ps), ``eco_hold_register_2_0`` and ``_2_1`` at the three ring hold
  register inputs that the clock pin moves had taken to -0.023 ns, and one
  antenna diode;
* ``ECO PASS``: the worst SRAM input hold 0.0606 ns at the fast corner in
  both modes; no open net in the extraction.

The final database: 6_final.def sha1
1c239957e2e0b91776f57ad2c593f7faebd6e17a, 6_final.v
9690696ad4315aeb3f9ee19a33a09701881ac3ae, 6_final.gds
7b697b89fe0f08ff58beb11ccb7afb1bcbddcf8c. The ECO trial of
runs/onelayout-4.rst wrote the same DEF and netlist.

Sign-off, both periods on that database:

.. code-block:: text

   SIGNOFF PASS porthole_rx_dual_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS porthole_rx_dual_140: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone without the lock folder beside it, and
record because the run writes the record (``--record``); ``--release``
judges both.

The own checks and the margin:

.. code-block:: text

   FAIL  utilization              54.9% of 2278.08 x 1413.72 um (cells 1143956 um2, macros 623167 um2), target 52 +- 2
   check_floorplan: FAIL, 1 items
   SCAN PASS
   XPROP PASS
   === own checks at 160 MHz (clk_dsp 6.25 ns)
   clocks: clk_dsp  func  slow   both       8669     2.385  0.543    2.70/0.60
   CLOCKS PASS
   SEEDS PASS
   SEEDS PASS
   === own checks at 140 MHz (clk_dsp 7.143 ns)
   clocks: clk_dsp  func  slow   both       8669     2.385  0.543    2.70/0.60
   CLOCKS PASS
   SEEDS PASS
   SEEDS PASS
   setup slack, func, slow corner: 0.256 ns (at least 0.100)
   buffer chains within 0.30 ns of 0.256 ns: 0
   MARGIN PASS

``make signoff`` therefore ended with exit status 2, on the floorplan check
alone. The two ``SEEDS PASS`` of each grade are stop_restart with seeds 2
and 3 on the routed netlist and with seeds 1 to 3 on the RTL, at that
grade's period.

``signoff run --release`` on both configurations, in the same clone on the
same database, once ``make signoff`` had ended (the 140 MHz run five
minutes after the 160 MHz one):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_dual_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS porthole_rx_dual_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

They took 22.9 and 21.7 minutes. signoff/pending holds only the
floorplan check's row, which is the project's own and not sign-off's.

Targets side by side
--------------------

Release 1.3's figures are from ``make signoff`` at 8331626 (its database
equals release 1.3's), release 1.4's from ``make signoff-160`` at 91bf730
(runs/release-1.4.rst), and release 1.5's from run 4; sign-off's unless
named.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (140 MHz)
     - Release 1.4 (160 MHz)
     - Release 1.5 at 160 MHz
     - Release 1.5 at 140 MHz
   * - Setup, slow corner (func / shift)
     - >= 0; 1.5's hand-off margin +0.10 at 160 MHz
     - +0.638 / +2.733 ns
     - +0.025 / +2.489 ns
     - +0.256 / +2.784 ns
     - +1.149 / +3.684 ns
   * - Hold, fast corner
     - >= 0
     - +0.021 ns
     - +0.036 ns
     - +0.035 ns
     - +0.035 ns
   * - SRAM input hold, fast (make eco)
     - 30 ps
     - 60.0 ps
     - 60.6 ps
     - 60.6 ps
     - the same
   * - Clock insertion, slow (make check-clocks)
     - 2.7 ns
     - clk_dsp 2.245
     - clk_dsp 2.278
     - clk_dsp 2.385
     - the same
   * - clk_dsp skew, slow (make check-clocks)
     - 0.6 ns
     - 0.331 (registers), 0.920 with the SRAMs
     - 0.452 with the SRAMs
     - 0.543 with the SRAMs
     - the same
   * - Skew of the other clocks
     - 0.8 ns
     - met
     - met
     - clk_adc 0.514, clk_ring 0.462, clk_sys 0.027
     - the same
   * - Clock edges, typical
     - 150 ps
     - 115.2 ps
     - 144.3 ps
     - 138.1 ps
     - 138.1 ps
   * - clk_dsp reset release, recovery (make check-clocks)
     - one period
     - met
     - +1.863 ns
     - +2.482 ns
     - +3.375 ns
   * - Workload power, typical
     - 80 mW; 91 mW
     - 75.50 mW
     - 77.88 mW
     - 81.13 mW
     - 79.85 mW
   * - Static IR drop
     - 3%
     - 0.074%
     - 0.089%
     - 0.103%
     - 0.092%
   * - Frame cycles
     - 270
     - 263
     - 263
     - 263
     - 263
   * - Stop-restart, seeds 1 to 3, RTL and netlist
     - zero errors
     - pass
     - pass
     - pass
     - pass
   * - Coverage; mutants
     - 90%; bars of the limits
     - 99.5/98.7%; 90/85%
     - 99.5/98.7%; 86.7/80%
     - 99.5/98.7%; 86.7/80%
     - 99.5/98.7%; 90/85%
   * - Buffer chains near the worst slack (place, tree, GRT, route, ECO)
     - none
     - not counted
     - 0, 0, 1, 3, 4
     - 0, 0, 0, 0, 0
     - the same layout
   * - Utilization, placed / routed
     - near 52%
     - 52.0% / 54.1%
     - 52.6% / 55.6%
     - 54.9% / 57.8%
     - the same layout
   * - Outline, pins, order, LEF abstract
     - release 1.3's
     - 2,298.24 x 1,436.40 um, 122 pins
     - the same
     - the same
     - the same
   * - DRC, LVS, antenna, layers
     - 0, match
     - met
     - met
     - met
     - met

Power by group
--------------

.. list-table:: Workload power at the typical corner, run 4 (mW)
   :header-rows: 1

   * - Group
     - 160 MHz
     - 140 MHz
   * - Clock trees
     - 19.20
     - 17.98
   * - Flip-flops
     - 32.87
     - 31.44
   * - Macros
     - 20.43
     - 21.82
   * - Other logic
     - 8.63
     - 8.61
   * - Total (goal)
     - 81.13 (91)
     - 79.85 (80)

Macro power is higher at 140 MHz than at 160 MHz, as in run 1; the cause
was not looked into. Power at 140 MHz is 0.15 mW under its goal: the one
layout holds more logic than release 1.3's (79.85 against 75.50 mW).

Worst paths
-----------

runs/release-1.5-paths.txt holds the worst path of each class at 160 MHz,
setup and hold, on run 4's sign-off database and parasitics. The worst
setup class is the 256x48 SRAM read into its registers (+0.256 ns, 444
endpoints under 3 ns), then the frame counter (+0.374 ns, finding R5), the
derotator (+0.430 ns), the lanes (+0.494 ns) and the FFT (+0.522 ns). The
worst hold path is the scan input to an event FIFO word (+0.035 ns),
then a ring segment (+0.048 ns) and the SRAM inputs (+0.061 ns).

Earlier release runs
--------------------

Run 1
~~~~~

Sign-off gave the same verdict at both periods: every check passed except
the clock edge check, at two ring registers.

.. code-block:: text

   FAIL  clocks       26 of 28 items passed
           fail slew/func/typ_1p20V_25C: 324.13 ps (at most 150), u_ring.segment[76]$_DFF_PN0_/CLK; 2 of 9961 pins over
   SIGNOFF FAIL porthole_rx_dual_160 (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL porthole_rx_dual_140 (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks:

.. code-block:: text

   FAIL  utilization              54.9% of 2278.08 x 1413.72 um (cells 1143956 um2, macros 623167 um2), target 52 +- 2
   check_floorplan: FAIL, 1 items
   SCAN PASS
   XPROP PASS
   === own checks at 160 MHz (clk_dsp 6.25 ns)
   clocks: FAIL clk_dsp func slow: skew 0.620 ns over 0.6 ns (latest u_event_fifo.g_word[9].word_data[46]$_DFF_P_/CLK, earliest u_correlator.g_lane[1].u_lane.data_sign[0]$_DFF_P_/CLK)
   CLOCKS FAIL
   SEEDS PASS
   SEEDS PASS
   === own checks at 140 MHz (clk_dsp 7.143 ns)
   clocks: FAIL clk_dsp func slow: skew 0.620 ns over 0.6 ns (...)
   CLOCKS FAIL
   SEEDS PASS
   SEEDS PASS
   setup slack, func, slow corner: 0.256 ns (at least 0.100)
   buffer chains within 0.30 ns of 0.256 ns: 0
   MARGIN PASS

The two ``SEEDS PASS`` of each grade are stop_restart with seeds 2 and 3 on
the routed netlist and with seeds 1 to 3 on the RTL, at that grade's period.

Figures of run 1 (sign-off unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz
     - 140 MHz
   * - Setup, slow corner, function mode
     - +0.256 ns
     - +1.149 ns
   * - Hold, fast corner
     - +0.035 ns
     - +0.035 ns
   * - Workload power, typical corner
     - 81.18 mW (goal 91): clock trees 19.24, flip-flops 32.87, macros
       20.43, other logic 8.63
     - 79.89 mW (goal 80): clock trees 18.02, flip-flops 31.44, macros
       21.82, other logic 8.61
   * - Static IR drop
     - 0.103% (1.24 mV)
     - 0.092% (1.10 mV)
   * - Clock edges, typical corner
     - 324 ps at two ring registers (limit 150)
     - the same
   * - clk_dsp skew, SRAMs counted (make check-clocks)
     - 0.620 ns (limit 0.6)
     - the same
   * - Frame cycles
     - 263
     - 263
   * - Utilization
     - 54.9% placed (check_floorplan), 57.8% routed
     - the same database
   * - Coverage; mutants
     - 99.5% lines, 98.7% branches; 86.7% and 80%
     - 99.5%, 98.7%; 90% and 85%
   * - Buffer chains near the worst slack
     - 0
     - 

Power at 140 MHz is 0.11 mW under its goal: the one layout holds more logic
than release 1.3's (see Open items).

Run 3
~~~~~

The ECO's far clock pin step moved ``u_ring.segment[75]`` and ``[76]`` to
``clknet_5_18__leaf_clk_ring_regs`` (243 and 252 um away), and sign-off's
clock edge check passed (28 of 28). The move put the two registers on an
earlier leaf than the holding registers that they feed, and sign-off's
hold check failed at three clk_ring endpoints at the fast corner, in both
modes and at both periods (the hold paths do not depend on clk_dsp's
period):

.. code-block:: text

   PASS  clocks       28 of 28 items passed
   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.023084 ns (at least 0), u_ring.segment[75]$_DFF_PN0_/Q to u_ring.hold_threshold[0]$_DFF_PN0_/SCD; 3 of 20472 endpoints miss, by 0.04726 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.023095 ns (at least 0), u_ring.segment[75]$_DFF_PN0_/Q to u_ring.hold_threshold[0]$_DFF_PN0_/SCD; 3 of 20472 endpoints miss, by 0.04729 ns in all

.. code-block:: text

   SIGNOFF FAIL porthole_rx_dual_160 (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The three are ``segment[75]`` to ``hold_threshold[0]`` (-0.023 and
-0.021 ns) and ``segment[76]`` to ``hold_threshold[1]`` (-0.004 ns). The
ECO moved the clock pins after its hold repair, which covers the SRAM
inputs only, so nothing repaired them. Every other check of the 160 MHz run
passed, as in run 1. The own checks gave the same results as run 1:
floorplan utilization FAIL, scan and four-state reset PASS, clk_dsp skew
0.620 ns FAIL at both periods, stop_restart PASS at both periods, and
MARGIN PASS (+0.256 ns, no chain).

Run 3's ``make signoff`` ended after 118 minutes with exit status 2. Its
sign-off run at 140 MHz did not finish: the kernel's out-of-memory killer
stopped it (exit 137) after its equivalence check, and also stopped the two
``signoff run --release`` runs (one for each configuration) that had been
started on the same database beside it. Four sign-off runs, the own checks
and a CI run on one machine were more than its 47 GB; this was our
scheduling, not a fault of the tools. Sign-off's ``slack`` and ``clocks``
groups were then run alone at 140 MHz on run 3's database (``--only
slack,clocks``): setup +1.149 ns, hold -0.023 ns at the same three paths,
and the clock groups' 28 checks passed.

.. code-block:: text

   FAIL  slack        37 of 39 items passed
   PASS  clocks       28 of 28 items passed
   SIGNOFF FAIL porthole_rx_dual_140 (not signed off): 1 passed; failed: slack; not run: ...

No ``--release`` run of runs 1 to 3 finished. runs/signoff.csv now holds
run 4's figures at both periods.

Releases 1.3 and 1.4
--------------------

``make signoff-1.3`` and ``make signoff-1.4`` were each run in full on a
clean clone of commit fb55923 (empty build folder and HOME), beside the one
layout's runs:

* ``make signoff-1.3``: 129 minutes, exit status 0, SIGNOFF PASS
  (porthole_rx_metal, 30 checks) and every own check passing; the metal
  ECO's 6_final.def and 6_final.v have sha1 be78d551c5a76b73b32483a4547badfdadd6b993
  and 6c9dc9bc61f55a5a388627f24c1d2aaf16e6b39f, release 1.3's.
* ``make signoff-1.4``: SIGNOFF PASS (porthole_rx_160, 28 checks) and
  every own check passing; the ECO's 6_final.def and 6_final.v have sha1
  94714b17d72737a8f4aaa5233e26057af5cbb8b7 and
  d7de3c4d3d34bb9ac99af5f974b25d1b55a95420, those of release 1.4's own
  release run.

After fb55923 the one file that those builds read and that changed is
``flow/eco.tcl``, whose new step runs only with ``PRX_ECO_CLOCK_SLEW_NS``
set, which only ``flow/dual.mk`` sets. The ECO stages of both releases were
run again with commit 4828b54's file on the same clones' routed databases
(``make eco``, ``make check-base`` and ``make metal-eco`` for release 1.3,
22 minutes; ``make eco VARIANT=grade160`` for release 1.4, 24 minutes).
Both passed their ECO checks (ECO PASS), ``check-base`` gave ``OK`` for
release 1.2's DEF and netlist, and the final databases have the same sha1
as above: be78d551... and 6c9dc9bc... for release 1.3, 94714b17... and
d7de3c4d... for release 1.4.

Run 4's commit changes ``flow/eco.tcl``, ``flow/eco_slack.tcl`` and the
Makefile's ECO targets again; their new code runs only with
``PRX_ECO_REGISTER_HOLD_NS`` (which the Makefile sets for the ``dual``
variants alone) or ``PRX_ECO_SKEW_NS`` (set only in ``flow/dual.mk``). The
ECO stages of both releases were run once more with these files (commit
6020dca, whose flow is d302f34's), in a scratch clone on copies of the same
routed databases: ``make eco VARIANT=base`` (11.5 minutes), ``make
check-base`` and ``make metal-eco`` (8.5 minutes) for release 1.3, and
``make eco`` for release 1.4's variant (18.3 minutes). All three gave ECO
PASS, ``check-base`` gave ``OK``, and the sha1 of the final DEF and netlist
are again be78d551... and 6c9dc9bc... (release 1.3) and 94714b17... and
d7de3c4d... (release 1.4).

Views
-----

``make views`` on run 4's database (its clone, 8.7 minutes, after ``make
signoff``) wrote one GDS, LEF abstract, netlist and SPEF for each corner,
and the SDC of both modes and the Liberty of every corner for each grade
(``_160`` and ``_140``). All four SDCs read back into fresh sessions with
the delivered netlist with 0 of 479 lines of timing differing, and the pin
order check passed (122 pins on the north edge in the order of the Ports
table). The LEF abstract is byte-equal to release 1.3's (sha1
ef9947eb85b8bd011f40f2b2d21a278e3761042c, the same as release 1.4's and
run 1's). ``routed_dual_eco.png`` is run 4's layout (``make
picture-dual``).

CI
--

``.ci/run`` on a clean clone of d302f34 with an empty HOME: 6 passed, 0
failed, in 16 minutes (model, function checks with the 160 MHz
configuration, release 1.3's placement with its checks, the early sign-off
run, and the planted faults of the floorplan and margin checks), and again
at 07ec91b, the records' commit (15 minutes). It had passed in the same way
at 51a841d and cb66978.

Open
----

* Utilization: 54.9% at placement against the floorplan check's 52 +- 2
  (runs/onelayout-4.rst has the four syntheses tried and the cause). It
  is the one row of signoff/pending.
* Power at 140 MHz is 0.15 mW under its 80 mW goal, and macro power is
  higher at 140 than at 160 MHz; the second was not looked into.
* The SRAM clock step at the tree stage measures its lead from a spare
  flop as the latest sink (2.414 ns against 2.345 ns for the latest
  working register).
* The late-gate step and the register hold repair were tried on run 3's
  database and ran in run 4; neither has a planted-fault test of its own,
  since both are flow steps whose result sign-off and ``make
  check-clocks`` judge.
