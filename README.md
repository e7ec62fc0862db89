# porthole-rx

porthole-rx is the burst receiver of a positioning chip that ranges off
low-orbit satellite bursts. It splits the 16 MS/s complex ADC stream into 32
channels of 500 kHz with a polyphase FIR and a 32-point FFT, removes each
channel's predicted Doppler with a chirp NCO, correlates every channel against
the unique word that a burst preamble repeats four times, and reports each
burst as a 64-bit event record on an AXI4-Stream port. It is one flat block,
`porthole_rx`, on IHP SG13G2 at 140 MHz, with nine SRAM macros and four clocks
(clk_dsp, clk_adc, clk_sys, clk_ring) in two modes (func, shift).

![routed layout](runs/routed_base_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and ring registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status: Release 1.2

Release 1.2 is commit 8edae5f (RTL of commit 6fb0c81, unchanged since
release 1.0; the testbench and its cases are the locked copies, unchanged).
It is release 1.1's design with the clock trees sized to their loads, which
takes the workload power from 93.7 to 75.5 mW, with spare cells for
metal-only changes, the SRAM read registers at their macro pins, and the
hand-off views built from the signed-off database. `make signoff` on a
clean clone of it with an empty build folder built route-8, the ECO stage
repaired it, and the sign-off run of the ECO's configuration gave **SIGNOFF
PASS** (29 checks passed, frozen and the power goal among them; lock,
rebuilt, levels, faults and record not applicable). The project's own
checks passed on the ECO's database: floorplan, scan shift through all
eight chains, four-state reset, clock insertion and skew, reset release
for all four resets, the ECO's 30 ps at the SRAM inputs, and stop_restart
with stimulus seeds 2 and 3. `make views` built and read back every view.
`signoff run signoff/porthole_rx_eco.toml --release` on the same database
gave **SIGNOFF PASS** (30 checks, record among them; runs/release-1.2.rst). The figures below come from
that `make signoff` (route-8; runs/release-1.2.rst, runs/signoff.csv)
unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Workload power, typical corner | at most 80 mW (the project's goal, 15% under release 1.1) | 75.5 mW (release 1.1: 93.7): clock trees 16.2, flip-flops 31.2, macros 21.8, other logic 6.3 | sign-off power check and goals |
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | setup +0.640 ns (slow), hold +0.021 ns (fast), function mode; shift +2.733 and +0.021 ns | sign-off slack check |
| Hold at the SRAM inputs (ECO target) | at least 30 ps at the fast corner, both modes | 60.0 ps worst of 841 inputs, 14 delay cells for 20 inputs | make eco (scripts/check_eco.py) |
| ECO against the flow's database | ports, pins, pin order, outline, clock tree, placement and logic kept | all kept; 14 cells added, 0 removed, resized or moved, 34 nets rerouted; the 154 clock nets with a rule keep their wires as first written | sign-off frozen check, make eco |
| Frame cycles | at most 270 | 263 | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die, 1.600:1; 52.0% placed, 54.1% routed | check_floorplan, sign-off goals |
| Pins | north edge, neighbours' order | all 122 on the north edge in order, Metal4 | check_floorplan, make views, sign-off frozen check |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC (0) and LVS pass | sign-off |
| Clock insertion delay | at most 2.7 ns | clk_dsp 2.245 ns; clk_adc 1.327, clk_sys 0.694, clk_ring 1.806 (slow corner, both modes) | make check-clocks |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 0.331 ns; clk_adc 0.206, clk_sys 0.027, clk_ring 0.301 | make check-clocks |
| Clock edges | 150 ps at every clock pin (typical corner) | worst 115.2 ps | sign-off clocks check |
| Slew, capacitance, fanout | Liberty's limits | no pin over | sign-off electrical check |
| Resets | recovery and removal met, release in one cycle | met in both modes at both corners; each release reaches its whole domain within one period | sign-off slack check, make check-clocks |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass; port skew 0.125 ns | sign-off |
| Static IR drop | 3% per rail | 0.07% (0.89 mV), fed over the TopMetal1 pin shapes | sign-off ir check |
| Stop-restart | zero errors, RTL and routed netlist | zero errors on every clock, stimulus seeds 1 to 3 (runs/stop-restart.rst has the run's design) | bench, gatesim, make check-seeds |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85%; six survivors analysed in tb/README.rst | sign-off mutants check |

What changed from release 1.1 (runs/power-1.rst, runs/cts-5.rst,
runs/route-7.rst, runs/release-1.2.rst):

- Every clock buffer is sized for its load after the tree is built
  (`flow/clock_sizing.tcl`): the smallest drive that holds a 130 ps edge at
  the slow corner, buf_8 at least above the leaves to keep the insertion
  delay, from the leaves up. The tree balance uses buf_2, and a clock
  gate's output gets a buffer sized for its load. At global route, clock
  buffers whose loads see over 150 ps on the router's wires move up one
  size. The clock trees went from 34.3 to 16.2 mW.
- 572 spare cells in 44 groups across the bands and the trunk channel,
  off the scan chains, with their flops clocked and held in reset
  (doc/floorplan.rst, Spare cells).
- The 444 SRAM read registers are placed at their A_DOUT pins, within
  21 um (doc/floorplan.rst, SRAM read registers).
- The ECO stage gives each group of nearby SRAM inputs its own delay cell
  and puts the clock nets' wires back as first written, so they keep their
  rule's marks. `make views` builds from the ECO's database.
- Sign-off's configuration carries the power goal of 80 mW.

Closed: everything listed as closed for release 1.1, and in this release
the power goal, spare cells, the read registers at the macro pins, the
views of the signed-off database, and the clock nets' rule marks after the
ECO.

Open, none of them a sign-off item (signoff/pending is empty):

- Register clock gating is not done. The RTL workload shows 120 groups of
  16 bits or more loading in under 30% of cycles (up to 8.7 mW), but gates
  added by synthesis took clk_dsp's insertion to 3.6 ns and its skew to
  1.05 ns before routing; they need gates at the leaves (runs/cts-5.rst).
- The router's reader still turns wires that extraction rewrites into
  diagonal segments (DRT-1010); the flow does not extract in a session that
  routes (runs/eco-1.rst).
- While the ECO routes, the clock rules keep each layer's own spacing, so a
  new wire may pass a clock wire closer than the trees' double spacing.
- Two surviving mutants have no test that the specification backs
  (tb/README.rst). The stop_restart run charges an error to the clock whose
  stop came last, which is not always its cause, and the twelve bench runs
  take 32 to 34 s of the 40 s that sign-off allows.
- The worst hold slack fell from 40 to 21 ps (scan_in[3] into a frame
  counter flop, function mode, fast corner); it is met, with less room.

## Releases

| Release | Commit | Layout | Verdicts | Record |
|---|---|---|---|---|
| 1.2 | 8edae5f | route-8 with the hold ECO | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.2.rst |
| 1.1 | e5bed51 | route-6 with the hold ECO (eco-1) | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.1.rst |
| 1.0 | 36fea10 | route-6 | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.0.rst |

Releases 1.0 and 1.1 stay buildable from their commits. Release 1.1's
`make signoff` rebuilds route-6 and its ECO (eco-1), and release 1.0's
rebuilds route-6 and signs off the flow's own database, whose SRAM inputs
have down to 12 ps of hold slack at the fast corner.

## Test command

`make ci` is the test command that CI runs (`.ci/run`). It runs the reference
model's self-checks, `signoff run signoff/porthole_rx.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its
constraint, macro, supply and floorplan checks (`make ci-flow`), `signoff run
--early` on the placed database, and the floorplan check against planted bad
inputs. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the hold
ECO (`make eco`, which times every SRAM input in both modes on the extracted
layout, repairs those under 60 ps and holds the result to 30 ps with
`scripts/check_eco.py`), then the whole sign-off of the ECO's configuration
(`signoff/porthole_rx_eco.toml`) with `--record` on the ECO's database, and
the project's own checks: floorplan, pins and layers (`make
check-floorplan`), scan shift through all eight chains (`make
check-scan`), the four-state reset run (`make check-xprop`), clock insertion
and skew per clock and reset release for all four resets in both modes at
both corners (`make check-clocks`), and the stop_restart run on the routed
netlist with stimulus seeds 2 and 3 (`make check-seeds`). It takes about
one and a half to two hours (91 minutes for release 1.2) and is not part of CI. `make views` builds the hand-off views,
including the pin order file and its check against the interface, and `make
check-faults` shows the project's own checks failing on planted bad inputs.

## Tools

The project needs, on the machine: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), the IHP SG13G2
kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. Build products go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `porthole_rx` |
| tb/ | the top-level testbench `porthole_rx_tb` and its runs |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/ | generated cases, and planted faults for the project's own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the floorplan, pin, grid, scan, clock and repair hooks |
| scripts/ | the project's own checks and the CI script |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | the record of flow runs, with report excerpts and layout pictures |
