# porthole-rx

porthole-rx is the burst receiver of a positioning chip that ranges off
low-orbit satellite bursts. It splits the 16 MS/s complex ADC stream into 32
channels of 500 kHz with a polyphase FIR and a 32-point FFT, removes each
channel's predicted Doppler with a chirp NCO, correlates every channel against
the unique word that a burst preamble repeats four times, and reports each
burst as a 64-bit event record on an AXI4-Stream port. It is one flat block,
`porthole_rx`, on IHP SG13G2, with nine SRAM macros and four clocks
(clk_dsp, clk_adc, clk_sys, clk_ring) in two modes (func, shift). One
layout serves two speed grades, clk_dsp at 140 MHz and at 160 MHz.

![routed layout of release 1.5, the one layout for both grades](runs/routed_dual_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and ring registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status: Release 1.5

Release 1.5 is one layout of release 1.3's RTL (`revision` reads 1),
outline, pins and pin order, signed off unchanged at clk_dsp 6.25 ns
(160 MHz) and 7.143 ns (140 MHz) (runs/release-1.5.rst). It is closed at
6.25 ns with the arithmetic mapped as prefix adders and Booth multipliers,
the repair at global route sizing without buffering, the frame counter and
the derotator's frame tag placed beside their control, and the SRAM clocks
up to 0.55 ns ahead of the latest register (runs/onelayout-1.rst to
onelayout-3.rst). Its post-route ECO also repairs hold at register inputs
and takes delay buffers out in front of late clock gates
(runs/onelayout-4.rst). `make signoff` builds it and signs it off at both
periods; `make signoff-1.3` and `make signoff-1.4` rebuild the earlier
releases.

Sign-off passes at both periods: `make signoff` on a clean clone of
d302f34 (run 4) gave **SIGNOFF PASS** for
`signoff/porthole_rx_dual_160.toml` and `porthole_rx_dual_140.toml` (28
checks each) on one database, `signoff run --release` on both
configurations gave **SIGNOFF PASS** (29 checks each, record included),
and the margin and chain check passed. Of the own checks, scan, four-state
reset, clocks with the SRAMs counted and the seeds passed at both periods,
but the floorplan check **fails on utilization** (54.9% placed against 52
+- 2), so `make signoff` ends with exit status 2. Release 1.5 is therefore
not fully signed off by the project's rule, which needs every own check
too; utilization stays open in signoff/pending. The figures below are run 4's.

| Target | Limit | 160 MHz | 140 MHz | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV | >= 0; hand-off margin +0.10 ns at 160 MHz | +0.256 ns (func), +2.784 ns (shift) | +1.149 ns, +3.684 ns | sign-off slack, check_margin.py |
| Hold, fast corner | >= 0; SRAM inputs 30 ps | +0.035 ns; SRAM inputs +0.061 ns | the same | sign-off slack, make eco |
| Buffer chains near the worst slack | none | 0 at placement, tree, global route, route and ECO | the same layout | flow/buffer_chains.tcl |
| Clock insertion, slow | 2.7 ns | clk_dsp 2.385, clk_ring 2.028 | the same | make check-clocks |
| Clock skew, slow | clk_dsp 0.6 ns with the SRAMs, others 0.8 | clk_dsp 0.543, clk_adc 0.514, clk_ring 0.462, clk_sys 0.027 | the same | make check-clocks |
| Clock edges, typical corner | 150 ps | 138.1 ps | the same | sign-off clocks |
| Recovery; release in one period | met | dsp +2.482 ns in 6.25 | +3.375 ns in 7.143 | make check-clocks |
| Workload power, typical | 91 mW; 80 mW | 81.13 mW | 79.85 mW | sign-off power, goals |
| Static IR drop | 3% | 0.103% | 0.092% | sign-off ir |
| Frame cycles | 270 | 263 | 263 | bench |
| Stop-restart, seeds 1 to 3 | zero errors | pass (RTL and routed netlist) | pass | bench, gatesim, check-seeds |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 | 99.5/98.7%; 86.7/80% | 99.5/98.7%; 90/85% | sign-off |
| Outline, pins, order; LEF | release 1.3's | 2,298.24 x 1,436.40 um, 122 pins | the same | check_floorplan, sign-off |
| Utilization | 52% (check: 52 +- 2 placed) | **54.9% placed**, 57.8% routed | the same layout | check_floorplan, sign-off |
| DRC, LVS, antenna, layers | 0, match | met | met | sign-off |

Closed in release 1.5: the chains of single-load buffers (none at any
stage, against release 1.4's 1 to 4), the hand-off margin (+0.256 ns at
160 MHz, the SRAM reads now the worst class), the butterfly's and the frame
counter's ripples (mapped as prefix adders), clk_dsp's skew with the SRAMs
counted (0.543 ns at both periods, against release 1.3's 0.920 ns), and the
clock edge and hold misses of the first and third release runs.

Open (signoff/pending and runs/release-1.5.rst):

- Utilization is 54.9% at placement against the floorplan check's 52 +- 2,
  in release 1.3's outline, so the die area is release 1.3's. The
  wrapped-operator synthesis holds 77,375 um2 more logic than release
  1.3's. Four mappings of the logic around the operators were tried; the
  only one that reaches 54.0% (ABC's area script) takes the frame counter
  back to -0.72 ns at the tree stage, and the same script with the
  timing-critical units kept on the delay script places at 55.7%
  (runs/onelayout-4.rst). CI places
  release 1.3's layout, as in release 1.4.
- Power at 140 MHz is 0.15 mW under its 80 mW goal.
- ABC aborts (return code 134) while mapping the top module in the wrapped
  synthesis. It does so after writing its result, in an assertion of its
  own `&verify`; Yosys reads the result, and sign-off's equivalence proves
  the netlist against the RTL.
- The SRAM clock step measures its lead from the latest clk_dsp sink at the
  tree stage, which is a spare flop (2.414 ns against 2.345 ns for the
  latest working register).
- Carried over from release 1.3: T1, T6, `drop_write` coverage, the drop
  flag's edge, clock gating, DRT-1010, ECO wire spacing, two mutants, the
  last stop's error charge and the bench's time under load.

## Release 1.4 (the 160 MHz grade)

At release 1.4's commit the two targets named below were `make signoff`
(release 1.3) and `make signoff-160`; they are now `make signoff-1.3` and
`make signoff-1.4`.

Release 1.4 is commit 91bf730: a second speed grade of the same block,
clk_dsp at **160 MHz (6.25 ns)**, in a layout of its own built from
synthesis at that period (runs/release-1.4.rst). It has release 1.3's RTL
(`revision` reads 1 in both grades), outline, pins, pin order and every
other clock, mode and budget. The 140 MHz grade stays release 1.3, built
and signed off by `make signoff` as before.

- `make signoff-160` on a clean clone with an empty build folder built the
  grade (variant `grade160`), its post-route ECO (`grade160_eco`) and ran
  the grade's sign-off (`signoff/porthole_rx_160.toml`) with every own
  check: **SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt, levels,
  faults and record not applicable), and every own check passed.
- `signoff run signoff/porthole_rx_160.toml --release` on the same database:
  **SIGNOFF PASS** (29 checks, record among them).
- `make signoff` on a clean clone of 8331626: **SIGNOFF PASS** (30 checks)
  on a database whose DEF and netlist equal release 1.3's by sha1, and every
  own check passed.

The grade's clone started at 8331626 and was fast-forwarded once, during
its global route, to 91bf730, whose only flow change is in the post-route
ECO, which ran later (runs/release-1.4.rst). Release 1.3's run was on a
clone of 8331626; the file that differs at 91bf730 changes only code that
the 140 MHz grade does not run.

The two grades side by side (140 MHz: release 1.3's database as `make
signoff` rebuilt it at 8331626; 160 MHz: the grade's release run;
runs/release-1.4.rst has every row with its source):

| Target | Limit | 140 MHz (release 1.3) | 160 MHz (release 1.4) | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV | >= 0, both modes | +0.638 / +2.733 ns | +0.025 / +2.489 ns | sign-off slack (func / shift) |
| Hold, fast corner | >= 0, both modes | +0.021 ns | +0.036 ns | sign-off slack |
| Recovery, removal; release in one cycle | met | met | met (dsp recovery +1.863 ns at 6.25 ns) | sign-off, make check-clocks |
| Crossing and reset port bounds | under one clk_dsp period | 7.0 ns | 6.1 ns | sign-off constrained |
| Clock insertion (slow) | 2.7 ns | clk_dsp 2.245 | clk_dsp 2.278 | make check-clocks |
| Clock skew | clk_dsp 0.6 ns, others 0.8 | clk_dsp 0.331 (registers) | clk_dsp 0.452 with the SRAMs counted | make check-clocks |
| Clock edges (typical) | 150 ps | 115.2 ps | 144.3 ps | sign-off clocks |
| SRAM input hold (fast) | 30 ps | 60.0 ps | 60.6 ps | make eco |
| Workload power (typical) | 80 mW; 91 mW | 75.50 mW | 77.88 mW | sign-off power, goals |
| Static IR drop | 3% | 0.074% | 0.089% | sign-off ir |
| Frame cycles | 270 | 263 | 263 | bench |
| Stop-restart | zero errors, RTL and netlist, seeds 1 to 3 | pass | pass at 6.25 ns | bench, gatesim, make check-seeds |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 | 99.5/98.7%; 90/85% | 99.5/98.7%; 86.7/80% | sign-off |
| Outline, pins, order | release 1.3's | 2,298.24 x 1,436.40 um, 122 pins | the same | check_floorplan, sign-off |
| Utilization | near 52% | 52.0% placed, 54.1% routed | 52.6% placed, 55.6% routed | check_floorplan, sign-off |
| DRC, LVS, layers | 0, match, Metal2-5 and TopMetal1 | met | met | sign-off |
| Spare cells | release 1.2's rule | 44 groups | 45 groups, same rule and kinds | spare_cells.txt |

How the grade closes (runs/speed-1.rst, runs/grade160-1.rst to
runs/grade160-3.rst): release 1.3's layout missed 6.25 ns by 0.255 ns on
173 endpoints, through drive-1 cells on heavy nets and rebuffer chains.
The grade synthesizes at 6.25 ns, holds every net's edge to 0.6 ns in the
flow, moves the idle handshake's AND tree under its pins (synthesis put
the late `idle_req` at its far end), delays the SRAM clocks to within
0.45 ns of the latest register so that clk_dsp's skew with the SRAMs counted
meets 0.6 ns, and moves clock leaf buffers that the tree builder legalized
across a macro row to their registers. Its post-route ECO repairs SRAM
input hold, sizes and swaps inputs for setup on the extracted wires, holds
SRAM input edges to the macros' limit, mirrors a spare cell that the
router's wire left apart in extraction, and moves far spare flops to a
nearer clock leaf.

Closed: the 160 MHz grade at its targets (above), with its own sign-off
configuration and power goal, `make signoff-160` and `make views-160`;
release 1.3 unchanged.

Open, none of them a sign-off item (signoff/pending is empty):

- The grade's setup margin is small: +0.025 ns at the slow corner. Its
  worst path is the FFT butterfly's ripple carry into `a_write_data[11]`,
  which also runs through ten rebuffers in a row from the flow's repair at
  global route; a second path (crossbar frame history to a lane's report,
  +0.22 ns) has fifteen. Removing the chains at global route was tried
  and made setup worse and stopped the router (runs/grade160-2.rst); they
  are listed, not mended.
- The SRAM read paths gave up most of their early clock for the skew
  target: +0.13 ns at worst at 6.25 ns where release 1.3's layout had
  +0.76 ns (runs/grade160-2.rst).
- The spare cells follow release 1.2's rule (about 1% of placed cells),
  which gives 45 groups for the grade's cells, not 44.
- The router wrote one spare tie net whose extraction leaves a pin apart
  although the shapes touch; routing it again gave the same wire. The ECO
  mirrors that spare buffer in place so that the new route reaches it from
  the other side (`scripts/spef_opens.py` finds such nets; the cause in the
  router or the extractor was not found).
- 13 spare flops take their clock from a nearer leaf in the ECO, and the
  idle handshake's logic is placed by a script after global placement,
  since synthesis does not see `idle_req`'s late arrival.
- Release 1.3's clk_dsp skew with its SRAM clock pins counted is 0.920 ns
  (runs/speed-1.rst); release 1.3's own target counted registers only and
  it is unchanged.
- Carried over from release 1.3: T1 (revision at bits 80:77 and short
  loads), T6 (a flagged record lost uncounted on an event FIFO clear),
  `drop_write` sweeps only an idle drop at the nominal period, the drop
  flag's 0.785 ns edge, clock gating not done, DRT-1010, ECO wire spacing
  next to clock wires, two mutants without a specification-backed test,
  stop_restart charging an error to the last stop, and the bench's time
  under load.

## Release 1.3 (the 140 MHz grade)

Release 1.3 is commit a15e362: release 1.2's layout with two functional
changes made in metal and vias alone, using two of release 1.2's spare
cells (runs/release-1.3.rst, runs/metal-eco-1.rst, runs/metal-eco-2.rst).

- The drop flag (record bit 58) is also set on the first record written
  after a partial frame was dropped, not only after a lost record.
- Ring status bits 80:77 read `revision` = 1 (0 in releases 1.0 to 1.2).

The RTL of release 1.3 is rtl/ (commit 82fa6da). The base layers are still
built from release 1.2's RTL, whose four changed files stay in
eco/release-1.2/rtl. `make signoff` on a clean clone with an empty build
folder rebuilt release 1.2's signed-off database exactly (the same DEF and
netlist as release 1.2's own run, `make check-base`), patched it with
`make metal-eco`, and the sign-off run of signoff/porthole_rx_metal.toml
gave **SIGNOFF PASS** (30 checks passed, frozen, equiv, rtl, faults and the
goals among them; lock, rebuilt, levels and record not applicable). The
top-level `make` of that run was stopped by mistake during the hold ECO,
which ran on to its end, and the recipe's remaining steps then ran in the
same clone, in order, from a script (runs/release-1.3.rst).
`signoff run signoff/porthole_rx_metal.toml --release` on the same database
gave **SIGNOFF PASS** (31 checks, record among them). That configuration includes release 1.2's and adds a
`[frozen]` table against release 1.2's database (ports, pins, pin order,
outline, base layers, clock tree, TopMetal1 and TopVia1 kept; no cell added,
removed, moved or resized), and proves the patched netlist against release
1.3's RTL and its synthesis. The project's own checks passed on the patched
database. The figures below come from that run unless another source is
named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Drop flag and revision (release 1.3's change) | drop_flag fails on release 1.2, both runs pass on 1.3 | drop_flag fails on release 1.2's RTL and routed netlist (flag 0 after a clk_adc stop and an idle handshake, revision 0); drop_flag and drop_write pass on release 1.3's RTL and routed netlist | make check-drop-flag |
| Metal ECO against release 1.2's database | ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and TopVia1 kept; no cell added, removed, moved or resized | all kept, 0 cells added, removed, moved or resized, 12 nets rerouted; the 154 clock nets with a rule keep their wires as written | sign-off frozen check and goals |
| Equivalence | patched netlist equal to release 1.3's RTL and its synthesis | 9,910 registers' next states proved against the synthesis; rtl check passes; a wrong patch (one spare input on the wrong net) fails equiv | sign-off equiv, rtl and faults checks |
| Masks | metal and via layers only | Metal1 to Metal5 and Via1 to Via4 change; every layer below Metal1, Cont, TopVia1 and TopMetal1 unchanged | make check-masks |
| Workload power, typical corner | at most 80 mW | 75.5 mW (release 1.2: 75.5): clock trees 16.2, flip-flops 31.2, macros 21.8, other logic 6.3 | sign-off power check and goals |
| clk_dsp period, slow corner with OCV | 7.143 ns, setup and hold slack >= 0 | setup +0.638 ns (slow), hold +0.021 ns (fast), function mode; shift +2.733 and +0.021 ns; the patched paths +0.976 ns setup and +0.186 ns hold at worst | sign-off slack check, make metal-eco |
| Hold at the SRAM inputs (ECO target) | at least 30 ps at the fast corner, both modes | 60.0 ps worst of 841 inputs, each input as in release 1.2 | make metal-eco (scripts/check_eco.py) |
| Frame cycles | at most 270 | 263 | bench workload run |
| Floorplan | 1.6:1 at 52% | 2,298.24 x 1,436.40 um die, 1.600:1; 52.0% placed, 54.1% routed | check_floorplan, sign-off goals |
| Pins | north edge, neighbours' order | all 122 on the north edge in order, Metal4; LEF abstract equal to release 1.2's | check_floorplan, make views, make compare-lef, sign-off frozen check |
| Layers | signals Metal2 to Metal5, grid on TopMetal1 | met; routing, antenna, grid, DRC (0) and LVS pass | sign-off |
| Clock insertion delay | at most 2.7 ns | clk_dsp 2.245 ns; clk_adc 1.327, clk_sys 0.694, clk_ring 1.806 (slow corner, both modes), as in release 1.2 | make check-clocks |
| Clock skew | 0.6 ns clk_dsp, 0.8 ns others | clk_dsp 0.331 ns; clk_adc 0.206, clk_sys 0.027, clk_ring 0.301, as in release 1.2 | make check-clocks |
| Clock edges | 150 ps at every clock pin (typical corner) | worst 115.2 ps | sign-off clocks check |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over | sign-off electrical check |
| Resets | recovery and removal met, release in one cycle | met in both modes at both corners; each release reaches its whole domain within one period | sign-off slack check, make check-clocks |
| I/O budgets | per the locked limits | sdc, constrained and exceptions checks pass; port skew 0.125 ns | sign-off |
| Static IR drop | 3% per rail | 0.07% (0.89 mV), fed over the TopMetal1 pin shapes | sign-off ir check |
| Stop-restart | zero errors, RTL and routed netlist | zero errors on every clock, stimulus seeds 1 to 3, with bit 58 of every record judged by the new rule (seed 1: 49 judged, 0 undecided) | bench, gatesim, make check-seeds |
| Coverage | 90% lines and branches | 99.5% lines, 98.7% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 | 90% and 85%; six survivors analysed in tb/README.rst | sign-off mutants check |

What changed from release 1.2:

- RTL: `frame_lost` sets the drop flag beside a lost record, and the ring
  loads `revision` above the status (runs/rtl-freeze.rst).
- Layout: a spare nand2 drives the drop flag's set term from the lost-record
  and dropped-frame nets, and a spare mux2 loads 1 into status bit 77 at an
  update. The old nor2b of bit 77 is cut loose and tied. 12 nets are routed
  again; no cell, fill cell or clock wire moved. The masks to be cut again
  are Metal1 to Metal5 and Via1 to Via4 (`make check-masks`); every layer
  below Metal1, the contacts, TopVia1 and TopMetal1 are unchanged.
- Bench: every run judges bit 58 by the new rule (records that it cannot
  decide are counted), the ring monitor checks the revision, and two runs
  outside sign-off's twelve, `drop_flag` and `drop_write`, fail on release
  1.2 and pass on 1.3 (`make check-drop-flag`).
- The hand-off views come from the patched database; the LEF abstract equals
  release 1.2's (`make compare-lef`).

Closed: everything closed for release 1.2, and the change request of
release 1.3 in metal, with the review of the change (doc/design_review.rst,
T1 to T7).

Open, none of them a sign-off item (signoff/pending is empty):

- The change request fixes `revision` at bits 80:77. A controller that
  loaded settings with fewer than 152 shifts, relying on the zero status
  field (as the bench did with 77), now sends a read-only update (T1). The
  interface requires full loads; the field was not moved.
- A flagged record that an event FIFO clear (`rst_sys_n`) discards is lost
  without a count, so software reads the counters after its own
  `rst_sys_n` (T6). No run covers it.
- `drop_write` sweeps only a partial frame dropped by `idle_req` across a
  write; a record lost at a full FIFO or an input FIFO clear in the cycle
  of a write is not checked. The bench's write windows were measured at the
  nominal clk_dsp period.
- The drop flag's nand2 is 530 um from the buf_1 that drives
  `record_lost_n`, which now sees a 0.785 ns edge at the slow corner (limit
  2.5 ns) with 2.35 ns of setup slack on its paths; no spare buffer was put
  in.
- Carried over from release 1.2: register clock gating is not done (up to
  8.7 mW, runs/power-1.rst); the router's DRT-1010 reader fault; ECO wires
  may pass clock wires at the layer's own spacing; two mutants without a
  specification-backed test; stop_restart charges an error to the last
  stop; the twelve sign-off runs take 34 of the 40 s allowed on a quiet
  machine (41 s in release 1.3's sign-off run, beside CI and the views,
  which the check notes without failing); hold slack down to 21 ps at
  scan_in[3].

## Releases

| Release | Commit | Layout | Verdicts | Record |
|---|---|---|---|---|
| 1.5 (both grades, one layout) | d302f34 (run 4) | dual with its post-route ECO (runs onelayout-1 to -4) | sign-off SIGNOFF PASS at 160 and 140 MHz, `--release` SIGNOFF PASS for both; not fully signed off: the own floorplan check misses utilization (54.9%) | runs/release-1.5.rst |
| 1.4 (160 MHz grade) | 91bf730 | grade160 (runs grade160-1 to -3) with its post-route ECO | `make signoff-160` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.4.rst |
| 1.3 | a15e362 | release 1.2's, with the metal ECO | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.3.rst |
| 1.2 | 8edae5f | route-8 with the hold ECO | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.2.rst |
| 1.1 | e5bed51 | route-6 with the hold ECO (eco-1) | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.1.rst |
| 1.0 | 36fea10 | route-6 | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS | runs/release-1.0.rst |

Releases 1.3 (140 MHz) and 1.4 (160 MHz) build from the current commit
(`make signoff-1.3` and `make signoff-1.4`, runs/release-1.5.rst) and from
their own commits. Releases 1.0 to 1.2 stay buildable
from their commits. Release 1.2's
`make signoff` builds route-8 and its hold ECO, which release 1.3's own
`make signoff` rebuilds too, from eco/release-1.2/rtl. Release 1.1's
`make signoff` rebuilds route-6 and its ECO (eco-1), and release 1.0's
rebuilds route-6 and signs off the flow's own database, whose SRAM inputs
have down to 12 ps of hold slack at the fast corner.

## Test command

`make ci` is the test command that CI runs (`.ci/run`). It runs the reference
model's self-checks, `signoff run signoff/porthole_rx_dual_160.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement of release 1.3's layout with its constraint, macro, supply and
floorplan checks (`make ci-flow`), `signoff run --early` on that placed
database, the floorplan check against planted bad inputs and the margin
check against planted bad inputs. It ends with a line `N passed, N failed`.

`make signoff` builds release 1.5 from a clean checkout: the wrapped-operator
synthesis (`make dual-netlist`), the one layout (variant dual) to GDS, its
post-route ECO (`make eco VARIANT=dual`), both sign-off runs
(`signoff/porthole_rx_dual_160.toml` and `porthole_rx_dual_140.toml`, with
`--record`, five minutes apart) and beside them the own checks: floorplan,
scan and four-state reset once, then at each period clocks with the SRAM
clock pins counted and stop_restart on the routed netlist (seeds 2 and 3)
and on the RTL (seeds 1 to 3), and at the end the hand-off margin and the
buffer chains on the routed database (`make check-margin`). It takes about
two hours. `make views` writes the one layout's views with each grade's SDC
and Liberty, and `make compare-lef-dual` holds its LEF abstract against
release 1.3's. The paragraphs below describe `make signoff-1.3` (release
1.3's former `make signoff`) and `make signoff-1.4`.

`make signoff-1.3` rebuilds the base layers from a clean checkout to GDS (release
1.2's RTL), runs the hold ECO (`make eco`, which times every SRAM input in
both modes on the extracted layout, repairs those under 60 ps and holds the
result to 30 ps with `scripts/check_eco.py`), checks that this database
equals release 1.2's (`make check-base`), synthesizes release 1.3's RTL
(`make synth-rtl`), runs the metal ECO (`make metal-eco`, which also times
the patched paths and every SRAM input again), then the whole sign-off of
the metal ECO's configuration (`signoff/porthole_rx_metal.toml`) with
`--record`, and the project's own checks: the changed masks (`make
check-masks`), the drop flag's directed runs on both releases (`make
check-drop-flag`), floorplan, pins and layers (`make check-floorplan`), scan
shift through all eight chains (`make check-scan`), the four-state reset run
(`make check-xprop`), clock insertion and skew per clock and reset release
for all four resets in both modes at both corners (`make check-clocks`), and
the stop_restart run on the routed netlist with stimulus seeds 2 and 3
(`make check-seeds`). It takes about two and a half hours (124
minutes for release 1.3) and is not part of CI. `make signoff-1.4` builds the 160 MHz grade from a clean checkout: the
flow (variant grade160) to GDS, its post-route ECO (`make eco
VARIANT=grade160`: SRAM input hold as above, and in the grade's first round
setup sizing and input swaps, SRAM input edges, open nets and spare flop
clocks), the sign-off run of `signoff/porthole_rx_160.toml` with
`--record`, and the own checks on the ECO's database at 6.25 ns: floorplan,
scan, four-state reset, clocks (with the SRAM clock pins counted in
clk_dsp's skew) and stop_restart with seeds 2 and 3 on the routed netlist
and 1 to 3 on the RTL. `make views-1.4` writes the grade's views and `make
compare-lef-160` holds its LEF abstract against release 1.3's. `make views-1.3` builds the
hand-off views from the metal ECO's database, including the pin order file
and its check against the interface, `make compare-lef` holds its LEF
abstract to release 1.2's, and `make check-faults` shows the project's own
checks failing on planted bad inputs.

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
| constraints/ | SDC for the func and shift modes, clk_dsp's period from `PRX_DSP_PERIOD_NS` (7.143 ns when unset) |
| flow/ | ORFS configuration and the floorplan, pin, grid, scan, clock and repair hooks |
| scripts/ | the project's own checks and the CI script |
| signoff/ | sign-off configurations (the part every grade shares; release 1.5's one layout at 160 and 140 MHz; release 1.3's with its hold ECO's and metal ECO's; release 1.4's), the locked limits and the open items |
| designs/ | the 160 MHz grade's design file (clk_dsp at 6.25 ns, the same RTL, bench and runs) |
| eco/ | release 1.2's versions of the RTL files that release 1.3 changed, which the base layers are built from, and the checksums of release 1.2's database |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | the record of flow runs, with report excerpts and layout pictures |
