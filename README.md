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

## Status: Release 1.1

Release 1.1 is commit e5bed51 (RTL of commit 6fb0c81, unchanged since release
1.0). It is release 1.0's layout, route-6, with a hold ECO at the SRAM inputs
on the routed database (runs/eco-1.rst), and a stronger stop_restart run.
`make signoff` on a clean clone of it with an empty build folder rebuilt
route-6 exactly, the ECO stage repaired it, and the sign-off run of the
ECO's configuration, which also compares the ECO's database with route-6,
gave **SIGNOFF PASS** (29 checks passed, frozen among them; lock, rebuilt,
levels, faults and record not applicable). The project's own checks passed on the ECO's database: floorplan, scan shift through all eight chains, four-state reset, clock insertion and skew, reset release for all four resets, and stop_restart with stimulus seeds 2 and 3. `signoff run
signoff/porthole_rx_eco.toml --release` on the same database gave
**SIGNOFF PASS** (runs/release-1.1.rst). The figures below come from eco-1, the database of
that `make signoff` (runs/eco-1.rst, runs/signoff.csv), unless another
source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | setup +0.545 ns (slow), hold +0.040 ns (fast), function mode; shift +2.843 and +0.040 ns | sign-off slack check |
| Hold at the SRAM inputs (ECO target) | at least 30 ps at the fast corner, both modes | 61.8 ps worst of 841 inputs (route-6: 12.3 ps); no endpoint under 40.5 ps in sign-off's timing | make eco (scripts/check_eco.py), sign-off slack check |
| ECO against route-6 | ports, pins, pin order, outline, clock tree, placement and logic kept | all kept; 31 delay cells added, 0 removed, resized or moved; 42 nets of route-6 with changed wires, none a clock net (sign-off counts 213 with rule marks and new nets) | sign-off frozen check, runs/eco-1.rst |
| Frame cycles (most cycles of any stage per frame) | at most 270 | 263 (two lanes would give 272) | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die (3,301,192 um2, goal at most 3,310,000), 1.600:1; 51.8% placed, 56.0% routed | check_floorplan, sign-off goals |
| Pins | north edge, neighbours' order | all 122 on the north edge in order, Metal4 | check_floorplan, sign-off frozen check |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC (0) and LVS pass | sign-off |
| Clock insertion delay | at most 2.7 ns | clk_dsp 2.257 ns; clk_adc 1.306, clk_sys 0.677, clk_ring 1.904 (slow corner, both modes) | make check-clocks |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 0.355 ns; clk_adc 0.202, clk_sys 0.025, clk_ring 0.393 | make check-clocks |
| Clock edges | 150 ps at every clock pin (typical corner) | worst 134.9 ps | sign-off clocks check |
| Slew, capacitance, fanout | Liberty's limits | no pin over | sign-off electrical check |
| Resets | recovery and removal met, release in one cycle | met in both modes at both corners; each release reaches its whole domain (793, 188, 21 and 405 reset pins) within one period, worst recovery slack 2.707 ns (rst_dsp_n) | sign-off slack check, make check-clocks |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass; port skew 0.169 ns | sign-off |
| Static IR drop | 3% per rail | 0.13% (1.56 mV), fed over the TopMetal1 pin shapes | sign-off ir check |
| Power | workload figure | 93.7 mW at the typical corner over the workload run | sign-off power check |
| Stop-restart | zero errors, RTL and routed netlist | zero errors on every clock, 16 stops per clock with work in flight in at least 11 of 16 (clk_adc) and 13 (clk_sys), 64 stops within 24,771 clk_dsp cycles, RTL and routed netlist, stimulus seeds 1 to 3 (runs/stop-restart.rst) | bench, gatesim, make check-seeds |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85%; six survivors analysed in tb/README.rst | sign-off mutants check |

What changed from release 1.0:

- The ECO stage repairs on the routed database. Every SRAM input under
  60 ps of hold slack at the fast corner, in either mode, gets a delay cell
  in free sites beside its pin, and only the nets whose pins changed are
  routed again, with antenna repair after. Where the rerouting takes another
  input under 60 ps, a second round repairs it. Sign-off's frozen check
  holds ports, pins, pin order, outline, clock tree, placement and logic to
  route-6 (signoff/porthole_rx_eco.toml).
- The cause of DRT-1010: release 1.0's ECO stage extracted parasitics in
  the session that then routed, and extraction rewrites every net's wires in
  the database into an encoding that the router's reader mis-pairs at the
  zero-extension ends on SRAM pins and ports. Extraction now runs in a
  session of its own. The clock trees' double spacing, which the router
  cannot hold on reread Metal1 and which made it move clock nets, is relaxed
  to each layer's own spacing while the ECO routes (runs/eco-1.rst).
- The stop_restart run keeps records arriving through all 64 stops, counts
  per clock the stops that found work in flight and fails under 8 of 16,
  counts errors per clock, and fails when the stops take more than 50,000
  clk_dsp cycles (tb/README.rst, runs/stop-restart.rst).
- The specification records that two correlator lanes give 272 frame
  cycles, over the limit of 270, against 263 with four.

Closed: the specification and review table, the reference model, the full
RTL (frozen at 3edbd2f, with one change after freeze for the ring reset
after a multiple of 256 updates, runs/rtl-freeze.rst), the testbench (12
runs), constraints for both modes, the flow from synthesis to GDS with the
designed floorplan, grid, scan and clock trees (a clk_dsp trunk down the
middle channel with band taps, runs/cts-4.rst), the hold ECO on the routed
database, the crossing schemes of every clock-domain crossing, the
project's own checks, the integration notes, and CI.

Open, none of them a sign-off item (signoff/pending is empty):

- The router's reader still turns the wires that extraction rewrites into
  diagonal segments (DRT-1010). The flow no longer extracts in a session
  that routes, so it does not meet them, but a chip team's own ECO script
  that extracts first will (runs/eco-1.rst). Since a flow change avoids it,
  it is not listed as a tool item.
- While the ECO routes, the clock trees' rules keep each layer's own
  spacing, so a new wire may pass a clock wire closer than the trees'
  double spacing, and the router rewrites the 142 clock nets that carry a
  rule without their rule marks (their shapes are unchanged). The ECO also
  moved 14 neighbouring nets to clear its own violations.
- The hand-off views of release 1.1 have not been built: `make views`
  builds those of the flow's own database, route-6.
- Two surviving mutants have no test that the specification backs
  (tb/README.rst). The stop_restart run charges an error to the clock whose
  stop came last, which is not always its cause, and the twelve bench runs
  take 32 to 34 s of the 40 s that sign-off allows.
- The SRAM read registers are not held at the macro pins, as the plan has
  them; in route-5 one sat 265 um from its pin and its net went over the
  macro output's capacitance limit (runs/route-5.rst). route-6 meets the
  limit with a wider repair margin, not by placement.

## Releases

| Release | Commit | Layout | Verdicts | Record |
|---|---|---|---|---|
| 1.1 | e5bed51 | route-6 with the hold ECO (eco-1) | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.1.rst |
| 1.0 | 36fea10 | route-6 | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.0.rst |

Release 1.0 stays buildable from its commit: `make signoff` there rebuilds
route-6 and signs off the flow's own database, whose SRAM inputs have down
to 12 ps of hold slack at the fast corner.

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
two hours (115 minutes for release 1.1) and is not part of CI. `make views` builds the hand-off views,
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
