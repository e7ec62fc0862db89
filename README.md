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

The block is **not signed off**. It is routed to GDS at full size (LANES = 4,
57,555 placed cells at place-4, nine macros), and a whole sign-off run on the
routed database of route-2 is recorded in runs/signoff-1.rst; route-3 is the same
flow (commit ede9095) run again from scratch, and its slack, electrical and
clock figures come from a partial sign-off run. Figures name their run;
runs/ has the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | setup +0.107 ns at slow, hold +0.013 ns at fast, both modes | route-3 (flow of ede9095), sign-off slack check |
| Frame cycles (most cycles of any stage per frame) | at most 270 | 263 | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die, 1.600:1, 51.4% | place-3, check_floorplan |
| Pins | north edge, neighbours' order | all 122 on the north edge in order | check_floorplan |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC, LVS and placement checks pass | sign-off run of ede9095 |
| Clock insertion delay | at most 2.7 ns | clk_dsp 3.56 ns (open); clk_adc 1.40, clk_sys 1.25, clk_ring 2.22 | route-3 |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 1.15 ns (open); others 0.12 to 0.26 | route-3 |
| Resets | recovery and removal met | met in both modes at both corners | sign-off slack check |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass | sign-off run of ede9095 |
| Static IR drop | 3% per rail | passes, fed over the TopMetal1 pin shapes | sign-off ir check of ede9095 |
| Stop-restart | zero errors, RTL and routed netlist | zero errors on RTL (16 stops per clock) and on the routed netlist from four starts | bench stop_restart, sign-off gatesim of ede9095 |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85% | sign-off mutants check |

Closed: the specification and review table, the reference model, the full
RTL, the testbench (12 runs, all passing), constraints for both modes, the
flow from synthesis to GDS with the designed floorplan, grid, scan and
clock trees, and CI. Open, each with its figure in signoff/pending: crossings
not yet listed for the crossings check, three constant metric bits not yet
allowed, nets from band 1 to band 2 over the slew and capacitance limits, two clock pins over the 150 ps slew limit, and the clk_dsp insertion
delay and skew, and 62 registers that the rtl check could not pair with the
RTL. The kit's DRC passes (density not checked), and the run's power is 94.7 mW
(runs/signoff-1).

## Test command

`make ci` is the test command that CI runs (`.ci/run`). It runs the reference
model's self-checks, `signoff run signoff/porthole_rx.toml --only
lock,design,bench,mutants`, the flow from synthesis through placement with its
constraint, macro, supply and floorplan checks (`make ci-flow`), `signoff run
--early` on the placed database, and the floorplan check against planted bad
inputs. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (`make check-scan check-xprop
check-clocks check-floorplan`). It takes hours and is not part of CI.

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
