One layout 4: the ECO's hold and skew misses, and an area synthesis
====================================================================

Run 3 of release 1.5 (``make signoff`` on a clone of 4828b54) left three
misses on the one layout: hold at three clk_ring paths (-0.023 ns), clk_dsp
skew with the SRAM clock pins counted (0.620 ns against 0.6 ns) and
utilization (54.9% at placement against 52 +- 2). This record covers the
two ECO steps that were added for the first two, tried on run 3's routed
database, and four syntheses that were tried for the third.

The flow before the ECO is deterministic at its fixed thread counts: the
stopped first start of release run 4 (commit 6020dca) wrote a placed
database byte-equal to run 3's, and run 4 (d302f34) the same routed DEF.
The ECO trials below, on run 3's routed database, therefore start from
run 4's, and run 4's ECO wrote the same DEF and netlist as the trial.

Hold at the ring's hold register
--------------------------------

Run 3's ECO moved two ring segment registers (``segment[75]`` and
``segment[76]``), whose clock pins were 500 um from their clk_ring leaf, to
a leaf about 250 um away. That fixed the 324 ps clock edge, and moved the
two registers' clock 0.27 ns earlier than that of the gated hold register
that reads them, whose data and scan inputs hang straight on the segment
outputs. Sign-off then read:

.. code-block:: text

   u_ring.hold_threshold[0]$_DFF_PN0_/SCD   0.8270  0.8039  -0.0231 (VIOLATED)
   u_ring.hold_threshold[0]$_DFF_PN0_/D     0.8246  0.8039  -0.0206 (VIOLATED)
   u_ring.hold_threshold[1]$_DFF_PN0_/D     0.8165  0.8129  -0.0035 (VIOLATED)

The ECO's own timer, on its own extraction of the same database, gave the
same three figures to the picosecond, so the ECO can judge these inputs
itself. ``flow/eco_slack.tcl`` now also writes a table of every register
input under twice the bar at the fast corner (with its setup slack), in
both modes, and ``flow/eco.tcl`` puts a delay cell at each register input
under 30 ps of hold (``ECO_REGISTER_HOLD_NS``) with at least 1 ns of setup
slack; a register's inputs on one net share the cell. As for the SRAM
inputs, a second round runs when the first round's result has an input
under its bar. On run 3's database the second round added
``eco_hold_register_2_0`` (both inputs of ``hold_threshold[0]``) and
``eco_hold_register_2_1``. After it the lowest register input in the table
is ``u_event_fifo.g_word[11].word_data[36]/SCD`` at +0.035 ns, as before
the ECO.

clk_dsp skew
------------

The latest clk_dsp sinks were the event FIFO's word registers, behind
their word gates: 152 registers over 2.40 ns, up to 2.462 ns, against the
earliest at 1.842 ns (a lane 1 register and the lane 0 and 1 bank SRAMs).
``flow/clock_taps.tcl`` balances each gate's tree against the latest tree
at the tree stage with chains of buf_2 in front of the gate (five to eight
for these gates), on placement parasitics, to within half a buffer of the
latest tree's mean; after routing the word trees' latest registers are the
clock's latest sinks. Moving the early sinks later is
not open, since run 3's trial showed that the early SRAM clocks are what
keeps their input hold.

The ECO now takes delay buffers out of the chain in front of a clk_dsp
gate whose latest register comes more than 0.57 ns
(``PRX_ECO_SKEW_NS``) after the clock's earliest sink, nearest the gate
first, until the delay taken out covers the excess, and only as far as the
gate's enable and the registers' inputs keep the ECO's 0.15 ns setup margin
and no register goes ahead of the earliest sink. The band taps keep their
chains. On run 3's database it cut one buffer in front of each of eight
word gates (``g_word[3]``, ``[4]``, ``[8]`` and ``[9]`` in the interface
band, ``[0]``, ``[1]``, ``[2]`` and ``[8]`` in band 1), 0.113 to 0.169 ns
each:

.. list-table::
   :header-rows: 1

   * - clk_dsp, slow corner, SRAMs counted
     - Run 3
     - After the step
   * - Earliest sink
     - 1.842 ns
     - 1.842 ns
   * - Latest sink
     - 2.462 ns (``g_word[9]``)
     - 2.385 ns (``g_word[5]``)
   * - Skew (check_clocks.py)
     - 0.620 ns
     - 0.543 ns

The cut moves no SRAM clock. Each gate's enable and registers kept at
least 0.70 ns of setup slack before the cut (the step allowed 0.550 to
0.617 ns over its 0.15 ns margin), and no register input went under the
hold bar.

Utilization: four syntheses
---------------------------

The placed cell area is 1,143,956 um2; the floorplan check's 54% needs
1,115,939 um2 or less in release 1.3's core. Flip-flops are 633,012 um2
of it (every one a scan flop with a reset), placement's repair adds 69,349
um2 (mostly buffers for IHP's fanout limit of 8) and tie cells 11,917 um2.
Against release 1.3's synthesis the wrapped-operator synthesis holds
77,375 um2 more at the floorplan, which is what puts the layout over.

The flow maps the logic around the wrapped operators with its delay script
(five rounds of SOP balancing); the operators keep a script of their own.
Four mappings of that logic were tried, in the helper variant ``dual_ops``
of scratch clones, through a synthesis wrapper that sets the top module's
ABC9 script the way the flow sets the operators'. The fourth keeps the
units with paths under 0.6 ns of setup slack (runs/release-1.5-paths.txt)
on the delay script, so that only the rest is mapped for area:

.. list-table::
   :header-rows: 1

   * - Top module mapped with
     - Synthesized area
     - Result
   * - the flow's delay script (run 3)
     - 1,543,924 um2
     - placed 54.87%, tree stage +0.268 ns before the second repair
   * - ``&st; &syn2; &dch -r; &nf``
     - 1,531,915 um2
     - not placed: 12,009 um2 saved of the 28,000 needed
   * - ``&st; &dch -r; &nf -R 1000`` (area)
     - 1,518,598 um2
     - placed 54.00%; the frame counter at -1.911 ns before the tree's
       repair and -0.72 ns after it, against -0.555 ns and 0.00 ns
   * - ``&st; &dch -r; &nf -R 1000 -p -a``
     - 1,517,753 um2
     - not placed: 845 um2 below the area script
   * - the area script, with the frame input, FIR, FFT, derotator and
       lanes kept as modules of their own on the delay script
     - 1,568,579 um2
     - placed 55.69%: kept apart, these units lose more to the module
       boundaries than the area script saves elsewhere

Only the area script over the whole top module reaches the bar, and only
to its last digit, while it gives back the frame counter's fix (finding
R5) and the hand-off margin; keeping the timing-critical units on the delay
script loses the area again.
Run 3's synthesis stays, and utilization stays open with this cause. The
outline is release 1.3's (2,298.24 x 1,436.40 um), so the die area is
unchanged. The wrapper script was not kept. ABC aborts with return code 134
while mapping the top module in every one of these syntheses, as in run
3's. Its script run again by hand on the area script's input showed that
the abort comes after ABC has written its result, in an assertion of its
own ``&verify`` on the boxed netlist (``giaTim.c:799``).

Sign-off's slack and clocks groups on the trial's database (``--only
slack,clocks``) met every timing item at both periods, hold +0.035 ns and
setup +0.256 and +1.149 ns. The one failure was the pending hold row, under
which nothing failed any more; the row was removed before run 4. The full
sign-off is run 4's (runs/release-1.5.rst).

Not done
--------

The area-script run was stopped in global routing once the tree stage had
shown the frame counter miss, so its routed figures were not read. The
fourth was stopped after placement, and the other two syntheses were not
placed.
