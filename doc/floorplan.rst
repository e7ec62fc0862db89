porthole_rx floorplan
=====================

The block is one flat core with its nine SRAM macros in four rows. Every macro
has its pins on one long edge, and each row turns that edge towards a band of
logic: row 1 and row 3 face south, row 2 and row 4 face north. Metal1 to
Metal4 are blocked over the macros, so signals cross a macro row only through
its channels. The figures below come from ``flow/geometry.tcl``,
``flow/config.mk`` and the run place-3, and those of the clock trees from
route-4.

Size
----

We size the core from the placed cell area, because that is what the 52%
utilization target is held to (``scripts/check_floorplan.py``, 52 +- 2%).
The tree, hold and repair buffers then add about 5 points, so the routed
block sits near 56% (see Clock trees and the runs table).

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - macros
     - 623,167
     - LEF sizes: 236.80 x 118.78, 596.48 x 118.78, three of
       784.48 x 64.36 and four of 784.48 x 118.78
   * - cells after synthesis
     - 835,779
     - ABC area script, synthesis buffers removed
   * - scan flops
     - 141,755
     - 9,766 flops at 14.5 um2 more each (sdfrbpq_1 for dfrbpq_1)
   * - tie cells
     - 8,891
     - 1,225 ties, one for up to 8 pins
   * - placement buffers
     - 47,619
     - port buffers and repair_design
   * - cells when placed
     - 1,033,531
     - place-3
   * - core
     - 3,220,567
     - (1,033,531 + 623,167) / 0.52 = 3,185,958, rounded up to whole rows and
       sites

The plan assumed 540,000 um2 of cells. The RTL has 9,766 flops, which alone
take 620,000 um2 as scan flops, so the core is 1.42 times the planned
1,900 x 1,190 um.

The core is 374 rows of 3.78 um by 4,746 sites of 0.48 um, 2,278.08 x
1,413.72 um. The die adds 10.08 um (21 sites) on the east and west sides and
11.34 um (3 rows) on the north and south, which keeps the core on the track
grid, and comes to 2,298.24 x 1,436.40 um, 1.600:1.

Rows and bands
--------------

Positions are in core coordinates (the core's lower left corner is at 10.08,
11.34 on the die).

.. list-table::
   :header-rows: 1

   * - North to south
     - y (um)
     - Height (um)
     - Contents
   * - interface band
     - 1,324.60
     - 89.12
     - capture and input FIFO west, clock control in the middle, ring and
       event FIFO east
   * - macro row 1, pins south
     - 1,205.82
     - 118.78
     - delay line and coefficients west of the trunk channel, derotator state
       east of it
   * - band 1
     - 854.38
     - 351.44
     - FIR, FFT, derotator
   * - macro row 2, pins north
     - 790.02
     - 64.36
     - FFT buffers A and B
   * - back-to-back channel
     - 768.94
     - 21.08
     - a placement blockage, since no pin faces it
   * - macro row 3, pins south
     - 650.16
     - 118.78
     - history banks 0 and 1
   * - band 2
     - 118.78
     - 531.38
     - the four lanes and the crossbar staging
   * - macro row 4, pins north
     - 0
     - 118.78
     - history banks 2 and 3, on the core's south edge

Band 2 gets 60% of the height left over, since the lanes and the crossbar hold
about twice the registers of the FIR, FFT and derotator. Every macro position
is snapped to the row grid, which moves the bands by up to 2 um.

Across the core, the trunk channel is 60.32 um wide and centred on the die
(its middle at x 1,139.04 in the core). The west macros of rows 2 to 4 end at
its west side and the east macros start at its east side, which leaves 324.5
um west of them and 324.3 um east of them; the east part is the crossbar
channel, which the plan asks to be about 230 um. In row 1 the coefficients end
at the trunk channel, 10 um east of the delay line, and the delay line starts
265.8 um from the core's west edge, which is row 1's west channel. The
derotator state starts at the trunk channel's east side.

Rows of cells stop 8 um short of every macro, which keeps the pin edge clear
for the router.

The derotator state in row 1 is a 64x64, 54 um shorter than the delay line
and the coefficients beside it, and it sits on the row's lower edge. The
pocket above it is a placement blockage: cells placed there reach band 1
only round the macro's ends, and in the first routed run the derotator logic
that had landed there missed setup by 2 ns on 700 um detours.

Pins
----

All 122 ports are on Metal4 on the north edge, in the order of the interface's
Ports table. Buses run from their top bit, west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - x on the die (um)
     - Pitch (um)
   * - ADC
     - 110 to 370
     - 10
   * - clock controller, clk_dsp first
     - 1,149 to 1,179
     - 10
   * - test
     - 1,209 to 1,294
     - 5
   * - controller fabric
     - 1,349 to 1,885
     - 8
   * - ring
     - 1,929 to 1,969
     - 10

clk_dsp sits at the middle of the north edge, over the trunk channel, and the
order of the neighbours is kept.

Power grid
----------

Metal1 rails (0.44 um) run along the cell rows. TopMetal1 straps, 2.2 um wide
at a pitch of 75.6 um, connect to them and are the block's supply pins.
Each macro gets Metal5 straps, VDD and VSS pairs of 1.6 um at a pitch of
15 um, joined to its Metal4 supply pins and to the TopMetal1 straps above. A
macro's VDDARRAY pins cover only its array part, 18.9 um of a 64x64, and the
15 um pitch leaves a whole VDD strap over that part in either orientation.
Nothing is drawn on TopMetal2.

Scan
----

Flops are swapped for scan flops after floorplanning and stitched after global
placement, one domain per chain. Chains 0 to 4 split the clk_dsp flops into
five vertical stripes of equal count; each runs south through the west half of
its stripe and back north through the east half, so both ends come back
towards the scan pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in place-3
   * - 0 to 4
     - clk_dsp
     - 1,694 or 1,695 each
   * - 5
     - clk_adc
     - 795
   * - 6
     - clk_sys
     - 93
   * - 7
     - clk_ring
     - 406

Clock trees
-----------

Each clock has its own tree, built by the flow's tree builder and finished
in ``flow/post_cts.tcl``. Liberty's fanout limit of 8 binds the tree, so leaf
clusters hold at most 8 sinks, and every tree buffer is a sg13g2_buf_16.
Branches get a buffer every 200 um: a buffer costs about 0.1 ns at the slow
corner, while 200 um of Metal3 or Metal4 costs a few ps.

clk_dsp enters at the middle of the north edge, over the trunk channel. A
buf_16 20 um under the pin drives the trunk down the channel to the tree's
centre, because the port's driver (a buf_2 in the SDC) would lose 0.4 ns on
that wire. Below the centre, the ungated registers have one tree, and each
clock gate (sg13g2_slgcp_1 behind ``prx_clock_gate``, test enable on
``scan_en``) starts a tree of its own. The gated units are the FIR (625
registers), the FFT (581), the derotator (1,000), each lane (967), the
configuration shadows, the sixteen event FIFO words and the eight input
FIFO words. A gate whose loads lie 50 um or more away gets a buf_16 beside
it, since the gate itself has the weakest drive in the library.

The tree builder balances the gated branches against the ungated registers
with chains of delay buffers, and counts the SRAMs' internal clock delay,
which their Liberty timing already holds, so it overshoots by up to 1.4 ns.
``flow/clock_balance.tcl`` cuts each chain back until the registers behind it
arrive no later on average than the registers that no chain delays. Chains
that lead only to SRAMs are removed, so the SRAMs are clocked early by their
branch's depth. That is the planned early clock for the macros' input hold
(design review R12), and their read data gains the same time.

.. list-table:: Clock trees of route-4, slow corner, function mode
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion (ns)
     - Skew (ns)
     - Limit (ns)
   * - clk_dsp
     - 8,600
     - 2.720
     - 0.724
     - 2.7 and 0.6
   * - clk_adc
     - 795
     - 1.313
     - 0.187
     - 2.7 and 0.8
   * - clk_sys
     - 93
     - 0.985
     - 0.100
     - 2.7 and 0.8
   * - clk_ring
     - 406
     - 2.004
     - 0.201
     - 2.7 and 0.8

Insertion is the latest arrival at a register's clock pin and skew the spread
of the arrivals, both with the SDC's derates (``make check-clocks``, on the
extracted layout). The nine SRAMs' latest arrival is 2.10 ns. clk_dsp misses
both limits: its latest registers sit behind the configuration shadow's gate
on delay buffers that the balance step kept, and the record cts-3 in runs/
gives the change that follows.

The tree builder puts clk_dsp's first buffer at the centre of its sinks
(1,473, 877 um on the die, in band 1), and the root buffer's wire reaches it
from the pin over the trunk channel, the only gap in macro row 1 near the
pin.

The clk_dsp reset synchronizer is not held at the middle of the die, as the
plan has it: the placer puts it in the interface band above the trunk
channel (1,191, 1,361 um). Its release is a buffered tree that the flow's
repair builds from there, and it reaches all 789 reset pins of clk_dsp with
2.89 ns of recovery slack at the slow corner in function mode (5.21 ns at the
fast corner).
