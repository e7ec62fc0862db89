One layout 1: the plan, from release 1.4's database
=====================================================

Release 1.5 builds one layout of release 1.3's RTL that signs off at both
160 and 140 MHz. It is closed at 6.25 ns, since at 7.143 ns the same
database only gains 0.893 ns on every clk_dsp path. This record reads
release 1.4's database and reports (the clone of its release run, commit
91bf730) and sets out where each finding of release 1.4's review is fixed.
One placement trial came before it (the speed script, below); every later
run is recorded in ``onelayout-2`` onwards.

Where release 1.4 stands
------------------------

Sign-off's own endpoint table of release 1.4 (``sta.tsv`` of the timing
group, function mode, slow corner, OCV) gives the worst endpoint of each
path class. Every clk_dsp class with an endpoint under +0.4 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Endpoints under +0.4 ns
     - Worst path
   * - FFT butterfly
     - +0.025
     - 113
     - ``u_fft.t[1]`` to ``u_fft.a_write_data[11]``
   * - SRAM read, FIR delay line (256x48)
     - +0.049
     - 48
     - ``g_256x48.u_macro/A_DOUT[47]`` to ``u_delay_line.read_data[47]``
   * - Frame counter
     - +0.075
     - 5
     - ``u_frame_input.frame_base[21]`` to ``frames_committed[15]``
   * - Derotator
     - +0.176
     - 65
     - ``u_derotator.busy`` to ``u_derotator.rot_tag[20]``
   * - Crossbar to lane 1
     - +0.186
     - 79
     - ``u_crossbar.frame_history[1]`` to ``g_lane[1].u_peak.report_low[15]``
   * - Lanes 0, 2 and 3, bank reads
     - +0.256 to +0.304
     - 63 to 70 each
     - ``data_last`` to ``sum_i``, ``A_DOUT`` to ``read_data``

Three classes stand under the hand-off margin of +0.10 ns, and two more sit
within 0.1 ns of it.

Buffer chains (three or more buffers in a row on one path, each with one
load) on paths within 0.3 ns of the worst setup slack, counted by
``flow/buffer_chains.tcl`` on release 1.4's databases (function mode, slow
corner; ideal clocks at placement, placement parasitics after the tree and
at global route, extraction after routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ns)
     - Endpoints in the window
     - Chains
   * - Placement
     - -0.469
     - 12
     - 0
   * - Clock tree
     - -0.006
     - 222
     - 0
   * - Global route
     - -0.012
     - 174
     - 1: ten ``rebuffer`` buf_1 on ``u_fft.a_write_data[11]``
   * - Route
     - 0.000
     - 205
     - 3: the ten, 12 ``rebuffer`` on ``g_lane[2].sum_i[15]``, 8 ``wire``
       buf_4 on ``u_derotator.rot_tag[20]``
   * - Post-route ECO (released)
     - +0.025
     - 331
     - 4: the same three and 32 ``rebuffer`` on ``g_lane[2].partial[2]`` (+0.318 ns)

The global-route figure is read on placement parasitics of the saved
database, since the router's wires are not kept in it; the one layout's
flow counts them on the router's own wires.

R1: the chains and the butterfly's adder
----------------------------------------

The ten-buffer chain comes from the flow's timing repair after global
routing. Its log shows the repair working towards a setup margin of 0.5 ns
on 1,803 endpoints (``repair_timing -setup_margin 0.5 -hold_margin 0.1``),
with 897 buffers inserted and 869 cells resized, and it ended 0.477 ns
short of that margin. The buffers that it strings on one net each pass the
estimate for a tenth of a nanosecond or less, and on the router's wires
they cost 1.2 ns. The chain is stopped where it is made: the one layout's
global-route step (``flow/dual_global_route.tcl``) runs the same repair
with ``-skip_buffering`` towards a margin of 0.25 ns, so that it sizes,
swaps inputs and clones but inserts nothing. ``repair_design`` before it
still buffers nets for slew, capacitance and fanout. Nothing is removed
afterwards, so there is no list of removed buffers to keep.

The butterfly's adder (``halve(a_i_wide + t_wide)`` in ``prx_fft``) reaches
ABC as a Kogge-Stone prefix (the flow's default adder map), and ABC's area
script maps it back to a ripple of o21ai and nand2 pairs, 3.0 ns over 18
bits. ABC's delay target does not reach either of the flow's scripts: the
``-D 6250`` of release 1.4's synthesis is passed, but neither script has a
``{D}`` for it, so release 1.4's synthesis was period-blind. A placement
trial with the speed script (``ABC_AREA=0``, synthesis 1.95 mm2 against
1.89 mm2) left setup at placement at -1.053 ns (TNS -119.7 ns) against
release 1.4's -0.469 ns (TNS -6.3 ns): the correlator lanes' power sums went
from +0.08 to -1.05 ns, because the speed script maps them as a21o and
o21ai chains too. The frame counter improved there (-0.023 against -0.469
ns). The trial stopped after placement. Without the chain, the butterfly's
worst path has about 1 ns in hand at 6.25 ns, so the adder keeps the area
script's mapping and no RTL change is needed for it.

R2: the hand-off margin
-----------------------

The margin is the project's target of at least +0.10 ns of setup slack at
6.25 ns, function mode, slow corner, as sign-off measures it.
``scripts/check_margin.py`` reads the figure from sign-off's report and the
chain table of the routed database, and ``make signoff`` fails on either.
The flow aims past it: the repair after the tree keeps its 0.5 ns margin on
placement parasitics, global route repairs towards 0.25 ns on the router's
wires, and the post-route ECO sizes cells on every path under +0.15 ns
(release 1.4: +0.05 ns).

R3: SRAM clocks in clk_dsp's skew at both periods
-------------------------------------------------

Skew is a property of the tree, not of the period, so one tree that holds
0.6 ns with the SRAM clock pins counted does so in both grades. The one
layout keeps release 1.4's tree with its SRAM clock step
(``flow/grade_sram_clock.tcl``), which gave 0.452 ns, and ``make signoff``
runs ``check-clocks`` with the SRAMs counted at 6.25 and at 7.143 ns.

R4: the slowest SRAM's read
---------------------------

Sign-off's path for the 256x48 delay line (slack +0.049 ns):

.. code-block:: text

   A_CLK                      2.148   late clock, through six clock_sram_delay buf_2
   A_DOUT[47]                 7.710   5.562 ns clock-to-output, 5% derate included
   read_data[47]/D            7.710   the register abuts the pin (0.1 ps of wire)
   read_data[47]/CLK          8.152   early clock, leaf clkbuf_leaf_28 of the FIR gate
   uncertainty, CRPR, setup  -0.393   setup of sg13g2_sdfrbpq_1 0.317 ns

The read register's placement leaves nothing to gain, since it abuts the
pin, and neither does the macro's orientation, which only moves where that
pin is. What limits the path is the clock: after the SRAM clock step the
macro is clocked 0.245 ns after its read register (with derate and CRPR),
so the read has less than a period. The SRAM clock step measures its lead
from the latest clk_dsp register, and this register sits on an early leaf.
The one layout lets the SRAMs lead the latest register by 0.55 ns instead of
0.45 ns (``PRX_SRAM_LEAD_NS``), which gives this read about 0.1 ns and
keeps clk_dsp's skew with the SRAMs counted 0.05 ns under its 0.6 ns target.
The cost falls on the SRAM inputs' setup, which had 2.9 ns in hand.

R5: the frame counter
---------------------

At placement (ideal clocks) release 1.4's frame counter was the worst path
of the block, -0.469 ns: 2.6 ns through the compare of the held sample index
that decides a commit, then 3.2 ns through the counter's increment, into
whose carry-in synthesis folded the commit. The 16 registers stand from
x 514 to 1560 um, pulled by the memory addresses that they drive, and the
carry chain follows them across the die: 0.8 ns of the path is wire and the
buffers on it (a buf_8 driving 99 fF, a buf_4 driving 57 fF). The fix is in
placement: after global placement, the registers and every cell on a path
from their outputs back to their inputs move to a cluster beside the
frame_base registers, where the compare ends (``flow/register_cluster.tcl``,
the method of release 1.4's idle handshake), and detailed placement
legalizes them. The long wires then hang on the registers' outputs, which
have the whole period.

Also watched
------------

The eight ``wire`` buffers on the derotator's ``rot_tag[20]`` path (+0.176
ns) follow a net that goes round a macro row: its driver at (910, 903) um
and its register at (909, 590) um are 313 um apart, and the buffers run
west along the row to x 335 um and back. It lies outside release 1.4's
window of 0.3 ns, but within the one layout's once the worst slack rises.

Order of the work
-----------------

Each change is judged at placement or at global route before the run goes
on to detailed routing, with 4 threads for every step and 8 for routing, as
in every earlier run. The run records give WNS and TNS, the worst path of
each class, the chain count at each stage, congestion and the picture.
