Integration notes
=================

These notes are for the chip team that places ``porthole_rx`` beside the ADC
interface and the RV32 controller.

Placement and pins
------------------

Every pin is on the north edge, in the order of :doc:`interface` from west to
east: ADC, clock controller, test, controller fabric, ring. The pin order file
is written by the floorplan script of the flow and is part of the hand-off.
The supply pins are the TopMetal1 straps. TopMetal2 is the chip's and the block
leaves it empty, so the chip's TopMetal2 straps may cross it anywhere.

Power
-----

The block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps.
The static IR-drop limit of 3% per rail is the block's share. Its sign-off
analysis feeds the grid at those crossings only, at the strap pitch given in
:doc:`floorplan`, and not at every strap.

Clocks and resets
-----------------

The four clocks are unrelated and every crossing between them is inside the
block. The clock controller may stop clk_dsp only while ``idle_ack`` is high,
and must restart it before it lowers ``idle_req``. clk_adc, clk_sys and
clk_ring may stop at any edge. Each reset is asynchronous, active low and
released inside the block. Hold each reset low for at least the length in the
reset table of :doc:`specification`.

Controller
----------

The controller loads the coefficients and the derotator programs with memory
write commands over the ring, one command per update, and waits for
``dsp_pending`` to read 0 (by ``read_only`` polls) before the next command.
After ``rst_dsp_n`` both memories are zero and must be loaded again. The frame
index in a record wraps after 2^34 frames (9.5 hours) and the controller
extends it.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain
(chains 0 to 4 on clk_dsp, 5 on clk_adc, 6 on clk_sys, 7 on clk_ring). In shift
mode ``test_mode`` and ``scan_en`` are high and every clock runs at 25 MHz.
``test_mode`` bypasses the reset synchronizers, so the reset ports control the
flip-flops directly during test.
