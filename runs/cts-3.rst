cts-3: clk_dsp insertion delay and skew
======================================

route-3 clocked clk_dsp's latest register 3.58 ns behind the port at the
slow corner, against 2.7 ns, and its registers spread over 1.08 ns, against
0.6 ns (``make check-clocks`` on the routed database). These runs start from
the same placement and change only the tree step. Figures are from
``make check-clocks-dry`` on each tree (placement parasitics, slow corner,
function mode, with the SDC's derates).

Where the time went
-------------------

The latest register of route-3 sat behind the derotator's clock gate:

.. code-block:: text

   0.194 ^ clk_dsp_root/X
   1.167 ^ u_channelizer.u_derotator.u_gate.u_gate/CLK   (4 tree buffers)
   0.630  1.797 ^ .../u_gate/GCLK (sg13g2_slgcp_1)       cap 0.095  slew 0.600
   0.292  2.090 ^ clkbuf_regs_7_clk_dsp/X
   ...    (10 more buffers of the gated tree, 0.11 ns each)
   3.185 ^ u_channelizer.u_derotator.pipe_valid[5]/CLK

Two things stand out. The gate, a drive-1 cell, drives two long wires: one
to its register tree's first buffer at the registers' centre and one to its
SRAM's branch in the macro row. That costs 0.63 ns in the gate and 0.29 ns in
the next buffer, against about 0.2 and 0.12 with a short load. And the tree
builder puts a buffer every 100 um on each branch, so a unit of 1,000
registers gets ten buffer levels below its gate, while 100 um of wire costs
only a few ps against the buffer's 0.1 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
   * - ca
     - buffer beside the gates that drive SRAM pins directly (none did, so
       no change), buffer every 100 um
     - 3.501
     - 0.787
   * - cb
     - as ca, buffer every 200 um
     - 3.048
     - 0.680
   * - cc
     - as cb, with ``-balance_levels``
     - 3.048
     - 0.680
   * - r4 (route-4)
     - buffer every 200 um, and a buf_16 beside every gate whose loads lie
       50 um or more away
     - 2.874
     - 0.594
   * - ck
     - as r4, a repeater halfway down the root wire, and the gates looked at
       again after the chains are cut
     - 2.868
     - 0.662
   * - cm
     - as ck, chains cut by their latest register
     - 2.709
     - 0.595

In r4 only the derotator's and the FIR's gates got the buffer: the lanes'
gates drove a delay chain that started beside them, and the balance step cut
those chains afterwards, which left the lane gates on long wires again
(lane 1: 0.53 ns, 0.084 pF). ck buffers them too and brings the bulk of the
registers to 2.3 to 2.5 ns, but the balance step cuts each chain until the
registers behind it arrive no later on average than the unchained ones, and
the registers behind the configuration shadow's gate stayed on three delay
buffers, up to 2.87 ns.

cm cuts each chain by the latest register behind it instead of the average,
on top of ck. That brings the tail in (40 registers at 2.7 ns, the rest at
2.2 to 2.6 ns), and the latest register is now the frame input's tag
register, behind seven delay buffers and its gate:

.. code-block:: text

   1.123 ^ clkbuf_leaf_0_clk_dsp/X
   0.858  1.981 ^ delaybuf_65 ... delaybuf_64 (7 delay buffers)
   0.208  2.189 ^ u_frame_input.u_clock_gate_tag.u_gate/GCLK
   2.709 ^ u_frame_input.expected_frame[30]/CLK   (3 tree buffers)

cm was then routed with the same flow otherwise. On the extracted layout
it came out worse than route-4, not better:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree, placement parasitics
     - Routed and extracted
   * - r4 (route-4)
     - 2.874 ns, 0.594 ns
     - 2.720 ns, 0.724 ns
   * - cm
     - 2.709 ns, 0.595 ns
     - 2.932 ns, 0.908 ns

In cm the latest routed register is in the derotator
(``product_sum[17]``), and the earliest in the frame input, so the routed
tree moves by 0.2 to 0.3 ns either way against the placement estimate, in
both directions. The tree's figures at placement therefore cannot rank
changes of this size; the next runs are judged at global route, on the
router's wires, before one is carried to GDS. ck and cm are not in the flow.

The flow takes r4's tree. It was carried to GDS as route-4.
