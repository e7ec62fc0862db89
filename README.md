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

## Status

The block is **not signed off**. The RTL is frozen at commit 3edbd2f
(runs/rtl-freeze.rst). route-4, the flow of commit 9366ca1 run from a clean
build folder, is routed to GDS at full size (LANES = 4, 57,567 placed and
61,898 routed cells, nine macros), and its whole sign-off run is recorded in
runs/signoff-2.rst and runs/signoff.csv: 27 checks pass, clocks and electrical are open, and the record check failed only on a pending row that the run made obsolete (removed since). The figures below
come from that run unless another run is named; runs/ has the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | met in both modes (flow report: setup +0.278 ns at slow, hold +0.001 ns at fast) | route-4, sign-off slack check |
| Frame cycles (most cycles of any stage per frame) | at most 270 | 263 | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die, 1.600:1; 51.8% placed, 56.1% routed | route-4, check_floorplan |
| Pins | north edge, neighbours' order | all 122 on the north edge in order | check_floorplan |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC, LVS and placement checks pass | route-4 sign-off |
| Clock insertion delay | at most 2.7 ns | clk_dsp 2.720 ns (open); clk_adc 1.31, clk_sys 0.99, clk_ring 2.00 | route-4, make check-clocks |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 0.724 ns (open); others 0.10 to 0.20 | route-4, make check-clocks |
| Clock edges | 150 ps at every clock pin (typical corner) | 14 of 9,894 pins over, worst 527 ps (open) | route-4 sign-off clocks check |
| Slew, capacitance, fanout | Liberty's limits | 20 pins over slew (worst 3.48 ns against 2.51), 19 over 300 fF, one clock buffer with 16 loads (open) | route-4 sign-off electrical check |
| Resets | recovery and removal met, release in one cycle | met in both modes at both corners; clk_dsp release reaches all 789 reset pins with 2.89 ns recovery slack | sign-off slack check, make check-clocks |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass | route-4 sign-off |
| Static IR drop | 3% per rail | passes, fed over the TopMetal1 pin shapes | route-4 sign-off ir check |
| Stop-restart | zero errors, RTL and routed netlist | zero errors, 16 stops per clock, on RTL and on the routed netlist from four starts (runs/stop-restart.rst) | bench stop_restart, sign-off gatesim |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85%; six survivors listed in tb/README.rst | sign-off mutants check |

Closed: the specification and review table, the reference model, the full
RTL (frozen), the testbench (12 runs, all passing), constraints for both
modes, the flow from synthesis to GDS with the designed floorplan, grid, scan
and clock trees, the crossing schemes of every clock-domain crossing, the
project's own scan, four-state and clock checks, and CI. Open, each with its
figure in signoff/pending: eleven band 1 to band 2 nets over the slew and
capacitance limits and one clock buffer over the fanout limit (the ECO stage
that repairs them, `make eco`, does not finish its routing yet), 14 clock
pins with slow edges where a tree branch crosses the macro rows, and the
clk_dsp insertion delay and skew (runs/cts-3.rst). The hand-off views
(`make views`) were built from route-4: GDS, LEF abstract, netlist, SPEF and Liberty for the slow, typical and fast corners (each Liberty in a session of its own), and the SDC of both modes.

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
