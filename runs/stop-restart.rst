Stop-restart results
====================

The stop_restart run of the testbench stops and restarts each of the four
clocks 16 times at a random phase while the block processes a burst stream,
and checks every record against the reference model and the ring contents
after each clk_ring stop. The figures below are from the whole sign-off run
on route-4 (runs/signoff-2.rst): the bench check on the RTL, and the gatesim
check on the synthesized and on the routed netlist (route-4, 6_final), each
from four start states (all ones, and three random ones). The bench's own
stimulus seed is 1 in every run; the gate-level runs differ only in the start
state of the flops and macros.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Start state
     - Stops (dsp, adc, sys, ring)
     - Frames committed
     - Frames dropped
     - Records
     - Errors
   * - RTL
     - reset only
     - 16, 16, 16, 16
     - 197
     - 3
     - 7 of 7
     - 0
   * - synthesized
     - ones, random 1, 2, 3
     - 16, 16, 16, 16
     - 197
     - 3
     - 7 of 7
     - 0
   * - routed
     - ones, random 1, 2, 3
     - 16, 16, 16, 16
     - 197
     - 3
     - 7 of 7
     - 0

All 64 stops fall within 27,455 clk_dsp cycles on the RTL (28,742 in two of
the gate-level runs), inside the 50,000 that the specification allows. The
three dropped frames are the partial frames of the long clk_adc stops, as
specified; the event FIFO dropped no record (``event_drops 0``). The lines
from the RTL run:

.. code-block:: text

   stops within 27455 clk_dsp cycles
   804488.9 ns stop_restart: committed 197 dropped 3 event_drops 0 frame_cycles 263 adc_stopped 0
   stop_restart: stops clk_dsp 16 clk_adc 16 clk_sys 16 clk_ring 16
   stop_restart: 7 records, 0 errors
   stop_restart: 7 records received, 7 raised by the model, 110390 clk_dsp cycles, 68 ring statuses
   BENCH PASS

Every run uses the bench's stimulus seed 1, so the stop phases are the same
random draw in all of them; runs with other stimulus seeds have not been made
on the routed netlist.
