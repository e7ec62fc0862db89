cts-2: clock trees after balancing
==================================

The four trees are built by the flow's tree builder with leaf clusters of at
most 8 sinks and a buffer every 100 um on long segments, since Liberty's
fanout limit of 8 binds the tree as well. Every gated clock of clk_dsp (the
FIR, FFT, derotator, the four lanes, the configuration shadows, the event FIFO
words and the frame tag) gets a tree of its own below its gate. The post-tree
hook (``flow/post_cts.tcl``) then adds a root buffer, cuts back the delay
chains (``flow/clock_balance.tcl``), reads the SDC against the built tree and
repairs setup and hold in both modes at both corners.

cts-1, the tree as built
------------------------

The first tree ran on the place-4 netlist with the builder's defaults and
put clk_dsp's registers 2.65 to 3.70 ns behind the port at the slow corner.
The reports showed where the time went:

.. code-block:: text

   0.354  0.354 ^ clk_dsp (in)                        cap 0.181  slew 0.546
   0.281  0.635 ^ delaybuf_130_clk_dsp/X (sg13g2_buf_16)
   ...    (13 more delay buffers, 0.10 ns each)
   0.105  2.104 ^ clkbuf_regs_0_clk_dsp/X (sg13g2_buf_16)
   ...    (11 tree levels)
   3.881 ^ u_frame_input.frame_base[14]$_DFFE_PN0P_/CLK

There are two causes. The port, driven by the SDC's buf_2, drives the whole
wire from the pin at the north edge down to the tree's root in the middle of
the die, 0.35 ns with a 0.55 ns edge, and the root buffer loses another
0.2 ns on that edge. And the builder balances each gate's branch against the
ungated registers with chains of delay buffers, counting the SRAMs' internal
clock delay, which their Liberty timing already holds. It put 14 buffers
(1.4 ns) in front of the ungated registers, 13 in front of the event FIFO's
gates, and 6 to 10 between each gate and its SRAM.

Fixes
-----

The hook puts a sg13g2_buf_16 20 um under the clk_dsp pin, which takes the
wire over. It then cuts every chain, outermost first, until the registers
behind it arrive no later on average than the registers that no chain
delays, at 0.1 ns a buffer. Chains that lead to SRAMs alone go entirely: the
SRAMs are then clocked 0.77 ns early at the slow corner and 0.35 ns at the
fast one, which is the planned early clock for their input hold (their read
data gains the same). Dummy loads are left out of the tree
(``-dont_use_dummy_load``); they did not change the latencies and cost 578
cells. A run that ignored the insertion delays altogether
(``-no_insertion_delay``) left the ungated registers at 1.7 ns and the large
gated branches at 3.3 ns, and two runs with other clustering settings changed
nothing, so the chains are cut instead.

One scan input, u_frame_input.expected_frame[12]/SCD, stayed 14 ps short of
hold after repair (RSZ-0064), because its driver also feeds a critical path.
The hook gives such pins a delay cell of their own.

Result
------

Slow corner latency of the clk_dsp registers, from the port, and the cells of
the trees:

.. list-table::
   :header-rows: 1

   * -
     - cts-1
     - cts-2
   * - clk_dsp min / mean / max (ns)
     - 2.654 / 3.208 / 3.696
     - 2.527 / 2.902 / 3.284
   * - clk_dsp spread, slow / fast (ns)
     - 1.042 / 0.530
     - 0.757 / 0.480
   * - SRAM clock pins, mean at slow (ns)
     - 3.100
     - 2.133
   * - tree buffers, delay buffers, dummy loads
     - 2,626 / 152 / 578
     - 2,599 / 65 / 0
   * - hold delay cells
     - 2,011
     - 1,242
   * - standard cells
     - 62,918
     - 61,479
   * - setup WNS slow, hold WNS fast (ns)
     - -0.020 / 0.070
     - -0.039 / 0.100

The other clocks, at the slow corner: clk_sys 1.00 to 1.05 ns, clk_adc 1.14 to
1.40 ns, clk_ring 1.95 to 2.14 ns; none has a gate branch that needed more
than the builder's balance.

The targets of 2.7 ns insertion and 0.6 ns skew for clk_dsp are not met. The
spread is mostly inside single trees: the ungated registers alone reach from
2.53 to 3.18 ns, and the derotator branch from 2.81 to 3.24 ns, because the
builder's binary tree takes 9 levels under a gate of 1,000 registers and
its last level drives up to 7 leaf buffers over 200 um of star wiring. A
tree with branching up to 8 at every level would need about 4 levels there;
the builder has no such mode, so it would be a tree of our own. The mean
latency of every gate's registers is within 0.3 ns of the ungated ones.
