power-1: where the power of release 1.1 goes, and the plan
=========================================================

Release 1.1 (eco-1) takes 93.7 mW over the workload's sample stream at the
typical corner, by sign-off's power check on the released database. This
record breaks that figure down and sets out the changes that followed, each
with the saving we expected before making it. Every figure here is read
from release 1.1's sign-off run (``make signoff`` on a clean clone of
e5bed51) unless a line says otherwise.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Clock trees (buffers and gates)
     - 22.9
     - 11.4
     - 34.3
   * - Flip-flops
     - 30.4
     - 0.7
     - 31.2
   * - SRAM macros
     - 21.8
     - 0.1
     - 21.9
   * - Other logic
     - 2.1
     - 4.2
     - 6.3
   * - Total
     - 77.2
     - 16.5
     - 93.7

Leakage is 17 uW. A flip-flop takes 3.1 uW when its clock runs on every
cycle, nearly all of it on the clock pin, so the flip-flops' share follows
how often their clocks run, not how often they load.

By unit
-------

Flat synthesis leaves the combinational cells without their unit's name, so
only flip-flops, macros and gates are charged to units below. The clock
trees are a line of their own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flops (mW)
     - Macros (mW)
     - Total (mW)
   * - clock trees (2,440 cells)
     -
     -
     -
     - 34.33
   * - u_channelizer.u_fft
     - 579
     - 3.87
     - 7.93
     - 11.80
   * - u_channelizer.u_fir
     - 623
     - 4.14
     - 4.71
     - 8.84
   * - other logic, no unit name
     - 32
     - 0.10
     -
     - 6.40
   * - u_correlator.g_lane[0] to [3], each
     - 958
     - 3.18 to 3.25
     - 2.03
     - 5.21 to 5.28
   * - u_channelizer.u_derotator
     - 998
     - 2.81
     - 1.08
     - 3.89
   * - u_correlator.u_crossbar
     - 644
     - 3.46
     -
     - 3.46
   * - u_busy_monitor
     - 138
     - 0.88
     -
     - 0.88
   * - u_frame_input
     - 228
     - 0.83
     -
     - 0.83
   * - all other units
     - 3,005
     - 2.20
     -
     - 2.20

The clock trees by level
------------------------

Every clock cell of the release is an sg13g2_buf_16, with an input of 17 fF
against 3.7 fF for a buf_4, and a buf_16 takes 0.077 pJ an edge inside
itself against 0.019 pJ for a buf_4 and 0.0097 pJ for a buf_2 (typical
Liberty). The leaves carry 37 fF on average (22 fF of flip-flop clock pins
and 15 fF of wire), which a buf_4 drives with a 90 ps edge at the slow
corner. Levels are named after the flow's scripts: the trunk and band taps
of clock_trunk.tcl, the delay buffers that clock_taps.tcl puts in front of
early tree roots, and the tree builder's own levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Mean fanout
     - Own input (pF)
     - Pin load (pF)
     - Wire (pF)
     - Power (mW)
   * - trunk
     - 3
     - 5.0
     - 0.05
     - 0.26
     - 0.32
     - 0.18
   * - band and gate taps
     - 13
     - 1.0
     - 0.23
     - 0.23
     - 0.55
     - 0.42
   * - tap delay buffers
     - 140
     - 1.0
     - 2.43
     - 1.98
     - 0.44
     - 2.94
   * - tree builder's balance buffers
     - 2
     - 1.0
     - 0.04
     - 0.04
     - 0.07
     - 0.01
   * - tree levels above the leaves
     - 1,214
     - 3.9
     - 21.05
     - 44.84
     - 30.37
     - 11.98
   * - leaves
     - 1,004
     - 7.3
     - 17.41
     - 21.72
     - 15.03
     - 18.46
   * - clock gates (sg13g2_slgcp_1)
     - 47
     - 1.2
     - 0.24
     - 0.94
     - 0.13
     - 0.14
   * - SRAM clock buffers
     - 9
     - 1.1
     - 0.16
     - 0.04
     - 0.45
     - 0.21
   * - fanout splits
     - 8
     - 8.0
     - 0.14
     - 1.11
     - 0.33
     - 0.00

Two thirds of the tree levels' pin load is the input of the next level's
buf_16. The worst setup path of eco-1 passes three buf_16 in series on
about 18, 18 and 6 fF after a band tap, then the FFT's gate driving 55 fF
with a 354 ps edge at the slow corner.

How often registers load
------------------------

``scripts/register_activity.py`` runs the workload on the RTL with
Verilator (seed 1) to find the bench's own sample-stream window, then runs
it again on a word-level Yosys netlist of the same RTL with a counter on
every group of registers that shares a clock and an enable, on every clock
gate and on every SRAM's pins. The window is 4,259,357 to 4,903,837 ns,
90,225 clk_dsp edges and 320 frames. All 10,284 register bits fall into 799
groups, and each has a count. Mean load is per clk_dsp edge and weighted by
bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - Mean load
     - Its clock gate open
   * - u_event_fifo
     - 1,084
     - 0.024
     - 16 word gates, each open at most once
   * - u_channelizer.u_derotator
     - 1,005
     - 0.153
     - 0.468
   * - u_correlator.g_lane[0] to [3], each
     - 992
     - 0.152
     - 0.556
   * - u_channelizer.u_fft
     - 715
     - 0.540
     - 0.994
   * - u_channelizer.u_fir
     - 695
     - 0.518
     - 0.955
   * - u_correlator.u_crossbar
     - 644
     - 0.053
     - no gate
   * - u_input_fifo
     - 564
     - 0.050
     - 8 word gates, 0.124 of clk_adc each
   * - u_ring
     - 405
     - 0.033
     - hold 0, status 0.25 of clk_ring
   * - u_config
     - 338
     - 0.072
     - snapshot 0.018, shadow and settings 0
   * - u_frame_input
     - 228
     - 0.067
     - tag 0.0035
   * - u_busy_monitor
     - 138
     - 0.479
     - no gate

The unit gates already stop the event FIFO, the configuration copies and
the ring's holding registers. Inside the units that run, 120 groups of 16
bits or more load in under 30% of their clock's cycles, 4,593 bits in all.
The largest are the crossbar's two frame banks (152 bits each, loading in
0.2% of cycles on the free clk_dsp), each lane's peak queue (121 bits,
almost never), each lane's hold and report registers (73 and 61 bits,
2.8%), the crossbar's four staging entries (57 bits, 2.8%) and the
derotator's pipeline stages 3 and 4 (88 and 82 bits, 11%). Gating all 120
would save at most 8.7 mW of flip-flop clock power at 3.1 uW a flip-flop,
less the gates' own power.

SRAM selects
------------

Fractions are of each macro's own gated clock, over the same window.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Selected
     - Write
     - Read
     - Repeated reads
   * - FIR coefficients
     - 0.951
     - 0
     - 0.951
     - 0
   * - FIR delay line
     - 0.654
     - 0.119
     - 0.535
     - 0
   * - FFT buffer A, B (each)
     - 0.685
     - 0.343
     - 0.343
     - 0
   * - derotator state
     - 0.727
     - 0.242
     - 0.485
     - 0
   * - history bank, each lane
     - 0.917
     - 0.102
     - 0.815
     - 0

Every macro is selected exactly in the cycles that read or write it, an
idle unit's gate stops its macros' clocks, and no macro reads the address
of its previous access. The macros' 21.9 mW is therefore the cost of the
accesses that the frame schedule needs, and no select change is planned.

The plan
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Expected saving
     - Reason
   * - Clock buffers sized to their load and wire, leaves first
     - 14 mW in the leaves, 5 to 6 mW in the levels above
     - a buf_4 or buf_2 holds a 130 ps edge at a leaf's load, and a smaller
       next level lightens every level above it
   * - Tree balance by buf_2 chains instead of buf_16
     - 2.5 mW
     - a balance buffer drives one input, so its strength is wasted
   * - Each clock gate's output buffered for its load
     - small in power
     - the gate is a drive-1 cell, and the worst path's gate drove 55 fF
   * - Register clock gating of the groups above
     - up to 8.7 mW
     - 4,593 bits load in under 30% of cycles
   * - SRAM selects
     - none
     - already only on access, no repeated reads
   * - SRAM read registers at the macro pins
     - none in power
     - the floorplan plan has them there for the read path, and one was
       461 um from its pin after global placement

The clock changes come first, because they touch no function and their
saving alone should meet the 80 mW goal. Their trials and the routed
results are in :doc:`cts-5`, :doc:`route-7` and :doc:`release-1.2`
(75.5 mW).
