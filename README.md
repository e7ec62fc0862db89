# porthole-rx

porthole-rx is the burst receiver of a positioning chip that ranges off
low-orbit satellite bursts. It splits the 16 MS/s complex ADC stream into 32
channels of 500 kHz with a polyphase FIR and a 32-point FFT, removes each
channel's predicted Doppler with a chirp NCO, correlates every channel against
the unique word that a burst preamble repeats four times, and reports each
burst as a 64-bit event record on an AXI4-Stream port. It is one flat block,
`porthole_rx`, on IHP SG13G2 at 140 MHz, with nine SRAM macros and four clocks
(clk_dsp, clk_adc, clk_sys, clk_ring) in two modes (func, shift).

![routed layout](runs/routed_base.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and ring registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status: Release 1.0

Release 1.0 is commit 36fea10 (RTL of commit 6fb0c81). `make signoff` on a
clean clone of it with an empty build folder (route-6) built the block to
GDS, its ECO stage found nothing to repair, and the whole sign-off run gave
**SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt, levels, faults and record not applicable). The project's own checks passed: floorplan, scan shift through all eight chains, four-state reset, clock insertion and skew, reset release for all four resets, and stop_restart with seeds 2 and 3. `signoff run
--release` on the same database then gave **SIGNOFF PASS** as well
(runs/release-1.0.rst). The figures below come from route-6 (runs/route-6.rst,
runs/signoff.csv) unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | setup +0.553 ns (slow), hold +0.012 ns (fast), function mode; shift +2.843 and +0.012 ns | sign-off slack check |
| Frame cycles (most cycles of any stage per frame) | at most 270 | 263 | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die (3,301,192 um2, goal at most 3,310,000), 1.600:1; 51.8% placed, 55.9% routed | check_floorplan, sign-off goals |
| Pins | north edge, neighbours' order | all 122 on the north edge in order, Metal4 | check_floorplan, pin order file check |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC (0) and LVS pass | sign-off |
| Clock insertion delay | at most 2.7 ns | clk_dsp 2.257 ns; clk_adc 1.306, clk_sys 0.677, clk_ring 1.905 (slow corner, both modes) | make check-clocks |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 0.354 ns; clk_adc 0.202, clk_sys 0.025, clk_ring 0.395 | make check-clocks |
| Clock edges | 150 ps at every clock pin (typical corner) | worst 134.9 ps | sign-off clocks check |
| Slew, capacitance, fanout | Liberty's limits | no pin over | sign-off electrical check |
| Resets | recovery and removal met, release in one cycle | met in both modes at both corners; each release reaches its whole domain (793, 188, 21 and 405 reset pins) within one period, worst recovery slack 2.707 ns (rst_dsp_n) | sign-off slack check, make check-clocks |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass; port skew 0.169 ns | sign-off |
| Static IR drop | 3% per rail | 0.13% (1.56 mV), fed over the TopMetal1 pin shapes | sign-off ir check |
| Power | workload figure | 93.7 mW at the typical corner over the workload run | sign-off power check |
| Stop-restart | zero errors, RTL and routed netlist | zero errors, 16 stops per clock, RTL and routed netlist, stimulus seeds 1 to 3 (runs/stop-restart.rst) | bench, gatesim, make check-seeds |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85%; six survivors analysed in tb/README.rst | sign-off mutants check |

Closed: the specification and review table, the reference model, the full
RTL (frozen at 3edbd2f, with one change after freeze for the ring reset
after a multiple of 256 updates, runs/rtl-freeze.rst), the testbench (12
runs), constraints for both modes, the flow from synthesis to GDS with the
designed floorplan, grid, scan and clock trees (a clk_dsp trunk down the
middle channel with band taps, runs/cts-4.rst), the ECO stage's check of
the extracted layout, the crossing
schemes of every clock-domain crossing, the project's own checks, the
hand-off views with the pin order file and the integration notes, and CI.

Open, none of them a sign-off item (signoff/pending is empty):

- A routing ECO does not finish on this design. The ECO stage checks the
  extracted layout and found nothing to repair in route-6, but where it has
  to route (route-5), the router stops on its own non-orthogonal wires at
  the SRAM pin edges (DRT-1010), and removing those nets' wires too left
  over 400,000 violations (runs/route-5.rst).
- Hold at the fast corner has 12 ps to spare, on an SRAM data input.
- Two surviving mutants have no test that the specification backs, and the
  bench does not fail by itself when the stop-restart stops take more than
  50,000 clk_dsp cycles (tb/README.rst, runs/stop-restart.rst).
- The SRAM read registers are not held at the macro pins, as the plan has
  them; in route-5 one sat 265 um from its pin and its net went over the
  macro output's capacitance limit (runs/route-5.rst). route-6 meets the
  limit with a wider repair margin, not by placement.

## Test command

`make ci` is the test command that CI runs (`.ci/run`). It runs the reference
model's self-checks, `signoff run signoff/porthole_rx.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its
constraint, macro, supply and floorplan checks (`make ci-flow`), `signoff run
--early` on the placed database, and the floorplan check against planted bad
inputs. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the ECO
stage (`make eco`, which checks the extracted layout and repairs only what
it finds), then the whole sign-off with `--record` on the database that the
ECO stage leaves, and the project's own checks: floorplan, pins and layers
(`make check-floorplan`), scan shift through all eight chains (`make
check-scan`), the four-state reset run (`make check-xprop`), clock insertion
and skew per clock and reset release for all four resets in both modes at
both corners (`make check-clocks`), and the stop_restart run on the routed
netlist with stimulus seeds 2 and 3 (`make check-seeds`). It takes about two
hours and is not part of CI. `make views` builds the hand-off views,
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
